# NON-DEFAULT RULES
# Put back the rules that top_grt.tcl took off for global routing.
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block top_ruled_nets]
if { $property == "NULL" } {
  utl::error FLW 791 "No record of the nets whose non-default rules were taken off for global routing."
}
# The trunk's rule takes the widths of TOP_CLOCK_TRUNK_WIDTHS, also where the
# tree was built with other widths.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if { $trunk_rule != "NULL" } {
  set tech [ord::get_db_tech]
  foreach { layer_name width } $::env(TOP_CLOCK_TRUNK_WIDTHS) {
    set layer_rule [$trunk_rule getLayerRule [$tech findLayer $layer_name]]
    if { $layer_rule == "NULL" } {
      utl::error FLW 795 "The trunk's rule has no width on $layer_name."
    }
    $layer_rule setWidth [ord::microns_to_dbu $width]
  }
  utl::info FLW 796 "Trunk rule widths: $::env(TOP_CLOCK_TRUNK_WIDTHS)."
}
set count 0
foreach { name rule_name } [$property getValue] {
  set net [$block findNet $name]
  set rule [$block findNonDefaultRule $rule_name]
  if { $net == "NULL" || $rule == "NULL" } {
    utl::error FLW 792 "Net $name or rule $rule_name is gone before detailed routing."
  }
  $net setNonDefaultRule $rule
  incr count
}
utl::info FLW 793 "Non-default rules put back on $count nets."
