// ============================================================================
// cpr_reset_sync.v : reset synchronizer, asynchronous assert
// ============================================================================

module cpr_reset_sync (
    input  clk,
    input  arst_n,
    input  test_mode,
    output rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan takes the reset straight from the pin so the tester controls it.
    // The select is built from kit cells, because synthesis otherwise folds
    // it into one complex gate that keeps the pin on a path that holding
    // test_mode at 0 does not cut, and the raw reset then reaches the core.
    wire mission_mode;

    INVx1_ASAP7_75t_L u_mode_invert (
        .A (test_mode),
        .Y (mission_mode)
    );

    AO22x1_ASAP7_75t_L u_reset_select (
        .A1 (stage2),
        .A2 (mission_mode),
        .B1 (arst_n),
        .B2 (test_mode),
        .Y  (rst_n)
    );

endmodule
