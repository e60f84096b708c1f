// ============================================================================
// cpr_derotator.v : apply the delayed phase to four symbols
// ============================================================================

module cpr_derotator #(
    parameter                   N_ANGLES     = 20,
    parameter [18*N_ANGLES-1:0] COEFFICIENTS = {N_ANGLES{18'd128}}
) (
    input                             clk,
    input                             rst_n,
    input      [63:0]                 in_data,
    input                             in_valid,
    input      [$clog2(N_ANGLES)+1:0] phase,
    output     [63:0]                 out_data,
    output reg                        out_valid
);

    // ------------------------------------------------------------------------
    // Coefficient table
    // ------------------------------------------------------------------------

    localparam IDX_W     = $clog2(N_ANGLES);
    localparam PHASE_W   = IDX_W + 2;
    localparam ROM_DEPTH = 1 << PHASE_W;

    // The quadrant turn is folded into the coefficients. A negated output is
    // rounded with 63 instead of 64, because -floor((a + 64) / 128) equals
    // floor((-a + 63) / 128), which keeps the result exact.
    // Entry: {negate_q, negate_i, coefficient b, coefficient a}.
    function [20*ROM_DEPTH-1:0] folded_table;
        input integer count;
        integer entry;
        integer quadrant;
        integer angle;
        reg signed [8:0] cosine;
        reg signed [8:0] sine;
        reg signed [8:0] coefficient_a;
        reg signed [8:0] coefficient_b;
        reg              negate_i;
        reg              negate_q;
        begin
            folded_table = {20*ROM_DEPTH{1'b0}};
            for (entry = 0; entry < ROM_DEPTH; entry = entry + 1) begin
                quadrant = entry >> IDX_W;
                angle    = entry % (1 << IDX_W);
                cosine   = 9'sd128;
                sine     = 9'sd0;

                // Indices past the last angle do not rotate
                if (angle < count) begin
                    cosine = COEFFICIENTS[18*angle +: 9];
                    sine   = COEFFICIENTS[18*angle+9 +: 9];
                end

                case (quadrant)
                    0: begin
                        coefficient_a = cosine;
                        coefficient_b = sine;
                        negate_i      = 1'b0;
                        negate_q      = 1'b0;
                    end
                    1: begin
                        coefficient_a = -sine;
                        coefficient_b = cosine;
                        negate_i      = 1'b1;
                        negate_q      = 1'b0;
                    end
                    2: begin
                        coefficient_a = -cosine;
                        coefficient_b = -sine;
                        negate_i      = 1'b1;
                        negate_q      = 1'b1;
                    end
                    default: begin
                        coefficient_a = sine;
                        coefficient_b = -cosine;
                        negate_i      = 1'b0;
                        negate_q      = 1'b1;
                    end
                endcase
                folded_table[20*entry +: 20] = {negate_q, negate_i, coefficient_b, coefficient_a};
            end
        end
    endfunction

    localparam [20*ROM_DEPTH-1:0] FOLDED = folded_table(N_ANGLES);

    // Clamp a rotated component to the 8-bit symbol range
    function [7:0] saturate;
        input signed [9:0] value;
        begin
            if (value > 10'sd127)
                saturate = 8'h7f;
            else if (value < -10'sd128)
                saturate = 8'h80;
            else
                saturate = value[7:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: coefficient lookup
    // ------------------------------------------------------------------------

    reg  [63:0] data_s1;
    reg         negate_i_s1;
    reg         negate_q_s1;
    reg         valid_s1;

    wire [19:0] entry = FOLDED[20*phase +: 20];

    always @(posedge clk) begin
        data_s1     <= in_data;
        negate_i_s1 <= entry[18];
        negate_q_s1 <= entry[19];
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    reg valid_s2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_s1  <= 1'b0;
            valid_s2  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_s1  <= in_valid;
            valid_s2  <= valid_s1;
            out_valid <= valid_s2;
        end
    end

    reg negate_i_s2;
    reg negate_q_s2;

    always @(posedge clk) begin
        negate_i_s2 <= negate_i_s1;
        negate_q_s2 <= negate_q_s1;
    end

    wire signed [16:0] round_i = negate_i_s2 ? 17'sd63 : 17'sd64;
    wire signed [16:0] round_q = negate_q_s2 ? 17'sd63 : 17'sd64;

    // ------------------------------------------------------------------------
    // Symbols
    // ------------------------------------------------------------------------

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_symbol

            // Stage 1: own copy of the coefficients, to split their load
            reg [17:0] coefficients_s1;

            always @(posedge clk) begin
                coefficients_s1 <= entry[17:0];
            end

            // Stage 2: products
            wire signed [15:0] coefficient_a = {{7{coefficients_s1[8]}}, coefficients_s1[8:0]};
            wire signed [15:0] coefficient_b = {{7{coefficients_s1[17]}}, coefficients_s1[17:9]};
            wire signed [15:0] symbol_i      = {{8{data_s1[16*s+7]}}, data_s1[16*s +: 8]};
            wire signed [15:0] symbol_q      = {{8{data_s1[16*s+15]}}, data_s1[16*s+8 +: 8]};

            reg signed [15:0] product_ia;
            reg signed [15:0] product_qb;
            reg signed [15:0] product_ib;
            reg signed [15:0] product_qa;

            always @(posedge clk) begin
                product_ia <= symbol_i * coefficient_a;
                product_qb <= symbol_q * coefficient_b;
                product_ib <= symbol_i * coefficient_b;
                product_qa <= symbol_q * coefficient_a;
            end

            // Stage 3: sum, round and saturate
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [16:0] sum_i = {product_ia[15], product_ia} - {product_qb[15], product_qb} + round_i;
            wire signed [16:0] sum_q = {product_ib[15], product_ib} + {product_qa[15], product_qa} + round_q;
            /* verilator lint_on UNUSEDSIGNAL */

            reg [7:0] result_i;
            reg [7:0] result_q;

            always @(posedge clk) begin
                result_i <= valid_s2 ? saturate(sum_i[16:7]) : 8'd0;
                result_q <= valid_s2 ? saturate(sum_q[16:7]) : 8'd0;
            end

            assign out_data[16*s +: 16] = {result_q, result_i};

        end
    endgenerate

endmodule
