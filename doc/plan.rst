Beryl-BTB plan
==============

Beryl-BTB is the split branch target buffer of one core's front end. Each clk cycle it predicts the next fetch address of one of the core's two hardware threads, and it learns branches from lines on the fill bus, from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It is one flat level, ``beryl_btb``, in ASAP7 with 14 SRAM macros, about 50,000 instances, and a clk of 850 MHz at the SS corner (0.63 V, 100 C). This plan is its specification. The behavior at the ports and registers is given in the interface specification, and the findings of the design review are in the design review table.

Instructions are 32-bit RV64 encodings without the compressed extension, 16 to a 64-byte line. The slot of an instruction is its position in the line (address bits 5:2).

Function
--------

Tables
~~~~~~

Every table is indexed by the line that holds the fetch address, and the thread is folded into the tag. Both threads therefore share every entry, since tables sized for two threads and shared between them lose little accuracy (Branch Prediction and Simultaneous Multithreading, section 5).

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - organization
     - macros
     - holds
   * - unconditional
     - 2,048
     - 256 sets, 8 ways, one way per macro
     - 8 x fakeram_256x64
     - direct jumps and calls with their targets, indirect jumps and calls with their last resolved target
   * - conditional
     - 1,024
     - 128 sets, 8 ways, two 32-bit entries per row
     - 4 x fakeregfile_128x64, both ports on clk
     - conditional branches with a 12-bit offset in instructions and a 2-bit counter
   * - return
     - 128
     - 64 sets, 2 ways
     - 2 x fakeram7_64x28
     - returns (no target)

The counter is the 2-bit hysteresis counter of Branch Prediction and Simultaneous Multithreading (section 2, figure 2), in which two wrong outcomes are needed both to change the prediction and to change it back. Replacement uses one not-recently-used bit per entry, held in 3,200 flops. The entry formats, the counter encoding and the replacement rule are given in the interface specification, section Tables.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0 issue
     - Choice of thread and fetch address, index mux, BIST mux and fanout to every macro. The macros capture the index at the end of P0.
   * - P1 read
     - The macros read, and their data and the lookup's tag are registered beside each macro's pins.
   * - P2 select
     - Tag compare of the 18 ways, slot mask, counter bit, priority select of the lowest slot predicted taken, and the target adder of every conditional way. The results are registered.
   * - P3 target
     - One-hot target mux (unconditional target, conditional target, return stack top or next line). The result goes to the prediction queue, and a taken target drives the P0 index path in the same cycle.

A taken prediction indexes every macro again three cycles after its own lookup, so a thread loses two lookups per taken prediction. Straight-line code runs at one lookup per cycle because P0 issues each thread's next line speculatively. Each thread has a six-entry prediction queue, which is enough for one thread alone to issue every cycle. The cycle-by-cycle timing and the priorities in P0 are given in the interface specification, section Pipeline timing.

Learning
~~~~~~~~

The fill bus runs through the block from the L2 interface on the north edge to the instruction cache on the south edge. The block holds the bus owner's pipeline register (576 flops, no reset), which the predecoder reads one line per cycle. It finds direct jumps and calls, conditional branches and returns, and pushes up to four new entries per line into a 16-entry install queue. Installs use only cycles in which P0 has no lookup, so they never cost a lookup. Each install probes its set through P0 to P2, reading only its own table's macros, and is dropped if the branch is already there. Otherwise it writes the victim way, through the write port of a conditional macro or in a further idle cycle on a single-port macro.

A resolved conditional that hit has its counter written through the conditional macro's write port with a bit mask, without a read. An indirect branch that hit with another target has the named way's target rewritten in an idle cycle. A taken branch that missed is queued for install. A mispredicted resolution restores the thread's return stack pointer, squashes the thread and stops it until its next fetch request.

A predicted call or return requests its target line and up to PF_DEPTH lines after it within the target's 4 KiB page from L2, through a four-entry prefetch queue, so that the line's branches are installed before fetch reaches it.

