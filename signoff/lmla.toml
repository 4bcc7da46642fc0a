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

# CLOCK-DOMAIN CROSSINGS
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
reason = "answer, loaded in the core domain before the answer toggle and held until the next request"
