// Port model against hand-computed results at the shortest legal row
module model_test;

    import tcm_model_pkg::*;

    // Slots 10 and 11 are group 1, lanes 2 and 3, third 0
    localparam int SLOT = 10;
    localparam int TC_SLOT = 11;
    localparam int GROUP = 1;
    localparam int LANE = 2;
    localparam int TC_LANE = 3;
    localparam logic [15:0] CONFIG = 16'h1000 + 16'(SLOT);
    localparam logic [15:0] SNAPSHOT = 16'h2000 + 16'(SLOT);
    localparam logic [15:0] LIVE = 16'h3000 + 16'(SLOT);
    localparam logic [15:0] SLOT_STATUS = 16'h4000 + 16'(SLOT);

    // Slot 50 (group 6, lane 2) is the head of a refused STS-Nc path. It
    // receives IEC 0011 in N1, which would add 3 TC errors a frame if its
    // compare were not skipped.
    localparam int REFUSED_GROUP = 6;
    localparam int REFUSED_LANE = 2;

    localparam int FRAMES = 21;
    localparam int TOH_WORDS = 288;
    localparam int POH_WORDS = 96;
    localparam int PAYLOAD_WORDS = 384;

    PortModel model;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    // Frame plan
    int short_poh_row [FRAMES + 1];
    int short_payload_row [FRAMES + 1];
    int write_row [FRAMES + 1];
    bit payload_hit [FRAMES + 1];

    // Egress of the watched slots, and bytes that changed elsewhere
    logic [7:0] egress_b3 [FRAMES + 1][8];
    logic [7:0] egress_g1 [FRAMES + 1];
    logic [7:0] egress_n1 [FRAMES + 1];
    logic [63:0] egress_h1 [FRAMES + 1];
    logic [7:0] downstream_parity [FRAMES + 1][8];
    int other_changes = 0;

    // Register answers are {err, data}
    function automatic void expect_answer(string what, logic [32:0] seen, logic [32:0] wanted);
        if (seen !== wanted) begin
            errors++;
            $display("      %s: got %h, expected %h", what, seen, wanted);
        end
    endfunction

    function automatic void expect_word(string what, logic [63:0] seen, logic [63:0] wanted);
        if (seen !== wanted) begin
            errors++;
            $display("      %s: got %h, expected %h", what, seen, wanted);
        end
    endfunction

    function automatic void expect_byte(string what, logic [7:0] seen, logic [7:0] wanted);
        if (seen !== wanted) begin
            errors++;
            $display("      %s: got %h, expected %h", what, seen, wanted);
        end
    endfunction

    function automatic void expect_count(string what, int seen, int wanted);
        if (seen != wanted) begin
            errors++;
            $display("      %s: got %0d, expected %0d", what, seen, wanted);
        end
    endfunction

    function automatic void close_group(string name);
        if (errors == 0) begin
            passed++;
            $display("ok    %s", name);
        end else begin
            failed++;
            $display("FAIL  %s (%0d mismatches)", name, errors);
        end
        errors = 0;
    endfunction

    // Icarus takes no output arguments on functions, so it uses the model's
    // plain forms of word and read_reg.
    function automatic logic [63:0] drive(bit valid, bit sof, bit toh, bit poh, logic [63:0] data);
        logic [63:0] egress;
`ifdef __ICARUS__
        egress = model.lane_word(valid, sof, toh, poh, data);
`else
        model.word(valid, sof, toh, poh, data, egress);
`endif
        return egress;
    endfunction

    function automatic logic [32:0] read(logic [15:0] addr);
        logic [31:0] data;
        bit err;
`ifdef __ICARUS__
        logic [32:0] answer;
        answer = model.access(1'b0, addr, 32'd0);
        err = answer[32];
        data = answer[31:0];
