// ============================================================================
// lsw_read_check.sv : register file port enable and clock checks
// ============================================================================

// Bound to the macro of every register file wrapper, because a flattened
// netlist keeps the macro instances but not the wrappers. Sign-off's bench
// may not reach inside the design, so only the simulator's file list
// (bench.f) carries this check.
module lsw_read_check
  import lsw_tb_pkg::*;
(
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reported = 1'b0;

  // Read enable while idle
  always @(posedge rclk) begin
    if (window_idle && ren_in !== 1'b0 && !reported) begin
      fail($sformatf("%m: read enabled (ren_in %b) while the window is idle", ren_in));
      reported = 1'b1;
    end
  end

  // Port clocks
  // The bench never shifts, so a port clock that rises from 0 with its
  // enable low is a clock gate left open, which costs the macro's clock
  // energy. Edges from an unknown clock before the first reset are not
  // judged.
  bit   clock_reported = 1'b0;
  logic rclk_before    = 1'bx;
  logic wclk_before    = 1'bx;

  always @(rclk) begin
    if (rclk === 1'b1 && rclk_before === 1'b0 && ren_in !== 1'b1 && !clock_reported) begin
      fail($sformatf("%m: read clock pulsed with ren_in %b", ren_in));
      clock_reported = 1'b1;
    end
    rclk_before = rclk;
  end

  always @(wclk) begin
    if (wclk === 1'b1 && wclk_before === 1'b0 && wen_in !== 1'b1 && !clock_reported) begin
      fail($sformatf("%m: write clock pulsed with wen_in %b", wen_in));
      clock_reported = 1'b1;
    end
    wclk_before = wclk;
  end

endmodule

bind fakeregfile_64x64  lsw_read_check u_read_check (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_128x64 lsw_read_check u_read_check (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
