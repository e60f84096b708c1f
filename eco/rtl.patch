diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 06:26:55.213372601 +0000
+++ b/design.json	2026-12-24 06:27:07.014859538 +0000
@@ -19,6 +19,7 @@
     "rtl/cpr_unwrap.v",
     "rtl/cpr_estimator.v",
     "rtl/cpr_regport.v",
+    "rtl/cpr_unwrap_monitor.v",
     "rtl/cpr_regfile.v",
     "rtl/cpr_mbist.v",
     "rtl/cpr_tap.v",
diff -ruN a/rtl/cpr_regfile.v b/rtl/cpr_regfile.v
--- a/rtl/cpr_regfile.v	2026-12-24 06:26:55.212659484 +0000
+++ b/rtl/cpr_regfile.v	2026-12-24 06:27:05.021349022 +0000
@@ -34,9 +34,11 @@
     localparam [7:0]  ADDR_STATUS  = 8'h03;
     localparam [7:0]  ADDR_PHASE   = 8'h04;
     localparam [7:0]  ADDR_SCRATCH = 8'h05;
+    localparam [7:0]  ADDR_UNWRAP  = 8'h06;
+    localparam [7:0]  ADDR_SLIPS   = 8'h07;
     localparam [4:0]  PAGE_DESKEW  = 5'b00001;
 
-    localparam [31:0] ID_VALUE     = 32'h4350_5201;
+    localparam [31:0] ID_VALUE     = 32'h4350_5202;
     localparam [7:0]  ANGLES_BYTE  = N_ANGLES;
     localparam [7:0]  DIST_BYTE    = DIST_W;
     localparam [31:0] CONFIG_VALUE = {16'h0000, ANGLES_BYTE, DIST_BYTE};
@@ -49,6 +51,9 @@
     reg  [47:0] deskew_q;
     reg  [31:0] selected;
     wire        request_sync;
+    wire [15:0] up_count;
+    wire [15:0] down_count;
+    wire [15:0] slip_count;
 
     // ------------------------------------------------------------------------
     // Handshake
@@ -80,6 +85,23 @@
     end
 
     // ------------------------------------------------------------------------
+    // Unwrap monitor
+    // ------------------------------------------------------------------------
+
+    cpr_unwrap_monitor #(
+        .N_ANGLES (N_ANGLES),
+        .PHASE_W  (PHASE_W)
+    ) u_monitor (
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .estimate_valid (estimate_valid),
+        .estimate       (estimate),
+        .up_count       (up_count),
+        .down_count     (down_count),
+        .slip_count     (slip_count)
+    );
+
+    // ------------------------------------------------------------------------
     // Read multiplexer
     // ------------------------------------------------------------------------
 
@@ -95,6 +117,8 @@
                 ADDR_STATUS:  selected = {mbist_fail, 14'h0000, mbist_done, mbist_busy};
                 ADDR_PHASE:   selected = {estimate_valid, {(31-PHASE_W){1'b0}}, estimate};
                 ADDR_SCRATCH: selected = scratch_q;
+                ADDR_UNWRAP:  selected = {down_count, up_count};
+                ADDR_SLIPS:   selected[15:0] = slip_count;
                 default:      selected = 32'h0000_0000;
             endcase
         end
diff -ruN a/rtl/cpr_unwrap_monitor.v b/rtl/cpr_unwrap_monitor.v
--- a/rtl/cpr_unwrap_monitor.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cpr_unwrap_monitor.v	2026-12-24 06:34:08.017616380 +0000
@@ -0,0 +1,113 @@
+// ============================================================================
+// cpr_unwrap_monitor.v : counts of unwrap steps and possible slips
+// ============================================================================
+
+module cpr_unwrap_monitor #(
+    parameter N_ANGLES = 20,
+    parameter PHASE_W  = $clog2(N_ANGLES) + 2
+) (
+    input                clk,
+    input                rst_n,
+    input                estimate_valid,
+    input  [PHASE_W-1:0] estimate,
+    output [15:0]        up_count,
+    output [15:0]        down_count,
+    output [15:0]        slip_count
+);
+
+    localparam integer IDX_W       = PHASE_W - 2;
+    localparam integer ANGLE_COUNT = N_ANGLES;
+    localparam integer SLIP_STEP   = (N_ANGLES + 3) / 4;
+
+    localparam signed [IDX_W+1:0] ANGLES     = ANGLE_COUNT[IDX_W+1:0];
+    localparam signed [IDX_W+1:0] SLIP_LIMIT = SLIP_STEP[IDX_W+1:0];
+
+    reg                 seen_q;
+    reg  [PHASE_W-1:0]  last_q;
+    reg                 up_event_q;
+    reg                 down_event_q;
+    reg                 slip_event_q;
+    reg  [15:0]         up_q;
+    reg  [15:0]         down_q;
+    reg  [15:0]         slip_q;
+
+    // ------------------------------------------------------------------------
+    // Step since the last estimate
+    // ------------------------------------------------------------------------
+
+    // The monitor reads only the unwrap's output registers, so the unwrap's
+    // one-cycle path gains a load and no logic. The quadrant change tells
+    // which way the unwrap stepped.
+    wire [1:0]              quadrant_step = estimate[PHASE_W-1:IDX_W] - last_q[PHASE_W-1:IDX_W];
+    wire                    step_up       = quadrant_step == 2'd1;
+    wire                    step_down     = quadrant_step == 2'd3;
+    wire signed [IDX_W+1:0] index_step    = $signed({2'b00, estimate[IDX_W-1:0]}) - $signed({2'b00, last_q[IDX_W-1:0]});
+    wire signed [IDX_W+1:0] up_resolved   = index_step + ANGLES;
+    wire signed [IDX_W+1:0] down_resolved = index_step - ANGLES;
+    wire signed [IDX_W+1:0] resolved      = step_up ? up_resolved : (step_down ? down_resolved : index_step);
+    wire                    slip          = (resolved >= SLIP_LIMIT) || (resolved <= -SLIP_LIMIT);
+
+    // The first estimate after reset has no earlier one to step from.
+    wire                    counted       = estimate_valid && seen_q;
+
+    // ------------------------------------------------------------------------
+    // Events and counters
+    // ------------------------------------------------------------------------
+
+    // The step is classified in one cycle and counted in the next, so that
+    // neither the subtraction nor the 16-bit increment limits the clock.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            seen_q <= 1'b0;
+        end else if (estimate_valid) begin
+            seen_q <= 1'b1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (estimate_valid) begin
+            last_q <= estimate;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            up_event_q   <= 1'b0;
+            down_event_q <= 1'b0;
+            slip_event_q <= 1'b0;
+        end else begin
+            up_event_q   <= counted && step_up;
+            down_event_q <= counted && step_down;
+            slip_event_q <= counted && slip;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            up_q <= 16'h0000;
+        end else if (up_event_q) begin
+            up_q <= up_q + 16'h0001;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            down_q <= 16'h0000;
+        end else if (down_event_q) begin
+            down_q <= down_q + 16'h0001;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            slip_q <= 16'h0000;
+        end else if (slip_event_q) begin
+            slip_q <= slip_q + 16'h0001;
+        end
+    end
+
+    assign up_count   = up_q;
+    assign down_count = down_q;
+    assign slip_count = slip_q;
+
+endmodule
