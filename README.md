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
signal layers M2 to M7 of the final database of run `r10` (revision 1.2),
with the grid's M7 straps among them (`make routed_image`).

## Targets and results

Revision 1.2 (RTL of commit ed2233c), its layout from run `r10` and its
sign-off runs `signoff_r10` and `signoff_r10_eco` at commit c5c3cc6:

| target | specification | measured, revision 1.2 | from | state |
|---|---|---|---|---|
| function | bit-exact with the model | every report of the 22 generated cases bit-exact, 8 bench runs | sign-off `bench` | met |
| gate-level simulation | bench passes on both netlists from random starts | passes | sign-off `gatesim` | met |
| four-state start | every output known after both resets from all-unknown | a whole report with no unknown output, on the RTL and on generic gates; `REPORT_COUNT` 1 | own checks `fourstate`, `fourstate_gates` | met |
| sustained workload, S = 5, L = 4 | at most 48,000 cycles a report | 46,695 | sign-off goal | met |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 99.5%; 28 of 30, 18 of 20 | sign-off `coverage`, `mutants` | met |
| size | planned 104,000 cells (requirements estimate about 50,000; sign-off allows 1.5 times the plan) | 105,118 cells synthesized | sign-off `size` | met against the plan, twice the estimate |
| outline | die 50,924 to 50,926 um2, frozen | 318.60 x 159.84 um (50,925 um2 bounding box) | sign-off goals, floorplan check | met |
| core clock, setup | 1.0 GHz at SS | +4.3 ps on the final database, +4.4 ps after the leakage ECO | sign-off `slack` | met |
| hold at SS, TT and FF | met | +7.2 ps at SS, +5.2 at TT, +1.4 at FF on the final database; +13.1, +8.4 and +2.4 ps after the leakage ECO | sign-off `slack` | met |
| electrical | no slew, capacitance or fanout miss | none; worst slew 0.280 ns at SS, 0.254 ns at TT, 0.265 ns at FF | sign-off `electrical` | met |
| port skew, clock slew | at most 50 ps at port registers, 60 ps at TT | 15.6 ps at SS; 51.8 ps at TT | sign-off `clocks` | met |
| clock tree | skew at most 100 ps, insertion at most 450 ps at SS (held at TT and FF too), both modes | `clk` at SS 316.4 to 406.4 ps, skew 90.0 ps (functional mode); shift mode 316.4 to 402.8 ps, 86.4 ps; at TT and FF at most 308.5 ps and 71.8 ps; `pclk` at most 205.9 ps and 46.4 ps | `tests/clock/check_all.sh` on the sign-off run's parasitics | met |
| starting utilization | 52% over the L | 52.1% at the floorplan, at the frozen outline; 54.9% placed; floorplan check passes | `tests/floorplan` | met |
| SLVT share | at most 28% of cells | 3.2% | `tests/vt/check_vt.tcl` | met |
| RVT share after the leakage ECO | at least 35% | 35.0% (39,532 cells swapped in place), standard-cell leakage at TT 161.3 to 122.5 uW | `make leakage_report`, `make check_vt_eco` | met |
| static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.92% (1.03% and 1.91% after the leakage ECO) | sign-off `ir` | met |
| power | none | 53.2 mW at TT on the workload (53.0 mW after the leakage ECO; SRAM power from the locked macro figures, an estimate) | sign-off `power` | recorded |
| scan | 32 chains of at most 500 flops | 32 chains; the shift simulation passes through every chain of the final and of the leakage ECO netlist | own checks | met |
| crossings | every crossing listed and built as its scheme | 6 of 6 items pass, the two reset crossings into `clk` among them | sign-off `crossings` | met |
| routing, LVS | clean | no router violation, no open or short, LVS passes (metal and vias traced to the pins; the kit has no LVS deck) | sign-off `routing`, `lvs` | met |
| DRC | clean | no judged marker | sign-off `drc` | met |
| RTL against netlist | registers paired and equal | 7 of 7 items pass | sign-off `rtl` | met |
| hand-off views | rebuilt views equal the committed ones | LEF and both Liberty models of the leakage ECO database equal (commit 83690d1) | sign-off `rebuilt` | met |

* **Revision 1.2 is signed off**: `SIGNOFF PASS` on the final database
  (run `signoff_r10`, 28 checks passed) and on the leakage ECO database
  that is handed off (run `signoff_r10_eco`, 30 checks passed, `rebuilt`
  among them), both with `--record` at commit c5c3cc6, and 15 of 15 own
  checks. `signoff run --release` then gave `SIGNOFF PASS` on both at
  commit dd4c446, the committed record compared (runs `release_r10`, 29
  checks, and `release_r10_eco`, 31 checks). The layout is that of one
  `make signoff` in a clean checkout of commit ed2233c (`runs/r10.rst`).
* The figures line of each run is in `runs/signoff.csv`, the record of run
  `r10` and its sign-off runs in `runs/r10.rst` with its figures beside
  those of revision 1.1, and the worst paths at SS and FF in
  `runs/signoff_r10_worst_paths.txt`. Revision 1.1's records are
  `runs/r9.rst` and `runs/r8.rst`, release 1.0's (commit 2f9d157)
  `runs/r7.rst`.

## RTL freeze

The RTL was frozen at commit 95dd27e. Since then an RTL change needs a
reason from a report, a review finding or a failing test. Revision 1.1
changed the sequencer, the co-phasing unit and the scorer for three failing
tests (commits 4e8c729, d82db73, 5689a4f, becad48, `runs/r8.rst`), and
revision 1.2 the sequencer and the top level for the four-state reset check
(commit ed2233c, `runs/r10.rst`). Its synthesis (ORFS, ASAP7 LVT at SS)
gives these cells by unit, each with everything below it
(`flow/synth/cell_report.py` on the netlist of run `r10`; the figures at
the freeze, commit 95dd27e, beside them):

