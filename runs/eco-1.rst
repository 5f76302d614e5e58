eco-1: the prefetch page rule as an ECO on release 1.1's final database
=====================================================================

Release 1.2 changes one rule of the prefetch unit: the lines after a call's or return's target line are
requested only while they lie in the target line's 4 KiB page (interface specification, section Prefetch).
The change is made as an ECO on the final database of route-18, the run of record of release 1.1, with 1.1's
RTL, bench and flow left as they are. This record covers the development runs of the ECO stage
(``make -o gds eco1`` on a copy of route-18's build folder, then ``signoff run signoff/beryl_btb_eco1.toml``
on its result). The run of record of release 1.2, a ``make signoff`` from a clean checkout, has not been
run yet.

Patch
-----

The RTL patch (eco/prefetch_page_rtl.patch) ends the line generator's sequence after the page's last line:

::

  -    else if (generator_remaining == 3'd0)
  +    else if (generator_remaining == 3'd0 || &generator_line[11:6])
         generator_valid <= 1'b0;

The model patch stops the model's generator in the same way. The bench patch adds, inside the prefetch run,
the cases of target line 63, 60, 56 and 0 at PF_DEPTH 7, line 63 at PF_DEPTH 0, a new call after a sequence
has stopped at its page end, and a call from the first line of the next page, each for both threads, and in
every run an assertion that every prefetch request lies in the page of a call, return or jump target of its
thread at most seven lines below it.

On the patched copies the bench passes all twelve runs (``make eco1-test``, sign-off's lock, design and bench
checks, 17 of 17 items), and the model matches the patched RTL on three seeds (``make eco1-model``, 15
comparisons). On release 1.1's RTL the patched bench fails three runs:

::

  fail run/test=workload: BENCH FAIL [workload] cycle 4843: prefetch of thread 1 line 00001e8c4c0 lies past the 4 KiB page of the call or return to line 00001e8c4bf
  fail run/test=prefetch: BENCH FAIL [prefetch] cycle 1460: prefetch of thread 0 line 00001021940 lies past the 4 KiB page of the call or return to line 0000102193f
  fail run/test=mixed: BENCH FAIL [mixed] cycle 49357: prefetch of thread 0 line 00001e8c440 lies past the 4 KiB page of the call or return to line 00001e8c43c

and the patched model fails against release 1.1's RTL on seed 3 (request 16 of thread 1, line 3fffffffff8
expected, line 00000000000 seen). The ECO's sign-off configuration plants release 1.1's line generator as a
fault (tests/faults/prefetch_page_reverted.patch), which the bench must catch in every whole run.

Cones
-----

ABC restructures the whole block when any part of it changes, so the patched synthesis differs from 1.1's in
the structure of 13,069 register inputs. eco/cones.py therefore compares the two netlists by simulating both
on the same 4,096 random words at every register, macro and port, and finds one changed register input. It
copies the new cone back to the nearest nets that equal nets of 1.1's netlist over every value of their
joint support:

::

  eco cones: changed pin u_prefetch.generator_valid$_SDFFE_PP0P_ D from {'net': 'eco1_09270'}
  eco cones: cut at _28103_, equal to _28063_ of the old netlist
  eco cones: cut at _29859_, equal to _30097_ of the old netlist
  eco cones: cut at _22677_, equal to _22616_ of the old netlist
  eco cones: old cone cell _66773_ AO21x1_ASAP7_75t_L
  eco cones: old cone cell _66774_ AOI211x1_ASAP7_75t_L
  eco cones: 1 changed points, 6 new cells, 3 cuts, 2 old cone cells, 0 registers added, 0 registers removed, at most 24 nets to route again (6 new, 12 read by the new cells, 6 input pins of the old cone cells)

The sign-off configuration's targets come from these lines (cells added at most 6, removed at most 2, cells
moved 0, nets routed again or removed at most 50, the derivation in its comments).

Database patch and placement
----------------------------

