source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

open_corners [stage_db routed]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_corner_rc

# the buffers that repair_design puts on long wires to the RAMs land past the
# halo, often hundreds of microns from the pin, where buf_1 breaks the RAMs'
# 0.6 ns slew limit
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# parasitics extracted from the routed database
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed_$corner.spef
}
report_slack $build_dir/reports/eco_before.rpt "routed, before the change, parasitics extracted"

# cells before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# the routed wires load some RAM outputs beyond their 64 fF limit, which the
# placement estimate missed, so repair_design runs ahead of timing repair. Its
# buffers are rerouted with detours that the estimate again misses, so the
# limits are tightened by a margin.
remove_fillers
global_route -start_incremental
source $flow_dir/ram_diodes.tcl
protect_ram_inputs eco_ram_diode 80.0
# the scan controls are freed for it, since case analysis would pass their
# trees over as constant; one buffer of the scan_en tree drove 0.29 ns over
# the 1.0 ns transition rule at the slow corner with them held
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -cap_margin 40 -slew_margin 20 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# a margin of 0.18 ns: the 150 MHz grade's target of +0.15 ns at the slow
# corner (plan, section Spare cells, ties and design rules), and 0.03 ns for
# the hold stage's buffers and the final extraction
repair_timing -setup -setup_margin 0.18 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose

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

# a buffer put in at a RAM pin leaves the pin on a new net without a diode
protect_ram_inputs eco_ram_diode_split 80.0

# legalization
# cells that the repair left alone are locked, so that only new and resized
# cells move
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
puts "nets to reroute: [dict size $changed_nets]"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# routing
set drc_report $build_dir/reports/eco_drc.rpt
set route_options [list -output_drc $drc_report \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options
}

# fill
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

write_db [stage_db eco]
