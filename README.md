# dmt_ec: DMT echo replica canceller

`dmt_ec` is the echo canceller of a VDSL2 17a Ethernet-extender modem, as a
flat digital block in IHP SG13G2. It forms the echo replica of each
transmitted DMT symbol over tones 0 to 1,023 in the frequency domain (per-tone
complex coefficients adapted by LMS), turns it into 2,048 time samples with a
1,024-point complex IFFT and the real-signal split step, adds the cyclic
prefix, interpolates it 4x with two halfband stages and subtracts it, with a
16-tap correction FIR on the transmit tap, from the receive samples. It runs at
141.312 MHz (clk_core) with the on-block clocks clk_half and clk_qtr, holds ten
256x64 single-port SRAMs, and has AXI4-Lite registers.

![Layout](runs/layout.png)

## Targets and measured results

STATUS_TABLE

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: arithmetic, clocks and resets, memories, engine budget, floorplan, test |
| `doc/interface.rst` | Ports, port timing, registers and the outcome where requests meet |
| `doc/integration.rst` | What chip integration must provide |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The tools needed are OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT` and
the `signoff` command, which is the project's sign-off. `build/` is the build
folder (on the team's machines a link to a cache folder).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants, the model's self-tests, the own check scripts on their bad cases, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place`, `make cts`, `make route`, `make finish` | Flow stages; each saves its database under `build/flow/` |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | Rebuilds every stage from a clean checkout, runs `signoff run signoff/dmt_ec.toml` and the project's own checks |
| `make vectors` | Regenerates the test vectors from the reference model |
