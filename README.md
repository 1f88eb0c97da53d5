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
signal layers M2 to M7 of the routed frozen netlist (run `signoff_r3`),
with the grid's M7 straps among them.

## Targets and results

The block is not signed off. The frozen RTL (95dd27e) went through the
whole flow at commit 537cccc with `make ECO=0 gds` (synthesis 104,722
cells, 113,257 cells routed, detailed route clean after 1 h 16 min at a
peak of 35.5 GB), and the whole sign-off run on it ended in
`SIGNOFF FAIL`: 21 checks passed, and slack, clock slew and the rebuilt views failed, with rtl open. Its failures in gatesim, ir, drc and electrical were only the first run's pending rows, which the command reports once their checks pass; those rows are gone (record: `runs/signoff_r3.rst`, figures: `runs/signoff.csv`).
Every miss stands in `signoff/pending`. The ECO stage, which repairs the
last setup and hold misses on the routed database, was run beside the
sign-off run in a copy of the build folder and stopped in its detailed route (`runs/eco_r3.rst`), so every figure below is from the routed database without it.

| target | specification | measured | from | state |
|---|---|---|---|---|
| function | bit-exact with the model | every report of the 19 generated cases bit-exact, 8 bench runs | sign-off `bench`, run `signoff_r3` | met |
| gate-level simulation | bench passes on both netlists from random starts | every run passes on the synthesized and the routed netlist, from three random starts and from all ones | sign-off `gatesim`, run `signoff_r3` | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | sign-off goal, run `signoff_r3` | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | sign-off `coverage`, run `signoff_r3` | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` at 537cccc | met |
| size | planned 104,000 cells (requirements estimate about 50,000; sign-off allows 1.5 times the plan) | 104,722 cells synthesized | sign-off `size`, run `signoff_r3` | met against the plan, twice the estimate |
| outline | die at most 50,926 um2 | 318.60 x 159.84 um (50,925 um2 bounding box) | sign-off goals, run `signoff_r3` | met |
| core clock, setup | 1.0 GHz at SS | -15.6 ps on 24 endpoints, routed and extracted, before the ECO | sign-off `slack`, run `signoff_r3` | missed |
| hold at SS, TT and FF | met | -1.6 ps at SS (1 endpoint), -3.0 ps at TT (6), -7.8 ps at FF (39), before the ECO | sign-off `slack`, run `signoff_r3` | missed |
| electrical | no slew, capacitance or fanout miss | none | sign-off `electrical`, run `signoff_r3` | met |
| port skew | at most 50 ps at port registers | met in both modes | sign-off `clocks`, run `signoff_r3` | met |
| clock slew | at most 60 ps at TT | 69.0 ps at 23 of 9,052 pins (`u_coeff_gen`) | sign-off `clocks`, run `signoff_r3` | missed |
| clock tree | skew at most 100 ps, insertion at most 450 ps at SS | `clk` 328.9 to 446.8 ps, skew 117.9 ps; `pclk` 150.9 to 196.5 ps, skew 45.6 ps | `tests/clock/check_clock.tcl` on the sign-off run's SS parasitics | insertion met, `clk` skew missed |
| starting utilization | 52% over the L | 51.9% at the floorplan; floorplan check passes | `tests/floorplan` | met |
| SLVT share | at most 28% of cells | 2.8% routed | `tests/vt/check_vt.tcl`, run `signoff_r3` | met |
| RVT share after the leakage ECO | at least 35% | 35.0% (SLVT 2.8%), standard-cell leakage at TT 155.9 to 117.8 uW, on the database of run `signoff_r3`, which misses timing | `make leakage_report`, `doc/vt_leakage.rst` | met on the ECO stage's own timing; no sign-off run on it |
| static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.94% | sign-off `ir`, run `signoff_r3` | met |
| power | none | 53.5 mW on the workload (SRAM power from the locked macro figures, an estimate) | sign-off `power`, run `signoff_r3` | recorded |
| scan | 32 chains of at most 500 flops | 32 chains; the shift simulation passes through every chain of the routed netlist | own checks of run `signoff_r3` | met |
| routing, LVS | clean | no router violation, no open or short, LVS passes (metal and vias traced to the pins; the kit has no LVS deck) | sign-off `routing`, `lvs`, run `signoff_r3` | met |
| DRC | clean | no judged marker in the 103 of 512 windows that the deck ran on; the grid's M6 width markers are gone | sign-off `drc`, run `signoff_r3` | met |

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
flow from synthesis to GDS at full size on the frozen netlist, and a whole
sign-off run of it in both modes, with the project's own checks.

Closed by run `signoff_r3`, against the first sign-off run:

* gate-level simulation of both netlists, after the bench was made to judge
  each output only from the edge after reset assertion that the interface
  specification states (`runs/gatesim_reset.rst`);
* the electrical limits, with a tie cell for each constant load;
* port skew, on the tree whose large clock gates are cloned by register
  group before it is built (`runs/cts_clone.rst`);
* IR drop, VDD 1.01% and VSS 1.94% with the bumps modelled as 16 um pads on
  the straps of their rail (specification, Power grid);
* DRC, with M7 straps in place of the M5 to M8 via stacks
  (`runs/grid_drc.rst`).

Open:

* Setup (-15.6 ps at SS on 24 endpoints) and hold (-7.8 ps at FF on 39,
  -3.0 ps at TT, -1.6 ps at SS) on the routed database without the ECO. The
  ECO stage is in the default chain and routes again the nets of every cell
  beside a changed one. Its run beside sign-off stopped again with DRT-1231,
  in the router's third pass, on a register D pin beside the repair; the
  stage now computes pin access again after legalising and retries, which
  has not run yet (`runs/eco_r3.rst`).
* Clock slew of 69.0 ps at TT at 23 clock pins of `u_coeff_gen` (limit 60).
* The `clk` tree meets the insertion limit (446.8 ps against 450) but not the skew limit (117.9 ps against 100), on the sign-off run's SS parasitics (`tests/clock/check_clock.tcl`).
* The RTL comparison: 10 registers of `u_sequencer` differ (672 before
  registers kept their array names), since synthesis recodes its phase
  register and drops constant bits of the scorer's `s2_noise_sum`.
* The hand-off views have not been rebuilt from this database, so `views/`
  is not yet committed and sign-off's `rebuilt` check cannot run. The cause
  of the earlier disagreement on hold between the views' report and
  sign-off was found and fixed (`runs/views_hold.rst`).
* The leakage ECO (`flow/leakage.mk`, `flow/scripts/leakage_eco.tcl`)
  ran on the routed database of run `signoff_r3`, which does not meet
  timing, and reached 35.0% RVT with no timing figure worse
  (`doc/vt_leakage.rst`). Of sign-off on its configuration
  (`signoff/nyala_pmi_eco.toml`) only `lock` and `frozen` have run, and
  pass; the whole run, the hand-off views and release 1.0 are not done.
* Size: 104,722 cells synthesized, within the corrected plan of 104,000
  that the sign-off size check allows 1.5 times, and about twice the
  requirements' estimate of 50,000.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`);
  the two scorer mutants that the noise cases catch rest on one report word
  each; detailed routing needs about 35 GB of memory, so little can run
  beside it; CI takes about half an hour, most of it global placement.

