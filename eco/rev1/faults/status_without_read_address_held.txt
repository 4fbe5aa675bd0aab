# Deliberate fault: the status term leaves out read_address_held, so the read data register takes bit 3 between reads
# DROPPED_BEATS ZERO TEST
gate zero_0 nor4 u_input.g_counter[1].counter_value[0]/Q u_input.g_counter[1].counter_value[1]/Q u_input.g_counter[1].counter_value[2]/Q u_input.g_counter[1].counter_value[3]/Q
gate zero_1 nor4 u_input.g_counter[1].counter_value[4]/Q u_input.g_counter[1].counter_value[5]/Q u_input.g_counter[1].counter_value[6]/Q u_input.g_counter[1].counter_value[7]/Q
gate zero_2 nor4 u_input.g_counter[1].counter_value[8]/Q u_input.g_counter[1].counter_value[9]/Q u_input.g_counter[1].counter_value[10]/Q u_input.g_counter[1].counter_value[11]/Q
gate zero_3 nor4 u_input.g_counter[1].counter_value[12]/Q u_input.g_counter[1].counter_value[13]/Q u_input.g_counter[1].counter_value[14]/Q u_input.g_counter[1].counter_value[15]/Q
gate zero_4 nor4 u_input.g_counter[1].counter_value[16]/Q u_input.g_counter[1].counter_value[17]/Q u_input.g_counter[1].counter_value[18]/Q u_input.g_counter[1].counter_value[19]/Q
gate zero_5 nor4 u_input.g_counter[1].counter_value[20]/Q u_input.g_counter[1].counter_value[21]/Q u_input.g_counter[1].counter_value[22]/Q u_input.g_counter[1].counter_value[23]/Q
gate zero_6 nor4 u_input.g_counter[1].counter_value[24]/Q u_input.g_counter[1].counter_value[25]/Q u_input.g_counter[1].counter_value[26]/Q u_input.g_counter[1].counter_value[27]/Q
gate zero_7 nor4 u_input.g_counter[1].counter_value[28]/Q u_input.g_counter[1].counter_value[29]/Q u_input.g_counter[1].counter_value[30]/Q u_input.g_counter[1].counter_value[31]/Q
gate set_0 nand4 zero_0 zero_1 zero_2 zero_3
gate set_1 nand4 zero_4 zero_5 zero_6 zero_7
gate none nor2 set_0 set_1
gate dropped inv none

# STATUS WORD DECODE
gate word_upper_zero nor4 u_registers.read_word[2]/Q u_registers.read_word[3]/Q u_registers.read_word[4]/Q u_registers.read_word[5]/Q
gate word_0_low inv u_registers.read_word[0]/Q
gate word_lower_one nor2 word_0_low u_registers.read_word[1]/Q

# READ DATA BIT 3
gate status_3_low nand4 word_upper_zero word_lower_one dropped dropped
gate read_3_low inv u_registers.s_axi_rdata[3]/D
gate read_3 nand2 read_3_low status_3_low > u_registers.s_axi_rdata[3]/D

# METAL_REV 1
tie u_registers.g_revision[0].u_bit.g_low.u_cell revision_tie_0_opposite
