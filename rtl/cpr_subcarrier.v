// ============================================================================
// cpr_subcarrier.v : one subcarrier partition
// ============================================================================

// The port dist is a keyword of SystemVerilog, so this file is read as
// Verilog-2005.
`begin_keywords "1364-2005"

module cpr_subcarrier #(
    parameter N_ANGLES   = 20,
    parameter DIST_W     = 6,
    parameter DIST_SHIFT = 5
) (
    input                                 clk,
    input                                 rst_n,
    input                                 cfg_enable,
    input      [5:0]                      cfg_deskew,
    input                                 rx_valid,
    input      [63:0]                     rx_data,
    output reg                            tx_valid,
    output reg [63:0]                     tx_data,
    output reg                            dist_valid,
    output reg [N_ANGLES*DIST_W-1:0]      dist,
    /* verilator lint_off UNUSEDSIGNAL */
    input                                 phase_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [$clog2(N_ANGLES)+1:0]     phase,
    input                                 bist_active,
    input                                 bist_write,
    input                                 bist_read,
    input      [5:0]                      bist_addr,
    input                                 bist_data,
    input                                 bist_compare,
    input                                 bist_expect,
    output reg [1:0]                      bist_fail,
    /* verilator lint_off UNUSEDSIGNAL */
    input                                 test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input                                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [3:0]                      scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [3:0]                      scan_out
);

    localparam PHASE_W = $clog2(N_ANGLES) + 2;

    // ------------------------------------------------------------------------
    // Test-angle coefficients
    // ------------------------------------------------------------------------

    // Each angle b gets round(128 cos phi) and round(128 sin phi), rounded
    // half away from zero, with phi = (b/N - 1/2) pi/2. The series runs in
    // 2^30 fixed point because not every tool evaluates $cos in a constant
    // function. For N from 12 to 20 no scaled value comes closer than 0.0017
    // to a rounding tie, far above the series error.
    localparam signed [63:0] FIXED_ONE = 64'sd1073741824;
    localparam signed [63:0] FIXED_PI  = 64'sd3373259426;

    function signed [63:0] widen;
        input integer value;
        begin
            widen = {{32{value[31]}}, value};
        end
    endfunction

    function signed [8:0] scaled_trig;
        input integer count;
        input integer index;
        input integer odd;
        reg signed [63:0] angle;
        reg signed [63:0] square;
        reg signed [63:0] term;
        reg signed [63:0] sum;
        reg signed [63:0] magnitude;
        integer k;
        begin
            angle  = (FIXED_PI * widen(2 * index - count)) / widen(4 * count);
            square = (angle * angle) / FIXED_ONE;
            term   = (odd != 0) ? angle : FIXED_ONE;
            sum    = term;
            for (k = 1; k < 12; k = k + 1) begin
                term = -((term * square) / FIXED_ONE) / widen((2 * k - 1 + odd) * (2 * k + odd));
                sum  = sum + term;
            end
            magnitude   = (sum < 0) ? -sum : sum;
            magnitude   = (magnitude * 128 + FIXED_ONE / 2) / FIXED_ONE;
            scaled_trig = (sum < 0) ? -magnitude[8:0] : magnitude[8:0];
        end
    endfunction

    // Entry b: {sine, cosine}, nine bits each
    function [18*N_ANGLES-1:0] coefficient_table;
        input integer count;
        integer b;
        begin
            coefficient_table = {18*N_ANGLES{1'b0}};
            for (b = 0; b < count; b = b + 1) begin
                coefficient_table[18*b +: 9]   = scaled_trig(count, b, 0);
                coefficient_table[18*b+9 +: 9] = scaled_trig(count, b, 1);
            end
        end
    endfunction

    localparam [18*N_ANGLES-1:0] COEFFICIENTS = coefficient_table(N_ANGLES);

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    reg                rst_n_q;
    reg                cfg_enable_q;
    reg  [5:0]         cfg_deskew_q;
    reg                rx_valid_q;
    reg  [63:0]        rx_data_q;
    reg  [PHASE_W-1:0] phase_q;
    reg                bist_active_q;
    reg                bist_write_q;
    reg                bist_read_q;
    reg  [5:0]         bist_addr_q;
    reg                bist_data_q;
    reg                bist_compare_q;
    reg                bist_expect_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always @(posedge clk) begin
        rx_data_q     <= rx_data;
        phase_q       <= phase;
        bist_addr_q   <= bist_addr;
        bist_data_q   <= bist_data;
        bist_expect_q <= bist_expect;
    end

    always @(posedge clk) begin
        if (!rst_n_q) begin
            cfg_enable_q   <= 1'b1;
            cfg_deskew_q   <= 6'd0;
            rx_valid_q     <= 1'b0;
            bist_active_q  <= 1'b0;
            bist_write_q   <= 1'b0;
            bist_read_q    <= 1'b0;
            bist_compare_q <= 1'b0;
        end else begin
            cfg_enable_q   <= cfg_enable;
            cfg_deskew_q   <= cfg_deskew;
            rx_valid_q     <= rx_valid;
            bist_active_q  <= bist_active;
            bist_write_q   <= bist_write;
            bist_read_q    <= bist_read;
            bist_compare_q <= bist_compare;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration change
    // ------------------------------------------------------------------------

    reg       cfg_enable_last;
    reg [5:0] cfg_deskew_last;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            cfg_enable_last <= 1'b1;
            cfg_deskew_last <= 6'd0;
        end else begin
            cfg_enable_last <= cfg_enable_q;
            cfg_deskew_last <= cfg_deskew_q;
        end
    end

    wire cfg_change = (cfg_enable_q != cfg_enable_last) || (cfg_deskew_q != cfg_deskew_last);

    // ------------------------------------------------------------------------
    // Deskew line
    // ------------------------------------------------------------------------

    wire [63:0] aligned_data;
    wire        aligned_valid;
    wire        fail_deskew;

    cpr_deskew u_deskew (
        .clk          (clk),
        .rst_n        (rst_n_q),
        .clear        (cfg_change),
        .deskew       (cfg_deskew_q),
        .in_data      (rx_data_q),
        .in_valid     (rx_valid_q && cfg_enable_q),
        .out_data     (aligned_data),
        .out_valid    (aligned_valid),
        .bist_active  (bist_active_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_addr    (bist_addr_q),
        .bist_data    (bist_data_q),
        .bist_compare (bist_compare_q),
        .bist_expect  (bist_expect_q),
        .bist_fail    (fail_deskew)
    );

    // ------------------------------------------------------------------------
    // Distance array
    // ------------------------------------------------------------------------

    wire [N_ANGLES*DIST_W-1:0] array_distance;
    wire                       array_distance_valid;

    cpr_angle_array #(
        .N_ANGLES     (N_ANGLES),
        .DIST_W       (DIST_W),
        .DIST_SHIFT   (DIST_SHIFT),
        .COEFFICIENTS (COEFFICIENTS)
    ) u_angle_array (
        .clk            (clk),
        .rst_n          (rst_n_q),
        .enable         (cfg_enable_q),
        .scan_en        (scan_en),
        .symbol_x0      (aligned_data[15:0]),
        .symbol_y0      (aligned_data[47:32]),
        .symbol_valid   (aligned_valid),
        .distance       (array_distance),
        .distance_valid (array_distance_valid)
    );

    // ------------------------------------------------------------------------
    // Phase delay
    // ------------------------------------------------------------------------

    wire [PHASE_W-1:0] delayed_phase;

    cpr_phase_delay #(
        .PHASE_W (PHASE_W)
    ) u_phase_delay (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .deskew    (cfg_deskew_q),
        .phase_in  (phase_q),
        .phase_out (delayed_phase)
    );

    // ------------------------------------------------------------------------
    // Re-skew line
    // ------------------------------------------------------------------------

    wire [63:0] held_data;
    wire        held_valid;
    wire        fail_reskew;

    cpr_reskew u_reskew (
        .clk          (clk),
        .rst_n        (rst_n_q),
        .clear        (cfg_change),
        .deskew       (cfg_deskew_q),
        .in_data      (aligned_data),
        .in_valid     (aligned_valid),
        .out_data     (held_data),
        .out_valid    (held_valid),
        .bist_active  (bist_active_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_addr    (bist_addr_q),
        .bist_data    (bist_data_q),
        .bist_compare (bist_compare_q),
        .bist_expect  (bist_expect_q),
        .bist_fail    (fail_reskew)
    );

    // ------------------------------------------------------------------------
    // Derotator
    // ------------------------------------------------------------------------

    wire [63:0] derotated_data;
    wire        derotated_valid;

    cpr_derotator #(
        .N_ANGLES     (N_ANGLES),
        .COEFFICIENTS (COEFFICIENTS)
    ) u_derotator (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .in_data   (held_data),
        .in_valid  (held_valid),
        .phase     (delayed_phase),
        .out_data  (derotated_data),
        .out_valid (derotated_valid)
    );

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    // The data registers clear with their valid bits, because a reset in
    // traffic stops each valid one stage ahead of the data behind it.
    always @(posedge clk) begin
        if (!rst_n_q) begin
            tx_valid   <= 1'b0;
            tx_data    <= 64'd0;
            dist_valid <= 1'b0;
            dist       <= {N_ANGLES*DIST_W{1'b0}};
            bist_fail  <= 2'b00;
        end else begin
            tx_valid   <= derotated_valid;
            tx_data    <= derotated_data;
            dist_valid <= array_distance_valid;
            dist       <= array_distance;
            bist_fail  <= {fail_reskew, fail_deskew};
        end
    end

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // The flow stitches the scan chains and drives scan_out. test_mode has
    // no use inside the partition, and phase_valid is not read because the
    // derotator applies every phase.
    assign scan_out = 4'b0000;

endmodule

`end_keywords
