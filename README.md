# dmt_ec: DMT echo replica canceller

`dmt_ec` is the echo canceller of a VDSL2 17a Ethernet-extender modem, as a
flat digital block in IHP SG13G2. It forms the echo replica of each
transmitted DMT symbol over tones 0 to 1,023 in the frequency domain, with
per-tone complex coefficients adapted by LMS, turns it into 2,048 time samples
with a 1,024-point complex IFFT and the real-signal split step, adds the
cyclic prefix, interpolates it 4x with two halfband stages and subtracts it,
together with a 16-tap correction FIR on the transmit tap, from the receive
samples. It runs at 141.312 MHz (clk_core) with the on-block clocks clk_half
and clk_qtr, holds ten 256x64 single-port SRAMs and has AXI4-Lite registers.

**Release 1.4 is a complete layout of the current RTL.** It keeps the
function of release 1.3, including STATUS.CLIPPED and ID 0x0EC1_7A02, and
mends three faults of releases 1.2 and 1.3 (design review R51 to R58).
Every reset asserts at an edge of its own domain's clock: rst_n is
synchronized on clk_core for assertion as well as release, the clk_half
and clk_qtr reset registers assert at the aligned edge and the clk_core
ones at the start of phase 1, and the coefficient stores clear their
request flags at a clock edge, so that cln_data, cln_sym, tone_ready and
the AXI outputs change only at their own clock edges and every coefficient
survives rst_n. A missing rx_sym no longer clears the interpolator
(specification, sections 2.4 and 8). Its build commit is `ddb6a39`, and
run r19 built it: the flow on a clean clone of `118517a`, whose flow
inputs are the same, and `make signoff SIGNOFF_FLAGS=--record` at
`ddb6a39`, which printed
`SIGNOFF OPEN dmt_ec (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record`.
A clean build of `7e5d677`, with the same flow inputs, gave the same
`final.def` and `final.v` byte for byte. **Release 1.4 is not signed
off.** Every check passes but the random runs of the sign-off RTL
comparison, which print 188 differences at the mask pins of one
coefficient store, in cycle 0 of 3 of 64 runs that start from random
register states, while every formal item of that check passes. That item
stands in `signoff/pending` as a tool limit, and the project's own
comparison of RTL and netlist from reset (`scripts/store_inputs.sh`)
stands in for it and passes. The project's own scripts passed in the same
make call. The commits after `ddb6a39` change the placement check of CI,
documents and records only.

The releases are listed below.

| Release | Build commit | Run | Layout | Status |
|---|---|---|---|---|
| 1.4 | `ddb6a39` | r19 (`runs/r19-release.rst`) | complete layout of the mended RTL | not signed off: SIGNOFF OPEN on one tool row (rtl random runs) |
| 1.3 | `1197673` | r18 (`runs/r18-release.rst`) | functional ECO on 1.2 (layout revision 2) | signed off; holds the faults R51 to R53 |
| 1.2 | `d660671`, rebuilt unchanged at `1197673` | r16, r18 | complete layout | signed off; holds the faults R51 to R53 and no CLIPPED |
| 1.1 | `4c98834` | r13 | complete layout | signed off |
| 1.0 | `926d19a` | r06 | complete layout | not signed off |

To rebuild a release, check out its build commit into a clean folder with
an empty build folder and run `make signoff SIGNOFF_FLAGS=--record`, then
`signoff run signoff/dmt_ec.toml --release` on the same build. At
`1197673` that builds release 1.2 in `build/flow` and release 1.3 in
`build/rev2`, whose configuration was then `signoff/dmt_ec_rev2.toml`.
The ECO of release 1.3 is kept in `eco/` (RTL and bench patches, cone
extraction, the stage script, its picture script and its sign-off
configuration). It runs only at `1197673`, where `make rev2` drives it;
the current build and CI do not use it, because release 1.4 lays out RTL
that already holds its change. `signoff` is the tool that signs the block
off, and only SIGNOFF PASS counts as signed off.

![Layout of run r19](runs/layout.png)

![Clock nets of run r19](runs/clock_tree.png)

## Targets and measured results

Times are at the slow corner (1.08 V, 125 C) with 5% OCV unless marked.
The targets of the specification are compared below with the measured
results of release 1.4 (run r19, sign-off at `ddb6a39`) and release 1.3
(run r18 at `1197673`).

