route-3: the first pass to GDS and the whole sign-off
=====================================================

The global-route database of cts-3 (runs/cts-3.rst, flow of commit 7260fcf) taken through detailed
routing, filler insertion, extraction and the GDS, and then through the whole `signoff run` in every mode.
The flow files were those of commit 353056d, which differ from 7260fcf only in the run records.
Detailed routing was ended after its first pass (`make gds ROUTE_LAST_PASS=0 ECO=0`, 14 threads), so the
database and the GDS keep that pass's violations. Every figure below comes from this run unless another
run is named.

Detailed routing
----------------

A whole detailed route of the same database had been started first, without a pass limit. Its first pass
took 62 min on 14 threads (13.1 CPU hours) and left 22,431 violations, and at 30% of its second pass,
27 min later, the router was working as slowly as in the first. At that rate it could not have ended
with a sign-off run in the time left, so it was stopped and the first pass was run again alone. Both
first passes gave the same result:

::

  [INFO DRT-0199]   Number of violations = 22431.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    355      0    292      0     51      0     44      0
  EOL                  0    983      0     98      0    138      0     26      0      6      0      2
  Metal Spacing      106    433      0    954      0    597      0    175      0     71      0     50
  Recheck             15   3283      0   2191      0    814      0    189      0     37      0      1
  Short                0   1070     49    262     23    536     33    209     14     95      3     30
  eolKeepOut           0   7824      0    391      0    832      0    114      0     27      0      6
  [INFO DRT-0267] cpu time = 11:18:05, elapsed time = 00:53:13, memory = 24815.73 (MB), peak = 27964.72 (MB)
  Total wire length = 589538 um.
  Total number of vias = 662659.

The router's load was traced on a window of 20 x 20 um in the densest part of the band (x 40 to 60 um,
y 80 to 100 um, 1,241 cells, 263 of them scan flops), cut from the global-route database with every
cell outside it removed, routed globally again and then in detail on one thread. Each trial changed one
thing:

.. list-table::
   :header-rows: 1

   * - window trial
     - first pass, CPU time
     - violations after it
   * - as placed
     - 17.9 min
     - 376
   * - drive-1 scan flops (D, SE and SI on M2) swapped for the drive-2 flop (SE alone on M2)
     - 18.3 min
     - 379
   * - cells spread by 1.25 in both directions and legalized (about 40% instead of 64% of the area)
     - 18.5 min
     - 304
   * - supply shapes on and into M7 to M9 removed
     - 14.3 min
     - 364
   * - supply shapes on and into M3 to M9 removed
     - 13.0 min
     - 270
   * - every supply shape removed
     - 9.7 min
     - 284
   * - M1 to M2 supply vias alone removed
     - 19.3 min
     - 381

Neither the scan flops' M2 pins nor the local density explain the load. The supply grid accounts for
about half of the router's time in the window, a fifth of it for the M7 to M9 mesh and its dense via
arrays, which lie above every signal layer but are still read by each routing window. The rest is the
router's own work on this logic under the kit's M2 and M3 rules. In the window the second pass took the
violations from 376 to 48, so a whole route of the block may end in two or three long passes and a
short tail, about three hours on 14 threads. That is not yet shown.

Timing after the first pass
---------------------------

The flow's final report reads the extracted SPEF at each corner:

::

  slow  setup wns    -38.0 tns     -266.0  hold wns      1.2 tns        0.0
  fast  setup wns    306.0 tns        0.0  hold wns     -4.3 tns      -15.7

Setup at SS is 22 ps worse than at global routing (-16.1 ps). The worst path ends at
u_select.target_address[10] (P2 select). Detours around the router's open violations lengthen some
wires, so these figures will move once the route is clean.

The project's clock report on the routed database at SS: clk 11,054 sinks from 331.6 to 478.1 ps (mean
383.1 ps), every one of the 1,004 port registers within 26.7 ps of the mean (bar 58.8 ps), macro clock
pins 2.0 to 25.8 ps from the register mean; axi_clk 36 sinks at 377.9 ps mean, 5.2 ps before clk.

