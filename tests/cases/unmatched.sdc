source constraints/func.sdc
set_false_path -hold -from [get_ports sensor_frame*]
