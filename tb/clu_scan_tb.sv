// Scan shift bench: a random pattern through every traced chain of a netlist.
`timescale 1ns / 1ps

module clu_scan_tb;

import clu_scan_chains_pkg::*;

localparam real PERIOD_NS = 10.0;
localparam int WINDOW = 128;                // pattern bits checked at each scan_out

reg clock = 0;
reg [WIDTH-1:0] scan_in = '0;
wire [WIDTH-1:0] scan_out;

clu_scan_harness harness (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
);

always #(PERIOD_NS / 2.0) clock = ~clock;

// PATTERNS
int longest;
bit pattern [CHAINS][];
int errors [CHAINS];

initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
        if (LENGTH[c] > longest)
            longest = LENGTH[c];
    end
    for (int c = 0; c < CHAINS; c++) begin
        pattern[c] = new[longest + WINDOW + 1];
        for (int i = 0; i < longest + WINDOW + 1; i++)
            pattern[c][i] = $urandom_range(1);
        errors[c] = 0;
    end
end

// SHIFT
// Bit n of a chain's pattern is applied before clock edge n and must leave scan_out after edge n + LENGTH,
// inverted when the chain holds an odd number of QN outputs and inverters. Inputs change on the falling edge.
initial begin
    int failed;
    #1;
    for (int c = 0; c < CHAINS; c++)
        scan_in[IN_BIT[c]] = pattern[c][0];

    for (int edges = 1; edges <= longest + WINDOW; edges++) begin
        @(negedge clock);
        for (int c = 0; c < CHAINS; c++) begin
            int n;
            bit expected;
            n = edges - LENGTH[c];
            expected = pattern[c][n < 0 ? 0 : n] ^ INVERTED[c][0];
            if (n >= 0 && n < WINDOW && scan_out[OUT_BIT[c]] !== expected) begin
                if (errors[c] < 4)
                    $display("chain %0d (scan_in[%0d] -> scan_out[%0d], %0d flops): bit %0d left as %b after %0d edges, %b expected",
                             c, IN_BIT[c], OUT_BIT[c], LENGTH[c], n, scan_out[OUT_BIT[c]], edges, expected);
                errors[c]++;
            end
            scan_in[IN_BIT[c]] = pattern[c][edges];
        end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d scan_in[%0d] -> scan_out[%0d]: %0d flops, %0d of %0d bits wrong", c, IN_BIT[c], OUT_BIT[c],
                 LENGTH[c], errors[c], WINDOW);
        if (errors[c] > 0)
            failed++;
    end
    if (failed > 0)
        $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
end

endmodule
