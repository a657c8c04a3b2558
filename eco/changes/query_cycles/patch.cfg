# LAST_QUERY_CYCLES at 0x01C and ID 0x54534902

# New registers, all on core_clk
register u_bridge.query_outstanding*
register u_bridge.query_cycles*
register u_bridge.query_carry*
register u_bridge.query_full
register u_bridge.query_nibble_full*
register u_bridge.query_clear_q*
register u_bridge.query_start_q
register u_bridge.query_done_q*
register u_bridge.last_query_cycles*

# Address decode and read marker at the APB bus registers
endpoint u_apb.word_q[2]
endpoint u_apb.write_data_q[0]
endpoint u_apb.request_control
cut u_apb.request_control_base u_apb.request_control/D

# ID of the ECO revision
endpoint u_apb.apb_prdata[0]
endpoint u_apb.apb_prdata[1]
cut u_apb.read_data_base[0] u_apb.apb_prdata[0]/D
cut u_apb.read_data_base[1] u_apb.apb_prdata[1]/D

# Snapshot of LAST_QUERY_CYCLES on the low half of the response
endpoint u_bridge.response_data[0]
endpoint u_bridge.response_data[1]
endpoint u_bridge.response_data[2]
endpoint u_bridge.response_data[3]
endpoint u_bridge.response_data[4]
endpoint u_bridge.response_data[5]
endpoint u_bridge.response_data[6]
endpoint u_bridge.response_data[7]
endpoint u_bridge.response_data[8]
endpoint u_bridge.response_data[9]
endpoint u_bridge.response_data[10]
endpoint u_bridge.response_data[11]
endpoint u_bridge.response_data[12]
endpoint u_bridge.response_data[13]
endpoint u_bridge.response_data[14]
endpoint u_bridge.response_data[15]
cut u_bridge.response_base[0] u_bridge.response_data[0]/D
cut u_bridge.response_base[1] u_bridge.response_data[1]/D
cut u_bridge.response_base[2] u_bridge.response_data[2]/D
cut u_bridge.response_base[3] u_bridge.response_data[3]/D
cut u_bridge.response_base[4] u_bridge.response_data[4]/D
cut u_bridge.response_base[5] u_bridge.response_data[5]/D
cut u_bridge.response_base[6] u_bridge.response_data[6]/D
cut u_bridge.response_base[7] u_bridge.response_data[7]/D
cut u_bridge.response_base[8] u_bridge.response_data[8]/D
cut u_bridge.response_base[9] u_bridge.response_data[9]/D
cut u_bridge.response_base[10] u_bridge.response_data[10]/D
cut u_bridge.response_base[11] u_bridge.response_data[11]/D
cut u_bridge.response_base[12] u_bridge.response_data[12]/D
cut u_bridge.response_base[13] u_bridge.response_data[13]/D
cut u_bridge.response_base[14] u_bridge.response_data[14]/D
cut u_bridge.response_base[15] u_bridge.response_data[15]/D

# Response held through a core reset
endpoint u_bridge.u_response_gate.u_cell

# Transfers counted with the raw reset that gates the port's ready or valid
endpoint u_key.ready_seen
cut u_key.ready_seen_base u_key.ready_seen/D
endpoint u_query.ready_seen
cut u_query.ready_seen_base u_query.ready_seen/D
endpoint u_index.query_done
cut u_index.query_done_base u_index.query_done/D

# Query ready closed on the APB reset's synchronizer
endpoint u_query.ready_q
cut u_query.ready_base u_query.ready_q/D
cut u_reset.crossing_next_n u_reset.core_crossing_reset_n/D

# Registers on their spare flop's scan multiplexer, with the select on SE
# The capture loads on query_done_q and holds otherwise, so each bit needs only an inverter from QN to D beside
# its flop, and no multiplexer gate, which a module holds one of for its two flops. The count and its carries
# clear on query_clear_q through SE, so their D logic holds no clear.
scan_mux u_bridge.last_query_cycles\[[0-7]\] u_bridge.query_done_q[0]
scan_mux u_bridge.last_query_cycles\[[89]\] u_bridge.query_done_q[1]
scan_mux u_bridge.last_query_cycles\[1[0-5]\] u_bridge.query_done_q[1]
scan_mux u_bridge.query_cycles\[[0-7]\] u_bridge.query_clear_q[0]
scan_mux u_bridge.query_carry\[0\] u_bridge.query_clear_q[0]
scan_mux u_bridge.query_full u_bridge.query_clear_q[0]
scan_mux u_bridge.query_cycles\[[89]\] u_bridge.query_clear_q[1]
scan_mux u_bridge.query_cycles\[1[0-5]\] u_bridge.query_clear_q[1]
scan_mux u_bridge.query_carry\[[12]\] u_bridge.query_clear_q[1]

