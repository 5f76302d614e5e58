route-1: first routing (stopped in detailed routing)
====================================================

Global and detailed routing of the cts-2 database, with the flow of commit abff6fa (M2 to M7, the
platform's layer adjustment of 0.25 on every layer, repair of the worst 10% of the violating endpoints at
global route, 8 threads). Detailed routing was stopped in its second pass, because its first pass alone
took 1 h 47 min and the rest would not have ended, with the sign-off run after it, in the time left. There
is therefore no routed database, no GDS and no whole sign-off run from this pass.

Global routing
--------------

::

  Took 519 seconds: pin_access
  [INFO GRT-0096] Final congestion report:
  M2              591127        197275           33.37%             0 /  0 /  0
  M3              812609        317024           39.01%             0 /  0 /  0
  M4              625074        168672           26.98%             0 /  0 /  0
  Total          3645798        968884           26.58%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 670017 um
  Took 1213 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 10 -verbose
  [INFO RSZ-0032] Inserted 354 hold buffers.
  [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow. Repair took the worst setup slack at SS from -72.6 ps to -27.9 ps on the
worst tenth of 183 violating endpoints. The flow's report after it (5_global_route_timing.txt, functional
case analysis, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS
     - -28.2 ps
     - -567.2 ps
     - 12.7 ps
   * - FF
     - 282.7 ps
     - 0
     - 5.0 ps

The worst setup paths run from the resolution port registers (u_update.branch, u_update.target) into the
return stack entries (u_stack_0.entry[4].stored[47]) and into a clock-gate enable. On the cts-2 database
both start at a register clocked 20 to 30 ps after the mean arrival and end at a gated register or a clock
gate clocked 60 to 70 ps before it.

Detailed routing
----------------

::

  [INFO DRT-0199]   Number of violations = 31452.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   1760      0    420      0    195      0     12      0      2      0      0
  Metal Spacing       99    794      0   2111      0    595      0    162      0     37      0     44
  Recheck             30   3885      0   2732      0    693      0    115      0     18      0      0
  Short                0   2591    125    879     37    415     30    134      7     80      2     35
  eolKeepOut           0  10344      0   1383      0    943      0     63      0      6      0      0
  [INFO DRT-0267] cpu time = 13:48:53, elapsed time = 01:46:45, memory = 25076.26 (MB), peak = 27072.28 (MB)

The first pass reported no violation at 10% and 20% of its work and most of them after half of it.
19,374 of the 31,452 lie on M2, 10,344 of them end-of-line keep-outs, although global
routing had filled only a third of M2. The router's memory reached 27 GB, which leaves little room for
other runs beside it.

Fix for the next run
--------------------

Global routing now derates M2 by 0.5 and M3 by 0.35 (flow/global_route_pre.tcl), so that the global routes
leave room on the lower layers for pin access and detours. This has not been run yet. The scan chains now
start and end on ungated flops (see cts-2), and the RTL changes of the freeze (runs/rtl-freeze.rst)
change the netlist, so the next pass starts again from synthesis.

Not done in this run: detailed routing beyond its first pass, filler insertion, extraction, the GDS, the
whole sign-off run, the own checks and own IR check on a routed database, and the hand-off views.
