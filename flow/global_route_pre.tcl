# repair effort at global route
# Every repair step here reroutes the nets it touches and takes seconds, so only the worst share of the
# violating endpoints is repaired at this stage.
set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)

# layer adjustments
# The first detailed route of this block spent 1 h 47 min in its first pass, and 19,374 of its 31,452
# violations after it were on M2, most of them end-of-line keep-outs, and 7,525 on M3, while global routing
# had used only a quarter of M2 to M7. Global routing keeps more of M2 and M3 free than the platform's 0.25
# everywhere, so that pin access and detours have room there, and moves the longer routes up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
