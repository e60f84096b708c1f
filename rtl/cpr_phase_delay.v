// ============================================================================
// cpr_phase_delay.v : phase delay of 40 - deskew cycles
// ============================================================================

module cpr_phase_delay #(
    parameter PHASE_W = 6
) (
    input                clk,
    input                rst_n,
    input  [5:0]         deskew,
    input  [PHASE_W-1:0] phase_in,
    output [PHASE_W-1:0] phase_out
);

    // ------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------

    // The select lags the deskew setting by two cycles, as the re-skew read
    // pointer does, so a word read across a deskew change keeps its own phase.
    reg [5:0] tap_early;
    reg [5:0] tap;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_early <= 6'd0;
            tap       <= 6'd0;
        end else begin
            tap_early <= deskew;
            tap       <= tap_early;
        end
    end

    // ------------------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------------------

    // Slot k holds the phase of 40 - k cycles ago, and slot 40 is the input.
    reg [40*PHASE_W-1:0] line;

    always @(posedge clk) begin
        line <= {phase_in, line[40*PHASE_W-1:PHASE_W]};
    end

    // Selects above 40 are outside the deskew range and take the input.
    wire [64*PHASE_W-1:0] taps = {{24{phase_in}}, line};

    assign phase_out = taps[tap*PHASE_W +: PHASE_W];

endmodule
