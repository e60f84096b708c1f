// ============================================================================
// cpr_adder_tree.v : per-angle sum of eight partition distances
// ============================================================================

module cpr_adder_tree #(
    parameter N_ANGLES = 20,
    parameter DIST_W   = 6
) (
    input                             clk,
    input                             rst_n,
    input  [7:0]                      distance_valid,
    input  [8*N_ANGLES*DIST_W-1:0]    distance,
    output                            sum_valid,
    output [N_ANGLES*(DIST_W+3)-1:0]  sum
);

    localparam STRIDE = N_ANGLES * DIST_W;
    localparam HALF_W = DIST_W + 2;
    localparam SUM_W  = DIST_W + 3;

    reg                         half_valid;
    reg                         sum_valid_q;
    reg  [N_ANGLES*HALF_W-1:0]  lower_q;
    reg  [N_ANGLES*HALF_W-1:0]  upper_q;
    reg  [N_ANGLES*SUM_W-1:0]   sum_q;

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            half_valid  <= 1'b0;
            sum_valid_q <= 1'b0;
        end else begin
            half_valid  <= |distance_valid;
            sum_valid_q <= half_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Two four-way sums, then their total
    // ------------------------------------------------------------------------

    genvar b;
    generate
        for (b = 0; b < N_ANGLES; b = b + 1) begin : g_angle
            wire [HALF_W-1:0] partition0 = {2'b00, distance[0*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition1 = {2'b00, distance[1*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition2 = {2'b00, distance[2*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition3 = {2'b00, distance[3*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition4 = {2'b00, distance[4*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition5 = {2'b00, distance[5*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition6 = {2'b00, distance[6*STRIDE + b*DIST_W +: DIST_W]};
            wire [HALF_W-1:0] partition7 = {2'b00, distance[7*STRIDE + b*DIST_W +: DIST_W]};
            wire [SUM_W-1:0]  lower      = {1'b0, lower_q[b*HALF_W +: HALF_W]};
            wire [SUM_W-1:0]  upper      = {1'b0, upper_q[b*HALF_W +: HALF_W]};

            always @(posedge clk) begin
                lower_q[b*HALF_W +: HALF_W] <= partition0 + partition1 + partition2 + partition3;
                upper_q[b*HALF_W +: HALF_W] <= partition4 + partition5 + partition6 + partition7;
                sum_q[b*SUM_W +: SUM_W]     <= lower + upper;
            end
        end
    endgenerate

    assign sum_valid = sum_valid_q;
    assign sum       = sum_q;

endmodule
