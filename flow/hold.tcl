source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# hold and electrical limits on the final routes
# the ECO's repairs run on the routed parasitics, which stay on a net after a
# buffer has split it, and a new net has none. A net that lost its long branch
# to a new buffer then reads slow there and fast once extracted, so its hold
# can go negative, and a buffer placed far from a RAM output can load the pin
# beyond its limit. This stage times the ECO's routes from a new extraction and
# mends what is left.
open_corners [stage_db eco]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_corner_rc
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_$corner.spef
}

# setup at the slow corner on the ECO's extracted routes
# the ECO's repair_timing sees the nets of the buffers that repair_design has
# just added without parasitics, so a weak buffer on a long net can pass there
# and fail here; such paths are mended by sizing alone, which adds no net
set setup_margin 0.18
set setup_worst [sta::worst_slack_cmd max]
puts [format "setup worst slack after the ECO: %.3f ns" [sta::time_sta_ui $setup_worst]]

# the shift paths count as well
unset_case_analysis [get_ports scan_en]
report_slack $build_dir/reports/hold_before.rpt "after the ECO, parasitics extracted, scan_en free"
set hold_margin 0.03
set endpoints [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]

# RAM outputs near their capacitance limit
# repair_design sizes its buffers from estimated wires and leaves a net alone
# that only the extraction shows over the limit, so each such RAM output gets a
# buffer at the pin here. The kit's Liberty limits every RAM output to 64 fF.
set ram_output_limit 0.064
set loaded_outputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    sta::redirect_string_begin
    report_net -scene slow -digits 5 [string map {[ \\[ ] \\]} [get_full_name $net]]
    set net_report [sta::redirect_string_end]
    # a range is printed only where the rise and fall values differ
    if {![regexp {Total capacitance: ([0-9.]+)(-[0-9.]+)?} $net_report -> low high]} {
      error "no capacitance for [get_full_name $net]: $net_report"
    }
    set load [expr {$high eq "" ? $low : [string range $high 1 end]}]
    if {$load > 0.85 * $ram_output_limit} {
      lappend loaded_outputs [list $pin $net $load]
    }
  }
}

# RAM inputs near their slew limit
# the diodes that the ECO adds after its repairs load some RAM input nets
# beyond what the repairs sized them for. Each such pin gets a buffer of its
# own beside it. The kit's Liberty limits every RAM input to 0.6 ns.
set ram_input_limit 0.6
set slow_inputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
    }
    if {$slew > 0.85 * $ram_input_limit} {
      lappend slow_inputs [list $pin $slew]
    }
  }
}

# drivers over the fanout limit of 8
proc crowded_nets {} {
  set found {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] <= 9} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 8} {
      lappend found $net
    }
  }
  return $found
}

set crowded_nets [crowded_nets]

# the worst pin of each limit
# sta's violation counts read 0 while a RAM output was over its limit, so the
# report of the worst pins is printed instead
report_check_types -max_capacitance -max_slew -max_fanout
puts "hold endpoints below $hold_margin ns: $endpoints, RAM outputs above 85% of their limit: [llength $loaded_outputs],\
  RAM inputs above 85% of their slew limit: [llength $slow_inputs], nets above 8 loads: [llength $crowded_nets]"
# the antenna margin of the routes as they stand (flow/antenna_margin.tcl)
source $flow_dir/antenna_margin.tcl
set margin_before [llength [antenna_margin_pins $build_dir/reports/hold_antenna_ratios_before.rpt 0.9]]
puts "gate pins within 10% of their antenna limit: $margin_before"
if {$endpoints == 0 && [llength $loaded_outputs] == 0 && [llength $slow_inputs] == 0 && [llength $crowded_nets] == 0 &&
    $margin_before == 0 && [sta::time_sta_ui $setup_worst] >= $setup_margin} {
  set_case_analysis 0 [get_ports scan_en]
  write_db [stage_db hold]
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# insert_buffer crashes on a net without the names given
set count 0
foreach entry $loaded_outputs {
  lassign $entry pin net load
  set box [[sta::sta_to_db_pin $pin] getBBox]
  puts [format "buffer at %s, %.1f fF" [get_full_name $pin] [expr {$load * 1000}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ram_output_buffer_$count \
    -net_name ram_output_net_$count \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr count
}
foreach entry $slow_inputs {
  lassign $entry pin slew
  set box [[sta::sta_to_db_pin $pin] getBBox]
  puts [format "buffer ahead of %s, %.3f ns" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name ram_input_buffer_$count \
    -net_name ram_input_net_$count \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr count
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose

# endpoints that repair_timing leaves (RSZ-0064) get a delay cell at the pin
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend hold_pins [get_full_name [$path_end pin]]
}
foreach pin $hold_pins {
  puts "delay cell ahead of $pin"
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin]
}
set_case_analysis 0 [get_ports scan_en]
source $flow_dir/ram_diodes.tcl
protect_ram_inputs hold_ram_diode 80.0

# diodes added after the repairs took some nets over 8 loads. Those added
# last are taken off again until each net is back at 8, and their nets are
# routed again.
set trimmed_nets {}
foreach net [crowded_nets] {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" &&
        ([string match *split* [$inst getName]] || [string match hold_ram_diode* [$inst getName]])} {
      lappend diodes $inst
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $diodes] {
    if {$loads <= 8} {
      break
    }
    puts "diode [$inst getName] taken off [$net getName] at $loads loads"
    odb::dbInst_destroy $inst
    incr loads -1
    dict set trimmed_nets [$net getName] $net
  }
}
puts "nets above 8 loads left: [llength [crowded_nets]]"

# legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a changed cell are rebuilt
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $trimmed_nets {
  dict set changed_nets $name $net
}
puts "nets to reroute: [dict size $changed_nets]"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/hold_congestion.rpt

set drc_report $build_dir/reports/hold_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options
}

# antenna margin
# gate pins within 10% of their antenna limit get a diode beside them, and
# their nets are routed again (flow/antenna_margin.tcl)
set margin_pins [antenna_margin_pins $build_dir/reports/hold_antenna_ratios.rpt 0.9]
puts "gate pins within 10% of their antenna limit: [llength $margin_pins]"
if {[llength $margin_pins] > 0} {
  global_route -start_incremental
  set margin_nets [add_margin_diodes $margin_pins antenna_margin_diode]
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match antenna_margin_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net $margin_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/hold_margin_congestion.rpt
  detailed_route {*}$route_options
  for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_options
  }
  puts "gate pins within 10% of their antenna limit after the diodes:\
    [llength [antenna_margin_pins $build_dir/reports/hold_antenna_ratios_after.rpt 0.9]]"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/hold_antennas.rpt

write_db [stage_db hold]
