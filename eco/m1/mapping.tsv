# revision m1 in metal on the base's routed database: instance, pin, and the net that the pin joins
# (a net's name, "pin:" the net of a pin of the base, "new:" a net of the change, "-" open);
# clusters 8, 9 and 10 of the west column; every new wire leaves a buffer, a multiplexer or a flop,
# or stays in its cluster, because the one-drive gates miss the 0.5 ns slew target beyond it

# count not zero, bits 0 to 7 in cluster 8: a zero term for each pair, then a nand4
spare_8_nor2_1_0	A	pin:u_sequencer/gather_errors\[0\]$_DFFE_PP_/Q
spare_8_nor2_1_0	B	pin:u_sequencer/gather_errors\[1\]$_DFFE_PP_/Q
spare_8_nor2_1_0	Y	new:zero_0_1
spare_8_nor2_1_1	A	pin:u_sequencer/gather_errors\[2\]$_DFFE_PP_/Q
spare_8_nor2_1_1	B	pin:u_sequencer/gather_errors\[3\]$_DFFE_PP_/Q
spare_8_nor2_1_1	Y	new:zero_2_3
spare_8_a21oi_1_0	A1	pin:u_sequencer/gather_errors\[4\]$_DFFE_PP_/Q
spare_8_a21oi_1_0	A2	spare_8_high
spare_8_a21oi_1_0	B1	pin:u_sequencer/gather_errors\[5\]$_DFFE_PP_/Q
spare_8_a21oi_1_0	Y	new:zero_4_5
spare_8_o21ai_1_0	A1	pin:u_sequencer/gather_errors\[6\]$_DFFE_PP_/Q
spare_8_o21ai_1_0	A2	pin:u_sequencer/gather_errors\[7\]$_DFFE_PP_/Q
spare_8_o21ai_1_0	B1	spare_8_high
spare_8_o21ai_1_0	Y	new:zero_6_7
spare_8_nand4_1_0	A	new:zero_0_1
spare_8_nand4_1_0	B	new:zero_2_3
spare_8_nand4_1_0	C	new:zero_4_5
spare_8_nand4_1_0	D	new:zero_6_7
spare_8_nand4_1_0	Y	new:count_0_7_local
spare_8_nor4_1_0	A	new:count_0_7_local
spare_8_nor4_1_0	B	new:count_9_11
spare_8_nor4_1_0	Y	new:zero_0_7_9_11_local
spare_8_buf_2_0	A	new:zero_0_7_9_11_local
spare_8_buf_2_0	X	new:zero_0_7_9_11

# bits 9 and 11, whose flops drive weakly, in cluster 8 beside their wires: an OR by the multiplexer,
# and the zero term of all ten bits, buffered to cluster 9
spare_8_mux2_1_0	A0	pin:u_sequencer/gather_errors\[9\]$_DFFE_PP_/Q
spare_8_mux2_1_0	A1	spare_8_high
spare_8_mux2_1_0	S	pin:u_sequencer/gather_errors\[11\]$_DFFE_PP_/Q
spare_8_mux2_1_0	X	new:count_9_11

# bits 8, 10 and 12 to 15 in cluster 9, bit 15 after its load buffer, and the whole count
spare_9_nor2_1_0	A	pin:u_sequencer/gather_errors\[8\]$_DFFE_PP_/Q
spare_9_nor2_1_0	B	pin:u_sequencer/gather_errors\[10\]$_DFFE_PP_/Q
spare_9_nor2_1_0	Y	new:zero_8_10
spare_9_nor2_1_1	A	pin:u_sequencer/gather_errors\[12\]$_DFFE_PP_/Q
spare_9_nor2_1_1	B	pin:u_sequencer/gather_errors\[13\]$_DFFE_PP_/Q
spare_9_nor2_1_1	Y	new:zero_12_13
spare_9_o21ai_1_0	A1	pin:u_sequencer/gather_errors\[14\]$_DFFE_PP_/Q
spare_9_o21ai_1_0	A2	pin:load_slew15825/X
spare_9_o21ai_1_0	B1	spare_9_high
spare_9_o21ai_1_0	Y	new:zero_14_15
spare_9_nand4_1_0	A	new:zero_8_10
spare_9_nand4_1_0	B	new:zero_12_13
spare_9_nand4_1_0	C	new:zero_14_15
spare_9_nand4_1_0	D	new:zero_0_7_9_11
spare_9_nand4_1_0	Y	new:count_not_zero

# set at the counters' copy, sent to cluster 10
spare_9_nand2_1_0	A	u_regs/_0108_
spare_9_nand2_1_0	B	new:count_not_zero
spare_9_nand2_1_0	Y	new:set_low
spare_9_inv_1_1	A	new:set_low
spare_9_inv_1_1	Y	new:set

