# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the rows of the spine and the foot. M7 runs
# over everything but the notch and drops onto the walkers' M6 straps. The
# M8/M9 mesh carries power only, and its M9 straps are the block's pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(TOP_PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(TOP_PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $::env(TOP_PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(TOP_PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_PDN_M7_WIDTH) -spacing 0.16 \
  -pitch $::env(TOP_PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_PDN_MESH_WIDTH) -spacing 2.0 \
  -pitch $::env(TOP_PDN_MESH_PITCH) -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_PDN_MESH_WIDTH) -spacing 2.0 \
  -pitch $::env(TOP_PDN_MESH_PITCH) -offset 5.0

# Via arrays above M6 need a wider cut pitch than pdngen's default: V6 at
# 34 nm breaks the deck's 45 nm spacing, and V8 needs 114 nm for the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# WALKERS
# The halo holds the top grid's straps 0.16 um further back from every walker,
# so that a V5 via fits on an M5 track between an M6 strap end and a quad pin
# with both spacings (0.227 um). Without it the M6 VSS straps of the spine
# ended 0.104 um from the east column's pins.
define_pdn_grid -name walker -voltage_domains CORE -macro -cells rast_walker \
  -orient {R0 MY} -grid_over_boundary -halo 0.16
add_pdn_connect -grid walker -layers {M6 M7} -cut_pitch {0.08 0.08}
