# CR-2, ALARM_SEEN, from the resolve and ecc islands of the centre. The
# decode sits in the resolve island, 15 um from the register file's address
# decode; the flop and the read term sit in the ecc island, beside the alarm
# synchronizer and the response word.
set error_register {u_registers.response_error$_DFF_P_}
set data_register {u_registers.response_data[2]$_DFF_P_}
set alarm_register {u_sensor_core.u_alarm_sync.u_stage2}
set seen_register spare_ecc_dff_0

# base nets: request_address[13:6] == 0, request_address[5:0] != 0x23, the
# sensor domain up, NOT request_write, the strobes (from QN, so inverted),
# the response enable (access) and the core domain reset
set high_zero _03593_
set word_other _03665_
set sensor_up net4989
set write_n _03969_
set strobe_n {_02107_ _02108_ _02109_ _02110_}
set access _03713_
set core_reset_n net9700

# status_up = address 0x08C AND sensor up
patch_connect spare_resolve_nand2_0 A $high_zero
patch_connect spare_resolve_nand2_0 B $sensor_up
patch_connect spare_resolve_nand2_0 Y patch_high_up_n
patch_connect spare_resolve_nor2_0 A patch_high_up_n
patch_connect spare_resolve_nor2_0 B $word_other
patch_connect spare_resolve_nor2_0 Y patch_status_up

# NOT request_write, buffered for both islands. The register's own QN is on
# the level's worst path, and two more loads there cost 150 ps (sign-off
# setup -0.067 ns), so the copy comes from an inverter with 1.7 ns to spare.
patch_connect spare_resolve_buf_0 A $write_n
patch_connect spare_resolve_buf_0 Y patch_write_n

# full_write = request_write AND all four strobes
patch_connect spare_resolve_nor2_1 A [lindex $strobe_n 0]
patch_connect spare_resolve_nor2_1 B [lindex $strobe_n 1]
patch_connect spare_resolve_nor2_1 Y patch_strobe_low
patch_connect spare_resolve_nor2_2 A [lindex $strobe_n 2]
patch_connect spare_resolve_nor2_2 B [lindex $strobe_n 3]
patch_connect spare_resolve_nor2_2 Y patch_strobe_high
patch_connect spare_resolve_nand2_1 A patch_strobe_low
patch_connect spare_resolve_nand2_1 B patch_strobe_high
patch_connect spare_resolve_nand2_1 Y patch_strobe_n
patch_connect spare_resolve_nor2_3 A patch_write_n
patch_connect spare_resolve_nor2_3 B patch_strobe_n
patch_connect spare_resolve_nor2_3 Y patch_full_write

# response_error = error AND NOT (full_write AND status_up)
patch_connect spare_resolve_inv_0 A [net_of $error_register D]
patch_connect spare_resolve_inv_0 Y patch_error_n
patch_connect spare_resolve_aoi21_0 A1 patch_full_write
patch_connect spare_resolve_aoi21_0 A2 patch_status_up
patch_connect spare_resolve_aoi21_0 B patch_error_n
patch_connect spare_resolve_aoi21_0 Y patch_error
patch_connect $error_register D patch_error

# clear_n = NOT (access AND full_write AND status_up)
patch_connect spare_resolve_nand2_2 A patch_full_write
patch_connect spare_resolve_nand2_2 B patch_status_up
patch_connect spare_resolve_nand2_2 Y patch_status_write_n
patch_connect spare_resolve_inv_1 A patch_status_write_n
patch_connect spare_resolve_inv_1 Y patch_status_write
patch_connect spare_resolve_nand2_3 A $access
patch_connect spare_resolve_nand2_3 B patch_status_write
patch_connect spare_resolve_nand2_3 Y patch_clear_n

# alarm_seen = core_reset_n AND clear_n AND (alarm OR alarm_seen), held in
# the spare flop, whose QN gives NOT alarm_seen
patch_connect spare_ecc_nand2_1 A $core_reset_n
patch_connect spare_ecc_nand2_1 B patch_clear_n
patch_connect spare_ecc_nand2_1 Y patch_seen_clear
patch_connect spare_ecc_inv_1 A [net_of $alarm_register QN]
patch_connect spare_ecc_inv_1 Y patch_alarm_n
patch_connect spare_ecc_aoi21_0 A1 patch_alarm_n
patch_connect spare_ecc_aoi21_0 A2 patch_seen_n
patch_connect spare_ecc_aoi21_0 B patch_seen_clear
patch_connect spare_ecc_aoi21_0 Y patch_seen_next
patch_connect $seen_register D patch_seen_next
patch_connect $seen_register QN patch_seen_n

# response_data[2] = data[2] OR (NOT request_write AND status_up AND alarm_seen)
patch_connect spare_ecc_nand2_0 A patch_status_up
patch_connect spare_ecc_nand2_0 B patch_write_n
patch_connect spare_ecc_nand2_0 Y patch_status_read_n
patch_connect spare_ecc_inv_0 A [net_of $data_register D]
patch_connect spare_ecc_inv_0 Y patch_data_n
patch_connect spare_ecc_oai21_0 A1 patch_status_read_n
patch_connect spare_ecc_oai21_0 A2 patch_seen_n
patch_connect spare_ecc_oai21_0 B patch_data_n
patch_connect spare_ecc_oai21_0 Y patch_data
patch_connect $data_register D patch_data
