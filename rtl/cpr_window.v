// ============================================================================
// cpr_window.v : running sum of the eight latest tree outputs
// ============================================================================

module cpr_window #(
    parameter N_ANGLES = 20,
    parameter SUM_W    = 9
) (
    input                             clk,
    input                             rst_n,
    input                             sum_valid,
    input  [N_ANGLES*SUM_W-1:0]       sum,
    output                            window_valid,
    output [N_ANGLES*(SUM_W+3)-1:0]   window
);

    localparam DEPTH    = 8;
    localparam WINDOW_W = SUM_W + 3;
    localparam ROW      = N_ANGLES * SUM_W;

    reg  [DEPTH-2:0]                valid_history;
    reg                             window_valid_q;
    reg  [DEPTH*ROW-1:0]            history;
    reg  [N_ANGLES*WINDOW_W-1:0]    window_q;

    // ------------------------------------------------------------------------
    // Valid over the same eight cycles
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_history  <= {(DEPTH-1){1'b0}};
            window_valid_q <= 1'b0;
        end else begin
            valid_history  <= {valid_history[DEPTH-3:0], sum_valid};
            window_valid_q <= sum_valid | (|valid_history);
        end
    end

    // ------------------------------------------------------------------------
    // History of tree outputs
    // ------------------------------------------------------------------------

    // Zeros enter the history during reset. A reset of at least eight cycles
    // therefore leaves the history and the running sum consistent, whatever
    // the partitions sent before it.
    always @(posedge clk) begin
        if (!rst_n) begin
            history[ROW-1:0] <= {ROW{1'b0}};
        end else begin
            history[ROW-1:0] <= sum;
        end
    end

    always @(posedge clk) begin
        history[DEPTH*ROW-1:ROW] <= history[(DEPTH-1)*ROW-1:0];
    end

    // ------------------------------------------------------------------------
    // Add the newest, subtract the one eight cycles old
    // ------------------------------------------------------------------------

    genvar b;
    generate
        for (b = 0; b < N_ANGLES; b = b + 1) begin : g_angle
            wire [WINDOW_W-1:0] newest = {3'b000, sum[b*SUM_W +: SUM_W]};
            wire [WINDOW_W-1:0] oldest = {3'b000, history[(DEPTH-1)*ROW + b*SUM_W +: SUM_W]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    window_q[b*WINDOW_W +: WINDOW_W] <= {WINDOW_W{1'b0}};
                end else begin
                    window_q[b*WINDOW_W +: WINDOW_W] <= window_q[b*WINDOW_W +: WINDOW_W] + newest - oldest;
                end
            end
        end
    endgenerate

    assign window_valid = window_valid_q;
    assign window       = window_q;

endmodule
