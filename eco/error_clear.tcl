# Error clear (packet type 4) on spare cells of release 2.1

# The framer takes a type-4 header in STATE_HEADER when a word is taken
# (rtl/bpc_framer.sv lines 130, 131 and 137). The clear keeps the state at
# STATE_HEADER, where release 2.1 went on to STATE_DISCARD (line 141), and
# loads 0 into error_flag (line 138). Both follow from one signal, keep,
# which is low only for a taken type-4 header: each changed register input
# becomes its old value ANDed with keep. All nine cells come from spare
# cluster front_0, about 150 um from the framer's state registers.
#
# Nets of release 2.1 that the change reads:
#   u_core.u_in.word_data[15]  header_type bit 3
#   u_core.u_in.word_data[14]  header_type bit 2
#   _05496_                    header_type bit 1, inverted
#   _03449_                    header_type bit 0, inverted
#   _03446_                    state == STATE_HEADER
#   _03440_                    word_take
#   _30259_                    next value of error_flag in release 2.1
#   _05509_                    next value of state[2] in release 2.1
#   _05505_                    next value of state[1] in release 2.1

# header_type == TYPE_CLEAR, inverted: bits 1 and 0 low, bit 3 low, bit 2 high
eco_net eco_low_bits_set {137: header_type bit 1 or bit 0 set}
eco_pin spare_front_0_nand2_0 A _05496_ {137: header_type bit 1, inverted}
eco_pin spare_front_0_nand2_0 B _03449_ {137: header_type bit 0, inverted}
eco_pin spare_front_0_nand2_0 Y eco_low_bits_set {137: header_type bit 1 or bit 0 set}

eco_net eco_high_bit_clear {137: header_type bits 3, 1 and 0 clear}
eco_pin spare_front_0_nor2_0 A eco_low_bits_set {137: header_type bits 1 and 0}
eco_pin spare_front_0_nor2_0 B {u_core.u_in.word_data[15]} {137: header_type bit 3}
eco_pin spare_front_0_nor2_0 Y eco_high_bit_clear {137: header_type bits 3, 1 and 0 clear}

eco_net eco_not_clear_type {137: header_type != TYPE_CLEAR}
eco_pin spare_front_0_nand2_1 A {u_core.u_in.word_data[14]} {137: header_type bit 2}
eco_pin spare_front_0_nand2_1 B eco_high_bit_clear {137: header_type bits 3, 1 and 0}
eco_pin spare_front_0_nand2_1 Y eco_not_clear_type {137: header_type != TYPE_CLEAR}

# no word taken in STATE_HEADER (AOI21 with B1 left tied low)
eco_net eco_no_header_take {130, 131: no word taken in STATE_HEADER}
eco_pin spare_front_0_a21oi_0 A1 _03446_ {130: STATE_HEADER}
eco_pin spare_front_0_a21oi_0 A2 _03440_ {131: word_take}
eco_pin spare_front_0_a21oi_0 Y eco_no_header_take {130, 131: no word taken in STATE_HEADER}

# keep: low only for a taken type-4 header
eco_net eco_keep {137: not a taken TYPE_CLEAR header}
eco_pin spare_front_0_or2_0 A eco_not_clear_type {137: header_type != TYPE_CLEAR}
eco_pin spare_front_0_or2_0 B eco_no_header_take {130, 131: no header taken}
eco_pin spare_front_0_or2_0 X eco_keep {137: not a taken TYPE_CLEAR header}

# error_flag loads 0 on a clear (MUX2 with A0 left tied low)
eco_net eco_error_next {138: error_flag <= 1'b0}
eco_pin spare_front_0_mux2_0 A1 _30259_ {123 to 150: next error_flag of release 2.1}
eco_pin spare_front_0_mux2_0 S eco_keep {138: a clear selects the tied 0}
eco_pin spare_front_0_mux2_0 X eco_error_next {138: error_flag <= 1'b0}
eco_pin {u_core.u_framer.error_flag$_DFFE_PN0P_} D eco_error_next {138: error_flag <= 1'b0}

# state[2] stays low on a clear
eco_net eco_state2_next {137: a clear keeps STATE_HEADER}
eco_pin spare_front_0_and2_0 A _05509_ {141: next state[2] of release 2.1}
eco_pin spare_front_0_and2_0 B eco_keep {137: a clear keeps STATE_HEADER}
eco_pin spare_front_0_and2_0 X eco_state2_next {137: a clear keeps STATE_HEADER}
eco_pin {u_core.u_framer.state[2]$_DFFE_PN0P_} D eco_state2_next {137: a clear keeps STATE_HEADER}

# state[1] stays low on a clear (OAI21 with A1 and A2 on one net, then an
# inverter). A2 cannot stay on its tie net: the only way into it lies
# under a clock wire, which the ECO may not move.
eco_net eco_state1_low {137: a clear keeps STATE_HEADER, inverted}
eco_pin spare_front_0_o21ai_0 A1 _05505_ {141: next state[1] of release 2.1}
eco_pin spare_front_0_o21ai_0 A2 _05505_ {141: next state[1] of release 2.1}
eco_pin spare_front_0_o21ai_0 B1 eco_keep {137: a clear keeps STATE_HEADER}
eco_pin spare_front_0_o21ai_0 Y eco_state1_low {137: a clear keeps STATE_HEADER, inverted}
eco_net eco_state1_next {137: a clear keeps STATE_HEADER}
eco_pin spare_front_0_inv_0 A eco_state1_low {137: inverted}
eco_pin spare_front_0_inv_0 Y eco_state1_next {137: a clear keeps STATE_HEADER}
eco_pin {u_core.u_framer.state[1]$_DFFE_PN0P_} D eco_state1_next {137: a clear keeps STATE_HEADER}