# GATHER_ERROR in cluster 10: kept unless a write of 1 to IRQ_STATUS bit 3 clears it, or set
spare_10_inv_1_0	A	u_regs/_0189_
spare_10_inv_1_0	Y	new:write_irq_status
spare_10_nand2_1_0	A	new:write_irq_status
spare_10_nand2_1_0	B	pin:u_regs/rebuffer1041/A
spare_10_nand2_1_0	Y	new:kept
spare_10_a21oi_1_0	A1	new:gather_error
spare_10_a21oi_1_0	A2	new:kept
spare_10_a21oi_1_0	B1	new:set
spare_10_a21oi_1_0	Y	new:gather_error_next_low
spare_10_nand2_1_1	A	new:gather_error_next_low
spare_10_nand2_1_1	B	spare_10_high
spare_10_nand2_1_1	Y	new:gather_error_next
spare_10_dfrtp_1_0	D	new:gather_error_next
spare_10_dfrtp_1_0	CLK	pin:u_regs/irq$_DFF_PN0_/CLK
spare_10_dfrtp_1_0	RESET_B	pin:u_regs/irq$_DFF_PN0_/RESET_B
spare_10_dfrtp_1_0	Q	new:gather_error

# its enable in cluster 10: hwdata[3] on a write to IRQ_ENABLE, else kept
spare_10_mux2_1_0	A0	pin:u_regs/rebuffer1041/A
spare_10_mux2_1_0	A1	new:gather_error_enable
spare_10_mux2_1_0	S	u_regs/_0204_
spare_10_mux2_1_0	X	new:gather_error_enable_next
spare_10_dfrtp_1_1	D	new:gather_error_enable_next
spare_10_dfrtp_1_1	CLK	pin:u_regs/irq$_DFF_PN0_/CLK
spare_10_dfrtp_1_1	RESET_B	pin:u_regs/irq$_DFF_PN0_/RESET_B
spare_10_dfrtp_1_1	Q	new:gather_error_enable

# interrupt in cluster 9: the irq flop's former input, or GATHER_ERROR and its enable
spare_9_a21oi_1_0	A1	new:gather_error
spare_9_a21oi_1_0	A2	new:gather_error_enable
spare_9_a21oi_1_0	B1	pin:u_regs/irq$_DFF_PN0_/D
spare_9_a21oi_1_0	Y	new:irq_next_low
spare_9_nand2_1_1	A	new:irq_next_low
spare_9_nand2_1_1	B	spare_9_high
spare_9_nand2_1_1	Y	new:irq_next
u_regs/irq$_DFF_PN0_	D	new:irq_next

# read data bit 3: the terms of IRQ_STATUS and IRQ_ENABLE in cluster 10, repeated in cluster 9, ORed into hrdata[3]'s former input in cluster 8
spare_10_nor2_1_0	A	u_regs/_0289_
spare_10_nor2_1_0	B	new:gather_error_next_low
spare_10_nor2_1_0	Y	new:read_irq_status
spare_10_inv_1_1	A	new:gather_error_enable_next
spare_10_inv_1_1	Y	new:gather_error_enable_next_low
spare_10_nor2_1_1	A	u_regs/_0291_
spare_10_nor2_1_1	B	new:gather_error_enable_next_low
spare_10_nor2_1_1	Y	new:read_irq_enable
spare_10_o21ai_1_0	A1	new:read_irq_status
spare_10_o21ai_1_0	A2	new:read_irq_enable
spare_10_o21ai_1_0	B1	spare_10_high
spare_10_o21ai_1_0	Y	new:read_terms_low
spare_10_buf_2_0	A	new:read_terms_low
spare_10_buf_2_0	X	new:read_terms_low_9
spare_9_buf_2_0	A	new:read_terms_low_9
spare_9_buf_2_0	X	new:read_terms_low_8
spare_8_inv_1_0	A	pin:u_regs/hrdata\[3\]$_DFFE_PN0P_/D
spare_8_inv_1_0	Y	new:read_data_3_former_low
spare_8_nand2_1_0	A	new:read_terms_low_8
spare_8_nand2_1_0	B	new:read_data_3_former_low
spare_8_nand2_1_0	Y	new:read_data_3
u_regs/hrdata\[3\]$_DFFE_PN0P_	D	new:read_data_3

# ID bit 4 from its tie cell's high output: metal step 1
u_regs/u_id_strap/g_bit\[4\].u_tie	LO	-
u_regs/u_id_strap/g_bit\[4\].u_tie	HI	u_regs/_0465_
