// ============================================================================
// cpr_estimator.v : blind phase search estimate from all partitions
// ============================================================================

module cpr_estimator #(
    parameter N_ANGLES = 20,
    parameter DIST_W   = 6,
    parameter IDX_W    = $clog2(N_ANGLES),
    parameter PHASE_W  = IDX_W + 2
) (
    input                             clk,
    input                             rst_n,
    input  [7:0]                      distance_valid,
    input  [8*N_ANGLES*DIST_W-1:0]    distance,
    output [7:0]                      phase_valid,
    output [8*PHASE_W-1:0]            phase,
    output                            estimate_valid,
    output [PHASE_W-1:0]              estimate
);

    localparam SUM_W    = DIST_W + 3;
    localparam WINDOW_W = SUM_W + 3;

    reg  [7:0]                        distance_valid_q;
    reg  [8*N_ANGLES*DIST_W-1:0]      distance_q;
    wire                              sum_valid;
    wire [N_ANGLES*SUM_W-1:0]         sum;
    wire                              window_valid;
    wire [N_ANGLES*WINDOW_W-1:0]      window;
    wire                              best_valid;
    wire [IDX_W-1:0]                  best_index;
    reg  [7:0]                        phase_valid_q;
    reg  [8*PHASE_W-1:0]              phase_q;

    // ------------------------------------------------------------------------
    // Distance input registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            distance_valid_q <= 8'h00;
        end else begin
            distance_valid_q <= distance_valid;
        end
    end

    always @(posedge clk) begin
        distance_q <= distance;
    end

    // ------------------------------------------------------------------------
    // Adder tree, window, minimum, unwrap
    // ------------------------------------------------------------------------

    cpr_adder_tree #(
        .N_ANGLES (N_ANGLES),
        .DIST_W   (DIST_W)
    ) u_adder_tree (
        .clk            (clk),
        .rst_n          (rst_n),
        .distance_valid (distance_valid_q),
        .distance       (distance_q),
        .sum_valid      (sum_valid),
        .sum            (sum)
    );

    cpr_window #(
        .N_ANGLES (N_ANGLES),
        .SUM_W    (SUM_W)
    ) u_window (
        .clk          (clk),
        .rst_n        (rst_n),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .window_valid (window_valid),
        .window       (window)
    );

    cpr_argmin #(
        .N_ANGLES (N_ANGLES),
        .WINDOW_W (WINDOW_W),
        .IDX_W    (IDX_W)
    ) u_argmin (
        .clk          (clk),
        .rst_n        (rst_n),
        .window_valid (window_valid),
        .window       (window),
        .best_valid   (best_valid),
        .best_index   (best_index)
    );

    cpr_unwrap #(
        .N_ANGLES (N_ANGLES),
        .IDX_W    (IDX_W)
    ) u_unwrap (
        .clk         (clk),
        .rst_n       (rst_n),
        .best_valid  (best_valid),
        .best_index  (best_index),
        .phase_valid (estimate_valid),
        .phase       (estimate)
    );

    // ------------------------------------------------------------------------
    // Phase output registers, one copy per partition
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_valid_q <= 8'h00;
        end else begin
            phase_valid_q <= {8{estimate_valid}};
        end
    end

    always @(posedge clk) begin
        phase_q <= {8{estimate}};
    end

    assign phase_valid = phase_valid_q;
    assign phase       = phase_q;

endmodule
