// ============================================================================
// phase_delay_miter.sv : word ring against the shift register
// ============================================================================

module phase_delay_miter #(
    parameter PHASE_W    = 7,
    parameter INVARIANTS = 0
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
    // Internal state
    // ------------------------------------------------------------------------

    // prove.py drives these from the units' registers after flattening,
    // because the proof frontend takes no hierarchical names.
    wire [40*PHASE_W-1:0] reference_line;
    wire [5:0]            reference_tap_early;
    wire [5:0]            reference_tap;
    wire [40*PHASE_W-1:0] ring_line;
    wire [5:0]            ring_write_pointer;
    wire [5:0]            ring_tap_early;
    wire [5:0]            ring_tap;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        if (settled == 6'd40) begin
            assert (ring_phase == reference_phase);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // Only the induction jobs set INVARIANTS, because these assertions slow
    // the bounded jobs' word-level solver past the time-out.
    genvar age;

    generate
        if (INVARIANTS) begin : g_invariants

            // A tap of 40 - settled or more reads a word written since the reset.
            always @* begin
                if (started && (ring_tap >= 6'd40 || 6'd39 - ring_tap < settled)) begin
                    assert (ring_phase == reference_phase);
                end
            end

            // Pointer and tap select
            always @* begin
                assert (settled <= 6'd40);
                if (!started) begin
                    assert (settled == 6'd0);
                end else begin
                    assert (ring_write_pointer < 6'd40);
                    assert (ring_tap_early == reference_tap_early);
                    assert (ring_tap == reference_tap);
                end
            end

            // Ring word against shift register stage, by age. The word written
            // at the last edge is at write_pointer - 1 and matches stage 39.
            for (age = 0; age < 40; age = age + 1) begin : g_age
                wire [6:0] place = {1'b0, ring_write_pointer} + 7'd39 - age;
                wire [5:0] index = (place >= 7'd40) ? place[5:0] - 6'd40 : place[5:0];

                always @* begin
                    if (started && age < settled) begin
                        assert (ring_line[index*PHASE_W +: PHASE_W] == reference_line[(39-age)*PHASE_W +: PHASE_W]);
                    end
                end
            end

        end
    endgenerate

endmodule
