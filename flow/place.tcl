source [file join [file dirname [info script]] setup.tcl]

open_stage [stage_db pdn]
set block [ord::get_db_block]
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# tie cells
# each constant input gets a tie cell of its own next to it for global
# placement, which then places it beside its pin; after placement the tie
# pass below shares them
repair_tie_fanout -separation 2.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2.0 [get_lib_pins */sg13g2_tiehi/L_HI]

# global placement
global_placement -density 0.55 -timing_driven

# scan chains
source $flow_dir/scan_stitch.tcl

# spare cells, then one tie cell for each group of nearby constant pins
# (plan, section Spare cells, ties and design rules)
source $flow_dir/spares.tcl
source $flow_dir/ties.tcl
add_spare_cells
share_tie_cells

# port buffers and electrical repair
# every port that switches gets a buffer of its own. The scan controls are
# freed from case analysis for both steps, which would otherwise pass them over
# as constants and leave scan_en driving every scan flop straight from its pin.
# Input buffers are sg13g2_buf_4: the buffer_ports default, a buf_1, drove
# 126 fF at 0.80 ns of slew on fe_tvalid, the first stage of release 1.1's
# worst port path. Outputs drive only the port's 20 fF and keep the default.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -buffer_cell sg13g2_buf_4
buffer_ports -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# detailed placement
# the global placer honours the partial blockage over the rank network, but the
# legalizer treats every blockage as hard and would empty the region, so it is
# dropped once the cells are spread
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
source $flow_dir/mirror.tcl
mirror_cells
check_placement -verbose
protect_spare_cells

# timing
estimate_parasitics -placement
set timing_report $build_dir/reports/place_timing.rpt
set report [open $timing_report w]
puts $report "setup at the slow corner after placement, wires estimated from placement"
foreach group {clk_core clk_fab asynchronous {path delay}} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [$path_end slack]
    if {$count == 0 || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  set line [format "%-12s endpoints %6d  WNS %8.3f ns  TNS %10.3f ns" $group $count [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
foreach clock {clk_core clk_fab} {
  report_checks -path_group $clock -path_delay max -fields {slew cap fanout} -digits 3 >> $timing_report
}
report_design_area

write_db [stage_db placed]
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# layout picture
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  lappend lef_files $sram_dir/lef/$master.lef
}
exec klayout -b -r $flow_dir/layout_image.py \
  -rd def_file=$build_dir/placed.def -rd png=$build_dir/placed.png -rd lefs=[join $lef_files] \
  -rd map=$platform_dir/sg13g2.map -rd lyp=$platform_dir/sg13g2.lyp -rd width=2400 -rd height=700
