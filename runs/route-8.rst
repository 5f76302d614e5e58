route-8: make signoff from a clean checkout, to the end
=======================================================

`make signoff SIGNOFF_CORES=14` on a fresh clone of commit 61d7853, with an empty build folder, from
19:58 to 22:43 UTC on 2026-12-21: 2 h 45 min on 15 cores, 22 CPU hours, with other runs beside it
from 21:30 on. It rebuilt the block from the
RTL to the GDS, ran the whole `signoff run` with `--record`, and then the project's own checks and its own
IR check. The flow files are those of route-7 (424d096), on a faster machine. Every figure below comes
from this run.

The verdict is SIGNOFF FAIL, on hold at the input port registers, whose cause is found and repaired in
the flow of commit a1989c3 (below). The target failed, as it must when a check fails.

Repeatability
-------------

Up to the end of global routing every figure equals route-7's: the same synthesized netlist and
floorplan, 16 chains of 693 to 694 flops, 1,560 hold buffers at the tree and 88 at global routing, and
the same slack. The router's first pass left the same 21,563 violations. On 14 threads the flow is
repeatable run to run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 4 min
     - 47,524 cells; floorplan IR estimate 2.82% on VSS
   * - placement
     - 9 min
     - setup WNS -0.8 ps
   * - clock trees
     - 20 min
     - setup WNS -17.0 ps, 1,560 hold buffers
   * - global route
     - 7 min
     - setup WNS -37.1 ps, TNS -942.3 ps; hold +5.0 ps at FF; overflow 0
   * - detailed route
     - 1 h 22 min
     - no violation after the seventh pass (16 CPU hours, up to 32.2 GB)
   * - ECO and GDS
     - 6 min
     - 469 swaps; setup +7.5 ps at SS, hold +0.3 ps at FF in the flow's own view
   * - sign-off
     - 23 min
     - SIGNOFF FAIL: slack fails, gatesim and electrical open
   * - own checks and own IR
     - 8 min
     - all pass

The router's passes:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 0
     - 15 min 57 s
     - 21,563
   * - 1
     - 24 min 46 s
     - 3,300
   * - 2
     - 18 min 13 s
     - 2,713
   * - 3
     - 12 min 50 s
     - 77
   * - 4 to 6
     - 7 min 40 s
     - 0

The ECO stage:

::

  ECO: slow  setup wns    -29.0 ps  hold wns     -2.9 ps
  ECO: fast  setup wns    261.7 ps  hold wns     -4.8 ps
  ECO: 82 cells faster for setup, 387 slower for hold, 0 faster for slew, 10553 of 52986 cells in SLVT (19.9%)
  ECO: slow  setup wns      7.5 ps  hold wns     11.6 ps
  ECO: fast  setup wns    261.7 ps  hold wns      0.3 ps
  ECO: 1 slew and 0 capacitance violations

Sign-off
--------

`signoff run signoff/beryl_btb.toml -j 14 --out build/signoff/full --record`:

::

  SIGNOFF FAIL beryl_btb (not signed off): 25 passed; failed: slack; open: gatesim, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

Routing, DRC (66 of 330 windows, no judged violation) and LVS pass, and so do placement, equivalence,
crossings, the supply grid, IR drop (2.48%), power (91.9 mW at TT on the workload, 76.6 mW of it in the
macros), clocks (port registers within 39.0 ps of the mean, clock slew 40.9 ps), constraints, coverage
(99.1% of lines, 98.8% of branches), mutants and the bench. Setup is met in every mode at every corner,
+7.5 ps at SS. The lock was not compared, because the clone stood outside the workspace that holds the
locked copy, and the record row only says that 20 figures were written.

The misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - hold fails in every mode at SS, TT and FF: 376 endpoints at SS, 564 at FF, worst -37.4 ps at SS
       from fetch_req_addr[28] to u_issue.request_address[28]
   * - electrical
     - one slew miss, u_install_queue.storage[15][35] SI at 0.330 ns against 0.32 at SS; the port buffers
       of every scan_in now pass
   * - gatesim
     - the bench's review-R3 check fails at cycle 3141 on the final netlist, as on every scanned netlist;
       the other 23 items pass, MBIST on every macro included

Own checks on the final database: the scan shift simulation passes all 16 chains and leaves the 14
macros unchanged, the four-state reset check passes, and the layout figures read 54.4% utilization,
19.9% SLVT (10,553 of 53,105 cells) and chains of 693 to 694 flops. `make own-ir` reads 2.09% on VSS and
1.86% on VDD at 1.25 times the workload (45.6 mW with the macros at the specification's figures).

Cause of the hold misses
------------------------

Port delays count from the register nearest the mean clock arrival, which the project's constraints pick
once the tree is built. The flow read those constraints in its tree stage before it gave short clock-gate
enables their delay buffers, and the register it picked, u_install_queue.storage[10][11], sits behind a
gate that then took four of them:

::

  clock arrival at SS, extracted   u_install_queue.storage[10][11]   486.2 ps
                                   mean of clk                       369.0 ps
                                   u_issue.request_address[28]       386.0 ps

Every later stage kept that reference, so the flow placed input data 117 ps later than sign-off does, saw
the port hold paths met and repaired none of them, and read the input setup paths as that much worse
(rst_n to the unconditional macros, -37.1 ps at global route). Sign-off picks its own register at the
mean, u_nru.uncond_bits[101][6], and finds the misses. Commit a1989c3 reads the constraints after the
clock-gate delays, so that the flow and sign-off count from the same arrival.

The slew miss is on a scan hop of 121 um, from the QN pin of u_install_queue.storage[3][57] to the next
flop of its chain, where the stitch passes from one clock-gate group to another. The ECO stage found no
faster flavour of that flop that kept its hold margin, and the stitch does not yet buffer long hops.
