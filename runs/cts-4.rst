cts-4: early clock gates balanced against the free registers
=============================================================

The tree stage of commits 79f7e8f and, first, of a version that also split large clock gates, each run
from route-10's placed database (same synthesis, floorplan and placement), to judge a fix for the port
skew that route-10 missed at sign-off. Neither run went past the tree.

Cause
-----

Route-10's final database was timed at SS with its extracted parasitics and the func constraints, and
every register clock pin of clk was traced back to the clock gate above it (a short probe script, not
kept). Mean arrivals at the late edge, in ps:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean
     - earliest port register
   * - free (no gate above)
     - 3,145
     - 404.6
     - 387.6
   * - gated
     - 7,923
     - 414.6
     - 347.8
   * - prediction-port output registers behind gate _67677_
     - 112
     - 350.9
     - 347.8
   * - install-queue entries behind 16 gates, four enable delay buffers each
     - 1,488
     - 488.7 to 503.8
     - none

The ungated registers were not early: the tree builder had put four delay buffers ahead of their whole
subtree. The early port registers were gated ones. The gate of the 112 output registers of the prediction
port had its clock pin at 247.2 ps, 53 ps ahead of the free registers' mean less its own subtree of
103.7 ps, and the clock pins of 8-register gates with equal subtrees spread from 274 to 354 ps. The tree
builder balances the gates' clock pins only coarsely. The 16 install-queue gates, delayed for their short
enables, pushed 13% of the registers 80 to 100 ps late and raised the mean by about 11 ps.

Tries
-----

Split gates. Every gate of more than 48 registers was copied, each copy placed at the centre of its share
of at most 24 registers, before the tree was built. 31 gates took 145 copies, and the enable delay step
then put four buffers ahead of each of the 64 install-queue copies, 256 in all: the shortfall of those
enables is in their logic, not in the depth of the gated subtree. The try was stopped and dropped.

Balanced gates (commit 79f7e8f). After the enable delay buffers, any gate whose registers arrive over
20 ps ahead of the free registers' mean takes one BUFx4 delay buffer ahead of its clock pin, one a pass,
up to six passes::

  Clock tree: 64 delay buffers ahead of clock gates, 7 gates of port registers left undelayed
  Clock tree: pass 0, 58 clock gates over 20 ps ahead of the free registers at 420.3 ps
  Clock tree: pass 1, 14 clock gates over 20 ps ahead of the free registers at 420.3 ps
  Clock tree: pass 2, 3 clock gates over 20 ps ahead of the free registers at 420.3 ps
  Clock tree: pass 5, 2 clock gates over 20 ps ahead of the free registers at 420.3 ps
  Clock tree: 81 balancing buffers ahead of early clock gates

The two gates left over are gates of tck, which the step should not have touched: tck's mean arrival at
SS rose from 176.1 to 227.0 ps. tck has no paths to clk and its port skew bar is 1,000 ps, so nothing
missed, but the next commit restricts the step to gates of clk.

Figures
-------

From each run's own clock report and timing report after the tree (placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - cts-4, balanced gates
   * - clk insertion at SS, min, mean, max (ps)
     - 344.8, 402.2, 490.5
     - 373.5, 405.0, 490.5
   * - clk skew at SS (ps)
     - 145.6
     - 117.0
   * - port registers, furthest from the mean at SS / FF (ps)
     - 57.4 / 34.2
     - 24.8 / 14.8
   * - balancing buffers
     - none
     - 81
   * - hold buffers at the tree stage
     - 2,585
     - 2,489
   * - setup WNS at SS after the tree
     - -1.1 ps
     - +1.0 ps

The balance brings the furthest port register to 24.8 ps from the mean, under the aim of 45 ps, with 96
fewer hold buffers. The install-queue groups stay late: their enables still need the delay buffers.
