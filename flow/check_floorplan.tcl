source [file join [file dirname [info script]] setup.tcl]

set floorplan_path [stage_db floorplan]
set placed_path [stage_db placed]
if {[info exists ::env(PLACED_DB)]} {
  set placed_path $::env(PLACED_DB)
}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach path [list $floorplan_path $placed_path] {
  if {![file exists $path]} {
    puts "FAIL  missing database $path"
    exit 1
  }
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}]
}

read_db $placed_path

# utilization at the floorplan, with the scan flops still to come
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [area_of $master]}]
  set scan_name [scan_equivalent [$master getName]]
  if {$scan_name ne ""} {
    foreach lib [$floorplan_db getLibs] {
      set scan_master [$lib findMaster $scan_name]
      if {$scan_master ne "NULL"} {
        set used [expr {$used + [area_of $scan_master] - [area_of $master]}]
        break
      }
    }
  }
}
set core [box_microns [$floorplan_block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 52.0) <= 1.0}] [format "floorplan utilization %.2f%% (52%% +- 1)" $utilization]

set rank_boxes {}
foreach blockage [$floorplan_block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    lappend rank_boxes [box_microns [$blockage getBBox]]
  }
}
verdict [expr {[llength $rank_boxes] == 1}] "floorplan holds one partial blockage over the rank network region"

# the placed design from here on
set block [ord::get_db_block]
set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centre [expr {($core_left + $core_right) / 2.0}]

# outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set die_aspect [expr {$die_width / $die_height}]
verdict [expr {$die_aspect >= 3.98 && $die_aspect <= 4.02}] \
  [format "die %.2f x %.2f um, aspect %.3f (4:1 within 0.02, long edges north and south)" $die_width $die_height $die_aspect]
verdict [expr {$die_width * $die_height <= 2431935.0}] \
  [format "die area %.0f um2 (at most the 2431935 um2 fixed at RTL freeze)" [expr {$die_width * $die_height}]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 4.0) <= 0.05}] [format "core aspect %.3f (4:1, long edges north and south)" $aspect]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
verdict [expr {100.0 * $placed_area / ($core_width * $core_height) <= 62.0}] \
  [format "placed utilization %.2f%% (at most 62%%)" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# macros by kind
set rams {}
foreach inst [macro_insts] {
  regexp {^RM_IHPSG13_([12]P_[0-9]+x[0-9]+)_} [[$inst getMaster] getName] -> kind
  dict lappend rams $kind $inst
}
set coefficient_rams [expr {[dict exists $rams 1P_256x48] ? [dict get $rams 1P_256x48] : {}}]
set level_rams [expr {[dict exists $rams 1P_512x64] ? [dict get $rams 1P_512x64] : {}}]
set crossing_rams [expr {[dict exists $rams 2P_512x32] ? [dict get $rams 2P_512x32] : {}}]
verdict [expr {[llength $coefficient_rams] == 2 && [llength $level_rams] == 2 && [llength $crossing_rams] == 1}] \
  "macro count: 2 coefficient, 2 level, 1 crossing buffer"

foreach inst $coefficient_rams {
  lassign [box_microns [$inst getBBox]] left bottom right top
  verdict [expr {[$inst getOrient] eq "MX" && $bottom - $core_bottom < 30.0 && ($right <= $centre || $left >= $centre)}] \
    "[$inst getName]: [$inst getOrient] on the south edge beside the centre (MX, pins north)"
}
if {[llength $coefficient_rams] == 2} {
  set sides [lsort [lmap inst $coefficient_rams {expr {[lindex [box_microns [$inst getBBox]] 2] <= $centre ? "west" : "east"}}]]
  verdict [expr {$sides eq {east west}}] "coefficient RAMs west and east of the centre"
}
foreach inst $level_rams {
  lassign [box_microns [$inst getBBox]] left bottom right top
  set at_end [expr {$left - $core_left < 30.0 || $core_right - $right < 30.0}]
  verdict [expr {[$inst getOrient] eq "R0" && $core_top - $top < 30.0 && $at_end}] \
    "[$inst getName]: [$inst getOrient] on the north edge at an end (R0, pins south)"
}
foreach inst $crossing_rams {
  lassign [box_microns [$inst getBBox]] left bottom right top
  verdict [expr {[$inst getOrient] eq "R0" && $core_top - $top < 30.0 && $left < $centre && $right > $centre}] \
    "[$inst getName]: [$inst getOrient] on the north edge at the centre (R0, pins south)"
}

# keep-outs
set minimum_halo 10.0
set hard_blockages {}
set instance_blockages {}
foreach blockage [$block getBlockages] {
  set box [box_microns [$blockage getBBox]]
  if {[$blockage getInstance] ne "NULL"} {
    dict lappend instance_blockages [[$blockage getInstance] getName] $box
  } elseif {![$blockage isSoft] && ([$blockage getMaxDensity] == 0.0 || [$blockage getMaxDensity] >= 100.0)} {
    lappend hard_blockages $box
  }
}
foreach inst [macro_insts] {
  lassign [box_microns [$inst getBBox]] left bottom right top
  set halo_box [list [expr {$left - $minimum_halo}] [expr {$bottom - $minimum_halo}] [expr {$right + $minimum_halo}] [expr {$top + $minimum_halo}]]
  set has_halo 0
  if {[dict exists $instance_blockages [$inst getName]]} {
    foreach box [dict get $instance_blockages [$inst getName]] {
      if {[covers $box $halo_box]} {
        set has_halo 1
      }
    }
  }
  verdict $has_halo "[$inst getName]: halo of at least $minimum_halo um"
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [box_microns [$row getBBox]] $halo_box]} {
      incr rows_inside
    }
  }
  verdict [expr {$rows_inside == 0}] "[$inst getName]: no rows under the macro or its halo ($rows_inside found)"

  set channels {}
  if {$bottom - $core_bottom > 0.5 && $bottom - $core_bottom < 30.0} {
    lappend channels [list $left $core_bottom $right $bottom]
  }
  if {$core_top - $top > 0.5 && $core_top - $top < 30.0} {
    lappend channels [list $left $top $right $core_top]
  }
  if {$left - $core_left > 0.5 && $left - $core_left < 30.0} {
    lappend channels [list $core_left $bottom $left $top]
  }
  if {$core_right - $right > 0.5 && $core_right - $right < 30.0} {
    lappend channels [list $right $bottom $core_right $top]
  }
  foreach channel $channels {
    set blocked 0
    foreach box $hard_blockages {
      if {[covers $box $channel]} {
        set blocked 1
      }
    }
    verdict $blocked "[$inst getName]: channel to the core edge [format {%.1f %.1f %.1f %.1f} {*}$channel] is blocked"
  }
}

