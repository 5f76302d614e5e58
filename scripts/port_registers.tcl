# registers on port paths: ends of paths from timed inputs, and starts of paths to outputs
proc port_register_pins { } {
  set pins {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if { [$end is_path_delay] || ![$end is_check] } {
      continue
    }
    set capture [$end target_clk_path]
    if { $capture != "NULL" } {
      dict set pins [get_full_name [$capture pin]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if { [$end is_path_delay] } {
      continue
    }
    set launch [[$end path] start_path]
    if { $launch != "NULL" } {
      dict set pins [get_full_name [$launch pin]] 1
    }
  }
  return $pins
}
