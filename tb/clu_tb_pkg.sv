`timescale 1ns / 1ps

package clu_tb_pkg;

// CONSTANTS
localparam realtime NEVER = 1.0e12;

localparam int OP_INSERT = 0;
localparam int OP_DELETE = 1;
localparam int OP_MOVE = 2;
localparam int OP_RESERVED = 3;

// ERRORS
int error_count = 0;

function automatic void fail(realtime now, string text);
    error_count++;
    if (error_count <= 40)
        $display("ERROR at %0.3f ns: %s", now, text);
endfunction

// H3 REFERENCE
bit [21:0] seed_a [24];
bit [21:0] seed_b [24];

function automatic bit [21:0] h3(bit [23:0] key, int sel);
    bit [21:0] value;
    value = '0;
    for (int i = 0; i < 24; i++)
        if (key[i])
            value ^= (sel == 0) ? seed_a[i] : seed_b[i];
    return value;
endfunction

function automatic void clear_seeds();
    for (int i = 0; i < 24; i++) begin
        seed_a[i] = '0;
        seed_b[i] = '0;
    end
endfunction

// SLOT FUNCTIONS
function automatic int slot_of(bit [127:0] data, bit [23:0] key);
    for (int s = 0; s < 4; s++)
        if (data[32*s+31] && data[32*s +: 24] == key)
            return s;
    return -1;
endfunction

// TABLE HISTORY
// Every bucket keeps its versions. A version is visible to a lookup from the moment the host
// memory holds it until the done of the command that replaced it, because the cache may serve
// the old data until that command's invalidate has completed.
bit [127:0] ver_data[$];
realtime ver_from[$];
realtime ver_until[$];
realtime ver_commit[$];
int ver_prev[$];
int ver_latest[int];
int reads_of[int];

int open_replaced[$];
int open_written[$];

function automatic int new_version(bit [127:0] data, realtime from_t, realtime until_t, realtime commit_t, int prev);
    ver_data.push_back(data);
    ver_from.push_back(from_t);
    ver_until.push_back(until_t);
    ver_commit.push_back(commit_t);
    ver_prev.push_back(prev);
    return ver_data.size() - 1;
endfunction

function automatic int latest_of(bit [21:0] bucket);
    if (!ver_latest.exists(int'(bucket)))
        ver_latest[int'(bucket)] = new_version('0, 0.0, NEVER, 0.0, -1);
    return ver_latest[int'(bucket)];
endfunction

function automatic bit [127:0] table_read(bit [21:0] bucket);
    if (!ver_latest.exists(int'(bucket)))
        return '0;
    return ver_data[ver_latest[int'(bucket)]];
endfunction

// backdoor fill, only for buckets that no lookup has touched yet
function automatic void table_preload(bit [21:0] bucket, int slot, bit [31:0] word, realtime now);
    int old;
    bit [127:0] data;
    old = latest_of(bucket);
    data = ver_data[old];
    data[32*slot +: 32] = word;
    ver_until[old] = now;
    ver_latest[int'(bucket)] = new_version(data, now, NEVER, now, old);
endfunction

// ERROR WINDOWS
int rerr_channel[$];
bit [21:0] rerr_bucket[$];
realtime rerr_time[$];
realtime fab_from[$];
realtime fab_until[$];

function automatic void read_error_event(int channel, bit [21:0] bucket, realtime now);
    rerr_channel.push_back(channel);
    rerr_bucket.push_back(bucket);
    rerr_time.push_back(now);
endfunction


function automatic void fab_reset_end(realtime until_t);
    if (fab_until.size() != 0)
        fab_until[fab_until.size() - 1] = until_t;
endfunction

// a command taken in the first cycles of a fab reset is still in hand when the cleanup starts
function automatic bit fab_starting(realtime now);
    foreach (fab_from[i])
        if (fab_from[i] <= now && now <= fab_from[i] + 10.0)
            return 1;
    return 0;
endfunction

function automatic bit in_fab_window(realtime t0, realtime t1);
    foreach (fab_from[i])
        if (fab_from[i] <= t1 && fab_until[i] >= t0)
            return 1;
    return 0;
endfunction

// COMMANDS
int cmd_op[$];
bit [23:0] cmd_key[$];
bit [23:0] cmd_src[$];
bit [23:0] cmd_dst[$];
bit [7:0] cmd_tag[$];
realtime cmd_accept_t[$];
int cmd_writes_sent[$];
int cmd_writes_ok[$];
bit cmd_bresp_err[$];
bit cmd_fab_hit[$];
int cmd_move[$];
int commands_done = 0;
int commands_err = 0;

bit [23:0] move_key[$];
realtime move_from[$];
realtime move_until[$];

// write sequence of a command: INSERT writes dst, DELETE clears src, MOVE does both in that order
function automatic int writes_of(int op);
    case (op)
        OP_INSERT: return 1;
        OP_DELETE: return 1;
        OP_MOVE: return 2;
        default: return 0;
    endcase
endfunction

function automatic void expected_write(int index, int n, output bit [23:0] handle, output bit [31:0] word);
    int op;
    op = cmd_op[index];
    if (op == OP_INSERT || (op == OP_MOVE && n == 0)) begin
        handle = cmd_dst[index];
        word = {8'h80, cmd_key[index]};
    end else begin
        handle = cmd_src[index];
        word = '0;
    end
endfunction

function automatic void cmd_accept(int op, bit [23:0] key, bit [23:0] src, bit [23:0] dst, bit [7:0] tag, realtime now);
    cmd_op.push_back(op);
    cmd_key.push_back(key);
    cmd_src.push_back(src);
    cmd_dst.push_back(dst);
    cmd_tag.push_back(tag);
    cmd_accept_t.push_back(now);
    cmd_writes_sent.push_back(0);
    cmd_writes_ok.push_back(0);
    cmd_bresp_err.push_back(0);
    cmd_fab_hit.push_back(fab_starting(now));
    if (op == OP_MOVE) begin
        move_key.push_back(key);
        move_from.push_back(now);
        move_until.push_back(NEVER);
        cmd_move.push_back(move_key.size() - 1);
    end else begin
        cmd_move.push_back(-1);
    end
endfunction

// A stray write was issued before a core reset, and its command is gone.
function automatic void write_issued(bit [9:0] awid, bit [21:0] bucket, int slot, bit [31:0] word, bit stray, realtime now);
    bit [23:0] handle;
    bit [31:0] expect_word;
    if (stray)
        return;
    if (cmd_op.size() == 0) begin
        fail(now, $sformatf("host write to bucket %06h slot %0d with no command in hand", bucket, slot));
        return;
    end
    if (awid != {2'b10, cmd_tag[0]})
        fail(now, $sformatf("AWID %03h, expected %03h", awid, {2'b10, cmd_tag[0]}));
    if (cmd_bresp_err[0] || cmd_writes_sent[0] >= writes_of(cmd_op[0])) begin
        fail(now, $sformatf("extra write to bucket %06h slot %0d for command tag %02h op %0d", bucket, slot, cmd_tag[0], cmd_op[0]));
        return;
    end
    expected_write(0, cmd_writes_sent[0], handle, expect_word);
    if ({bucket, 2'(slot)} != handle || word != expect_word)
        fail(now, $sformatf("write %0d of command tag %02h: handle %06h word %08h, expected handle %06h word %08h",
                            cmd_writes_sent[0], cmd_tag[0], {bucket, 2'(slot)}, word, handle, expect_word));
    cmd_writes_sent[0]++;
endfunction

function automatic void write_applied(bit [21:0] bucket, int slot, bit [31:0] word, bit stray, realtime now);
    int old;
    int fresh;
    bit [127:0] data;
    old = latest_of(bucket);
    data = ver_data[old];
    data[32*slot +: 32] = word;
    if (stray || cmd_op.size() == 0) begin
        // abandoned by a core reset, whose tag clear left no copy in the cache
        ver_until[old] = now;
        ver_latest[int'(bucket)] = new_version(data, now, NEVER, now, old);
        return;
    end
    fresh = new_version(data, now, NEVER, NEVER, old);
    ver_latest[int'(bucket)] = fresh;
    open_replaced.push_back(old);
    open_written.push_back(fresh);
    cmd_writes_ok[0]++;
endfunction

function automatic void write_failed(bit stray, realtime now);
    if (!stray && cmd_op.size() != 0)
        cmd_bresp_err[0] = 1;
endfunction

function automatic void close_versions(realtime now);
    foreach (open_replaced[i])
        ver_until[open_replaced[i]] = now;
    foreach (open_written[i])
        ver_commit[open_written[i]] = now;
    open_replaced.delete();
    open_written.delete();
endfunction

function automatic void pop_command(realtime now);
    if (cmd_move[0] >= 0)
        move_until[cmd_move[0]] = now;
    void'(cmd_op.pop_front());
    void'(cmd_key.pop_front());
    void'(cmd_src.pop_front());
    void'(cmd_dst.pop_front());
    void'(cmd_tag.pop_front());
    void'(cmd_accept_t.pop_front());
    void'(cmd_writes_sent.pop_front());
    void'(cmd_writes_ok.pop_front());
    void'(cmd_bresp_err.pop_front());
    void'(cmd_fab_hit.pop_front());
    void'(cmd_move.pop_front());
endfunction

function automatic void cmd_done(bit [7:0] tag, bit err, realtime now);
    bit must_err;
    bit may_err;
    int expected_writes;
    if (cmd_op.size() == 0) begin
        fail(now, $sformatf("done tag %02h with no command accepted", tag));
        return;
    end
    if (tag != cmd_tag[0])
        fail(now, $sformatf("done tag %02h, expected %02h (commands finish in order)", tag, cmd_tag[0]));
    expected_writes = writes_of(cmd_op[0]);
    must_err = (cmd_op[0] == OP_RESERVED) || cmd_bresp_err[0];
    may_err = must_err || cmd_fab_hit[0];
    if (err && !may_err)
        fail(now, $sformatf("done_err on command tag %02h op %0d with every write answered OKAY", tag, cmd_op[0]));
    if (!err && must_err)
        fail(now, $sformatf("done without err on command tag %02h op %0d (reserved op or BRESP error)", tag, cmd_op[0]));
    if (!err && cmd_writes_ok[0] != expected_writes)
        fail(now, $sformatf("done without err on command tag %02h after %0d of %0d writes", tag, cmd_writes_ok[0], expected_writes));
    commands_done++;
    if (err)
        commands_err++;
    close_versions(now);
    pop_command(now);
endfunction

function automatic void fab_reset_begin(realtime now);
    fab_from.push_back(now);
    fab_until.push_back(NEVER);
    foreach (cmd_op[i])
        cmd_fab_hit[i] = 1;
endfunction

// core reset: commands in hand are lost and the cache is cleared
function automatic void abandon_commands(realtime now);
    close_versions(now);
    while (cmd_op.size() != 0)
        pop_command(now);
endfunction

// LOOKUP SCOREBOARD
// versions of a bucket that a lookup alive from t0 to t1 may see
function automatic void visible_versions(bit [21:0] bucket, realtime t0, realtime t1, ref bit [127:0] seen[$]);
    int v;
    seen.delete();
    if (!ver_latest.exists(int'(bucket))) begin
        seen.push_back('0);
        return;
    end
    v = ver_latest[int'(bucket)];
    while (v >= 0) begin
        if (ver_from[v] <= t1 && ver_until[v] >= t0)
            seen.push_back(ver_data[v]);
        v = (ver_until[v] < t0) ? -1 : ver_prev[v];
    end
endfunction

function automatic bit [127:0] committed_at(bit [21:0] bucket, realtime t);
    int v;
    if (!ver_latest.exists(int'(bucket)))
        return '0;
    v = ver_latest[int'(bucket)];
    while (v >= 0) begin
        if (ver_commit[v] <= t)
            return ver_data[v];
        v = ver_prev[v];
    end
    return '0;
endfunction

function automatic void commit_times(bit [21:0] bucket, realtime t0, realtime t1, ref realtime times[$]);
    int v;
    if (!ver_latest.exists(int'(bucket)))
        return;
    v = ver_latest[int'(bucket)];
    while (v >= 0) begin
        if (ver_commit[v] > t0 && ver_commit[v] <= t1)
            times.push_back(ver_commit[v]);
        v = (ver_until[v] < t0) ? -1 : ver_prev[v];
    end
endfunction

function automatic bit key_moved(bit [23:0] key, realtime t0, realtime t1);
    foreach (move_key[i])
        if (move_key[i] == key && move_from[i] <= t1 && move_until[i] >= t0)
            return 1;
    return 0;
endfunction

// exact outcome when nothing overlaps: 0 miss, 1 hit (handle set)
function automatic bit expected_now(bit [23:0] key, output bit [23:0] handle);
    bit [21:0] bucket;
    int slot;
    handle = '0;
    for (int sel = 0; sel < 2; sel++) begin
        bucket = h3(key, sel);
        slot = slot_of(table_read(bucket), key);
        if (slot >= 0) begin
            handle = {bucket, 2'(slot)};
            return 1;
        end
    end
    return 0;
endfunction

// Returns an empty string when the result is one the specification allows.
// The buckets are hashed when the request is taken, with the seeds of that moment.
function automatic string judge_lookup(int channel, bit [23:0] key, bit [21:0] bucket_a, bit [21:0] bucket_b,
                                       realtime t0, realtime t1, bit hit, bit err, bit [23:0] handle);
    bit [21:0] bucket [2];
    bit [127:0] seen_a[$];
    bit [127:0] seen_b[$];
    bit may_lack [2];
    bit may_hold [2];
    bit hit_ok;
    bit miss_ok;
    bit err_ok;
    bit err_on [2];
    realtime times[$];
    string outline;
    string held [2];
    bucket[0] = bucket_a;
    bucket[1] = bucket_b;
    visible_versions(bucket[0], t0, t1, seen_a);
    visible_versions(bucket[1], t0, t1, seen_b);
    may_lack[0] = 0;
    may_lack[1] = 0;
    may_hold[0] = 0;
    may_hold[1] = 0;
    foreach (seen_a[i])
        if (slot_of(seen_a[i], key) < 0) may_lack[0] = 1; else may_hold[0] = 1;
    foreach (seen_b[i])
        if (slot_of(seen_b[i], key) < 0) may_lack[1] = 1; else may_hold[1] = 1;

    // hit
    hit_ok = 0;
    if (hit) begin
        if (handle[23:2] == bucket[0])
            foreach (seen_a[i])
                if (slot_of(seen_a[i], key) == int'(handle[1:0]))
                    hit_ok = 1;
        if (handle[23:2] == bucket[1])
            foreach (seen_b[i])
                if (slot_of(seen_b[i], key) == int'(handle[1:0]))
                    hit_ok = 1;
    end

    // miss, never for a key under an overlapping move unless a committed state lacks it
    miss_ok = may_lack[0] && may_lack[1];
    if (miss_ok && key_moved(key, t0, t1)) begin
        times.push_back(t0);
        commit_times(bucket[0], t0, t1, times);
        commit_times(bucket[1], t0, t1, times);
        miss_ok = 0;
        foreach (times[i])
            if (slot_of(committed_at(bucket[0], times[i]), key) < 0 && slot_of(committed_at(bucket[1], times[i]), key) < 0)
                miss_ok = 1;
    end

    // error: a host error on one bucket, and no hit in the other
    err_on[0] = 0;
    err_on[1] = 0;
    foreach (rerr_time[i])
        if (rerr_channel[i] == channel && rerr_time[i] >= t0 && rerr_time[i] <= t1)
            for (int sel = 0; sel < 2; sel++)
                if (rerr_bucket[i] == bucket[sel])
                    err_on[sel] = 1;
    err_ok = in_fab_window(t0, t1) || (err_on[0] && (err_on[1] || may_lack[1])) || (err_on[1] && (err_on[0] || may_lack[0]));

    for (int sel = 0; sel < 2; sel++)
        held[sel] = may_hold[sel] ? " holds the key" : " lacks it";
    outline = $sformatf("A %06h%s, B %06h%s, %0d and %0d versions", bucket[0], held[0], bucket[1], held[1],
                        seen_a.size(), seen_b.size());
    if (miss_ok)
        outline = {outline, ", miss allowed"};
    if (err_ok)
        outline = {outline, ", err allowed"};
    if ((hit && err) || (!hit && handle != 0))
        return $sformatf("malformed result hit %0d err %0d handle %06h", hit, err, handle);
    if (hit && !hit_ok)
        return $sformatf("hit at %06h not allowed (%s)", handle, outline);
    if (err && !err_ok)
        return $sformatf("err not allowed (%s)", outline);
    if (!hit && !err && !miss_ok)
        return $sformatf("miss not allowed (%s)", outline);
    return "";
endfunction

endpackage
