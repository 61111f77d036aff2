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

**Release 1.6 is a complete layout of the current RTL.** It has the RTL,
the function at the ports and the ID (0x0EC1_7A02) of release 1.5, and
mends one target that release 1.5 missed (design review R63): in shift
mode the test clock reached a clk_half register 3.071 ns after the clk_core
pin, over the 3.0 ns insertion target. The clock muxes now take the test
clock from a delay cell of their own (specification, section 2.1), so
every flop and macro clock pin is reached within 3.0 ns in both modes, and
the clock report that `make signoff` runs judges the insertion limit in
shift mode as well. Its build commit is `36f03b9`. Run r21 built it in one
call, `make signoff SIGNOFF_FLAGS=--record`, in a clean clone of
`36f03b9` with an empty build folder (`runs/r21-release.rst`), which
printed
`SIGNOFF OPEN dmt_ec (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record`.
**Release 1.6 is not signed off.** Every check passes but the random
runs of the sign-off RTL comparison, which print 224 differences at the
mask pins of one history store in cycle 0. Those runs start from random
register states, and the netlist holds one register where the RTL holds
sixteen mask registers that synthesis merged because their inputs are
equal by construction; every formal item of that check passes. That item
stands in `signoff/pending` as a tool limit, and the project's own
comparison of RTL and netlist from reset (`scripts/store_inputs.sh`)
stands in for it and passes. The project's own scripts passed in the same
make call. The commits after `36f03b9` change documents, records and
tests only: the RTL, constraints and flow are those of the build commit.
Two tests were added after the release, a four-state count of STRAY_COUNT
past 16 bits and REPLICA_LATENCY reads while a pass runs (design review
R64 and R65, `runs/t01-counter-tests.rst`); they pass on the RTL of
release 1.6.

The releases are listed below.

| Release | Build commit | Run | Layout | Status |
|---|---|---|---|---|
| 1.6 | `36f03b9` | r21 (`runs/r21-release.rst`) | complete layout; the clock muxes take the test clock from a delay cell of their own | not signed off: SIGNOFF OPEN on one tool row (rtl random runs) |
| 1.5 | `59e9296` | r20 (`runs/r20-release.rst`) | complete layout; clk_core datapath registers read across the reset cleared through their data inputs | not signed off: SIGNOFF OPEN on one tool row (rtl random runs) |
| 1.4 | `ddb6a39` | r19 (`runs/r19-release.rst`) | complete layout of the mended RTL | not signed off: SIGNOFF OPEN on one tool row (rtl random runs); 75 reset assertion paths miss setup (R59) |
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
the current build and CI do not use it, because releases 1.4 to 1.6 lay
out RTL that already holds its change. Releases 1.5 and 1.6 need no ECO
or metal change of an earlier release. `signoff` is the tool that signs the block
off, and only SIGNOFF PASS counts as signed off.

![Layout of run r21](runs/layout.png)

![Clock nets of run r21](runs/clock_tree.png)

## Targets and measured results

Times are at the slow corner (1.08 V, 125 C) with 5% OCV unless marked.
The targets of the specification are compared below with the measured
results of release 1.6 (run r21, `make signoff` at `36f03b9`) and release
1.5 (run r20 at `59e9296`).

