`timescale 1ns/10fs

// Ring slave against a ring master and models of the partitions, top registers and trace lines
module ring_slave_tb;

    localparam real CORE_PERIOD = 0.941;
    localparam real RING_PERIOD = 5.0;

    // Minimum reset lengths under test: rst_n 24 core cycles and 4 ring
    // cycles, ring_rst_n 4 ring cycles.
    localparam real CORE_RESET_LENGTH = 24.0 * CORE_PERIOD > 4.0 * RING_PERIOD ? 24.0 * CORE_PERIOD : 4.0 * RING_PERIOD;
    localparam real RING_RESET_LENGTH = 4.0 * RING_PERIOD;

    localparam int TAGS = 4096;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 10) begin
            $display("      %0.3f ns: %s", $realtime, what);
        end
    endtask

    task automatic close_group(input string name);
        if (errors == 0) begin
            passed++;
            $display("ok    %s", name);
        end else begin
            failed++;
            $display("FAIL  %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // random numbers, the same in every simulator
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    // clocks
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    real  ring_phase;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    // The ring clock starts at a random phase to the core clock.
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ seed * 32'h9E37_79B9;
        end
        void'(random_next());
        ring_phase = real'(random_below(5000)) / 1000.0;
        #(ring_phase + 0.0001);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // resets, moved between clock edges
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_n;
    realtime core_fall_time = -1000.0;
    realtime core_rise_time = -1000.0;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst_n     (core_rst_n)
    );

    // The top's units take their reset from a registered copy of core_rst_n,
    // as ring_slave's core side does, so the models below do the same.
    logic unit_rst_n;

    always @(posedge clk) begin
        unit_rst_n <= core_rst_n;
    end

    // initialization walk of the top
    logic init_done;
    int   init_count;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            init_count <= 0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_count <= init_count + 1;
            if (init_count == 255) begin
                init_done <= 1'b1;
            end
        end
    end

    // device under test
    logic              ring_in_valid = 1'b0;
    logic              ring_in_resp = 1'b0;
    logic              ring_in_write = 1'b0;
    logic              ring_in_err = 1'b0;
    logic [19:0]       ring_in_addr = '0;
    logic [31:0]       ring_in_data = '0;
    logic              ring_out_valid;
    logic              ring_out_resp;
    logic              ring_out_write;
    logic              ring_out_err;
    logic [19:0]       ring_out_addr;
    logic [31:0]       ring_out_data;
    logic              access_write;
    logic [17:0]       access_addr;
    logic [31:0]       access_wdata;
    logic [3:0]        reg_req;
    logic [3:0]        reg_ack;
    logic [3:0]        reg_err;
    logic [127:0]      reg_rdata;
    logic              top_req;
    logic              top_ack;
    logic              top_err;
    logic [31:0]       top_rdata;
    logic              trace_start;
    logic              trace_done;
    logic [31:0]       trace_rdata;

    ring_slave dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (1'b0),
        .init_done      (init_done),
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
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_err        (reg_err),
        .reg_rdata      (reg_rdata),
        .top_req        (top_req),
        .top_ack        (top_ack),
        .top_err        (top_err),
        .top_rdata      (top_rdata),
        .trace_start    (trace_start),
        .trace_done     (trace_done),
        .trace_rdata    (trace_rdata)
    );

    // requests: the data field carries the tag in bits 11:0
    logic        request_write [TAGS];
    logic [19:0] request_addr [TAGS];
    logic [31:0] request_data [TAGS];
    int          request_state [TAGS];
    logic        request_presented [TAGS];
    realtime     request_take_time [TAGS];
    int          executed [TAGS];
    logic        executed_err [TAGS];
    logic [31:0] executed_rdata [TAGS];
    int          tag_count = 0;
    logic        checking = 1'b0;

    localparam int QUEUED = 0;
    localparam int TAKEN = 1;
    localparam int ANSWERED = 2;
    localparam int REFUSED = 3;
    localparam int DROPPED = 4;
    localparam int LOST = 5;

    task automatic note_execution(input logic [31:0] wdata, input logic err, input logic [31:0] rdata);
        int tag;
        if (!checking) begin
            return;
        end
        tag = int'(wdata[11:0]);
        executed[tag]++;
        executed_err[tag] = err;
        executed_rdata[tag] = rdata;
        if (executed[tag] > 1) begin
            fail($sformatf("request %0d to %h ran %0d times", tag, request_addr[tag], executed[tag]));
        end
        if (request_state[tag] != TAKEN && request_state[tag] != LOST) begin
            fail($sformatf("request %0d ran in state %0d", tag, request_state[tag]));
        end
    endtask

    // partition models: registered on both sides, refuse for 256 cycles after reset
    logic [1:0]  port_reset_stage;
    logic [3:0]  port_in_req;
    logic        port_in_write;
    logic [15:0] port_in_addr;
    logic [31:0] port_in_wdata;
    logic [31:0] port_memory [4][32];
    int          port_init [4];
    logic        port_busy [4];
    int          port_countdown [4];
    logic        port_write [4];
    logic [15:0] port_addr [4];
    logic [31:0] port_wdata [4];
    int          port_latency_limit = 8;

    always @(posedge clk) begin
        port_reset_stage <= {port_reset_stage[0], rst_n};
        port_in_req <= reg_req;
        port_in_write <= access_write;
        port_in_addr <= access_addr[15:0];
        port_in_wdata <= access_wdata;
        for (int q = 0; q < 4; q++) begin
            reg_ack[q] <= 1'b0;
            reg_err[q] <= 1'b0;
            reg_rdata[32*q +: 32] <= '0;
            if (!port_reset_stage[1]) begin
                port_busy[q] = 1'b0;
                port_init[q] = 0;
                for (int a = 0; a < 32; a++) begin
                    port_memory[q][a] = '0;
                end
            end else begin
                if (port_init[q] < 256) begin
                    port_init[q]++;
                end
                if (port_in_req[q]) begin
                    if (port_busy[q] && checking) begin
                        fail($sformatf("second request to port %0d", q));
                    end
                    port_busy[q] = 1'b1;
                    port_countdown[q] = random_below(port_latency_limit + 1);
                    port_write[q] = port_in_write;
                    port_addr[q] = port_in_addr;
                    port_wdata[q] = port_in_wdata;
                end else if (port_busy[q]) begin
                    if (port_countdown[q] == 0) begin
                        logic        err;
                        logic [31:0] value;
                        err = (port_init[q] < 256) | port_addr[q][15];
                        value = '0;
                        if (!err && port_write[q]) begin
                            port_memory[q][port_addr[q][4:0]] = port_wdata[q];
                        end
                        if (!err && !port_write[q]) begin
                            value = port_memory[q][port_addr[q][4:0]];
                        end
                        note_execution(port_wdata[q], err, value);
                        reg_ack[q] <= 1'b1;
                        reg_err[q] <= err;
                        reg_rdata[32*q +: 32] <= value;
                        port_busy[q] = 1'b0;
                    end else begin
                        port_countdown[q]--;
                    end
                end
            end
        end
    end

    // top register model, answering in the next cycle
    logic [31:0] top_memory [32];

    always @(posedge clk) begin
        top_ack <= 1'b0;
        top_err <= 1'b0;
        top_rdata <= '0;
        if (!unit_rst_n) begin
            for (int a = 0; a < 32; a++) begin
                top_memory[a] = '0;
            end
        end else if (top_req) begin
            logic        err;
            logic [31:0] value;
            err = access_addr[15:5] != 0;
            value = '0;
            if (!err && access_write) begin
                top_memory[access_addr[4:0]] = access_wdata;
            end
            if (!err && !access_write) begin
                value = top_memory[access_addr[4:0]];
            end
            note_execution(access_wdata, err, value);
            top_ack <= 1'b1;
            top_err <= err;
            top_rdata <= value;
        end
    end

    // trace line model with a variable wait for free cycles
    logic [31:0] trace_memory [4][3][8][8];
    logic        trace_busy;
    int          trace_countdown;

    always @(posedge clk) begin
        trace_done <= 1'b0;
        if (!unit_rst_n) begin
            trace_busy = 1'b0;
            for (int q = 0; q < 4; q++) begin
                for (int k = 0; k < 3; k++) begin
                    for (int p = 0; p < 8; p++) begin
                        for (int w = 0; w < 8; w++) begin
                            trace_memory[q][k][p][w] = '0;
                        end
                    end
                end
            end
        end else if (trace_start) begin
            if (trace_busy && checking) begin
                fail("second trace access");
            end
            trace_busy = 1'b1;
            trace_countdown = 1 + random_below(12);
        end else if (trace_busy) begin
            trace_countdown--;
            if (trace_countdown == 0) begin
                logic [31:0] value;
                value = '0;
                if (access_write) begin
                    trace_memory[access_addr[17:16]][access_addr[15:14]][access_addr[8:6]][access_addr[5:3]] = access_wdata;
                end else begin
                    value = trace_memory[access_addr[17:16]][access_addr[15:14]][access_addr[8:6]][access_addr[5:3]];
                end
                note_execution(access_wdata, 1'b0, value);
                trace_done <= 1'b1;
                trace_rdata <= value;
                trace_busy = 1'b0;
            end
        end
    end

    // address of a new request
    function automatic logic [19:0] random_address();
        int choice;
        choice = random_below(20);
        if (choice < 4) begin
            return {2'd0, 2'd0, 11'd0, 5'(random_below(32))};
        end else if (choice < 5) begin
            return {2'd0, 2'd0, 16'h0100};
        end else if (choice < 6) begin
            return {2'd0, 2'(1 + random_below(3)), 16'(random_below(32))};
        end else if (choice < 12) begin
            return {2'd1, 2'(random_below(4)), 11'd0, 5'(random_below(32))};
        end else if (choice < 13) begin
            return {2'd1, 2'(random_below(4)), 16'h8000};
        end else if (choice < 18) begin
            return {2'd2, 2'(random_below(4)), 2'(random_below(3)), 5'd0, 3'(random_below(8)), 3'(random_below(8)), 3'd0};
        end else if (choice < 19) begin
            return {2'd2, 2'(random_below(4)), 2'd3, 5'd0, 3'(random_below(8)), 3'(random_below(8)), 3'(1 + random_below(7))};
        end else begin
            return {2'd3, 18'(random_below(1 << 18))};
        end
    endfunction

    function automatic logic undefined_address(input logic [19:0] addr);
        case (addr[19:18])
            2'd0: return addr[17:16] != 2'd0;
            2'd1: return 1'b0;
            2'd2: return (addr[15:14] == 2'd3) || (addr[2:0] != 3'd0);
            default: return 1'b1;
        endcase
    endfunction

    // master queue
    int  queue_tags [TAGS];
    int  queue_read = 0;
    int  queue_write = 0;

    task automatic new_request(input logic write, input logic [19:0] addr);
        int          tag;
        logic [31:0] pattern;
        tag = tag_count;
        tag_count++;
        pattern = random_next();
        request_write[tag] = write;
        request_addr[tag] = addr;
        request_data[tag] = {pattern[31:12], 12'(tag)};
        request_state[tag] = QUEUED;
        request_presented[tag] = 1'b0;
        executed[tag] = 0;
        queue_tags[queue_write % TAGS] = tag;
        queue_write++;
    endtask

    // ring master and checker, working between rising edges of ring_clk
    logic        sent_valid = 1'b0;
    logic        sent_resp;
    logic        sent_write;
    logic        sent_err;
    logic [19:0] sent_addr;
    logic [31:0] sent_data;
    int          sent_tag = -1;
    int          taken_tag = -1;
    int          ring_cycle = 0;
    int          last_answer_cycle = -100;
    logic [2:0]  ring_reset_seen = 3'b000;
    logic        retry_gap = 1'b0;
    int          traffic = 0;
    int          present_delay = 0;
    int          answers_ok = 0;
    realtime     refusal_from = -1.0;
    realtime     refusal_until = -1.0;

    localparam int QUIET = 0;
    localparam int RANDOM = 1;
    localparam int DIRECTED = 2;

    logic [2:0]  core_reset_seen = 3'b000;

    always @(posedge ring_clk) begin
        ring_reset_seen <= {ring_reset_seen[1:0], ring_rst_n};
        core_reset_seen <= {core_reset_seen[1:0], rst_n};
    end

    task automatic check_answer(input int tag);
        logic expect_reset;
        expect_reset = (core_fall_time > request_take_time[tag] - 4.0 * RING_PERIOD);
        if (ring_out_write != request_write[tag] || ring_out_addr != request_addr[tag]) begin
            fail($sformatf("answer fields wrong for %0d", tag));
        end
        if (ring_out_err) begin
            if (ring_out_data != (request_write[tag] ? request_data[tag] : 32'd0)) begin
                fail($sformatf("error answer data for %0d", tag));
            end
            if (executed[tag] != 0 && !executed_err[tag] && !expect_reset) begin
                fail($sformatf("request %0d ran but was answered with an error", tag));
            end
            if (executed[tag] == 0 && !undefined_address(request_addr[tag]) && !expect_reset) begin
                fail($sformatf("request %0d refused with no cause", tag));
            end
        end else begin
            answers_ok++;
            if (executed[tag] != 1 || executed_err[tag]) begin
                fail($sformatf("request %0d answered without running once (%0d)", tag, executed[tag]));
            end
            if (ring_out_data != (request_write[tag] ? request_data[tag] : executed_rdata[tag])) begin
                fail($sformatf("answer data for %0d: %h", tag, ring_out_data));
            end
        end
    endtask

    always @(negedge ring_clk) begin
        ring_cycle++;

        // The node was in ring reset at the last edge when ring_rst_n was
        // low two edges earlier.
        if (!checking) begin
            sent_valid = 1'b0;
        end else if (!ring_reset_seen[2]) begin
            if (ring_out_valid !== 1'b0) begin
                fail("frame out during ring reset");
            end
            if (sent_valid && sent_tag >= 0) begin
                request_state[sent_tag] = DROPPED;
                queue_read++;
            end
            if (taken_tag >= 0) begin
                request_state[taken_tag] = LOST;
                taken_tag = -1;
            end
        end else if (sent_valid) begin
            if (ring_out_valid && ring_out_resp == sent_resp && ring_out_write == sent_write && ring_out_err == sent_err
                && ring_out_addr == sent_addr && ring_out_data == sent_data) begin
                if (sent_tag >= 0 && taken_tag < 0 && ring_cycle - last_answer_cycle > 5) begin
                    fail($sformatf("request %0d forwarded by an idle node", sent_tag));
                end
                retry_gap = sent_tag >= 0;
            end else if (!sent_resp && ring_out_valid === 1'b0) begin
                if (taken_tag >= 0) begin
                    fail("second request taken");
                end
                if (($realtime > refusal_from && $realtime < refusal_until) || !core_reset_seen[2]) begin
                    fail("request taken while the core side is not ready");
                end
                taken_tag = sent_tag;
                request_state[sent_tag] = TAKEN;
                request_take_time[sent_tag] = $realtime;
                queue_read++;
            end else if (!sent_resp && ring_out_valid && ring_out_resp && ring_out_err && ring_out_write == sent_write
                && ring_out_addr == sent_addr && ring_out_data == (sent_write ? sent_data : 32'd0)) begin
                request_state[sent_tag] = REFUSED;
                queue_read++;
            end else begin
                fail("frame changed in passing");
            end
        end else if (ring_out_valid !== 1'b0) begin
            if (ring_out_valid !== 1'b1 || !ring_out_resp || taken_tag < 0) begin
                fail("unexpected frame");
            end else begin
                check_answer(taken_tag);
                request_state[taken_tag] = ANSWERED;
                taken_tag = -1;
                last_answer_cycle = ring_cycle;
            end
        end

        if (taken_tag >= 0 && $realtime - request_take_time[taken_tag] > 3000.0) begin
            fail($sformatf("request %0d never answered", taken_tag));
            request_state[taken_tag] = LOST;
            taken_tag = -1;
        end

        // next frame
        sent_valid = 1'b0;
        sent_tag = -1;
        if (traffic == RANDOM) begin
            int choice;
            choice = random_below(10);
            if (choice < 3 && queue_read != queue_write) begin
                sent_tag = queue_tags[queue_read % TAGS];
                sent_valid = 1'b1;
            end else if (choice < 4) begin
                sent_valid = 1'b1;
                sent_resp = 1'b1;
                sent_write = random_below(2) != 0;
                sent_err = random_below(2) != 0;
                sent_addr = 20'(random_next());
                sent_data = random_next();
            end
        end else if (traffic == DIRECTED && queue_read != queue_write) begin
            // A retried request comes back after a gap, which lets an answer out.
            if (retry_gap) begin
                retry_gap = 1'b0;
            end else if (present_delay > 0) begin
                present_delay--;
            end else begin
                sent_tag = queue_tags[queue_read % TAGS];
                sent_valid = 1'b1;
            end
        end
        if (sent_tag >= 0) begin
            sent_resp = 1'b0;
            sent_write = request_write[sent_tag];
            sent_err = 1'b0;
            sent_addr = request_addr[sent_tag];
            sent_data = request_data[sent_tag];
            request_presented[sent_tag] = 1'b1;
        end
        ring_in_valid <= sent_valid;
        ring_in_resp <= sent_resp;
        ring_in_write <= sent_write;
        ring_in_err <= sent_err;
        ring_in_addr <= sent_addr;
        ring_in_data <= sent_data;
    end

    // core reset times for the checker
    always @(negedge rst_n) begin
        core_fall_time = $realtime;
    end

    always @(posedge rst_n) begin
        core_rise_time = $realtime;
    end

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // Waits until the queue has drained and nothing is taken.
    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((queue_read != queue_write || taken_tag >= 0) && waited < limit) begin
            @(negedge ring_clk);
            waited++;
        end
        if (waited >= limit) begin
            fail("queue did not drain");
        end
    endtask

    // Sends writes until one is answered without error.
    task automatic wait_ready();
        int answers_before;
        int tries;
        answers_before = answers_ok;
        tries = 0;
        while (answers_ok == answers_before && tries < 40) begin
            new_request(1'b1, {2'd1, 2'(random_below(4)), 11'd0, 5'(random_below(32))});
            drain(2000);
            ring_cycles(10);
            tries++;
        end
        if (answers_ok == answers_before) begin
            fail("core side never became ready");
        end
    endtask

    // Both resets, the ring reset falling skew ns after the core reset.
    task automatic reset_both(input real core_length, input real ring_length, input real skew);
        fork
            begin
                rst_n = 1'b0;
                #(core_length);
                rst_n = 1'b1;
            end
            begin
                #(skew);
                ring_rst_n = 1'b0;
                #(ring_length);
                ring_rst_n = 1'b1;
            end
        join
    endtask

    // Final accounting of every request.
    task automatic check_books();
        for (int tag = 0; tag < tag_count; tag++) begin
            if (executed[tag] > 1) begin
                fail($sformatf("request %0d ran %0d times", tag, executed[tag]));
            end
            if ((request_state[tag] == REFUSED || request_state[tag] == DROPPED || request_state[tag] == QUEUED)
                && executed[tag] != 0) begin
                fail($sformatf("request %0d ran although state %0d", tag, request_state[tag]));
            end
        end
    endtask

    // A write is presented, and offset ring cycles later the chosen resets
    // fall for their minimum length. Another request follows in one of the
    // first ring cycles after the release, and then traffic resumes.
    task automatic reset_sweep(input int kind, input real ring_length);
        for (int offset = 0; offset < 14; offset++) begin
            for (int parity = 0; parity < 2; parity++) begin
                int target;
                traffic = DIRECTED;
                port_latency_limit = 6;
                for (int n = 0; n <= parity; n++) begin
                    new_request(1'b1, sweep_address());
                end
                drain(4000);
                ring_cycles(4);

                // Two more requests queue behind the write and are retried
                // around the reset.
                port_latency_limit = 120;
                new_request(1'b1, sweep_address());
                target = tag_count - 1;
                new_request(random_below(2) != 0, sweep_address());
                new_request(random_below(2) != 0, sweep_address());
                while (!request_presented[target]) begin
                    @(negedge ring_clk);
                end
                ring_cycles(offset);
                #(real'(random_below(5000)) / 1000.0 + 0.00005);

                if (kind != 1) begin
                    refusal_from = $realtime + 4.0 * RING_PERIOD;
                end
                if (kind == 0) begin
                    rst_n = 1'b0;
                    #(CORE_RESET_LENGTH);
                    rst_n = 1'b1;
                end else if (kind == 1) begin
                    ring_rst_n = 1'b0;
                    #(ring_length);
                    ring_rst_n = 1'b1;
                end else begin
                    reset_both(CORE_RESET_LENGTH, ring_length, real'(random_below(5000)) / 1000.0);
                end
                if (kind != 1) begin
                    refusal_until = $realtime + 200.0;
                end

                present_delay = offset % 4;
                new_request(1'b1, sweep_address());
                @(negedge ring_clk);
                drain(6000);
                refusal_from = -1.0;
                port_latency_limit = 6;
                wait_ready();
            end
        end
    endtask

    function automatic logic [19:0] sweep_address();
        int choice;
        choice = random_below(10);
        if (choice < 7) begin
            return {2'd1, 2'(random_below(4)), 11'd0, 5'(random_below(32))};
        end else if (choice < 9) begin
            return {2'd2, 2'(random_below(4)), 2'(random_below(3)), 5'd0, 3'(random_below(8)), 3'(random_below(8)), 3'd0};
        end else begin
            return {2'd0, 2'd0, 11'd0, 5'(random_below(32))};
        end
    endfunction

    int sweep_refused;
    int sweep_dropped;
    int sweep_lost;
    int sweep_orphans;

    task automatic count_outcomes();
        sweep_refused = 0;
        sweep_dropped = 0;
        sweep_lost = 0;
        sweep_orphans = 0;
        for (int tag = 0; tag < tag_count; tag++) begin
            if (request_state[tag] == REFUSED) begin
                sweep_refused++;
            end
            if (request_state[tag] == DROPPED) begin
                sweep_dropped++;
            end
            if (request_state[tag] == LOST) begin
                sweep_lost++;
                if (executed[tag] != 0) begin
                    sweep_orphans++;
                end
            end
        end
        $display("      %0d requests: %0d refused, %0d dropped and %0d lost in ring reset, %0d of them finished by the core",
            tag_count, sweep_refused, sweep_dropped, sweep_lost, sweep_orphans);
    endtask


    initial begin
        #0.00005;

        // random start, both resets at their minimum length
        ring_cycles(3);
        checking = 1'b1;
        #0.00005;
        reset_both(CORE_RESET_LENGTH, RING_RESET_LENGTH, 0.0);
        traffic = DIRECTED;
        wait_ready();
        close_group("reset from a random state at the minimum lengths");

        // mixed traffic: forwarding, taking, retry while busy, answers
        traffic = RANDOM;
        port_latency_limit = 40;
        for (int n = 0; n < 300; n++) begin
            new_request(random_below(2) != 0, random_address());
        end
        repeat (200) begin
            ring_cycles(20);
        end
        traffic = DIRECTED;
        drain(20000);
        check_books();
        close_group("forward, take, retry while busy and answers");

        // error answers while the core side is in reset and initializing
        port_latency_limit = 4;
        traffic = RANDOM;
        for (int n = 0; n < 60; n++) begin
            new_request(random_below(2) != 0, random_address());
        end
        ring_cycles(5);
        #(real'(random_below(5000)) / 1000.0 + 0.00005);
        refusal_from = $realtime + 4.0 * RING_PERIOD;
        rst_n = 1'b0;
        #(CORE_RESET_LENGTH);
        rst_n = 1'b1;
        refusal_until = $realtime + 200.0;
        ring_cycles(60);
        refusal_from = -1.0;
        traffic = DIRECTED;
        drain(20000);
        wait_ready();
        check_books();
        close_group("error answers in core reset and initialization");

        // each reset alone and both together in every ring cycle of a transfer
        for (int kind = 0; kind < 3; kind++) begin
            reset_sweep(kind, RING_RESET_LENGTH);
        end
        check_books();
        count_outcomes();
        close_group("resets alone and together in every ring cycle of a transfer");

        // Margin: the request guard keeps a ring reset of three ring cycles
        // safe, one cycle below the stated minimum.
        reset_sweep(1, 3.0 * RING_PERIOD);
        check_books();
        close_group("ring reset of three ring cycles");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // watchdog
    initial begin
        #2000000.0;
        $display("FAIL  watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
