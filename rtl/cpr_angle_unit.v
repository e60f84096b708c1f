// ============================================================================
// cpr_angle_unit.v : rotate, slice and measure one test angle
// ============================================================================

module cpr_angle_unit #(
    parameter signed [8:0] COSINE     = 9'sd128,
    parameter signed [8:0] SINE       = 9'sd0,
    parameter              DIST_W     = 6,
    parameter              DIST_SHIFT = 5
) (
    input                   clk,
    input      signed [7:0] symbol_i,
    input      signed [7:0] symbol_q,
    input                   valid_s4,
    output reg [DIST_W-1:0] distance
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // An error whose square alone reaches the saturation limit is clipped
    // before squaring, so the squarer only covers the errors that matter.
    localparam DIST_MAX    = (1 << DIST_W) - 1;
    localparam RAW_LIMIT   = DIST_MAX << DIST_SHIFT;
    localparam ERROR_CLIP  = ceil_sqrt(RAW_LIMIT);
    localparam ERROR_BOUND = (ERROR_CLIP > 128) ? 128 : ERROR_CLIP - 1;
    localparam SMALL_W     = ($clog2(ERROR_BOUND + 1) + 1 > 8) ? 8 : $clog2(ERROR_BOUND + 1) + 1;
    localparam SQUARE_W    = $clog2(ERROR_BOUND * ERROR_BOUND + 1);
    localparam RAW_W       = (SQUARE_W + 1 > DIST_W + DIST_SHIFT) ? SQUARE_W + 1 : DIST_W + DIST_SHIFT;

    localparam signed [16:0]  COSINE_WIDE = {{8{COSINE[8]}}, COSINE};
    localparam signed [16:0]  SINE_WIDE   = {{8{SINE[8]}}, SINE};
    localparam                CLIP        = (ERROR_CLIP > 129) ? 129 : ERROR_CLIP;
    localparam                CLIP_MINUS  = -CLIP;
    localparam signed [9:0]   CLIP_HIGH   = CLIP[9:0];
    localparam signed [9:0]   CLIP_LOW    = CLIP_MINUS[9:0];
    localparam [RAW_W-1:0]    LIMIT       = RAW_LIMIT;
    localparam [DIST_W-1:0]   DIST_FULL   = DIST_MAX;

    function integer ceil_sqrt;
        input integer value;
        begin
            ceil_sqrt = 0;
            while (ceil_sqrt * ceil_sqrt < value)
                ceil_sqrt = ceil_sqrt + 1;
        end
    endfunction

    // Distance to the nearest 16-QAM level on one axis. Every error fits
    // eight bits, so the subtraction is done in eight.
    function signed [7:0] slice_error;
        input signed [8:0] value;
        begin
            if (value < -9'sd48)
                slice_error = value[7:0] + 8'sd72;
            else if (value < 9'sd0)
                slice_error = value[7:0] + 8'sd24;
            else if (value < 9'sd48)
                slice_error = value[7:0] - 8'sd24;
            else
                slice_error = value[7:0] - 8'sd72;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: rotate and round
    // ------------------------------------------------------------------------

    // A rotated value never exceeds 183 in magnitude, so nine bits hold it.
    // The low sum bits only carry into the rounded result.
    wire signed [16:0] wide_i = {{9{symbol_i[7]}}, symbol_i};
    wire signed [16:0] wide_q = {{9{symbol_q[7]}}, symbol_q};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] sum_i = wide_i * COSINE_WIDE - wide_q * SINE_WIDE + 17'sd64;
    wire signed [16:0] sum_q = wide_i * SINE_WIDE + wide_q * COSINE_WIDE + 17'sd64;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [8:0] rotated_i;
    reg signed [8:0] rotated_q;

    always @(posedge clk) begin
        rotated_i <= sum_i[15:7];
        rotated_q <= sum_q[15:7];
    end

    // ------------------------------------------------------------------------
    // Stage 2: slice
    // ------------------------------------------------------------------------

    reg signed [7:0] error_i;
    reg signed [7:0] error_q;

    always @(posedge clk) begin
        error_i <= slice_error(rotated_i);
        error_q <= slice_error(rotated_q);
    end

    // ------------------------------------------------------------------------
    // Stage 3: clip and square
    // ------------------------------------------------------------------------

    wire signed [9:0] error_wide_i = {{2{error_i[7]}}, error_i};
    wire signed [9:0] error_wide_q = {{2{error_q[7]}}, error_q};

    wire signed [SMALL_W-1:0] small_i = error_i[SMALL_W-1:0];
    wire signed [SMALL_W-1:0] small_q = error_q[SMALL_W-1:0];

    // The upper product bits are only reached by clipped errors, and bit 1
    // of a square is always zero, so neither is stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [2*SMALL_W-1:0] square_full_i = small_i * small_i;
    wire signed [2*SMALL_W-1:0] square_full_q = small_q * small_q;
    /* verilator lint_on UNUSEDSIGNAL */

    reg                clipped_i;
    reg                clipped_q;
    reg [SQUARE_W-2:0] square_i;
    reg [SQUARE_W-2:0] square_q;

    always @(posedge clk) begin
        clipped_i <= (error_wide_i >= CLIP_HIGH) || (error_wide_i <= CLIP_LOW);
        clipped_q <= (error_wide_q >= CLIP_HIGH) || (error_wide_q <= CLIP_LOW);
        square_i  <= {square_full_i[SQUARE_W-1:2], square_full_i[0]};
        square_q  <= {square_full_q[SQUARE_W-1:2], square_full_q[0]};
    end

    // ------------------------------------------------------------------------
    // Stage 4: add
    // ------------------------------------------------------------------------

    wire [RAW_W-1:0] square_wide_i = {{(RAW_W - SQUARE_W){1'b0}}, square_i[SQUARE_W-2:1], 1'b0, square_i[0]};
    wire [RAW_W-1:0] square_wide_q = {{(RAW_W - SQUARE_W){1'b0}}, square_q[SQUARE_W-2:1], 1'b0, square_q[0]};

    reg [RAW_W-1:0] raw;
    reg             clipped;

    always @(posedge clk) begin
        raw     <= square_wide_i + square_wide_q;
        clipped <= clipped_i || clipped_q;
    end

    // ------------------------------------------------------------------------
    // Stage 5: scale and saturate
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!valid_s4)
            distance <= {DIST_W{1'b0}};
        else if (clipped || (raw >= LIMIT))
            distance <= DIST_FULL;
        else
            distance <= raw[DIST_SHIFT +: DIST_W];
    end

endmodule