| Target | Limit | Release 1.6, r21 | Release 1.5, r20 | Status |
|---|---|---|---|---|
| Power on the workload, typical corner | 48.7 mW | 39.55 mW (sign-off power check) | 39.23 mW | met |
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | +0.050 ns | +0.046 ns | met |
| Hold, slow, typical and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | +0.012 ns (func and shift, fast) | +0.039 ns (func and shift, fast) | met |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | func: at most 2.94 ns at slow and 1.31 ns at fast; shift: clk_test at most 2.94 ns at slow and 1.31 ns at fast (clock report, both modes) | func: at most 2.91 ns at slow and 1.34 ns at fast; shift: clk_test up to 3.07 ns at slow | met in both modes |
| Skew within each domain and per crossing, func mode, slow and fast | 0.6 ns | slow: clk_core 0.559, clk_half 0.256, clk_qtr 0.235 ns; crossings 0.137 to 0.379 ns; fast: 0.054 to 0.302 ns | slow: 0.472, 0.341, 0.091 ns; crossings 0.031 to 0.375 ns; fast: 0.003 to 0.313 ns | met |
| Clock pin slew at the typical corner | 150 ps | 93.4 ps | 107.9 ps | met |
| Port registers near the mean clock arrival, func and shift | sign-off clocks rule, 0.5 ns (1.2 ns for clk_test) | worst 0.191 ns in func (clk_half), 0.436 ns in shift; the two divider registers are listed as clocked apart | worst 0.256 ns in func, 0.470 ns in shift | met |
| Static IR drop per rail | 2.5% | 0.13% on the worst rail | 0.13% | met |
| Die area and outline aspect (locked goals) | 3,715,000 to 3,865,000 um2; 1.386 to 1.414 | 3,862,326 um2; 1.390 | the same | met |
| Utilization of the routed design | 52% within one point | 52.1% (sign-off placement figure) | 52.2% | met |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | 35,328 | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | 7,835 | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | 3 | met |
| Cells (planned 68,000, sign-off size check at 1.5 times) | size check | 48,391 mapped without buffers and ties, 65,441 in the final database | 48,391 and 65,567 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | met |
| Antenna, DRC, LVS, routing, parasitics | no marker | all pass | all pass | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.8%, branches 98.8%; 27 of 30 and 19 of 20 caught; the same with the counter tests at `870f86a` (`make bench`, `runs/t01-counter-tests.rst`) | the same | met |
| Gate-level simulation, equivalence, RTL comparison | every run; netlist = synthesis = RTL | 24 of 24; equiv pass; rtl: every formal item passes, the random runs print 224 differences at u_hist0 A_BM in cycle 0, pending as a tool limit with `scripts/store_inputs.sh` standing in | the same | open (tool row) |
| Reset assertion timing (`scripts/reset_timing.tcl`, specification, section 2.4) | every judged path meets setup and hold | no violation: ports +3.141 ns setup and +0.651 ns hold; store inputs +8.185 ns (two cycles from the system reset register) and +1.355 ns; system level +0.984 ns and +0.513 ns | no violation: ports +3.144 and +0.656 ns; store inputs +8.249 and +1.314 ns; system level +0.864 and +0.495 ns | met |
| Hand-off views against flat timing | 20 ps per interface | largest difference at one port 0.014 ns (clk_half ports, slow model); abstract check pass (`make views-check` on the r21 build) | largest difference at one port 0.003 ns | met |
| CI on a clean checkout, empty HOME | about 20 minutes | 1,070 s (`.ci/run` at `36f03b9` on a clean clone with an empty HOME, while the release build used up to 8 of the 15 cores); with the counter tests, 1,334 s at `256c03e` on an otherwise idle machine (`runs/t01-counter-tests.rst`) | 836 s | met, 1,334 s is 2 minutes above 20 |

Of the project's own scripts in r21, the four-state check, the scan shift
of all 8 chains, the RTL and netlist comparison of every macro input,
the clock report in both modes, the reset timing check, the floorplan
figures and check_floorplan passed, in the same make call as the sign-off
run (`runs/r21-release.rst`).

## Power

Release 1.6 draws 39.55 mW on the workload (sign-off power check, r21),
0.32 mW more than release 1.5 (39.23 mW in r20): 0.54 mW more in latency
padding (491 cells: the tree stage's group padding and the ECO stage's
332 pads on early clock sinks and 3 capture delays), and 0.26 mW less in
the trunk and leaf buffers. The workload power by group is given below.
The figures come from `scripts/power_breakdown.tcl` on each final
database, with the sign-off check's typical SPEF and workload activity;
its totals are within 0.02 mW of the sign-off check's.

| Group | Release 1.1, r13 (mW) | Release 1.2, r16 (mW) | Release 1.4, r19 (mW) | Release 1.5, r20 (mW) | Release 1.6, r21 (mW) |
|---|---|---|---|---|---|
| Clock tree | 22.29 | 11.36 | 10.85 | 11.70 | 11.98 |
| - trunk buffers | 8.28 | 4.69 | 4.42 | 4.57 | 4.52 |
| - leaf buffers | 8.38 | 4.85 | 4.91 | 5.06 | 4.85 |
| - balancing loads (dummy) | 1.30 | 0.00 | 0.00 | 0.00 | 0.00 |
| - latency padding | 4.26 | 1.73 | 1.42 | 1.98 | 2.52 |
| - clock gates and clock unit | 0.06 | 0.09 | 0.10 | 0.09 | 0.09 |
| Registers | 24.12 | 16.98 | 16.96 | 16.98 | 16.97 |
| - clock pins | 17.64 | 10.68 | 10.69 | 10.70 | 10.68 |
| - data | 6.48 | 6.29 | 6.27 | 6.29 | 6.29 |
| SRAMs | 3.49 | 0.43 | 0.43 | 0.43 | 0.43 |
| Signal buffers (repair, hold, ports, ECO, SRAM inputs) | 4.76 | 3.53 | 3.60 | 3.86 | 3.89 |
| Logic | 6.21 | 6.25 | 6.26 | 6.24 | 6.26 |
| Total (breakdown) | 60.87 | 38.55 | 38.10 | 39.22 | 39.54 |
| Total (sign-off power check) | 60.88 | 38.56 | 38.11 | 39.23 | 39.55 |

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

