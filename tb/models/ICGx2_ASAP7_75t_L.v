// Behavioural model of the ASAP7 integrated clock gate for simulation.
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

// transparent while the clock is low
always_latch begin
    if (!CLK)
        enable_latch = ENA | SE;
end

assign GCLK = CLK & enable_latch;

endmodule
