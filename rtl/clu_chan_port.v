// Port-side request stage in front of the request FIFO, with a registered ready.
module clu_chan_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,              // run_enable seen in port_clk
    input  wire        core_up,          // core side out of reset, seen in port_clk

    input  wire        req_valid,
    output wire        req_ready,
    input  wire [23:0] req_id,
    input  wire [7:0]  req_tag,

    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [31:0] fifo_data
);

// Two holding slots, so ready can come from a register and still take a
// request every cycle while the FIFO accepts. Slot 0 is the head.
reg        ready_q;
reg  [1:0] slot_valid_q;
reg [31:0] slot_data_q [0:1];

wire       accept;
wire       push;
wire [1:0] shifted_valid;
wire [1:0] next_valid;
wire       append_slot;

assign accept = req_valid & ready_q;
assign push = slot_valid_q[0] & fifo_ready;
assign shifted_valid = push ? {1'b0, slot_valid_q[1]} : slot_valid_q;
assign append_slot = shifted_valid[0];
assign next_valid = shifted_valid | ({append_slot, ~append_slot} & {2{accept}});

// A core reset drops what the stage holds, as the FIFO drops its unread entries.
always @(posedge clk) begin
    if (!rst_n || !core_up) begin
        slot_valid_q <= 2'b00;
        ready_q <= 1'b0;
    end else begin
        slot_valid_q <= next_valid;
        ready_q <= run & ~next_valid[1];
    end
end

always @(posedge clk) begin
    if (push) begin
        slot_data_q[0] <= slot_data_q[1];
    end
    if (accept) begin
        if (append_slot) begin
            slot_data_q[1] <= {req_id, req_tag};
        end else begin
            slot_data_q[0] <= {req_id, req_tag};
        end
    end
end

assign req_ready = ready_q;
assign fifo_valid = slot_valid_q[0];
assign fifo_data = slot_data_q[0];

endmodule
