source [file join [file dirname [info script]] setup.tcl]

# slew at every input with the port drive of the functional constraints, as
# set_input_transition lines for the timing model of one corner
set corner $::env(VIEW_CORNER)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner ram_corner

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/ssp_func.sdc
read_spef $build_dir/final_$corner.spef
sta::worst_slack_cmd max

set out [open $::env(SLEW_OUT) w]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  foreach edge {rise fall} {
    puts $out [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge \
      [sta::time_sta_ui [$vertex slew $edge max]] $port]
  }
}
close $out
