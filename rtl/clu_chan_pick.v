// Lowest-index request picker, built as a balanced tree of two-way choices.
module clu_chan_pick #(
    parameter WIDTH      = 32,
    parameter INDEX_BITS = 6
) (
    input  wire [WIDTH-1:0]      request,
    output wire                  found,
    output wire [INDEX_BITS-1:0] index
);

localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
localparam LEAVES = 1 << LEVELS;
localparam NODES  = 2 * LEAVES - 1;

// Heap order: node k has children 2k+1 (lower half) and 2k+2 (upper half),
// and leaf j sits at node LEAVES-1+j. Every node keeps its index relative to
// its own subtree, so the upper child only adds its level bit.
wire [NODES-1:0]            any;
wire [NODES*INDEX_BITS-1:0] node_index;

genvar leaf;
genvar node;

// LEAVES
generate
    for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
        if (leaf < WIDTH) begin : g_used
            assign any[LEAVES-1+leaf] = request[leaf];
        end else begin : g_pad
            assign any[LEAVES-1+leaf] = 1'b0;
        end
        assign node_index[(LEAVES-1+leaf)*INDEX_BITS +: INDEX_BITS] = {INDEX_BITS{1'b0}};
    end
endgenerate

// INNER NODES
generate
    for (node = 0; node < LEAVES - 1; node = node + 1) begin : g_node
        localparam HEIGHT = LEVELS - ($clog2(node + 2) - 1);
        localparam [INDEX_BITS-1:0] UPPER = 1 << (HEIGHT - 1);
        wire [INDEX_BITS-1:0] lower_index;
        wire [INDEX_BITS-1:0] upper_index;

        assign lower_index = node_index[(2*node+1)*INDEX_BITS +: INDEX_BITS];
        assign upper_index = node_index[(2*node+2)*INDEX_BITS +: INDEX_BITS];
        assign any[node] = any[2*node+1] | any[2*node+2];
        assign node_index[node*INDEX_BITS +: INDEX_BITS] = any[2*node+1] ? lower_index : (upper_index | UPPER);
    end
endgenerate

assign found = any[0];
assign index = node_index[INDEX_BITS-1:0];

endmodule
