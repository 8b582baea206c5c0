# Release 1.2 patch: REVISION at 0x109 from spare cells of release 1.1
# Each line connects one pin of a placed cell to a net. A net named eco2_*
# is new, every other net is in the 1.1 layout already.

# Address decode: revision_select_n is low when a read of 0x109 loads
# the response. eco1_net_44 is the address compare of bits 11:5, eco1_net_100
# bit 4 low, eco1_net_5 the inverted response load and eco1_net_220 bits 3:0
# equal to 9.
eco2_connect spare_9_nand A eco1_net_44
eco2_connect spare_9_nand B eco1_net_100
eco2_connect spare_9_nand Y eco2_revision_high_n
eco2_connect spare_21_nor A eco1_net_5
eco2_connect spare_21_nor B eco2_revision_high_n
eco2_connect spare_21_nor Y eco2_revision_load
eco2_connect spare_21_nand A eco2_revision_load
eco2_connect spare_21_nand B eco1_net_220
eco2_connect spare_21_nand Y eco2_revision_select_n

# Select buffers, one for each group of multiplexers
eco2_connect spare_19_buf A eco2_revision_select_n
eco2_connect spare_19_buf X eco2_revision_select_n_19
eco2_connect spare_20_buf A eco2_revision_select_n
eco2_connect spare_20_buf X eco2_revision_select_n_20
eco2_connect spare_22_buf A eco2_revision_select_n
eco2_connect spare_22_buf X eco2_revision_select_n_22

# Value bits: a 1 comes from the cluster's tie-low through its inverter
eco2_connect spare_32_inv Y eco2_revision_bit_1
eco2_connect spare_20_inv Y eco2_revision_bit_8

# Response multiplexers: A1 keeps the old next state, A0 takes the value bit
eco2_connect spare_23_mux S eco2_revision_select_n_22
eco2_connect spare_23_mux A1 eco1_net_2
eco2_connect spare_23_mux X eco2_resp_data_next_0
eco2_connect {u_command.resp_data\[0\]$_DFFE_PP0P_} D eco2_resp_data_next_0
eco2_connect spare_32_mux S eco2_revision_select_n_20
eco2_connect spare_32_mux A1 eco1_net_202
eco2_connect spare_32_mux A0 eco2_revision_bit_1
eco2_connect spare_32_mux X eco2_resp_data_next_1
eco2_connect {u_command.resp_data\[1\]$_DFFE_PP0P_} D eco2_resp_data_next_1
eco2_connect spare_22_mux S eco2_revision_select_n_22
eco2_connect spare_22_mux A1 eco1_net_248
eco2_connect spare_22_mux X eco2_resp_data_next_2
eco2_connect {u_command.resp_data\[2\]$_DFFE_PP0P_} D eco2_resp_data_next_2
eco2_connect spare_21_mux S eco2_revision_select_n_20
eco2_connect spare_21_mux A1 eco1_net_297
eco2_connect spare_21_mux X eco2_resp_data_next_3
eco2_connect {u_command.resp_data\[3\]$_DFFE_PP0P_} D eco2_resp_data_next_3
eco2_connect spare_33_mux S eco2_revision_select_n_22
eco2_connect spare_33_mux A1 eco1_net_342
eco2_connect spare_33_mux X eco2_resp_data_next_4
eco2_connect {u_command.resp_data\[4\]$_DFFE_PP0P_} D eco2_resp_data_next_4
eco2_connect spare_10_mux S eco2_revision_select_n_22
eco2_connect spare_10_mux A1 eco1_net_387
eco2_connect spare_10_mux X eco2_resp_data_next_5
eco2_connect {u_command.resp_data\[5\]$_DFFE_PP0P_} D eco2_resp_data_next_5
eco2_connect spare_9_mux S eco2_revision_select_n_22
eco2_connect spare_9_mux A1 eco1_net_468
eco2_connect spare_9_mux X eco2_resp_data_next_6
eco2_connect {u_command.resp_data\[6\]$_DFFE_PP0P_} D eco2_resp_data_next_6
eco2_connect spare_8_mux S eco2_revision_select_n_20
eco2_connect spare_8_mux A1 eco1_net_506
eco2_connect spare_8_mux X eco2_resp_data_next_7
eco2_connect {u_command.resp_data\[7\]$_DFFE_PP0P_} D eco2_resp_data_next_7
eco2_connect spare_20_mux S eco2_revision_select_n_20
eco2_connect spare_20_mux A1 eco1_net_539
eco2_connect spare_20_mux A0 eco2_revision_bit_8
eco2_connect spare_20_mux X eco2_resp_data_next_8
eco2_connect {u_command.resp_data\[8\]$_DFFE_PP0P_} D eco2_resp_data_next_8
eco2_connect spare_31_mux S eco2_revision_select_n_19
eco2_connect spare_31_mux A1 eco1_net_553
eco2_connect spare_31_mux X eco2_resp_data_next_9
eco2_connect {u_command.resp_data\[9\]$_DFFE_PP0P_} D eco2_resp_data_next_9
eco2_connect spare_18_mux S eco2_revision_select_n_19
eco2_connect spare_18_mux A1 eco1_net_159
eco2_connect spare_18_mux X eco2_resp_data_next_10
eco2_connect {u_command.resp_data\[10\]$_DFFE_PP0P_} D eco2_resp_data_next_10
eco2_connect spare_43_mux S eco2_revision_select_n_19
eco2_connect spare_43_mux A1 eco1_net_176
eco2_connect spare_43_mux X eco2_resp_data_next_11
eco2_connect {u_command.resp_data\[11\]$_DFFE_PP0P_} D eco2_resp_data_next_11
eco2_connect spare_30_mux S eco2_revision_select_n_19
eco2_connect spare_30_mux A1 eco1_net_185
eco2_connect spare_30_mux X eco2_resp_data_next_12
eco2_connect {u_command.resp_data\[12\]$_DFFE_PP0P_} D eco2_resp_data_next_12
eco2_connect spare_7_mux S eco2_revision_select_n_19
eco2_connect spare_7_mux A1 eco1_net_190
eco2_connect spare_7_mux X eco2_resp_data_next_13
eco2_connect {u_command.resp_data\[13\]$_DFFE_PP0P_} D eco2_resp_data_next_13
eco2_connect spare_6_mux S eco2_revision_select_n_19
eco2_connect spare_6_mux A1 eco1_net_194
eco2_connect spare_6_mux X eco2_resp_data_next_14
eco2_connect {u_command.resp_data\[14\]$_DFFE_PP0P_} D eco2_resp_data_next_14
eco2_connect spare_19_mux S eco2_revision_select_n_19
eco2_connect spare_19_mux A1 eco1_net_198
eco2_connect spare_19_mux X eco2_resp_data_next_15
eco2_connect {u_command.resp_data\[15\]$_DFFE_PP0P_} D eco2_resp_data_next_15
