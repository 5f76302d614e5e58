route-5: the routed database with its patch wires
=================================================

Route-4's sign-off failed routing on 21,349 M2 minimum areas and thousands of corner spacings, DRC on
16,515 V1 enclosures by M2, and LVS on 8 pieces of M2 missing from the GDS, although the router had ended
with no violation. The routing check noted that no wire of the database had a patch. The router adds
patch wires to fill short pieces of metal out to their minimum area and over vias, and an extraction
drops them from the session's database. Route-4's ECO stage had extracted the block and then written its
database from the same session.

The ECO stage now writes its swaps to a file and exits, and flow/eco_apply.tcl applies them to the routed
database in a session of its own, which then goes to the finishing stage. Route-5 is route-4's routed
database through that stage (`make gds` on a copy of route-4's build, commit of this record): the same
347 swaps, the same timing in the final report, and 106,721 patch wires in the final DEF where route-4's
had none.

::

  ECO: 347 swaps applied to the routed database
  slow  setup wns      5.1 tns        0.0  hold wns     -3.2 tns       -3.2
  fast  setup wns    308.4 tns        0.0  hold wns      2.0 tns        0.0

Sign-off
--------

Only the checks that the patch wires touch were run, with slack and slew beside them
(`signoff run signoff/beryl_btb.toml --only routing,drc,lvs,slack,electrical -j 8`), so this run has no
record in runs/signoff.csv and no verdict of its own. The other checks stand as route-4 left them.

.. list-table::
   :header-rows: 1

   * - check
     - route-4
     - route-5
   * - routing
     - 14 of 19 items fail
     - passes
   * - drc
     - 5 of 7 items fail
     - passes, on 66 of the 330 windows that the command drew
   * - lvs
     - 8 pieces of M2 missing from the GDS
     - passes
   * - slack
     - passes in every mode
     - passes in every mode
   * - electrical
     - 10 slew pins, 2 scan_in ports without buffer
     - 10 slew pins, 2 scan_in ports without buffer

Each of routing, drc, lvs and slack failed only on its pending row, under which nothing failed any more. Those
rows are removed.

`make handoff` built every view from this database and its checks pass. The layout picture of the README
was drawn from this GDS by scripts/layout_picture.py.

Not run on this database: the whole sign-off and the own checks. Its netlist and placement are route-4's,
on which they ran.
