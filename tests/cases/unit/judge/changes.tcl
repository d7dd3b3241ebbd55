# legrandite change list
# start start/6_final.odb sha256 3f2a9c0e5b7d41a8c6e2f09b1d3a7c5e8f0b2d4a6c8e0f1a3b5c7d9e1f2a4b6c
remove_buffer hold1 -master BUFx2_R -in n7 -out n8 -stage physical -round 1
swap_master u_a -from DFFx2_L -to DFFx2_R -nets {CLK clk D n1 QN n2} -stage vt
swap_master u_c -from INVx2_S -to INVx2_R -nets {A n2 Y n3} -stage vt
#backed_out swap_master u_d -from NAND2x1_S -to NAND2x1_R -nets {A n3 B n4 Y n5} -stage vt ;# setup func/SS u_b/D -0.4
