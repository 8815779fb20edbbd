// ============================================================================
// lsw_shift_clock_check.sv : register file port clocks in scan shift
// ============================================================================

package lsw_shift_clock_pkg;

  bit   counting     = 1'b0;
  int   shift_edges  = 0;
  int   files_judged = 0;
  int   error_count  = 0;
  event judge;

endpackage

// Bound to the macro of every register file wrapper, so that each port
// clock is counted where the macro receives it.
module lsw_shift_clock_probe
  import lsw_shift_clock_pkg::*;
(
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int   read_edges    = 0;
  int   write_edges   = 0;
  int   enabled_edges = 0;
  logic rclk_before   = 1'bx;
  logic wclk_before   = 1'bx;

  // Rising edges from 0
  always @(rclk) begin
    if (counting && rclk === 1'b1 && rclk_before === 1'b0) begin
      read_edges++;
      if (ren_in !== 1'b0) begin
        enabled_edges++;
      end
    end
    rclk_before = rclk;
  end

  always @(wclk) begin
    if (counting && wclk === 1'b1 && wclk_before === 1'b0) begin
      write_edges++;
      if (wen_in !== 1'b0) begin
        enabled_edges++;
      end
    end
    wclk_before = wclk;
  end

  // Verdict
  // An edge taken with its port enable high would pass even with the test
  // enable lost, so it fails the check rather than count for it.
  always @(judge) begin
    files_judged++;
    if (read_edges != shift_edges) begin
      error_count++;
      $display("ERROR: %m: read clock rose %0d times in %0d shift cycles", read_edges, shift_edges);
    end
    if (write_edges != shift_edges) begin
      error_count++;
      $display("ERROR: %m: write clock rose %0d times in %0d shift cycles", write_edges, shift_edges);
    end
    if (enabled_edges != 0) begin
      error_count++;
      $display("ERROR: %m: %0d port clock edges with the port enable not low", enabled_edges);
    end
  end

endmodule

bind fakeregfile_64x64  lsw_shift_clock_probe u_shift_clock_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_128x64 lsw_shift_clock_probe u_shift_clock_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));

module lsw_shift_clock_check;

  timeunit 1ns;
  timeprecision 1ps;

  import lsw_pkg::*;
  import lsw_shift_clock_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Shift clock of the specification, section 5 (100 MHz)
  localparam real SHIFT_PERIOD  = 10.0;
  localparam int  SETTLE_CYCLES = 32;
  localparam int  SHIFT_CYCLES  = 64;

  // Three register files a bank, and three more in the top
  localparam int  BANK_FILES    = 3;
  localparam int  FILES         = BANK_FILES + 3 + BANKS * BANK_FILES;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Designs under test
  // ==========================================================================

  // Both are held in reset with every functional input low, so no port of a
  // register file is enabled and only the test enables open the gates. The
  // top's ring clock runs at the shift rate as well.
  lsw_bank u_bank (
    .clk        (clk),
    .rst_n      (1'b0),
    .scan_en    (1'b1),
    .scan_in    ({BANK_CHAINS{1'b0}}),
    .scan_out   (),
    .ins_valid  (1'b0),
    .ins_line   ({LINE_ADDR_W{1'b0}}),
    .ins_tag    ({QTAG_W{1'b0}}),
    .ins_mask   ({LANES{1'b0}}),
    .ins_offset ({(LANES*OFFSET_W){1'b0}}),
    .ins_credit (),
    .iss_valid  (),
    .iss_line   (),
    .iss_slot   (),
    .iss_count  (),
    .iss_credit (1'b0),
    .line_valid (1'b0),
    .line_slot  ({SLOT_FIELD_W{1'b0}}),
    .line_data  ({LINE_W{1'b0}}),
    .tex_valid  (),
    .tex_tag    (),
    .tex_mask   (),
    .tex_data   ()
  );

  lsw_top u_top (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_wave        ({WAVE_W{1'b0}}),
    .in_addr        ({(LANES*LINE_ADDR_W){1'b0}}),
    .in_offset      ({(LANES*OFFSET_W){1'b0}}),
    .in_payload     ({PAYLOAD_W{1'b0}}),
    .l1_req_valid   (),
    .l1_req_gnt     (1'b0),
    .l1_req_gather  (),
    .l1_req_addr    (),
    .l1_req_offset  (),
    .l1_req_tag     (),
    .l1_rsp_valid   (1'b0),
    .l1_rsp_tag     ({L1_TAG_W{1'b0}}),
    .l1_rsp_data    ({LINE_W{1'b0}}),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_wave       (),
    .out_texel      (),
    .out_payload    (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_hop    (6'd0),
    .ring_in_addr   (4'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_done  (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .win_off_ok     (),
    .win_rail_on    (1'b1),
    .win_pgood      (1'b1)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always @(posedge clk) begin
    if (counting) begin
      shift_edges++;
    end
  end

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    counting = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);
    counting = 1'b0;

    -> judge;
    #(SHIFT_PERIOD / 4.0);
    if (files_judged != FILES) begin
      error_count++;
      $display("ERROR: %0d register files judged, expected %0d", files_judged, FILES);
    end
    if (shift_edges != SHIFT_CYCLES) begin
      error_count++;
      $display("ERROR: %0d shift cycles counted, expected %0d", shift_edges, SHIFT_CYCLES);
    end

    if (error_count == 0) begin
      $display("SHIFT CLOCK PASS: read and write clocks of %0d register files rose at each of %0d shift cycles",
               files_judged, shift_edges);
    end else begin
      $display("SHIFT CLOCK FAIL: %0d errors", error_count);
      $error("shift clock check failed");
    end
    $finish;
  end

endmodule
