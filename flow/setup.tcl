set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir $project_root/build/ssp/base
}
file mkdir $build_dir $build_dir/reports

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
} else {
  set_thread_count 8
}

# constraints that the flow closes at
# the 150 MHz grade's functional mode, the tighter of the two grades in every
# check that depends on the period: the 125 MHz grade is timed on the same
# layout by its own sign-off configuration
set flow_sdc $project_root/constraints/ssp_150_func.sdc

# cells the platform keeps out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# flop to scan flop, by name
proc scan_equivalent {master_name} {
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> base]} {
    return sg13g2_s$base
  }
  return ""
}

proc stage_db {name} {
  global build_dir
  return $build_dir/$name.odb
}

# read a stage database with the slow corner views of every master in it
proc open_stage {path} {
  global platform_dir sram_dir
  read_db $path
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        read_liberty $sram_dir/lib/[$master getName]_slow_1p08V_125C.lib
      }
    }
  }
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
