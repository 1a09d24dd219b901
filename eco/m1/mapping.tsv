# revision m1 in metal on the base's routed database: instance, pin, and the net that the pin joins
# (a net's name, "pin:" the net of a pin of the base, "new:" a net of the change, "-" open).
# The change uses the clusters beside the register banks that it reads: 55 and 56 at the lower and
# upper eight of the sequencer's gather-error counter flops, 57 at the register file's interrupt
# flops, then 9 beside the read selects and the irq flop, and 8 beside hrdata[3]. A wire that
# leaves a cluster starts at a buffer or a flop; the other gates drive only within their cluster.
# count not zero, bits 0 to 7 in cluster 55: a zero term for each pair, a nand4, buffered to 56
spare_55_nor2_1_0	A	pin:u_sequencer/gather_errors\[0\]$_DFFE_PP_/Q
spare_55_nor2_1_0	B	pin:u_sequencer/gather_errors\[1\]$_DFFE_PP_/Q
spare_55_nor2_1_0	Y	new:zero_0_1
spare_55_nor2_1_1	A	pin:u_sequencer/gather_errors\[2\]$_DFFE_PP_/Q
spare_55_nor2_1_1	B	pin:u_sequencer/gather_errors\[3\]$_DFFE_PP_/Q
spare_55_nor2_1_1	Y	new:zero_2_3
spare_55_a21oi_1_0	A1	pin:u_sequencer/gather_errors\[4\]$_DFFE_PP_/Q
spare_55_a21oi_1_0	A2	spare_55_high
spare_55_a21oi_1_0	B1	pin:u_sequencer/gather_errors\[5\]$_DFFE_PP_/Q
spare_55_a21oi_1_0	Y	new:zero_4_5
spare_55_o21ai_1_0	A1	pin:u_sequencer/gather_errors\[6\]$_DFFE_PP_/Q
spare_55_o21ai_1_0	A2	pin:u_sequencer/gather_errors\[7\]$_DFFE_PP_/Q
spare_55_o21ai_1_0	B1	spare_55_high
spare_55_o21ai_1_0	Y	new:zero_6_7
spare_55_nand4_1_0	A	new:zero_0_1
spare_55_nand4_1_0	B	new:zero_2_3
spare_55_nand4_1_0	C	new:zero_4_5
spare_55_nand4_1_0	D	new:zero_6_7
spare_55_nand4_1_0	Y	new:count_0_7_local
spare_55_buf_2_0	A	new:count_0_7_local
spare_55_buf_2_0	X	new:count_0_7

# bits 8 to 15 in cluster 56, bits 9 and 11 from the inverters that the base has on them and bit 15
# after its load buffer (their scan flops drive weakly: sdfxtp_1), and the whole count by the
# multiplexer (any of bits 0 to 7 selects the high input), buffered to 57
spare_56_nor2_1_0	A	pin:u_sequencer/gather_errors\[8\]$_DFFE_PP_/Q
spare_56_nor2_1_0	B	pin:u_sequencer/gather_errors\[10\]$_DFFE_PP_/Q
spare_56_nor2_1_0	Y	new:zero_8_10
spare_56_nand2_1_0	A	pin:u_sequencer/_0789_/Y
spare_56_nand2_1_0	B	pin:u_sequencer/_0788_/Y
spare_56_nand2_1_0	Y	new:count_9_11
spare_56_inv_1_0	A	new:count_9_11
spare_56_inv_1_0	Y	new:zero_9_11
spare_56_a21oi_1_0	A1	pin:u_sequencer/gather_errors\[12\]$_DFFE_PP_/Q
spare_56_a21oi_1_0	A2	spare_56_high
spare_56_a21oi_1_0	B1	pin:u_sequencer/gather_errors\[13\]$_DFFE_PP_/Q
spare_56_a21oi_1_0	Y	new:zero_12_13
spare_56_o21ai_1_0	A1	pin:u_sequencer/gather_errors\[14\]$_DFFE_PP_/Q
spare_56_o21ai_1_0	A2	pin:load_slew15825/X
spare_56_o21ai_1_0	B1	spare_56_high
spare_56_o21ai_1_0	Y	new:zero_14_15
spare_56_nand4_1_0	A	new:zero_8_10
spare_56_nand4_1_0	B	new:zero_9_11
spare_56_nand4_1_0	C	new:zero_12_13
spare_56_nand4_1_0	D	new:zero_14_15
spare_56_nand4_1_0	Y	new:count_8_15
spare_56_mux2_1_0	A0	new:count_8_15
spare_56_mux2_1_0	A1	spare_56_high
spare_56_mux2_1_0	S	new:count_0_7
spare_56_mux2_1_0	X	new:count_not_zero_local
spare_56_buf_2_0	A	new:count_not_zero_local
spare_56_buf_2_0	X	new:count_not_zero

