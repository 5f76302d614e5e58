route-2: the frozen RTL to GDS
==============================

The first full pass of the frozen RTL (runs/rtl-freeze.rst) from synthesis to GDS, with the scan chains
started and ended on ungated flops, placement at a density of 0.52 and the M2 and M3 derating of
flow/global_route_pre.tcl (commit 520b3ec, `make gds`, 8 threads up to global placement and the tree, 14
for routing and finishing). The trial outline of 212.814 x 143.37 um stays (see rtl-freeze).

Placement density
-----------------

route-1 had spent 1 h 47 min in the first pass of detailed routing. Its placement, at a density of 0.62,
had packed the logic into the band between the macro rows and left the corners empty. The frozen RTL was
placed both ways from the same synthesis, and the cell area in each 8 x 8 um bin of the free core was
counted against the bin's free area (a short odb script, not kept):

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62
     - density 0.52
   * - bins over 60% (of 346)
     - 95
     - 6
   * - fullest bin, 99th percentile
     - 71%, 69%
     - 63%, 61%
   * - signal pins per um2, 90th percentile
     - 15.9
     - 13.7
   * - setup WNS at SS after placement
     - +1.9 ps
     - -3.8 ps (TNS -5.8 ps)

Both were taken through the tree and global routing side by side, and only the 0.52 placement was
routed in detail:

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62
     - density 0.52
   * - setup WNS at SS after the tree
     - -0.3 ps
     - -19.2 ps (TNS -158 ps)
   * - hold WNS at FF after the tree
     - -21.6 ps
     - +4.4 ps
   * - worst port register from the clk mean at SS
     - 26.7 ps
     - 69.8 ps (112 registers beyond 58.8 ps)
   * - global-route wirelength
     - 673,211 um
     - 693,470 um
   * - setup WNS at SS at global route, before and after repair
     - -103.0 ps, -20.3 ps (TNS -182 ps)
     - -76.9 ps, -41.9 ps (TNS -633 ps)
   * - repair at global route
     - 3,381 s
     - 609 s

Clock trees
-----------

::

  Clock tree: 14 macros hung on the register tree of clk
  Clock tree: 10 delay buffers on axi_clk, -10.1 ps from the mean arrival of clk at slow
  Clock tree: 979 nets into the macros kept free of repair
  Clock tree: 69 delay buffers ahead of clock gates
  [INFO RSZ-0032] Inserted 5963 hold buffers.
  Took 2773 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 30 -setup_margin 20 -verbose

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - port registers, worst offset (ps)
     - bar (ps)
     - macro pins against the mean (ps)
   * - clk
     - slow
     - 11,054
     - 351.2
     - 388.8
     - 484.3
     - 69.8
     - 58.8
     - -11.4 to 31.4
   * - clk
     - fast
     - 11,054
     - 205.0
     - 229.1
     - 287.5
     - 41.0
     - 58.8
     - -10.3 to 19.8
   * - axi_clk
     - slow
     - 36
     - 385.9
     - 388.1
     - 390.8
     - 2.7
     - 117.6
     - none

The 112 port registers beyond the bar are the prediction port's output registers (u_pred_port). Their
clock gate had a short enable, so the tree stage put the full four BUFx4 ahead of its clock pin (104 ps at
SS), and the gate's own subtree of two BUFx12 levels came on top:

::

  clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)                   301.1
  clock_gate_delay_66 .. clock_gate_delay_69 (BUFx4_ASAP7_75t_L)  407.2
  _67677_/GCLK (ICGx1_ASAP7_75t_R)                            435.7
  clkbuf_3_7_0__31549_/Y (BUFx12_ASAP7_75t_L)                 519.8
  u_pred_port.pred_target[45]$_DFFE_PN_/CLK                   523.7

At 0.62 the same gate (_67677_) got no delay buffer, as its database shows. The delay ahead of a clock
gate must stop where its registers include port registers and would leave the bar; the tree stage does
not check this yet.

