# spare cells
# Clusters of unused cells in the base layers, for later fixes in metal only
# (plan, section Spare cells, ties and design rules). They are added after
# global placement and before the ties are shared, each input on a tie-low
# cell of its own, which the tie pass then groups with its neighbours; the
# outputs stay unconnected. The legalizer places them with the rest, and the
# place stage then marks them dont_touch, so that no later repair sizes,
# moves to another net or removes them.
#
# The clusters stand on a grid of 3 rows and 14 columns over the core. A
# point inside a macro or its halo moves out to the nearest free edge. Then,
# while any placed standard cell lies more than spare_reach from every
# cluster, a cluster is added at the farthest such cell, moved out of the
# macros in the same way. The reach is 180 um, 20 um inside the plan's
# 200 um, for the legalizer's moves.

set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
}
set spare_rows 3
set spare_columns 14
set spare_reach 180.0
set spare_halo 20.0

proc spare_blocked_boxes {} {
  global spare_halo
  set boxes {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $spare_halo - 10.0}] [expr {[microns [$box yMin]] - $spare_halo - 10.0}] \
      [expr {[microns [$box xMax]] + $spare_halo + 10.0}] [expr {[microns [$box yMax]] + $spare_halo + 10.0}]]
  }
  return $boxes
}

# a point inside a blocked box moves to its nearest edge that lies in the core
proc spare_free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[microns [$core xMin]] + 15.0}]
  set y0 [expr {[microns [$core yMin]] + 10.0}]
  set x1 [expr {[microns [$core xMax]] - 15.0}]
  set y1 [expr {[microns [$core yMax]] - 10.0}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box [spare_blocked_boxes] {
      lassign $box bx0 by0 bx1 by1
      if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
        continue
      }
      set best {}
      foreach {nx ny} [list $bx0 $y $bx1 $y $x $by0 $x $by1] {
        if {$nx < $x0 || $nx > $x1 || $ny < $y0 || $ny > $y1} {
          continue
        }
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $nx $ny]
        }
      }
      lassign $best d x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

proc spare_cluster {index x y} {
  global spare_mix
  set block [ord::get_db_block]
  set tielo [[ord::get_db] findMaster sg13g2_tielo]
  set dbu [$block getDbUnitsPerMicron]
  set offset 0
  set row 0
  set cells {}
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set name [format "spare_%02d_%s_%d" $index [string range $master_name 7 end] $n]
      set inst [odb::dbInst_create $block $master $name]
      # two rows of cells centred on the point
      set cx [expr {round($x * $dbu) + $offset - 15 * $dbu}]
      set cy [expr {round($y * $dbu) + ($row == 0 ? 0 : -[$master getHeight])}]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      if {$row == 1} {
        set offset [expr {$offset + [$master getWidth]}]
      }
      set row [expr {1 - $row}]
      set pin 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set tie [odb::dbInst_create $block $tielo ${name}_tie_$pin]
        $tie setLocation $cx $cy
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_tie_net_$pin]
        [$tie findITerm L_LO] connect $net
        $iterm connect $net
        incr pin
      }
      lappend cells $inst
    }
  }
  return $cells
}

# the centre of each placed standard cell
proc spare_cell_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
  }
  return $points
}

proc add_spare_cells {} {
  global spare_rows spare_columns spare_reach
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set height [expr {[microns [$core yMax]] - $y0}]
  set points {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      lappend points [spare_free_point [expr {$x0 + ($column + 0.5) * $width / $spare_columns}] \
        [expr {$y0 + ($row + 0.5) * $height / $spare_rows}]]
    }
  }
  # cells beyond the reach of every point get a point of their own
  set cells [spare_cell_points]
  while {1} {
    set far {}
    foreach cell $cells {
      lassign $cell cx cy name
      set nearest 1e30
      foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($cx - $px, $cy - $py))}]
      }
      if {$nearest > $spare_reach && ($far eq "" || $nearest > [lindex $far 0])} {
        set far [list $nearest $cx $cy $name]
      }
    }
    if {$far eq ""} {
      break
    }
    lassign $far d cx cy name
    puts [format "spares: %s lies %.1f um from the nearest cluster, a cluster is added there" $name $d]
    set point [spare_free_point $cx $cy]
    if {[lsearch -exact $points $point] >= 0} {
      error "spares: $name cannot be reached from a free point"
    }
    lappend points $point
  }
  set index 0
  set count 0
  foreach point $points {
    lassign $point px py
    set cells [spare_cluster $index {*}$point]
    puts [format "spares: cluster %02d at %.1f %.1f, %d cells" $index $px $py [llength $cells]]
    incr count [llength $cells]
    incr index
  }
  puts "spares: $index clusters, $count cells"
}

# after legalization: nothing later may change a spare
# global_connect passes over dont_touch cells, so the spares are joined to the
# supplies first; without it the command's grid check found 1,008 of their
# supply pins on no net
proc protect_spare_cells {} {
  global_connect
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {_tie_[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count cells dont_touch"
}
