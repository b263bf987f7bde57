source [file join [file dirname [info script]] setup.tcl]

# one corner a session
set corner $::env(VIEW_CORNER)
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner ram_corner

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}

# parasitics
# the final stage extracts the slow and fast corners only, so the typical
# corner falls back to the slow extraction (capacitance 12% over nominal)
set spef $build_dir/final_$corner.spef
set parasitics final_$corner.spef
if {![file exists $spef]} {
  set spef $build_dir/final_slow.spef
  set parasitics "final_slow.spef (no final_$corner.spef)"
  puts "WARNING: no final_$corner.spef, timing with final_slow.spef"
}
read_spef $spef

# parasitics first, so that the budget reference is picked on extracted wires
set ::clock_tree_built 1
read_sdc $project_root/constraints/ssp_func.sdc
sta::worst_slack_cmd max

# early and late arrival of the rising clock at a pin, by clock
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# sink classes
set sinks(registers) {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [[[$pin instance] cell] name]]} {
    lappend sinks(registers) $pin
  }
}
set sinks(clock_gates) [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] \
  -filter "lib_pin_name == CLK"]
set sinks(ram_clocks) [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] \
  -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]

# latency of a sink
# midway between its early and late arrival (OCV 5%), counted from the
# arrival at the loads of the clock port, which leaves out the driving cell
# that the constraints put on the port
set clocks {clk_core clk_fab}
foreach clock $clocks {
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    set sides [dict get [rise_arrivals $pin] $clock]
    lappend early [dict get $sides min]
    lappend late [dict get $sides max]
  }
  set port_arrival($clock) [dict create min [tcl::mathfunc::min {*}$early] max [tcl::mathfunc::max {*}$late]]
}
foreach class {registers clock_gates ram_clocks} {
  foreach pin $sinks($class) {
    dict for {clock sides} [rise_arrivals $pin] {
      if {$clock ni $clocks} {
        continue
      }
      set early [expr {[dict get $sides min] - [dict get $port_arrival($clock) min]}]
      set late [expr {[dict get $sides max] - [dict get $port_arrival($clock) max]}]
      lappend latency($clock,$class) [expr {($early + $late) / 2}]
    }
  }
}

# reference of the port budgets
# the register that the constraints' at_mean_arrival picks, early and late
foreach clock $clocks {
  set reference_pin [lindex [at_mean_arrival $clock] end]
  set sides [dict get [rise_arrivals $reference_pin] $clock]
  set reference($clock) [list [get_full_name $reference_pin] \
    [expr {[dict get $sides min] - [dict get $port_arrival($clock) min]}] \
    [expr {[dict get $sides max] - [dict get $port_arrival($clock) max]}]]
}

set report_dir $build_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir
set report_path $report_dir/clock_figures_$corner.txt
set report [open $report_path w]
puts $report "clock figures, corner $corner"
puts $report "cells     $cell_corner"
puts $report "rams      $ram_corner"
puts $report "database  [file normalize [stage_db final]]"
puts $report "parasitics $parasitics"
puts $report "latency: ns from the clock pin (driving cell left out), rising edge, midway between early and late arrival"
puts $report ""
puts $report [format "%-9s %-12s %6s %7s %7s %7s %7s" clock sinks count min max mean skew]
foreach clock $clocks {
  foreach class {registers clock_gates ram_clocks} {
    if {![info exists latency($clock,$class)]} {
      puts $report [format "%-9s %-12s %6d %7s %7s %7s %7s" $clock $class 0 - - - -]
      continue
    }
    set values $latency($clock,$class)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-9s %-12s %6d %7.3f %7.3f %7.3f %7.3f" $clock $class [llength $values] \
      $low $high $mean [expr {$high - $low}]]
  }
}
puts $report ""
puts $report [format "%-9s %-12s %7s %7s  %s" clock arrival early late pin]
foreach clock $clocks {
  puts $report [format "%-9s %-12s %7.3f %7.3f  %s" $clock drive \
    [dict get $port_arrival($clock) min] [dict get $port_arrival($clock) max] $clock]
  lassign $reference($clock) name early late
  puts $report [format "%-9s %-12s %7.3f %7.3f  %s" $clock reference $early $late $name]
}
close $report
puts [exec cat $report_path]