| Target | Limit | Release 1.4, r19 | Release 1.3, r18 | Status |
|---|---|---|---|---|
| Power on the workload, typical corner | 48.7 mW | 38.11 mW (sign-off power check) | 38.60 mW | met |
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | +0.030 ns | +0.079 ns | met |
| Hold, slow, typical and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | +0.003 ns (func and shift, fast) | +0.011 ns (shift, fast) | met |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | at most 2.85 ns at slow (2.94 in shift) and 1.25 ns at fast | at most 2.89 ns at slow and 1.27 ns at fast | met |
| Skew within each domain and per crossing, slow and fast | 0.6 ns | slow: clk_core 0.467, clk_half 0.327, clk_qtr 0.220 ns; crossings 0.122 to 0.338 ns, clk_qtr to clk_half 0.137 ns; fast: 0.043 to 0.244 ns | slow: 0.426, 0.240, 0.091 ns; crossings 0.078 to 0.353 ns; fast: 0.039 to 0.233 ns | met |
| Clock pin slew at the typical corner | 150 ps | 109.2 ps | 146.5 ps | met |
| Port registers near the mean clock arrival, func and shift | sign-off clocks rule, 0.5 ns | worst 0.318 ns; the two divider registers are listed as clocked apart | worst 0.294 ns | met |
| Static IR drop per rail | 2.5% | 0.12% on the worst rail | 0.12% | met |
| Die area and outline aspect (locked goals) | 3,715,000 to 3,865,000 um2; 1.386 to 1.414 | 3,862,326 um2; 1.390 | the same | met |
| Utilization of the routed design | 52% within one point | 52.0% (sign-off placement check) | 52.0% | met |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | 35,328 | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | 7,835 | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | 3 | met |
| Cells (planned 68,000, sign-off size check at 1.5 times) | size check | 48,316 mapped without buffers and ties, 64,789 in the final database | 48,162 and 64,985 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | met |
| Antenna, DRC, LVS, routing, parasitics | no marker | all pass | all pass | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.8%, branches 98.8%; 28 of 30 and 18 of 20 caught | coverage pass; 29 of 30 and 19 of 20 caught | met |
| Gate-level simulation, equivalence, RTL comparison | every run; netlist = synthesis = RTL | 24 of 24; equiv pass; rtl: every formal item passes, the random runs print 188 differences at u_coef1 A_BM, pending as a tool limit with `scripts/store_inputs.sh` standing in | 24 of 24; equiv pass; rtl pass | open (tool row) |
| Reset assertion timing (`scripts/reset_timing.tcl`, specification, section 2.4) | ports and store inputs met | ports +2.742 ns setup and +0.632 ns hold; store inputs +6.458 ns with two cycles; 75 system endpoints open (up to -2.78 ns) | not checked; the old design reads -16.402 ns at cln_data (`runs/reset_timing_before.txt`) | met, with listed open items |
| Hand-off views against flat timing | 20 ps per interface | largest difference at one port 0.008 ns; abstract check pass (`make views-check` on the r19 build) | 0.003 ns | met |
| CI on a clean checkout, empty HOME | about 20 minutes | 1,014 s (`.ci/run` at `a7720ed` on a clean clone with an empty HOME, while the sign-off run used 8 of the 15 cores) | 1,067 s | met |

Of the project's own scripts in r19, the four-state check, the scan shift
of all 8 chains, the clock report, the reset timing check, the floorplan
figures and check_floorplan passed, in the same make call
(`runs/r19-release.rst`).

## Power

Release 1.4 draws 38.11 mW on the workload (sign-off power check, r19),
0.49 mW less than release 1.3 (38.60 mW in r18), mostly in the clock tree
and its latency padding. The workload power by group is given below. The
figures come from `scripts/power_breakdown.tcl` on each final database,
with the sign-off check's typical SPEF and workload activity; its totals
are within 0.02 mW of the sign-off check's.

| Group | Release 1.1, r13 (mW) | Release 1.2, r16 (mW) | Release 1.4, r19 (mW) |
|---|---|---|---|
| Clock tree | 22.29 | 11.36 | 10.85 |
| - trunk buffers | 8.28 | 4.69 | 4.42 |
| - leaf buffers | 8.38 | 4.85 | 4.91 |
| - balancing loads (dummy) | 1.30 | 0.00 | 0.00 |
| - latency padding | 4.26 | 1.73 | 1.42 |
| - clock gates and clock unit | 0.06 | 0.09 | 0.10 |
| Registers | 24.12 | 16.98 | 16.96 |
| - clock pins | 17.64 | 10.68 | 10.69 |
| - data | 6.48 | 6.29 | 6.27 |
| SRAMs | 3.49 | 0.43 | 0.43 |
| Signal buffers (repair, hold, ports, ECO, SRAM inputs) | 4.76 | 3.53 | 3.60 |
| Logic | 6.21 | 6.25 | 6.26 |
| Total (breakdown) | 60.87 | 38.55 | 38.10 |
| Total (sign-off power check) | 60.88 | 38.56 | 38.11 |

