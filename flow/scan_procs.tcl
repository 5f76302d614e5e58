proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    lassign [driver_of $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind != "cell" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# a clock gate between the clock port and this flop
proc gated { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return 0
    }
    lassign [driver_of $net] kind driver
    if { $kind != "cell" } {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      return 0
    }
    set iterm [$source findITerm A]
  }
  return 0
}
