set dir $::env(HANDOFF_DIR)
set failures 0

proc expect { name what found least { most "" } } {
  set wanted [expr { $most == "" ? "at least $least" : ($most == $least ? $least : "$least to $most") }]
  if { [string is integer -strict $found] && $found >= $least && ($most == "" || $found <= $most) } {
    puts [format "ok    %-24s %-32s %s" $name $what $found]
  } else {
    puts [format "FAIL  %-24s %-32s %s, wanted %s" $name $what $found $wanted]
    incr ::failures
  }
}

proc expect_equal { name what found wanted } {
  set same [expr { [string is double -strict $found] && [string is double -strict $wanted] ? $found == $wanted : [lrange $found 0 end] eq [lrange $wanted 0 end] }]
  if { $same } {
    puts [format "ok    %-24s %-32s %s" $name $what $found]
  } else {
    puts [format "FAIL  %-24s %-32s %s, wanted %s" $name $what $found $wanted]
    incr ::failures
  }
}

proc text { name } {
  set path [file join $::dir $name]
  if { ![file exists $path] } {
    return ""
  }
  set file [open $path]
  set content [read $file]
  close $file
  return $content
}

proc count { content pattern } {
  return [regexp -all -line -- $pattern $content]
}

proc shown { names } {
  set names [lsort -dictionary $names]
  return "[llength $names] ([join [lrange $names 0 3] {, }][expr { [llength $names] > 4 ? ", ..." : "" }])"
}

# ports against the RTL, as a dictionary of port bit and direction
proc expect_ports { name found } {
  set missing {}
  set turned {}
  dict for { port direction } $::rtl_ports {
    if { ![dict exists $found $port] } {
      lappend missing $port
    } elseif { [dict get $found $port] != $direction } {
      lappend turned $port
    }
  }
  set extra [lmap port [dict keys $found] { expr { [dict exists $::rtl_ports $port] ? [continue] : $port } }]
  if { $missing == {} && $extra == {} && $turned == {} } {
    puts [format "ok    %-24s %-32s %s" $name "ports as the RTL" [dict size $found]]
  } else {
    set detail {}
    foreach { what names } [list missing $missing extra $extra "another direction" $turned] {
      if { $names != {} } {
        lappend detail "$what [shown $names]"
      }
    }
    puts [format "FAIL  %-24s %-32s %s" $name "ports as the RTL" [join $detail {; }]]
    incr ::failures
  }
}

# views present
set views [list beryl_btb.gds beryl_btb.lef beryl_btb.v beryl_btb_pg.v beryl_btb.spef ports.txt]
foreach corner $::env(HANDOFF_CORNERS) {
  lappend views beryl_btb_$corner.lib
}
foreach mode $::env(HANDOFF_MODES) {
  lappend views beryl_btb_$mode.sdc
}
foreach name $views {
  set path [file join $dir $name]
  expect $name "present, bytes" [expr { [file exists $path] ? [file size $path] : 0 }] 1
}

# RTL ports
set rtl_ports {}
foreach line [split [text ports.txt] \n] {
  if { [regexp {^(input|output|inout) (\S+)$} $line -> direction port] } {
    dict set rtl_ports $port $direction
  }
}
expect ports.txt "RTL port bits" [dict size $rtl_ports] 1
set clocks { clk axi_clk tck }
set supplies { VDD VSS }

# layout
# klayout reads the GDS, so a file that it can't read fails here.
set gds [file join $dir beryl_btb.gds]
set top_cells {}
set gds_box {}
if { [file exists $gds] } {
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.left, box.bottom, box.right, box.top)
}
  if { [catch { exec $::env(PYTHON_EXE) -c $script $gds 2>@ stderr } result] } {
    puts "      klayout: [lindex [split $result \n] end]"
  } else {
    foreach line [split $result \n] {
      lappend top_cells [lindex $line 0]
      set gds_box [lrange $line 1 4]
    }
  }
}
expect_equal beryl_btb.gds "top cells" $top_cells beryl_btb

# abstract
set lef [text beryl_btb.lef]
set lef_ports {}
set lef_supplies {}
set layers { signal {} supply {} obstruction {} }
set section ""
foreach line [split $lef \n] {
  if { [regexp {^  PIN (\S+)$} $line -> pin] } {
    set section pin
    set use SIGNAL
    set direction ""
  } elseif { [regexp {^  OBS$} $line] } {
    set section obstruction
  } elseif { [regexp {^  END (\S+)$} $line -> name] } {
    if { $section == "pin" } {
      if { $use in { POWER GROUND } } {
        dict set lef_supplies $pin $use
      } else {
        dict set lef_ports [string map { \\ "" } $pin] [string tolower $direction]
      }
    }
    set section ""
  }
  regexp {^    DIRECTION (\w+) ;} $line -> direction
  regexp {^    USE (\w+) ;} $line -> use
  if { [regexp {^ +LAYER (\S+) ;} $line -> layer] } {
    if { $section == "pin" } {
      dict lappend layers [expr { $use in { POWER GROUND } ? "supply" : "signal" }] $layer
    } elseif { $section == "obstruction" } {
      dict lappend layers obstruction $layer
    }
  }
}
regexp -line {^  SIZE (\S+) BY (\S+) ;} $lef -> width height
expect beryl_btb.lef "macros named beryl_btb" [count $lef {^MACRO beryl_btb$}] 1 1
expect beryl_btb.lef "macros" [count $lef {^MACRO }] 1 1
expect beryl_btb.lef "class block" [count $lef {^  CLASS BLOCK ;}] 1 1
expect_ports beryl_btb.lef $lef_ports
expect_equal beryl_btb.lef "supply pins" [lsort [dict keys $lef_supplies]] $supplies
expect_equal beryl_btb.lef "supply use" [lmap supply $supplies { expr { [dict exists $lef_supplies $supply] ? [dict get $lef_supplies $supply] : "none" } }] { POWER GROUND }

