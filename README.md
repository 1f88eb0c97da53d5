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
signal layers M2 to M7 of the final database of run `r7`, with the grid's
M7 straps among them (`make routed_image`; the same picture, byte for byte,
as that of run `r6`).

## Targets and results

Release 1.0 is the design and flow of commit 4a2507d, with the hand-off
views and the clock check of commit 25d37c7 and the scan simulation's clock
gate models of commit dc8442c. It was signed off at commits ab99b0c (final
database) and 4a8938d (leakage ECO database), each holding the record of
the run it was compared with. Run `r4` (commit ca7b393) built the frozen
netlist from an empty build folder through the timing ECO
(`runs/r4.rst`). Run `r6` added the clock stage and the hold stage after
the ECO and restarted the flow from there, content-stamped, with the
stages of `make signoff` (`make gds views leakage_gds leakage_report`,
then `signoff run --record` on both configurations and
`tests/signoff_checks.sh`; `runs/r6.rst`). `signoff run --release` then ran
on both configurations, the commands of `make release` with their core
counts given (`runs/signoff_r6.rst`). Later commits add the records and
documents of these runs and a stricter bad-input scan run.

Run `r7` then rebuilt release 1.0 from nothing: a clean checkout of commit
8a67f48 (release 1.0 with `make signoff` running its two sign-off runs side
by side), an empty build folder and `make signoff` alone, which built both
databases from the RTL, ran `signoff run --record` on both and then the own
checks, in 4 h 16 min (`runs/r7.rst`). Every stage figure of run `r7`
equals the records of runs `r4` and `r6`; its sign-off runs `signoff_r7`
and `signoff_r7_eco` printed the same figures lines as `signoff_r6` and
`signoff_r6_eco` and left `runs/signoff.csv` unchanged; the routed picture
and the hand-off views came out equal to the committed ones byte for byte.
`signoff run --release` on the databases of run `r7`, in the same checkout,
gave SIGNOFF PASS on both configurations (runs `release_r7` and
`release_r7_eco`).

* Both databases give **SIGNOFF PASS** with `signoff run --release` (30
  checks each, the record comparison among them): the final database
  (`signoff/nyala_pmi.toml`, runs `release_r6` and `release_r7`) and the
  leakage ECO database (`signoff/nyala_pmi_eco.toml`, the database to hand
  off, runs `release_r6_eco` and `release_r7_eco`). The runs that recorded
  their figures gave SIGNOFF PASS as well (29 checks each): `signoff_r6`
  and `signoff_r6_eco`, and on the databases rebuilt from a clean checkout,
  `signoff_r7` and `signoff_r7_eco`.
* The project's own checks (`tests/signoff_checks.sh`, after `signoff_r6`
  and again in `make signoff` of run `r7`) pass 13 of 13, the clock check
  among them at SS, TT and FF in both modes.
* `signoff/pending` is empty and has been removed: no miss is open.

So the block is **signed off**: release 1.0 meets every target of the
table below, with the weaknesses listed under "What is closed and what is
open".

Figures below are from run `r7` (commit 8a67f48) and its sign-off runs
unless another run is named; run `r6` gave the same figures.

