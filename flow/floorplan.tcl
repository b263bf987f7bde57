source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# synthesis buffers
# abc puts a buffer on most nets. They are removed before the area is counted,
# and repair_design buffers what needs it once the cells are placed.
remove_buffers

# area from the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_equivalent [$master getName]]
  if {$scan_name ne ""} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_cell [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_area [expr {$scan_area + $scan_cell - $area}]
  }
}

# outline
# the die is a 4:1 strip with its long edges north and south, no larger than the
# area fixed at RTL freeze. The margins keep the same ratio as the core, so
# core and die are both 4:1.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {6363 * $site_width}]
set core_height [expr {202 * $row_height}]

set margin_x [expr {63 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "standard cells  %10.0f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]] - [llength [macro_insts]]}]]
puts [format "scan flop extra %10.0f um2" $scan_area]
puts [format "macros          %10.0f um2 (%d instances)" $macro_area [llength [macro_insts]]]
puts [format "core            %8.2f x %6.2f um = %10.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "die             %8.2f x %6.2f um" $die_width $die_height]
puts [format "utilization     %6.2f%%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# routing tracks
# the platform's tracks miss the cell grid, so they follow the cell pitches here
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by kind
set coefficient_rams {}
set level_rams {}
set crossing_rams {}
set macros_by_name {}
foreach inst [macro_insts] {
  dict set macros_by_name [$inst getName] $inst
}
foreach name [lsort -dictionary [dict keys $macros_by_name]] {
  set inst [dict get $macros_by_name $name]
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_* { lappend coefficient_rams $inst }
    RM_IHPSG13_1P_512x64_* { lappend level_rams $inst }
    RM_IHPSG13_2P_512x32_* { lappend crossing_rams $inst }
    default { error "unexpected macro [$inst getName]" }
  }
}
if {[llength $coefficient_rams] != 2 || [llength $level_rams] != 2 || [llength $crossing_rams] != 1} {
  error "expected 2 coefficient, 2 level and 1 crossing RAM"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

set halo 20.0
set edge_channel 20.0
set centre_gap 320.0

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# coefficient rams on the south edge, pins facing north into the lanes
lassign [macro_size [lindex $coefficient_rams 0]] width height
place_ram [lindex $coefficient_rams 0] [expr {$centre - $centre_gap / 2 - $width}] [expr {$core_bottom + $edge_channel}] MX
place_ram [lindex $coefficient_rams 1] [expr {$centre + $centre_gap / 2}] [expr {$core_bottom + $edge_channel}] MX

# level rams at the north ends, pins facing south
lassign [macro_size [lindex $level_rams 0]] width height
place_ram [lindex $level_rams 0] [expr {$core_left + $edge_channel}] [expr {$core_top - $edge_channel - $height}] R0
place_ram [lindex $level_rams 1] [expr {$core_right - $edge_channel - $width}] [expr {$core_top - $edge_channel - $height}] R0

# crossing buffer at the north centre, pins facing south
lassign [macro_size [lindex $crossing_rams 0]] width height
place_ram [lindex $crossing_rams 0] [expr {$centre - $width / 2}] [expr {$core_top - $edge_channel - $height}] R0

# halos
# rows are cut under each macro and its halo, and the halo is also kept as a
# blockage of the instance
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20
foreach inst [macro_insts] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# wire-only channels
# the strip between a macro and the core edge behind it carries only edge wires
# and supply straps. A cell placed there would be cut off from its logic.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {$bottom - $core_bottom <= $edge_channel + 5.0} {
    create_blockage -region [list [expr {$left - $halo}] $core_bottom [expr {$right + $halo}] $bottom]
  }
  if {$core_top - $top <= $edge_channel + 5.0} {
    create_blockage -region [list [expr {$left - $halo}] $top [expr {$right + $halo}] $core_top]
  }
  if {$left - $core_left <= $edge_channel + 5.0} {
    create_blockage -region [list $core_left [expr {$bottom - $halo}] $left [expr {$top + $halo}]]
  }
  if {$core_right - $right <= $edge_channel + 5.0} {
    create_blockage -region [list $right [expr {$bottom - $halo}] $core_right [expr {$top + $halo}]]
  }
}

# rank network region
# the comparator matrix below the crossing buffer is the most congested logic,
# so it is placed at a lower density than the lanes. The region spans the
# crossing buffer and the upper half of the band between the RAM rows.
set crossing_box [[lindex $crossing_rams 0] getBBox]
set coefficient_box [[lindex $coefficient_rams 0] getBBox]
set rank_top [expr {[microns [$crossing_box yMin]] - $halo}]
set rank_bottom [expr {($rank_top + [microns [$coefficient_box yMax]] + $halo) / 2}]
create_blockage -max_density 50 -region [list \
  [expr {[microns [$crossing_box xMin]] - $halo}] $rank_bottom \
  [expr {[microns [$crossing_box xMax]] + $halo}] $rank_top]

# pins
# front-end stream at the south centre, host stream on the north edge above the
# gap east of the crossing buffer, scan on the west edge below the level ram
set level_west_box [[lindex $level_rams 0] getBBox]
set level_east_box [[lindex $level_rams 1] getBBox]
set host_left [expr {[microns [$crossing_box xMax]] + $halo}]
set host_right [expr {[microns [$level_east_box xMin]] - $halo}]
set scan_top [expr {[microns [$level_west_box yMin]] - $halo}]

set_io_pin_constraint -pin_names [get_ports {fe_* clk_core rst_core_n}] \
  -region bottom:[expr {$centre - $centre_gap / 2 + $halo}]-[expr {$centre + $centre_gap / 2 - $halo}]
set_io_pin_constraint -pin_names [get_ports {host_* clk_fab rst_fab_n}] \
  -region top:$host_left-$host_right
# scan inputs and outputs go in pairs, in bit order, so each chain starts and
# ends side by side
set scan_order {}
foreach port [lsort -dictionary [lmap port [get_ports scan_*_in*] {get_full_name $port}]] {
  lappend scan_order $port [string map {_in _out} $port]
}
lappend scan_order scan_en scan_mode
set_io_pin_constraint -group -order -pin_names $scan_order \
  -region left:[expr {$core_bottom + $halo}]-$scan_top
place_pins -hor_layers Metal3 -ver_layers Metal2

write_db [stage_db floorplan]
