# Nyala-PMI

Nyala-PMI is the Type II codebook rank and precoder selector of a 5G NR
handset modem. It reads the channel estimates of a CSI report (32 CSI-RS
ports, 4 receive antennas, up to 19 subbands) from a 128-bit AXI4-Stream,
searches the 256 oversampled DFT beams with four projection lanes, runs a
greedy co-phasing search for ranks 1 and 2 scored by an MMSE capacity
scorer, and sends the rank and PMI fields to the UCI encoder on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with six SRAM macros, closed at
1.0 GHz at SS.

![routed layout](runs/routed.png)

The L-shaped outline leaves the north-east notch to the channel estimator.
The channel SRAMs and the projection SRAM stand on the south edge of the
west part, the power SRAM in the south-east corner. The picture shows the
signal layers M2 to M7 of the final database of run `r9` (revision 1.1),
with the grid's M7 straps among them (`make routed_image`).

## Targets and results

* **Revision 1.1 is signed off**: `SIGNOFF PASS` on the final database
  (run `signoff_r9`, 28 checks passed) and on the leakage ECO database
  that is handed off (run `signoff_r9_eco`, 30 checks passed, `rebuilt`
  among them), both with `--record` at commit d9c4d8c, 14 of 14 own
  checks, and `SIGNOFF PASS` from `signoff run --release` on both at
  commit 09ac7de (runs `release_r9` and `release_r9_eco`).
* Revision 1.2 (commit ed2233c) clears the done request and its error
  flag with `presetn`, so the block simulates in four states from
  power-up. Its layout, run `r10`, is in progress; the table gives
  revision 1.1's figures until it is signed off.
* Release 1.0 is commit 2f9d157, signed off by runs `r6` and `r7`
  (`runs/r7.rst`), with `signoff run --release` on both databases.

