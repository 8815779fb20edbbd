// ============================================================================
// powerdown_tb.sv : window rail switch-off and loss at gate level
// ============================================================================

module powerdown_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsw_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD   = 1.0;
  localparam real RING_PERIOD  = 10.0;
  localparam real RING_PHASE   = 3.217;
  localparam real DRIVE_DELAY  = 0.1;

  localparam int  L1_LATENCY     = 8;
  localparam int  GRANT_PERCENT  = 85;
  localparam int  OFFER_PERCENT  = 90;
  localparam int  READY_PERCENT  = 85;
  localparam int  POOL_LINES     = 24;
  localparam int  WINDOW_CYCLES  = 1500;
  localparam int  RESUME_CYCLES  = 500;
  localparam int  OFF_CYCLES     = 600;
  localparam int  REGULATOR_LAG  = 20;
  localparam int  RAIL_FALL      = 10;
  localparam int  PGOOD_LAG      = 40;
  localparam int  WAIT_LIMIT     = 4000;
  localparam int  ERRORS_SHOWN   = 30;
  localparam int  SCRAMBLE_PULSES = 16;

  // A restart opens the clamps 256 + 64 + 16 + 2 cycles after win_off_ok
  // falls when the rail is already good (wait, count, bank reset, delay)
  localparam int  RESTART_OPEN   = 338;
  localparam int  STALL_LEAD     = 32;
  localparam int  DRAIN_MARGIN   = 8;

  localparam logic [3:0] ADDR_CTRL   = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;

  localparam int STATUS_WINDOW    = 0;
  localparam int STATUS_OFF_OK    = 1;
  localparam int STATUS_RAIL_LOST = 2;
  localparam int STATUS_SWITCHING = 3;

  typedef logic [LINE_ADDR_W-1:0] line_t;

  typedef struct {
    logic [WAVE_W-1:0]            wave;
    logic [LANES*LINE_ADDR_W-1:0] addr;
    logic [LANES*OFFSET_W-1:0]    offset;
    logic [PAYLOAD_W-1:0]         payload;
    bit                           exposed;
  } quad_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                         rst_n          = 1'b0;
  logic                         ring_rst_n     = 1'b0;

  logic                         in_valid       = 1'b0;
  logic                         in_ready;
  logic [WAVE_W-1:0]            in_wave        = '0;
  logic [LANES*LINE_ADDR_W-1:0] in_addr        = '0;
  logic [LANES*OFFSET_W-1:0]    in_offset      = '0;
  logic [PAYLOAD_W-1:0]         in_payload     = '0;

  logic                         l1_req_valid;
  logic                         l1_req_gnt     = 1'b0;
  logic                         l1_req_gather;
  logic [LANES*LINE_ADDR_W-1:0] l1_req_addr;
  logic [LANES*OFFSET_W-1:0]    l1_req_offset;
  logic [L1_TAG_W-1:0]          l1_req_tag;
  logic                         l1_rsp_valid   = 1'b0;
  logic [L1_TAG_W-1:0]          l1_rsp_tag     = '0;
  logic [LINE_W-1:0]            l1_rsp_data    = '0;

  logic                         out_valid;
  logic                         out_ready      = 1'b0;
  logic [WAVE_W-1:0]            out_wave;
  logic [LANES*TEXEL_W-1:0]     out_texel;
  logic [PAYLOAD_W-1:0]         out_payload;

  logic                         ring_in_valid  = 1'b0;
  logic                         ring_in_write  = 1'b0;
  logic                         ring_in_done   = 1'b0;
  logic [5:0]                   ring_in_hop    = '0;
  logic [3:0]                   ring_in_addr   = '0;
  logic [31:0]                  ring_in_data   = '0;
  logic                         ring_out_valid;
  logic                         ring_out_write;
  logic                         ring_out_done;
  logic [5:0]                   ring_out_hop;
  logic [3:0]                   ring_out_addr;
  logic [31:0]                  ring_out_data;

  logic                         win_off_ok;
  logic                         win_rail_on    = 1'b1;
  logic                         win_pgood      = 1'b1;

  logic [SCAN_CHAINS-1:0]       scan_out;

  lsw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_wave        (in_wave),
    .in_addr        (in_addr),
    .in_offset      (in_offset),
    .in_payload     (in_payload),
    .l1_req_valid   (l1_req_valid),
    .l1_req_gnt     (l1_req_gnt),
    .l1_req_gather  (l1_req_gather),
    .l1_req_addr    (l1_req_addr),
    .l1_req_offset  (l1_req_offset),
    .l1_req_tag     (l1_req_tag),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_tag     (l1_rsp_tag),
    .l1_rsp_data    (l1_rsp_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_wave       (out_wave),
    .out_texel      (out_texel),
    .out_payload    (out_payload),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .win_off_ok     (win_off_ok),
    .win_rail_on    (win_rail_on),
    .win_pgood      (win_pgood)
  );

  // Rail forces on the banks and the list of the top's flip-flops, both
  // written from the netlists before the run
  `include "bank_rail.svh"
  `include "top_flops.svh"

  localparam int OUTPUT_BITS = SCAN_CHAINS + 1 + 1 + LANES*LINE_ADDR_W + LANES*OFFSET_W + L1_TAG_W + 1
                              + WAVE_W + LANES*TEXEL_W + PAYLOAD_W + 1 + 1 + 1 + 6 + 4 + 32 + 1 + 1;

  function automatic logic [OUTPUT_BITS-1:0] sample_outputs();
    return {scan_out, in_ready, l1_req_valid, l1_req_addr, l1_req_offset, l1_req_tag, l1_req_gather,
            out_wave, out_texel, out_payload, out_valid, ring_out_valid, ring_out_write, ring_out_hop,
            ring_out_addr, ring_out_data, ring_out_done, win_off_ok};
  endfunction

  // ==========================================================================
  // Errors and counts
  // ==========================================================================

  int unsigned error_count     = 0;
  longint      cycle           = 0;
  string       phase           = "reset";

  longint      count_accepted  = 0;
  longint      count_delivered = 0;
  longint      count_lanes     = 0;
  longint      count_zero      = 0;
  longint      count_exposed   = 0;
  longint      count_lines     = 0;
  longint      count_gathers   = 0;
  longint      count_x_samples = 0;
  longint      count_off_cycles = 0;
  longint      count_bank_x    = 0;
  int          count_ring      = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns (cycle %0d, %s): %s", $realtime, cycle, phase, text);
    end
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    logic [63:0] draw;
    draw = random64();
    return (draw % 100) < percent;
  endfunction

  // ==========================================================================
  // Texel data
  // ==========================================================================

  // Never zero, so that a lane completed with zero can be told apart
  function automatic logic [TEXEL_W-1:0] texel(input line_t line, input logic [OFFSET_W-1:0] offset);
    logic [63:0] mix;
    mix = {25'd0, line, offset} * 64'hD6E8_FEB8_6659_FD93;
    mix = mix ^ (mix >> 31);
    mix = mix * 64'h9E37_79B9_7F4A_7C15;
    return mix[63:32] | 32'h0000_0100;
  endfunction

  function automatic logic [LINE_W-1:0] line_data(input line_t line);
    logic [LINE_W-1:0] data;
    for (int offset = 0; offset < 32; offset++) begin
      data[32*offset +: 32] = texel(line, offset[OFFSET_W-1:0]);
    end
    return data;
  endfunction

  function automatic logic [LINE_W-1:0] filler();
    logic [LINE_W-1:0] data;
    for (int word = 0; word < LINE_W / 64; word++) begin
      data[64*word +: 64] = random64();
    end
    return data;
  endfunction

  // ==========================================================================
  // L1 model
  // ==========================================================================

  // The L1 and the filter both refuse while set
  bit stall_on = 1'b0;

  // Every request returns after exactly L1_LATENCY cycles, so returns stay
  // in grant order without a queue of their own.
  logic [L1_TAG_W-1:0] return_tag  [longint];
  logic [LINE_W-1:0]   return_data [longint];

  function automatic void l1_observe();
    logic [LINE_W-1:0] data;
    if (rst_n !== 1'b1 || l1_req_valid !== 1'b1 || l1_req_gnt !== 1'b1) begin
      return;
    end
    if ($isunknown({l1_req_gather, l1_req_tag, l1_req_addr, l1_req_offset})) begin
      fail($sformatf("granted L1 request with unknown bits: gather %b tag %b", l1_req_gather, l1_req_tag));
      return;
    end
    if (l1_req_gather) begin
      data = filler();
      for (int lane = 0; lane < LANES; lane++) begin
        data[TEXEL_W*lane +: TEXEL_W] = texel(l1_req_addr[LINE_ADDR_W*lane +: LINE_ADDR_W],
                                              l1_req_offset[OFFSET_W*lane +: OFFSET_W]);
      end
      count_gathers++;
    end else begin
      data = line_data(l1_req_addr[LINE_ADDR_W-1:0]);
      count_lines++;
    end
    return_tag[cycle + L1_LATENCY]      = l1_req_tag;
    return_data[cycle + L1_LATENCY + 1] = data;
  endfunction

  function automatic void l1_drive();
    l1_req_gnt <= (rst_n === 1'b1) && (l1_req_valid === 1'b1) && chance(GRANT_PERCENT) && !stall_on;
    if (return_tag.exists(cycle)) begin
      l1_rsp_valid <= 1'b1;
      l1_rsp_tag   <= return_tag[cycle];
      return_tag.delete(cycle);
    end else begin
      l1_rsp_valid <= 1'b0;
      l1_rsp_tag   <= random64();
    end
    if (return_data.exists(cycle)) begin
      l1_rsp_data <= return_data[cycle];
      return_data.delete(cycle);
    end else begin
      l1_rsp_data <= filler();
    end
  endfunction

  // ==========================================================================
  // Ingress and scoreboard
  // ==========================================================================

  bit     traffic_on   = 1'b0;
  bit     offer_taken  = 1'b0;
  bit     loss_open    = 1'b0;
  line_t  pool [POOL_LINES];
  longint serial       = 0;
  quad_t  expected [WAVES][$];

  function automatic quad_t new_quad();
    quad_t       quad;
    line_t       line;
    logic [63:0] draw;
    for (int lane = 0; lane < LANES; lane++) begin
      draw = random64();
      if (lane > 0 && draw[7:0] < 8'd90) begin
        line = quad.addr[LINE_ADDR_W*(lane-1) +: LINE_ADDR_W];
      end else if (draw[15:8] < 8'd100) begin
        line = pool[draw[31:16] % POOL_LINES];
      end else begin
        line = random64();
        pool[draw[31:16] % POOL_LINES] = line;
      end
      quad.addr[LINE_ADDR_W*lane +: LINE_ADDR_W] = line;
    end
    draw         = random64();
    quad.offset  = draw[LANES*OFFSET_W-1:0];
    quad.wave    = draw[40 +: WAVE_W];
    serial++;
    quad.payload = {serial[31:0], draw[63:32]};
    quad.exposed = 1'b0;
    return quad;
  endfunction

  function automatic void ingress_observe();
    quad_t quad;
    offer_taken = (rst_n === 1'b1) && (in_valid === 1'b1) && (in_ready === 1'b1);
    if (!offer_taken) begin
      return;
    end
    quad.wave    = in_wave;
    quad.addr    = in_addr;
    quad.offset  = in_offset;
    quad.payload = in_payload;
    quad.exposed = loss_open;
    expected[in_wave].push_back(quad);
    count_accepted++;
  endfunction

  function automatic void ingress_drive();
    quad_t quad;
    if (in_valid && !offer_taken) begin
      return;
    end
    if (!traffic_on || !chance(OFFER_PERCENT)) begin
      in_valid <= 1'b0;
      return;
    end
    quad = new_quad();
    in_valid   <= 1'b1;
    in_wave    <= quad.wave;
    in_addr    <= quad.addr;
    in_offset  <= quad.offset;
    in_payload <= quad.payload;
  endfunction

  // A quad that was in the block when the rail failed may have any of its
  // lanes completed with zero. Every other lane must carry its texel.
  function automatic void egress_observe();
    quad_t              quad;
    logic [TEXEL_W-1:0] want;
    logic [TEXEL_W-1:0] got;
    if (rst_n !== 1'b1 || out_valid !== 1'b1 || out_ready !== 1'b1) begin
      return;
    end
    if ($isunknown({out_wave, out_texel, out_payload})) begin
      fail($sformatf("quad leaves with unknown bits: wave %b payload %h", out_wave, out_payload));
      return;
    end
    if (expected[out_wave].size() == 0) begin
      fail($sformatf("quad of wave %0d (payload %h) leaves with none of that wave accepted", out_wave, out_payload));
      return;
    end
    quad = expected[out_wave].pop_front();
    count_delivered++;
    if (out_payload !== quad.payload) begin
      fail($sformatf("wave %0d: payload %h leaves where %h is next in order", out_wave, out_payload, quad.payload));
      return;
    end
    if (quad.exposed) begin
      count_exposed++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      want = texel(quad.addr[LINE_ADDR_W*lane +: LINE_ADDR_W], quad.offset[OFFSET_W*lane +: OFFSET_W]);
      got  = out_texel[TEXEL_W*lane +: TEXEL_W];
      count_lanes++;
      if (got === want) begin
        continue;
      end
      if (quad.exposed && got === '0) begin
        count_zero++;
        continue;
      end
      fail($sformatf("payload %h lane %0d: texel %h, expected %h%s", quad.payload, lane, got, want,
                     quad.exposed ? " or zero" : ""));
    end
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    for (int wave = 0; wave < WAVES; wave++) begin
      count += expected[wave].size();
    end
    return count;
  endfunction

  function automatic void mark_exposed();
    for (int wave = 0; wave < WAVES; wave++) begin
      for (int index = 0; index < expected[wave].size(); index++) begin
        expected[wave][index].exposed = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  // A flip-flop of the top or an output bit that has once been known must
  // never turn unknown. From the first rail drop on, every output bit and
  // every flip-flop must be known, except storage that the design leaves
  // without reset until its first write (the storage list of the tests).
  bit reset_done   = 1'b0;
  bit rail_checks  = 1'b0;
  bit rail_off     = 1'b0;
  int names_shown  = 0;

  logic [TOP_FLOPS-1:0]          flop_sample;
  logic [OUTPUT_BITS-1:0]        output_sample;
  bit [TOP_FLOPS-1:0]            flop_known;
  bit [TOP_FLOPS-1:0]            flop_known_once = '0;
  bit [TOP_FLOPS-1:0]            flop_reported   = '0;
  bit [TOP_FLOPS-1:0]            flop_bad;
  bit [OUTPUT_BITS-1:0] output_known;
  bit [OUTPUT_BITS-1:0] output_known_once = '0;
  bit [OUTPUT_BITS-1:0] output_bad;

  function automatic void report_flops(input bit [TOP_FLOPS-1:0] bad, input string why);
    int count;
    count = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (bad[index]) begin
        count++;
        flop_reported[index] = 1'b1;
        names_shown++;
        if (names_shown <= ERRORS_SHOWN) begin
          $display("UNKNOWN at %0.3f ns (cycle %0d, %s): always-on register %s %s", $realtime, cycle, phase,
                   top_flop_name[index], why);
        end
      end
    end
    fail($sformatf("%0d always-on registers of the top %s", count, why));
  endfunction

  function automatic void check_known();
    if (!reset_done) begin
      return;
    end
    if ($isunknown({in_ready, out_valid, l1_req_valid, ring_out_valid, win_off_ok})) begin
      fail($sformatf("control output unknown: in_ready %b out_valid %b l1_req_valid %b ring_out_valid %b win_off_ok %b",
                     in_ready, out_valid, l1_req_valid, ring_out_valid, win_off_ok));
    end

    // an unknown bit gives x in the XOR, which turns to 0 in a bit vector
    flop_sample   = sample_top_flops();
    output_sample = sample_outputs();
    flop_known    = ~(flop_sample ^ flop_sample);
    output_known  = ~(output_sample ^ output_sample);

    flop_bad = flop_known_once & ~flop_known & ~flop_reported;
    if (flop_bad != '0) begin
      report_flops(flop_bad, "turned unknown");
    end
    output_bad = output_known_once & ~output_known;
    if (output_bad != '0) begin
      fail($sformatf("output bits turned unknown (lowest at bit %0d of the port list)", lowest(output_bad)));
    end

    if (rail_checks) begin
      count_x_samples++;
      flop_bad = ~flop_known & ~top_flop_storage & ~flop_reported;
      if (flop_bad != '0) begin
        report_flops(flop_bad, "is unknown with the rail off or coming back");
      end
      if (output_known != '1) begin
        fail($sformatf("output bits unknown with the rail off or coming back (lowest at bit %0d of the port list)",
                       lowest(~output_known)));
      end
    end

    flop_known_once   |= flop_known;
    output_known_once |= output_known;

    if (rail_off) begin
      count_off_cycles++;
      if (banks_unknown()) begin
        count_bank_x++;
      end
    end
  endfunction

  function automatic int lowest(input bit [OUTPUT_BITS-1:0] bits);
    for (int index = 0; index < $bits(bits); index++) begin
      if (bits[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Storage flip-flops still unwritten when the rail first drops
  function automatic void note_storage();
    int count;
    count = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (!flop_known[index]) begin
        count++;
        if ($test$plusargs("list_unknown")) begin
          $display("UNWRITTEN %s", top_flop_name[index]);
        end
      end
    end
    $display("INFO %0d storage flip-flops of the top still unwritten at the first rail drop", count);
  endfunction

  // ==========================================================================
  // Cycle processes
  // ==========================================================================

  // Outputs are sampled mid-cycle and inputs change just after the edge,
  // so that zero-delay gates and bench code never race at an edge.
  logic              out_held     = 1'b0;
  logic [WAVE_W-1:0] held_wave;
  logic [PAYLOAD_W-1:0] held_payload;

  always @(negedge clk) begin
    check_known();
    if (out_held && (out_valid !== 1'b1 || out_wave !== held_wave || out_payload !== held_payload)) begin
      fail($sformatf("offered quad (payload %h) changed or withdrawn before its transfer", held_payload));
    end
    l1_observe();
    ingress_observe();
    egress_observe();
    out_held     = (rst_n === 1'b1) && (out_valid === 1'b1) && (out_ready !== 1'b1);
    held_wave    = out_wave;
    held_payload = out_payload;
  end

  always @(posedge clk) begin
    cycle++;
    #(DRIVE_DELAY);
    l1_drive();
    ingress_drive();
    out_ready <= chance(READY_PERCENT) && !stall_on;
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  task automatic ring_access(input logic write, input logic [3:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done  = 1'b0;
    ring_in_hop   = 6'd0;
    ring_in_addr  = addr;
    ring_in_data  = data;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_done !== 1'b1 || ring_out_addr !== addr || ring_out_write !== write) begin
      fail($sformatf("ring packet to %h came back as valid %b done %b addr %h write %b", addr, ring_out_valid,
                     ring_out_done, ring_out_addr, ring_out_write));
    end
    result = ring_out_data;
    count_ring++;
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] value);
    logic [31:0] result;
    ring_access(1'b1, addr, value, result);
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [31:0] result;
    ring_access(1'b0, ADDR_STATUS, 32'd0, result);
    status = result[3:0];
  endtask

  task automatic expect_status(input logic [3:0] mask, input logic [3:0] value, input string what);
    logic [3:0] status;
    repeat (4) @(posedge ring_clk);
    read_status(status);
    if (((status ^ value) & mask) !== 4'd0) begin
      fail($sformatf("%s: STATUS[3:0] is %b, expected %b under mask %b", what, status, value, mask));
    end
  endtask

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run(input string why);
    if (why != "") begin
      fail(why);
    end
    $display("COUNTS quads accepted %0d, delivered %0d (%0d in the block at a rail loss), lanes checked %0d, zero lanes %0d",
             count_accepted, count_delivered, count_exposed, count_lanes, count_zero);
    $display("COUNTS line requests %0d, gathers %0d, ring accesses %0d, cycles checked for unknowns %0d (%0d outputs and %0d top flip-flops each), rail-off cycles %0d with bank outputs unknown in %0d",
             count_lines, count_gathers, count_ring, count_x_samples, OUTPUT_BITS, TOP_FLOPS,
             count_off_cycles, count_bank_x);
    $display("COUNTS bank flip-flops unknown after the last rail drop %0d of %0d", bank_unknown_at_drop, BANKS * BANK_FLOPS);
    if (count_bank_x != count_off_cycles || count_off_cycles == 0) begin
      fail($sformatf("bank outputs unknown in only %0d of %0d rail-off cycles", count_bank_x, count_off_cycles));
    end
    if (error_count == 0) begin
      $display("POWERDOWN PASS: %0d quads in order through two switch-offs, a rail loss in a restart drain and one in window mode, no unknowns",
               count_delivered);
    end else begin
      $display("POWERDOWN FAIL: %0d errors", error_count);
      $error("power-down bench failed");
    end
    $finish;
  endtask

  task automatic wait_window(input string what);
    logic [3:0] status;
    longint     start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_WINDOW] === 1'b1) begin
        return;
      end
      if (cycle - start > WAIT_LIMIT) begin
        finish_run($sformatf("%s: window mode not reached in %0d cycles", what, WAIT_LIMIT));
      end
    end
  endtask

  task automatic wait_off_ok(input logic level, input string what);
    longint start;
    start = cycle;
    while (win_off_ok !== level) begin
      cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        finish_run($sformatf("%s: win_off_ok did not become %b in %0d cycles", what, level, WAIT_LIMIT));
      end
    end
  endtask

  task automatic wait_drained(input string what);
    longint start;
    start = cycle;
    while (held_count() != 0 || in_valid === 1'b1) begin
      cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        finish_run($sformatf("%s: %0d quads never left", what, held_count()));
      end
    end
  endtask

  // ==========================================================================
  // Regulator
  // ==========================================================================

  int bank_unknown_at_drop = 0;

  task automatic rail_down();
    if (!rail_checks) begin
      note_storage();
    end
    win_pgood = 1'b0;
    rail_drop();
    rail_off    = 1'b1;
    rail_checks = 1'b1;
    fork
      scramble_banks();
    join_none
  endtask

  // Clock pulses of unknown level load the unknown bank reset and inputs
  // into the bank registers. The bank clock pin then stays low, so no edge
  // reaches them until the rail is back.
  task automatic scramble_banks();
    for (int pulse = 0; pulse < SCRAMBLE_PULSES; pulse++) begin
      bank_clock_level(1'bx);
      #(CLK_PERIOD / 2.0);
      bank_clock_level(1'b0);
      #(CLK_PERIOD / 2.0);
    end
    bank_clock_low();
    bank_unknown_at_drop = bank_flops_unknown();
    $display("INFO %0d of %0d bank flip-flops unknown after the rail drop", bank_unknown_at_drop, BANKS * BANK_FLOPS);
  endtask

  // Cells come back with unknown state, and power-good follows once the
  // rail is within its limits.
  task automatic rail_up();
    int unknown;
    unknown = bank_flops_unknown();
    if (unknown != bank_unknown_at_drop) begin
      fail($sformatf("%0d bank flip-flops unknown at power-on, %0d after the drop", unknown, bank_unknown_at_drop));
    end
    rail_return();
    bank_clock_release();
    if (dut.u_bank0.clk !== 1'b0) begin
      fail($sformatf("bank clock is %b at power-on", dut.u_bank0.clk));
    end
    rail_off = 1'b0;
    cycles(PGOOD_LAG);
    win_pgood = 1'b1;
  endtask

  // The regulator removes the rail once win_off_ok allows it
  task automatic switch_off(input string name);
    phase = name;
    ring_write(ADDR_CTRL, 32'd0);
    wait_off_ok(1'b1, name);
    cycles(REGULATOR_LAG);
    win_rail_on = 1'b0;
    cycles(RAIL_FALL);
    phase = {name, ", rail off"};
    rail_down();
    expect_status(4'b0111, 4'b0010, {name, ", rail off"});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] seed;
    real         fraction;
    longint      restart_cycle;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    end
    for (int index = 0; index < POOL_LINES; index++) begin
      pool[index] = random64();
    end

    // ------------------------------------------------------------ power-up
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    cycles(2);
    reset_done = 1'b1;
    traffic_on = 1'b1;
    phase      = "first restart";
    wait_window("power-up");

    phase = "window";
    cycles(WINDOW_CYCLES);

    // ------------------------------------------------------------ switch-off
    switch_off("switch to bypass");
    cycles(OFF_CYCLES);

    phase = "restart";
    ring_write(ADDR_CTRL, 32'd1);
    wait_off_ok(1'b0, "restart");
    cycles(REGULATOR_LAG);
    win_rail_on = 1'b1;
    rail_up();
    wait_window("restart after a switch-off");
    expect_status(4'b0111, 4'b0001, "window after a switch-off");

    phase = "window again";
    cycles(WINDOW_CYCLES);

    // ------------------------------------------------------------ loss in a restart drain
    switch_off("second switch to bypass");

    phase = "second restart";
    ring_write(ADDR_CTRL, 32'd1);
    wait_off_ok(1'b0, "second restart");
    restart_cycle = cycle;
    cycles(REGULATOR_LAG);
    win_rail_on = 1'b1;
    rail_up();

    // Hold the filter and the L1 from just before the clamps open, so that
    // bypass quads stay in the block and the drain cannot end before the drop.
    cycles(int'(restart_cycle + RESTART_OPEN - STALL_LEAD - cycle));
    stall_on = 1'b1;
    cycles(STALL_LEAD + DRAIN_MARGIN);
    phase = "restart drain";
    expect_status(4'b1111, 4'b1000, "drain of bypass quads in a restart");
    if (held_count() == 0) begin
      fail("no bypass quad held in the drain of the restart");
    end

    // Only bypass quads are held, and their texels come from the L1, so none
    // is marked exposed and every lane must still be correct.
    @(posedge clk);
    fraction = real'(random64() % 900) / 1000.0;
    #(0.05 + fraction);
    phase = "rail loss in a restart drain";
    $display("INFO rail loss in a restart drain at %0.3f ns with %0d bypass quads in the block, L1 request %b",
             $realtime, held_count(), l1_req_valid);
    rail_down();

    // Keep both held through the sweep, which must not wait for the bypass
    // quads to leave
    wait_off_ok(1'b1, "sweep after the loss in the drain");
    stall_on = 1'b0;
    phase    = "bypass after the drain loss";
    expect_status(4'b0111, 4'b0110, "after the loss in the drain");

    wait_off_ok(1'b0, "restart after the drain loss");
    cycles(REGULATOR_LAG);
    phase = "recovery from the drain loss";
    rail_up();
    wait_window("restart after the loss in the drain");
    expect_status(4'b0111, 4'b0101, "window after the loss in the drain");
    phase = "window after the drain loss";
    cycles(RESUME_CYCLES);

    // ------------------------------------------------------------ rail loss
    @(posedge clk);
    fraction = real'(random64() % 900) / 1000.0;
    #(0.05 + fraction);
    phase     = "rail loss";
    $display("INFO rail loss at %0.3f ns with %0d quads in the block", $realtime, held_count());
    mark_exposed();
    loss_open = 1'b1;
    rail_down();
    wait_off_ok(1'b1, "sweep after the rail loss");
    loss_open = 1'b0;
    phase     = "bypass after the loss";
    expect_status(4'b0111, 4'b0110, "after the rail loss");
    cycles(OFF_CYCLES);

    phase = "recovery";
    rail_up();
    wait_window("restart after the rail loss");
    expect_status(4'b0111, 4'b0101, "window after the rail loss");
    phase = "window after the loss";
    cycles(WINDOW_CYCLES);

    // ------------------------------------------------------------ drain
    phase      = "drain";
    traffic_on = 1'b0;
    wait_drained("final drain");
    cycles(L1_LATENCY + 4);
    finish_run("");
  end

  initial begin
    #(200_000.0);
    finish_run("run time limit reached");
  end

endmodule