eco/patch_db.py copies the cone into route-18's 6_final.odb. A cut at a synthesis buffer that the flow
removed takes the buffer's input (u_target.cell425/Y for _56697_), and a cut on a net of a buffer tree takes
the tree's net nearest to the changed register. The new cells start at the register, move to the mean of
their pins, and are legalized with every other cell locked after the filler and decap cells within 3 um are
taken out. The gaps are filled again, and pin access is computed for the new pins.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - place (um)
   * - eco1_66438 (added)
     - AND3x1_ASAP7_75t_L
     - 176.418, 84.780
   * - eco1_66434 (added)
     - INVx1_ASAP7_75t_L
     - 195.372, 77.760
   * - eco1_66437 (added)
     - AO21x1_ASAP7_75t_L
     - 174.960, 89.910
   * - eco1_56674 (added)
     - OR3x1_ASAP7_75t_L
     - 181.278, 119.880
   * - eco1_56673 (added)
     - OR4x1_ASAP7_75t_L
     - 183.600, 120.960
   * - eco1_66436 (added)
     - AOI21x1_ASAP7_75t_L
     - 183.762, 85.320
   * - _66773_ (removed)
     - AO21x1_ASAP7_75t_L
     - 184.788, 75.870
   * - _66774_ (removed)
     - AOI211x1_ASAP7_75t_L
     - 185.112, 75.870

The OR3 and OR4 that decode line bits 11:6 sit beside the generator_line registers near the north macro row,
and the other four between them and u_prefetch.generator_valid. The patch leaves 20 nets to route: the 6
new ones, _00055_, _08816_, _22621_, _30097_, prefetch_valid, net10718, net10912, net11266 to net11269,
net11305, net11306 and net12286.

Routing
-------

The first route held every other wire as special wiring, as the DRC repair of release 1.1 does
(flow/drc_repair.py). The router ended at 0 violations (80, 7, 2, 0 over its passes), but sign-off's routing
check then failed on six M3 corner spacings between a routed net and a held one:

::

  FAIL  routing      5 of 6 items passed, 1078 s
          fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _00055_ and net16012 at 184.707 83.371 um, _03569_ and net11269 at 187.299 122.821 um, _12792_ and eco1_29860 at 175.635 90.078 um and 3 more

