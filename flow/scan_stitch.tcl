# stitched after global placement, so that chains follow the placed flops

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# the net behind any repair buffers, and the cell that drives it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc from_reset_ports {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match rst_*_n [$bterm getName]]} {
      return 1
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && ![from_reset_ports [source_net [$iterm getNet]]]} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan input and output pairs by bit, lowest on the west edge first
proc port_pairs {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set scan_out [$block findBTerm [string map {_in _out} [$bterm getName]]]
      lappend found [list [[$bterm getBBox] yMin] $bterm $scan_out]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lrange $entry 1 2}]
}

# domains
# every scan flop belongs to exactly one clock, and chains never mix them
set domain_of {}
foreach clock {clk_core clk_fab} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
      dict set domain_of [$inst getName] $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
    error "scan flop [$inst getName] has no single clock"
  }
}

# synchronizer first stages
# a flop whose data comes straight from the other clock or from the reset
# ports, or whose reset comes straight from a port, may sit inside a chain but
# never at its end
set first_stages {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set data [source_net [[$inst findITerm D] getNet]]
  if {[from_reset_ports $data]} {
    dict set first_stages [$inst getName] 1
  }
  if {$data ne "NULL"} {
    set source [net_driver $data]
    if {$source ne "NULL" && [dict exists $domain_of [$source getName]] &&
        [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
      dict set first_stages [$inst getName] 1
    }
  }
  set reset [source_net [[$inst findITerm RESET_B] getNet]]
  if {$reset ne "NULL" && [llength [$reset getBTerms]] > 0} {
    dict set first_stages [$inst getName] 1
  }
}
puts "synchronizer first stages: [dict size $first_stages]"

# chain order
# each domain is cut into horizontal bands of equal flop count, one per chain.
# A chain runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near its ports on the west edge.
proc band_order {insts chains} {
  set placed [lmap inst $insts {list {*}[location $inst] $inst}]
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend result [lmap entry [concat $outward $inward] {lindex $entry 2}]
  }
  return $result
}

proc keep_end_clear {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [dict exists $first_stages [[lindex $chain $index] getName]]} {incr index -1} {}
  if {$index == $last} {
    return $chain
  }
  if {$index == 0 && [dict exists $first_stages [[lindex $chain 0] getName]]} {
    error "chain holds only synchronizer stages"
  }
  set clear [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [concat $chain [list $clear]]
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $output connect $net
  }
  return $net
}

proc stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the scan output is tied low in the netlist until now
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

set chain_report [open $build_dir/reports/scan_chains.txt w]
foreach {clock pattern} {clk_core scan_core_in* clk_fab scan_fab_in*} {
  set pairs [port_pairs $pattern]
  set members {}
  dict for {name flop_clock} $domain_of {
    if {$flop_clock eq $clock} {
      lappend members [$block findInst $name]
    }
  }
  set chains [band_order $members [llength $pairs]]
  foreach chain $chains pair $pairs {
    lassign $pair scan_in scan_out
    set chain [keep_end_clear $chain $first_stages]
    stitch $chain $scan_in $scan_out
    puts [format "chain %-16s %-16s %s %5d flops" [$scan_in getName] [$scan_out getName] $clock [llength $chain]]
    puts $chain_report "[$scan_in getName] [$scan_out getName] $clock [llength $chain]"
    foreach inst $chain {
      puts $chain_report "  [$inst getName]"
    }
  }
}
close $chain_report
