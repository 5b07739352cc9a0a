// One cache bank: tag and data SRAM access, tag compare, fill table and tag read-modify-write.
module clu_bank #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req_lookup,       // allocator register of this bank
    input  wire         req_host,
    input  wire         req_install,
    input  wire         req_invalidate,
    input  wire         req_err,
    input  wire [7:0]   req_set,
    input  wire [11:0]  req_tag,
    input  wire [8:0]   req_id,           // {channel, entry, sel}
    input  wire         beat_load,        // host beat granted to this bank now
    input  wire [127:0] beat_data,

    input  wire [8:0]   beat_id,
    output wire         beat_match,
    output wire [7:0]   beat_set,
    output wire [11:0]  beat_tag,

    input  wire [1:0]   pw_valid,
    input  wire [21:0]  pw_bucket0,
    input  wire [21:0]  pw_bucket1,
    input  wire         fill_block,
    input  wire         fill_flush,

    output reg          rsp_valid,
    output reg  [8:0]   rsp_id,
    output reg  [1:0]   rsp_status,
    output reg  [127:0] rsp_data,

    output reg          inv_done,
    output reg          init_done,
    output wire         busy
);

    localparam [1:0] STATUS_HIT   = 2'd0;
    localparam [1:0] STATUS_MISS  = 2'd1;
    localparam [1:0] STATUS_HOST  = 2'd2;
    localparam [1:0] STATUS_ERROR = 2'd3;

    // Tag word layout, one word per set:
    //   [11:0] way 0 tag, [12] way 0 valid, [24:13] way 1 tag, [25] way 1 valid,
    //   [26] victim (way replaced next when both are valid), [31:27] written 0.

    // SRAM PIN REGISTERS
    reg  [7:0]   mem_addr;
    reg          tag_ce;
    reg          tag_we;
    reg  [31:0]  tag_wdata;
    reg          data0_ce;
    reg          data0_we;
    reg          data1_ce;
    reg          data1_we;
    reg  [127:0] data_wdata;

    wire [31:0]  tag_rdata;
    wire [127:0] data0_rdata;
    wire [127:0] data1_rdata;

    // REQUEST AND READ STAGES
    reg          s1_lookup;
    reg          s1_host;
    reg          s1_install;
    reg          s1_invalidate;
    reg          s1_err;
    reg  [11:0]  s1_tag;
    reg  [8:0]   s1_id;

    reg          s2_lookup;
    reg          s2_host;
    reg          s2_install;
    reg          s2_invalidate;
    reg          s2_err;
    reg  [7:0]   s2_set;
    reg  [11:0]  s2_tag;
    reg  [8:0]   s2_id;

    // FILL TABLE
    reg  [7:0]   fill_live;
    reg  [8:0]   fill_id [0:7];
    reg  [7:0]   fill_set [0:7];
    reg  [11:0]  fill_tag [0:7];
    reg  [7:0]   fill_release;             // entries installed last cycle, freed now

    // TAG CLEAR
    reg          clearing;
    reg  [7:0]   clear_count;

    reg          inv_write;

    // SRAMS
    clu_sram_tag u_tag (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (mem_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    clu_sram_data u_data0 (
        .clk   (clk),
        .ce    (data0_ce),
        .we    (data0_we),
        .addr  (mem_addr),
        .wdata (data_wdata),
        .rdata (data0_rdata)
    );

    clu_sram_data u_data1 (
        .clk   (clk),
        .ce    (data1_ce),
        .we    (data1_we),
        .addr  (mem_addr),
        .wdata (data_wdata),
        .rdata (data1_rdata)
    );

    // TAG COMPARE
    wire        way0_valid = tag_rdata[12];
    wire [11:0] way0_tag   = tag_rdata[11:0];
    wire        way1_valid = tag_rdata[25];
    wire [11:0] way1_tag   = tag_rdata[24:13];
    wire        victim     = tag_rdata[26];
    wire [4:0]  tag_unused = tag_rdata[31:27];

    wire hit0 = way0_valid & (way0_tag == s2_tag);
    wire hit1 = way1_valid & (way1_tag == s2_tag);

    // install way: the one holding the tag, else an invalid one, else the victim
    wire install_way = hit0        ? 1'b0 :
                       hit1        ? 1'b1 :
                       !way0_valid ? 1'b0 :
                       !way1_valid ? 1'b1 :
                                     victim;

    // HOST BEAT ENTRY CHECK
    reg [7:0] beat_live;

    integer i;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            beat_live[i] = fill_live[i] & (fill_id[i] == s2_id);
    end

    // The entry is checked again here, because a pending write may have killed it since the beat was routed.
    wire install_write = s2_install & (|beat_live);
    wire rmw_slot      = s2_install | s2_invalidate;
    wire tag_write     = install_write | s2_invalidate;

    // NEW TAG WORD
    reg [31:0] new_word;

    always @(*) begin
        new_word = {5'b0, victim, way1_valid, way1_tag, way0_valid, way0_tag};
        if (s2_invalidate) begin
            if (hit0)
                new_word[12] = 1'b0;
            if (hit1)
                new_word[25] = 1'b0;
        end else if (install_way) begin
            new_word[25:13] = {1'b1, s2_tag};
            new_word[26] = 1'b0;
        end else begin
            new_word[12:0] = {1'b1, s2_tag};
            new_word[26] = 1'b1;
        end
    end

    // PIN REGISTER LOAD
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_ce <= 1'b0;
            tag_we <= 1'b0;
            data0_ce <= 1'b0;
            data0_we <= 1'b0;
            data1_ce <= 1'b0;
            data1_we <= 1'b0;
        end else if (clearing) begin
            tag_ce <= 1'b1;
            tag_we <= 1'b1;
            data0_ce <= 1'b0;
            data0_we <= 1'b0;
            data1_ce <= 1'b0;
            data1_we <= 1'b0;
        end else if (rmw_slot) begin
            tag_ce <= tag_write;
            tag_we <= tag_write;
            data0_ce <= install_write & !install_way;
            data0_we <= install_write & !install_way;
            data1_ce <= install_write & install_way;
            data1_we <= install_write & install_way;
        end else begin
            tag_ce <= req_lookup | req_install | req_invalidate;
            tag_we <= 1'b0;
            data0_ce <= req_lookup;
            data0_we <= 1'b0;
            data1_ce <= req_lookup;
            data1_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (clearing)
            mem_addr <= clear_count;
        else if (rmw_slot)
            mem_addr <= s2_set;
        else
            mem_addr <= req_set;

        tag_wdata <= clearing ? 32'b0 : new_word;
    end

    // The beat is loaded at its grant and held until its write and response, so data_wdata also feeds the
    // response of every host beat.
    always @(posedge clk) begin
        if (beat_load)
            data_wdata <= beat_data;
    end

    // REQUEST STAGE
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_lookup <= 1'b0;
            s1_host <= 1'b0;
            s1_install <= 1'b0;
            s1_invalidate <= 1'b0;
        end else begin
            s1_lookup <= req_lookup;
            s1_host <= req_host;
            s1_install <= req_install;
            s1_invalidate <= req_invalidate;
        end
    end

    always @(posedge clk) begin
        s1_err <= req_err;
        s1_tag <= req_tag;
        s1_id <= req_id;
    end

    // READ STAGE
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_lookup <= 1'b0;
            s2_host <= 1'b0;
            s2_install <= 1'b0;
            s2_invalidate <= 1'b0;
        end else begin
            s2_lookup <= s1_lookup;
            s2_host <= s1_host;
            s2_install <= s1_install;
            s2_invalidate <= s1_invalidate;
        end
    end

    always @(posedge clk) begin
        s2_err <= s1_err;
        s2_set <= mem_addr;
        s2_tag <= s1_tag;
        s2_id <= s1_id;
    end

    // RESPONSE REGISTER
    always @(posedge clk) begin
        if (!rst_n)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= s2_lookup | s2_host;
    end

    always @(posedge clk) begin
        rsp_id <= s2_id;
        if (s2_lookup)
            rsp_status <= (hit0 | hit1) ? STATUS_HIT : STATUS_MISS;
        else
            rsp_status <= s2_err ? STATUS_ERROR : STATUS_HOST;
        if (!s2_lookup)
            rsp_data <= data_wdata;
        else if (hit1)
            rsp_data <= data1_rdata;
        else
            rsp_data <= data0_rdata;
    end

    // FILL RECORD ON A LOOKUP MISS
    wire [21:0] lookup_bucket = {s2_tag, s2_set, BANK};

    wire pending_write = (pw_valid[0] & (pw_bucket0 == lookup_bucket)) |
                         (pw_valid[1] & (pw_bucket1 == lookup_bucket));

    reg [7:0] same_bucket;
    reg [7:0] kill;
    reg [7:0] free_slot;
    reg       free_found;

    always @(*) begin
        free_slot = 8'b0;
        free_found = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            same_bucket[i] = fill_live[i] & (fill_set[i] == s2_set) & (fill_tag[i] == s2_tag);
            kill[i] = (pw_valid[0] & (pw_bucket0 == {fill_tag[i], fill_set[i], BANK})) |
                      (pw_valid[1] & (pw_bucket1 == {fill_tag[i], fill_set[i], BANK}));
            if (!fill_live[i] && !free_found) begin
                free_slot[i] = 1'b1;
                free_found = 1'b1;
            end
        end
    end

    wire record = s2_lookup & !hit0 & !hit1 & free_found & !(|same_bucket) & !pending_write &
                  !fill_block & !fill_flush;

    wire [7:0] record_slot = record ? free_slot : 8'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_live <= 8'b0;
            fill_release <= 8'b0;
        end else begin
            fill_live <= fill_flush ? 8'b0 : (record_slot | (fill_live & ~kill & ~fill_release));
            fill_release <= s2_host ? beat_live : 8'b0;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (record_slot[i]) begin
                fill_id[i] <= s2_id;
                fill_set[i] <= s2_set;
                fill_tag[i] <= s2_tag;
            end
        end
    end

    // ROUTING LOOKUP FOR AN ARRIVING BEAT
    reg [7:0]  route_live;
    reg [7:0]  route_set;
    reg [11:0] route_tag;

    always @(*) begin
        route_set = 8'b0;
        route_tag = 12'b0;
        for (i = 0; i < 8; i = i + 1) begin
            route_live[i] = fill_live[i] & (fill_id[i] == beat_id);
            route_set = route_set | ({8{route_live[i]}} & fill_set[i]);
            route_tag = route_tag | ({12{route_live[i]}} & fill_tag[i]);
        end
    end

    assign beat_match = |route_live;
    assign beat_set = route_set;
    assign beat_tag = route_tag;

    // INVALIDATE DONE
    // Raised one cycle after the tag write edge, so a lookup granted after it reads the new word.
    always @(posedge clk) begin
        if (!rst_n) begin
            inv_write <= 1'b0;
            inv_done <= 1'b0;
        end else begin
            inv_write <= s2_invalidate;
            inv_done <= inv_write;
        end
    end

    // TAG CLEAR AFTER RESET
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_count <= 8'd0;
            init_done <= 1'b0;
        end else if (clearing) begin
            clear_count <= clear_count + 8'd1;
            if (clear_count == 8'd255) begin
                clearing <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    assign busy = clearing | tag_ce | data0_ce | data1_ce |
                  s1_lookup | s1_host | s1_invalidate |
                  s2_lookup | s2_host | s2_invalidate |
                  rsp_valid | inv_write | inv_done |
                  (|fill_live) | (|fill_release);

endmodule
