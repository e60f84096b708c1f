// ============================================================================
// cpr_min_tree.v : pairwise minimum with index, lower index wins
// ============================================================================

module cpr_min_tree #(
    parameter LEVELS = 2,
    parameter WIDTH  = 12
) (
    input  [(WIDTH<<LEVELS)-1:0] values,
    output [WIDTH-1:0]           minimum,
    output [LEVELS-1:0]          index
);

    localparam COUNT = 1 << LEVELS;

    // Heap order: node n has children 2n+1 and 2n+2, leaves follow the root's
    // COUNT-1 inner nodes, and a left subtree always holds the lower indices.
    wire [WIDTH-1:0]  node_value [0:2*COUNT-2];
    wire [LEVELS-1:0] node_index [0:2*COUNT-2];

    genvar n;
    generate
        for (n = 0; n < COUNT; n = n + 1) begin : g_leaf
            localparam [LEVELS-1:0] POSITION = n;

            assign node_value[COUNT-1+n] = values[n*WIDTH +: WIDTH];
            assign node_index[COUNT-1+n] = POSITION;
        end

        for (n = 0; n < COUNT-1; n = n + 1) begin : g_node
            wire take_right = node_value[2*n+2] < node_value[2*n+1];

            assign node_value[n] = take_right ? node_value[2*n+2] : node_value[2*n+1];
            assign node_index[n] = take_right ? node_index[2*n+2] : node_index[2*n+1];
        end
    endgenerate

    assign minimum = node_value[0];
    assign index   = node_index[0];

endmodule
