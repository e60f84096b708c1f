// ============================================================================
// window_miter.sv : row ring against the shifted history
// ============================================================================

module window_miter #(
    parameter N_ANGLES   = 20,
    parameter SUM_W      = 9,
    parameter INVARIANTS = 0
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
    // Internal state
    // ------------------------------------------------------------------------

    // prove.py drives these from the units' registers after flattening,
    // because the proof frontend takes no hierarchical names.
    wire [8*ROW-1:0] reference_history;
    wire [6:0]       reference_valid_history;
    wire [8*ROW-1:0] ring_history;
    wire [2:0]       ring_pointer;
    wire [6:0]       ring_valid_history;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        if (cycle == 4'd8) begin
            assert (ring_valid == reference_valid);
            assert (ring_window == reference_window);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // Only the induction jobs set INVARIANTS, because these assertions slow
    // the bounded jobs' word-level solver past the time-out.
    genvar stage;

    generate
        if (INVARIANTS) begin : g_invariants

            // Reset counters
            always @* begin
                assert (cycle <= 4'd8);
                assert (low_count <= 4'd8);
                if (cycle != 4'd8) begin
                    assert (low_count == cycle);
                end
            end

            // Valid history and running sums, from the first edge
            always @* begin
                if (cycle != 4'd0) begin
                    assert (ring_valid_history == reference_valid_history);
                    assert (ring_valid == reference_valid);
                    assert (ring_window == reference_window);
                end
            end

            // Rows against history stages. In reset the ring clears every row
            // at once and the reference one stage an edge. Out of reset the row
            // written at the last edge is at pointer - 1 and matches stage 0.
            for (stage = 0; stage < 8; stage = stage + 1) begin : g_stage
                wire [2:0] index = ring_pointer - 3'd1 - stage;

                always @* begin
                    if (low_count != 4'd0) begin
                        assert (ring_pointer == 3'd0);
                        assert (ring_history[stage*ROW +: ROW] == {ROW{1'b0}});
                        if (stage < low_count) begin
                            assert (reference_history[stage*ROW +: ROW] == {ROW{1'b0}});
                        end
                    end else if (cycle == 4'd8) begin
                        assert (ring_history[index*ROW +: ROW] == reference_history[stage*ROW +: ROW]);
                    end
                end
            end

        end
    endgenerate

endmodule
