# shared tie cells
# After global placement every constant pin has a tie cell of its own beside
# it. This pass takes them all away and gives each group of nearby pins one
# tie cell, at the group's median (plan, section Spare cells, ties and design
# rules): at most 8 cell pins, the library's fanout limit, all within 80 um
# (Manhattan) of the group's first pin, or at most 7 RAM pins within 25 um,
# which leaves the eighth load for the antenna diode that the global route
# stage puts beside them. flow/tie_groups.py forms the groups.

proc share_tie_cells {} {
  global flow_dir build_dir
  set block [ord::get_db_block]
  set masters {hi sg13g2_tiehi lo sg13g2_tielo}
  set ports {hi L_HI lo L_LO}

  # every pin that a tie cell holds, then the old ties and their nets go
  set pins {}
  set old_ties {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)$} $master_name -> level]} {
      continue
    }
    set net [[$inst findITerm [dict get $ports $level]] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      # a tie that holds a port stays as it is
      puts "ties: [$inst getName] holds a port and stays"
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]}}} [$net getITerms]] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set class ram
          set box [$iterm getBBox]
        } else {
          set class cell
          set box [$load getBBox]
        }
        lappend pins [list $level $class $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    lappend old_ties $inst
  }

  set input $build_dir/tie_pins.txt
  set output $build_dir/tie_groups.txt
  set f [open $input w]
  set index 0
  foreach pin $pins {
    lassign $pin level class iterm x y
    puts $f [format "%s %s %d %.3f %.3f" $level $class $index $x $y]
    incr index
  }
  close $f
  exec python3 $flow_dir/tie_groups.py $input $output

  foreach inst $old_ties {
    set net [[$inst findITerm [dict get $ports [expr {[string match *tiehi [[$inst getMaster] getName]] ? "hi" : "lo"}]]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  # one tie cell for each group
  set dbu [$block getDbUnitsPerMicron]
  set count {hi 0 lo 0}
  set most 0
  set f [open $output]
  while {[gets $f line] >= 0} {
    set ids [lassign $line level x y]
    set number [dict get $count $level]
    set master [[ord::get_db] findMaster [dict get $masters $level]]
    set tie [odb::dbInst_create $block $master tie_${level}_$number]
    $tie setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block tie_${level}_net_$number]
    [$tie findITerm [dict get $ports $level]] connect $net
    foreach id $ids {
      lassign [lindex $pins $id] pin_level class iterm px py
      if {$pin_level ne $level} {
        error "ties: pin $id grouped at the wrong level"
      }
      $iterm connect $net
      set most [expr {max($most, abs($px - $x) + abs($py - $y))}]
    }
    dict incr count $level
  }
  close $f
  puts [format "ties: %d pins, %d tie cells before, %d tiehi and %d tielo after, farthest pin %.1f um from its tie" \
    [llength $pins] [llength $old_ties] [dict get $count hi] [dict get $count lo] $most]
}
