rtl/egc_config_pkg.sv
-y rtl
-y models
+libext+.sv
tb/egc_tb.sv
