source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

open_corners [stage_db placed]
set block [ord::get_db_block]
read_sdc $flow_sdc
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock tree
# Built here in place of clock_tree_synthesis, whose tree for this block
# carried 101 buf_16 delay buffers above the gates, chains of fanout 1 and
# half-empty leaves. Every register of a clock sits behind the same stages:
# trunk, tap driver, gate or head buffer, root, middle and leaf. The RAM clock
# pins of clk_core hang on the sixteenth-point buffers of the trunk, a stage
# ahead of the tap drivers, so that the read paths into their capture flops
# gain that stage's delay.
set fanout_limit 8
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# clock wire capacitance per dbu, slow corner
set wire_cap [expr {[sta::capacitance_sta_ui [est::wire_clk_capacitance [sta::find_scene slow]]] \
  / [sta::distance_sta_ui 1.0] / $dbu}]

# buffer sizes
# the smallest buffer whose output transition at the typical corner stays
# near 0.1 ns, from the kit's tables
set buffer_sizes {
  sg13g2_buf_2 0.045
  sg13g2_buf_4 0.090
  sg13g2_buf_8 0.180
  sg13g2_buf_16 1e9
}

proc pin_cap {iterm} {
  set inst [$iterm getInst]
  # the first view found is the slow corner's
  set lib_pins [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
  if {[llength $lib_pins] == 0} {
    error "no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property [lindex $lib_pins 0] capacitance]
}

# load of a driver at x y
# loads are {object x y cap}, and the wire is taken as a star from the
# driver, which overestimates it
proc load_of {x y loads} {
  global wire_cap
  set total 0.0
  foreach load $loads {
    lassign $load object load_x load_y cap
    set total [expr {$total + $cap + $wire_cap * (abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $total
}

proc size_for {load} {
  global buffer_sizes
  foreach {master limit} $buffer_sizes {
    if {$load <= $limit} {
      return $master
    }
  }
}

# fewest groups of at most size loads
# halved along the wider side of their box each time, which fills the groups
proc partition {items size} {
  set count [llength $items]
  set needed [expr {($count + $size - 1) / $size}]
  if {$needed <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$needed / 2}]
  set split [expr {int(round(double($count) * $first / $needed))}]
  return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [partition [lrange $sorted $split end] $size]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

# new buffer and net
# a load's object is an iterm or a buffer instance
set clock_buffers {}
proc add_buffer {name x y loads} {
  global block clock_buffers
  set master_name [size_for [load_of $x $y $loads]]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    set object [lindex $load 0]
    if {[string match *dbInst $object]} {
      set object [$object findITerm A]
    }
    $object disconnect
    $object connect $net
  }
  lappend clock_buffers $inst
  return $inst
}

proc buffer_load {inst} {
  lassign [[$inst findITerm A] getAvgXY] found x y
  return [list $inst $x $y [pin_cap [$inst findITerm A]]]
}

# levels below a tap
set branches {}
proc build_branch {clock name sinks} {
  global fanout_limit branches
  set leaves {}
  set index 0
  foreach group [partition $sinks $fanout_limit] {
    lassign [centre $group] x y
    lappend leaves [buffer_load [add_buffer ${name}_leaf_$index $x $y $group]]
    incr index
  }
  set middles {}
  set index 0
  foreach group [partition $leaves $fanout_limit] {
    lassign [centre $group] x y
    lappend middles [buffer_load [add_buffer ${name}_middle_$index $x $y $group]]
    incr index
  }
  lassign [centre $middles] x y
  set root [add_buffer ${name}_root $x $y $middles]
  lappend branches [list $clock $name $root [lmap sink $sinks {lindex $sink 0}]]
  return $root
}

proc sink_load {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y [pin_cap $iterm]]
}

# trunk
# an H-tree along the centre line, from the centre to the quarter, eighth and
# sixteenth points. Each of these last buffers feeds the tap drivers of its
# column, at most 8 taps each from its north or south half, and the RAM clock
# pins of its column.
proc build_trunk {clock taps rams} {
  global block core_left core_right core_bottom core_top fanout_limit
  set middle_y [expr {($core_bottom + $core_top) / 2}]
  set column_width [expr {($core_right - $core_left) / 8.0}]
  set eighths {}
  for {set column 0} {$column < 8} {incr column} {
    set left [expr {$core_left + $column * $column_width}]
    set x [expr {round($left + $column_width / 2)}]
    set drivers {}
    foreach half {south north} {
      set members {}
      foreach tap $taps {
        set tap_x [lindex $tap 1]
        set tap_y [lindex $tap 2]
        set inside [expr {$tap_x >= $left && ($tap_x < $left + $column_width || $column == 7)}]
        set north [expr {$tap_y >= $middle_y}]
        if {$inside && ($half eq "north") == $north} {
          lappend members $tap
        }
      }
      set index 0
      foreach group [partition $members $fanout_limit] {
        if {[llength $group] == 0} {
          continue
        }
        lassign [centre $group] driver_x driver_y
        lappend drivers [buffer_load [add_buffer ${clock}_tap_${column}_${half}_$index $driver_x $driver_y $group]]
        incr index
      }
    }
    foreach ram $rams {
      set ram_x [lindex $ram 1]
      if {$ram_x >= $left && ($ram_x < $left + $column_width || $column == 7)} {
        lappend drivers $ram
      }
    }
    if {[llength $drivers] > $fanout_limit} {
      error "column $column of $clock has [llength $drivers] tap drivers"
    }
    lappend eighths [buffer_load [add_buffer ${clock}_eighth_$column $x $middle_y $drivers]]
  }
  set quarters {}
  foreach {west east} $eighths quarter {0 1 2 3} {
    set x [expr {round($core_left + ($quarter + 0.5) * 2 * $column_width)}]
    lappend quarters [buffer_load [add_buffer ${clock}_quarter_$quarter $x $middle_y [list $west $east]]]
  }
  set halves {}
  foreach {west east} $quarters half {0 1} {
    set x [expr {round($core_left + ($half + 0.5) * 4 * $column_width)}]
    lappend halves [buffer_load [add_buffer ${clock}_half_$half $x $middle_y [list $west $east]]]
  }
  set x [expr {($core_left + $core_right) / 2}]
  return [add_buffer ${clock}_centre $x $middle_y $halves]
}

# sinks of each clock
foreach clock {clk_core clk_fab} {
  set net [$block findNet $clock]
  set gates($clock) {}
  set free($clock) {}
  set rams($clock) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend gates($clock) $inst
    } elseif {[$master isBlock]} {
      lappend rams($clock) [sink_load $iterm]
    } elseif {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_dll* [$master getName]]} {
      lappend free($clock) [sink_load $iterm]
    } else {
      error "[$inst getName] ([$master getName]) on $clock is neither a gate, a register nor a RAM"
    }
  }
  puts "$clock: [llength $gates($clock)] clock gates, [llength $free($clock)] free registers, [llength $rams($clock)] RAM clock pins"
}

# gated branches
# each gate moves next to its root, so that its weak output drives a short net
set taps(clk_core) {}
set taps(clk_fab) {}
foreach clock {clk_core clk_fab} {
  foreach gate $gates($clock) {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1" || [string match sg13g2_buf* [$master getName]]} {
          error "[[$iterm getInst] getName] behind [$gate getName] is not a register"
        }
        lappend sinks [sink_load $iterm]
      }
    }
    regsub {/u_cell$} [$gate getName] "" unit
    set name [regsub -all {[^A-Za-z0-9]+} $unit _]
    set root [build_branch $clock $name $sinks]
    lassign [[$root findITerm A] getAvgXY] found x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    [$root findITerm A] disconnect
    [$root findITerm A] connect $gated_net
    set gate_clock [$gate findITerm CLK]
    lassign [$gate_clock getAvgXY] found x y
    lappend taps($clock) [list $gate_clock $x $y [pin_cap $gate_clock]]
  }

  # free branch
  # a head buffer in the place of a gate
  if {[llength $free($clock)] > 0} {
    set root [build_branch $clock ${clock}_free $free($clock)]
    lassign [[$root findITerm A] getAvgXY] found x y
    set head [add_buffer ${clock}_free_head $x $y [list [buffer_load $root]]]
    lappend taps($clock) [buffer_load $head]
  }
}
# clk_fab has no trunk, so its RAM clock pin is a tap of its one driver
lappend taps(clk_fab) {*}$rams(clk_fab)