Each thread has a circular return stack of RAS_DEPTH entries of 48 bits in flops, in which a push at full depth overwrites the oldest entry (Branch Prediction and Simultaneous Multithreading, section 4.1). RAS_DEPTH is the sizing parameter of the block, as given in section Size.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source and relation
     - sinks (estimate)
   * - clk
     - 1.176 ns
     - core clock
     - about 12,600 flops, 18 macro clock pins
   * - axi_clk
     - 2.352 ns
     - made from the source of clk outside the block, with its rising edges on every other rising edge of clk at the ports
     - about 250 flops
   * - tck
     - 20 ns
     - asynchronous to both
     - about 60 flops

Paths between clk and axi_clk are ordinary timed paths with one clk period (1,176 ps) at the closest edge pair, so no synchronizer is used between them. An event that crosses from clk to axi_clk is held for at least two clk cycles or sent as a toggle. axi_clk enters as its own port, so the AXI port is timed against the clock that it transfers on. Every signal between tck and clk passes a two-flop synchronizer (``btb_sync``). The MBIST busy and done bits pass one more tck register than the fail bits, and done rises one clk cycle after the last fail bit is set, so a status that shows done holds fail bits sampled after they settled.

rst_n and axi_rst_n are each synchronized by two flops in their own domain (``btb_reset_sync``) and used synchronously, because the ASAP7 scan flops have no asynchronous reset. In test_mode the synchronizer is bypassed and the port drives the reset directly. trst_n clears the TAP controller, its instruction register and MBIST_CTRL asynchronously (DFFASRHQNx1), as IEEE 1149.1 requires, since tck may be stopped while trst_n is asserted. These flops stay outside the scan chains. No other flop has an asynchronous reset, and datapath flops that need no reset have none. What a reset of each domain alone does is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - clk, axi_clk and tck at their periods
     - scan_en 0, test_mode 0
   * - shift
     - clk and axi_clk at 10 ns, tck at 20 ns
     - scan_en 1, test_mode 1, trst_n 0
   * - capture
     - clk, axi_clk and tck at their periods
     - scan_en 0, test_mode 1, trst_n 0
   * - mbist
     - clk, axi_clk and tck at their periods
     - scan_en 0, test_mode 0, BIST muxes on the controller

Clock gates are ICGx1_ASAP7_75t_R cells behind the ``btb_clock_gate`` wrapper, with their test enable on scan_en. Every flop of the clk and axi_clk domains is a scan flop, the fill register included. The flow stitches 16 chains (scan_in[15:0] to scan_out[15:0]), ordered after global placement, with a DLLx1 lockup latch wherever a chain passes from one clock to the other. Each chain starts and ends on a flop that no clock gate drives, because scan_in and scan_out make those flops port registers, which must be clocked near the mean arrival. With about 12,800 scan flops the chains hold about 800 flops each, and their lengths differ by at most one flop.

The macros cannot be scanned, so the logic that drives their inputs is observed by 162 observation flops beside the macros, 10 per 256x64, 18 per 128x64 and 5 per 64x28 (``btb_macro_observe``). Each captures the parity of a group of eight macro input pins at the BIST mux outputs. The pins of a wrapper are listed low bit first as enable, write enable, index, write data and write mask (for a 128x64: read enable, read index, write enable, write index, write data, write mask), and a wrapper with G flops gives flop g every Gth pin from pin g, with unused positions at 0. Neighbouring pins are often copies of one net, such as the two counter bits of a conditional entry or a half of the write mask, and in groups of neighbours such a net appears an even number of times in every group and never changes a parity. Interleaved, every functional net into the macros appears an odd number of times in at least one group, so a stuck input of any mux and a stuck net ahead of the muxes both change the parity of some group. The project's group check confirms it on the RTL for the 872 functional nets into the 14 macros that it tells apart after structural merging.

The first pin of each group is an enable or an index bit, the latest macro inputs, and the second pin is the next index bit or a write data bit. These two enter through the last two XOR cells of the tree, which the RTL instantiates (XOR2x1), so that synthesis does not balance the tree over them. The rest of the group is a free XOR tree of three levels, and the parity trees stay a module of their own until they are mapped, so that they are built on the pin nets and not on the mux inputs. After the clock tree each tree reaches its pin nets through one BUFx2 per net, since the pin nets are kept free of repair and a repair step would otherwise move the tree's gates off them.

