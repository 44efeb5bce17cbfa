-y rtl
+libext+.sv
rtl/sauger_tile.sv
