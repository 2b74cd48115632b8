source $::env(TOP_SCRIPTS)/top_outline.tcl
source $::env(TOP_SCRIPTS)/top_scan_swap.tcl
