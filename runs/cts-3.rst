cts-3: chains by clock-gate group, hold without delay cells
===========================================================

The flow of commit 7260fcf from global placement on, started from the floorplan of route-2 (same
synthesis, same floorplan, placement density 0.52). It tries the three changes that route-2 called for:
chains stitched through free flops, whole clock-gate groups and free flops again, hold repaired with
buffers only, and no delay buffers ahead of the 7 clock gates that clock port registers. The run was
judged at the tree and at global routing and not routed in detail.

Chain order
-----------

The neighbouring flops of each chain were counted by the clock gate that clocks them, on the database
after global placement (a short odb script, not kept):

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - cts-3
   * - steps between clock branches along the chains
     - 7,786
     - 486
   * - steps from the free tree into a clock gate's branch
     - 906
     - 17
   * - setup WNS at SS after placement
     - -3.8 ps
     - -5.2 ps

The layout check after placement passes (16 chains of 693 to 694 flops, 0 chain ends on gated flops),
and the project's scan shift simulation of the placed netlist passes every chain, with the 14 macros
unchanged and their enables low through the 2,095 shift cycles.

Clock trees
-----------

::

  Clock tree: 10 delay buffers on axi_clk, 2.4 ps from the mean arrival of clk at slow
  Clock tree: 64 delay buffers ahead of clock gates, 7 gates of port registers left undelayed
  [INFO RSZ-0046] Found 2091 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -76.113 | -24612.438 | u_install_queue.storage[12][64]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 3111 hold buffers.
  Took 1993 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 30 -setup_margin 20 -verbose

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - cts-3
   * - hold buffers at the tree stage
     - 5,963 HB4xp67
     - 3,111 BUFx2, no fractional-drive cell in the database
   * - cells after the tree (without taps and fill)
     - 57,319
     - 54,535
   * - utilization after the tree
     - 56.0%
     - 54.7%
   * - setup WNS at SS after the tree
     - -19.2 ps (TNS -158.0 ps)
     - -13.9 ps (TNS -31.9 ps)
   * - hold WNS at SS, FF
     - 8.1 ps, 4.4 ps
     - 8.4 ps, 4.9 ps
   * - worst port register from the clk mean at SS
     - 69.8 ps (112 beyond the bar)
     - 24.3 ps (none beyond the bar of 58.8 ps)
   * - macro clock pins against the register mean at SS
     - -11.4 to 31.4 ps
     - 4.7 to 26.6 ps
   * - tree stage
     - 55 min
     - 41 min

The project's clock report at SS: clk 11,054 sinks from 351.2 to 492.1 ps (mean 400.2 ps), axi_clk 36
sinks from 385.9 to 391.2 ps, tck 91 sinks from 162.2 to 215.1 ps. axi_clk ends 11.9 ps before the clk
mean, because repair after the balancing moved the clk mean. SLVT cells are 19.2% of the standard cells.

Hold still needed 3,111 buffers at 2,091 endpoints, against 5,918 endpoints in route-2, and the worst of
them is still a scan input (-76.1 ps before repair). The endpoints were not broken down by kind. Within
one branch, neighbouring chain flops can hang on different leaf buffers, whose arrivals differ by more
than a flop's clock-to-output at FF. Ordering each group by leaf buffer would need the tree before the
stitch.

Global routing
--------------

::

  Took 248 seconds: pin_access
  M2              288395        134465           46.63%             0 /  0 /  0
  M3              553276        256599           46.38%             0 /  0 /  0
  M4              625074        234009           37.44%             0 /  0 /  0
  M5              674688        220540           32.69%             0 /  0 /  0
  M6              497468        120137           24.15%             0 /  0 /  0
  M7              444832         58691           13.19%             0 /  0 /  0
  Total          3083733       1024441           33.22%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 702767 um
  [INFO RSZ-0032] Inserted 262 hold buffers.
  Took 925 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 10 -verbose
  slow  setup wns    -16.1 tns      -82.8  hold wns     11.7 tns        0.0
  fast  setup wns    287.8 tns        0.0  hold wns      5.0 tns        0.0

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - cts-3
   * - pin access at global routing
     - 325 s
     - 248 s
   * - overflow
     - none
     - none
   * - wirelength
     - 693,470 um
     - 702,767 um
   * - setup WNS at SS, before and after repair
     - -76.9 ps, -41.9 ps (TNS -633.1 ps)
     - -77.7 ps, -16.1 ps (TNS -82.8 ps)
   * - hold WNS at FF after repair
     - 5.0 ps
     - 5.0 ps
   * - cells after global routing (without taps and fill)
     - 57,569
     - 54,826 (54.8% utilization, 19.1% SLVT)

The worst paths now end at three clock-gate enables (_67640_/ENA -16.1 ps, _67649_/ENA -13.5 ps,
_67647_/ENA -12.4 ps), and the macro address pins meet their 1,121 ps with 0.3 ps to spare. Pin access
took a quarter less time.

Detailed routing of this database was started on 7 threads beside other work and stopped at 30% of its
first pass, to compare the router's work with route-2 at the same point:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (14 threads)
     - cts-3 (7 threads)
   * - pin access of the detailed router, CPU time
     - 60 min
     - 45 min
   * - first pass at 30%, elapsed
     - 10.1 min
     - 13.3 min
   * - first pass at 30%, violations
     - 4,799
     - 5,071

At 30% the router had spent about 93 CPU minutes here against about 142 in route-2 (threads times
elapsed time, both runs loaded). That is a third less work, not the several times less that a normal pass
would take, so the delay cells explain only part of the router's load. The rest has not been traced.

Not done in this run: a whole detailed route, filler insertion, extraction, the GDS and every check on a
routed database.
