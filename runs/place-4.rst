place-4: placement in a clean checkout, as CI runs it
=====================================================

``bash .ci/run`` in a fresh clone of commit 1f2aa8b, with an empty HOME and build/ inside the clone. The
RTL differs from place-3 only in P0, which now issues nothing in the cycle between the end of an MBIST
run and the start of its walk. Every step passed: the test command (lock, design, bench, goals,
mutants, faults), the model on three seeds (15 passed, 0 failed), the flow to placement with all twelve
rules of the layout check, both bad inputs of the layout check failing as they must, and the early
sign-off run (lock, placement, sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3). The whole run took
32 minutes on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - synthesized cells
     - 47,344
     - 47,639
   * - placed standard cells (no taps)
     - 48,107
     - 48,565
   * - cell area (um2), utilization
     - 7,965, 51.8%
     - 7,998, 51.9%
   * - SLVT share
     - 21.5%
     - 21.7%
   * - WNS, TNS at SS
     - -0.2 ps, -0.2 ps
     - -7.1 ps, -8.4 ps
   * - estimated routing overflow
     - 27.1 (676 tiles)
     - 24.2 (633 tiles)

The worst path is u_select.address[6] to u_select.target_victim[1] (-7.1 ps), the victim choice of a
probe in P2, as in place-2. The spread of a few picoseconds between place-3 and place-4 comes from
placement, not from the one-gate change in P0, which lies on no critical path. Both are within the 5% of
the period that placement allows.
