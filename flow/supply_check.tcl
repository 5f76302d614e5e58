set block [ord::get_db_block]

# supply pins
# Every supply pin of every instance must sit on the net of its kind.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      puts "Supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  utl::error FLW 161 "$open_pins supply pins are not connected"
}

# grid
# Before placement only the grid itself is judged, after it every cell must also reach it.
set stage_args {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && ![$inst isPlaced] } {
    set stage_args -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$stage_args } message] } {
    utl::error FLW 162 "supply check of $net failed: $message"
  }
}
puts "Supply check: every supply pin connected, VDD and VSS grids whole $stage_args"
