place-2: placement of the trial netlist
=======================================

The flow of commit 692666d from RTL to detailed placement (``make place``), with no check turned off.
Every check of the flow passed, and the layout check's twelve rules passed.

::

  pass  utilization: 52.6% (cells 8188, taps 138, macros 6917 um2), allowed 50 to 65%
  pass  macro orientation and rows: 14 macros in R0 or MY, two flush rows of three mirrored pairs and a return macro
  pass  scan chains: 16 chains of 716 to 717 flops

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - standard cells (no taps)
     - 48,462
     - 49,325
   * - SLVT share
     - 23.8% (after the Vt plan)
     - 21.9%
   * - flops on clk and axi_clk, all scan flops
     - 11,457
     - 11,457
   * - WNS, TNS at SS
     - not timed
     - -8.0 ps, -13.6 ps
   * - routing overflow estimated by the placer
     - not run
     - 27.5 (756 tiles, 0.81%)

The worst path runs from u_select.address[6] to u_select.target_victim[1] (-8.0 ps), then the P2
target adders at -2.3 to +5 ps. The redirect loop into the index pins of the unconditional ways was not
among the worst: the deepest path into those pins starts at the install queue's read pointer (the probe
address of the queue head) and has +51 ps of slack, read with estimated parasitics and ideal clocks.

Size and RAS_DEPTH
------------------

The placed run holds 49,325 standard cells and 14 macros at RAS_DEPTH = 16. The routed count will add
the clock trees (about 600 buffers for 11,500 flops), hold buffers (about 2,500, mainly on the 1,240 macro
inputs and the scan paths) and repair after the tree (about 500), which predicts about 53,000 placed
cells at routing. One step of RAS_DEPTH is about 150 cells, so the range covers about 1,800. RAS_DEPTH =
12 comes nearest to 50,000 and predicts about 52,400. The remaining gap of about 2,400 cells is
recorded against the planned size of about 50,000 instances and is not closed by any change to the
design. These predictions are estimates until the routed run measures them.

Not checked in this run: clock trees, hold, routing, the other corners and modes.
