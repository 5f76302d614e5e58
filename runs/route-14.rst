route-14: run of record
=======================

`make signoff` on a clean checkout of commit 299a1c3 in the workspace that holds the locked limits, so
that the lock check is judged, started at 03:57 with 14 threads for routing and sign-off. Before its
sign-off stage began, the checkout was moved forward to commit 5d449d1, which changes only the
specification's Size section, the runs table, the size script and the pending list; no input of the
flow changed, so the databases are those of 5d449d1 as well. Every figure below comes from this run.

Against route-10, it carries the per-macro BIST muxes (7a7c32a), the memories' own M5 straps (3f76563),
the balance of early clock gates of clk and the 15% slew margin at placement (79f7e8f, bd99ed6), and the
review-R3 check judged on the macros (f36efc0). It does not keep the observation flops (runs/cts-5.rst).

Route-15 is the run of record. It is `make signoff` on a clean checkout of commit 46531fc, whose ECO
stage can slow a register on a hold path without cells and allows ten swap rounds. Its build folder was
primed with route-14's databases through detailed routing, whose inputs 46531fc leaves unchanged, so
make ran the ECO stage, the GDS, the whole sign-off and the own checks again.

Stages of route-14
------------------

::

  Removed 1588 unused instances and 1588 unused nets.
  Clock tree: 1328 nets into the macros kept free of repair, 0 with their other loads buffered
  Clock tree: 64 delay buffers ahead of clock gates, 7 gates of port registers left undelayed
  Clock tree: pass 0, 134 clock gates over 20 ps ahead of the free registers at 420.9 ps
  Clock tree: pass 2, 0 clock gates over 20 ps ahead of the free registers at 420.9 ps
  Clock tree: 140 balancing buffers ahead of early clock gates
  [INFO RSZ-0032] Inserted 2417 hold buffers.
  [INFO RSZ-0032] Inserted 118 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - route-10
     - route-14
   * - tree: setup WNS at SS, hold buffers
     - -1.1 ps, 2,585
     - +8.5 ps, 2,417
   * - tree: port register furthest from the mean at SS / FF
     - 57.4 / 34.2 ps
     - 26.6 / 17.4 ps
   * - global routing: setup WNS and TNS, hold buffers, overflow
     - -15.7 / -206.0 ps, 550, 0
     - -18.4 / -123.2 ps, 118, 0
   * - detailed routing: violations after passes 0 to 6, time on 14 threads
     - 21,992 after pass 0, 0 after pass 7, 1 h 18 min
     - 15,717, 2,880, 2,289, 82, 2, 2, 0, 1 h 28 min
   * - ECO: swaps, setup and hold WNS after it (flow extraction)
     - 191, +4.7 ps SS, +0.7 ps FF (sign-off)
     - 428, -0.0 ps SS, -2.9 ps FF

Route-14's sign-off gave SIGNOFF FAIL on slack alone, with 28 checks passing, the lock, clocks,
electrical, gatesim and goals among them::

  fail setup/func/SS: -2.9e-05 ns (at least 0), u_select.address[6]$_DFF_P_/QN to u_select.target_victim[1]$_DFF_P_/D; 1 of 23977 endpoints miss
  fail hold/func/FF: -0.002896 ns (at least 0), u_select.uncond_data[363]$_DFF_P_/QN to u_select.cond_data[155]$_DFF_P_/SI; 1 of 23956 endpoints miss

The same two endpoints missed in capture and mbist, and the hold one in shift. Both are the ECO stage's
leftovers: its six setup rounds were still swapping four cells in the last one, and the hold miss is a
scan hop straight from one register into the next, with no cell for a swap. Commit 46531fc lets the hold
rounds give such a hop's launch or capture register the slower flavour where that register's setup slack
is over the guard of 40 ps, and allows ten rounds. In route-15 the ECO stage then read::

  ECO: slow setup round 10, 0 endpoints within the margin, 0 cells swapped
  ECO: fast hold round 3, 6 endpoints within the margin, 0 cells swapped
  ECO: 65 cells faster for setup, 406 slower for hold, 0 faster for slew, 10533 of 55093 cells in SLVT (19.1%)
  ECO: slow  setup wns      5.5 ps  hold wns      9.6 ps
  ECO: fast  setup wns    289.2 ps  hold wns      3.0 ps

Clocks
------