Release 1.6 leaves the RTL of release 1.5 unchanged; its change is in the
clock tree stage and the ECO stage of the flow.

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
and on release 1.4's (r19, `runs/reset_timing_r19.txt`, 81 violating
endpoints), neither of which is committed. The tree checks have no committed bad case; they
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
In scan capture the axi run writes a FIR coefficient and drives a tap
sample, and the correction must reach cln_data, because the FIR's clk_core
registers take the datapath reset that rst_n bypasses in that mode; the
mutant that inverts rst_n in that bypass fails it.

The axi run reads REPLICA_LATENCY while a pass runs, after the last tone
of the first pass after reset and in a pass after a write has cleared the
register, and expects 0 both times, since the register holds the longest
latency of completed replicas (interface specification, section 3; design
review R65). A copy of the RTL whose latency sample is taken whenever the
pass's tag is armed, and not only at the completion, fails both reads and
passes the bench without them (`runs/t01-counter-tests.rst`).

The bench is two-state and starts every register at zero, where a
register that rst_n leaves untouched equals its reset value.
`scripts/xcheck.sh --bench count_wrap` (`tests/count_wrap_tb.sv`) starts
the RTL from unknown registers in Icarus, offers 65,537 error tones outside
any window after reset, and expects STRAY_COUNT to read 0xFFFF and then
0x0001_0001 and the other counters 0 (design review R64). A design copy
whose event counters' high-half full flags are not reset
(`tests/cases/xcheck/lost_flag_reset.py`) stops at 0xFFFF and fails it in
`tests/check_scripts.sh`. It runs on the RTL only, in about two minutes, in
`make xcheck`; `make signoff` runs only the four-state output check on the
netlist.

| Script | What it checks |
|---|---|
| `scripts/xcheck.sh` | Four-state Icarus simulation from unknown registers: no control output unknown after reset (RTL or netlist); with `--bench count_wrap`, STRAY_COUNT past 16 bits with every other counter at 0 (RTL) |
| `scripts/scan_shift.sh` | Scan shift through all 8 chains of the final netlist |
| `scripts/clock_report.tcl` | Insertion delay per tree in func and shift mode, skew per domain and per crossing in func mode, slow and fast, from extracted parasitics; timing summary per clock pair |
| `scripts/store_inputs.sh` | RTL and final netlist side by side in Icarus from reset, with random port and register traffic and a mid-run reset: every macro input and output port compared at every clk_core edge, and accesses to both coefficient stores required |
| `scripts/reset_timing.tcl` | Reset assertion through clear and set pins, with OpenSTA's preset and clear arcs, slow and fast, one corner a session: ports, coefficient store inputs and registers of the system level judged, each violating endpoint listed and failed; datapath registers reported |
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
| `doc/timing_summary.txt` | Generated timing summary of release 1.6 (r21) |
| `eco/` | The ECO of release 1.3 as run at `1197673`: RTL and bench patches, cone extraction, stage, picture script and sign-off configuration; not used by the current build |
| `runs/` | Table of runs (`runs.csv`), a record of each run that decided something, sign-off figures (`signoff.csv`) |

## Building and testing

The tools needed are OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off. `build/` is the
build folder. Runs are pinned to 8 threads.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, vector check, own checks on their bad cases and both four-state checks (side by side, `make own-checks`), sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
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
* The coefficient store inputs meet the reset assertion timing from the
  clk_core system reset register with two clk_core cycles. The proof is
  the slot schedule (the first edge after the assertion ends the phase 1
  pass read slot, whose write flag is the constant 0), which no timing
  tool sees. The datapath resets reach the stores through data pins only.
* The reset timing check judges the ports, the store inputs and the
  system level, and only reports the datapath registers, on the argument
  that each is held or cleared by the same assertion or reloaded before
  it is read; that argument is not checked by a tool.
* Scan chain 0 covers a region whose registers are all cleared through
  their data pins, so the stitcher ends it on the nearest flop with a
  clear pin from another chain, a counter register 872 um from the
  chain's last flop. Shift-mode timing and the scan shift check pass
  with that link; its length against the other links was not measured.