# Gates a module may give to the change
# At 6 the change did not fit the strip's 31 modules with flops, and at 8 it spread over 400 um of the strip and
# missed setup at SS by 844 ps or more. At 12 it routed with no marker and missed by 269 ps (ECO run
# eco_query_cycles_002, runs 24 to 26). The first form of the patch had left 2,374 markers at 12 (ECO run
# eco_query_cycles_001, run 4). With the reset mends, the bus read's select and read gates need the modules
# beside the APB registers: at 12 the select lay 60 um from its sources and the read missed by 43 to 68 ps, and
# at 14 the read met and the change routed with no marker (ECO run eco_query_cycles_004).
module_gates 14

# Patch cells rewired on the routed edit: cell, free spare, then each input pin of that spare and the net of the
# routed edit that it joins (nets as the layout names them)
# The next state of count bits 10 and 11 is an AO22 whose spares beside the two flops have pins that the router
# cannot reach, so the route puts both in spare_3, 35 um west, and the carry's ripple through six x1 spares runs
# there and back (ECO run eco_query_cycles_005). Bit 10 takes an OAI22 beside its flop, and bit 11 an XNOR2
# beside its flop, each from the ripple's nets there. With t the carry into bit 10 and u = t & q10, the nets are
# eco_021 = !q10, eco_167 = t, eco_168 = !t, eco_171 = u and eco_022_buffered = !q11, so the OAI22 gives
# (q10 & !t) | (!u & t) = q10 ^ t and the XNOR2 gives !(!q11 ^ u) = q11 ^ u. The inverter that gave !u to both
# AO22s then drives no load.
rewire _385_ spare_5_oai22_0 A1 eco_021 A2 eco_167 B1 eco_171 B2 eco_168
rewire _387_ spare_24_xnor0 A eco_022_buffered B eco_171

# Region of the spares that the change may take, in um (x0 y0 x1 y1)
# The change lies in the strip's control logic, south of the slice rows. The modules of the channel between the
# rows lie 150 um north, across the slices, and hold no flops.
region 0 0 1000 60

# Spare masters the change does not use
# A module holds one AOI21 and one OAI21, so a cone mapped onto them puts each of its gates in a module of its
# own, wherever the logic that it serves lies. The change maps onto NAND2, NOR2, inverters, XOR2 and AO22, which
# each module holds two or three of; its capture and clears take the flops' scan multiplexers.
avoid AOI21x1_ASAP7_75t_L
avoid OAI21x1_ASAP7_75t_L

