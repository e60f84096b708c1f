// ============================================================================
// phase_delay_miter.sv : word ring against the shift register
// ============================================================================

module phase_delay_miter #(
    parameter PHASE_W = 7
) (
    input               rst_n,
    input [5:0]         deskew,
    input [PHASE_W-1:0] phase_in
);

    // Clock of two proof steps
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire [PHASE_W-1:0] reference_phase;
    wire [PHASE_W-1:0] ring_phase;

    cpr_phase_delay_ref #(
        .PHASE_W (PHASE_W)
    ) u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .deskew    (deskew),
        .phase_in  (phase_in),
        .phase_out (reference_phase)
    );

    // Functional mode
    cpr_phase_delay #(
        .PHASE_W (PHASE_W)
    ) u_ring (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .deskew    (deskew),
        .phase_in  (phase_in),
        .phase_out (ring_phase)
    );

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The first edge samples rst_n low. After that rst_n is free.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Cycles since the last edge that sampled rst_n low, up to 40. The ring
    // has then written every word that a tap below 40 selects.
    reg [5:0] settled = 6'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            settled <= 6'd0;
        end else if (settled != 6'd40) begin
            settled <= settled + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        if (settled == 6'd40) begin
            assert (ring_phase == reference_phase);
        end
    end

endmodule
