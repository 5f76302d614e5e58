# Beryl-BTB

Beryl-BTB is the split branch target buffer of one core's front end. Each cycle it predicts where one of
the core's two hardware threads fetches next, and it learns branches from lines passing on the fill bus,
from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It holds an
unconditional table (2,048 entries in 8 x fakeram_256x64), a conditional table (1,024 entries in
4 x fakeregfile_128x64) and a return table (128 entries in 2 x fakeram7_64x28), two circular return
stacks, an AXI4-Lite control port, an IEEE 1149.1 TAP and a March C- memory BIST. It is one flat level,
`beryl_btb`, in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

![layout](doc/images/layout.png)

The final database of route-19, the run of record of release 1.2, 208 x 140 um, with the standard cells
coloured by unit and the supply grid and fill left out. The eight 256x64 and four 128x64 macros stand in
two rows along the north and south edges, with the two 64x28 macros in the west corners, and the logic
fills the band between the rows, with the fill register across its middle. The observation flops of the
macro inputs, the last XOR cells of their parity trees, the tap buffers on the macro pin nets and the
observation clock delay buffers are drawn in magenta, at the macro pin edges and in the channels. A cell
that the netlist names without a unit takes the unit of most of its loads.

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 9415ebe (built from 46531fc) | route-15 | SIGNOFF PASS, and the release run passed (30 checks) | first signed-off block; the observation flops of review R3 are not in its layout |
| 1.1 | 05144e6 | route-18 | SIGNOFF PASS, and the release run passed (30 checks) | the 162 observation flops of review R3 in the layout, timed at speed, with scan capture patterns and new checks, and a reroute of the net of the router's one missed spacing marker ahead of the ECO stage |
| 1.2 | f4a7b4c | route-19 | SIGNOFF PASS, and the release run passed (30 checks) | prefetch requests stay in the target's 4 KiB page; FLUSH reads 1 until the walk that serves it has ended, through MBIST runs and core resets; MBIST done rises one cycle after the last fail bit and reaches tck one register after the fail bits; a new layout from synthesis, with SLVT cells on the install-queue clock gate enables and hold buffers or SLVT flops on 36 fill and scan inputs |

Release 1.0 stays buildable from its own commit with `make signoff`, release 1.1 from 05144e6, and release
1.2 from f4a7b4c. Release 1.2 was first made as an ECO of the page rule on 1.1's final database
(runs/eco-1.rst); its scripts stay in eco/ and run at commit d76f4d5, but the release was laid out anew
once the FLUSH and MBIST repairs needed RTL changes, and the new layout uses only eco/patch_db.py and
eco/route_nets.py, for its hold buffers. Route-16, the first run of 1.1, kept every margin of 1.0 but left
one M3 corner-to-corner spacing marker that detailed routing had not counted; route-18 routed that net again
with every other net held (runs/route-17.rst), and that list is empty in route-19's layout.

## Targets and results

