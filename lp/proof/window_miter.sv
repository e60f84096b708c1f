// ============================================================================
// window_miter.sv : row ring against the shifted history
// ============================================================================

module window_miter #(
    parameter N_ANGLES = 20,
    parameter SUM_W    = 9
) (
    input                       rst_n,
    input                       sum_valid,
    input [N_ANGLES*SUM_W-1:0]  sum
);

    localparam WINDOW_W = SUM_W + 3;
    localparam ROW      = N_ANGLES * SUM_W;

    // Clock of two proof steps
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire                           reference_valid;
    wire [N_ANGLES*WINDOW_W-1:0]   reference_window;
    wire                           ring_valid;
    wire [N_ANGLES*WINDOW_W-1:0]   ring_window;

    cpr_window_ref #(
        .N_ANGLES (N_ANGLES),
        .SUM_W    (SUM_W)
    ) u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .window_valid (reference_valid),
        .window       (reference_window)
    );

    // Functional mode
    cpr_window #(
        .N_ANGLES (N_ANGLES),
        .SUM_W    (SUM_W)
    ) u_ring (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .window_valid (ring_valid),
        .window       (ring_window)
    );

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The first eight edges sample rst_n low, and every later reset also
    // lasts eight edges at least, which both versions need to clear their
    // history. The specification's minimum is 100 cycles.
    reg [3:0] cycle     = 4'd0;
    reg [3:0] low_count = 4'd0;

    always @(posedge clk) begin
        if (cycle != 4'd8) begin
            cycle <= cycle + 4'd1;
        end
        if (rst_n) begin
            low_count <= 4'd0;
        end else if (low_count != 4'd8) begin
            low_count <= low_count + 4'd1;
        end
    end

    always @* begin
        if (cycle != 4'd8 || (low_count != 4'd0 && low_count != 4'd8)) begin
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        if (cycle == 4'd8) begin
            assert (ring_valid == reference_valid);
            assert (ring_window == reference_window);
        end
    end

endmodule
