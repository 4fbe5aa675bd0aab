# The read path has about 8 ns between the median registers and the AXI read data register, so 3 ns leaves the
# rest to the wires across the die
create_clock -name read_path -period 3.0
set_input_delay 0 -clock read_path [all_inputs]
set_output_delay 0 -clock read_path [all_outputs]
