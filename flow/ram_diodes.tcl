# diodes at the RAM inputs
# the gates behind a RAM input are inside the macro, so a long run to the pin
# can break the antenna rule in the GDS while the router's own check passes.
# Every RAM input net gets an antenna diode placed at the pin, ahead of
# legalization and of the routes that follow.

proc protect_ram_inputs {prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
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
      set protected 0
      foreach load [$net getITerms] {
        if {[[$load getInst] getMaster] eq $diode} {
          set protected 1
          break
        }
      }
      if {$protected} {
        continue
      }
      set box [$iterm getBBox]
      set cell [odb::dbInst_create $block $diode ${prefix}_$count]
      [$cell findITerm A] connect $net
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  puts "protect_ram_inputs: $count diodes added"
  return $count
}
