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

**Release 1.3 is layout revision 2, a functional ECO on release 1.2.** It
adds STATUS bit 1, CLIPPED, and reads ID 0x0EC1_7A02 (interface
specification, section 3; specification, section 13). Its build commit is
`1197673`, and run r18 built both releases from that commit on a clean
checkout with an empty build folder (`runs/r18-release.rst`).
`make signoff SIGNOFF_FLAGS=--record` printed
`SIGNOFF PASS dmt_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
and
`SIGNOFF PASS dmt_ec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record`,
and the project's own scripts passed on both designs. `signoff run --release`
on the same build then printed
`SIGNOFF PASS dmt_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`
and `SIGNOFF PASS dmt_ec_rev2: 31 passed; not applicable: rebuilt, levels, faults`,
each with its record check at 21 of 21. Both releases are signed off.
`signoff/pending` is empty.

The ECO is a script on the release 1.2 database. `make` applies the RTL
and bench patches in `eco/` to a copy in `build/rev2/src`, synthesizes the
patched RTL with the flow's own script, lists the fan-in cones of the four
changed registers (`eco/cone.py`), and the stage `rev2` (`eco/rev2.tcl`,
apart from the flow's timing ECO stage `eco`) copies them into a copy of
the release 1.2 final database, sweeps the old cones, places the new cells
in free sites with every start cell locked, routes the touched nets and
writes GDS, netlist and parasitics to `build/rev2`. Its sign-off
configuration `signoff/dmt_ec_rev2.toml` includes the same locked limits,
judges the patched netlist and has a `[frozen]` table on the release 1.2
database with goals set from the plan (specification, section 13.3).

Release 1.2 is run r16 at commit `d660671` (`runs/r16-release.rst`),
rebuilt unchanged in r18. 1.3's commit keeps 1.2's RTL, constraints and
flow scripts as they were, and `make` rebuilds its database exactly:
r17, a clean build of `d5d5566`, and r18 gave the same `final.def` and
`final.v` as r16. Release 1.1 is run r13 at commit `4c98834` (`runs/r13-release.rst`),
rebuilt from its own checkout: `git checkout 4c98834`, then
`make signoff SIGNOFF_FLAGS=--record`. Release 1.0 is run r06 at commit
`926d19a` (`runs/r06-release.rst`). `signoff` is the tool that signs the
block off, and only SIGNOFF PASS counts as signed off.

To rebuild a release, check out its commit into a clean folder with an
empty build folder and run `make signoff SIGNOFF_FLAGS=--record`. At
`1197673` or later, that builds release 1.2 in `build/flow` and release 1.3
in `build/rev2`, and signs off both; `signoff run signoff/dmt_ec.toml
--release` and `signoff run signoff/dmt_ec_rev2.toml --release` then judge
each for release.

![Layout of revision 2 (run r18): macros, the new cells and their wires only](runs/rev2_layout.png)

![Layout of run r16](runs/layout.png)

![Clock nets of run r16](runs/clock_tree.png)

## Targets and measured results

Times are at the slow corner (1.08 V, 125 C) with 5% OCV unless marked.
The targets of the specification are compared below with the measured
results of both releases, each from run r18 at `1197673` unless the row
names another run. Release 1.2's figures equal r16's.

| Target | Limit | Release 1.3, revision 2 | Release 1.2 | Status |
|---|---|---|---|---|
| Power on the workload, typical corner | within 1% of 1.2 (38.56 mW); 48.7 mW | 38.60 mW (+0.12% on 1.2's build; sign-off power check) | 38.56 mW | met |
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | +0.079 ns | +0.079 ns | met |
| Hold, slow, typical and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | +0.011 (shift, fast); func fast +0.012 ns | +0.010 (shift, fast); func fast +0.012 ns | met |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | at most 2.89 ns at slow and 1.27 ns at fast | at most 2.89 ns at slow and 1.27 ns at fast | met |
| Skew within each domain and per crossing, slow and fast | 0.6 ns | slow: clk_core 0.426, clk_half 0.240, clk_qtr 0.091 ns; crossings 0.078 to 0.353 ns, the new clk_qtr to clk_half path 0.135 ns; fast: 0.039 to 0.233 ns | slow: 0.426, 0.242, 0.090 ns; crossings 0.078 to 0.353 ns; fast: 0.059 to 0.233 ns | met |
| Clock pin slew at the typical corner | 150 ps | 146.5 ps | 146.5 ps | met |
| Port registers near the mean clock arrival, func and shift | sign-off clocks rule, 0.5 ns | worst 0.294 ns | worst 0.295 ns | met |
| Static IR drop per rail | 2.5% | 0.12% on the worst rail | 0.12% on the worst rail | met |
| Die area and outline aspect (locked goals) | 3,715,000 to 3,865,000 um2; 1.386 to 1.414 | 3,862,326 um2; 1.390 | the same | met |
| Utilization of the routed design | 52% within one point | 52.0% (sign-off placement check) | 51.9% | met |
| ECO size against the plan (specification, section 13.3) | added 400, removed 200, moved 0, resized 0, rerouted 1,000 | added 272, removed 60, moved 0, resized 0, rerouted 615; frozen check pass | not applicable | met |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | 35,328 | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | 7,835 | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | 3 | met |
| Cells (planned 68,000, sign-off size check at 1.5 times) | size check | 48,162 mapped without buffers and ties, 64,985 in the final database | 48,264 and 64,768 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | met |
| Antenna, DRC, LVS, routing, parasitics | no marker | all pass | all pass | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage pass; 29 of 30 and 19 of 20 caught | coverage pass; 29 of 30 and 19 of 20 caught | met |
| Gate-level simulation, equivalence, RTL comparison | every run; netlist = synthesis = RTL | 24 of 24; equiv pass on the patched netlist; rtl pass on the patched RTL | 24 of 24; equiv pass; rtl pass | met |
| Hand-off views against flat timing | 20 ps per interface | largest difference at one port 0.003 ns; abstract check pass (`make rev2-views-check`) | 0.003 ns; abstract check pass (`make views-check`) | met |
| CI on a clean checkout, empty HOME | about 20 minutes | 1,067 s (`.ci/run` at `7b70fdb` on a clean clone with an empty HOME, while run r18 used 8 of the 15 cores) | 920 s at `91ad0e8`, machine otherwise idle | met |

Of the project's own scripts in r18, the four-state check, the scan shift
of all 8 chains, the clock report, the floorplan figures and
check_floorplan passed on both designs, in the same make call
(`runs/r18-release.rst`, section 5).

## Power

Release 1.3 draws 38.60 mW on the workload, 0.046 mW (0.12%) more than
release 1.2 on the same build, from its 272 cells and the crossing net.
The breakdown below is release 1.2's.

The workload power of both releases, by group, is given below. The figures
come from `scripts/power_breakdown.tcl` on each final database, with the
sign-off check's typical SPEF and workload activity; its totals are within
0.02 mW of the sign-off check's.

| Group | Release 1.1, r13 (mW) | Release 1.2, r16 (mW) |
|---|---|---|
| Clock tree | 22.29 | 11.36 |
| - trunk buffers | 8.28 | 4.69 |
| - leaf buffers | 8.38 | 4.85 |
| - balancing loads (dummy) | 1.30 | 0.00 |
| - latency padding | 4.26 | 1.73 |
| - clock gates and clock unit | 0.06 | 0.09 |
| Registers | 24.12 | 16.98 |
| - clock pins | 17.64 | 10.68 |
| - data | 6.48 | 6.29 |
| SRAMs | 3.49 | 0.43 |
| Signal buffers (repair, hold, ports, ECO, SRAM inputs) | 4.76 | 3.53 |
| Logic | 6.21 | 6.25 |
| Total (breakdown) | 60.87 | 38.55 |
| Total (sign-off power check) | 60.88 | 38.56 |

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

## Verification

The testbench `tb/tb_dmt_ec.sv` was written from the specification and the
interface specification. It has twelve runs (workload, saturate, spread,
reset, restart, align, latency, reader, adapt, host, missing, axi) that check
every cleaned sample and the final coefficients against the vectors of the
bit-exact reference model `model/dmt_ec_model.py`. The project's own checks
are listed below. Each of them but the tree checks is shown failing on a
bad case by `tests/check_scripts.sh`, `make check-floorplan-fails` or
`make views-check-fails`. The tree checks have no committed bad case; they
failed on the trial trees of r05 (`runs/r05-closure.rst`). The wire fit
reads a routed database and its SPEF, which are not committed, so its
bad cases were run by hand on r06: a SPEF cut at 30 MB (29,450 nets
without parasitics), the final SPEF against the routed database (85 nets
not in the database) and a fast SPEF scaled 0.70 of the slow one each
made it fail without writing its output. A fast SPEF given alone as the
slow one is not caught.

Revision 2's bench is the same file with `eco/rev2_bench.patch` applied.
It expects ID 0x0EC1_7A02 and judges every STATUS read against CLIPPED,
whose clip flags it derives from the locked vectors with the
interpolator of the specification (section 3.7) and checks against the
expected cleaned samples. The saturate run clips, and the reset, restart
and align runs drive full-scale receive samples so that they do. Each of
its checks was seen to fail on a copy of the revision 2 RTL with one
fault (a bit never set, a clear that wins over a set, a datapath reset
that clears the bit, a flag at a rail value, rst_n that leaves it, any
STATUS write that clears it) and on the revision 1 RTL. The reference
model gives the clip flag too (`clip_flags`), and its self-test shows
that a rail value does not mark a clip: the saturate case has two
unclipped samples exactly at full scale.

| Script | What it checks |
|---|---|
| `scripts/xcheck.sh` | Four-state Icarus simulation: no control output unknown after reset (RTL or netlist) |
| `scripts/scan_shift.sh` | Scan shift through all 8 chains of the final netlist |
| `scripts/clock_report.tcl` | Insertion delay per tree and skew per domain and per crossing, slow and fast, from extracted parasitics; timing summary per clock pair |
| `scripts/check_floorplan.py` | Utilization, keep-outs, pin sides, macro orientation, routing and power layers, scan chains |
| `scripts/floorplan_figures.tcl` | Outline aspect ratio |
| `scripts/flow_checks.tcl` | Unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies after placement |
| `scripts/store_registers.tcl` | No register of the netlist drives the pins of two macros, and the phase copies are distinct registers (run in synthesis) |
| `scripts/fit_wire_rc.py` | Fits layer, via and wire RC to a routed database's slow extraction and writes `flow/wire_rc.tcl`; fails on nets without parasitics, a poor fit or a wrongly scaled fast file |
| `scripts/clock_tree_image.tcl` | Picture of the routed clock nets (`runs/clock_tree.png`) |
| `scripts/clock_tree_checks.tcl` | Insertion, skew, slack, port windows and clock pin slew after the tree stage, func and shift |
| `scripts/check_views.tcl` | Worst port slack of each interface in the Liberty models against flat timing, slow and fast, func and shift |
| `scripts/check_lef.py` | Abstract pin sides, obstructions, supply pins and free TopMetal2 |
| `eco/cone.py` | Fan-in cones of the changed registers in the patched netlist; fails on a register missing from either design or an undriven net |
| `eco/rev2_image.tcl` | Picture of revision 2 with only the macros, the new cells and their wires (`runs/rev2_layout.png`) |
| `scripts/power_breakdown.tcl` | Workload power of a database by group and unit, with the sign-off check's activity; fails on missing activity, groups or unclassified clock buffers |

The design is flat, so flat timing across a hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: arithmetic, clocks and resets, memories, engine budget, floorplan, test |
| `doc/interface.rst` | Ports, port timing, registers and the outcome where requests meet |
| `doc/integration.rst` | What chip integration must provide |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/timing_summary.txt`, `doc/timing_summary_rev2.txt` | Generated timing summaries of release 1.2 (r16) and release 1.3 (r18) |
| `eco/` | Revision 2: RTL and bench patches, the cone extraction, the ECO stage and its layout picture |
| `runs/` | Table of runs (`runs.csv`), a record of each run that decided something, sign-off figures (`signoff.csv`) |

