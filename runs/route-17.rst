route-17: DRC repair ahead of the ECO stage
===========================================

route-16 left one M3 corner-to-corner spacing marker (M3.S.6) at (31.53, 80.40) um between the nets
_06816_ and net9432, although detailed routing ended with its own count at 0. This record gives the cause,
three repairs of every marker between two nets that were tried on a copy of route-16's routed database, a
whole ``make signoff`` (route-17) with the third, and a fourth trial, which the flow now uses.

Cause
-----

The two nets meet where the M3 pads of two V2 vias on diagonal tracks come 19.7 nm apart (20 nm needed):
_06816_'s via at (31.509, 80.415) um, whose pad starts at y = 80.401, and net9432's via at
(31.545, 80.379) um, whose pad ends at y = 80.393.

The router's own checker (``drt::check_drc``), run afresh on the routed database, finds the marker. Over the
whole die at once it needs more memory than the machine has (killed above 33 GB), and a 16 um tile takes
about 9 s and 3 GB, so flow/drc_scan.tcl reads the die in 117 tiles of 16 um that overlap by 0.5 um, in
sessions side by side. On route-16's routed database it read 763 markers:

::

  drc_markers: 117 tiles, 763 markers, 65 between two nets, 64 net groups for the repair
      259  Lef58EolKeepOut on M2           190  Lef58EolKeepOut on M3
       65  Metal Spacing on M2              37  Metal Spacing on M3
       14  Corner Spacing on M2             18  Corner Spacing on M3     10  Corner Spacing on M4
       (and 170 more of eleven other kinds, full list in build/flow/reports/.../5_3_drc_scan_0.txt)

The markers between two nets lie on lines 7 global-routing cells apart (x = 7.974, 31.914, 103.734,
175.554 um, that is 14 + 42 k cells of 0.57 um; y on multiples of 7 cells), which are the borders of the
router's work regions. That its count misses a marker on the border of two regions in its last passes is
the likely cause; the router's source is not on this machine, so that was not confirmed. Most markers are
on a single net (end-of-line keep-outs), and the sign-off deck reported none of those in the 196 windows
of route-16's ten draws. Of the 65 between two nets, sign-off reported one, the marker above; neither its
routing check nor any draw reported the M3 corner spacing between _08462_ and _08579_ at (31.92, 85.11) um,
4.7 um from it. The first three repairs therefore took every marker between two nets.

Attempts
--------

The first three started from route-16's 5_route.odb, read the nets from the scan above (117 nets once clock nets
are kept, 8 clock nets named by the markers), and were judged by a new scan of the die.

1. Reroute on the routed database, as the router's incremental mode does: the wires of the 117 nets
   destroyed, ``detailed_route`` with the routing stage's arguments on 12 threads. The router reads every
   wire of the die as its own and every marker of the die with it: its first pass took 26 min 35 s and
   ended at 3,963 violations, and its second pass, which reroutes no routed net, visited the
   whole die again (10 min in, no change). Stopped, since the passes that would rip up routed nets come
   after two such passes and would reroute around all 3,963 markers, about as long as the first route.

2. The same, ended after the first pass (``-droute_end_iter 0``, 14 threads, 21 min 42 s, 32.9 GB). The
   scan afterwards read 1,593 markers, 815 of them between two nets, 436 of those shorts: the first pass
   lays the new routes without moving the routed nets around them. Rejected.

3. The other nets held (flow/drc_repair.py): every routed signal net that is not chosen has its wire
   detached and its shapes, the router's patches included, written as special wiring of the same net,
   and its guides set aside; the router then routes and checks the chosen nets alone among fixed shapes.
   Afterwards every held net gets its own wire and guides back and its special wiring is removed, so that
   no held wire moves by a single point.

   On route-16's database (14 threads) the router's count went 460, 44, 33, 9 and stayed at 6 to 9 to its
   last pass: three markers of net10595 against two held nets (_24832_ and net9774) on M2 at
   (8.05, 71.91) um, which it cannot move. The first trial computed pin access again and stopped with a
   segmentation fault as the router wrote the access points back (``dbITerm::setAccessPoint``), after
   13 min; with ``-no_pin_access`` the pins keep the access points of the routing stage, and the repair
   took 7 min 28 s and 21.4 GB, its router pass 16 being the last (it reached its final count by pass 5).
   A second round frees the nets of what the first leaves, with all others held again. This repair went
   into the flow (commit 41a418b): before the ECO stage, up to two rounds, each followed by a scan, and
   the whole run below judged it.

Run with the held-net repair
----------------------------

``make signoff SIGNOFF_CORES=14`` on a clean checkout of commit 40ca670 with an empty build folder, in the
workspace that holds the locked limits, started at 20:33. It was held stopped twice, so that the trials
above had the memory: from 21:16 to 22:03 as detailed routing began, and from 23:28 to 23:54 after it,
while the checkout was moved forward to 41a418b, whose only changes are the DRC stage, the ECO stage's
input, the marker merge's test and the README. The stages up to routing are therefore those of 40ca670 and
41a418b alike, and they repeat route-16's: the router's passes went 22486, 3249, 2465, 73, 8, 5, 5, 0
again, and the scan of the routed die read the same 763 markers.

