cts-5: observation flops kept in the layout
===========================================

A trial of commit 2de26f1 (flow to placement, then the tree stage with 38638e4's tree script), and
route-12 (a `make signoff` of b24defd, which stopped in the tree stage). They tried to keep the 162
observation flops, which every earlier layout lost, and were not routed. The change was reverted.

Cause
-----

The observation flops drive nothing until the chains are stitched at placement, so the floorplan's dead
logic removal takes them with their parity trees::

  Removed 621 unused instances and 621 unused nets.      (route-10)
  Removed 1588 unused instances and 1588 unused nets.    (route-11, with a parity tree per macro)

Tries
-----

1. A floorplan hook set the flops dont_touch through the removal and released them before the scan
   swap. The floorplan's own check then stopped the flow::

     Warning: There are 162 unconstrained endpoints.
       u_cond[0].observe[0]$_DFF_P_/SI
     [ERROR FLW-0132] unconstrained endpoints

   In functional use their clock gate, enabled by test_mode, is off, so they are unclocked. A probe on
   the synthesized netlist of route-10 showed that a scan input fed from a clocked flop is constrained,
   and any scan input fed from an unclocked observation flop is not, so the stitched chains would have
   failed the same check.

2. The RTL moved them onto clk, holding 0 outside test mode (2de26f1). The placed trial kept all 162
   (scan swap: 11,219 flops of clk, chains of 703 to 704 flops) and passed the layout check and the
   early sign-off (constrained 33 of 33, sdc 40 of 40, exceptions 3 of 3). Route-12 then stopped in the
   tree stage's repair::

     [ERROR ODB-0372] Attempt to disconnect iterm _70060_/A of dont_touch net net9159

   The parity trees tap the nets from the BIST muxes to the macro pins, which the tree stage keeps from
   repair. Commit 38638e4 gives those loads a buffer of their own (144 nets), and the trial's tree stage
   then ran to its end.

3. With the flops kept, their at-speed capture paths, from the macro inputs through the parity trees,
   became the worst setup paths of the block::

         final |  ... |   -9.227 |   -50339.1 |      -33.6 |     14 | u_return\[0\].observe\[0\]$_DFF_P_/D

   Route-11 left the tree stage at +8.5 ps without them. The macro input paths are the tightest of the
   block by the plan's budget, and a parity tree of three levels after them does not fit in the cycle,
   so keeping the flops would trade setup margin away.

Result
------

Route-13, a `make signoff` of 38638e4 started beside the trial, was stopped in the tree stage once the
trial showed this. The change was reverted, and the observation flops stay out of the layout, which the
documents now say.
Keeping them needs a design change that takes their capture off the macro input paths' budget, for
example flops that capture the macro inputs' sources, or a capture scheme that is proved to give the
parity trees two cycles.
