route-11: per-macro BIST muxes, macro supply straps and balanced clock gates, to global routing
================================================================================================

`make signoff` on a clean checkout of commit 79f7e8f, started at 02:29. It carries the synthesis that
keeps each macro wrapper apart until mapping (7a7c32a), the memories' own M5 straps (3f76563), the
balance of early clock gates and the 15% slew margin at placement (79f7e8f). It was judged at the tree
and at global routing, and stopped in the first pass of detailed routing at 03:24, so that route-12,
which adds the observation flops, could have the memory for its own detailed route. It was not signed
off.

Synthesis and floorplan
-----------------------

Synthesis gave 49,665 cells, 2,141 more than route-10, for the separate BIST muxes. The floorplan's dead
logic removal then took 1,588 instances (``Removed 1588 unused instances``), the 162 observation flops
with their per-macro parity trees, which route-12 keeps.

Tree and global routing
-----------------------

::

  Clock tree: 64 delay buffers ahead of clock gates, 7 gates of port registers left undelayed
  Clock tree: pass 0, 136 clock gates over 20 ps ahead of the free registers at 420.9 ps
  Clock tree: pass 5, 2 clock gates over 20 ps ahead of the free registers at 420.9 ps
  Clock tree: 152 balancing buffers ahead of early clock gates
  [INFO RSZ-0032] Inserted 2615 hold buffers.
  [INFO RSZ-0032] Inserted 147 hold buffers.

The two gates left over at the last pass are gates of tck, which the step delayed toward clk's mean;
commit bd99ed6 leaves them alone.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11
   * - port registers, furthest from the mean at SS / FF after the tree (ps)
     - 57.4 / 34.2
     - 26.6 / 17.4
   * - clk insertion at SS after the tree, min, mean, max (ps)
     - 344.8, 402.2, 490.5
     - 373.0, 403.6, 492.1
   * - clk skew at SS after the tree (ps)
     - 145.6
     - 119.1
   * - setup WNS at SS after the tree
     - -1.1 ps
     - +8.5 ps
   * - hold buffers at the tree / at global routing
     - 2,585 / 550
     - 2,615 / 147
   * - setup WNS and TNS at global routing
     - -15.7 / -206.0 ps
     - -11.4 / -164.6 ps
   * - global routing overflow, M5 usage
     - 0, 34.4%
     - 0, 33.4%
   * - cells at global routing
     - 54,049
     - 54,883

The denser M5 straps over the memories left global routing without overflow. Hold repair at global
routing fell from 550 to 147 buffers, since fewer registers sit far from the mean.
