# Lichen-FSB global placement, scan chains and pins

source flow/session.tcl
load_design pdn

# The placer reads the layer adjustments too, so it keeps the platform's
# light one. The heavier ones are for global routing (congestion.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# density limits
# Blockages with a density limit of 40% keep the gaps of both macro rows and
# the end channels of the wb row open for the wires that cross the rows.
# Detailed placement takes them for hard blockages (DPL-0036), so they are
# removed before the database is written. The channel and the band south of
# the rb row are not limited: limits of 35% there took 400,000 um2 from the
# placer, which then packed the bus logic north of the wb row at 0.85 and
# overflowed there (run 009).
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x32_c2_bm_bist rb0] getBBox]] - rb_bottom rb0_right rb_top
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x32_c2_bm_bist rb1] getBBox]] rb1_left - - -
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x32_c2_bm_bist wb0] getBBox]] wb0_left wb_bottom wb0_right wb_top
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x32_c2_bm_bist wb1] getBBox]] wb1_left - wb1_right -
set limits [list \
  [create_blockage -region [list $rb0_right $rb_bottom $rb1_left $rb_top] -max_density 40] \
  [create_blockage -region [list $wb0_right $wb_bottom $wb1_left $wb_top] -max_density 40] \
  [create_blockage -region [list $core_left $wb_bottom $wb0_left $wb_top] -max_density 40] \
  [create_blockage -region [list $wb1_right $wb_bottom $core_right $wb_top] -max_density 40]]

# The channel east of the wb gap is left to the cells that place.tcl moves to
# the pins of rb1 and wb1. Bus logic placed there and north of wb1 at once
# was joined straight across the macro, and its global routes crossed wb1
# and rb1 where they leave no track (run 022).
lappend limits [create_blockage -region [list $wb1_left $rb_top $core_right $wb_bottom] -max_density 5]

# The first pass reads the pins as the floorplan left them, on their own
# edges. Without them (-skip_io) the arbiter settled against the east edge
# among the c2 and c3 pins, and its compares overflowed there (run 009). The
# chains are then stitched by location, and the pins move along their edges
# to follow their logic.
global_placement -density 0.70
source flow/scan.tcl
source flow/pins.tcl

# Reset and scan enable get balanced buffer trees (see place.tcl), held
# apart from the placer's own repair, which would chain them.
set index 0
foreach net [fanout_roots] {
  build_fanout_tree $net fanout_tree$index
  incr index
}
set_dont_touch [get_nets fanout_tree*]

global_placement -density 0.70 -timing_driven

foreach blockage $limits {
  odb::dbBlockage_destroy $blockage
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $build/global_place.odb
