Beryl-BTB integration notes
===========================

``beryl_btb`` is a flat hard block, one per core, that sits between the L2 interface on its north edge, the instruction cache on its south edge and the fetch unit on its west edge. The fill bus passes straight through it from north to south with one register stage inside. What is seen at its ports and registers is given in the interface specification, and its clocking, floorplan and budgets in the plan.

Every figure below names the run that made it. The figures come from route-19, the run of record of release 1.2: ``make signoff`` on a clean checkout of commit cee19b6 with an empty build folder, moved to f4a7b4c as the tree stage and the hold repairs were added, whose verdict is SIGNOFF PASS. The hand-off views were built from route-19's final database. Releases 1.0 (route-15) and 1.1 (route-18) have other layouts, and their views differ from these.

Placement
---------

Outline
~~~~~~~

The block is a rectangle of 207.684 x 139.86 um (29,047 um2), with its long edges north and south. Its core is 203.364 x 135.54 um, inset by 2.16 um on every side, and the port pins sit in that margin on the die edge. It is placed in R0, with fill_in on the north edge facing the L2 interface. It was built and analysed in R0 only, so every figure here applies to R0 and no other orientation has been checked.

The 14 macros stand in two rows along the north and south core edges, and the logic fills the band between them. The return macros sit in the west corners. The macro positions are given with the MBIST fail bits in the interface specification, section TAP and MBIST.

Pins
~~~~

Every signal pin is on the die edge, 0.192 um deep, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7, centered on a track of its layer. Pins on the west and east edges alternate between M4 and M6 at a 0.40 um pitch, so each layer holds a pin every 0.8 um. The three clock ports are on M6. The abstract gives the exact position of every pin. Positions below are pin centers in block coordinates, with the origin at the south-west corner in R0 (route-19, the same as in route-18).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - fetch_req_*
     - 51
     - M4, M6
     - y 85.548 to 105.516
   * - west
     - clk
     - 1
     - M6
     - y 85.136
   * - west
     - pred_*
     - 127
     - M4, M6
     - y 34.332 to 84.732
   * - north
     - fill_in
     - 576
     - M5 for even bits, M7 for odd bits
     - x 3.180 to 185.552
   * - north
     - pf_req_*
     - 45
     - M5, M7
     - x 186.540 to 204.108
   * - south
     - fill_out
     - 576
     - M5 for even bits, M7 for odd bits
     - x 3.180 to 185.552
   * - east
     - res_*
     - 122
     - M4, M6
     - y 73.936 to 122.316
   * - east
     - rst_n
     - 1
     - M4
     - y 73.548
   * - east
     - axi_clk
     - 1
     - M6
     - y 73.104
   * - east
     - axi_rst_n and the AXI4-Lite channels
     - 99
     - M4, M6
     - y 33.516 to 72.732
   * - east
     - tck
     - 1
     - M6
     - y 33.104
   * - east
     - tms, tdi, trst_n, tdo, tdo_en
     - 5
     - M4, M6
     - y 31.116 to 32.748
   * - east
     - scan_en, test_mode
     - 2
     - M4, M6
     - y 30.348 to 30.736
   * - east
     - scan_in
     - 16
     - M4, M6
     - y 23.916 to 29.904
   * - east
     - scan_out
     - 16
     - M4, M6
     - y 17.532 to 23.504

Within a bus the highest bit is northmost on the side edges. The block's timing assumes that every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 4 fF.

Fill bus
~~~~~~~~

