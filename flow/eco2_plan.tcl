# Release 1.2 patch: REVISION at 0x109 from spare cells of release 1.1
# Each line connects one pin of a placed cell to a net. A net named eco2_* is
# new, every other net is in the 1.1 layout already.

# Address decode: revision_select_n is low in the cycle in which a read of
# 0x109 loads the response. eco1_net_44 is the address compare of bits 11:5,
# eco1_net_100 bit 4 low, eco1_net_5 the inverted response load and
# eco1_net_220 bits 3:0 equal to 9.
eco2_connect spare_21_nand A eco1_net_44
eco2_connect spare_21_nand B eco1_net_100
eco2_connect spare_21_nand Y eco2_revision_high_n
eco2_connect spare_21_nor A eco1_net_5
eco2_connect spare_21_nor B eco2_revision_high_n
eco2_connect spare_21_nor Y eco2_revision_load
eco2_connect spare_9_nand A eco2_revision_load
eco2_connect spare_9_nand B eco1_net_220
eco2_connect spare_9_nand Y eco2_revision_select_n

# Select buffer beside the multiplexers
eco2_connect spare_20_buf A eco2_revision_select_n
eco2_connect spare_20_buf X eco2_revision_select_n_20

# Bits 8 and 1: a 1 from the cluster's tie-low through an inverting gate, and
# a multiplexer whose A1 keeps the old next state. The inverter of cluster 20
# has a held Metal2 wire over its output pin, so bit 8 takes the cluster's
# NAND, whose inputs are on the same tie.
eco2_connect spare_20_nand Y eco2_revision_bit_8
eco2_connect spare_20_mux S eco2_revision_select_n_20
eco2_connect spare_20_mux A1 eco1_net_539
eco2_connect spare_20_mux A0 eco2_revision_bit_8
eco2_connect spare_20_mux X eco2_resp_data_next_8
eco2_connect {u_command.resp_data\[8\]$_DFFE_PP0P_} D eco2_resp_data_next_8

eco2_connect spare_19_inv Y eco2_revision_bit_1
eco2_connect spare_19_mux S eco2_revision_select_n_20
eco2_connect spare_19_mux A1 eco1_net_202
eco2_connect spare_19_mux A0 eco2_revision_bit_1
eco2_connect spare_19_mux X eco2_resp_data_next_1
eco2_connect {u_command.resp_data\[1\]$_DFFE_PP0P_} D eco2_resp_data_next_1
