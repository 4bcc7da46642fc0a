include = "signoff/lmla.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# PORT BUDGETS OF THE TEST PORTS AND OF SHIFT MODE
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["hyp*", "res*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["ahb_h*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to ahb_hclk and back"

[[allow]]
what = "constant_output"
names = ["res0_data[26]", "res0_data[27]", "res0_data[28]", "res0_data[29]", "res0_data[30]", "res0_data[31]", "res0_data[32]", "res0_data[33]", "res1_data[26]", "res1_data[27]", "res1_data[28]", "res1_data[29]", "res1_data[30]", "res1_data[31]", "res1_data[32]", "res1_data[33]", "res2_data[26]", "res2_data[27]", "res2_data[28]", "res2_data[29]", "res2_data[30]", "res2_data[31]", "res2_data[32]", "res2_data[33]", "res3_data[26]", "res3_data[27]", "res3_data[28]", "res3_data[29]", "res3_data[30]", "res3_data[31]", "res3_data[32]", "res3_data[33]"]
reason = "bits 33:26 of the result word are defined as zero (doc/interface.rst, result word)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] is read: NONSEQ and SEQ start a transfer alike, and IDLE and BUSY both get a zero-wait OKAY"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "the AHB system releases ahb_hresetn on an ahb_hclk edge; the slave's address-phase and response registers take it as a synchronous reset, and the SDC times it as an AHB input (1250 ps input delay)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "each reset reaches its own domain and the other one through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer inactive during shift, and both resets are held high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_toggle_q", "u_bridge.rsp_toggle_q"]
reason = "request and answer toggles of the bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.wdata_q", "u_ahb_slave.reach_stage_q", "u_ahb_slave.rmin_stage_q"]
reason = "request payload, held in the slave's registers from the request toggle until the answer toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.fabric_error", "u_bridge.fabric_rdata"]
reason = "answer, loaded in the core domain before the answer toggle and held until the next request. Release 1.0 also reloads it with 0 in a core reset, which the fabric side can take before it sees the reset (doc/design_review.rst, E16); the 1.1 sources load it only with a real answer"