# GATHER_ERROR in cluster 57: set at the counters' copy (the multiplexer as an AND), else kept
# unless a write of 1 to IRQ_STATUS bit 3 clears it
spare_57_mux2_1_0	A0	spare_57_low
spare_57_mux2_1_0	A1	new:count_not_zero
spare_57_mux2_1_0	S	u_regs/_0108_
spare_57_mux2_1_0	X	new:set
spare_57_inv_1_0	A	u_regs/_0189_
spare_57_inv_1_0	Y	new:write_irq_status
spare_57_nand2_1_0	A	new:write_irq_status
spare_57_nand2_1_0	B	pin:u_regs/rebuffer1041/A
spare_57_nand2_1_0	Y	new:kept
spare_57_a21oi_1_0	A1	new:gather_error
spare_57_a21oi_1_0	A2	new:kept
spare_57_a21oi_1_0	B1	new:set
spare_57_a21oi_1_0	Y	new:gather_error_next_low
spare_57_inv_1_1	A	new:gather_error_next_low
spare_57_inv_1_1	Y	new:gather_error_next
spare_57_dfrtp_1_0	D	new:gather_error_next
spare_57_dfrtp_1_0	CLK	pin:u_regs/irq$_DFF_PN0_/CLK
spare_57_dfrtp_1_0	RESET_B	pin:u_regs/irq$_DFF_PN0_/RESET_B
spare_57_dfrtp_1_0	Q	new:gather_error
spare_57_buf_2_1	A	new:gather_error
spare_57_buf_2_1	X	new:gather_error_9

# read data bit 3, the term of IRQ_STATUS, buffered to cluster 9
spare_57_nor2_1_0	A	u_regs/_0289_
spare_57_nor2_1_0	B	new:gather_error_next_low
spare_57_nor2_1_0	Y	new:read_irq_status_local
spare_57_buf_2_0	A	new:read_irq_status_local
spare_57_buf_2_0	X	new:read_irq_status

# its enable in cluster 9: hwdata[3] on a write to IRQ_ENABLE, else kept
spare_9_mux2_1_0	A0	pin:u_regs/rebuffer1041/A
spare_9_mux2_1_0	A1	new:gather_error_enable
spare_9_mux2_1_0	S	u_regs/_0204_
spare_9_mux2_1_0	X	new:gather_error_enable_next
spare_9_dfrtp_1_0	D	new:gather_error_enable_next
spare_9_dfrtp_1_0	CLK	pin:u_regs/irq$_DFF_PN0_/CLK
spare_9_dfrtp_1_0	RESET_B	pin:u_regs/irq$_DFF_PN0_/RESET_B
spare_9_dfrtp_1_0	Q	new:gather_error_enable

# interrupt in cluster 9: the irq flop's former input, or GATHER_ERROR (buffered from 57) and its enable
spare_9_a21oi_1_0	A1	new:gather_error_9
spare_9_a21oi_1_0	A2	new:gather_error_enable
spare_9_a21oi_1_0	B1	pin:u_regs/irq$_DFF_PN0_/D
spare_9_a21oi_1_0	Y	new:irq_next_low
spare_9_nand2_1_0	A	new:irq_next_low
spare_9_nand2_1_0	B	spare_9_high
spare_9_nand2_1_0	Y	new:irq_next
u_regs/irq$_DFF_PN0_	D	new:irq_next

# read data bit 3 in cluster 9: the term of IRQ_ENABLE, and both terms, buffered through cluster 56
# to cluster 8, where they are ORed into hrdata[3]'s former input
spare_9_inv_1_0	A	new:gather_error_enable_next
spare_9_inv_1_0	Y	new:gather_error_enable_next_low
spare_9_nor2_1_0	A	u_regs/_0291_
spare_9_nor2_1_0	B	new:gather_error_enable_next_low
spare_9_nor2_1_0	Y	new:read_irq_enable
spare_9_o21ai_1_0	A1	new:read_irq_status
spare_9_o21ai_1_0	A2	new:read_irq_enable
spare_9_o21ai_1_0	B1	spare_9_high
spare_9_o21ai_1_0	Y	new:read_terms_low
spare_9_buf_2_0	A	new:read_terms_low
spare_9_buf_2_0	X	new:read_terms_low_56
spare_56_buf_2_1	A	new:read_terms_low_56
spare_56_buf_2_1	X	new:read_terms_low_8
spare_8_inv_1_0	A	pin:u_regs/hrdata\[3\]$_DFFE_PN0P_/D
spare_8_inv_1_0	Y	new:read_data_3_former_low
spare_8_nand2_1_0	A	new:read_terms_low_8
spare_8_nand2_1_0	B	new:read_data_3_former_low
spare_8_nand2_1_0	Y	new:read_data_3
u_regs/hrdata\[3\]$_DFFE_PN0P_	D	new:read_data_3

# ID bit 4 from its tie cell's high output: metal step 1
u_regs/u_id_strap/g_bit\[4\].u_tie	LO	-
u_regs/u_id_strap/g_bit\[4\].u_tie	HI	u_regs/_0465_
