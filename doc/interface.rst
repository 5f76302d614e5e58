Beryl-BTB interface specification
=================================

``beryl_btb`` takes fetch requests from the fetch unit and returns one prediction per lookup, for two hardware threads that share every table. It learns from the fill bus, which it also carries one cycle, from branch resolutions, and from lines that it prefetches. It is controlled through an AXI4-Lite port and tested through an IEEE 1149.1 TAP. This specification gives what is seen at its ports and registers. Clocks, floorplan and budgets are given in the plan.

Ports
-----

Every port is a scalar or a packed vector (``input logic [47:0] fetch_req_addr``). A valid/ready pair transfers at a rising edge of its clock at which both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low
   * - fetch_req_valid
     - in
     - 1
     - clk
     - fetch request
   * - fetch_req_ready
     - out
     - 1
     - clk
     - registered, low in core reset, in the walk and during MBIST
   * - fetch_req_addr
     - in
     - 48
     - clk
     - byte address of the next fetch, bits 1:0 ignored
   * - fetch_req_thread
     - in
     - 1
     - clk
     - thread of the request
   * - pred_valid
     - out
     - 1
     - clk
     - registered, a prediction of thread pred_thread is presented
   * - pred_ready
     - in
     - 2
     - clk
     - bit t accepts a prediction of thread t
   * - pred_thread
     - out
     - 1
     - clk
     - thread of the prediction
   * - pred_target
     - out
     - 48
     - clk
     - predicted next fetch address, bits 1:0 zero
   * - pred_slot
     - out
     - 4
     - clk
     - slot of the predicted branch, 15 when not taken
   * - pred_type
     - out
     - 2
     - clk
     - 00 none (next line), 01 conditional, 10 jump or call, 11 return
   * - pred_taken
     - out
     - 1
     - clk
     - 1 when pred_type is not 00
   * - pred_meta
     - out
     - 68
     - clk
     - prediction details returned with resolutions, section Predictions
   * - fill_in
     - in
     - 576
     - clk
     - fill bus from the L2 interface, section Fill bus
   * - fill_out
     - out
     - 576
     - clk
     - fill_in one clk cycle later, to the instruction cache
   * - pf_req_valid
     - out
     - 1
     - clk
     - prefetch request
   * - pf_req_ready
     - in
     - 1
     - clk
     - L2 interface accepts the request
   * - pf_req_addr
     - out
     - 42
     - clk
     - line address, named pf_req_addr[47:6]
   * - pf_req_thread
     - out
     - 1
     - clk
     - thread on whose behalf the line is requested
   * - res_valid
     - in
     - 1
     - clk
     - branch resolution
   * - res_ready
     - out
     - 1
     - clk
     - registered, section Resolutions
   * - res_data
     - in
     - 120
     - clk
     - resolution, section Resolutions
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, 2.352 ns, rising edges on every other rising edge of clk
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - AXI reset, active low
   * - axi_awvalid, axi_awaddr[7:0]
     - in
     - 1, 8
     - axi_clk
     - write address
   * - axi_awready
     - out
     - 1
     - axi_clk
     -
   * - axi_wvalid, axi_wdata[31:0], axi_wstrb[3:0]
     - in
     - 1, 32, 4
     - axi_clk
     - write data
   * - axi_wready
     - out
     - 1
     - axi_clk
     -
   * - axi_bvalid, axi_bresp[1:0]
     - out
     - 1, 2
     - axi_clk
     - write response, bresp always 00
   * - axi_bready
     - in
     - 1
     - axi_clk
     -
   * - axi_arvalid, axi_araddr[7:0]
     - in
     - 1, 8
     - axi_clk
     - read address
   * - axi_arready
     - out
     - 1
     - axi_clk
     -
   * - axi_rvalid, axi_rdata[31:0], axi_rresp[1:0]
     - out
     - 1, 32, 2
     - axi_clk
     - read data, rresp always 00
   * - axi_rready
     - in
     - 1
     - axi_clk
     -
   * - tck, tms, tdi
     - in
     - 1
     - tck
     - TAP, tck 20 ns, asynchronous to clk
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tdo, tdo_en
     - out
     - 1
     - tck
     - change on the falling edge of tck, tdo_en high in Shift-DR and Shift-IR
   * - scan_en, test_mode
     - in
     - 1
     -
     - held per mode, section Test modes
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs, connected by the flow
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs, connected by the flow (0 before stitching)

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - legal
     - meaning
   * - RAS_DEPTH
     - 12
     - 12 to 24
     - entries of each thread's return stack
   * - IDCODE_VALUE
     - 32'h1B7B0001
     - bit 0 = 1
     - value of the TAP's IDCODE register

Tables
------