| target | specification | measured | from | state |
|---|---|---|---|---|
| function | bit-exact with the model | every report of the 19 generated cases bit-exact, 8 bench runs | sign-off `bench`, runs `signoff_r7`, `signoff_r7_eco` | met |
| gate-level simulation | bench passes on both netlists from random starts | passes | sign-off `gatesim`, runs `signoff_r7`, `signoff_r7_eco` | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | sign-off goal, run `signoff_r7` | met |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | pass | sign-off `coverage`, `mutants`, run `signoff_r7` | met |
| size | planned 104,000 cells (requirements estimate about 50,000; sign-off allows 1.5 times the plan) | 104,528 cells synthesized | sign-off `size`, run `signoff_r7` | met against the plan, twice the estimate |
| outline | die at most 50,926 um2 | 318.60 x 159.84 um (50,925 um2 bounding box) | sign-off goals, run `signoff_r7` | met |
| core clock, setup | 1.0 GHz at SS | met in both databases, both modes | sign-off `slack`, runs `signoff_r7`, `signoff_r7_eco` | met |
| hold at SS, TT and FF | met | worst at FF: +2.1 ps on the final database, +2.5 ps after the leakage ECO, both modes | sign-off `slack`, runs `signoff_r7`, `signoff_r7_eco` | met |
| electrical | no slew, capacitance or fanout miss | none | sign-off `electrical`, both runs | met |
| port skew, clock slew | at most 50 ps at port registers, 60 ps at TT | met in both modes | sign-off `clocks`, both runs | met |
| clock tree | skew at most 100 ps, insertion at most 450 ps at SS (held at TT and FF too), both modes | `clk` at SS 334.5 to 424.3 ps, skew 89.8 ps (functional mode); shift mode 339.4 to 424.3 ps, 84.9 ps; at TT and FF at most 329.2 ps and 73.5 ps; `pclk` at most 193.4 ps and 39.7 ps | `tests/clock/check_all.sh` on the sign-off run's parasitics | met |
| starting utilization | 52% over the L | 51.9% at the floorplan; floorplan check passes | `tests/floorplan` | met |
| SLVT share | at most 28% of cells | 4.6% | `tests/vt/check_vt.tcl`, run `r7` | met |
| RVT share after the leakage ECO | at least 35% | 35.0% (39,472 cells swapped in place), standard-cell leakage at TT 177.1 to 138.5 uW | `make leakage_report`, `make check_vt_eco`, `doc/vt_leakage.rst`, run `r7` | met |
| static IR drop | at most 3% per rail | VDD 1.22%, VSS 1.93% | sign-off `ir`, run `signoff_r7` | met |
| power | none | 53.5 (53.2 after the leakage ECO) mW at TT on the workload (SRAM power from the locked macro figures, an estimate) | sign-off `power`, run `signoff_r7` | recorded |
| scan | 32 chains of at most 500 flops | 32 chains; the shift simulation passes through every chain of the final netlist | own checks in `make signoff` of run `r7` | met |
| routing, LVS | clean | no router violation, no open or short, LVS passes (metal and vias traced to the pins; the kit has no LVS deck) | sign-off `routing`, `lvs`, both runs | met |
| DRC | clean | no judged marker | sign-off `drc`, both runs | met |
| RTL against netlist | registers paired and equal | 7 of 7 items pass (state encoding kept through synthesis) | sign-off `rtl`, run `signoff_r7` | met |
| hand-off views | rebuilt views equal the committed ones | LEF and both Liberty models equal | sign-off `rebuilt`, run `signoff_r7` | met |

The figures line of each run is in `runs/signoff.csv` (`--record`), the
record of run `r7` and its sign-off runs in `runs/r7.rst` (the items of
each check as listed for run `r6` in `runs/signoff_r6.rst`), and the worst
paths at SS and FF in `runs/signoff_r7_worst_paths.txt`.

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
flow from synthesis to GDS at full size on the frozen netlist from an empty
build folder (run `r4`, and with every later stage, sign-off and the own
checks, `make signoff` alone from a clean checkout in run `r7`), with the
timing ECO, the clock stage, the hold stage and the leakage ECO as scripted
stages on the routed database (run `r6`); sign-off of both databases
(`SIGNOFF PASS` with `--release` on both, runs `r6` and `r7`); every own
check of `make signoff`, the clock check now at SS, TT and FF in both
modes; the hand-off views, committed and compared by sign-off; the Vt and
leakage report; the integration notes; CI within 20 minutes.

Closed by run `r7` (commit 8a67f48):

* `make signoff` from a clean checkout and an empty build folder, not run
  before at the release commit: it rebuilt both databases with the figures
  of run `r6` and gave SIGNOFF PASS on both configurations and 13 of 13
  own checks, in 4 h 16 min; `signoff run --release` passed on both
  databases after it (`runs/r7.rst`).

