route-19: run of record of release 1.2
======================================

``make signoff SIGNOFF_CORES=14`` on a clean checkout of commit cee19b6 with an empty build folder, in the
workspace that holds the locked limits, started at 23:21 with 8 threads up to the clock trees and 14 for
routing and sign-off. cee19b6 takes the 4 KiB page rule of prefetch into the RTL and mends the FLUSH bit and
the order in which MBIST done and the fail bits reach tck, so the layout is new from synthesis on. During the
first tree stage the checkout was moved to e5f79b1, which adds the bench's tests and the specification's
text and changes no input of the flow. The tree stage was then stopped (below), the checkout moved to
e605047, which adds one step to the tree stage, and ``make signoff`` started again in the same build folder
at 00:05. Synthesis, floorplan and placement were kept, since none of their inputs had changed, and the
run went on from the tree stage. Every figure below comes from this run.

The DRC repair's list of nets is empty in this layout: the net that it named came from route-16's layout.

RTL repairs
-----------

cee19b6 takes the page rule of prefetch from the patches of eco/ into the RTL, and mends two defects of the
delivered design. FLUSH was read as a flush toggle against an acknowledge that the walk returned when it
started, so it read 0 after a walk that an MBIST start abandoned, after a second FLUSH write during a run,
and during a core reset that followed a write; it is now a pending bit on the AXI side that clears once no
walk is due. MBIST done rose at the edge that set the last fail bit and crossed to tck through the same
synchronizer as the fail bits, with no order between them; done now rises one clk cycle later and passes
one more tck register. The bench's new cases (3ff5a1f) fail on the RTL before cee19b6::

  FLUSH written during the core reset, read in the reset: register 08 reads 00000000, expected 00000001
  MBIST status 0002 shows done with fail bits sampled 0.301 ns after edge 2,561, less than a tck period
  FLUSH walk abandoned by MBIST: FLUSH reads 00000000 before the walk that serves it has ended
  second FLUSH during MBIST: FLUSH reads 00000000 before the walk that serves it has ended

(5 errors in the core_reset run, 8 in the mbist run; the other 10 runs pass), and pass on cee19b6.

First tree stage
----------------

Synthesis gave 49,772 standard cells, 11,348 flops, 457 clock gates and 19.5% SLVT. After the tree, the
repair of the tree stage stopped improving at one endpoint::

  [INFO RSZ-0094] Found 1077 endpoints with setup violations.
     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      1557* |       0 |     155 |       42 |      7 |    68 |    +0.1% | -138.915 |   -56156.8 |   -15283.9 |   1077 | _67132_/ENA

_67132_ is the clock gate of entry 2 of the install queue. Its enable carries the resolution's install
decision and the queue's slot count: at placement, with ideal clocks, that path was 9.3 ps short. After the
tree the enable launches from u_update.target[7] at 429.4 ps, and the gate's clock pin sits at 328.6 ps
even with the four delay buffers that the tree stage gives a short enable. The tree stage was repeated on
a copy of the placed database up to the point before its repair (4 threads, a probe copy of
flow/cts_post.tcl that wrote the database there, not kept)::

  -162.4   slack (VIOLATED)      _67132_/ENA, 1,139 ps of logic from the launch clock pin to ENA
  _67126_/ENA -166.7, _67122_/ENA -166.1, _67123_/ENA -163.5, ... _67133_/ENA -151.5

All 16 install-queue gates were 150 to 167 ps short, while the worst other paths, the macro inputs and
observation flops at -146 ps, are the ones that the repair has always taken. The second trial of cts-6,
with route-16's RTL and flow, ended its tree stage at +0.3 ps, so the enables of this synthesis are longer
than route-16's; by how much was not measured, since route-16's databases are gone. The gates cannot take
more delay buffers, because the 1,488 registers behind them are already 80 to 100 ps late.

Fix (e605047): after the tree and its delay buffers, every LVT cell on the worst path to each clock gate
enable that is still short takes SLVT, in up to four rounds, before the repair. On the probe database it
moved 155 cells and left the worst gate enable at +34.2 ps, and the block's worst path at -131.2 ps on the
macro inputs and observation flops.

Stages
------

