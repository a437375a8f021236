# More than any cell of the kit may drive (sg13g2_buf_16, 4.8 pF)
set_load 10.0 [get_ports out_eol]
