# The flow reads a copy of this file from its results folder, so the path comes from SDC_FILE there.
set constraints [file dirname [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [info script]}]]
source $constraints/huacho_rast_func.sdc

# SCAN ENABLE
# The flow times scan_en as an ordinary input, so the shift paths into SI get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en only changes in shift mode, where clk runs at 10 ns, so its setup is
# checked ten cycles later, and hold stays at the same edge. The shift-mode SDC
# times these paths at their real period for sign-off.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# SCAN ENDS
# Every scan_out port is the output of an AND gate with scan_en: scan_out[7:0] end the walker columns' chains and
# scan_out[9:8] the top's own, behind their lockup latches. They move only in shift mode, at 10 ns. In functional
# sign-off scan_en's case analysis holds them low at their gates, so the flow checks them at the shift period.
set scan_ends [get_ports {scan_out[*]}]
set_multicycle_path -setup 10 -to $scan_ends
set_multicycle_path -hold 9 -to $scan_ends