# trunk of each clock
# clk_fab serves the host corner only, so one driver feeds all its taps
set centre [build_trunk clk_core $taps(clk_core) $rams(clk_core)]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set port_buffer [add_buffer clk_core_port $pin_x [expr {$core_bottom + 20 * $dbu}] [list [buffer_load $centre]]]
[$port_buffer findITerm A] connect [$block findNet clk_core]
if {[llength $taps(clk_fab)] > $fanout_limit} {
  error "clk_fab has [llength $taps(clk_fab)] taps"
}
lassign [centre $taps(clk_fab)] x y
set driver [add_buffer clk_fab_tap $x $y $taps(clk_fab)]
[$driver findITerm A] connect [$block findNet clk_fab]
global_connect

set counts {}
foreach inst $clock_buffers {
  dict incr counts [[$inst getMaster] getName]
}
puts "clock buffers: [llength $clock_buffers] ([join [lmap {master count} $counts {format "%s %d" $master $count}] {, }])"

detailed_placement

# latency balance
# Branches differ in load and spread, so equal stages alone left 0.48 ns
# between the registers of the earliest and the latest branch. An early
# branch gets buf_2 stages in series ahead of its root, below its gate,
# about 0.11 ns each at the slow corner, as many as bring it nearest to the
# latest branch of its clock, within half a stage.
set ::clock_tree_built 1
source $flow_sdc

