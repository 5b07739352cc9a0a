// Idle counter and registered enable for one regional clock gate.
module clu_idle (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        busy,
    input  wire        force_on,
    input  wire        test_mode,
    input  wire [15:0] idle_limit,
    output wire        gate_enable
);

reg [15:0] idle_count_q;
reg        enable_q;

// IDLE COUNT
// Saturates, so a long idle spell never wraps round and reopens the gate.
always @(posedge clk) begin
    if (!rst_n) begin
        idle_count_q <= 16'd0;
    end else if (busy) begin
        idle_count_q <= 16'd0;
    end else if (idle_count_q != 16'hffff) begin
        idle_count_q <= idle_count_q + 16'd1;
    end
end

// GATE ENABLE
always @(posedge clk) begin
    if (!rst_n) begin
        enable_q <= 1'b1;
    end else begin
        enable_q <= busy | force_on | test_mode | (idle_count_q < idle_limit);
    end
end

assign gate_enable = enable_q;

endmodule
