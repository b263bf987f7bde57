source [file join [file dirname [info script]] setup.tcl]

# metal-only change of release 1.4
# The base's final database is patched with its spare cells: cells and places
# stay, ITerms move between nets, and the wires of every net whose pins change
# are destroyed for flow/eco_route.py to route again.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set changed {}
set new_nets {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mark_changed {net} {
  global changed
  if {[lsearch -exact $changed [$net getName]] < 0} {
    lappend changed [$net getName]
  }
}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend new_nets $name
  mark_changed $net
  return $net
}

# moves a pin onto a net; the net it leaves and the one it joins are rerouted.
# A spare taken into use leaves dont_touch, which odb holds against any edit.
proc join_pin {inst pin net} {
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

# logic the patch joins
# the output index's flops in the sequencer, and on each bit the two pins of
# the rank network's queue, found through any repair buffers on the way
set index_flops {}
set rank_pins {}
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [find_inst "u_sequencer/result_index\\\[$bit\\\]\$_DFFE_PN0P_"]
  lappend index_flops $flop
  set found {}
  set nets [list [pin_net $flop Q]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_back/u_rank/* [$inst getName]] && [[$iterm getMTerm] getName] ni {SCD CLK}} {
        lappend found [list $inst [[$iterm getMTerm] getName] $net]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {[llength $found] != 2} {
    error "spare ECO: bit $bit of the index reaches [llength $found] pins of the rank network, not 2"
  }
  lappend rank_pins $found
}
set top_flop [lindex $index_flops 11]
set first_flop [find_inst "u_sequencer/result_first\$_DFFE_PN0P_"]

# spares
# a spare is free while every input is on a tie-low net and its output is open
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_(\d)$} [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [spare_cells] {
  regexp {^spare_(\d+)_(.+)_(\d)$} [$inst getName] -> number cell index
  if {![is_free $inst]} {
    error "spare ECO: [$inst getName] is already in use"
  }
  dict lappend clusters $number $inst
}

proc cluster_cell {number cell index} {
  return [find_inst [format "spare_%s_%s_%d" $number $cell $index]]
}

proc cluster_centre {number} {
  global clusters
  return [mean_point [lmap inst [dict get $clusters $number] {centre $inst}]]
}

proc nearest_clusters {point exclude} {
  global clusters
  set ranked {}
  foreach number [dict keys $clusters] {
    if {$number in $exclude} {
      continue
    }
    lappend ranked [list [distance $point [cluster_centre $number]] $number]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# index stop flag
# stop = !first_next & (stop | top & !top_next), from the D and Q nets of the
# sequencer's result_first and result_index[11] flops, in the cluster nearest
# to its three pins
set top_next [pin_net $top_flop D]
set top_now [pin_net $top_flop Q]
set first_next [pin_net $first_flop D]
set stop_point [mean_point [list [centre $top_flop] [centre $top_flop] [centre $first_flop]]]
set stop_cluster [lindex [nearest_clusters $stop_point {}] 0]
puts [format "spare ECO: stop flag in cluster %s, %.1f um from its pins" $stop_cluster \
  [distance $stop_point [cluster_centre $stop_cluster]]]

set stop_flop [cluster_cell $stop_cluster sdfrbpq_1 0]
set top_inverter [cluster_cell $stop_cluster inv_1 0]
set hold_gate [cluster_cell $stop_cluster a21oi_1 0]
set clear_gate [cluster_cell $stop_cluster nor2_1 0]
set stop_inverter [cluster_cell $stop_cluster inv_1 1]

set top_next_n [new_net eco_index_top_next_n]
set hold_n [new_net eco_index_hold_n]
set stop_next [new_net eco_index_stop_next]
set stop [new_net eco_index_stop]
set stop_n [new_net eco_index_stop_n]

join_pin $top_inverter A $top_next
join_pin $top_inverter Y $top_next_n
join_pin $hold_gate A1 $top_now
join_pin $hold_gate A2 $top_next_n
join_pin $hold_gate B1 $stop
join_pin $hold_gate Y $hold_n
join_pin $clear_gate A $first_next
join_pin $clear_gate B $hold_n
join_pin $clear_gate Y $stop_next
join_pin $stop_flop D $stop_next
join_pin $stop_flop Q $stop
join_pin $stop_inverter A $stop
join_pin $stop_inverter Y $stop_n

# clock and reset of the flag
# the leaf of the sequencer's gated clock nearest to the flag's flop that has
# room under the fanout limit of 8, and the reset net of result_index[11]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_u_sequencer_u_unit_gate_leaf_* [$net getName]]} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list [distance [centre [$iterm getInst]] [centre $stop_flop]] $net $sinks]
    }
  }
}
if {[llength $leaves] == 0} {
  error "spare ECO: no leaf of the sequencer's clock has room for another sink"
}
lassign [lindex [lsort -real -index 0 $leaves] 0] leaf_distance leaf leaf_sinks
puts [format "spare ECO: flag clocked from %s (%d sinks), its driver %.1f um away" [$leaf getName] $leaf_sinks $leaf_distance]
join_pin $stop_flop CLK $leaf
set reset [pin_net $top_flop RESET_B]
if {[llength [$reset getITerms]] > 8} {
  error "spare ECO: reset net [$reset getName] has no room for another sink"
}
join_pin $stop_flop RESET_B $reset

# forced index
# each bit's two rank pins move to a = a | stop, an OR gate made from the
# cells of one cluster. The clusters nearest to the rank pins give slots of
# these kinds, each with the stop flag or its complement:
#   nor: nor2 and inverter          nand: nand2(a, a) and nand2(., stop_n)
#   aoi: a21oi(a, a, stop), o21ai(., ., .) as inverter
#   mux: mux2 with A0 = a and A1 = S = stop
# Other clusters take the flag through their xor2, whose B input stays tied
# low, so that no flag net drives more than the fanout limit of 8.
set all_rank_points {}
foreach pins $rank_pins {
  foreach pin $pins {
    lappend all_rank_points [centre [lindex $pin 0]]
  }
}
set slots {}
set slot_clusters {}
foreach number [nearest_clusters [mean_point $all_rank_points] {}] {
  if {[llength $slots] >= 12} {
    break
  }
  lappend slot_clusters $number
  if {$number eq $stop_cluster} {
    lappend slots [list $number nor 1] [list $number nand 0]
  } else {
    lappend slots [list $number nor 0] [list $number nor 1] [list $number nand 0] [list $number aoi 0] [list $number mux 0]
  }
}

# bits to slots, the closest pair first
set pairs {}
for {set bit 0} {$bit < 12} {incr bit} {
  set points [lmap pin [lindex $rank_pins $bit] {centre [lindex $pin 0]}]
  set bit_point [mean_point $points]
  foreach slot $slots {
    lappend pairs [list [distance $bit_point [cluster_centre [lindex $slot 0]]] $bit $slot]
  }
}
set placed_bits {}
set used_slots {}
set assignment {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair gap bit slot
  if {$bit in $placed_bits || $slot in $used_slots} {
    continue
  }
  lappend placed_bits $bit
  lappend used_slots $slot
  lappend assignment [list $bit $slot $gap]
}
if {[llength $assignment] != 12} {
  error "spare ECO: [llength $assignment] bits found a slot, not 12"
}

# local copies of the flag
set flag [dict create $stop_cluster $stop]
foreach number $slot_clusters {
  if {$number eq $stop_cluster} {
    continue
  }
  set copy [new_net eco_index_stop_$number]
  set buffer [cluster_cell $number xor2_1 0]
  join_pin $buffer A $stop
  join_pin $buffer X $copy
  dict set flag $number $copy
}

set report {}
foreach item [lsort -integer -index 0 $assignment] {
  lassign $item bit slot gap
  lassign $slot number kind index
  lassign [lindex $rank_pins $bit 0] - - source
  if {[lindex $rank_pins $bit 1 2] ne $source} {
    error "spare ECO: the rank pins of bit $bit lie on two nets"
  }
  set local [dict get $flag $number]
  set forced [new_net eco_word_index_$bit]
  if {$kind ne "mux"} {
    set middle [new_net eco_word_index_${bit}_n]
  }
  switch $kind {
    nor {
      set first [cluster_cell $number nor2_1 $index]
      set second [cluster_cell $number inv_1 $index]
      if {$number eq $stop_cluster} {
        set second [cluster_cell $number o21ai_1 0]
      }
      join_pin $first A $source
      join_pin $first B $local
      join_pin $first Y $middle
      if {[[$second getMaster] getName] eq "sg13g2_inv_1"} {
        join_pin $second A $middle
      } else {
        foreach pin {A1 A2 B1} {
          join_pin $second $pin $middle
        }
      }
      join_pin $second Y $forced
    }
    nand {
      set first [cluster_cell $number nand2_1 0]
      set second [cluster_cell $number nand2_1 1]
      join_pin $first A $source
      join_pin $first B $source
      join_pin $first Y $middle
      join_pin $second A $middle
      join_pin $second B $stop_n
      join_pin $second Y $forced
    }
    aoi {
      set first [cluster_cell $number a21oi_1 0]
      set second [cluster_cell $number o21ai_1 0]
      join_pin $first A1 $source
      join_pin $first A2 $source
      join_pin $first B1 $local
      join_pin $first Y $middle
      foreach pin {A1 A2 B1} {
        join_pin $second $pin $middle
      }
      join_pin $second Y $forced
    }
    mux {
      set first [cluster_cell $number mux2_1 0]
      set second ""
      join_pin $first A0 $source
      join_pin $first A1 $local
      join_pin $first S $local
      join_pin $first X $forced
    }
  }
  foreach pin [lindex $rank_pins $bit] {
    join_pin [lindex $pin 0] [lindex $pin 1] $forced
  }
  set cells [list [$first getName]]
  if {$second ne ""} {
    lappend cells [$second getName]
  }
  lappend report [format "bit %2d  %-4s  cluster %s  %5.1f um  source %s  cells %s  rank %s" $bit $kind $number $gap \
    [$source getName] [join $cells " "] [join [lmap pin [lindex $rank_pins $bit] {format %s/%s [[lindex $pin 0] getName] [lindex $pin 1]}] " "]]
}

# the nets the patch touched lose their wires
set used {}
foreach inst [spare_cells] {
  if {![is_free $inst]} {
    lappend used [$inst getName]
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# fanout of every net the patch touched, against the limit of 8
foreach name $changed {
  set net [$block findNet $name]
  set sinks 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] > 0} {
    error "spare ECO: $name has $drivers drivers"
  }
  if {$sinks > 8} {
    error "spare ECO: $name drives $sinks pins, over the fanout limit of 8"
  }
}

set file [open $build_dir/patch.txt w]
puts $file "stop flag: cluster $stop_cluster, clock [$leaf getName], reset [$reset getName]"
puts $file "slots: clusters [join $slot_clusters {, }]"
puts $file [join $report \n]
puts $file "spares used: [llength $used]"
puts $file [join [lsort $used] \n]
close $file
puts [join $report \n]
puts "spare ECO: [llength $used] spares used, [llength $new_nets] new nets, [llength $changed] nets to route"

set file [open $build_dir/patch_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
write_db $build_dir/patch_unrouted.odb
