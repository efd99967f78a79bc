# Spare cells of A0 whose pins the wiring of A0 shuts in: the router finds
# no access point for them with every other wire held
spare_c11_buf_2_0
spare_c19_mux2_1_1
spare_c21_buf_2_0
