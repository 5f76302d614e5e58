place-3: placement at RAS_DEPTH 12
==================================

The flow of commit a45ceae from RTL to detailed placement (``make place``), the first with RAS_DEPTH = 12,
which place-2 chose to come nearest the planned size. Every check of the flow and all twelve rules of
the layout check passed::

  pass  utilization: 51.8% (cells 7965, taps 138, macros 6917 um2), allowed 50 to 65%
  pass  scan flops: {'clk': 11053, 'axi_clk': 36} scan flops; no plain flop on clk or axi_clk
  pass  scan chains: 16 chains of 693 to 694 flops

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (RAS_DEPTH 16)
     - place-3 (RAS_DEPTH 12)
   * - synthesized cells
     - 48,462
     - 47,344
   * - placed standard cells (no taps)
     - 49,325
     - 48,107
   * - cell area (um2), utilization
     - 8,188, 52.6%
     - 7,965, 51.8%
   * - SLVT share after placement
     - 21.9%
     - 21.5%
   * - WNS, TNS at SS
     - -8.0 ps, -13.6 ps
     - -0.2 ps, -0.2 ps
   * - estimated routing overflow
     - 27.5 (756 tiles)
     - 27.1 (676 tiles)
   * - flow run time to placement, 8 threads
     - about 22 minutes
     - about 18 minutes

Four entries fewer per stack removed 1,218 placed cells, about 300 a step rather than the 150 of the
plan. The routed count is predicted at about 51,700 (48,107 plus about 600 clock buffers, 2,500 hold
buffers and 500 cells of repair after the tree); it is an estimate until a routed run counts it.

The worst path is again in P2, from u_select.address[24] to u_select.target_address[34] (a conditional
target adder), at -0.2 ps, followed by the resolution path into the return-stack entries at +0.3 ps.
Both are within the 5% of the period that this stage allows, so no RTL change was made for timing.

Not checked in this run: clock trees, hold, routing, the other corners and modes.
