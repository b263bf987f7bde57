source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

set source_stage eco
if {[info exists ::env(FINAL_FROM)]} {
  set source_stage $::env(FINAL_FROM)
}
open_corners [stage_db $source_stage]
set ::clock_tree_built 1
read_sdc $flow_sdc

# database, layout and netlist
# written ahead of extraction, which drops the router's patches
write_db [stage_db final]
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/final.v

# parasitics
# the kit's extraction rules are nominal, so the capacitance of each corner is
# scaled by their spread, 12% up at the slow corner and 12% down at the fast
# one, and taken as extracted at the typical one. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build_dir/final_$corner.spef
}

# timing on extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_slack $build_dir/reports/final_timing.rpt "routed, parasitics extracted"
foreach clock {clk_core clk_fab} {
  report_checks -path_group $clock -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 \
    >> $build_dir/reports/final_timing.rpt
  report_checks -path_group $clock -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 \
    >> $build_dir/reports/final_timing.rpt
}
# the worst pin of each limit, since -violators printed nothing where a RAM
# output was over its capacitance limit
report_check_types -max_slew -max_capacitance -max_fanout > $build_dir/reports/final_electrical.rpt
# and every pin over a limit, corner by corner, against the SDC's design rules
# and the library's limits; each corner's section says "no violation" when
# it lists none
foreach corner {slow fast} {
  set path $build_dir/reports/final_electrical_$corner.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $path
  set f [open $path]
  set text [read $f]
  close $f
  set f [open $path a]
  if {[regexp {VIOLATED} $text]} {
    puts $f "corner $corner: violations listed above"
  } else {
    puts $f "corner $corner: no violation"
  }
  close $f
}
report_clock_skew -setup
report_design_area