## Building and testing

The tools needed are OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off. `build/` is the
build folder. Runs are pinned to 8 threads.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, vector check, own checks on their bad cases, four-state check, sign-off of lock, design, bench, coverage and mutants, the patched revision 2 with its four-state check and its own configuration's lock, design and bench checks, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make finish` | Flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at slow, typical and fast and for shift, netlist, SPEF, SDC |
| `make views-check`, `make views-check-fails` | The view checks, and the same checks on a model without one arc and on a broken abstract |
| `make signoff` | Builds every stage of release 1.2 and the revision 2 ECO as needed, runs `signoff run` on `signoff/dmt_ec.toml` and `signoff/dmt_ec_rev2.toml` side by side, and the project's own checks on both designs |
| `make rev2` | The revision 2 ECO: patched copy in `build/rev2/src`, its synthesis, the cones (`eco/cone.py`) and the stage `rev2` on the release 1.2 database |
| `make rev2-views`, `make rev2-views-check` | Hand-off views of revision 2 in `build/rev2/views`, and their checks |
| `make rev2-bench` | Lock, design, bench, coverage and mutants of revision 2 |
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
* Release 1.1 has one passing build (r13). Release 1.2 passed in r16 and
  again in r18, and release 1.3 in r18 only (trial 3 of
  `runs/r17a-rev2-trials.rst` passed every check but the record, since it
  ran without `--record`).
