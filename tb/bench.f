tb/arlb_ref.sv
tb/arlb_tb.sv
