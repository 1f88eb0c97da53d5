# the leakage ECO: the final database with cells moved to a higher threshold voltage in place
include = ["signoff/nyala_pmi.limits.toml", "signoff/nyala_pmi.power.toml"]
design = "design.json"
patience = 4

# the flow's databases; another folder may be named with -D pnr=...
[vars]
pnr = "build/pnr"

# the swaps keep the logic, so equivalence is against the same synthesized netlist
[files]
synth = "build/synth/nyala_pmi.v"
odb = "$pnr/11_leakage_eco.odb"
gds = "$pnr/11_leakage_eco.gds"

# a swap changes only a cell's flavour: no cell moves, no pin or wire changes, and the clock tree is left alone
[frozen]
start = "$pnr/10_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the leakage ECO swaps LVT cells to RVT and SLVT cells to LVT with swapMaster, between twins of the same footprint"

# leakage at the sign-off's typical corner, recorded against the closed database's
[[goal]]
figure = "leakage_power_mw"

# plain-write models: the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/nyala_pmi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyala_pmi_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; the functional mode holds scan_en at 0"

# crossings between clk and pclk (specification, Clocks, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.done_ack", "u_apb_regs.enable", "u_apb_regs.snap_ack", "u_sequencer.done_req", "u_sequencer.snap_req"]
reason = "ENABLE and the four-phase request and acknowledge levels of the snapshot and done handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.done_err"]
to = ["u_apb_regs.irq_status", "u_apb_regs.status_error"]
reason = "the report's error flag, written only at the clk edge that raises the done request and then held, through rst_n too, until the next request is raised, which waits for the acknowledge to fall again, and taken on the APB side only in the pclk cycle in which the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_data"]
reason = "the configuration holding register, written from the live registers only in the pclk cycle in which the synchronized snapshot request is high and the acknowledge still low (and by presetn), and sampled by the core only after that acknowledge has crossed, within four clk cycles of the copy and so before the next pclk edge"

[[crossing]]
scheme = "reset"
from = ["presetn", "u_prst_sync.q"]
reason = "presetn and the APB domain's synchronized reset, each into a two-flop synchronizer on clk (u_presetn_core_sync, u_prst_core_sync) that clears the core's done request and its error flag"

# hand-off views of this database, committed by make views_commit, against those of make views
[[rebuilt]]
committed = "views/nyala_pmi.lef"
built = "build/views/nyala_pmi.lef"

[[rebuilt]]
committed = "views/nyala_pmi_ss.lib"
built = "build/views/nyala_pmi_ss.lib"

[[rebuilt]]
committed = "views/nyala_pmi_ff.lib"
built = "build/views/nyala_pmi_ff.lib"
