// ============================================================================
// cpr_argmin.v : two-cycle minimum over the angles
// ============================================================================

module cpr_argmin #(
    parameter N_ANGLES = 20,
    parameter WINDOW_W = 12,
    parameter IDX_W    = $clog2(N_ANGLES)
) (
    input                            clk,
    input                            rst_n,
    input                            window_valid,
    input  [N_ANGLES*WINDOW_W-1:0]   window,
    output                           best_valid,
    output [IDX_W-1:0]               best_index
);

    localparam LOW_LEVELS  = (IDX_W + 1) / 2;
    localparam HIGH_LEVELS = IDX_W - LOW_LEVELS;
    localparam GROUP       = 1 << LOW_LEVELS;
    localparam GROUPS      = 1 << HIGH_LEVELS;
    localparam USED        = GROUP * ((N_ANGLES + GROUP - 1) / GROUP);

    // Padding takes the largest value and the highest indices, so it loses
    // every comparison including a tie and is removed by synthesis.
    localparam [WINDOW_W-1:0] FILL = {WINDOW_W{1'b1}};

    reg                                 group_valid;
    reg                                 best_valid_q;
    reg  [IDX_W-1:0]                    best_index_q;
    wire [USED*WINDOW_W-1:0]            padded;
    wire [GROUPS*WINDOW_W-1:0]          group_minimum;
    wire [GROUPS*LOW_LEVELS-1:0]        group_index;
    wire [HIGH_LEVELS-1:0]              winner;

    // Only the position of the overall minimum is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WINDOW_W-1:0]                 overall_minimum;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            group_valid  <= 1'b0;
            best_valid_q <= 1'b0;
        end else begin
            group_valid  <= window_valid;
            best_valid_q <= group_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Padding to whole groups
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < USED; i = i + 1) begin : g_pad
            if (i < N_ANGLES) begin : g_angle
                assign padded[i*WINDOW_W +: WINDOW_W] = window[i*WINDOW_W +: WINDOW_W];
            end else begin : g_fill
                assign padded[i*WINDOW_W +: WINDOW_W] = FILL;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // First cycle: minimum of each group
    // ------------------------------------------------------------------------

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            if (g * GROUP < N_ANGLES) begin : g_real
                wire [WINDOW_W-1:0]   minimum;
                wire [LOW_LEVELS-1:0] index;
                reg  [WINDOW_W-1:0]   minimum_q;
                reg  [LOW_LEVELS-1:0] index_q;

                cpr_min_tree #(
                    .LEVELS (LOW_LEVELS),
                    .WIDTH  (WINDOW_W)
                ) u_min (
                    .values  (padded[g*GROUP*WINDOW_W +: GROUP*WINDOW_W]),
                    .minimum (minimum),
                    .index   (index)
                );

                always @(posedge clk) begin
                    minimum_q <= minimum;
                    index_q   <= index;
                end

                assign group_minimum[g*WINDOW_W +: WINDOW_W]   = minimum_q;
                assign group_index[g*LOW_LEVELS +: LOW_LEVELS] = index_q;
            end else begin : g_empty
                assign group_minimum[g*WINDOW_W +: WINDOW_W]   = FILL;
                assign group_index[g*LOW_LEVELS +: LOW_LEVELS] = {LOW_LEVELS{1'b0}};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Second cycle: minimum over the groups
    // ------------------------------------------------------------------------

    cpr_min_tree #(
        .LEVELS (HIGH_LEVELS),
        .WIDTH  (WINDOW_W)
    ) u_min_groups (
        .values  (group_minimum),
        .minimum (overall_minimum),
        .index   (winner)
    );

    always @(posedge clk) begin
        best_index_q <= {winner, group_index[winner*LOW_LEVELS +: LOW_LEVELS]};
    end

    assign best_valid = best_valid_q;
    assign best_index = best_index_q;

endmodule
