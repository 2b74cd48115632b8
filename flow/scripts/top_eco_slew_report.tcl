source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TOP_ECO_SLEW_OUTPUT)

# DESIGN
# Loaded and constrained as the ECO stage was, on an extraction of its result.
close [open $::env(RESULTS_DIR)/eco_unconstrained.sdc w]
load_design $stem.odb eco_unconstrained.sdc

# PARASITICS
set extract_script $::env(RESULTS_DIR)/${stem}_extract.tcl
set stream [open $extract_script w]
puts $stream "read_db $::env(RESULTS_DIR)/$stem.odb"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $::env(RESULTS_DIR)/$stem.spef"
close $stream
exec $::env(OPENROAD_EXE) -no_init -exit $extract_script >@ stdout 2>@ stderr
file delete $extract_script
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
set ::clock_tree_built 1
source $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty TOP_ECO_SLEW_TRIAL_LIMIT] } {
  set_max_transition $::env(TOP_ECO_SLEW_TRIAL_LIMIT) [current_design]
  utl::warn FLW 850 "Slew limit lowered to $::env(TOP_ECO_SLEW_TRIAL_LIMIT) ps for a trial."
}

# REPORTS
puts "Routed, after the slew ECO:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
tee -variable text {report_check_types -max_slew -violators -scenes slow}
set over [regexp -all -line {\(VIOLATED\)$} $text]

# BEFORE AND AFTER
set stream [open $::env(RESULTS_DIR)/${stem}_before.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set after [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $over]
puts [format "%-32s %10s %10s" figure before after]
foreach label {"setup worst slack (ps)" "setup total negative slack (ps)" "hold worst slack (ps)" \
                 "pins over the slew limit"} old [lrange [lindex $lines 0] 1 end] new $after {
  puts [format "%-32s %10.2f %10.2f" $label $old $new]
}
foreach line [lrange $lines 1 end] {
  lassign $line kind name limit slew
  puts [format "slew at %s: %.1f ps, then %.1f ps (limit %.1f ps)" $name $slew \
          [get_property [get_pins $name] slew_max] $limit]
}
