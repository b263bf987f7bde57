source [file join [file dirname [info script]] setup.tcl]

# one corner a session
# with both corners loaded, the fast model would get the slow clock-to-output
# and hide hold misses at the top level
set corner $::env(VIEW_CORNER)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner ram_corner
set view_dir $build_dir/views
file mkdir $view_dir

read_db [stage_db final]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
  read_liberty $sram_dir/lib/${master}_$ram_corner.lib
}
set ::clock_tree_built 1

# constraints without the port drive
# write_timing_model would count the clock port's driving cell into every arc,
# which makes hold at the level above look better than it is
set sdc_in [open $project_root/constraints/ssp_func.sdc]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_in] "\n"] {^\s*set_driving_cell}]
close $sdc_in
set view_sdc $build_dir/views_model_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
read_sdc $view_sdc
read_spef $build_dir/final_$corner.spef

# timing model
# the model takes the tree's latency from its own arcs, so the source latency is zeroed
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ssp_$corner -cell_name ssp $view_dir/ssp_$corner.lib

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ssp.lef
}
