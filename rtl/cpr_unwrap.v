// ============================================================================
// cpr_unwrap.v : quadrant count against the last estimate
// ============================================================================

module cpr_unwrap #(
    parameter N_ANGLES = 20,
    parameter IDX_W    = $clog2(N_ANGLES)
) (
    input                clk,
    input                rst_n,
    input                best_valid,
    input  [IDX_W-1:0]   best_index,
    output               phase_valid,
    output [IDX_W+1:0]   phase
);

    // A move of more than half the angle range is taken as a wrap into the
    // neighbouring quadrant, and a move of exactly half (even N_ANGLES) as a
    // wrap down. For an odd N_ANGLES the upper limit rounds up, so that the
    // smaller of the two possible moves is always chosen.
    localparam integer DOWN_STEP = -(N_ANGLES / 2);
    localparam integer UP_STEP   = (N_ANGLES + 1) / 2;
    localparam integer HALF      = N_ANGLES / 2;

    localparam signed [IDX_W:0]   DOWN_LIMIT = DOWN_STEP[IDX_W:0];
    localparam signed [IDX_W:0]   UP_LIMIT   = UP_STEP[IDX_W:0];
    localparam        [IDX_W-1:0] CENTER     = HALF[IDX_W-1:0];

    reg  [1:0]              quadrant;
    reg  [IDX_W-1:0]        last_index;
    reg                     phase_valid_q;
    wire signed [IDX_W:0]   delta     = $signed({1'b0, best_index}) - $signed({1'b0, last_index});
    wire                    wrap_up   = delta < DOWN_LIMIT;
    wire                    wrap_down = delta >= UP_LIMIT;

    always @(posedge clk) begin
        if (!rst_n) begin
            quadrant      <= 2'd0;
            last_index    <= CENTER;
            phase_valid_q <= 1'b0;
        end else begin
            phase_valid_q <= best_valid;
            if (best_valid) begin
                last_index <= best_index;
                if (wrap_up) begin
                    quadrant <= quadrant + 2'd1;
                end else if (wrap_down) begin
                    quadrant <= quadrant - 2'd1;
                end
            end
        end
    end

    assign phase_valid = phase_valid_q;
    assign phase       = {quadrant, last_index};

endmodule
