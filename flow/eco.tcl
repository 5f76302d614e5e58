source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routed parasitics by corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc timing_misses { } {
  set misses {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "ECO: %-5s setup wns %8.1f ps  hold wns %8.1f ps" $corner $setup $hold]
    if { $setup < 0.0 } {
      lappend misses "$corner setup"
    }
    if { $hold < 0.0 } {
      lappend misses "$corner hold"
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "ECO: $slew slew and $cap capacitance violations"
  if { $slew > 0 || $cap > 0 } {
    lappend misses "electrical"
  }
  return $misses
}

proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set misses [timing_misses]
if { [llength $misses] == 0 } {
  puts "ECO: nothing to repair, the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}
puts "ECO: repairing [join $misses {, }]"

# cells before the repair
set before [net_signatures $block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair on the routed parasitics
# Nets that the repair creates or changes are estimated from their incremental global routes, while every
# other net keeps its extracted parasitics.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legalization of new and resized cells alone
# Unchanged cells are locked so that their routes stay valid, and get their own status back afterwards.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $placed $name] 1]
  }
}
check_placement -verbose

# new routes for every net whose pins changed or moved
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] } {
    incr added
  }
}
puts "ECO: $added cells added, $rerouted nets to route again, $locked cells held in place"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing after the repair, from a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
timing_misses

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
