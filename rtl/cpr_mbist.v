// ============================================================================
// cpr_mbist.v : March C- controller for all sixteen macros
// ============================================================================

module cpr_mbist (
    input         clk,
    input         rst_n,
    input         start_request,
    output        start_ack,
    input  [15:0] fail_in,
    output        busy,
    output        done,
    output [15:0] fail,
    output        bist_active,
    output        bist_write,
    output        bist_read,
    output [5:0]  bist_addr,
    output        bist_data,
    output        bist_compare,
    output        bist_expect
);

    // March C- elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0), up(r0)
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // Sixteen cycles separate the last operation from done, so that the
    // compare of the last read has passed the partition and the fail input
    // register, and the fail flags are settled before done crosses to tck.
    localparam [3:0] DRAIN_LAST = 4'd15;

    // Busy is a register of its own, not decoded, because it crosses to tck
    reg         busy_q;
    reg         draining;
    reg         done_q;
    reg  [2:0]  element;
    reg  [5:0]  address;
    reg         second;
    reg  [3:0]  drain_count;
    reg         start_ack_q;
    reg  [15:0] fail_q;
    wire        start_sync;

    // ------------------------------------------------------------------------
    // Start handshake
    // ------------------------------------------------------------------------

    cpr_sync u_start_sync (
        .clk (clk),
        .d   (start_request),
        .q   (start_sync)
    );

    // The acknowledge follows the request whatever rst_n does, so a request
    // that arrives in reset or during a run is answered and dropped.
    always @(posedge clk) begin
        start_ack_q <= start_sync;
    end

    wire start = start_sync && !start_ack_q && rst_n && !busy_q;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    wire running         = busy_q && !draining;
    wire descending      = (element == 3'd3) || (element == 3'd4);
    wire read_then_write = (element != 3'd0) && (element != LAST_ELEMENT);
    wire address_done    = !read_then_write || second;
    wire last_address    = descending ? (address == 6'd0) : (address == 6'd63);
    wire next_descending = (element == 3'd2) || (element == 3'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q      <= 1'b0;
            draining    <= 1'b0;
            done_q      <= 1'b0;
            element     <= 3'd0;
            address     <= 6'd0;
            second      <= 1'b0;
            drain_count <= 4'd0;
        end else if (start) begin
            busy_q      <= 1'b1;
            done_q      <= 1'b0;
            element     <= 3'd0;
            address     <= 6'd0;
            second      <= 1'b0;
        end else if (running) begin
            if (!address_done) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (!last_address) begin
                    address <= descending ? address - 6'd1 : address + 6'd1;
                end else if (element != LAST_ELEMENT) begin
                    element <= element + 3'd1;
                    address <= next_descending ? 6'd63 : 6'd0;
                end else begin
                    draining    <= 1'b1;
                    drain_count <= 4'd0;
                end
            end
        end else if (draining) begin
            drain_count <= drain_count + 4'd1;
            if (drain_count == DRAIN_LAST) begin
                busy_q   <= 1'b0;
                draining <= 1'b0;
                done_q   <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operation of this cycle
    // ------------------------------------------------------------------------

    // A read takes the first slot of a two-operation element and the write
    // of the same address follows in the second. Odd elements write ones
    // and expect zeros.
    assign bist_active  = busy_q;
    assign bist_write   = running && (element == 3'd0 || second);
    assign bist_read    = running && element != 3'd0 && !second;
    assign bist_addr    = address;
    assign bist_data    = element[0];
    assign bist_compare = bist_read;
    assign bist_expect  = !element[0];

    // ------------------------------------------------------------------------
    // Fail flags from the partitions
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        fail_q <= fail_in;
    end

    assign start_ack = start_ack_q;
    assign busy      = busy_q;
    assign done      = done_q;
    assign fail      = fail_q;

endmodule