Figures come from route-19, the run of record of release 1.2: `make signoff SIGNOFF_CORES=14` on a clean
checkout of commit cee19b6 with an empty build folder, in the workspace that holds the locked limits, moved
to f4a7b4c on the way (the tree stage's SLVT step and the hold repairs of the DRC stage), each time going on
from the stage that changed (runs/route-19.rst). Main figures are in runs/signoff.csv, which that command
writes. The verdict is SIGNOFF PASS at beryl_btb: 29 checks pass, and frozen, antenna, rebuilt, levels and
record do not apply. Every own check passed.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative, every mode | +5.0 ps at SS in func, capture and mbist, +44.6 ps in shift | route-19 sign-off |
| hold | not negative at SS, TT and FF | +9.5 ps at SS, +5.4 ps at TT, +0.06 ps at FF in func, shift and capture and +0.04 ps in mbist | route-19 sign-off |
| clock skew at port registers | within 5% of the period (58.8 ps) or 30 ps of the mean | 46.8 ps at SS and 20.8 ps at FF, no port register over the bar | route-19 sign-off, own clock report |
| clock slew | at most 60 ps | 48.2 ps, sign-off's clock slew figure | route-19 sign-off |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | route-19 sign-off, bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | route-19 sign-off, bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | route-19 sign-off, bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | route-19 sign-off, bench workload |
| die area | at most 29,047 um2 (outline fixed at RTL freeze) | 29,047 um2, 207.684 x 139.86 um | route-19 sign-off |
| instances | about 50,000 | 58,639 cells and 14 macros, the planned size as corrected in the specification's Size section; 2,377 hold buffers of the flow and 11 of the DRC stage | route-19 sign-off, final netlist |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | 52.8% of the core fixed at freeze (runs/rtl-freeze.rst); 59.3% after routing | route-19 sign-off |
| SLVT share | at most 25% of cells | 18.4% (10,762 of 58,639 cells) | route-19, own layout figures |
| static IR drop | at most 3% per rail, own check aiming at 2.8% | own check: 1.91% on VDD, 1.74% on VSS at 1.25 times the workload (extracted parasitics); sign-off: 1.81% on VDD | route-19 |
| scan chains | 16, lengths within one flop, placement-ordered, lockup latches between clocks | 703 to 704 flops, one lockup latch; the scan shift simulation of the final netlist passes every chain, leaves the 14 macros unchanged, and its 12 capture patterns set all 1,240 functional BIST mux inputs to 0 and 1 and match the synthesized netlist on 135,060 unloaded bits | route-19, own checks |
| observation flops (review R3) | in the layout, captured at speed | 162 of 162 in the final database, none removed by the floorplan; each holds the parity of its macro pins in the observation simulation of the final netlist | route-19, own checks |
| reset | no control output unknown after reset | the four-state reset simulation of the final netlist passes | route-19, own checks |
| constraints by mode | budgets, derates and exceptions of the specification | sdc, constrained and exceptions pass every item in all four modes | route-19 sign-off |
| MBIST and review checks on the routed netlist | every macro passes | gate simulation passes all 24 runs on the synthesized and final netlists | route-19 sign-off |
| routing, DRC and LVS | clean | routing, DRC and LVS pass; DRC on the 59 of 294 windows that the record run drew, eight further draws (seeds 2 to 9) covered 195 windows together without a marker; 99 windows were never checked | route-19 sign-off, further DRC draws |
| slew | at most 0.32 ns | no pin over at any corner (electrical, 25 of 25 items) | route-19 sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 caught and 20 of 20 in control logic | route-19 sign-off |
| coverage | 90% of lines and branches from RTL freeze | 99.1% of lines, 98.8% of branches | route-19 sign-off |

## Status

Closed: the trial netlist, the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the full RTL, the testbench, the constraints of the four
modes and the whole flow to GDS. RAS_DEPTH is fixed at 12, and every high finding of both design reviews
has its bench check, all passing. Of the second review's four cases, the fill bus carries the requesting
thread in bit 555 and the prefetch request carries pf_req_thread, the walk owns every P0 cycle, scan_en
blocks macro writes, and the prediction queues hold six entries.

Closed with release 1.0 (route-15): the block was signed off without the observation flops of review R3,
which the floorplan's removal of dead logic took out of the layout (runs/route-14.rst, runs/cts-5.rst).

Closed with release 1.1 (route-18): review R3 is covered in the layout. The 162 observation flops and
their parity trees are in the final database, a post-freeze change of the RTL made for review R3 and for
the capture setup miss of cts-5. The trees are a module of their own, built on the macro pin nets, with
interleaved groups so that every functional net into the macros changes some parity, and the first two
pins of each group enter through the last two XOR cells, which the RTL places. The flops run on clk and
capture in every mode, the tree stage clocks them about 60 ps late, and no chain ends on one
(runs/cts-6.rst). The test structure was reviewed against the requirements and the changed plan, and its
four serious and three minor findings are in the review table as T1 to T7. The scan shift simulation of
the final netlist loads, captures and unloads patterns checked against the synthesized netlist, and fails
on a copy of the final netlist whose index bit of u_uncond[3] is stuck at a BIST mux input. Route-16's
one missed spacing marker is repaired ahead of the ECO stage (runs/route-17.rst). `make signoff` from
scratch took 3 h 16 min (route-18: 15 cores, 48 GB, 14 threads for routing and sign-off), of which detailed
routing took 1 h 23 min and the DRC stage 9 min.

The release run of sign-off passed on route-18 (30 checks, runs/route-18.rst), ten DRC draws passed on
196 of the 294 windows, and the hand-off views and the chain definition were built from route-18 and
checked. signoff/pending is empty.

Closed with release 1.2 (route-19): prefetch requests stay in the target line's 4 KiB page; FLUSH reads 1
from the write until a walk has completed its last row after it, also across an MBIST run that abandons
its walk, a second write during a run, and a core reset, since the pending bit now lives on the AXI side
and clears only when no walk is due; MBIST done rises one clk cycle after the last fail bit is set, and busy
and done pass one more tck register than the fail bits, so a status that shows done holds settled fail bits.
The bench's new tests fail on the RTL before the repair (runs/route-19.rst), and three planted faults,
among them a coupling fault that only the last read of March C- finds, fail the bench as they must. The
interface specification also states the rules that a reader had to guess (the order of the threads' next
lines, when CTRL enables act, which PF_DEPTH a sequence uses, when a reset takes hold, and more), and its
sentence on when an install sets its not-recently-used bit is corrected. The layout is new from
synthesis: route-19 is `make signoff` from a clean checkout of cee19b6 with an empty build folder, moved to
f4a7b4c as the tree stage and the hold repairs were added, and its verdict is SIGNOFF PASS with every own check passing.

The release run of sign-off passed on route-19 (30 checks), nine DRC draws passed on 195 of the 294
windows, and the hand-off views and the chain definition were built from route-19 and checked.
signoff/pending is empty.

Open: the DRC draws over the 99 windows that no draw has taken. The weaknesses below stand.

Known weaknesses:

- A mutant of the MBIST controller (`state == IDLE` with a bit stuck), drawn at commit 2c66615, survives the
  bench: it only moves the rise of the MBIST busy bit by one cycle, which the specification leaves free.
  The draw of the frozen RTL catches all of its mutants.
- The third phase of the random run (`+test=mixed`) is checked against the program image only, not
  against the exact table model, because the traffic task resets the exact mode.
- The reference model does not model MBIST or the TAP, and it compares prediction order, the fixed
  pipeline timing and register reads, not the predecoder's latency or the cycle of each install.
- The bench's review-R3 check counts macro writes and compares the macro contents through a shift; it does
  not see a read enable left high in shift, which the project's scan shift simulation checks.
- Sign-off's power figure counts each macro twice, its Liberty power and the specification's full-rate
  figure on top, so the power and IR figures of sign-off are high. The own IR check loads the macros with
  the specification's figure only.
- Detailed routing ends with its own count at 0 but leaves markers on the borders of its work regions,
  which the router's checker finds afterwards (route-19: 759 markers, 58 of them between two nets).
  Sign-off's routing check reports none of them, and the DRC draws checked 195 of the 294 windows, so
  an unchecked window may hold one. The flow's scan lists them in build/flow/reports/.../5_3_drc_scan_0.txt.
  The DRC repair and the hold buffers take their lists from sign-off's reports of the same layout, and the
  router does not keep corner spacing to held wires, so a changed flow input that moves routing needs both
  lists read again from sign-off.
- A whole detailed route takes about 1 h 20 min to 1 h 30 min on 14 threads of this machine (16 CPU hours,
  up to 32 GB). A reroute after an ECO costs nearly as much, so the ECO stage repairs only by
  threshold-voltage swaps; repair with new cells (ECO_REROUTE=1) has been tried on a window only.
- The ECO stage repairs slew only by a faster flavour of the driver. A miss that SLVT does not cure, or
  whose driver has less than 40 ps of hold slack, stays until a route repairs it with new cells.
- The 16 install-queue clock gates still need four delay buffers each for their short enables, which puts
  their 1,488 registers 80 to 100 ps after the mean; the enables' logic was not restructured.
- The stitch orders each chain through whole clock-gate groups, and a step between two groups can be long.
  Long hops are not buffered; route-15 has no slew miss on them.
- The SRAM timing rests on the typical-only macro views, so figures on paths through the macros are
  estimates.
- The observation flops' capture patterns are the project's own 12 patterns, chosen to set every
  functional BIST mux input to both values. No ATPG was run, and no fault coverage is graded. At-speed
  patterns launched from the P1 data registers need a preloaded macro, since the macro outputs are not
  bypassed in test mode, and the fail bits of MBIST have no injection, so their path into the TAP is tested
  in simulation only (review T2, T3).
- The group check merges nets structurally; nets that are logically equal but built differently could
  hide a shared net that it reports as observed.
- The reset inputs' bound (set_max_delay with the clock latency ignored) does not benefit from the later
  clock of the observation flops, so the paths from rst_n into them have their own small margin.
- The bench's page assertion sees only the ports. It takes every taken jump, call or return
  that leaves the prediction port as a possible start of a sequence, so a jump target in the next page can
  cover a request that ran past its page; it allows seven lines after a start whatever PF_DEPTH is; and
  after a fetch request, a misprediction, a walk, MBIST or a reset it leaves the thread's requests of the
  next 24 cycles and up to four queued ones unchecked. On release 1.1's RTL it reported one of the seven
  page crossings of the mixed run. The directed cases of the prefetch run check every request exactly.
- The functional ECO of eco/ (run at d76f4d5) finds changed registers by random simulation (4,096 words).
  Its router rounds (eco/route_nets.py), which route-19's hold buffers use too, take held nets beside a
  corner-spacing marker into the route and can chain: buffers ahead of 36 fill register inputs left 12
  markers after four rounds (runs/route-19.rst), so 25 of those registers took SLVT flops instead.
- Hold at FF is met by 0.04 to 0.06 ps on fill_in[165] into its register (route-19 sign-off). Sign-off reads
  the input port paths about 2.4 ps worse than the flow's own timing, which sees them at the fast corner
  with the slow corner also loaded, so the flow's ECO stage does not see these misses; the hold buffer and
  SLVT flop lists are read from sign-off instead.
- The simulations have no metastability. The bench's check that MBIST done never reaches tck ahead of the
  fail bits rests on the synchronizer depths that the interface specification gives (fail bits sampled two
  tck edges before Capture-DR, busy and done three), applied to the clk and tck edge times seen at the
  ports. Only two tck edges are placed in the critical window, 0.301 ns after edges 2,561 and 2,562, and the
  edge checks are skipped for a run started during a walk, one whose start is held through a core reset and
  one aborted by trst_n.
- The FLUSH tests read the register every 28 or so cycles, so the cycle in which FLUSH falls after its walk
  is not pinned. A FLUSH written in the last four cycles of a walk, and FLUSH across an AXI reset, have no
  directed test.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `btb_pkg.sv` first |
| tb/ | the self-checking testbench and the behavioural models of the three macros |
| model/ | the Python reference model and its comparison with the RTL |
| constraints/ | SDC by mode (func, shift, capture, mbist), in ps, and the parts they share |
| flow/ | OpenROAD-flow-scripts configuration, hooks and the floorplan generator |
| scripts/ | the project's own checks and report scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan, interface) and the design review |
| runs/ | the table of flow runs and a record of each run that decided something |
| eco/ | the ECO of the page rule on release 1.1's final database (runs/eco-1.rst): the RTL, model and bench patches, the cone finder, the database patch, the router with held wires and their make targets. Release 1.2 was laid out anew, so neither the build nor CI uses the patches, the cone finder or eco/eco.mk, which run at commit d76f4d5 with signoff/beryl_btb_eco1.toml; the DRC stage uses the database patch and the router for its hold buffers |
| tests/ | bad inputs for the project's own checks, the model's harness and the planted faults of the benches |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with OpenROAD,
Yosys with read_slang, Verilator 5 and Icarus Verilog 13, Python 3.11, and the ASAP7 kit of
OpenROAD-flow-scripts. Only SIGNOFF PASS from `signoff` signs the block off.

## Commands

| command | what it does |
|---|---|
| `signoff run signoff/beryl_btb.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/test` | the test command (`make test`): lock, design, every bench run, coverage, the mutants and the planted faults (a stuck macro bit, a coupling fault that only the last read of March C- finds, and a line generator that ignores the page end); the throughput goals are judged with the locked die-area goal in the whole run, which alone has the layout |
| `make model` | the reference model against the RTL on three seeds |
| `make synth`, `make floorplan`, `make place` | the flow up to a placed database in build/flow |
| `make cts`, `make route`, `make eco`, `make gds` | the flow on from placement to the clock trees, the routed database, the router's DRC scan, the DRC repair and the timing ECO on it, and the GDS; `ROUTE_LAST_PASS=N` ends detailed routing after pass N, `ECO=0` leaves the DRC scan and repair and the ECO stage out, flow/drc_repair_nets.txt names the nets that the DRC repair routes again with every other net held (runs/route-17.rst; empty for this layout, and at 05144e6 the net of route-16's marker), flow/hold_buffer_pins.txt the register pins that take a hold buffer after it, placed and routed with every other cell and wire held by the scripts of eco/ (runs/route-19.rst), and `ECO_REROUTE=1` lets the ECO add cells and route them |
| `make drc-markers-test` | the merge of the router's checker reports that chooses the nets of the DRC repair, on a good case and on a report line it cannot parse and a tile that did not report |
| `make signoff` | the flow to GDS, the whole `signoff run` with `--record` into runs/signoff.csv, and the own checks, the final layout check, the removed cells, the observation simulation and the own IR check on the final database; it fails if any of them fails |
| `make own-checks`, `make own-checks-selftest` | scan shift simulation through every chain with load, capture and unload patterns checked against the synthesized netlist, four-state reset check and layout figures, and each of them on its bad input (a stuck BIST mux input among them) |
| `make observe-rtl`, `observe-synth`, `observe-final`, `observe-test` | the observation flops in test mode against the parity of their macro pins, on the RTL, the synthesized netlist and the final database, and the check on its bad inputs |
| `make observe-groups`, `make observe-groups-test` | every functional net into the macros changes the parity of some observation group (RTL), and the check on contiguous groups |
| `make check-layout-final`, `make removed-cells` | the layout check on the final database, every observation flop included, and what the floorplan's removal of dead logic took, by kind |
| `make own-ir`, `make own-ir-selftest` | static IR drop from gate-level activity of the workload and MBIST runs at 1.25 times the heavier, and the check on a limit it cannot meet and on a power file that lacks an instance |
| `make check-power-sources`, `make check-power-sources-test` | the bump feed points of the floorplan against signoff/power_sources.toml, and the check on a changed copy |
| `make handoff`, `make handoff-check-test` | the integration views in build/handoff, checked against the RTL's ports, and the check on a broken copy |
| `make ci` | what CI runs (`.ci/run`): the test command, the model, the DRC repair's marker merge and its bad inputs, the group check, the observation simulation on the RTL and the synthesized netlist, the flow through placement, the layout check, the removed cells and the bad inputs of each, `signoff run --early` on the placed database, and the feed-point check |

