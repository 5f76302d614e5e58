cts-2: designed clock trees
===========================

The clock tree of the first full pass, on the placed database of place-4's flow rebuilt from a clean
build folder (synthesis and placement gave the same figures as place-4). Unlike cts-1, the tree is built
with the hooks of the repository:

- the 18 clock pins of the 14 macros are taken off the clk net before the tree is built, and after it each
  macro gets a BUFx12 of its own, driven from the net of the clk leaf buffer nearest to its clock pin;
- clock wires are estimated on M5 (set_wire_rc -clock -layer M5) instead of the platform's M2-like value;
- axi_clk gets a chain of BUFx4 beside its port until its mean register arrival equals that of clk;
- a clock gate whose enable is short gets up to four BUFx4 ahead of its clock pin;
- timing is repaired once the SDC has been read again on the built tree, with a setup margin of 20 ps on
  the worst 30% of the violating endpoints, the HB delay cells freed for hold, and the nets between the
  BIST muxes and the macro pins kept untouched.

::

  Clock tree: 18 macro clock pins held off the tree
  [INFO CTS-0011]  Clock net "clk" for macros has 454 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3131 sinks.
  Clock tree: 14 macros hung on the register tree of clk
  Clock tree: 9 delay buffers on axi_clk, 5.3 ps from the mean arrival of clk at slow
  Clock tree: 942 nets into the macros kept free of repair
  Clock tree: 64 delay buffers ahead of clock gates
  [INFO RSZ-0094] Found 237 endpoints with setup violations.
  [INFO RSZ-0046] Found 6224 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5979 hold buffers.
  Took 2716 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 30 -setup_margin 20 -verbose

The tree builder counts the 454 clock gates as macro sinks and gives them a tree of their own ahead of the
register tree. Clock arrival at the register clock pins, from the project's clock report (4_clock.txt,
midway between early and late):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
     - port registers, worst offset from the mean (ps)
     - bar (ps)
     - macro pins against the register mean (ps)
   * - clk
     - slow
     - 11,054
     - 342.1
     - 380.8
     - 482.2
     - 140.1
     - 85.6
     - 58.8
     - -2.4 to 28.3
   * - clk
     - fast
     - 11,054
     - 202.0
     - 223.3
     - 284.0
     - 82.0
     - 50.5
     - 58.8
     - -4.1 to 15.4
   * - axi_clk
     - slow
     - 36
     - 361.6
     - 363.8
     - 366.5
     - 4.9
     - 2.7
     - 117.6
     - none
   * - tck
     - slow
     - 91
     - 162.9
     - 173.2
     - 193.2
     - 30.3
     - 6.4
     - 1,000
     - none

The macros now sit within 30 ps of their registers, where cts-1 clocked them about 180 ps early, and the
axi_clk registers reach the clk mean within 17 ps at slow. After repair the flow's own report of the tree
stage (functional case analysis, estimated parasitics) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - worst setup slack at SS
     - -170.4 ps
     - -4.4 ps (TNS -6.1 ps)
   * - worst hold slack at FF, functional
     - not read
     - 4.1 ps
   * - clk spread at SS
     - 218 ps (setup skew)
     - 140 ps (arrival)

Still open after this stage:

- One port register of clk lies 85.6 ps from the mean at SS, against the bar of 58.8 ps (5% of the
  period). The clock report, extended to name the registers beyond the bar and run again on this
  database in a session of its own (estimated parasitics, functional case analysis), finds exactly one:

  ::

    1 port register clock pins beyond the bar
    clk      slow       92.5  u_install_queue.storage[2][85]$_DFFE_PP_/CLK

  It is the head of chain 3, which counts as a port register through scan_in[3]. It sits behind a clock
  gate, a whole subtree later than the mean. The same flop holds the worst scan hold miss, -56 ps at FF
  from scan_in[3] after three HB4 delay cells, so both misses come from where the chain starts. The
  stitcher must start and end every chain on a flop of the ungated register tree.
- Apart from that pin, scan shift hold was left at -6.8 ns of TNS after 5,979 hold buffers. The shift
  mode's hold at sign-off shows what is left after routing.
- The hold buffers add 3.6% of cell area.
- The 14 buffers that hang the macros drive nets of their own names, which Yosys rejects in the written
  netlist. The final stage renames such nets (flow/final_pre.tcl); the check of sign-off on this tree's
  netlist first failed on it.

Sign-off checks on this netlist
-------------------------------

With the nets renamed, `signoff run --only equiv,rtl,structure,crossings,gatesim` was run on a copy of
this database (the other checks need the routed database):

.. list-table::
   :header-rows: 1

   * - check
     - result on the cts-2 netlist
   * - equiv
     - proved equal to the synthesized netlist with scan_en and test_mode at 0
   * - structure, crossings
     - pass
   * - gatesim
     - 23 of 24 items; the review run fails at cycle 3140 from every start on the layout netlist (the
       same on the placed one), in its review-R3 check
   * - rtl
     - 57 of 11,185 registers and 10 of 1,258 macro inputs differ from the RTL

The review-R3 check fills the tables, shifts the scan chains for 2,000 cycles and then expects the same
predictions as before. In the RTL the flops keep their state while scan_en is high, but in the scanned
netlist every flop of clk and axi_clk shifts, as the interface specification states, so the pipeline comes
out of the shift with chain data in it. The check assumes the RTL and cannot pass on a netlist. It stays in
the bench, and the miss is listed.

The rtl check's differences came from synthesis. The predecoder's unpacked stage1_immediate and
stage2_immediate arrays were packed into two wide registers under other names, and bit 0 of the install
engine's pending_data and of the rewrite buffer, a valid bit that is always set, was removed as a
constant. The RTL now declares both arrays packed and stores neither bit. On the floorplan netlist of the
changed RTL, `signoff run --only rtl,equiv` proves equivalence and passes the rtl check:

::

  note: not a full proof: 1 of 35568 compare points rest on 20000 random cycles (u_predecode.stage2_excess[1])
