# CLOCK LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)

# LAYER ADJUSTMENTS
foreach { layer adjustment } $::env(TOP_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 794 "Global routing capacity taken off by layer: $::env(TOP_GRT_LAYER_ADJUSTMENTS)."

# NON-DEFAULT RULES
# This build's global router stops with GRT-0228 (an edge usage of 65,446
# tracks, an underflow) as soon as nets carry a non-default rule. The rules
# of the trunk and of the tree's roots are taken off for global routing and
# put back before detailed routing by top_route.tcl, which routes the wide
# wires inside the guides.
set block [ord::get_db_block]
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ruled [$net getName] [$rule getName]
    $net setNonDefaultRule NULL
  }
}
if { [llength $ruled] > 0 } {
  odb::dbStringProperty_create $block top_ruled_nets $ruled
}
utl::info FLW 790 "Non-default rules taken off [expr { [llength $ruled] / 2 }] nets for global routing."

# LEGALIZATION REACH
# The flow legalizes the repair buffers of global routing with a plain
# detailed_placement, whose reach of 27 um cannot take a buffer off a
# walker. The command is wrapped here to carry the placement stage's reach
# too, under a name of our own, since the flow drops DETAIL_PLACEMENT_ARGS
# after placement.
if { [info commands flow_detailed_placement] == "" } {
  rename detailed_placement flow_detailed_placement
  proc detailed_placement { args } {
    flow_detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