# rank region density against the rest of the rows
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] left bottom right top
  set row_area [expr {$row_area + ($right - $left) * ($top - $bottom)}]
}
set cell_area 0.0
set rank_cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [area_of [$inst getMaster]]
  set cell_area [expr {$cell_area + $area}]
  lassign [box_microns [$inst getBBox]] left bottom right top
  foreach box $rank_boxes {
    if {[covers $box [list $left $bottom $left $bottom]]} {
      set rank_cell_area [expr {$rank_cell_area + $area}]
    }
  }
}
if {[llength $rank_boxes] == 1} {
  lassign [lindex $rank_boxes 0] left bottom right top
  set rank_density [expr {$rank_cell_area / (($right - $left) * ($top - $bottom))}]
  set average_density [expr {$cell_area / $row_area}]
  verdict [expr {$rank_density < $average_density}] \
    [format "rank network region at %.1f%% density, below the rows' average of %.1f%%" [expr {100.0 * $rank_density}] [expr {100.0 * $average_density}]]
}

set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  foreach blocked $hard_blockages {
    if {[overlaps $box $blocked]} {
      incr stray
      break
    }
  }
}
verdict [expr {$stray == 0}] "no standard cell in a channel blockage ($stray found)"

# pins
proc pin_side {bterm} {
  global die_left die_bottom die_right die_top
  set box [box_microns [$bterm getBBox]]
  lassign $box left bottom right top
  if {abs($bottom - $die_bottom) < 0.01} { return south }
  if {abs($top - $die_top) < 0.01} { return north }
  if {abs($left - $die_left) < 0.01} { return west }
  if {abs($right - $die_right) < 0.01} { return east }
  return inside
}

