route-10: make signoff on the frozen outline, with port delays from the mean register
======================================================================================

`make signoff SIGNOFF_CORES=14` on a fresh clone of commit a1989c3, with an empty build folder, from 22:22
UTC on 2026-12-21 to 01:12 UTC: 2 h 50 min, with route-8's sign-off and a CI run beside it for part of
the time. Against route-8 it changes two things: the block has the outline fixed at RTL freeze (core
203.364 x 135.54 um, commit b70092e), and the tree stage reads the port constraints after the clock gates
take their delay buffers (a1989c3). Every figure below comes from this run.

The verdict is SIGNOFF FAIL, on the port skew bar of the clocks check. Hold, which failed in route-8, is
met in every mode at every corner.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - route-8
     - route-10
   * - floorplan IR estimate, worst rail
     - 2.82% (trial outline, 80 mW of cells on top of the macros)
     - 3.00% on VDD (frozen outline, 46.4 mW of cells)
   * - placement, setup WNS
     - -0.8 ps
     - -0.7 ps
   * - clock trees, setup WNS and hold buffers
     - -17.0 ps, 1,560
     - -1.1 ps, 2,585
   * - global route, setup WNS and TNS
     - -37.1 ps, -942.3 ps
     - -15.7 ps, -206.0 ps
   * - global route, hold buffers and overflow
     - 88, 0
     - 550, 0
   * - detailed route
     - 1 h 22 min, 21,563 violations after the first pass
     - 1 h 18 min, 21,992 after the first pass, none after the eighth
   * - ECO, swaps
     - 469
     - 191
   * - flow's final report, setup at SS and hold at FF
     - +7.5 ps, +0.3 ps
     - +4.7 ps, +0.7 ps

The tree stage now picks u_nru.cond_bits[119][5] as the register at the mean arrival for every port delay,
and the hold repair of the tree and of global routing took up the port paths that route-8 had missed. The
input setup paths are no longer read 117 ps too late, which is most of the gain in setup at global route.

::

  ECO: slow  setup wns    -30.2 ps  hold wns      1.7 ps
  ECO: fast  setup wns    272.3 ps  hold wns     -0.2 ps
  ECO: 44 cells faster for setup, 145 slower for hold, 2 faster for slew, 10506 of 54506 cells in SLVT (19.3%)
  ECO: slow  setup wns      4.7 ps  hold wns      6.0 ps
  ECO: fast  setup wns    272.3 ps  hold wns      0.7 ps
  ECO: 3 slew and 0 capacitance violations

Sign-off
--------

`signoff run signoff/beryl_btb.toml -j 14 --out build/signoff/full --record`:

::

  SIGNOFF FAIL beryl_btb (not signed off): 25 passed; failed: clocks; open: gatesim, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack passes all 84 items: setup +4.7 ps at SS, hold +10.3 ps at SS, +5.0 ps at TT and +0.7 ps at FF.
Routing, DRC (66 of 330 windows, no judged violation), LVS, equivalence, crossings, the supply grid, IR
drop (2.43%), power (92.3 mW at TT on the workload, 76.6 mW of it in the macros), constraints, coverage
(99.1% of lines, 98.8% of branches), mutants and the bench pass. The lock was not compared, because the
clone stood outside the workspace that holds the locked copy.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks
     - port skew at SS 61.0 ps against the bar of 58.8 ps in func and capture (50 of 1,019 port registers
       over) and 61.3 ps in mbist (55 of 1,007); the earliest is u_pred_port.pred_target[2] at 324.3 ps
       against a mean of 385.3 ps
   * - electrical
     - three slew misses at SS, 0.324, 0.322 and 0.321 ns against 0.32, on the buffers of
       u_uncond[0].macro_addr[4], which an AO21x2 of the BIST mux, already SLVT, drives to both macro rows
   * - gatesim
     - the bench's review-R3 check fails at cycle 3141 on the final netlist, as on every scanned netlist;
       the other 23 items pass, MBIST on every macro included

Own checks on the final database: the scan shift simulation passes all 16 chains and leaves the 14 macros
unchanged, the four-state reset check passes, and the layout figures read 57.6% utilization of the frozen
core, 19.2% SLVT (10,506 of 54,625 cells) and chains of 693 to 694 flops. `make own-ir` reads 2.91% on VDD
and 1.81% on VSS at 1.25 times the workload (45.7 mW with the macros at the specification's figures),
worst at the macro supply pin of the north row that the floorplan estimate named.

What the run leaves open
------------------------

The clock mean at SS rose from 369.0 ps in route-8 to 385.3 ps, while the free registers of the prediction
port stayed near 324 ps, so the port skew bar, which route-8 met with 39.0 ps, is now missed by 2.2 ps.
Both runs put 64 delay buffers ahead of clock gates, so those alone do not explain the rise, and its
cause has not been traced. No repair of the tree was tried in this run. The slew misses are on the long BIST-mux nets that route-4 to route-6 also showed; they need a
stronger driver or a split net, which only a route brings. The own IR check keeps 0.09 points of margin on
VDD on the frozen outline, against 1.14 on the trial outline.
