# cell area by kind, tie cells by the pins that they hold, and the nets over a
# set of design rules, on one stage database
#
#   AREA_DB     the database to measure (a stage database or a sign-off copy)
#   AREA_BASE   the scan stage's database: cells that it holds are the
#               synthesized logic, and a change of master since then is sizing
#   AREA_SPEF   optional: the slow corner's parasitics for the rule counts,
#               else wires are estimated from placement
#   AREA_RULES  optional: "data clock cap" limits to count against, in ns
#               and pF (default "1.0 0.15 0.3")
#   AREA_OUT    the report file
#
# make area-report runs it on the build's final database. Every instance is
# put in exactly one kind, and the report ends with the count of instances
# that no rule named, which must be 0.
source [file join [file dirname [info script]] setup.tcl]

foreach name {AREA_DB AREA_BASE AREA_OUT} {
  if {![info exists ::env($name)]} {
    error "area report: $name is not set"
  }
}
set rules {1.0 0.15 0.3}
if {[info exists ::env(AREA_RULES)]} {
  set rules $::env(AREA_RULES)
}
lassign $rules data_slew clock_slew max_cap

# the synthesized cells and their masters, from the scan stage
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(AREA_BASE)
set base_master {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
}
set base_area {}
foreach lib [$base_db getLibs] {
  foreach master [$lib getMasters] {
    dict set base_area [$master getName] [expr {[$master getWidth] * [$master getHeight]}]
  }
}

open_stage $::env(AREA_DB)
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc kind_of {inst} {
  global base_master
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {fill|decap} $master]} { return fill }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    # a tie cell that holds only spare inputs belongs to the spares
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal] && ![string match spare_* [[$load getInst] getName]]} {
            return tie
          }
        }
        return spare_tie
      }
    }
    return tie
  }
  if {$master eq "sg13g2_antennanp"} { return diode }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {lgcp} $master]} { return clock_gate }
  if {[string match clkbuf_*_delay_* $name]} { return clock_balance }
  if {[string match clkbuf_* $name]} { return clock_tree }
  if {[regexp {^hold[0-9]} $name] || [string match sg13g2_dlygate* $master]} { return hold }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
  if {[regexp {ram_(input|output)_buffer_[0-9]+$} $name]} { return ram_buffer }
  if {[dict exists $base_master $name]} {
    if {[regexp {^sg13g2_s?dfrbpq?_|^sg13g2_s?dfbbp|^sg13g2_dl} $master]} { return flop }
    return logic
  }
  return repair
}

set areas {}
set counts {}
set sized_count 0
set sized_delta 0.0
set sized_up 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  set kind [kind_of $inst]
  dict incr counts $kind
  if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  set name [$inst getName]
  if {$kind in {logic flop} && [dict get $base_master $name] ne [$master getName]} {
    set before [expr {[dict get $base_area [dict get $base_master $name]] / $um2}]
    incr sized_count
    set sized_delta [expr {$sized_delta + $area - $before}]
    if {$area > $before} { incr sized_up }
  }
}

set out [open $::env(AREA_OUT) w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
say "area report of [file tail $::env(AREA_DB)] (scan stage [file tail $::env(AREA_BASE)])"
say ""
say "cell area by kind"
set cell_total 0.0
set cell_count 0
foreach kind {logic flop clock_gate clock_tree clock_balance port_buffer ram_buffer repair hold tie diode spare spare_tie fill macro} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  say [format "  %-14s %7d cells %12.1f um2" $kind $count $area]
  if {$kind ni {fill macro}} {
    set cell_total [expr {$cell_total + $area}]
    incr cell_count $count
  }
}
say [format "  %-14s %7d cells %12.1f um2 (standard cells without fill)" total $cell_count $cell_total]
set spare_area 0.0
foreach kind {spare spare_tie} {
  if {[dict exists $areas $kind]} {
    set spare_area [expr {$spare_area + [dict get $areas $kind]}]
  }
}
say [format "  %-14s %7s       %12.1f um2 (spare cells and the tie cells that hold only their inputs taken out)" "without spares" "" [expr {$cell_total - $spare_area}]]
set prefixes {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "repair"} {
    regsub {[0-9_]+$} [file tail [$inst getName]] {} prefix
    dict incr prefixes $prefix
  }
}
say "  repair cells by the name that the resizer gave them: [join [lmap {k v} [lsort -stride 2 -index 0 $prefixes] {format "%s %d" $k $v}] {, }]"
say [format "  sizing since the scan stage: %d logic and flop cells changed master (%d larger), %+.1f um2 in all" \
  $sized_count $sized_up $sized_delta]

