# Nyala-PMI

Nyala-PMI is the Type II codebook rank and precoder selector of a 5G NR
handset modem. It reads the channel estimates of a CSI report (32 CSI-RS
ports, 4 receive antennas, up to 19 subbands) from a 128-bit AXI4-Stream,
searches the 256 oversampled DFT beams with four projection lanes, runs a
greedy co-phasing search for ranks 1 and 2 scored by an MMSE capacity
scorer, and sends the rank and PMI fields to the UCI encoder on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with six SRAM macros, signed off at
1.0 GHz at SS.

![routed layout](runs/routed.png)

The L-shaped outline leaves the north-east notch to the channel estimator.
The channel SRAMs and the projection SRAM stand on the south edge of the
west part, the power SRAM in the south-east corner. The picture shows the
signal layers M2 to M7 of the first routed run.

## Targets and results

The block is not signed off. The first whole sign-off run, on the routed
netlist of commit 0b40c28 with the flow of commit 7611240, ended in
`SIGNOFF FAIL` with 21 checks passed and seven failed, each listed in
`signoff/pending` (record: `runs/signoff_r2.rst`, figures:
`runs/signoff.csv`). The RTL has since been reworked for size (commit
95dd27e) and frozen; that netlist has been placed (103,302 cells, 52.5%
over the L, setup WNS -33.8 ps at SS with ideal clocks, flow of commit
27c3bd3) but has not yet been through the tree and routing.

