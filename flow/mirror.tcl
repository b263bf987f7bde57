# cell mirroring by wire length
# optimize_mirroring gave different orientations from the same database in
# repeated runs, so this pass takes its place. It visits the cells in name
# order and flips a cell about its vertical axis when that shortens the x span
# of its nets.

proc net_span_without {net inst} {
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [list $low $high]
}

proc span_length {low high xs} {
  foreach x $xs {
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [expr {$high - $low}]
}

proc mirror_cells {{max_pins 64}} {
  set block [ord::get_db_block]
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set before 0
  set after 0
  set count 0
  foreach entry [lsort -index 0 $cells] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set axis [expr {[$box xMin] + [$box xMax]}]

    # pins of the cell on each signal net
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] > $max_pins} {
        continue
      }
      set pin_box [$iterm getBBox]
      dict lappend pins [$net getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      dict set nets [$net getName] $net
    }
    if {[dict size $pins] == 0} {
      continue
    }

    set now 0
    set flipped 0
    dict for {name xs} $pins {
      lassign [net_span_without [dict get $nets $name] $inst] low high
      set now [expr {$now + [span_length $low $high $xs]}]
      set flipped [expr {$flipped + [span_length $low $high [lmap x $xs {expr {$axis - $x}}]]}]
    }
    set before [expr {$before + $now}]
    if {$flipped < $now} {
      # setOrient turns the cell about its origin, so the corner is put back
      lassign [$inst getLocation] x y
      $inst setOrient [dict get $flipped_orient [$inst getOrient]]
      $inst setLocation $x $y
      set after [expr {$after + $flipped}]
      incr count
    } else {
      set after [expr {$after + $now}]
    }
  }
  puts [format "mirror_cells: %d cells flipped, x span of their nets %.1f um to %.1f um" \
    $count [microns $before] [microns $after]]
}
