# The speed grade at 130 MHz: the block's constraints with clk at 7.69 ns and axi_clk at 15.38 ns. The port budgets
# stay in ns, since the neighbours' delays do not shrink with the period.

# CLOCKS
create_clock -name clk -period 7.69 [get_ports clk]

# The AXI clock is divided by two at the chip's clock source, so its rising edges coincide with every other clk edge
create_clock -name axi_clk -period 15.38 -waveform {0 7.69} [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Paths between the two clocks carry 100 ps more uncertainty, for setup and for hold, because the block cannot
# see the arrival difference of its two clock pins. The chip top keeps that difference within 100 ps.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In functional operation the chip holds the scan enable and the scan mode pins low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.05 [get_ports {rec_valid rec_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Sensor stream, west edge
set_input_delay {*}$core -max 3.4 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 3.4 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# Detection records, east edge
set_input_delay {*}$core -max 4.25 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core -max 4.25 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_valid rec_data[*]}]

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 8.5 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 8.5 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan pins, south edge, idle in this mode
set_input_delay {*}$core -max 4.25 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4.25 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only the first stage of their two-flop synchronizers, which
# resolve metastability. The bound keeps each wire inside the port budget of 4.25 ns, so the first stage keeps
# most of a period to settle, and hold has no meaning for an asynchronous input.
set_max_delay 4.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The AXI reset is bounded alike, for its own synchronizer on axi_clk
set_max_delay 4.25 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
