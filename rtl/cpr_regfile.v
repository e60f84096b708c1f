// ============================================================================
// cpr_regfile.v : core register file and access handshake
// ============================================================================

module cpr_regfile #(
    parameter N_ANGLES = 20,
    parameter DIST_W   = 6,
    parameter PHASE_W  = $clog2(N_ANGLES) + 2
) (
    input                    clk,
    input                    rst_n,
    input                    request,
    input                    write,
    input  [7:0]             address,
    input  [31:0]            write_data,
    output                   ack,
    output [31:0]            read_data,
    input                    mbist_busy,
    input                    mbist_done,
    input  [15:0]            mbist_fail,
    input                    estimate_valid,
    input  [PHASE_W-1:0]     estimate,
    output [7:0]             cfg_enable,
    output [47:0]            cfg_deskew
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [7:0]  ADDR_ID      = 8'h00;
    localparam [7:0]  ADDR_CONFIG  = 8'h01;
    localparam [7:0]  ADDR_ENABLE  = 8'h02;
    localparam [7:0]  ADDR_STATUS  = 8'h03;
    localparam [7:0]  ADDR_PHASE   = 8'h04;
    localparam [7:0]  ADDR_SCRATCH = 8'h05;
    localparam [4:0]  PAGE_DESKEW  = 5'b00001;

    localparam [31:0] ID_VALUE     = 32'h4350_5201;
    localparam [7:0]  ANGLES_BYTE  = N_ANGLES;
    localparam [7:0]  DIST_BYTE    = DIST_W;
    localparam [31:0] CONFIG_VALUE = {16'h0000, ANGLES_BYTE, DIST_BYTE};
    localparam [5:0]  DESKEW_MAX   = 6'd40;

    reg         ack_q;
    reg  [31:0] hold_q;
    reg  [7:0]  enable_q;
    reg  [31:0] scratch_q;
    reg  [47:0] deskew_q;
    reg  [31:0] selected;
    wire        request_sync;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    cpr_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // The acknowledge and the hold register ignore rst_n so that an access
    // already acknowledged always completes. A request is taken only out of
    // reset, and otherwise waits for the reset to end.
    wire access = request_sync && !ack_q && rst_n;

    always @(posedge clk) begin
        if (!request_sync) begin
            ack_q <= 1'b0;
        end else if (access) begin
            ack_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            hold_q <= selected;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always @* begin
        selected = 32'h0000_0000;
        if (address[7:3] == PAGE_DESKEW) begin
            selected[5:0] = deskew_q[6*address[2:0] +: 6];
        end else begin
            case (address)
                ADDR_ID:      selected = ID_VALUE;
                ADDR_CONFIG:  selected = CONFIG_VALUE;
                ADDR_ENABLE:  selected[7:0] = enable_q;
                ADDR_STATUS:  selected = {mbist_fail, 14'h0000, mbist_done, mbist_busy};
                ADDR_PHASE:   selected = {estimate_valid, {(31-PHASE_W){1'b0}}, estimate};
                ADDR_SCRATCH: selected = scratch_q;
                default:      selected = 32'h0000_0000;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    wire       store          = access && write;
    wire [5:0] deskew_limited = (write_data[5:0] > DESKEW_MAX) ? DESKEW_MAX : write_data[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 8'hFF;
        end else if (store && address == ADDR_ENABLE) begin
            enable_q <= write_data[7:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            scratch_q <= 32'h0000_0000;
        end else if (store && address == ADDR_SCRATCH) begin
            scratch_q <= write_data;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_deskew
            localparam [2:0] SLOT = k;

            always @(posedge clk) begin
                if (!rst_n) begin
                    deskew_q[6*k +: 6] <= 6'd0;
                end else if (store && address[7:3] == PAGE_DESKEW && address[2:0] == SLOT) begin
                    deskew_q[6*k +: 6] <= deskew_limited;
                end
            end
        end
    endgenerate

    assign ack        = ack_q;
    assign read_data  = hold_q;
    assign cfg_enable = enable_q;
    assign cfg_deskew = deskew_q;

endmodule