The DRC stage took 30 min (three scans of about 4 min, two repair rounds of 8 and 10.5 min)::

  drc_markers: 117 tiles, 763 markers, 65 between two nets, 64 net groups for the repair
  DRC repair: 117 nets chosen; clock nets named by the markers: 8
  drc_markers: 117 tiles, 754 markers, 80 between two nets, 77 net groups for the repair
  DRC repair: 116 nets chosen; clock nets named by the markers: 3
  drc_markers: 117 tiles, 751 markers, 86 between two nets, 78 net groups for the repair

Route-16's marker was gone after the first round, but the markers between two nets rose from 65 to 80 and
then 86, two of them a short between _22397_ and _22398_ on M2 at (179.51, 47.05) um, which the router
had left at the end of the second round (its count 754, 129, 71, 8, 8, 3 and then 3 to its last pass).
The ECO stage took setup at SS to +9.7 ps and hold at FF to +0.6 ps with 498 swaps.

Sign-off (``signoff run signoff/beryl_btb.toml --record`` inside ``make signoff``) gave SIGNOFF FAIL: 26
checks pass, lvs fails on the short, and routing and drc fail under the rows of signoff/pending::

  fail shorts: 1 shorts: _22397_ to _22398_
  fail rules/Corner_Spacing/M2: 24 in .../routing/violations.txt: _05401_ and net11333 at 159.252 82.719 um, ...
  fail rules/Corner_Spacing/M3: 44 in .../routing/violations.txt: _00454_ and net9774 at 10.287 62.340 um, ...
  fail rules/Short/M2: 1 in .../routing/violations.txt: _22397_ and _22398_ at 179.532 47.061 um
  fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (176.53, 41.48) ... and 5 more
  fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (161.06, 76.22) ... and 13 more
  SIGNOFF FAIL beryl_btb (not signed off): 26 passed; failed: lvs; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, record

Of sign-off's 68 corner spacings, 66 lie between a net that the repair routed again and a net that it held,
and the short too: the router keeps the corner spacing among the nets it routes, but not to the special
wiring that stands in for the held nets. Sign-off's routing check named none of the other 64 markers that
the router's checker had found between two nets in route-16, so the scan overstates what sign-off judges.
Its --record line was not committed, since route-16 stays the run of release 1.1. Timing was unchanged by
the repair within 0.3 ps (setup +9.7 ps at SS, hold +3.5 ps at FF, sign-off).

Every own check of ``make signoff`` passed on route-17's final database: the scan shift simulation
(shift, and capture with 135,060 unloaded bits compared), the reset check, the layout figures, the final
layout check, the removed cells, the observation simulation, and the own IR check at 1.91% on VDD and
1.73% on VSS. ``make signoff`` took 4 h 37 min, of which it stood stopped 73 min, and exited with 2 for the
sign-off verdict.

Fourth trial: the net of sign-off's marker alone
------------------------------------------------

Since the router keeps corner spacing among the nets it routes but not to held wires, the fewer nets it
routes, the fewer new markers it can leave. On a copy of route-16's databases, flow/drc_repair.py routed
_06816_ alone (the scan hop of three pins; net9432, with 31 pins, was held) on 8 threads: the router's
count was 0 after its first pass. The ECO stage of commit 41a418b (setup +10.0 ps at SS, hold +0.5 ps at
FF, flow extraction, 435 cells slower for hold) and the finishing stage followed, and sign-off judged the
final database::

  signoff run signoff/beryl_btb.toml --only routing,lvs -j 8
  PASS  lvs          7 of 7 items passed, 76 s
  FAIL  routing      6 of 7 items passed, 303 s
          fail pending/*: nothing fails under the pending row beryl_btb:routing: remove the row

Sign-off's routing check, which reads every signal net of the die, found nothing, and failed only on the
pending row that no longer had a miss under it. The DRC draw of seed 5, which held route-16's marker, passed
on the same GDS (``signoff run signoff/beryl_btb.toml --only drc --seed 5``: PASS, 3 of 3 items, 512 s). The flow now routes again the nets that
flow/drc_repair_nets.txt names, _06816_ alone, ahead of the ECO stage, and scans the die before and after
for the record; the repair of all the scan's markers was removed. The stage as committed ran once on the
same copy (scans in four sessions instead of seven, 13 min in all), and its scan after the repair read::

  drc_markers: 117 tiles, 762 markers, 64 between two nets, 63 net groups for the repair

that is, route-16's marker between _06816_ and net9432 gone and no new marker between two nets.

Not run
-------

No run of record was made with the repair of _06816_: it needs ``make signoff`` from a clean checkout
(about 3 h 20 min with the DRC stage), with the pending rows of routing and drc removed first. The release
run, the further DRC draws, the hand-off views and the chain table of 1.1 wait for it.

That run was made afterwards as route-18 (runs/route-18.rst).