# Slew and load repairs on the routed edit, after the rewires, in this order
# Without them the extracted layout had 84 pins over the 320 ps slew limit and 4 outputs over their capacitance
# limit at SS, on 22 nets: scan-enable selects of 9 flops each, nets that cross the strip to one scan input, and
# read nets whose loads lie 70 to 180 um apart (ECO run eco_query_cycles_006). The strip's spare buffers there are
# all taken, so an XOR2 with B on its tie net, or an AO22 with A1 and A2 on one net, repeats a signal; a NOR2 or
# XNOR2 with B on its tie net, a NAND2 with both inputs on one net, or an AOI22 or OAI22 with its pairs so joined,
# inverts it, and an inverting repeater comes in pairs or copies a gate from its own input. Each driver keeps
# within about 75 um of wire. Spares whose pins the router could not reach are left out.
# The count's carry through bit 4 (eco_188, bit 4 and the low carry): the inverter after its NOR2 moves 35 um
# west, between the NOR2 and its load, and the far loads of the NOR2 take their value from it again through an
# inverter
rewire _401_ spare_17_nor1 A eco_188
split eco_188_w spare_15_xnor0 A eco_189 : spare_15_ao22_1/B2 spare_13_nand1/B
# Capture select of bits 8 to 15 (eco_126, 9 scan enables from x = 169 to 323 um): a copy of its inverter in the
# west, and two repeaters east
split eco_126_w spare_12_xnor0 A eco_001 : spare_11_dff1/SE
split eco_126_e spare_17_xor0 A eco_126 : spare_17_dff0/SE spare_17_dff1/SE
split eco_126_f spare_19_xor1 A eco_126_e : spare_19_dff0/SE spare_19_dff1/SE spare_37_dff0/SE
# Clear select of the low count (eco_148_buffered): a copy of its inverter in the east, and an inverter pair west
split eco_148_e spare_21_nor0 A eco_009 : spare_21_dff1/SE spare_37_dff1/SE
split eco_148_w spare_33_oai22_0 A1 eco_148_buffered A2 eco_148_buffered B1 eco_148_buffered B2 eco_148_buffered : spare_13_dff1/SE spare_11_dff0/SE
split eco_148_x spare_33_xnor0 A eco_148_w : spare_13_dff1/SE spare_11_dff0/SE
# Scan inputs and gate inputs that lie 110 to 185 um from their drivers: chains of repeaters
split eco_192_a spare_17_xor1 A eco_192 : spare_30_dff0/SI
split eco_192_b spare_33_nor2 A eco_192_a : spare_30_dff0/SI
split eco_192_c spare_13_nand2 A eco_192_b B eco_192_b : spare_30_dff0/SI
split eco_012_a spare_33_nor0 A eco_012 : spare_9_nor2/B
split eco_012_b spare_13_aoi22_0 A1 eco_012_a A2 eco_012_a : spare_9_nor2/B
split eco_012_c spare_30_ao22_0 A1 eco_012_b A2 eco_012_b : spare_9_nor2/B
split eco_170_a spare_17_ao22_0 A1 eco_170 A2 eco_170 : spare_11_dff1/SI
split eco_170_b spare_15_nor1 A eco_170_a : spare_11_dff1/SI
split eco_170_c spare_12_nand2 A eco_170_b B eco_170_b : spare_11_dff1/SI
# Capture select of bits 0 to 7 (eco_202, 8 scan enables from x = 78 to 200 um): a copy of its inverter beside
# the select flop for the south flops, a repeater west, and a copy east
split eco_202_s spare_10_nor0 A eco_011 : spare_8_dff0/SE spare_10_dff1/SE
split eco_202_w spare_9_ao22_0 A1 eco_202 A2 eco_202 : spare_46_dff0/SE spare_46_dff1/SE spare_9_dff0/SE spare_9_dff1/SE
split eco_202_e spare_30_xnor0 A eco_011 : spare_13_dff0/SE spare_30_dff0/SE
# The read of bit 14 (8 ps of slack): one repeater halves the 140 um from its buffer to the NOR2, whose input
# slew of 474 ps had made it slow
split eco_038_a spare_15_xor1 A eco_038 : spare_11_nor0/B
split eco_123_e spare_12_aoi22_0 A1 eco_046 A2 eco_046 : spare_13_dff0/D
split eco_195_w spare_30_ao22_1 A1 eco_195 A2 eco_195 : spare_46_dff1/SI
# The query-done register's output: the patch loads, 60 to 135 um east of it, move to the output of its base
# buffer (BUFx4), which carries the same value, and the farthest inverter is copied from there
move net9086 : spare_12_ao22_1/B1 spare_12_inv2/A spare_12_ao22_0/B1 spare_13_oai22_0/A2 spare_14_aoi22_0/B1 spare_11_ao22_0/A1
split eco_116_w spare_11_aoi22_0 A1 net9086 A2 net9086 : spare_11_ao22_0/B1 spare_13_nor1/A
split eco_177_e spare_2_inv0 A eco_023 : spare_2_ao22_1/A1 spare_4_nand1/A
split eco_177_w spare_18_xor0 A eco_177 : spare_14_dff0/SI
split eco_034_a spare_33_nor1 A eco_034 : spare_30_nor2/B
split eco_034_b spare_11_oai22_0 A1 eco_034_a A2 eco_034_a B1 eco_034_a B2 eco_034_a : spare_30_nor2/B
split eco_029_a spare_33_nand2 A eco_029 B eco_029 : spare_17_nor2/B
split eco_029_b spare_17_nand0 A eco_029_a B eco_029_a : spare_17_nor2/B
split eco_041_a spare_30_nand2 A eco_041 B eco_041 : spare_9_nor1/B
split eco_041_b spare_9_xnor0 A eco_041_a : spare_9_nor1/B
split eco_155_a spare_14_ao22_0 A1 eco_155 A2 eco_155 : spare_10_dff1/SI
split eco_155_b spare_12_oai22_0 A1 eco_155_a A2 eco_155_a B1 eco_155_a B2 eco_155_a : spare_10_dff1/SI
split eco_155_c spare_11_ao22_1 A1 eco_155_b A2 eco_155_b : spare_10_dff1/SI
split eco_155_d spare_30_aoi22_0 A1 eco_155_c A2 eco_155_c : spare_10_dff1/SI
split eco_222_m spare_19_ao22_1 A1 eco_222 A2 eco_222 : spare_21_dff0/D
split eco_039_m spare_17_ao22_1 A1 eco_039_buffered A2 eco_039_buffered : spare_15_buf0/A
split eco_022_m spare_6_ao22_1 A1 eco_022_buffered A2 eco_022_buffered : spare_7_buf0/A
