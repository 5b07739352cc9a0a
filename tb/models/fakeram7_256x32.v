// Behavioural model of the 256x32 tag SRAM macro for simulation.
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire         we_in,
    input  wire [31:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

reg [31:0] mem [0:255];

integer i;

// A write replaces the word and the read port returns the old one.
always @(posedge clk) begin
    if (ce_in === 1'b1) begin
        if (^{we_in, addr_in} === 1'bx) begin
            for (i = 0; i < 256; i = i + 1)
                mem[i] <= {32{1'bx}};
            rd_out <= {32{1'bx}};
        end else begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end else begin
        rd_out <= {32{1'bx}};
    end
end

endmodule
