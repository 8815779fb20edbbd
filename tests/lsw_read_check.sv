// ============================================================================
// lsw_read_check.sv : register file read enable check
// ============================================================================

// Bound to the macro of every register file wrapper, because a flattened
// netlist keeps the macro instances but not the wrappers. Sign-off's bench
// may not reach inside the design, so only the simulator's file list
// (bench.f) carries this check.
module lsw_read_check
  import lsw_tb_pkg::*;
(
  input logic rclk,
  input logic ren_in
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reported = 1'b0;

  always @(posedge rclk) begin
    if (window_idle && ren_in !== 1'b0 && !reported) begin
      fail($sformatf("%m: read enabled (ren_in %b) while the window is idle", ren_in));
      reported = 1'b1;
    end
  end

endmodule

bind fakeregfile_64x64  lsw_read_check u_read_check (.rclk(rclk), .ren_in(ren_in));
bind fakeregfile_128x64 lsw_read_check u_read_check (.rclk(rclk), .ren_in(ren_in));
