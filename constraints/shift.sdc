# CLOCKS
# The tester drives both clock pins at 25 MHz, edge-aligned
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20} [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: the tester holds the scan enable high, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

# Scan mode takes the raw reset pins past their synchronizers, so the tester controls every reset directly
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Scan chains, south edge
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets, timed against the tester's clock while the synchronizers are bypassed
set_input_delay {*}$core -max 16.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi -max 16.0 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]

# Functional pins of the core clock
set core_inputs [get_ports {pix_valid pix_data[*] rec_ready}]
set core_outputs [get_ports {pix_ready rec_valid rec_data[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Functional pins of the AXI clock
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
