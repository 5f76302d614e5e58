# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# M1 and M2 rails, M5 and M6 at the platform's pitch across the whole core, macro rows included, M7
# straps, and M8 and M9 close to solid: each rail covers over 40% of both layers, because the bumps feed
# the block from above and M8 and M9 carry most of the drop.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.16} -pitch {5.4} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.32} -pitch {3.84} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.32} -pitch {3.84} -offset {1.0}

# The cut pitches keep the via arrays of the wide straps within the deck's via spacing (V6 45 nm, V8).
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# The memories have their supply pins on M4. With only the core grid's M5 straps across them, the worst drop
# of the block sat at a north-row memory's pins (route-10, 2.91% on VDD). Their own M5 straps at a third of
# the core pitch took the floorplan estimate from 3.00% to 1.52%.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells $::env(MACRO_MASTERS) -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.8} -offset {0.6}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
