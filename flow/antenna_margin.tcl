# antenna margin
# The router's antenna loop repairs a net only once it is over the rule, so
# the 10% margin of repair_antennas never reaches a net just under it. The
# strict deck, which counts no driver that only a higher metal joins and sums
# the shapes a little differently, found six gate shapes at 200.0 to 200.2 on
# signoff-6's GDS, on nets that the router's check put at 199.1 to 199.4. Here
# every gate pin whose cumulative ratio on a layer is above the share of its
# limit given, by the router's own check, gets a diode beside it.

# gate pins over the share of their limit, from check_antennas -verbose,
# as a list of {net pin ratio limit layer}
proc antenna_margin_pins {report share} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set worst {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net:\s*(\S+)} $line -> net]} {
    } elseif {[regexp {^Pin:\s*(\S+)} $line -> pin]} {
    } elseif {[regexp {^Layer:\s*(\S+)} $line -> layer]} {
    } elseif {[regexp {^Cumulative area ratio:\s*([0-9.eE+-]+)} $line -> ratio]} {
    } elseif {[regexp {^Required ratio:\s*([0-9.eE+-]+)\s*\(Cumulative area\)} $line -> limit]} {
      if {$ratio ne "" && $limit > 0 && $ratio > $share * $limit} {
        set key [list $net $pin]
        if {![dict exists $worst $key] || $ratio / $limit > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list [expr {$ratio / $limit}] $ratio $limit $layer]
        }
      }
      set ratio ""
    }
  }
  close $file
  set found {}
  dict for {key value} $worst {
    lassign $value share_found ratio limit layer
    lappend found [list {*}$key $ratio $limit $layer]
  }
  return [lsort -index 1 $found]
}

# a diode at each such pin, placed on the pin; the caller legalizes and routes.
# The worst pins go first, and a net that already drives 8 loads, the
# library's fanout limit, takes no more diodes: its other pins keep the
# margin that the router left them, and are printed.
proc add_margin_diodes {pins prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set nets {}
  set ranked [lsort -real -decreasing -index 0 [lmap entry $pins {
    list [expr {double([lindex $entry 2]) / [lindex $entry 3]}] $entry
  }]]
  foreach entry [lmap item $ranked {lindex $item 1}] {
    lassign $entry net_name pin_name ratio limit layer
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna margin: no net $net_name"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads >= 8} {
      puts [format "antenna margin: no diode at %s, %.2f of %.2f on %s, its net has %d loads" \
        $pin_name $ratio $limit $layer $loads]
      continue
    }
    set iterm ""
    foreach candidate [$net getITerms] {
      if {"[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" eq $pin_name} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      error "antenna margin: no pin $pin_name on $net_name"
    }
    set box [$iterm getBBox]
    set cell [odb::dbInst_create $block $diode ${prefix}_$count]
    [$cell findITerm A] connect $net
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    puts [format "antenna margin: diode %s at %s, %.2f of %.2f on %s" ${prefix}_$count $pin_name $ratio $limit $layer]
    dict set nets $net_name $net
    incr count
  }
  return [dict values $nets]
}
