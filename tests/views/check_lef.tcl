source [file join [file dirname [info script]] .. .. flow setup.tcl]

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# what an integrator reads: the kit's technology LEF and the block's abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $view_dir/ssp.lef
set master [[ord::get_db] findMaster ssp]
if {$master eq "NULL"} {
  puts "LEF CHECK FAIL: no macro ssp in $view_dir/ssp.lef"
  exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "macro ssp %.2f x %.2f um, class %s" [expr {double($width) / $micron}] \
  [expr {double($height) / $micron}] [$master getType]]

# layout's die and pins
# the pins section of the final DEF, one placed port a pin
set def [open $build_dir/final.def]
set in_pins 0
set pin ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_micron]} {
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> pin]} {
  } elseif {$in_pins && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict set def_pins $pin shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {$in_pins && [regexp {PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    dict set def_pins $pin origin [list $x $y]
  }
}
close $def
if {$def_micron != $micron} {
  fail "DEF units $def_micron differ from the LEF's $micron"
}
if {[list $width $height] ne $die} {
  fail "macro size $width x $height differs from the layout's die $die (database units)"
}

# ports of the hand-off netlist
set netlist [open $view_dir/final.v]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $netlist

# edges of the interface
set edges {clk_core S rst_core_n S fe_* S clk_fab N rst_fab_n N host_* N scan_* W}

set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $name
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set found_edge ""
  if {[$box yMin] == 0} {
    set found_edge S
  } elseif {[$box yMax] == $height} {
    set found_edge N
  } elseif {[$box xMin] == 0} {
    set found_edge W
  } elseif {[$box xMax] == $width} {
    set found_edge E
  }
  set expected_edge ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected_edge $edge
      break
    }
  }
  if {$found_edge ne $expected_edge} {
    fail "$name on edge '$found_edge', the interface puts it on '$expected_edge'"
  }
  if {![dict exists $def_pins $name origin]} {
    fail "$name is not a pin of the layout"
    continue
  }
  lassign [dict get $def_pins $name shape] def_layer x0 y0 x1 y1
  lassign [dict get $def_pins $name origin] x y
  set def_box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  set lef_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer ne $def_layer || $lef_box ne $def_box} {
    fail "$name is $layer $lef_box in the LEF, $def_layer $def_box in the layout"
  }
}
puts "signal pins [llength $signal_pins], netlist ports [llength $ports], layout pins [expr {[dict size $def_pins] - 2}]"
if {[lsort $signal_pins] ne [lsort $ports]} {
  fail "LEF pins and netlist ports differ"
}

# supply pins
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set widths [lsort -unique [lmap box $boxes {$box getDX}]]
  set centers [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
  set pitches {}
  for {set index 1} {$index < [llength $centers]} {incr index} {
    lappend pitches [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]
  }
  set pitches [lsort -unique $pitches]
  puts "$net: [llength $boxes] straps on $layers, width $widths, pitch $pitches (database units)"
  if {$layers ne "TopMetal1" || [llength $widths] != 1 || [llength $pitches] > 1} {
    fail "$net straps are not uniform TopMetal1 stripes"
  }
}

# nothing drawn or blocked on TopMetal2, which belongs to the SoC
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
    fail "obstruction on TopMetal2"
    break
  }
}

# the integrator's top wires every pin
read_verilog [file join [file dirname [info script]] ssp_top.v]
link_design ssp_top
set instance [[ord::get_db_block] findInst u_ssp]
foreach name $signal_pins {
  set iterm [$instance findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "ssp_top leaves $name open"
  }
}

if {$failures} {
  puts "LEF CHECK FAIL: $failures problems"
  exit 1
}
puts "LEF CHECK PASS"