* The engine's clock gate is open while the datapath is in reset, so that
  the synchronous clear reaches its registers, which are therefore
  clocked through a reset, as the tone intake's and the LMS's were.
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
* Release 1.6 is not signed off. The sign-off RTL comparison's random
  runs print 224 differences at u_hist0.u_ram/A_BM in cycle 0 in r21, as
  in r20, with the sign-off command of version 1.6d (r19 printed 188 at
  u_coef1.u_ram/A_BM), while its formal items
  prove every macro input equal and the gate-level bench passes. The runs
  start from random register states, and the netlist drives those pins
  from four registers (u_hist0.wmask_q[0], [16], [32] and [48]) where the
  RTL holds 64 whose inputs are equal by construction, so the RTL's bits
  start apart where the netlist's cannot; the first five pins listed,
  A_BM[17] to [21], are driven in the netlist by u_hist0.wmask_q[16],
  whose RTL bits 17 to 21 are registers of their own. The item is pending
  as a tool limit, `scripts/store_inputs.sh` stands in, and
  `signoff run --release` was not run, since it allows nothing open.
* Setup at slow is +0.050 ns and hold at fast +0.012 ns in r21, in both
  modes; both are thin. The ECO stage's setup round leaves early clock
  sinks unpadded where their registers launch paths with under 0.5 ns of
  setup slack and lie within 0.5 ns of the latest sink (25 in r21), stops
  padding a sink once its launched paths hold under 0.25 ns (6 in r21,
  all in the engine's complex multiplier), and pads only clusters of
  sinks within 60 um of each other; those sinks set the clock spread.
* The clk_core skew is 0.559 ns at the slow corner in r21, against the
  0.6 ns limit (0.472 ns in r20). The latest clk_core sink is a read data
  register of coefficient store 0 under its gated store clock
  (coef0_rdata[22] at 2.937 ns, beside the macro's pin edge); why that
  gated group ends late was not analysed in this release.
* The slow Liberty model's clk_half ports (west and north interfaces)
  differ from flat timing by up to 0.014 ns in r21 (0.003 ns in r20),
  within the 0.020 ns tolerance of `make views-check`; the cause of the
  change was not analysed.
* The pins are placed by the flow. Release 1.6 keeps every pin of
  release 1.5, since synthesis, the floorplan and placement give the same
  files as r20 (`runs/r21-release.rst`); a change to any of those stages
  would move pins again (integration notes, section 9).
* The tone intake's gated subtree is the latest clk_core group: its
  registers lie in two bands either side of a history store, and the
  tree stage moves the subtree's root buffer beside the gate when the
  builder puts it more than 50 um away (142 um in r21).
* The project's tree checks count no fanout, so the fanout miss of r14's
  gated trees showed only at sign-off.
* The ECO's hold rounds found no wire to remove on the nets that their
  cells touched, in r10, r12 and r13. The new buffers' nets carry none, but
  why the nets of the cells that legalization moved had none was not
  found. The reroute ended without a marker, and routing and LVS passed.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (61,156 in r21) is well above the estimate of about
  34,000. The engine's complex multiplier, the FIR and the interpolator
  are the largest parts. The planned count is 68,000, and the sign-off
  size check passes.
* Four mutants survive in r21, as in r20: u_counters.elapsed_load[1] stuck at 1 (a
  flag of a 32-bit latency counter that needs 2^32 cycles);
  u_lms.err_valid_q stuck at 1 in the LMS pipeline's gate enable, which
  only opens the gate more often, since every register behind it loads
  under its own enable; the reset value of u_tone_intake.sym_oldest
  stuck at 1, which is equivalent to the design, since sym_oldest is read
  only with both symbols pending and the first pending symbol after a
  reset writes it; and, among the control mutants, the reset value of
  u_lms.adapt_q stuck at 1, also equivalent, since adapt_q is read only
  with a window event, which the reader's registers, cleared up to the
  release edge, cannot give in the cycle before adapt_q is first
  sampled. The last two were drawn on the new clear code; the mutant
  draw changes with the RTL. A fifth, rst_n inverted in the FIR's reset
  bypass in scan mode, survived the first draw on the new RTL and is
  caught by the bench's scan capture FIR check. The inverted clock of the
  counters' event gate and the inverted sampling phase, which survived
  in r16, are caught by a bench check in scan capture, where the
  register file samples every clk_core edge (design review R49). That
  check takes the read latency of LOCKED and of the counts as equal,
  which the interface specification does not state.
* STRAY_COUNT is taken past 16 bits only in the four-state check
  `count_wrap`, and REPLICA_CYCLES only in the axi run, from zeros. No
  test takes MISS_COUNT, LATE_COUNT, REPLICA_COUNT, APPLIED_COUNT or
  REPLICA_LATENCY past 16 bits, or any counter to its saturation at
  0xFFFF_FFFF, and the two-state bench, which starts from zeros, cannot
  show a lost reset of a flag that only a full count sets.
* The bench aims its same-edge writes of 1 to CLIPPED, and its RESTART
  writes, by a write latency measured at run time.
