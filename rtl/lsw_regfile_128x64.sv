// ============================================================================
// lsw_regfile_128x64.sv : wrapper of the 128x64 1R1W register file macro
// ============================================================================

module lsw_regfile_128x64 (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 rd_en,
  input  logic [6:0]       rd_addr,
  output logic [63:0]          rd_data,
  input  logic                 wr_en,
  input  logic [6:0]       wr_addr,
  input  logic [63:0]          wr_data,
  input  logic [63:0]          wr_mask
);

  // Port clocks
  // A port's clock pulses only in a cycle that enables the port, and in
  // every shift cycle, because the macro's clock energy is charged at every
  // edge of its clock pins.
  logic read_clk;
  logic write_clk;

  lsw_clock_gate u_read_cg (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  lsw_clock_gate u_write_cg (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
