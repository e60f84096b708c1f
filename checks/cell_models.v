// ============================================================================
// cell_models.v : clock gate and physical cells for simulation
// ============================================================================

// The kit's Liberty describes the clock gates by a state table that the
// Liberty reader leaves out, so their latch is written here. The enable is
// latched while CLK is low and closes on the rising edge.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched <= ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched <= ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

// ----------------------------------------------------------------------------
// Physical cells without logic
// ----------------------------------------------------------------------------
module TAPCELL_ASAP7_75t_L;
endmodule
module TAPCELL_ASAP7_75t_SL;
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_L;
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_SL;
endmodule
module FILLER_ASAP7_75t_L;
endmodule
module FILLER_ASAP7_75t_SL;
endmodule
module FILLERxp5_ASAP7_75t_L;
endmodule
module FILLERxp5_ASAP7_75t_SL;
endmodule
module DECAPx1_ASAP7_75t_L;
endmodule
module DECAPx1_ASAP7_75t_SL;
endmodule
module DECAPx2_ASAP7_75t_L;
endmodule
module DECAPx2_ASAP7_75t_SL;
endmodule
module DECAPx2b_ASAP7_75t_L;
endmodule
module DECAPx2b_ASAP7_75t_SL;
endmodule
module DECAPx4_ASAP7_75t_L;
endmodule
module DECAPx4_ASAP7_75t_SL;
endmodule
module DECAPx6_ASAP7_75t_L;
endmodule
module DECAPx6_ASAP7_75t_SL;
endmodule
module DECAPx10_ASAP7_75t_L;
endmodule
module DECAPx10_ASAP7_75t_SL;
endmodule