# Signal pins belong on M1 to M7, and every routing layer up to M7 is obstructed.
set signal_layers [lsort -unique [dict get $layers signal]]
set obstruction_layers [lsort -unique [dict get $layers obstruction]]
puts "      signal pins on $signal_layers, supply pins on [lsort -unique [dict get $layers supply]]"
expect_equal beryl_btb.lef "signal pin layers above M7" [lsearch -all -inline -regexp $signal_layers {^M[89]$}] {}
expect_equal beryl_btb.lef "M1 to M7 obstructed" [lsearch -all -inline -regexp $obstruction_layers {^M[1-7]$}] { M1 M2 M3 M4 M5 M6 M7 }

# The GDS may reach no further than the abstract's outline.
if { [info exists width] && [llength $gds_box] == 4 } {
  lassign $gds_box left bottom right top
  set inside [expr { $left >= -0.001 && $bottom >= -0.001 && $right <= $width + 0.001 && $top <= $height + 0.001 }]
  expect_equal beryl_btb.gds "inside the LEF outline" [expr { $inside ? "yes" : "no, $gds_box against $width by $height" }] yes
} else {
  expect_equal beryl_btb.gds "inside the LEF outline" "not compared" yes
}

# netlists
# write_verilog gives one port declaration a line, a bus with its range.
proc netlist_ports { content } {
  set ports {}
  set inside 0
  foreach line [split $content \n] {
    if { [regexp {^module beryl_btb } $line] } {
      set inside 1
    } elseif { [regexp {^endmodule} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?(\S+);} $line -> direction msb lsb port] } {
      if { $msb == "" } {
        dict set ports $port $direction
      } else {
        for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
          dict set ports $port\[$bit\] $direction
        }
      }
    }
  }
  return $ports
}
set netlist [text beryl_btb.v]
set pg_netlist [text beryl_btb_pg.v]
expect beryl_btb.v "modules" [count $netlist {^module }] 1 1
expect beryl_btb.v "module beryl_btb" [count $netlist {^module beryl_btb }] 1 1
expect_ports beryl_btb.v [netlist_ports $netlist]
expect beryl_btb.v "filler, decap and tap cells" [count $netlist {^ (FILLER|DECAP|TAPCELL)\w* }] 0 0
expect beryl_btb_pg.v "modules" [count $pg_netlist {^module }] 1 1
expect beryl_btb_pg.v "module beryl_btb" [count $pg_netlist {^module beryl_btb }] 1 1
set pg_ports [netlist_ports $pg_netlist]
set pg_supplies {}
foreach supply $supplies {
  if { [dict exists $pg_ports $supply] } {
    lappend pg_supplies "$supply [dict get $pg_ports $supply]"
    dict unset pg_ports $supply
  }
}
expect_ports beryl_btb_pg.v $pg_ports
expect_equal beryl_btb_pg.v "supply ports" $pg_supplies { {VDD inout} {VSS inout} }

# Every instance of the functional netlist is in the netlist with supplies.
set instances [regexp -all -inline -line {^ \w+ (\S+) \(} $netlist]
set pg_instances [regexp -all -inline -line {^ \w+ (\S+) \(} $pg_netlist]
set functional [lmap { line name } $instances { set name }]
foreach { line name } $pg_instances {
  set present($name) 1
}
set absent [lmap name $functional { expr { [info exists present($name)] ? [continue] : $name } }]
puts "      [llength $functional] instances without supplies, [expr { [llength $pg_instances] / 2 }] with"
expect beryl_btb.v "instances" [llength $functional] 1
expect_equal beryl_btb.v "instances absent with supplies" [llength $absent] 0

# parasitics
# The SPEF is read only up to its first net, because an extracted one runs to hundreds of megabytes. An
# extracted SPEF names ports through its name map, an estimated one directly.
set path [file join $dir beryl_btb.spef]
set spef_design ""
set name_map {}
set spef_ports {}
set nets 0
if { [file exists $path] } {
  set file [open $path]
  set section ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*D_NET } $line] } {
      break
    }
    regexp {^\*DESIGN "(.*)"$} $line -> spef_design
    if { [regexp {^\*(\w+)$} $line -> keyword] } {
      set section $keyword
    } elseif { $section == "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index name] } {
      dict set name_map $index $name
    } elseif { $section == "PORTS" && [regexp {^(\S+) ([IOB])\M} $line -> port direction] } {
      if { [dict exists $name_map $port] } {
        set port [dict get $name_map $port]
      }
      dict set spef_ports [string map { \\ "" } $port] [dict get { I input O output B inout } $direction]
    }
  }
  close $file
  catch { exec grep -c {^\*D_NET } $path } nets
}
expect_equal beryl_btb.spef "design" $spef_design beryl_btb
expect_ports beryl_btb.spef $spef_ports
expect beryl_btb.spef "nets" [lindex [split $nets \n] 0] 1