# tie cells by the pins that they hold
say ""
say "tie cells by the pins that they hold"
set pin_kinds {}
set tie_fanouts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
    continue
  }
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { continue }
      set load_master [[$load getInst] getMaster]
      set load_name [$load_master getName]
      if {[$load_master isBlock]} {
        set load_name ram
      }
      set pin_name [[$load getMTerm] getName]
      regsub {\[[0-9]+\]$} $pin_name {} pin_name
      regsub {_[0-9]+$} $load_name {} load_name
      dict incr pin_kinds [list $level $load_name/$pin_name]
      incr fanout
    }
  }
  dict incr tie_fanouts [list $level $fanout]
}
foreach key [lsort [dict keys $pin_kinds]] {
  say [format "  tie%-3s %-28s %6d pins" {*}$key [dict get $pin_kinds $key]]
}
foreach key [lsort [dict keys $tie_fanouts]] {
  say [format "  tie%-3s fanout %3d: %6d cells" {*}$key [dict get $tie_fanouts $key]]
}

# nets over the rules
say ""
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(AREA_SPEF)]} {
  read_spef $::env(AREA_SPEF)
  say "design rules at the slow corner, parasitics from [file tail $::env(AREA_SPEF)]"
} else {
  estimate_parasitics -placement
  say "design rules at the slow corner, wires estimated from placement"
}
set_max_transition $data_slew [current_design]
set_max_transition -clock_path $clock_slew [all_clocks]
# a capacitance of 0 leaves the library's limits alone
if {$max_cap > 0} {
  set_max_capacitance $max_cap [current_design]
}
set report_file $build_dir/reports/area_report_rules.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
set section ""
set classes {}
set seen {}
set unread 0
set fh [open $report_file]
while {[gets $fh line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$object eq ""} {
      incr unread
      continue
    }
    set kind data
    if {[get_property $object is_clock]} {
      set kind clock
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    if {[dict exists $seen $section [$net getName]]} {
      continue
    }
    dict set seen $section [$net getName] 1
    set driver [$net getFirstOutput]
    set owner_kind port
    if {$driver ne "NULL"} {
      set owner_kind [kind_of [$driver getInst]]
    }
    dict incr classes [list $section $kind $owner_kind]
  } elseif {[regexp {VIOLATED} $line]} {
    incr unread
  }
}
close $fh
say [format "  limits: data transition %.3f ns, clock transition %.3f ns, capacitance %.3f pF, fanout from Liberty" \
  $data_slew $clock_slew $max_cap]
if {[dict size $classes] == 0} {
  say "  no pin over the limits"
}
foreach key [lsort [dict keys $classes]] {
  say [format "  %-12s %-6s nets driven by %-14s %6d" {*}$key [dict get $classes $key]]
}
# the worst slew on the clock nets and on the rest, for the plan
set worst {clock 0.0 data 0.0}
set worst_pin {clock "" data ""}
foreach net [$block getNets] {
  set class data
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } elseif {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { continue }
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
    }
    if {$slew > [dict get $worst $class]} {
      dict set worst $class $slew
      dict set worst_pin $class [get_full_name $pin]
    }
  }
}
foreach class {clock data} {
  say [format "  worst %-5s slew %.3f ns at %s" $class [dict get $worst $class] [dict get $worst_pin $class]]
}
if {$unread > 0} {
  say "  $unread violation lines not read"
  close $out
  exit 1
}
if {[dict exists $counts unnamed]} {
  close $out
  exit 1
}
close $out