build/ should be a link to a folder outside the checkout, so that a fresh checkout starts empty.

## Hand-off views

`make handoff` writes the integration views into build/handoff from the routed database, its GDS and its
extracted SPEF, and then checks them against the RTL's ports. They were last built and checked from the final
database of route-19, the run of record of release 1.2 (`make handoff handoff-check-test`, every view checked). The integration
notes (doc/integration.rst) list them with the run and commit that built them. Nothing built is committed.

| file | contents |
|---|---|
| beryl_btb.gds | the final layout; the SRAM macros are empty cells, because the PDK has no layout for them |
| beryl_btb.lef | abstract with every routing layer obstructed over the block, signal pins on M4 to M7, and VDD and VSS on the M9 straps |
| beryl_btb.v, beryl_btb_pg.v | the final netlist, without and with supply ports and physical cells |
| beryl_btb.spef | extracted parasitics |
| beryl_btb_slow.lib, beryl_btb_fast.lib, beryl_btb_typical.lib | timing model per corner (SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C) under the functional constraints |
| beryl_btb_func.sdc, _shift.sdc, _capture.sdc, _mbist.sdc | the constraints of each mode as timed on the built tree, in ps and fF |
| beryl_btb_chains.json | the 16 scan chains traced from the scan ports of the final database: ends, length, clock runs, lockup latches and flops in shift order |

Each timing model is written with only its own corner loaded, because the model generator merges the
arrivals of every loaded corner. Clock ports carry no driving cell in the models, so that the integrator's
clock driver is not counted twice. Port delays refer to a register clock pin near the mean clock arrival,
so they apply only to the delivered netlist. The SRAM timing rests on the typical-only macro view with a
10% derate, so figures that depend on it are estimates.
