route-18: run of record of release 1.1
======================================

``make signoff SIGNOFF_CORES=14`` on a clean checkout of commit 05144e6 with an empty build folder, in the
workspace that holds the locked limits, started at 03:17 with 8 threads up to the clock trees and 14 for
routing and sign-off, with nothing else running on the machine during detailed routing. The checkout was
not moved while it ran. Every figure below comes from this run.

Against route-16 it adds the DRC stage ahead of the ECO stage, which routes the net of route-16's one
missed spacing marker (_06816_, flow/drc_repair_nets.txt) again with every other signal net held
(runs/route-17.rst), and it has an empty pending list.

Stages
------

The stages up to routing repeated route-16: the placed database is the same to the bit (``3_5_place_dp``
sha1 0dfb1ca32e3ecf0e03e6 in both), and detailed routing took 1 h 23 min and went through the same passes::

  Number of violations = 22486, 3249, 2465, 73, 8, 5, 5, 0

The DRC stage took 9 min, two scans of about 4 min and the reroute. The scan before the repair read route-16's markers, and the scan after it read
one fewer, the marker between _06816_ and net9432, with no new one::

  drc_markers: 117 tiles, 763 markers, 65 between two nets, 64 candidate net groups
  DRC repair: 59546 held nets given back their wires
  drc_markers: 117 tiles, 762 markers, 64 between two nets, 63 candidate net groups

The router's count was 0 after the reroute. The ECO stage then made 38 cells faster for setup and 435
slower for hold, as on the copy of route-16 in runs/route-17.rst::

  ECO: slow  setup wns    -12.5 ps  hold wns      7.2 ps
  ECO: fast  setup wns    298.1 ps  hold wns     -2.6 ps
  ECO: 38 cells faster for setup, 435 slower for hold, 0 faster for slew, 10465 of 58482 cells in SLVT (17.9%)
  ECO: slow  setup wns     10.0 ps  hold wns     13.7 ps
  ECO: fast  setup wns    298.1 ps  hold wns      0.5 ps

Sign-off
--------

``signoff run signoff/beryl_btb.toml --record`` inside ``make signoff`` gave SIGNOFF PASS::

  PASS  lvs          7 of 7 items passed, 204 s
  PASS  drc          3 of 3 items passed, 521 s
  PASS  routing      6 of 6 items passed, 616 s
  PASS  sdc          40 of 40 items passed, 1856 s
  SIGNOFF PASS beryl_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Routing reads ``0 violations`` on 59,722 signal nets, and the DRC deck's draw, which holds route-16's marker
at (31.53, 80.40) um, found none. The --record run changed two lines of runs/signoff.csv against route-16,
setup slack 0.01001 to 0.010009 ns and wire length 590,576 to 590,575 um. Every other figure of sign-off
matches route-16 to within 0.01 ps or 0.01 mW:

.. list-table::
   :header-rows: 1

   * - figure
     - route-15 (1.0)
     - route-16
     - route-18 (1.1)
   * - setup slack at SS, func, capture and mbist / shift
     - +5.5 / +18.9 ps
     - +10.0 / +29.9 ps
     - +10.0 / +29.9 ps
   * - hold slack at SS / TT / FF
     - +9.6 / +7.2 / +3.0 ps
     - +13.7 / +9.4 / +3.4 ps
     - +13.7 / +9.4 / +3.4 ps
   * - port register furthest from the mean, SS / FF
     - 31.8 / 21.2 ps
     - 27.5 / 16.6 ps
     - 27.5 / 16.6 ps
   * - worst slew, SS / FF
     - 0.309 / 0.317 ns
     - 0.305 / 0.255 ns
     - 0.305 / 0.255 ns
   * - static IR, sign-off, VDD / VSS
     - 1.81 / 1.80%
     - 1.81 / 1.80%
     - 1.81 / 1.80%
   * - power, workload at TT
     - 92.5 mW
     - 93.0 mW
     - 93.0 mW
   * - placed cells, SLVT share, utilization
     - 55,212, 19.1%, 57.8%
     - 58,657, 17.8%, 59.3%
     - 58,657, 17.8%, 59.3%
   * - routing rule violations, DRC markers in the record run's windows
     - 0, 0
     - 1, 1
     - 0, 0