`else
        data = model.read_reg(addr, err);
`endif
        return {err, data};
    endfunction

    function automatic void write(logic [15:0] addr, logic [31:0] data);
        if (model.write_reg(addr, data)) begin
            errors++;
            $display("      write %h refused", addr);
        end
    endfunction

    // A word whose bytes should all pass unchanged
    function automatic void send_plain(bit sof, bit toh, bit poh, logic [63:0] data);
        logic [63:0] egress;
        egress = drive(1'b1, sof, toh, poh, data);
        if (egress !== data)
            other_changes++;
    endfunction

    // A word of group 1, whose lanes 2 and 3 go into the downstream BIP-8
    function automatic logic [63:0] send_watched(int frame, bit poh, logic [63:0] data);
        logic [63:0] egress;
        logic [63:0] mask;

        egress = drive(1'b1, 1'b0, 1'b0, poh, data);
        for (int lane = LANE; lane <= TC_LANE; lane++)
            downstream_parity[frame][lane] ^= egress[8*lane +: 8];
        mask = ~64'h0000_0000_FFFF_0000;
        if ((egress & mask) !== (data & mask))
            other_changes++;
        return egress;
    endfunction

    // Upstream B3 of frame n is the BIP-8 of SPE n-1. Slots 10 and 11 carry
    // J1 80, C2 13 and one payload byte 5A in an otherwise empty SPE, so B3
    // alternates between 55 and 55 ^ 80 ^ 13 ^ 5A = 9C.
    function automatic logic [7:0] upstream_b3(int frame);
        return frame % 2 == 1 ? 8'h55 : 8'h9C;
    endfunction

    function automatic logic [7:0] poh_byte(int frame, int row);
        case (row)
            1: return 8'h80;
            2: return upstream_b3(frame);
            3: return 8'h13;
            default: return 8'h00;
        endcase
    endfunction

    function automatic void send_frame(int frame);
        logic [63:0] data;
        logic [63:0] egress;
        int poh_words;
        int payload_words;

        for (int lane = 0; lane < 8; lane++)
            downstream_parity[frame][lane] = 8'h00;

        for (int row = 1; row <= 9; row++) begin
            for (int w = 0; w < TOH_WORDS; w++) begin
                data = {8{8'(row)}};
                if (row == 4 && w == 2)
                    egress_h1[frame] = drive(1'b1, 1'b0, 1'b1, 1'b0, data);
                else
                    send_plain(row == 1 && w == 0, 1'b1, 1'b0, data);
            end

            poh_words = row == short_poh_row[frame] ? POH_WORDS - 1 : POH_WORDS;
            for (int w = 0; w < poh_words; w++) begin
                data = 64'd0;
                if (w == GROUP) begin
                    data[8*LANE +: 8] = poh_byte(frame, row);
                    data[8*TC_LANE +: 8] = poh_byte(frame, row);
                    egress = send_watched(frame, 1'b1, data);
                    if (row == 2) begin
                        egress_b3[frame][LANE] = egress[8*LANE +: 8];
                        egress_b3[frame][TC_LANE] = egress[8*TC_LANE +: 8];
                    end
                    if (row == 4)
                        egress_g1[frame] = egress[8*LANE +: 8];
                    if (row == 9)
                        egress_n1[frame] = egress[8*TC_LANE +: 8];
                end else begin
                    if (row == 9 && w == REFUSED_GROUP)
                        data[8*REFUSED_LANE +: 8] = 8'h30;
                    send_plain(1'b0, 1'b0, 1'b1, data);
                end
            end

            // An idle word with stray markers, whose egress data is undefined
            void'(drive(1'b0, 1'b1, 1'b1, 1'b1, 64'hDEAD_BEEF_0BAD_F00D));

            payload_words = row == short_payload_row[frame] ? PAYLOAD_WORDS - POH_WORDS : PAYLOAD_WORDS;
            for (int w = 0; w < payload_words; w++) begin
                data = 64'd0;
                if (w == GROUP) begin
                    if (row == 5) begin
                        data[8*LANE +: 8] = payload_hit[frame] ? 8'h59 : 8'h5A;
                        data[8*TC_LANE +: 8] = 8'h5A;
                    end
                    void'(send_watched(frame, 1'b0, data));
                end else
                    send_plain(1'b0, 1'b0, 1'b0, data);

                // Slot 12 becomes an STS-1 after this row's walk.
                if (row == write_row[frame] && w == 0)
                    write(16'h100C, 32'h0000_0001);
            end
        end
    endfunction

    function automatic void send_frames(int first, int last);
        for (int frame = first; frame <= last; frame++) begin
            model.fsync();
            send_frame(frame);
        end
    endfunction

    // A downstream monitor counts the bits in which the outgoing B3 differs
    // from the BIP-8 of the outgoing SPE before it.
    function automatic void expect_downstream(int first, int last);
        logic [7:0] difference;
        int violations;
        for (int frame = first; frame <= last; frame++)
            for (int lane = LANE; lane <= TC_LANE; lane++) begin
                difference = downstream_parity[frame - 1][lane] ^ egress_b3[frame][lane];
                violations = $countones(difference);
                expect_count($sformatf("downstream violations of slot %0d in frame %0d", 8 * GROUP + lane, frame),
                             violations, lane == LANE && payload_hit[frame - 1] ? 2 : 0);
            end
    endfunction

    // Expected AIS flags, one bit per slot in the list below
    localparam int AIS_SLOTS = 12;
    int ais_slot [AIS_SLOTS] = '{20, 276, 532, 30, 31, 286, 40, 296, 50, 51, 10, 11};

    function automatic void expect_ais(logic [AIS_SLOTS-1:0] wanted);
        int slot;
        for (int i = 0; i < AIS_SLOTS; i++) begin
            slot = ais_slot[i];
            expect_count($sformatf("AIS of slot %0d", slot), int'(model.ais_active(slot)), int'(wanted[i]));
        end
    endfunction

    logic [32:0] answer;
    int defects;

    initial begin
        for (int frame = 0; frame <= FRAMES; frame++) begin
            short_poh_row[frame] = 0;
            short_payload_row[frame] = 0;
            write_row[frame] = 0;
            payload_hit[frame] = 1'b0;
        end
        short_poh_row[7] = 3;
        short_payload_row[11] = 1;
        write_row[14] = 1;
        short_poh_row[17] = 4;
        payload_hit[3] = 1'b1;
        payload_hit[13] = 1'b1;
        payload_hit[15] = 1'b1;

        model = new(48);

        // STS-1 at slot 10, C2 13 expected, G1 insertion on. STS-1 at slot
        // 11, C2 13 expected, TC originate with TC-APId byte 0 of C0.
        write(CONFIG, 32'h0200_9801);
        write(16'h100B, 32'h0018_9801);
        model.set_trace_line(TC_SLOT, 256'hC0 << 128);
        answer = read(CONFIG);
        expect_answer("config read-back", answer, {1'b0, 32'h0200_9801});
        answer = read(16'h0000);
        expect_answer("ID", answer, {1'b0, 32'h7C30_0030});
        close_group("configuration and ID");

        // Frame 1 is the skipped compare, where B3 55 against an empty partial
        // would count 4.
        send_frames(1, 1);
        answer = read(LIVE);
        expect_answer("LIVE after frame 1", answer, {1'b0, 32'h0000_0000});
        close_group("no count in the skipped first frame");

        // Frame 4 finds SPE 3 off by 03, which is 2 violations and REI-P 2.
        send_frames(2, 4);
        answer = read(LIVE);
        expect_answer("LIVE after frame 4", answer, {1'b0, 32'h0000_0002});
        expect_byte("G1 of frame 3", egress_g1[3], 8'h00);
        expect_byte("G1 of frame 4", egress_g1[4], 8'h20);
        close_group("B3 count and REI-P of an upstream error");

        // C2 13 has been received four times, and is accepted with the fifth.
        answer = read(SLOT_STATUS);
        expect_answer("SLOT_STATUS after frame 4", answer, {1'b0, 32'h0000_0000});
        send_frames(5, 5);
        answer = read(SLOT_STATUS);
        expect_answer("SLOT_STATUS after frame 5", answer, {1'b0, 32'h0013_0000});
        close_group("C2 accepted after 5 frames");

        // The G1 rewrite of frame 4 (00 to 20) leaves compensation 20, so the
        // outgoing B3 is 55 ^ 20 = 75 or 9C ^ 20 = BC from frame 5 on.
        send_frames(6, 6);
        expect_byte("B3 of frame 1", egress_b3[1][LANE], 8'h55);
        expect_byte("B3 of frame 4", egress_b3[4][LANE], 8'h9C);
        expect_byte("B3 of frame 5", egress_b3[5][LANE], 8'h75);
        expect_byte("B3 of frame 6", egress_b3[6][LANE], 8'hBC);
        close_group("outgoing B3 with compensation");

        model.sec_tick();
        answer = read(SNAPSHOT);
        expect_answer("SNAPSHOT", answer, {1'b0, 32'h0000_0002});
        answer = read(LIVE);
        expect_answer("LIVE after the tick", answer, {1'b0, 32'h0000_0000});
        close_group("snapshot at sec_tick");

        // Frame 7 has a 95-word POH run in row 3. Frame 8 compares a partial
        // that covers only part of SPE 7 (80 ^ 55 ^ 13 = C6 against 9C), so it
        // must be skipped. Frames 9 and 10 are clean.
        send_frames(7, 10);
        expect_count("events", model.frame_events(), 1);
        answer = read(16'h0002);
        expect_answer("FRAME_EVENTS", answer, {1'b0, 32'h0000_0001});
        answer = read(16'h0001);
        expect_answer("STATUS", answer, {1'b0, 32'h0000_0003});
        close_group("95-word POH run counts one event");

        answer = read(LIVE);
        expect_answer("LIVE after frame 10", answer, {1'b0, 32'h0000_0000});
        expect_byte("B3 of frame 7", egress_b3[7][LANE], 8'h75);
        expect_byte("B3 of frame 8", egress_b3[8][LANE], 8'hBC);
        expect_byte("B3 of frame 10", egress_b3[10][LANE], 8'hBC);
        for (int frame = 5; frame <= 10; frame++)
            expect_byte($sformatf("G1 of frame %0d", frame), egress_g1[frame], 8'h00);
        defects = 0;
        for (int t = 0; t < 8; t++)
            defects += model.defect_count(t);
        expect_count("defects", defects, 0);
        expect_count("other bytes changed", other_changes, 0);
        close_group("no false error after the malformed frame");

        // Insertion starts in frame 2 with IEC 1001 and the frame alignment
        // signal. Frame 7 passes N1 and has no row 9 walk, so frame 8 sends
        // the bits prepared for transmit frame 7 (11) instead of those of
        // frame 8 (10). Frames 9 and 10 carry bits 1-2 and 3-4 of the TC-APId.
        expect_byte("N1 of frame 1", egress_n1[1], 8'h00);
        for (int frame = 2; frame <= 6; frame++)
            expect_byte($sformatf("N1 of frame %0d", frame), egress_n1[frame], 8'h93);
        expect_byte("N1 of frame 7", egress_n1[7], 8'h00);
        expect_byte("N1 of frame 8", egress_n1[8], 8'h93);
        expect_byte("N1 of frame 9", egress_n1[9], 8'h93);
        expect_byte("N1 of frame 10", egress_n1[10], 8'h90);
        close_group("originated N1 one frame behind after a frame with no row 9 walk");

        expect_downstream(2, 10);
        close_group("downstream B3 through frame 10");

        // Two fsync pulses with no ing_sof between them
        model.fsync();
        model.fsync();
        expect_count("events", model.frame_events(), 2);
        answer = read(16'h0002);
        expect_answer("FRAME_EVENTS", answer, {1'b0, 32'h0001_0001});
        close_group("missing frame");

        // Sticky bits, counts and refused accesses
        expect_count("STATUS clear error", int'(model.write_reg(16'h0001, 32'h0000_0006)), 0);
        expect_count("FRAME_EVENTS clear error", int'(model.write_reg(16'h0002, 32'd0)), 0);
        answer = read(16'h0001);
        expect_answer("STATUS after clear", answer, {1'b0, 32'h0000_0001});
        answer = read(16'h0002);
        expect_answer("FRAME_EVENTS after clear", answer, {1'b0, 32'h0000_0000});
        expect_count("ID write error", int'(model.write_reg(16'h0000, 32'd0)), 1);
        expect_count("LIVE write error", int'(model.write_reg(LIVE, 32'd0)), 1);
        answer = read(16'h1300);
        expect_answer("offset 0x300", answer, {1'b1, 32'h0000_0000});
        close_group("sticky bits and refused accesses");

        // Frame 11 has three payload columns in row 1 and is discarded before
        // its B3, which goes out unchanged and shows downstream as an error of
        // its own. Frame 12 sends B3 unchanged and restarts the compensation,
        // so from there nothing downstream sees a violation. Frame 11 comes
        // without its fsync, which would count a second missing frame.
        send_frame(11);
        send_frames(12, 13);
        expect_count("events", model.frame_events(), 3);
        answer = read(16'h0002);
        expect_answer("FRAME_EVENTS", answer, {1'b0, 32'h0000_0001});
        close_group("three payload columns are malformed");

        expect_byte("B3 of frame 11", egress_b3[11][LANE], 8'h55);
        expect_byte("B3 of frame 12", egress_b3[12][LANE], 8'h9C);
        expect_byte("B3 of slot 11 in frame 12", egress_b3[12][TC_LANE], 8'h9C);
        expect_byte("B3 of frame 13", egress_b3[13][LANE], 8'h55);
        expect_downstream(12, 13);
        answer = read(LIVE);
        expect_answer("LIVE after frame 13", answer, {1'b0, 32'h0000_0000});
        close_group("compensation restarts after a frame discarded in row 1");

        // SPE 13 is hit, but a CONFIG write lands between the row 1 and row 2
        // walks of frame 14, so that compare is skipped. SPE 15 is hit too,
        // and the write before frame 16 lands ahead of its row 1 walk.
        send_frames(14, 14);
        answer = read(LIVE);
        expect_answer("LIVE after frame 14", answer, {1'b0, 32'h0000_0000});
        expect_byte("G1 of frame 14", egress_g1[14], 8'h00);
        send_frames(15, 15);
        write(16'h100C, 32'h0000_0000);
        send_frames(16, 16);
        answer = read(LIVE);
        expect_answer("LIVE after frame 16", answer, {1'b0, 32'h0000_0002});
        expect_byte("G1 of frame 16", egress_g1[16], 8'h20);
        expect_downstream(14, 16);
        expect_count("other bytes changed", other_changes, 0);
        close_group("compare skipped after a CONFIG write between the row 1 and row 2 walks");

        // Path AIS: an STS-3c at position 20, an STS-Nc on entry 5 (head 30),
        // an STS-1 at 40 with slot 296 wrongly set as STS-3c, and a refused
        // STS-Nc with head 50 in TC monitor mode.
        write(16'h1014, 32'h0080_0002);
        write(16'h1114, 32'h0000_0002);
        write(16'h1214, 32'h0000_0002);
        write(16'h101E, 32'h0080_002F);
        write(16'h101F, 32'h0000_002B);
        write(16'h111E, 32'h0000_002B);
        write(16'h1028, 32'h0080_0001);
        write(16'h1128, 32'h0000_0002);
        write(16'h1032, 32'h0088_0187);
        write(16'h1033, 32'h0000_0183);
        answer = read(16'h1032);
        expect_answer("B3_OFF of the head", answer, {1'b0, 32'h0088_0587});
        answer = read(16'h1033);
        expect_answer("B3_OFF of the member", answer, {1'b0, 32'h0000_0583});
        answer = read(16'h0001);
        expect_answer("ACC_REFUSED", answer, {1'b0, 32'h0000_000B});
        close_group("accumulator entry beyond the bank");

        // Frame 17 is discarded in row 4 after the row 3 walk has decided, so
        // no flag changes in frame 18. Frame 18's row 4 walk sets them, and
        // they are active from frame 19.
        send_frames(17, 18);
        expect_ais(12'b0000_0000_0000);
        expect_word("H1 word of frame 18", egress_h1[18], 64'h0404_0404_0404_0404);
        close_group("no AIS after a frame discarded between the row 3 and row 4 walks");

        send_frames(19, 19);
        expect_ais(12'b0001_0111_1111);
        expect_word("H1 word of frame 19", egress_h1[19], 64'h0404_04FF_0404_0404);
        answer = read(16'h3032);
        expect_answer("LIVE of the refused head", answer, {1'b0, 32'h0000_0000});
        close_group("AIS on every slot of a path");

        // Slot 30 loses its head bit, so entry 5 has no decision from frame 20
        // and its members leave AIS at frame 21.
        write(16'h101E, 32'h0000_002B);
        send_frames(20, 21);
        expect_ais(12'b0001_0100_0111);
        expect_downstream(17, 21);
        close_group("STS-Nc with no head leaves AIS");

        model.reset();
        expect_ais(12'b0000_0000_0000);
        close_group("reset clears the AIS flags");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