* Clock pin slew at typical is 146.5 ps against 150 ps in r16, on three
  LMS registers whose leaf net was routed round a coefficient store
  (0.246 ns at slow). The mend rounds buffered them and were undone for
  the setup that their reroute cost.
* The project's tree checks count no fanout, so the fanout miss of r14's
  gated trees showed only at sign-off.
* The ECO's hold rounds found no wire to remove on the nets that their
  cells touched, in r10, r12 and r13. The new buffers' nets carry none, but
  why the nets of the cells that legalization moved had none was not
  found. The reroute ended without a marker, and routing and LVS passed.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (60,643 in r16) is well above the estimate of about
  34,000. The engine's complex multiplier, the FIR and the interpolator
  are the largest parts. The planned count is 68,000, and the sign-off
  size check passes.
* Two mutants survive in r18 in both designs: u_counters.elapsed_load[1]
  stuck at 1 (a flag of a 32-bit latency counter that needs 2^32 cycles)
  and u_lms.c_valid_q stuck at 1 on product_low_q, which is equivalent to
  the design (read_valid_q is c_valid_q one cycle later, so the
  accumulator reads the same product with or without it). The inverted
  clock of the counters' event gate and the inverted sampling phase, which
  survived in r16, are now caught by a bench check in scan capture, where
  the register file samples every clk_core edge (design review R49). The
  check takes the read latency of LOCKED and of the counts as equal,
  which the interface specification does not state.
* The rev2 stage did not repeat exactly once: of three runs of the same
  script on the same inputs, trial 3 and r18 gave the same DEF, while
  trial 2 differed by 2 to 3 ps in the flow's hold figures, with the same
  cells, frozen figures and removed gates (`runs/r17a-rev2-trials.rst`).
  The cause was not found.
* The frozen table of revision 2 excepts the 60 removed gates by name.
  The names come from release 1.2's netlist, so a rebuilt 1.2 with other
  gate names would fail the frozen check until the list is renewed.
* The scan shift of revision 2 traces its chain lengths from the netlist
  only, since the flow's chain report is that of release 1.2 (chains 6
  and 7 are one flop longer).
* The revision 2 bench aims its same-edge writes of 1 by a write latency
  measured at run time, and finds the first cycle after a datapath reset
  from tone_ready, not from an edge that the specification gives.
