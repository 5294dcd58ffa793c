# Lichen-FSB floorplan: outline, keep-out, macros, pins and scan flip-flops

source flow/session.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram/lef/$master.lef
}
read_verilog $build/synth.v
link_design lichen_fsb
constrain_design

# Synthesis leaves one tie cell of each kind for the whole design, which
# would run a constant net across the die: each load gets its own. This comes
# before remove_buffers, since a tie may drive buffers to several outputs.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The new ties sit beside pins of macros that are not placed yet, off the
# rows. They are left to global placement like every other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# ABC's buffers are dropped; repair after placement buffers what needs it.
remove_buffers

# scan flip-flops
# scan_replace crashes on this kit once the power grid exists, so the
# flip-flops are swapped here, before the outline is sized from them.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# outline
# The core is sized from the netlist as it enters placement: scan
# flip-flops and clock gates in, ABC's buffers out, plus the six macros, at
# 54% starting utilization and 1.2:1. The height is rounded to whole rows
# and the width to whole sites, which keeps the start within 0.1 point of
# 54%. The pins get a margin of 42 sites at the sides and 6 rows at top and
# bottom.
proc instance_areas {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set site_width 0.48
set row_height 3.78
lassign [instance_areas] cell_area macro_area
set target_area [expr {($cell_area + $macro_area) / 0.54}]
set rows [expr {round(sqrt($target_area / 1.2) / $row_height)}]
set sites [expr {round(1.2 * $rows * $row_height / $site_width)}]
set core_height [expr {$rows * 378 / 100.0}]
set core_width [expr {$sites * 48 / 100.0}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows)" \
  $cell_area $macro_area $core_width $core_height $rows]

set left 20.16
set bottom 22.68
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
set die_width [expr {$right + $left}]
set die_height [expr {$top + $bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom $right $top]

# The platform's tracks miss the cells' grid, so the signal layers get
# tracks 0.48 apart across the rows and 0.42 apart along them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# eFuse keep-out
# The chip's eFuse bank takes the southeast corner, a quarter of the die's
# width by a fifth of its height. It gets a hard placement blockage and
# routing blockages up to Via4, so that only Metal5 and above cross it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set keepout_x [expr {0.75 * $die_width}]
set keepout_y [expr {0.20 * $die_height}]
set keepout [list $keepout_x 0 $die_width $keepout_y]
create_blockage -region $keepout
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# macros
# Every macro stands against a core edge with its pins facing the core, so
# no logic lies behind a macro and the middle of the core has no macro at
# all. rb0 and rb1 (pins up) sit on the south edge west of the keep-out,
# with the DFI pins in the gap between them. wb0 and wb1 (pins down) take
# the north corners, with the ACE-Lite pins between them. sb stands upright
# on the west edge above rb0 and wb2 on the east edge above the keep-out,
# both with their pins facing the core, and the cluster pins take the
# upper half of the west and east edges.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set rb0 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist rb0]
set rb1 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist rb1]
set wb0 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist wb0]
set wb1 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist wb1]
set wb2 [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist wb2]
set sb [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist sb]

set macro_width [expr {[[$rb0 getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$rb0 getMaster] getHeight] / double($dbu)}]
set rb1_x [snap_down [expr {$keepout_x - 5 - $macro_width}] $site_width]
place_macro -macro_name [$rb0 getName] -location [list $left $bottom] -orientation MX
place_macro -macro_name [$rb1 getName] -location [list $rb1_x $bottom] -orientation MX

set wb_y [expr {$top - $macro_height}]
place_macro -macro_name [$wb0 getName] -location [list $left $wb_y] -orientation R0
place_macro -macro_name [$wb1 getName] -location [list [snap_down [expr {$right - $macro_width}] $site_width] $wb_y] -orientation R0

# An upright macro turned by R90 has its pins on its east side, by MXR90 on
# its west side. sb stands 45 um above rb0, because the 68 pins of rb0 below
# it leave through that slot. wb2 sits on the keep-out, one halo above it.
set sb_y [expr {$bottom + [snap_up [expr {$macro_height + 45}] $row_height]}]
place_macro -macro_name [$sb getName] -location [list $left $sb_y] -orientation R90

# place_macro checks an upright macro against the core as if it lay flat,
# so wb2 on the east edge is placed through the database.
set wb2_width [expr {[[$wb2 getMaster] getHeight] / double($dbu)}]
set wb2_y [expr {round(($keepout_y + 5) * 200) / 200.0}]
set wb2_x [snap_down [expr {$right - $wb2_width}] $site_width]
$wb2 setOrient MXR90
$wb2 setLocation [expr {round($wb2_x * $dbu)}] [expr {round($wb2_y * $dbu)}]
$wb2 setPlacementStatus FIRM

