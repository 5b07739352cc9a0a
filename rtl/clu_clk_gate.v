// Integrated clock gate, opened by test_mode in scan.
module clu_clk_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gclk
);

ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
);

endmodule
