// Per-slot B3 and TC error counters with one-second snapshots
//
// A counter word holds the two 16-bit counts of two neighbouring positions, so
// a walk that counts at every position needs one read and one write per two
// steps. Increments of one position pair are merged into a line, which is read,
// added to and written back two cycles later. The two halves of each macro
// swap their live and snapshot roles at every sec_tick, and the snapshot walk
// then only clears the new live half, one pair at a time in free cycles.
module perf_counters (
    input  logic        clk,
    input  logic        rst,

    input  logic        sec_tick,

    input  logic        init_active,
    input  logic [7:0]  init_addr,

    input  logic [2:0]  cnt_inc_en,
    input  logic [7:0]  cnt_inc_pos,
    input  logic        cnt_inc_tc,
    input  logic [11:0] cnt_inc_value,

    input  logic        cnt_rd_req,
    input  logic [9:0]  cnt_rd_slot,
    input  logic        cnt_rd_snapshot,
    output logic        cnt_rd_ack,
    output logic [31:0] cnt_rd_data,

    output logic        busy
);

    // Tick and snapshot walk
    logic       tick;
    logic       walk_running;
    logic       walk_pending;
    logic [6:0] walk_pair;
    logic       live_bank;
    logic       walk_start;
    logic       walk_step;
    logic       walk_last;

    always_ff @(posedge clk) begin
        tick <= sec_tick;
    end

    assign walk_start = !walk_running && (tick || walk_pending);
    assign walk_last = walk_step && (walk_pair == 7'd127);

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_running <= 1'b0;
            walk_pending <= 1'b0;
            live_bank <= 1'b0;
        end else begin
            if (walk_start) begin
                walk_running <= 1'b1;
            end else if (walk_last) begin
                walk_running <= 1'b0;
            end

            if (walk_running && tick) begin
                walk_pending <= 1'b1;
            end else if (walk_start) begin
                walk_pending <= 1'b0;
            end

            if (walk_last) begin
                live_bank <= !live_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_pair <= 7'd0;
        end else if (walk_step) begin
            walk_pair <= walk_pair + 7'd1;
        end
    end

    // Registered increments
    logic        inc_valid;
    logic [7:0]  inc_pos;
    logic        inc_tc;
    logic [11:0] inc_amount;
    logic        inc_behind_walk;
    logic        inc_passed;
    logic [6:0]  inc_pair;
    logic [2:0]  inc_active;
    logic [11:0] inc_amount_next;
    logic [7:0]  inc_key;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            inc_active[k] = cnt_inc_en[k] && (cnt_inc_value[4*k +: 4] != 4'd0);
            inc_amount_next[4*k +: 4] = inc_active[k] ? cnt_inc_value[4*k +: 4] : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            inc_valid <= 1'b0;
        end else begin
            inc_valid <= |inc_active;
        end
    end

    // The walk passes at most one pair per cycle, so whether it has passed the
    // pair is found a cycle early and the key stays off the compare path.
    always_ff @(posedge clk) begin
        inc_pos <= cnt_inc_pos;
        inc_tc <= cnt_inc_tc;
        inc_amount <= inc_amount_next;
        inc_behind_walk <= !walk_start && ((cnt_inc_pos[7:1] < walk_pair)
                                           || (walk_step && (cnt_inc_pos[7:1] == walk_pair)));
    end

    // Pairs the walk has passed are live in the other bank.
    assign inc_pair = inc_pos[7:1];
    assign inc_passed = walk_running && inc_behind_walk;
    assign inc_key = {live_bank ^ inc_passed, inc_pair};

    // Place the amounts in the half of the line that the position selects
    logic [23:0] inc_line_amount;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            inc_line_amount[8*k +: 4] = inc_pos[0] ? 4'd0 : inc_amount[4*k +: 4];
            inc_line_amount[8*k+4 +: 4] = inc_pos[0] ? inc_amount[4*k +: 4] : 4'd0;
        end
    end

    // Open line
    logic        line_valid;
    logic [7:0]  line_key;
    logic        line_tc;
    logic [1:0]  line_used;
    logic [23:0] line_amount;
    logic [1:0]  line_idle;
    logic        line_join;
    logic        line_close;
    logic        read_closes_line;
    logic        queue_full;

    assign line_join = inc_valid && line_valid && (inc_key == line_key) && (inc_tc == line_tc)
                       && !line_used[inc_pos[0]];

    // A line closes on the first increment it cannot take. It also closes after
    // three idle cycles, or for a read of its pair, but only into a free queue
    // entry; two idle cycles would let the queue grow past two entries.
    assign line_close = line_valid && (inc_valid ? !line_join
                                                 : (((line_idle == 2'd2) || read_closes_line) && !queue_full));

    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
        end else if (inc_valid) begin
            line_valid <= 1'b1;
        end else if (line_close) begin
            line_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (inc_valid) begin
            line_idle <= 2'd0;
        end else if (line_valid && (line_idle != 2'd2)) begin
            line_idle <= line_idle + 2'd1;
        end

        if (line_join) begin
            line_used[inc_pos[0]] <= 1'b1;
            line_amount <= line_amount | inc_line_amount;
        end else if (inc_valid) begin
            line_key <= inc_key;
            line_tc <= inc_tc;
            line_used <= inc_pos[0] ? 2'b10 : 2'b01;
            line_amount <= inc_line_amount;
        end
    end

    // Queue of closed lines, two entries
    logic [1:0]       queue_count;
    logic [1:0][7:0]  queue_key;
    logic [1:0]       queue_tc;
    logic [1:0][23:0] queue_amount;
    logic             queue_pop;
    logic             queue_push;

    assign queue_full = (queue_count == 2'd2);
    assign queue_push = line_close;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
        end else if (queue_push && !queue_pop) begin
            queue_count <= queue_count + 2'd1;
        end else if (queue_pop && !queue_push) begin
            queue_count <= queue_count - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue_key[0] <= queue_key[1];
            queue_tc[0] <= queue_tc[1];
            queue_amount[0] <= queue_amount[1];
        end

        if (queue_push) begin
            if ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop)) begin
                queue_key[0] <= line_key;
                queue_tc[0] <= line_tc;
                queue_amount[0] <= line_amount;
            end else begin
                queue_key[1] <= line_key;
                queue_tc[1] <= line_tc;
                queue_amount[1] <= line_amount;
            end
        end
    end

    // Read, then add and write two cycles later
    logic             fetch_valid;
    logic [7:0]       fetch_key;
    logic             fetch_tc;
    logic [23:0]      fetch_amount;
    logic             store_valid;
    logic [7:0]       store_key;
    logic             store_tc;
    logic [23:0]      store_amount;
    logic [2:0][63:0] fetched_word;
    logic [2:0][63:0] macro_rdata;

    // A line of the pair that is being read last cycle waits for its write.
    assign queue_pop = !init_active && !store_valid && (queue_count != 2'd0)
                       && !(fetch_valid && (fetch_key == queue_key[0]));

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            store_valid <= 1'b0;
        end else begin
            fetch_valid <= queue_pop;
            store_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_key <= queue_key[0];
        fetch_tc <= queue_tc[0];
        fetch_amount <= queue_amount[0];
        store_key <= fetch_key;
        store_tc <= fetch_tc;
        store_amount <= fetch_amount;
        for (int k = 0; k < 3; k++) begin
            fetched_word[k] <= macro_rdata[k];
        end
    end

    // Saturating add of each line amount into its 16-bit count
    logic [2:0][63:0] store_word;
    logic [2:0]       store_mask;
    logic [2:0]       queue_mask;

    for (genvar k = 0; k < 3; k++) begin : g_third
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic [15:0] count;
            logic [16:0] sum;
            logic [15:0] result;

            assign count = store_tc ? fetched_word[k][32*h+16 +: 16] : fetched_word[k][32*h +: 16];
            assign sum = {1'b0, count} + {13'd0, store_amount[8*k+4*h +: 4]};
            assign result = sum[16] ? 16'hFFFF : sum[15:0];
            assign store_word[k][32*h+16 +: 16] = store_tc ? result : fetched_word[k][32*h+16 +: 16];
            assign store_word[k][32*h +: 16] = store_tc ? fetched_word[k][32*h +: 16] : result;
        end

        assign store_mask[k] = |store_amount[8*k +: 8];
        assign queue_mask[k] = |queue_amount[0][8*k +: 8];
    end

    // Register reads, which never start while a snapshot walk runs
    logic [6:0] read_pair;
    logic       read_fetch;
    logic [1:0] read_third;
    logic       read_half;
    logic [7:0] read_key;
    logic       read_idle;
    logic       read_blocked;
    logic       read_issue;

    assign read_pair = cnt_rd_slot[7:1];
    assign read_key = {live_bank ^ cnt_rd_snapshot, read_pair};
    assign read_idle = !read_fetch && !cnt_rd_ack;

    // A read waits while an increment of its pair is on the way, so that a
    // snapshot read after the walk has passed the pair never changes again.
    assign read_blocked = (inc_valid && (inc_key == read_key))
                          || (line_valid && (line_key == read_key))
                          || ((queue_count != 2'd0) && (queue_key[0] == read_key))
                          || ((queue_count == 2'd2) && (queue_key[1] == read_key))
                          || (fetch_valid && (fetch_key == read_key))
                          || (store_valid && (store_key == read_key));

    assign read_closes_line = cnt_rd_req && read_idle && (line_key == read_key);

    assign walk_step = !init_active && !store_valid && !queue_pop && walk_running;
    assign read_issue = !init_active && !store_valid && !queue_pop && !walk_running
                        && cnt_rd_req && read_idle && !read_blocked;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_fetch <= 1'b0;
            cnt_rd_ack <= 1'b0;
        end else begin
            read_fetch <= read_issue;
            cnt_rd_ack <= read_fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_third <= cnt_rd_slot[9:8];
            read_half <= cnt_rd_slot[0];
        end
    end

    always_ff @(posedge clk) begin
        if (read_fetch) begin
            case (read_third)
                2'd0: cnt_rd_data <= read_half ? macro_rdata[0][63:32] : macro_rdata[0][31:0];
                2'd1: cnt_rd_data <= read_half ? macro_rdata[1][63:32] : macro_rdata[1][31:0];
                default: cnt_rd_data <= read_half ? macro_rdata[2][63:32] : macro_rdata[2][31:0];
            endcase
        end
    end

    // Macro port, in priority order
    logic [2:0]       macro_en;
    logic             macro_we;
    logic [7:0]       macro_addr;
    logic [2:0][63:0] macro_wdata;

    always_comb begin
        macro_en = 3'b000;
        macro_we = 1'b0;
        macro_addr = read_key;
        for (int k = 0; k < 3; k++) begin
            macro_wdata[k] = 64'd0;
        end

        if (init_active) begin
            macro_en = 3'b111;
            macro_we = 1'b1;
            macro_addr = init_addr;
        end else if (store_valid) begin
            macro_en = store_mask;
            macro_we = 1'b1;
            macro_addr = store_key;
            for (int k = 0; k < 3; k++) begin
                macro_wdata[k] = store_word[k];
            end
        end else if (queue_pop) begin
            macro_en = queue_mask;
            macro_addr = queue_key[0];
        end else if (walk_running) begin
            macro_en = 3'b111;
            macro_we = 1'b1;
            macro_addr = {!live_bank, walk_pair};
        end else if (read_issue) begin
            macro_en[0] = (cnt_rd_slot[9:8] == 2'd0);
            macro_en[1] = (cnt_rd_slot[9:8] == 2'd1);
            macro_en[2] = (cnt_rd_slot[9:8] == 2'd2);
        end
    end

    sram_sp_256x64 u_counter0 (
        .clk   (clk),
        .en    (macro_en[0]),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (macro_wdata[0]),
        .rdata (macro_rdata[0])
    );

    sram_sp_256x64 u_counter1 (
        .clk   (clk),
        .en    (macro_en[1]),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (macro_wdata[1]),
        .rdata (macro_rdata[1])
    );

    sram_sp_256x64 u_counter2 (
        .clk   (clk),
        .en    (macro_en[2]),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (macro_wdata[2]),
        .rdata (macro_rdata[2])
    );

    assign busy = tick || walk_running || walk_pending || inc_valid || line_valid
                  || (queue_count != 2'd0) || fetch_valid || store_valid || !read_idle;

    // Checks wait until the reset has been high at two edges in a row:
    // gate-level runs start every register at a random value, the reset
    // synchronizer's too, so at the first edges the reset can read high
    // once and then low while the state is still random. The initial values
    // are for simulation; only the checks read these registers.
    logic rst_before = 1'b0;
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        rst_before <= rst;
        if (rst && rst_before) begin
            checks_on <= 1'b1;
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst && checks_on) begin
            queue_overflow: assert (!(queue_push && queue_full && !queue_pop));
            counts_during_init: assert (!(init_active && (inc_valid || fetch_valid || store_valid
                                                          || (queue_count != 2'd0))));
            clear_meets_line: assert (!(walk_step && ((line_valid && (line_key == macro_addr))
                                                      || ((queue_count != 2'd0) && (queue_key[0] == macro_addr))
                                                      || ((queue_count == 2'd2) && (queue_key[1] == macro_addr)))));
        end
    end

endmodule
