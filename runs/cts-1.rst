cts-1: first clock tree (failed)
================================

A first clock tree on the placed database of place-2 (RAS_DEPTH 16), with clock-tree hooks that were
still being written and are not in the repository: the tree built of BUFx12 alone, timing repaired after
the SDC was read again with the built tree, and the slow and fast corners loaded. It is kept as a record
of what the stock approach gives on this block.

::

  wns max -170.38
  tns max -11833.78
  clk period_min = 1346.38 fmax = 742.73
  Clock clk    409.74 source latency u_select.target_valid$_SDFF_PP0_/CLK ^
              -226.94 target latency _68813_/CLK ^
               217.79 setup skew

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (ideal clocks)
     - cts-1 (propagated clocks)
   * - WNS, TNS at SS
     - -8.0 ps, -13.6 ps
     - -170.4 ps, -11,834 ps
   * - clk skew (setup)
     - none
     - 218 ps, insertion 227 to 410 ps

The clock tree's spread of about 180 ps between the earliest and the latest clk sinks ate the margin of the
P2 and redirect paths. A P2 register (u_select.target_valid) has the latest clk arrival. Repair after the tree
spent its iterations on one clock-gate enable (_68788_/ENA) and ended at -170 ps.

Not landed, and the cause not yet fixed: the next attempt must balance the macro clock pins against the
P0 and P1 registers (macro pins off the macro tree and hung on the register tree), estimate the clock
wires on M5, and look at the skew of the gated branches. Hold was not read.
