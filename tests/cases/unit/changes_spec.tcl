# legrandite change list
# start build/imgpipe/start/6_final.odb sha256 3f2a9c0e5b7d41a8c6e2f09b1d3a7c5e8f0b2d4a6c8e0f1a3b5c7d9e1f2a4b6c
swap_master u_core/u_smooth/_1234_ -from NAND2x1_ASAP7_75t_SL -to NAND2x1_ASAP7_75t_R -nets {A n1 B n2 Y n3} -stage vt
swap_master u_core/_2001_ -from BUFx4_ASAP7_75t_L -to BUFx2_ASAP7_75t_L -nets {A n7 Y n8} -stage physical -round 1
remove_buffer hold123 -master BUFx2_ASAP7_75t_R -in net45 -out net46 -stage physical -round 1
#backed_out swap_master u_core/_2002_ -from INVx2_ASAP7_75t_SL -to INVx1_ASAP7_75t_SL -nets {A n9 Y n10} -stage physical -round 2 ;# hold func/FF u_core/r_reg/D -2.1
#backed_out remove_buffer hold124 -master BUFx2_ASAP7_75t_R -in net47 -out net48 -stage physical -round 2 ;# route - - -
