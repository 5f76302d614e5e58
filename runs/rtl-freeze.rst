RTL freeze: area and outline
============================

The RTL is frozen at the commit that lands this record. From then on a change to rtl/ needs a reason from
a report, a review or a failing test, and the run records name it.

The first full pass (cts-2 and route-1) called for three RTL changes, each from the rtl check of sign-off
on the tree-stage netlist: the predecoder's stage1_immediate and stage2_immediate arrays are declared
packed, so that synthesis keeps their register names, and the install engine's pending_data and the
update unit's rewrite buffer no longer store their valid bit, which is always set and which synthesis
removed as a constant. Its timing paths did not call for RTL changes: the worst ones run from the
resolution port registers into gated registers and a clock-gate enable, and their misses come from the
clock arrivals at both ends. The bench's review-R3 miss on netlists is a limit of the bench, not of the
RTL (runs/cts-2.rst).

Area
----

Synthesis and floorplan of the frozen RTL, with the flow of this commit:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - standard cells after synthesis
     - 47,524 cells, 6,926.9 um2
     - synth_stat.txt (Liberty areas)
   * - flops after synthesis
     - 11,342, of which 11,089 become scan flops
     - synth_stat.txt, floorplan log (Scan swap)
   * - standard cells with scan flops
     - 7,640.9 um2
     - 2_1_floorplan.log: design area 14,558 um2 less the macros
   * - macros
     - 6,917.1 um2 (8 x fakeram_256x64, 4 x fakeregfile_128x64, 2 x fakeram7_64x28)
     - LEF outlines
   * - cells and macros
     - 14,558.0 um2
     -

The floorplan counts the standard cells with their scan flops, as the first estimate in the plan did,
because every flop of clk and axi_clk is replaced by a scan flop before any cell is placed. The design
area of the log is given in whole um2, so the cell figure is good to 0.5 um2.

Outline
-------

At 53% the cells and macros need a core of 14,558.0 / 0.53 = 27,468 um2, which is 202.98 x 135.32 um at
1.5:1. Rounded up to whole rows (0.27 um) and sites (0.054 um), the core is 203.364 x 135.54 um (3,766
sites by 502 rows, 27,564 um2), and the cells and macros fill 52.8% of it. With the 2.16 um margin for the
port pins the die is 207.684 x 139.86 um.

The first full pass ran on the trial outline of 208.494 x 139.05 um (28,991 um2), which the same cells
fill to 50.2%, and the flow still uses it. The frozen outline is 4.9% smaller in area. A floorplan of it
was made with this commit's flow, and its IR estimate failed the floorplan's 3% gate:

::

  cells 1.25 x 80.0 mW spread along the rails, macros 1.25 x their powers, supply 0.63 V, 12 bumps on a 50 um grid
  | VDD | 158.7 | 66.7 | 216 | 19.69 | 3.12 | M4 (94.5, 137.5) | 19.69 |
  | VSS | 158.7 | 66.7 | 216 | 15.76 | 2.50 | M4 (2.5, 5.3) | 15.76 |
  worst 3.12% of the supply, over the 3.0% limit

The estimate spreads the plan's 80 mW of cells over the rails. On the smaller die the bumps, centred on
it, stand farther from the middle of the north macro row, where the worst VDD pin lies. The own check from
gate-level activity read 7.1 mW of cells on the trial outline (without the clock tree) and 1.78% on VDD.
The outline is adopted once the floorplan estimate takes its cell power from that activity with the clock
tree's share, or once the bumps are aligned to the block as the integration notes ask; neither has been
done yet.