The observation flops are scan flops on clk like the rest, clocked in every mode. Behind a clock gate enabled by test_mode they would be unclocked in functional use, which leaves the scan input after each of them unconstrained. They capture in functional use too, which costs only their own data switching, since their outputs feed only the next scan input. The BIST mux select comes from the MBIST controller's active register, which is a scan flop, so a capture pattern can observe either side of every mux. The clock tree delays the observation flops' clock by 50 ps behind the mean register arrival of clk (see Observation capture under Timing budgets), the scan hop into each of them takes hold buffers for it, and no chain starts or ends on one, since the first and last flops of a chain are port registers. Nothing reads the observation flops until the chains are stitched, so the floorplan holds them through its removal of dead logic, and the layout check requires every one of them in the placed and final databases.

While scan_en is high, every macro's enables (ce and we, or ren and wen) are forced low, so that shifting leaves the macro contents unchanged and patterns can preload a macro and read it back.

One MBIST controller in the clk domain runs March C- on all 14 macros at once through the BIST muxes, each over its own depth, and keeps a sticky fail bit per macro. It is started and read through the TAP. A run takes about 2,560 clk cycles (ten operations on each of 256 addresses), and the invalidation walk follows it.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that the synthesized cells and the macros fill the specification's 53%, with the outline at 1.5:1 and its long edges north and south. The figures below are the estimate that the first floorplan uses. At RTL freeze the same rule is applied to the synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - scan flops (SDFHx1, 0.365 um2)
     - about 12,900
     - about 4,710
   * - other cells (about 0.08 um2 each)
     - about 31,200
     - about 2,500
   * - cells after synthesis (estimate)
     - about 44,100
     - about 7,200
   * - fakeram_256x64, 16.72 x 42.00 um
     - 8
     - 5,617.9
   * - fakeregfile_128x64, 8.36 x 33.60 um
     - 4
     - 1,123.6
   * - fakeram7_64x28, 14.63 x 6.00 um
     - 2
     - 175.6
   * - macros
     - 14
     - 6,917.1

The core needs (7,200 + 6,917) / 0.53 = 26,636 um2, which is 199.9 x 133.3 um at 1.5:1. Rounded to whole rows (0.27 um) and sites (0.054 um), the die is 204.12 x 136.08 um. The core is inset by 2.052 um (38 sites) on the east and west and by 1.35 um (5 rows) on the north and south, which keeps the port pins clear of the first row. It is 200.016 x 133.38 um (3,704 sites by 494 rows, 26,678 um2), and the estimate fills 52.9% of it. Tap cells add about half a point.

At RTL freeze the synthesized cells, with every flop of clk and axi_clk counted as a scan flop, take 7,640.9 um2, so the core needs (7,640.9 + 6,917.1) / 0.53 = 27,468 um2, which is 202.98 x 135.32 um at 1.5:1. Rounded up to whole rows and sites, the core is 203.364 x 135.54 um (3,766 sites by 502 rows, 27,564 um2), which the cells and macros fill to 52.8%. The die adds a margin of 2.16 um on every side for the port pins and is 207.684 x 139.86 um. The macro rows, channels and pin spans keep the rules of the following sections in it. The flow adopts this outline once the IR estimate of its floorplan is within 3%, which it is not yet at the 80 mW of cells assumed below (runs/rtl-freeze.rst).

Macro rows
~~~~~~~~~~

The macros form two rows, one along the north edge and one along the south edge, each holding four unconditional ways, two conditional macros and one return macro. Every macro has its signal pins on one side edge, on M4, and is placed in R0 or MY only, so that each mirrored pair faces one shared pin channel. The kit places the index and enable pins near the top of that edge, which puts the north row's index pins at its far end from the band. The north row is bottom-aligned and the south row top-aligned, so that the band between them has straight edges. Positions are lower-left corners in die coordinates. The floorplan script snaps them to the placement grid.

