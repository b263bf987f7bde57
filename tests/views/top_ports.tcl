set test_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $test_dir]]
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(VIEW_CHECK_DIR)
file mkdir $out_dir

# the port driving cell of the constraints needs the kit's cells of the corner
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $view_dir/ssp_$corner.lib
read_verilog $test_dir/ssp_top.v
link_design ssp_top

# budget reference
# the budgets count from the block's reference register. The clock figures
# give its latency from the clock pin and the port's drive in front of it,
# which the block's own timing counts in as well. Both are early and late
# arrivals under the block's uniform 5% OCV, so their mean is the nominal one.
set figure {}
set reference {}
set figures [open $::env(CLOCK_FIGURES)]
foreach line [split [read $figures] "\n"] {
  if {[lindex $line 1] in {drive reference}} {
    dict set figure [lindex $line 0] [lindex $line 1] [lrange $line 2 3]
  }
}
close $figures
foreach clock {clk_core clk_fab} {
  if {![dict exists $figure $clock reference] || ![dict exists $figure $clock drive]} {
    error "no reference latency of $clock in $::env(CLOCK_FIGURES)"
  }
  lassign [dict get $figure $clock drive] drive_early drive_late
  lassign [dict get $figure $clock reference] early late
  set nominal [expr {($drive_early + $early + $drive_late + $late) / 2}]
  dict set reference $clock [list $nominal $nominal]
}

# virtual clocks stand for the SoC side of each budget, with the reference
# register's latency as their source latency and their clock's uncertainty.
# The block's constraints take the reference register's early arrival in hold
# and its late arrival in setup, whichever end of the path it is, so outputs
# get a second clock with early and late swapped.
rename set_clock_uncertainty block_set_clock_uncertainty
proc set_clock_uncertainty {side value clocks} {
  foreach clock $clocks {
    dict set ::uncertainty [get_name $clock] $side $value
  }
  block_set_clock_uncertainty $side $value $clocks
}

proc reference_clock {name period early late uncertainty} {
  create_clock -name $name -period $period
  set_clock_latency -source -early $early [get_clocks $name]
  set_clock_latency -source -late $late [get_clocks $name]
  dict for {side value} $uncertainty {
    block_set_clock_uncertainty $side $value [get_clocks $name]
  }
}

proc at_mean_arrival {clock} {
  if {![llength [get_clocks -quiet ${clock}_reference]]} {
    set period [get_property [get_clocks $clock] period]
    lassign [dict get $::reference $clock] early late
    reference_clock ${clock}_reference $period $early $late [dict get $::uncertainty $clock]
    reference_clock ${clock}_reference_output $period $late $early [dict get $::uncertainty $clock]
  }
  return [list -clock ${clock}_reference]
}

rename set_output_delay block_set_output_delay
proc set_output_delay {args} {
  set index [expr {[lsearch -exact $args -clock] + 1}]
  if {$index > 0 && [string match *_reference [lindex $args $index]]} {
    lset args $index [lindex $args $index]_output
  }
  block_set_output_delay {*}$args
}

# constraints of the block
# the block's helper for the reference is replaced by the one above
set sdc_in [open $project_root/constraints/ssp_func.sdc]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_in] "\n"] {^\s*source\s}]
close $sdc_in
set ::clock_tree_built 1
set top_sdc $out_dir/top_$corner.sdc
set sdc_out [open $top_sdc w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
read_sdc $top_sdc

# nominal delays, as in the block's figures
unset_timing_derate

# slack at every port
source $test_dir/port_slacks.tcl
write_port_slacks $out_dir/top_ports_$corner.txt "top ssp_top, ssp_$corner.lib"

# the paths through every port
set paths $out_dir/top_paths_$corner.rpt
close [open $paths w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set through [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach check {max min} {
    report_checks $through [get_ports $port] -path_delay $check -digits 3 -fields {slew cap} >> $paths
  }
}
