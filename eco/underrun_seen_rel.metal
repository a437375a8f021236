# STICKY FLOP
# The spare flop of group n06 holds underrun_seen: the mux keeps a 1 once the window underrun has
# been seen, and reset clears the flop.
new   metal_underrun_seen_d
spare spare_n06_flop     D   metal_underrun_seen_d
spare spare_n06_mux2     S   net72051                                  # spare_n06_flop/Q
spare spare_n06_mux2     A0  u_line_path.u_sequencer.window_underrun
spare spare_n06_mux2     A1  spare_n06_tie_2_net
spare spare_n06_mux2     X   metal_underrun_seen_d

# STATUS READ
# Bit 6 of the word register takes underrun_seen on a read of STATUS: net76000 is the address
# decode of STATUS, and _01352_ is high for a write or a table capture, when the read value is not
# taken.
new   metal_status_seen_n
new   metal_status_read
new   metal_word_data_6_n
new   metal_word_data_6_d
spare spare_n06_nand2_0  A   net72051
spare spare_n06_nand2_0  B   net76000
spare spare_n06_nand2_0  Y   metal_status_seen_n
spare spare_n06_nor2_0   A   metal_status_seen_n
spare spare_n06_nor2_0   B   _01352_
spare spare_n06_nor2_0   Y   metal_status_read
spare spare_n06_nor2_1   A   metal_status_read
spare spare_n06_nor2_1   B   _02970_                                   # old D of word_data[6]
spare spare_n06_nor2_1   Y   metal_word_data_6_n
spare spare_n06_inv_0    A   metal_word_data_6_n
spare spare_n06_inv_0    Y   metal_word_data_6_d
move  u_regs.word_data[6]$_DFF_P_  D  metal_word_data_6_d
