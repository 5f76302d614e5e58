set db [ord::get_db]
set block [ord::get_db_block]

# launch flops of the redirect loop
# Logic of the fast units is mapped to SLVT in synthesis. The flops of the loop's own units follow here,
# and the P3 registers of u_target take the strongest scan flop. The predecoder's flops stay in LVT to
# keep the SLVT share down.
set fast 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDFHx[1-4])_ASAP7_75t_(L|R)$} $master -> cell flavor] } {
    continue
  }
  foreach unit $::env(VT_FAST_FLOPS) {
    if { [string first "$unit." $name] == 0 } {
      if { $unit == "u_target" } {
        set cell SDFHx4
      }
      if { ![$inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]] } {
        utl::error FLW 121 "Vt plan: $name cannot take ${cell}_ASAP7_75t_SL"
      }
      incr fast
      break
    }
  }
}
puts "Vt plan: $fast flops of the redirect loop moved to SLVT"

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master isFiller] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set share [expr { double($slvt) / $cells }]
puts [format "Vt plan: %d of %d cells in SLVT (%.1f%%)" $slvt $cells [expr { 100.0 * $share }]]
if { $share > $::env(VT_FAST_LIMIT) } {
  utl::error FLW 122 [format "Vt plan: SLVT share %.1f%% is over %.0f%%" [expr { 100.0 * $share }] \
    [expr { 100.0 * $::env(VT_FAST_LIMIT) }]]
}
