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
reason = "the report's error flag, written only at the clk edge that raises the done request and then held, through rst_n too, until the next request is raised, which waits for the acknowledge to fall again, and taken on the APB side only in the pclk cycle in which the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_data"]
reason = "the configuration holding register, written from the live registers only in the pclk cycle in which the synchronized snapshot request is high and the acknowledge still low (and by presetn), and sampled by the core only after that acknowledge has crossed, within four clk cycles of the copy and so before the next pclk edge"

[[crossing]]
scheme = "reset"
from = ["presetn", "u_prst_sync.q"]
reason = "presetn and the APB domain's synchronized reset, each into a two-flop synchronizer on clk (u_presetn_core_sync, u_prst_core_sync) that clears the core's done request and its error flag"