set host_left $core_left
set host_right $core_right
if {[llength $crossing_rams] == 1} {
  set crossing_box [box_microns [[lindex $crossing_rams 0] getBBox]]
  foreach inst $level_rams {
    set box [box_microns [$inst getBBox]]
    if {[lindex $box 0] >= [lindex $crossing_box 2]} {
      set host_left [lindex $crossing_box 2]
      set host_right [lindex $box 0]
    }
  }
}
set coefficient_boxes [lmap inst $coefficient_rams {box_microns [$inst getBBox]}]
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set x [expr {([microns [[$bterm getBBox] xMin]] + [microns [[$bterm getBBox] xMax]]) / 2.0}]
  if {[string match fe_* $name] || $name in {clk_core rst_core_n}} {
    set over_ram 0
    foreach box $coefficient_boxes {
      if {$x > [lindex $box 0] && $x < [lindex $box 2]} {
        set over_ram 1
      }
    }
    verdict [expr {$side eq "south" && !$over_ram}] "$name on the south edge at the centre ($side, x [format %.1f $x])"
  } elseif {[string match host_* $name] || $name in {clk_fab rst_fab_n}} {
    verdict [expr {$side eq "north" && $x > $host_left && $x < $host_right}] \
      "$name on the north edge above the host gap ($side, x [format %.1f $x])"
  } elseif {[string match scan_* $name]} {
    verdict [expr {$side eq "west"}] "$name on the west edge ($side)"
  } else {
    verdict 0 "$name is not a port of the block"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        set pin_layers_ok 0
      }
    }
  }
}
verdict $pin_layers_ok "signal pins on Metal1 to Metal5"
set signal_ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
verdict [expr {$signal_ports == 79}] "79 signal ports, so scan added none ($signal_ports found)"

# routing layers
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires found)"
set top_metal2_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2_shapes
      }
    }
  }
}
verdict [expr {$top_metal2_shapes == 0}] "nothing drawn on TopMetal2 ($top_metal2_shapes shapes)"
set flow_layers [exec grep -h -- "-signal Metal" $flow_dir/place.tcl]
verdict [regexp -- {-signal Metal[12]-Metal5} $flow_layers] "flow routes signals on Metal5 at most ([string trim $flow_layers])"

# scan chains
proc clock_source {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set pin [lindex $inputs 0]
    }
  }
  return ""
}

# the net behind any repair buffers, and the cell that drives it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc from_reset_ports {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match rst_*_n [$bterm getName]]} {
      return 1
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && ![from_reset_ports [source_net [$iterm getNet]]]} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc follow_buffers {net} {
  # repair may buffer a chain link, so buffers are passed through
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[follow_buffers [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_*_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# spare flops stay off the chains, with their scan and clock pins tied low
set scan_flops {}
set spare_flops 0
set spare_untied 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    foreach pin {SCD SCE CLK D} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        incr spare_untied
      }
    }
    continue
  }
  dict set scan_flops [$inst getName] 0
}
verdict [expr {$spare_flops > 0 && $spare_untied == 0}] \
  "spare flops off the chains: $spare_flops, with $spare_untied of their SCD, SCE, CLK and D pins not on a tie-low cell"
set chain_counts {clk_core 0 clk_fab 0}
set chain_errors 0
foreach {pattern clock} {scan_core_in* clk_core scan_fab_in* clk_fab} {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set mixed 0
    set end ""
    set last NULL
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set next [follow_buffers $net]
      if {[llength $next] != 1} {
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      incr length
      dict incr scan_flops [$object getName]
      if {[clock_source $object] ne $clock} {
        incr mixed
      }
      set last $object
      set net [[$object findITerm Q] getNet]
    }
    set first_stage 0
    if {$last ne "NULL"} {
      set data [source_net [[$last findITerm D] getNet]]
      if {[from_reset_ports $data]} {
        set first_stage 1
      }
      if {$data ne "NULL"} {
        set source [net_driver $data]
        if {$source ne "NULL" && [$source findITerm CLK] ne "NULL" && [clock_source $source] ne $clock} {
          set first_stage 1
        }
      }
      set reset [source_net [[$last findITerm RESET_B] getNet]]
      if {$reset ne "NULL" && [llength [$reset getBTerms]] > 0} {
        set first_stage 1
      }
    }
    set ok [expr {$end ne "" && $length > 0 && $mixed == 0 && !$first_stage}]
    verdict $ok "chain [$bterm getName] -> $end: $length flops on $clock, $mixed of another clock, ends on a synchronizer first stage: $first_stage"
    if {$ok} {
      dict incr chain_counts $clock
    }
  }
}
verdict [expr {[dict get $chain_counts clk_core] == 8}] "[dict get $chain_counts clk_core] chains on clk_core (8)"
verdict [expr {[dict get $chain_counts clk_fab] == 1}] "[dict get $chain_counts clk_fab] chain on clk_fab (1)"
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop is in exactly one chain ($unchained are not)"

puts "$failures check(s) failed"
exit [expr {$failures > 0}]
