// Reset synchronizer, asserted asynchronously and released on the clock.
module clu_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

reg meta_q;
reg sync_q;

always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
        meta_q <= 1'b0;
        sync_q <= 1'b0;
    end else begin
        meta_q <= 1'b1;
        sync_q <= meta_q;
    end
end

// scan takes the pin straight through
assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
