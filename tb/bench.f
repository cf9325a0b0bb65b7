tb/kinnow_qdrc_tb_pkg.sv
tb/qdr4_device.sv
tb/kinnow_client_agent.sv
tb/kinnow_axi_master.sv
tb/kinnow_qdrc_tb.sv
