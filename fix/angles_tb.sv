// ============================================================================
// angles_tb.sv : top level built at twelve test angles
// ============================================================================
`timescale 1ns/1ps

module angles_tb;

  // ==========================================================================
  // Block at twelve angles
  // ==========================================================================
  localparam int  N_ANGLES    = 12;
  localparam int  DIST_W      = 6;
  localparam int  IDX_W       = $clog2(N_ANGLES);
  localparam int  PHASE_W     = IDX_W + 2;
  localparam int  SUBCARRIERS = 8;
  localparam int  LATENCY     = 67;
  localparam real PI          = 3.14159265358979323846;

  localparam logic [7:0]  REG_CONFIG   = 8'h01;
  localparam logic [7:0]  REG_PHASE    = 8'h04;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(N_ANGLES), 8'(DIST_W)};

  // I in the low byte, Q in the high byte
  localparam logic [15:0] PROBE = 16'h007F;

  // The laser steps one test angle at a time, so that the unwrap moves q
  // only where the index passes between N - 1 and 0. A word is checked when
  // every word within WINDOW_SPAN cycles of it was driven at the same angle.
  localparam int STEP_CYCLES   = 48;
  localparam int READ_CYCLES   = 120;
  localparam int WINDOW_SPAN   = 6;
  localparam int RESET_CYCLES  = 120;
  localparam int TRAFFIC_START = 20;
  localparam int HISTORY       = 256;
  localparam int MAX_REPORTS   = 10;
  localparam real WATCHDOG_NS  = 20000.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic [7:0]   rx_valid = '0;
  logic [511:0] rx_data  = '0;
  wire  [7:0]   tx_valid;
  wire  [511:0] tx_data;
  logic         rp_clk   = 1'b0;
  logic         rp_rst_n = 1'b0;
  logic         rp_req   = 1'b0;
  logic [7:0]   rp_addr  = '0;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;

  slioch_cpr #(
    .N_ANGLES (N_ANGLES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_write  (1'b0),
    .rp_addr   (rp_addr),
    .rp_wdata  (32'h0),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (38'h0),
    .scan_out  ()
  );

  // rp_clk starts at an odd offset so that its edges never meet those of clk
  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("error: %s", message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("angles: FAIL, watchdog expired");
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  int coef_cos [N_ANGLES];
  int coef_sin [N_ANGLES];

  function automatic int round_away(real value);
    if (value < 0.0)
      return -$rtoi($floor(-value + 0.5));
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int saturate8(int value);
    return (value > 127) ? 127 : ((value < -128) ? -128 : value);
  endfunction

  function automatic real test_angle(int b);
    return (real'(b) / real'(N_ANGLES) - 0.5) * PI / 2.0;
  endfunction

  function automatic logic [15:0] derotate_symbol(logic [15:0] symbol, logic [1:0] q, int b);
    int in_phase;
    int quadrature;
    int turned_i;
    int turned_q;
    int out_i;
    int out_q;
    in_phase   = int'($signed(symbol[7:0]));
    quadrature = int'($signed(symbol[15:8]));
    turned_i   = (in_phase * coef_cos[b] - quadrature * coef_sin[b] + 64) >>> 7;
    turned_q   = (in_phase * coef_sin[b] + quadrature * coef_cos[b] + 64) >>> 7;
    case (q)
      2'd0:    begin out_i =  turned_i; out_q =  turned_q; end
      2'd1:    begin out_i = -turned_q; out_q =  turned_i; end
      2'd2:    begin out_i = -turned_i; out_q = -turned_q; end
      default: begin out_i =  turned_q; out_q = -turned_i; end
    endcase
    return {8'(saturate8(out_q)), 8'(saturate8(out_i))};
  endfunction

  function automatic logic [63:0] derotate_word(logic [63:0] word, logic [1:0] q, int b);
    logic [63:0] result;
    for (int s = 0; s < 4; s++)
      result[16*s +: 16] = derotate_symbol(word[16*s +: 16], q, b);
    return result;
  endfunction

  // 16-QAM point turned by -phi(b), so that angle b takes it back
  function automatic logic [15:0] received_point(logic [3:0] bits, int b);
    int  level_i;
    int  level_q;
    real angle;
    level_i = 48 * int'(bits[1:0]) - 72;
    level_q = 48 * int'(bits[3:2]) - 72;
    angle   = -test_angle(b);
    return {8'(round_away(real'(level_i) * $sin(angle) + real'(level_q) * $cos(angle))),
            8'(round_away(real'(level_i) * $cos(angle) - real'(level_q) * $sin(angle)))};
  endfunction

  // ==========================================================================
  // Stimulus and expected phase
  // ==========================================================================
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  bit          watching   = 1'b0;
  bit          traffic_on = 1'b0;
  int          laser      = N_ANGLES / 2;
  logic [1:0]  quadrant   = 2'd0;
  int          last_index = N_ANGLES / 2;

  longint      drive_stamp [HISTORY];
  logic [63:0] drive_word  [HISTORY][SUBCARRIERS];
  int          drive_index [HISTORY];
  logic [1:0]  drive_q     [HISTORY];

  // the unwrap's rule, applied to each step of the laser
  task automatic move_laser(int index);
    int delta;
    delta = index - last_index;
    if (delta < -(N_ANGLES / 2))
      quadrant = quadrant + 2'd1;
    else if (delta >= N_ANGLES / 2)
      quadrant = quadrant - 2'd1;
    last_index = index;
    laser      = index;
  endtask

  function automatic bit settled(longint c);
    int slot;
    for (longint m = c - WINDOW_SPAN; m <= c + WINDOW_SPAN; m++) begin
      slot = int'(m % HISTORY);
      if (drive_stamp[slot] != m || drive_index[slot] != drive_index[int'(c % HISTORY)]
          || drive_q[slot] != drive_q[int'(c % HISTORY)])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Output check
  // ==========================================================================
  logic [63:0] output_word  [HISTORY][SUBCARRIERS];
  logic [7:0]  output_valid [HISTORY];
  int          checked    = 0;
  bit          covered    [4][N_ANGLES];
  logic [15:0] probe_seen = 'x;

  // words driven in cycle c, checked once they have left and the words
  // after them are known
  task automatic check_word(longint c);
    int          slot;
    int          b;
    logic [1:0]  q;
    logic [63:0] expected;
    logic [63:0] actual;
    slot = int'(c % HISTORY);
    if (drive_stamp[slot] != c)
      return;
    b = drive_index[slot];
    q = drive_q[slot];
    for (int k = 0; k < SUBCARRIERS; k++) begin
      actual = output_word[int'((c + LATENCY) % HISTORY)][k];
      if (output_valid[int'((c + LATENCY) % HISTORY)][k] !== 1'b1) begin
        fail($sformatf("subcarrier %0d: word driven in cycle %0d left invalid", k, c));
      end else if (settled(c)) begin
        expected = derotate_word(drive_word[slot][k], q, b);
        if (actual !== expected)
          fail($sformatf("subcarrier %0d, q %0d, b %0d: X1 %h, expected %h; word %h, expected %h", k, q, b,
                         actual[31:16], expected[31:16], actual, expected));
        checked++;
        covered[q][b] = 1'b1;
        if (q == 2'd1 && b == 0)
          probe_seen = actual[31:16];
      end
    end
  endtask

  always @(negedge clk) begin
    int slot;
    slot = int'(cycle % HISTORY);
    output_valid[slot] = tx_valid;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      output_word[slot][k] = tx_data[64*k +: 64];
      if (watching && tx_valid[k] !== 1'b1 && tx_data[64*k +: 64] !== 64'h0)
        fail($sformatf("subcarrier %0d: tx_data %h while tx_valid is %b", k, tx_data[64*k +: 64], tx_valid[k]));
    end

    rx_valid = '0;
    if (traffic_on) begin
      drive_stamp[slot] = cycle;
      drive_index[slot] = laser;
      drive_q[slot]     = quadrant;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [7:0] bits;
        bits = 8'($urandom);
        drive_word[slot][k] = {16'($urandom), received_point(bits[7:4], laser), PROBE, received_point(bits[3:0], laser)};
        rx_data[64*k +: 64] = drive_word[slot][k];
      end
      rx_valid = '1;
    end

    if (cycle >= LATENCY + WINDOW_SPAN)
      check_word(cycle - LATENCY - WINDOW_SPAN);
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================
  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    value = 'x;
    @(negedge rp_clk);
    rp_addr = address;
    rp_req  = 1'b1;
    waited  = 0;
    while (rp_ack !== 1'b1 && waited < 20) begin
      @(negedge rp_clk);
      waited++;
    end
    if (rp_ack !== 1'b1) begin
      fail($sformatf("no rp_ack for a read of address %h", address));
      rp_req = 1'b0;
      return;
    end
    value  = rp_rdata;
    rp_req = 1'b0;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
  endtask

  task automatic expect_phase();
    logic [31:0] value;
    logic [31:0] expected;
    expected = {1'b1, {(31-PHASE_W){1'b0}}, quadrant, IDX_W'(laser)};
    register_read(REG_PHASE, value);
    if (value !== expected)
      fail($sformatf("PHASE reads %h at q %0d, b %0d, expected %h", value, quadrant, laser, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Up through four quadrants from the reset phase and back to it, then
  // down across index 0 once, which steps q down. PHASE is read at the
  // first, middle and last angle.
  task automatic hold_angle(int index);
    move_laser(index);
    repeat (STEP_CYCLES) @(negedge clk);
    if (index == 0 || index == N_ANGLES / 2 || index == N_ANGLES - 1) begin
      expect_phase();
      repeat (READ_CYCLES - STEP_CYCLES) @(negedge clk);
    end
  endtask

  initial begin
    logic [31:0] value;
    int          missing;
    void'($urandom(1));
    for (int b = 0; b < N_ANGLES; b++) begin
      coef_cos[b] = round_away(128.0 * $cos(test_angle(b)));
      coef_sin[b] = round_away(128.0 * $sin(test_angle(b)));
    end
    for (int s = 0; s < HISTORY; s++)
      drive_stamp[s] = -1;

    // resets
    #40.4;
    rp_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    watching = 1'b1;
    register_read(REG_CONFIG, value);
    if (value !== CONFIG_VALUE)
      fail($sformatf("CONFIG reads %h, expected %h", value, CONFIG_VALUE));
    repeat (TRAFFIC_START) @(negedge clk);

    traffic_on = 1'b1;
    for (int step = 0; step <= 4 * N_ANGLES; step++)
      hold_angle((N_ANGLES / 2 + step) % N_ANGLES);
    for (int step = 1; step <= N_ANGLES; step++)
      hold_angle((N_ANGLES / 2 - step + N_ANGLES) % N_ANGLES);
    traffic_on = 1'b0;
    repeat (LATENCY + 2 * WINDOW_SPAN) @(negedge clk);

    missing = 0;
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < N_ANGLES; b++)
        if (!covered[q][b])
          missing++;
    if (missing != 0)
      fail($sformatf("%0d phase words were never checked", missing));
    if (errors == 0) begin
      $display("angles: PASS, %0d words at %0d phase words, X1 %h at q 1, b 0", checked, 4 * N_ANGLES, probe_seen);
    end else begin
      $display("angles: FAIL, %0d errors, X1 %h at q 1, b 0", errors, probe_seen);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
