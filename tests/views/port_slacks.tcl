# worst setup and hold slack of the paths from an input or to an output port
proc port_slack {port check} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return -
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# one line a port, clocks left out, "-" where no path is constrained
proc write_port_slacks {path title} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $path w]
  puts $out "# $title"
  puts $out [format "%-18s %8s %8s" port setup hold]
  foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {$port in $clock_ports || [get_property $object direction] ni {input output}} {
      continue
    }
    puts $out [format "%-18s %8s %8s" $port [port_slack $object max] [port_slack $object min]]
  }
  close $out
}
