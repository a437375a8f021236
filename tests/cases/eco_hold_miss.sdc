# A hold requirement of 6 ns at out_eol, which no repair can meet inside its 3.75 ns setup budget
set_output_delay -clock pclk -min -6.0 [get_ports out_eol]
