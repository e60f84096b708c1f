// ============================================================================
// slioch_cpr.v : carrier phase recovery top level
// ============================================================================

// The partition port dist is a keyword of SystemVerilog, so this file is read
// as Verilog-2005.
`begin_keywords "1364-2005"

module slioch_cpr #(
    parameter N_ANGLES = 20,
    parameter DIST_W   = 6
) (
    input          clk,
    input          rst_n,
    input  [7:0]   rx_valid,
    input  [511:0] rx_data,
    output [7:0]   tx_valid,
    output [511:0] tx_data,
    input          rp_clk,
    input          rp_rst_n,
    input          rp_req,
    input          rp_write,
    input  [7:0]   rp_addr,
    input  [31:0]  rp_wdata,
    output         rp_ack,
    output [31:0]  rp_rdata,
    input          tck,
    input          trst_n,
    input          tms,
    input          tdi,
    output         tdo,
    input          test_mode,
    input          scan_en,
    // Chains 37:32 of the top are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  [37:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [37:0]  scan_out
);

    localparam IDX_W   = $clog2(N_ANGLES);
    localparam PHASE_W = IDX_W + 2;
    localparam SLICE_W = N_ANGLES * DIST_W;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire rp_reset_n;

    cpr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    cpr_reset_sync u_rp_reset_sync (
        .clk       (rp_clk),
        .arst_n    (rp_rst_n),
        .test_mode (test_mode),
        .rst_n     (rp_reset_n)
    );

    // Two registers of equal depth to every partition. The partitions leave
    // reset three cycles after the top, which sets the cycle numbering of the
    // symbol select parity.
    reg       partition_reset_stage;
    reg [7:0] partition_reset_n;

    always @(posedge clk) begin
        partition_reset_stage <= core_rst_n;
        partition_reset_n     <= {8{partition_reset_stage}};
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire               port_request;
    wire               port_write;
    wire [7:0]         port_address;
    wire [31:0]        port_write_data;
    wire               core_ack;
    wire [31:0]        core_read_data;
    wire [7:0]         cfg_enable;
    wire [47:0]        cfg_deskew;
    wire               mbist_busy;
    wire               mbist_done;
    wire [15:0]        mbist_fail;
    wire               estimate_valid;
    wire [PHASE_W-1:0] estimate;

    cpr_regport u_regport (
        .rp_clk     (rp_clk),
        .rp_rst_n   (rp_reset_n),
        .rp_req     (rp_req),
        .rp_write   (rp_write),
        .rp_addr    (rp_addr),
        .rp_wdata   (rp_wdata),
        .rp_ack     (rp_ack),
        .rp_rdata   (rp_rdata),
        .request    (port_request),
        .write      (port_write),
        .address    (port_address),
        .write_data (port_write_data),
        .core_ack   (core_ack),
        .core_rdata (core_read_data)
    );

    cpr_regfile #(
        .N_ANGLES (N_ANGLES),
        .DIST_W   (DIST_W),
        .PHASE_W  (PHASE_W)
    ) u_regfile (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request        (port_request),
        .write          (port_write),
        .address        (port_address),
        .write_data     (port_write_data),
        .ack            (core_ack),
        .read_data      (core_read_data),
        .mbist_busy     (mbist_busy),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .estimate_valid (estimate_valid),
        .estimate       (estimate),
        .cfg_enable     (cfg_enable),
        .cfg_deskew     (cfg_deskew)
    );

    // Configuration pipeline registers, one copy per partition
    reg [7:0]  cfg_enable_q;
    reg [47:0] cfg_deskew_q;

    always @(posedge clk) begin
        cfg_enable_q <= cfg_enable;
        cfg_deskew_q <= cfg_deskew;
    end

    // ------------------------------------------------------------------------
    // Memory BIST and test access port
    // ------------------------------------------------------------------------

    wire        start_request;
    wire        start_ack;
    wire [15:0] partition_fail;
    wire        op_active;
    wire        op_write;
    wire        op_read;
    wire [5:0]  op_addr;
    wire        op_data;
    wire        op_compare;
    wire        op_expect;

    cpr_mbist u_mbist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start_request (start_request),
        .start_ack     (start_ack),
        .fail_in       (partition_fail),
        .busy          (mbist_busy),
        .done          (mbist_done),
        .fail          (mbist_fail),
        .bist_active   (op_active),
        .bist_write    (op_write),
        .bist_read     (op_read),
        .bist_addr     (op_addr),
        .bist_data     (op_data),
        .bist_compare  (op_compare),
        .bist_expect   (op_expect)
    );

    cpr_tap u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .mbist_status  ({mbist_fail, mbist_busy, mbist_done}),
        .start_request (start_request),
        .start_ack     (start_ack)
    );

    // Broadcast registers, one copy per partition
    reg [7:0]  bist_active_q;
    reg [7:0]  bist_write_q;
    reg [7:0]  bist_read_q;
    reg [47:0] bist_addr_q;
    reg [7:0]  bist_data_q;
    reg [7:0]  bist_compare_q;
    reg [7:0]  bist_expect_q;

    always @(posedge clk) begin
        bist_active_q  <= {8{op_active}};
        bist_write_q   <= {8{op_write}};
        bist_read_q    <= {8{op_read}};
        bist_addr_q    <= {8{op_addr}};
        bist_data_q    <= {8{op_data}};
        bist_compare_q <= {8{op_compare}};
        bist_expect_q  <= {8{op_expect}};
    end

    // ------------------------------------------------------------------------
    // Estimator
    // ------------------------------------------------------------------------

    wire [7:0]           distance_valid;
    wire [8*SLICE_W-1:0] distance;
    wire [7:0]           phase_valid;
    wire [8*PHASE_W-1:0] phase;

    cpr_estimator #(
        .N_ANGLES (N_ANGLES),
        .DIST_W   (DIST_W),
        .IDX_W    (IDX_W),
        .PHASE_W  (PHASE_W)
    ) u_estimator (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .distance_valid (distance_valid),
        .distance       (distance),
        .phase_valid    (phase_valid),
        .phase          (phase),
        .estimate_valid (estimate_valid),
        .estimate       (estimate)
    );

    // ------------------------------------------------------------------------
    // Subcarrier partitions
    // ------------------------------------------------------------------------

    cpr_subcarrier u_sc0 (
        .clk          (clk),
        .rst_n        (partition_reset_n[0]),
        .cfg_enable   (cfg_enable_q[0]),
        .cfg_deskew   (cfg_deskew_q[0*6 +: 6]),
        .rx_valid     (rx_valid[0]),
        .rx_data      (rx_data[0*64 +: 64]),
        .tx_valid     (tx_valid[0]),
        .tx_data      (tx_data[0*64 +: 64]),
        .dist_valid   (distance_valid[0]),
        .dist         (distance[0*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[0]),
        .phase        (phase[0*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[0]),
        .bist_write   (bist_write_q[0]),
        .bist_read    (bist_read_q[0]),
        .bist_addr    (bist_addr_q[0*6 +: 6]),
        .bist_data    (bist_data_q[0]),
        .bist_compare (bist_compare_q[0]),
        .bist_expect  (bist_expect_q[0]),
        .bist_fail    (partition_fail[0*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[0*4 +: 4]),
        .scan_out     (scan_out[0*4 +: 4])
    );

    cpr_subcarrier u_sc1 (
        .clk          (clk),
        .rst_n        (partition_reset_n[1]),
        .cfg_enable   (cfg_enable_q[1]),
        .cfg_deskew   (cfg_deskew_q[1*6 +: 6]),
        .rx_valid     (rx_valid[1]),
        .rx_data      (rx_data[1*64 +: 64]),
        .tx_valid     (tx_valid[1]),
        .tx_data      (tx_data[1*64 +: 64]),
        .dist_valid   (distance_valid[1]),
        .dist         (distance[1*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[1]),
        .phase        (phase[1*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[1]),
        .bist_write   (bist_write_q[1]),
        .bist_read    (bist_read_q[1]),
        .bist_addr    (bist_addr_q[1*6 +: 6]),
        .bist_data    (bist_data_q[1]),
        .bist_compare (bist_compare_q[1]),
        .bist_expect  (bist_expect_q[1]),
        .bist_fail    (partition_fail[1*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1*4 +: 4]),
        .scan_out     (scan_out[1*4 +: 4])
    );

    cpr_subcarrier u_sc2 (
        .clk          (clk),
        .rst_n        (partition_reset_n[2]),
        .cfg_enable   (cfg_enable_q[2]),
        .cfg_deskew   (cfg_deskew_q[2*6 +: 6]),
        .rx_valid     (rx_valid[2]),
        .rx_data      (rx_data[2*64 +: 64]),
        .tx_valid     (tx_valid[2]),
        .tx_data      (tx_data[2*64 +: 64]),
        .dist_valid   (distance_valid[2]),
        .dist         (distance[2*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[2]),
        .phase        (phase[2*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[2]),
        .bist_write   (bist_write_q[2]),
        .bist_read    (bist_read_q[2]),
        .bist_addr    (bist_addr_q[2*6 +: 6]),
        .bist_data    (bist_data_q[2]),
        .bist_compare (bist_compare_q[2]),
        .bist_expect  (bist_expect_q[2]),
        .bist_fail    (partition_fail[2*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[2*4 +: 4]),
        .scan_out     (scan_out[2*4 +: 4])
    );

    cpr_subcarrier u_sc3 (
        .clk          (clk),
        .rst_n        (partition_reset_n[3]),
        .cfg_enable   (cfg_enable_q[3]),
        .cfg_deskew   (cfg_deskew_q[3*6 +: 6]),
        .rx_valid     (rx_valid[3]),
        .rx_data      (rx_data[3*64 +: 64]),
        .tx_valid     (tx_valid[3]),
        .tx_data      (tx_data[3*64 +: 64]),
        .dist_valid   (distance_valid[3]),
        .dist         (distance[3*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[3]),
        .phase        (phase[3*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[3]),
        .bist_write   (bist_write_q[3]),
        .bist_read    (bist_read_q[3]),
        .bist_addr    (bist_addr_q[3*6 +: 6]),
        .bist_data    (bist_data_q[3]),
        .bist_compare (bist_compare_q[3]),
        .bist_expect  (bist_expect_q[3]),
        .bist_fail    (partition_fail[3*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3*4 +: 4]),
        .scan_out     (scan_out[3*4 +: 4])
    );

    cpr_subcarrier u_sc4 (
        .clk          (clk),
        .rst_n        (partition_reset_n[4]),
        .cfg_enable   (cfg_enable_q[4]),
        .cfg_deskew   (cfg_deskew_q[4*6 +: 6]),
        .rx_valid     (rx_valid[4]),
        .rx_data      (rx_data[4*64 +: 64]),
        .tx_valid     (tx_valid[4]),
        .tx_data      (tx_data[4*64 +: 64]),
        .dist_valid   (distance_valid[4]),
        .dist         (distance[4*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[4]),
        .phase        (phase[4*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[4]),
        .bist_write   (bist_write_q[4]),
        .bist_read    (bist_read_q[4]),
        .bist_addr    (bist_addr_q[4*6 +: 6]),
        .bist_data    (bist_data_q[4]),
        .bist_compare (bist_compare_q[4]),
        .bist_expect  (bist_expect_q[4]),
        .bist_fail    (partition_fail[4*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[4*4 +: 4]),
        .scan_out     (scan_out[4*4 +: 4])
    );

    cpr_subcarrier u_sc5 (
        .clk          (clk),
        .rst_n        (partition_reset_n[5]),
        .cfg_enable   (cfg_enable_q[5]),
        .cfg_deskew   (cfg_deskew_q[5*6 +: 6]),
        .rx_valid     (rx_valid[5]),
        .rx_data      (rx_data[5*64 +: 64]),
        .tx_valid     (tx_valid[5]),
        .tx_data      (tx_data[5*64 +: 64]),
        .dist_valid   (distance_valid[5]),
        .dist         (distance[5*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[5]),
        .phase        (phase[5*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[5]),
        .bist_write   (bist_write_q[5]),
        .bist_read    (bist_read_q[5]),
        .bist_addr    (bist_addr_q[5*6 +: 6]),
        .bist_data    (bist_data_q[5]),
        .bist_compare (bist_compare_q[5]),
        .bist_expect  (bist_expect_q[5]),
        .bist_fail    (partition_fail[5*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5*4 +: 4]),
        .scan_out     (scan_out[5*4 +: 4])
    );

    cpr_subcarrier u_sc6 (
        .clk          (clk),
        .rst_n        (partition_reset_n[6]),
        .cfg_enable   (cfg_enable_q[6]),
        .cfg_deskew   (cfg_deskew_q[6*6 +: 6]),
        .rx_valid     (rx_valid[6]),
        .rx_data      (rx_data[6*64 +: 64]),
        .tx_valid     (tx_valid[6]),
        .tx_data      (tx_data[6*64 +: 64]),
        .dist_valid   (distance_valid[6]),
        .dist         (distance[6*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[6]),
        .phase        (phase[6*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[6]),
        .bist_write   (bist_write_q[6]),
        .bist_read    (bist_read_q[6]),
        .bist_addr    (bist_addr_q[6*6 +: 6]),
        .bist_data    (bist_data_q[6]),
        .bist_compare (bist_compare_q[6]),
        .bist_expect  (bist_expect_q[6]),
        .bist_fail    (partition_fail[6*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[6*4 +: 4]),
        .scan_out     (scan_out[6*4 +: 4])
    );

    cpr_subcarrier u_sc7 (
        .clk          (clk),
        .rst_n        (partition_reset_n[7]),
        .cfg_enable   (cfg_enable_q[7]),
        .cfg_deskew   (cfg_deskew_q[7*6 +: 6]),
        .rx_valid     (rx_valid[7]),
        .rx_data      (rx_data[7*64 +: 64]),
        .tx_valid     (tx_valid[7]),
        .tx_data      (tx_data[7*64 +: 64]),
        .dist_valid   (distance_valid[7]),
        .dist         (distance[7*SLICE_W +: SLICE_W]),
        .phase_valid  (phase_valid[7]),
        .phase        (phase[7*PHASE_W +: PHASE_W]),
        .bist_active  (bist_active_q[7]),
        .bist_write   (bist_write_q[7]),
        .bist_read    (bist_read_q[7]),
        .bist_addr    (bist_addr_q[7*6 +: 6]),
        .bist_data    (bist_data_q[7]),
        .bist_compare (bist_compare_q[7]),
        .bist_expect  (bist_expect_q[7]),
        .bist_fail    (partition_fail[7*2 +: 2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7*4 +: 4]),
        .scan_out     (scan_out[7*4 +: 4])
    );

    assign scan_out[37:32] = 6'b000000;

endmodule

`end_keywords
