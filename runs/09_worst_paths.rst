===========================================
Run 19: the ten worst setup paths per level
===========================================

`make report-worst-paths` lists each routed level's worst setup paths at SS
on the eco stage's extracted wires: slack in ps, logic depth as the cells
between the launching and capturing register or port, start and end. The
figures are the flow's own timing, which sign-off's (run 20) follows within
a few picoseconds. In the final revision the slice's worst paths are the
same kind, from shim_tx_data into the transmit input register (+0.3 ps),
and the top's are the shim_rx outputs (+27.5 ps).

aligner
=======

All ten are port paths: the encoder bus from the transmit shifter's output
register to its pins (10 to 13 cells), and the decoder bus into the receive
word register (3 to 6 cells). Both budgets come from the top's port budget
of 250 ps.

======  =====  ================================================  ================================
Slack   Depth  Start                                             End
======  =====  ================================================  ================================
9.1     12     u_tx.u_shifter.enc_data[303]$_DFF_P_/QN           enc_data[303]
9.3     10     u_tx.u_shifter.enc_data[183]$_DFF_P_/QN           enc_data[183]
9.8     3      dec_data[266]                                     u_rx.word_data[266]$_DFF_P_/D
10.8    6      dec_data[176]                                     u_rx.word_data[176]$_DFF_P_/D
10.9    13     u_tx.u_shifter.enc_data[34]$_DFF_P_/QN            enc_data[34]
11.1    3      dec_data[270]                                     u_rx.word_data[270]$_DFF_P_/D
11.4    13     u_tx.u_shifter.enc_data[24]$_DFF_P_/QN            enc_data[24]
11.5    3      dec_data[279]                                     u_rx.word_data[279]$_DFF_P_/D
11.7    12     u_tx.u_shifter.enc_data[191]$_DFF_P_/QN           enc_data[191]
12.1    13     u_tx.u_shifter.enc_data[198]$_DFF_P_/QN           enc_data[198]
======  =====  ================================================  ================================

slice
=====

All ten are shim port paths: the transmit shim's data into the transmit
input register, and the receive shim register out to its pin. The shim pins
stand on the top edge right of the SRAM column since run 19, and the inputs
also carry the hold buffers of the shim's -40 ps minimum delay.

======  =====  ================================================  ================================
Slack   Depth  Start                                             End
======  =====  ================================================  ================================
3.9     8      u_rx.u_queue.shim_data[203]$_DFF_P_/QN            shim_rx_data[203]
4.5     8      shim_tx_data[172]                                 u_tx.input_block[172]$_DFF_P_/D
4.7     7      shim_tx_data[188]                                 u_tx.input_block[188]$_DFF_P_/D
5.0     7      shim_tx_data[123]                                 u_tx.input_block[123]$_DFF_P_/D
5.7     7      shim_tx_data[182]                                 u_tx.input_block[182]$_DFF_P_/D
5.9     9      shim_tx_data[64]                                  u_tx.input_block[64]$_DFF_P_/D
6.0     9      shim_tx_data[30]                                  u_tx.input_block[30]$_DFF_P_/D
6.1     8      u_rx.u_queue.shim_data[173]$_DFF_P_/QN            shim_rx_data[173]
6.1     3      shim_tx_data[207]                                 u_tx.input_block[207]$_DFF_P_/D
6.1     9      shim_tx_data[92]                                  u_tx.input_block[92]$_DFF_P_/D
======  =====  ================================================  ================================

courser
=======

All ten run from a slice's shim_rx output to the top's own shim port,
through 6 cells of the top's.

======  =====  ================================================  ================================
Slack   Depth  Start                                             End
======  =====  ================================================  ================================
20.6    6      u_slice2/shim_rx_data[214]                        shim_rx2_data[214]
21.1    6      u_slice1/shim_rx_data[214]                        shim_rx1_data[214]
21.7    6      u_slice0/shim_rx_data[178]                        shim_rx0_data[178]
22.8    6      u_slice3/shim_rx_data[55]                         shim_rx3_data[55]
23.1    6      u_slice3/shim_rx_data[204]                        shim_rx3_data[204]
23.2    6      u_slice2/shim_rx_data[248]                        shim_rx2_data[248]
24.3    6      u_slice2/shim_rx_data[234]                        shim_rx2_data[234]
24.3    6      u_slice2/shim_rx_data[55]                         shim_rx2_data[55]
24.5    6      u_slice3/shim_rx_data[178]                        shim_rx3_data[178]
24.5    6      u_slice2/shim_rx_data[212]                        shim_rx2_data[212]
======  =====  ================================================  ================================
