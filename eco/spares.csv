# CONNECTIONS OF VERSION 3 ON THE SPARE CELLS OF RELEASE 1.5
# A net is the one on a pin of a named cell before the change (cell/pin, a cell named as in
# the netlist up to its $ suffix), a signal of eco/signals.txt (@name) or a new net (eco2_*).
# Rows on a spare cell use it; the other rows move a pin of a release 1.5 cell to a new net.
instance,pin,net
spare_apb_north_nor2_0,A,u_apb.access_byte_write[1]/QN
spare_apb_north_nor2_0,B,u_apb.access_write_bits[1]/QN
spare_apb_north_nor2_0,Y,eco2_write_bit8
spare_apb_north_nor2_1,A,@index_low_n
spare_apb_north_nor2_1,B,u_apb.access_index[2]/QN
spare_apb_north_nor2_1,Y,eco2_index_events
spare_apb_north_nand2_0,A,eco2_index_events
spare_apb_north_nand2_0,B,eco2_write_bit8
spare_apb_north_nand2_0,Y,eco2_clear_bit8_n
spare_apb_north_oai21_0,A1,eco2_clear_bit8_n
spare_apb_north_oai21_0,A2,@accept_n
spare_apb_north_oai21_0,B,eco2_queue_full_flag
spare_apb_north_oai21_0,Y,eco2_flag_kept_n
spare_apb_north_ao22_0,A1,u_queue.count[3]/QN
spare_apb_north_ao22_0,A2,eco2_flag_kept_n
spare_apb_north_ao22_0,B1,@reset
spare_apb_north_ao22_0,B2,@reset
spare_apb_north_ao22_0,Y,eco2_flag_next_n
spare_apb_north_sdfh_1,D,eco2_flag_next_n
spare_apb_north_sdfh_1,CLK,u_apb.events_dropped/CLK
spare_apb_north_sdfh_1,SE,u_apb.events_dropped/SE
spare_apb_north_sdfh_1,SI,u_apb.events_dropped/QN
spare_apb_north_sdfh_1,QN,eco2_queue_full_flag
u_apb.pair_count[9],SI,eco2_queue_full_flag
spare_apb_north_nand2_1,A,eco2_index_events
spare_apb_north_nand2_1,B,u_apb.access_error/QN
spare_apb_north_nand2_1,Y,eco2_events_read_n
spare_apb_north_nor2_2,A,eco2_events_read_n
spare_apb_north_nor2_2,B,@accept_n
spare_apb_north_nor2_2,Y,eco2_events_read
spare_apb_north_ao22_1,A1,eco2_events_read
spare_apb_north_ao22_1,A2,eco2_queue_full_flag
spare_apb_north_ao22_1,B1,u_apb.read_hold[8]/D
spare_apb_north_ao22_1,B2,u_apb.read_hold[8]/D
spare_apb_north_ao22_1,Y,eco2_read_hold_8_next
u_apb.read_hold[8],D,eco2_read_hold_8_next
spare_apb_north_aoi21_0,A1,@accept
spare_apb_north_aoi21_0,A2,@index_zero
spare_apb_north_aoi21_0,B,u_apb.read_hold[0]/D
spare_apb_north_aoi21_0,Y,eco2_id_bit0_n
spare_apb_north_inv_0,A,eco2_id_bit0_n
spare_apb_north_inv_0,Y,eco2_read_hold_0_next
u_apb.read_hold[0],D,eco2_read_hold_0_next