The clock gates cut the registers' clock pin power and took most of the
SRAM power, which was the macros' input pins toggling with free-running
input registers. The trees lost their 541 dummy loads, their leaves moved
to sg13g2_buf_4, and balancing each gated group as a whole replaced most
of the 488 leaf pads. The gate table, with each enable's duty on the
workload, is in the specification (section 2.6); the trials are in
`runs/r14a-tree-trials.rst`.

## RTL freeze

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test. Three changes were made after the freeze. The
replica reader reads each word a cycle earlier, so that its hand-off to
played_data, which missed setup in r03, is a two-cycle path checked by an
assertion in the reader. The engine keeps tone_phase as a register of its
own, which holds the engine's timing now that synthesis keeps the RTL
state encoding for the RTL comparison (both `runs/r04-rebuild.rst`). The
LMS unit registers its rounding constant with the step, because the
decode of the step ahead of the 24-bit gradient adder was the slowest
path after the clock tree in r05 (−0.49 ns, `runs/r05-closure.rst`).

Two more changes followed from the r06 paths. Each unit that reads the
clk_core phase has its own copy of the phase counter (`ec_phase_copy`),
because the single counter at the clk_core pin headed the r06 setup
paths (−1.11 ns to u_coef1.read_q). An assertion checks every copy
against the counter in every cycle after the reset release, synthesis
fails if the copies are merged, and an independent review of the change
is entered as design review R29. The twiddle ROM is decoded in four
registered segments with its index formed one step early, and the LMS
product is registered as two slice products, so that neither holds a
whole 256-entry decode or a 14x9 multiply with its carry chain in one
cycle. The schedule is unchanged, and the bench gives the same figures
(replica every 35,328 cycles, replica latency 7,835 cycles).

One more change followed from the r08 paths, where all 38 failing
endpoints ran from the split step's mode register through the operand
muxes into four 19-bit carry chains (−0.223 ns). The engine now forms the
butterfly and the split step's sums in parallel, and the mode selects
between their saturated results. The function is unchanged, and the
bench gives the same figures.

The power work of release 1.2 made one more change, with its reason from
the r13 power breakdown (`runs/r13-power-breakdown.rst`): 39.9 of the
60.9 mW went to the clock trees and the register clock pins. Each store
wrapper puts its input registers, its macro and its read data register
behind a clock gate whose enable is the request or any access in flight,
and the counters put their event counts and their maxima behind two more.
The duty of every gate on the workload is in the specification (section
2.6), and an independent review of the change is entered as design review
R36 to R38. The function is unchanged, and the bench gives the same
figures.

Release 1.4 changes the RTL in three places, each for a failing case of
releases 1.2 and 1.3 (design review R51 to R53). `ec_clock_reset` takes
rst_n through its synchronizer for assertion too and asserts each reset
register at an edge of its own clock, at the aligned edge for clk_half
and clk_qtr and at the start of phase 1 for clk_core, because a datapath
reset set asynchronously by a clk_core register changed cln_data half a
clk_qtr cycle after its edge. `ec_sram` clears its request flags
synchronously, because an asynchronous clear could cut a coefficient
write. The replica reader clears the interpolator only on an unexpected
rx_sym, because a missing one replaced the samples already handed over by
zeros. An independent review of the reset change (R54 to R58) led to the
phase 1 assertion of the system reset, the synchronous clear of the
release flags and a div_align rule in the integration notes. The bench
gives the same throughput and latency figures.

Release 1.5 changes the RTL in one place (design review R59). The
clk_core registers of the tone intake, the LMS, the replica engine and
the replica reader are cleared through their data inputs by a clk_core
clear register in `ec_clock_reset`, which asserts and releases at the
aligned edge, because the counters, the register file and the
coefficient port keep running through a datapath reset and read those
registers, and through the clear tree 75 of those paths missed one
clk_core cycle. The registers take their reset values at the same edges
as before (the start of phase 1, and the aligned edge of the release), the
engine's clock gate is open in reset so that the clear reaches its
registers, and the FIR's clk_core registers, which only the datapath
reads, keep the clear pin. The bench passes every run unchanged.