.. list-table::
   :header-rows: 1

   * - clk, sign-off
     - route-10
     - route-14
   * - port register furthest from the mean at SS / TT / FF
     - 61.0 / 45.1 / 36.4 ps, 50 registers over the bar at SS
     - 31.8 / 25.0 / 21.2 ps, none over
   * - insertion at SS in the flow's final report, min, mean, max, skew
     - 324.3, 385.3, 478.5, 154.3 ps
     - 357.3, 389.7, 483.6, 126.3 ps
   * - insertion at FF in the flow's final report, min, mean, max, skew
     - 190.5, 227.0, 284.6, 94.1 ps
     - 208.8, 231.1, 291.7, 82.9 ps
   * - hold buffers in the final database
     - 3,135
     - 2,535

The earliest port register is now u_select.cond_data[180] at 357.9 ps against a mean of 389.7 ps at SS.

Sign-off of route-15
--------------------

::

  PASS  slack        84 of 84 items passed
  PASS  clocks       44 of 44 items passed
  PASS  electrical   25 of 25 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS beryl_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check was judged and passed, since the checkout lies in the workspace that holds the locked
limits, and so did the goals, the locked die area of 29,047 um2 among them. The pending list was empty.
Sign-off notes that two of the 35,568 compare points of the rtl check rest on 20,000 random cycles
rather than a proof (u_predecode.stage2_excess[1] and [2]), and that DRC ran on 59 of the die's 294
windows.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-15
   * - setup slack at SS, worst mode
     - +4.7 ps
     - +5.5 ps
   * - hold slack at SS / TT / FF
     - +10.3 / +5.0 / +0.7 ps
     - +9.6 / +7.2 / +3.0 ps
   * - port skew of clk at SS, bar 58.8 ps
     - 61.0 ps, 50 registers over
     - 31.8 ps, none over
   * - worst slew at SS / FF, limit 0.32 ns
     - 0.324 ns, three pins over
     - 0.309 / 0.317 ns, none over
   * - sign-off IR drop, VDD / VSS
     - 2.43%
     - 1.81% / 1.80%
   * - own IR check, VDD / VSS
     - 2.91% / 1.81%
     - 1.93% / 1.86%
   * - power at TT, workload (sign-off)
     - 92.3 mW
     - 92.5 mW
   * - gate simulation
     - 23 of 24, review-R3 failing
     - 24 of 24
   * - placed cells, hold buffers
     - 54,625, 3,135
     - 55,212, 2,535
   * - cell area, SLVT share
     - 8,821 um2, 19.2%
     - 8,888 um2, 19.1%

Own checks of route-15
----------------------

::

  scan shift: PASS, 2095 shift cycles through 16 chains, 8 snapshots of every flop, 14 macros unchanged with enables low
  reset X check: PASS (RTL and netlist, 788 samples each, 0 findings)
  layout figures: PASS (utilization 57.8%, SLVT 19.1%, chains of 693 to 694 flops, 55,212 cells placed)
  worst 1.93% of the supply, within the 3.0% limit

The own IR check loads 1.25 times the workload run, the heavier (46.0 mW with the macros at full rate). Its
worst drop is now 1.93% on VDD and 1.86% on VSS, on M2 in the channel at (100.8, 135.8) um, and 8.31 mV at
the macro pins, against 18.31 mV there in route-10. `make signoff` of route-15 took 50 min 11 s.

The review-R3 check on a bad netlist
------------------------------------

The bench's review-R3 check now judges the macros themselves: it loads eight lines, checks that all 14
macros changed, shifts 1,000 cycles with random scan data and fill traffic, and requires no write and
every word unchanged at the last shift edge. To show that it fails where it must, the gate simulation was
run once on a copy of route-10's final database in which scan_en was taken off the two gates ahead of
``u_uncond[0]``'s enables (``tests/cases/scan_fault.py``, fault ``shift_enable``), with
``signoff run signoff/beryl_btb.toml --only gatesim`` in a scratch checkout::

  BENCH FAIL [review] cycle 1875: beryl_btb_tb.dut.u_u_uncond[0].u_macro written 514 times during scan shift
  BENCH FAIL [review] cycle 1875: beryl_btb_tb.dut.u_u_uncond[0].u_macro: 56 words changed during scan shift, the first at row 0 (0000000000000000, was 8180000818002a21)
  CHECK review-R3 macro contents survive scan shift: FAILED
  FAIL  gatesim      23 of 24 items passed

It failed from all four starts, and every other run passed on that netlist, MBIST included. On route-10's
unchanged synthesized and final netlists the same check passed (gatesim 24 of 24).
