// ============================================================================
// mbist_netlist_tb.sv : March C- on the netlist from the test port
// ============================================================================

`timescale 1ns/1ps

module mbist_netlist_tb;

    localparam logic [3:0] IR_MBIST     = 4'b1000;
    localparam int         STATUS_BITS  = 18;
    localparam int         POLL_LIMIT   = 40;

    logic clk      = 1'b0;
    logic rp_clk   = 1'b0;
    logic tck      = 1'b0;
    logic rst_n    = 1'b0;
    logic rp_rst_n = 1'b0;
    logic trst_n   = 1'b0;
    logic tms      = 1'b1;
    logic tdi      = 1'b0;
    wire  tdo;
    wire  [7:0] tx_valid;

    always #0.5 clk = ~clk;
    initial begin
        #1.3;
        forever #5.0 rp_clk = ~rp_clk;
    end
    initial begin
        #2.7;
        forever #10.0 tck = ~tck;
    end

    slioch_cpr dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_valid  (8'h00),
        .rx_data   (512'd0),
        .tx_valid  (tx_valid),
        .tx_data   (),
        .rp_clk    (rp_clk),
        .rp_rst_n  (rp_rst_n),
        .rp_req    (1'b0),
        .rp_write  (1'b0),
        .rp_addr   (8'h00),
        .rp_wdata  (32'h0),
        .rp_ack    (),
        .rp_rdata  (),
        .tck       (tck),
        .trst_n    (trst_n),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (38'd0),
        .scan_out  ()
    );

    // ------------------------------------------------------------------------
    // Test access port
    // ------------------------------------------------------------------------

    task automatic tap_step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_instruction(input logic [3:0] code);
        logic unused;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, code[i], unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic tap_data(input logic [STATUS_BITS-1:0] value, output logic [STATUS_BITS-1:0] captured);
        logic unused;
        logic bit_out;
        captured = '0;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < STATUS_BITS; i++) begin
            tap_step(i == STATUS_BITS - 1, value[i], bit_out);
            captured[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // +sram_fault=K plants the fault in the SRAM model and +expect_fault=K
    // states the flag that the run must raise; a clean run expects none.
    int               expected_fault;
    bit               expect_fault;
    logic [15:0]      expected_flags;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] unused_status;
    int               polls;
    int               valid_during_run;
    bit               running;

    always @(negedge clk)
        if (running && tx_valid !== 8'h00)
            valid_during_run++;

    initial begin
        expect_fault   = $value$plusargs("expect_fault=%d", expected_fault);
        expected_flags = expect_fault ? 16'(1) << expected_fault : 16'h0000;

        repeat (150) @(posedge clk);
        @(negedge tck);
        trst_n   = 1'b1;
        rp_rst_n = 1'b1;
        rst_n    = 1'b1;
        repeat (100) @(posedge clk);

        tap_step(1'b0, 1'b0, unused_status[0]);
        tap_instruction(IR_MBIST);
        running = 1'b1;
        tap_data(18'h00001, unused_status);

        // Status scans shift in 0, which leaves the run alone
        status = '0;
        polls  = 0;
        while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
            repeat (5) @(negedge tck);
            tap_data(18'h00000, status);
            polls++;
        end
        running = 1'b0;

        $display("memory BIST: %0d status scans, done %b, busy %b, fail flags %b, expected %b", polls,
                 status[0], status[1], status[17:2], expected_flags);
        if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
            $display("CHECK FAIL memory BIST: no completed run");
            $error("memory BIST did not complete");
        end else if (status[17:2] !== expected_flags) begin
            $display("CHECK FAIL memory BIST: fail flags %b, expected %b", status[17:2], expected_flags);
            $error("memory BIST flags wrong");
        end else if (valid_during_run != 0) begin
            $display("CHECK FAIL memory BIST: tx_valid high in %0d cycles of the run", valid_during_run);
            $error("valid words during the run");
        end else begin
            $display("CHECK PASS memory BIST: sixteen macros, fail flags %b", status[17:2]);
        end
        $finish;
    end

endmodule