Own checks
----------

Every own check of ``make signoff`` passed on the final database::

  scan shift: PASS, 2125 shift cycles through 16 chains, 8 snapshots of every flop, 14 macros unchanged with enables low
  scan capture: PASS, 12 patterns from seed 1 (9 with the BIST controller inactive, 3 active), 135060 unloaded bits compared, 0 masked
  reset X check: PASS
  SLVT share                  17.8%  at most 25%                              pass   10465 of 58657 standard cells
  scan chain lengths     703 to 704  differ by at most 1                      pass   16 chains, 11255 flops, 1 lockup latches
  pass  observation flops: 162 of 162 in the database
  pass  observation cells: none of 162 flops and 1134 parity tree cells removed
  observe: PASS, 162 flops on 14 macros of 6_final.odb, each seen at 0 and 1, 3059 cycles, ... 93 s

The floorplan's removal of dead logic took the same cells as in route-16 (``make removed-cells``): the
162 inverters after the observation flops' QN, which load nothing, and two tie cells that the tie repair
replaces. The own IR check read 12.06 mV (1.91%) on VDD and 10.92 mV (1.73%) on VSS at 1.25 times the
workload. ``make signoff`` took 3 h 15 min 38 s (33.9 GB at most) and exited with 0.

Release run and DRC draws
-------------------------

``signoff run signoff/beryl_btb.toml --release -j 8 --out build/signoff/release`` on the same checkout and
build folder passed in 54 min 36 s::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS beryl_btb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

DRC checks a fifth of the die's windows in each run, so it was run nine times more with its own seeds
(``signoff run signoff/beryl_btb.toml --only drc --seed N -j 2 --out build/signoff/drc-N``, N from 2 to
10, three at a time beside the release run, 18 to 20 min each). Every draw passed. The windows were
counted from the windows' centres by scripts/drc_windows.py; the release run drew the record run's 59
windows again.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - covered so far
     - markers
   * - record run (and release run)
     - 59
     - 59
     - 0
   * - seeds 2, 3, 4
     - 59, 59, 57
     - 98, 128, 144
     - 0
   * - seeds 5, 6, 7
     - 59, 59, 58
     - 157, 171, 180
     - 0
   * - seeds 8, 9, 10
     - 59 each
     - 189, 193, 196
     - 0

Ten draws covered 196 of the 294 windows, and 98 were never checked. The draws of seeds 5, 8, 9 and 10,
which found route-16's marker, passed.

The hand-off views were built from this run's final database and checked (``make handoff
handoff-check-test``, 9 min 0 s)::

  handoff: every view checked
  FAIL  beryl_btb.lef            ports as the RTL                 missing 1 (tdo)
  handoff: 3 checks failed

The last two lines are the check on its broken copy, which must fail. The chain table of the integration
notes was generated again from the new chain definition.

``make own-checks-selftest`` then ran the own checks on bad copies of route-18's final database (22 min 48 s,
exit 0). Each failed as it must, among them the copy in which the functional input of the BIST mux in front of
addr_in[0] of u_uncond[3] is tied low::

  scan_shift_sim.py: FAIL unloaded bit of observation flop u_uncond[3].u_observe.observe[2]$_DFF_P_ differs from the reference in 2 of 12 patterns
  scan_shift_sim.py: FAIL 1 of 16 chains do not shift as listed
  scan_shift_sim.py: FAIL macro enables not low at a clock edge during scan shift in 1 of 14 macros

Not run
-------

The 98 windows that no draw took were not checked by the DRC deck. The router's checker still reads 762
markers in the routed die, 64 of them between two nets, which sign-off's routing check does not report;
whether the deck would report any of them in an unchecked window is not known. No ATPG was run and no
fault coverage was graded.