.. list-table::
   :header-rows: 1

   * - macro (MBIST number)
     - orientation
     - x (um)
     - y north row (um)
     - y south row (um)
   * - unconditional way 0 (north), 4 (south)
     - MY
     - 24.945
     - 90.73
     - 3.35
   * - unconditional way 1, 5
     - R0
     - 53.665
     - 90.73
     - 3.35
   * - conditional 8, 10
     - MY
     - 74.385
     - 90.73
     - 11.75
   * - conditional 9, 11
     - R0
     - 94.745
     - 90.73
     - 11.75
   * - return 12, 13
     - R0
     - 115.105
     - 90.73
     - 39.35
   * - unconditional way 2, 6
     - MY
     - 133.735
     - 90.73
     - 3.35
   * - unconditional way 3, 7
     - R0
     - 162.455
     - 90.73
     - 3.35

Each row is 154.23 um long and centered, which leaves 22.89 um at each end of the core. Back-to-back macros are 4 um apart, the platform's 2 um halo on each side. The band between the rows runs from y = 47.35 to 88.73 um (41.4 um high) over the full core width.

Pin channels
~~~~~~~~~~~~

A channel is 12 um between the pin edges of its pair, which leaves 8 um of rows inside the 2 um halos. It holds the P1 data registers, the lookup tag copy, the tag compare of its two ways, the BIST muxes and the observation flops. For an unconditional pair this is about 170 flops and 450 other cells, about 100 um2 in 336 um2 of rows. The width is set by routing rather than by cells. About 110 signals run down the channel (index, shared write data, enables, lookup tag, BIST and test signals) and about 95 run back to the band (hit, slot, kind and target of each way), and the 278 M4 pin stubs enter from both sides. The 210 long wires need 6.5 um at half the M3, M5 and M7 tracks. A conditional pair carries about 200 signals on a 33.6 um edge. The return macro's channel lies between it and the back of conditional macro 9 or 11.

Band
~~~~

The band holds the fetch port, issue, prediction queues and return stacks at the west end, the select, the target mux, the index mux and the root of the index fanout in the middle, and the update unit, AXI registers, TAP and MBIST controller at the east end. The fill register, predecoder, install queue and prefetch queue lie along the north side of the band at mid-width. The issue unit sends its choice, which comes from registered state, to the index mux in the middle, so the redirect path does not travel to the west end and back. The row ends (22.9 x 42 um each) and the free space beside the small macros take the overflow of the nearest band units. The cells fill about 45% of the area left for them.

Pins
~~~~

Signals use M1 to M7. Pins use M4 and M6 on the west and east edges and M5 and M7 on the north and south edges. On every second track of both layers an edge takes 18.2 pins per um, so every group fits in a short span centered on the units that it serves.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
   * - west
     - clk, fetch_req_*, pred_*
     - 179
     - 9.8 um, at the band's middle
   * - north
     - fill_in, pf_req_*
     - 621
     - 34.1 um, at mid-width
   * - south
     - fill_out
     - 576
     - 31.6 um, at mid-width
   * - east
     - res_*, axi_*, tck, tms, tdi, trst_n, tdo, tdo_en, rst_n, scan_en, test_mode, scan_in, scan_out
     - 263
     - 14.4 um, at the band's middle

The fill bus (1,152 wires) crosses each macro row at mid-width, over the conditional pair and the return macro and through the free space beside the return macro. In that 55 um stripe its 576 wires and the routing of the conditional and return channels take about half of the M5 and M7 tracks left by the power straps. In the band the fill bus runs north to south on M5 and M7 and the index fanout east to west on M4 and M6, so they cross without sharing tracks.

Clock trees
-----------

