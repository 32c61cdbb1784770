// Self-checking top-level testbench of tcm_top
module tcm_tb;

    import tcm_bench_pkg::*;
    import tcm_model_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int PORTS = 4;
    localparam int LATENCY = 6;

    // ring results, as in ring_master
    localparam int RESULT_OK = 0;
    localparam int RESULT_ERR = 1;
    localparam int RESULT_LOST = 2;

    // clocks
    real period_ns = 0.941;
    int clk_high_ps = 471;
    int clk_low_ps = 470;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941;
        end
        clk_high_ps = int'(period_ns * 1000.0) / 2;
        clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
        #0.3;
        forever begin
            #(clk_high_ps * 1ps) clk = 1'b1;
            #(clk_low_ps * 1ps) clk = 1'b0;
        end
    end

    // The ring clock starts at an odd phase so that it drifts across the core clock.
    initial begin
        #1.37;
        forever begin
            #2.5 ring_clk = 1'b1;
            #2.5 ring_clk = 1'b0;
        end
    end

    // both resets are held from power-up until the first run starts
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    // lanes
    logic        ing_valid [PORTS];
    logic        ing_sof [PORTS];
    logic        ing_toh [PORTS];
    logic        ing_poh [PORTS];
    logic [63:0] ing_data [PORTS];
    logic        egr_valid [PORTS];
    logic        egr_sof [PORTS];
    logic        egr_toh [PORTS];
    logic        egr_poh [PORTS];
    logic [63:0] egr_data [PORTS];

    logic        fsync = 1'b0;
    logic        sec_tick = 1'b0;
    logic [3:0]  alm_path;
    logic [3:0]  alm_tc;
    logic [3:0]  alm_frame;

    logic        ring_in_valid;
    logic        ring_in_resp;
    logic        ring_in_write;
    logic        ring_in_err;
    logic [19:0] ring_in_addr;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic        ring_out_resp;
    logic        ring_out_write;
    logic        ring_out_err;
    logic [19:0] ring_out_addr;
    logic [31:0] ring_out_data;

    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    initial begin
        for (int q = 0; q < PORTS; q++) begin
            ing_valid[q] = 1'b0;
            ing_sof[q] = 1'b0;
            ing_toh[q] = 1'b0;
            ing_poh[q] = 1'b0;
            ing_data[q] = '0;
        end
    end

    tcm_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ing0_valid     (ing_valid[0]),
        .ing0_sof       (ing_sof[0]),
        .ing0_toh       (ing_toh[0]),
        .ing0_poh       (ing_poh[0]),
        .ing0_data      (ing_data[0]),
        .ing1_valid     (ing_valid[1]),
        .ing1_sof       (ing_sof[1]),
        .ing1_toh       (ing_toh[1]),
        .ing1_poh       (ing_poh[1]),
        .ing1_data      (ing_data[1]),
        .ing2_valid     (ing_valid[2]),
        .ing2_sof       (ing_sof[2]),
        .ing2_toh       (ing_toh[2]),
        .ing2_poh       (ing_poh[2]),
        .ing2_data      (ing_data[2]),
        .ing3_valid     (ing_valid[3]),
        .ing3_sof       (ing_sof[3]),
        .ing3_toh       (ing_toh[3]),
        .ing3_poh       (ing_poh[3]),
        .ing3_data      (ing_data[3]),
        .egr0_valid     (egr_valid[0]),
        .egr0_sof       (egr_sof[0]),
        .egr0_toh       (egr_toh[0]),
        .egr0_poh       (egr_poh[0]),
        .egr0_data      (egr_data[0]),
        .egr1_valid     (egr_valid[1]),
        .egr1_sof       (egr_sof[1]),
        .egr1_toh       (egr_toh[1]),
        .egr1_poh       (egr_poh[1]),
        .egr1_data      (egr_data[1]),
        .egr2_valid     (egr_valid[2]),
        .egr2_sof       (egr_sof[2]),
        .egr2_toh       (egr_toh[2]),
        .egr2_poh       (egr_poh[2]),
        .egr2_data      (egr_data[2]),
        .egr3_valid     (egr_valid[3]),
        .egr3_sof       (egr_sof[3]),
        .egr3_toh       (egr_toh[3]),
        .egr3_poh       (egr_poh[3]),
        .egr3_data      (egr_data[3]),
        .fsync          (fsync),
        .sec_tick       (sec_tick),
        .alm_path       (alm_path),
        .alm_tc         (alm_tc),
        .alm_frame      (alm_frame),
        .ring_in_valid  (ring_in_valid),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_err    (ring_in_err),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_err   (ring_out_err),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    ring_master u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (ring_in_valid),
        .in_resp    (ring_in_resp),
        .in_write   (ring_in_write),
        .in_err     (ring_in_err),
        .in_addr    (ring_in_addr),
        .in_data    (ring_in_data),
        .out_valid  (ring_out_valid),
        .out_resp   (ring_out_resp),
        .out_write  (ring_out_write),
        .out_err    (ring_out_err),
        .out_addr   (ring_out_addr),
        .out_data   (ring_out_data)
    );

    // failures
    function automatic void fail(string message);
        Reporter::error(message);
    endfunction

    // bench state
    FrameSource source [PORTS];
    PortModel model [PORTS];
    EgressParser parser [PORTS];
    PortPlan staged_plan [PORTS];
    int acc_paths = 48;

    typedef struct {
        logic [67:0] word;
        bit check;
        int frame;
        int position;
    } expected_t;

    // expected egress of the last 16 ingress cycles, indexed by cycle
    localparam int HISTORY = 16;
    expected_t history [PORTS][HISTORY];
    int valid_stamps [PORTS][$];
    lane_word_t frame_words [PORTS][$];
    int frame_position [PORTS];
    int frame_number [PORTS];
    int frames_pending [PORTS];
    FrameInfo parser_info [PORTS];
    bit gap_before [PORTS];
    bit previous_poh [PORTS];
    bit random_idle = 0;
    bit traffic_busy = 0;

    int cycle = 0;
    bit checking = 0;
    int latency_min = 1 << 30;
    int latency_max = -1;
    longint words_out [PORTS];
    int first_out_cycle [PORTS];
    int last_out_cycle [PORTS];
    int mismatches = 0;

    // what the top registers should hold
    int events_seen [PORTS];
    bit frame_sticky [PORTS];
    int defect_seen [PORTS][8];
    bit defect_sticky [PORTS][8];

    // pulses placed at a word of a frame of the reference port
    int tick_frame = -1;
    int tick_word = 0;
    int fsync_word = -1;
    int reference_port = 0;
    bit fsync_request = 0;
    bit tick_request = 0;

    initial begin
        for (int q = 0; q < PORTS; q++) begin
            source[q] = new();
            parser[q] = new(q);
            model[q] = null;
            staged_plan[q] = null;
            parser_info[q] = null;
            foreach (history[q][i]) begin
                history[q][i].word = '0;
                history[q][i].check = 0;
                history[q][i].frame = 0;
                history[q][i].position = -1;
            end
            frame_position[q] = 0;
            frame_number[q] = -1;
            frames_pending[q] = 0;
            gap_before[q] = 0;
            previous_poh[q] = 0;
            words_out[q] = 0;
            first_out_cycle[q] = -1;
            last_out_cycle[q] = -1;
            events_seen[q] = 0;
            frame_sticky[q] = 0;
            for (int t = 0; t < 8; t++) begin
                defect_seen[q][t] = 0;
                defect_sticky[q][t] = 0;
            end
        end
    end

    function automatic string position_text(int q, int frame, int position);
        int row = position / ROW_WORDS + 1;
        int offset = position % ROW_WORDS;
        if (position < 0) begin
            return "idle word";
        end
        if (offset < TOH_WORDS) begin
            return $sformatf("frame %0d row %0d TOH word %0d", frame, row, offset);
        end
        if (offset < TOH_WORDS + POH_WORDS) begin
            return $sformatf("frame %0d row %0d POH group %0d", frame, row, offset - TOH_WORDS);
        end
        return $sformatf("frame %0d row %0d payload word %0d", frame, row, offset - TOH_WORDS - POH_WORDS);
    endfunction

    // Only valid words are carried. The other egress fields are undefined
    // while egr_valid is 0.
    function automatic void compare_egress(int q, expected_t e, logic [67:0] seen);
        if (!e.word[67] && seen[67] === 1'b0) begin
            return;
        end
        if (seen === e.word) begin
            return;
        end
        mismatches++;
        if (mismatches > 12) begin
            Reporter::errors++;
            return;
        end
        if (seen[67:64] !== e.word[67:64]) begin
            fail($sformatf("port %0d cycle %0d (%s): egress markers valid/sof/toh/poh %b, expected %b",
                           q, cycle, position_text(q, e.frame, e.position), seen[67:64], e.word[67:64]));
            return;
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (seen[8 * lane +: 8] !== e.word[8 * lane +: 8]) begin
                int offset = e.position % ROW_WORDS;
                int group = (offset < TOH_WORDS) ? offset % GROUPS : (offset - TOH_WORDS) % GROUPS;
                fail($sformatf("port %0d cycle %0d (%s) slot %0d: egress byte %02h, expected %02h",
                               q, cycle, position_text(q, e.frame, e.position), 8 * group + lane,
                               seen[8 * lane +: 8], e.word[8 * lane +: 8]));
                return;
            end
        end
    endfunction

    // The latency of an egress word is the distance back to the ingress word
    // whose expected egress it equals. Runs of equal words (N1 rows of zeros)
    // are common, so the search goes outwards from six cycles.
    function automatic void measure_latency(int q, logic [67:0] seen);
        int found = -1;
        for (int step = 0; step < 8 && found < 0; step++) begin
            int k = LATENCY + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
            expected_t past = history[q][(cycle - k) & (HISTORY - 1)];
            if (past.check && past.word === seen) begin
                found = k;
            end
        end
        if (found < 0) begin
            return;
        end
        latency_min = (found < latency_min) ? found : latency_min;
        latency_max = (found > latency_max) ? found : latency_max;
    endfunction

    function automatic void sample_defects(int q);
        if (model[q] == null) begin
            return;
        end
        for (int t = 0; t < 8; t++) begin
            int count = model[q].defect_count(t);
            if (count > defect_seen[q][t]) begin
                defect_sticky[q][t] = 1;
            end
            defect_seen[q][t] = count;
        end
    endfunction

    function automatic void sample_events(int q);
        int events;
        if (model[q] == null) begin
            return;
        end
        events = model[q].frame_events();
        if (events > events_seen[q]) begin
            frame_sticky[q] = 1;
        end
        events_seen[q] = events;
    endfunction

    // next ingress word of a port
    function automatic lane_word_t next_word(int q, output int frame, output int position);
        lane_word_t word;
        frame = frame_number[q];
        position = -1;
        if (frame_position[q] >= frame_words[q].size() && frames_pending[q] > 0) begin
            FrameInfo info;
            if (staged_plan[q] != null) begin
                staged_plan[q].derive();
                source[q].plan = staged_plan[q];
                staged_plan[q] = null;
            end
            frame_words[q].delete();
            source[q].build_frame(frame_words[q], info);
            parser_info[q] = info;
            frame_position[q] = 0;
            frame_number[q]++;
            frames_pending[q]--;
            frame = frame_number[q];
        end
        if (frame_position[q] < frame_words[q].size()) begin
            if (!gap_before[q] && source[q].gap_rate > 0 && frame_position[q] > 0
                    && $urandom_range(999) < source[q].gap_rate) begin
                gap_before[q] = 1;
            end else begin
                gap_before[q] = 0;
                position = frame_position[q];
                frame_position[q]++;
                return frame_words[q][position];
            end
        end
        word.valid = 1'b0;
        if (random_idle) begin
            word.sof = 1'($urandom);
            word.toh = 1'($urandom);
            word.poh = 1'($urandom);
            word.data = {$urandom, $urandom};
        end else begin
            word.sof = 1'b0;
            word.toh = 1'b0;
            word.poh = 1'b0;
            word.data = '0;
        end
        return word;
    endfunction

    // Egress of cycle n is sampled and checked, then the ingress word of
    // cycle n is driven, both on the falling edge.
    always @(negedge clk) begin
        cycle++;
        for (int q = 0; q < PORTS; q++) begin
            logic [67:0] seen;
            lane_word_t word;
            bit [63:0] expected_data;
            expected_t entry;
            int frame;
            int position;

            seen = {egr_valid[q], egr_sof[q], egr_toh[q], egr_poh[q], egr_data[q]};
            if (history[q][(cycle - LATENCY) & (HISTORY - 1)].check) begin
                compare_egress(q, history[q][(cycle - LATENCY) & (HISTORY - 1)], seen);
            end
            if (checking) begin
                if (seen[67] === 1'b1) begin
                    if (valid_stamps[q].size() == 0) begin
                        fail($sformatf("port %0d cycle %0d: egress word with no ingress word", q, cycle));
                    end else begin
                        void'(valid_stamps[q].pop_front());
                    end
                    measure_latency(q, seen);
                    words_out[q]++;
                    if (first_out_cycle[q] < 0) begin
                        first_out_cycle[q] = cycle;
                    end
                    last_out_cycle[q] = cycle;
                    parser[q].word(lane_word_t'(seen));
                end else if (seen[67] !== 1'b0) begin
                    fail($sformatf("port %0d cycle %0d: egress valid is unknown", q, cycle));
                end
            end

            word = next_word(q, frame, position);
            if (model[q] != null) begin
                model[q].word(word.valid, word.sof, word.toh, word.poh, word.data, expected_data);
            end else begin
                expected_data = word.data;
            end
            if (word.valid && word.sof) begin
                FrameInfo info;
                info = parser_info[q];
                if (position != 0 || info == null) begin
                    info = new();
                    info.mutated = 1;
                    info.marker_only = 1;
                end else if (model[q] != null) begin
                    for (int s = 0; s < SLOTS; s++) begin
                        info.ais[s] = model[q].ais_active(s);
                    end
                end
                parser[q].pending_info.push_back(info);
            end
            if (word.valid) begin
                if (previous_poh[q] && !word.poh) begin
                    sample_defects(q);
                end
                previous_poh[q] = word.poh;
                sample_events(q);
            end

            entry.word = {word.valid, word.sof, word.toh, word.poh, expected_data};
            entry.check = checking;
            entry.frame = frame;
            entry.position = position;
            history[q][cycle & (HISTORY - 1)] = entry;
            if (word.valid && checking) begin
                valid_stamps[q].push_back(cycle);
            end

            ing_valid[q] = word.valid;
            ing_sof[q] = word.sof;
            ing_toh[q] = word.toh;
            ing_poh[q] = word.poh;
            ing_data[q] = word.data;
        end

        // pulses asked for by a test or tied to a word of the reference port
        if (frame_position[reference_port] > 0 && !gap_before[reference_port]) begin
            if (frame_position[reference_port] - 1 == fsync_word) begin
                fsync_request = 1;
            end
            if (frame_number[reference_port] == tick_frame && frame_position[reference_port] - 1 == tick_word) begin
                tick_request = 1;
                tick_frame = -1;
            end
        end
        traffic_busy = 0;
        for (int q = 0; q < PORTS; q++) begin
            traffic_busy |= frames_pending[q] > 0 || frame_position[q] < frame_words[q].size();
        end

        fsync = fsync_request;
        sec_tick = tick_request;
        for (int q = 0; q < PORTS; q++) begin
            if (model[q] != null && fsync_request) begin
                model[q].fsync();
                sample_events(q);
            end
            if (model[q] != null && tick_request) begin
                model[q].sec_tick();
            end
        end
        fsync_request = 0;
        tick_request = 0;
    end

    // watchdog
    real watchdog_ns = 2_000_000.0;

    initial begin
        forever begin
            #10000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
                finish_bench();
            end
        end
    end

    // basic waits
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic run_frames(bit [3:0] port_mask, int count);
        for (int q = 0; q < PORTS; q++) begin
            if (port_mask[q]) begin
                frames_pending[q] += count;
                traffic_busy = 1;
            end
        end
        wait_frames_sent();
    endtask

    // Returns right after the last word has been driven, so that a test can
    // set up the next frame with no idle cycle in between.
    task automatic wait_frames_sent();
        wait (!traffic_busy);
    endtask

    // Walks end at most 628 cycles after their POH run.
    task automatic settle();
        wait_cycles(700);
    endtask

    task automatic pulse_fsync();
        @(posedge clk);
        fsync_request = 1;
        @(posedge clk);
    endtask

    task automatic pulse_tick();
        @(posedge clk);
        tick_request = 1;
        @(posedge clk);
    endtask

    `include "tcm_tb_access.svh"
    `include "tcm_tb_tests.svh"

    // end of run
    task automatic finish_bench();
        int stray = 0;
        for (int q = 0; q < PORTS; q++) begin
            stray += valid_stamps[q].size();
        end
        if (stray > LATENCY * PORTS) begin
            fail($sformatf("%0d ingress words never left the egress", stray));
        end
        if (latency_max < 0) begin
            fail("no egress word was seen");
        end else if (latency_min != LATENCY || latency_max != LATENCY) begin
            fail($sformatf("lane latency ranged from %0d to %0d cycles", latency_min, latency_max));
        end else begin
            $display("FIGURE lane_latency_cycles %0d", latency_max);
        end
        $display("ring retries %0d, foreign frames returned %0d", u_ring.retries_total, u_ring.foreign_returned);
        for (int q = 0; q < PORTS; q++) begin
            if (parser[q].b3_paths_checked > 0 || parser[q].ais_slots_checked > 0) begin
                $display("port %0d: %0d path B3 checks downstream (%0d with upstream errors), %0d AIS slot frames",
                         q, parser[q].b3_paths_checked, parser[q].b3_errors_seen, parser[q].ais_slots_checked);
            end
        end
        if (Reporter::errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", Reporter::errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        string test;
        int seed;
        test = "";
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        $display("test %s, clock period %0.3f ns", test, period_ns);
        case (test)
            "workload": test_workload();
            "sts1": test_sts1();
            "concatenation": begin
                test_concatenation();
                test_head_change();
            end
            "traces_tandem": test_traces_tandem();
            "c2_ais": begin
                test_c2_ais();
                test_originated_ais();
            end
            "ring_reset": test_ring_reset();
            "idle": test_idle();
            "frames": begin
                test_frames();
                test_tc_discard();
                test_tc_no_sof();
                test_tc_breaks();
            end
            "init": test_init();
            "accumulators": test_accumulators();
            "ais_paths": test_ais_paths();
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish_bench();
    end

endmodule
