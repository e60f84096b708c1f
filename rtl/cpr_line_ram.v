// ============================================================================
// cpr_line_ram.v : delay line SRAM with valid bits and BIST
// ============================================================================

module cpr_line_ram (
    input             clk,
    input             rst_n,
    input             clear,
    input      [5:0]  write_address,
    input      [63:0] write_data,
    input             write_valid,
    input      [5:0]  read_address,
    output     [63:0] read_data,
    output reg        read_valid,
    input             bist_active,
    input             bist_write,
    input             bist_read,
    input      [5:0]  bist_addr,
    input             bist_data,
    input             bist_compare,
    input             bist_expect,
    output reg        bist_fail
);

    // ------------------------------------------------------------------------
    // BIST input multiplexer
    // ------------------------------------------------------------------------

    wire        sram_write_enable  = bist_active ? bist_write : 1'b1;
    wire [5:0]  sram_write_address = bist_active ? bist_addr : write_address;
    wire [63:0] sram_write_data    = bist_active ? {64{bist_data}} : write_data;
    wire        sram_read_enable   = bist_active ? bist_read : 1'b1;
    wire [5:0]  sram_read_address  = bist_active ? bist_addr : read_address;

    fakeregfile_64x64 u_sram (
        .wclk      (clk),
        .wen_in    (sram_write_enable),
        .waddr_in  (sram_write_address),
        .wdata_in  (sram_write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (sram_read_enable),
        .raddr_in  (sram_read_address),
        .rdata_out (read_data)
    );

    // ------------------------------------------------------------------------
    // Valid line
    // ------------------------------------------------------------------------

    // The line is held clear during a BIST run, so no word whose data was
    // replaced by test patterns can be read back as valid afterwards.
    reg [63:0] valid_line;

    always @(posedge clk) begin
        if (!rst_n || clear || bist_active)
            valid_line <= 64'd0;
        else
            valid_line[write_address] <= write_valid;
    end

    // A clear also drops the word read at the same edge. Otherwise the word
    // passing from one line to the next would survive the clear and leave
    // with the delay of the new setting.
    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= valid_line[read_address] && !bist_active && !clear;
    end

    // ------------------------------------------------------------------------
    // Read comparator
    // ------------------------------------------------------------------------

    reg bist_active_last;
    reg compare_pending;
    reg compare_expect;

    always @(posedge clk) begin
        compare_expect <= bist_expect;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_active_last <= 1'b0;
            compare_pending  <= 1'b0;
            bist_fail        <= 1'b0;
        end else begin
            bist_active_last <= bist_active;
            compare_pending  <= bist_active && bist_read && bist_compare;
            if (bist_active && !bist_active_last)
                bist_fail <= 1'b0;
            else if (compare_pending && (read_data != {64{compare_expect}}))
                bist_fail <= 1'b1;
        end
    end

endmodule
