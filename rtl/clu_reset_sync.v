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

// TEST BYPASS
// Built from kit cells so that synthesis adds no consensus term: with test_mode at 0 the raw reset must reach
// nothing but the two flops above, in timing and in the crossing search alike.
wire test_mode_n;

INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
);

AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (sync_q),
    .Y  (rst_out_n)
);

endmodule
