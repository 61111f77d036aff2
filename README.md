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

**The block is not signed off.** Release 1.1 is run r08
(`runs/r08-release.rst`). Its route stage, ECO, views and sign-off ran
at commit `5d0547d`, on the synthesis, floorplan, placement and tree
databases that run r07 had built at commit `730ee27` from a clean
checkout with an empty build folder. `5d0547d` changes none of those
stages' inputs, but release 1.1 is not built from one commit. `make
signoff SIGNOFF_FLAGS=--record` printed `SIGNOFF FAIL dmt_ec (not signed off): 25 passed; failed: slack, clocks, goals; open: electrical`. Setup misses
by 0.223 ns on 38 endpoints, hold misses by up to 0.065 ns at the fast
corner, two SRAM data inputs miss the slew limit by 13 ps, and the die
area misses the locked outline goal by 3,727 um2. These stand in
`signoff/pending`, and the table below gives the figures. Run r07
followed the release procedure from one commit (`make signoff
SIGNOFF_FLAGS=--record` and then `signoff run --release` on one clean
build) and printed `SIGNOFF FAIL`. Its clock nets had been routed with a
wide rule that left 208 of them open (`runs/r07-release.rst`). Release
1.0 is run r06 at commit `926d19a` (`runs/r06-release.rst`). `signoff`
is the tool that signs the block off, and only SIGNOFF PASS counts as
signed off.

![Layout of run r08](runs/layout.png)

![Clock nets of run r08](runs/clock_tree.png)

## Targets and measured results

The figures come from run r08 at commit `5d0547d` unless the run column
says otherwise. Times are at the slow corner (1.08 V, 125 C) with 5% OCV
unless marked.

The targets of the specification are compared below with the measured
results.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | −0.223 ns on 38 of 15,013 endpoints (u_fft.split_mode through the split step's carry chain to u_fft.out1 and out2, and the u_cmul sum adder) | r08, sign-off | missed |
| Hold, slow, typical and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | −0.065 ns at fast (26 endpoints, u_tone_intake.port_data_q to hist0_wdata, clk_half to clk_core); −0.028 ns in shift at fast; met at slow | r08, sign-off | missed |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | clk_core 2.37 to 2.84 ns, clk_half 2.17 to 2.94 ns, clk_qtr 2.20 to 3.10 ns (slow, own script) | r08, `clock_report.tcl` | missed by 0.10 ns (clk_qtr) |
| Skew within each domain and per crossing | 0.6 ns | clk_core 0.476 ns, clk_half 0.774 ns, clk_qtr 0.894 ns; crossings 0.29 to 0.61 ns (slow, own script); 0.30 to 0.36 ns at fast | r08, `clock_report.tcl` | clk_core 0.476 ns, clk_half 0.774 ns, clk_qtr 0.894 ns; crossings 0.29 to 0.61 ns (slow, own script); 0.30 to 0.36 ns at fast_STATUS |
| Clock pin slew at the typical corner | 150 ps | met (sign-off clocks check; 88 ps at the tree stage) | r08, sign-off | met |
| Port registers near the mean clock arrival, func and shift | sign-off clocks rule | met in both modes | r08, sign-off | met |
| Static IR drop per rail | 2.5% | 0.20% (2.41 mV) | r08, sign-off | met |
| Die area and outline aspect (locked goals) | 3,715,000 to 3,865,000 um2; 1.386 to 1.414 | 3,868,727 um2; 1.392 | r08, sign-off | area missed |
| Utilization of the routed design | 52% within one point | 54.5% (49.6% at placement) | r08, `check_floorplan.py --routed` | missed |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | bench workload | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | bench workload | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | bench latency | met |
| Cells (planned 68,000, sign-off size check at 1.5 times) | size check | 48,121 mapped without buffers and ties, 68,027 placed | r08, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 slew misses at slow, u_coef0.u_ram/A_DIN[28] 0.608 ns and A_DIN[60] 0.601 ns against 0.595 ns; no load miss | r08, sign-off | missed |
| DRC, LVS, antenna, routing, parasitics | no marker | all pass (DRC, LVS, antenna, routing, parasitics) | r08, sign-off | all pass (DRC, LVS, antenna, routing, parasitics)_STATUS |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage pass; mutants pass with three survivors (see Known weaknesses) | r08, sign-off | met |
| Gate-level simulation, equivalence, RTL comparison | every run; netlist = synthesis = RTL | 24 of 24; equiv pass; rtl pass | r08, sign-off | met |
| Power on the workload | recorded | 91.3 mW | r08, sign-off | recorded |
| Hand-off views against flat timing | 20 ps per interface | not run on r08 (views built; the check was stopped, see Known weaknesses); r06: 3 ps | r06, `make views-check` | not run |
| CI on a clean checkout, empty HOME | about 20 minutes | 822 s (`.ci/run` at `730ee27`, beside run r07) | CI measurement | met |

Of the project's own scripts in r08, the four-state check and the scan shift of all 8 chains passed, and the clock report (skew and insertion above), the floorplan figures (die area) and check_floorplan (utilization 54.5%) failed. `signoff run --release` on the same build printed `SIGNOFF FAIL dmt_ec (not signed off): 26 passed; failed: slack, clocks, electrical, goals`, with its record check at 21 of 21. The sign-off clocks check fails only on the pending clock pin slew row, which nothing fails any more.

What is closed in release 1.1: each unit reads its own copy of the
phase counter, the twiddle ROM and the LMS product are retimed, the
flow's wire model is fitted to the sign-off extraction, the flow's fast
corner extracts as sign-off does, far-leaf clock trunks end at their
sinks (clock pin slew met), and the ECO undoes a round that leaves
timing worse. What is open: setup, hold, two slew misses, the die area
and utilization (`signoff/pending`), and the items under Known
weaknesses.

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

* Setup misses by 0.223 ns on 38 endpoints (r08). The worst paths run
  from u_fft.split_mode through the split step's 24-stage ripple carry
  to u_fft.out1 and out2, with about 0.33 ns of clock skew against them,
  and through the u_cmul sum adder. Three fixes aimed at read causes were
  each judged at global route and routed: the phase copies, the retimed
  ROM and LMS paths, and the fitted wire model with its slew limit
  (r07a, r07, r08; r06 −1.010, r08 −0.223 ns). The carry chain itself
  has not been taken up.
* Hold misses by 0.065 ns at fast (clk_half to clk_core, port_data_q to
  hist0_wdata) and by 0.028 ns in shift. The ECO's hold repair reduced
  these in the flow's view, but the round was undone because its reroute
  lost setup (−0.223 to −0.396 ns). The ECO judges both corners in one
  session, whose clk_half latency mixes the corners.
* The ECO's setup repair finds no move on the carry chains, and a round
  that is undone copies the routed database with its old file time, so
  a later `make` reran the ECO. The stage now renews the time; that
  change has not been run.
* The clock report misses skew in clk_half (0.774 ns) and clk_qtr
  (0.894 ns) and insertion in clk_qtr (3.10 ns) at slow, although the
  tree stage read 0.417 and 0.459 ns. The fitted clock wire model is
  120 ps pessimistic on average against extraction, with a cause not
  found. The wide clock rule that was meant to hold the routed spread
  left 208 clock nets open in r07 and was dropped.
* The die area misses the outline goal by 3,727 um2 and the routed
  utilization is 54.5% against 52% within one point. The floorplan sizes
  the core from the netlist's area with the r04 growth factor, and the
  1.0 ns slew limit of the flow added about 3,500 buffers.
* Two SRAM data inputs (u_coef0.u_ram/A_DIN[28] and [60]) miss the slew
  limit at slow by up to 13 ps.
* The hand-off views of r08 were built but `make views-check` was not run
  on them.
* Release 1.1 (r08) reused r07's databases up to the clock tree, so it
  is not built from one commit with an empty build folder.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (68,027) is well above the estimate of about 34,000.
  The engine's complex multiplier, the FIR and the interpolator are the
  largest parts. The planned count is 68,000, and the sign-off size check
  passes.
* Three mutants survive in r08: u_counters.elapsed_load[1] stuck at 1
  (a flag of a 32-bit latency counter that needs 2^32 cycles), the
  counters' sampling phase, which changes no value that the
  specification fixes, and u_lms.c_valid_q stuck at 1 on product_low_q,
  new with the retimed LMS product. The last one is equivalent to the
  design: read_valid_q is c_valid_q one cycle later, so in every cycle in
  which the accumulator reads product_low_q the register holds the
  product loaded in the c_valid_q cycle, with or without the mutant, and
  no test can tell the two apart.