Bit i of fill_in and bit i of fill_out share the same x and the same layer, so every bit runs straight from the north edge to the south edge. Bits ascend from west to east, fill_in[0] at x = 3.180 um and fill_in[575] at x = 185.552 um, even bits on M5 and odd bits on M7. Neighbouring bits are 0.317 um apart on average (0.268 to 0.372 um, because each pin is snapped to its layer's track). The L2 interface must drive the bus, and the instruction cache receive it, in the same bit order, or the chip's wires will cross over at the block's edges. The register stage sits across the middle of the die, which splits the wire inside the block evenly between the input budget (590 ps) and the output budget (530 ps) of the plan.

Routing layers
~~~~~~~~~~~~~~

Inside the block, signals are routed on M2 to M7 and the supply grid uses M1, M2 and M5 to M9. M8 and M9 are close to solid. Each carries straps 1.6 um wide at a 3.84 um pitch per rail, VDD and VSS alternating, which is 42% of the layer for each rail. The abstract obstructs M1 to M9 over the whole outline, so no routing layer is left free above the block and chip wires must go around it. The supply pins are the 53 vertical M9 straps of each rail, from y = 2.151 to 137.709 um.

Bumps
~~~~~

The block takes its supply from bumps directly above it. Both IR drop figures of route-19 hold only for the bump positions below, which the floorplan places on a 50 um grid centered on the block. There are three rows of four bumps, with VDD and VSS alternating and a 16 um footprint each. The feed points on the M9 straps under each bump are recorded in the sign-off configuration, 36 to a bump and 216 to a rail. The chip's bump grid must therefore fall on the block so that a VDD bump is centered at (28.842, 19.93) um in block coordinates. The plan's hand estimate needs three bump rows on the block, with the lowest row centered 5 to 31 um above the south edge. Other alignments have not been analysed, and with the own check's margin of 1.09 points none should be assumed to hold.

.. list-table::
   :header-rows: 1

   * - row center y (um)
     - x = 28.842
     - x = 78.842
     - x = 128.842
     - x = 178.842
   * - 119.93
     - VDD
     - VSS
     - VDD
     - VSS
   * - 69.93
     - VSS
     - VDD
     - VSS
     - VDD
   * - 19.93
     - VDD
     - VSS
     - VDD
     - VSS

Prefetch requests
-----------------

From release 1.2 every prefetch request lies in the 4 KiB page of the target line of the call or return that started its sequence. A target at line k of its page (byte address bits 11:6) is followed by at most min(PF_DEPTH, 63 - k) lines, so pf_req_addr[47:12] always equals the target's page. The L2 interface takes prefetch line addresses without a translation check, and with release 1.2 it can rely on this bound. Release 1.1 requests PF_DEPTH lines after every target, so a target in the last PF_DEPTH lines of a page makes it request lines of the next page, which may not be mapped. A chip that uses release 1.1 must drop such requests in the L2 interface.

The rule bounds the lines after a target, not the target itself. A stale table entry can still predict a target in a page that is not mapped, and that target's line is requested as in release 1.1. The interface specification, section Prefetch, gives the whole rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - clk
     - 1.176 ns
     - the core clock
   * - axi_clk
     - 2.352 ns
     - made from the core clock's source, in phase with clk at the block's ports
   * - tck
     - 20 ns or longer
     - the chip's test clock, asynchronous to both

Paths between clk and axi_clk are timed as ordinary synchronous paths, so axi_clk must be delivered to its port with each rising edge on every other rising edge of clk at the clk port. The block is timed with the two ports in phase, inside its uncertainty of 35 ps for setup and 8 ps for hold. Skew that the chip leaves between the two ports is not budgeted elsewhere and comes out of that uncertainty. tck needs no relation to the other clocks, since every signal between tck and clk passes a two-flop synchronizer.

The block's own trees deliver the clocks to its registers. The clk tree is built of BUFx12, with 457 ICGx1 clock gates, and each macro has a BUFx12 of its own, driven from the leaf nearest to its clock pins. axi_clk passes a chain of ten BUFx4 beside its port, which delays its tree until its mean register arrival matches that of clk at the SS corner. The table gives the insertion delay from each clock port to the mean arrival at the register clock pins in func mode (route-19 sign-off, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk
     - 379.6
     - 282.1
     - 228.2
   * - axi_clk
     - 378.6
     - 278.5
     - 219.9
   * - tck
     - 136.6
     - 98.9
     - 78.6

Around these means, the port register of clk furthest from the mean is 46.8 ps from it at SS and 20.8 ps at FF, within the bar of 58.8 ps. The macro clock pins arrive from 24.8 ps before to 2.6 ps after the register mean at SS (route-19, own clock report). The 162 observation flops are clocked later on purpose, about 60 ps after that mean, and none of them is a port register.

Every port budget of the plan counts from the clock at a register clock pin near the mean arrival, not from the clock port. The hand-off constraints therefore give each port delay with a reference pin of the delivered netlist (u_stack_0.entry[10].stored[34]$_DFF_P_/CLK for clk in func mode), and they apply to that netlist only. A netlist from another run needs its own views. At chip level the block is timed either with its Liberty models, whose arcs include the tree, or with its netlist and SPEF. The models carry no driving cell on the clock ports, so that the chip's own clock driver is not counted twice.

Resets
------

Each reset acts on its own domain only. The core and AXI resets pass a two-flop synchronizer in their own clock and are used synchronously, so their clocks must run while they are asserted. trst_n acts asynchronously. What each reset does alone, and what follows it, is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - hold low
     - ports closed while it is asserted
   * - rst_n
     - clk
     - at least four clk cycles
     - fetch_req_ready, res_ready, pred_valid and pf_req_valid are low, and stay low through the invalidation walk that follows
   * - axi_rst_n
     - axi_clk
     - at least four axi_clk cycles
     - axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are low
   * - trst_n
     - none
     - acts at once
     - tdo_en is low, the TAP is in Test-Logic-Reset

The fill bus has no handshake and is forwarded through every reset. A port whose logic is in reset accepts nothing, and its first transfer can come in the first cycle after its ready rises.

At power-up the following order must be kept:

#. Hold rst_n, axi_rst_n and trst_n low, and scan_en and test_mode low.
#. Start clk and axi_clk. tck may stay stopped.
#. Release trst_n with tms high, which keeps the TAP in Test-Logic-Reset whatever the timing of the release.
#. After at least four cycles of their clocks, release rst_n and axi_rst_n, in either order.

The start bit of MBIST_CTRL powers up unknown, and a start bit of 1 runs MBIST as soon as the core leaves reset. trst_n must therefore be low at power-up. A chip without a TRST pin must drive trst_n from its power-on reset, or take the TAP to Test-Logic-Reset with five rising edges of tck at tms high before it releases rst_n.

After rst_n is released, fetch_req_ready and res_ready rise at the 258th rising edge of clk after the first one that samples rst_n high, which is two cycles of the synchronizer and the 256 cycles of the walk. Both threads then wait for a fetch request.

Power
-----

The block is one level, so the whole 3% IR limit of the specification is used inside it, measured from the bump feed points. Any drop in the package and the chip above those points adds to it.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - corner
     - cells (mW)
     - macros (mW)
     - total (mW)
     - measured by
   * - workload
     - func
     - SS
     - 12.87
     - 33.60
     - 46.47
     - own IR check, route-19
   * - MBIST
     - mbist
     - SS
     - 12.37
     - 33.60
     - 45.97
     - own IR check, route-19
   * - workload
     - func
     - TT
     - 16.44
     - 76.60
     - 93.03
     - sign-off power check, route-19

The cell figures come from the gate-level activity of the testbench's sustained workload run and of its MBIST run on the final netlist of route-19, with extracted parasitics. The macros are counted at the specification's full-rate figures, 3 mW per 256x64, 2 mW per 128x64 and 0.8 mW per 64x28, which is 33.6 mW for the 14 macros, because the workload reads every macro each cycle and MBIST drives all 14 at once. The sign-off power check adds the same 33.6 mW to the 43.0 mW that the kit's Liberty gives the macros, so its macro figure counts them twice. Power at the FF corner, MBIST at TT, and the shift and capture modes were not run.

The own IR check loads the grid with 1.25 times the heavier run, the workload at SS, which is 58.1 mW or 92.2 mA on each rail at 0.63 V (25.5 mA of cells and 66.7 mA of macros). In route-19 it reads 12.04 mV (1.91%) on VDD, worst at (100.8, 135.8) um on M2 in the channel between u_cond[0].u_macro and u_cond[1].u_macro in the north row, and 10.94 mV (1.74%) on VSS, against a limit of 18.9 mV. The sign-off IR check of route-19 loads the grid with its own 93.03 mW at TT and 0.7 V, without the factor of 1.25, and reads 1.81% on VDD (12.7 mV at u_return[1].u_macro) and 1.80% on VSS (12.6 mV at u_return[0].u_macro). Both rest on the macro power figures and are estimates.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clk and axi_clk
     - tck
     - resets
   * - func
     - 0
     - 0
     - 1.176 and 2.352 ns
     - up to 50 MHz
     - rst_n, axi_rst_n and trst_n high
   * - shift
     - 1
     - 1
     - both 10 ns, in phase
     - stopped or 20 ns
     - trst_n low
   * - capture
     - 0
     - 1
     - 1.176 and 2.352 ns
     - stopped or 20 ns
     - trst_n low, rst_n and axi_rst_n as the pattern sets them
   * - mbist
     - 0
     - 0
     - 1.176 and 2.352 ns
     - up to 50 MHz
     - rst_n, axi_rst_n and trst_n high

In capture mode the reset synchronizers are bypassed, so rst_n and axi_rst_n reset their domains directly, and the tester must change them only while the clocks are stopped. Holding trst_n low in shift and capture keeps the MBIST start bit at 0, so the start synchronizer in the chains captures a constant. MBIST runs in the functional pin setting, with the BIST muxes switched to the controller by the controller itself.

Scan
~~~~

Every flop of the clk and axi_clk domains is a scan flop (SDFHx1), 11,255 in route-19, stitched into 16 chains from scan_in[15:0] to scan_out[15:0] on the east edge. The chains were ordered by placement after global placement and hold 703 or 704 flops each. They shift at 100 MHz with scan_en and test_mode high, clk and axi_clk running in phase at 10 ns. The scan ports are timed against clk at 40% of the shift period (4 ns) each way, and each chain starts and ends on a flop that no clock gate drives. The 93 flops of the TAP stay out of the chains, because the TAP runs the memory test.

Every scan flop shifts from SI to QN and so inverts. A chain therefore returns the complement of the bit shifted in when it holds an odd number of inverting stages, as its table row states. A DLLx1 lockup latch, clocked by the launching clock and open while it is low, sits wherever a chain passes from one clock to the other. In route-19 that happens once, in chain 15, from clk to axi_clk.

The macros cannot be scanned. The logic that drives them is observed by 162 observation flops beside the macros, 10 for a 256x64, 18 for a 128x64 and 5 for a 64x28. Each captures the parity of eight macro input pins at the BIST mux outputs, every Gth pin of the wrapper from pin g for flop g, as the specification gives them in its section Clocks, resets and modes. They are scan flops of clk in the chains like the others, capture in every mode, and are clocked about 60 ps after the mean of the other registers of clk. While scan_en is high, every macro's enables (ce and we, or ren and wen) are held low at the macro pins, so shifting never reads or writes a macro. A pattern can load a macro in capture cycles and read it back later, and the P1 data registers capture unknown values in a pattern that has not written the macro it reads. The BIST mux select is the MBIST controller's active register, so a pattern can observe either side of every mux.


Memory test through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test runs March C- on all 14 macros at once, at the clk period, and is started and read through the TAP. The instructions and registers are given in the interface specification, section TAP and MBIST. A run takes these steps:

#. Select MBIST_CTRL (1000) with an instruction scan.
#. Shift one data bit of 1. The bit shifted out is the old start bit. The start bit is set at the rising edge of tck that leaves Update-DR.
#. The controller leaves idle at the third rising edge of clk after that tck edge, or at the fourth when the first synchronizer flop misses it.
#. Select MBIST_STATUS (1001) and repeat 16-bit data scans until bit 1 (done) reads 1. Bits 15:2 of that same scan are the final fail bits of macros 13 to 0, since done reaches tck one clk cycle and one tck register after them.
#. Select MBIST_CTRL again and shift a 0. The controller goes idle and clears done. The fail bits keep their value until the next start or a core reset.

From the clk edge at which the controller leaves idle, busy is high for exactly 2,561 clk cycles, 2,560 of them for the operations of the march, and done rises one cycle after busy falls. fetch_req_ready and res_ready fall one cycle after the start and stay low for exactly 2,817 cycles (about 3.31 us at 1.176 ns), which covers the march and the 256-cycle invalidation walk after it. The cycle of each event is given in the interface specification, section TAP and MBIST. The testbench accepts 2,816 to 2,848 cycles for that closure. In route-18, the own IR check's MBIST run on that run's final netlist showed each of its four complete runs closing the ports for 3,312.792 ns, which is 2,817 cycles. That figure was not read again on route-19's netlist, on which the testbench's own check of the closure passed in gate simulation. A run that a start of 0 or a TAP reset cuts short is followed by the same walk. After every run all table entries are invalid, and each thread waits for a fetch request, except one whose fetch request transferred at edge 0 or edge 1 of the run, the last two edges with the readies high, which issues that address as its next line after the walk.

The TAP has no boundary register. It joins the chip's TAP chain in series, sharing tck, tms and trst_n with the other TAPs, and tdo_en can enable the chip's TDO driver when the block is last in the chain. The parts of IEEE 1149.1 that it implements are listed in the interface specification, section TAP and MBIST.

Chains
~~~~~~

The table below is generated from the hand-off chain definition of route-19 by ``python3 scripts/chain_def.py --rst build/handoff/beryl_btb_chains.json``. The definition also names every flop in shift order.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - clocks from scan_in
     - lockup latches
     - inverts
   * - 0
     - scan_in[0] to scan_out[0]
     - 704
     - clk (704)
     - none
     - no
   * - 1
     - scan_in[1] to scan_out[1]
     - 704
     - clk (704)
     - none
     - no
   * - 2
     - scan_in[2] to scan_out[2]
     - 704
     - clk (704)
     - none
     - no
   * - 3
     - scan_in[3] to scan_out[3]
     - 704
     - clk (704)
     - none
     - no
   * - 4
     - scan_in[4] to scan_out[4]
     - 704
     - clk (704)
     - none
     - no
   * - 5
     - scan_in[5] to scan_out[5]
     - 704
     - clk (704)
     - none
     - no
   * - 6
     - scan_in[6] to scan_out[6]
     - 704
     - clk (704)
     - none
     - no
   * - 7
     - scan_in[7] to scan_out[7]
     - 703
     - clk (703)
     - none
     - yes
   * - 8
     - scan_in[8] to scan_out[8]
     - 703
     - clk (703)
     - none
     - yes
   * - 9
     - scan_in[9] to scan_out[9]
     - 703
     - clk (703)
     - none
     - yes
   * - 10
     - scan_in[10] to scan_out[10]
     - 703
     - clk (703)
     - none
     - yes
   * - 11
     - scan_in[11] to scan_out[11]
     - 703
     - clk (703)
     - none
     - yes
   * - 12
     - scan_in[12] to scan_out[12]
     - 703
     - clk (703)
     - none
     - yes
   * - 13
     - scan_in[13] to scan_out[13]
     - 703
     - clk (703)
     - none
     - yes
   * - 14
     - scan_in[14] to scan_out[14]
     - 703
     - clk (703)
     - none
     - yes
   * - 15
     - scan_in[15] to scan_out[15]
     - 703
     - clk (665), then axi_clk (38)
     - scan_lockup_0 (clk) after flop 665
     - yes

Estimates and checks not run
----------------------------

The kit's SRAM macros have a typical view only. Their timing is derated by 10% either way at every corner, so every path into or out of a macro, the redirect loop included, is an estimate. Their power is taken from the specification's full-rate figures, so the power and IR figures above are estimates. The kit has no layout for them, so they are empty cells in the GDS, and DRC and LVS take them as their LEF pins. The chip's own memory layouts must be merged in their place.

The following were not run, or did not pass, in route-19:

* DRC ran on 195 of the die's 294 windows, over nine draws of about 59 windows each, and 99 windows were never checked. The router's own checker finds 759 markers in the routed die, 58 of them between two nets, that sign-off's routing check does not report; 41 of those lie in windows that no draw checked. ASAP7 has no LVS deck, so LVS traced the metal and vias to the cell pins without extracting devices. The kit has no antenna rules.
* Equivalence was proved with scan_en and test_mode at 0 only. The chains and the observation flops were checked by the project's scan shift simulation with its own 12 capture patterns. No test patterns were generated by ATPG, and no fault coverage was graded.
* Power was not measured at FF, for MBIST at TT, or in shift and capture mode. IR drop was not analysed in shift mode, for any bump alignment other than the one above, or for any orientation but R0.
* The skew that the chip's trees leave between the clk and axi_clk ports was not analysed.

Hand-off views
--------------

The views were built by ``make handoff`` from the final database, GDS and SPEF of route-19, the run of record, made from commit f4a7b4c, and ``make handoff-check-test`` checked them there against the ports of the RTL (every view checked) and showed the check failing on a broken copy. No view is committed.

.. list-table::
   :header-rows: 1

   * - file
     - purpose
   * - beryl_btb.gds
     - final layout, with the SRAM macros as empty cells
   * - beryl_btb.lef
     - abstract for chip placement and routing: outline, signal pins on M4 to M7, VDD and VSS on the M9 straps, and M1 to M9 obstructed over the block
   * - beryl_btb.v
     - final netlist without supply ports and physical cells, for timing and simulation
   * - beryl_btb_pg.v
     - final netlist with supply ports, fill, decap and tap cells, for LVS
   * - beryl_btb.spef
     - extracted parasitics of the final layout
   * - beryl_btb_slow.lib, beryl_btb_fast.lib, beryl_btb_typical.lib
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C), under the functional constraints
   * - beryl_btb_func.sdc, beryl_btb_shift.sdc, beryl_btb_capture.sdc, beryl_btb_mbist.sdc
     - constraints of each mode on the built trees, in ps and fF, with port delays against reference pins of the delivered netlist
   * - beryl_btb_chains.json
     - the 16 scan chains, with their ports, lengths, inversion, clock runs, lockup latches and every flop in shift order
   * - libraries.txt
     - the kit's Liberty files by corner that the timing views were made with
   * - ports.txt
     - the RTL's port bits, against which the views are checked
