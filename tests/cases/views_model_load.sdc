# port load left in the model constraints, which the output tables then count twice
set_load 0.020 [get_ports *]
