// ============================================================================
// cpr_tap.v : IEEE 1149.1 test access port with MBIST register
// ============================================================================

module cpr_tap (
    input         tck,
    input         trst_n,
    input         tms,
    input         tdi,
    output        tdo,
    input  [17:0] mbist_status,
    output        start_request,
    input         start_ack
);

    // ------------------------------------------------------------------------
    // Controller states and instructions
    // ------------------------------------------------------------------------

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0]  IDCODE       = 4'b0001;
    localparam [3:0]  MBIST        = 4'b1000;
    localparam [31:0] IDCODE_VALUE = 32'h1000_1001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [31:0] dr_shift;
    reg         start_request_q;
    reg         tdo_q;
    wire [17:0] status_sync;
    wire        ack_sync;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    always @* begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // State, instruction and start request clear asynchronously on trst_n,
    // so that they clear with tck stopped.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    cpr_sync #(
        .WIDTH (18)
    ) u_status_sync (
        .clk (tck),
        .d   (mbist_status),
        .q   (status_sync)
    );

    // IDCODE uses all 32 bits, MBIST the low 18 and BYPASS bit 0
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:  dr_shift <= IDCODE_VALUE;
                MBIST:   dr_shift <= {14'h0000, status_sync};
                default: dr_shift <= 32'h0000_0000;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:  dr_shift <= {tdi, dr_shift[31:1]};
                MBIST:   dr_shift <= {14'h0000, tdi, dr_shift[17:1]};
                default: dr_shift <= {31'h0000_0000, tdi};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Start request to the core
    // ------------------------------------------------------------------------

    cpr_sync u_ack_sync (
        .clk (tck),
        .d   (start_ack),
        .q   (ack_sync)
    );

    wire start = (state == UPDATE_DR) && (instruction == MBIST) && dr_shift[0];

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_request_q <= 1'b0;
        end else if (state == TEST_LOGIC_RESET || ack_sync) begin
            start_request_q <= 1'b0;
        end else if (start) begin
            start_request_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo_q <= dr_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo_q <= ir_shift[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo           = tdo_q;
    assign start_request = start_request_q;

endmodule
