// ============================================================================
// cpr_deskew.v : dispersion deskew line in SRAM A
// ============================================================================

module cpr_deskew (
    input         clk,
    input         rst_n,
    input         clear,
    input  [5:0]  deskew,
    input  [63:0] in_data,
    input         in_valid,
    output [63:0] out_data,
    output        out_valid,
    input         bist_active,
    input         bist_write,
    input         bist_read,
    input  [5:0]  bist_addr,
    input         bist_data,
    input         bist_compare,
    input         bist_expect,
    output        bist_fail
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // A word written at one edge is read deskew + 1 edges later, so the read
    // pointer trails the write pointer by deskew + 1 and never meets it.
    reg [5:0] write_pointer;
    reg [5:0] read_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd63 - deskew;
        end else begin
            write_pointer <= write_pointer + 6'd1;
            read_pointer  <= write_pointer - deskew;
        end
    end

    // ------------------------------------------------------------------------
    // Line
    // ------------------------------------------------------------------------

    cpr_line_ram u_line (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .write_address (write_pointer),
        .write_data    (in_data),
        .write_valid   (in_valid),
        .read_address  (read_pointer),
        .read_data     (out_data),
        .read_valid    (out_valid),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_fail     (bist_fail)
    );

endmodule
