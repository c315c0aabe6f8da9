rtl/zdec_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/zdec_tb_axi_mem.sv
tb/zdec_tb_reg_host.sv
tb/zdec_tb.sv