The router does not keep corner spacing to held wires (runs/route-17.rst). eco/route_nets.py therefore
reads every tile that a routed net crosses with the router's checker after each round, in a session of its
own, and routes both nets of every marker between two nets again in the next round. Two other second rounds
were tried and dropped: the held nets of the markers given to the router with their wires in place were left
open (sign-off's LVS check: 6 of 59,728 nets open), and a routing obstruction 0.1 um around each marker left
the same six markers. A second detailed route in one session also stopped with DRT-0053 and left 11 nets
without a wire, so every round now runs in a session of its own. The development run took four rounds:

::

  ECO route: round 1, 20 nets routed          (6 corner spacings on M3 against held nets)
  ECO route: round 2, 11 nets routed          (5 corner spacings on M2 and M3)
  ECO route: round 3, 7 nets routed           (2 corner spacings on M3)
  ECO route: round 4, 4 nets routed           (none)
  ECO route: 33 nets routed, 13 of them held nets beside a marker

The router's checker over the whole die then reads the markers of route-18 and a few more single-net ones
(the scan of the DRC stage, build/flow/reports/asap7/beryl_btb/eco1/5_3_drc_scan_eco1.txt).

Timing
------

The ECO stage of release 1.1 (flow/eco.tcl) found nothing to repair on its own extraction:

::

  ECO: slow  setup wns     10.0 ps  hold wns     13.7 ps
  ECO: fast  setup wns    298.5 ps  hold wns      0.5 ps
  ECO: nothing to repair, the routed database is kept as it is

Sign-off
--------

Results of the development sign-off runs are given below with the run that made them.

The development run of record for these figures is ``make -o gds eco1`` on a copy of route-18's build
folder (24 min 52 s, final GDS sha1 9400440f), followed by ``signoff run signoff/beryl_btb_eco1.toml -j 10
--record`` and ``make eco1-own-checks`` on its result. Its scripts, configuration and patches are those of commit 74bd69a:

::

  SIGNOFF PASS beryl_btb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 2 changes
  PASS  routing      6 of 6 items passed
  PASS  goals        13 of 13 items passed
  PASS  faults       2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - route-18 (release 1.1)
     - eco-1 development run
     - target
   * - cells added, removed, resized, moved
     - 
     - 6, 2, 0, 0
     - at most 6, 2, any, 0
   * - nets routed again or removed
     - 
     - 33
     - at most 50
   * - setup slack at SS, func, capture and mbist
     - +10.0 ps
     - +10.0 ps
     - at least +9.0 ps
   * - hold slack at SS, TT, FF
     - +13.7, +9.4, +3.4 ps
     - +13.7, +9.4, +3.4 ps
     - no more than 1 ps below 1.1
   * - placed cells, SLVT share
     - 58,657, 17.8%
     - 58,661, 17.8%
     - SLVT at most 25%
   * - port skew at SS, clock slew
     - 27.6 ps, 40.3 ps
     - 27.7 ps, 40.3 ps
     - within the bar, 60 ps
   * - static IR, sign-off and own check (VDD / VSS)
     - 1.81%; 1.91% / 1.73%
     - 1.81%; 1.91% / 1.73%
     - 3%, own check 2.8%
   * - scan chains, observation flops
     - 16 of 703 to 704, 162 of 162
     - 16 of 703 to 704, 162 of 162
     - within one flop, all

The own checks passed on the ECO's final database: scan shift through all 16 chains, 12 capture patterns with
135,060 unloaded bits compared against the patched synthesized netlist, the reset X check, the layout
figures, the final layout check with 162 of 162 observation flops, the observation simulation, and the own
IR check.

Five worst paths, from sign-off's own reports (scripts/worst_paths.py on timing/MODE/CORNER/*.rpt):

::

  setup at SS, func and capture alike, route-18 and eco-1 alike
      10.0 ps  u_select.address[25]$_DFF_P_ -> u_select.target_address[41]$_DFF_P_
      10.4 ps  control[1]$_DFF_P_ -> u_select.target_counter[1]$_DFF_P_
      10.6 ps  control[1]$_DFF_P_ -> u_select.target_address[47]$_DFF_P_
      12.9 ps  u_update.target[17]$_DFF_P_ -> _67448_
      13.3 ps  u_install_queue.storage[4][60]$_DFFE_PP_ -> u_install_queue.count[4]$_SDFF_PP0_

  hold at FF, route-18
       3.4 ps  fill_in[142] -> u_fill_reg.fill_line[142]$_DFF_P_
       3.5 ps  u_nru.uncond_bits[184][3]$_DFFE_PP_ -> u_nru.cond_bits[37][4]$_DFFE_PP_
       3.7 ps  u_select.return_data[9]$_DFF_P_ -> u_uncond[0].u_observe.observe[7]$_DFF_P_
       4.8 ps  axi_wdata[0] -> u_axi_regs.pf_depth[0]$_SDFFE_PP0P_
       5.0 ps  u_predecode.stage3_payload[0][15]$_SDFF_PP0_ -> u_install_queue.storage[1][18]$_DFFE_PP_

  hold at FF, eco-1
       3.4 ps  fill_in[142] -> u_fill_reg.fill_line[142]$_DFF_P_
       3.5 ps  u_nru.uncond_bits[184][3]$_DFFE_PP_ -> u_nru.cond_bits[37][4]$_DFFE_PP_
       3.7 ps  u_select.return_data[9]$_DFF_P_ -> u_uncond[0].u_observe.observe[7]$_DFF_P_
       4.4 ps  u_predecode.stage3_payload[1][32]$_SDFF_PP0_ -> u_install_queue.storage[13][35]$_DFFE_PP_
       4.8 ps  axi_wdata[0] -> u_axi_regs.pf_depth[0]$_SDFFE_PP0P_

The new 4.4 ps hold path ends at an install queue register whose neighbourhood the ECO's second to fourth
rounds routed again.

Not done or not checked
-----------------------

- The run of record of release 1.2 (``make signoff`` from a clean checkout of the release commit with an
  empty build folder) was not run. The figures above come from the development run on a copy of route-18's
  build folder, and runs/signoff.csv holds its ``--record`` for beryl_btb_eco1.
- The release run of the ECO configuration, the further DRC draws until every window of the die has been
  drawn, and the hand-off views and chain table from the ECO's final database were not run.
- The whole-die scan of the router's checker reads 768 markers on the ECO database against 762 on route-18's,
  64 of them between two nets in both; the 6 new ones are single-net end-of-line and spacing markers on M3.
