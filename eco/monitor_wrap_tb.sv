// ============================================================================
// monitor_wrap_tb.sv : unwrap monitor counts across their wrap
// ============================================================================
`timescale 1ns/1ps

module monitor_wrap_tb;

  localparam int N_ANGLES = 20;
  localparam int IDX_W    = $clog2(N_ANGLES);
  localparam int PHASE_W  = IDX_W + 2;
  localparam int QUARTER  = (N_ANGLES + 3) / 4;
  localparam int FAR      = N_ANGLES - QUARTER;
  localparam int SETTLE   = 4;
  localparam int WINDOWS  = 2 * 65536 + 8;

  logic               clk            = 1'b0;
  logic               rst_n          = 1'b0;
  logic               estimate_valid = 1'b0;
  logic [PHASE_W-1:0] estimate       = '0;
  wire  [15:0]        up_count;
  wire  [15:0]        down_count;
  wire  [15:0]        slip_count;

  cpr_unwrap_monitor #(
    .N_ANGLES (N_ANGLES),
    .PHASE_W  (PHASE_W)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .up_count       (up_count),
    .down_count     (down_count),
    .slip_count     (slip_count)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Unwrap and expected counts
  // ==========================================================================
  logic [1:0]  quadrant   = 2'd0;
  int          last_index = N_ANGLES / 2;
  bit          started    = 1'b0;
  logic [15:0] up         = '0;
  logic [15:0] down       = '0;
  logic [15:0] slips      = '0;
  bit          wrapped [3];
  int          errors     = 0;
  int          compared   = 0;

  // one valid window with index b, driven for one cycle
  task automatic window(input int b);
    int delta;
    int step;
    delta = b - last_index;
    step  = delta;
    if (delta < -(N_ANGLES / 2)) begin
      quadrant = quadrant + 2'd1;
      step     = delta + N_ANGLES;
      if (started)
        up = up + 16'd1;
      wrapped[0] |= started && up == 16'h0;
    end else if (delta >= N_ANGLES / 2) begin
      quadrant = quadrant - 2'd1;
      step     = delta - N_ANGLES;
      if (started)
        down = down + 16'd1;
      wrapped[1] |= started && down == 16'h0;
    end
    if (started && 4 * ((step < 0) ? -step : step) >= N_ANGLES) begin
      slips = slips + 16'd1;
      wrapped[2] |= slips == 16'h0;
    end
    started    = 1'b1;
    last_index = b;
    @(negedge clk);
    estimate_valid = 1'b1;
    estimate       = {quadrant, IDX_W'(b)};
  endtask

  // invalid windows hold the estimate, then the counts are compared
  task automatic settle_and_compare();
    @(negedge clk);
    estimate_valid = 1'b0;
    repeat (SETTLE) @(negedge clk);
    compared++;
    if ({up_count, down_count, slip_count} !== {up, down, slips}) begin
      errors++;
      if (errors <= 10)
        $display("counts up %h down %h slips %h, expected %h %h %h", up_count, down_count, slip_count, up, down,
                 slips);
    end
  endtask

  function automatic bit near_wrap(logic [15:0] value);
    return value >= 16'hFFFE || value <= 16'h0001;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  // Index 0 and FAR in turn: every window after the first steps q, up and
  // down by turns, and is a slip, so the slip count wraps twice and the
  // step counts once each.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    window(0);
    settle_and_compare();
    for (int i = 1; i < WINDOWS; i++) begin
      window((i % 2 == 1) ? FAR : 0);
      if (i % 8192 == 0 || near_wrap(up) || near_wrap(down) || near_wrap(slips))
        settle_and_compare();
    end
    settle_and_compare();

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    {up, down, slips} = '0;
    settle_and_compare();

    $display("counts compared %0d times, wrapped up %b down %b slips %b", compared, wrapped[0], wrapped[1], wrapped[2]);
    if (!(wrapped[0] && wrapped[1] && wrapped[2]))
      $display("CHECK FAIL monitor wrap: a count did not wrap in the sequence");
    else if (errors != 0)
      $display("CHECK FAIL monitor wrap: %0d comparisons differ", errors);
    else
      $display("CHECK PASS monitor wrap");
    if (errors != 0 || !(wrapped[0] && wrapped[1] && wrapped[2]))
      $error("monitor counts differ or did not wrap");
    $finish;
  end

endmodule