# macro edges
# The macros' Metal2 blockage stops 0.52 um inside their outline, and the
# router used that band for wires, which touched the macros' own Metal2 at
# three edges in the GDS (run 022, LVS). A Metal2 blockage 1 um deep covers
# the band on the three edges without pins.
foreach macro [list $rb0 $rb1 $wb0 $wb1 $wb2 $sb] {
  set box [$macro getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set depth [expr {round(1.0 * $dbu)}]
  lassign [[$macro findITerm A_ADDR\[0\]] getAvgXY] - pin_x pin_y
  set bands [dict create \
    left [list $x0 $y0 [expr {$x0 + $depth}] $y1] \
    right [list [expr {$x1 - $depth}] $y0 $x1 $y1] \
    bottom [list $x0 $y0 $x1 [expr {$y0 + $depth}]] \
    top [list $x0 [expr {$y1 - $depth}] $x1 $y1]]
  set distances [dict create left [expr {$pin_x - $x0}] right [expr {$x1 - $pin_x}] \
    bottom [expr {$pin_y - $y0}] top [expr {$y1 - $pin_y}]]
  set pin_edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict for {edge band} $bands {
    if {$edge eq $pin_edge} continue
    odb::dbObstruction_create $block [$tech findLayer Metal2] {*}$band
  }
}

# No rows under the macros and a 5 um ring around each.
cut_rows -halo_width_x 5 -halo_width_y 5

# cut_rows passes over placement blockages, so the rows that run into the
# keep-out are shortened here. The Metal1 rails then stop at its edge.
set x_limit [expr {round($keepout_x * $dbu)}]
set y_limit [expr {round($keepout_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y_limit || [$box xMax] <= $x_limit} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x_limit - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# pins
# Every span is a stretch of one edge, {edge start end} in microns, which
# flow/pins.tcl fills in the order of flow/pin_order.tsv. c0 and c2 face each
# other above c1 and c3. The DFI shares the gap between rb0 and rb1, read
# data at rb0's end and write data at rb1's, with the DRAM clock and reset
# in the middle.
lassign [box_microns [$sb getBBox]] - - - sb_top
lassign [box_microns [$wb0 getBBox]] - wb_bottom wb0_right -
lassign [box_microns [$wb1 getBBox]] wb1_left - - -
lassign [box_microns [$rb0 getBBox]] - - rb0_right -
lassign [box_microns [$rb1 getBBox]] rb1_left - - -

set cluster_low [expr {$sb_top + 10}]
set cluster_high [expr {$wb_bottom - 10}]
set cluster_split [expr {($cluster_low + $cluster_high) / 2}]
set north_middle [expr {($wb0_right + $wb1_left) / 2}]

# DFI split
# The read and write spans share the room that the gap leaves beyond their
# pins in proportion to their pin counts, because the gap narrows with the
# die, which follows the netlist. The gap's middle would leave the read span
# 61 tracks for its 66 pins on a die 9 um narrower than run AB's.
set span_pins [dict create]
set table [open flow/pin_order.tsv]
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  if {[llength $fields] == 5} { dict incr span_pins [lindex $fields 2] }
}
close $table
set pin_pitch 0.48
set read_need [expr {([dict get $span_pins dfi_read] - 1) * $pin_pitch}]
set write_need [expr {([dict get $span_pins dfi_write] - 1) * $pin_pitch}]
set spare [expr {$rb1_left - $rb0_right - 16 - 27 - $read_need - $write_need}]
set south_middle [expr {$rb0_right + 8 + $read_need + $spare * $read_need / ($read_need + $write_need) + 19}]
set pin_spans [dict create \
  c0 [list left [expr {$cluster_split + 1}] $cluster_high] \
  c1 [list left $cluster_low [expr {$cluster_split - 1}]] \
  c2 [list right [expr {$cluster_split + 1}] $cluster_high] \
  c3 [list right $cluster_low [expr {$cluster_split - 1}]] \
  io [list top [expr {$wb0_right + 10}] [expr {$north_middle - 12}]] \
  control [list top [expr {$north_middle - 8}] [expr {$north_middle + 8}]] \
  scan [list top [expr {$north_middle + 12}] [expr {$north_middle + 60}]] \
  dfi_read [list bottom [expr {$rb0_right + 8}] [expr {$south_middle - 19}]] \
  dfi_command [list bottom [expr {$south_middle - 17}] [expr {$south_middle - 6}]] \
  dram [list bottom [expr {$south_middle - 4}] [expr {$south_middle + 4}]] \
  dfi_write [list bottom [expr {$south_middle + 8}] [expr {$rb1_left - 8}]]]
source flow/pins.tcl

# utilization, cells and macros over the core
proc report_utilization {label} {
  lassign [instance_areas] cells macros
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [expr {[[[ord::get_db_block] getCoreArea] area] / double($dbu * $dbu)}]
  puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $label $cells $macros $core [expr {100 * ($cells + $macros) / $core}]]
}

report_utilization "starting"

write_db $build/floorplan.odb
