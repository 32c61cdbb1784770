// Unit testbench of oh_engine with a modelled lane, trace compare and accumulator bank
`timescale 1ns/1ps

module engine_tb;

    localparam int ACC_PATHS = 48;

    // frames to run; the TC-TIM checks need 225
    int frames = 232;

    // ------------------------------------------------------------------
    // DUT

    logic         clk = 1'b0;
    logic         rst;

    logic         init_active;
    logic [7:0]   init_addr;
    logic         init_done;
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
    logic         lane_frame_count;
    logic         lane_frame_discard;
    logic [2:0]   ais_wr_en;
    logic [7:0]   ais_wr_pos;
    logic [2:0]   ais_wr_value;
    logic         ais_walk;
    logic         acc_clear;
    logic [2:0]   acc_add_en;
    logic [20:0]  acc_add_index;
    logic [23:0]  acc_add_data;
    logic [20:0]  acc_rd_index;
    logic [23:0]  acc_rd_data;
    logic [2:0]   cnt_inc_en;
    logic [7:0]   cnt_inc_pos;
    logic         cnt_inc_tc;
    logic [11:0]  cnt_inc_value;
    logic         cfg_req;
    logic         cfg_write;
    logic [9:0]   cfg_slot;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         sts_req;
    logic [9:0]   sts_slot;
    logic         sts_ack;
    logic [31:0]  sts_rdata;
    logic         trc_req;
    logic [7:0]   trc_pos;
    logic [2:0]   trc_en;
    logic [2:0]   trc_kind;
    logic [11:0]  trc_index;
    logic [23:0]  trc_byte;
    logic         trc_rsp_valid;
    logic [2:0]   trc_rsp_match;
    logic [23:0]  trc_rsp_byte;
    logic         dfc_valid;
    logic [15:0]  dfc_up;
    logic [15:0]  dfc_down;
    logic         busy;

    always #0.5 clk = ~clk;

    oh_engine #(
        .ACC_PATHS (ACC_PATHS)
    ) dut (
        .clk                (clk),
        .rst                (rst),
        .init_active        (init_active),
        .init_addr          (init_addr),
        .init_done          (init_done),
        .lane_ctx_claim     (lane_ctx_claim),
        .lane_ctx_en        (lane_ctx_en),
        .lane_ctx_we        (lane_ctx_we),
        .lane_ctx_macro     (lane_ctx_macro),
        .lane_ctx_addr      (lane_ctx_addr),
        .lane_ctx_wdata     (lane_ctx_wdata),
        .lane_ctx_rdata     (lane_ctx_rdata),
        .lane_q_wr          (lane_q_wr),
        .lane_q_data        (lane_q_data),
        .lane_run_end       (lane_run_end),
        .lane_run_row       (lane_run_row),
        .lane_frame_count   (lane_frame_count),
        .lane_frame_discard (lane_frame_discard),
        .ais_wr_en          (ais_wr_en),
        .ais_wr_pos         (ais_wr_pos),
        .ais_wr_value       (ais_wr_value),
        .ais_walk           (ais_walk),
        .acc_clear          (acc_clear),
        .acc_add_en         (acc_add_en),
        .acc_add_index      (acc_add_index),
        .acc_add_data       (acc_add_data),
        .acc_rd_index       (acc_rd_index),
        .acc_rd_data        (acc_rd_data),
        .cnt_inc_en         (cnt_inc_en),
        .cnt_inc_pos        (cnt_inc_pos),
        .cnt_inc_tc         (cnt_inc_tc),
        .cnt_inc_value      (cnt_inc_value),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_slot           (cfg_slot),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .sts_req            (sts_req),
        .sts_slot           (sts_slot),
        .sts_ack            (sts_ack),
        .sts_rdata          (sts_rdata),
        .trc_req            (trc_req),
        .trc_pos            (trc_pos),
        .trc_en             (trc_en),
        .trc_kind           (trc_kind),
        .trc_index          (trc_index),
        .trc_byte           (trc_byte),
        .trc_rsp_valid      (trc_rsp_valid),
        .trc_rsp_match      (trc_rsp_match),
        .trc_rsp_byte       (trc_rsp_byte),
        .dfc_valid          (dfc_valid),
        .dfc_up             (dfc_up),
        .dfc_down           (dfc_down),
        .busy               (busy)
    );

    // ------------------------------------------------------------------
    // failures

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------
    // slot configuration

    localparam int OFF     = 0;
    localparam int STS1    = 1;
    localparam int STS3C   = 2;
    localparam int MEMBER  = 3;

    logic [31:0] config_word [768];

    function automatic logic [31:0] make_config(input int path_type, input bit head, input int entry,
                                                input int c2_expected, input int tc_mode, input bit tim,
                                                input bit tc_tim, input bit force_ais, input bit auto_ais,
                                                input bit g1, input bit rdi_send, input bit odi_send);
        logic [31:0] word;
        word        = 32'd0;
        word[1:0]   = 2'(path_type);
        word[2]     = head;
        word[9:3]   = 7'(entry);
        word[10]    = (path_type == MEMBER) && (entry >= ACC_PATHS);
        word[18:11] = 8'(c2_expected);
        word[20:19] = 2'(tc_mode);
        word[21]    = tim;
        word[22]    = tc_tim;
        word[23]    = force_ais;
        word[24]    = auto_ais;
        word[25]    = g1;
        word[26]    = rdi_send;
        word[27]    = odi_send;
        return word;
    endfunction

    function automatic bit is_head(input int s);
        logic [31:0] word;
        word = config_word[s];
        case (word[1:0])
            2'd1:    return 1'b1;
            2'd2:    return s < 256;
            2'd3:    return word[2];
            default: return 1'b0;
        endcase
    endfunction

    function automatic int tc_mode_of(input int s);
        return int'(config_word[s][20:19]);
    endfunction

    // an STS-Nc member whose entry is beyond the bank
    function automatic bit refused(input int s);
        return config_word[s][1:0] == 2'd3 && config_word[s][10];
    endfunction

    // slots with a role in the test
    localparam int SLOT_PLM      = 10;
    localparam int SLOT_TIM      = 11;
    localparam int SLOT_3C       = 20;
    localparam int SLOT_AIS      = 30;
    localparam int SLOT_AIS_LATE = 31;
    localparam int SLOT_NC_HEAD  = 41;
    localparam int SLOT_ORIGIN   = 100;
    localparam int SLOT_REFUSED  = 201;
    localparam int SLOT_MONITOR  = 300;
    localparam int SLOT_TERM     = 600;
    localparam int SLOT_TERM_OFF = 610;

    // ------------------------------------------------------------------
    // accumulator bank

    logic [7:0] bank [ACC_PATHS];

    always_ff @(posedge clk) begin
        for (int e = 0; e < ACC_PATHS; e++) begin
            logic [7:0] sum;
            sum = acc_clear ? 8'd0 : bank[e];
            for (int k = 0; k < 3; k++) begin
                if (acc_add_en[k] && acc_add_index[7 * k +: 7] == 7'(e)) begin
                    sum = sum ^ acc_add_data[8 * k +: 8];
                end
            end
            bank[e] <= sum;
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (acc_rd_index[7 * k +: 7] < 7'(ACC_PATHS)) begin
                acc_rd_data[8 * k +: 8] = bank[acc_rd_index[7 * k +: 7]];
            end else begin
                acc_rd_data[8 * k +: 8] = 8'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // trace compare: answers three cycles after the request

    logic [7:0] expected_path [768][16];
    logic [7:0] expected_tc   [768][16];

    logic        trc_line1_req;
    logic [7:0]  trc_line1_pos;
    logic [2:0]  trc_line1_en;
    logic [2:0]  trc_line1_kind;
    logic [11:0] trc_line1_index;
    logic [23:0] trc_line1_byte;
    logic        trc_line2_req;
    logic [7:0]  trc_line2_pos;
    logic [2:0]  trc_line2_en;
    logic [2:0]  trc_line2_kind;
    logic [11:0] trc_line2_index;
    logic [23:0] trc_line2_byte;
    int          trc_requests = 0;

    always_ff @(posedge clk) begin
        trc_line1_req   <= trc_req & !rst;
        trc_line1_pos   <= trc_pos;
        trc_line1_en    <= trc_en;
        trc_line1_kind  <= trc_kind;
        trc_line1_index <= trc_index;
        trc_line1_byte  <= trc_byte;
        trc_line2_req   <= trc_line1_req & !rst;
        trc_line2_pos   <= trc_line1_pos;
        trc_line2_en    <= trc_line1_en;
        trc_line2_kind  <= trc_line1_kind;
        trc_line2_index <= trc_line1_index;
        trc_line2_byte  <= trc_line1_byte;
        trc_rsp_valid   <= trc_line2_req & !rst;
        for (int k = 0; k < 3; k++) begin
            int         s;
            logic [7:0] expected;
            s = 256 * k + int'(trc_line2_pos);
            if (trc_line2_kind[k]) begin
                expected = expected_tc[s][trc_line2_index[4 * k +: 4]];
            end else begin
                expected = expected_path[s][trc_line2_index[4 * k +: 4]];
            end
            trc_rsp_byte[8 * k +: 8] <= expected;
            trc_rsp_match[k]         <= trc_line2_en[k] && (expected == trc_line2_byte[8 * k +: 8]);
        end
        if (trc_req) begin
            trc_requests++;
        end
    end

    // Only enabled traces are compared. A J1 byte with bit 1 set is byte 0,
    // any other takes the next index, and the index stays at 0 while the
    // slot has no TIM_EN.
    int j1_index     [768];
    int j1_requested [768];

    initial begin
        for (int s = 0; s < 768; s++) begin
            j1_index[s]     = 0;
            j1_requested[s] = 0;
        end
    end

    always_ff @(posedge clk) begin
        if (trc_req && !rst) begin
            for (int k = 0; k < 3; k++) begin
                int s;
                int index;
                s = 256 * k + int'(trc_pos);
                if (trc_en[k] && !trc_kind[k]) begin
                    index = trc_byte[8 * k + 7] ? 0 : j1_index[s];
                    j1_requested[s]++;
                    if (!is_head(s) || !config_word[s][21]) begin
                        fail($sformatf("path trace byte of slot %0d compared without TIM_EN", s));
                    end
                    if (int'(trc_index[4 * k +: 4]) != index) begin
                        fail($sformatf("path trace byte of slot %0d compared as byte %0d, expected %0d", s, trc_index[4 * k +: 4], index));
                    end
                    j1_index[s] = (index + 1) % 16;
                end
                if (trc_en[k] && trc_kind[k]) begin
                    if (!is_head(s) || !((tc_mode_of(s) == 3) || (tc_mode_of(s) != 0 && config_word[s][22]))) begin
                        fail($sformatf("TC trace byte of slot %0d requested without TC_TIM_EN", s));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // counters, AIS flags and defect sums seen at the outputs

    int          b3_count [768];
    int          tc_count [768];
    int          b3_expected [768];
    int          tc_expected [768];
    logic        next_ais [768];
    int          ais_writes [768];
    int          defect_sum [8];

    initial begin
        for (int s = 0; s < 768; s++) begin
            b3_count[s]    = 0;
            tc_count[s]    = 0;
            b3_expected[s] = 0;
            tc_expected[s] = 0;
            next_ais[s]    = 1'b0;
            ais_writes[s]  = 0;
        end
        for (int t = 0; t < 8; t++) begin
            defect_sum[t] = 0;
        end
    end

    // no unknown control output once reset has acted
    always_ff @(posedge clk) begin
        if (!rst) begin
            if ((^{init_active, init_done, busy, dfc_valid, cnt_inc_en, ais_wr_en, ais_walk, acc_clear, acc_add_en,
                   trc_req, cfg_ack, sts_ack}) === 1'bx) begin
                fail($sformatf("control output unknown: %b %b %b %b %b %b %b %b %b %b %b %b", init_active, init_done, busy, dfc_valid, cnt_inc_en, ais_wr_en, ais_walk, acc_clear, acc_add_en, trc_req, cfg_ack, sts_ack));
            end
        end
    end

    // A counter word holds two neighbouring positions, so the increments of
    // a walk must come in position order.
    int increment_last_pos = 0;

    always_ff @(posedge clk) begin
        if (!rst && (|cnt_inc_en)) begin
            if (int'(cnt_inc_pos) < increment_last_pos) begin
                fail($sformatf("counter increment at position %0d after position %0d", cnt_inc_pos, increment_last_pos));
            end
            increment_last_pos = int'(cnt_inc_pos);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int k = 0; k < 3; k++) begin
                int s;
                s = 256 * k + int'(cnt_inc_pos);
                if (cnt_inc_en[k]) begin
                    if (cnt_inc_tc) begin
                        tc_count[s] = tc_count[s] + int'(cnt_inc_value[4 * k +: 4]);
                    end else begin
                        b3_count[s] = b3_count[s] + int'(cnt_inc_value[4 * k +: 4]);
                    end
                end
                if (ais_wr_en[k]) begin
                    next_ais[256 * k + int'(ais_wr_pos)] = ais_wr_value[k];
                    ais_writes[256 * k + int'(ais_wr_pos)]++;
                end
            end
            if (dfc_valid) begin
                for (int t = 0; t < 8; t++) begin
                    defect_sum[t] = defect_sum[t] + int'(dfc_up[2 * t +: 2]) - int'(dfc_down[2 * t +: 2]);
                    if (defect_sum[t] < 0) begin
                        fail($sformatf("defect type %0d summed below zero", t));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // walk length, from the run end to the end of the walk

    int  walk_clock = 0;
    int  run_end_time [$];
    int  walk_longest = 0;
    int  walk_last_length = 0;
    logic walk_was_active = 1'b0;

    always_ff @(posedge clk) begin
        walk_clock <= walk_clock + 1;
        if (lane_run_end) begin
            run_end_time.push_back(walk_clock);
        end
        walk_was_active <= dut.walk_active;
        if (walk_was_active && !dut.walk_active) begin
            walk_last_length = walk_clock - run_end_time.pop_front();
            if (walk_last_length > walk_longest) begin
                walk_longest = walk_last_length;
            end
        end
    end

    // ------------------------------------------------------------------
    // ais_walk: set only for a row 4 walk, and already set in the cycle
    // before each write of a next AIS flag

    int ais_walk_row     = 0;
    int ais_walk_cycles  = 0;
    int ais_walk_longest = 0;

    always_ff @(posedge clk) begin
        if (!rst) begin
            if (ais_walk) begin
                ais_walk_cycles <= ais_walk_cycles + 1;
                if (ais_walk_cycles + 1 > ais_walk_longest) begin
                    ais_walk_longest <= ais_walk_cycles + 1;
                end
                if (ais_walk_row != 4) begin
                    fail($sformatf("ais_walk set in a row %0d walk", ais_walk_row));
                end
            end else begin
                ais_walk_cycles <= 0;
            end
            if ((|ais_wr_en) && !(ais_walk && ais_walk_cycles >= 1)) begin
                fail($sformatf("next AIS flag written in a row %0d walk with ais_walk %b for %0d cycles", ais_walk_row, ais_walk, ais_walk_cycles));
            end
        end
    end

    // ------------------------------------------------------------------
    // register port, held like a registered requester until the answer

    int          cfg_answers = 0;
    int          sts_answers = 0;
    logic [31:0] cfg_answer;
    logic [31:0] sts_answer;

    always_ff @(posedge clk) begin
        if (cfg_ack && !rst) begin
            if (!cfg_req) begin
                fail("configuration answer without a request");
            end
            cfg_req     <= 1'b0;
            cfg_answer  <= cfg_rdata;
            cfg_answers <= cfg_answers + 1;
        end
        if (sts_ack && !rst) begin
            if (!sts_req) begin
                fail("status answer without a request");
            end
            sts_req     <= 1'b0;
            sts_answer  <= sts_rdata;
            sts_answers <= sts_answers + 1;
        end
    end

    task automatic write_config(input int s, input logic [31:0] word);
        int answers;
        config_word[s] = word;
        answers = cfg_answers;
        @(posedge clk);
        cfg_req   <= 1'b1;
        cfg_write <= 1'b1;
        cfg_slot  <= 10'(s);
        cfg_wdata <= word;
        while (cfg_answers == answers) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
    endtask

    task automatic read_config(input int s, output logic [31:0] word);
        int answers;
        answers = cfg_answers;
        @(posedge clk);
        cfg_req   <= 1'b1;
        cfg_write <= 1'b0;
        cfg_slot  <= 10'(s);
        while (cfg_answers == answers) begin
            @(posedge clk);
        end
        word = cfg_answer;
        repeat (2) @(posedge clk);
    endtask

    task automatic read_status(input int s, output logic [31:0] word);
        int answers;
        answers = sts_answers;
        @(posedge clk);
        sts_req  <= 1'b1;
        sts_slot <= 10'(s);
        while (sts_answers == answers) begin
            @(posedge clk);
        end
        word = sts_answer;
        repeat (2) @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // frame content

    logic [7:0] partial   [768];
    logic [7:0] j1_byte   [768];
    logic [7:0] b3_byte   [768];
    logic [7:0] c2_byte   [768];
    logic [7:0] g1_byte   [768];
    logic [7:0] n1_byte   [768];
    int         violations [768];

    logic [7:0] path_trace [16];
    logic [7:0] tc_trace   [16];

    int frame_starts  = 0;
    bit skip_next     = 1'b1;
    bit skip_compare  = 1'b1;

    // CONFIG writes that land between the row 1 and row 2 walks: one that
    // leaves its word as it was, and one to a slot of type off
    localparam int FRAME_REWRITE = 9;
    localparam int FRAME_OFF_WRITE = 10;

    // a terminating head that becomes type off before this frame
    localparam int FRAME_TERM_OFF = 120;

    function automatic logic [7:0] bip_of(input int s);
        logic [7:0] bip;
        case (config_word[s][1:0])
            2'd2: bip = partial[s] ^ partial[s + 256] ^ partial[s + 512];
            2'd3: begin
                bip = 8'd0;
                for (int m = 0; m < 768; m++) begin
                    if (config_word[m][1:0] == 2'd3 && config_word[m][9:3] == config_word[s][9:3]) begin
                        bip = bip ^ partial[m];
                    end
                end
            end
            default: bip = partial[s];
        endcase
        return bip;
    endfunction

    function automatic logic [1:0] multiframe_bits(input int number, input int s, input bit originated);
        if (number <= 7) begin
            return 2'b11;
        end else if (number == 8) begin
            return 2'b10;
        end else if (number <= 72) begin
            logic [7:0] value;
            value = originated ? expected_tc[s][(number - 9) / 4] : tc_trace[(number - 9) / 4];
            return value[7 - 2 * ((number - 9) % 4) -: 2];
        end else if (number == 73) begin
            return {1'b0, config_word[s][26]};
        end else if (number == 74) begin
            return {config_word[s][27], 1'b0};
        end else begin
            return 2'b00;
        end
    endfunction

    function automatic int ones(input logic [7:0] value);
        int sum;
        sum = 0;
        for (int b = 0; b < 8; b++) begin
            sum += int'(value[b]);
        end
        return sum;
    endfunction

    // The IEC sent to the TC sinks cycles through 0 to 10 and incoming AIS.
    function automatic logic [3:0] iec_of(input int frame);
        if (frame % 13 == 0) begin
            return 4'b1110;
        end
        return 4'((frame * 5) % 11);
    endfunction

    task automatic make_frame(input int frame);
        int mf;
        mf = (frame_starts % 76) + 1;
        for (int s = 0; s < 768; s++) begin
            partial[s] = 8'($urandom);
            j1_byte[s] = 8'($urandom) & 8'h7F;
            c2_byte[s] = 8'h01;
            g1_byte[s] = 8'($urandom) & 8'hF7;
            n1_byte[s] = 8'($urandom);
        end
        for (int s = 0; s < 768; s++) begin
            logic [7:0] error;
            error = 8'd0;
            if (is_head(s)) begin
                case ($urandom % 4)
                    0:       error = 8'd0;
                    1:       error = 8'h01 << ($urandom % 8);
                    2:       error = 8'($urandom);
                    default: error = 8'hFF;
                endcase
            end
            b3_byte[s]    = is_head(s) ? bip_of(s) ^ error : 8'($urandom);
            violations[s] = (skip_compare || refused(s)) ? 0 : ones(error);
        end
        j1_byte[SLOT_PLM]     = path_trace[(frame - 1) % 16];
        j1_byte[SLOT_TIM]     = path_trace[(frame - 1) % 16];
        c2_byte[SLOT_PLM]     = 8'h13;
        c2_byte[SLOT_3C]      = 8'hFF;
        c2_byte[SLOT_NC_HEAD] = 8'h00;
        if (frame >= 3) begin
            g1_byte[SLOT_PLM] = g1_byte[SLOT_PLM] | 8'h08;
        end
        for (int s = 0; s < 768; s++) begin
            if (tc_mode_of(s) == 1 || tc_mode_of(s) == 2) begin
                n1_byte[s] = {iec_of(frame), 1'b0, 1'b0, multiframe_bits(mf, s, 1'b0)};
            end
        end
    endtask

    // expected counts of a frame whose walks all ran
    task automatic expect_counts(input int frame);
        for (int s = 0; s < 768; s++) begin
            if (is_head(s)) begin
                b3_expected[s] += violations[s];
            end
            if (is_head(s) && (tc_mode_of(s) == 1 || tc_mode_of(s) == 2) && !skip_compare && !refused(s)) begin
                logic [3:0] iec;
                int         incoming;
                iec = n1_byte[s][7:4];
                incoming = (iec >= 1 && iec <= 8) ? int'(iec) : 0;
                if (iec != 4'b1110) begin
                    tc_expected[s] += (violations[s] > incoming) ? violations[s] - incoming : incoming - violations[s];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // lane model: one POH run with its queue writes and context accesses

    logic [15:0] insert_field [768];
    logic        lane_read_pending = 1'b0;
    int          lane_read_group;

    // page I data arrive in the cycle after the read
    always_ff @(posedge clk) begin
        lane_read_pending <= lane_ctx_en & !lane_ctx_we;
        lane_read_group   <= 32 * int'(lane_ctx_macro) + int'(lane_ctx_addr[4:0]);
        if (lane_read_pending) begin
            for (int f = 0; f < 8; f++) begin
                insert_field[8 * lane_read_group + f] = lane_ctx_rdata[16 * f +: 16];
            end
        end
    end

    task automatic wait_walk();
        @(posedge clk);
        @(posedge clk);
        while (busy) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        if (ais_walk !== 1'b0) begin
            fail($sformatf("ais_walk still set after the row %0d walk", ais_walk_row));
        end
        ais_walk_row = 0;
    endtask

    function automatic logic [63:0] queue_word(input int row, input int group);
        logic [63:0] word;
        for (int l = 0; l < 8; l++) begin
            int s;
            s = 8 * group + l;
            case (row)
                2:       word[8 * l +: 8] = b3_byte[s];
                3:       word[8 * l +: 8] = c2_byte[s];
                4:       word[8 * l +: 8] = g1_byte[s];
                default: word[8 * l +: 8] = n1_byte[s];
            endcase
        end
        return word;
    endfunction

    // Context accesses follow the lane's rule: a claim one cycle ahead of the
    // access, and page I data one cycle after the read.
    task automatic poh_run(input int row);
        for (int i = 0; i <= 97; i++) begin
            @(posedge clk);
            lane_ctx_claim <= 3'b000;
            lane_ctx_en    <= 1'b0;
            lane_q_wr      <= 1'b0;
            if (i < 96) begin
                if (row == 1) begin
                    lane_ctx_claim <= 3'b001 << (((i / 32) + 2) % 3);
                end else if (row == 4 || row == 9) begin
                    lane_ctx_claim <= 3'b001 << (i / 32);
                end
            end
            if (i >= 1 && i <= 96) begin
                int g;
                g = i - 1;
                if (row == 1) begin
                    lane_ctx_en    <= 1'b1;
                    lane_ctx_we    <= 1'b1;
                    lane_ctx_macro <= 2'(((g / 32) + 2) % 3);
                    lane_ctx_addr  <= {3'd1, 5'(g % 32)};
                    for (int f = 0; f < 8; f++) begin
                        lane_ctx_wdata[16 * f +: 16] <= {j1_byte[8 * g + f], partial[8 * g + f]};
                    end
                end else begin
                    lane_q_wr   <= 1'b1;
                    lane_q_data <= queue_word(row, g);
                    if (row == 4 || row == 9) begin
                        lane_ctx_en    <= 1'b1;
                        lane_ctx_we    <= 1'b0;
                        lane_ctx_macro <= 2'(g / 32);
                        lane_ctx_addr  <= {3'd0, 5'(g % 32)};
                    end
                end
            end
        end
        @(posedge clk);
        lane_q_wr    <= 1'b0;
        lane_run_end <= 1'b1;
        lane_run_row <= 4'(row);
        ais_walk_row = row;
        increment_last_pos = 0;
        if (row == 4) begin
            for (int s = 0; s < 768; s++) begin
                ais_writes[s] = 0;
            end
        end
        @(posedge clk);
        lane_run_end <= 1'b0;
    endtask

    // the lane reading page I for 96 cycles while a walk runs
    task automatic lane_claims(input int count);
        for (int i = 0; i <= count; i++) begin
            @(posedge clk);
            lane_ctx_claim <= (i < count) ? 3'b001 << ((i / 32) % 3) : 3'b000;
            lane_ctx_en    <= i >= 1;
            lane_ctx_we    <= 1'b0;
            lane_ctx_macro <= 2'(((i - 1) / 32) % 3);
            lane_ctx_addr  <= {3'd0, 5'((i - 1) % 32)};
        end
        @(posedge clk);
        lane_ctx_en <= 1'b0;
    endtask

    // ------------------------------------------------------------------
    // checks on page I as the lane reads it

    function automatic logic [3:0] iec_code(input int count);
        return (count == 0) ? 4'b1001 : 4'(count);
    endfunction

    task automatic check_g1(input int frame);
        logic [15:0] field;
        field = insert_field[SLOT_PLM];
        if (field[14] !== 1'b1 || field[12:9] !== 4'(violations[SLOT_PLM])) begin
            fail($sformatf("frame %0d: G1 insertion of slot %0d is %h", frame, SLOT_PLM, field));
        end
        // g1_ins or g1_rdi set marks a path head, whose compensation the lane keeps
        for (int s = 0; s < 768; s++) begin
            field = insert_field[s];
            if ((field[14] | field[13]) !== is_head(s)) begin
                fail($sformatf("frame %0d: page I field %h of slot %0d, which is %0s path head", frame, field, s,
                               is_head(s) ? "a" : "no"));
            end
        end
    endtask

    task automatic check_n1(input int frame);
        logic [15:0] field;
        int          number;
        number = ((frame_starts - 1) % 76) + 1;
        // After a discarded frame the originated multiframe is one frame
        // behind for a frame, because the discarded frame had no row 9 walk.
        if (frame_starts >= 2 && frame != 61) begin
            field = insert_field[SLOT_ORIGIN];
            if (field[8] !== 1'b1 || field[7:4] !== iec_code(violations[SLOT_ORIGIN])
                || field[3:2] !== 2'b00 || field[1:0] !== multiframe_bits(number, SLOT_ORIGIN, 1'b1)) begin
                fail($sformatf("frame %0d (number %0d): originated N1 field %h", frame, number, field));
            end
            field = insert_field[SLOT_TERM];
            if (field[8] !== 1'b1 || field[7:0] !== 8'h00) begin
                fail($sformatf("frame %0d: terminated N1 field %h", frame, field));
            end
        end
        // The N1 prepared by the last row 9 walk is still sent after the
        // slot stopped being a head, because the row 2 walk leaves it alone.
        if (frame == FRAME_TERM_OFF || frame == FRAME_TERM_OFF + 1) begin
            field = insert_field[SLOT_TERM_OFF];
            if (field !== ((frame == FRAME_TERM_OFF) ? 16'h0100 : 16'h0000)) begin
                fail($sformatf("frame %0d: N1 field %h of a terminating slot turned off", frame, field));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // next AIS flags
    //
    // The row 3 walk decides for each head, and for each accumulator entry
    // from its STS-Nc head, and the row 4 walk writes the flag of every slot.
    // The defects behind AIS_AUTO are read back from SLOT_STATUS.

    logic ais_decided   [768];
    logic entry_decided [ACC_PATHS];
    logic ais_expected  [768];

    initial begin
        for (int s = 0; s < 768; s++) begin
            ais_decided[s]  = 1'b0;
            ais_expected[s] = 1'b0;
        end
        for (int e = 0; e < ACC_PATHS; e++) begin
            entry_decided[e] = 1'b0;
        end
    end

    task automatic decide_ais();
        for (int e = 0; e < ACC_PATHS; e++) begin
            entry_decided[e] = 1'b0;
        end
        for (int s = 0; s < 768; s++) begin
            logic        cause;
            logic [31:0] word;
            ais_decided[s] = 1'b0;
            if (is_head(s)) begin
                cause = 1'b0;
                if (config_word[s][24]) begin
                    read_status(s, word);
                    cause = |word[3:1];
                end
                ais_decided[s] = config_word[s][23] | (config_word[s][24] & cause);
                if (config_word[s][1:0] == 2'd3 && !refused(s)) begin
                    entry_decided[config_word[s][9:3]] = ais_decided[s];
                end
            end
        end
    endtask

    function automatic logic ais_of(input int s);
        case (config_word[s][1:0])
            2'd1:    return ais_decided[s];
            2'd2:    return config_word[s % 256][1:0] == 2'd2 && ais_decided[s % 256];
            2'd3:    return refused(s) ? is_head(s) && ais_decided[s] : entry_decided[config_word[s][9:3]];
            default: return 1'b0;
        endcase
    endfunction

    // After a frame with no row 4 walk the flags must be as they were.
    task automatic check_ais_flags(input int frame, input bit walked);
        int wrong;
        wrong = 0;
        for (int s = 0; s < 768; s++) begin
            if (walked) begin
                ais_expected[s] = ais_of(s);
                if (ais_writes[s] != 1) begin
                    wrong++;
                    if (wrong <= 3) begin
                        fail($sformatf("frame %0d: next AIS flag of slot %0d written %0d times by the row 4 walk", frame, s, ais_writes[s]));
                    end
                end
            end
            if (next_ais[s] !== ais_expected[s]) begin
                wrong++;
                if (wrong <= 3) begin
                    fail($sformatf("frame %0d: next AIS flag of slot %0d is %b, expected %b", frame, s, next_ais[s], ais_expected[s]));
                end
            end
        end
    endtask

    // every head with TIM_EN compared once in the row 1 walk, no other slot
    task automatic check_trace_requests(input int frame);
        for (int s = 0; s < 768; s++) begin
            bit enabled;
            enabled = is_head(s) && config_word[s][21];
            if (j1_requested[s] != int'(enabled)) begin
                fail($sformatf("frame %0d: %0d path trace compares for slot %0d", frame, j1_requested[s], s));
            end
            j1_requested[s] = 0;
            if (!enabled) begin
                j1_index[s] = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // one frame

    int status_checks = 0;

    task automatic report_walk(input int frame, input int row);
        if (frame == 2) begin
            $display("row %0d walk: %0d cycles from the run end", row, walk_last_length);
        end
    endtask

    task automatic run_frame(input int frame, input bit discard, input bit stall_b3, input bit stall_n1);
        skip_compare = skip_next || frame == FRAME_REWRITE || frame == FRAME_OFF_WRITE;
        make_frame(frame);

        @(posedge clk);
        lane_frame_count <= 1'b1;
        @(posedge clk);
        lane_frame_count <= 1'b0;
        frame_starts++;

        poh_run(1);
        wait_walk();
        report_walk(frame, 1);
        check_trace_requests(frame);

        if (frame == FRAME_REWRITE) begin
            write_config(SLOT_TERM, config_word[SLOT_TERM]);
        end
        if (frame == FRAME_OFF_WRITE) begin
            write_config(700, 32'd0);
        end

        poh_run(2);
        if (stall_b3) begin
            repeat (8) @(posedge clk);
            lane_claims(96);
            wait_walk();
            $display("B3 walk with 96 lane claims: %0d cycles", walk_last_length);
        end else begin
            wait_walk();
            report_walk(frame, 2);
        end

        poh_run(3);
        wait_walk();
        report_walk(frame, 3);
        decide_ais();

        if (discard) begin
            @(posedge clk);
            lane_frame_discard <= 1'b1;
            @(posedge clk);
            lane_frame_discard <= 1'b0;
            skip_next = 1'b1;
            for (int s = 0; s < 768; s++) begin
                if (is_head(s)) begin
                    b3_expected[s] += violations[s];
                end
            end
            check_ais_flags(frame, 1'b0);
            return;
        end

        poh_run(4);
        check_g1(frame);
        wait_walk();
        report_walk(frame, 4);
        check_ais_flags(frame, 1'b1);

        poh_run(9);
        check_n1(frame);
        if (stall_n1) begin
            repeat (3) @(posedge clk);
            lane_claims(96);
            wait_walk();
            $display("N1 walk with 96 lane claims: %0d cycles", walk_last_length);
        end else begin
            wait_walk();
            report_walk(frame, 9);
        end
        expect_counts(frame);
        skip_next = 1'b0;
    endtask

    task automatic expect_status(input int s, input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] word;
        read_status(s, word);
        status_checks++;
        if ((word & mask) !== value) begin
            fail($sformatf("%s: SLOT_STATUS of slot %0d is %h", what, s, word));
        end
    endtask

    // ------------------------------------------------------------------
    // test

    initial begin
        rst                = 1'b1;
        lane_ctx_claim     = 3'b000;
        lane_ctx_en        = 1'b0;
        lane_ctx_we        = 1'b0;
        lane_ctx_macro     = 2'd0;
        lane_ctx_addr      = 8'd0;
        lane_ctx_wdata     = '0;
        lane_q_wr          = 1'b0;
        lane_q_data        = '0;
        lane_run_end       = 1'b0;
        lane_run_row       = 4'd0;
        lane_frame_count   = 1'b0;
        lane_frame_discard = 1'b0;
        cfg_req            = 1'b0;
        cfg_write          = 1'b0;
        cfg_slot           = '0;
        cfg_wdata          = '0;
        sts_req            = 1'b0;
        sts_slot           = '0;

        // traces: the path trace of SLOT_TIM and the TC trace of SLOT_TERM
        // are expected with one byte different
        for (int i = 0; i < 16; i++) begin
            path_trace[i] = (i == 0) ? 8'h80 | 8'($urandom) : 8'($urandom) & 8'h7F;
            tc_trace[i]   = (i == 0) ? 8'h80 | 8'($urandom) : 8'($urandom) & 8'h7F;
        end
        for (int s = 0; s < 768; s++) begin
            config_word[s] = 32'd0;
            for (int i = 0; i < 16; i++) begin
                expected_path[s][i] = path_trace[i];
                expected_tc[s][i]   = tc_trace[i];
            end
        end
        expected_path[SLOT_TIM][5]    = path_trace[5] ^ 8'h01;
        expected_tc[SLOT_TERM][9]     = tc_trace[9] ^ 8'h20;
        expected_tc[SLOT_REFUSED][3]  = tc_trace[3] ^ 8'h10;
        for (int i = 0; i < 16; i++) begin
            expected_tc[SLOT_ORIGIN][i] = 8'($urandom);
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        while (!init_done) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);

        // paths
        write_config(SLOT_PLM, make_config(STS1, 0, 0, 8'h02, 0, 1, 0, 0, 0, 1, 0, 0));
        write_config(SLOT_TIM, make_config(STS1, 0, 0, 8'h01, 0, 1, 0, 0, 1, 0, 0, 0));
        for (int k = 0; k < 3; k++) begin
            write_config(256 * k + SLOT_3C, make_config(STS3C, 0, 0, 8'h01, 0, 0, 0, 1, 0, 0, 0, 0));
        end
        // STS-3c slots in thirds 1 and 2 behind an STS-1 in third 0
        write_config(SLOT_AIS, make_config(STS1, 0, 0, 8'h01, 0, 0, 0, 1, 0, 0, 0, 0));
        write_config(SLOT_AIS + 256, make_config(STS3C, 0, 0, 8'h01, 0, 0, 0, 1, 0, 0, 0, 0));
        write_config(SLOT_AIS + 512, make_config(STS3C, 0, 0, 8'h01, 0, 0, 0, 1, 0, 0, 0, 0));
        write_config(SLOT_AIS_LATE, make_config(STS1, 0, 0, 8'h01, 0, 0, 0, 0, 0, 0, 0, 0));
        for (int p = 40; p < 44; p++) begin
            for (int k = 0; k < 3; k++) begin
                write_config(256 * k + p, make_config(MEMBER, 256 * k + p == SLOT_NC_HEAD, 5, 8'h01, 0, 0, 0, 0, 1, 0, 0, 0));
            end
        end
        // The refused head forces AIS and monitors a TC without TC_TIM_EN.
        for (int p = 200; p < 204; p++) begin
            for (int k = 0; k < 3; k++) begin
                if (256 * k + p == SLOT_REFUSED) begin
                    write_config(256 * k + p, make_config(MEMBER, 1, 50, 8'h01, 1, 0, 0, 1, 0, 0, 0, 0));
                end else begin
                    write_config(256 * k + p, make_config(MEMBER, 0, 50, 8'h01, 0, 0, 0, 0, 0, 0, 0, 0));
                end
            end
        end
        write_config(SLOT_ORIGIN, make_config(STS1, 0, 0, 8'h01, 3, 0, 0, 0, 0, 0, 1, 0));
        write_config(SLOT_MONITOR, make_config(STS1, 0, 0, 8'h01, 1, 0, 1, 0, 0, 0, 0, 0));
        write_config(SLOT_TERM, make_config(STS1, 0, 0, 8'h01, 2, 0, 1, 0, 0, 0, 0, 0));
        write_config(SLOT_TERM_OFF, make_config(STS1, 0, 0, 8'h01, 2, 0, 0, 0, 0, 0, 0, 0));
        for (int s = 500; s < 512; s++) begin
            write_config(s, make_config(STS1, 0, 0, 8'h01, 0, 0, 0, 0, 0, 0, 0, 0));
        end

        begin
            logic [31:0] word;
            read_config(SLOT_MONITOR, word);
            if (word !== config_word[SLOT_MONITOR]) begin
                fail($sformatf("configuration read back %h", word));
            end
        end

        if ($value$plusargs("frames=%d", frames)) begin
            $display("running %0d frames", frames);
        end
        for (int frame = 1; frame <= frames; frame++) begin
            // configuration that lands before the frame's row 1 walk
            case (frame)
                60:  write_config(SLOT_AIS_LATE, make_config(STS1, 0, 0, 8'h01, 0, 0, 0, 1, 0, 0, 0, 0));
                80:  write_config(SLOT_TIM, make_config(STS1, 0, 0, 8'h01, 0, 0, 0, 0, 1, 0, 0, 0));
                85:  write_config(SLOT_TIM, make_config(STS1, 0, 0, 8'h01, 0, 1, 0, 0, 1, 0, 0, 0));
                100: write_config(SLOT_NC_HEAD, make_config(MEMBER, 0, 5, 8'h01, 0, 0, 0, 0, 1, 0, 0, 0));
                101: write_config(SLOT_NC_HEAD, make_config(MEMBER, 1, 5, 8'h01, 0, 0, 0, 0, 1, 0, 0, 0));
                110: write_config(SLOT_AIS, 32'd0);
                FRAME_TERM_OFF: write_config(SLOT_TERM_OFF, 32'd0);
                226: write_config(SLOT_TERM, make_config(STS1, 0, 0, 8'h01, 2, 0, 0, 0, 0, 0, 0, 0));
                default: ;
            endcase

            run_frame(frame, frame == 60, frame == 30, frame == 31);

            if (frame == 4) begin
                expect_status(SLOT_PLM, 32'h00FF_0007, 32'h0000_0000, "C2 before acceptance");
            end
            if (frame == 5) begin
                expect_status(SLOT_PLM, 32'h00FF_0007, 32'h0013_0004, "C2 accepted after five frames");
                expect_status(SLOT_3C, 32'h00FF_0007, 32'h00FF_0001, "VC-AIS");
                expect_status(SLOT_NC_HEAD, 32'h00FF_0007, 32'h0000_0002, "UNEQ-P");
                expect_status(SLOT_3C + 256, 32'hFFFF_FFFF, 32'h0, "STS-3c member");
                for (int p = 40; p < 44; p++) begin
                    for (int k = 0; k < 3; k++) begin
                        if (next_ais[256 * k + p] !== 1'b1) begin
                            fail($sformatf("AIS of STS-Nc member %0d", 256 * k + p));
                        end
                    end
                end
            end
            if (frame == 2) begin
                for (int k = 0; k < 3; k++) begin
                    if (next_ais[256 * k + SLOT_3C] !== 1'b1) begin
                        fail($sformatf("forced AIS of STS-3c slot %0d", 256 * k + SLOT_3C));
                    end
                end
                if (next_ais[SLOT_NC_HEAD] !== 1'b0) begin
                    fail("AIS of the STS-Nc head before UNEQ-P");
                end
                if (next_ais[SLOT_AIS] !== 1'b1 || next_ais[SLOT_AIS + 256] !== 1'b0 || next_ais[SLOT_AIS + 512] !== 1'b0) begin
                    fail("AIS of STS-3c slots behind an STS-1");
                end
                for (int p = 200; p < 204; p++) begin
                    for (int k = 0; k < 3; k++) begin
                        if (next_ais[256 * k + p] !== (256 * k + p == SLOT_REFUSED)) begin
                            fail($sformatf("AIS of refused STS-Nc slot %0d", 256 * k + p));
                        end
                    end
                end
                expect_status(SLOT_MONITOR, 32'h0000_0020, 32'h0000_0020, "LTC before alignment");
            end
            if (frame == 6) begin
                expect_status(SLOT_PLM, 32'h0000_0010, 32'h0000_0000, "RDI-P after four frames");
            end
            if (frame == 7) begin
                expect_status(SLOT_PLM, 32'h0000_0010, 32'h0000_0010, "RDI-P after five frames");
                expect_status(SLOT_MONITOR, 32'h0000_0020, 32'h0000_0020, "LTC in frame 7");
            end
            if (frame == 8) begin
                expect_status(SLOT_MONITOR, 32'h0000_0020, 32'h0000_0000, "LTC after alignment");
            end
            if (frame == 47) begin
                expect_status(SLOT_TIM, 32'h0000_0008, 32'h0000_0000, "TIM-P after two traces");
            end
            if (frame == 48) begin
                expect_status(SLOT_TIM, 32'h0000_0008, 32'h0000_0008, "TIM-P after three traces");
                expect_status(SLOT_PLM, 32'h0000_0008, 32'h0000_0000, "TIM-P with a matching trace");
            end
            // frame 60 has no row 9 walk but counts, so the third TC trace
            // still ends in frame 224, with byte 12 of the second not compared
            if (frame == 223) begin
                expect_status(SLOT_TERM, 32'h0000_0060, 32'h0000_0000, "TC-TIM after two multiframes");
            end
            if (frame == 224) begin
                expect_status(SLOT_TERM, 32'h0000_0060, 32'h0000_0040, "TC-TIM after three multiframes");
                expect_status(SLOT_MONITOR, 32'h0000_0060, 32'h0000_0000, "TC-TIM with a matching trace");
            end
            if (frame == 150) begin
                // the monitor turns into an originating TC: its sink defects go
                write_config(SLOT_MONITOR, make_config(STS1, 0, 0, 8'h01, 3, 0, 0, 0, 0, 0, 0, 0));
            end

            // AIS decided in row 3 of a frame discarded before row 4
            if (frame == 60 && next_ais[SLOT_AIS_LATE] !== 1'b0) begin
                fail("AIS flag changed in a frame with no row 4 walk");
            end
            if (frame == 61 && next_ais[SLOT_AIS_LATE] !== 1'b1) begin
                fail("AIS flag not written by the next row 4 walk");
            end

            // TIM_EN off clears TIM-P, and on again starts a new trace at byte 0
            if (frame == 80) begin
                expect_status(SLOT_TIM, 32'h0000_0008, 32'h0000_0000, "TIM-P without TIM_EN");
            end
            if (frame == 143) begin
                expect_status(SLOT_TIM, 32'h0000_0008, 32'h0000_0000, "TIM-P after two traces with TIM_EN again");
            end
            if (frame == 144) begin
                expect_status(SLOT_TIM, 32'h0000_0008, 32'h0000_0008, "TIM-P after three traces with TIM_EN again");
            end

            // an STS-Nc without a head loses AIS, and gets it back five frames after its head returns
            if (frame == 100 || frame == 104 || frame == 105) begin
                for (int p = 40; p < 44; p++) begin
                    for (int k = 0; k < 3; k++) begin
                        if (next_ais[256 * k + p] !== (frame == 105)) begin
                            fail($sformatf("frame %0d: AIS of STS-Nc member %0d", frame, 256 * k + p));
                        end
                    end
                end
            end
            if (frame == 110 && next_ais[SLOT_AIS] !== 1'b0) begin
                fail("AIS of a slot of type off");
            end

            if (frame == 225) begin
                expect_status(SLOT_REFUSED, 32'h0000_0040, 32'h0000_0000, "TC-TIM without TC_TIM_EN");
            end
            if (frame == 226) begin
                expect_status(SLOT_TERM, 32'h0000_0040, 32'h0000_0000, "TC-TIM after TC_TIM_EN is cleared");
            end
        end

        // every slot's status against the defect sums
        begin
            int          sum [8];
            logic [31:0] word;
            for (int t = 0; t < 8; t++) begin
                sum[t] = 0;
            end
            for (int s = 0; s < 768; s++) begin
                read_status(s, word);
                for (int t = 0; t < 8; t++) begin
                    sum[t] += int'(word[t]);
                end
            end
            for (int t = 0; t < 8; t++) begin
                if (sum[t] != defect_sum[t]) begin
                    fail($sformatf("defect type %0d: %0d slots in status, %0d summed from reports", t, sum[t], defect_sum[t]));
                end
            end
            $display("defect sums by type: %0d %0d %0d %0d %0d %0d %0d %0d", defect_sum[0], defect_sum[1],
                     defect_sum[2], defect_sum[3], defect_sum[4], defect_sum[5], defect_sum[6], defect_sum[7]);
        end

        // counters
        for (int s = 0; s < 768; s++) begin
            if (b3_count[s] != b3_expected[s]) begin
                fail($sformatf("B3 count of slot %0d is %0d, expected %0d", s, b3_count[s], b3_expected[s]));
            end
            if (tc_count[s] != tc_expected[s]) begin
                fail($sformatf("TC count of slot %0d is %0d, expected %0d", s, tc_count[s], tc_expected[s]));
            end
        end
        if (b3_expected[SLOT_3C] == 0 || b3_expected[SLOT_NC_HEAD] == 0 || tc_expected[SLOT_MONITOR] == 0) begin
            fail("a path saw no errors");
        end
        if (b3_count[SLOT_REFUSED] != 0 || tc_count[SLOT_REFUSED] != 0) begin
            fail("refused STS-Nc path was counted");
        end

        $display("B3 counts: STS-1 %0d, STS-3c %0d, STS-12c %0d; TC counts: monitor %0d, terminate %0d",
                 b3_count[SLOT_PLM], b3_count[SLOT_3C], b3_count[SLOT_NC_HEAD], tc_count[SLOT_MONITOR], tc_count[SLOT_TERM]);
        $display("%0d status checks, %0d trace requests, longest walk %0d cycles, ais_walk up to %0d cycles",
                 status_checks, trc_requests, walk_longest, ais_walk_longest);
        if (walk_longest > 380) begin
            fail($sformatf("a walk took %0d cycles", walk_longest));
        end
        if (errors == 0) begin
            $display("ENGINE PASS");
        end else begin
            $display("ENGINE FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ENGINE FAIL (watchdog)");
        $finish;
    end

endmodule