The tree stage of the restarted run moved 208 cells (at the slow and fast corners together)::

  Clock tree: 208 cells on short clock gate enables moved to SLVT
      final |       0 |     100 |       24 |      3 |    35 |    +0.0% |    7.583 |   -50215.2 |        0.0 |     20 | u_select.target_victim\[0\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 2025 hold buffers.
  slow  setup wns      7.6 tns        0.0  hold wns      6.0 tns        0.0

Global routing read the gate enables slower again::

  slow  setup wns    -17.2 tns      -85.1  hold wns      7.4 tns        0.0
  _67122_/ENA (ICGx1_ASAP7_75t_R)      1399.52 1416.72  -17.20 (VIOLATED)
  u_prefetch.generator_line[47]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1534.79 1548.17  -13.38 (VIOLATED)

Detailed routing took 1 h 21 min on 14 threads (32.2 GB) and went through eight passes::

  Number of violations = 22223, 3462, 2811, 151, 5, 1, 1, 0

The DRC stage's scan read 759 markers of the router's checker, 58 between two nets, and the list of nets
to route again was empty. The ECO stage then made 28 cells faster for setup and 327 slower for hold::

  ECO: slow  setup wns    -14.5 ps  hold wns     -0.7 ps
  ECO: fast  setup wns    275.8 ps  hold wns     -7.5 ps
  ECO: 28 cells faster for setup, 327 slower for hold, 0 faster for slew, 10740 of 58453 cells in SLVT (18.4%)
  ECO: slow  setup wns      5.0 ps  hold wns      9.5 ps
  ECO: fast  setup wns    275.8 ps  hold wns     -4.4 ps
  ECO: left for sign-off to judge: fast hold

First sign-off
--------------

The sign-off inside ``make signoff`` failed slack at FF in every mode, and was stopped after 22 of its
checks had passed (LVS, DRC, routing, equivalence, gate simulation, mutants and IR among them)::

  FAIL  slack        80 of 84 items passed, 236 s
        fail hold/func/FF: -0.006804 ns (at least 0), fill_in[8] to u_fill_reg.fill_line[8]$_DFF_P_/D; 11 of 24282 endpoints miss, by 0.01687 ns in all

The eleven endpoints were the same in every mode: fill_in[8], [125], [279], [281], [268], [249], [288],
[224], [232] and [283] into their registers of u_fill_reg (-6.8 to -0.1 ps), and scan_in[13] into the scan
input of u_update.target[11] (-1.7 ps). Each path is a port, its input buffer and the register, and the
ECO stage had made every one of those input buffers RVT already (input1258, BUFx2_ASAP7_75t_R, for
fill_in[8]). In a timing session on the final database at FF, an RVT or SLVT flop in place of the LVT one
moved fill_line[8] from -4.4 to -2.2 or -2.4 ps only, while one BUFx2 RVT ahead of its D pin, with
placement parasitics, moved it to +24.9 ps.

Fix (610c32b): the DRC stage puts a BUFx2 RVT ahead of each register pin in flow/hold_buffer_pins.txt,
which lists these eleven from sign-off, places them with every other cell held (eco/patch_db.py) and routes
the 22 changed nets with every other wire held (eco/route_nets.py). On a copy of the DRC database this took
7 minutes, and the router's checker found one M3 corner spacing against a held clock net, which the second
round routed away. ``make signoff`` was started again in the same checkout, moved to 610c32b, at 02:12, and
went on from the DRC stage.

With the eleven buffers the ECO stage read::

  ECO: slow  setup wns      5.0 ps  hold wns      9.5 ps
  ECO: fast  setup wns    275.8 ps  hold wns      0.8 ps

A timing session on that final database with the FF corner alone read the worst input port paths at
+2.38 ps (fill_in[265]) to +4.00 ps, 25 of them under 4 ps. The same session had read fill_line[8] at
-4.44 ps where sign-off read -6.80 ps, and fill_line[125] at +0.27 where sign-off read -2.09: sign-off
reads these port paths 2.36 to 2.37 ps worse, so fill_line[265] would have passed by about 0.01 ps. The
run was stopped as its sign-off started, and the 25 pins were added to the list (6982705). ``make
signoff`` was started again, moved to 6982705, at 02:39, and went on from the DRC stage.

That DRC stage placed the 36 buffers, but eco/route_nets.py left markers in every round, each round's
reroute of held neighbours making new ones around the fill register's rows (x = 122 to 138 um)::

  ECO route: round 1, 72 nets routed
  ECO route: round 2, 8 nets routed
  ECO route: round 3, 3 nets routed
  ECO route: FAIL 12 markers between two nets left after 4 rounds

so the stage failed. The 25 registers take the SLVT flavour of their flop instead (f4a7b4c,
flow/hold_flops.txt), which keeps every route. In the timing session at FF that swap took the worst input
port path from +2.38 to +3.99 ps (u_fill_reg.fill_line[164]), and the block's worst hold stayed at
+0.58 ps. ``make signoff`` was started again, moved to f4a7b4c, at 03:02, and went on from the DRC stage
with the eleven buffers and the 25 flops.

Final stages and sign-off
-------------------------

The DRC stage placed and routed the eleven buffers as on the copy (22 nets, one corner spacing against a
held clock net routed away in round 2), moved the 25 registers to SLVT flops, and read the die again:
759 markers of the router's checker, 58 between two nets, the same count as before the buffers. The ECO
stage then read::

  ECO: 26 cells faster for setup, 318 slower for hold, 0 faster for slew, 10762 of 58464 cells in SLVT (18.4%)
  ECO: slow  setup wns      5.0 ps  hold wns      9.5 ps
  ECO: fast  setup wns    275.8 ps  hold wns      0.8 ps

``signoff run signoff/beryl_btb.toml --record`` inside ``make signoff`` gave SIGNOFF PASS::

  PASS  slack        84 of 84 items passed, 454 s
  PASS  sdc          40 of 40 items passed, 1684 s
  PASS  faults       3 of 3 items passed, 58 s
  SIGNOFF PASS beryl_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-18 (1.1)
     - route-19 (1.2)
   * - setup slack at SS, func, capture and mbist / shift
     - +10.0 / +29.9 ps
     - +5.0 / +44.6 ps
   * - hold slack at SS / TT / FF
     - +13.7 / +9.4 / +3.4 ps
     - +9.5 / +5.4 / +0.04 ps (FF: +0.06 ps in func, shift and capture, fill_in[165] into its register)
   * - port register furthest from the mean, SS / FF
     - 27.5 / 16.6 ps
     - 46.8 / 20.8 ps
   * - clock slew
     - 40.3 ps
     - 48.2 ps
   * - static IR, sign-off, VDD
     - 1.81%
     - 1.81%
   * - power, workload at TT
     - 93.0 mW
     - 93.0 mW
   * - placed cells, utilization after routing
     - 58,657, 59.3%
     - 58,639, 59.3%
   * - synthesized cells, cell area
     - 49,902, 9,292 um2
     - 49,772, 9,306 um2
   * - coverage, mutants
     - 99.1% / 98.8%, 30 of 30 and 20 of 20
     - 99.1% / 98.8%, 30 of 30 and 20 of 20
   * - routing rule violations, DRC markers in the record run's windows
     - 0, 0
     - 0, 0

Setup is half of route-18's margin and hold at FF stands 0.04 ps above zero. Both come from the new
synthesis: the install-queue gate enables that the tree stage now takes to SLVT still bound setup (-17.2 ps
at global routing, _67122_/ENA; +5.0 ps at sign-off, _67124_/ENA, with the select unit's target registers
0.1 ps behind), and the hold misses on the fill register's inputs are bounded by
the input buffers, which are at their slowest flavour. The faults check now plants three faults: the stuck
macro bit, the coupling fault that only March C-'s last read finds, and the line generator that ignores the
page end; the bench fails on each.

Own checks
----------

Every own check of ``make signoff`` passed on the final database::

  scan shift: PASS, 2125 shift cycles through 16 chains, 8 snapshots of every flop, 14 macros unchanged with enables low
  scan capture: PASS, 12 patterns from seed 1 (9 with the BIST controller inactive, 3 active), 135060 unloaded bits compared, 0 masked
  reset X check: PASS
  SLVT share                  18.4%  at most 25%                              pass   10762 of 58639 standard cells
  scan chain lengths     703 to 704  differ by at most 1                      pass   16 chains, 11255 flops, 1 lockup latches
  pass  observation flops: 162 of 162 in the database
  pass  observation cells: none of 162 flops and 1134 parity tree cells removed
  observe: PASS, 162 flops on 14 macros of 6_final.odb, each seen at 0 and 1, 3059 cycles, ... 75 s

The own IR check read 12.04 mV (1.91%) on VDD and 10.94 mV (1.74%) on VSS at 1.25 times the workload. The
last restart of ``make signoff`` took 62 min 45 s, from the DRC stage to the end, and exited with 0.

Hand-off views and DRC draws
----------------------------

The hand-off views were built from this run's final database and checked (``make handoff
handoff-check-test``)::

  handoff: every view checked
  handoff: 3 checks failed