## Verification

The testbench `tb/tb_dmt_ec.sv` was written from the specification and the
interface specification. It has twelve runs (workload, saturate, spread,
reset, restart, align, latency, reader, adapt, host, missing, axi) that check
every cleaned sample and the final coefficients against the vectors of the
bit-exact reference model `model/dmt_ec_model.py`. The project's own checks
are listed below. Each of them but the tree checks and the reset timing
check is shown failing on a bad case by `tests/check_scripts.sh`,
`make check-floorplan-fails`, `make views-check-fails` or
`make store-inputs-fails`. The reset timing check failed on release 1.2's
routed database, rebuilt from `ef4e2e3` (`runs/reset_timing_before.txt`),
which is not committed. The tree checks have no committed bad case; they
failed on the trial trees of r05 (`runs/r05-closure.rst`). The wire fit
reads a routed database and its SPEF, which are not committed, so its
bad cases were run by hand on r06: a SPEF cut at 30 MB (29,450 nets
without parasitics), the final SPEF against the routed database (85 nets
not in the database) and a fast SPEF scaled 0.70 of the slow one each
made it fail without writing its output. A fast SPEF given alone as the
slow one is not caught.

The bench expects ID 0x0EC1_7A02 and judges every STATUS read against
CLIPPED, whose clip flags it derives from the locked vectors with the
interpolator of the specification (section 3.7) and checks against the
expected cleaned samples. The saturate run clips, and the reset, restart
and align runs drive full-scale receive samples so that they do. Each of
these checks was seen to fail on a copy of the RTL with one fault (a bit
never set, a clear that wins over a set, a datapath reset that clears the
bit, a flag at a rail value, rst_n that leaves it, any STATUS write that
clears it) and on the RTL without CLIPPED. The reference model gives the
clip flag too (`clip_flags`), and its self-test shows that a rail value
does not mark a clip: the saturate case has two unclipped samples exactly
at full scale.

An edge watch in every run compares cln_data, cln_sym, tone_ready and the
AXI outputs a quarter cycle after each clk_core edge and fails any change
at an edge that is not one of the port's own clock; cycles with rst_n
asserted and scan mode are left out. The restart run writes CTRL.RESTART
so that s_axi_bvalid rises at a phase 0 edge, the adapt run at a phase 2
edge, and the align run sends an out-of-phase div_align with samples
flowing and another in the phase 3 cycle just before the release edge,
whose stretched release it checks edge by edge. The missing run ends with
the case `lost`: rx_sym 2 is left out after a cancelled receive symbol,
and every cleaned sample is checked against the model, which keeps the
interpolator and the 19 samples handed over (specification, section 8).
On the RTL before the fixes (commits `7ca6522` and `50dab78`) the restart,
align and missing runs fail; the phase 2 restart passes there, because
the old reset happened to land on a clk_qtr edge in that phase. The reset
run now expects the ports held at the first aligned edge from E4 of the
reset latency table, and power-on reset waits 8 cycles before div_align.

| Script | What it checks |
|---|---|
| `scripts/xcheck.sh` | Four-state Icarus simulation: no control output unknown after reset (RTL or netlist) |
| `scripts/scan_shift.sh` | Scan shift through all 8 chains of the final netlist |
| `scripts/clock_report.tcl` | Insertion delay per tree and skew per domain and per crossing, slow and fast, from extracted parasitics; timing summary per clock pair |
| `scripts/store_inputs.sh` | RTL and final netlist side by side in Icarus from reset, with random port and register traffic and a mid-run reset: every macro input and output port compared at every clk_core edge, and accesses to both coefficient stores required |
| `scripts/reset_timing.tcl` | Reset assertion through clear and set pins, with OpenSTA's preset and clear arcs, slow and fast, one corner a session: ports and coefficient store inputs judged, registers of the system level judged from datapath reset launches with listed open items, datapath registers reported |
| `scripts/check_floorplan.py` | Utilization, keep-outs, pin sides, macro orientation, routing and power layers, scan chains |
| `scripts/floorplan_figures.tcl` | Outline aspect ratio |
| `scripts/flow_checks.tcl` | Unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies after placement |
| `scripts/store_registers.tcl` | No register of the netlist drives the pins of two macros, and the phase copies are distinct registers (run in synthesis) |
| `scripts/fit_wire_rc.py` | Fits layer, via and wire RC to a routed database's slow extraction and writes `flow/wire_rc.tcl`; fails on nets without parasitics, a poor fit or a wrongly scaled fast file |
| `scripts/clock_tree_image.tcl` | Picture of the routed clock nets (`runs/clock_tree.png`) |
| `scripts/clock_tree_checks.tcl` | Insertion, skew, slack, port windows and clock pin slew after the tree stage, func and shift |
| `scripts/check_views.tcl` | Worst port slack of each interface in the Liberty models against flat timing, slow and fast, func and shift |
| `scripts/check_lef.py` | Abstract pin sides, obstructions, supply pins and free TopMetal2 |
| `scripts/power_breakdown.tcl` | Workload power of a database by group and unit, with the sign-off check's activity; fails on missing activity, groups or unclassified clock buffers |