| target | specification | revision 1.1, run `r9` | release 1.0, run `r7` | from | state |
|---|---|---|---|---|---|
| function | bit-exact with the model | every report of the 22 generated cases bit-exact, 8 bench runs | every report of the 19 cases then generated | sign-off `bench` | met |
| gate-level simulation | bench passes on both netlists from random starts | passes | passes | sign-off `gatesim` | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | 46,695 | sign-off goal | met |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 99.5%; 28 of 30, 18 of 20 | 99.8% and 99.5%; 28 of 30, 18 of 20 | sign-off `coverage`, `mutants` | met |
| size | planned 104,000 cells (requirements estimate about 50,000; sign-off allows 1.5 times the plan) | 105,886 cells synthesized | 104,528 | sign-off `size` | met against the plan, twice the estimate |
| outline | die 50,924 to 50,926 um2, frozen | 318.60 x 159.84 um (50,925 um2 bounding box) | the same | sign-off goals, floorplan check | met |
| core clock, setup | 1.0 GHz at SS | +3.8 ps on the final database, +4.8 ps after the leakage ECO | +8.8 and +9.3 ps | sign-off `slack` | met |
| hold at SS, TT and FF | met | +2.5 ps at SS, +4.5 at TT, +3.0 at FF on the final database; +8.0, +4.5 and +3.2 ps after the leakage ECO | worst +2.1 and +2.5 ps | sign-off `slack` | met |
| electrical | no slew, capacitance or fanout miss | none; worst slew 0.3177 ns at SS (a clock gate's enable), 0.237 ns at TT, 0.243 ns at FF (run `r8`: 46 pins over 0.32 ns at TT, 95 at FF) | none | sign-off `electrical` | met |
| port skew, clock slew | at most 50 ps at port registers, 60 ps at TT | 19.6 ps at SS; 54.7 ps at TT | 16.4 ps; 52.8 ps | sign-off `clocks` | met |
| clock tree | skew at most 100 ps, insertion at most 450 ps at SS (held at TT and FF too), both modes | `clk` at SS 302.8 to 392.7 ps, skew 89.9 ps (functional mode); shift mode 302.8 to 392.7 ps, 89.8 ps; at TT and FF at most 307.1 ps and 70.8 ps; `pclk` at most 201.5 ps and 45.7 ps | `clk` at SS 334.5 to 424.3 ps, skew 89.8 ps | `tests/clock/check_all.sh` on the sign-off run's parasitics | met |
| starting utilization | 52% over the L | 52.3% at the floorplan, at the frozen outline; 55.2% placed; floorplan check passes | 51.9% | `tests/floorplan` | met |
| SLVT share | at most 28% of cells | 4.7% | 4.6% | `tests/vt/check_vt.tcl` | met |
| RVT share after the leakage ECO | at least 35% | 35.0% (39,889 cells swapped in place), standard-cell leakage at TT 177.7 to 138.5 uW | 35.0%, 177.1 to 138.5 uW | `make leakage_report`, `make check_vt_eco` | met |
| static IR drop | at most 3% per rail | VDD 0.85%, VSS 1.93% (0.84% and 1.92% after the leakage ECO) | VDD 1.22%, VSS 1.93% | sign-off `ir` | met |
| power | none | 53.6 mW at TT on the workload (53.3 mW after the leakage ECO; SRAM power from the locked macro figures, an estimate) | 53.5 and 53.2 mW | sign-off `power` | recorded |
| scan | 32 chains of at most 500 flops | 32 chains; the shift simulation passes through every chain of the final and of the leakage ECO netlist | the final netlist | own checks | met |
| routing, LVS | clean | no router violation, no open or short, LVS passes (metal and vias traced to the pins; the kit has no LVS deck) | the same | sign-off `routing`, `lvs` | met |
| DRC | clean | no judged marker | the same | sign-off `drc` | met |
| RTL against netlist | registers paired and equal | 7 of 7 items pass | 7 of 7 | sign-off `rtl` | met |
| hand-off views | rebuilt views equal the committed ones | LEF and both Liberty models of the leakage ECO database equal (ECO configuration) | those of the final database equal | sign-off `rebuilt` | met |

The figures line of each run is in `runs/signoff.csv` (`--record`, runs
`signoff_r9` and `signoff_r9_eco`), the record of run `r9` and its
sign-off runs in `runs/r9.rst` (run `r8`, from synthesis, in `runs/r8.rst`),
and the worst paths at SS and FF in `runs/signoff_r9_worst_paths.txt`; those of release
1.0 are in `runs/r7.rst` and `runs/signoff_r7_worst_paths.txt`.

## RTL freeze

The RTL was frozen at commit 95dd27e. Since then an RTL change needs a
reason from a report, a review finding or a failing test. Revision 1.1
changed the sequencer, the co-phasing unit and the scorer for three failing
tests (commits 4e8c729, d82db73, 5689a4f, becad48, `runs/r8.rst`), and
revision 1.2 the sequencer and the top level for the four-state reset check
(commit ed2233c). Its
synthesis (ORFS, ASAP7 LVT at SS) gives these cells by unit, each with
everything below it (`flow/synth/cell_report.py` on the netlist of run
`r8`; the figures at the freeze, commit 95dd27e, beside them):

| unit | cells | flops | cells at 95dd27e |
|---|---|---|---|
| `u_cophase` without the scorer | 35,177 | 3,661 | 34,051 |
| `u_cophase.u_scorer` | 39,956 | 1,935 | 39,187 |
| `g_lane[0..3].u_lane` (four) | 15,856 | 1,076 | 15,720 |
| `g_lane[0..3].u_feed` (four) | 3,171 | 592 | 3,172 |
| `u_power_acc` | 2,830 | 173 | 2,971 |
| `u_beam_select` | 2,408 | 322 | 2,408 |
| `u_decision` | 1,561 | 171 | 1,449 |
| `u_proj_store` | 1,406 | 175 | 1,426 |
| `u_ce_ingest` | 940 | 428 | 940 |
| `u_coeff_gen` | 786 | 151 | 786 |
| `u_apb_regs` | 657 | 163 | 657 |
| `u_report_tx` | 431 | 133 | 431 |
| `u_sequencer` | 281 | 65 | 314 |
| top level | 426 | 14 | 426 |
| block | 105,886 | 9,059 | 103,937 |

The standard cells take 13,052.4 um2 as synthesized and 13,712.8 um2 once
the 9,059 flops are scan flops. The outline stays the frozen one, a die of
318.60 x 159.84 um with a core of 317.52 x 158.76 um, a notch of 127.01 x
79.38 um (specification, Floorplan), which gives 52.3% over the L with the
six macros (7,373.5 um2). Left to this netlist, the floorplan would have
derived H = 159.30 um, one row pair more.

## What is closed and what is open

Closed: the specification, interface and design review; the bit-exact
reference model and its cases; the RTL, frozen at 95dd27e and changed since
only for the failing tests of revisions 1.1 and 1.2; the self-checking
testbench with its eight runs, coverage and mutants in sign-off and in CI;
the four-state reset check; the functional and shift constraints; the whole
flow from synthesis to GDS at full size from an empty build folder, with
the timing ECO, the clock stage, the hold stage (which now repairs setup
first) and the leakage ECO as scripted stages on the routed database;
sign-off of both databases of release 1.0 (runs `r6`, `r7`) and of
revision 1.1 (run `r9`); every own check of
`make signoff`; the hand-off views, built from the leakage ECO database,
committed and compared by sign-off;
the Vt and leakage report; the integration notes; CI within 20 minutes.

The repairs of revision 1.1 and their tests are listed in `runs/r8.rst`
(Repairs of revision 1.1), the runs that laid it out in `runs/r8.rst` and
`runs/r9.rst`.

Open:

* Size: 105,886 cells synthesized, within the plan of 104,000 that the
  sign-off size check allows 1.5 times, and about twice the requirements'
  estimate of 50,000.
* Revision 1.2's layout and sign-off (run `r10`, from a clean checkout
  with `make signoff`) are in progress.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`,
  not proved); the scorer mutants that the noise cases catch rest on one
  report word each; detailed routing needs 35 to 39 GB of memory and about
  an hour on eight threads, and the ECO stage routes the whole block
  again, so the flow takes over three and a half hours; the SRAM timing
  views are typical only, so paths through the SRAMs are estimates at SS
  and FF; hold is met by 2.5 ps at SS on a hop of the scorer's valid
  pipeline and by 3.0 ps at FF on a scan hop of a lane's input feed
  (3.2 ps after the leakage ECO), setup at SS by 3.8 ps (4.8 ps after the
  leakage ECO), slew at SS by 2.3 ps on one clock gate's enable, and `clk`
  skew by 10.1 ps at SS, on one set of RC rules for the slow and the fast
  corner, so a change of extraction can move them; the clock stage does
  not guard setup, and the hold stage now repairs what it leaves; the
  clock check reads the rising edge alone, which every register uses.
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
checks in 592 s on the machine of run `r7`. At commit 0dab0c6 (revision
1.1's RTL, testbench and cases) `tests/ci.sh` passed 6 of 6 on cores 8 to
14 beside the detailed routing of run `r8` on cores 0 to 7: the flow
through detailed placement 629 s on four cores, the function checks 582 s
beside it, the early sign-off 159 s and the floorplan check 21 s. At commit b73c8a0 (the records of run `r9`) `tests/ci.sh` passed 6 of 6
in 607 s with the machine otherwise idle.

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
| `make cts global_route detail_route eco eco_clock eco_hold final gds` | the back end; the ECO stage (slow high-fanout nets split, timing repair, the block routed again), the clock stage and the hold stage (setup repair, then hold repair) run before the final stage unless `ECO=0` is given |
| `make views_commit` | copies the LEF abstract and both Liberty models of the leakage ECO database into `views/`, which sign-off of that database compares with the rebuilt ones |
| `make leakage_eco`, `make leakage_gds`, `make leakage_report`, `make check_vt_eco`, `make views` | the leakage ECO on the final database, its GDS, the Vt and leakage table of both databases, the RVT floor on the ECO database, and the hand-off views from it |
| `make routed_image`, `make power_sources` | the routed picture from the GDS, the IR feed points from the grid |
| `make signoff` | the whole flow and the leakage ECO from a clean checkout, the hand-off views from the leakage ECO database, the full sign-off run with `--record` on `signoff/nyala_pmi.toml` and `signoff/nyala_pmi_eco.toml`, then the project's own checks (`tests/signoff_checks.sh`: four-state reset, scan shift on the final and the leakage ECO netlist, floorplan, frozen outline and utilization over the L, Vt shares, clock skew and insertion at SS, TT and FF in both modes), each also on a bad input |
| `make release` | `signoff run --release` on both configurations, after `make signoff` and a committed record |
