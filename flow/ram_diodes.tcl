# diodes at the RAM inputs
# the gates behind a RAM input are inside the macro, so a long run to the pin
# can break the antenna rule in the GDS while the router's own check passes.
# Every RAM input pin gets an antenna diode placed at the pin, ahead of
# legalization and of the routes that follow. A net that reaches several pins
# needs one near each: one diode on a net whose pins lie 400 um apart left the
# far pin at a ratio of 202. The later stages measure from the legalized
# diodes, which stand outside the macro's halo, so they are given a longer reach.

proc protect_ram_inputs {prefix {reach 50.0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set rams [lsort -index 0 [lmap inst [macro_insts] {list [$inst getName] $inst}]]
  set count 0
  foreach entry $rams {
    set ram [lindex $entry 1]
    set pins [lsort -index 0 [lmap iterm [$ram getITerms] {list [[$iterm getMTerm] getName] $iterm}]]
    foreach pin $pins {
      set iterm [lindex $pin 1]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # a diode of the net within reach of this pin already protects it
      set protected 0
      foreach load [$net getITerms] {
        if {[[$load getInst] getMaster] ne $diode} {
          continue
        }
        set load_box [[$load getInst] getBBox]
        set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) +
                            abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
        if {$distance <= $reach_dbu} {
          set protected 1
          break
        }
      }
      if {$protected} {
        continue
      }
      set cell [odb::dbInst_create $block $diode ${prefix}_$count]
      [$cell findITerm A] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  puts "protect_ram_inputs: $count diodes added"
  return $count
}
