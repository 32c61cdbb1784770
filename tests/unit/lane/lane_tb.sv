`timescale 1ns/1ps

// Lane path and B3 parity against a word-by-word model of the lane
module lane_tb;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // design under test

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
    logic [127:0] lane_ctx_rdata;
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
    logic         acc_clear = 1'b0;
    logic [2:0]   acc_add_en = '0;
    logic [20:0]  acc_add_index = '0;
    logic [23:0]  acc_add_data = '0;
    logic [20:0]  acc_rd_index = '0;
    logic [23:0]  acc_rd_data;

    lane_path u_lane (.*);

    b3_parity u_parity (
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
        .acc_clear           (acc_clear),
        .acc_add_en          (acc_add_en),
        .acc_add_index       (acc_add_index),
        .acc_add_data        (acc_add_data),
        .acc_rd_index        (acc_rd_index),
        .acc_rd_data         (acc_rd_data)
    );

    // ------------------------------------------------------------------
    // results

    localparam int CHECKS = 10;

    string check_name [CHECKS] = '{"egress words", "queue and reports", "context accesses",
                                   "context claims", "missing fsync", "busy", "accumulators",
                                   "page S contents", "engine never meets a claim",
                                   "compensation contents"};
    int    mismatches [CHECKS];
    int    compared   [CHECKS];

    task automatic mismatch(input int check, input string text);
        mismatches[check]++;
        if (mismatches[check] <= 5) begin
            $display("      cycle %0d, %s: %s", cycle, check_name[check], text);
        end
    endtask

    // ------------------------------------------------------------------
    // context macros and an engine stand-in

    logic         stub_en    [3];
    logic         stub_we    [3];
    logic [7:0]   stub_addr  [3];
    logic [127:0] stub_wdata [3];
    logic [127:0] context_rdata [3];
    logic [1:0]   lane_macro_before;

    for (genvar k = 0; k < 3; k++) begin : g_context
        logic lane_here;

        assign lane_here = lane_ctx_en && lane_ctx_macro == 2'(k);

        sram_sp_256x128 u_context (
            .clk   (clk),
            .en    (lane_here | stub_en[k]),
            .we    (lane_here ? lane_ctx_we : stub_we[k]),
            .addr  (lane_here ? lane_ctx_addr : stub_addr[k]),
            .wdata (lane_here ? lane_ctx_wdata : stub_wdata[k]),
            .rdata (context_rdata[k])
        );

        always @(negedge clk) begin
            if (lane_here && stub_en[k] && !rst) begin
                mismatch(8, $sformatf("lane and engine both drive macro %0d", k));
            end
        end
    end

    always @(posedge clk) begin
        lane_macro_before <= lane_ctx_macro;
    end

    assign lane_ctx_rdata = context_rdata[lane_macro_before];

    typedef struct packed {
        logic         write;
        logic [1:0]   macro;
        logic [7:0]   addr;
        logic [127:0] data;
    } access_t;

    access_t      pending [$];
    logic [2:0]   claim_before = '0;
    int           init_step = 0;
    logic         reading = 1'b0;
    access_t      read_access;
    logic [127:0] page_s_expected [3][32];

    // The walk zeroes the context macros as the engine would, and the
    // queued accesses go to a macro that the lane did not claim.
    always @(negedge clk) begin
        if (reading) begin
            compared[7]++;
            if (context_rdata[read_access.macro] !== page_s_expected[read_access.macro][read_access.addr[4:0]]) begin
                mismatch(7, $sformatf("macro %0d word %0d: %h, expected %h", read_access.macro,
                                      read_access.addr, context_rdata[read_access.macro],
                                      page_s_expected[read_access.macro][read_access.addr[4:0]]));
            end
        end
        reading = 1'b0;
        for (int k = 0; k < 3; k++) begin
            stub_en[k] = 1'b0;
            stub_we[k] = 1'b0;
            stub_addr[k] = '0;
            stub_wdata[k] = '0;
        end
        if (rst) begin
            pending.delete();
            init_step = 0;
            init_active = 1'b0;
            init_done = 1'b0;
        end else if (init_step < 256) begin
            init_active = 1'b1;
            init_addr = 8'(init_step);
            init_step++;
            for (int k = 0; k < 3; k++) begin
                stub_en[k] = 1'b1;
                stub_we[k] = 1'b1;
                stub_addr[k] = init_addr;
            end
        end else begin
            init_active = 1'b0;
            init_done = 1'b1;
            if (pending.size() > 0 && !claim_before[pending[0].macro]) begin
                access_t access;
                access = pending.pop_front();
                stub_en[access.macro] = 1'b1;
                stub_we[access.macro] = access.write;
                stub_addr[access.macro] = access.addr;
                stub_wdata[access.macro] = access.data;
                reading = !access.write;
                read_access = access;
            end
        end
        claim_before = lane_ctx_claim;
    end

    // ------------------------------------------------------------------
    // model state

    logic [15:0] page_i [768];
    logic        ais_next [768];
    logic        ais_active [768];
    logic [7:0]  compensation [768];
    logic [7:0]  partial [768];
    logic        model_good = 1'b0;
    logic        reset_request = 1'b1;

    // compensation restart model
    logic        restart_pending = 1'b1;
    logic        frame_restart = 1'b0;
    logic        b3_sent = 1'b0;

    // fsync model
    logic        fsync_armed = 1'b0;
    logic        sof_since_fsync = 1'b0;
    logic        fsync_request = 1'b0;

    // AIS writes ride on the next word sent
    typedef struct packed {
        logic [2:0] enable;
        logic [7:0] position;
        logic [2:0] value;
    } ais_write_t;

    ais_write_t ais_pending [$];

    // what the stimulus reached
    int seen_discards = 0;
    int seen_starts = 0;
    int seen_missing = 0;
    int seen_ais_spe = 0;
    int seen_ais_pointer = 0;
    int seen_g1 = 0;
    int seen_n1 = 0;
    int seen_b3_changed = 0;
    int seen_b3_cleared = 0;
    int seen_head_cleared = 0;
    int seen_ais_kept = 0;
    int seen_copies_deferred = 0;
    int seen_run_ends = 0;

    // expected values by cycle, sixteen deep
    logic         x_driven    [16];
    logic         x_valid     [16];
    logic         x_sof       [16];
    logic         x_toh       [16];
    logic         x_poh       [16];
    logic [63:0]  x_data      [16];
    logic         x_data_known[16];
    logic         x_queue     [16];
    logic [63:0]  x_queue_data[16];
    logic         x_run_end   [16];
    logic [3:0]   x_run_row   [16];
    logic         x_start     [16];
    logic         x_count     [16];
    logic         x_discard   [16];
    logic         x_read      [16];
    logic         x_write     [16];
    logic [1:0]   x_macro     [16];
    logic [7:0]   x_addr      [16];
    logic [127:0] x_wdata     [16];
    logic         x_fsync     [16];
    logic         x_missing   [16];

    initial begin
        for (int i = 0; i < 16; i++) begin
            x_driven[i] = 1'b0;
            x_missing[i] = 1'b0;
            x_fsync[i] = 1'b0;
        end
        for (int s = 0; s < 768; s++) begin
            page_i[s] = '0;
            ais_next[s] = 1'b0;
            ais_active[s] = 1'b0;
            compensation[s] = '0;
            partial[s] = '0;
        end
        for (int k = 0; k < 3; k++) begin
            for (int w = 0; w < 32; w++) begin
                page_s_expected[k][w] = '0;
            end
        end
        for (int c = 0; c < CHECKS; c++) begin
            mismatches[c] = 0;
            compared[c] = 0;
        end
    end

    // structure of the next valid word, set by the run task
    int   word_row = 0;
    int   word_group = 0;
    logic word_first = 1'b0;
    logic word_breaks = 1'b0;

    // Rows by content for the frame count: a row starts at a TOH word after
    // at least 96 payload words that follow at least 96 TOH words, or at an
    // ing_sof on the first word of a TOH run. Class of the last valid word
    // (0 none, 1 TOH, 2 POH, 3 payload), the row, TOH and payload words since
    // it started, and whether it started after row 9 without ing_sof.
    int   last_class = 0;
    int   content_row = 0;
    int   content_toh = 0;
    int   content_payload = 0;
    logic framed = 1'b0;
    logic row1_missing = 1'b0;

    // One word per cycle: every cycle is driven by exactly one call.
    task automatic send(input logic valid, input logic sof, input logic toh, input logic poh,
                        input logic [63:0] data);
        int          slot;
        int          index;
        logic        live;
        logic        start;
        logic        discard;
        logic        counted;
        logic [63:0] out;
        logic [7:0]  received;
        logic [7:0]  inserted;
        logic        insert;
        logic        ais;
        logic [15:0] field;
        @(negedge clk);
        index = cycle & 15;

        // A reset clears the frame state and the active flags before this
        // word is tracked, and the walk that follows it clears every macro
        // and the next flags. The two words ahead of it look up their AIS
        // flags after the reset has cleared them, so their egress bytes are
        // not modelled.
        if (reset_request && !rst) begin
            x_data_known[(cycle - 1) & 15] = 1'b0;
            x_data_known[(cycle - 2) & 15] = 1'b0;
            model_good = 1'b0;
            restart_pending = 1'b1;
            b3_sent = 1'b0;
            last_class = 0;
            content_row = 0;
            content_toh = 0;
            content_payload = 0;
            framed = 1'b0;
            row1_missing = 1'b0;
            fsync_armed = 1'b0;
            sof_since_fsync = 1'b0;
            for (int s = 0; s < 768; s++) begin
                page_i[s] = '0;
                ais_next[s] = 1'b0;
                ais_active[s] = 1'b0;
                compensation[s] = '0;
                partial[s] = '0;
            end
            for (int k = 0; k < 3; k++) begin
                for (int w = 0; w < 32; w++) begin
                    page_s_expected[k][w] = '0;
                end
            end
        end
        rst = reset_request;

        ing_valid = valid;
        ing_sof = sof;
        ing_toh = toh;
        ing_poh = poh;
        ing_data = data;

        // next AIS flags, written away from any ing_sof
        ais_wr_en = '0;
        if (valid && word_row >= 2 && word_row <= 8 && ais_pending.size() > 0) begin
            ais_write_t request;
            request = ais_pending.pop_front();
            ais_wr_en = request.enable;
            ais_wr_pos = request.position;
            ais_wr_value = request.value;
            for (int k = 0; k < 3; k++) begin
                if (request.enable[k]) begin
                    ais_next[256 * k + int'(request.position)] = request.value[k];
                end
            end
        end

        // frame state
        start = 1'b0;
        discard = 1'b0;
        counted = 1'b0;
        if (valid) begin
            begin
                int word_class = (toh && poh) ? 0 : toh ? 1 : poh ? 2 : 3;
                if (word_class == 1 && last_class != 1 && sof) begin
                    content_row = 1;
                    row1_missing = 1'b0;
                    content_toh = 1;
                    content_payload = 0;
                end else if (word_class == 1 && content_payload >= 96) begin
                    // a frame without ing_sof counts at its row 2
                    counted = framed && row1_missing && content_row == 1;
                    row1_missing = content_row == 9;
                    content_row = content_row == 9 ? 1 : content_row + 1;
                    content_toh = 1;
                    content_payload = 0;
                end else if (word_class == 1) begin
                    content_toh++;
                end else if (word_class == 3 && content_toh >= 96) begin
                    content_payload++;
                end
                last_class = word_class;
            end
            if (model_good && word_breaks) begin
                discard = 1'b1;
                model_good = 1'b0;
                restart_pending = restart_pending || !b3_sent;
            end
            if (sof && word_first && init_done) begin
                start = 1'b1;
                framed = 1'b1;
                model_good = 1'b1;
                frame_restart = restart_pending;
                restart_pending = 1'b0;
                b3_sent = 1'b0;
                if (ais_walk) begin
                    seen_copies_deferred++;
                end else begin
                    for (int s = 0; s < 768; s++) begin
                        ais_active[s] = ais_next[s];
                    end
                end
            end
        end
        live = valid && model_good;

        // rewrites
        out = data;
        if (live) begin
            for (int l = 0; l < 8; l++) begin
                slot = 8 * word_group + l;
                received = data[8 * l +: 8];
                field = page_i[slot];
                ais = ais_active[slot] && (!toh || word_row == 4);
                insert = poh && ((word_row == 4 && field[14]) || (word_row == 9 && field[8]));
                inserted = (word_row == 4) ? {field[12:9], field[13], received[2:0]} : field[7:0];
                if (ais) begin
                    out[8 * l +: 8] = 8'hFF;
                    seen_ais_spe += int'(!toh);
                    seen_ais_pointer += int'(toh);
                    seen_ais_kept += int'(poh && word_row == 2 && frame_restart && compensation[slot] != 8'd0);
                end else if (poh && word_row == 2 && frame_restart) begin
                    seen_b3_cleared += int'(compensation[slot] != 8'd0);
                    compensation[slot] = 8'd0;
                end else if (poh && word_row == 2) begin
                    out[8 * l +: 8] = received ^ compensation[slot];
                    seen_b3_changed += int'(compensation[slot] != 8'd0);
                end else if (insert) begin
                    out[8 * l +: 8] = inserted;
                    seen_g1 += int'(word_row == 4);
                    seen_n1 += int'(word_row == 9);
                    compensation[slot] = compensation[slot] ^ received ^ inserted;
                end
                // no path head (g1_ins and g1_rdi clear): zero, AIS or not
                if (poh && (word_row == 4 || word_row == 9) && !field[14] && !field[13]) begin
                    seen_head_cleared += int'(compensation[slot] != 8'd0);
                    compensation[slot] = 8'd0;
                end
            end
            b3_sent = b3_sent || (poh && word_row == 2);
        end

        x_driven[index] = 1'b1;
        x_valid[index] = valid;
        x_sof[index] = sof;
        x_toh[index] = toh;
        x_poh[index] = poh;
        x_data[index] = out;
        x_data_known[index] = 1'b1;
        x_start[index] = start;
        x_count[index] = start || counted;
        x_discard[index] = discard;
        x_queue[index] = live && poh && (word_row == 2 || word_row == 3 || word_row == 4 || word_row == 9);
        x_queue_data[index] = data;
        x_run_end[index] = live && !toh && !poh && word_first
                           && (word_row <= 4 || word_row == 9);
        x_run_row[index] = 4'(word_row);
        seen_discards += int'(discard);
        seen_starts += int'(start);
        seen_run_ends += int'(x_run_end[index]);
        x_read[index] = live && poh && (word_row == 4 || word_row == 9);
        x_write[index] = live && poh && word_row == 1;
        x_macro[index] = 2'(word_group / 32);
        x_addr[index] = 8'(word_group % 32);
        if (x_write[index]) begin
            x_macro[index] = 2'((word_group / 32 + 2) % 3);
            x_addr[index] = 8'(32 + word_group % 32);
        end

        // partials over the received SPE
        if (live && !toh) begin
            for (int l = 0; l < 8; l++) begin
                slot = 8 * word_group + l;
                if (poh && word_row == 1) begin
                    x_wdata[index][16 * l +: 16] = {data[8 * l +: 8], partial[slot]};
                    partial[slot] = data[8 * l +: 8];
                end else begin
                    partial[slot] = partial[slot] ^ data[8 * l +: 8];
                end
            end
            if (poh && word_row == 1) begin
                page_s_expected[x_macro[index]][word_group % 32] = x_wdata[index];
            end
        end

        // fsync and the missing-frame model
        fsync = fsync_request;
        x_fsync[index] = fsync_request;
        x_missing[(cycle + 2) & 15] = fsync_request && fsync_armed && !sof_since_fsync && !(valid && sof);
        seen_missing += int'(x_missing[(cycle + 2) & 15]);
        if (fsync_request) begin
            fsync_armed = 1'b1;
            sof_since_fsync = 1'b0;
        end else if (valid && sof) begin
            sof_since_fsync = 1'b1;
        end
        fsync_request = 1'b0;
    endtask

    int gap_percent = 0;

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            send(1'b0, 1'($urandom), 1'($urandom), 1'($urandom), {$urandom, $urandom});
        end
    endtask

    localparam int TOH = 0;
    localparam int POH = 1;
    localparam int PAY = 2;
    localparam int BOTH = 3;

    // One run of words of one kind, with invalid words between them.
    // sof_at and break_at index the run's words; -1 for none.
    task automatic run(input int kind, input int length, input int row, input int sof_at,
                       input int break_at);
        for (int i = 0; i < length; i++) begin
            while ($urandom_range(99) < gap_percent) begin
                idle(1);
            end
            word_row = row;
            word_group = i % 96;
            word_first = i == 0;
            word_breaks = i == break_at;
            send(1'b1, i == sof_at, kind == TOH || kind == BOTH, kind == POH || kind == BOTH,
                 {$urandom, $urandom});
        end
        word_breaks = 1'b0;
    endtask

    task automatic good_row(input int row, input int columns);
        run(TOH, 288, row, row == 1 ? 0 : -1, -1);
        run(POH, 96, row, -1, -1);
        run(PAY, 96 * columns, row, -1, -1);
    endtask

    task automatic good_frame(input int columns);
        for (int r = 1; r <= 9; r++) begin
            good_row(r, columns);
        end
    endtask

    task automatic frame_without_sof();
        for (int r = 1; r <= 9; r++) begin
            run(TOH, 288, r, -1, -1);
            run(POH, 96, r, -1, -1);
            run(PAY, 384, r, -1, -1);
        end
    endtask

    // ------------------------------------------------------------------
    // checks, every cycle

    always @(negedge clk) begin
        int earlier;

        // egress, six cycles after ingress
        earlier = (cycle - 6) & 15;
        if (cycle >= 6 && x_driven[earlier]) begin
            compared[0]++;
            if ({egr_valid, egr_sof, egr_toh, egr_poh} !== {x_valid[earlier], x_sof[earlier], x_toh[earlier], x_poh[earlier]}
                    || (x_data_known[earlier] && egr_data !== x_data[earlier])) begin
                mismatch(0, $sformatf("egress %b%b%b%b %h, expected %b%b%b%b %h", egr_valid, egr_sof,
                                      egr_toh, egr_poh, egr_data, x_valid[earlier], x_sof[earlier],
                                      x_toh[earlier], x_poh[earlier], x_data[earlier]));
            end
        end

        // queue writes and reports, stage 5
        earlier = (cycle - 5) & 15;
        if (cycle >= 5 && x_driven[earlier] && !rst) begin
            compared[1]++;
            if (lane_q_wr !== x_queue[earlier] || (lane_q_wr && lane_q_data !== x_queue_data[earlier])) begin
                mismatch(1, $sformatf("queue write %b %h, expected %b %h", lane_q_wr, lane_q_data,
                                      x_queue[earlier], x_queue_data[earlier]));
            end
            if (lane_run_end !== x_run_end[earlier] || (lane_run_end && lane_run_row !== x_run_row[earlier])) begin
                mismatch(1, $sformatf("run end %b row %0d, expected %b row %0d", lane_run_end, lane_run_row,
                                      x_run_end[earlier], x_run_row[earlier]));
            end
            if (lane_frame_start !== x_start[earlier]) begin
                mismatch(1, $sformatf("frame start %b, expected %b", lane_frame_start, x_start[earlier]));
            end
            if (lane_frame_count !== x_count[earlier]) begin
                mismatch(1, $sformatf("frame count %b, expected %b", lane_frame_count, x_count[earlier]));
            end
            if (lane_frame_discard !== x_discard[earlier] || ev_malformed !== x_discard[earlier]) begin
                mismatch(1, $sformatf("discard %b malformed %b, expected %b", lane_frame_discard,
                                      ev_malformed, x_discard[earlier]));
            end
        end

        // context accesses: page I reads in stage 3, page S writes in stage 5
        if (cycle >= 6 && x_driven[(cycle - 3) & 15] && x_driven[(cycle - 5) & 15] && !rst) begin
            logic         read;
            logic         write;
            logic [1:0]   macro;
            logic [7:0]   addr;
            read = x_read[(cycle - 3) & 15];
            write = x_write[(cycle - 5) & 15];
            macro = write ? x_macro[(cycle - 5) & 15] : x_macro[(cycle - 3) & 15];
            addr = write ? x_addr[(cycle - 5) & 15] : x_addr[(cycle - 3) & 15];
            compared[2]++;
            if (read && write) begin
                mismatch(2, "model asks for a read and a write in one cycle");
            end
            if (lane_ctx_en !== (read | write)
                    || ((read | write) && {lane_ctx_we, lane_ctx_macro, lane_ctx_addr} !== {write, macro, addr})
                    || (write && lane_ctx_wdata !== x_wdata[(cycle - 5) & 15])) begin
                mismatch(2, $sformatf("en %b we %b macro %0d addr %0d, expected en %b we %b macro %0d addr %0d",
                                      lane_ctx_en, lane_ctx_we, lane_ctx_macro, lane_ctx_addr,
                                      read | write, write, macro, addr));
            end
        end

        // claims, one cycle ahead of each access
        if (cycle >= 6 && x_driven[(cycle - 2) & 15] && x_driven[(cycle - 4) & 15] && !rst) begin
            logic [2:0] claim;
            claim = '0;
            if (x_read[(cycle - 2) & 15]) begin
                claim[x_macro[(cycle - 2) & 15]] = 1'b1;
            end
            if (x_write[(cycle - 4) & 15]) begin
                claim[x_macro[(cycle - 4) & 15]] = 1'b1;
            end
            compared[3]++;
            if (lane_ctx_claim !== claim) begin
                mismatch(3, $sformatf("claim %b, expected %b", lane_ctx_claim, claim));
            end
        end

        // missing frames
        if (cycle >= 2 && !rst) begin
            compared[4]++;
            if (ev_missing !== x_missing[cycle & 15]) begin
                mismatch(4, $sformatf("missing %b, expected %b", ev_missing, x_missing[cycle & 15]));
            end
        end

        // busy while a valid word is in the lane or an fsync is being checked
        if (cycle >= 8) begin
            logic expected;
            expected = x_fsync[(cycle - 1) & 15] | x_missing[cycle & 15];
            for (int d = 1; d <= 6; d++) begin
                expected = expected | x_valid[(cycle - d) & 15];
            end
            compared[5]++;
            if (busy !== expected) begin
                mismatch(5, $sformatf("busy %b, expected %b", busy, expected));
            end
        end
    end

    // ------------------------------------------------------------------
    // accumulator bank, driven on its own

    logic [7:0] acc_model [128];
    logic [20:0] acc_read_before = '0;
    logic        acc_running = 1'b0;
    int          acc_steps = 0;
    logic        acc_first = 1'b1;

    always @(negedge clk) begin
        if (acc_running) begin
            for (int k = 0; k < 3; k++) begin
                compared[6]++;
                if (acc_rd_data[8 * k +: 8] !== acc_model[acc_read_before[7 * k +: 7]]) begin
                    mismatch(6, $sformatf("entry %0d reads %h, expected %h", acc_read_before[7 * k +: 7],
                                          acc_rd_data[8 * k +: 8], acc_model[acc_read_before[7 * k +: 7]]));
                end
            end
        end
        if (acc_steps > 0) begin
            logic [6:0] target;
            // the bank starts unknown, so the first step clears it
            acc_clear = acc_first || $urandom_range(39) == 0;
            acc_first = 1'b0;
            acc_add_en = 3'($urandom);
            target = 7'($urandom_range(47));
            for (int k = 0; k < 3; k++) begin
                // Often all three additions name one entry, and some name
                // entries beyond the bank.
                if (acc_steps % 3 == 0) begin
                    acc_add_index[7 * k +: 7] = target;
                end else begin
                    acc_add_index[7 * k +: 7] = 7'($urandom_range(55));
                end
                acc_add_data[8 * k +: 8] = 8'($urandom);
                acc_rd_index[7 * k +: 7] = (k == 0) ? target : 7'($urandom_range(60));
            end
            if (acc_clear) begin
                for (int e = 0; e < 128; e++) begin
                    acc_model[e] = '0;
                end
            end
            for (int k = 0; k < 3; k++) begin
                if (acc_add_en[k] && acc_add_index[7 * k +: 7] < 48) begin
                    acc_model[acc_add_index[7 * k +: 7]] = acc_model[acc_add_index[7 * k +: 7]]
                                                          ^ acc_add_data[8 * k +: 8];
                end
            end
            acc_read_before = acc_rd_index;
            acc_running = 1'b1;
            acc_steps--;
        end else begin
            acc_add_en = '0;
            acc_clear = 1'b0;
            acc_running = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // compensation macro against the model, between frames

    task automatic check_compensation();
        int nonzero;
        nonzero = 0;
        for (int g = 0; g < 96; g++) begin
            logic [63:0] expected;
            for (int l = 0; l < 8; l++) begin
                expected[8 * l +: 8] = compensation[8 * g + l];
                nonzero += int'(compensation[8 * g + l] != 8'd0);
            end
            compared[9]++;
            if (u_parity.u_compensation.u_macro.mem[g] !== expected) begin
                mismatch(9, $sformatf("group %0d: %h, expected %h", g,
                                      u_parity.u_compensation.u_macro.mem[g], expected));
            end
        end
        $display("  compensation checked, %0d slots nonzero", nonzero);
    endtask

    // ------------------------------------------------------------------
    // stimulus

    task automatic write_page_i(input int slots);
        // random insertion settings, one context word at a time
        for (int n = 0; n < slots; n++) begin
            int      group;
            access_t access;
            group = $urandom_range(95);
            access.write = 1'b1;
            access.macro = 2'(group / 32);
            access.addr = 8'(group % 32);
            for (int l = 0; l < 8; l++) begin
                logic [15:0] field;
                field = {1'b0, 15'($urandom)};
                if ($urandom_range(3) == 0) begin
                    field = '0;
                end
                page_i[8 * group + l] = field;
                access.data[16 * l +: 16] = field;
            end
            pending.push_back(access);
        end
    endtask

    task automatic set_ais_group(input int group, input logic value);
        for (int l = 0; l < 8; l++) begin
            ais_write_t request;
            request.enable = 3'b001 << (group / 32);
            request.position = 8'(8 * (group % 32) + l);
            request.value = {3{value}};
            ais_pending.push_back(request);
        end
    endtask

    task automatic set_ais(input int count, input logic value);
        for (int n = 0; n < count; n++) begin
            ais_write_t request;
            request.enable = 3'($urandom_range(1, 7));
            request.position = 8'($urandom);
            request.value = value ? 3'b111 : 3'($urandom);
            ais_pending.push_back(request);
        end
    endtask

    initial begin
        for (int e = 0; e < 128; e++) begin
            acc_model[e] = '0;
        end

        // words flow through the lane during reset and initialization
        idle(4);
        gap_percent = 10;
        for (int i = 0; i < 30; i++) begin
            send(1'b1, 1'($urandom), 1'($urandom), 1'($urandom), {$urandom, $urandom});
        end
        reset_request = 1'b0;

        // a frame during the walk is not rewritten, and the next one starts
        $display("frame during initialization");
        fsync_request = 1'b1;
        good_frame(4);

        $display("clean frames with insertion and AIS");
        acc_steps = 3000;
        write_page_i(40);
        set_ais(40, 1'b1);
        fsync_request = 1'b1;
        good_frame(4);
        fsync_request = 1'b1;
        good_frame(5);
        write_page_i(30);
        set_ais(30, 1'b0);
        good_frame(4);
        gap_percent = 40;
        good_frame(4);
        gap_percent = 0;
        good_frame(4);

        $display("full-length frame");
        good_frame(86);

        // The last groups of a frame, back to back with the next ing_sof,
        // still use the old flags.
        $display("AIS change at a frame boundary");
        for (int g = 93; g < 96; g++) set_ais_group(g, 1'b1);
        good_frame(4);
        for (int g = 93; g < 96; g++) set_ais_group(g, 1'b0);
        good_frame(4);
        good_frame(4);

        // The next flags written in one frame stay inactive for the whole
        // of the next one, and a walk that ends before ing_sof delays nothing.
        $display("row 4 walk running at ing_sof");
        gap_percent = 5;
        set_ais(40, 1'b1);
        for (int r = 1; r <= 8; r++) good_row(r, 4);
        ais_walk = 1'b1;
        good_row(9, 4);
        run(TOH, 288, 1, 0, -1);
        ais_walk = 1'b0;
        run(POH, 96, 1, -1, -1);
        run(PAY, 384, 1, -1, -1);
        set_ais(40, 1'b0);
        for (int r = 2; r <= 9; r++) good_row(r, 4);
        for (int r = 1; r <= 4; r++) good_row(r, 4);
        ais_walk = 1'b1;
        for (int r = 5; r <= 8; r++) good_row(r, 4);
        ais_walk = 1'b0;
        good_row(9, 4);
        good_frame(4);

        // each malformation is followed by a clean frame
        $display("POH run of 95 words");
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(POH, 95, 2, -1, -1);
        run(PAY, 384, 2, -1, 0);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("POH run of 97 words");
        for (int r = 1; r <= 3; r++) good_row(r, 4);
        run(TOH, 288, 4, -1, -1);
        run(POH, 97, 4, -1, 96);
        run(PAY, 384, 4, -1, -1);
        for (int r = 5; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("three payload columns");
        for (int r = 1; r <= 4; r++) good_row(r, 4);
        run(TOH, 288, 5, -1, -1);
        run(POH, 96, 5, -1, -1);
        run(PAY, 288, 5, -1, -1);
        run(TOH, 288, 6, -1, 0);
        run(POH, 96, 6, -1, -1);
        run(PAY, 384, 6, -1, -1);
        for (int r = 7; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("payload not in whole columns");
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(POH, 96, 2, -1, -1);
        run(PAY, 440, 2, -1, -1);
        run(TOH, 288, 3, -1, 0);
        run(POH, 96, 3, -1, -1);
        run(PAY, 384, 3, -1, -1);
        for (int r = 4; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("missing ing_sof");
        fsync_request = 1'b1;
        good_frame(4);
        run(TOH, 288, 10, -1, 0);
        run(POH, 96, 10, -1, -1);
        run(PAY, 384, 10, -1, -1);
        fsync_request = 1'b1;
        good_frame(4);

        // Two whole frames without ing_sof: the first breaks the good frame
        // at its first word, and each counts as a frame at its row 2.
        $display("two frames without ing_sof");
        for (int f = 0; f < 2; f++) begin
            for (int r = 1; r <= 9; r++) begin
                run(TOH, 288, r, -1, (f == 0 && r == 1) ? 0 : -1);
                run(POH, 96, r, -1, -1);
                run(PAY, 384, r, -1, -1);
            end
        end
        good_frame(4);

        // One stray TOH marker inside a frame makes one TOH run more, so the
        // frame's own row 9 TOH run is the tenth and the next frame's ing_sof
        // comes one run early: each frame counts once, at its ing_sof. The
        // marker lies inside a TOH run with the POH marker too, on a POH word
        // and on a payload word, each in a frame of its own.
        $display("stray TOH marker inside a TOH run");
        for (int r = 1; r <= 2; r++) good_row(r, 4);
        run(TOH, 100, 3, -1, -1);
        run(BOTH, 1, 3, -1, 0);
        run(TOH, 187, 3, -1, -1);
        run(POH, 96, 3, -1, -1);
        run(PAY, 384, 3, -1, -1);
        for (int r = 4; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("stray TOH marker on a POH word");
        for (int r = 1; r <= 6; r++) good_row(r, 4);
        run(TOH, 288, 7, -1, -1);
        run(POH, 30, 7, -1, -1);
        run(TOH, 1, 7, -1, 0);
        run(POH, 65, 7, -1, -1);
        run(PAY, 384, 7, -1, -1);
        for (int r = 8; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("stray TOH marker on a payload word");
        for (int r = 1; r <= 8; r++) good_row(r, 4);
        run(TOH, 288, 9, -1, -1);
        run(POH, 96, 9, -1, -1);
        run(PAY, 335, 9, -1, -1);
        run(TOH, 1, 9, -1, 0);
        run(PAY, 48, 9, -1, -1);
        good_frame(4);

        // Two stray markers in one frame make two TOH runs more, so the
        // frame's own rows 8 and 9 come after "row 9" and the next frame's
        // ing_sof comes two runs early: each frame still counts once, at its
        // ing_sof. First both markers inside row 1's TOH run and ing_toh on a
        // payload word of row 3, then both markers inside the TOH runs of
        // rows 3 and 9.
        $display("two stray markers of different kinds");
        run(TOH, 99, 1, 0, -1);
        run(BOTH, 1, 1, -1, 0);
        run(TOH, 188, 1, -1, -1);
        run(POH, 96, 1, -1, -1);
        run(PAY, 384, 1, -1, -1);
        good_row(2, 4);
        run(TOH, 288, 3, -1, -1);
        run(POH, 96, 3, -1, -1);
        run(PAY, 165, 3, -1, -1);
        run(TOH, 1, 3, -1, -1);
        run(PAY, 218, 3, -1, -1);
        for (int r = 4; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("two stray markers in TOH runs");
        for (int r = 1; r <= 2; r++) good_row(r, 4);
        run(TOH, 143, 3, -1, -1);
        run(BOTH, 1, 3, -1, 0);
        run(TOH, 144, 3, -1, -1);
        run(POH, 96, 3, -1, -1);
        run(PAY, 384, 3, -1, -1);
        for (int r = 4; r <= 8; r++) good_row(r, 4);
        run(TOH, 185, 9, -1, -1);
        run(BOTH, 1, 9, -1, -1);
        run(TOH, 102, 9, -1, -1);
        run(POH, 96, 9, -1, -1);
        run(PAY, 384, 9, -1, -1);
        good_frame(4);

        // A frame without ing_sof right after a discarded frame counts at its
        // row 2 too, whatever broke the frame before it: a payload row short
        // of a column, a POH run of 95 words, a stray TOH marker on a payload
        // word, and two stray markers.
        $display("frame without ing_sof after a short payload row");
        run(TOH, 288, 1, 0, -1);
        run(POH, 96, 1, -1, -1);
        run(PAY, 302, 1, -1, -1);
        run(TOH, 288, 2, -1, 0);
        run(POH, 96, 2, -1, -1);
        run(PAY, 384, 2, -1, -1);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        frame_without_sof();
        good_frame(4);

        $display("frame without ing_sof after a POH run of 95 words");
        for (int r = 1; r <= 3; r++) good_row(r, 4);
        run(TOH, 288, 4, -1, -1);
        run(POH, 95, 4, -1, -1);
        run(PAY, 384, 4, -1, 0);
        for (int r = 5; r <= 9; r++) good_row(r, 4);
        frame_without_sof();
        good_frame(4);

        $display("frame without ing_sof after a stray TOH marker");
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(POH, 96, 2, -1, -1);
        run(PAY, 317, 2, -1, -1);
        run(TOH, 1, 2, -1, 0);
        run(PAY, 66, 2, -1, -1);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        frame_without_sof();
        good_frame(4);

        $display("frame without ing_sof after two stray markers");
        for (int r = 1; r <= 3; r++) good_row(r, 4);
        run(TOH, 273, 4, -1, -1);
        run(BOTH, 1, 4, -1, 0);
        run(TOH, 14, 4, -1, -1);
        run(POH, 96, 4, -1, -1);
        run(PAY, 384, 4, -1, -1);
        for (int r = 5; r <= 7; r++) good_row(r, 4);
        run(TOH, 288, 8, -1, -1);
        run(POH, 31, 8, -1, -1);
        run(TOH, 1, 8, -1, -1);
        run(POH, 64, 8, -1, -1);
        run(PAY, 384, 8, -1, -1);
        good_row(9, 4);
        frame_without_sof();
        good_frame(4);

        $display("early ing_sof");
        for (int r = 1; r <= 4; r++) good_row(r, 4);
        run(TOH, 288, 1, 0, 0);
        run(POH, 96, 1, -1, -1);
        run(PAY, 384, 1, -1, -1);
        for (int r = 2; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("ing_sof inside a TOH run");
        for (int r = 1; r <= 2; r++) good_row(r, 4);
        run(TOH, 288, 3, 100, 100);
        run(POH, 96, 3, -1, -1);
        run(PAY, 384, 3, -1, -1);
        for (int r = 4; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("TOH and POH markers together");
        for (int r = 1; r <= 8; r++) good_row(r, 4);
        run(TOH, 288, 9, -1, -1);
        run(POH, 40, 9, -1, -1);
        run(BOTH, 1, 9, -1, 0);
        run(POH, 55, 9, -1, -1);
        run(PAY, 384, 9, -1, -1);
        good_frame(4);

        $display("POH after payload and payload after TOH");
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(POH, 96, 2, -1, -1);
        run(PAY, 384, 2, -1, -1);
        run(POH, 10, 2, -1, 0);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(PAY, 384, 2, -1, 0);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        // A frame lost before its B3 bytes leaves the compensation stale, so
        // the next good frame sends B3 as received and clears it, except in
        // slots with AIS. The second lost frame breaks on its first B3 word.
        $display("frames discarded before row 2 POH");
        write_page_i(60);
        set_ais(20, 1'b1);
        good_frame(4);
        good_frame(4);
        idle(8);
        check_compensation();
        run(TOH, 288, 1, 0, -1);
        run(POH, 95, 1, -1, -1);
        run(PAY, 384, 1, -1, 0);
        for (int r = 2; r <= 9; r++) good_row(r, 4);
        good_row(1, 4);
        run(TOH, 287, 2, -1, -1);
        run(POH, 96, 2, -1, 0);
        run(PAY, 384, 2, -1, -1);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_row(1, 4);
        good_row(2, 4);
        idle(8);
        check_compensation();
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        // The discard falls on the word that opens the next frame.
        $display("early ing_sof at row 2");
        good_row(1, 4);
        run(TOH, 288, 1, 0, 0);
        run(POH, 96, 1, -1, -1);
        run(PAY, 384, 1, -1, -1);
        good_row(2, 4);
        idle(8);
        check_compensation();
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("frame discarded inside its row 2 POH run");
        good_row(1, 4);
        run(TOH, 288, 2, -1, -1);
        run(POH, 40, 2, -1, -1);
        run(BOTH, 1, 2, -1, 0);
        run(POH, 55, 2, -1, -1);
        run(PAY, 384, 2, -1, -1);
        for (int r = 3; r <= 9; r++) good_row(r, 4);
        good_frame(4);
        idle(8);
        check_compensation();

        $display("reset in mid-frame");
        for (int r = 1; r <= 3; r++) good_row(r, 4);
        run(TOH, 288, 4, -1, -1);
        run(POH, 40, 4, -1, -1);
        reset_request = 1'b1;
        run(POH, 56, 4, -1, -1);
        reset_request = 1'b0;
        run(PAY, 384, 4, -1, -1);
        for (int r = 5; r <= 9; r++) good_row(r, 4);

        // With the copy held off, the first frame shows the reset flags.
        ais_walk = 1'b1;
        run(TOH, 288, 1, 0, -1);
        ais_walk = 1'b0;
        run(POH, 96, 1, -1, -1);
        run(PAY, 384, 1, -1, -1);
        for (int r = 2; r <= 9; r++) good_row(r, 4);
        good_frame(4);

        $display("fsync with no frames");
        gap_percent = 0;
        fsync_request = 1'b1;
        idle(50);
        fsync_request = 1'b1;
        idle(50);
        fsync_request = 1'b1;
        idle(50);
        write_page_i(20);
        set_ais(20, 1'b1);
        good_frame(4);
        good_frame(4);
        idle(20);
        check_compensation();

        // page S read back through the engine side
        for (int k = 0; k < 3; k++) begin
            for (int w = 0; w < 32; w++) begin
                access_t access;
                access.write = 1'b0;
                access.macro = 2'(k);
                access.addr = 8'(32 + w);
                access.data = '0;
                pending.push_back(access);
            end
        end
        idle(120);

        $display("stimulus: %0d frames started, %0d discarded, %0d missing, %0d run ends",
                 seen_starts, seen_discards, seen_missing, seen_run_ends);
        $display("stimulus: %0d AIS SPE bytes, %0d AIS pointer bytes, %0d G1 and %0d N1 inserted, %0d B3 compensated",
                 seen_ais_spe, seen_ais_pointer, seen_g1, seen_n1, seen_b3_changed);
        $display("stimulus: %0d compensation bytes cleared, %0d kept under AIS, %0d AIS copies deferred",
                 seen_b3_cleared, seen_ais_kept, seen_copies_deferred);
        $display("stimulus: %0d compensation bytes cleared at slots that are no path head", seen_head_cleared);
        begin
            int passed;
            int failed;
            passed = 0;
            failed = 0;
            for (int c = 0; c < CHECKS; c++) begin
                if (c == 8) begin
                    compared[c] = 1;
                end
                if (mismatches[c] == 0 && compared[c] > 0) begin
                    passed++;
                    $display("ok    %s (%0d compared)", check_name[c], compared[c]);
                end else begin
                    failed++;
                    $display("FAIL  %s (%0d of %0d)", check_name[c], mismatches[c], compared[c]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("watchdog expired");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
