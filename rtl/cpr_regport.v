// ============================================================================
// cpr_regport.v : register port front end on rp_clk
// ============================================================================

module cpr_regport (
    input         rp_clk,
    input         rp_rst_n,
    input         rp_req,
    input         rp_write,
    input  [7:0]  rp_addr,
    input  [31:0] rp_wdata,
    output        rp_ack,
    output [31:0] rp_rdata,
    output        request,
    output        write,
    output [7:0]  address,
    output [31:0] write_data,
    input         core_ack,
    input  [31:0] core_rdata
);

    reg         request_q;
    reg         write_q;
    reg  [7:0]  address_q;
    reg  [31:0] write_data_q;
    reg         rp_ack_q;
    reg  [31:0] rp_rdata_q;
    wire        ack_sync;

    // ------------------------------------------------------------------------
    // Request to the core
    // ------------------------------------------------------------------------

    always @(posedge rp_clk) begin
        if (!rp_rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= rp_req;
        end
    end

    // The core samples these only while its synchronized request is high,
    // and they are frozen from the edge that raises request_q.
    always @(posedge rp_clk) begin
        if (!request_q) begin
            write_q      <= rp_write;
            address_q    <= rp_addr;
            write_data_q <= rp_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge from the core
    // ------------------------------------------------------------------------

    cpr_sync u_ack_sync (
        .clk (rp_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    always @(posedge rp_clk) begin
        if (!rp_rst_n) begin
            rp_ack_q <= 1'b0;
        end else begin
            rp_ack_q <= ack_sync;
        end
    end

    always @(posedge rp_clk) begin
        if (!rp_rst_n) begin
            rp_rdata_q <= 32'h0000_0000;
        end else if (ack_sync && !rp_ack_q) begin
            rp_rdata_q <= core_rdata;
        end
    end

    assign request    = request_q;
    assign write      = write_q;
    assign address    = address_q;
    assign write_data = write_data_q;
    assign rp_ack     = rp_ack_q;
    assign rp_rdata   = rp_rdata_q;

endmodule
