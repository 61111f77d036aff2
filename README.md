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

**The block is signed off.** Release 1.1 is run r13 at commit `4c98834`
(`runs/r13-release.rst`), built from a clean checkout with an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` printed
`SIGNOFF PASS dmt_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
the project's own scripts all passed, and `signoff run --release` on the
same build then printed
`SIGNOFF PASS dmt_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
with its record check at 21 of 21. `make views-check` passed on the same
build. `signoff/pending` is empty. Release 1.1 was first named for runs
r08, r10 and r12, none of which passed (`runs/r10-release.rst`,
`runs/r12-release.rst`); r13 replaces them. Release 1.0 is run r06 at
commit `926d19a` (`runs/r06-release.rst`). `signoff` is the tool that
signs the block off, and only SIGNOFF PASS counts as signed off.

![Layout of run r13](runs/layout.png)

![Clock nets of run r13](runs/clock_tree.png)

## Targets and measured results

The figures come from run r13 at commit `4c98834` unless the run column
says otherwise. Times are at the slow corner (1.08 V, 125 C) with 5% OCV
unless marked.

The targets of the specification are compared below with the measured
results.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | +0.038 ns (u_lms.d_q_q[1] to lms_wr_data[6]) | r13, sign-off | met |
| Hold, slow, typical and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | +0.051 ns at fast in func and shift (r12: −0.039 ns in shift) | r13, sign-off | met |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | at most 2.73 ns at slow and 1.22 ns at fast (own script) | r13, `clock_report.tcl` | met |
| Skew within each domain and per crossing | 0.6 ns | slow: clk_core 0.588, clk_half 0.564, clk_qtr 0.087 ns, crossings 0.117 to 0.527 ns; fast: 0.08 to 0.32 ns (own script) | r13, `clock_report.tcl` | met |
| Clock pin slew at the typical corner | 150 ps | 98.5 ps worst of 6,938 pins (r12: 182.16 ps on 1 pin) | r13, sign-off | met |
| Port registers near the mean clock arrival, func and shift | sign-off clocks rule, 0.5 ns | met for every clock; clk_half 0.467 ns | r13, sign-off | met |
| Static IR drop per rail | 2.5% | 0.14% VDD, 0.12% VSS | r13, sign-off | met |
| Die area and outline aspect (locked goals) | 3,715,000 to 3,865,000 um2; 1.386 to 1.414 | 3,862,326 um2; 1.390 | r13, sign-off and `floorplan_figures.tcl` | met |
| Utilization of the routed design | 52% within one point | 52.3% (49.7% at placement) | r13, `check_floorplan.py --routed` | met |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | bench workload | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | bench workload | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | bench latency | met |
| Cells (planned 68,000, sign-off size check at 1.5 times) | size check | 48,643 mapped without buffers and ties, 65,963 placed | r13, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew u_coef1.u_ram/A_DIN[12] 0.588 ns against 0.595 ns (r12: 3 pins at 3.324 ns) | r13, sign-off | met |
| Antenna | kit rule | no net (r12: 1 net at ratio 214 against 200) | r13, sign-off | met |
| DRC, LVS, routing, parasitics | no marker | all pass | r13, sign-off | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage pass; 29 of 30 and 18 of 20 caught, three survivors (see Known weaknesses) | r13, sign-off | met |
| Gate-level simulation, equivalence, RTL comparison | every run; netlist = synthesis = RTL | 24 of 24; equiv pass; rtl pass | r13, sign-off | met |
| Power on the workload | recorded | 60.88 mW (r12: 60.9 mW) | r13, sign-off | recorded |
| Hand-off views against flat timing | 20 ps per interface | largest difference at one port 0.002 ns, slow and fast, func and shift; abstract check pass | r13, `make views-check` | met |
| CI on a clean checkout, empty HOME | about 20 minutes | 892 s (`.ci/run` at `4c98834` on a clean clone with an empty HOME, at low priority beside the r13 ECO) | CI measurement | met |

Of the project's own scripts in r13, the four-state check, the scan shift
of all 8 chains, the clock report, the floorplan figures and
check_floorplan passed.

Every target of the table is met in release 1.1. What stays open is
listed under Known weaknesses.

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

The design is flat, so flat timing across a hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: arithmetic, clocks and resets, memories, engine budget, floorplan, test |
| `doc/interface.rst` | Ports, port timing, registers and the outcome where requests meet |
| `doc/integration.rst` | What chip integration must provide |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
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
| `make signoff` | Builds every stage as needed, runs `signoff run signoff/dmt_ec.toml` and the project's own checks |
| `make vectors` | Regenerates the test vectors from the reference model |

## Known weaknesses

* Nets that go round an SRAM. The SRAMs block the clock and signal
  layers, and neither the placement estimates nor the tree builder see
  the detour. The ECO's reroutes led nets round them (in r12 one signal
  net 1,769 um for 181 um, one clock net 1,317 um), and r13 mends them
  after the fact: the mend rounds buffer each net over a limit at its
  driver, each clock pin over 0.18 ns of slew at slow beside the pin, and
  split antenna nets that diodes do not mend (`runs/r12b-mend-round.rst`,
  `runs/r13-release.rst`). The cause, placement and trees that do not
  see the SRAMs, is not removed.
* Little margin on two sign-off items: clk_core's routed skew is
  0.588 ns against 0.6 ns, and the worst SRAM input slew 0.588 ns against
  0.595 ns at slow. The 27 clock sinks that the ECO's clock round leaves
  late sit behind clock nets that go round the SRAMs. The setup round is
  judged and undone as a whole, so a round that costs setup also loses
  its clock changes.
* Global-route setup reads -1.823 ns before the route stage's own repair,
  against -0.187 ns routed. On the netlist that goes to detailed routing
  (after that repair and the reroute) the estimate reads -0.168 ns, with
  lms_wr_data[9] among the worst endpoints in both; the figure before the
  repair comes from weak cells on nets that the global router led round
  the SRAMs (`runs/r13-release.rst`).
* Only one build passed: r13. The mend rounds were tried on copies of
  r12's result and then in r13; no second full build at another commit
  was run.
* Setup of the LMS update's carry chain into lms_wr_data[7] and [9] is met
  by delaying their capture clocks in the ECO (two sg13g2_buf_2, the
  second sized to sg13g2_buf_4), not in the logic: IHP has no larger
  o21ai, and sizing finds no move.
* The ECO's hold rounds found no wire to remove on the nets that their
  cells touched, in r10, r12 and r13. The new buffers' nets carry none, but
  why the nets of the cells that legalization moved had none was not
  found. The reroute ended without a marker, and routing and LVS passed.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (65,963 in r13) is well above the estimate of about 34,000.
  The engine's complex multiplier, the FIR and the interpolator are the
  largest parts. The planned count is 68,000, and the sign-off size check
  passes.
* Three mutants survive in r13, as in r08, r10 and r12: u_counters.elapsed_load[1] stuck at 1
  (a flag of a 32-bit latency counter that needs 2^32 cycles), the
  counters' sampling phase, which changes no value that the
  specification fixes, and u_lms.c_valid_q stuck at 1 on product_low_q,
  new with the retimed LMS product. The last one is equivalent to the
  design: read_valid_q is c_valid_q one cycle later, so in every cycle in
  which the accumulator reads product_low_q the register holds the
  product loaded in the c_valid_q cycle, with or without the mutant, and
  no test can tell the two apart.
