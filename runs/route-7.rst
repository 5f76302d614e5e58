route-7: make signoff from a clean checkout
===========================================

`make signoff SIGNOFF_CORES=14` on a fresh clone of commit 424d096, with an empty build folder, started at
16:23 UTC on 2026-12-20. It rebuilds the block from synthesis, with the stitch that buffers every scan_in
port and the ECO stage with its slew round. The run ended in the second pass of detailed routing, at
about 20:00 UTC, when the machine that ran it was shut down; its build folder was lost with it. The ECO
stage, the GDS, the sign-off and the own checks of this run were never reached, and none of its figures
below is a sign-off figure. The figures were read from its logs while it ran.

Synthesis and floorplan
-----------------------

The synthesized netlist and the floorplan database are byte for byte those of cts-3 and route-4 (equal
MD5 sums of 1_2_yosys.v and 2_floorplan.odb), so the flow repeats from a clean checkout up to global
placement.

Placement, clock trees and global route
---------------------------------------

The stitch made 16 chains of 693 to 694 flops with a port buffer on every scan_in. From there the run
differs from route-4:

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - route-4
     - route-7
   * - placement, setup WNS
     - -6.1 ps
     - -0.8 ps
   * - clock trees, setup WNS
     - -22.8 ps
     - -17.0 ps
   * - hold buffers, clock-tree stage
     - 2,576
     - 1,560
   * - hold buffers, global route
     - 516
     - 88
   * - global route, setup WNS and TNS
     - -8.5 ps, -104.9 ps
     - -37.1 ps, -942.3 ps
   * - global route, hold WNS at FF
     - +4.6 ps
     - +5.0 ps
   * - global route overflow
     - 0
     - 0

::

  slow  setup wns    -37.1 tns     -942.3  hold wns     13.0 tns        0.0
  fast  setup wns    259.7 tns        0.0  hold wns      5.0 tns        0.0

The worst paths after global routing run from rst_n, which acts directly in test mode, through the issue
logic to the index pins of the unconditional macros, under the one-period bound of the reset ports. On
the worst of them an AO21x2 of the BIST mux drives 42.7 fF across the macro field to four buffers beside
the macros and takes 122 ps, and its buffer another 103 ps. These are the nets whose slew the ECO stage
of route-6 repaired. The driver is the largest AO21 of the kit, and the global-route repair left it alone.

Detailed routing
----------------

::

  [INFO DRT-0199]   Number of violations = 21563.
  [INFO DRT-0267] cpu time = 12:28:12, elapsed time = 01:02:39, memory = 24683.98 (MB), peak = 28616.81 (MB)

The second pass had reached 40% of the die after 40 minutes when the run ended. The first pass took 14
minutes longer than route-4's (48 min 51 s for 22,018 violations), on a placement that differs only by
the 16 scan_in port buffers and what followed from them.

What it showed
--------------

- Synthesis and the floorplan repeat exactly from a clean checkout.
- On that machine the first pass of detailed routing alone took over an hour, and at route-4's pace the
  whole `make signoff` would have taken about 7.5 hours there.
- Global routing ended 37.1 ps short of setup at SS, against 8.5 ps in route-4. Whether the ECO stage's
  swaps recover that on the routed database was not reached.
