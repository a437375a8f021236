source constraints/func.sdc

# A clock-path limit far below what any layout's clock pins reach
set_max_transition -clock_path 0.05 [all_clocks]
