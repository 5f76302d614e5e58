Runs
====

Every run of the flow that decided something, newest last. Timing is the worst setup slack at SS with 5%
derates and 35 ps of setup uncertainty, as the flow's own report at the last stage reached gives it
(estimated or global-route parasitics, ideal clocks up to placement and propagated clocks after the tree). Area is the standard-cell area without taps, in um2. A dash means the stage was
not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - place-1
     - 7f69a21 (flow files before 1e9b091)
     - detailed placement
     - -7.6
     - -10.9
     - not timed
     - 17.5 (577 tiles, 0.62%)
     - not routed
     - about 8,200
     - place-1.rst
   * - place-2
     - 692666d
     - detailed placement
     - -8.0
     - -13.6
     - not timed
     - 27.5 (756 tiles, 0.81%)
     - not routed
     - 8,188
     - place-2.rst
   * - place-3
     - a45ceae
     - detailed placement
     - -0.2
     - -0.2
     - not timed
     - 27.1 (676 tiles, 0.72%)
     - not routed
     - 7,965
     - place-3.rst
   * - place-4
     - 1f2aa8b
     - detailed placement
     - -7.1
     - -8.4
     - not timed
     - 24.2 (633 tiles, 0.68%)
     - not routed
     - 7,998
     - place-4.rst
   * - cts-1
     - 692666d, with clock-tree hooks that are not in the repository
     - clock tree
     - -170.4
     - -11,834
     - not read
     - not routed
     - not routed
     - not read
     - cts-1.rst
   * - cts-2
     - abff6fa
     - clock tree
     - -4.4
     - -6.1
     - 4.1 ps at FF, functional; scan shift -56 ps left
     - not routed
     - not routed
     - 9,208
     - cts-2.rst
   * - route-1
     - abff6fa
     - global route; detailed route stopped in its second pass
     - -28.2
     - -567.2
     - 5.0 ps at FF, functional
     - 0
     - 31,452 after the first detailed-route pass
     - not read
     - route-1.rst
   * - place-5
     - da25456
     - detailed placement
     - +1.9
     - 0
     - not timed
     - 16.7 (567 tiles, 0.61%)
     - not routed
     - 7,958
     - place-5.rst
   * - route-2
     - 520b3ec
     - global route; detailed route stopped in its second pass
     - -41.9
     - -633.1
     - 5.0 ps at FF, functional
     - 0
     - 21,551 after the first detailed-route pass
     - not read
     - route-2.rst
   * - cts-3
     - 7260fcf
     - global route
     - -16.1
     - -82.8
     - 5.0 ps at FF, functional
     - 0
     - not routed
     - not read
     - cts-3.rst
   * - route-3
     - 353056d (flow of 7260fcf from cts-3's global route)
     - GDS, with detailed routing ended after its first pass
     - -38.0
     - -266.0
     - -4.3 ps at FF, functional
     - 0
     - 22,431 after the first detailed-route pass
     - 8,832
     - route-3.rst
   * - route-4
     - be55f9a from global placement on cts-3's floorplan, with the swap ECO stage before its patch fix
     - GDS, with a whole detailed route and the swap ECO; whole sign-off
     - +5.1
     - 0
     - +2.0 ps at FF; -3.2 ps at SS on scan_in[0] under the flow's constraints, met in every mode at sign-off
     - 0
     - 0 at the router's end; sign-off: routing 14 of 19 items and drc 5 of 7 fail, from the patch wires that the ECO stage dropped
     - 8,807
     - route-4.rst
   * - route-5
     - route-4's routed database through the ECO stage that keeps the patch wires
     - GDS; sign-off of routing, drc, lvs, slack and electrical
     - +5.1
     - 0
     - +2.0 ps at FF, as route-4
     - 0
     - 0 at sign-off (routing, and drc on 66 of 330 windows)
     - 8,807
     - route-5.rst
   * - route-6
     - route-5's routed database through the ECO stage of 424d096, with its slew round
     - GDS; sign-off of electrical and slack
     - +5.1
     - 0
     - +2.0 ps at FF, as route-5
     - 0
     - not checked again (the swaps keep every route)
     - 8,807
     - route-6.rst
   * - route-7
     - 424d096, `make signoff` from a clean checkout
     - second pass of detailed routing, when the machine was shut down
     - -37.1 at global route
     - -942.3 at global route
     - +5.0 ps at FF at global route
     - 0
     - 21,563 after the first pass
     - not read
     - route-7.rst
   * - route-8
     - 61d7853, `make signoff` from a clean checkout
     - GDS, whole sign-off and own checks
     - +7.5
     - 0
     - -37.4 ps at SS at sign-off, 376 port hold endpoints, from a stale reference pin in the flow's constraints
     - 0
     - 0 at sign-off (routing, and drc on 66 of 330 windows)
     - 8,703
     - route-8.rst
   * - route-9
     - b70092e, `make signoff` from a clean checkout, on the outline fixed at RTL freeze
     - global routing, stopped there once route-8 showed the stale reference pin
     - -17.6 at the tree
     - -45.1 at the tree
     - not reached
     - not reached
     - not routed
     - not read
     - none (route-8.rst names the cause)
   * - route-10
     - a1989c3, `make signoff` from a clean checkout, on the outline fixed at RTL freeze
     - GDS, whole sign-off and own checks
     - +4.7
     - 0
     - +0.7 ps at FF at sign-off, every mode
     - 0
     - 0 at sign-off (routing, and drc on 66 of 330 windows)
     - 8,821
     - route-10.rst
   * - cts-4
     - 79f7e8f, tree stage from route-10's placement
     - clock trees
     - +1.0 at the tree
     - 0 at the tree
     - 2,489 hold buffers at the tree
     - not reached
     - not routed
     - not read
     - cts-4.rst
   * - route-11
     - 79f7e8f, `make signoff` from a clean checkout
     - first pass of detailed routing, stopped there to free memory for route-12
     - -11.4 at global route
     - -164.6 at global route
     - 2,615 and 147 hold buffers at the tree and global route
     - 0
     - not read
     - not read
     - route-11.rst
   * - route-12
     - b24defd, `make signoff` from a clean checkout, with the observation flops kept
     - clock trees, stopped by ODB-0372 in their repair
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not read
     - cts-5.rst
   * - cts-5
     - 2de26f1 to placement and 38638e4's tree stage, observation flops kept
     - clock trees
     - -9.2 at the tree, on an observation flop
     - -33.6 at the tree
     - not read
     - not reached
     - not routed
     - not read
     - cts-5.rst
   * - route-13
     - 38638e4, `make signoff` from a clean checkout, observation flops kept
     - clock trees, stopped once cts-5 showed the setup cost
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not read
     - cts-5.rst
   * - route-14
     - 299a1c3, `make signoff` from a clean checkout, moved to 5d449d1 before its sign-off
     - GDS, whole sign-off and own checks
     - -0.03 at sign-off, one endpoint
     - -0.03
     - -2.9 ps at FF at sign-off, one scan hop
     - 0
     - 0 at sign-off (routing, and drc on the windows drawn)
     - 8,888
     - route-14.rst
   * - route-15
     - 46531fc, `make signoff` from a clean checkout, build primed with route-14's databases through detailed routing
     - ECO, GDS, whole sign-off and own checks
     - +5.5 at sign-off
     - 0
     - +3.0 ps at FF at sign-off, every mode
     - 0
     - 0 at sign-off (routing, and drc on the windows drawn)
     - 8,888
     - route-14.rst
   * - cts-6, first trial
     - uncommitted: 2de26f1's RTL with the clock delay step of fcfeb65, from synthesis
     - clock trees
     - -11.2 at the tree, on an observation flop (rst_n path)
     - -40.3 at the tree
     - repaired at the tree, 2,458 buffers
     - not reached
     - not routed
     - 9,167 after the tree
     - cts-6.rst
   * - cts-6, second trial
     - uncommitted, the RTL and flow of fcfeb65 but for the name of the macro clock nets, from synthesis
     - clock trees
     - +0.3 at the tree
     - 0
     - repaired at the tree, 2,447 buffers
     - not reached
     - not routed
     - 9,258 after the tree
     - cts-6.rst
   * - route-16
     - fcfeb65, `make signoff` from a clean checkout with an empty build folder, moved to f4919c0 before detailed routing
     - GDS, whole sign-off and own checks
     - +10.0 at sign-off
     - 0
     - +3.4 ps at FF at sign-off, every mode
     - 0
     - 1 at sign-off (routing, and drc on the windows drawn)
     - 9,292
     - route-16.rst
   * - route-17
     - 40ca670, `make signoff` from a clean checkout with an empty build folder, moved to 41a418b after detailed routing, with the DRC repair of all other nets held (two rounds)
     - GDS, whole sign-off and own checks
     - +9.7 at sign-off
     - 0
     - +3.5 ps at FF at sign-off, every mode
     - 0
     - 68 corner spacings and a short at sign-off's routing check, 24 in drc's windows drawn, LVS short; the flow then rerouted _06816_ alone
     - 9,292
     - route-17.rst
   * - route-18
     - 05144e6, `make signoff` from a clean checkout with an empty build folder, the DRC repair of _06816_ alone with every other net held
     - GDS, whole sign-off and own checks, release run
     - +10.0 at sign-off
     - 0
     - +3.4 ps at FF at sign-off, every mode
     - 0
     - 0 at sign-off (routing, and drc on the 196 windows of ten draws)
     - 9,292
     - route-18.rst
   * - eco-1
     - 74bd69a's scripts, ``make -o gds eco1`` on a copy of route-18's build folder (release 1.2's ECO, development run)
     - GDS, whole sign-off of beryl_btb_eco1 and own checks
     - +10.0 at sign-off
     - 0
     - +3.4 ps at FF at sign-off, every mode
     - 0
     - 0 at sign-off (routing, and drc on the windows drawn)
     - 9,292
     - eco-1.rst
   * - route-19, first tree
     - cee19b6, `make signoff` from a clean checkout with an empty build folder, moved to e5f79b1 during the tree stage
     - clock trees, stopped in the repair
     - -138.9 at the tree, install-queue clock gate enables
     - -56,156.8 at the tree
     - not reached
     - not routed
     - not routed
     - not read
     - route-19.rst
   * - route-19
     - the same checkout moved to e605047 (tree stage), 610c32b and f4a7b4c (hold buffers and SLVT flops in the DRC stage), each time going on from the stage that changed
     - GDS, whole sign-off and own checks, release run
     - +5.0 at sign-off
     - 0
     - +0.04 ps at FF at sign-off (mbist; +0.06 in the other modes)
     - 0
     - 0 at sign-off (routing, and drc on the windows drawn)
     - 9,306
     - route-19.rst
