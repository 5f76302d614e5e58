route-4: the first whole detailed route, the swap ECO and sign-off
==================================================================

The flow of commit be55f9a, with its scan_out buffers, run again from global placement on the synthesized
netlist and floorplan of cts-3 (runs/cts-3.rst), whose inputs are unchanged since. From the routed
database on, `make signoff SIGNOFF_CORES=14` took it through the ECO stage of this record, the finishing
stage, the whole `signoff run` with `--record`, and the project's own checks. The ECO stage that ran was
flow/eco.tcl as it is committed with this record, less two later changes: the second reading of the
extraction after the swaps, and the split that applies the swaps in a session of their own (route-5.rst).
Every figure below comes from this run unless another run is named.

Clock tree and global route
---------------------------

With the stitch's new port buffers the tree's hold repair took 2,576 buffers (3,111 in cts-3). Setup at SS
read -22.8 ps after the tree and -8.5 ps after global routing (cts-3: -16.1 ps), with no overflow and
699,761 um of global routes. Hold at FF was +4.6 ps after 516 more hold buffers at global routing.

::

  slow  setup wns     -8.5 tns     -104.9  hold wns     14.2 tns        0.0
  fast  setup wns    299.6 tns        0.0  hold wns      4.6 tns        0.0

Detailed routing
----------------

The whole detailed route ran on 14 threads without a pass limit and ended with no violation after its
seventh pass, in 4 h 13 min (52 CPU hours, up to 32.6 GB). The first three passes reroute every window
of the die and took almost all of the time, and the tail went quickly once the violations were few.
Antenna checking found no violation, so no diode was placed.

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 0
     - 48 min 51 s
     - 22,018
   * - 1
     - 1 h 29 min
     - 3,352
   * - 2
     - 1 h 01 min
     - 2,690
   * - 3
     - 37 min 28 s
     - 47
   * - 4
     - 7 min 28 s
     - 7
   * - 5
     - 33 s
     - 7
   * - 6
     - 8 min 21 s
     - 0

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 52:14:36, elapsed time = 04:13:14, memory = 26819.20 (MB), peak = 32565.58 (MB)
  Total wire length = 587312 um.
  Total number of vias = 646433.

ECO stage
---------

The ECO stage of be55f9a repaired timing with new cells and then routed the changed nets again. Before
this run it was tried on a 12 x 12 um window of the block (481 cells), routed in four passes, in which six
inverters were upsized and one buffer added, so that 13 nets had to be routed again. The router still
went over the whole window in each of its first passes, about 10 minutes a pass on one thread, as long as
the window's own first route. On the whole block that is about an hour a pass on 14 threads, so a repair
with new cells would cost nearly as much as the detailed route itself.

The stage now repairs by threshold-voltage swaps, which keep each cell's footprint and pins, so that no
wire changes and no net is routed again. A setup miss takes the faster flavour (LVT to SLVT) of cells on
its path where their hold slack stays over 40 ps, and a hold miss the slower one (SLVT to LVT, LVT to
RVT) where their setup slack stays over 40 ps, in rounds of two cells a path. Repair with new cells and
routes is kept behind ECO_REROUTE=1. On the routed database of this run:

::

  ECO: slow  setup wns    -31.3 ps  hold wns     -3.2 ps
  ECO: fast  setup wns    308.4 ps  hold wns     -4.1 ps
  ECO: 10 slew and 0 capacitance violations
  ECO: slow setup round 1, 42 endpoints within the margin, 45 cells swapped
  ECO: fast hold round 1, 174 endpoints within the margin, 281 cells swapped
  ECO: 49 cells faster for setup, 298 slower for hold, 10513 of 54435 cells in SLVT (19.3%)
  ECO: slow  setup wns      5.1 ps  hold wns     -3.2 ps
  ECO: fast  setup wns    308.4 ps  hold wns      2.0 ps

The stage took about four minutes on 14 threads. The run's own stage printed -8,319.5 ps of setup after the
swaps at both corners, which the finishing stage, reading the written database in a new session, did not
show. The stage now reads the extraction again after the swaps, and the same swaps then give the last two
lines above (the same database, on a copy of the run on two threads). The RVT views of the half adder,
XOR and XNOR have arcs that the slow and fast libraries do not share, so these cells are never made RVT.

The hold miss at SS that remains is the flow's own: the flow's constraints leave scan_en free, and
scan_in[0] drives the scan input of u_select.uncond_data[280] with no cell between them to swap.

Finishing stage
---------------

The flow's final report reads the extracted parasitics at each corner:

::

  slow  setup wns      5.1 tns        0.0  hold wns     -3.2 tns       -3.2
  fast  setup wns    308.4 tns        0.0  hold wns      2.0 tns        0.0

The project's clock report on the final database at SS: clk 11,054 sinks from 306.4 to 467.7 ps (mean
370.7 ps), all 1,004 port registers within 39.1 ps of the mean (bar 58.8 ps), macro clock pins 7.4 ps
before to 16.9 ps after the register mean; axi_clk 36 sinks at 377.9 ps mean.

Sign-off
--------

`signoff run signoff/beryl_btb.toml -j 14 --out build/signoff/full --record`, started by `make signoff`
on the final database, its GDS and the synthesized netlist. Its main figures are in runs/signoff.csv,
which the command writes.

Setup and hold are met in every mode at SS, TT and FF: the slack check failed only on its pending row,
under which nothing failed any more. The misses that stand:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 14 of 19 items fail: 21,349 M2 minimum areas, 3,273 M3 and 1,637 M4 corner spacings and others;
       the check notes that no wire has a patch
   * - drc
     - 5 of 7 items fail on 66 of 330 windows: 16,515 V1 enclosures by M2, 971 M3 and 226 M2 corner
       spacings, 5 V1 corner spacings, and 8 pieces of M2 of the database missing from the GDS
   * - lvs
     - the same 8 pieces of M2 missing from the GDS; opens, shorts, ports and wells pass
   * - electrical
     - 10 pins over the 0.32 ns slew limit at SS in every mode (0.342 ns at place10610/A), and scan_in[0]
       and scan_in[3] reach logic with no port buffer
   * - gatesim
     - the bench's review run fails on the final netlist at its review-R3 check (cycle 3141), as in
       route-3; the other 23 items pass, MBIST on every macro included

The routing, drc and lvs misses come from the ECO stage. The router's patch wires, which fill out short
pieces of metal to their minimum area and over vias, are dropped from a session's database by its
extraction, and the stage had written its database from the session in which it extracted the block.
The stage now writes only its swaps, and a second session applies them to the routed database
(route-5.rst).

Passed: lock, design, bench (17 of 17), coverage, mutants, equivalence of the final netlist with the
synthesized one, structure, crossings, placement, macros, supply grid, power, IR drop, corners, parasitics
and size; the rest is listed in runs/signoff.csv.

Own checks
----------

On the final database: `make own-checks` passes (scan shift through the 16 chains of 693 to 694 flops
with the 14 macros unchanged and their enables low, four-state reset check, utilization 54.7%, SLVT
19.3%, 54,554 placed cells), and `make own-ir` reads 2.09% on VSS and 1.85% on VDD at 1.25 times the
workload (45.7 mW with the macros at the specification's figures) with the extracted parasitics.
