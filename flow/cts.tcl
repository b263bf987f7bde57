source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

open_corners [stage_db placed]
set block [ord::get_db_block]
read_sdc $project_root/constraints/ssp_func.sdc
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ram clock pins
# the tree builder gives macros a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off the clock nets here and hung on
# the register tree once it is built
set ram_clocks {}
foreach inst [macro_insts] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# clock tree
# the kit's fanout limit of 8 binds the tree too, so leaves hold 8 sinks at
# most and the root is buffered every 100 um. The builder would take the
# largest buffer for every leaf, so the list stops at buf_8.
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# leaf nets of a tree, found through its buffers and never through a clock gate
# a net that feeds clock gates is a leaf too, since most registers sit behind a
# gate and the free leaves near a RAM may feed gates only
proc leaf_nets {net} {
  set leaves {}
  set feeds_sink 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm X] getNet]]
    } else {
      set feeds_sink 1
    }
  }
  if {$feeds_sink} {
    lappend leaves $net
  }
  return $leaves
}

# each ram clock pin joins the nearest leaf of its own tree that has room
set fanout_limit 8
foreach entry $ram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [microns $best_distance]]
}

detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $project_root/constraints/ssp_func.sdc
estimate_parasitics -placement
report_slack $build_dir/reports/cts_unrepaired.rpt "after the tree, before repair, wires estimated from placement"
report_clock_skew -setup
report_clock_skew -hold

# setup repair
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

# hold repair
# scan_en is left free here, so that the shift paths from each Q to the next
# SCD are repaired with the functional ones. Hold does not depend on the
# period, and the RAM inputs need about 1 ns of it at the slow corner.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack $build_dir/reports/cts_timing.rpt "after the tree and repair, wires estimated from placement"
unset_case_analysis [get_ports scan_en]
report_slack $build_dir/reports/cts_timing_scan_free.rpt "after the tree and repair, scan_en free"
set_case_analysis 0 [get_ports scan_en]
report_design_area

write_db [stage_db cts]