The synthesis front end (yosys-slang) drops clocked writes through a
part-select with a variable base; the RTL avoids that form.

## Continuous integration

Every landing runs `make ci` from a clean checkout (`.ci/run` calls it).
CI synthesizes the RTL and takes the flow through detailed placement in
`build/ci`, on the cores that `FLOW_CPUS` names (0-7). The flow stops on an
SDC command that matches nothing, an unconstrained endpoint, an unconnected
supply pin, and a macro that is missing, turned or off its grid. `signoff
run --early` then checks the placed database, and `make check_floorplan`
holds it to the floorplan and scan targets. Beside the flow, on the cores
that `CHECK_CPUS` names (8-14), run the reference model's self-check, the
four-state reset simulation and `signoff run` of lock, design, bench,
coverage and mutants. The last line counts the checks that passed and
failed. Everything after placement is left to `make signoff`: the clock
tree, routing, the ECO, the hand-off views, gate-level simulation,
equivalence, slack at every corner on extracted parasitics, IR drop, DRC,
LVS and the scan shift, Vt and clock checks.

CI places without the placer's timing-driven net weights
(`flow/scripts/place_untimed.tcl`, given as `PLACE_PRE` by `tests/ci.sh`);
the stage's checks of constraints, endpoints and supplies are the same, and
the main flow's placement is unchanged. Measured on this machine at four
threads on the frozen netlist, CI's global placement stage took 118 s
against 1,197 s for the timing-driven one at eight threads, and scan
stitching, detailed placement and the floorplan check passed on its result
(worst setup slack there -657 ps, which CI does not judge). CI took 1,864 s
at the landing before this change. With it, `tests/ci.sh` took 914 s on this
machine at commit ca7b393 (run `ci_time`: flow through detailed placement
728 s on four cores beside a main-flow placement on eight, the function
checks 635 s beside it, the early sign-off 186 s and the floorplan check
26 s after it); the time of the landing's own CI run is not yet known.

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
| `make cts global_route detail_route eco final gds views` | the back end and the hand-off views; the ECO stage runs before the final stage unless `ECO=0` is given |
| `make views_commit` | copies the LEF abstract and both Liberty models into `views/`, which sign-off compares with the rebuilt ones |
| `make leakage_eco`, `make leakage_gds`, `make leakage_report`, `make check_vt_eco` | the leakage ECO on the final database, its GDS, the Vt and leakage table of both databases, and the RVT floor on the ECO database |
| `make routed_image`, `make power_sources` | the routed picture from the GDS, the IR feed points from the grid |
| `make signoff` | the whole flow and the leakage ECO from a clean checkout, the full sign-off run with `--record` on `signoff/nyala_pmi.toml` and `signoff/nyala_pmi_eco.toml`, then the project's own checks (`tests/signoff_checks.sh`: four-state reset, scan shift, floorplan and utilization over the L, Vt shares, clock skew and insertion), each also on a bad input |
