// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // ------------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------------

    // +sram_fault=K makes one instance read bit 0 of address 5 as 1, where
    // K = 2 * partition + line. The partition is the digit after "u_sc" in
    // the instance path, and the line is 1 where the path holds "reskew".
    reg [8*512-1:0] path;
    integer         fault_index;
    integer         partition;
    integer         line;
    integer         position;
    reg             faulty;

    initial begin
        $sformat(path, "%m");
        partition = -1;
        line      = 0;
        for (position = 0; position < 506; position = position + 1) begin
            if (partition < 0
                && path[8*position +: 8] >= "0"
                && path[8*position +: 8] <= "9"
                && path[8*(position+1) +: 32] == "u_sc")
                partition = {24'd0, path[8*position +: 8]} - 48;
            if (path[8*position +: 48] == "reskew")
                line = 1;
        end
        faulty = 1'b0;
        if ($value$plusargs("sram_fault=%d", fault_index))
            faulty = (partition >= 0) && (fault_index == 2 * partition + line);
        if (faulty)
            $display("fakeregfile_64x64: fault planted in %0s", path);
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // A read of the address being written at the same edge returns X.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in))
                rdata_out <= {64{1'bx}};
            else if (faulty && (raddr_in == 6'd5))
                rdata_out <= memory[raddr_in] | 64'd1;
            else
                rdata_out <= memory[raddr_in];
        end
    end

endmodule