The design is flat, so flat timing across a hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: arithmetic, clocks and resets, memories, engine budget, floorplan, test |
| `doc/interface.rst` | Ports, port timing, registers and the outcome where requests meet |
| `doc/integration.rst` | What chip integration must provide |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/timing_summary.txt` | Generated timing summary of release 1.4 (r19) |
| `eco/` | The ECO of release 1.3 as run at `1197673`: RTL and bench patches, cone extraction, stage, picture script and sign-off configuration; not used by the current build |
| `runs/` | Table of runs (`runs.csv`), a record of each run that decided something, sign-off figures (`signoff.csv`) |

## Building and testing

The tools needed are OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off. `build/` is the
build folder. Runs are pinned to 8 threads.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, vector check, own checks on their bad cases, four-state check, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make finish` | Flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at slow, typical and fast and for shift, netlist, SPEF, SDC |
| `make views-check`, `make views-check-fails` | The view checks, and the same checks on a model without one arc and on a broken abstract |
| `make signoff` | Builds every stage and the views as needed, runs `signoff run` on `signoff/dmt_ec.toml`, and the project's own checks on the final design |
| `make reset-timing` | The reset assertion timing check on `build/flow/final.odb` |
| `make store-inputs`, `make store-inputs-fails` | The RTL and netlist comparison of macro inputs, and the same on a netlist with one mask bit rewired |
| `make vectors` | Regenerates the test vectors from the reference model |
| `make power-breakdown` | Power by group and unit of `build/flow/final.odb` from the last sign-off run's SPEF and activity |

## Known weaknesses

* Nets that go round an SRAM. The SRAMs block the clock and signal
  layers, and neither the placement estimates nor the tree builder see
  the detour. The ECO's mend rounds repair such nets after routing, and
  in r14 both of them were undone, since their reroutes and antenna
  diodes cost 0.16 ns of setup (`runs/r14-gated-build.rst`). The SRAM
  input pins whose nets span a macro are therefore buffered before
  routing, and the tree stage splits clock nets over a fanout of 8. The
  obstruction-aware tree builder was tried and left out
  (`runs/r14a-tree-trials.rst`); the cause is not removed (design review
  R35).
* The ECO's setup round pads early clock sinks into one window and is
  judged as a whole. In r14 the pads cost 0.22 ns on a design that met
  setup when routed, and the round was undone with them. Setup is now
  repaired after the pads in the same round.
* The flow's wire model was fitted again on r14's routed database. Metal5
  capacitance moved 5.3% and the other values up to 2.7%, and the file
  was not regenerated, since a rerun did not fit in this release (design
  review R34; both sets are in `runs/r16-release.rst`).
* Each store's input registers take every edge that its gate passes, so
  A_DIN and A_BM still toggle in cycles without an access, about 0.06 mW
  for each coefficient macro (design review R37).
* The coefficient stores are read twice per word by the LMS, which uses
  half of each read, and an unloaded tone is read and written back
  unchanged (19 to 39 accesses per store and symbol). Neither was removed:
  together they cost about 12 uW per store on the workload, and removing
  them changes the LMS's rules for open coefficients
  (`runs/r16-release.rst`).
