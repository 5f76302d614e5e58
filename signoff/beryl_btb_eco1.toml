include = ["signoff/beryl_btb.limits.toml", "signoff/power_sources.toml", "signoff/beryl_btb_common.toml"]
design = "build/eco1/design.json"

# release 1.2: the prefetch page rule as an ECO on release 1.1's final database (eco/eco.mk)
[files]
synth = "build/flow/results/asap7/beryl_btb/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/beryl_btb/eco1/6_final.odb"
gds = "build/flow/results/asap7/beryl_btb/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/beryl_btb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_66773_", "_66774_"]
reason = "_66773_ (AO21) and _66774_ (AOI211) are the old next-state cone of u_prefetch.generator_valid, which feeds nothing else once the register takes its new cone"

# ECO targets
# eco/cones.py finds, before the ECO runs, one changed register (u_prefetch.generator_valid, pin D), a new
# cone of 6 cells whose other inputs are proved equal to nets of release 1.1, and 2 cells of the old cone
# that feed nothing else. The nets whose wiring may change are the 6 new nets, the 12 existing nets that the
# new cells read, one for each of the 6 input pins of the old cone's cells, and the 2 nets that the old
# cone's cells drive, 26 in all. The router does not keep corner spacing to held wires, so eco/route_nets.py
# routes both nets of every corner-spacing marker against a routed net again, and stops before it takes
# more held nets than the 24 nets at most that it is given, so at most 50 nets are routed again or removed.
# No cell of release 1.1 may move.

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

# margins kept from release 1.1 (route-18): setup at least +9.0 ps at SS, and hold no more than 1 ps
# below +13.7, +9.4 and +3.4 ps at SS, TT and FF

[[goal]]
figure = "setup_slack_ns"
min = 0.009

[[goal]]
figure = "hold_slack_ss_ns"
value = "min(hold_slack_func_SS_ns, hold_slack_shift_SS_ns, hold_slack_capture_SS_ns, hold_slack_mbist_SS_ns)"
min = 0.0127

[[goal]]
figure = "hold_slack_tt_ns"
value = "min(hold_slack_func_TT_ns, hold_slack_shift_TT_ns, hold_slack_capture_TT_ns, hold_slack_mbist_TT_ns)"
min = 0.0084

[[goal]]
figure = "hold_slack_ff_ns"
value = "min(hold_slack_func_FF_ns, hold_slack_shift_FF_ns, hold_slack_capture_FF_ns, hold_slack_mbist_FF_ns)"
min = 0.0024

# the patched bench on release 1.1's line generator

[[fault]]
patch = "tests/faults/prefetch_page_reverted.patch"
build = "make eco1-sources"
fails = "bench"
