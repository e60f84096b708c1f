// ============================================================================
// activity_window.sv : VCD dump of one simulation window for power
// ============================================================================

`timescale 1ns/1ps

`ifdef ACTIVITY_SCOPE
`define ACTIVITY_DUMP $dumpvars(0, `ACTIVITY_SCOPE)
`else
`define ACTIVITY_DUMP $dumpvars
`endif

module activity_window;

    // +activity_vcd=FILE, and +activity_from_ns / +activity_to_ns bound the
    // window. With ACTIVITY_GATE defined as a hierarchical signal, the window
    // is the time that signal is 1 instead. ACTIVITY_SCOPE limits the dump
    // to one instance.
    string path;
    real   from_ns;
    real   to_ns;

    initial begin
        if (!$value$plusargs("activity_vcd=%s", path))
            path = "activity.vcd";
        if (!$value$plusargs("activity_from_ns=%f", from_ns))
            from_ns = 0.0;
        if (!$value$plusargs("activity_to_ns=%f", to_ns))
            to_ns = 0.0;
        $dumpfile(path);

`ifdef ACTIVITY_GATE
        wait (`ACTIVITY_GATE === 1'b1);
        $display("activity window opens at %0t", $realtime);
        `ACTIVITY_DUMP;
        wait (`ACTIVITY_GATE !== 1'b1);
        $display("activity window closes at %0t", $realtime);
        $dumpflush;
        $finish;
`else
        #(from_ns);
        $display("activity window opens at %0t", $realtime);
        `ACTIVITY_DUMP;
        if (to_ns > from_ns) begin
            #(to_ns - from_ns);
            $display("activity window closes at %0t", $realtime);
            $dumpflush;
            $finish;
        end
`endif
    end

endmodule