The second line is the check on its broken copy, which must fail. The chain table of the integration notes
was generated again from the new chain definition: 16 chains of 703 or 704 flops, one lockup latch in
chain 15 after flop 665.

DRC checks a fifth of the die's windows in each run, so it was run again with its own seeds (``signoff run
signoff/beryl_btb.toml --only drc --seed N -j 2 --out build/signoff/drc-N``, beside the release run), on
the final GDS (sha1 7e354bf4c399014347818d94284bb1fc426aefa3). Windows were counted by
scripts/drc_windows.py, which also places the router's checker's markers between two nets (5_3_drc_scan_hold.txt)
in the drawn windows.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - covered so far
     - markers
   * - record run
     - 59
     - 59
     - 0
   * - seeds 2, 3
     - 59, 58
     - 96, 126
     - 0
   * - seeds 4, 5
     - 59 each
     - 143, 158
     - 0
   * - seeds 6, 7
     - 59 each
     - 170, 181
     - 0
   * - seeds 8, 9
     - 59 each
     - 189, 195
     - 0

Nine draws covered 195 of the 294 windows, and 99 were never checked. Seventeen of the 58 markers of the
router's checker between two nets lie in drawn windows, and the deck reported none of them.

Release run
-----------

``signoff run signoff/beryl_btb.toml --release -j 8 --out build/signoff/release`` on the same checkout and
build folder, after ``make signoff`` ended and beside the DRC draws, passed in 49 min 43 s::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS beryl_btb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run
-------

99 of the die's 294 windows were not drawn by the DRC deck, and 41 of the router's checker's markers
between two nets lie in them. No ATPG was run and no fault coverage was graded. Hold at FF passes by 0.04 ps, with no margin
for a change of extraction or library.
