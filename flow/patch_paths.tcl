source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# worst setup and hold slack through each net of the spare ECO, on the
# extracted final layout, at one grade's functional constraints a session
set grade $::env(PATCH_GRADE)
open_corners [stage_db final]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
set nets [lsort [lmap net [[ord::get_db_block] getNets] {
  expr {[string match eco_* [$net getName]] ? [$net getName] : [continue]}
}]]
if {[llength $nets] == 0} {
  error "patch paths: no eco_* net in [stage_db final]"
}

proc worst {net check corner} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $check -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

read_sdc [dict get [list 125 $project_root/constraints/ssp_func.sdc 150 $project_root/constraints/ssp_150_func.sdc] $grade]

set path $build_dir/reports/patch_paths_$grade.txt
set report [open $path w]
puts $report [format "%-24s  %-12s %-12s" "net ($grade MHz)" "setup slow" "hold fast"]
foreach net $nets {
  puts $report [format "%-24s  %-12s %-12s" $net [worst $net max slow] [worst $net min fast]]
}
close $report
puts "patch paths: [llength $nets] nets, $path"
