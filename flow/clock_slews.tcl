source [file join [file dirname [info script]] setup.tcl]

# one corner and one constraint file a session
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner ram_corner

proc fail {reason} {
  puts "CLOCK SLEW FAIL $reason"
  exit 1
}

# the limit on the clock network, as the constraints set it
set f [open $sdc]
set text [read $f]
close $f
if {![regexp {\nset_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
  fail "no set_max_transition -clock_path in $sdc"
}

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  fail "no $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
sta::worst_slack_cmd max

# every pin of every clock net: the port, tree buffers and inverters, clock
# gates, any mux, and the register and RAM clock pins
set pins {}
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets [$db_net getName]]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::get_port_pin_error port $port]
  }
  lappend pins {*}[get_pins -of_objects $net]
}

foreach clock {clk_core clk_fab} {
  set count($clock) 0
  set worst($clock) -1.0
  set worst_pin($clock) ""
}
set over 0
foreach pin $pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    fail "[get_full_name $pin] is on a clock net but carries no clock"
  }
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
    }
  }
  foreach clock $clocks {
    if {![info exists count($clock)]} {
      fail "[get_full_name $pin] carries an unknown clock $clock"
    }
    incr count($clock)
    if {$slew > $worst($clock)} {
      set worst($clock) $slew
      set worst_pin($clock) [get_full_name $pin]
    }
  }
  if {$slew > $limit} {
    puts [format "over %.4f ns %s (%s)" $slew [get_full_name $pin] [join $clocks " "]]
    incr over
  }
}

set name "$corner [file rootname [file tail $sdc]]"
foreach clock {clk_core clk_fab} {
  if {$count($clock) == 0} {
    fail "$name: no pin of $clock"
  }
  puts [format "%s %s: %d pins, worst %.4f ns at %s, limit %.3f ns" $name $clock $count($clock) \
    $worst($clock) $worst_pin($clock) $limit]
}
if {$over > 0} {
  fail "$name: $over pins over $limit ns"
}
puts "CLOCK SLEW PASS $name"
