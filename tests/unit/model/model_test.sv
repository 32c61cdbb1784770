// Port model against hand-computed results at the shortest legal row
module model_test;

    import tcm_model_pkg::*;

    // Slot 10 is group 1, lane 2, third 0
    localparam int SLOT = 10;
    localparam int GROUP = 1;
    localparam int LANE = 2;
    localparam logic [15:0] CONFIG = 16'h1000 + 16'(SLOT);
    localparam logic [15:0] SNAPSHOT = 16'h2000 + 16'(SLOT);
    localparam logic [15:0] LIVE = 16'h3000 + 16'(SLOT);
    localparam logic [15:0] SLOT_STATUS = 16'h4000 + 16'(SLOT);

    PortModel model;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    // Egress of slot 10 and the bytes that changed elsewhere
    logic [7:0] egress_b3 [1:10];
    logic [7:0] egress_g1 [1:10];
    int other_changes = 0;

    // Register answers are {err, data}
    function automatic void expect_answer(string what, logic [32:0] seen, logic [32:0] wanted);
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

    // A word whose bytes should all pass unchanged
    function automatic void send_plain(bit valid, bit sof, bit toh, bit poh, logic [63:0] data);
        logic [63:0] egress;
        egress = drive(valid, sof, toh, poh, data);
        if (egress !== data)
            other_changes++;
    endfunction

    // Upstream B3 of frame n is the BIP-8 of SPE n-1. Slot 10 carries J1 80,
    // C2 13 and one payload byte 5A in an otherwise empty SPE, so B3 alternates
    // between 55 and 55 ^ 80 ^ 13 ^ 5A = 9C.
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

    // The payload byte of frame 3 is hit on the line (5A becomes 59).
    function automatic logic [7:0] payload_byte(int frame);
        return frame == 3 ? 8'h59 : 8'h5A;
    endfunction

    function automatic void send_frame(int frame, int short_poh_row);
        logic [63:0] data;
        logic [63:0] egress;
        int poh_words;

        for (int row = 1; row <= 9; row++) begin
            for (int w = 0; w < 288; w++)
                send_plain(1'b1, row == 1 && w == 0, 1'b1, 1'b0, {8{8'(row)}});

            poh_words = row == short_poh_row ? 95 : 96;
            for (int w = 0; w < poh_words; w++) begin
                data = 64'd0;
                if (w == GROUP)
                    data[8*LANE +: 8] = poh_byte(frame, row);
                egress = drive(1'b1, 1'b0, 1'b0, 1'b1, data);
                if (w == GROUP && row == 2)
                    egress_b3[frame] = egress[8*LANE +: 8];
                else if (w == GROUP && row == 4)
                    egress_g1[frame] = egress[8*LANE +: 8];
                else if (egress !== data)
                    other_changes++;
            end

            // An idle word with stray markers
            send_plain(1'b0, 1'b1, 1'b1, 1'b1, 64'hDEAD_BEEF_0BAD_F00D);

            for (int w = 0; w < 192; w++) begin
                data = 64'd0;
                if (row == 5 && w == GROUP)
                    data[8*LANE +: 8] = payload_byte(frame);
                send_plain(1'b1, 1'b0, 1'b0, 1'b0, data);
            end
        end
    endfunction

    function automatic void send_frames(int first, int last);
        for (int frame = first; frame <= last; frame++) begin
            model.fsync();
            send_frame(frame, frame == 7 ? 3 : 0);
        end
    endfunction

    logic [32:0] answer;
    int defects;

    initial begin
        model = new(48);

        // STS-1 at slot 10, C2 13 expected, G1 insertion on
        expect_count("config write error", int'(model.write_reg(CONFIG, 32'h0200_9801)), 0);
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
        expect_byte("B3 of frame 1", egress_b3[1], 8'h55);
        expect_byte("B3 of frame 4", egress_b3[4], 8'h9C);
        expect_byte("B3 of frame 5", egress_b3[5], 8'h75);
        expect_byte("B3 of frame 6", egress_b3[6], 8'hBC);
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
        expect_byte("B3 of frame 7", egress_b3[7], 8'h75);
        expect_byte("B3 of frame 8", egress_b3[8], 8'hBC);
        expect_byte("B3 of frame 10", egress_b3[10], 8'hBC);
        for (int frame = 5; frame <= 10; frame++)
            expect_byte($sformatf("G1 of frame %0d", frame), egress_g1[frame], 8'h00);
        defects = 0;
        for (int t = 0; t < 8; t++)
            defects += model.defect_count(t);
        expect_count("defects", defects, 0);
        expect_count("other bytes changed", other_changes, 0);
        close_group("no false error after the malformed frame");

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
        answer = read(16'h1300);
        expect_answer("offset 0x300", answer, {1'b1, 32'h0000_0000});
        close_group("sticky bits and refused accesses");

        // STS-Nc member asking for entry 48 of a 48-entry bank
        expect_count("refused write error", int'(model.write_reg(16'h1014, 32'h0000_0183)), 0);
        answer = read(16'h1014);
        expect_answer("B3_OFF", answer, {1'b0, 32'h0000_0583});
        answer = read(16'h0001);
        expect_answer("ACC_REFUSED", answer, {1'b0, 32'h0000_0009});
        close_group("accumulator entry beyond the bank");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
