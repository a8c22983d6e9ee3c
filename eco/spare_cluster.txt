# Spare cell cluster
flop sg13g2_sdfrbpq_1 2
inv sg13g2_inv_1 2
nand sg13g2_nand2_1 2
nor sg13g2_nor2_1 1
aoi sg13g2_a21oi_1 1
a22oi sg13g2_a22oi_1 1
oai sg13g2_o21ai_1 1
mux sg13g2_mux2_1 1
xor sg13g2_xnor2_1 1
buf sg13g2_buf_4 1
