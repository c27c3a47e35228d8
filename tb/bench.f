model/tsn_model_pkg.sv
tb/tsn_tb_pkg.sv
tb/tsn_port_tb.sv
tb/tsn_tb.sv
