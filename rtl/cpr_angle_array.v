// ============================================================================
// cpr_angle_array.v : symbol select and one distance unit per angle
// ============================================================================

module cpr_angle_array #(
    parameter                    N_ANGLES     = 20,
    parameter                    DIST_W       = 6,
    parameter                    DIST_SHIFT   = 5,
    parameter [18*N_ANGLES-1:0]  COEFFICIENTS = {N_ANGLES{18'd128}}
) (
    input                            clk,
    input                            rst_n,
    input                            enable,
    input                            scan_en,
    input      [15:0]                symbol_x0,
    input      [15:0]                symbol_y0,
    input                            symbol_valid,
    output     [N_ANGLES*DIST_W-1:0] distance,
    output                           distance_valid
);

    // ------------------------------------------------------------------------
    // Polarization toggle
    // ------------------------------------------------------------------------

    // The toggle runs on the free clock and leaves reset selecting Y0, so
    // X0 is taken exactly when the aligned time of the word is even.
    reg select_y;

    always @(posedge clk) begin
        if (!rst_n)
            select_y <= 1'b1;
        else
            select_y <= !select_y;
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The clock keeps running while any word is in flight, so a disable
    // never strands a valid distance in the pipeline.
    reg       select_valid;
    reg [4:0] stage_valid;

    wire busy        = symbol_valid || select_valid || (stage_valid != 5'd0);
    wire gate_enable = enable || busy || !rst_n;
    wire gated_clk;

    cpr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Symbol select and valid pipeline
    // ------------------------------------------------------------------------

    // One copy of the select register drives each group of four angle
    // units, so no copy carries the load of the whole array.
    localparam GROUPS = (N_ANGLES + 3) / 4;

    wire [15:0]          selected = select_y ? symbol_y0 : symbol_x0;
    reg  [16*GROUPS-1:0] symbol;

    always @(posedge gated_clk) begin
        symbol <= {GROUPS{selected}};
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            stage_valid  <= 5'd0;
        end else begin
            select_valid <= symbol_valid;
            stage_valid  <= {stage_valid[3:0], select_valid};
        end
    end

    assign distance_valid = stage_valid[4];

    // ------------------------------------------------------------------------
    // Angle units
    // ------------------------------------------------------------------------

    genvar b;

    generate
        for (b = 0; b < N_ANGLES; b = b + 1) begin : g_angle
            cpr_angle_unit #(
                .COSINE     (COEFFICIENTS[18*b +: 9]),
                .SINE       (COEFFICIENTS[18*b+9 +: 9]),
                .DIST_W     (DIST_W),
                .DIST_SHIFT (DIST_SHIFT)
            ) u_unit (
                .clk          (gated_clk),
                .symbol_i     (symbol[16*(b/4) +: 8]),
                .symbol_q     (symbol[16*(b/4)+8 +: 8]),
                .valid_s4     (stage_valid[3]),
                .distance     (distance[DIST_W*b +: DIST_W])
            );
        end
    endgenerate

endmodule
