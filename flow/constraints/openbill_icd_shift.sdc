# Scan shift mode at 100 MHz on both clocks. Times in ps, capacitances in fF.

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Test pins
# Shift holds scan enable and test mode high: every clock gate is open through its test
# enable, and the reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file and SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {fe_* tx_*}]
set_load 5 [get_ports {pcs_* s_axi_* scan_out[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains
# Chains 0 to 14 hold clk flops and chain 15 the axi_clk flops. The tester takes a fifth of
# the period on each side.
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set clk_scan_in [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set axi_scan_in [get_ports {scan_in[15]}]
set axi_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$outside -max 2000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 2000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$axi_outside -max 2000 $axi_scan_in
set_input_delay {*}$axi_outside -min 0 $axi_scan_in
set_output_delay {*}$axi_outside -max 2000 $axi_scan_out
set_output_delay {*}$axi_outside -min 0 $axi_scan_out

# Functional ports
# They stay timed in shift with the same fifth of the period, so that no register input is
# left without a constraint. The resets reach every flop while test mode bypasses the
# synchronizers, so they are timed like any other input here.
set clk_inputs [get_ports {fe_* tx_* rst_n}]
set clk_outputs [get_ports {pcs_*}]
set axi_inputs [concat [get_ports {s_axi_*} -filter "direction == input"] [get_ports axi_rst_n]]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
