// H3 hash of a connection ID against one 24-row seed matrix.
module clu_chan_hash (
    input  wire [23:0]  key,
    input  wire [527:0] seed,     // row i on [22*i +: 22]
    output wire [21:0]  bucket
);

genvar column;
genvar row;

generate
    for (column = 0; column < 22; column = column + 1) begin : g_column
        wire [23:0] seed_column;

        for (row = 0; row < 24; row = row + 1) begin : g_row
            assign seed_column[row] = seed[22*row + column];
        end

        assign bucket[column] = ^(key & seed_column);
    end
endgenerate

endmodule