The clk tree is built from BUFx12 alone, with its wires estimated on M5 (about 19 ohm per um against the platform's default of 51), since the tree is routed from M4 upward. The tree builder treats the 454 clock gates as macro sinks and gives them a branch of their own, and each gated branch is balanced below its gate. The 18 macro clock pins are taken off the clk net before the tree is built. Left on it, they would get the macro branch and be clocked well ahead of the P0 and P1 registers that launch into them and capture from them. After the tree is built, each macro gets a BUFx12 of its own beside its pin edge, driven from the net of the clk leaf buffer nearest to its clock pin, so that it is clocked at the level of the registers around it.

axi_clk has its own short tree. Because paths between clk and axi_clk are timed, a chain of BUFx4 beside the axi_clk port delays that tree until its mean register arrival equals that of clk at the SS corner. A clock gate reached early enough to miss its enable check gets up to four BUFx4 ahead of its clock pin. tck has the stock tree.

Port budgets refer to register clock pins near the mean arrival of clk, so every register behind a port must be clocked within 5% of the period (58.8 ps) or 30 ps of that mean, whichever is larger. The project's clock report (scripts/clock_report.tcl) gives the arrival at every register clock pin, midway between early and late, the worst port register and the macro clock pins against the register mean. Its figures for each run are in the run records.

Timing budgets
--------------

Redirect loop
~~~~~~~~~~~~~

The redirect loop runs from the P3 registers through the target mux, the P0 index mux, the fanout and the BIST mux to the index pins of every macro, within one clk period.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - -35
   * - macro setup, 50 ps plus 10% because the macro view is typical-only
     - -55
   * - skew between the P3 registers and the macro clock pins
     - -30
   * - 5% derate on about 600 ps of data path
     - -30
   * - clock to output of the launching register at SS (SDFHx4, SLVT)
     - -60
   * - 5% derate on the unshared clock branches
     - -25
   * - left for logic and wire
     - 941

.. list-table::
   :header-rows: 1

   * - part of the path
     - levels
     - ps
   * - taken decode and one-hot target mux
     - 4
     - 120
   * - P0 choice and index mux
     - 4
     - 120
   * - fanout to 14 macros and 8 channel registers
     - 4
     - 120
   * - BIST mux and enable forcing
     - 2
     - 60
   * - wire to the farthest index pin
     -
     - 80
   * - total
     - 14
     - 500

The farthest index pin (the enable of unconditional way 0 or 3) is about 125 um from the target mux in Manhattan distance, inside the 150 um that the 80 ps of wire allow. The levels are SLVT at SS (30 ps each). In RVT the same path is about 1,250 ps and misses, so the redirect loop, the P2 select and the predecoder are mapped low-Vt with SDFHx4 launch registers. Those cones are about 8,000 cells, 18% of the block, under the specification's 25% SLVT limit. The rest of the block is LVT or RVT. The budget rests on the typical-only macro view and is an estimate until placed timing confirms it.

The macro read is short, since the P1 registers sit at the data pins. It takes 218 ps of clock to output (240 ps with 10% added for the typical-only view), a few um of wire, 40 ps of setup and 35 ps of uncertainty, which is 325 ps of the period. The macro inputs need 55 ps of hold at every corner. Hold buffers go on the index sources and the MBIST controller's outputs, never between a BIST mux and a macro pin. Each macro input also drives the tap buffer of its parity tree.

Observation capture
~~~~~~~~~~~~~~~~~~~

In capture an observation flop takes a macro input path and its parity tree in one clk period, with no multicycle or false path. Each path is the macro input path up to the pin net, then the tap buffer and the XOR cells of the tree, and the flop's setup in place of the macro's. The first pin of a group passes one XOR cell and the second two. The other six pass a tree of three levels and both cells.

.. list-table::
   :header-rows: 1

   * - after the pin net, SS
     - first pin
     - second pin
     - other pins
   * - tap buffer (BUFx2)
     - 25
     - 25
     - 25
   * - XOR levels, 30 ps each
     - 30
     - 60
     - 150
   * - flop setup (SDFHx1) less the macro's 55 ps
     - -30
     - -30
     - -30
   * - longer than the macro input path
     - 25
     - 55
     - 145

The first and second pins are the enables and the index, whose sources are the P0 and P3 registers and, in test mode, the reset input. The other pins are write data and mask, launched from the install registers with most of the period to spare. Paths from registers take a clock on the observation flops 50 ps behind the mean arrival of clk at SS. It is built after the tree as BUFx4 cells between each leaf net and the observation flops on it, one a pass until the flops of that net arrive within 4 ps of the target, so the mean comes out 50 to 65 ps late. Paths from rst_n, which drives the resets directly in test mode, are bounded by set_max_delay with the clock latency ignored, so the later clock does not help them. They must fit with the first two pins' 25 and 55 ps alone, which the tree stage of run cts-6 gave with +10.0 ps.

The observation flops' outputs go only to the next scan input, whose shift path has most of the 10 ns shift period. The scan input of each observation flop needs about 60 ps more hold at SS and about half that at FF, which the hold repair after the tree gives. Hold from the macro input sources is long, since every such path passes at least the BIST mux, the tap buffer and one XOR cell.

Ports
~~~~~

For an input, the time left inside is the period less the external delay, 35 ps of uncertainty and 40 ps of setup. For an output it is the period less the external delay, 35 ps of uncertainty and an estimated 250 ps of clock latency and clock to output. The estimate adds 0.6 ps per um of buffered wire and 45 ps per RVT gate level. Wire lengths are from the floorplan above.

.. list-table::
   :header-rows: 1

   * - path
     - external (ps)
     - inside (ps)
     - wire (um)
     - estimate (ps)
     - margin (ps)
   * - fetch_req_* in
     - 420
     - 681
     - 20
     - 102
     - 579
   * - fetch_req_ready out
     - 420
     - 471
     - 20
     - 42
     - 429
   * - pred_* out
     - 470
     - 421
     - 20
     - 42
     - 379
   * - pred_ready in
     - 470
     - 631
     - 20
     - 237
     - 394
   * - res_* in
     - 640
     - 461
     - 20
     - 102
     - 359
   * - res_ready out
     - 640
     - 251
     - 20
     - 42
     - 209
   * - fill_in in
     - 590
     - 511
     - 66
     - 70
     - 441
   * - fill_out out
     - 530
     - 361
     - 102
     - 91
     - 270
   * - pf_req_* out
     - 590
     - 301
     - 80
     - 78
     - 223
   * - pf_req_ready in
     - 590
     - 511
     - 80
     - 228
     - 283
   * - axi_* in (axi_clk)
     - 1,060
     - 1,217
     - 20
     - 282
     - 935
   * - axi_* out (axi_clk)
     - 1,060
     - 1,007
     - 20
     - 42
     - 965
   * - tdi, tms in (tck)
     - 8,000
     - 11,925
     - 20
     - 100
     - 11,825
   * - tdo, tdo_en out, launched on the falling edge of tck
     - 8,000
     - 1,715
     - 20
     - 42
     - 1,673
   * - rst_n in capture mode, through the bypass to about 3,000 reset flops
     - 470
     - 631
     - 270
     - 430
     - 201
   * - scan_in, scan_en in shift mode (10 ns)
     - 4,000
     - 5,925
     - 340
     - 400
     - 5,525

The AXI readies are registered, because a path from axi_awvalid and axi_wvalid through logic to axi_awready and axi_wready would have only 197 ps (2,352 ps less both port delays and the uncertainty). The tightest port path is then res_ready, with about 200 ps to spare. Every input with a zero minimum delay also needs hold buffering against the clock latency at the FF corner, which is counted in section Size. The uncertainties and port delays are those of the specification, in every mode, at SS and FF.

Power grid and IR drop
----------------------

The power grid has the platform's rails on M1 and M2, M5 and M6 straps at the platform's 5.4 um pitch over the band and both macro rows (M5 reaches the macros' M4 supply pins), and M7 straps at 10.8 um. M8 and M9 are close to solid, each rail taking at least 40% of both layers, and are fed from bumps on a 50 um grid with VDD and VSS alternating. Each bump's footprint on its M9 strap is given to sign-off as its feed points. The block is one level, so the whole 3% of the specification's IR limit belongs to it, measured from those feed points.

The IR limit applies at 1.25 times the heavier of the sustained lookup-and-fill workload and an all-macro MBIST run. The workload is estimated at 80 mW (the macros at 33.6 mW at full rate and about 46 mW of cells), and the MBIST run at about 50 mW, because most register groups are gated off during it. At 1.25 x 80 mW and 0.63 V each rail carries 159 mA, and 3% is 18.9 mV.

A 136 um high block holds two or three bump rows, depending on where the chip's grid falls. With three rows and four columns each rail has six bumps of 26 mA. The sheet part of the estimate below comes from a relaxation of M8 and M9 as one sheet on a 0.5 um mesh (0.85 ohm per square along M8 and 0.89 ohm per square along M9, which are the kit's 0.34 and 0.36 ohm per square divided by the 40% that a rail takes), with a uniform load and each bump's 10 x 10 um footprint held at the rail. The straps below M8 are worked by hand as uniformly loaded segments fed at both ends.

.. list-table::
   :header-rows: 1

   * - part
     - six bumps per rail (mV)
     - four bumps per rail (mV)
   * - M8 and M9 sheet
     - 9.4 to 11.4
     - 14.5
   * - M1 and M2 rails, M5, M6 and M7 straps, and the straps over a 256x64
     - 1.6
     - 1.6
   * - total (estimate)
     - 11.0 to 13.0 (1.7% to 2.1%)
     - 16.1 (2.6%)
   * - own IR script on the floorplan of run place-4, at 1.25 times 80 mW
     - 17.8 on VSS, 14.2 on VDD (2.82% and 2.26%)
     - not run

The hand estimate meets 3% in both cases, but with only two bump rows the margin is 0.4 points, and it is gone if the footprint shrinks to 5 um. The integration notes therefore ask that the block be placed so that three bump rows fall on it (the lowest row centered 5 to 31 um above the south die edge). The project's own IR script solves the grid as the floorplan draws it, with six bumps per rail and their 16 um footprints as feed points, the cell current spread along the rails and the macro powers at their pins. It reads more than the hand estimate, worst on VSS at the return macro in the north-west corner, and leaves 0.18 points of margin. Sign-off's own drop check on the routed block replaces both figures.

Size
----

The instance count is sign-off's placed cell count of the routed block, without fill, decap or tap cells. The estimate below is made at RAS_DEPTH 16 and is coarse (about 15%).

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - other cells
   * - fill register
     - 576
     -
   * - predecoder
     - 450
     - 5,000
   * - install queue
     - 1,800
     - 5,000
   * - install engine and walk
     - 460
     - 800
   * - replacement bits and victim choice
     - 3,200
     - 8,500
   * - fetch request, issue and next addresses
     - 350
     - 1,000
   * - P1 registers and tag compare in the channels
     - 1,000
     - 400
   * - P2 select and conditional target adders
     - 550
     - 2,000
   * - prediction queues and port register
     - 1,580
     - 1,100
   * - return stacks
     - 1,550
     - 1,100
   * - update unit
     - 240
     - 500
   * - prefetch
     - 570
     - 900
   * - BIST muxes, observation flops, MBIST controller
     - 200
     - 3,400
   * - AXI registers, drop counters, TAP, synchronizers, clock gates
     - 350
     - 1,500
   * - after synthesis
     - about 12,900
     - about 31,200

Placement and routing add about 7,800 cells: 1,640 port buffers, about 3,000 hold buffers on the macro inputs and the registered inputs, about 700 clock tree buffers and about 2,500 cells of timing repair. The estimate is therefore about 52,000 placed instances at RAS_DEPTH 16, against the planned 50,000.

One step of RAS_DEPTH moves the count by about 150 instances (96 flops for the two threads, their read mux inputs and enables), so the accepted range of 12 to 24 covers only about 1,800. RAS_DEPTH is set from the first placed run's count N at RAS_DEPTH 16 as 16 + round((50,000 - N) / 150), limited to 12 to 24. A gap that remains is recorded against the planned size in the run records and the README, and is never closed by adding logic. On this estimate the rule gives RAS_DEPTH 12 and a remaining gap of about 1,300 instances above the planned size.

The locked limits give 100,000 synthesized cells, which sign-off reads as a planned count with a bar at 150,000 (route-14: 45,129 cells, route-16: 45,383, buffers and ties aside). The figure is set at twice the planned size on purpose, because synthesis settings alone move the count by about half, so it bounds the synthesized netlist and does not plan the instance count.

Planned size from the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate was corrected by route-14 (55,212 placed cells, without the observation flops) and again by route-16, the first run of release 1.1, at RAS_DEPTH 12. Its synthesized netlist has 49,902 cells and the 14 macros, and its final database holds 58,657 placed cells, which is the planned size from now on, about 17% over the requirements' figure of about 50,000. The table counts the cells of the final database of route-16 (``scripts/size_breakdown.py``). Route-18, the run of record of release 1.1, gives the same table cell for cell, because its DRC repair reroutes one net and adds no cell.

.. list-table::
   :header-rows: 1

   * - kind
     - route-16
     - route-14
     - first estimate
   * - logic from synthesis
     - 33,417
     - 31,903
     - about 31,200 other cells, clock gates and buffers included
   * - flops in the chains, TAP flops outside them
     - 11,093 and 91
     - 11,093 and 91
     - about 12,900
   * - observation flops
     - 162
     - 0
     - 162, included above
   * - lockup latch and tie cells
     - 176
     - 122, split inverters included
     - not estimated
   * - clock gates
     - 457
     - 457
     - included in the other cells
   * - clock buffers and load cells of the tree builder
     - 2,900
     - 2,826
     - about 700
   * - delay buffers ahead of clock gates (enables), balancing buffers, axi_clk, macro clock and observation clock buffers
     - 64, 7, 8, 14 and 77
     - 64, 140, 10, 14 and 0
     - not estimated
   * - port buffers (inputs, outputs, scan ports)
     - 774, 760 and 32
     - 774, 760 and 32
     - 1,640
   * - repair buffers (global placement, slew, setup) and taps of the parity trees
     - 3,684, 719, 129 and 1,240
     - 3,541, 692, 158 and 0
     - about 2,500
   * - hold buffers on macro inputs, input ports, scan paths and other paths
     - 166, 1,096, 430 and 1,159
     - 95, 1,061, 324 and 1,055
     - about 3,000
   * - placed cells
     - 58,657
     - 55,212
     - about 52,000 at RAS_DEPTH 16

Each addition over the first estimate has its cause:

- The logic holds about 1,000 more cells than synthesis gave before commit 7a7c32a, because each macro input has its own BIST mux. Merged, one mux per bit drove both macro rows and missed the slew limit. The parity trees of the observation flops add about 1,500 cells more from route-16 on, 1,134 of them from synthesis.
- The tree builder buffers clk with BUFx12 clusters and adds load cells to balance them, four times the estimate. 64 delay buffers ahead of the install queue's gates make up for their short enables, a few buffers delay gates whose registers came early, so that the port registers stay near the mean, and 77 delay the observation flops' clock.
- Timing-driven global placement removes the 4,520 buffers of synthesis and repairs the design with about 3,600 of its own, and slew is repaired 15% under the limit, because the nets into the macros are kept from repair after the tree. Each of the 1,240 macro pin nets takes one tap buffer for its parity tree.
- The hold buffers came in under the estimate, most of them on paths from the input ports. Those on scan paths rose by 106 from route-14, with the observation flops clocked late.

Verification
------------

The testbench is self-checking against the reference model and is written from this specification and the interface specification. It drives every input away from the rising edge of clk. Its workload run prints the throughput figures below, each against its goal.

.. list-table::
   :header-rows: 1

   * - figure
     - measured over
     - goal
   * - lookups_per_kcycle
     - 1,000 cycles, both threads on straight-line code, pred_ready high, a valid line on the fill bus every cycle
     - at least 1,000
   * - lookups_1t_per_kcycle
     - 1,000 cycles, one thread on straight-line code, pred_ready high
     - at least 1,000
   * - taken_bubbles_x100
     - 100 times the cycles lost per taken prediction, one thread, taken branches only
     - at most 200
   * - fill_lines_per_kcycle
     - 1,000 cycles with a valid line on the fill bus every cycle
     - at least 1,000

The project's own scripts cover what the sign-off command does not measure: utilization, SLVT share, chain lengths, a scan shift simulation through every chain, a four-state reset simulation, the IR drop at 1.25 times the heavier run, and a check of the placed design against the floorplan and scan targets above.
