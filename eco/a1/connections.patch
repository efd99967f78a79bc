# tap _1714_
# tap net11813
# tap net11814
# tap net11815
# tap net11817
# tap net11821
# tap net11831
# tap net13970
# tap net13972
# tap net4560
# tap net4588
# tap net6071
# tap net6073
# tap net6074
# tap net6076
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
create_net a1_rdata5_select_n_1
create_net a1_ones_group_5_n_1
create_net a1_ones_half_2_1
create_net a1_zeros_half_1_n_1
create_net a1_zeros_group_4_1
create_net a1_zeros_group_6_1
create_net a1_limit_n_1
create_net a1_limit_n_2
create_net a1_limit_n_3
create_net a1_revision_1
create_net a1_tap_0
disconnect spare_c20_buf_2_0 A
connect spare_c20_buf_2_0 A net6076
connect spare_c20_buf_2_0 X a1_tap_0
create_net a1_tap_1
disconnect spare_c19_buf_4_0 A
connect spare_c19_buf_4_0 A u_regs._1025_
connect spare_c19_buf_4_0 X a1_tap_1
create_net a1_tap_2
disconnect spare_c13_buf_2_0 A
connect spare_c13_buf_2_0 A net17187
connect spare_c13_buf_2_0 X a1_tap_2
create_net a1_tap_3
disconnect spare_c19_buf_2_0 A
connect spare_c19_buf_2_0 A u_regs._2486_
connect spare_c19_buf_2_0 X a1_tap_3
create_net a1_tap_4_n
disconnect spare_c21_inv_1_0 A
connect spare_c21_inv_1_0 A _1725_
connect spare_c21_inv_1_0 Y a1_tap_4_n
create_net a1_tap_4
disconnect spare_c21_inv_4_0 A
connect spare_c21_inv_4_0 A a1_tap_4_n
connect spare_c21_inv_4_0 Y a1_tap_4
create_net a1_tap_5_n
disconnect spare_c19_inv_1_0 A
connect spare_c19_inv_1_0 A u_cg_regs._05_
connect spare_c19_inv_1_0 Y a1_tap_5_n
create_net a1_tap_5
disconnect spare_c19_inv_4_0 A
connect spare_c19_inv_4_0 A a1_tap_5_n
connect spare_c19_inv_4_0 Y a1_tap_5
create_net a1_tap_6
disconnect spare_c02_buf_2_0 A
connect spare_c02_buf_2_0 A _1707_
connect spare_c02_buf_2_0 X a1_tap_6
disconnect spare_c12_sdfrbpq_1_0 RESET_B
connect spare_c12_sdfrbpq_1_0 RESET_B net11526
disconnect spare_c12_sdfrbpq_1_0 D
connect spare_c12_sdfrbpq_1_0 D a1_status5_next
disconnect spare_c12_sdfrbpq_1_1 RESET_B
connect spare_c12_sdfrbpq_1_1 RESET_B net10166
disconnect spare_c12_sdfrbpq_1_1 D
connect spare_c12_sdfrbpq_1_1 D a1_enable5_next
disconnect spare_c12_a21oi_1_0 A1
connect spare_c12_a21oi_1_0 A1 a1_tap_2
disconnect spare_c12_a21oi_1_0 A2
connect spare_c12_a21oi_1_0 A2 spare_c12_hi_0
disconnect spare_c12_a21oi_1_0 B1
connect spare_c12_a21oi_1_0 B1 net4588
connect spare_c12_a21oi_1_0 Y a1_write_request
disconnect spare_c12_nand2_1_1 A
connect spare_c12_nand2_1_1 A net4576
disconnect spare_c12_nand2_1_1 B
connect spare_c12_nand2_1_1 B net4588
connect spare_c12_nand2_1_1 Y a1_read_n
disconnect spare_c02_nor3_1_0 A
connect spare_c02_nor3_1_0 A _1714_
disconnect spare_c02_nor3_1_0 B
connect spare_c02_nor3_1_0 B _1713_
disconnect spare_c02_nor3_1_0 C
connect spare_c02_nor3_1_0 C _1712_
connect spare_c02_nor3_1_0 Y a1_addr_12_10_zero
disconnect spare_c03_nand2_1_0 A
connect spare_c03_nand2_1_0 A a1_tap_6
disconnect spare_c03_nand2_1_0 B
connect spare_c03_nand2_1_0 B net13972
connect spare_c03_nand2_1_0 Y a1_addr_5_4_ones_n
disconnect spare_c03_nand2_1_1 A
connect spare_c03_nand2_1_1 A net13970
disconnect spare_c03_nand2_1_1 B
connect spare_c03_nand2_1_1 B _1704_
connect spare_c03_nand2_1_1 Y a1_addr_3_2_ones_n
disconnect spare_c11_a22oi_1_0 A1
connect spare_c11_a22oi_1_0 A1 a1_addr_5_4_ones_n
disconnect spare_c11_a22oi_1_0 A2
connect spare_c11_a22oi_1_0 A2 spare_c11_hi_0
disconnect spare_c11_a22oi_1_0 B1
connect spare_c11_a22oi_1_0 B1 a1_addr_3_2_ones_n
disconnect spare_c11_a22oi_1_0 B2
connect spare_c11_a22oi_1_0 B2 spare_c11_hi_0
connect spare_c11_a22oi_1_0 Y a1_addr_5_2_ones
disconnect spare_c19_mux2_1_0 A0
connect spare_c19_mux2_1_0 A0 spare_c19_hi_0
disconnect spare_c19_mux2_1_0 A1
connect spare_c19_mux2_1_0 A1 u_regs._2263_
disconnect spare_c19_mux2_1_0 S
connect spare_c19_mux2_1_0 S a1_rdata5_select_n_1
connect spare_c19_mux2_1_0 X a1_rdata5_next
disconnect spare_c12_o21ai_1_0 A1
connect spare_c12_o21ai_1_0 A1 a1_revision_1
disconnect spare_c12_o21ai_1_0 A2
connect spare_c12_o21ai_1_0 A2 a1_read5
disconnect spare_c12_o21ai_1_0 B1
connect spare_c12_o21ai_1_0 B1 spare_c12_hi_0
connect spare_c12_o21ai_1_0 Y a1_rdata5_select_n
disconnect spare_c21_nand3_1_0 A
connect spare_c21_nand3_1_0 A net11817
disconnect spare_c21_nand3_1_0 B
connect spare_c21_nand3_1_0 B net6078
disconnect spare_c21_nand3_1_0 C
connect spare_c21_nand3_1_0 C net6077
connect spare_c21_nand3_1_0 Y a1_ones_group_1_n
disconnect spare_c21_nand2_1_0 A
connect spare_c21_nand2_1_0 A net11815
disconnect spare_c21_nand2_1_0 B
connect spare_c21_nand2_1_0 B net6070
connect spare_c21_nand2_1_0 Y a1_ones_group_2_n
disconnect spare_c21_a22oi_1_0 A1
connect spare_c21_a22oi_1_0 A1 net6075
disconnect spare_c21_a22oi_1_0 A2
connect spare_c21_a22oi_1_0 A2 net11814
connect spare_c21_a22oi_1_0 Y a1_ones_group_3_n
disconnect spare_c21_nor3_1_0 A
connect spare_c21_nor3_1_0 A a1_ones_group_1_n
disconnect spare_c21_nor3_1_0 B
connect spare_c21_nor3_1_0 B a1_ones_group_2_n
disconnect spare_c21_nor3_1_0 C
connect spare_c21_nor3_1_0 C a1_ones_group_3_n
connect spare_c21_nor3_1_0 Y a1_ones_half_1
disconnect spare_c20_nand3_1_0 A
connect spare_c20_nand3_1_0 A net11821
disconnect spare_c20_nand3_1_0 B
connect spare_c20_nand3_1_0 B net6074
disconnect spare_c20_nand3_1_0 C
connect spare_c20_nand3_1_0 C a1_tap_0
connect spare_c20_nand3_1_0 Y a1_ones_group_4_n
disconnect spare_c28_nand3_1_0 A
connect spare_c28_nand3_1_0 A net6072
disconnect spare_c28_nand3_1_0 B
connect spare_c28_nand3_1_0 B net6073
disconnect spare_c28_nand3_1_0 C
connect spare_c28_nand3_1_0 C net6071
connect spare_c28_nand3_1_0 Y a1_ones_group_5_n
disconnect spare_c21_nand2_1_1 A
connect spare_c21_nand2_1_1 A net11813
disconnect spare_c21_nand2_1_1 B
connect spare_c21_nand2_1_1 B net11806
connect spare_c21_nand2_1_1 Y a1_ones_group_6_n
disconnect spare_c20_nor3_1_0 A
connect spare_c20_nor3_1_0 A a1_ones_group_4_n
disconnect spare_c20_nor3_1_0 B
connect spare_c20_nor3_1_0 B a1_ones_group_5_n_1
disconnect spare_c20_nor3_1_0 C
connect spare_c20_nor3_1_0 C a1_ones_group_6_n
connect spare_c20_nor3_1_0 Y a1_ones_half_2
disconnect spare_c21_mux2_1_1 A1
connect spare_c21_mux2_1_1 A1 a1_ones_half_1
disconnect spare_c21_mux2_1_1 S
connect spare_c21_mux2_1_1 S a1_ones_half_2_1
connect spare_c21_mux2_1_1 X a1_ones
disconnect spare_c22_nor3_1_0 A
connect spare_c22_nor3_1_0 A net6075
disconnect spare_c22_nor3_1_0 B
connect spare_c22_nor3_1_0 B a1_tap_0
disconnect spare_c22_nor3_1_0 C
connect spare_c22_nor3_1_0 C net6077
connect spare_c22_nor3_1_0 Y a1_zeros_group_1
disconnect spare_c21_a21oi_1_0 A1
connect spare_c21_a21oi_1_0 A1 net11806
disconnect spare_c21_a21oi_1_0 A2
connect spare_c21_a21oi_1_0 A2 spare_c21_hi_0
disconnect spare_c21_a21oi_1_0 B1
connect spare_c21_a21oi_1_0 B1 net6070
connect spare_c21_a21oi_1_0 Y a1_zeros_group_2
disconnect spare_c21_nor2_1_1 A
connect spare_c21_nor2_1_1 A net11821
disconnect spare_c21_nor2_1_1 B
connect spare_c21_nor2_1_1 B net6074
connect spare_c21_nor2_1_1 Y a1_zeros_group_3
disconnect spare_c22_nand3_1_0 A
connect spare_c22_nand3_1_0 A a1_zeros_group_1
disconnect spare_c22_nand3_1_0 B
connect spare_c22_nand3_1_0 B a1_zeros_group_2
disconnect spare_c22_nand3_1_0 C
connect spare_c22_nand3_1_0 C a1_zeros_group_3
connect spare_c22_nand3_1_0 Y a1_zeros_half_1_n
disconnect spare_c28_nor3_1_0 A
connect spare_c28_nor3_1_0 A net6072
disconnect spare_c28_nor3_1_0 B
connect spare_c28_nor3_1_0 B net6071
disconnect spare_c28_nor3_1_0 C
connect spare_c28_nor3_1_0 C net6073
connect spare_c28_nor3_1_0 Y a1_zeros_group_4
disconnect spare_c29_a21oi_1_0 A1
connect spare_c29_a21oi_1_0 A1 net11817
disconnect spare_c29_a21oi_1_0 A2
connect spare_c29_a21oi_1_0 A2 spare_c29_hi_0
disconnect spare_c29_a21oi_1_0 B1
connect spare_c29_a21oi_1_0 B1 net11815
connect spare_c29_a21oi_1_0 Y a1_zeros_group_5
disconnect spare_c21_o21ai_1_0 A1
connect spare_c21_o21ai_1_0 A1 net11814
disconnect spare_c21_o21ai_1_0 A2
connect spare_c21_o21ai_1_0 A2 net6078
disconnect spare_c21_o21ai_1_0 B1
connect spare_c21_o21ai_1_0 B1 spare_c21_hi_0
connect spare_c21_o21ai_1_0 Y a1_zeros_group_6
disconnect spare_c29_nand3_1_0 A
connect spare_c29_nand3_1_0 A a1_zeros_group_4_1
disconnect spare_c29_nand3_1_0 B
connect spare_c29_nand3_1_0 B a1_zeros_group_5
disconnect spare_c29_nand3_1_0 C
connect spare_c29_nand3_1_0 C a1_zeros_group_6_1
connect spare_c29_nand3_1_0 Y a1_zeros_half_2_n
disconnect spare_c29_nor3_1_0 A
connect spare_c29_nor3_1_0 A a1_zeros_half_1_n_1
disconnect spare_c29_nor3_1_0 B
connect spare_c29_nor3_1_0 B a1_zeros_half_2_n
disconnect spare_c29_nor3_1_0 C
connect spare_c29_nor3_1_0 C net11813
connect spare_c29_nor3_1_0 Y a1_zeros
disconnect spare_c29_mux2_1_1 A0
connect spare_c29_mux2_1_1 A0 a1_ones
disconnect spare_c29_mux2_1_1 A1
connect spare_c29_mux2_1_1 A1 a1_zeros
disconnect spare_c29_mux2_1_1 S
connect spare_c29_mux2_1_1 S a1_tap_4
connect spare_c29_mux2_1_1 X a1_limit_value
disconnect spare_c14_nand2_1_0 A
connect spare_c14_nand2_1_0 A net11831
disconnect spare_c14_nand2_1_0 B
connect spare_c14_nand2_1_0 B a1_limit_value
connect spare_c14_nand2_1_0 Y a1_limit_n
disconnect spare_c12_buf_4_0 A
connect spare_c12_buf_4_0 A net4451
connect spare_c12_buf_4_0 X a1_wdata5
disconnect spare_c12_mux2_1_0 A0
connect spare_c12_mux2_1_0 A0 spare_c12_sdfrbpq_1_1_Q
disconnect spare_c12_mux2_1_0 A1
connect spare_c12_mux2_1_0 A1 a1_wdata5
disconnect spare_c12_mux2_1_0 S
connect spare_c12_mux2_1_0 S u_regs._1758_
connect spare_c12_mux2_1_0 X a1_enable5_next
disconnect spare_c12_nand3_1_0 A
connect spare_c12_nand3_1_0 A a1_write_request
disconnect spare_c12_nand3_1_0 B
connect spare_c12_nand3_1_0 B net13997
disconnect spare_c12_nand3_1_0 C
connect spare_c12_nand3_1_0 C a1_wdata5
connect spare_c12_nand3_1_0 Y a1_clear5_n
disconnect spare_c12_nand2_1_0 A
connect spare_c12_nand2_1_0 A spare_c12_sdfrbpq_1_0_Q
disconnect spare_c12_nand2_1_0 B
connect spare_c12_nand2_1_0 B a1_clear5_n
connect spare_c12_nand2_1_0 Y a1_hold5_n
disconnect spare_c11_nand2_1_1 A
connect spare_c11_nand2_1_1 A a1_limit_n_2
disconnect spare_c11_nand2_1_1 B
connect spare_c11_nand2_1_1 B a1_hold5_n
connect spare_c11_nand2_1_1 Y a1_status5_next
disconnect spare_c11_a21oi_1_0 A1
connect spare_c11_a21oi_1_0 A1 a1_status5_next
disconnect spare_c11_a21oi_1_0 A2
connect spare_c11_a21oi_1_0 A2 a1_enable5_next
disconnect spare_c11_a21oi_1_0 B1
connect spare_c11_a21oi_1_0 B1 net9103
connect spare_c11_a21oi_1_0 Y a1_irq_next_n
disconnect spare_c11_inv_4_0 A
connect spare_c11_inv_4_0 A a1_irq_next_n
connect spare_c11_inv_4_0 Y a1_irq_next
disconnect spare_c18_mux2_1_0 A0
connect spare_c18_mux2_1_0 A0 spare_c18_hi_0
disconnect spare_c18_mux2_1_0 A1
connect spare_c18_mux2_1_0 A1 a1_tap_5
disconnect spare_c18_mux2_1_0 S
connect spare_c18_mux2_1_0 S a1_limit_n_3
connect spare_c18_mux2_1_0 X a1_wake
disconnect spare_c11_nand2_1_0 A
connect spare_c11_nand2_1_0 A net4560
disconnect spare_c11_nand2_1_0 B
connect spare_c11_nand2_1_0 B a1_addr_5_2_ones
connect spare_c11_nand2_1_0 Y a1_revision_low_n
disconnect spare_c11_nand3_1_0 A
connect spare_c11_nand3_1_0 A a1_addr_12_10_zero_1
disconnect spare_c11_nand3_1_0 B
connect spare_c11_nand3_1_0 B u_regs._0069_
disconnect spare_c11_nand3_1_0 C
connect spare_c11_nand3_1_0 C _2295_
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
connect spare_c11_mux2_1_1 S net7231
connect spare_c11_mux2_1_1 X a1_revision
disconnect spare_c12_a22oi_1_0 A1
connect spare_c12_a22oi_1_0 A1 net13997
disconnect spare_c12_a22oi_1_0 A2
connect spare_c12_a22oi_1_0 A2 spare_c12_sdfrbpq_1_0_Q
disconnect spare_c12_a22oi_1_0 B1
connect spare_c12_a22oi_1_0 B1 u_regs._0145_
disconnect spare_c12_a22oi_1_0 B2
connect spare_c12_a22oi_1_0 B2 spare_c12_sdfrbpq_1_1_Q
connect spare_c12_a22oi_1_0 Y a1_read5_value_n
disconnect spare_c12_nor3_1_0 A
connect spare_c12_nor3_1_0 A a1_read_n
disconnect spare_c12_nor3_1_0 B
connect spare_c12_nor3_1_0 B u_regs._0063_
disconnect spare_c12_nor3_1_0 C
connect spare_c12_nor3_1_0 C a1_read5_value_n
connect spare_c12_nor3_1_0 Y a1_read5
disconnect spare_c11_mux2_1_0 A0
connect spare_c11_mux2_1_0 A0 a1_tap_3
disconnect spare_c11_mux2_1_0 A1
connect spare_c11_mux2_1_0 A1 spare_c11_hi_0
disconnect spare_c11_mux2_1_0 S
connect spare_c11_mux2_1_0 S a1_revision_1
connect spare_c11_mux2_1_0 X a1_rdata0_next
disconnect spare_c19_xor2_1_0 A
connect spare_c19_xor2_1_0 A u_regs._2208_
disconnect spare_c19_xor2_1_0 B
connect spare_c19_xor2_1_0 B a1_revision_1
connect spare_c19_xor2_1_0 X a1_rdata7_next
disconnect spare_c11_xor2_1_0 A
connect spare_c11_xor2_1_0 A a1_tap_1
disconnect spare_c11_xor2_1_0 B
connect spare_c11_xor2_1_0 B a1_revision_1
connect spare_c11_xor2_1_0 X a1_error_next
disconnect spare_c02_buf_4_0 A
connect spare_c02_buf_4_0 A a1_addr_12_10_zero
connect spare_c02_buf_4_0 X a1_addr_12_10_zero_1
disconnect spare_c12_buf_2_0 A
connect spare_c12_buf_2_0 A a1_rdata5_select_n
connect spare_c12_buf_2_0 X a1_rdata5_select_n_1
disconnect spare_c28_buf_4_0 A
connect spare_c28_buf_4_0 A a1_ones_group_5_n
connect spare_c28_buf_4_0 X a1_ones_group_5_n_1
disconnect spare_c20_buf_4_0 A
connect spare_c20_buf_4_0 A a1_ones_half_2
connect spare_c20_buf_4_0 X a1_ones_half_2_1
disconnect spare_c22_buf_4_0 A
connect spare_c22_buf_4_0 A a1_zeros_half_1_n
connect spare_c22_buf_4_0 X a1_zeros_half_1_n_1
disconnect spare_c28_buf_2_0 A
connect spare_c28_buf_2_0 A a1_zeros_group_4
connect spare_c28_buf_2_0 X a1_zeros_group_4_1
disconnect spare_c21_buf_4_0 A
connect spare_c21_buf_4_0 A a1_zeros_group_6
connect spare_c21_buf_4_0 X a1_zeros_group_6_1
disconnect spare_c14_buf_4_0 A
connect spare_c14_buf_4_0 A a1_limit_n
connect spare_c14_buf_4_0 X a1_limit_n_1
disconnect spare_c13_buf_4_0 A
connect spare_c13_buf_4_0 A a1_limit_n_1
connect spare_c13_buf_4_0 X a1_limit_n_2
disconnect spare_c11_buf_4_0 A
connect spare_c11_buf_4_0 A a1_limit_n_2
connect spare_c11_buf_4_0 X a1_limit_n_3
disconnect spare_c10_buf_4_0 A
connect spare_c10_buf_4_0 A a1_revision
connect spare_c10_buf_4_0 X a1_revision_1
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
