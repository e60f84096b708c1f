// ============================================================================
// mbist_timing_tb.sv : tck and clk counts of a BIST run
// ============================================================================

`timescale 1ns/1ps

module mbist_timing_tb;

    mbist_netlist_tb bench ();

    localparam logic [3:0] IR_MBIST    = 4'b1000;
    localparam int         STATUS_BITS = 18;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    function automatic tap_state_t next_state(tap_state_t state, logic mode);
        case (state)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Test access port, followed from its pins
    // ------------------------------------------------------------------------

    tap_state_t             state = TEST_LOGIC_RESET;
    logic [3:0]             ir_in;
    logic [3:0]             instruction = 4'b0001;
    logic [STATUS_BITS-1:0] dr_in;
    logic [STATUS_BITS-1:0] captured;
    int                     captured_bits;
    int                     capture_edge;
    int                     tck_edges;
    int                     clk_edges;
    bit                     started;

    always @(posedge bench.tck or negedge bench.trst_n) begin
        if (!bench.trst_n) begin
            state       <= TEST_LOGIC_RESET;
            instruction <= 4'b0001;
            tck_edges   <= 0;
        end else begin
            tck_edges <= tck_edges + 1;
            case (state)
                TEST_LOGIC_RESET: instruction <= 4'b0001;
                SHIFT_IR:         ir_in <= {bench.tdi, ir_in[3:1]};
                UPDATE_IR:        instruction <= ir_in;
                CAPTURE_DR: begin
                    captured_bits <= 0;
                    capture_edge  <= tck_edges + 1;
                end
                SHIFT_DR: begin
                    dr_in <= {bench.tdi, dr_in[STATUS_BITS-1:1]};
                    if (instruction == IR_MBIST && captured_bits < STATUS_BITS) begin
                        captured[captured_bits] <= bench.tdo;
                        captured_bits <= captured_bits + 1;
                        if (captured_bits == STATUS_BITS - 1)
                            $display("mbist timing: status capture tck %0d done %b busy %b flags %b",
                                     capture_edge, captured[0], captured[1],
                                     {bench.tdo, captured[STATUS_BITS-2:2]});
                    end
                end
                UPDATE_DR:
                    if (instruction == IR_MBIST && dr_in[0] && !started) begin
                        started <= 1'b1;
                        $display("mbist timing: start tck %0d clk %0d", tck_edges + 1, clk_edges);
                    end
                default: ;
            endcase
            state <= next_state(state, bench.tms);
        end
    end

    // ------------------------------------------------------------------------
    // Operations at the partitions' BIST pins
    // ------------------------------------------------------------------------

    // The pins are sampled at the falling edge of clk, in the cycle that
    // follows clk_edges rising edges.
    wire [7:0] active_pins = {bench.dut.u_sc7.bist_active, bench.dut.u_sc6.bist_active,
                              bench.dut.u_sc5.bist_active, bench.dut.u_sc4.bist_active,
                              bench.dut.u_sc3.bist_active, bench.dut.u_sc2.bist_active,
                              bench.dut.u_sc1.bist_active, bench.dut.u_sc0.bist_active};
    wire [7:0] read_pins   = {bench.dut.u_sc7.bist_read, bench.dut.u_sc6.bist_read,
                              bench.dut.u_sc5.bist_read, bench.dut.u_sc4.bist_read,
                              bench.dut.u_sc3.bist_read, bench.dut.u_sc2.bist_read,
                              bench.dut.u_sc1.bist_read, bench.dut.u_sc0.bist_read};
    wire [7:0] write_pins  = {bench.dut.u_sc7.bist_write, bench.dut.u_sc6.bist_write,
                              bench.dut.u_sc5.bist_write, bench.dut.u_sc4.bist_write,
                              bench.dut.u_sc3.bist_write, bench.dut.u_sc2.bist_write,
                              bench.dut.u_sc1.bist_write, bench.dut.u_sc0.bist_write};

    int reads;
    int writes;
    int first_operation = -1;
    int last_operation  = -1;
    int first_active    = -1;
    int last_active     = -1;
    int done_clk = -1;
    int done_tck = -1;
    int tck_at_edge [2];
    int unequal;
    bit reported;

    // Done is read at the controller's own register, whose name every
    // release's netlist keeps.
    wire done_core = !bench.dut.\u_mbist.done_q$_SDFFE_PP0P_ .QN;

    always @(posedge bench.clk) begin
        clk_edges      <= clk_edges + 1;
        tck_at_edge[1] <= tck_at_edge[0];
        tck_at_edge[0] <= tck_edges;
    end

    always @(negedge bench.clk) begin
        if (!(active_pins inside {8'h00, 8'hFF}) || !(read_pins inside {8'h00, 8'hFF}) ||
            !(write_pins inside {8'h00, 8'hFF}))
            unequal++;
        if (started && active_pins[0]) begin
            if (first_active < 0)
                first_active = clk_edges;
            last_active = clk_edges;
        end
        if (started && (read_pins[0] || write_pins[0])) begin
            if (first_operation < 0)
                first_operation = clk_edges;
            last_operation = clk_edges;
            reads  += read_pins[0];
            writes += write_pins[0];
        end

        if (started && done_clk < 0 && first_active >= 0 && done_core === 1'b1) begin
            done_clk = clk_edges;
            done_tck = tck_at_edge[0];
        end
        if (started && !reported && last_active >= 0 && !active_pins[0] && done_clk >= 0) begin
            reported = 1'b1;
            $display("mbist timing: operations reads %0d writes %0d first clk %0d last clk %0d",
                     reads, writes, first_operation, last_operation);
            $display("mbist timing: active clk %0d to %0d, done clk %0d tck %0d, pins unequal in %0d cycles",
                     first_active, last_active, done_clk, done_tck, unequal);
        end
    end

endmodule
