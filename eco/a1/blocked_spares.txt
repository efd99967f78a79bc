# Spare cells of A0 whose pins the wiring of A0 shuts in: the router finds
# no access point for them with every other wire held
spare_c18_mux2_1_0
spare_c26_mux2_1_0
spare_c18_nand2_1_0
spare_c09_buf_2_0
spare_c19_inv_1_0
spare_c10_buf_2_0
spare_c20_inv_1_0
spare_c26_inv_1_0