| target | specification | measured | from | state |
|---|---|---|---|---|
| function | bit-exact with the model | every report of the 19 generated cases bit-exact, 8 bench runs | `signoff --only bench` at 0e7f1b2 | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | sign-off goal, first run | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | `signoff --only coverage` at 0e7f1b2 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` at 0e7f1b2 | met |
| size | about 50,000 cells (lock: 100,000 ceiling) | 103,937 cells synthesized (126,115 in the routed run) | `runs/synth_size.rst`, 95dd27e | missed |
| core clock, setup | 1.0 GHz at SS | -8.6 ps on 2 endpoints, routed and extracted | first sign-off run | missed |
| hold at SS and FF | met | +8.1 ps at SS, -5.0 ps on 8 endpoints at FF | first sign-off run | missed |
| starting utilization | 52% over the L | 52.8% placed in the routed run; 51.9% at the floorplan of 95dd27e | `runs/place_final.rst`, floorplan log | met |
| SLVT share | at most 28% of cells | 3.0% routed | `tests/vt/check_vt.tcl` | met |
| RVT share after the leakage ECO | at least 35% | not run | | open |
| clock tree | skew at most 100 ps, insertion at most 450 ps | `clk` 349 to 560 ps, skew 211 ps in the routed run on sign-off's SS parasitics (`pclk` 144 to 184 ps, skew 40 ps); 397 to 531 ps, skew 135 ps with the reworked tree at placement | `tests/clock/check_clock.tcl` in `runs/signoff_r2.rst`, `runs/cts_skew_balance.rst` | missed |
| static IR drop | at most 3% per rail | VSS 3.20%, VDD 2.00% | first sign-off run | missed |
| power | none | 54.1 mW at SS on the workload | first sign-off run | recorded |
| scan | 32 chains of at most 500 flops | 32 chains of 169 to 389 flops; shift simulation passes through every chain of the final netlist | own checks of the first sign-off run | met |
| routing, LVS | clean | no router violation, no open or short, LVS passes | first sign-off run | met |
| DRC | clean | 446 markers of the maximum M6 width in the grid's via stacks | first sign-off run | missed |

## RTL freeze

The RTL is frozen at commit 95dd27e: no file under `rtl/` has changed since.
From here on an RTL change needs a reason from a report, a review finding
or a failing test. That commit cut the block from 126,115 to 103,937 cells
on the synthesis report (`runs/synth_size.rst`), and the bench case that
catches its two new mutant survivors followed (d5fb4ae). Its synthesis
(ORFS, ASAP7 LVT at SS) gives these cells by unit, each with everything
below it:

| unit | cells | flops |
|---|---|---|
| `u_cophase` without the scorer | 34,051 | 3,684 |
| `u_cophase.u_scorer` | 39,187 | 1,918 |
| `g_lane[0..3].u_lane` (each) | 3,930 | 269 |
| `g_lane[0..3].u_feed` (each) | 793 | 148 |
| `u_power_acc` | 2,971 | 173 |
| `u_beam_select` | 2,408 | 322 |
| `u_decision` | 1,449 | 172 |
| `u_proj_store` | 1,426 | 175 |
| `u_ce_ingest` | 940 | 428 |
| `u_coeff_gen` | 786 | 151 |
| `u_apb_regs` | 657 | 163 |
| `u_report_tx` | 431 | 133 |
| `u_sequencer` | 314 | 74 |
| top level | 426 | 14 |
| block | 103,937 | 9,075 |

The standard cells take 12,881.7 um2 as synthesized and 13,543.3 um2 once
the 9,075 flops are scan flops. With the six macros (7,373.5 um2), 52% over
the L gives H = 158.76 um in row pairs, W = 317.52 um, a notch of 127.01 x
79.38 um and a die of 318.60 x 159.84 um (specification, Floorplan).
Coverage runs in CI from the freeze on.

## What is closed and what is open

Closed: the specification, interface and design review; the bit-exact
reference model and its cases; the RTL, frozen; the self-checking testbench
with its eight runs, coverage and mutants in sign-off and in CI; the
four-state reset check; the functional and shift constraints; the whole
flow from synthesis to GDS and hand-off views at full size, and a whole
sign-off run of it in both modes, with the project's own checks in `make
signoff` (each also run once on a bad input, where it fails).

Open, from the first sign-off run unless said otherwise:

* Setup (-8.6 ps at SS) and hold (-5.0 ps at FF) after routing. The ECO
  stage (`make eco ECO=1`) repairs them on its own extraction (8 Vt swaps
  and 50 hold buffers), but its detailed route has not completed: once it
  ran out of memory beside the sign-off run, and once it stopped with
  DRT-1231 on a pin it had not touched (`runs/eco_r2.rst`).
* Slew of 1.10 ns at 50 D pins that one tie cell drives. The placement
  stage now gives each tie load a cell of its own (44 tie cells for 5 in the
  frozen netlist, placed with WNS unchanged at -33.8 ps); not yet routed.
* The `clk` tree: gated branches out of balance, so port skew (71 ps
  against 50) and clock slew at 7 pins (69 ps against 60 at TT) fail in
  sign-off, and skew (211 ps) and insertion (560 ps, both on sign-off's
  extraction) miss the
  specification. The reworked tree in `flow/scripts/cts.tcl` brings them to
  135 ps and 531 ps at placement and has not yet been routed.
* DRC: the grid's M5 to M8 via stacks break the M6 maximum width.
* IR drop on VSS at the west macros (3.20% against 3%).
* Gate-level simulation of the routed netlist fails from one random start
  at the first reset check; not diagnosed (`runs/signoff_r2.rst`).
* The RTL comparison fails on registers of unpacked arrays, which
  synthesis stores as wider words; a pairing fault is suspected, not shown.
* The timing views' own report disagrees with sign-off on hold; not
  explained.
* Size: 103,937 cells, twice the plan and over the lock's commented
  ceiling of 100,000 (the sign-off size check allows 150,000).
* The frozen RTL has been placed but not yet routed; the leakage ECO, the Vt
  shares after it and TT leakage are not started.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`);
  the two scorer mutants that the noise cases catch rest on one report word
  each; the port pins of the estimate stream are moved onto their tracks in
  the routing stage, not at the floorplan; the flow needs about 42 GB of
  memory in detailed routing, so nothing large may run beside it; CI takes
  about 70 minutes, most of it global placement.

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
| `make ci` | the continuous-integration checks (`.ci/run` calls it): model self-check, four-state reset check, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make -C tb bench` | every testbench run, as sign-off runs them |
| `make synth`, `make detail_place`, `make placed` | synthesis, the flow through placement, the placed report and picture |
| `make cts global_route detail_route final gds views` | the back end and the hand-off views (`ECO=1` puts the ECO stage before the final stage) |
| `make routed_image`, `make power_sources` | the routed picture from the GDS, the IR feed points from the grid |
| `make signoff` | the whole flow from a clean checkout, the full sign-off run with `--record`, then the project's own checks (`tests/signoff_checks.sh`: four-state reset, scan shift, floorplan and utilization over the L, Vt shares, clock skew and insertion), each also on a bad input |
