include = "signoff/grumium_bf.limits.toml"
design = "design.json"

# about 100,000 cells, so every tool gets three times its usual time-out
patience = 3

# cfg_clk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "cfg_clk"]]

# the flow's output folder; -D flow=FOLDER judges another copy
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk flops to clk flops, open while cfg_clk is low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (00) and SLVERR (10), never EXOKAY, so bit 0 of each response is 0 (interface, section AXI4-Lite; specification, section Register map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains by placement"

# Yosys's fsm pass recodes the thread unit's set-up thread index (3 bits in
# the RTL) as an 8-bit one-hot state and keeps the register's name, so the
# netlist's setup_thread[0] to [2] are not the RTL's bits of that name
# (synthesis log, FSM_RECODE: "mapping auto encoding to one-hot")
[[retimed]]
registers = ["u_thread_ctl.setup_thread*"]
reason = "synthesis recodes setup_thread from a binary index to one-hot under the same name"

# resets, registered once at the top of each domain
[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["func"]
input_pct = [0, 50]

# scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the committed hand-off views, written by make handoff before sign-off
[[rebuilt]]
committed = "views/grumium_bf.lef"
built = "$flow/handoff/grumium_bf.lef"

[[rebuilt]]
committed = "views/grumium_bf_ss.lib"
built = "$flow/handoff/grumium_bf_ss.lib"

[[rebuilt]]
committed = "views/grumium_bf_ff.lib"
built = "$flow/handoff/grumium_bf_ff.lib"
