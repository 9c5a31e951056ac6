rtl/eridanus_pkg.sv
rtl/cand_pkg.sv
-y rtl
-y sim
+libext+.sv
tb/eridanus_tb.sv
