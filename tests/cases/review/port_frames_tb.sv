`timescale 1ns/1ps

// tcm_port at the shortest legal row: overhead queue reuse under full load, and the frames after a malformed row 1
module port_frames_tb;

    import tcm_bench_pkg::*;
    import tcm_model_pkg::PortModel;

    localparam int LATENCY = 6;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    int cycle = 0;

    // design under test
    logic        rst_n = 1'b0;
    logic        ing_valid = 1'b0;
    logic        ing_sof = 1'b0;
    logic        ing_toh = 1'b0;
    logic        ing_poh = 1'b0;
    logic [63:0] ing_data = '0;
    logic        egr_valid;
    logic        egr_sof;
    logic        egr_toh;
    logic        egr_poh;
    logic [63:0] egr_data;
    logic        sec_tick = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic        reg_err;
    logic [31:0] reg_rdata;
    logic        trc_req;
    logic [7:0]  trc_pos;
    logic [2:0]  trc_en;
    logic [2:0]  trc_kind;
    logic [11:0] trc_index;
    logic [23:0] trc_byte;
    logic        trc_rsp_valid = 1'b0;
    logic [2:0]  trc_rsp_match = '0;
    logic [23:0] trc_rsp_byte = '0;
    logic        dfc_valid;
    logic [15:0] dfc_up;
    logic [15:0] dfc_down;
    logic        dfc_frame;
    logic [7:0]  scan_out;

    tcm_port dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing_valid),
        .ing_sof       (ing_sof),
        .ing_toh       (ing_toh),
        .ing_poh       (ing_poh),
        .ing_data      (ing_data),
        .egr_valid     (egr_valid),
        .egr_sof       (egr_sof),
        .egr_toh       (egr_toh),
        .egr_poh       (egr_poh),
        .egr_data      (egr_data),
        .fsync         (1'b0),
        .sec_tick      (sec_tick),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_err       (reg_err),
        .reg_rdata     (reg_rdata),
        .trc_req       (trc_req),
        .trc_pos       (trc_pos),
        .trc_en        (trc_en),
        .trc_kind      (trc_kind),
        .trc_index     (trc_index),
        .trc_byte      (trc_byte),
        .trc_rsp_valid (trc_rsp_valid),
        .trc_rsp_match (trc_rsp_match),
        .trc_rsp_byte  (trc_rsp_byte),
        .dfc_valid     (dfc_valid),
        .dfc_up        (dfc_up),
        .dfc_down      (dfc_down),
        .dfc_frame     (dfc_frame),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // trace compare of the top, with every trace line at zero as after its walk
    logic        trace_req_1 = 1'b0;
    logic        trace_req_2 = 1'b0;
    logic [2:0]  trace_en_1;
    logic [2:0]  trace_en_2;
    logic [23:0] trace_byte_1;
    logic [23:0] trace_byte_2;

    always @(posedge clk) begin
        trace_req_1   <= trc_req === 1'b1 && rst_n;
        trace_en_1    <= trc_en;
        trace_byte_1  <= trc_byte;
        trace_req_2   <= trace_req_1 && rst_n;
        trace_en_2    <= trace_en_1;
        trace_byte_2  <= trace_byte_1;
        trc_rsp_valid <= trace_req_2 && rst_n;
        for (int k = 0; k < 3; k++) begin
            trc_rsp_match[k] <= trace_en_2[k] && trace_byte_2[8 * k +: 8] == 8'h00;
        end
        trc_rsp_byte <= '0;
    end

    // failures
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 12) begin
            $display("      cycle %0d: %s", cycle, message);
        end
    endfunction

    // bench state
    FrameSource source;
    EgressParser parser;
    PortModel model;
    lane_word_t frame_words [$];
    int frame_position = 0;
    int frame_number = -1;
    int frames_pending = 0;
    FrameInfo sent_info;
    bit checking = 0;
    int tick_frame = -1;
    int tick_word = 0;
    int drive_row = 0;
    int drive_offset = -1;

    typedef struct {
        lane_word_t word;
        int cycle;
    } sent_t;

    sent_t sent [$];
    int egress_words = 0;

    initial begin
        source = new();
        parser = new(0);
        model = null;
        sent_info = null;
    end

    function automatic lane_word_t next_word(output int position);
        lane_word_t word;
        position = -1;
        if (frame_position >= frame_words.size() && frames_pending > 0) begin
            frame_words.delete();
            source.build_frame(frame_words, sent_info);
            frame_position = 0;
            frame_number++;
            frames_pending--;
        end
        if (frame_position < frame_words.size()) begin
            position = frame_position;
            frame_position++;
            return frame_words[position];
        end
        word = '0;
        return word;
    endfunction

    // Egress of a cycle is checked, then that cycle's ingress word is driven,
    // both on the falling edge.
    always @(negedge clk) begin
        lane_word_t word;
        bit [63:0] expected_data;
        int position;

        cycle++;
        if (checking) begin
            if (egr_valid === 1'b1) begin
                lane_word_t seen;
                seen = {egr_valid, egr_sof, egr_toh, egr_poh, egr_data};
                if (sent.size() == 0) begin
                    fail("egress word with no ingress word");
                end else begin
                    sent_t expected;
                    expected = sent.pop_front();
                    if (cycle - expected.cycle != LATENCY) begin
                        fail($sformatf("egress word after %0d cycles", cycle - expected.cycle));
                    end else if (seen !== expected.word) begin
                        fail($sformatf("egress %h, model says %h", seen, expected.word));
                    end
                end
                egress_words++;
                parser.word(seen);
            end else if (egr_valid !== 1'b0) begin
                fail("egress valid is unknown");
            end
        end

        word = next_word(position);
        if (model != null) begin
            model.word(word.valid, word.sof, word.toh, word.poh, word.data, expected_data);
        end else begin
            expected_data = word.data;
        end
        if (word.valid && checking) begin
            sent_t entry;
            entry.word = word;
            entry.word.data = expected_data;
            entry.cycle = cycle;
            sent.push_back(entry);
        end
        if (word.valid && word.sof) begin
            FrameInfo info;
            info = sent_info;
            if (position != 0 || info == null) begin
                info = new();
                info.mutated = 1;
                info.marker_only = 1;
            end else if (model != null) begin
                for (int s = 0; s < SLOTS; s++) begin
                    info.ais[s] = model.ais_active(s);
                end
            end
            parser.pending_info.push_back(info);
        end

        drive_row = (position < 0) ? 0 : position / ROW_WORDS + 1;
        drive_offset = (position < 0) ? -1 : position % ROW_WORDS;

        ing_valid = word.valid;
        ing_sof = word.sof;
        ing_toh = word.toh;
        ing_poh = word.poh;
        ing_data = word.data;

        // tick placed at a word of a frame
        sec_tick = 1'b0;
        if (frame_number == tick_frame && position == tick_word) begin
            sec_tick = 1'b1;
            tick_frame = -1;
            if (model != null) begin
                model.sec_tick();
            end
        end
    end

    // watchdog
    initial begin
        #400000;
        fail("watchdog");
        finish_run("watchdog");
    end

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic run_frames(int count);
        frames_pending += count;
        wait (frames_pending == 0 && frame_position >= frame_words.size());
    endtask

    // Walks end at most 380 cycles after their POH run.
    task automatic settle();
        wait_cycles(700);
    endtask

    // register port
    int access_longest = 0;

    task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit err,
                              output bit [31:0] value);
        int waited;
        @(negedge clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(negedge clk);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no answer to register %04h", address));
        end
        access_longest = (waited > access_longest) ? waited : access_longest;
        err = reg_err;
        value = reg_rdata;
    endtask

    task automatic reg_write_checked(bit [15:0] address, bit [31:0] data);
        bit err;
        bit [31:0] value;
        bit model_err;
        reg_access(1'b1, address, data, err, value);
        model_err = model.write_reg(address, data);
        if (err != model_err) begin
            fail($sformatf("write %04h: err %0d, model says %0d", address, err, model_err));
        end
    endtask

    // a read against the model and against what the test itself expects
    bit [31:0] last_read;

    task automatic reg_expect(bit [15:0] address, bit [31:0] wanted, bit [31:0] mask, string what);
        bit err;
        bit [31:0] value;
        bit model_err;
        bit [31:0] modelled;
        reg_access(1'b0, address, 32'h0, err, value);
        last_read = value;
        modelled = model.read_reg(address, model_err);
        if (err != model_err || value != modelled) begin
            fail($sformatf("read %04h: %08h err %0d, model says %08h err %0d", address, value, err, modelled,
                           model_err));
        end
        if ((value & mask) != (wanted & mask)) begin
            fail($sformatf("%s: %08h, expected %08h under %08h", what, value, wanted, mask));
        end
    endtask

    task automatic start_run();
        bit err;
        bit [31:0] value;
        int polls;
        rst_n = 1'b0;
        wait_cycles(30);
        rst_n = 1'b1;
        checking = 1;
        polls = 0;
        do begin
            reg_access(1'b0, REG_STATUS, 32'h0, err, value);
            polls++;
        end while ((err || !value[0]) && polls < 100);
        if (err || !value[0]) begin
            fail("INIT_DONE never came up");
            finish_run("init");
        end
        reg_access(1'b0, REG_ID, 32'h0, err, value);
        model = new(int'(value[7:0]));
        model.reset();
    endtask

    task automatic configure(bit [31:0] words [SLOTS]);
        for (int s = 0; s < SLOTS; s++) begin
            if (words[s] != 32'h0) begin
                reg_write_checked(REG_CONFIG + 16'(s), words[s]);
            end
            source.plan.config_word[s] = words[s];
        end
        source.plan.derive();
    endtask

    // ------------------------------------------------------------------
    // Overhead queue against the runs the lane wrote. Every word written is
    // owned by its run. A run that ends with a walk owes its 96 words, which
    // that walk must read, each exactly once and before any later write to
    // its address. Runs are walked in order, and a run of a discarded frame
    // owes nothing.

    localparam int FILLING = 0;
    localparam int OWED = 1;
    localparam int DROPPED = 2;

    int          word_run [128];
    int          word_index [128];
    bit          word_read [128];
    int          word_read_cycle [128];
    logic [63:0] word_data [128];
    int          run_state [int];
    int          run_words [int];
    int          run_row [int];
    int          run_reads [int];
    int          run_end_cycle [int];
    int          owed [$];
    int          filling = 0;
    bit          frame_dropped = 0;
    bit          data_due = 0;
    logic [63:0] data_expected;
    int          walks_checked = 0;
    int          queue_reads = 0;
    int          queue_peak = 0;
    int          reuse_slack = 1 << 30;
    int          first_read_latest = 0;
    int          last_read_latest = 0;
    int          run_end_seen = -1;
    int          start_latest = 0;

    initial begin
        for (int a = 0; a < 128; a++) begin
            word_run[a] = -1;
            word_read[a] = 1'b0;
        end
        run_state[0] = FILLING;
        run_words[0] = 0;
    end

    function automatic void close_run(int state, int row);
        run_state[filling] = state;
        run_row[filling] = row;
        run_reads[filling] = 0;
        run_end_cycle[filling] = cycle;
        if (state == OWED) begin
            owed.push_back(filling);
        end
        filling++;
        run_state[filling] = FILLING;
        run_words[filling] = 0;
    endfunction

    // Values are taken before the edge acts, so a read and a write of one
    // address on one edge see the old word, as the macro does.
    always @(posedge dut.clk_gated) begin
        if (dut.init_done === 1'b1 && !dut.rst) begin
            if (data_due && dut.u_engine.u_queue.rd_data !== data_expected) begin
                fail($sformatf("queue read gave %h, the lane wrote %h", dut.u_engine.u_queue.rd_data, data_expected));
            end
            data_due = 0;

            if (dut.u_engine.u_queue.rd_en) begin
                automatic int address = int'(dut.u_engine.u_queue.rd_addr);
                automatic int held = word_run[address];
                queue_reads++;
                if (owed.size() == 0) begin
                    fail($sformatf("queue read of word %0d with no run owed", address));
                end else if (held != owed[0]) begin
                    fail($sformatf("queue read of word %0d for run %0d (row %0d) finds run %0d", address, owed[0],
                                   run_row[owed[0]], held));
                end else if (word_read[address]) begin
                    fail($sformatf("queue word %0d of run %0d read twice", address, held));
                end else begin
                    automatic int run = owed[0];
                    automatic int since_end = cycle - run_end_cycle[run];
                    if (run_reads[run] == 0 && since_end > first_read_latest) begin
                        first_read_latest = since_end;
                    end
                    word_read[address] = 1'b1;
                    word_read_cycle[address] = cycle;
                    data_due = 1;
                    data_expected = word_data[address];
                    run_reads[run]++;
                    if (run_reads[run] == POH_WORDS) begin
                        last_read_latest = (since_end > last_read_latest) ? since_end : last_read_latest;
                        void'(owed.pop_front());
                        walks_checked++;
                    end
                end
            end

            if (dut.u_engine.u_queue.wr_en) begin
                automatic int address = int'(dut.u_engine.u_queue.wr_addr);
                automatic int held = word_run[address];
                if (held >= 0 && !word_read[address] && run_state[held] == OWED) begin
                    fail($sformatf("queue word %0d (run %0d, row %0d, word %0d) overwritten before the engine read it",
                                   address, held, run_row[held], word_index[address]));
                end
                if (held >= 0 && word_read[address]) begin
                    automatic int slack = cycle - word_read_cycle[address];
                    reuse_slack = (slack < reuse_slack) ? slack : reuse_slack;
                end
                if (frame_dropped) begin
                    fail($sformatf("queue write to word %0d in a discarded frame", address));
                end
                word_run[address] = filling;
                word_index[address] = run_words[filling];
                word_read[address] = 1'b0;
                word_data[address] = dut.u_engine.u_queue.wr_data;
                run_words[filling]++;
            end

            if (dut.lane_run_end) begin
                automatic int row = int'(dut.lane_run_row);
                if (frame_dropped) begin
                    fail($sformatf("row %0d run reported in a discarded frame", row));
                end
                if (row == 1) begin
                    if (run_words[filling] != 0) begin
                        fail($sformatf("row 1 run queued %0d words", run_words[filling]));
                    end
                end else if (row == 2 || row == 3 || row == 4 || row == 9) begin
                    if (run_words[filling] != POH_WORDS) begin
                        fail($sformatf("row %0d run queued %0d words", row, run_words[filling]));
                    end
                    close_run(OWED, row);
                end
            end
            // walk start after its run, for the figures only
            if (dut.lane_run_end) begin
                run_end_seen = cycle;
            end
            if (dut.u_engine.walk_start && run_end_seen >= 0) begin
                start_latest = (cycle - run_end_seen > start_latest) ? cycle - run_end_seen : start_latest;
                run_end_seen = -1;
            end

            if (dut.lane_frame_discard) begin
                frame_dropped = 1;
                if (run_words[filling] > 0) begin
                    close_run(DROPPED, 0);
                end
            end
            if (dut.lane_frame_start) begin
                frame_dropped = 0;
            end

            begin
                automatic int unread = 0;
                for (int a = 0; a < 128; a++) begin
                    if (word_run[a] >= 0 && !word_read[a] && run_state[word_run[a]] != DROPPED) begin
                        unread++;
                    end
                end
                queue_peak = (unread > queue_peak) ? unread : queue_peak;
            end
        end
    end

    function automatic void queue_summary(int walks_expected);
        if (owed.size() != 0) begin
            fail($sformatf("%0d queued runs never walked", owed.size()));
        end
        if (walks_checked != walks_expected) begin
            fail($sformatf("%0d queue walks, expected %0d", walks_checked, walks_expected));
        end
        $display("      %0d queue walks and %0d queue reads checked", walks_checked, queue_reads);
        $display("FIGURE queue_peak_unread_words %0d", queue_peak);
        $display("FIGURE queue_reuse_slack_cycles %0d", reuse_slack);
        $display("FIGURE walk_start_after_run_cycles %0d", start_latest);
        $display("FIGURE queue_first_read_after_run_cycles %0d", first_read_latest);
        $display("FIGURE queue_last_read_after_run_cycles %0d", last_read_latest);
    endfunction

    // ------------------------------------------------------------------
    // egress overhead of a frame by its number

    function automatic EgressFrame egress_frame(int number);
        foreach (parser.finished[i]) begin
            if (parser.finished[i].info != null && !parser.finished[i].info.marker_only
                    && parser.finished[i].info.number == number) begin
                return parser.finished[i];
            end
        end
        fail($sformatf("egress frame %0d was not seen", number));
        return null;
    endfunction

    function automatic void expect_rei(int number, int slot, int rei);
        EgressFrame frame = egress_frame(number);
        if (frame != null && frame.poh[4][slot][7:4] != 4'(rei)) begin
            fail($sformatf("frame %0d slot %0d: egress REI-P %0d, expected %0d", number, slot,
                           frame.poh[4][slot][7:4], rei));
        end
    endfunction

    function automatic void expect_iec(int number, int slot, int violations);
        EgressFrame frame = egress_frame(number);
        if (frame != null && frame.poh[9][slot][7:4] != iec_code(violations)) begin
            fail($sformatf("frame %0d slot %0d: egress IEC %04b, expected %04b", number, slot,
                           frame.poh[9][slot][7:4], iec_code(violations)));
        end
    endfunction

    // ------------------------------------------------------------------
    // Every slot an STS-1 head in TC monitor mode, every B3 bit in error in
    // every frame, and register reads through the traffic, so that the
    // engine updates both counters of three slots a step and walks start
    // late. A SLOT_STATUS read of third 2 sent late in a row 1, 4 or 9 POH
    // run waits for the lane's claims on macro 2 and is still running when
    // the walk of that run is due. A LIVE read follows it and waits behind
    // the walk's counter updates.

    bit register_load = 0;
    int load_accesses = 0;
    int status_offset = 95;

    task automatic keep_registers_busy();
        bit err;
        bit [31:0] value;
        int slot = 0;
        while (register_load) begin
            wait (!register_load || ((drive_row == 1 || drive_row == 4 || drive_row == 9)
                                     && drive_offset == TOH_WORDS + status_offset));
            if (!register_load) begin
                break;
            end
            reg_access(1'b0, REG_SLOT_STATUS + 16'(512 + slot % 256), 32'h0, err, value);
            reg_access(1'b0, REG_LIVE + 16'(slot), 32'h0, err, value);
            load_accesses += 2;
            slot = (slot + 37) % SLOTS;
        end
    endtask

    task automatic test_queue_span(int fault);
        bit [31:0] words [SLOTS];
        int frames = 8;
        start_run();

        foreach (words[s]) begin
            words[s] = CFG_STS1 | cfg_c2(8'h02) | CFG_G1_INS | cfg_tc(TC_MONITOR);
            source.n1_source[s] = N1_TC_SOURCE;
        end
        configure(words);

        // The tick falls in row 1 of frame 2, between the walks that count.
        tick_frame = 2;
        tick_word = 400;

        // Fault 1 holds the row 2 walk of frame 3 back for 700 cycles, as a
        // row shorter than the engine allows would.
        if (fault == 1) begin
            fork
                begin
                    wait (frame_number == 3);
                    @(posedge clk iff (dut.lane_run_end && dut.lane_run_row == 4'd2));
                    force dut.u_engine.registers_busy = 1'b1;
                    repeat (700) @(posedge clk);
                    release dut.u_engine.registers_busy;
                end
            join_none
        end

        register_load = 1;
        fork
            keep_registers_busy();
            begin
                for (int f = 0; f < frames; f++) begin
                    foreach (words[s]) begin
                        source.b3_error[s] = 8'hFF;
                    end
                    run_frames(1);
                end
                register_load = 0;
            end
        join
        settle();

        // Frame 0 is not compared, frame 1 goes to the snapshot.
        for (int s = 0; s < SLOTS; s++) begin
            bit [15:0] live = 16'(8 * (frames - 2));
            reg_expect(REG_LIVE + 16'(s), {live, live}, 32'hFFFF_FFFF, $sformatf("slot %0d live counts", s));
            reg_expect(REG_SNAPSHOT + 16'(s), {16'd8, 16'd8}, 32'hFFFF_FFFF, $sformatf("slot %0d snapshot counts", s));
            reg_expect(REG_SLOT_STATUS + 16'(s), 32'h0, 32'h0, "");
        end
        for (int f = 1; f < frames; f++) begin
            for (int s = 0; s < SLOTS; s++) begin
                expect_rei(f, s, 8);
            end
        end
        reg_expect(REG_FRAME_EVENTS, 32'h0, 32'hFFFF_FFFF, "frame events");
        queue_summary(4 * frames);
        $display("      %0d register reads during the traffic, longest wait %0d cycles", load_accesses, access_longest);
        $display("FIGURE words_driven %0d", frames * FRAME_WORDS);
        if (egress_words != frames * FRAME_WORDS) begin
            fail($sformatf("%0d egress words, expected %0d", egress_words, frames * FRAME_WORDS));
        end
    endtask

    // ------------------------------------------------------------------
    // A 95-word J1 run in row 1, later a frame without ing_sof, each followed
    // by legal frames. Each discarded frame skips the B3 compare of the next
    // good frame for the whole port, and later compares count only the errors
    // sent.

    task automatic test_row1_discard(int fault);
        bit [31:0] words [SLOTS];
        int frames = 11;
        shape_t shapes [11];
        bit compared [11];
        bit [7:0] masks [11][SLOTS];
        int b3_total [SLOTS];
        int error_slots [$] = '{0, 5, 300, 760, 761, 762, 767};
        int false_slots = 0;
        int false_counts = 0;
        start_run();

        foreach (words[s]) begin
            words[s] = CFG_STS1 | cfg_c2(8'h02) | CFG_G1_INS;
            if (s % 4 == 1) begin
                words[s] |= cfg_tc(TC_MONITOR);
                source.n1_source[s] = N1_TC_SOURCE;
            end
            if (s % 4 == 2) begin
                words[s] |= cfg_tc(TC_ORIGINATE);
            end
        end
        configure(words);

        foreach (shapes[f]) begin
            shapes[f] = SHAPE_CLEAN;
        end
        shapes[3] = SHAPE_POH_SHORT;
        shapes[7] = SHAPE_NO_SOF;

        // compares made: not the first after reset, none in a discarded frame
        // or in the good frame after it
        foreach (compared[f]) begin
            compared[f] = f > 0 && shapes[f] == SHAPE_CLEAN && shapes[f - 1] == SHAPE_CLEAN;
        end

        foreach (b3_total[s]) begin
            b3_total[s] = 0;
        end
        for (int f = 0; f < frames; f++) begin
            foreach (masks[f][s]) begin
                masks[f][s] = 8'h00;
            end
            if (f == 5 || f == 9) begin
                foreach (error_slots[i]) begin
                    masks[f][error_slots[i]] = 8'(1 << (i % 8)) | ((f == 9) ? 8'h30 : 8'h00);
                end
            end
        end

        // Fault 1 makes every compare count, as a port that skips only the
        // first compare after reset would.
        if (fault == 1) begin
            force dut.u_engine.compare_skipped = 1'b0;
        end

        for (int f = 0; f < frames; f++) begin
            source.shape = shapes[f];
            source.shape_row = 1;
            foreach (masks[f][s]) begin
                source.b3_error[s] = masks[f][s];
                if (compared[f]) begin
                    b3_total[s] += popcount8(masks[f][s]);
                end
            end
            run_frames(1);
        end
        settle();

        for (int s = 0; s < SLOTS; s++) begin
            bit [15:0] b3 = 16'(b3_total[s]);
            bit [15:0] tc = (s % 4 == 1) ? b3 : 16'd0;
            reg_expect(REG_LIVE + 16'(s), {tc, b3}, 32'hFFFF_FFFF, $sformatf("slot %0d live B3 and TC counts", s));
            if (last_read[15:0] != b3) begin
                false_slots++;
                false_counts += int'(last_read[15:0]) - b3_total[s];
            end
            reg_expect(REG_SNAPSHOT + 16'(s), 32'h0, 32'hFFFF_FFFF, $sformatf("slot %0d snapshot", s));
            reg_expect(REG_SLOT_STATUS + 16'(s), 32'h0, 32'h0, "");
        end
        reg_expect(REG_FRAME_EVENTS, 32'h2, 32'hFFFF_FFFF, "frame events");
        reg_expect(REG_STATUS, 32'h3, 32'h7, "frame status bits");

        // REI-P in G1 and, for originated TCs from frame 1 on, the IEC in N1
        for (int f = 0; f < frames; f++) begin
            if (shapes[f] != SHAPE_CLEAN) begin
                continue;
            end
            for (int s = 0; s < SLOTS; s++) begin
                int violations = compared[f] ? popcount8(masks[f][s]) : 0;
                expect_rei(f, s, violations);
                if (s % 4 == 2 && f > 0) begin
                    expect_iec(f, s, violations);
                end
            end
        end
        $display("      %0d of %0d slots with a B3 count other than the errors sent (%0d counts in excess)",
                 false_slots, SLOTS, false_counts);
        queue_summary(4 * (frames - 2));
    endtask

    // ------------------------------------------------------------------

    task automatic finish_run(string test);
        if (sent.size() > LATENCY) begin
            fail($sformatf("%0d ingress words never left the egress", sent.size()));
        end

        // downstream B3 of the egress frames, checked by the parser
        $display("      %0d path B3 checks downstream (%0d with upstream errors)", parser.b3_paths_checked,
                 parser.b3_errors_seen);
        if (Reporter::errors > 0) begin
            fail($sformatf("%0d errors in the egress frames", Reporter::errors));
        end
        if (errors == 0) begin
            $display("ok    %s", test);
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL  %s (%0d errors)", test, errors);
            $display("0 passed, 1 failed");
        end
        $finish;
    endtask

    initial begin
        string test;
        int fault;
        int seed;
        test = "queue_span";
        fault = 0;
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("fault=%d", fault));
        void'($value$plusargs("status_offset=%d", status_offset));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        case (test)
            "queue_span": test_queue_span(fault);
            "row1_discard": test_row1_discard(fault);
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish_run(test);
    end

endmodule
