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

**The block is not signed off.** The last full sign-off run ends in SIGNOFF
FAIL; its open items stand in `signoff/pending` and in the table below.

![Layout of run r03-final](runs/layout.png)

## Targets and measured results

The figures come from run r03-final (the routed and ECO-repaired database
built from commit `9acd7ba`) and the sign-off run on it, unless the row
names another run. Times are at the slow corner (1.08 V, 125 C) with 5% OCV
unless marked.

The targets of the specification are compared below with the measured
results.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| clk_core period, slow corner, 5% OCV, 3% setup uncertainty | setup slack >= 0 at 7.0765 ns | -0.617 ns on 31 of 14,185 endpoints | r03-final, sign-off | missed |
| Hold, slow and fast corners, func and shift, 50 ps uncertainty | hold slack >= 0 | +0.016 ns worst, every corner and mode | r03-final, sign-off | met |
| Insertion delay, every flop and macro clock pin, each domain | 3.0 ns | clk_core 1.87 to 3.31 ns, clk_half 2.11 to 2.48 ns, clk_qtr 1.97 to 2.11 ns (slow, own script) | r03-final, `clock_report.tcl` | missed (clk_core) |
| Skew within each domain and per crossing | 0.6 ns | clk_core 1.44 ns, clk_half 0.37 ns, clk_qtr 0.14 ns; clk_half to clk_core 1.00 ns (slow, own script) | r03-final, `clock_report.tcl` | missed |
| Static IR drop per rail | 2.5% | VSS 4.36%, VDD 2.63% | r03-final, sign-off | missed |
| Crossing report: one synchronous group, no waiver | no unlisted crossing | 6 of 6 items pass; only rst_n is listed | r03-final, sign-off | met |
| Replica every 35,328 core cycles (REPLICA_CYCLES) | 35,328 | 35,328 | bench workload, 9acd7ba | met |
| Last tone to replica complete (REPLICA_LATENCY) | 12,000 | 7,835 | bench workload, 9acd7ba | met |
| Receive sample to cleaned sample | 4 clk_qtr cycles | 3 | bench latency, 9acd7ba | met |
| Utilization, aspect ratio | 52%, 1.4 | 53.7% at finish (51% at placement), 1.399 | r03-final | met |
| Cells (estimate about 34,000) | estimate | 47,446 mapped without buffers, 62,385 placed | r03-final | over estimate |
| Slew, capacitance, fanout | Liberty and SDC limits | 46 slew and 43 load misses at slow | r03-final, sign-off | missed |
| DRC, LVS | no marker | DRC (main and extra rules) pass; LVS pass | r03-final, sign-off | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 98.8% branches; 28 of 30, 18 of 20 | 9acd7ba, sign-off | met |
| Gate-level simulation, equivalence | every run; netlist = synthesis | 24 of 24; equiv pass; rtl comparison fails in the engine | r03-final, sign-off | rtl open |

The sign-off verdict of r03-final is SIGNOFF FAIL (the misses above are
listed in `signoff/pending`, so a rerun reports them as open items). The
steps of `make signoff` (views, sign-off, own scripts) were run one by one
on the incremental build of r03-final; a rebuild from a clean checkout was
not run in this session.

## Verification

The testbench `tb/tb_dmt_ec.sv` was written from the specification and the
interface specification. It has twelve runs (workload, saturate, spread,
reset, restart, align, latency, reader, adapt, host, missing, axi) that check
every cleaned sample and the final coefficients against the vectors of the
bit-exact reference model `model/dmt_ec_model.py`. The project's own checks
are listed below. Each of them is shown failing on a bad case by
`tests/check_scripts.sh` or `make check-floorplan-fails`.

| Script | What it checks |
|---|---|
| `scripts/xcheck.sh` | Four-state Icarus simulation: no control output unknown after reset (RTL or netlist) |
| `scripts/scan_shift.sh` | Scan shift through all 8 chains of the final netlist |
| `scripts/clock_report.tcl` | Insertion delay per tree and skew per domain and per crossing, slow and fast, from extracted parasitics; timing summary per clock pair |
| `scripts/check_floorplan.py` | Utilization, keep-outs, pin sides, macro orientation, routing and power layers, scan chains |
| `scripts/floorplan_figures.tcl` | Outline aspect ratio |
| `scripts/flow_checks.tcl` | Unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies after placement |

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
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Builds every stage as needed, runs `signoff run signoff/dmt_ec.toml` and the project's own checks |
| `make vectors` | Regenerates the test vectors from the reference model |

## Known weaknesses

* The design misses setup by 0.62 ns, slew and load limits on long nets
  around the east macro column, the IR-drop limit and the insertion and skew
  targets of the clk_core tree (see `signoff/pending` and `runs/r03-final.rst`).
* The sign-off RTL comparison fails inside the replica engine and at the
  replica store inputs. Gate-level simulation of the same netlists passes
  every bench run, but the cause of the mismatch was not isolated.
* `scripts/clock_report.tcl` reports hold misses that sign-off does not
  find. One of the two analyses is set up differently, and the difference
  was not resolved, so the insertion and skew figures of the own script are
  not confirmed by a second tool.
* Images of tones 897 to 1,023 from the first halfband stage fall on
  receive tones 1,025 to 1,151 (design review R15). This is open with the
  owner of the requirements.
* The placed count (62,385) is well above the estimate of about 34,000. The
  engine's complex multiplier, the FIR and the interpolator, whose constant
  multiplies are mapped at the clk_core delay target, are the largest parts.
  The locked limit file states 68,000 planned cells, which is twice the
  estimate of the statement of work.
* Four mutants survive: a flag of a 32-bit latency counter that needs 2^32
  cycles, an FIR register load that no legal sequence can expose, the
  counters' sampling phase, which changes no value that the specification
  fixes, and the engine's pass_start, whose complete-flag clear no legal
  sequence observes.
* The Liberty views carry arcs only for the clk_core ports, since the model
  writer does not carry the divided clocks to the clk_half and clk_qtr
  ports.
