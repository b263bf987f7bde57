# clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period 50.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# every flop shifts, clock gates pass the clock and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rules
# the block is closed to these and the SoC receives them with it (plan,
# section Spare cells, ties and design rules): at most 1.0 ns of transition on
# any net, 15% of the 150 MHz grade's period, and at most 0.25 ns on the
# clock network, the most that the clock tree's sizing gives at the slow
# corner rounded up; capacitance and fanout keep the library's limits, since
# the transition rule binds every driving cell first
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fab_reference [at_mean_arrival clk_fab]

# clk_core ports
set core_inputs [get_ports {fe_tdata[*] fe_tuser fe_tlast fe_tvalid scan_core_in[*]}]
set_input_delay {*}$core_reference -max 20.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set core_outputs [get_ports {fe_tready scan_core_out[*]}]
set_output_delay {*}$core_reference -max 20.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# clk_fab ports
set fab_inputs [get_ports {host_tready scan_fab_in}]
set_input_delay {*}$fab_reference -max 20.0 $fab_inputs
set_input_delay {*}$fab_reference -min 0.0 $fab_inputs
set fab_outputs [get_ports {host_tdata[*] host_tlast host_tvalid scan_fab_out}]
set_output_delay {*}$fab_reference -max 20.0 $fab_outputs
set_output_delay {*}$fab_reference -min 0.0 $fab_outputs

# scan controls reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max 20.0 $scan_controls
set_input_delay {*}$core_reference -min 0.0 $scan_controls
set_input_delay {*}$fab_reference -max 20.0 -add_delay $scan_controls
set_input_delay {*}$fab_reference -min 0.0 -add_delay $scan_controls

# asynchronous reset inputs
# each reset input is sampled by a two-stage synchronizer in every domain that
# it clears, and in shift mode it also reaches the flops' resets through the
# bypass. The bound, like that of the crossings below, keeps its arrival at
# every synchronizer within one functional clk_core period.
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
set_input_delay {*}$fab_reference 0.0 [get_ports rst_fab_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# the synchronizers sample the input and the tester holds it through shift,
# so hold and removal are not checked at the port
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# clock crossings
# the clocks are asynchronous and only Gray pointers and reset synchronizers cross.
# The bound is the functional clk_core period (8.0 ns), the shorter of the two, so
# that a synchronizer never samples two steps of a pointer at once.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# hold between asynchronous clocks has no meaning, and the bound above stays in force
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
