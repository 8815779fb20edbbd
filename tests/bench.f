// ============================================================================
// bench.f : files of the testbench and the design
// ============================================================================

// Design, with the remaining modules found by name
-y rtl
-y rtl/models
+libext+.sv
rtl/lsw_pkg.sv
rtl/lsw_top.sv

// Testbench
tests/lsw_tb_pkg.sv
tests/lsw_ref_model.sv
tests/lsw_l1_model.sv
tests/lsw_tb.sv

// Checks bound into the design
tests/lsw_read_check.sv
