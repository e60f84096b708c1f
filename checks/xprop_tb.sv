// ============================================================================
// xprop_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam int SUBCARRIERS = 8;

    // Minimum reset lengths of the specification
    localparam int CORE_RESET_CYCLES = 100;
    localparam int PORT_RESET_CYCLES = 4;
    localparam int TAP_RESET_CYCLES  = 3;

    logic         clk      = 1'b0;
    logic         rp_clk   = 1'b0;
    logic         tck      = 1'b0;
    logic         rst_n    = 1'b1;
    logic         rp_rst_n = 1'b1;
    logic         trst_n   = 1'b1;
    logic [7:0]   rx_valid = 8'h00;
    logic [511:0] rx_data  = '0;
    logic         rp_req   = 1'b0;
    logic         rp_write = 1'b0;
    logic [7:0]   rp_addr  = 8'h00;
    logic [31:0]  rp_wdata = 32'h0;
    logic         tms      = 1'b1;
    logic         tdi      = 1'b0;
    wire  [7:0]   tx_valid;
    wire  [511:0] tx_data;
    wire          rp_ack;
    wire  [31:0]  rp_rdata;
    wire          tdo;
    wire  [37:0]  scan_out;

    // Periods of the func mode, started apart so no two clocks share edges
    always #0.5  clk    = ~clk;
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
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .rp_clk    (rp_clk),
        .rp_rst_n  (rp_rst_n),
        .rp_req    (rp_req),
        .rp_write  (rp_write),
        .rp_addr   (rp_addr),
        .rp_wdata  (rp_wdata),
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
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    // Each output is watched from the end of the minimum length of the reset
    // that clears it, at every falling edge of clk from then on. The
    // partitions' own control outputs are watched at the top's wires.
    bit core_armed;
    bit port_armed;
    bit tap_armed;
    int unknown_count;
    int checked_cycles;

    task automatic report_unknown(input string name, input string value);
        if (unknown_count < 20)
            $display("unknown %s = %s at %0.1f ns", name, value, $realtime);
        unknown_count++;
    endtask

    int valid_words;

    always @(negedge clk) begin
        if (core_armed) begin
            checked_cycles++;
            valid_words += $countones(tx_valid);
            if ($isunknown(tx_valid))
                report_unknown("tx_valid", $sformatf("%b", tx_valid));
            if ($isunknown(dut.distance_valid))
                report_unknown("partition dist_valid", $sformatf("%b", dut.distance_valid));
            if ($isunknown(dut.phase_valid))
                report_unknown("partition phase_valid", $sformatf("%b", dut.phase_valid));
            if ($isunknown(dut.partition_fail))
                report_unknown("partition bist_fail", $sformatf("%b", dut.partition_fail));
            if ($isunknown(scan_out))
                report_unknown("scan_out", $sformatf("%b", scan_out));
        end
        if (port_armed && $isunknown(rp_ack))
            report_unknown("rp_ack", $sformatf("%b", rp_ack));
        if (tap_armed && $isunknown(tdo))
            report_unknown("tdo", $sformatf("%b", tdo));
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pulse_core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        core_cycles(CORE_RESET_CYCLES);
        core_armed = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic pulse_port_reset();
        @(negedge rp_clk);
        rp_rst_n = 1'b0;
        repeat (PORT_RESET_CYCLES) @(posedge rp_clk);
        port_armed = 1'b1;
        @(negedge rp_clk);
        rp_rst_n = 1'b1;
    endtask

    task automatic pulse_tap_reset();
        @(negedge tck);
        trst_n = 1'b0;
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        tap_armed = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
    endtask

    logic [31:0] read_data;

    // Expected ID register and IDCODE, replaced by +id_value=HEX and
    // +idcode_value=HEX on a later release
    logic [31:0] id_value     = 32'h4350_5201;
    logic [31:0] idcode_value = 32'h1000_1001;

    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
        int waited;
        @(negedge rp_clk);
        rp_write = write;
        rp_addr  = address;
        rp_wdata = data;
        rp_req   = 1'b1;
        waited   = 0;
        while (rp_ack !== 1'b1 && waited < 50) begin
            @(negedge rp_clk);
            waited++;
        end
        read_data = rp_rdata;
        rp_req    = 1'b0;
        while (rp_ack !== 1'b0 && waited < 100) begin
            @(negedge rp_clk);
            waited++;
        end
        if (waited >= 100)
            $display("register port: handshake of address %h did not complete", address);
    endtask

    task automatic tap_step(input logic mode, input logic data);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, code[i]);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    logic [31:0] tap_out;

    task automatic tap_data(input int length, input logic [31:0] value);
        tap_out = '0;
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, value[i]);
            tap_out[i] = tdo;
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // Random 16-QAM words on every subcarrier; +inject_x=K drives rx_valid[K]
    // unknown for one cycle, the negative case of this check.
    int inject_index;
    bit inject;

    task automatic traffic(input int count);
        for (int n = 0; n < count; n++) begin
            @(negedge clk);
            for (int k = 0; k < SUBCARRIERS; k++) begin
                rx_valid[k] = 1'($urandom);
                for (int s = 0; s < 8; s++)
                    rx_data[64*k + 8*s +: 8] = 8'(($urandom % 4) * 48 - 72);
            end
            if (inject && n == count / 2) begin
                rx_valid[inject_index] = 1'bx;
                $display("unknown driven on rx_valid[%0d] at %0.1f ns", inject_index, $realtime);
            end
        end
        @(negedge clk);
        rx_valid = 8'h00;
    endtask

    // A stimulus that did not take effect fails the run, so that a pass
    // always rests on exercised interfaces.
    int stimulus_faults;

    task automatic stimulus_fault(input string message);
        $display("stimulus fault: %s", message);
        stimulus_faults++;
    endtask

    initial begin
        inject = $value$plusargs("inject_x=%d", inject_index);
        void'($value$plusargs("id_value=%h", id_value));
        void'($value$plusargs("idcode_value=%h", idcode_value));

        // Each reset alone from an unknown start
        core_cycles(20);
        pulse_core_reset();
        core_cycles(10);
        pulse_port_reset();
        core_cycles(10);
        pulse_tap_reset();

        // Every interface after reset
        register_access(1'b1, 8'h05, 32'h1234_5678);
        register_access(1'b0, 8'h05, 32'h0);
        if (read_data !== 32'h1234_5678)
            stimulus_fault($sformatf("SCRATCH register read %h", read_data));
        register_access(1'b0, 8'h00, 32'h0);
        if (read_data !== id_value)
            stimulus_fault($sformatf("ID register read %h", read_data));
        tap_step(1'b0, 1'b0);
        tap_data(32, 32'h0);
        if (tap_out !== idcode_value)
            stimulus_fault($sformatf("IDCODE read %h, expected %h", tap_out, idcode_value));
        traffic(200);
        core_cycles(80);

        // Memory BIST started and polled from the test access port
        tap_instruction(4'b1000);
        tap_data(18, 32'h1);
        core_cycles(1000);
        tap_data(18, 32'h0);
        if (tap_out[1:0] !== 2'b01)
            stimulus_fault($sformatf("memory BIST status %b", tap_out[17:0]));
        register_access(1'b0, 8'h03, 32'h0);

        // Resets again in traffic, each alone
        fork
            traffic(300);
            begin
                core_cycles(60);
                pulse_core_reset();
            end
        join
        fork
            traffic(100);
            pulse_port_reset();
        join
        fork
            traffic(100);
            pulse_tap_reset();
        join
        core_cycles(100);

        if (valid_words == 0)
            stimulus_fault("no valid word left the block");

        if (unknown_count == 0 && stimulus_faults == 0 && checked_cycles > 0) begin
            $display("CHECK PASS four-state: control outputs known over %0d cycles after reset, %0d valid words out",
                     checked_cycles, valid_words);
        end else begin
            $display("CHECK FAIL four-state: %0d unknown samples of control outputs, %0d stimulus faults",
                     unknown_count, stimulus_faults);
            $error("unknown control output after reset");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("CHECK FAIL four-state: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
