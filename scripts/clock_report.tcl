# Sourced in an openroad session that holds the design, its corners, the SDC and parasitics, with the clocks
# propagated. Writes the report to $env(CLOCK_REPORT).

# latency of the rising edge at every register and macro clock pin, midway between early and late
# {clock {corner {pin ps}}}
proc clock_pin_latencies { } {
  sta::worst_slack_cmd max
  set ::macro_clock_pin_names {}
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin != "NULL" && [$iterm isInputSignal] && [sta::is_clock $pin] } {
        lappend sinks $pin
        dict set ::macro_clock_pin_names [get_full_name $pin] 1
      }
    }
  }
  set found {}
  foreach pin [lsort -unique $sinks] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark] } {
          continue
        }
        set edge [expr { $mark == "^" ? "rise" : "fall" }]
        set latency [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
        dict lappend times [list $clock $corner] $latency
      }
      $paths finish
    }
    dict for {key values} $times {
      set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 }]
      dict set found {*}$key [get_full_name $pin] [sta::time_sta_ui $middle]
    }
  }
  return $found
}

proc on_macro { name } {
  dict exists $::macro_clock_pin_names $name
}

source [file join [file dirname [info script]] port_registers.tcl]

set latencies [clock_pin_latencies]
set at_ports [port_register_pins]

set outside {}
set file [open $::env(CLOCK_REPORT) w]
puts $file "Clock arrival at register clock pins, ps, midway between early and late"
puts $file "Port registers are held to within 5% of the period or 30 ps of the mean, whichever is larger."
puts $file ""
puts $file [format "%-8s %-6s %6s %7s %7s %7s %6s %6s %8s %6s %7s %7s" \
  clock corner sinks min mean max skew ports port_off bar macro_lo macro_hi]
dict for {clock corners} $latencies {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set bar [expr { max(0.05 * $period, 30.0) }]
  dict for {corner pins} $corners {
    set registers {}
    set macros {}
    dict for {pin latency} $pins {
      if { [on_macro $pin] } {
        lappend macros $latency
      } else {
        lappend registers $pin $latency
      }
    }
    set values [dict values $registers]
    if { [llength $values] == 0 } {
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set off 0.0
    set ports 0
    dict for {pin latency} $registers {
      if { [dict exists $at_ports $pin] } {
        incr ports
        set off [expr { max($off, abs($latency - $mean)) }]
        if { abs($latency - $mean) > $bar } {
          lappend outside [list $clock $corner $pin [expr { $latency - $mean }] [expr { abs($latency - $mean) }]]
        }
      }
    }
    set macro_low "-"
    set macro_high "-"
    if { [llength $macros] > 0 } {
      set macro_low [format %.1f [expr { [tcl::mathfunc::min {*}$macros] - $mean }]]
      set macro_high [format %.1f [expr { [tcl::mathfunc::max {*}$macros] - $mean }]]
    }
    puts $file [format "%-8s %-6s %6d %7.1f %7.1f %7.1f %6.1f %6d %8.1f %6.1f %7s %7s" \
      $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] $ports $off $bar \
      $macro_low $macro_high]
  }
}
puts $file ""
puts $file "macro_lo and macro_hi give the earliest and latest macro clock pin against the mean of the registers."

# port registers beyond the bar, farthest first
puts $file ""
puts $file "[llength $outside] port register clock pins beyond the bar"
foreach entry [lrange [lsort -real -decreasing -index 4 $outside] 0 19] {
  lassign $entry clock corner pin offset
  puts $file [format "%-8s %-6s %8.1f  %s" $clock $corner $offset $pin]
}
close $file
puts "Clock report: $::env(CLOCK_REPORT)"