# timing models
# Each Liberty file must read in OpenSTA on its own name and hold the one cell beryl_btb.
array set conditions { slow { 0.63 100 } fast { 0.77 0 } typical { 0.7 25 } }
foreach corner $::env(HANDOFF_CORNERS) {
  set name beryl_btb_$corner.lib
  set path [file join $dir $name]
  set cells {}
  set liberty_ports {}
  set pg_pins {}
  if { [file exists $path] && [catch { read_liberty $path } result] } {
    puts "      read_liberty: $result"
  }
  foreach cell [get_lib_cells -quiet beryl_btb_$corner/*] {
    lappend cells [get_name $cell]
  }
  expect_equal $name "cells of beryl_btb_$corner" $cells beryl_btb
  foreach port [get_lib_pins -quiet beryl_btb_$corner/beryl_btb/*] {
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        set bit [$bits next]
        dict set liberty_ports [get_name $bit] [get_property $bit direction]
      }
      $bits finish
    } elseif { [$port is_pwr_gnd] } {
      lappend pg_pins [get_name $port]
    } else {
      dict set liberty_ports [get_name $port] [get_property $port direction]
    }
  }
  expect_ports $name $liberty_ports

  set content [text $name]
  lassign $conditions($corner) voltage temperature
  foreach { condition wanted } [list voltage $voltage temperature $temperature] {
    set written [regexp -all -inline -line "^  nom_$condition +: (\\S+);" $content]
    expect_equal $name $condition [lmap { line value } $written { set value }] $wanted
  }
  expect $name "time unit ps" [count $content {^  time_unit +: "1ps";}] 1 1
  expect $name "supply pins" [count $content {^    pg_pin\("(VDD|VSS)"\) \{}] 2 2
  expect $name "area statement ends" [count $content {^    area : \S+;$}] 1 1
  foreach clock $clocks {
    expect $name "setup arcs from $clock" [count $content "related_pin : \"$clock\";\n +timing_type : setup_rising;"] 1
    expect $name "hold arcs from $clock" [count $content "related_pin : \"$clock\";\n +timing_type : hold_rising;"] 1
    expect $name "output arcs from $clock" [count $content "related_pin : \"$clock\";\n +timing_type : (rising|falling)_edge;"] 1
  }
}

# constraints by mode
# The clocks must keep the periods of the mode's own file, and every port must be either a clock, held by
# case analysis, or given a delay.
proc sdc_ports { content command } {
  set ports {}
  foreach line [split $content \n] {
    if { [string match "$command *" $line] } {
      foreach { match names } [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
        lappend ports {*}$names
      }
    }
  }
  return [lsort -unique $ports]
}
foreach mode $::env(HANDOFF_MODES) {
  set name beryl_btb_$mode.sdc
  set content [text $name]
  set source [open constraints/$mode.sdc]
  set periods [read $source]
  close $source
  expect $name "units ps and fF" [count $content {^set_units -time ps -capacitance fF$}] 1 1
  foreach clock $clocks {
    set period none
    regexp -line "^set ${clock}_period (\\S+)" $periods -> period
    set written [regexp -all -inline -line "^create_clock -name $clock -period (\\S+) .*\\\[get_ports \\{$clock\\}\\\]$" $content]
    expect_equal $name "clock $clock period" [lmap { line value } $written { set value }] $period
    expect $name "clock $clock propagated" [count $content "^set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]$"] 1 1
  }
  expect $name "budgets at a register" [count $content {-reference_pin }] 1

  set held [sdc_ports $content set_case_analysis]
  set delayed [sdc_ports $content set_input_delay]
  set loaded [sdc_ports $content set_output_delay]
  set unconstrained {}
  dict for { port direction } $rtl_ports {
    if { $port in $clocks || $port in $held } {
      continue
    }
    if { ($direction == "input" && $port ni $delayed) || ($direction == "output" && $port ni $loaded) } {
      lappend unconstrained $port
    }
  }
  expect_equal $name "ports without a delay" [llength $unconstrained] 0
  if { $unconstrained != {} } {
    puts "      [shown $unconstrained]"
  }
}

puts ""
foreach name [lsort [glob -nocomplain -directory $dir -tails beryl_btb*]] {
  puts [format "%12d  %s" [file size [file join $dir $name]] $name]
}
if { $failures > 0 } {
  puts "handoff: $failures checks failed"
  exit 1
}
puts "handoff: every view checked"
