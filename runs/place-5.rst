place-5: placement of the frozen RTL with the new chain ends
============================================================

The placement that CI built from a clean checkout at commit da25456: the RTL as frozen (packed predecoder
arrays, no stored valid bits) and the stitcher that starts and ends every chain on an ungated flop, in the
trial outline.

::

  Scan stitch: 16 chains of 693 to 694 flops
  Scan stitch: 0 chain ends on gated flops
  worst slack max 1.88
  [INFO GPL-0042] Number of overflowed tiles: 567 (0.61%)
  pass  utilization: 51.8% (cells 7958, taps 138, macros 6917 um2), allowed 50 to 65%

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - worst setup slack at SS (ideal clocks)
     - -7.1 ps
     - +1.9 ps
   * - cell area without taps
     - 7,998 um2
     - 7,958 um2
   * - placement overflow
     - 633 tiles (0.68%)
     - 567 tiles (0.61%)

The early sign-off run of CI passed sdc (40 of 40), constrained (33 of 33), exceptions (3 of 3) and
placement (2 of 2) on it. Nothing after placement was run from this database.
