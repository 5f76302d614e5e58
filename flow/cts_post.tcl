set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc buffer_like { inst } {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr { $cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]) }
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# register tree of clk
# Leaf buffers are reached from the port through buffers and inverters alone, so no clock gate lies above
# them, and each drives registers. Buffers that drive clock gates sit a whole subtree higher and are not
# leaves.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [buffer_like $inst] && [output_net $inst] != "NULL" } {
      lappend nets [output_net $inst]
    } elseif { [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
      set drives_registers 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && $drives_registers } {
      lappend leaves [$iterm getInst]
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 211 "no leaf buffer on the clk tree"
}

# macro clock pins
# Each macro gets a buffer of its own beside its clock pin, driven from the same net as the leaf buffer
# nearest to that pin, so that it is clocked at the level of the registers around it.
set hung 0
foreach inst_name [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]] {
  set macro [$block findInst $inst_name]
  set pins {}
  foreach entry $::macro_clock_pins {
    if { [lindex $entry 0] == $inst_name } {
      lappend pins [$macro findITerm [lindex $entry 1]]
    }
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_$hung"]
  set net [odb::dbNet_create $block "macro_clock_net_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  # the pins face the channel, so the buffer goes just outside the macro edge that holds them
  set macro_box [$macro getBBox]
  set halo [expr { round(2.5 * $dbu) }]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $halo - [[$buffer getMaster] getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $halo }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "Clock tree: $hung macros hung on the register tree of clk"

# clk and axi_clk
# axi_clk has a short tree of its own. Paths between the two clocks are timed, so its root is delayed by a
# chain of buffers beside its port until both trees reach their registers at the same mean time.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set corner [lindex $::env(CORNERS) 0]
set axi_clk_port [$block findBTerm axi_clk]
set port_box [$axi_clk_port getBBox]
set chain_location [list [expr { [$port_box xMin] / double($dbu) - 4.0 }] \
  [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]]

proc axi_clk_gap { corner } {
  estimate_parasitics -placement
  expr { [mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner] }
}

proc delay_axi_clk { count location } {
  set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
  for { set index 0 } { $index < $count } { incr index } {
    set name "axi_clk_delay_[incr ::axi_clk_delays]"
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -location $location -buffer_name $name -net_name $name
  }
}

# Each pass fills half the gap that the last step predicts, so the chain closes in without overshooting.
set ::axi_clk_delays 0
set gap [axi_clk_gap $corner]
set step 15.0
while { $gap > $step / 2.0 && $::axi_clk_delays < 40 } {
  set count [expr { max(1, int($gap / $step / 2.0)) }]
  delay_axi_clk $count $chain_location
  set closer [axi_clk_gap $corner]
  if { $gap - $closer > 1.0 } {
    set step [expr { ($gap - $closer) / $count }]
  }
  set gap $closer
  puts [format "Clock tree: axi_clk %.1f ps ahead of clk after %d delay buffers" $gap $::axi_clk_delays]
}
puts [format "Clock tree: %d delay buffers on axi_clk, %.1f ps from the mean arrival of clk at %s" \
  $::axi_clk_delays $gap $corner]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

set_propagated_clock [all_clocks]

# macro inputs
# Hold buffers belong on the index sources and the BIST controller outputs. The nets from the last gate
# before each macro input, the BIST mux or the enable gate after it, are kept untouched. A net that a
# register drives is left free, because it also carries that register's scan path.
# The observation flops' parity trees also tap these nets. They get one buffer a net, since repair stops
# on a kept net when it moves a load (ODB-0372 in route-12).
set kept 0
set isolated 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    set load [$iterm getInst]
    while { $net != "NULL" && ![$net isDoNotTouch] } {
      set driver ""
      set taps {}
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        } elseif { [$other getInst] != $load && ![[[$other getInst] getMaster] isBlock] } {
          lappend taps [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
      if { $driver == "" || [[$driver getMaster] isSequential] } {
        break
      }
      if { [llength $taps] > 0 } {
        set name "macro_tap_[incr isolated]"
        insert_buffer -load_pins $taps -buffer_cell $::env(MACRO_TAP_CELL) -buffer_name $name -net_name $name
      }
      $net setDoNotTouch 1
      incr kept
      if { ![buffer_like $driver] } {
        break
      }
      set load $driver
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "Clock tree: $kept nets into the macros kept free of repair, $isolated with their other loads buffered"

# clock gates short on their enable
# A gate is clocked a whole subtree ahead of the registers that launch its enable, so its check loses that
# subtree's delay. Where an enable is short, the gate's clock pin is delayed by the shortfall, up to four
# buffers. Its registers move with it, and the repair below takes up their paths.
# A gate that clocks port registers is left where it is, because the delay would take those registers
# beyond the port skew bar (route-2: 112 output registers of the prediction port 70 ps late).
source scripts/port_registers.tcl

proc gate_registers { gate } {
  set pins {}
  set nets [list [output_net $gate]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [buffer_like $load] } {
        lappend nets [output_net $load]
      } elseif { [[$load getMaster] isSequential] } {
        lappend pins [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc clocks_port_register { gate port_pins } {
  foreach pin [gate_registers $gate] {
    if { [dict exists $port_pins [get_full_name $pin]] } {
      return 1
    }
  }
  return 0
}

estimate_parasitics -placement
set port_pins [port_register_pins]
set delayed 0
set kept_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [clocks_port_register $inst $port_pins] } {
    incr kept_gates
    continue
  }
  set enable [sta::find_pin "[$inst getName]/ENA"]
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  for { set count 0 } { $count < 4 && [get_property $enable slack_max] < 0.0 } { incr count } {
    set name "clock_gate_delay_[incr delayed]"
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name $name -net_name $name
  }
}
puts "Clock tree: $delayed delay buffers ahead of clock gates, $kept_gates gates of port registers left undelayed"
detailed_placement

# early clock gates
# The tree builder balances the clock pins of the gates only coarsely, and in route-10 whole gated groups
# came up to 54 ps ahead of the free registers, among them the 112 output registers of the prediction port,
# which then missed the port skew bar. A gate whose registers arrive more than CLOCK_GATE_TOLERANCE ahead of
# the mean of the free registers of clk takes a delay buffer ahead of its clock pin, one a pass.

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  expr { $sum / [llength $pins] }
}

# Gates of tck are left alone, since tck has its own tree and no paths to clk.
set on_clk {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set on_clk [get_full_name $pin] $pin
}
set gate_groups {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set pins [gate_registers $inst]
    if { [llength $pins] > 0 && [dict exists $on_clk [get_full_name [lindex $pins 0]]] } {
      lappend gate_groups $inst $pins
      foreach pin $pins {
        dict unset on_clk [get_full_name $pin]
      }
    }
  }
}
set free [dict values $on_clk]
estimate_parasitics -placement
set target [mean_arrival $free]
set tolerance $::env(CLOCK_GATE_TOLERANCE)
set balanced 0
for { set pass 0 } { $pass < 6 } { incr pass } {
  set early 0
  foreach {gate pins} $gate_groups {
    if { $target - [mean_arrival $pins] > $tolerance } {
      set name "clock_gate_balance_[incr balanced]"
      insert_buffer -load_pins [sta::find_pin "[$gate getName]/CLK"] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name $name -net_name $name
      incr early
    }
  }
  puts [format "Clock tree: pass %d, %d clock gates over %.0f ps ahead of the free registers at %.1f ps" \
    $pass $early $tolerance $target]
  if { $early == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tree: $balanced balancing buffers ahead of early clock gates"
detailed_placement

# observation flops, clocked late
# Each observation flop captures the parity of eight macro input pins, so its path at speed is a macro input
# path and a parity tree of three levels in one cycle. Kept on the common tree, these were the worst setup
# paths of the block, 9.2 ps short after the tree (runs/cts-5.rst). Their clock pins are therefore taken
# OBSERVE_CLOCK_LAG behind the mean of the free registers of clk, by delay buffers between their leaf nets
# and their clock pins, one a pass on each leaf net until the flops on it arrive that late. Their outputs
# can afford it, since each feeds only the next scan input, and the hold repair below delays the scan hop
# into each of them.
set observe_nets {}
foreach inst [$block getInsts] {
  if { [string match {*.observe*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    set clock_iterm [$inst findITerm CLK]
    dict lappend observe_nets [[$clock_iterm getNet] getName] [sta::find_pin "[$inst getName]/CLK"]
  }
}
set observe_count [llength [concat {*}[dict values $observe_nets]]]
if { $observe_count == 0 } {
  utl::error FLW 212 "no observation flops on the clk tree"
}
set observe_pins [concat {*}[dict values $observe_nets]]
set observe_names {}
foreach pin $observe_pins {
  dict set observe_names [get_full_name $pin] 1
}
set plain {}
foreach pin $free {
  if { ![dict exists $observe_names [get_full_name $pin]] } {
    lappend plain $pin
  }
}
estimate_parasitics -placement
set observe_target [expr { [mean_arrival $plain] + $::env(OBSERVE_CLOCK_LAG) }]
set lagged 0
for { set pass 0 } { $pass < 8 } { incr pass } {
  set early 0
  foreach {net pins} $observe_nets {
    if { [mean_arrival $pins] < $observe_target - 4.0 } {
      set name "observe_clock_delay_[incr lagged]"
      insert_buffer -load_pins $pins -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name $name -net_name $name
      incr early
    }
  }
  puts [format "Clock tree: pass %d, %d leaf nets of observation flops short of %.1f ps" \
    $pass $early $observe_target]
  if { $early == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts [format "Clock tree: %d observation flops on %d leaf nets, %d delay buffers, mean arrival %.1f ps against %.1f ps for the free registers" \
  $observe_count [dict size $observe_nets] $lagged [mean_arrival $observe_pins] [mean_arrival $plain]]
detailed_placement

# constraints on the built tree
# Port delays now count from the register nearest the mean clock arrival, so they are read only once the
# clock gates have their delay buffers. Read before them, they counted from a register behind a gate that
# then took four buffers, 117 ps late at sign-off, and the flow saw 376 port hold misses as met (route-8).
# scan_en and test_mode are freed again, as at placement, so that the scan paths get their hold repair.
source $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# clock gate enables still short
# Four delay buffers do not cover every enable. The install-queue gates' enables carry the resolution's
# install decision and the queue's slot count, about 1,100 ps of logic, and came out 160 ps short after the
# buffers in the first tree of route-19, where repair_timing moved them by 23 ps only. Each cell of such a
# path takes SLVT, in rounds on the worst path to each gate, before the repair.
estimate_parasitics -placement
set enables {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend enables [sta::find_pin "[$inst getName]/ENA"]
  }
}
set fast_enables 0
for { set round 0 } { $round < 4 } { incr round } {
  set chosen [dict create]
  foreach path_end [find_timing_paths -path_delay max -to $enables -slack_max 0 -group_path_count 100 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if { $iterm == "NULL" || ![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isSequential] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} other] } {
        dict set chosen [[$iterm getInst] getName] $other
      }
    }
  }
  if { [dict size $chosen] == 0 } {
    break
  }
  dict for { name master } $chosen {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  incr fast_enables [dict size $chosen]
  estimate_parasitics -placement
}
puts "Clock tree: $fast_enables cells on short clock gate enables moved to SLVT"

# timing repair on the built tree
# Hold is repaired with buffers. The kit's delay cells give more delay per cell, but they are among the
# fractional-drive cells that the platform bars for their pin access, and with 5,963 of them the first pass
# of detailed routing took 13 CPU hours (runs/route-2.rst). Setup is repaired with a margin here,
# where a repair step is cheap, because global routing reads the same paths some 40 ps slower.
# Each setup pass at two corners takes seconds on this block, so the margin is sought on the worst share of
# the violating endpoints alone, and global routing repairs the rest.
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::env(TIMING_REPORT) $::env(REPORTS_DIR)/4_cts_timing.txt
source flow/timing_report.tcl

set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.txt
source scripts/clock_report.tcl
