source [file join [file dirname [info script]] setup.tcl]

# worst setup or hold path between groups of clock sinks, on the final
# database with its extraction, one corner a session (VIEW_CORNER slow: setup,
# fast: hold). A group is the clock gate above a register, the free branch of
# a clock, a RAM or a port.
set corner $::env(VIEW_CORNER)
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C max}
  fast {fast_1p32V_m40C fast_1p32V_m55C min}
}
lassign [dict get $corner_names $corner] cell_corner ram_corner check

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
# the constraints of the grade (PATHS_SDC, default the 125 MHz functional
# mode), named in the report's file name by PATHS_TAG
set sdc $project_root/constraints/ssp_func.sdc
if {[info exists ::env(PATHS_SDC)]} {
  set sdc [file normalize $::env(PATHS_SDC)]
}
set tag ""
if {[info exists ::env(PATHS_TAG)]} {
  set tag _$::env(PATHS_TAG)
}
read_sdc $sdc

# group of every sink, found by walking each tree from its port
proc mark {net kind gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match sg13g2_buf_* $master]} {
      mark [[$inst findITerm X] getNet] $kind $gate
    } elseif {$master eq "sg13g2_slgcp_1"} {
      mark [[$inst findITerm GCLK] getNet] gated $name
    } elseif {[[$inst getMaster] isBlock]} {
      set ::group($name) [list ram ""]
    } elseif {![string match sg13g2_antenna* $master]} {
      set ::group($name) [list $kind $gate]
    }
  }
}

set block [ord::get_db_block]
mark [$block findNet clk_core] free_core ""
mark [$block findNet clk_fab] free_fab ""

proc class_of {inst_name} {
  if {![info exists ::group($inst_name)]} {
    return [list port ""]
  }
  return $::group($inst_name)
}

# clock uncertainty of the constraints, setup (max) and hold (min)
set uncertainty {max {clk_core 0.24 clk_fab 0.30} min {clk_core 0.05 clk_fab 0.05}}
set worst {}
set units {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e30] {
  set end_inst [string map {\\ {}} [get_full_name [[$path_end pin] instance]]]
  set start_inst ""
  # the path's pins run from the clock port through the tree to the launching
  # register, or from a data port
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] in {clk_core clk_fab}} {
        continue
      }
      break
    }
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[info exists ::group($name)]} {
      set start_inst $name
      break
    }
  }
  lassign [class_of $start_inst] from from_gate
  lassign [class_of $end_inst] to to_gate
  if {$from eq "gated" && $to eq "gated"} {
    set to [expr {$from_gate eq $to_gate ? "same gate" : "other gate"}]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set key [list $from $to]
  if {![dict exists $worst $key]} {
    dict set worst $key [list 0 0 1e30 "" 0.0]
  }
  lassign [dict get $worst $key] count failing least example skew
  incr count
  if {$slack < 0.0} {
    incr failing
    # the launch clock's latency less the capture clock's, as the path is
    # timed: OpenSTA's clock skew of a path end counts the clock's uncertainty
    # in too, the constraints' setup or hold figure, which is taken out
    set clock_name [get_name [$path_end target_clk]]
    set skew [expr {$skew + [sta::time_sta_ui [$path_end clk_skew]] - [dict get $uncertainty $check $clock_name]}]
  }
  if {$slack < $least} {
    set least $slack
    set example "[get_full_name [$path_end pin]]"
  }
  dict set worst $key [list $count $failing $least $example $skew]

  # endpoints by unit, the first level of the endpoint's instance name, or the
  # first two inside the back end
  set unit [lindex [split $end_inst /] 0]
  if {$unit eq "u_back"} {
    set unit [join [lrange [split $end_inst /] 0 1] /]
  }
  if {[string first / $end_inst] < 0} {
    set unit "(top)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 1e30]
  }
  lassign [dict get $units $unit] count failing least
  incr count
  if {$slack < 0.0} {
    incr failing
  }
  dict set units $unit [list $count $failing [expr {min($least, $slack)}]]
}

set report [open $build_dir/reports/clock_paths_$corner$tag.txt w]
puts $report "# [file tail $sdc], corner $corner, worst [expr {$check eq "max" ? "setup" : "hold"}] path of each group pair"
puts $report "# skew: mean of launch less capture clock latency over the failing endpoints, less CRPR"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] count failing least example skew
  set skew [expr {$failing > 0 ? [format "%6.3f" [expr {$skew / $failing}]] : "     -"}]
  set line [format "%-10s %-12s %6d endpoints %5d failing  skew %s  worst %s %7.3f ns  %s" {*}$key $count $failing \
    $skew [expr {$check eq "max" ? "setup" : "hold"}] $least $example]
  puts $line
  puts $report $line
}
puts $report "# by the endpoint's unit"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count failing least
  set line [format "%-36s %6d endpoints %5d failing  worst %7.3f ns" $unit $count $failing $least]
  puts $line
  puts $report $line
}
close $report

# the worst path of each group pair whose slack is under PATHS_EXPAND_NS
# (default 0), stage by stage
set expand_below 0.0
if {[info exists ::env(PATHS_EXPAND_NS)]} {
  set expand_below $::env(PATHS_EXPAND_NS)
}
set expanded $build_dir/reports/clock_paths_$corner${tag}_paths.rpt
set file [open $expanded w]
close $file
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] count failing least example skew
  if {$least >= $expand_below} {
    continue
  }
  set file [open $expanded a]
  puts $file "\n#### $key: $failing failing, worst $least ns at $example"
  close $file
  set to [get_pins -quiet $example]
  if {[llength $to] == 0} {
    set to [get_ports $example]
  }
  report_checks -path_delay $check -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $expanded
}