A byte address holds the line in bits 47:6 and the slot in bits 5:2. The branch in slot s of line L has the address {L, s, 2'b00}. Each table is indexed by bits of the line, and its tag holds the thread in its top bit.

.. list-table::
   :header-rows: 1

   * - table
     - sets
     - index
     - tag
     - ways
   * - unconditional
     - 256
     - addr[13:6]
     - {thread, addr[29:14]}, 17 bits
     - 8, way w in unconditional macro w
   * - conditional
     - 128
     - addr[12:6]
     - {thread, addr[24:13]}, 13 bits
     - 8, ways 2c and 2c+1 in bits 31:0 and 63:32 of conditional macro c
   * - return
     - 64
     - addr[11:6]
     - {thread, addr[33:12]}, 23 bits
     - 2, way w in return macro w

.. list-table::
   :header-rows: 1

   * - entry
     - bits, from bit 0
   * - unconditional, 64 bits
     - [0] valid, [2:1] kind, [6:3] slot, [46:7] target bits 41:2, [63:47] tag
   * - conditional, 32 bits
     - [0] valid, [4:1] slot, [16:5] offset in instructions (signed), [18:17] counter, [31:19] tag
   * - return, 28 bits
     - [0] valid, [4:1] slot, [27:5] tag

The kind of an unconditional entry is 00 for a direct jump, 01 for a direct call, 10 for an indirect jump and 11 for an indirect call. Its target is {branch address bits 47:42, target bits 41:2, 2'b00}, and a target whose bits 47:42 differ from the branch's is never installed or rewritten. A conditional target is the branch address plus the sign-extended offset times four, in 48 bits. A return's target is the top of its thread's return stack.

The counter predicts taken when its bit 1 is set.

.. list-table::
   :header-rows: 1

   * - counter
     - state
     - after a taken outcome
     - after a not-taken outcome
   * - 11
     - strongly taken
     - 11
     - 10
   * - 10
     - weakly taken
     - 11
     - 00
   * - 01
     - weakly not taken
     - 11
     - 00
   * - 00
     - strongly not taken
     - 01
     - 00

A conditional installed by the predecoder starts at 10 if its offset is negative and at 01 otherwise. One installed from a resolution starts at 10.

Every entry has a not-recently-used bit in flops. A taken prediction sets the bit of the way that it predicted from, and an install sets the bit of the way that it writes. Target rewrites and counter writes leave the bits unchanged. If setting a bit would make every bit of its set 1, the other bits of the set are cleared instead. The bits are updated at the end of P3, in issue order, and an install's probe reads them in P2 with the update made by P3 in the same cycle forwarded. An unconditional or return install sets its bit at the end of its write's P3, three cycles after the idle P0 cycle in which the write issues. A conditional install sets it in its probe's P3. The victim of an install is the lowest invalid way, or else the lowest way whose bit is 0.

Predictions
-----------

A lookup reads one set of every table for its fetch address. Its candidates are the valid entries with an equal tag and a slot at or after the fetch slot, of a table and a thread that are enabled in CTRL. Unconditional and return candidates predict taken, and a conditional candidate predicts taken when its counter's bit 1 is set. The predicted branch is the taken candidate with the lowest slot. In the same slot, an unconditional entry wins over a return, and a return over a conditional. In the same table and slot the lowest way wins.

A lookup without a taken candidate gives pred_type 00, pred_taken 0, pred_slot 15 and pred_target {line + 1, 6'b0}. After a taken prediction the thread fetches next from the target, at the target's slot. After a not-taken prediction it fetches slot 0 of the next line.

.. list-table::
   :header-rows: 1

   * - pred_meta bits
     - field
   * - 4:0
     - return stack pointer of the thread before this prediction's push or pop
   * - 6:5
     - table of the predicted branch, coded as pred_type (00 none)
   * - 9:7
     - way of the predicted branch
   * - 11:10
     - counter of the predicted branch, 00 unless it is a conditional
   * - 19:12
     - passed mask, in which bit w is set when conditional way w is a candidate with counter bit 1 clear and a slot from the fetch slot up to but not including the predicted slot (up to slot 15 when not taken)
   * - 35:20
     - counter of passed way w, at bits 21+2w:20+2w
   * - 67:36
     - slot of passed way w, at bits 39+4w:36+4w

Fields of ways outside the passed mask, and the way and counter fields of a not-taken prediction, are zero.

The block presents at most one prediction per cycle, of thread pred_thread. It transfers when pred_valid and pred_ready[pred_thread] are both high. A prediction that does not transfer stays queued, and in the next cycle the block may present the other thread's prediction instead, so pred_valid and the prediction fields may change without a transfer. The predictions of one thread go out in the order of their lookups. The first prediction after a fetch request is presented in the cycle after its P3, ahead of anything queued. Otherwise, whenever the other thread has a prediction waiting, the next cycle presents that thread's oldest one, whether or not the present prediction transferred. Two threads with predictions waiting therefore alternate cycle by cycle.

Pipeline timing
---------------

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - A fetch request transfers and is captured in the request register.
   * - 1
     - P0 issues it, with the highest priority. The macros capture the index at the end of the cycle.
   * - 2
     - P1, the macros read.
   * - 3
     - P2, compare and select.
   * - 4
     - P3, target mux. The prediction is written to the port register or the queue, and a taken target drives the P0 index path in this cycle.
   * - 5
     - The prediction is presented (pred_valid high), if pred_ready of its thread has kept the queue clear.

P0 takes, in this order: the registered fetch request, a taken redirect from P3, the threads' next lines, then installs and target rewrites. Among these, an install waiting for its write goes first, then a target rewrite, then the probe of a new install. During the walk only the walk's writes issue (section Invalidation walk). When both threads can issue a next line, the thread that did not take the last next-line grant goes first, thread 1 after a core reset. Only a core reset resets this order, and an MBIST run does not.

A taken prediction therefore issues its target three cycles after its own lookup, and the thread's two lookups issued in between are squashed, which is two bubbles per taken prediction. Code without taken branches runs at one lookup per cycle for one thread alone or for both together.

A thread issues a next line only while its queued predictions and its lookups in P1 to P3 number fewer than six. The count is taken from registers, so a prediction that transfers in the same cycle is not yet counted as gone. A redirect frees the credit of the lookups that it squashes in the same cycle, so its target issues whenever the thread has at most four predictions queued. A redirect that cannot issue, because the other thread's fetch request takes P0 or because the queue is too full, waits in its thread's next-address register. It issues in the next cycle in which P0 has no fetch request or redirect and the queue has room, ahead of the other thread's next line. A redirect displaced by one fetch request therefore costs its thread exactly one more bubble.

A thread issues nothing until its first fetch request after a core reset, and nothing from a misprediction or an MBIST run until its next fetch request. A thread disabled in CTRL still issues, and every prediction of it is not taken.

A fetch request of thread t that transfers in cycle c clears t's queued predictions in cycle c, together with the prediction that P3 makes for t in that cycle. From cycle c+1 the block presents no prediction of t made before the request. That last P3 lookup still pushes or pops the return stack, sets its not-recently-used bit and starts its prefetch. The request issues in cycle c+1 and squashes every lookup of t in P1 to P3, including the redirect of that P3 lookup. The squash leaves the return stack unchanged.

Return stack
------------

Each thread has RAS_DEPTH entries of 48 bits and a pointer ptr to the top entry. A push of a writes ptr = (ptr + 1) mod RAS_DEPTH and then stack[ptr] = a. A pop returns stack[ptr] and writes ptr = (ptr - 1) mod RAS_DEPTH. A push at full depth overwrites the oldest entry, and a pop of an empty stack wraps and returns a stale entry. No count is kept.

P3 pushes the branch address plus 4 for a predicted call (unconditional kind 01 or 11) and pops for a predicted return, whose target is the entry popped. A core reset sets ptr to 0 and leaves the entries undefined. A return predicted from an entry not written since the reset has an undefined target, which is unknown in a four-state simulation, as is every lookup that its redirect reaches.

Fill bus
--------

.. list-table::
   :header-rows: 1

   * - fill_in bits
     - field
   * - 511:0
     - 16 instructions, slot i at bits 32i+31:32i
   * - 553:512
     - line address bits 47:6
   * - 554
     - valid
   * - 555
     - thread of the request that brought the line
   * - 575:556
     - bus owner's sideband, forwarded and never read

Every bit of fill_in appears on fill_out exactly one clk cycle later, through every reset and in every mode except scan shift, in which fill_out shows the scan chain through the fill register. That register has no reset, so fill_in[554] must be driven to a known value by the last cycle of a core reset.

When the register holds a valid line and the install enable (CTRL bit 5) is set, the predecoder examines every slot.

.. list-table::
   :header-rows: 1

   * - instruction
     - entry
   * - JAL with rd x1 or x5
     - direct call, target pc + J-immediate
   * - JAL with any other rd
     - direct jump, target pc + J-immediate
   * - JALR (funct3 000) with rd x1 or x5
     - indirect call, not installed
   * - JALR (funct3 000) with rd x0 and rs1 x1 or x5
     - return, installed in the return table
   * - any other JALR (funct3 000)
     - indirect jump, not installed
   * - BRANCH with funct3 000, 001, 100, 101, 110 or 111
     - conditional, offset = B-immediate / 4

A JAL or branch whose byte offset has bit 1 set is not installed, nor is a JAL whose target's bits 47:42 differ from the pc's, nor an entry of a table that is disabled in CTRL. The entries are tagged with the thread in fill_in[555] and the line's address. The first four installable entries of a line, lowest slots first, are pushed into the install queue in cycle c+4 for a line on fill_in in cycle c. Each further installable entry of the line is dropped and counted in LINE_DROPS.

The install queue holds 16 entries. In one cycle a resolution's install is pushed first and then the predecoder's entries, lowest slot first, and each entry that finds the queue full is dropped and counted in QUEUE_DROPS. A pop frees its place only from the next cycle, so an entry pushed while the queue holds 16 entries is dropped even if the queue is popped in that cycle. The queue is popped only in cycles in which P0 has nothing else to issue. An install probes its set through P0 to P2 and is dropped if a valid entry with the same tag and slot is found. Otherwise it writes its victim way. A conditional install is written through the conditional macro's write port in its P3 cycle. An unconditional or return install is held in a single write buffer and written in the first idle P0 cycle after its P3 cycle. A conditional probe waits in P0 while a conditional install to the same set is in P1 to P3. An unconditional or return probe waits until the previous unconditional or return install has been dropped or written, whatever its table and set. A probe that is dropped holds its table in this way until it leaves P3.

Prefetch
--------

A call or return predicted in P3 while the prefetch enable (CTRL bit 6) is set requests the line of its target and then the lines after it, one per cycle, up to PF_DEPTH lines (the PF_DEPTH that the register holds in the call's or return's P3 cycle, which later writes do not change) and only while they lie in the target line's 4 KiB page (byte address bits 47:12). A target at line k of its page (address bits 11:6, k = 0 to 63) is therefore followed by at most min(PF_DEPTH, 63 - k) lines, and a sequence that reaches the last line of the page ends there. This is the rule of release 1.2. Release 1.1 requests all PF_DEPTH lines whatever the page, so a target near the end of a page makes it request lines of the next page. A new call or return replaces the lines that the previous one has not yet requested. Clearing the enable stops the lines not yet requested and ignores new calls and returns, while the queued requests still go out. A walk or an MBIST run does not stop a sequence. A line is not requested again when its thread and line equal one of the last eight requests pushed into the prefetch queue, and it still takes its cycle. The queue holds four requests. A request that finds it full is dropped, counted in PREFETCH_DROPS and not remembered by that filter. The head of the queue is held on pf_req_addr and pf_req_thread with pf_req_valid high until pf_req_ready accepts it. Only a core reset clears the queue and the filter. The L2 interface returns a requested line on the fill bus with pf_req_thread in fill_in[555].

Resolutions
-----------

.. list-table::
   :header-rows: 1

   * - res_data bits
     - field
   * - 47:0
     - branch address
   * - 95:48
     - resolved target (don't care for a not-taken conditional); bits 49:48 (target bits 1:0) are ignored, because every target is instruction aligned
   * - 96
     - thread
   * - 99:97
     - kind: 000 conditional, 001 direct jump, 010 direct call, 011 indirect jump, 100 indirect call, 101 return, 110 and 111 reserved
   * - 100
     - taken
   * - 101
     - mispredicted
   * - 102
     - hit, the branch was named in pred_meta (predicted or passed over)
   * - 105:103
     - way, from pred_meta (valid when hit)
   * - 107:106
     - counter, from pred_meta (valid when hit, conditional)
   * - 112:108
     - return stack pointer from pred_meta[4:0] of the prediction that covered the branch
   * - 119:113
     - reserved, zero, ignored

A resolution that transfers in cycle c is held in the port register and processed in cycle c+1. res_ready is low during core reset, MBIST and the walk, and in the cycle in which a conditional install's probe is in P2, because a counter write in the next cycle would meet that install's write on the conditional write port. It never waits for room in the install queue or in the rewrite buffer. A resolution's install that finds the queue full is dropped and counted in QUEUE_DROPS. A resolution trains the tables only when its thread's enable and its table's enable are set in CTRL.

.. list-table::
   :header-rows: 1

   * - kind
     - hit
     - training
   * - conditional
     - 1
     - The next counter is written into way res_data[105:103] of the branch's set through the write port, with a 2-bit mask and without a read, in cycle c+1.
   * - conditional
     - 0
     - If taken, an install with counter 10 and offset (target - branch address) / 4, when that fits 12 bits. Nothing if not taken.
   * - direct jump, direct call
     - 0
     - An install with the resolved target.
   * - direct jump, direct call
     - 1
     - Nothing.
   * - indirect jump, indirect call
     - 1
     - If mispredicted and taken, the whole entry of way res_data[105:103] is rewritten with the resolved target, without a probe. The rewrite waits in a one-entry buffer for an idle P0 cycle from cycle c+2 on. Nothing otherwise.
   * - indirect jump, indirect call
     - 0
     - An install with the resolved target.
   * - return
     - 0
     - An install into the return table.
   * - return
     - 1
     - Nothing.
   * - reserved
     -
     - Nothing.

The counter write and the rewrite are blind. They land in the named way even if another branch has replaced the entry since the prediction.

A resolution with the mispredicted bit set, of any kind including the reserved ones, restores its thread's return stack pointer to res_data[112:108] and then applies the branch's own push (a call pushes its address plus 4) or pop (a return). It also squashes the thread's lookups and queued predictions and stops the thread until its next fetch request. For a resolution that transfers in cycle c, all this takes effect at the end of cycle c+1, and the thread issues nothing in cycle c+1. A prediction of the thread can still be presented in cycle c+1, and from cycle c+2 none made before the resolution is presented. A misprediction's resolution must transfer no later than the fetch request that redirects for it. A fetch request in the same cycle as its resolution is applied after the resolution.

Invalidation walk
-----------------

The walk runs after every core reset, after every MBIST run (complete or aborted) and on a FLUSH write. It takes exactly 256 cycles. In its cycle r (0 to 255) it writes row r to zero in every macro, the conditional macros at row r[6:0] and the return macros at row r[5:0], and clears the not-recently-used bits of the same sets. No other not-recently-used bit changes during the walk. fetch_req_ready and res_ready fall first, and the walk's first cycle follows the first cycle in which both are low, so a request or resolution that transfers just before they fall is served ahead of the walk. They stay low until the walk ends, and P0 issues nothing but the walk meanwhile. STATUS bit 0 is high while it runs. After an MBIST run the walk starts in the cycle after mbist_active falls, so in that one cycle STATUS shows neither bit 0 nor bit 1 while the readies are still low, and P0 issues nothing.

In the walk's first cycle the install queue is emptied, together with any entries pushed in that cycle, which are not counted. Installs already probed and a target rewrite still waiting are discarded. Entries that the predecoder pushes later in the walk are kept and installed after it. Lookups in flight complete normally, and queued predictions are kept and presented. After a FLUSH walk each thread resumes from its next fetch address, including a redirect from P3 that arrived during the walk. After the walk that follows a core reset or an MBIST run both threads wait for a fetch request.

Control registers
-----------------

The AXI4-Lite port runs on axi_clk, with 8-bit addresses and 32-bit data, and every response is OKAY. It takes one write and one read at a time. axi_awready and axi_wready are registered and rise together for one cycle, in the cycle after both valids are seen with no write response pending, so a write address and its data transfer together. axi_bvalid rises in the next cycle and stays high until axi_bready. axi_arready likewise rises for one cycle after axi_arvalid is seen with no read response pending, and axi_rvalid rises in the next cycle and stays high until axi_rready. wstrb selects the bytes written. All eight address bits are decoded, so other addresses, unaligned ones included, read 0 and ignore writes. Unnamed bits read 0. A write reaches the core within two clk cycles of its acceptance. The core takes CTRL through one more register in clk, so a new CTRL value acts one clk cycle after the AXI register holds it.

.. list-table::
   :header-rows: 1
   :widths: 7 16 12 12 53

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CTRL
     - RW
     - 0x0000007F
     - 0 thread 0 enable, 1 thread 1 enable, 2 unconditional table enable, 3 conditional table enable, 4 return table enable, 5 install (predecode) enable, 6 prefetch enable
   * - 0x04
     - PF_DEPTH
     - RW
     - 0x00000002
     - 2:0 lines requested after a call's or return's target line, 0 to 7
   * - 0x08
     - FLUSH
     - W1S, R
     - 0
     - 0 a write with wstrb[0] and wdata[0] set requests a walk, reads 1 from that write until a walk has completed its last row after it, and during every other walk
   * - 0x0C
     - STATUS
     - RO
     -
     - 0 walk running, 1 MBIST running, 2 core in reset, 3 thread 0 stopped, 4 thread 1 stopped
   * - 0x10
     - LINE_DROPS
     - RO, write clears
     - 0
     - 15:0 installable entries beyond the first four of a line
   * - 0x14
     - QUEUE_DROPS
     - RO, write clears
     - 0
     - 15:0 install queue entries dropped because the queue was full
   * - 0x18
     - PREFETCH_DROPS
     - RO, write clears
     - 0
     - 15:0 prefetch requests dropped because the prefetch queue was full

A cleared thread enable masks that thread's candidates and its training, and a cleared table enable masks that table's candidates, installs and training. Entries already in the install queue are still installed. Lookups apply the thread and table enables of their P2 cycle, the predecoder those of the cycle in which the fill register holds the line, and a resolution those of cycle c+1. A call or return in P3 starts a prefetch sequence only if the prefetch enable is set in that cycle, and a sequence requests a line only if the enable was set in the cycle before. A thread is stopped (STATUS bits 3 and 4) during a core reset, and while it waits for a fetch request after a core reset, a misprediction or an MBIST run. The drop counters count in the clk domain and saturate at 0xFFFF, and a core reset clears them. A write to a counter's address with at least one strobe bit set clears it, whatever its data. A clear and an increment in the same clk cycle leave 0.

TAP and MBIST
-------------

The TAP is a block-level IEEE 1149.1 test access port on tck, which starts the memory test and reads its result. Its controller, instruction register and MBIST_CTRL are cleared asynchronously by trst_n and stay out of the scan chains.

Test access port
~~~~~~~~~~~~~~~~

The controller has the 16 states of the standard and moves on each rising edge of tck under tms. Five rising edges with tms high take it to Test-Logic-Reset from any state. The instruction register has 4 bits and captures 0001 in Capture-IR. Every register shifts from bit 0, with tdi entering at its top bit and tdo showing bit 0. A new instruction takes effect at the rising edge of tck that leaves Update-IR. In Test-Logic-Reset the instruction becomes IDCODE at each rising edge of tck, and trst_n sets it at once. The data registers share one shift register, which trst_n clears. tdo and tdo_en are registered on the falling edge of tck. tdo_en is high from the first falling edge in Shift-IR or Shift-DR to the first falling edge after leaving it, and tdo is always driven. After trst_n both are 0.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - 0001
     - IDCODE, selected in Test-Logic-Reset
     - IDCODE
     - 32
   * - 1000
     - MBIST_CTRL
     - MBIST_CTRL
     - 1
   * - 1001
     - MBIST_STATUS
     - MBIST_STATUS
     - 16
   * - 1111 and the 12 other codes
     - BYPASS
     - BYPASS
     - 1

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - Capture-DR loads
     - Update-DR does
     - reset value
   * - IDCODE
     - 31:0 IDCODE_VALUE
     - IDCODE_VALUE
     - nothing
     - constant
   * - BYPASS
     - 0
     - 0
     - nothing
     - none
   * - MBIST_CTRL
     - 0 start
     - the start bit
     - sets start to bit 0 at the rising edge of tck that leaves Update-DR
     - 0, by trst_n or in Test-Logic-Reset
   * - MBIST_STATUS
     - 0 busy, 1 done, 15:2 fail of macros 13 to 0
     - the status, through the synchronizers in tck given in section Memory test
     - nothing
     - 0x0000 from the fourth rising edge of tck after a core reset has held two clk cycles

IDCODE_VALUE is a parameter, 32'h1B7B0001 in the delivered netlist. Its fields follow the standard.

.. list-table::
   :header-rows: 1

   * - IDCODE bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xB7B0
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

The manufacturer field is 0, which names no JEDEC manufacturer. A chip that needs a registered code sets IDCODE_VALUE before synthesis.

MBIST_CTRL is written only on Update-DR with MBIST_CTRL selected, and it is cleared at once by trst_n, and at each rising edge of tck in Test-Logic-Reset, as the instruction is. MBIST_STATUS is read only. Its bits are sampled on every rising edge of tck and captured in Capture-DR.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bit
     - name
     - meaning
   * - 0
     - busy
     - the controller is running a march
   * - 1
     - done
     - the last march completed and start is still 1
   * - 2 + m
     - fail m
     - macro m failed a compare in the last run, sticky

The fail bit of each macro, with its instance and its place in the floorplan, is given below. Positions are the lower-left corners in block coordinates, read from the final database of route-10.

.. list-table::
   :header-rows: 1

   * - macro
     - status bit
     - instance
     - holds
     - row
     - orientation
     - x, y (um)
   * - 0
     - 2
     - u_uncond[0].u_macro
     - unconditional way 0
     - north
     - MY
     - 44.064, 95.664
   * - 1
     - 3
     - u_uncond[1].u_macro
     - unconditional way 1
     - north
     - R0
     - 72.792, 95.664
   * - 2
     - 4
     - u_uncond[2].u_macro
     - unconditional way 2
     - north
     - MY
     - 118.314, 95.664
   * - 3
     - 5
     - u_uncond[3].u_macro
     - unconditional way 3
     - north
     - R0
     - 147.042, 95.664
   * - 4
     - 6
     - u_uncond[4].u_macro
     - unconditional way 4
     - south
     - MY
     - 44.064, 2.160
   * - 5
     - 7
     - u_uncond[5].u_macro
     - unconditional way 5
     - south
     - R0
     - 72.792, 2.160
   * - 6
     - 8
     - u_uncond[6].u_macro
     - unconditional way 6
     - south
     - MY
     - 118.314, 2.160
   * - 7
     - 9
     - u_uncond[7].u_macro
     - unconditional way 7
     - south
     - R0
     - 147.042, 2.160
   * - 8
     - 10
     - u_cond[0].u_macro
     - conditional ways 0 and 1
     - north
     - MY
     - 89.532, 104.064
   * - 9
     - 11
     - u_cond[1].u_macro
     - conditional ways 2 and 3
     - north
     - R0
     - 109.944, 104.064
   * - 10
     - 12
     - u_cond[2].u_macro
     - conditional ways 4 and 5
     - south
     - MY
     - 89.532, 2.160
   * - 11
     - 13
     - u_cond[3].u_macro
     - conditional ways 6 and 7
     - south
     - R0
     - 109.944, 2.160
   * - 12
     - 14
     - u_return[0].u_macro
     - return way 0
     - north-west corner
     - MY
     - 2.160, 131.664
   * - 13
     - 15
     - u_return[1].u_macro
     - return way 1
     - south-west corner
     - MY
     - 2.160, 2.160

Macros 0 to 7 are fakeram_256x64 (16.72 x 42.00 um), 8 to 11 fakeregfile_128x64 (8.36 x 33.60 um) and 12 and 13 fakeram7_64x28 (14.63 x 6.00 um).

The TAP implements these parts of IEEE 1149.1 and leaves out the rest:

.. list-table::
   :header-rows: 1

   * - part of the standard
     - in this TAP
   * - tck, tms, tdi, tdo and the optional test reset
     - implemented, with trst_n acting asynchronously
   * - controller state diagram
     - implemented
   * - instruction register capturing 01 in its two low bits
     - implemented, capturing 0001
   * - BYPASS on the all-ones code
     - implemented, and on every code without a register of its own
   * - IDCODE, selected in Test-Logic-Reset
     - implemented
   * - boundary-scan register with EXTEST, SAMPLE and PRELOAD
     - not implemented, since the block has no chip pins
   * - INTEST, RUNBIST, CLAMP, HIGHZ and USERCODE
     - not implemented
   * - tdo at high impedance outside Shift-IR and Shift-DR
     - not implemented, tdo is always driven and tdo_en marks when it is valid
   * - instruction and data registers updated on the falling edge of tck in Update-IR and Update-DR
     - not implemented, they are updated on the rising edge that leaves those states, half a period later

The block's TAP joins the chip's TAP chain in series. tck, tms and trst_n are shared with the other TAPs of the chain, tdi comes from the TAP before it and tdo goes to the TAP after it or to the chip's TDO pad. tdo_en changes with tdo, so it can enable the pad's driver or select the block in a chain multiplexer. The block adds four bits to the chain's instruction length and, in BYPASS, one bit to its data length.

Memory test
~~~~~~~~~~~

The start bit reaches clk through a two-flop synchronizer. While it is 1 and the controller is not done, the controller runs March C- on all 14 macros at once, with solid data on every bit. Every element sweeps addresses 0 to 255. A 128x64 takes part in rows 0 to 127 and a 64x28 in rows 0 to 63, so each macro is tested over its own depth and the length of a run is set by the 256x64. The conditional macros are read through the read port and written through the write port with a full mask. Each read is compared in the next cycle, and a mismatch sets the macro's sticky fail bit.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each address
     - cycles
   * - 1
     - up
     - write 0
     - 256
   * - 2
     - up
     - read 0, write 1
     - 512
   * - 3
     - up
     - read 1, write 0
     - 512
   * - 4
     - down
     - read 0, write 1
     - 512
   * - 5
     - down
     - read 1, write 0
     - 512
   * - 6
     - up
     - read 0
     - 256

A run has this exact timing. Edge 0 is the rising edge of clk at which the controller leaves idle, which is the third rising edge of clk after the rising edge of tck that sets start, or the fourth when the first synchronizer flop misses it. Cycle n follows edge n.

.. list-table::
   :header-rows: 1

   * - event
     - clk edge or cycle
   * - busy rises, and the BIST muxes switch to the controller
     - edge 0
   * - fetch_req_ready and res_ready fall
     - edge 1
   * - the 2,560 operations of the march, one per cycle
     - cycles 0 to 2,559
   * - the last read is compared
     - cycle 2,560
   * - busy falls, the fail bits are final, and the BIST muxes switch back
     - edge 2,561
   * - done rises
     - edge 2,562
   * - the invalidation walk, one row per cycle
     - cycles 2,562 to 2,817
   * - fetch_req_ready and res_ready rise
     - edge 2,818

busy is therefore high for exactly 2,561 cycles, and fetch_req_ready and res_ready are low for exactly 2,817. The fail bits reach tck through a two-flop synchronizer, and busy and done through a two-flop synchronizer and one more tck register. A Capture-DR therefore sees busy fall from the fourth rising edge of tck after edge 2,561 and done rise from the fourth after edge 2,562, or one edge later when the first synchronizer flop misses it. A Capture-DR that shows done = 1 took its fail bits from a rising edge of tck at least one tck period after edge 2,561, so the fail bits are stable once done is read as 1. done then stays 1 while start is 1. When start returns to 0 the controller goes idle and clears done, and the fail bits keep their value until the next run starts or a core reset clears them. A start that falls during a run aborts it, and the walk follows.

When a run starts, the core stops issuing, squashes its lookups in flight and its queued predictions, and drops installs already probed and a waiting target rewrite. In cycle 0 P0 issues nothing and the lookups in P1 to P3 are squashed. The prediction presented in cycle 0 can still transfer at edge 1, and from cycle 1 no prediction made before the run is presented. The install queue is held empty for the whole run, so entries that the predecoder finds meanwhile are never installed. A walk in progress is abandoned. A fetch request that transfers at edge 0 or edge 1 is kept, and after the walk its thread issues that address as its next line, not as a fetch request. A resolution that transfers at edge 1 repairs the return stack as usual, but its table updates are lost, since the run rewrites every entry.

Resets
------

rst_n and axi_rst_n are synchronized in their own domains, and each reset ends at the second rising edge of its clock that samples the port high and takes hold at the third rising edge that samples the port low. From that edge the ports are as the table gives, and a transfer at that edge is lost with the rest of the domain's state. rst_n must be held low for at least four clk cycles. trst_n acts asynchronously. No port accepts a transfer while the logic behind it is in reset, and the first cycle after the reset ends (after the walk, for the core ports) can carry a transfer. The core ports' readies are high in it, and the AXI port sees valids presented in it and raises its readies in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - during the reset
     - afterwards
   * - rst_n (core)
     - fetch_req_ready, res_ready, pred_valid and pf_req_valid are low. fill_out still follows fill_in. STATUS bit 2 reads 1 and the drop counters read 0. The AXI registers and the TAP keep their state, and an MBIST run aborts.
     - Queues, pointers and counters are empty or zero, and return stack entries are undefined. The walk runs, and fetch_req_ready rises when it ends, about 260 clk cycles after rst_n rises. Both threads wait for a fetch request. If MBIST_CTRL still holds start, the run begins again after the reset and the walk follows it. The walk after the reset also serves a FLUSH written before or during the reset, and FLUSH reads 1 from that write until the walk ends.
   * - axi_rst_n (AXI)
     - axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are low. A transaction in progress is lost.
     - The AXI registers hold their reset values, and the core uses CTRL 0x7F and PF_DEPTH 2 from then on. The core keeps running. No walk starts, and the drop counters keep their counts. A walk that a FLUSH requested before the reset still runs, but FLUSH reads 1 only while it runs.
   * - trst_n (TAP)
     - The TAP is in Test-Logic-Reset, with tdo_en low.
     - The instruction register holds IDCODE and MBIST_CTRL is 0. An MBIST run in progress aborts, and the walk follows it. The core and the AXI port are otherwise unaffected.

Test modes
----------

scan_en and test_mode are held at 0 in functional use and during MBIST. In shift mode (scan_en 1, test_mode 1) every flop of the clk and axi_clk domains shifts along its chain, and every macro's enables (ce and we, or ren and wen) are forced low so that the macros keep their contents. In capture mode (scan_en 0, test_mode 1) the reset synchronizers are bypassed, so rst_n and axi_rst_n act directly, and the observation flops capture the XOR of each group of eight macro input pins. The TAP and its registers are not in the chains.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - A fetch request of thread a and a taken redirect of thread b in the same P0 cycle
     - The fetch request issues. The redirect waits one cycle in b's next-address register and issues next, a third bubble for b. a's prediction is presented five cycles after its transfer.
   * - A fetch request and a redirect or queued prediction of the same thread
     - The request squashes them (section Pipeline timing).
   * - Two fetch requests of one thread in successive cycles
     - The second squashes the first's lookup. Only the second's predictions are presented.
   * - A lookup and an install or rewrite on a single-port macro
     - The lookup issues and the install waits for an idle P0 cycle. A lookup issued after the write's P0 cycle sees the new entry, and one issued before it sees the old one.
   * - A counter write and a lookup of the same conditional row in one cycle
     - The lookup reads the old counter. A lookup issued in a later cycle reads the new one.
   * - A counter write and a conditional install's write
     - They never share a cycle (section Resolutions).
   * - Two installs to one set
     - The second waits in P0 until the first is written, then probes. It is dropped if it is the same branch and otherwise takes another victim, so both are kept in distinct ways.
   * - A target rewrite and an install that chose the same way
     - The entry written later stands.
   * - A second target rewrite while the first still waits
     - The second replaces the first, which is lost and not counted.
   * - A resolution's install and predecoded entries in one cycle
     - The resolution's entry is pushed first, then the predecoded entries by slot.
   * - A flush and queued installs
     - As given in section Invalidation walk.
   * - A FLUSH write during a walk
     - Accepted, and acknowledged at once if it reaches the core during the walk, with no second walk. A write in the last four cycles of a walk may reach the core after it and start a second walk, and either outcome is correct. FLUSH reads 1 until the last walk ends.
   * - A CTRL, PF_DEPTH or counter write during a walk
     - Takes effect as at any other time.
   * - A FLUSH write during an MBIST run or a core reset
     - Served by the walk that follows the run or the reset. FLUSH reads 1 from the write until that walk ends.
   * - A misprediction's resolution and its fetch request in one cycle
     - The resolution is applied first, then the request.
   * - A misprediction's resolution and a call or return of the same thread in P3
     - A call or return in P3 in the transfer cycle pushes or pops, and the restore in the next cycle sets the pointer regardless. One in P3 in the next cycle is squashed and neither pushes nor pops.
   * - MBIST started during traffic
     - As given in section TAP and MBIST. Predictions already transferred stand, and both threads wait for a fetch request afterwards, except a thread whose request transferred at edge 0 or edge 1 of the run, which issues that address as its next line after the walk.
   * - MBIST started during a walk
     - The walk is abandoned, and a full walk follows the run. A FLUSH that the abandoned walk served reads 1 until the walk after the run ends.
   * - A drop counter clear and a read of that counter
     - The read returns the count before or after the clear. Their order is free within two clk cycles.
   * - A new call or return while the prefetch lines of the previous one are still being requested
     - The new one replaces the remaining lines.
   * - One line requested for both threads
     - Both are requested, since the filter compares thread and line.
