// ============================================================================
// scan_shift_tb.sv : shift random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // CHAINS, LENGTH and INVERT, from the level's scan records
    `include "scan_expect.svh"

    localparam real HALF_PERIOD = 10.0;
    localparam int  OVERLAP     = 128;

    logic              clock   = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(HALF_PERIOD) clock = ~clock;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

`ifdef SCAN_TOP
    slioch_cpr dut (
        .clk       (clock),
        .rst_n     (1'b1),
        .rx_valid  (8'h00),
        .rx_data   (512'd0),
        .tx_valid  (),
        .tx_data   (),
        .rp_clk    (clock),
        .rp_rst_n  (1'b1),
        .rp_req    (1'b0),
        .rp_write  (1'b0),
        .rp_addr   (8'h00),
        .rp_wdata  (32'd0),
        .rp_ack    (),
        .rp_rdata  (),
        .tck       (clock),
        .trst_n    (1'b1),
        .tms       (1'b1),
        .tdi       (1'b0),
        .tdo       (),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    cpr_subcarrier dut (
        .clk          (clock),
        .rst_n        (1'b1),
        .cfg_enable   (1'b0),
        .cfg_deskew   (6'd0),
        .rx_valid     (1'b0),
        .rx_data      (64'd0),
        .tx_valid     (),
        .tx_data      (),
        .dist_valid   (),
        .phase_valid  (1'b0),
        .phase        ('0),
        .bist_active  (1'b0),
        .bist_write   (1'b0),
        .bist_read    (1'b0),
        .bist_addr    (6'd0),
        .bist_data    (1'b0),
        .bist_compare (1'b0),
        .bist_expect  (1'b0),
        .bist_fail    (),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Every SDFHx1 inverts, so a chain returns its input after LENGTH cycles,
    // complemented where INVERT is 1.
    int longest;
    int cycles;
    bit history [CHAINS][];
    int matched [CHAINS];
    int compared [CHAINS];
    int failed_chains;

    initial begin
        longest = 0;
        foreach (LENGTH[k])
            if (LENGTH[k] > longest)
                longest = LENGTH[k];
        cycles = longest + OVERLAP;
        foreach (history[k]) begin
            history[k]  = new[cycles];
            matched[k]  = 0;
            compared[k] = 0;
        end

        for (int t = 0; t < cycles; t++) begin
            foreach (history[k]) begin
                history[k][t] = 1'($urandom);
                scan_in[k]    = history[k][t];
            end
            @(posedge clock);
            @(negedge clock);
            foreach (history[k]) begin
                if (t + 1 >= LENGTH[k]) begin
                    compared[k]++;
                    if (scan_out[k] === (history[k][t + 1 - LENGTH[k]] ^ INVERT[k]))
                        matched[k]++;
                end
            end
        end

        failed_chains = 0;
        foreach (history[k]) begin
            $display("scan chain %2d: %4d flops, %s, %0d of %0d bits returned: %s", k, LENGTH[k],
                     INVERT[k] ? "inverting" : "non-inverting", matched[k], compared[k],
                     (compared[k] > 0 && matched[k] == compared[k]) ? "ok" : "FAIL");
            if (compared[k] == 0 || matched[k] != compared[k])
                failed_chains++;
        end
        if (failed_chains == 0) begin
            $display("CHECK PASS scan shift: %0d chains", CHAINS);
        end else begin
            $display("CHECK FAIL scan shift: %0d of %0d chains", failed_chains, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