proc branch_latency {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc insert_delay {root name} {
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  set delay [add_buffer $name $x $y [list [buffer_load $root]]]
  [$delay findITerm A] connect $net
}

set stage_delay 0.11
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach clock {clk_core clk_fab} {
    set latencies {}
    foreach branch $branches {
      lassign $branch branch_clock name root iterms
      if {$branch_clock eq $clock} {
        dict set latencies $name [branch_latency $iterms]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    foreach branch $branches {
      lassign $branch branch_clock name root iterms
      if {$branch_clock ne $clock} {
        continue
      }
      set count [expr {int(round(($latest - [dict get $latencies $name]) / $stage_delay))}]
      puts [format "%s %-52s %.3f ns, %d stages added" $clock $name [dict get $latencies $name] $count]
      for {set index 0} {$index < $count} {incr index} {
        insert_delay $root ${name}_delay_${pass}_$index
      }
    }
  }
  detailed_placement
}

# port budgets follow the built tree
source $flow_sdc
estimate_parasitics -placement
report_slack $build_dir/reports/cts_unrepaired.rpt "after the tree, before repair, wires estimated from placement"
report_clock_skew -setup
report_clock_skew -hold

# setup repair
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

# hold repair
# scan_en is left free here, so that the shift paths from each Q to the next
# SCD are repaired with the functional ones. Hold does not depend on the
# period, and the RAM inputs need about 1 ns of it at the slow corner.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack $build_dir/reports/cts_timing.rpt "after the tree and repair, wires estimated from placement"
unset_case_analysis [get_ports scan_en]
report_slack $build_dir/reports/cts_timing_scan_free.rpt "after the tree and repair, scan_en free"
set_case_analysis 0 [get_ports scan_en]
report_design_area

write_db [stage_db cts]
