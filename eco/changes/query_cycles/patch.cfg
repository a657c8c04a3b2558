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
