`timescale 1ns / 1ps

module clu_host_model
    import clu_tb_pkg::*;
(
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         axi_arvalid,
    output reg          axi_arready,
    input  wire [9:0]   axi_arid,
    input  wire [47:0]  axi_araddr,
    output reg          axi_rvalid,
    input  wire         axi_rready,
    output reg  [9:0]   axi_rid,
    output reg  [127:0] axi_rdata,
    output reg  [1:0]   axi_rresp,
    input  wire         axi_awvalid,
    output reg          axi_awready,
    input  wire [9:0]   axi_awid,
    input  wire [47:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output reg          axi_wready,
    input  wire [127:0] axi_wdata,
    input  wire [15:0]  axi_wstrb,
    output reg          axi_bvalid,
    input  wire         axi_bready,
    output reg  [9:0]   axi_bid,
    output reg  [1:0]   axi_bresp
);

// KNOBS (set by the test)
int ready_pct = 80;                 // chance of ready on AR, AW and W
int r_lat_min = 4;                  // fab cycles from AR to R
int r_lat_max = 40;
int b_lat_min = 2;                  // fab cycles from the last of AW and W to B
int b_lat_max = 12;
int rresp_err_pct = 0;
int bresp_err_pct = 0;
bit bresp_plan[$];                  // 1 = answer that write with SLVERR, taken one per write
int read_early_pct = 0;             // chance that a read takes its data when accepted
bit read_poison[int];               // bucket -> every read answered with SLVERR
longint read_hold[int];             // bucket -> reads held: -1 until a write to it is applied, else until that cycle
int hold_release_delay = 0;         // cycles between that write and the release
bit error_write_lands = 0;          // a write answered with SLVERR still reaches memory
int stray_r_id = -1;                // one R beat with this ID, which names no outstanding read
bit [127:0] stray_r_data = '0;
bit [47:0] base_addr = '0;
bit checks_on = 0;
bit trace = 0;

// STATE
longint cycle = 0;
int rd_id[$];
bit [21:0] rd_bucket[$];
longint rd_due[$];
bit rd_stray[$];
bit rd_early[$];
bit [127:0] rd_data[$];
int aw_id[$];
bit [47:0] aw_addr[$];
bit aw_stray[$];
bit [127:0] w_data[$];
bit [15:0] w_strb[$];
int wr_id[$];
bit [21:0] wr_bucket[$];
int wr_slot[$];
bit [31:0] wr_word[$];
longint wr_due[$];
bit wr_stray[$];
bit r_bucket_q;
bit [21:0] r_cur_bucket;
bit r_cur_stray;
bit [21:0] b_cur_bucket;
int b_cur_slot;
bit [31:0] b_cur_word;
bit b_cur_stray;

int reads_total = 0;
int writes_total = 0;
int read_errors = 0;
int write_errors = 0;
int reads_dropped = 0;
int writes_dropped = 0;
realtime last_r_beat = 0.0;
realtime last_b_beat = 0.0;
realtime last_ar = 0.0;
realtime last_aw = 0.0;

// core reset bookkeeping for the ID-reuse rule
bit core_in_reset = 0;
longint core_reset_cycle = -1000;
int fab_reset_edges = 0;
realtime core_release_t = 0.0;
realtime ar_rise_t = 0.0;
realtime aw_rise_t = 0.0;

// previous edge, for the AXI stability rules
bit prev_arvalid = 0;
bit prev_arready = 0;
bit [9:0] prev_arid = '0;
bit [47:0] prev_araddr = '0;
bit prev_awvalid = 0;
bit prev_awready = 0;
bit [9:0] prev_awid = '0;
bit [47:0] prev_awaddr = '0;
bit prev_wvalid = 0;
bit prev_wready = 0;
bit [127:0] prev_wdata = '0;
bit [15:0] prev_wstrb = '0;

initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    r_bucket_q = 0;
    r_cur_bucket = '0;
    r_cur_stray = 0;
    b_cur_bucket = '0;
    b_cur_slot = 0;
    b_cur_word = '0;
    b_cur_stray = 0;
end

function automatic int outstanding();
    return rd_id.size() + aw_id.size() + w_data.size() + wr_id.size() + int'(axi_rvalid) + int'(axi_bvalid);
endfunction

function automatic string describe();
    string text;
    text = $sformatf("reads %0d, AW %0d, W %0d, writes %0d, R valid %0d ready %0d, B valid %0d ready %0d",
                     rd_id.size(), aw_id.size(), w_data.size(), wr_id.size(), axi_rvalid, axi_rready, axi_bvalid, axi_bready);
    foreach (rd_id[i])
        text = {text, $sformatf(" [ID %03h bucket %06h due %0d hold %0d]", rd_id[i], rd_bucket[i], rd_due[i] - cycle,
                                read_hold.exists(int'(rd_bucket[i])))};
    return text;
endfunction

function automatic int stray_outstanding();
    int n;
    n = 0;
    foreach (rd_stray[i]) n += rd_stray[i];
    foreach (aw_stray[i]) n += aw_stray[i];
    foreach (wr_stray[i]) n += wr_stray[i];
    if (axi_rvalid && r_cur_stray) n++;
    if (axi_bvalid && b_cur_stray) n++;
    return n;
endfunction

// The core side forgets everything in flight; the host still owes those beats.
function automatic void core_reset_begin();
    core_in_reset = 1;
    core_reset_cycle = cycle;
    foreach (rd_stray[i]) rd_stray[i] = 1;
    foreach (aw_stray[i]) aw_stray[i] = 1;
    foreach (wr_stray[i]) wr_stray[i] = 1;
    r_cur_stray = 1;
    b_cur_stray = 1;
endfunction

function automatic void core_reset_end(realtime now);
    core_in_reset = 0;
    core_release_t = now;
endfunction

function automatic bit [21:0] bucket_of(bit [47:0] addr, string what, bit [9:0] id);
    bit [47:0] offset;
    offset = addr - base_addr;
    if (addr[3:0] != 0 || offset >= 48'h400_0000)
        fail($realtime, $sformatf("%s address %012h (ID %03h) is not a bucket of the table at %012h", what, addr, id, base_addr));
    return offset[25:4];
endfunction

function automatic longint pick_latency(int low, int high);
    if (high <= low)
        return low;
    return low + $urandom_range(high - low);
endfunction

function automatic void drop_all();
    reads_dropped += rd_id.size() + int'(axi_rvalid);
    writes_dropped += aw_id.size() + wr_id.size() + int'(axi_bvalid);
    rd_id.delete();
    rd_bucket.delete();
    rd_due.delete();
    rd_stray.delete();
    rd_early.delete();
    rd_data.delete();
    aw_id.delete();
    aw_addr.delete();
    aw_stray.delete();
    w_data.delete();
    w_strb.delete();
    wr_id.delete();
    wr_bucket.delete();
    wr_slot.delete();
    wr_word.delete();
    wr_due.delete();
    wr_stray.delete();
    read_hold.delete();
endfunction

always @(posedge fab_clk) begin
    realtime now;
    now = $realtime;
    cycle++;
    if (!fab_rst_n) begin
        // the host port shares the fabric reset and drops every accepted transaction
        if (checks_on && fab_reset_edges >= 1 && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
            fail(now, "AXI valid driven during fab reset");
        fab_reset_edges++;
        drop_all();
        axi_arready <= 0;
        axi_awready <= 0;
        axi_wready <= 0;
        axi_rvalid <= 0;
        axi_bvalid <= 0;
        prev_arvalid = 0;
        prev_awvalid = 0;
        prev_wvalid = 0;
        prev_arready = 0;
        prev_awready = 0;
        prev_wready = 0;
    end else begin
        fab_reset_edges = 0;

        // AXI STABILITY
        if (checks_on) begin
            if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
                fail(now, "AXI valid or ready output unknown");
            if (prev_arvalid && !prev_arready && (!axi_arvalid || axi_arid != prev_arid || axi_araddr != prev_araddr))
                fail(now, $sformatf("AR changed before its handshake (ID %03h)", prev_arid));
            if (prev_awvalid && !prev_awready && (!axi_awvalid || axi_awid != prev_awid || axi_awaddr != prev_awaddr))
                fail(now, $sformatf("AW changed before its handshake (ID %03h)", prev_awid));
            if (prev_wvalid && !prev_wready && (!axi_wvalid || axi_wdata != prev_wdata || axi_wstrb != prev_wstrb))
                fail(now, "W changed before its handshake");
            if ((axi_awvalid && !prev_awvalid && !axi_wvalid) || (axi_wvalid && !prev_wvalid && !axi_awvalid))
                fail(now, "AWVALID and WVALID of a write did not rise together");
            if (stray_outstanding() != 0 && cycle - core_reset_cycle >= 4 && (axi_rready !== 1'b1 || axi_bready !== 1'b1))
                fail(now, $sformatf("RREADY %0d BREADY %0d while the fab side drains after a core reset", axi_rready, axi_bready));
        end
        if (axi_arvalid && !(prev_arvalid && !prev_arready))
            ar_rise_t = now;
        if (axi_awvalid && !(prev_awvalid && !prev_awready))
            aw_rise_t = now;

        // AR
        if (axi_arvalid && axi_arready) begin
            bit [21:0] bucket;
            bit stray;
            bucket = bucket_of(axi_araddr, "AR", axi_arid);
            stray = core_in_reset || ar_rise_t <= core_release_t;
            if (checks_on) begin
                if (axi_arid[9] != 0)
                    fail(now, $sformatf("ARID %03h has the write source bit", axi_arid));
                foreach (rd_id[i])
                    if (rd_id[i] == int'(axi_arid))
                        fail(now, $sformatf("ARID %03h reused while a read with that ID is outstanding", axi_arid));
                if (axi_rvalid && axi_rid == axi_arid)
                    fail(now, $sformatf("ARID %03h reused while its beat is on R", axi_arid));
                if (!stray && stray_outstanding() != 0)
                    fail(now, $sformatf("new read ID %03h issued after a core reset while %0d old transactions are outstanding",
                                        axi_arid, stray_outstanding()));
            end
            if (trace)
                $display("%0.3f ns host: AR ID %03h bucket %06h", now, axi_arid, bucket);
            rd_id.push_back(int'(axi_arid));
            rd_bucket.push_back(bucket);
            rd_due.push_back(cycle + pick_latency(r_lat_min, r_lat_max));
            rd_stray.push_back(stray);
            rd_early.push_back($urandom_range(99) < read_early_pct);
            rd_data.push_back(table_read(bucket));
            reads_total++;
            last_ar = now;
            if (reads_of.exists(int'(bucket)))
                reads_of[int'(bucket)]++;
            else
                reads_of[int'(bucket)] = 1;
        end

        // R
        if (axi_rvalid && axi_rready) begin
            if (trace)
                $display("%0.3f ns host: R ID %03h bucket %06h resp %0d data %032h", now, axi_rid, r_cur_bucket, axi_rresp, axi_rdata);
            last_r_beat = now;
            if (axi_rresp != 0 && !r_cur_stray)
                read_error_event(int'(axi_rid[8:7]), r_cur_bucket, now);
            axi_rvalid <= 0;
        end

        // AW and W
        if (axi_awvalid && axi_awready) begin
            bit stray;
            stray = core_in_reset || aw_rise_t <= core_release_t;
            if (checks_on) begin
                if (axi_awid[9:8] != 2'b10)
                    fail(now, $sformatf("AWID %03h is not a write ID", axi_awid));
                if (!stray && stray_outstanding() != 0)
                    fail(now, $sformatf("new write ID %03h issued after a core reset while %0d old transactions are outstanding",
                                        axi_awid, stray_outstanding()));
                if (aw_id.size() != 0 || wr_id.size() != 0 || axi_bvalid)
                    fail(now, $sformatf("second write ID %03h issued while one is outstanding", axi_awid));
            end
            aw_id.push_back(int'(axi_awid));
            aw_addr.push_back(axi_awaddr);
            aw_stray.push_back(stray);
            last_aw = now;
        end
        if (axi_wvalid && axi_wready) begin
            w_data.push_back(axi_wdata);
            w_strb.push_back(axi_wstrb);
        end
        while (aw_id.size() != 0 && w_data.size() != 0) begin
            bit [21:0] bucket;
            int slot;
            bit [31:0] word;
            bit [127:0] data;
            bit [15:0] strb;
            bucket = bucket_of(aw_addr[0], "AW", 10'(aw_id[0]));
            data = w_data[0];
            strb = w_strb[0];
            slot = 0;
            case (strb)
                16'h000F: slot = 0;
                16'h00F0: slot = 1;
                16'h0F00: slot = 2;
                16'hF000: slot = 3;
                default: fail(now, $sformatf("WSTRB %04h does not cover exactly one slot", strb));
            endcase
            word = data[31:0];
            if (data != {4{word}})
                fail(now, $sformatf("WDATA %032h is not one slot word in every lane", data));
            if (trace)
                $display("%0.3f ns host: W ID %03h bucket %06h slot %0d word %08h", now, aw_id[0], bucket, slot, word);
            write_issued(10'(aw_id[0]), bucket, slot, word, aw_stray[0], now);
            wr_id.push_back(aw_id[0]);
            wr_bucket.push_back(bucket);
            wr_slot.push_back(slot);
            wr_word.push_back(word);
            wr_due.push_back(cycle + pick_latency(b_lat_min, b_lat_max));
            wr_stray.push_back(aw_stray[0]);
            writes_total++;
            void'(aw_id.pop_front());
            void'(aw_addr.pop_front());
            void'(aw_stray.pop_front());
            void'(w_data.pop_front());
            void'(w_strb.pop_front());
        end

        // B: the write reaches memory at its response
        if (axi_bvalid && axi_bready) begin
            if (trace)
                $display("%0.3f ns host: B ID %03h bucket %06h slot %0d word %08h resp %0d", now, axi_bid, b_cur_bucket, b_cur_slot,
                         b_cur_word, axi_bresp);
            last_b_beat = now;
            if (axi_bresp == 0) begin
                write_applied(b_cur_bucket, b_cur_slot, b_cur_word, b_cur_stray, now);
                if (read_hold.exists(int'(b_cur_bucket)) && read_hold[int'(b_cur_bucket)] < 0)
                    read_hold[int'(b_cur_bucket)] = cycle + hold_release_delay;
            end else begin
                if (error_write_lands)
                    write_applied(b_cur_bucket, b_cur_slot, b_cur_word, b_cur_stray, now);
                write_failed(b_cur_stray, now);
            end
            axi_bvalid <= 0;
        end

        // next R beat, any eligible read, memory sampled now
        if ((!axi_rvalid || axi_rready) && stray_r_id >= 0) begin
            axi_rvalid <= 1;
            axi_rid <= 10'(stray_r_id);
            axi_rdata <= stray_r_data;
            axi_rresp <= 2'b00;
            r_cur_bucket = '0;
            r_cur_stray = 1;
            stray_r_id = -1;
        end else if (!axi_rvalid || axi_rready) begin
            int eligible[$];
            eligible.delete();
            foreach (rd_id[i])
                if (rd_due[i] <= cycle && (!read_hold.exists(int'(rd_bucket[i])) ||
                    (read_hold[int'(rd_bucket[i])] >= 0 && read_hold[int'(rd_bucket[i])] <= cycle)))
                    eligible.push_back(i);
            if (eligible.size() != 0) begin
                int pick;
                bit error;
                pick = eligible[$urandom_range(eligible.size() - 1)];
                error = read_poison.exists(int'(rd_bucket[pick])) || ($urandom_range(99) < rresp_err_pct);
                axi_rvalid <= 1;
                axi_rid <= 10'(rd_id[pick]);
                axi_rdata <= error ? {4{32'hDEAD_BEEF}} : rd_early[pick] ? rd_data[pick] : table_read(rd_bucket[pick]);
                axi_rresp <= error ? 2'b10 : 2'b00;
                r_cur_bucket = rd_bucket[pick];
                r_cur_stray = rd_stray[pick];
                if (error)
                    read_errors++;
                rd_id.delete(pick);
                rd_bucket.delete(pick);
                rd_due.delete(pick);
                rd_stray.delete(pick);
                rd_early.delete(pick);
                rd_data.delete(pick);
            end
        end

        // next B
        if ((!axi_bvalid || axi_bready) && wr_id.size() != 0 && wr_due[0] <= cycle) begin
            bit error;
            error = $urandom_range(99) < bresp_err_pct;
            if (bresp_plan.size() != 0)
                error = bresp_plan.pop_front();
            axi_bvalid <= 1;
            axi_bid <= 10'(wr_id[0]);
            axi_bresp <= error ? 2'b10 : 2'b00;
            b_cur_bucket = wr_bucket[0];
            b_cur_slot = wr_slot[0];
            b_cur_word = wr_word[0];
            b_cur_stray = wr_stray[0];
            if (error)
                write_errors++;
            void'(wr_id.pop_front());
            void'(wr_bucket.pop_front());
            void'(wr_slot.pop_front());
            void'(wr_word.pop_front());
            void'(wr_due.pop_front());
            void'(wr_stray.pop_front());
        end

        // ready for the next edge
        axi_arready <= ($urandom_range(99) < ready_pct);
        axi_awready <= ($urandom_range(99) < ready_pct);
        axi_wready <= ($urandom_range(99) < ready_pct);

        prev_arvalid = axi_arvalid;
        prev_arready = axi_arready;
        prev_arid = axi_arid;
        prev_araddr = axi_araddr;
        prev_awvalid = axi_awvalid;
        prev_awready = axi_awready;
        prev_awid = axi_awid;
        prev_awaddr = axi_awaddr;
        prev_wvalid = axi_wvalid;
        prev_wready = axi_wready;
        prev_wdata = axi_wdata;
        prev_wstrb = axi_wstrb;
    end
end

endmodule
