Beryl-BTB design review
=======================

The plan was reviewed before design work, from the requirements and the plan alone. The review worked concrete cases through it step by step, recomputed its budgets, and kept only faults that could be shown with a failing case. The plan was changed for every finding. Findings 1 to 11 come from the review of the first plan. R1 to R4 come from the review of the revised architecture. Each row names the testbench run (``+test=NAME``) that covers it, or the flow check where the finding is outside the testbench's reach.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Thread 0's fetch request transfers in cycle 0 and thread 1's taken redirect takes P0 in cycle 1, so thread 0's prediction is presented in cycle 6, one cycle over the five-cycle bound. An install in P0 delays it the same way.
     - high
     - The registered fetch request is first in P0. A displaced redirect waits one cycle in its thread's next-address register, which costs that thread a third bubble.
     - ``+test=redirect``
   * - 2
     - An indirect jump installed with target T1 resolves to T2. Its install probe finds the same tag and slot and is dropped, so the entry keeps T1 and mispredicts every time.
     - high
     - A mispredicted indirect branch that hit has the named way's target rewritten in an idle cycle, without a probe. Only installs are dropped on a probe hit.
     - ``+test=install_update``
   * - 3
     - A conditional at counter 10 resolves not taken and falls to 00. From then on it is passed over and never named, so a later taken outcome cannot train it and its counter never rises again.
     - high
     - pred_meta carries the way, slot and counter of every conditional passed over, and the resolution returns the way and counter of the branch.
     - ``+test=install_update``
   * - 4
     - With both threads streaming no P0 cycle is idle. Forcing an install slot once the queue is half full would cost 125 to 250 lookups per 1,000 cycles, against one lookup per cycle.
     - high
     - Installs use idle P0 cycles only, and dropped entries are counted. lookups_per_kcycle is measured with a valid line on the fill bus every cycle.
     - ``+test=workload`` (lookups_per_kcycle with a fill line every cycle), ``+test=install_update`` (installs complete while pred_ready is low)
   * - 5
     - At power-up trst_n is low and tck is stopped. A synchronous TAP reset never acts, so MBIST_CTRL can wake with start set and take every macro through the BIST muxes during traffic.
     - high
     - The TAP controller, the instruction register and MBIST_CTRL are cleared asynchronously by trst_n (DFFASRHQNx1) and kept out of the scan chains.
     - ``+test=tap_reset``, and the four-state reset simulation with tck stopped
   * - 6
     - A mispredicted resolution restores the return stack pointer, and then a wrong-path call in P3 pushes before the fetch request squashes it. In the other order the restore undoes calls of the correct path. Every later return is off by one.
     - high
     - A mispredicted resolution restores the pointer, applies the branch's own push or pop, squashes the thread and stops it until its next fetch request. The resolution must transfer no later than that request.
     - ``+test=return_stack``
   * - 7
     - A line with conditionals in slots 2, 7 and 11 arrives while P0 is idle. Three probes read the set before the first write, pick the same invalid way, and only the last entry survives.
     - high
     - An install waits in P0 while another install to the same table and set is between its probe and its write.
     - ``+test=install_update``
   * - 8
     - The mbist mode clocked only clk and tck, so the AXI registers were unclocked and the axi_* ports unconstrained in that mode.
     - medium
     - axi_clk runs at 2.352 ns in the mbist mode, with its port budgets.
     - no testbench run, sign-off in the mbist mode
   * - 9
     - The redirect-loop budget assumed SLVT gate delays and a 60 ps clock to output without saying so, and left out the derate of the clock branches. In RVT the loop takes about 1,250 ps and P2 about 1,300 ps, against 1,176 ps.
     - medium
     - The loop, P2 and the predecoder are mapped low-Vt with SDFHx4 launch registers, the clock-branch derate is in the budget, and the SLVT share stays under 25%.
     - no testbench run, placed timing at SS
   * - 10
     - Six VDD bumps carry 26 mA each. With sparse straps the M8 and M9 sheet takes 1.1% to 2.0% and the M5 straps over a 256x64 another 0.8%, close to the 3% limit.
     - medium
     - M8 and M9 are close to solid (each rail at least 40% of both layers), M5 and M6 run at the platform's pitch over the macros, and the IR drop is estimated on the floorplan before placement.
     - no testbench run, the project's own IR script
   * - 11
     - One RAS_DEPTH step moves about 150 instances, about 1,800 over the accepted range, while placement and routing add about 8,000. Set from the first synthesis, the block lands near 58,000.
     - medium
     - The count is sign-off's placed cell count of the routed block. RAS_DEPTH is set from the first placed run, and a remaining gap is recorded against the planned size, never closed by adding logic.
     - no testbench run, the first placed run's instance count
   * - R1
     - Thread 1 misses on line L, and the L2 interface returns L on the fill bus, which carries no thread. The predecoder cannot tag the entries with thread 1, so thread 1's lookups of L never hit them.
     - high
     - fill_in bit 555 carries the thread of the request that brought the line, and the predecoder tags every entry with the thread held in the fill register. The new output pf_req_thread gives the thread of each prefetch request, and the prefetch filter compares thread and line.
     - ``+test=review`` (lines filled and prefetched for thread 1), ``+test=prefetch`` (one line for both threads)
   * - R2
     - FLUSH is written while both threads stream. The walk has the last place in P0 and P0 has no idle cycle, so the walk never advances and FLUSH reads 1 indefinitely.
     - high
     - The walk owns P0 for exactly 256 cycles, and no lookup or install issues meanwhile. Each thread keeps its next fetch address, including a redirect that arrives in the walk's first cycles, and resumes from it afterwards. Probed installs and a waiting target rewrite are discarded, the install queue is emptied, and lookups in flight complete.
     - ``+test=control`` (flush under two-thread traffic)
   * - R3
     - A stuck-at fault on the functional side of a BIST mux (an index, data or enable bit of a macro) is seen by no scan flop, because the macros are not scanned, and MBIST drives the macro through the other mux input.
     - high
     - 162 observation scan flops beside the macros (10 per 256x64, 18 per 128x64, 5 per 64x28) capture XOR groups of eight macro input pins at the BIST mux outputs. They are clocked through a clock gate enabled by test_mode and kept through synthesis, but the floorplan's removal of dead logic takes them out of the layout, so the routed block does not have them. Every macro's enables are forced low while scan_en is high, so that shifting keeps the macro contents and a pattern can preload a macro and read it back.
     - ``+test=review`` (macro contents survive scan shift), and the scan shift simulation
   * - R4
     - One thread runs straight-line code with pred_ready high. Its four-entry prediction queue covers only the four lookups in flight and the port cycle, so it issues four lookups in five cycles, 800 per 1,000 cycles, against one lookup per cycle.
     - medium
     - Each thread's prediction queue has six entries, and freed space is registered. The workload run reports lookups_1t_per_kcycle (one thread on straight-line code, pred_ready high, over 1,000 cycles) against its own goal of at least 1,000.
     - ``+test=workload`` (lookups_1t_per_kcycle), ``+test=review``
