# Functional mode. Times in ps, capacitances in fF.

# Clocks
# axi_clk is clk divided by two in the chip's clock generator, with rising edges aligned at
# the pins, so the two are timed together as synchronous and no path between them is cut.
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name axi_clk -period 1481.4 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Test pins
# Scan enable, test mode and the scan inputs are held low in functional operation, as the
# interface specification requires.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file and SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {fe_* tx_*}]
set_load 5 [get_ports {pcs_* s_axi_*}]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Front end, from the abutting DSP block
set_input_delay {*}$outside -max 300 [get_ports {fe_*}]
set_input_delay {*}$outside -min 0 [get_ports {fe_*}]

# Transmit symbols
set_input_delay {*}$outside -max 370 [get_ports {tx_*}]
set_input_delay {*}$outside -min 0 [get_ports {tx_*}]

# PCS stream
set_output_delay {*}$outside -max 330 [get_ports {pcs_*}]
set_output_delay {*}$outside -min 0 [get_ports {pcs_*}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$axi_outside -max 740 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 740 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and are sampled only by the first stage of their
# two-flop synchronizers. Each is bounded to one period of its own clock there, with no hold
# check. The test-mode bypass behind each synchronizer is held off by test_mode, but synthesis
# merges that multiplexer into the reset logic, where the timer cannot see the constant
# through, so the bound ends at the first stage rather than covering every path from the pin.
set core_sync_input [get_pins -hierarchical {*u_core_reset_sync.stage_one*/D}]
set axi_sync_input [get_pins -hierarchical {*u_axi_reset_sync.stage_one*/D}]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n] -to $core_sync_input
set_false_path -hold -from [get_ports rst_n] -to $core_sync_input
set_max_delay 1481.4 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_sync_input
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_sync_input