ECO stage
---------

The new ECO stage (flow/eco.tcl, `make eco`) was tried up to the point where it routes again, on a copy
of this database, 4 threads. It extracted the routed block, found -38.0 ps of setup at SS, -4.3 ps of
hold at FF and 8 slew violations, and repaired them on the routed parasitics:

::

  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0049] Cloned 1 instances.
  [INFO RSZ-0032] Inserted 10 hold buffers.
  ECO: 14 cells added, 70 nets to route again, 59562 cells held in place

Setup then read +0.2 ps and hold +0.009 ps on the flow's estimate. That trial ran without the stage's hold
margin, which has since been set from HOLD_SLACK_MARGIN, and with no setup margin, now 5 ps. The
incremental global and detailed routing, the new extraction and the hand-over to the finishing stage
have not been run yet. The run above left the stage out.

Sign-off
--------

`signoff run signoff/beryl_btb.toml -j 14 --out build/signoff/full --record` (57 min) on the final
database, its GDS and the synthesized netlist. Its main figures are in runs/signoff.csv, which the
command writes. The verdict was SIGNOFF FAIL. Every check that failed outright did so only because its
pending row no longer had anything under it, and those rows have been removed. The misses that stand:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -38.0 ps at SS in every mode (30 endpoints, -266 ps in all, u_select.address[20] to
       u_select.target_address[10]); hold -4.3 ps at FF (9 endpoints) and -3.1 ps at TT, at
       u_install_queue.storage[5][96]
   * - electrical
     - 8 pins over the 0.32 ns slew limit at SS (0.346 ns); scan_out[1], [4], [7], [8] and [15] with no
       port buffer
   * - routing
     - 38 of 42 items fail, among them 7,791 end-of-line keep-outs and 1,017 shorts on M2
   * - drc
     - 15 of 18 judged rules, on 66 of 330 windows (127 M4 bends, 116 M4 and 26 M5 spacings, 64 V4
       spacings and others)
   * - lvs
     - 884 shorts; opens, ports, wells and the GDS against the database pass
   * - gatesim
     - the bench's review run fails on the final netlist from every start, at its review-R3 check (cycle
       3141); the other 11 runs pass on it, MBIST included, and all 12 on the synthesized netlist

Passed: lock, design, bench (17 of 17), goals, coverage (99.1% of lines, 98.8% of branches), mutants
(30 of 30, 20 of 20 in control logic), faults, size, structure, crossings, equivalence of the final
netlist with the synthesized one (11,180 registers, 790 outputs, 1,258 macro inputs), placement, macros,
supply grid, power (92.4 mW at TT on the workload, 76.6 mW of it in the macros), IR drop (2.48% on VSS,
2.02% on VDD), corners, parasitics, clocks (port registers within 26.9 ps of the mean, clock slew 47.0
ps), sdc, constrained and exceptions in all four modes.

The five bare scan_out ports come from the stitch: timing-driven global placement removes the buffers
that the floorplan put behind the scan ports' tie-offs, and the stitch connected the last flop to the port
itself. The stitch now places a buffer at such a port. That fix reaches the database only from global
placement on, so no routed run has it yet.

Own checks
----------

On the final database: `make own-checks` passes (scan shift through the 16 chains of 693 to 694 flops
with the 14 macros unchanged and their enables low, four-state reset check, utilization 54.8%, SLVT
19.1%, chain lengths), and `make own-ir` reads 2.09% on VSS and 1.87% on VDD at 1.25 times the workload
(45.8 mW with the macros at the specification's figures) with the extracted parasitics. `make handoff`
built every view from this database and its checks pass. The layout picture of the README was drawn from
this GDS by scripts/layout_picture.py.

Not done in this run: a whole detailed route, the ECO stage past its repair step, and the stitch fix.
