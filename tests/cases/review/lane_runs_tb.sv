`timescale 1ns/1ps

// Lane and B3 parity under marker streams with random short, long and misplaced runs
module lane_runs_tb;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // design under test, with no engine: page I reads zero and no AIS flags
    logic         rst = 1'b1;
    logic         ing_valid = 1'b0;
    logic         ing_sof = 1'b0;
    logic         ing_toh = 1'b0;
    logic         ing_poh = 1'b0;
    logic [63:0]  ing_data = '0;
    logic         egr_valid;
    logic         egr_sof;
    logic         egr_toh;
    logic         egr_poh;
    logic [63:0]  egr_data;
    logic         fsync = 1'b0;
    logic         ev_malformed;
    logic         ev_missing;
    logic         busy;
    logic         init_active = 1'b0;
    logic [7:0]   init_addr = '0;
    logic         init_done = 1'b0;
    logic [2:0]   lane_ctx_claim;
    logic         lane_ctx_en;
    logic         lane_ctx_we;
    logic [1:0]   lane_ctx_macro;
    logic [7:0]   lane_ctx_addr;
    logic [127:0] lane_ctx_wdata;
    logic [127:0] lane_ctx_rdata = '0;
    logic         lane_q_wr;
    logic [63:0]  lane_q_data;
    logic         lane_run_end;
    logic [3:0]   lane_run_row;
    logic         lane_frame_start;
    logic         lane_frame_count;
    logic         lane_frame_discard;
    logic [2:0]   ais_wr_en = '0;
    logic [7:0]   ais_wr_pos = '0;
    logic [2:0]   ais_wr_value = '0;
    logic         ais_walk = 1'b0;
    logic [6:0]   parity_read_group;
    logic         partial_read;
    logic         compensation_read;
    logic [6:0]   parity_update_group;
    logic [63:0]  parity_update_data;
    logic         partial_update;
    logic         partial_restart;
    logic         compensation_update;
    logic [63:0]  compensation_delta;
    logic [63:0]  partial_old;
    logic [63:0]  compensation_old;
    logic [23:0]  acc_rd_data;

    lane_path u_lane (.*);

    b3_parity #(
        .ACC_PATHS (24)
    ) u_parity (
        .clk                 (clk),
        .init_active         (init_active),
        .init_addr           (init_addr[6:0]),
        .parity_read_group   (parity_read_group),
        .partial_read        (partial_read),
        .compensation_read   (compensation_read),
        .parity_update_group (parity_update_group),
        .parity_update_data  (parity_update_data),
        .partial_update      (partial_update),
        .partial_restart     (partial_restart),
        .compensation_update (compensation_update),
        .compensation_delta  (compensation_delta),
        .partial_old         (partial_old),
        .compensation_old    (compensation_old),
        .acc_clear           (1'b0),
        .acc_add_en          (3'b000),
        .acc_add_index       (21'd0),
        .acc_add_data        (24'd0),
        .acc_rd_index        (21'd0),
        .acc_rd_data         (acc_rd_data)
    );

    // Fault 1 makes every valid word live, as a lane without frame checks
    // would, so a short run meets its own group in the pipeline.
    int fault = 0;

    initial begin
        void'($value$plusargs("fault=%d", fault));
        if (fault == 1) begin
            force u_lane.s2_live = u_lane.s2_valid;
        end
    end

    // Each read in stage 3 must see every update of the words ahead of it.
    // The stage 4 word reads the committed word unless stage 5 holds a write
    // of its group, whose data a bypass would have given it.
    logic [63:0] partial_shadow [128];
    logic [63:0] compensation_shadow [128];
    int          last_update [128];
    int          closest = 1000000;
    int          partial_checks = 0;
    int          compensation_checks = 0;
    int          mismatches = 0;
    int          near_misses = 0;
    int          discards = 0;
    int          starts = 0;

    always @(negedge clk) begin
        if (!rst && init_done) begin
            if (partial_update) begin
                logic [63:0] expected;
                expected = (u_parity.partial_write && u_parity.write_group == parity_update_group)
                         ? u_parity.partial_write_data : partial_shadow[parity_update_group];
                partial_checks++;
                if (partial_old !== expected) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("      cycle %0d: group %0d partial %h, expected %h", cycle, parity_update_group,
                                 partial_old, expected);
                    end
                end
                if (cycle - last_update[parity_update_group] < closest) begin
                    closest = cycle - last_update[parity_update_group];
                end
                last_update[parity_update_group] = cycle;
            end
            if (u_lane.s4_b3 || u_lane.s4_insert_word) begin
                logic [63:0] expected;
                expected = (u_parity.compensation_write && u_parity.write_group == parity_update_group)
                         ? u_parity.compensation_write_data : compensation_shadow[parity_update_group];
                compensation_checks++;
                if (compensation_old !== expected) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("      cycle %0d: group %0d compensation %h, expected %h", cycle,
                                 parity_update_group, compensation_old, expected);
                    end
                end
            end

            // A word that is not live in stage 3 while its group is updated
            // in stage 4 or 5 is a case that only the frame checks keep safe.
            if (u_lane.s3_valid && !u_lane.s3_toh && !u_lane.s3_spe
                && ((partial_update && parity_update_group == u_lane.s3_group)
                    || (u_parity.partial_write && u_parity.write_group == u_lane.s3_group))) begin
                near_misses++;
            end
            discards += int'(lane_frame_discard);
            starts += int'(lane_frame_start);
        end

        // writes that land at the next edge
        if (u_parity.partial_write) begin
            partial_shadow[u_parity.write_group] = u_parity.partial_write_data;
        end
        if (u_parity.compensation_write) begin
            compensation_shadow[u_parity.write_group] = u_parity.compensation_write_data;
        end
    end

    // stimulus, one word per call
    localparam int TOH = 0;
    localparam int POH = 1;
    localparam int PAY = 2;
    localparam int BOTH = 3;

    int gap_percent = 2;

    task automatic send(input logic sof, input int kind);
        while ($urandom_range(99) < gap_percent) begin
            @(negedge clk);
            ing_valid <= 1'b0;
            ing_sof <= 1'($urandom);
            ing_toh <= 1'($urandom);
            ing_poh <= 1'($urandom);
            ing_data <= {$urandom, $urandom};
        end
        @(negedge clk);
        ing_valid <= 1'b1;
        ing_sof <= sof;
        ing_toh <= kind == TOH || kind == BOTH;
        ing_poh <= kind == POH || kind == BOTH;
        ing_data <= {$urandom, $urandom};
    endtask

    // A run of one kind, sometimes with an ing_sof inside it.
    task automatic run(input int kind, input int length, input logic sof_first);
        int stray;
        stray = ($urandom_range(999) == 0) ? int'($urandom_range(length > 0 ? length - 1 : 0)) : -1;
        for (int n = 0; n < length; n++) begin
            send((n == 0 && sof_first) || n == stray, kind);
        end
    endtask

    // Most runs keep their length, and a few are cut short or run long.
    int mutate_per_mille = 20;

    function automatic int mutate(input int length);
        if (int'($urandom_range(999)) >= mutate_per_mille) begin
            return length;
        end
        case ($urandom_range(7))
            0: return 1;
            1: return 2;
            2: return 3;
            3: return length - 1;
            4: return length + 1;
            5: return length - 2;
            6: return length + 2;
            default: return 1 + int'($urandom_range(length + 4));
        endcase
    endfunction

    task automatic frame();
        for (int row = 1; row <= 9; row++) begin
            int order [3];
            int columns;
            logic sof;
            order = '{TOH, POH, PAY};
            if (int'($urandom_range(999)) < mutate_per_mille) begin
                order[$urandom_range(2)] = int'($urandom_range(3));
            end
            columns = 4 + int'($urandom_range(2));
            sof = row == 1 ? $urandom_range(99) < 97 : $urandom_range(999) < 5;
            for (int r = 0; r < 3; r++) begin
                case (order[r])
                    TOH: run(TOH, mutate(288), sof && r == 0);
                    POH: run(POH, mutate(96), sof && r == 0);
                    PAY: run(PAY, mutate(96 * columns), sof && r == 0);
                    default: run(BOTH, 1 + int'($urandom_range(2)), sof && r == 0);
                endcase
            end
        end
    endtask

    initial begin
        int frames;
        frames = 300;
        void'($value$plusargs("frames=%d", frames));
        for (int g = 0; g < 128; g++) begin
            last_update[g] = -1000000;
        end

        // reset, then the initialization walk
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int a = 0; a < 256; a++) begin
            init_active = 1'b1;
            init_addr = 8'(a);
            @(negedge clk);
        end
        init_active = 1'b0;
        init_done = 1'b1;

        // clean frames first, then malformed runs mixed in
        mutate_per_mille = 0;
        repeat (3) frame();
        mutate_per_mille = 20;
        repeat (frames) frame();
        gap_percent = 0;
        mutate_per_mille = 60;
        repeat (frames / 3) frame();
        @(negedge clk);
        ing_valid <= 1'b0;
        repeat (10) @(negedge clk);

        $display("      %0d frames started, %0d discarded", starts, discards);
        $display("      %0d partial and %0d compensation reads checked, %0d suppressed near collisions",
                 partial_checks, compensation_checks, near_misses);
        $display("FIGURE closest_updates_of_one_group_cycles %0d", closest);
        if (mismatches == 0 && partial_checks > 0 && compensation_checks > 0 && near_misses > 0 && discards > 0) begin
            $display("ok    every read sees the updates ahead of it");
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL  reads against updates in flight (%0d mismatches)", mismatches);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