| unit | cells | flops | cells at 95dd27e |
|---|---|---|---|
| `u_cophase` without the scorer | 35,177 | 3,661 | 34,051 |
| `u_cophase.u_scorer` | 39,881 | 1,935 | 39,187 |
| `g_lane[0..3].u_lane` (four) | 15,284 | 1,076 | 15,720 |
| `g_lane[0..3].u_feed` (four) | 3,171 | 592 | 3,172 |
| `u_power_acc` | 2,751 | 173 | 2,971 |
| `u_beam_select` | 2,408 | 322 | 2,408 |
| `u_decision` | 1,561 | 171 | 1,449 |
| `u_proj_store` | 1,329 | 175 | 1,426 |
| `u_ce_ingest` | 940 | 428 | 940 |
| `u_coeff_gen` | 809 | 151 | 786 |
| `u_apb_regs` | 657 | 163 | 657 |
| `u_report_tx` | 431 | 133 | 431 |
| `u_sequencer` | 285 | 65 | 314 |
| top level | 434 | 18 | 426 |
| block | 105,118 | 9,063 | 103,937 |

The standard cells take 12,978.6 um2 as synthesized and 13,639.3 um2 once
the 9,063 flops are scan flops. The outline stays the frozen one, a die of
318.60 x 159.84 um with a core of 317.52 x 158.76 um, a notch of 127.01 x
79.38 um (specification, Floorplan), which gives 52.1% over the L with the
six macros (7,373.5 um2). Left to this netlist, the floorplan would have
derived H = 159.30 um, one row pair more.

## What is closed and what is open

Closed: the specification, interface and design review; the bit-exact
reference model and its cases; the RTL, frozen at 95dd27e and changed since
only for the failing tests of revisions 1.1 and 1.2; the self-checking
testbench with its eight runs, coverage and mutants in sign-off and in CI;
the four-state reset check, on the RTL and on generic gates, through a
whole report from all-unknown; the functional and shift constraints; the
whole flow from synthesis to GDS at full size, run by one `make signoff`
from a clean checkout, with the timing ECO, the clock stage, the hold stage
and the leakage ECO as scripted stages on the routed database; sign-off of
both databases of release 1.0 (runs `r6`, `r7`), revision 1.1 (run `r9`)
and revision 1.2 (run `r10`); every own check of `make signoff`; the
hand-off views, built from the leakage ECO database, committed and compared
by sign-off; the Vt and leakage report; the integration notes; CI within 20
minutes. The layout needs no ECO script or metal patch outside the flow's
own stages. The repairs of revision 1.1 and their tests are listed in
`runs/r8.rst`, those of revision 1.2 in `runs/r10.rst`.

Open:

* No one `make signoff` has given `SIGNOFF PASS` at the present sign-off
  configuration: the passing sign-off runs ran by hand with its arguments
  at commit c5c3cc6, on the layout it built (`runs/r10.rst`).
* Size: 105,118 cells synthesized, within the plan of 104,000 that the
  sign-off size check allows 1.5 times, and about twice the requirements'
  estimate of 50,000.
* Known weaknesses: at high SNR the subband noise in the scorer falls to a
  few units and rounds coarsely (specification, Scorer); four surviving
  mutants cannot be seen at the ports (reasons in `doc/verification.rst`,
  not proved); the scorer mutants that the noise cases catch rest on one
  report word each; the testbench's `presetn` sweep always found a report
  taken at the first `clk` edge after the rise counted, so the case in
  which it is not is never reached; detailed routing needs 35 to 39 GB of
  memory and about an hour on eight threads, and the ECO stage routes the
  whole block again, so the flow takes over three and a half hours; the
  SRAM timing views are typical only, so paths through the SRAMs are
  estimates at SS and FF; hold is met by 1.4 ps at FF on the input path of
  `ce_tdata[92]` (2.4 ps after the leakage ECO), setup at SS by 4.3 ps
  (4.4 ps after the leakage ECO), and `clk` skew by 10.0 ps at SS,
  on one set of RC rules for the slow and the fast corner, so a change of
  extraction can move them; the clock stage does not guard setup, and the
  hold stage repairs what it leaves; the clock check reads the rising edge
  alone, which every register uses.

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
the main flow's placement is unchanged. In run `ci_time` CI's global
placement took 118 s this way, against 1,197 s for the timing-driven one,
and scan stitching, detailed placement and the floorplan check passed on
its result (its worst setup slack, -657 ps, is not judged). At commit 14e47e2
`tests/ci.sh` passed 6 of 6 in 760 s with `FLOW_CPUS=8-11` and
`CHECK_CPUS=12-14`, beside the detailed routing of run `r10` on cores 0
to 7: the flow through detailed placement 612 s, the function checks 560 s
beside it, the early sign-off 147 s and the floorplan check 19 s.
`.ci/run` in a fresh clone of commit 4425c41 (the records of run `r10`),
with an empty `HOME` and the machine otherwise idle, passed 6 of 6 in
816 s.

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
| `make signoff` | the whole flow and the leakage ECO from a clean checkout, the hand-off views from the leakage ECO database, the full sign-off run with `--record` on `signoff/nyala_pmi.toml` and `signoff/nyala_pmi_eco.toml`, then the project's own checks (`tests/signoff_checks.sh`: four-state reset on the RTL and on generic gates, scan shift on the final and the leakage ECO netlist, floorplan, frozen outline and utilization over the L, Vt shares, clock skew and insertion at SS, TT and FF in both modes), each also on a bad input |
| `make release` | `signoff run --release` on both configurations, after `make signoff` and a committed record |