Closed by run `r6`, against run `signoff_r5`:

* `clk` skew and insertion: 334.5 to 456.8 ps and 122.3 ps at SS before
  (three tree attempts recorded in `runs/cts_gated_skew.rst`,
  `runs/cts_skew_balance.rst`, `runs/cts_clone.rst`), now 334.5 to 424.3
  ps and 89.8 ps, by the clock stage after the ECO, which swaps the cells
  of the late branches to a lower threshold voltage in place
  (`runs/r6.rst`); the clock check passes at SS, TT and FF in both modes.

Closed by run `r5` (commit 8b1954e), against run `signoff_r4`:

* hold at FF on the final database (-0.28 ps on one scan hop before), by
  the hold stage after the ECO, which swaps the cells of hold paths under
  2 ps to a higher threshold voltage in place (`runs/r5.rst`); both
  databases of run `r5` passed `signoff run --release`
  (`runs/signoff_r5.rst`).

Closed by run `r4`, against run `signoff_r3`:

* setup at SS (-15.6 ps before), now met on both databases;
* hold at SS and TT, and at FF on the leakage ECO database;
* clock slew at TT (69.0 ps at 23 pins before);
* the RTL comparison (10 sequencer registers differed), by keeping the
  encoding of every register named `state` through synthesis
  (`runs/rtl_fsm.rst`);
* the hand-off views, rebuilt and equal to the committed ones;
* the ECO stage's detailed route, which now routes the whole block again
  from its guides and passed without DRT-1231 (`runs/r4.rst`).

Open, none of it a miss of a target (`signoff/pending` is removed):

* Size: 104,528 cells synthesized, within the corrected plan of 104,000
  that the sign-off size check allows 1.5 times, and about twice the
  requirements' estimate of 50,000.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`);
  the two scorer mutants that the noise cases catch rest on one report word
  each; detailed routing needs 35 to 38 GB of memory and about an hour on
  eight threads, and the ECO stage routes the whole block again, so `make
  signoff` took 4 h 16 min in run `r7` (about five hours on the slower
  machine of run `r4`); the SRAM timing views are typical only, so
  paths through the SRAMs are estimates at SS and FF; hold at FF is met by
  about 2 ps on scan hops into the co-phasing unit's candidate registers,
  and `clk` skew by 10 ps at SS, on one set of RC rules for the slow and
  the fast corner, so a change of extraction can move them; the clock
  check reads the rising edge alone, which every register uses.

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
26 s after it). The landings' own CI runs, which run the same checks,
passed in 764 s at commit 16985d8 and in 639 s at commit cb2c873 (release
1.0), within the aim of 20 minutes. `.ci/run` in a fresh clone of commit
cd7f4a6 (the records of run `r7`), with an empty `HOME`, passed 6 of 6
checks in 592 s on the machine of run `r7`.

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
| `make cts global_route detail_route eco eco_clock eco_hold final gds views` | the back end and the hand-off views; the ECO stage, the clock stage and the hold stage run before the final stage unless `ECO=0` is given |
| `make views_commit` | copies the LEF abstract and both Liberty models into `views/`, which sign-off compares with the rebuilt ones |
| `make leakage_eco`, `make leakage_gds`, `make leakage_report`, `make check_vt_eco` | the leakage ECO on the final database, its GDS, the Vt and leakage table of both databases, and the RVT floor on the ECO database |
| `make routed_image`, `make power_sources` | the routed picture from the GDS, the IR feed points from the grid |
| `make signoff` | the whole flow and the leakage ECO from a clean checkout, the full sign-off run with `--record` on `signoff/nyala_pmi.toml` and `signoff/nyala_pmi_eco.toml`, then the project's own checks (`tests/signoff_checks.sh`: four-state reset, scan shift, floorplan and utilization over the L, Vt shares, clock skew and insertion at SS, TT and FF in both modes), each also on a bad input |
| `make release` | `signoff run --release` on both configurations, after `make signoff` and a committed record |
