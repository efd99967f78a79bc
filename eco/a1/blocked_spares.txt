# Spare cells of A0 whose pins the wiring of A0 shuts in: the router finds
# no access point for them with every other wire held
spare_c02_a22oi_1_0
spare_c11_mux2_1_0
spare_c21_a22oi_1_0
spare_c22_buf_2_0
spare_c28_buf_2_0
spare_c38_mux2_1_1
