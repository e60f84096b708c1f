// ============================================================================
// revision_tb.sv : ID read and IDCODE scan of the top netlist
// ============================================================================

`timescale 1ns/1ps

module revision_tb;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam int         IDCODE_BITS     = 32;
    localparam real        ACK_TIMEOUT_NS  = 3000.0;

    logic clk      = 1'b0;
    logic rp_clk   = 1'b0;
    logic tck      = 1'b0;
    logic rst_n    = 1'b0;
    logic rp_rst_n = 1'b0;
    logic trst_n   = 1'b0;
    logic tms      = 1'b1;
    logic tdi      = 1'b0;
    logic rp_req   = 1'b0;
    wire  rp_ack;
    wire  [31:0] rp_rdata;
    wire  tdo;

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
        .tx_valid  (),
        .tx_data   (),
        .rp_clk    (rp_clk),
        .rp_rst_n  (rp_rst_n),
        .rp_req    (rp_req),
        .rp_write  (1'b0),
        .rp_addr   (ADDR_ID),
        .rp_wdata  (32'h0),
        .rp_ack    (rp_ack),
        .rp_rdata  (rp_rdata),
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
    // Register port
    // ------------------------------------------------------------------------

    // Request and acknowledge on falling edges of rp_clk, as the host does
    task automatic read_id(output logic [31:0] value, output bit acknowledged);
        realtime start;
        value        = 'x;
        acknowledged = 1'b0;
        @(negedge rp_clk);
        rp_req = 1'b1;
        start  = $realtime;
        while (rp_ack !== 1'b1 && $realtime - start < ACK_TIMEOUT_NS)
            @(negedge rp_clk);
        if (rp_ack !== 1'b1) begin
            rp_req = 1'b0;
            return;
        end
        value  = rp_rdata;
        rp_req = 1'b0;
        start  = $realtime;
        while (rp_ack !== 1'b0 && $realtime - start < ACK_TIMEOUT_NS)
            @(negedge rp_clk);
        acknowledged = (rp_ack === 1'b0);
    endtask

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

    // From Test-Logic-Reset, where IDCODE is the instruction, to Run-Test/Idle
    task automatic scan_idcode(output logic [IDCODE_BITS-1:0] captured);
        logic unused;
        logic bit_out;
        captured = '0;
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < IDCODE_BITS; i++) begin
            tap_step(i == IDCODE_BITS - 1, 1'b0, bit_out);
            captured[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic [31:0]            expected_id;
    logic [31:0]            expected_idcode;
    logic [31:0]            id;
    logic [IDCODE_BITS-1:0] idcode;
    bit                     acknowledged;
    bit                     expectations;

    initial begin
        expectations = $value$plusargs("expect_id=%h", expected_id);
        expectations = $value$plusargs("expect_idcode=%h", expected_idcode) && expectations;

        repeat (150) @(posedge clk);
        @(negedge tck);
        trst_n   = 1'b1;
        rp_rst_n = 1'b1;
        rst_n    = 1'b1;
        repeat (100) @(posedge clk);

        fork
            read_id(id, acknowledged);
            scan_idcode(idcode);
        join

        $display("revision: ID %h IDCODE %h", id, idcode);
        if (!expectations) begin
            $display("CHECK FAIL revision: +expect_id and +expect_idcode must both be given");
            $error("no expected values");
        end else if (!acknowledged) begin
            $display("CHECK FAIL revision: the read of ID got no complete handshake");
            $error("register port handshake");
        end else if (id !== expected_id || idcode !== expected_idcode) begin
            $display("CHECK FAIL revision: ID %h IDCODE %h, expected %h and %h", id, idcode, expected_id,
                     expected_idcode);
            $error("revision fields wrong");
        end else begin
            $display("CHECK PASS revision: ID %h IDCODE %h", id, idcode);
        end
        $finish;
    end

endmodule
