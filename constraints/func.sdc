# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 10 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is static and low in operation, so it is held low everywhere.
# Sign-off also holds scan_en low, as in operation, and times shift in its own
# mode. The flow leaves scan_en free with a port budget, so that its hold
# repair also covers the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en reaches every scan flop and clock gate, but only shift (10 ns)
  # needs its setup, and sign-off times that in its own mode. Its setup is
  # cut here so that repair does not chase a 13,000-pin net at 850 MHz.
  set_false_path -setup -from [get_ports scan_en]
}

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
# The timing views are written without a driving cell, because
# write_timing_model would count its delay into every arc of the model.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [get_ports {hyp* res*}]
set_load 10 [get_ports {core_* ahb_* scan_* test_mode}]

source /opt/signoff/sdc.tcl

# LANE PORTS
set core_outside [at_mean_arrival core_clk]
set lane_inputs [get_ports {hyp*_data* hyp*_valid res*_ready}]
set lane_outputs [get_ports {res*_data* res*_valid hyp*_ready}]
set_input_delay {*}$core_outside -max 470 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 530 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# AHB PORTS
# ahb_hresetn is released on an ahb_hclk edge, and the slave samples it
# synchronously, so it is timed like the other AHB inputs.
set fabric_outside [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# TEST PORTS
# The scan ports carry no test data in this mode. They take a 300 ps budget on
# core_clk, so that the chain ends are buffered and timed like other ports.
set scan_inputs [get_ports scan_in*]
if {![info exists ::env(SIGNOFF_MODE)]} {
  lappend scan_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$core_outside -max 300 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# CORE RESET
# core_rst_n reaches only the asynchronous pins of reset synchronizers, in both
# domains, and is released without regard to either clock. It keeps a bound of
# one core period instead of recovery and removal checks.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# FABRIC RESET INTO THE CORE
# The core domain sees ahb_hresetn through its own reset synchronizer. The port
# arrives 1250 ps after the ahb_hclk edge, so this path is bounded at one fabric
# period from that edge rather than at the crossing bound below.
set_max_delay 2500 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# CLOCK CROSSINGS
# Every crossing is a two-flop synchronizer, or data held stable while a toggle
# passes one. A bound of one core period, the faster clock, keeps the held data
# ahead of the synchronized toggle. Hold does not apply between unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
