rtl/zdec_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tests/reset_xcheck/zdec_xcheck_top.sv
tests/reset_xcheck/zdec_xcheck_engine.sv
