include = ["signoff/nyala_pmi.limits.toml", "signoff/nyala_pmi.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/nyala_pmi.v"
odb = "build/pnr/10_final.odb"
gds = "build/pnr/10_final.gds"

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
reason = "the report's error flag, held with the done request and taken on the APB side only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_data"]
reason = "the configuration holding register, which changes only while no snapshot request is high and is sampled by the core once the synchronized acknowledge rises"

# hand-off views committed by make views_commit, against those of make views
[[rebuilt]]
committed = "views/nyala_pmi.lef"
built = "build/views/nyala_pmi.lef"

[[rebuilt]]
committed = "views/nyala_pmi_ss.lib"
built = "build/views/nyala_pmi_ss.lib"

[[rebuilt]]
committed = "views/nyala_pmi_ff.lib"
built = "build/views/nyala_pmi_ff.lib"
