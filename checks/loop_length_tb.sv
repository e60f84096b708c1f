// ============================================================================
// loop_length_tb.sv : estimate loop from distance to phase port
// ============================================================================

`timescale 1ns/1ps

module loop_length_tb;

    // Bound of the specification, from the partition's distance port register
    // to the phase port register of every partition
    localparam int LOOP_LIMIT  = 11;
    localparam int SUBCARRIERS = 8;

    // 16-QAM corner (72, 72) turned by 30 degrees, so that the minimum
    // distance moves well away from the reset estimate at zero phase
    localparam logic [7:0]  TURNED_I = 8'sd26;
    localparam logic [7:0]  TURNED_Q = 8'sd98;
    localparam logic [15:0] SYMBOL   = {TURNED_Q, TURNED_I};

    logic         clk      = 1'b0;
    logic         rst_n    = 1'b0;
    logic [7:0]   rx_valid = 8'h00;
    logic [511:0] rx_data  = '0;

    always #0.5 clk = ~clk;

    slioch_cpr dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_valid  (),
        .tx_data   (),
        .rp_clk    (1'b0),
        .rp_rst_n  (1'b0),
        .rp_req    (1'b0),
        .rp_write  (1'b0),
        .rp_addr   (8'h00),
        .rp_wdata  (32'h0),
        .rp_ack    (),
        .rp_rdata  (),
        .tck       (1'b0),
        .trst_n    (1'b0),
        .tms       (1'b1),
        .tdi       (1'b0),
        .tdo       (),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (38'd0),
        .scan_out  ()
    );

    // ------------------------------------------------------------------------
    // Cycle count and the two ends of the loop
    // ------------------------------------------------------------------------

    int cycle;
    always @(posedge clk)
        cycle <= cycle + 1;

    // Phase port register of every partition, read through the hierarchy
    wire [6:0] phase_port [SUBCARRIERS];
    assign phase_port[0] = dut.u_sc0.phase_q;
    assign phase_port[1] = dut.u_sc1.phase_q;
    assign phase_port[2] = dut.u_sc2.phase_q;
    assign phase_port[3] = dut.u_sc3.phase_q;
    assign phase_port[4] = dut.u_sc4.phase_q;
    assign phase_port[5] = dut.u_sc5.phase_q;
    assign phase_port[6] = dut.u_sc6.phase_q;
    assign phase_port[7] = dut.u_sc7.phase_q;

    int        distance_cycle;
    int        phase_cycle [SUBCARRIERS];
    logic [6:0] phase_before;
    bit        watching;

    // Both ends are sampled in the middle of the cycle that holds them.
    always @(negedge clk) begin
        if (watching) begin
            if (distance_cycle < 0 && dut.distance_valid[0] === 1'b1)
                distance_cycle = cycle;
            for (int k = 0; k < SUBCARRIERS; k++)
                if (phase_cycle[k] < 0 && phase_port[k] !== phase_before)
                    phase_cycle[k] = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // One distance step on subcarrier 0
    // ------------------------------------------------------------------------

    int longest;
    int missing;

    initial begin
        distance_cycle = -1;
        foreach (phase_cycle[k])
            phase_cycle[k] = -1;

        repeat (100) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);

        @(negedge clk);
        phase_before = phase_port[0];
        watching     = 1'b1;
        rx_valid[0]  = 1'b1;
        rx_data[63:0] = {4{SYMBOL}};
        repeat (16) @(negedge clk);
        rx_valid[0] = 1'b0;
        repeat (100) @(negedge clk);

        longest = 0;
        missing = 0;
        foreach (phase_cycle[k]) begin
            if (phase_cycle[k] < 0 || distance_cycle < 0) begin
                missing++;
            end else if (phase_cycle[k] - distance_cycle > longest) begin
                longest = phase_cycle[k] - distance_cycle;
            end
            $display("partition %0d: distance port in cycle %0d, phase port %h -> %h in cycle %0d", k,
                     distance_cycle, phase_before, phase_port[k], phase_cycle[k]);
        end

        if (missing > 0) begin
            $display("CHECK FAIL estimate loop: the step reached %0d of %0d phase ports",
                     SUBCARRIERS - missing, SUBCARRIERS);
            $error("estimate loop not measured");
        end else if (longest > LOOP_LIMIT) begin
            $display("CHECK FAIL estimate loop: %0d cycles, limit %0d", longest, LOOP_LIMIT);
            $error("estimate loop too long");
        end else begin
            $display("CHECK PASS estimate loop: %0d cycles, limit %0d", longest, LOOP_LIMIT);
        end
        $finish;
    end

endmodule
