# SHIFT CLOCKS
# Both clock pins are driven from one 100 MHz tester source, so the two clocks
# share their edges and every path between them is timed like a path inside
# one domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 10 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# scan_en selects every scan input and opens every clock gate, and
# test_mode holds the reset synchronizer outputs inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakerams have only a typical view, so their delays take a 10% derate.
foreach macro {fakeram7_2048x39 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {hyp* res*}]
set_load 10 [get_ports {core_* ahb_* scan_* test_mode}]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Every chain starts and ends on core_clk. The tester takes a quarter of the
# shift period on each side of the block.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# These carry no test data in shift, but they still reach register and macro
# pins. They keep their functional budgets, which the 10 ns period covers.
set lane_inputs [get_ports {hyp*_data* hyp*_valid res*_ready}]
set lane_outputs [get_ports {res*_data* res*_valid hyp*_ready}]
set_input_delay {*}$core_outside -max 470 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 530 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

set fabric_outside [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# CORE RESET
# core_rst_n is held high in shift, but it still reaches the asynchronous pins
# of the reset synchronizers, which are outside the chains. It keeps a bound of
# one shift period instead of recovery and removal checks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# The configuration registers take the AHB request on their D pins, which
# scan_en deselects in shift (SDFHx1 loads SI alone while SE is high). OpenSTA
# still checks hold on D through the cell's unconditioned arc, and the core_clk
# tree reaches its registers 130 to 200 ps after the ahb_hclk tree.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins u_config.*/D]

# The first stage of the request synchronizer is outside the chains, and it
# feeds only the second stage, whose D pin scan_en deselects in shift.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins u_bridge.u_req_sync.meta_q*/D]

# ahb_hresetn is held high in shift. The core domain sees it only through its
# reset synchronizer, whose outputs test_mode holds inactive, so the removal
# check there is cut and the recovery check stays.
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
