# tap net11432
# tap net11705
# tap net11706
# tap net11707
# tap net11709
# tap net4507
# tap net4518
# tap net4525
# tap net6085
# tap net6088
create_net a1_write_request
create_net a1_read_n
create_net a1_addr_12_10_zero
create_net a1_addr_5_4_ones_n
create_net a1_addr_3_2_ones_n
create_net a1_addr_5_2_ones
create_net a1_rdata5_next
create_net a1_rdata5_select_n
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
create_net a1_error_next
create_net a1_addr_12_10_zero_1
create_net a1_ones_half_1_1
create_net a1_ones_group_4_n_1
create_net a1_zeros_half_1_n_1
create_net a1_zeros_half_2_n_1
create_net a1_limit_n_1
create_net a1_limit_n_2
create_net a1_limit_n_3
create_net a1_tap_0
disconnect spare_c21_buf_2_0 A
connect spare_c21_buf_2_0 A net11706
connect spare_c21_buf_2_0 X a1_tap_0
create_net a1_tap_1
disconnect spare_c20_buf_4_0 A
connect spare_c20_buf_4_0 A net6085
connect spare_c20_buf_4_0 X a1_tap_1
create_net a1_tap_2
disconnect spare_c20_buf_2_0 A
connect spare_c20_buf_2_0 A net6086
connect spare_c20_buf_2_0 X a1_tap_2
create_net a1_tap_3_n
disconnect spare_c21_inv_1_0 A
connect spare_c21_inv_1_0 A net6087
connect spare_c21_inv_1_0 Y a1_tap_3_n
create_net a1_tap_3
disconnect spare_c21_inv_4_0 A
connect spare_c21_inv_4_0 A a1_tap_3_n
connect spare_c21_inv_4_0 Y a1_tap_3
create_net a1_tap_4_n
disconnect spare_c20_inv_1_0 A
connect spare_c20_inv_1_0 A net6088
connect spare_c20_inv_1_0 Y a1_tap_4_n
create_net a1_tap_4
disconnect spare_c20_inv_4_0 A
connect spare_c20_inv_4_0 A a1_tap_4_n
connect spare_c20_inv_4_0 Y a1_tap_4
create_net a1_tap_5_n
disconnect spare_c22_inv_1_0 A
connect spare_c22_inv_1_0 A u_loop._00777_
connect spare_c22_inv_1_0 Y a1_tap_5_n
create_net a1_tap_5
disconnect spare_c22_inv_4_0 A
connect spare_c22_inv_4_0 A a1_tap_5_n
connect spare_c22_inv_4_0 Y a1_tap_5
create_net a1_tap_6
disconnect spare_c02_buf_2_0 A
connect spare_c02_buf_2_0 A _0235_
connect spare_c02_buf_2_0 X a1_tap_6
create_net a1_tap_7_n
disconnect spare_c02_inv_1_0 A
connect spare_c02_inv_1_0 A _1707_
connect spare_c02_inv_1_0 Y a1_tap_7_n
create_net a1_tap_7
disconnect spare_c02_inv_4_0 A
connect spare_c02_inv_4_0 A a1_tap_7_n
connect spare_c02_inv_4_0 Y a1_tap_7
create_net a1_tap_8
disconnect spare_c12_buf_2_0 A
connect spare_c12_buf_2_0 A u_regs._0281_
connect spare_c12_buf_2_0 X a1_tap_8
disconnect spare_c38_sdfrbpq_1_0 RESET_B
connect spare_c38_sdfrbpq_1_0 RESET_B net14768
disconnect spare_c38_sdfrbpq_1_0 D
connect spare_c38_sdfrbpq_1_0 D a1_status5_next
disconnect spare_c12_sdfrbpq_1_1 RESET_B
connect spare_c12_sdfrbpq_1_1 RESET_B net10045
disconnect spare_c12_sdfrbpq_1_1 D
connect spare_c12_sdfrbpq_1_1 D a1_enable5_next
disconnect spare_c38_nor2_1_1 A
connect spare_c38_nor2_1_1 A net4541
disconnect spare_c38_nor2_1_1 B
connect spare_c38_nor2_1_1 B u_regs._0018_
connect spare_c38_nor2_1_1 Y a1_write_request
disconnect spare_c38_a21oi_1_0 A1
connect spare_c38_a21oi_1_0 A1 net4543
disconnect spare_c38_a21oi_1_0 A2
connect spare_c38_a21oi_1_0 A2 u_regs._0018_
connect spare_c38_a21oi_1_0 Y a1_read_n
disconnect spare_c02_nor3_1_0 A
connect spare_c02_nor3_1_0 A net11432
disconnect spare_c02_nor3_1_0 B
connect spare_c02_nor3_1_0 B net4525
disconnect spare_c02_nor3_1_0 C
connect spare_c02_nor3_1_0 C _1712_
connect spare_c02_nor3_1_0 Y a1_addr_12_10_zero
disconnect spare_c03_nand2_1_0 A
connect spare_c03_nand2_1_0 A a1_tap_7
disconnect spare_c03_nand2_1_0 B
connect spare_c03_nand2_1_0 B _1706_
connect spare_c03_nand2_1_0 Y a1_addr_5_4_ones_n
disconnect spare_c10_nand2_1_0 A
connect spare_c10_nand2_1_0 A net4507
disconnect spare_c10_nand2_1_0 B
connect spare_c10_nand2_1_0 B _1704_
connect spare_c10_nand2_1_0 Y a1_addr_3_2_ones_n
disconnect spare_c11_nor2_1_1 A
connect spare_c11_nor2_1_1 A a1_addr_5_4_ones_n
disconnect spare_c11_nor2_1_1 B
connect spare_c11_nor2_1_1 B a1_addr_3_2_ones_n
connect spare_c11_nor2_1_1 Y a1_addr_5_2_ones
disconnect spare_c38_mux2_1_0 A0
connect spare_c38_mux2_1_0 A0 spare_c38_hi_0
disconnect spare_c38_mux2_1_0 A1
connect spare_c38_mux2_1_0 A1 u_regs._2263_
disconnect spare_c38_mux2_1_0 S
connect spare_c38_mux2_1_0 S a1_rdata5_select_n
connect spare_c38_mux2_1_0 X a1_rdata5_next
disconnect spare_c38_nor2_1_0 A
connect spare_c38_nor2_1_0 A a1_revision
disconnect spare_c38_nor2_1_0 B
connect spare_c38_nor2_1_0 B a1_read5
connect spare_c38_nor2_1_0 Y a1_rdata5_select_n
disconnect spare_c21_nand3_1_0 A
connect spare_c21_nand3_1_0 A net11705
disconnect spare_c21_nand3_1_0 B
connect spare_c21_nand3_1_0 B a1_tap_2
disconnect spare_c21_nand3_1_0 C
connect spare_c21_nand3_1_0 C net11709
connect spare_c21_nand3_1_0 Y a1_ones_group_1_n
disconnect spare_c21_a21oi_1_0 A1
connect spare_c21_a21oi_1_0 A1 net11713
disconnect spare_c21_a21oi_1_0 A2
connect spare_c21_a21oi_1_0 A2 net6091
connect spare_c21_a21oi_1_0 Y a1_ones_group_2_n
disconnect spare_c21_nand2_1_0 A
connect spare_c21_nand2_1_0 A net6092
disconnect spare_c21_nand2_1_0 B
connect spare_c21_nand2_1_0 B a1_tap_1
connect spare_c21_nand2_1_0 Y a1_ones_group_3_n
disconnect spare_c21_nor3_1_0 A
connect spare_c21_nor3_1_0 A a1_ones_group_1_n
disconnect spare_c21_nor3_1_0 B
connect spare_c21_nor3_1_0 B a1_ones_group_2_n
disconnect spare_c21_nor3_1_0 C
connect spare_c21_nor3_1_0 C a1_ones_group_3_n
connect spare_c21_nor3_1_0 Y a1_ones_half_1
disconnect spare_c13_nand3_1_0 A
connect spare_c13_nand3_1_0 A a1_tap_5
disconnect spare_c13_nand3_1_0 B
connect spare_c13_nand3_1_0 B a1_tap_4
disconnect spare_c13_nand3_1_0 C
connect spare_c13_nand3_1_0 C net11698
connect spare_c13_nand3_1_0 Y a1_ones_group_4_n
disconnect spare_c20_nand3_1_0 A
connect spare_c20_nand3_1_0 A a1_tap_0
disconnect spare_c20_nand3_1_0 B
connect spare_c20_nand3_1_0 B a1_tap_3
disconnect spare_c20_nand3_1_0 C
connect spare_c20_nand3_1_0 C net6089
connect spare_c20_nand3_1_0 Y a1_ones_group_5_n
disconnect spare_c21_nand2_1_1 A
connect spare_c21_nand2_1_1 A net11707
disconnect spare_c21_nand2_1_1 B
connect spare_c21_nand2_1_1 B net6090
connect spare_c21_nand2_1_1 Y a1_ones_group_6_n
disconnect spare_c20_nor3_1_0 A
connect spare_c20_nor3_1_0 A a1_ones_group_4_n_1
disconnect spare_c20_nor3_1_0 B
connect spare_c20_nor3_1_0 B a1_ones_group_5_n
disconnect spare_c20_nor3_1_0 C
connect spare_c20_nor3_1_0 C a1_ones_group_6_n
connect spare_c20_nor3_1_0 Y a1_ones_half_2
disconnect spare_c20_mux2_1_0 A1
connect spare_c20_mux2_1_0 A1 a1_ones_half_1_1
disconnect spare_c20_mux2_1_0 S
connect spare_c20_mux2_1_0 S a1_ones_half_2
connect spare_c20_mux2_1_0 X a1_ones
disconnect spare_c22_nor3_1_0 A
connect spare_c22_nor3_1_0 A net6090
disconnect spare_c22_nor3_1_0 B
connect spare_c22_nor3_1_0 B net11709
disconnect spare_c22_nor3_1_0 C
connect spare_c22_nor3_1_0 C net11707
connect spare_c22_nor3_1_0 Y a1_zeros_group_1
disconnect spare_c21_nor2_1_1 A
connect spare_c21_nor2_1_1 A net6092
disconnect spare_c21_nor2_1_1 B
connect spare_c21_nor2_1_1 B net11713
connect spare_c21_nor2_1_1 Y a1_zeros_group_2
disconnect spare_c21_nor2_1_0 A
connect spare_c21_nor2_1_0 A net11705
disconnect spare_c21_nor2_1_0 B
connect spare_c21_nor2_1_0 B net6091
connect spare_c21_nor2_1_0 Y a1_zeros_group_3
disconnect spare_c22_nand3_1_0 A
connect spare_c22_nand3_1_0 A a1_zeros_group_1
disconnect spare_c22_nand3_1_0 B
connect spare_c22_nand3_1_0 B a1_zeros_group_2
disconnect spare_c22_nand3_1_0 C
connect spare_c22_nand3_1_0 C a1_zeros_group_3
connect spare_c22_nand3_1_0 Y a1_zeros_half_1_n
disconnect spare_c28_nor3_1_0 A
connect spare_c28_nor3_1_0 A a1_tap_5
disconnect spare_c28_nor3_1_0 B
connect spare_c28_nor3_1_0 B a1_tap_0
disconnect spare_c28_nor3_1_0 C
connect spare_c28_nor3_1_0 C a1_tap_2
connect spare_c28_nor3_1_0 Y a1_zeros_group_4
disconnect spare_c28_nor2_1_0 A
connect spare_c28_nor2_1_0 A a1_tap_4
disconnect spare_c28_nor2_1_0 B
connect spare_c28_nor2_1_0 B a1_tap_3
connect spare_c28_nor2_1_0 Y a1_zeros_group_5
disconnect spare_c28_a22oi_1_0 A1
connect spare_c28_a22oi_1_0 A1 a1_tap_1
disconnect spare_c28_a22oi_1_0 A2
connect spare_c28_a22oi_1_0 A2 spare_c28_hi_0
disconnect spare_c28_a22oi_1_0 B1
connect spare_c28_a22oi_1_0 B1 net6089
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
disconnect spare_c13_nor3_1_0 A
connect spare_c13_nor3_1_0 A a1_zeros_half_1_n_1
disconnect spare_c13_nor3_1_0 B
connect spare_c13_nor3_1_0 B a1_zeros_half_2_n_1
disconnect spare_c13_nor3_1_0 C
connect spare_c13_nor3_1_0 C net11698
connect spare_c13_nor3_1_0 Y a1_zeros
disconnect spare_c13_mux2_1_1 A0
connect spare_c13_mux2_1_1 A0 a1_ones
disconnect spare_c13_mux2_1_1 A1
connect spare_c13_mux2_1_1 A1 a1_zeros
disconnect spare_c13_mux2_1_1 S
connect spare_c13_mux2_1_1 S _1725_
connect spare_c13_mux2_1_1 X a1_limit_value
disconnect spare_c14_nand2_1_0 A
connect spare_c14_nand2_1_0 A net11723
disconnect spare_c14_nand2_1_0 B
connect spare_c14_nand2_1_0 B a1_limit_value
connect spare_c14_nand2_1_0 Y a1_limit_n
disconnect spare_c10_buf_2_0 A
connect spare_c10_buf_2_0 A a1_tap_6
connect spare_c10_buf_2_0 X a1_wdata5
disconnect spare_c12_mux2_1_1 A0
connect spare_c12_mux2_1_1 A0 spare_c12_sdfrbpq_1_1_Q
disconnect spare_c12_mux2_1_1 A1
connect spare_c12_mux2_1_1 A1 a1_wdata5
disconnect spare_c12_mux2_1_1 S
connect spare_c12_mux2_1_1 S u_regs._1758_
connect spare_c12_mux2_1_1 X a1_enable5_next
disconnect spare_c38_nand3_1_0 A
connect spare_c38_nand3_1_0 A a1_write_request
disconnect spare_c38_nand3_1_0 B
connect spare_c38_nand3_1_0 B a1_tap_8
disconnect spare_c38_nand3_1_0 C
connect spare_c38_nand3_1_0 C a1_wdata5
connect spare_c38_nand3_1_0 Y a1_clear5_n
disconnect spare_c38_nand2_1_0 A
connect spare_c38_nand2_1_0 A spare_c38_sdfrbpq_1_0_Q
disconnect spare_c38_nand2_1_0 B
connect spare_c38_nand2_1_0 B a1_clear5_n
connect spare_c38_nand2_1_0 Y a1_hold5_n
disconnect spare_c38_nand2_1_1 A
connect spare_c38_nand2_1_1 A a1_limit_n_3
disconnect spare_c38_nand2_1_1 B
connect spare_c38_nand2_1_1 B a1_hold5_n
connect spare_c38_nand2_1_1 Y a1_status5_next
disconnect spare_c12_a21oi_1_0 A1
connect spare_c12_a21oi_1_0 A1 a1_status5_next
disconnect spare_c12_a21oi_1_0 A2
connect spare_c12_a21oi_1_0 A2 a1_enable5_next
disconnect spare_c12_a21oi_1_0 B1
connect spare_c12_a21oi_1_0 B1 u_regs._2397_
connect spare_c12_a21oi_1_0 Y a1_irq_next_n
disconnect spare_c12_inv_4_0 A
connect spare_c12_inv_4_0 A a1_irq_next_n
connect spare_c12_inv_4_0 Y a1_irq_next
disconnect spare_c39_mux2_1_0 A1
connect spare_c39_mux2_1_0 A1 net9438
disconnect spare_c39_mux2_1_0 S
connect spare_c39_mux2_1_0 S a1_limit_n_3
connect spare_c39_mux2_1_0 X a1_wake
disconnect spare_c11_o21ai_1_0 A1
connect spare_c11_o21ai_1_0 A1 net4518
disconnect spare_c11_o21ai_1_0 B1
connect spare_c11_o21ai_1_0 B1 a1_addr_5_2_ones
connect spare_c11_o21ai_1_0 Y a1_revision_low_n
disconnect spare_c11_nand3_1_0 A
connect spare_c11_nand3_1_0 A a1_addr_12_10_zero_1
disconnect spare_c11_nand3_1_0 B
connect spare_c11_nand3_1_0 B u_regs._0069_
disconnect spare_c11_nand3_1_0 C
connect spare_c11_nand3_1_0 C net14289
connect spare_c11_nand3_1_0 Y a1_revision_high_n
disconnect spare_c11_nor3_1_0 A
connect spare_c11_nor3_1_0 A a1_revision_low_n
disconnect spare_c11_nor3_1_0 B
connect spare_c11_nor3_1_0 B a1_revision_high_n
disconnect spare_c11_nor3_1_0 C
connect spare_c11_nor3_1_0 C a1_read_n
connect spare_c11_nor3_1_0 Y a1_revision_pair
disconnect spare_c11_mux2_1_1 A0
connect spare_c11_mux2_1_1 A0 a1_revision_pair
disconnect spare_c11_mux2_1_1 S
connect spare_c11_mux2_1_1 S net7226
connect spare_c11_mux2_1_1 X a1_revision
disconnect spare_c38_a22oi_1_0 A1
connect spare_c38_a22oi_1_0 A1 a1_tap_8
disconnect spare_c38_a22oi_1_0 A2
connect spare_c38_a22oi_1_0 A2 spare_c38_sdfrbpq_1_0_Q
disconnect spare_c38_a22oi_1_0 B1
connect spare_c38_a22oi_1_0 B1 u_regs._0145_
disconnect spare_c38_a22oi_1_0 B2
connect spare_c38_a22oi_1_0 B2 spare_c12_sdfrbpq_1_1_Q
connect spare_c38_a22oi_1_0 Y a1_read5_value_n
disconnect spare_c38_nor3_1_0 A
connect spare_c38_nor3_1_0 A a1_read_n
disconnect spare_c38_nor3_1_0 B
connect spare_c38_nor3_1_0 B net6758
disconnect spare_c38_nor3_1_0 C
connect spare_c38_nor3_1_0 C a1_read5_value_n
connect spare_c38_nor3_1_0 Y a1_read5
disconnect spare_c38_xor2_1_0 A
connect spare_c38_xor2_1_0 A u_regs._2486_
disconnect spare_c38_xor2_1_0 B
connect spare_c38_xor2_1_0 B a1_revision
connect spare_c38_xor2_1_0 X a1_rdata0_next
disconnect spare_c39_xor2_1_0 A
connect spare_c39_xor2_1_0 A u_regs._2208_
disconnect spare_c39_xor2_1_0 B
connect spare_c39_xor2_1_0 B a1_revision
connect spare_c39_xor2_1_0 X a1_rdata7_next
disconnect spare_c39_mux2_1_1 A0
connect spare_c39_mux2_1_1 A0 u_regs._1025_
disconnect spare_c39_mux2_1_1 S
connect spare_c39_mux2_1_1 S a1_revision
connect spare_c39_mux2_1_1 X a1_error_next
disconnect spare_c02_buf_4_0 A
connect spare_c02_buf_4_0 A a1_addr_12_10_zero
connect spare_c02_buf_4_0 X a1_addr_12_10_zero_1
disconnect spare_c21_buf_4_0 A
connect spare_c21_buf_4_0 A a1_ones_half_1
connect spare_c21_buf_4_0 X a1_ones_half_1_1
disconnect spare_c13_buf_4_0 A
connect spare_c13_buf_4_0 A a1_ones_group_4_n
connect spare_c13_buf_4_0 X a1_ones_group_4_n_1
disconnect spare_c22_buf_4_0 A
connect spare_c22_buf_4_0 A a1_zeros_half_1_n
connect spare_c22_buf_4_0 X a1_zeros_half_1_n_1
disconnect spare_c28_buf_4_0 A
connect spare_c28_buf_4_0 A a1_zeros_half_2_n
connect spare_c28_buf_4_0 X a1_zeros_half_2_n_1
disconnect spare_c14_buf_4_0 A
connect spare_c14_buf_4_0 A a1_limit_n
connect spare_c14_buf_4_0 X a1_limit_n_1
disconnect spare_c13_buf_2_0 A
connect spare_c13_buf_2_0 A a1_limit_n_1
connect spare_c13_buf_2_0 X a1_limit_n_2
disconnect spare_c12_buf_4_0 A
connect spare_c12_buf_4_0 A a1_limit_n_2
connect spare_c12_buf_4_0 X a1_limit_n_3
disconnect rebuffer9052 A
connect rebuffer9052 A a1_irq_next
disconnect u_cg_regs._09_ B
connect u_cg_regs._09_ B a1_wake
disconnect u_regs.resp_rdata[0]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[0]$_DFFE_PP0P_ D a1_rdata0_next
disconnect u_regs.resp_rdata[5]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[5]$_DFFE_PP0P_ D a1_rdata5_next
disconnect u_regs.resp_rdata[7]$_DFFE_PP0P_ D
connect u_regs.resp_rdata[7]$_DFFE_PP0P_ D a1_rdata7_next
disconnect u_regs.resp_error$_DFFE_PP0P_ D
connect u_regs.resp_error$_DFFE_PP0P_ D a1_error_next
