include = "signoff/lmla_eco1.limits.toml"
design = "build/eco1/src/design.json"

[vars]
flow = "build/eco1/flow"

[files]
synth = "build/eco1/synth/results/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# ECO ON THE 1.0 LAYOUT
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is patched into the 1.0 final database. The patch adds 17 cells (eco1_*) on fill and removes no gate of the 1.0 logic. Twelve put gates in front of the register write enable, the answer and two read-data bits, and leave no gate without a load. Five give the bridge's answer registers a clock gate of their own (doc/design_review.rst, E16): eco1_answer_gate, enabled by bridge_clock_enable with the link reset released, takes over bridge_clk, so the tree's root buffer clkbuf_0_bridge_clk changes driver, and the answer toggle moves to the old gate through two new buffers like the tree's (eco1_toggle_root, eco1_toggle_leaf). These five clock-tree changes are listed under except. The fill under the new cells is removed, and the frozen check does not count fill."
except = ["clkbuf_0_bridge_clk", "eco1_answer_gate", "eco1_toggle_leaf", "eco1_toggle_root", "u_bridge.rsp_toggle_q$_SDFF_PN0_"]

[[goal]]
figure = "cells_moved"
max = 0

# 32 nets change pins in the patch, and none of the kept nets has M1 to M3
# wiring over a new cell. The router moved 45 neighbours beside them in run
# R12 (77 in all; R8 had 67 with 21 patch nets). The bound is far under the
# cap of 1% of the block's 76,065 nets.
[[goal]]
figure = "nets_rerouted"
max = 80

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
reason = "answer, loaded through its own clock gate only at the core edge that flips the answer toggle, and held through either reset until the next answer"
