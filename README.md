# Nyala-PMI

Nyala-PMI is the Type II codebook rank and precoder selector of a 5G NR
handset modem. It reads the channel estimates of a CSI report (32 CSI-RS
ports, 4 receive antennas, up to 19 subbands) from a 128-bit AXI4-Stream,
searches the 256 oversampled DFT beams with four projection lanes, runs a
greedy co-phasing search for ranks 1 and 2 scored by an MMSE capacity
scorer, and sends the rank and PMI fields to the UCI encoder on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with six SRAM macros, signed off at
1.0 GHz at SS.

![placed layout](runs/placed.png)

The L-shaped outline leaves the north-east notch to the channel estimator.
The channel SRAMs and the projection SRAM stand on the south edge of the
west part, the power SRAM in the south-east corner.

## Targets and results

Figures are from the runs named in `runs/` at the commits given there.
Sign-off has not been run on a routed database yet, so the block is not
signed off.

| target | specification | measured | from | state |
|---|---|---|---|---|
| function | bit-exact with the model | every report of the 14 generated cases bit-exact, 7 bench runs | `signoff --only bench`, 0b40c28 | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | bench run `test=workload` | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff --only coverage` | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, 95dd27e | met |
| size | about 50,000 cells (lock: 100,000 ceiling) | 103,937 cells synthesized | `runs/synth_size.rst`, 95dd27e | missed |
| core clock | 1.0 GHz at SS | +62.5 ps at synthesis of 95dd27e; of the 0b40c28 netlist, -46.9 ps placed (ideal clocks), -4 ps after the tree, -7 ps (TNS -0.21 ns) at global route | `runs/synth_size.rst`, `runs/place_final.rst`, `runs/cts_r2.rst` | open |
| starting utilization | 52% over the L | 52.8% placed, outline 342.4 x 171.7 um | `runs/place_final.rst` | met |
| SLVT share | at most 28% of cells | 0% placed, 3.0% at global route | `tests/vt/check_vt.tcl`, `runs/cts_r2.rst` | met so far |
| RVT share after the ECO | at least 35% | not run | | open |
| hold at SS and FF | met | +18 ps at SS, +10 ps at FF at global route | `runs/cts_r2.rst` | open until routed |
| clock tree | skew at most 100 ps, insertion at most 450 ps | `clk` 390 to 596 ps, skew 205 ps (placement estimate); `pclk` passes | `tests/clock/check_clock.tcl` on 7_cts | missed |
| static IR drop | at most 3% per rail | not run on the real design | | open |
| scan | 32 chains of at most 500 flops | 32 chains of 169 to 389 flops; shift simulation passes on the global-routed netlist | `runs/cts_r2.rst` | met so far |
| routing, DRC, LVS | clean | global route without overflow; detailed route not started | `runs/cts_r2.rst` | open |


## What is closed and what is open

Closed: the specification, interface and design review; the bit-exact
reference model and its cases; the full RTL, bit-exact on every case; the
self-checking testbench with its seven runs, coverage and mutants in
sign-off; the four-state reset check; the functional and shift
constraints, which pass `signoff run --early` on the placed database;
synthesis, the L floorplan, power grid, scan replacement and stitching,
and placement of the full design within 5% of the period; the clock tree
and global route stages; the floorplan check in CI. Figures of the
placement, tree and global route come from the netlist of commit 0b40c28
with the flow scripts of commit a442188 (build folder `build/pnr_r2`).

Open:

* The block is 2.5 times its planned size. The scorer and the co-phasing
  unit are three quarters of it (specification, Units).
* Timing: -7 ps at SS at global route, with hold met at SS and FF there;
  not yet routed. The clock tree builder overshoots when it pads the gated
  branches, leaving 205 ps of skew on `clk` against 100 ps
  (`runs/cts_gated_skew.rst`). Setup repair runs in an SS-only session
  because with FF loaded too it is four times slower.
* Detailed routing, the GDS, the hand-off views and the whole sign-off run
  have not been reached, so no sign-off pending list is written yet. The
  stage scripts for them exist (`flow/backend.mk`); the routing and GDS
  scripts ran on trial data only.
* The leakage ECO, the Vt shares after it and TT leakage are not started.
* RTL freeze is not declared.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`); CI takes about 70 minutes, most of it global placement.

The synthesis front end (yosys-slang) drops clocked writes through a
part-select with a variable base; the RTL avoids that form.

The tests that CI runs are `make ci` (called by `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface and integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its self-check and the case generator |
| `tb/` | top-level self-checking testbench, stream checker, plain-write SRAM models |
| `tests/` | generated cases, unit benches, four-state reset check, floorplan check, scan shift simulation |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis configuration and the stage scripts from floorplan to GDS |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit
as installed with ORFS. Sign-off is the `signoff` command, which the project
configures in `signoff/nyala_pmi.toml` and does not copy or wrap. Only a
`SIGNOFF PASS` from it counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` calls it): model self-check, four-state reset check, sign-off of lock, design, bench and mutants, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make -C tb bench` | every testbench run, as sign-off runs them |
| `make synth`, `make detail_place`, `make placed` | synthesis, the flow through placement, the placed report and picture |
| `make cts global_route detail_route final gds views` | the back end and the hand-off views |
| `make signoff` | the whole flow from a clean checkout and the full sign-off run |
