// ============================================================================
// delay_lines_tb.sv : random run of both delay lines against release 1.1
// ============================================================================

`timescale 1ns/1ps

module delay_lines_tb;

    localparam int PHASE_W  = 7;
    localparam int N_ANGLES = 20;
    localparam int SUM_W    = 9;
    localparam int WINDOW_W = SUM_W + 3;
    localparam int CYCLES   = 5000;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Phase delay
    // ------------------------------------------------------------------------

    logic               delay_rst_n = 1'b0;
    logic [5:0]         deskew      = 6'd0;
    logic [PHASE_W-1:0] phase_in    = '0;
    wire  [PHASE_W-1:0] reference_phase;
    wire  [PHASE_W-1:0] ring_phase;

    cpr_phase_delay_ref #(
        .PHASE_W (PHASE_W)
    ) u_phase_reference (
        .clk       (clk),
        .rst_n     (delay_rst_n),
        .deskew    (deskew),
        .phase_in  (phase_in),
        .phase_out (reference_phase)
    );

    cpr_phase_delay #(
        .PHASE_W (PHASE_W)
    ) u_phase_ring (
        .clk       (clk),
        .rst_n     (delay_rst_n),
        .scan_en   (1'b0),
        .deskew    (deskew),
        .phase_in  (phase_in),
        .phase_out (ring_phase)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic                         window_rst_n = 1'b0;
    logic                         sum_valid    = 1'b0;
    logic [N_ANGLES*SUM_W-1:0]    sum          = '0;
    wire                          reference_valid;
    wire  [N_ANGLES*WINDOW_W-1:0] reference_window;
    wire                          ring_valid;
    wire  [N_ANGLES*WINDOW_W-1:0] ring_window;

    cpr_window_ref #(
        .N_ANGLES (N_ANGLES),
        .SUM_W    (SUM_W)
    ) u_window_reference (
        .clk          (clk),
        .rst_n        (window_rst_n),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .window_valid (reference_valid),
        .window       (reference_window)
    );

    cpr_window #(
        .N_ANGLES (N_ANGLES),
        .SUM_W    (SUM_W)
    ) u_window_ring (
        .clk          (clk),
        .rst_n        (window_rst_n),
        .scan_en      (1'b0),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .window_valid (ring_valid),
        .window       (ring_window)
    );

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // The phase delay is compared from 40 cycles after each reset, and the
    // window from the end of the first reset. Window resets last eight
    // cycles or more.
    int settled;
    int window_cycle;
    int delay_checks;
    int window_checks;
    int mismatches;

    always @(negedge clk) begin
        if (settled >= 40) begin
            delay_checks++;
            if (ring_phase !== reference_phase) begin
                if (mismatches < 10)
                    $display("phase delay differs at %0.1f ns: ring %h, shift register %h",
                             $realtime, ring_phase, reference_phase);
                mismatches++;
            end
        end
        if (window_cycle >= 8) begin
            window_checks++;
            if (ring_valid !== reference_valid || ring_window !== reference_window) begin
                if (mismatches < 10)
                    $display("window differs at %0.1f ns", $realtime);
                mismatches++;
            end
        end
    end

    always @(posedge clk) begin
        settled      <= delay_rst_n ? settled + 1 : 0;
        window_cycle <= window_cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int window_reset_left;

    initial begin
        settled           = 0;
        window_cycle      = 0;
        window_reset_left = 8 + $urandom_range(0, 4);
        repeat (CYCLES) begin
            @(negedge clk);
            delay_rst_n = ($urandom_range(0, 299) != 0) && window_cycle > 0;
            deskew      = ($urandom_range(0, 9) == 0) ? 6'($urandom_range(0, 63)) : deskew;
            phase_in    = PHASE_W'($urandom);
            if (window_reset_left > 0) begin
                window_rst_n = 1'b0;
                window_reset_left--;
            end else if ($urandom_range(0, 499) == 0) begin
                window_rst_n      = 1'b0;
                window_reset_left = 7 + $urandom_range(0, 8);
            end else begin
                window_rst_n = 1'b1;
            end
            sum_valid = $urandom_range(0, 3) != 0;
            foreach (sum[bit_index])
                sum[bit_index] = 1'($urandom);
        end

        if (mismatches == 0 && delay_checks > 0 && window_checks > 0) begin
            $display("CHECK PASS delay lines: %0d phase delay and %0d window cycles compared",
                     delay_checks, window_checks);
        end else begin
            $display("CHECK FAIL delay lines: %0d mismatches in %0d phase delay and %0d window cycles",
                     mismatches, delay_checks, window_checks);
            $error("delay lines differ from release 1.1");
        end
        $finish;
    end

endmodule
