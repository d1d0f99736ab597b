# Delayed veto on framing disagreement (CTRL[2]) on the spares of the release 1.0 top
#
# The register, its vote and its write select sit in the spine group east of the register file,
# and the veto gates in the two groups beside the output register. Each spare is named with its
# cell and place, and each connection of the base that the change reads or cuts is checked first.

# spares
eco_spare spare_sdff_32 sg13g2_sdfrbp_1 1654.56 945.0
eco_spare spare_sdff_33 sg13g2_sdfrbp_1 1672.8 945.0
eco_spare spare_sdff_26 sg13g2_sdfrbp_1 1654.08 820.26
eco_spare spare_oai21_16 sg13g2_o21ai_1 1643.04 945.0
eco_spare spare_nand2_32 sg13g2_nand2_1 1631.04 945.0
eco_spare spare_nand2_33 sg13g2_nand2_1 1632.96 945.0
eco_spare spare_buf_16 sg13g2_buf_2 1652.16 948.78
eco_spare spare_mux2_16 sg13g2_mux2_1 1647.36 945.0
eco_spare spare_aoi21_16 sg13g2_a21oi_1 1636.8 945.0
eco_spare spare_inv_32 sg13g2_inv_2 1627.2 945.0
eco_spare spare_inv_34 sg13g2_inv_2 2033.28 945.0
eco_spare spare_aoi21_17 sg13g2_a21oi_1 2048.64 948.78
eco_spare spare_inv_28 sg13g2_inv_2 2039.04 820.26
eco_spare spare_aoi21_14 sg13g2_a21oi_1 2048.64 820.26

# base connections that the change reads
# _03632_ is low for a write to CTRL and _03631_ high for the CTRL address. The write data
# bit is the bridge's held copy, a qualified crossing like the other bits.
eco_expect _12127_ A2 _03632_
eco_expect _12119_ Y _03631_
eco_expect {u_reg_bridge.held_wdata\[2\]$_DFFE_PP_} Q {u_reg_bridge.held_wdata\[2\]}
# The copies take the core reset from two branches that already reset register and framing
# copies, so each branch is checked by a flop on it.
eco_expect rebuffer6198 X net6198
eco_expect rebuffer6169 X net6169
eco_expect {u_reg_file.copy\[0\]\[106\]$_DFF_PP0_} RESET_B net6198
eco_expect {u_xing_ctrl.vx_first_history\[0\]$_DFF_PP0_} RESET_B net6169

# base connections that the change cuts
# The read term of core_rdata[2] enters _15931_ on A1. The output register takes each lane's
# delayed bit on B1 of its hold multiplexer.
eco_expect _15931_ A1 net4157
eco_expect {u_reg_file.core_rdata\[2\]$_DFFE_PP0P_} D _07444_
eco_expect _15932_ A _07443_
eco_expect _15931_ Y _07443_
eco_expect _09572_ B1 {u_reduce.result_data\[34\]}
eco_expect _09644_ B1 {u_reduce.result_data\[70\]}
eco_expect {u_reduce.result_data\[80\]$_DFF_P_} Q {u_reduce.result_data\[80\]}

# three copies, reset to 0 by the core reset
foreach {spare copy reset} {
  spare_sdff_32 0 net6198
  spare_sdff_33 1 net6198
  spare_sdff_26 2 net6169
} {
  eco_connect $spare D veto_next
  eco_connect $spare RESET_B $reset
  eco_connect $spare Q "u_reg_file.g_veto.veto_copy\\\[$copy\\\]"
}

# majority of the copies
eco_connect spare_oai21_16 A1 {u_reg_file.g_veto.veto_copy\[0\]}
eco_connect spare_oai21_16 A2 {u_reg_file.g_veto.veto_copy\[1\]}
eco_connect spare_oai21_16 B1 {u_reg_file.g_veto.veto_copy\[2\]}
eco_connect spare_oai21_16 Y veto_vote_any
eco_connect spare_nand2_32 A {u_reg_file.g_veto.veto_copy\[0\]}
eco_connect spare_nand2_32 B {u_reg_file.g_veto.veto_copy\[1\]}
eco_connect spare_nand2_32 Y veto_vote_both
eco_connect spare_nand2_33 A veto_vote_any
eco_connect spare_nand2_33 B veto_vote_both
eco_connect spare_nand2_33 Y veto_voted

# next value: the write data bit on a write to CTRL, else the voted value
eco_connect spare_mux2_16 A0 {u_reg_bridge.held_wdata\[2\]}
eco_connect spare_mux2_16 A1 veto_voted
eco_connect spare_mux2_16 S _03632_
eco_connect spare_mux2_16 X veto_next

# read back as CTRL[2]
eco_connect spare_aoi21_16 A1 _03631_
eco_connect spare_aoi21_16 A2 veto_voted
eco_connect spare_aoi21_16 B1 net4157
eco_connect spare_aoi21_16 Y veto_read_n
eco_connect spare_inv_32 A veto_read_n
eco_connect spare_inv_32 Y veto_read
eco_connect _15931_ A1 veto_read

# the voted value to the output register
eco_connect spare_buf_16 A veto_voted
eco_connect spare_buf_16 X veto_voted_east

# Each lane's delayed bit is cleared when the veto is on and status bit 0 is set.
foreach {lane inverter gate bit mux} {
  0 spare_inv_34 spare_aoi21_17 34 _09572_
  1 spare_inv_28 spare_aoi21_14 70 _09644_
} {
  eco_connect $inverter A "u_reduce.result_data\\\[$bit\\\]"
  eco_connect $inverter Y veto_lane${lane}_delayed_n
  eco_connect $gate A1 veto_voted_east
  eco_connect $gate A2 {u_reduce.result_data\[80\]}
  eco_connect $gate B1 veto_lane${lane}_delayed_n
  eco_connect $gate Y veto_lane${lane}_delayed
  eco_connect $mux B1 veto_lane${lane}_delayed
}
