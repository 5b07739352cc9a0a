// Four-state reset bench: every control output of clu_top is known in each cycle after the resets.
`timescale 1ns / 1ps

module clu_xcheck_tb;

localparam real CORE_NS = 0.8888;
localparam real PORT_NS = 1.28;
localparam real FAB_NS = 1.0;
localparam int RESET_CYCLES = 8;            // shortest reset the specification allows, in the reset's own clock
localparam int CHECK_CYCLES = 600;          // core cycles checked after the last release

// CLOCKS
// Each clock starts at its own random phase and runs through the resets.
reg core_clk = 0;
reg fab_clk = 0;
reg [3:0] port_clk = '0;

initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    void'($urandom(seed));
end

initial begin
    #($urandom_range(1000) * CORE_NS / 1000.0);
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
end

initial begin
    #($urandom_range(1000) * FAB_NS / 1000.0);
    forever #(FAB_NS / 2.0) fab_clk = ~fab_clk;
end

for (genvar c = 0; c < 4; c++) begin : g_port_clock
    initial begin
        #($urandom_range(1000) * PORT_NS / 1000.0);
        forever #(PORT_NS / 2.0) port_clk[c] = ~port_clk[c];
    end
end

// RESETS
// Every reset is asserted from time 0 and released a quarter period after the eighth rising edge of its clock.
reg core_rst_n = 0;
reg fab_rst_n = 0;
reg [3:0] port_rst_n = '0;
bit [5:0] released = '0;

initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_NS / 4.0);
    core_rst_n = 1;
    released[4] = 1;
end

initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(FAB_NS / 4.0);
    fab_rst_n = 1;
    released[5] = 1;
end

for (genvar c = 0; c < 4; c++) begin : g_port_reset
    initial begin
        repeat (RESET_CYCLES) @(posedge port_clk[c]);
        #(PORT_NS / 4.0);
        port_rst_n[c] = 1;
        released[c] = 1;
    end
end

// DUT
// Inputs are idle and known: no request, command, host beat or bus transfer, and the host always ready.
wire [3:0] req_ready;
wire [3:0] res_valid;
wire [3:0] res_hit;
wire [3:0] res_err;
wire ins_cmd_ready;
wire ins_done_valid;
wire ins_done_err;
wire axi_arvalid;
wire axi_rready;
wire axi_awvalid;
wire axi_wvalid;
wire axi_bready;
wire ahb_hreadyout;
wire ahb_hresp;

clu_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .port_clk0     (port_clk[0]),
    .port_clk1     (port_clk[1]),
    .port_clk2     (port_clk[2]),
    .port_clk3     (port_clk[3]),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .port_rst_n0   (port_rst_n[0]),
    .port_rst_n1   (port_rst_n[1]),
    .port_rst_n2   (port_rst_n[2]),
    .port_rst_n3   (port_rst_n[3]),
    .req0_valid    (1'b0),
    .req0_ready    (req_ready[0]),
    .req0_id       (24'd0),
    .req0_tag      (8'd0),
    .req1_valid    (1'b0),
    .req1_ready    (req_ready[1]),
    .req1_id       (24'd0),
    .req1_tag      (8'd0),
    .req2_valid    (1'b0),
    .req2_ready    (req_ready[2]),
    .req2_id       (24'd0),
    .req2_tag      (8'd0),
    .req3_valid    (1'b0),
    .req3_ready    (req_ready[3]),
    .req3_id       (24'd0),
    .req3_tag      (8'd0),
    .res0_valid    (res_valid[0]),
    .res0_hit      (res_hit[0]),
    .res0_err      (res_err[0]),
    .res0_handle   (),
    .res0_tag      (),
    .res1_valid    (res_valid[1]),
    .res1_hit      (res_hit[1]),
    .res1_err      (res_err[1]),
    .res1_handle   (),
    .res1_tag      (),
    .res2_valid    (res_valid[2]),
    .res2_hit      (res_hit[2]),
    .res2_err      (res_err[2]),
    .res2_handle   (),
    .res2_tag      (),
    .res3_valid    (res_valid[3]),
    .res3_hit      (res_hit[3]),
    .res3_err      (res_err[3]),
    .res3_handle   (),
    .res3_tag      (),
    .ins_cmd_valid (1'b0),
    .ins_cmd_ready (ins_cmd_ready),
    .ins_cmd_op    (2'd0),
    .ins_cmd_key   (24'd0),
    .ins_cmd_src   (24'd0),
    .ins_cmd_dst   (24'd0),
    .ins_cmd_tag   (8'd0),
    .ins_done_valid(ins_done_valid),
    .ins_done_tag  (),
    .ins_done_err  (ins_done_err),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       (10'd0),
    .axi_rdata     (128'd0),
    .axi_rresp     (2'd0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (10'd0),
    .axi_bresp     (2'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
);

// CHECKS
// Each output is sampled on the falling edge of its own clock, from the last release on.
bit checking = 0;
int unknown_count = 0;
int checked_count = 0;
realtime first_unknown = -1.0;

task automatic check(string name, logic value);
    checked_count++;
    if ($isunknown(value)) begin
        if (unknown_count < 20)
            $error("%s is unknown at %0.3f ns", name, $realtime);
        if (first_unknown < 0.0)
            first_unknown = $realtime;
        unknown_count++;
    end
endtask

always @(negedge core_clk) begin
    if (checking) begin
        for (int c = 0; c < 4; c++) begin
            check($sformatf("res%0d_valid", c), res_valid[c]);
            check($sformatf("res%0d_hit", c), res_hit[c]);
            check($sformatf("res%0d_err", c), res_err[c]);
        end
        check("ins_cmd_ready", ins_cmd_ready);
        check("ins_done_valid", ins_done_valid);
        check("ins_done_err", ins_done_err);
    end
end

always @(negedge fab_clk) begin
    if (checking) begin
        check("axi_arvalid", axi_arvalid);
        check("axi_rready", axi_rready);
        check("axi_awvalid", axi_awvalid);
        check("axi_wvalid", axi_wvalid);
        check("axi_bready", axi_bready);
        check("ahb_hreadyout", ahb_hreadyout);
        check("ahb_hresp", ahb_hresp);
    end
end

for (genvar c = 0; c < 4; c++) begin : g_port_check
    always @(negedge port_clk[c]) begin
        if (checking)
            check($sformatf("req%0d_ready", c), req_ready[c]);
    end
end

// RUN
initial begin
    wait (&released);
    checking = 1;
    $display("resets released at %0.3f ns; checking %0d core cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 0;
    $display("%0d samples of 27 control outputs, %0d unknown", checked_count, unknown_count);
    if (unknown_count > 0)
        $fatal(1, "XCHECK FAIL: control outputs unknown after reset, first at %0.3f ns", first_unknown);
    $display("XCHECK PASS");
    $finish;
end

endmodule
