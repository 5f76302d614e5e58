# Breaks a copy of the hand-off views for the view check: the abstract loses its tdo pin and the slow
# Liberty names its cell beryl_btb_core. Every other view is linked from the good set.
lassign $argv good bad

file delete -force $bad
file mkdir $bad
foreach path [glob -directory $good *] {
  file link -symbolic [file join $bad [file tail $path]] [file normalize $path]
}

proc rewrite { name change } {
  set target [file join $::bad $name]
  set file [open [file join $::good $name]]
  set content [read $file]
  close $file
  set changed [apply [list content $change] $content]
  if { $changed == $content } {
    puts stderr "$name: nothing changed"
    exit 1
  }
  file delete $target
  set file [open $target w]
  puts -nonewline $file $changed
  close $file
}

rewrite beryl_btb.lef { regsub {\n  PIN tdo\n.*?\n  END tdo\n} $content \n }
rewrite beryl_btb_slow.lib { string map { {cell ("beryl_btb")} {cell ("beryl_btb_core")} } $content }
