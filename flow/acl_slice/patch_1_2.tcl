# CR-1, GROUP_OFF: the S3 valid register takes s2_valid AND NOT bit 255 of
# the last rule macro's row. A NOR2 of the terms_east island takes NOT
# s2_valid from the S2 register's QN and bit 255 from the macro, and its
# output takes the place of s2_valid at the AND2 with rst_core_n (_17487_)
# in front of the S3 register, so the reset path keeps its timing.
set valid_gate _17487_
set rule_macro {g_rule[2].u_sram.u_macro}

patch_connect spare_terms_east_nor2_0 A [net_of {s2_valid$_SDFF_PP0_} QN]
patch_connect spare_terms_east_nor2_0 B [net_of $rule_macro {rd_out[255]}]
patch_connect spare_terms_east_nor2_0 Y patch_s2_valid_on
patch_connect $valid_gate A patch_s2_valid_on
