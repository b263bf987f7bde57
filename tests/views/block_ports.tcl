source [file join [file dirname [info script]] .. .. flow setup.tcl]

# one corner a session, with the views' Liberty corners
set corner $::env(VIEW_CORNER)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner ram_corner

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/ssp_func.sdc

# nominal delays
# write_timing_model sets every derate aside, so the models carry nominal
# arcs. The block is timed the same way here, with the 5% OCV left out.
unset_timing_derate

source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(PORT_SLACKS) "block final.odb, final_$corner.spef, $cell_corner cells, $ram_corner RAMs"