Global routing
--------------

::

  Took 325 seconds: pin_access
  M2              288386        131056           45.44%             0 /  0 /  0
  M3              553276        255281           46.14%             0 /  0 /  0
  M4              625074        222124           35.54%             0 /  0 /  0
  M5              674688        224144           33.22%             0 /  0 /  0
  M6              497468        105324           21.17%             0 /  0 /  0
  M7              444832         66837           15.03%             0 /  0 /  0
  Total          3083724       1004766           32.58%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 231 hold buffers.
  Took 609 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 10 -verbose

No overflow. The derating moved global routes off M2 (197,275 of demand in route-1, 131,056 here) and up to
M5 to M7. The flow's report after repair (functional case analysis, global-route parasitics):

::

  slow  setup wns    -41.9 tns     -633.1  hold wns     12.6 tns        0.0
  fast  setup wns    260.3 tns        0.0  hold wns      5.0 tns        0.0

The worst paths end at the address pins of the 256x64 macros (u_uncond[3].u_macro/addr_in[5], -41.9 ps
against its set_max_delay of 1,121 ps). The nets between the BIST muxes and the macro pins are kept free of
repair from the tree stage on, so that repair cannot take them up; the register paths end within 10 ps.

Detailed routing
----------------

::

  [INFO DRT-0199]   Number of violations = 21551.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    322      0    255      0     36      0     86      0
  EOL                  0    931      0    118      0    114      0     26      0      1      0      0
  Metal Spacing       80    412      0   1072      0    591      0    205      0     60      0     80
  Recheck             23   3247      0   2116      0    783      0    223      0     39      0      9
  Short                0    977     34    256     19    438     39    206     11     68      9    105
  eolKeepOut           0   7311      0    475      0    663      0    105      0      6      0      0
  [INFO DRT-0267] cpu time = 13:03:31, elapsed time = 01:10:13, memory = 25030.64 (MB), peak = 28249.09 (MB)

The first pass ended with 21,551 violations, against 31,452 in route-1, and 12,878 of them still on M2.
It took 70 minutes on 14 threads, but 13 CPU hours, about as much work as route-1's 13 h 49 min on 8
threads, so neither the lower density nor the derating made the router's work smaller. The second pass
ran at the same rate (30% after 30 minutes, 15,798 violations at that point) and could not end, with
the passes after it, the GDS and the sign-off run, inside the time left, so the run was stopped there.
There is again no routed database, no GDS and no whole sign-off run.

Cause and fix
-------------

The database holds 5,963 HB4xp67 delay cells from the hold repair of the tree stage, 9.6% of its
instances. The platform bars every fractional-drive cell (`*xp*`), a restriction that was put in for
their difficult pin access, and the tree stage had freed the HB cells for hold repair alone. Most of
the violations are end-of-line keep-outs on M2, the layer on which the cells' pins are reached. That the
delay cells cause much of the router's work is inferred from the violation types and the platform's
reason for barring them. No routing run without them has been made yet.

The delay cells were needed because the chains stepped between clock branches at random: in placement
order, 7,786 neighbouring pairs of chain flops sit behind different clock gates or on different sides of
a gate, 906 of them from the free tree into a gated branch, a whole subtree later. The next run
therefore:

- stitches each chain through a share of the free flops, then through whole clock-gate groups, then
  back onto free flops (flow/scan_stitch.tcl), which leaves 486 steps between branches and 17 from the
  free tree into a gate;
- repairs hold with buffers alone, the platform's dont-use list applying to the HB cells too
  (flow/cts_post.tcl);
- leaves undelayed the 7 clock gates that clock port registers, so that the prediction port's
  registers stay within the skew bar.

Not done in this run: detailed routing beyond 30% of its second pass, filler insertion, extraction, the
GDS, the whole sign-off run, the own checks, own IR check and hand-off views on a routed database.
