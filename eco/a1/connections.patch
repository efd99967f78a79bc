# tap _1716_
# tap net6037
# tap net6038
# tap net6039
# tap net6040
# tap net6042
# tap net6044
# tap net6045
# tap net6046
# tap net6048
# tap net6050
# tap net6052
# tap net6055
# tap net6056
create_net a1_ones_group_1_n
create_net a1_ones_group_2_n
create_net a1_ones_group_3_n
create_net a1_ones_half_1
create_net a1_ones_group_4_n
create_net a1_ones_group_5_n
create_net a1_ones_group_6_n
create_net a1_ones_half_2
create_net a1_ones
create_net a1_zeros_group_1
create_net a1_zeros_group_2
create_net a1_zeros_group_3
create_net a1_zeros_half_1_n
create_net a1_zeros_group_4
create_net a1_zeros_group_5
create_net a1_zeros_group_6
create_net a1_zeros_half_2_n
create_net a1_zeros
create_net a1_limit_value
create_net a1_limit_n
create_net a1_wdata5
create_net a1_enable5_next
create_net a1_clear5_n
create_net a1_hold5_n
create_net a1_status5_next
create_net a1_irq_next_n
create_net a1_irq_next
create_net a1_wake
create_net a1_revision_low_n
create_net a1_revision_high_n
create_net a1_revision_pair
create_net a1_revision
create_net a1_read5_value_n
create_net a1_read5
create_net a1_rdata0_next
create_net a1_rdata7_next
create_net a1_rdata5_part
create_net a1_rdata5_next
create_net a1_error_next
create_net a1_ones_group_5_n_1
create_net a1_ones_half_2_1
create_net a1_zeros_group_1_1
create_net a1_zeros_group_2_1
create_net a1_zeros_group_3_1
create_net a1_zeros_half_2_n_1
create_net a1_limit_n_1
create_net a1_limit_n_2
create_net a1_revision_pair_1
create_net a1_tap_0
disconnect spare_c20_buf_2_0 A
connect spare_c20_buf_2_0 A net6042
connect spare_c20_buf_2_0 X a1_tap_0
create_net a1_tap_1
disconnect spare_c17_buf_2_0 A
connect spare_c17_buf_2_0 A u_regs._0313_
connect spare_c17_buf_2_0 X a1_tap_1
create_net a1_tap_2
disconnect spare_c11_buf_2_0 A
connect spare_c11_buf_2_0 A u_regs._0418_
connect spare_c11_buf_2_0 X a1_tap_2
create_net a1_tap_3_n
disconnect spare_c11_inv_1_0 A
connect spare_c11_inv_1_0 A _2312_
connect spare_c11_inv_1_0 Y a1_tap_3_n
create_net a1_tap_3
disconnect spare_c11_inv_4_0 A
connect spare_c11_inv_4_0 A a1_tap_3_n
connect spare_c11_inv_4_0 Y a1_tap_3
create_net a1_tap_4
disconnect spare_c01_buf_4_0 A
connect spare_c01_buf_4_0 A _0235_
connect spare_c01_buf_4_0 X a1_tap_4
create_net a1_tap_5_n
disconnect spare_c27_inv_1_0 A
connect spare_c27_inv_1_0 A net6043
connect spare_c27_inv_1_0 Y a1_tap_5_n
create_net a1_tap_5
disconnect spare_c27_inv_4_0 A
connect spare_c27_inv_4_0 A a1_tap_5_n
connect spare_c27_inv_4_0 Y a1_tap_5
disconnect spare_c18_sdfrbpq_1_0 RESET_B
connect spare_c18_sdfrbpq_1_0 RESET_B net9876
disconnect spare_c18_sdfrbpq_1_0 D
connect spare_c18_sdfrbpq_1_0 D a1_status5_next
disconnect spare_c17_sdfrbpq_1_0 RESET_B
connect spare_c17_sdfrbpq_1_0 RESET_B net10015
disconnect spare_c17_sdfrbpq_1_0 D
connect spare_c17_sdfrbpq_1_0 D a1_enable5_next
disconnect spare_c27_nand3_1_0 A
connect spare_c27_nand3_1_0 A net6052
disconnect spare_c27_nand3_1_0 B
connect spare_c27_nand3_1_0 B net6050
disconnect spare_c27_nand3_1_0 C
connect spare_c27_nand3_1_0 C a1_tap_5
connect spare_c27_nand3_1_0 Y a1_ones_group_1_n
disconnect spare_c27_nand2_1_1 A
connect spare_c27_nand2_1_1 A net6045
disconnect spare_c27_nand2_1_1 B
connect spare_c27_nand2_1_1 B net6055
connect spare_c27_nand2_1_1 Y a1_ones_group_2_n
disconnect spare_c27_a21oi_1_0 A1
connect spare_c27_a21oi_1_0 A1 net6037
disconnect spare_c27_a21oi_1_0 A2
connect spare_c27_a21oi_1_0 A2 net6039
connect spare_c27_a21oi_1_0 Y a1_ones_group_3_n
disconnect spare_c27_nor3_1_0 A
connect spare_c27_nor3_1_0 A a1_ones_group_1_n
disconnect spare_c27_nor3_1_0 B
connect spare_c27_nor3_1_0 B a1_ones_group_2_n
disconnect spare_c27_nor3_1_0 C
connect spare_c27_nor3_1_0 C a1_ones_group_3_n
connect spare_c27_nor3_1_0 Y a1_ones_half_1
disconnect spare_c20_nand3_1_0 A
connect spare_c20_nand3_1_0 A net6053
disconnect spare_c20_nand3_1_0 B
connect spare_c20_nand3_1_0 B a1_tap_0
disconnect spare_c20_nand3_1_0 C
connect spare_c20_nand3_1_0 C net6044
connect spare_c20_nand3_1_0 Y a1_ones_group_4_n
disconnect spare_c19_nand3_1_0 A
connect spare_c19_nand3_1_0 A net6040
disconnect spare_c19_nand3_1_0 B
connect spare_c19_nand3_1_0 B net6056
disconnect spare_c19_nand3_1_0 C
connect spare_c19_nand3_1_0 C net6038
connect spare_c19_nand3_1_0 Y a1_ones_group_5_n
disconnect spare_c20_nand2_1_1 A
connect spare_c20_nand2_1_1 A net6048
disconnect spare_c20_nand2_1_1 B
connect spare_c20_nand2_1_1 B net6046
connect spare_c20_nand2_1_1 Y a1_ones_group_6_n
disconnect spare_c20_nor3_1_0 A
connect spare_c20_nor3_1_0 A a1_ones_group_4_n
disconnect spare_c20_nor3_1_0 B
connect spare_c20_nor3_1_0 B a1_ones_group_5_n_1
disconnect spare_c20_nor3_1_0 C
connect spare_c20_nor3_1_0 C a1_ones_group_6_n
connect spare_c20_nor3_1_0 Y a1_ones_half_2
disconnect spare_c27_mux2_1_1 A1
connect spare_c27_mux2_1_1 A1 a1_ones_half_1
disconnect spare_c27_mux2_1_1 S
connect spare_c27_mux2_1_1 S a1_ones_half_2_1
connect spare_c27_mux2_1_1 X a1_ones
disconnect spare_c19_nor3_1_0 A
connect spare_c19_nor3_1_0 A net6056
disconnect spare_c19_nor3_1_0 B
connect spare_c19_nor3_1_0 B net6038
disconnect spare_c19_nor3_1_0 C
connect spare_c19_nor3_1_0 C net6040
connect spare_c19_nor3_1_0 Y a1_zeros_group_1
disconnect spare_c27_o21ai_1_0 A1
connect spare_c27_o21ai_1_0 A1 net6045
disconnect spare_c27_o21ai_1_0 A2
connect spare_c27_o21ai_1_0 A2 net6055
disconnect spare_c27_o21ai_1_0 B1
connect spare_c27_o21ai_1_0 B1 spare_c27_hi_0
connect spare_c27_o21ai_1_0 Y a1_zeros_group_2
disconnect spare_c27_nor2_1_1 A
connect spare_c27_nor2_1_1 A net6037
disconnect spare_c27_nor2_1_1 B
connect spare_c27_nor2_1_1 B net6039
connect spare_c27_nor2_1_1 Y a1_zeros_group_3
disconnect spare_c26_nand3_1_0 A
connect spare_c26_nand3_1_0 A a1_zeros_group_1_1
disconnect spare_c26_nand3_1_0 B
connect spare_c26_nand3_1_0 B a1_zeros_group_2_1
disconnect spare_c26_nand3_1_0 C
connect spare_c26_nand3_1_0 C a1_zeros_group_3_1
connect spare_c26_nand3_1_0 Y a1_zeros_half_1_n
disconnect spare_c28_nor3_1_0 A
connect spare_c28_nor3_1_0 A net6050
disconnect spare_c28_nor3_1_0 B
connect spare_c28_nor3_1_0 B net6048
disconnect spare_c28_nor3_1_0 C
connect spare_c28_nor3_1_0 C net6044
connect spare_c28_nor3_1_0 Y a1_zeros_group_4
disconnect spare_c28_o21ai_1_0 A1
connect spare_c28_o21ai_1_0 A1 a1_tap_0
disconnect spare_c28_o21ai_1_0 A2
connect spare_c28_o21ai_1_0 A2 net6053
disconnect spare_c28_o21ai_1_0 B1
connect spare_c28_o21ai_1_0 B1 spare_c28_hi_0
connect spare_c28_o21ai_1_0 Y a1_zeros_group_5
disconnect spare_c28_a22oi_1_0 A1
connect spare_c28_a22oi_1_0 A1 net6052
disconnect spare_c28_a22oi_1_0 A2
connect spare_c28_a22oi_1_0 A2 spare_c28_hi_0
disconnect spare_c28_a22oi_1_0 B1
connect spare_c28_a22oi_1_0 B1 net6046
disconnect spare_c28_a22oi_1_0 B2
connect spare_c28_a22oi_1_0 B2 spare_c28_hi_0
connect spare_c28_a22oi_1_0 Y a1_zeros_group_6
disconnect spare_c28_nand3_1_0 A
connect spare_c28_nand3_1_0 A a1_zeros_group_4
disconnect spare_c28_nand3_1_0 B
connect spare_c28_nand3_1_0 B a1_zeros_group_5
disconnect spare_c28_nand3_1_0 C
connect spare_c28_nand3_1_0 C a1_zeros_group_6
connect spare_c28_nand3_1_0 Y a1_zeros_half_2_n
disconnect spare_c26_nor3_1_0 A
connect spare_c26_nor3_1_0 A a1_zeros_half_1_n
disconnect spare_c26_nor3_1_0 B
connect spare_c26_nor3_1_0 B a1_zeros_half_2_n_1
disconnect spare_c26_nor3_1_0 C
connect spare_c26_nor3_1_0 C a1_tap_5
connect spare_c26_nor3_1_0 Y a1_zeros
disconnect spare_c26_mux2_1_1 A0
connect spare_c26_mux2_1_1 A0 a1_ones
disconnect spare_c26_mux2_1_1 A1
connect spare_c26_mux2_1_1 A1 a1_zeros
disconnect spare_c26_mux2_1_1 S
connect spare_c26_mux2_1_1 S _1716_
connect spare_c26_mux2_1_1 X a1_limit_value
disconnect spare_c11_nand2_1_1 A
connect spare_c11_nand2_1_1 A net6067
disconnect spare_c11_nand2_1_1 B
connect spare_c11_nand2_1_1 B a1_limit_value
connect spare_c11_nand2_1_1 Y a1_limit_n
disconnect spare_c09_buf_4_0 A
connect spare_c09_buf_4_0 A a1_tap_4
connect spare_c09_buf_4_0 X a1_wdata5
disconnect spare_c17_mux2_1_0 A0
connect spare_c17_mux2_1_0 A0 spare_c17_sdfrbpq_1_0_Q
disconnect spare_c17_mux2_1_0 A1
connect spare_c17_mux2_1_0 A1 a1_wdata5
disconnect spare_c17_mux2_1_0 S
connect spare_c17_mux2_1_0 S u_regs._1905_
connect spare_c17_mux2_1_0 X a1_enable5_next
disconnect spare_c18_nand3_1_0 A
connect spare_c18_nand3_1_0 A u_regs._0402_
disconnect spare_c18_nand3_1_0 B
connect spare_c18_nand3_1_0 B a1_tap_1
disconnect spare_c18_nand3_1_0 C
connect spare_c18_nand3_1_0 C a1_wdata5
connect spare_c18_nand3_1_0 Y a1_clear5_n
disconnect spare_c18_nand2_1_1 A
connect spare_c18_nand2_1_1 A spare_c18_sdfrbpq_1_0_Q
disconnect spare_c18_nand2_1_1 B
connect spare_c18_nand2_1_1 B a1_clear5_n
connect spare_c18_nand2_1_1 Y a1_hold5_n
disconnect spare_c17_nand2_1_0 A
connect spare_c17_nand2_1_0 A a1_limit_n_2
disconnect spare_c17_nand2_1_0 B
connect spare_c17_nand2_1_0 B a1_hold5_n
connect spare_c17_nand2_1_0 Y a1_status5_next
disconnect spare_c17_a21oi_1_0 A1
connect spare_c17_a21oi_1_0 A1 a1_status5_next
disconnect spare_c17_a21oi_1_0 A2
connect spare_c17_a21oi_1_0 A2 a1_enable5_next
disconnect spare_c17_a21oi_1_0 B1
connect spare_c17_a21oi_1_0 B1 net8902
connect spare_c17_a21oi_1_0 Y a1_irq_next_n
disconnect spare_c17_inv_4_0 A
connect spare_c17_inv_4_0 A a1_irq_next_n
connect spare_c17_inv_4_0 Y a1_irq_next
disconnect spare_c19_mux2_1_1 A0
connect spare_c19_mux2_1_1 A0 spare_c19_hi_0
disconnect spare_c19_mux2_1_1 A1
connect spare_c19_mux2_1_1 A1 u_cg_regs._05_
disconnect spare_c19_mux2_1_1 S
connect spare_c19_mux2_1_1 S a1_limit_n_1
connect spare_c19_mux2_1_1 X a1_wake
disconnect spare_c17_nand2_1_1 A
connect spare_c17_nand2_1_1 A u_regs._0077_
disconnect spare_c17_nand2_1_1 B
connect spare_c17_nand2_1_1 B u_regs._0145_
connect spare_c17_nand2_1_1 Y a1_revision_low_n
disconnect spare_c17_nand3_1_0 A
connect spare_c17_nand3_1_0 A u_regs._0100_
disconnect spare_c17_nand3_1_0 B
connect spare_c17_nand3_1_0 B u_regs._0101_
disconnect spare_c17_nand3_1_0 C
connect spare_c17_nand3_1_0 C a1_tap_3
connect spare_c17_nand3_1_0 Y a1_revision_high_n
disconnect spare_c17_nor3_1_0 A
connect spare_c17_nor3_1_0 A a1_revision_low_n
disconnect spare_c17_nor3_1_0 B
connect spare_c17_nor3_1_0 B a1_revision_high_n
disconnect spare_c17_nor3_1_0 C
connect spare_c17_nor3_1_0 C a1_tap_2
connect spare_c17_nor3_1_0 Y a1_revision_pair
disconnect spare_c10_mux2_1_1 A0
connect spare_c10_mux2_1_1 A0 a1_revision_pair_1
disconnect spare_c10_mux2_1_1 S
connect spare_c10_mux2_1_1 S u_regs._0274_
connect spare_c10_mux2_1_1 X a1_revision
disconnect spare_c18_a22oi_1_0 A1
connect spare_c18_a22oi_1_0 A1 a1_tap_1
disconnect spare_c18_a22oi_1_0 A2
connect spare_c18_a22oi_1_0 A2 spare_c18_sdfrbpq_1_0_Q
disconnect spare_c18_a22oi_1_0 B1
connect spare_c18_a22oi_1_0 B1 u_regs._0295_
disconnect spare_c18_a22oi_1_0 B2
connect spare_c18_a22oi_1_0 B2 spare_c17_sdfrbpq_1_0_Q
connect spare_c18_a22oi_1_0 Y a1_read5_value_n
disconnect spare_c18_nor3_1_0 A
connect spare_c18_nor3_1_0 A a1_tap_2
disconnect spare_c18_nor3_1_0 B
connect spare_c18_nor3_1_0 B _2313_
disconnect spare_c18_nor3_1_0 C
connect spare_c18_nor3_1_0 C a1_read5_value_n
connect spare_c18_nor3_1_0 Y a1_read5
disconnect spare_c11_mux2_1_1 A0
connect spare_c11_mux2_1_1 A0 u_regs._2559_
disconnect spare_c11_mux2_1_1 A1
connect spare_c11_mux2_1_1 A1 spare_c11_hi_0
disconnect spare_c11_mux2_1_1 S
connect spare_c11_mux2_1_1 S a1_revision
connect spare_c11_mux2_1_1 X a1_rdata0_next
disconnect spare_c11_mux2_1_0 A0
connect spare_c11_mux2_1_0 A0 u_regs._1732_
disconnect spare_c11_mux2_1_0 A1
connect spare_c11_mux2_1_0 A1 spare_c11_hi_0
disconnect spare_c11_mux2_1_0 S
connect spare_c11_mux2_1_0 S a1_revision
connect spare_c11_mux2_1_0 X a1_rdata7_next
disconnect spare_c18_xor2_1_0 A
connect spare_c18_xor2_1_0 A u_regs._1729_
disconnect spare_c18_xor2_1_0 B
connect spare_c18_xor2_1_0 B a1_revision
connect spare_c18_xor2_1_0 X a1_rdata5_part
disconnect spare_c18_mux2_1_1 A0
connect spare_c18_mux2_1_1 A0 a1_rdata5_part
disconnect spare_c18_mux2_1_1 A1
connect spare_c18_mux2_1_1 A1 spare_c18_hi_0
disconnect spare_c18_mux2_1_1 S
connect spare_c18_mux2_1_1 S a1_read5
connect spare_c18_mux2_1_1 X a1_rdata5_next
disconnect spare_c11_xor2_1_0 A
connect spare_c11_xor2_1_0 A u_regs._2493_
disconnect spare_c11_xor2_1_0 B
connect spare_c11_xor2_1_0 B a1_revision
connect spare_c11_xor2_1_0 X a1_error_next
disconnect spare_c19_buf_4_0 A
connect spare_c19_buf_4_0 A a1_ones_group_5_n
connect spare_c19_buf_4_0 X a1_ones_group_5_n_1
disconnect spare_c20_buf_4_0 A
connect spare_c20_buf_4_0 A a1_ones_half_2
connect spare_c20_buf_4_0 X a1_ones_half_2_1
disconnect spare_c19_buf_2_0 A
connect spare_c19_buf_2_0 A a1_zeros_group_1
connect spare_c19_buf_2_0 X a1_zeros_group_1_1
disconnect spare_c27_buf_4_0 A
connect spare_c27_buf_4_0 A a1_zeros_group_2
connect spare_c27_buf_4_0 X a1_zeros_group_2_1
disconnect spare_c27_buf_2_0 A
connect spare_c27_buf_2_0 A a1_zeros_group_3
connect spare_c27_buf_2_0 X a1_zeros_group_3_1
disconnect spare_c28_buf_4_0 A
connect spare_c28_buf_4_0 A a1_zeros_half_2_n
connect spare_c28_buf_4_0 X a1_zeros_half_2_n_1
disconnect spare_c11_buf_4_0 A
connect spare_c11_buf_4_0 A a1_limit_n
connect spare_c11_buf_4_0 X a1_limit_n_1
disconnect spare_c18_buf_4_0 A
connect spare_c18_buf_4_0 A a1_limit_n_1
connect spare_c18_buf_4_0 X a1_limit_n_2
disconnect spare_c17_buf_4_0 A
connect spare_c17_buf_4_0 A a1_revision_pair
connect spare_c17_buf_4_0 X a1_revision_pair_1
disconnect u_regs.irq_level$_DFF_PP0_ D
connect u_regs.irq_level$_DFF_PP0_ D a1_irq_next
disconnect u_cg_regs.u_cg GATE
connect u_cg_regs.u_cg GATE a1_wake
disconnect u_regs.resp_rdata[0]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[0]$_DFFE_PP0P_ D a1_rdata0_next
disconnect u_regs.resp_rdata[5]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[5]$_DFFE_PP0P_ D a1_rdata5_next
disconnect u_regs.resp_rdata[7]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[7]$_DFFE_PP0P_ D a1_rdata7_next
disconnect u_regs.resp_error$_DFFE_PP0P_ D
connect u_regs.resp_error$_DFFE_PP0P_ D a1_error_next
