route-6: slew repair in the ECO stage
=====================================

Route-4 and route-5 left 10 pins over the 0.32 ns slew limit at SS in every mode. All of them sit on two
nets, the BIST-muxed write data bit u_uncond[0].macro_wdata[11] and the read address bit
u_uncond[0].macro_addr[5], each driven from the middle of the die by an AO21x2 to four buffers at the
corners of the macro field. Each net carries about 49 fF of wire, and its driver is the largest AO21 of
the kit. The routed parasitics put the slew at the four loads 4 to 7% over the limit, above what global
routing had estimated when the design rules were last repaired.

::

  Pin                                      Limit      Slew     Slack
  place10610/A                          320.0000  342.1653  -22.1652 (VIOLATED)
  place10611/A                          320.0000  338.7973  -18.7973 (VIOLATED)
  place9631/A                           320.0000  338.0434  -18.0434 (VIOLATED)
  ...
  _53213_/Y                             320.0000  331.6730  -11.6730 (VIOLATED)
  _53145_/Y                             320.0000  329.6940   -9.6940 (VIOLATED)

The ECO stage now has a slew round after its setup and hold rounds. A pin over the limit takes the
faster flavour of its net's driver where the driver keeps 40 ps of hold slack, and the block is timed
again from the extraction after each round. The swap keeps the footprint, so no route changes.

Route-6 is route-5's routed database through the ECO stage of commit 424d096, applied by
flow/eco_apply.tcl and finished with the stock final report and GDS merge on a copy of the build.
The setup and hold swaps are route-5's, and the slew round adds two:

::

  ECO: slew round 1, 10 pins over the limit, 2 drivers swapped
  ECO: slew round 2, 0 pins over the limit, 0 drivers swapped
  ECO: 49 cells faster for setup, 298 slower for hold, 2 faster for slew, 10515 of 54435 cells in SLVT (19.3%)
  ECO: slow  setup wns      5.1 ps  hold wns     -3.2 ps
  ECO: fast  setup wns    308.4 ps  hold wns      2.0 ps
  ECO: 0 slew and 0 capacitance violations

Sign-off
--------

`signoff run signoff/beryl_btb.toml --only electrical,slack -j 3` on the final database. This run has no
record in runs/signoff.csv and no verdict of its own.

.. list-table::
   :header-rows: 1

   * - check
     - route-5
     - route-6
   * - slew, every mode at SS
     - 10 pins over, 0.342 ns at worst
     - 0 pins over, 0.301 ns at worst (_43136_/A1)
   * - slew, TT and FF
     - passes, 0.291 and 0.295 ns at worst
     - passes, the same
   * - capacitance
     - passes, 14.9 fF at worst at SS
     - passes, 14.9 fF at worst at SS
   * - port buffers
     - scan_in[0] and scan_in[3] reach logic with no buffer
     - the same
   * - slack
     - passes in every mode
     - passes all 84 items: setup +5.1 ps, hold +2.0 ps

The port buffers miss stays on this database, whose placement predates the change that buffers every
scan_in port in the stitch (same commit). That change was run only through placement, on a copy of the
flow-z build from global placement: 16 scan_in buffers, chains of 693 to 694 flops, and the layout check
passes. A routed database with it comes from the next whole route.

Not run on this database: the other checks of sign-off and the own checks. Its netlist differs from
route-5's by the flavour of two cells.
