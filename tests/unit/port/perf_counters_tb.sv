`timescale 1ns/1ps

// perf_counters against a counting model: engine-like walks, ticks during walks, reads
module perf_counters_tb;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic        rst = 1'b1;
    logic        sec_tick = 1'b0;
    logic        init_active = 1'b0;
    logic [7:0]  init_addr = '0;
    logic [2:0]  cnt_inc_en = '0;
    logic [7:0]  cnt_inc_pos = '0;
    logic        cnt_inc_tc = 1'b0;
    logic [11:0] cnt_inc_value = '0;
    logic        cnt_rd_req = 1'b0;
    logic [9:0]  cnt_rd_slot = '0;
    logic        cnt_rd_snapshot = 1'b0;
    logic        cnt_rd_ack;
    logic [31:0] cnt_rd_data;
    logic        busy;

    perf_counters dut (
        .clk             (clk),
        .rst             (rst),
        .sec_tick        (sec_tick),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .cnt_inc_en      (cnt_inc_en),
        .cnt_inc_pos     (cnt_inc_pos),
        .cnt_inc_tc      (cnt_inc_tc),
        .cnt_inc_value   (cnt_inc_value),
        .cnt_rd_req      (cnt_rd_req),
        .cnt_rd_slot     (cnt_rd_slot),
        .cnt_rd_snapshot (cnt_rd_snapshot),
        .cnt_rd_ack      (cnt_rd_ack),
        .cnt_rd_data     (cnt_rd_data),
        .busy            (busy)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int cycle = 0;
    bit drop_one = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #4000000;
        $display("FAIL  watchdog");
        $finish;
    end

    task automatic close_group(input string name);
        if (errors == 0) begin
            passed++;
            $display("ok    %s", name);
        end else begin
            failed++;
            $display("FAIL  %s (%0d mismatches)", name, errors);
        end
        errors = 0;
    endtask

    task automatic note(input string what);
        errors++;
        if (errors <= 6) begin
            $display("      %s", what);
        end
    endtask

    // Counting model
    // certain: updates that must be in the next snapshot (or in live if no tick follows)
    // floating: updates issued after the tick, which may land on either side
    int certain [2][768];
    int floating [2][768];
    bit tick_seen = 1'b0;

    function automatic int saturate(input int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    task automatic clear_model();
        for (int kind = 0; kind < 2; kind++) begin
            for (int s = 0; s < 768; s++) begin
                certain[kind][s] = 0;
                floating[kind][s] = 0;
            end
        end
    endtask

    // Engine-like walk: one position per cycle in order, with stalls
    task automatic walk(input bit tc, input int stall_percent, input int count_percent);
        int p;
        p = 0;
        while (p < 256) begin
            @(negedge clk);
            if ($urandom_range(99) < stall_percent) begin
                cnt_inc_en = '0;
            end else begin
                cnt_inc_pos = p[7:0];
                cnt_inc_tc = tc;
                for (int k = 0; k < 3; k++) begin
                    cnt_inc_en[k] = ($urandom_range(99) < count_percent);
                    cnt_inc_value[4*k +: 4] = 4'($urandom_range(8));
                    if (cnt_inc_en[k]) begin
                        if (drop_one && (cnt_inc_value[4*k +: 4] != 0)) begin
                            drop_one = 1'b0;
                        end else if (tick_seen) begin
                            floating[tc][256*k+p] += int'(cnt_inc_value[4*k +: 4]);
                        end else begin
                            certain[tc][256*k+p] += int'(cnt_inc_value[4*k +: 4]);
                        end
                    end
                end
                p++;
            end
        end
        @(negedge clk);
        cnt_inc_en = '0;
    endtask

    task automatic tick_after(input int delay);
        repeat (delay) @(negedge clk);
        sec_tick = 1'b1;
        tick_seen = 1'b1;
        @(negedge clk);
        sec_tick = 1'b0;
    endtask

    // One TC count for a third-0 slot, driven in the given cycle after a tick
    task automatic count_during_walk(input logic [7:0] pos, input int delay, input logic [3:0] value);
        @(negedge clk);
        sec_tick = 1'b1;
        for (int n = 1; n <= delay; n++) begin
            @(negedge clk);
            sec_tick = 1'b0;
        end
        cnt_inc_pos = pos;
        cnt_inc_tc = 1'b1;
        cnt_inc_en = 3'b001;
        cnt_inc_value = {8'd0, value};
        @(negedge clk);
        cnt_inc_en = 3'b000;
        wait_idle();
    endtask

    task automatic read(input int slot, input bit snapshot, output logic [31:0] data);
        @(negedge clk);
        cnt_rd_req = 1'b1;
        cnt_rd_slot = slot[9:0];
        cnt_rd_snapshot = snapshot;
        @(posedge clk);
        while (!cnt_rd_ack) @(posedge clk);
        data = cnt_rd_data;
        @(negedge clk);
        cnt_rd_req = 1'b0;
    endtask

    task automatic wait_idle();
        @(negedge clk);
        while (busy) @(negedge clk);
    endtask

    task automatic reset_and_init();
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        init_active = 1'b1;
        for (int a = 0; a < 256; a++) begin
            init_addr = a[7:0];
            @(negedge clk);
        end
        init_active = 1'b0;
    endtask

    // Read every snapshot and check it against the model of the round
    task automatic check_snapshots(input string name);
        logic [31:0] data;
        for (int s = 0; s < 768; s++) begin
            read(s, 1'b1, data);
            for (int kind = 0; kind < 2; kind++) begin
                int seen;
                int low;
                int high;
                seen = int'(kind ? data[31:16] : data[15:0]);
                low = saturate(certain[kind][s]);
                high = saturate(certain[kind][s] + floating[kind][s]);
                if ((seen < low) || (seen > high)) begin
                    note($sformatf("%s slot %0d kind %0d: snapshot %0d, expected %0d to %0d",
                                   name, s, kind, seen, low, high));
                end
                // What did not reach this snapshot must be in the live count.
                certain[kind][s] = certain[kind][s] + floating[kind][s] - seen;
                floating[kind][s] = 0;
            end
        end
        tick_seen = 1'b0;
    endtask

    task automatic check_live(input string name);
        logic [31:0] data;
        for (int s = 0; s < 768; s++) begin
            read(s, 1'b0, data);
            for (int kind = 0; kind < 2; kind++) begin
                int seen;
                seen = int'(kind ? data[31:16] : data[15:0]);
                if (seen != saturate(certain[kind][s] + floating[kind][s])) begin
                    note($sformatf("%s slot %0d kind %0d: live %0d, expected %0d",
                                   name, s, kind, seen, saturate(certain[kind][s] + floating[kind][s])));
                end
            end
        end
    endtask

    // Live reads during walks must fall between the counts before the request and at the answer.
    int reads_checked = 0;
    bit reader_stop = 1'b0;

    task automatic reader();
        logic [31:0] data;
        while (!reader_stop) begin
            int slot;
            int low [2];
            int high [2];
            slot = $urandom_range(767);
            // An update driven in the cycle of the request may come after the read.
            @(negedge clk);
            low[0] = certain[0][slot];
            low[1] = certain[1][slot];
            @(negedge clk);
            cnt_rd_req = 1'b1;
            cnt_rd_slot = slot[9:0];
            cnt_rd_snapshot = 1'b0;
            @(posedge clk);
            while (!cnt_rd_ack) @(posedge clk);
            data = cnt_rd_data;
            high[0] = certain[0][slot];
            high[1] = certain[1][slot];
            @(negedge clk);
            cnt_rd_req = 1'b0;
            for (int kind = 0; kind < 2; kind++) begin
                int seen;
                seen = int'(kind ? data[31:16] : data[15:0]);
                if ((seen < low[kind]) || (seen > high[kind])) begin
                    note($sformatf("live read slot %0d kind %0d: %0d, expected %0d to %0d",
                                   slot, kind, seen, low[kind], high[kind]));
                end
            end
            reads_checked++;
            repeat ($urandom_range(6)) @(negedge clk);
        end
    endtask

    initial begin
        logic [31:0] data;
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        drop_one = $test$plusargs("drop_one");

        // Initialization clears random contents
        clear_model();
        reset_and_init();
        check_live("after init");
        for (int s = 0; s < 768; s += 7) begin
            read(s, 1'b1, data);
            if (data != 32'd0) begin
                note($sformatf("snapshot of slot %0d after init: %h", s, data));
            end
        end
        close_group("initialization walk zeroes every counter");

        // Full-rate walks with every slot counting, tick in the middle of the second walk
        walk(1'b0, 0, 100);
        fork
            walk(1'b1, 0, 100);
            tick_after(130);
        join
        wait_idle();
        check_snapshots("full rate");
        check_live("full rate");
        close_group("full-rate walks with a tick during a walk");

        // Random walks, stalls and tick positions
        for (int round = 0; round < 12; round++) begin
            int stall;
            int count;
            stall = (round % 3 == 0) ? 0 : $urandom_range(60);
            count = $urandom_range(10, 100);
            fork
                walk(round[0], stall, count);
                tick_after($urandom_range(400));
            join
            walk(!round[0], stall, count);
            wait_idle();
            check_snapshots($sformatf("round %0d", round));
        end
        check_live("random rounds");
        close_group("random walks with ticks: every update counted once");

        // Back-to-back walks with no gap, and live reads while they run
        reader_stop = 1'b0;
        fork
            begin
                for (int round = 0; round < 6; round++) begin
                    walk(round[0], (round < 3) ? 0 : 30, 70);
                end
                reader_stop = 1'b1;
            end
            reader();
        join
        wait_idle();
        check_live("walks with reads");
        if (reads_checked < 50) begin
            note($sformatf("only %0d live reads were checked", reads_checked));
        end
        close_group("live reads during walks see whole updates");

        // A tick during a snapshot walk starts a second walk
        tick_after(1);
        tick_after(20);
        wait_idle();
        for (int s = 0; s < 768; s += 5) begin
            read(s, 1'b1, data);
            if (data != 32'd0) begin
                note($sformatf("slot %0d: snapshot %h after a held tick, expected 0", s, data));
            end
            read(s, 1'b0, data);
            if (data != 32'd0) begin
                note($sformatf("slot %0d: live %h after a held tick, expected 0", s, data));
            end
        end
        clear_model();
        close_group("a tick during a snapshot walk is held");

        // Ten cycles into a snapshot walk, pair 0 has been passed and pair 120 has not
        tick_after(1);
        repeat (9) @(negedge clk);
        cnt_inc_pos = 8'd1;
        cnt_inc_tc = 1'b0;
        cnt_inc_en = 3'b001;
        cnt_inc_value = 12'h005;
        @(negedge clk);
        cnt_inc_pos = 8'd240;
        cnt_inc_en = 3'b100;
        cnt_inc_value = 12'h300;
        @(negedge clk);
        cnt_inc_en = '0;
        wait_idle();
        read(1, 1'b0, data);
        if (data != 32'd5) begin
            note($sformatf("slot 1, passed by the walk: live %h, expected 5", data));
        end
        read(512 + 240, 1'b1, data);
        if (data != 32'd3) begin
            note($sformatf("slot 752, not yet passed: snapshot %h, expected 3", data));
        end
        tick_after(1);
        wait_idle();
        read(1, 1'b1, data);
        if (data != 32'd5) begin
            note($sformatf("slot 1 after the next tick: snapshot %h, expected 5", data));
        end
        clear_model();
        close_group("an update lands in the second whose walk has not passed it");

        // With nothing else to do, the walk clears pair x in the cycle x+2 after the
        // tick cycle. Slot 20 arrives in the cycle its pair is cleared, slot 42 in
        // the cycle after.
        count_during_walk(8'd20, 11, 4'd6);
        read(20, 1'b1, data);
        if (data != 32'h0006_0000) begin
            note($sformatf("slot 20, counted as its pair is cleared: snapshot %h, expected 00060000", data));
        end
        count_during_walk(8'd42, 23, 4'd7);
        read(42, 1'b0, data);
        if (data != 32'h0007_0000) begin
            note($sformatf("slot 42, counted a cycle after its pair is cleared: live %h, expected 00070000", data));
        end
        tick_after(1);
        wait_idle();
        clear_model();
        close_group("the second of an update is decided to the cycle");

        // Saturation at 16'hFFFF, one position counted every fourth cycle
        for (int n = 0; n < 16500; n++) begin
            @(negedge clk);
            cnt_inc_pos = 8'd77;
            cnt_inc_tc = n[0];
            cnt_inc_en = 3'b010;
            cnt_inc_value = 12'h080;
            @(negedge clk);
            cnt_inc_en = '0;
            repeat (2) @(negedge clk);
        end
        wait_idle();
        read(256 + 77, 1'b0, data);
        if (data != 32'hFFFF_FFFF) begin
            note($sformatf("saturated slot reads %h", data));
        end
        read(256 + 78, 1'b0, data);
        if (data != 32'd0) begin
            note($sformatf("neighbour of the saturated slot reads %h", data));
        end
        close_group("counts saturate at 16'hFFFF");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
