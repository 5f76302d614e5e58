place-1: first synthesis and placement
======================================

The first synthesis of the full RTL and its placement, with the flow as it stood before commit 1e9b091,
on the RTL of commit 7f69a21. Its purpose was to size the outline, to count the cells and to read the
worst paths while a change to the RTL was still cheap.

Synthesis gave 48,380 standard cells (7,130 um2) and the 14 macros, with 11,822 flops and 479 clock
gates. The scan swap then turned 11,533 clk flops and 36 axi_clk flops into scan flops and left the 91
tck flops alone. The outline was fixed from these figures: 7,593 um2 of cells after the Vt plan, 856 um2
more for the scan flops and 6,917 um2 of macros fill 53.0% of a core of 208.494 x 139.05 um (die
212.814 x 143.37 um, 1.5:1). The IR estimate on the floorplan read 2.26% on VDD and 2.82% on VSS
against the 3% limit, worst at the return macro in the north-west corner.

The flow stopped at the floorplan on eight unconstrained endpoints::

  u_select.target_passed_counters[1]$_DFF_P_/D
  u_select.target_passed_counters[3]$_DFF_P_/D
  ...

A conditional passed over predicts not taken, so bit 1 of its counter is always 0 and these flops had a
constant input. The experiment went on with that check turned into a warning, to read the placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS after placement and repair
     - -7.6 ps, -10.9 ps
   * - global placement overflow
     - 0.194 (density), 17.5 routing (577 tiles, 0.62%)
   * - utilization
     - 52.7%
   * - worst path
     - u_select.address[21] to u_select.target_address[41] (P2 target adder), -7.6 ps

The ten worst paths all lie in the P2 select stage (tag compare, priority select and the conditional
target adders) or on the resolution path into the return stacks, at -7.6 to +6.7 ps. No RTL change was
needed for timing: the figure is within 5% of the period (the bar is -59 ps).

Fix that followed: the passed counters' bit 1 is no longer registered (commit 1e9b091), and then no
longer stored in the prediction queues either (commit 692666d), where the same constant had travelled.
