// Runs of the tcm_top testbench, one task per +test name, included in tcm_tb

    // egress frame of a port by frame number, null if it was not parsed
    function automatic EgressFrame egress_frame(int q, int number);
        foreach (parser[q].finished[i]) begin
            if (parser[q].finished[i].info != null && !parser[q].finished[i].info.marker_only
                    && parser[q].finished[i].info.number == number) begin
                return parser[q].finished[i];
            end
        end
        return null;
    endfunction

    function automatic EgressFrame need_frame(int q, int number);
        EgressFrame frame = egress_frame(q, number);
        if (frame == null) begin
            fail($sformatf("port %0d: egress frame %0d was not seen", q, number));
        end
        return frame;
    endfunction

    // Egress G1 of a head with insertion on, with REI, RDI and the received bits 6 to 8
    function automatic void expect_g1(int q, int number, int slot, int rei, bit rdi);
        EgressFrame frame = need_frame(q, number);
        bit [7:0] expected;
        if (frame == null) begin
            return;
        end
        expected = {4'(rei), rdi, frame.info.poh[4][slot][2:0]};
        if (frame.poh[4][slot] != expected) begin
            fail($sformatf("port %0d frame %0d slot %0d: egress G1 %02h, expected %02h", q, number, slot,
                           frame.poh[4][slot], expected));
        end
    endfunction

    function automatic void expect_ais(int q, int number, int slot, bit active);
        EgressFrame frame = need_frame(q, number);
        if (frame == null) begin
            return;
        end
        if ((frame.spe_all_ones[slot] && frame.pointer_all_ones[slot]) != active) begin
            fail($sformatf("port %0d frame %0d slot %0d: path AIS expected %0d, seen %0d", q, number, slot,
                           active, !active));
        end
    endfunction

    function automatic void expect_n1(int q, int number, int slot, bit [7:0] expected);
        EgressFrame frame = need_frame(q, number);
        if (frame == null) begin
            return;
        end
        if (frame.poh[9][slot] != expected) begin
            fail($sformatf("port %0d frame %0d slot %0d: egress N1 %02h, expected %02h", q, number, slot,
                           frame.poh[9][slot], expected));
        end
    endfunction

    task automatic expect_counts(int q, int slot, int live_b3, int live_tc, int snapshot_b3, int snapshot_tc);
        port_expect(q, REG_LIVE + 16'(slot), {16'(live_tc), 16'(live_b3)}, 32'hFFFF_FFFF,
                    $sformatf("slot %0d live counts", slot));
        port_expect(q, REG_SNAPSHOT + 16'(slot), {16'(snapshot_tc), 16'(snapshot_b3)}, 32'hFFFF_FFFF,
                    $sformatf("slot %0d snapshot counts", slot));
    endtask

    // every port at one word per cycle with mixed paths
    task automatic test_workload();
        int frames = 4;
        real start_ns;
        real end_ns;
        watchdog_ns = 600_000.0;
        start_run();

        for (int q = 0; q < PORTS; q++) begin
            bit [31:0] words [SLOTS];
            foreach (words[s]) begin
                words[s] = '0;
            end
            for (int k = 0; k < 3; k++) begin
                for (int p = 0; p < 64; p++) begin
                    int s = 256 * k + p;
                    words[s] = sts1_config(8'h02) | CFG_G1_INS;
                    if (p % 8 == 1) begin
                        words[s] |= cfg_tc(TC_MONITOR);
                        source[q].n1_source[s] = N1_TC_SOURCE;
                    end
                    if (p % 8 == 2) begin
                        words[s] |= cfg_tc(TC_ORIGINATE);
                    end
                end
            end
            for (int p = 64; p < 128; p++) begin
                add_sts3c(words, p, cfg_c2(8'h02) | CFG_G1_INS | ((p % 4 == 0) ? cfg_tc(TC_ORIGINATE) : 32'h0));
            end
            for (int j = 0; j < 16; j++) begin
                add_concatenated(words, 128 + 4 * j, 4, j, 128 + 4 * j, cfg_c2(8'h02) | CFG_G1_INS);
            end
            for (int j = 0; j < 4; j++) begin
                add_concatenated(words, 192 + 16 * j, 16, 16 + j, 192 + 16 * j, cfg_c2(8'h02) | CFG_G1_INS);
            end
            configure(q, words);
        end

        // Traffic with no idle cycle, and B3 errors in the middle frames
        start_ns = $realtime;
        for (int f = 0; f < frames; f++) begin
            if (f == 1 || f == 2) begin
                for (int q = 0; q < PORTS; q++) begin
                    for (int i = 0; i < 40; i++) begin
                        int slot = int'($urandom_range(SLOTS - 1));
                        if (source[q].plan.is_head(slot)) begin
                            source[q].b3_error[slot] = error_mask(1 + int'($urandom_range(7)));
                        end
                    end
                end
            end
            run_frames(4'b1111, 1);
        end
        end_ns = $realtime;
        settle();

        for (int q = 0; q < PORTS; q++) begin
            int slots [$];
            bit [31:0] status;
            for (int s = 0; s < SLOTS; s += 7) begin
                slots.push_back(s);
            end
            check_slots(q, slots);
            port_read(q, REG_STATUS, status);
        end
        check_summary();

        begin
            real lowest = 1.0e9;
            for (int q = 0; q < PORTS; q++) begin
                real rate = real'(words_out[q]) / real'(last_out_cycle[q] - first_out_cycle[q] + 1);
                lowest = (rate < lowest) ? rate : lowest;
                if (words_out[q] != longint'(frames) * FRAME_WORDS) begin
                    fail($sformatf("port %0d: %0d egress words, expected %0d", q, words_out[q], frames * FRAME_WORDS));
                end
            end
            $display("FIGURE lane_words_per_cycle %0.4f", lowest);
            $display("FIGURE workload_start_ns %0.1f", start_ns);
            $display("FIGURE workload_end_ns %0.1f", end_ns);
        end
    endtask

    // 768 STS-1 paths on port 0, with B3, REI and RDI in G1, counters and the snapshot
    task automatic test_sts1();
        bit [31:0] words [SLOTS];
        bit [7:0] masks [6][SLOTS];
        int frames = 6;
        watchdog_ns = 300_000.0;
        start_run();

        foreach (words[s]) begin
            words[s] = sts1_config(8'h02) | CFG_G1_INS;
            source[0].g1[s] = {4'($urandom), 1'b0, 3'($urandom)};
        end
        configure(0, words);

        // unequipped and AIS-labelled slots, for RDI-P in G1
        for (int s = 700; s < 704; s++) begin
            source[0].c2[s] = 8'h00;
        end
        source[0].c2[704] = 8'hFF;
        source[0].c2[705] = 8'hFF;

        for (int f = 0; f < frames; f++) begin
            for (int s = 0; s < SLOTS; s++) begin
                masks[f][s] = '0;
                if (f == 0 && s < 16) begin
                    masks[f][s] = error_mask(4);
                end
                if (f == 1 && s % 5 == 0) begin
                    masks[f][s] = error_mask(1 + s % 8);
                end
                if (f == 2 && s % 7 == 3) begin
                    masks[f][s] = error_mask(1 + int'($urandom_range(7)));
                end
                source[0].b3_error[s] = masks[f][s];
            end
            // The tick falls after the row 9 walk of frame 1 and before the
            // row 2 walk of frame 2, so frame 1 goes to the snapshot.
            if (f == 2) begin
                tick_frame = 2;
                tick_word = 400;
            end
            run_frames(4'b0001, 1);
        end
        settle();

        for (int f = 0; f < frames; f++) begin
            for (int s = 0; s < SLOTS; s++) begin
                int rei = (f == 0) ? 0 : popcount8(masks[f][s]);
                bit rdi = (f == 5) && (s >= 700 && s < 706);
                expect_g1(0, f, s, rei, rdi);
            end
        end
        for (int s = 0; s < SLOTS; s++) begin
            expect_counts(0, s, popcount8(masks[2][s]), 0, popcount8(masks[1][s]), 0);
        end
        for (int s = 698; s < 708; s++) begin
            bit [12:0] status = '0;
            status[ST_UNEQ_P] = (s >= 700 && s < 704);
            status[ST_VC_AIS] = (s == 704 || s == 705);
            slot_expect(0, s, status, 13'h1FFF, "path defects");
        end
        check_summary();
        if (parser[0].b3_errors_seen == 0 || parser[0].b3_paths_checked < SLOTS * (frames - 1)) begin
            fail($sformatf("downstream B3 check ran on %0d paths, %0d with errors", parser[0].b3_paths_checked,
                           parser[0].b3_errors_seen));
        end
    endtask

    // STS-3c, STS-12c and STS-48c on port 0, STS-768c on port 1
    task automatic test_concatenation();
        bit [31:0] words [SLOTS];
        bit [31:0] whole [SLOTS];
        int expected_b3 [PORTS][SLOTS];
        int frames = 4;
        int refused_entry;
        watchdog_ns = 300_000.0;
        start_run();

        foreach (words[s]) begin
            words[s] = '0;
            whole[s] = '0;
            expected_b3[0][s] = 0;
            expected_b3[1][s] = 0;
        end
        for (int p = 0; p < 16; p++) begin
            add_sts3c(words, p, cfg_c2(8'h02) | CFG_G1_INS);
        end
        for (int j = 0; j < 4; j++) begin
            add_concatenated(words, 16 + 4 * j, 4, j, 16 + 4 * j, cfg_c2(8'h02) | CFG_G1_INS);
        end
        // the last entry of the bank, with the head away from the first slot
        refused_entry = acc_paths - 1;
        add_concatenated(words, 32, 16, refused_entry, 256 + 40, cfg_c2(8'h02) | CFG_G1_INS);
        add_concatenated(words, 48, 16, 4, 512 + 63, cfg_c2(8'h02) | CFG_G1_INS);
        for (int k = 0; k < 3; k++) begin
            for (int p = 64; p < 80; p++) begin
                words[256 * k + p] = sts1_config(8'h02) | CFG_G1_INS;
            end
        end
        configure(0, words);
        add_concatenated(whole, 0, 256, 0, 0, cfg_c2(8'h02) | CFG_G1_INS);
        configure(1, whole);

        for (int f = 0; f < frames; f++) begin
            for (int q = 0; q < 2; q++) begin
                foreach (source[q].plan.heads[i]) begin
                    int head = source[q].plan.heads[i];
                    if (f == 1 || f == 2) begin
                        bit [7:0] mask = error_mask(int'($urandom_range(8)));
                        source[q].b3_error[head] = mask;
                        expected_b3[q][head] += popcount8(mask);
                    end
                end
            end
            run_frames(4'b0011, 1);
        end
        settle();

        for (int q = 0; q < 2; q++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (source[q].plan.is_head(s) || s % 37 == 0) begin
                    expect_counts(q, s, expected_b3[q][s], 0, 0, 0);
                end
            end
        end
        for (int f = 1; f < frames; f++) begin
            EgressFrame frame = need_frame(1, f);
            if (frame != null) begin
                expect_g1(1, f, 0, popcount8(frame.info.b3_error[0]), 1'b0);
            end
            frame = need_frame(0, f);
            if (frame != null) begin
                expect_g1(0, f, 256 + 40, popcount8(frame.info.b3_error[256 + 40]), 1'b0);
                expect_g1(0, f, 16, popcount8(frame.info.b3_error[16]), 1'b0);
            end
        end
        check_summary();
        if (parser[1].b3_paths_checked < frames - 1 || parser[0].b3_errors_seen == 0) begin
            fail("downstream B3 check did not cover the concatenated paths");
        end
    endtask

    // Path heads with G1 and N1 rewrites on port 1 stop carrying a B3 between
    // two frames: STS-1 slot 391 joins an STS-3c at position 135, STS-1 slot
    // 273 joins an STS-12c, the STS-12c head at slot 40 moves to slot 297,
    // which terminates the TC without G1 insertion, and STS-1 slot 600, with
    // AIS active in the frame of the change, is turned off. Slot 273 receives
    // IEC 1110 from the change on. A slot that is no head must send its row 2
    // byte unchanged from the second frame after the change, and the new
    // paths' B3 must show downstream only the errors that arrived, which the
    // parser checks from the third frame on.
    task automatic test_head_change();
        bit [31:0] words [SLOTS];
        int moved [4] = '{391, 273, 40, 600};
        int rei [3] = '{2, 1, 4};
        int first;
        int change = 3;
        int frames = 8;
        int checked;
        bit [31:0] status;
        watchdog_ns = $realtime + 300_000.0;
        start_run();
        first = source[1].frames_built;
        checked = parser[1].b3_paths_checked;

        foreach (words[s]) begin
            words[s] = '0;
        end
        words[391] = sts1_config(8'h02) | CFG_G1_INS | cfg_tc(TC_TERMINATE);
        words[273] = sts1_config(8'h02) | CFG_G1_INS | cfg_tc(TC_TERMINATE);
        words[600] = sts1_config(8'h02) | CFG_G1_INS | cfg_tc(TC_TERMINATE);
        add_concatenated(words, 40, 4, 3, 40, cfg_c2(8'h02) | CFG_G1_INS | cfg_tc(TC_TERMINATE));
        foreach (moved[i]) begin
            source[1].n1_fixed[moved[i]] = 8'hC6;
        end
        source[1].n1_fixed[297] = 8'hC6;
        configure(1, words);

        // Upstream errors before the change give REI-P 1 in frame 1 and 4
        // in frame 2, and N1 goes out as 8'h00 from frame 1 on, so each head
        // sends B3 XOR 8'hD6 in frame 2 and holds a compensation of 8'h50.
        for (int f = 0; f < frames; f++) begin
            if (f < change) begin
                foreach (moved[i]) begin
                    source[1].b3_error[moved[i]] = error_mask(rei[f]);
                end
            end
            if (f == change - 1) begin
                words[600] |= CFG_AIS_FORCE;
                configure(1, words);
            end
            if (f == change) begin
                add_sts3c(words, 135, cfg_c2(8'h02));
                add_concatenated(words, 16, 4, 2, 16, cfg_c2(8'h02));
                add_concatenated(words, 40, 4, 3, 297, cfg_c2(8'h02) | cfg_tc(TC_TERMINATE));
                words[600] = '0;
                configure(1, words);
                source[1].n1_fixed[273] = 8'hE5;
            end
            run_frames(4'b0010, 1);
        end
        settle();

        foreach (moved[i]) begin
            int s = moved[i];
            EgressFrame frame = need_frame(1, first + change - 1);
            if (frame != null && frame.poh[2][s] != (frame.info.poh[2][s] ^ 8'hD6)) begin
                fail($sformatf("frame %0d slot %0d: egress B3 %02h, expected received %02h XOR D6 before the change",
                               first + change - 1, s, frame.poh[2][s], frame.info.poh[2][s]));
            end
            for (int f = change + 1; f < frames; f++) begin
                frame = need_frame(1, first + f);
                if (frame != null && frame.poh[2][s] != frame.info.poh[2][s]) begin
                    fail($sformatf("frame %0d slot %0d (no head since frame %0d): egress row 2 byte %02h, received %02h",
                                   first + f, s, first + change, frame.poh[2][s], frame.info.poh[2][s]));
                end
            end
        end

        check_slots(1, '{16, 40, 135, 273, 297, 391, 600});
        port_read(1, REG_STATUS, status);
        check_summary();
        if (parser[1].b3_paths_checked - checked < 3 * (frames - change - 2)) begin
            fail($sformatf("downstream B3 check ran on %0d paths after the change", parser[1].b3_paths_checked - checked));
        end
    endtask

    // C2 acceptance, UNEQ-P, PLM-P, VC-AIS, AIS insertion and RDI-P, the same on every port
    task automatic test_c2_ais();
        bit [31:0] words [SLOTS];
        bit [7:0] end_labels [8] = '{8'h02, 8'h05, 8'h00, 8'hFF, 8'h13, 8'h13, 8'h02, 8'h02};
        int frames = 11;
        watchdog_ns = 400_000.0;
        start_run();

        foreach (words[s]) begin
            words[s] = '0;
        end
        for (int s = 0; s < 16; s++) begin
            words[s] = sts1_config(8'h02);
        end
        words[1] |= CFG_G1_INS;
        words[3] = sts1_config(8'h01);
        words[5] |= CFG_G1_INS;
        words[6] |= CFG_AIS_FORCE;
        words[7] |= CFG_AIS_AUTO;
        words[8] |= CFG_AIS_AUTO;
        add_sts3c(words, 20, cfg_c2(8'h02) | CFG_AIS_FORCE);
        add_concatenated(words, 32, 4, 1, 32, cfg_c2(8'h02) | CFG_AIS_AUTO);

        // Labels at positions 248 to 255 of every third, the last word that a
        // walk writes back. Only position 255 has AIS, so a flag written at
        // the wrong position shows.
        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < 8; i++) begin
                words[256 * k + 248 + i] = sts1_config(8'h02);
            end
            words[256 * k + 252] = sts1_config(8'h13);
            words[256 * k + 253] = sts1_config(8'h93);
            words[256 * k + 255] |= CFG_AIS_FORCE;
        end

        for (int q = 0; q < PORTS; q++) begin
            source[q].c2[0] = 8'h02;
            source[q].c2[1] = 8'h00;
            source[q].c2[2] = 8'h05;
            source[q].c2[3] = 8'h05;
            source[q].c2[4] = 8'h01;
            source[q].c2[5] = 8'hFF;
            source[q].c2[7] = 8'h05;
            source[q].c2[8] = 8'h00;
            source[q].c2[9] = 8'h03;
            source[q].g1[10] = 8'h08;
            source[q].c2[12] = 8'h00;
            source[q].c2[32] = 8'h05;
            for (int k = 0; k < 3; k++) begin
                for (int i = 0; i < 8; i++) begin
                    source[q].c2[256 * k + 248 + i] = end_labels[i];
                end
            end
            configure(q, words);

            // Frame 0 stops after two payload columns of row 4, and the next
            // ing_sof comes 288 cycles after the row 4 walk starts. A walk takes
            // at most 271 cycles, so the AIS flags it wrote apply from frame 1.
            source[q].shape = SHAPE_EARLY_SOF;
            source[q].shape_row = 4;
            source[q].last_row_payload = 2 * GROUPS;
            source[q].last_row_gap = GROUPS;
        end

        for (int f = 0; f < frames; f++) begin
            for (int q = 0; q < PORTS; q++) begin
                source[q].c2[9] = (f == 4) ? 8'h07 : 8'h03;
                if (f == 5) begin
                    source[q].c2[11] = 8'h06;
                    source[q].c2[12] = 8'h02;
                end
                if (f == 6) begin
                    source[q].g1[10] = 8'h00;
                end
            end
            run_frames(4'b1111, 1);

            if (f == 3 || f == 4 || f == 8 || f == 9 || f == 10) begin
                bit accepted = (f >= 4);
                settle();
                for (int q = 0; q < PORTS; q++) begin
                    for (int s = 0; s < 13; s++) begin
                        bit [12:0] status = '0;
                        status[ST_UNEQ_P] = accepted && (s == 1 || s == 8 || (s == 12 && f < 9));
                        status[ST_PLM_P] = accepted && (s == 2 || s == 7 || (s == 9 && f >= 9) || (s == 11 && f >= 9));
                        status[ST_VC_AIS] = accepted && s == 5;
                        status[ST_RDI_P] = (s == 10) && f >= 4 && f < 10;
                        slot_expect(q, s, status, 13'h1FFF, $sformatf("after frame %0d", f));
                    end
                    port_expect(q, REG_SLOT_STATUS + 16'd0, {8'(accepted ? 8'h02 : 8'h00), 16'h0}, 32'h00FF_0000,
                                "accepted C2");
                    port_expect(q, REG_SLOT_STATUS + 16'd32, {8'(accepted ? 8'h05 : 8'h00), 16'(accepted ? 4 : 0)},
                                32'h00FF_1FFF, "STS-12c accepted C2 and PLM-P");
                    for (int k = 0; k < 3; k++) begin
                        for (int i = 0; i < 8; i++) begin
                            bit [12:0] status = '0;
                            status[ST_PLM_P] = accepted && (i == 1 || i == 5);
                            status[ST_UNEQ_P] = accepted && i == 2;
                            status[ST_VC_AIS] = accepted && i == 3;
                            port_expect(q, REG_SLOT_STATUS + 16'(256 * k + 248 + i),
                                        {8'h00, accepted ? end_labels[i] : 8'h00, 3'b000, status}, 32'h00FF_1FFF,
                                        $sformatf("slot %0d label after frame %0d", 256 * k + 248 + i, f));
                        end
                    end
                end
                check_summary();
                if (f == 4) begin
                    top_clear(TOP_DEFECT_STICKY, 32'hFFFF_FFFF);
                    top_check(TOP_DEFECT_STICKY);
                end
            end

            // AIS_FORCE of slot 6 goes away after frame 6
            if (f == 6) begin
                settle();
                words[6] &= ~CFG_AIS_FORCE;
                for (int q = 0; q < PORTS; q++) begin
                    port_write(q, REG_CONFIG + 16'd6, words[6]);
                end
            end
        end
        settle();

        for (int q = 0; q < PORTS; q++) begin
            for (int f = 0; f < frames; f++) begin
                expect_ais(q, f, 6, f >= 1 && f <= 7);
                expect_ais(q, f, 7, f >= 5);
                expect_ais(q, f, 8, f >= 5);
                expect_ais(q, f, 2, 1'b0);
                expect_ais(q, f, 20, f >= 1);
                expect_ais(q, f, 276, f >= 1);
                expect_ais(q, f, 532, f >= 1);
                for (int k = 0; k < 3; k++) begin
                    for (int p = 32; p < 36; p++) begin
                        expect_ais(q, f, 256 * k + p, f >= 5);
                    end
                    expect_ais(q, f, 256 * k + 254, 1'b0);
                    expect_ais(q, f, 256 * k + 255, f >= 1);
                end
                expect_g1(q, f, 1, 0, f >= 5);
            end
        end
        check_summary();
    endtask

    // Originated TCs whose incoming path turns to AIS, on port 2. Slot 100
    // receives path AIS in frames 3 to 12, and slot 101 receives C2 8'hFF and
    // an N1 with IEC 1110 in the same frames. Both accept C2 8'hFF at frame 7
    // and 8'h02 again at frame 17, so their N1 must carry IEC 1110 in frames 8
    // to 17 and IEC 1001 outside the AIS.
    task automatic test_originated_ais();
        bit [31:0] words [SLOTS];
        int q = 2;
        int slots [2] = '{100, 101};
        int frames = 20;
        int first;
        watchdog_ns = $realtime + 300_000.0;
        start_run();
        first = source[q].frames_built;

        foreach (words[s]) begin
            words[s] = '0;
        end
        foreach (slots[i]) begin
            int s = slots[i];
            words[s] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
            trace_write(q, s, trace_line(make_trace(""), make_trace($sformatf("TC ORIGIN %0d", s))));
        end
        configure(q, words);

        for (int f = 0; f < frames; f++) begin
            bit incoming = (f >= 3 && f <= 12);
            source[q].path_ais[100] = incoming;
            source[q].c2[101] = incoming ? 8'hFF : 8'h02;
            source[q].n1_fixed[101] = incoming ? 8'hE5 : 8'h00;
            run_frames(4'b0001 << q, 1);
            if (f == 7 || f == 17) begin
                settle();
                foreach (slots[i]) begin
                    slot_expect(q, slots[i], 13'(f == 7), 13'h0001, $sformatf("VC-AIS after frame %0d", f));
                end
            end
        end
        settle();

        foreach (slots[i]) begin
            int s = slots[i];
            for (int f = 1; f < frames; f++) begin
                EgressFrame frame = need_frame(q, first + f);
                bit [3:0] iec;
                if (frame == null) begin
                    continue;
                end
                iec = frame.poh[9][s][7:4];
                if (f >= 8 && f <= 17 && iec != 4'b1110) begin
                    fail($sformatf("frame %0d slot %0d: originated N1 %02h does not carry IEC 1110 for incoming AIS",
                                   f, s, frame.poh[9][s]));
                end
                if ((f <= 2 || f >= 18) && iec != 4'b1001) begin
                    fail($sformatf("frame %0d slot %0d: originated N1 %02h, expected IEC 1001", f, s, frame.poh[9][s]));
                end
            end
        end

        check_slots(q, '{100, 101});
        port_expect(q, REG_STATUS, 32'h0, 32'h10, "STATUS bit 4");
        check_summary();
    endtask

    // Path AIS on every accumulator entry and in every group of eight slots.
    // Port q carries 24 STS-12c paths with their heads in third q, so each
    // entry's decision is taken once from every third, and STS-1 slots fill
    // the groups above the paths. AIS is forced from the start, and after
    // frame 2 it stays on the odd entries only. A row 4 walk writes the next
    // flags in the middle of a frame, so any flag that reaches the lane
    // before the next ing_sof shows in that frame's egress.
    task automatic test_ais_paths();
        bit [31:0] words [3][SLOTS];
        bit on [3][SLOTS];
        bit kept [3][SLOTS];
        int frames = 6;
        int paths;
        watchdog_ns = 300_000.0;
        start_run();

        paths = (acc_paths > 24) ? 24 : acc_paths;
        for (int q = 0; q < 3; q++) begin
            foreach (words[q][s]) begin
                words[q][s] = '0;
                on[q][s] = 0;
                kept[q][s] = 0;
            end
            for (int j = 0; j < paths; j++) begin
                int head = 256 * q + 4 * j + j % 4;
                add_concatenated(words[q], 4 * j, 4, j, head, cfg_c2(8'h02) | CFG_AIS_FORCE);
                for (int k = 0; k < 3; k++) begin
                    for (int p = 4 * j; p < 4 * j + 4; p++) begin
                        on[q][256 * k + p] = 1;
                        kept[q][256 * k + p] = j % 2 == 1;
                    end
                end
            end
            for (int i = 0; 4 * paths + 8 * i < 256; i++) begin
                int p = 4 * paths + 8 * i + i % 8;
                for (int k = 0; k < 3 && p < 256; k++) begin
                    words[q][256 * k + p] = sts1_config(8'h02) | CFG_AIS_FORCE;
                    on[q][256 * k + p] = 1;
                end
            end
            configure(q, words[q]);
        end

        for (int f = 0; f < frames; f++) begin
            run_frames(4'b0111, 1);
            if (f == 2) begin
                settle();
                for (int q = 0; q < 3; q++) begin
                    foreach (words[q][s]) begin
                        if ((words[q][s] & CFG_AIS_FORCE) && !kept[q][s]) begin
                            words[q][s] &= ~CFG_AIS_FORCE;
                        end
                    end
                    configure(q, words[q]);
                end
            end
        end
        settle();

        for (int q = 0; q < 3; q++) begin
            for (int f = 0; f < frames; f++) begin
                for (int s = 0; s < SLOTS; s++) begin
                    expect_ais(q, f, s, (f >= 1 && f <= 3) ? on[q][s] : (f > 3 && kept[q][s]));
                end
            end
        end
        check_summary();
    endtask

    // Path traces, TC traces and the tandem connection, in one run because
    // TC-TIM needs three whole multiframes. Port 0 carries the path traces
    // and every TC sink, fed by a TC source of the bench. Port 1 originates
    // TCs for one multiframe, checked on the outgoing N1.
    task automatic test_traces_tandem();
        bit [31:0] sink_words [SLOTS];
        bit [31:0] origin_words [SLOTS];
        trace_t apid [18];
        trace_t expected_path [10];
        int far_traces [4] = '{286, 511, 542, 767};
        int tc_expected = 0;
        int b3_expected = 0;
        int frames = 225;
        int origin_frames = 77;
        watchdog_ns = 2_500_000.0;
        start_run();

        foreach (sink_words[s]) begin
            sink_words[s] = '0;
            origin_words[s] = '0;
        end

        // TC sinks on slots 0 to 17
        for (int s = 0; s < 18; s++) begin
            apid[s] = make_trace($sformatf("TC ACCESS %0d", s));
            sink_words[s] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
            source[0].n1_source[s] = N1_TC_SOURCE;
            source[0].tc_apid[s] = apid[s];
            trace_write(0, s, trace_line(make_trace(""), apid[s]));
        end
        sink_words[4] = sts1_config(8'h02) | cfg_tc(TC_TERMINATE);
        sink_words[9] = sts1_config(8'h02) | cfg_tc(TC_OFF);
        sink_words[10] |= CFG_TC_TIM_EN;

        // For TC-TIM, slots 12 to 15 send a wrong TC-APId in every multiframe,
        // slot 16 the same without TC_TIM_EN, and slot 17 only in the first and
        // third.
        for (int s = 12; s < 18; s++) begin
            source[0].tc_apid[s][s - 11] ^= 8'h08;
            if (s != 16) begin
                sink_words[s] |= CFG_TC_TIM_EN;
            end
        end

        // Path traces on slots 20 to 29. Slots 24 to 27 send a wrong trace
        // for the first three traces, wrong in byte 15, in byte 1, in every
        // byte and in the CRC. Slot 28 is wrong without TIM_EN, slot 29 starts in
        // the middle of its trace.
        for (int i = 0; i < 10; i++) begin
            int s = 20 + i;
            trace_t wrong;
            expected_path[i] = make_trace($sformatf("P0 PATH %0d", s));
            sink_words[s] = sts1_config(8'h02) | ((i == 8) ? 32'h0 : CFG_TIM_EN);
            wrong = expected_path[i];
            case (i)
                4: wrong[15] = 8'h21;
                5: wrong[1] = 8'h51;
                6, 8: wrong = make_trace("SOMEWHERE ELSE");
                7: wrong[0] = wrong[0] ^ 8'h01;
                default: ;
            endcase
            source[0].path_trace[s] = (i >= 4 && i <= 8) ? wrong : expected_path[i];
            trace_write(0, s, trace_line(expected_path[i], make_trace("")));
        end
        sink_words[25] |= CFG_G1_INS;
        sink_words[26] |= CFG_AIS_AUTO;
        source[0].trace_index[29] = 5;

        // Path traces in thirds 1 and 2 of ports 0 and 1. Slots 286 and 542
        // send one stray byte ahead of each of their first three traces, so
        // each of those traces starts with the unfinished one dropped. Slot
        // 767 sends a wrong trace until frame 48.
        foreach (far_traces[i]) begin
            int s = far_traces[i];
            trace_t expected = make_trace($sformatf("FAR PATH %0d", s));
            for (int q = 0; q < 2; q++) begin
                source[q].path_trace[s] = (s == 767) ? make_trace("SOMEWHERE ELSE") : expected;
                trace_write(q, s, trace_line(expected, make_trace("")));
            end
            sink_words[s] = sts1_config(8'h02) | CFG_TIM_EN;
            origin_words[s] = sink_words[s];
        end
        configure(0, sink_words);

        // originated TCs, one of them an STS-3c
        for (int s = 0; s < 3; s++) begin
            origin_words[s] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
            trace_write(1, s, trace_line(make_trace(""), apid[s]));
        end
        origin_words[2] |= CFG_TC_RDI_TX | CFG_TC_ODI_TX;
        add_sts3c(origin_words, 3, cfg_c2(8'h02) | cfg_tc(TC_ORIGINATE) | CFG_TC_ODI_TX);
        trace_write(1, 3, trace_line(make_trace(""), apid[3]));
        configure(1, origin_words);
        for (int s = 10; s < 30; s += 3) begin
            trace_check(0, s);
        end
        trace_check(1, 3);

        for (int f = 0; f < frames; f++) begin
            // TC errors |v - n| on slot 1
            source[0].tc_iec_count[1] = 0;
            source[0].tc_iec_zero_code[1] = 4'b1001;
            case (f)
                0: begin
                    source[0].b3_error[1] = error_mask(3);
                    source[0].tc_iec_count[1] = 1;
                end
                10: begin
                    source[0].b3_error[1] = error_mask(3);
                    source[0].tc_iec_count[1] = 1;
                    b3_expected += 3;
                    tc_expected += 2;
                end
                11: begin
                    source[0].tc_iec_count[1] = 4;
                    tc_expected += 4;
                end
                12: begin
                    source[0].b3_error[1] = error_mask(5);
                    source[0].tc_iec_count[1] = 5;
                    b3_expected += 5;
                end
                13: begin
                    source[0].b3_error[1] = error_mask(2);
                    source[0].tc_iec_zero_code[1] = 4'b0000;
                    b3_expected += 2;
                    tc_expected += 2;
                end
                default: ;
            endcase

            // incoming AIS on slot 2 in frames 20 to 22
            source[0].tc_iec_count[2] = (f >= 20 && f <= 22) ? -1 : 0;
            if (f == 21) begin
                source[0].b3_error[2] = error_mask(3);
            end

            // N1 all zero on slot 3 in frames 30 to 34
            source[0].n1_source[3] = (f >= 30 && f <= 34) ? N1_FIXED : N1_TC_SOURCE;
            source[0].n1_fixed[3] = 8'h00;

            // TC-RDI and ODI on slot 5 in the first multiframe only
            source[0].tc_rdi[5] = f < 76;
            source[0].tc_odi[5] = f < 76;

            // alignment errors on slot 6 in two multiframes, on slot 7 in one
            source[0].tc_fas_error[6] = (f >= 76 && f < 84) || (f >= 152 && f < 160);
            source[0].tc_fas_error[7] = (f >= 76 && f < 84);

            // TC-REI and OEI on slot 8 in frames 40 and 41
            source[0].tc_rei[8] = (f == 40 || f == 41);
            source[0].tc_oei[8] = (f == 41);

            // right TC-APId on slot 17 in the second multiframe only
            source[0].tc_apid[17] = apid[17];
            if (f < 76 || f >= 152) begin
                source[0].tc_apid[17][6] ^= 8'h08;
            end

            // path traces right from frame 48 on
            if (f == 48) begin
                for (int i = 4; i < 9; i++) begin
                    source[0].path_trace[20 + i] = expected_path[i];
                end
                for (int q = 0; q < 2; q++) begin
                    source[q].path_trace[767] = make_trace("FAR PATH 767");
                end
            end
            for (int q = 0; q < 2; q++) begin
                if (f == 0 || f == 17 || f == 34) begin
                    source[q].trace_index[286] = 5;
                    source[q].trace_index[542] = 5;
                end
                if (f == 1 || f == 18 || f == 35) begin
                    source[q].trace_index[286] = 0;
                    source[q].trace_index[542] = 0;
                end
            end

            // B3 errors on port 1 for the originated IEC
            if (f % 3 == 1) begin
                source[1].b3_error[1] = error_mask(1 + f % 8);
                source[1].b3_error[3] = error_mask(1 + (f + 3) % 8);
            end

            run_frames((f < origin_frames) ? 4'b0011 : 4'b0001, 1);

            case (f)
                6, 7: begin
                    settle();
                    for (int s = 0; s < 18; s++) begin
                        bit [12:0] status = '0;
                        status[ST_LTC] = (f == 6) && s != 9;
                        slot_expect(0, s, status, 13'h1FFF, $sformatf("alignment after frame %0d", f));
                    end
                    check_summary();
                end
                13: begin
                    settle();
                    expect_counts(0, 1, b3_expected, tc_expected, 0, 0);
                end
                22, 23: begin
                    settle();
                    slot_expect(0, 2, 13'(f == 22) << ST_INC_AIS, 13'h1 << ST_INC_AIS, "incoming AIS");
                    port_expect(0, REG_LIVE + 16'd2, 32'h0, 32'hFFFF_0000, "no TC errors under incoming AIS");
                end
                33, 34, 38, 39: begin
                    settle();
                    slot_expect(0, 3, 13'(f == 34 || f == 38) << ST_TC_UNEQ, 13'h1 << ST_TC_UNEQ, "TC-UNEQ");
                    check_summary();
                end
                40, 41, 42: begin
                    settle();
                    slot_expect(0, 8, {(f == 41), (f == 40 || f == 41), 11'h0}, 13'h1800, "TC-REI and OEI");
                end
                46, 47, 94, 95: begin
                    // TIM-P is set by the third wrong trace and cleared by the third right one
                    settle();
                    for (int i = 0; i < 10; i++) begin
                        bit [12:0] status = '0;
                        status[ST_TIM_P] = (f == 47 || f == 94) && i >= 4 && i <= 7;
                        slot_expect(0, 20 + i, status, 13'h1FFF, "path trace");
                    end
                    // port 1 stops after frame 76, with one right trace of slot 767
                    for (int q = 0; q < 2; q++) begin
                        foreach (far_traces[i]) begin
                            bit [12:0] status = '0;
                            status[ST_TIM_P] = far_traces[i] == 767 && ((q == 0) ? (f == 47 || f == 94) : f >= 47);
                            slot_expect(q, far_traces[i], status, 13'h1FFF, "path trace in thirds 1 and 2");
                        end
                    end
                    check_summary();
                end
                49: begin
                    settle();
                    sink_words[4] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
                    port_write(0, REG_CONFIG + 16'd4, sink_words[4]);
                end
                72, 73, 148, 149: begin
                    settle();
                    slot_expect(0, 5, {3'b0, (f == 73 || f == 148), (f == 72 || f == 73), 8'h0}, 13'h0300,
                                "TC-RDI and ODI");
                end
                158, 159: begin
                    settle();
                    slot_expect(0, 6, 13'(f == 159) << ST_LTC, 13'h1 << ST_LTC, "loss of multiframe");
                    slot_expect(0, 7, 13'h0, 13'h1 << ST_LTC, "one bad multiframe");
                    slot_expect(0, 10, 13'h0, 13'h1FFF, "matching TC trace");
                    check_summary();
                end
                222, 223: begin
                    // TC-TIM is set by the third wrong multiframe
                    settle();
                    for (int s = 10; s < 18; s++) begin
                        slot_expect(0, s, 13'(f == 223 && s >= 12 && s <= 15) << ST_TC_TIM, 13'h1 << ST_TC_TIM,
                                    "TC trace");
                    end
                    check_summary();
                    if (f == 223) begin
                        sink_words[12] &= ~CFG_TC_TIM_EN;
                        port_write(0, REG_CONFIG + 16'd12, sink_words[12]);
                    end
                end
                224: begin
                    // without TC_TIM_EN the state is held at zero
                    settle();
                    slot_expect(0, 12, 13'h0, 13'h1 << ST_TC_TIM, "TC-TIM without TC_TIM_EN");
                    slot_expect(0, 13, 13'h1 << ST_TC_TIM, 13'h1 << ST_TC_TIM, "TC-TIM kept");
                    check_summary();
                end
                default: ;
            endcase
        end
        settle();

        // G1 of slot 25 carries RDI-P from the row 2 walk after TIM-P rises,
        // and slot 26 has AIS from the next frame on.
        for (int f = 46; f < 97; f++) begin
            expect_g1(0, f, 25, 0, f >= 47 && f <= 94);
            expect_ais(0, f, 26, f >= 48 && f <= 95);
        end

        // terminate mode sends zero N1 from frame 1 to frame 50
        for (int f = 0; f < 60; f++) begin
            EgressFrame frame = need_frame(0, f);
            if (frame != null) begin
                expect_n1(0, f, 4, (f >= 1 && f <= 50) ? 8'h00 : frame.info.poh[9][4]);
                expect_n1(0, f, 9, frame.info.poh[9][9]);
                expect_n1(0, f, 0, frame.info.poh[9][0]);
            end
        end

        // In originate mode the N1 built for frame f carries transmit frame f + 1.
        for (int f = 1; f < origin_frames; f++) begin
            EgressFrame frame = need_frame(1, f);
            if (frame == null) begin
                continue;
            end
            for (int s = 0; s < 4; s++) begin
                int number = f % 76 + 1;
                bit [1:0] bits;
                bit [7:0] expected;
                if (number <= 7) begin
                    bits = 2'b11;
                end else if (number == 8) begin
                    bits = 2'b10;
                end else if (number <= 72) begin
                    bit [7:0] apid_byte = apid[s][(number - 9) / 4];
                    bits = {apid_byte[7 - 2 * ((number - 9) % 4)], apid_byte[6 - 2 * ((number - 9) % 4)]};
                end else if (number == 73) begin
                    bits = {1'b0, s == 2};
                end else if (number == 74) begin
                    bits = {s == 2 || s == 3, 1'b0};
                end else begin
                    bits = 2'b00;
                end
                expected = {iec_code(popcount8(frame.info.b3_error[s])), 2'b00, bits};
                expect_n1(1, f, s, expected);
            end
        end
        check_summary();
    endtask

    // Ring accesses with each reset alone and both together in every ring
    // cycle of a transfer, with traffic running on two ports.
    bit [19:0] shadow_address [$];
    bit [31:0] shadow_value [$];
    int victim_outcomes [3][3];

    function automatic int shadow_index(bit [19:0] address);
        foreach (shadow_address[i]) begin
            if (shadow_address[i] == address) begin
                return i;
            end
        end
        shadow_address.push_back(address);
        shadow_value.push_back(32'h0);
        return shadow_address.size() - 1;
    endfunction

    // a writable location, either a configuration word that keeps the slot off or a trace word
    function automatic bit [19:0] pick_target(int n);
        int q = n % PORTS;
        int slot = int'($urandom_range(SLOTS - 1));
        if ((n / PORTS) % 2 == 0) begin
            return port_address(q, REG_CONFIG + 16'(slot));
        end
        return trace_address(q, slot, int'($urandom_range(7)));
    endfunction

    function automatic bit [31:0] pick_value(bit [19:0] address);
        bit [31:0] value = $urandom;
        if (address[19:18] == 2'b01) begin
            // type off, ACC below every bank size, reserved bits zero
            value[1:0] = 2'b00;
            value[9:3] = 7'($urandom_range(23));
            value[10] = 1'b0;
            value[31:28] = 4'h0;
        end
        return value;
    endfunction

    task automatic plain_write(bit [19:0] address, bit [31:0] value);
        int result;
        ring_write(address, value, result);
        if (result != RESULT_OK) begin
            fail($sformatf("write %05h: %s", address, result_text(result)));
        end else begin
            shadow_value[shadow_index(address)] = value;
        end
    endtask

    task automatic read_back(bit [19:0] address, string what);
        bit [31:0] value;
        int result;
        int index = shadow_index(address);
        ring_read(address, value, result);
        if (result != RESULT_OK) begin
            fail($sformatf("%s: read back of %05h gave %s", what, address, result_text(result)));
        end else if (value != shadow_value[index]) begin
            fail($sformatf("%s: %05h reads %08h, expected %08h", what, address, value, shadow_value[index]));
        end
    endtask

    // A write whose answer was lost may or may not have landed, but nothing else.
    task automatic resolve_lost(bit [19:0] address, bit [31:0] old_value, bit [31:0] new_value, string what);
        bit [31:0] value;
        int result;
        ring_read(address, value, result);
        if (result != RESULT_OK) begin
            fail($sformatf("%s: read of %05h gave %s", what, address, result_text(result)));
        end else if (value != old_value && value != new_value) begin
            fail($sformatf("%s: %05h reads %08h, neither old %08h nor new %08h", what, address, value, old_value,
                           new_value));
        end else begin
            shadow_value[shadow_index(address)] = value;
        end
    endtask

    task automatic apply_outcome(bit [19:0] address, bit [31:0] new_value, int result, bit core_reset_after,
                                 string what);
        int index = shadow_index(address);
        if (result == RESULT_OK && !core_reset_after) begin
            shadow_value[index] = new_value;
        end else if (result == RESULT_LOST && !core_reset_after) begin
            resolve_lost(address, shadow_value[index], new_value, what);
        end
    endtask

    function automatic string reset_name(int kind);
        case (kind)
            0: return "rst_n";
            1: return "ring_rst_n";
            default: return "both";
        endcase
    endfunction

    task automatic reset_iteration(int kind, int offset, int earlier, int number);
        bit core = (kind != 1);
        bit ring = (kind != 0);
        bit [19:0] earlier_address [2];
        bit [19:0] victim;
        bit [19:0] first;
        bit [31:0] victim_value;
        bit [31:0] first_value;
        bit [31:0] echo;
        int victim_result;
        int victim_cycles;
        bit immediate;
        int first_result;
        int start;
        int reset_cycle;
        string what = $sformatf("reset %s at ring cycle %0d after %0d transfers",
                                reset_name(kind), offset, earlier);

        // Earlier transfers. Two at once make the ring master retry.
        for (int i = 0; i < earlier; i++) begin
            earlier_address[i] = pick_target(number + i);
        end
        if (earlier == 2) begin
            fork
                plain_write(earlier_address[0], pick_value(earlier_address[0]));
                plain_write(earlier_address[1], pick_value(earlier_address[1]));
            join
        end else begin
            plain_write(earlier_address[0], pick_value(earlier_address[0]));
        end
        if (number % 5 == 0) begin
            u_ring.send_foreign(1'b1, 1'b0, 20'h4_5678, $urandom);
        end

        // the victim, with a reset starting `offset` ring cycles after its request
        victim = pick_target(number + 2);
        first = pick_target(number + 3);
        victim_value = pick_value(victim);
        first_value = pick_value(first);
        void'(shadow_index(victim));
        void'(shadow_index(first));
        start = u_ring.cycle + 1;
        fork
            u_ring.timed_transfer(1'b1, victim, victim_value, echo, victim_result, victim_cycles, immediate);
            begin
                while (u_ring.cycle < start + offset) begin
                    @(negedge ring_clk);
                end
                #0.2;
                reset_cycle = u_ring.cycle;
                pulse_resets(core, ring);
                u_ring.transfer_soon(1'b1, first, first_value, echo, first_result);
            end
        join

        victim_outcomes[kind][victim_result]++;

        // The ring side learns of rst_n through its synchronizer. After that
        // no write may be reported done, because the core has cleared it.
        if (kind == 0 && victim_result == RESULT_OK && start + victim_cycles > reset_cycle + 4) begin
            fail($sformatf("%s: write answered ok %0d ring cycles after rst_n fell", what,
                           start + victim_cycles - reset_cycle));
        end

        if (core) begin
            if (first_result == RESULT_OK) begin
                fail($sformatf("%s: a write in the first cycle after rst_n was accepted during initialization",
                               what));
            end
            wait_init_done();
            foreach (shadow_value[i]) begin
                shadow_value[i] = '0;
            end
        end else begin
            apply_outcome(victim, victim_value, victim_result, 1'b0, what);
            apply_outcome(first, first_value, first_result, 1'b0, what);
        end

        read_back(victim, what);
        read_back(first, what);
        for (int i = 0; i < earlier; i++) begin
            read_back(earlier_address[i], what);
        end
    endtask

    task automatic test_ring_reset();
        bit [31:0] value;
        int result;
        int longest = 0;
        int number = 0;
        watchdog_ns = 1_500_000.0;
        foreach (victim_outcomes[i, j]) begin
            victim_outcomes[i][j] = 0;
        end
        start_run();
        random_idle = 1;

        // length of a transfer to each kind of target, in ring cycles
        for (int i = 0; i < 8; i++) begin
            int cycles;
            bit immediate;
            bit [19:0] address = pick_target(i);
            u_ring.timed_transfer(1'b1, address, pick_value(address), value, result, cycles, immediate);
            if (result != RESULT_OK) begin
                fail($sformatf("write %05h: %s", address, result_text(result)));
            end
            longest = (cycles > longest) ? cycles : longest;
            ring_read(address, value, result);
        end
        for (int q = 0; q < PORTS; q++) begin
            ring_read(port_address(q, REG_ID), value, result);
            if (result != RESULT_OK || value[31:16] != 16'h7C30) begin
                fail($sformatf("port %0d ID reads %08h", q, value));
            end
        end
        ring_read(top_address(TOP_ID), value, result);
        if (result != RESULT_OK || value != TOP_ID_VALUE) begin
            fail($sformatf("top ID reads %08h", value));
        end
        $display("longest transfer %0d ring cycles", longest);
        shadow_address.delete();
        shadow_value.delete();

        // Traffic on two ports goes on through every reset. Every slot is off,
        // so the egress must equal the ingress.
        source[0].gap_rate = 300;
        source[2].gap_rate = 100;
        frames_pending[0] = 1_000_000;
        frames_pending[2] = 1_000_000;

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset <= longest + 1; offset++) begin
                for (int earlier = 1; earlier <= 2; earlier++) begin
                    reset_iteration(kind, offset, earlier, number);
                    number += 4;
                end
            end
        end

        frames_pending[0] = 0;
        frames_pending[2] = 0;
        wait_frames_sent();
        settle();
        for (int kind = 0; kind < 3; kind++) begin
            $display("writes hit by %s: %0d ok, %0d refused, %0d lost",
                     reset_name(kind),
                     victim_outcomes[kind][RESULT_OK], victim_outcomes[kind][RESULT_ERR],
                     victim_outcomes[kind][RESULT_LOST]);
        end
        if (u_ring.retries_total == 0) begin
            fail("the ring master never had to retry");
        end
    endtask

    // Idle ports, with a ring access right after reset, and sec_tick and fsync into gated partitions
    task automatic test_idle();
        bit [31:0] value;
        bit [31:0] id;
        int result;
        int attempts = 0;
        int released;
        bit [31:0] words [SLOTS];
        bit [7:0] masks [3][8];
        int idle_probes [4] = '{0, 255, 511, 767};
        watchdog_ns = 300_000.0;

        wait_cycles(4);
        pulse_resets(1'b1, 1'b1);
        checking = 1;
        released = u_ring.cycle;

        // Frames are dropped until the ring side has seen its reset end, so
        // the first request goes out once that has surely happened.
        repeat (4) @(negedge ring_clk);

        // first write that the ring accepts, on port 2, which never sees traffic
        forever begin
            ring_write(port_address(2, REG_CONFIG + 16'd5), 32'h0000_1011, result);
            attempts++;
            if (result == RESULT_OK || attempts > 200) begin
                break;
            end
        end
        $display("first write accepted %0d ring cycles after reset, attempt %0d", u_ring.cycle - released, attempts);
        ring_read(port_address(2, REG_CONFIG + 16'd5), value, result);
        if (result != RESULT_OK || value != 32'h0000_1011) begin
            fail($sformatf("idle port read back %08h (%s)", value, result_text(result)));
        end
        wait_init_done();
        ring_read(port_address(0, REG_ID), id, result);
        acc_paths = int'(id[7:0]);
        for (int q = 0; q < PORTS; q++) begin
            model[q] = new(acc_paths);
            model[q].reset();
        end
        void'(model[2].write_reg(REG_CONFIG + 16'd5, 32'h0000_1011));
        config_now[2][5] = 32'h0000_1011;

        // some counts on port 1
        foreach (words[s]) begin
            words[s] = (s < 8) ? sts1_config(8'h02) : 32'h0;
        end
        configure(1, words);
        for (int f = 0; f < 3; f++) begin
            for (int s = 0; s < 8; s++) begin
                masks[f][s] = (f > 0) ? error_mask(s + 1) : 8'h00;
                source[1].b3_error[s] = masks[f][s];
            end
            run_frames(4'b0010, 1);
        end
        settle();
        for (int s = 0; s < 8; s++) begin
            expect_counts(1, s, popcount8(masks[1][s]) + popcount8(masks[2][s]), 0, 0, 0);
        end

        // Long quiet gaps let every partition gate its clock before each pulse.
        wait_cycles(2000);
        pulse_tick();
        wait_cycles(2000);
        for (int s = 0; s < 8; s++) begin
            expect_counts(1, s, 0, 0, popcount8(masks[1][s]) + popcount8(masks[2][s]), 0);
        end
        wait_cycles(2000);
        pulse_tick();
        wait_cycles(2000);
        expect_counts(1, 3, 0, 0, 0, 0);

        // fsync twice with no frame between gives one missing frame on every port
        pulse_fsync();
        wait_cycles(2000);
        pulse_fsync();
        wait_cycles(2000);
        for (int q = 0; q < PORTS; q++) begin
            port_expect(q, REG_FRAME_EVENTS, 32'h0001_0000, 32'hFFFF_FFFF, "missing frame while idle");
            port_expect(q, REG_STATUS, 32'h5, 32'h1F, "FRAME_MISSING while idle");
        end
        check_summary();

        // rst_n alone while every partition has gated its clock must still
        // clear them all, configuration and sticky bits included
        for (int q = 0; q < PORTS; q++) begin
            foreach (idle_probes[i]) begin
                port_write(q, REG_CONFIG + 16'(idle_probes[i]), sts1_config(8'h5A) | CFG_AIS_FORCE);
            end
        end
        wait_cycles(2000);
        pulse_resets(1'b1, 1'b0);
        wait_init_done();
        for (int q = 0; q < PORTS; q++) begin
            foreach (idle_probes[i]) begin
                port_read(q, REG_CONFIG + 16'(idle_probes[i]), value);
            end
            port_read(q, REG_CONFIG + 16'd5, value);
            port_expect(q, REG_STATUS, 32'h1, 32'h1F, "sticky bits after an idle reset");
            port_expect(q, REG_FRAME_EVENTS, 32'h0, 32'hFFFF_FFFF, "frame events after an idle reset");
            expect_counts(q, 3, 0, 0, 0, 0);
        end
        check_summary();
    endtask

    // Malformed frames, each followed by clean ones, and the fsync check
    task automatic test_frames();
        bit [31:0] words [SLOTS];
        shape_t shapes [22];
        int rows [22];
        int malformed = 0;
        watchdog_ns = 600_000.0;
        start_run();

        foreach (words[s]) begin
            words[s] = '0;
        end
        for (int s = 0; s < SLOTS; s += 12) begin
            words[s] = sts1_config(8'h02) | CFG_G1_INS;
        end
        add_sts3c(words, 1, cfg_c2(8'h02) | CFG_G1_INS);
        add_concatenated(words, 100, 4, 2, 100, cfg_c2(8'h02));
        configure(0, words);

        foreach (shapes[i]) begin
            shapes[i] = SHAPE_CLEAN;
            rows[i] = 1;
        end
        shapes[2] = SHAPE_POH_SHORT;          rows[2] = 3;
        shapes[5] = SHAPE_POH_LONG;           rows[5] = 2;
        shapes[7] = SHAPE_PAYLOAD_SHORT;      rows[7] = 5;
        shapes[9] = SHAPE_PAYLOAD_PARTIAL;    rows[9] = 9;
        shapes[11] = SHAPE_EARLY_SOF;         rows[11] = 6;
        shapes[13] = SHAPE_NO_SOF;            rows[13] = 1;
        shapes[15] = SHAPE_SOF_INSIDE_TOH;    rows[15] = 2;
        shapes[17] = SHAPE_TOH_AND_POH;       rows[17] = 7;
        shapes[19] = SHAPE_TOH_SHORT;         rows[19] = 1;

        source[0].gap_rate = 20;
        random_idle = 1;
        fsync_word = 2600;
        for (int f = 0; f < 22; f++) begin
            source[0].shape = shapes[f];
            source[0].shape_row = rows[f];
            malformed += (shapes[f] != SHAPE_CLEAN);
            // a real error right after the frame that follows a discarded one
            if (f == 3 || f == 4) begin
                source[0].b3_error[0] = 8'h01;
            end
            run_frames(4'b0001, 1);

            // events so far, once the frame after each malformed one is through
            if (f > 0 && shapes[f - 1] != SHAPE_CLEAN) begin
                bit [31:0] events;
                settle();
                port_read(0, REG_FRAME_EVENTS, events);
            end
        end
        fsync_word = -1;
        settle();

        // Two fsync pulses with no frame. The frame without ing_sof gave one
        // missing frame, and each of these gives one more.
        pulse_fsync();
        wait_cycles(100);
        pulse_fsync();
        settle();

        port_expect(0, REG_FRAME_EVENTS, {16'd3, 16'(malformed)}, 32'hFFFF_FFFF, "frame events");
        port_expect(0, REG_STATUS, 32'h7, 32'h1F, "frame sticky bits");
        expect_counts(0, 0, 1, 0, 0, 0);
        for (int s = 12; s < SLOTS; s += 12) begin
            port_expect(0, REG_LIVE + 16'(s), 32'h0, 32'hFFFF_FFFF, $sformatf("slot %0d no false errors", s));
        end
        port_expect(0, REG_LIVE + 16'd100, 32'h0, 32'hFFFF_FFFF, "STS-12c no false errors");
        port_expect(0, REG_LIVE + 16'd1, 32'h0, 32'hFFFF_FFFF, "STS-3c no false errors");
        for (int q = 1; q < PORTS; q++) begin
            port_read(q, REG_FRAME_EVENTS, words[0]);
        end
        check_summary();

        // clearing
        port_write(0, REG_STATUS, 32'h6);
        port_write(0, REG_FRAME_EVENTS, 32'h0);
        port_expect(0, REG_STATUS, 32'h1, 32'h1F, "sticky bits cleared");
        port_expect(0, REG_FRAME_EVENTS, 32'h0, 32'hFFFF_FFFF, "events cleared");
        top_clear(TOP_FRAME_STICKY, 32'h1);
        check_summary();

        // clean frames after the clearing keep everything quiet
        fsync_word = 2600;
        run_frames(4'b0001, 2);
        fsync_word = -1;
        settle();
        port_expect(0, REG_FRAME_EVENTS, 32'h0, 32'hFFFF_FFFF, "no events on clean frames");
        port_expect(0, REG_STATUS, 32'h1, 32'h1F, "no sticky bits on clean frames");
        check_summary();
    endtask

    // LTC count of a port at the top, its alm_tc and STATUS bit 4
    task automatic expect_ltc(int q, int count, bit [31:0] status, string what);
        bit [31:0] value;
        int result;
        ring_read(top_address(TOP_DEFECT_COUNT + 16'(8 * q + ST_LTC)), value, result);
        if (result != RESULT_OK || value != count) begin
            fail($sformatf("port %0d %s: DEFECT_COUNT of LTC reads %0d (%s), expected %0d", q, what, value,
                           result_text(result), count));
        end
        if (alm_tc[q] !== (count > 0)) begin
            fail($sformatf("port %0d %s: alm_tc is %b", q, what, alm_tc[q]));
        end
        port_expect(q, REG_STATUS, status, 32'h10, what);
    endtask

    // A frame discarded in row 5 has no row 9 walk. Six TC sinks on port 2,
    // aligned at frame 8, must stay aligned through the next two multiframes
    // and take TC-RDI and ODI from frames 73 and 74, and the originated N1 of
    // slot 10 must be back on its own transmit frame one frame after the
    // discarded one. Two more sinks in third 0 get a wrong alignment signal.
    // Slot 3 has one in frame 8 of the second multiframe and frame 1 of the
    // third, so it loses alignment in the third one's frame 8, and slot 4 has
    // them in frames 1 to 8 of the second multiframe alone and stays aligned.
    task automatic test_tc_discard();
        localparam int Q = 2;
        localparam int DISCARDED = 12;
        localparam int LOSS = 159;
        bit [31:0] words [SLOTS];
        int sinks [6] = '{0, 1, 2, 300, 301, 600};
        int fas_sinks [2] = '{3, 4};
        trace_t apid;
        start_run();
        watchdog_ns = $realtime + 1_500_000.0;
        random_idle = 0;

        foreach (words[s]) begin
            words[s] = '0;
        end
        foreach (sinks[i]) begin
            int s = sinks[i];
            words[s] = sts1_config(8'h02) | cfg_tc((i % 3 == 2) ? TC_TERMINATE : TC_MONITOR);
            source[Q].n1_source[s] = N1_TC_SOURCE;
            source[Q].tc_frame[s] = 1;
            source[Q].tc_apid[s] = make_trace($sformatf("TC DISCARD %0d", s));
            source[Q].tc_rdi[s] = (s == 0 || s == 300);
            source[Q].tc_odi[s] = (s == 0 || s == 300);
        end
        words[1] |= CFG_TC_TIM_EN;
        trace_write(Q, 1, trace_line(make_trace(""), source[Q].tc_apid[1]));
        apid = make_trace("TC SOURCE 10");
        source[Q].tc_apid[10] = apid;
        words[10] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
        trace_write(Q, 10, trace_line(make_trace(""), apid));
        foreach (fas_sinks[i]) begin
            words[fas_sinks[i]] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
            source[Q].n1_source[fas_sinks[i]] = N1_TC_SOURCE;
            source[Q].tc_frame[fas_sinks[i]] = 1;
        end
        configure(Q, words);

        for (int f = 0; f < 166; f++) begin
            if (f == DISCARDED) begin
                source[Q].shape = SHAPE_POH_IN_PAYLOAD;
                source[Q].shape_row = 5;
            end
            source[Q].tc_fas_error[3] = f == 83 || f == 152;
            source[Q].tc_fas_error[4] = f >= 76 && f < 84;
            run_frames(4'b0100, 1);

            if (f == 6 || f == 11 || f == 73 || f == LOSS - 1 || f == LOSS || f == 160 || f == 165) begin
                settle();
                foreach (sinks[i]) begin
                    bit [12:0] status = '0;
                    bit rdi_odi = f >= 73 && (sinks[i] == 0 || sinks[i] == 300);
                    status[ST_LTC] = f == 6;
                    status[ST_TC_RDI] = rdi_odi;
                    status[ST_ODI] = rdi_odi;
                    slot_expect(Q, sinks[i], status, 13'h0320, $sformatf("after frame %0d", f));
                end
                slot_expect(Q, 3, 13'(f == 6 || f >= LOSS) << ST_LTC, 13'h1 << ST_LTC,
                            $sformatf("two bad multiframes, after frame %0d", f));
                slot_expect(Q, 4, 13'(f == 6) << ST_LTC, 13'h1 << ST_LTC,
                            $sformatf("one bad multiframe, after frame %0d", f));
                check_summary();
            end

            // no loss of multiframe before slot 3's, then that one alone
            if (f == LOSS - 1) begin
                expect_ltc(Q, 0, 32'h0, "no loss of TC multiframe");
            end
            if (f == LOSS) begin
                expect_ltc(Q, 1, 32'h0, "loss of TC multiframe in slot 3");
            end
        end

        // The frame after the discarded one sends the N1 prepared for it, and
        // the next frame its own transmit frame again.
        for (int f = 1; f < 20; f++) begin
            EgressFrame frame = need_frame(Q, f);
            int number = (f == DISCARDED + 1) ? f : f % 76 + 1;
            if (frame == null) begin
                continue;
            end
            if (f == DISCARDED) begin
                expect_n1(Q, f, 10, frame.info.poh[9][10]);
            end else begin
                expect_n1(Q, f, 10, {4'b1001, 2'b00, source[Q].multiframe_bits(10, number)});
            end
        end
    endtask

    // Frames that arrive without an ing_sof on their first word: one alone
    // (loop frame 16) and two in a row (frames 120 and 121), the first of
    // each counted as malformed. Eight TC sinks on port 3, aligned at frame 8,
    // must stay aligned, keep TC-TIM clear and take TC-RDI and ODI from
    // frames 73 and 74. The transmit frame number counts those frames too:
    // the four originated N1 carry the bits of their own transmit frame,
    // except the frame right after each gap, which sends the N1 prepared for
    // the first frame without ing_sof.
    task automatic test_tc_no_sof();
        localparam int Q = 3;
        localparam int FRAMES = 176;
        localparam int ALONE = 16;
        localparam int PAIR = 120;
        bit [31:0] words [SLOTS];
        int sinks [8] = '{0, 1, 2, 300, 301, 600, 601, 700};
        int origins [4] = '{10, 310, 610, 710};
        int tim_sinks [3] = '{1, 301, 700};
        int first;
        start_run();
        watchdog_ns = $realtime + 1_600_000.0;
        random_idle = 0;
        first = source[Q].frames_built;

        foreach (words[s]) begin
            words[s] = '0;
        end
        foreach (sinks[i]) begin
            int s = sinks[i];
            words[s] = sts1_config(8'h02) | cfg_tc((i % 2 == 1) ? TC_TERMINATE : TC_MONITOR);
            source[Q].n1_source[s] = N1_TC_SOURCE;
            source[Q].tc_frame[s] = 1;
            source[Q].tc_apid[s] = make_trace($sformatf("TC NO SOF %0d", s));
            source[Q].tc_rdi[s] = (s == 0 || s == 600);
            source[Q].tc_odi[s] = (s == 2 || s == 600);
        end
        foreach (tim_sinks[i]) begin
            int s = tim_sinks[i];
            words[s] |= CFG_TC_TIM_EN;
            trace_write(Q, s, trace_line(make_trace(""), source[Q].tc_apid[s]));
        end
        foreach (origins[i]) begin
            int s = origins[i];
            source[Q].tc_apid[s] = make_trace($sformatf("TC ORIGIN %0d", s));
            words[s] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
            trace_write(Q, s, trace_line(make_trace(""), source[Q].tc_apid[s]));
        end
        configure(Q, words);

        for (int f = 0; f < FRAMES; f++) begin
            if (f == ALONE || f == PAIR || f == PAIR + 1) begin
                source[Q].shape = SHAPE_NO_SOF;
            end
            run_frames(4'b1000, 1);

            if (f == 6 || f == 11 || f == 80 || f == 140 || f == 150 || f == 160 || f == FRAMES - 1) begin
                settle();
                foreach (sinks[i]) begin
                    int s = sinks[i];
                    bit [12:0] status = '0;
                    status[ST_LTC] = f == 6;
                    status[ST_TC_RDI] = f >= 73 && (s == 0 || s == 600);
                    status[ST_ODI] = f >= 73 && (s == 2 || s == 600);
                    slot_expect(Q, s, status, 13'h0360, $sformatf("after frame %0d", f));
                end
                check_summary();
            end
        end
        expect_ltc(Q, 0, 32'h0, "no loss of TC multiframe after frames without ing_sof");
        port_expect(Q, REG_FRAME_EVENTS, 32'h2, 32'hFFFF, "malformed frames without ing_sof");

        // Originated N1: loop frame f has transmit frame f + 1, counting the
        // frames without ing_sof, and the frame after each gap carries the
        // bits of the first frame of the gap.
        for (int f = 1; f < FRAMES; f++) begin
            int number = f % 76 + 1;
            if (f == ALONE || f == PAIR || f == PAIR + 1) begin
                continue;
            end
            if (f == ALONE + 1 || f == PAIR + 2) begin
                number = (f == ALONE + 1) ? ALONE % 76 + 1 : PAIR % 76 + 1;
            end
            foreach (origins[i]) begin
                expect_n1(Q, first + f, origins[i], {4'b1001, 2'b00, source[Q].multiframe_bits(origins[i], number)});
            end
        end
        check_summary();
    endtask

    // Discarded frames on every port, ten per port: frames with one stray
    // TOH marker (a word inside a TOH run with both markers, a POH word with
    // the TOH marker alone, a payload word with the TOH marker), frames with
    // two stray markers of different kinds in different rows, frames with
    // two payload rows that each hold two words with the TOH marker, 150
    // words apart, and frames with a payload row a column short, a POH run
    // of 95 words (in one row, or in every row) or stray markers that the
    // next frame follows without an ing_sof on any word.
    // Every frame counts once, whatever the frame before it held, so the
    // eight TC sinks of every port, aligned at frame 8, stay aligned and
    // take TC-RDI and ODI from frames 73 and 74, and the four originated N1
    // carry the bits of their own transmit frame, except the frame right
    // after each discarded one or pair, which sends the N1 prepared for the
    // discarded one.
    typedef struct {
        int frame;
        shape_t shape;
        int row;
        shape_t shape2;
        int row2;
        bit no_sof_after;
    } break_t;

    localparam int BREAKS = 10;

    task automatic test_tc_breaks();
        localparam int FRAMES = 260;
        break_t breaks [PORTS][BREAKS] = '{
            '{'{20, SHAPE_TOH_IN_POH, 3, SHAPE_CLEAN, 1, 1'b0},
              '{36, SHAPE_PAYLOAD_SHORT, 5, SHAPE_CLEAN, 1, 1'b1},
              '{52, SHAPE_TOH_AND_POH, 2, SHAPE_TOH_IN_POH, 6, 1'b0},
              '{96, SHAPE_TOH_IN_PAYLOAD, 8, SHAPE_CLEAN, 1, 1'b0},
              '{112, SHAPE_TOH_IN_PAYLOAD, 4, SHAPE_CLEAN, 1, 1'b1},
              '{130, SHAPE_TOH_IN_PAYLOAD, 1, SHAPE_TOH_AND_POH, 5, 1'b0},
              '{150, SHAPE_POH_SHORT, 2, SHAPE_CLEAN, 1, 1'b1},
              '{170, SHAPE_TOH_AND_POH, 4, SHAPE_CLEAN, 1, 1'b1},
              '{186, SHAPE_TWO_TOH_IN_PAYLOAD, 4, SHAPE_TWO_TOH_IN_PAYLOAD, 7, 1'b1},
              '{200, SHAPE_POH_SHORT_EVERY_ROW, 1, SHAPE_CLEAN, 1, 1'b1}},
            '{'{20, SHAPE_TOH_AND_POH, 3, SHAPE_CLEAN, 1, 1'b0},
              '{36, SHAPE_PAYLOAD_SHORT, 1, SHAPE_CLEAN, 1, 1'b1},
              '{52, SHAPE_TOH_AND_POH, 1, SHAPE_TOH_IN_PAYLOAD, 3, 1'b0},
              '{96, SHAPE_TOH_IN_POH, 1, SHAPE_CLEAN, 1, 1'b0},
              '{112, SHAPE_POH_SHORT, 4, SHAPE_CLEAN, 1, 1'b1},
              '{130, SHAPE_TOH_IN_POH, 2, SHAPE_TOH_AND_POH, 8, 1'b0},
              '{150, SHAPE_TOH_IN_PAYLOAD, 2, SHAPE_CLEAN, 1, 1'b1},
              '{170, SHAPE_TOH_AND_POH, 1, SHAPE_TOH_IN_PAYLOAD, 3, 1'b1},
              '{186, SHAPE_TWO_TOH_IN_PAYLOAD, 2, SHAPE_TWO_TOH_IN_PAYLOAD, 5, 1'b1},
              '{200, SHAPE_POH_SHORT_EVERY_ROW, 1, SHAPE_CLEAN, 1, 1'b1}},
            '{'{20, SHAPE_TOH_IN_POH, 7, SHAPE_CLEAN, 1, 1'b0},
              '{36, SHAPE_POH_SHORT, 4, SHAPE_CLEAN, 1, 1'b1},
              '{52, SHAPE_TOH_IN_POH, 4, SHAPE_TOH_IN_PAYLOAD, 6, 1'b0},
              '{96, SHAPE_TOH_IN_PAYLOAD, 5, SHAPE_CLEAN, 1, 1'b0},
              '{112, SHAPE_TOH_AND_POH, 9, SHAPE_CLEAN, 1, 1'b1},
              '{130, SHAPE_TOH_AND_POH, 1, SHAPE_TOH_IN_POH, 9, 1'b0},
              '{150, SHAPE_PAYLOAD_SHORT, 8, SHAPE_CLEAN, 1, 1'b1},
              '{170, SHAPE_TOH_IN_POH, 8, SHAPE_CLEAN, 1, 1'b1},
              '{186, SHAPE_TWO_TOH_IN_PAYLOAD, 3, SHAPE_TWO_TOH_IN_PAYLOAD, 8, 1'b0},
              '{200, SHAPE_POH_SHORT_EVERY_ROW, 1, SHAPE_CLEAN, 1, 1'b1}},
            '{'{20, SHAPE_TOH_IN_PAYLOAD, 2, SHAPE_CLEAN, 1, 1'b0},
              '{36, SHAPE_TOH_IN_POH, 8, SHAPE_CLEAN, 1, 1'b1},
              '{52, SHAPE_TOH_IN_PAYLOAD, 2, SHAPE_TOH_AND_POH, 9, 1'b0},
              '{96, SHAPE_TOH_AND_POH, 9, SHAPE_CLEAN, 1, 1'b0},
              '{112, SHAPE_PAYLOAD_SHORT, 7, SHAPE_CLEAN, 1, 1'b1},
              '{130, SHAPE_TOH_AND_POH, 3, SHAPE_TOH_IN_POH, 7, 1'b0},
              '{150, SHAPE_POH_SHORT, 4, SHAPE_CLEAN, 1, 1'b1},
              '{170, SHAPE_TOH_IN_PAYLOAD, 2, SHAPE_TOH_AND_POH, 9, 1'b1},
              '{186, SHAPE_TWO_TOH_IN_PAYLOAD, 1, SHAPE_TWO_TOH_IN_PAYLOAD, 6, 1'b1},
              '{200, SHAPE_POH_SHORT_EVERY_ROW, 1, SHAPE_CLEAN, 1, 1'b1}}};
        bit [31:0] words [SLOTS];
        int sinks [8] = '{0, 1, 2, 300, 301, 600, 601, 700};
        int origins [4] = '{10, 310, 610, 710};
        int tim_sinks [3] = '{1, 301, 700};
        int first [PORTS];
        bit passed_bad [PORTS][FRAMES];
        start_run();
        watchdog_ns = $realtime + 2_400_000.0;
        random_idle = 0;

        for (int q = 0; q < PORTS; q++) begin
            first[q] = source[q].frames_built;
            for (int f = 0; f < FRAMES; f++) begin
                passed_bad[q][f] = 1'b0;
            end
            foreach (breaks[q][b]) begin
                passed_bad[q][breaks[q][b].frame] = 1'b1;
                passed_bad[q][breaks[q][b].frame + 1] = breaks[q][b].no_sof_after;
            end
            foreach (words[s]) begin
                words[s] = '0;
            end
            foreach (sinks[i]) begin
                int s = sinks[i];
                words[s] = sts1_config(8'h02) | cfg_tc((i % 2 == 1) ? TC_TERMINATE : TC_MONITOR);
                source[q].n1_source[s] = N1_TC_SOURCE;
                source[q].tc_frame[s] = 1;
                source[q].tc_apid[s] = make_trace($sformatf("TC BREAK %0d %0d", q, s));
                source[q].tc_rdi[s] = (s == 0 || s == 600);
                source[q].tc_odi[s] = (s == 2 || s == 600);
            end
            foreach (tim_sinks[i]) begin
                int s = tim_sinks[i];
                words[s] |= CFG_TC_TIM_EN;
                trace_write(q, s, trace_line(make_trace(""), source[q].tc_apid[s]));
            end
            foreach (origins[i]) begin
                int s = origins[i];
                source[q].tc_apid[s] = make_trace($sformatf("TC ORIGIN %0d %0d", q, s));
                words[s] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
                trace_write(q, s, trace_line(make_trace(""), source[q].tc_apid[s]));
            end
            configure(q, words);
        end

        for (int f = 0; f < FRAMES; f++) begin
            for (int q = 0; q < PORTS; q++) begin
                foreach (breaks[q][b]) begin
                    if (f == breaks[q][b].frame) begin
                        source[q].shape = breaks[q][b].shape;
                        source[q].shape_row = breaks[q][b].row;
                        source[q].shape2 = breaks[q][b].shape2;
                        source[q].shape2_row = breaks[q][b].row2;
                    end
                    if (f == breaks[q][b].frame + 1 && breaks[q][b].no_sof_after) begin
                        source[q].shape = SHAPE_NO_SOF;
                    end
                end
            end
            run_frames(4'b1111, 1);

            if (f == 6 || f == 11 || f == 19 || f == 60 || f == 95 || f == 125 || f == 160 || f == 200
                    || f == 230 || f == FRAMES - 1) begin
                settle();
                for (int q = 0; q < PORTS; q++) begin
                    foreach (sinks[i]) begin
                        int s = sinks[i];
                        bit [12:0] status = '0;
                        status[ST_LTC] = f == 6;
                        status[ST_TC_RDI] = f >= 73 && (s == 0 || s == 600);
                        status[ST_ODI] = f >= 73 && (s == 2 || s == 600);
                        slot_expect(q, s, status, 13'h0360, $sformatf("after frame %0d", f));
                    end
                end
                check_summary();
            end
        end
        for (int q = 0; q < PORTS; q++) begin
            expect_ltc(q, 0, 32'h0, "no loss of TC multiframe after discarded frames");
            port_expect(q, REG_FRAME_EVENTS, BREAKS, 32'hFFFF, "malformed frames");
        end

        // Originated N1: loop frame f has transmit frame f + 1, and the frame
        // after a discarded frame, or after one and a frame without ing_sof,
        // carries the bits of the discarded one.
        for (int q = 0; q < PORTS; q++) begin
            for (int f = 1; f < FRAMES; f++) begin
                int number = f % 76 + 1;
                int gap = f;
                if (passed_bad[q][f]) begin
                    continue;
                end
                while (passed_bad[q][gap - 1]) begin
                    gap--;
                end
                if (gap != f) begin
                    number = gap % 76 + 1;
                end
                foreach (origins[i]) begin
                    expect_n1(q, first[q] + f, origins[i],
                              {4'b1001, 2'b00, source[q].multiframe_bits(origins[i], number)});
                end
            end
        end
        check_summary();
    endtask

    // Macros start random. Clean traffic after reset must give no counts,
    // no defects and no sticky bits, and the first B3 compare is skipped.
    task automatic test_init();
        bit [31:0] words [SLOTS];
        bit [31:0] value;
        bit sink [SLOTS];
        int probes [$] = '{0, 6, 128, 254, 255, 256, 383, 511, 512, 700, 766, 767};
        int frames = 3;
        watchdog_ns = 300_000.0;

        // The first frame of every port starts during the initialization
        // walk, so the partition stays out of frame and its short POH run in
        // row 2 counts as no event.
        for (int q = 0; q < PORTS; q++) begin
            source[q].shape = SHAPE_POH_SHORT;
            source[q].shape_row = 2;
        end
        fork
            start_run();
            begin
                wait (rst_n === 1'b1);
                wait_cycles(40);
                for (int q = 0; q < PORTS; q++) begin
                    frames_pending[q] = 1;
                end
            end
        join

        // everything reads as cleared right after INIT_DONE
        for (int q = 0; q < PORTS; q++) begin
            foreach (probes[i]) begin
                port_read(q, REG_CONFIG + 16'(probes[i]), value);
                port_read(q, REG_LIVE + 16'(probes[i]), value);
                port_read(q, REG_SNAPSHOT + 16'(probes[i]), value);
                port_read(q, REG_SLOT_STATUS + 16'(probes[i]), value);
            end
        end

        // TC sinks at position 8w+6 of every third, whose IEC claims three
        // errors in every frame, also in the first good frame with no compare
        foreach (words[s]) begin
            words[s] = '0;
            sink[s] = 0;
        end
        for (int s = 0; s < 64; s++) begin
            words[s] = sts1_config(8'h02) | CFG_G1_INS | ((s % 4 == 1) ? cfg_tc(TC_ORIGINATE) : 32'h0);
        end
        for (int p = 64; p < 80; p++) begin
            add_sts3c(words, p, cfg_c2(8'h02) | CFG_G1_INS);
        end
        add_concatenated(words, 80, 4, 0, 80, cfg_c2(8'h02) | CFG_G1_INS | cfg_tc(TC_ORIGINATE));
        add_concatenated(words, 96, 16, 1, 96, cfg_c2(8'h02) | CFG_G1_INS);
        for (int k = 0; k < 3; k++) begin
            sink[256 * k + 6] = 1;
            sink[256 * k + 254] = 1;
        end
        foreach (sink[s]) begin
            if (sink[s]) begin
                words[s] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
            end
        end
        wait_frames_sent();
        for (int q = 0; q < PORTS; q++) begin
            configure(q, words);
            foreach (sink[s]) begin
                if (sink[s]) begin
                    source[q].n1_source[s] = N1_TC_SOURCE;
                    source[q].tc_iec_count[s] = 3;
                end
            end
        end

        // the first good frame's B3 is wrong everywhere, and its compare is skipped
        for (int q = 0; q < PORTS; q++) begin
            foreach (source[q].b3_error[s]) begin
                source[q].b3_error[s] = 8'hA5;
            end
        end
        run_frames(4'b1111, frames);
        settle();

        for (int q = 0; q < PORTS; q++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (sink[s]) begin
                    port_read(q, REG_LIVE + 16'(s), value);
                    port_read(q, REG_SLOT_STATUS + 16'(s), value);
                end else if (words[s] != 0) begin
                    port_expect(q, REG_LIVE + 16'(s), 32'h0, 32'hFFFF_FFFF, "no counts after reset");
                    port_expect(q, REG_SLOT_STATUS + 16'(s), 32'h0, 32'hFFFF_FFFF, "no defects after reset");
                end
            end
            port_expect(q, REG_STATUS, 32'h1, 32'hFFFF_FFFF, "no sticky bits after reset");
            port_expect(q, REG_FRAME_EVENTS, 32'h0, 32'hFFFF_FFFF, "no frame events after reset");
            for (int f = 1; f <= frames; f++) begin
                for (int s = 0; s < 64; s++) begin
                    expect_g1(q, f, s, 0, 1'b0);
                end
                if (f > 1) begin
                    expect_n1(q, f, 1, {4'b1001, 2'b00, 2'b11});
                end
            end
        end
        // unprovisioned slots, counters and trace lines read as cleared
        for (int q = 0; q < PORTS; q++) begin
            for (int s = 5; s < SLOTS; s += 61) begin
                port_read(q, REG_CONFIG + 16'(s), words[0]);
                port_expect(q, REG_SNAPSHOT + 16'(s), 32'h0, 32'hFFFF_FFFF, "snapshot after reset");
                if (s % 2 == 1) begin
                    trace_check(q, s);
                end
            end
        end
        top_check(TOP_STATUS);
        check_summary();
    endtask

    // One STS-12c path more than the accumulator bank holds
    task automatic test_accumulators();
        bit [31:0] words [SLOTS];
        int paths;
        int refused;
        watchdog_ns = 400_000.0;
        start_run();

        paths = (acc_paths + 1 > 64) ? 64 : acc_paths + 1;
        refused = paths - 1;
        foreach (words[s]) begin
            words[s] = '0;
        end
        for (int j = 0; j < paths; j++) begin
            add_concatenated(words, 4 * j, 4, (j == refused) ? acc_paths : j, 4 * j, cfg_c2(8'h02) | CFG_G1_INS);
        end
        configure(0, words);
        port_expect(0, REG_STATUS, 32'h9, 32'h1F, "ACC_REFUSED");
        for (int j = 0; j < paths; j++) begin
            for (int k = 0; k < 3; k++) begin
                for (int p = 4 * j; p < 4 * j + 4; p++) begin
                    if (j == refused || (p == 4 * j && k == 0)) begin
                        port_expect(0, REG_CONFIG + 16'(256 * k + p), (j == refused) ? CFG_B3_OFF : 32'h0,
                                    CFG_B3_OFF, $sformatf("B3_OFF of path %0d", j));
                    end
                end
            end
        end

        // clean traffic, apart from errors on the first and the refused path
        for (int f = 0; f < 3; f++) begin
            if (f == 2) begin
                source[0].b3_error[0] = 8'h07;
                source[0].b3_error[4 * refused] = 8'hFF;
            end
            run_frames(4'b0001, 1);
        end
        settle();
        for (int j = 0; j < paths; j++) begin
            port_expect(0, REG_LIVE + 16'(4 * j), (j == 0) ? 32'd3 : 32'd0, 32'hFFFF_FFFF,
                        $sformatf("B3 count of path %0d", j));
        end
        expect_g1(0, 2, 0, 3, 1'b0);
        expect_g1(0, 2, 4 * refused, 0, 1'b0);
        port_write(0, REG_STATUS, 32'h8);
        port_expect(0, REG_STATUS, 32'h1, 32'h1F, "ACC_REFUSED cleared");
        check_summary();
    endtask
