source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

open_corners [stage_db cts]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_corner_rc
set_dont_use $dont_use_cells

# routing layers
# signals stay on Metal2 to Metal5, below the TopMetal1 straps. Metal2 carries
# most pin access, so it is derated most, which also keeps detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# RAM diodes
# they go in ahead of global routing and the repairs, which then count them as
# loads. Added after repair_design they had left a net at a fanout of 9 and a
# RAM input at 0.80 ns of slew, and added between an incremental route and
# repair_design they stopped it (EST-0104).
source $flow_dir/ram_diodes.tcl
protect_ram_inputs ram_diode
detailed_placement
global_connect

# global routing
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# repair on routed wire estimates
# setup reads worse here than after the tree and hold misses appear as the
# clock wires take their routes, so both are repaired before the antennas
estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_unrepaired.rpt "after global routing, before repair"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# Setup is repaired here only where it misses by more than 0.4 ns: on release
# 1.1's layout the estimate from the global routes read the worst path 0.74 ns
# worse than extraction after detailed routing (+0.002 against +0.741 ns), so
# a repair to zero here would size paths that need nothing. The ECO repairs
# setup on the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin -0.4 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
protect_ram_inputs ram_diode_split
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt

# timing
estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_timing.rpt "after global routing, wires estimated from the routes"
foreach clock {clk_core clk_fab} {
  report_checks -path_group $clock -path_delay max -fields {slew cap fanout} -digits 3 \
    >> $build_dir/reports/global_route_timing.rpt
}
report_design_area

write_db [stage_db grouted]
