# legrandite change list
# start start/6_final.odb sha256 3f2a9c0e5b7d41a8c6e2f09b1d3a7c5e8f0b2d4a6c8e0f1a3b5c7d9e1f2a4b6c
remove_buffer u3 -master BUFx2_R -in n3 -out n4 -stage physical -round 1
swap_master u2 -from BUFx4_R -to BUFx2_R -nets {A n2 Y n3} -stage physical -round 2
swap_master u1 -from INVx2_S -to INVx2_R -nets {A n1 Y n2} -stage vt
swap_master u4 -from INVx2_S -to INVx2_L -nets {A n3 Y n5} -stage vt
swap_master u5 -from NAND2x1_S -to NAND2x1_R -nets {A n5 B n1 Y n6} -stage vt
swap_master u6 -from INVx2_S -to INVx2_R -nets {A n6 Y n7} -stage vt
swap_master u7 -from INVx2_S -to INVx2_L -nets {A n7 Y n8} -stage vt
swap_master u8 -from INVx2_S -to INVx2_R -nets {A n8 Y n9} -stage vt
swap_master u9 -from INVx2_S -to INVx2_R -nets {A n9 Y n10} -stage vt
swap_master u10 -from INVx2_S -to INVx2_R -nets {A n10 Y n11} -stage vt
swap_master u11 -from INVx2_S -to INVx2_R -nets {A n11 Y n12} -stage vt