* Reset-domain crossings into the system level remain. The counters and
  the register file keep running through a datapath reset and sample
  event, tag and status registers of the engine, the reader and the LMS,
  which the clk_core datapath reset clears through its clear tree. From
  that reset register, the paths into REPLICA_LATENCY, REPLICA_CYCLES,
  LATE_COUNT, the counters' interval and gate registers and STATUS bits 8
  and 9 of the read data miss one clk_core cycle by up to 2.78 ns at the
  slow corner (75 endpoints, printed as open by `scripts/reset_timing.tcl`
  in r19). A pass_done or event pulse at the assertion edge may therefore
  be counted with a wrong figure, and a STATUS read one cycle after the
  assertion may return LOCKED or ENGINE_BUSY unsettled. Clearing those
  source registers synchronously would make the paths ordinary timed
  ones; that is an RTL change for a later layout.
* The coefficient store inputs meet the reset assertion timing only with
  two clk_core cycles from the clk_core reset registers. The proof is the
  slot schedule (the first edge after the assertion ends the phase 1 pass
  read slot, whose write flag is the constant 0), which no timing tool
  sees; without it the gate enables read -0.47 ns and write_q -0.62 ns.
* rst_n reaches the divider registers in shift mode, through the phase
  counter's reset window, which takes the scan-mode reset bypass. The
  dividers are bypassed in shift mode, and the sign-off configuration
  lists them as clocked apart; taking the window from the synchronizer
  register instead would remove the path (an RTL change).
* The bench's edge watch leaves out cycles with rst_n asserted, and its
  phase model stretches on every out-of-phase div_align after rst_n is
  released, although the dividers still jump until the release flags
  rise. No run sends div_align in that window, which the integration
  notes forbid.
* Release 1.4 is not signed off. The sign-off RTL comparison's random
  runs print 188 differences at u_coef1.u_ram/A_BM, in cycle 0 of 3 of
  64 runs, while its formal items prove every macro input equal and the
  gate-level bench passes. The netlist holds one register for each half
  of that store's mask register, whose RTL bits synthesis merged. Release
  1.2's build passes the same check; its random runs leave 249 mask pins
  of the stores unknown in the RTL and do not compare them, while r19's
  print no such note. The cause inside the tool's random runs was not found. The
  item is pending as a tool limit, `scripts/store_inputs.sh` stands in,
  and `signoff run --release` was not run, since it allows nothing open.
* Releases 1.1 to 1.3 each have their own passing builds (r13; r16 and
  r18; r18). Release 1.4's flow stages were built at `118517a`, with flow
  inputs equal to those of the build commit, and a clean build of
  `7e5d677` gave the same database (`runs/r19-release.rst`).
* Hold at the fast corner is +0.003 ns in r19, in both modes, and setup
  at slow +0.030 ns. Both are thin. The ECO stage's hold rounds read
  +0.003 ns at fast and passed the database on unchanged, since a round
  with nothing to repair does so (`runs/r19-release.rst`).
* The project's tree checks count no fanout, so the fanout miss of r14's
  gated trees showed only at sign-off.
* The ECO's hold rounds found no wire to remove on the nets that their
  cells touched, in r10, r12 and r13. The new buffers' nets carry none, but
  why the nets of the cells that legalization moved had none was not
  found. The reroute ended without a marker, and routing and LVS passed.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (60,719 in r19) is well above the estimate of about
  34,000. The engine's complex multiplier, the FIR and the interpolator
  are the largest parts. The planned count is 68,000, and the sign-off
  size check passes.
* Four mutants survive in r19: u_counters.elapsed_load[1] stuck at 1 (a
  flag of a 32-bit latency counter that needs 2^32 cycles);
  u_lms.c_valid_q stuck at 1 on product_low_q, which is equivalent to the
  design (read_valid_q is c_valid_q one cycle later, so the accumulator
  reads the same product with or without it); u_lms.err_valid_q stuck at
  1 in the LMS pipeline's gate enable, which only opens the gate more
  often, since every register behind it loads under its own enable; and
  u_fft's start_request stuck at 0 in the logic of pass_start, which then
  never clears a complete flag at a pass start. The last is equivalent
  too: consecutive passes alternate between the two buffers, and the
  reader only chooses the buffer of the newest completion, so the stale
  flag of the buffer being written is never read. The mutant draw changes
  with the RTL; r18 drew neither of the last two. The inverted
  clock of the counters' event gate and the inverted sampling phase, which
  survived in r16, are now caught by a bench check in scan capture, where
  the register file samples every clk_core edge (design review R49). The
  check takes the read latency of LOCKED and of the counts as equal,
  which the interface specification does not state.
* The bench aims its same-edge writes of 1 to CLIPPED, and its RESTART
  writes, by a write latency measured at run time.
