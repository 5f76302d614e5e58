set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_clocks {clk axi_clk}
source flow/scan_procs.tcl

proc replace_master { inst master } {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set replacement [odb::dbInst_create $block $master "${name}_swap"]
  $replacement setOrient [$inst getOrient]
  $replacement setLocation {*}[$inst getLocation]
  $replacement setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $replacement rename $name
  foreach { pin net } $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# scan swap
# Each flop of the clk and axi_clk domains becomes the scan flop of the same drive and Vt. ASAP7's scan
# flops have only QN, which the flops from synthesis use already. The TAP's flops stay as they are.
# Until the chains are stitched after global placement, each scan input loops back from its own flop, so
# that no scan input is left open or unconstrained.
set swapped [dict create]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] } {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if { $domain == "" } {
    utl::error FLW 111 "no clock port found behind [$inst getName]"
  }
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor] \
         && [lsearch $scan_clocks $domain] >= 0 } {
    set scan [replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
    [$scan findITerm SE] connect $scan_en_net
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    dict incr swapped $domain
  } elseif { ![string match SDFH* $master] } {
    dict lappend left_out $domain "[$inst getName] ($master)"
  }
}
dict for { domain count } $swapped {
  puts "Scan swap: $count flops of $domain"
}
foreach domain $scan_clocks {
  if { [dict exists $left_out $domain] } {
    foreach flop [dict get $left_out $domain] {
      puts "  not a scan flop: $flop"
    }
    utl::error FLW 112 "[llength [dict get $left_out $domain]] flops of $domain cannot take a scan flop"
  }
}
dict for { domain flops } $left_out {
  puts "Scan swap: [llength $flops] flops of $domain stay out of the chains"
}

# clock gate test enables
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  if { [$enable getNet] != $scan_en_net } {
    $enable disconnect
    $enable connect $scan_en_net
    incr moved
  }
}
puts "Scan swap: test enable of $moved clock gates moved to scan_en"

# tie cells left without a load
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
