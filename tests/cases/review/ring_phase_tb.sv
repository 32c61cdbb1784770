`timescale 1ns/10fs

// Ring slave with each reset started at every half core cycle of a transfer
module ring_phase_tb;

    localparam real CORE_PERIOD = 0.941;
    localparam real RING_PERIOD = 5.0;
    localparam real STEP = CORE_PERIOD / 2.0;

    // minimum lengths of the specification
    localparam real CORE_RESET_LENGTH = 24.0 * CORE_PERIOD;
    localparam real RING_RESET_LENGTH = 4.0 * RING_PERIOD;

    // The core answers within 1,200 core cycles, so a request with no answer
    // after 2 us is lost.
    localparam real LOST_AFTER = 2000.0;

    localparam int TAGS = 65536;
    localparam int PORT_LATENCY = 20;
    localparam int TRACE_LATENCY = 10;

    int passed = 0;
    int failed = 0;
    int errors = 0;
    logic checking = 1'b0;
    int fault = 0;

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

    // clocks, the ring clock at a phase given in ps
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    initial begin
        int phase_ps;
        phase_ps = 1234;
        void'($value$plusargs("phase_ps=%d", phase_ps));
        void'($value$plusargs("fault=%d", fault));
        #(real'(phase_ps % 5000) / 1000.0 + 0.00005);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // resets
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst_n     (core_rst_n)
    );

    // top initialization walk
    logic init_done;
    int   init_count;

    always @(posedge clk) begin
        if (!core_rst_n) begin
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

    // Fault 1 hides the core reset from the ring side, which must leave a
    // taken request without an answer.
    initial begin
        #0.00001;
        if (fault == 1) begin
            force dut.u_node.core_rst_n = 1'b1;
        end
    end

    // requests; a write carries its tag in data bits 15:0
    logic        request_write [TAGS];
    logic [19:0] request_addr [TAGS];
    logic [31:0] request_data [TAGS];
    int          request_state [TAGS];
    logic        request_err [TAGS];
    logic [31:0] request_rdata [TAGS];
    realtime     request_sent [TAGS];
    realtime     request_first [TAGS];
    realtime     request_answered [TAGS];
    int          executed [TAGS];
    int          tag_count = 0;

    localparam int QUEUED = 0;
    localparam int WAITING = 1;
    localparam int ANSWERED = 2;
    localparam int LOST = 3;

    task automatic note_execution(input logic [31:0] wdata);
        int tag;
        if (!checking) begin
            return;
        end
        tag = int'(wdata[15:0]);
        executed[tag]++;
        if (executed[tag] > 1) begin
            fail($sformatf("write %0d ran %0d times", tag, executed[tag]));
        end
        if (request_state[tag] == QUEUED) begin
            fail($sformatf("write %0d ran before it was sent", tag));
        end
    endtask

    // partition models: registered on both sides, fixed latency, refusing
    // for 256 cycles after their own reset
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
                    port_countdown[q] = PORT_LATENCY;
                    port_write[q] = port_in_write;
                    port_addr[q] = port_in_addr;
                    port_wdata[q] = port_in_wdata;
                end else if (port_busy[q]) begin
                    if (port_countdown[q] == 0) begin
                        logic        err;
                        logic [31:0] value;
                        err = port_init[q] < 256;
                        value = '0;
                        if (!err && port_write[q]) begin
                            port_memory[q][port_addr[q][4:0]] = port_wdata[q];
                            note_execution(port_wdata[q]);
                        end
                        if (!err && !port_write[q]) begin
                            value = port_memory[q][port_addr[q][4:0]];
                        end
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
        if (!core_rst_n) begin
            for (int a = 0; a < 32; a++) begin
                top_memory[a] = '0;
            end
        end else if (top_req) begin
            logic [31:0] value;
            value = '0;
            if (access_write) begin
                top_memory[access_addr[4:0]] = access_wdata;
                note_execution(access_wdata);
            end else begin
                value = top_memory[access_addr[4:0]];
            end
            top_ack <= 1'b1;
            top_rdata <= value;
        end
    end

    // trace line model, fixed latency
    logic [31:0] trace_memory [4][3][8][8];
    logic        trace_busy;
    int          trace_countdown;

    always @(posedge clk) begin
        trace_done <= 1'b0;
        if (!core_rst_n) begin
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
            trace_countdown = TRACE_LATENCY;
        end else if (trace_busy) begin
            trace_countdown--;
            if (trace_countdown == 0) begin
                logic [31:0] value;
                value = '0;
                if (access_write) begin
                    trace_memory[access_addr[17:16]][access_addr[15:14]][access_addr[8:6]][access_addr[5:3]] = access_wdata;
                    note_execution(access_wdata);
                end else begin
                    value = trace_memory[access_addr[17:16]][access_addr[15:14]][access_addr[8:6]][access_addr[5:3]];
                end
                trace_done <= 1'b1;
                trace_rdata <= value;
                trace_busy = 1'b0;
            end
        end
    end

    function automatic logic [31:0] model_value(input logic [19:0] addr);
        case (addr[19:18])
            2'd0: return top_memory[addr[4:0]];
            2'd1: return port_memory[addr[17:16]][addr[4:0]];
            default: return trace_memory[addr[17:16]][addr[15:14]][addr[8:6]][addr[5:3]];
        endcase
    endfunction

    // target 0 top register, 1 partition register, 2 trace word
    function automatic logic [19:0] target_address(input int target, input int number, input int slot);
        logic [1:0] q;
        q = 2'(number % 4);
        case (target)
            0: return {2'd0, 2'd0, 11'd0, 5'(slot)};
            1: return {2'd1, q, 11'd0, 5'(slot)};
            default: return {2'd2, q, 2'(number % 3), 5'd0, 3'(slot / 8), 3'(slot % 8), 3'd0};
        endcase
    endfunction

    // ring master: one frame a cycle, retries after a gap, between rising edges
    int      present_queue [$];
    int      outstanding [$];
    int      gap = 0;
    logic [2:0] ring_reset_seen = 3'b000;
    logic    watch_idle = 1'b0;
    int      idle_count = 0;
    int      idle_max = 0;
    int      forwarded = 0;

    always @(posedge ring_clk) begin
        ring_reset_seen <= {ring_reset_seen[1:0], ring_rst_n};
    end

    // first time the ring side shows the core reset, from the last write sent
    realtime core_seen = 1.0e9;

    always @(negedge ring_clk) begin
        if (dut.core_reset_ring_n === 1'b0 && core_seen > $realtime) begin
            core_seen = $realtime;
        end
    end

    always @(negedge ring_clk) begin
        if (checking && watch_idle) begin
            if (dut.u_node.idle === 1'b1) begin
                idle_max = idle_count > idle_max ? idle_count : idle_max;
                watch_idle = 1'b0;
            end else if (!ring_reset_seen[2] || !dut.core_reset_ring_n) begin
                watch_idle = 1'b0;
            end else begin
                idle_count++;
            end
        end

        if (checking && !ring_reset_seen[2] && ring_out_valid !== 1'b0) begin
            fail("frame out during ring reset");
        end

        if (checking && ring_out_valid === 1'b1) begin
            int match;
            match = -1;
            foreach (outstanding[i]) begin
                int t;
                t = outstanding[i];
                if (request_addr[t] == ring_out_addr && request_write[t] == ring_out_write) begin
                    match = i;
                end
            end
            if (match < 0) begin
                fail($sformatf("frame for %h with no request outstanding", ring_out_addr));
            end else if (ring_out_resp) begin
                int t;
                t = outstanding[match];
                outstanding.delete(match);
                request_state[t] = ANSWERED;
                request_err[t] = ring_out_err;
                request_rdata[t] = ring_out_data;
                request_answered[t] = $realtime;
                if (request_write[t] && ring_out_data != request_data[t]) begin
                    fail($sformatf("write %0d answered with data %h", t, ring_out_data));
                end
                if (!request_write[t] && ring_out_err && ring_out_data != 32'd0) begin
                    fail($sformatf("read %0d refused with data %h", t, ring_out_data));
                end
                watch_idle = 1'b1;
                idle_count = 0;
            end else begin
                forwarded++;
                present_queue.push_back(outstanding[match]);
                gap = 1;
            end
        end else if (checking && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid unknown");
        end

        // A request still open when the ring side enters reset gets no answer.
        if (!ring_reset_seen[2] && outstanding.size() > 0) begin
            foreach (outstanding[i]) begin
                request_state[outstanding[i]] = LOST;
            end
            outstanding.delete();
            for (int i = present_queue.size() - 1; i >= 0; i--) begin
                if (request_state[present_queue[i]] != QUEUED) begin
                    present_queue.delete(i);
                end
            end
        end
        foreach (outstanding[i]) begin
            int t;
            t = outstanding[i];
            if ($realtime - request_sent[t] > LOST_AFTER || $realtime - request_first[t] > 2.0 * LOST_AFTER) begin
                request_state[t] = LOST;
                outstanding.delete(i);
                break;
            end
        end

        ring_in_valid <= 1'b0;
        ring_in_resp <= 1'b0;
        ring_in_err <= 1'b0;
        if (gap > 0) begin
            gap--;
        end else if (present_queue.size() > 0) begin
            int t;
            t = present_queue.pop_front();
            ring_in_valid <= 1'b1;
            ring_in_write <= request_write[t];
            ring_in_addr <= request_addr[t];
            ring_in_data <= request_data[t];
            if (request_state[t] == QUEUED) begin
                outstanding.push_back(t);
                request_first[t] = $realtime;
            end
            request_state[t] = WAITING;
            request_sent[t] = $realtime;
        end
    end

    function automatic int new_request(input logic write, input logic [19:0] addr);
        int tag;
        tag = tag_count;
        tag_count++;
        request_write[tag] = write;
        request_addr[tag] = addr;
        request_data[tag] = {16'($urandom), 16'(tag)};
        request_state[tag] = QUEUED;
        executed[tag] = 0;
        present_queue.push_back(tag);
        return tag;
    endfunction

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic wait_done(input int tag);
        while (request_state[tag] == QUEUED || request_state[tag] == WAITING) begin
            @(negedge ring_clk);
        end
    endtask

    // Writes a scratch register until a write is answered without error, then
    // waits for the ring side to be idle with the core side ready.
    task automatic wait_ready();
        int tries;
        int tag;
        tries = 0;
        do begin
            tag = new_request(1'b1, {2'd0, 2'd0, 11'd0, 5'd31});
            wait_done(tag);
            tries++;
        end while ((request_state[tag] != ANSWERED || request_err[tag]) && tries < 100);
        // Nothing after this can run, so the run ends here.
        if (tries >= 100) begin
            fail("core side never became ready");
            close_group("ring slave stuck");
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
        while (dut.u_node.idle !== 1'b1 || dut.ring_core_ready !== 1'b1) begin
            @(negedge ring_clk);
        end
        ring_cycles(1);
    endtask

    task automatic pulse_resets(input int kind);
        if (kind == 0) begin
            rst_n = 1'b0;
            #(CORE_RESET_LENGTH);
            rst_n = 1'b1;
        end else if (kind == 1) begin
            ring_rst_n = 1'b0;
            #(RING_RESET_LENGTH);
            ring_rst_n = 1'b1;
        end else begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(RING_RESET_LENGTH);
            ring_rst_n = 1'b1;
            #(CORE_RESET_LENGTH - RING_RESET_LENGTH);
            rst_n = 1'b1;
        end
    endtask

    // outcomes by reset kind: answered ok, answered with error, lost
    int outcome [3][3];
    int follow_refused [3];
    int follow_ok [3];

    // One write, with the chosen resets starting offset ns after it is
    // sent, and a second write in the first ring cycle that can take it.
    task automatic iteration(input int kind, input int target, input real offset, input int number);
        int          victim;
        int          follow;
        logic [19:0] victim_addr;
        logic [19:0] follow_addr;
        logic [31:0] victim_old;
        logic [31:0] follow_old;
        logic [31:0] value;
        logic        core;
        string       what;

        core = kind != 1;
        what = $sformatf("kind %0d target %0d offset %0.3f ns", kind, target, offset);
        victim_addr = target_address(target, number, number % 15);
        follow_addr = target_address(target, number + 1, 16 + number % 15);
        victim_old = model_value(victim_addr);
        follow_old = model_value(follow_addr);

        victim = new_request(1'b1, victim_addr);
        while (request_state[victim] == QUEUED) begin
            @(negedge ring_clk);
        end
        core_seen = 1.0e9;
        #(offset + 0.00005);
        pulse_resets(kind);
        // Frames are dropped until the second ring edge after ring_rst_n rises.
        if (kind != 0) begin
            @(posedge ring_clk);
            @(posedge ring_clk);
        end
        follow = new_request(1'b1, follow_addr);
        wait_done(victim);
        wait_done(follow);

        // the write hit by the resets
        case (request_state[victim])
            ANSWERED: outcome[kind][request_err[victim] ? 1 : 0]++;
            default: outcome[kind][2]++;
        endcase
        if (request_state[victim] == ANSWERED && !request_err[victim] && executed[victim] != 1) begin
            fail($sformatf("%s: write answered ok but ran %0d times", what, executed[victim]));
        end
        // An answer registered after the ring side has seen the core reset
        // must be an error.
        if (request_state[victim] == ANSWERED && !request_err[victim] && request_answered[victim] > core_seen + RING_PERIOD) begin
            fail($sformatf("%s: write answered ok %0.1f ns after the ring side saw rst_n", what,
                           request_answered[victim] - core_seen));
        end
        if (request_state[victim] == ANSWERED && request_err[victim] && !core) begin
            fail($sformatf("%s: write refused under a ring reset alone", what));
        end
        if (request_state[victim] == LOST && kind == 0) begin
            fail($sformatf("%s: a taken write got no answer under a core reset alone", what));
        end
        value = model_value(victim_addr);
        if (core && value != 32'd0) begin
            fail($sformatf("%s: write landed after the core reset (%h)", what, value));
        end
        if (!core && value != (executed[victim] != 0 ? request_data[victim] : victim_old)) begin
            fail($sformatf("%s: written location reads %h", what, value));
        end

        // the write in the first cycle after the reset
        if (request_state[follow] != ANSWERED) begin
            fail($sformatf("%s: write after the reset got no answer", what));
        end else if (request_err[follow]) begin
            follow_refused[kind]++;
            if (executed[follow] != 0) begin
                fail($sformatf("%s: write after the reset refused but ran", what));
            end
        end else begin
            follow_ok[kind]++;
            if (executed[follow] != 1 || model_value(follow_addr) != request_data[follow]) begin
                fail($sformatf("%s: write after the reset answered ok but did not land", what));
            end
        end
        if (request_state[follow] == ANSWERED && request_err[follow] && model_value(follow_addr) != (core ? 32'd0 : follow_old)) begin
            fail($sformatf("%s: refused write changed its location", what));
        end

        // read back through the ring
        wait_ready();
        begin
            int reader;
            reader = new_request(1'b0, victim_addr);
            wait_done(reader);
            if (request_state[reader] != ANSWERED || request_err[reader] || request_rdata[reader] != model_value(victim_addr)) begin
                fail($sformatf("%s: read back failed", what));
            end
        end
    endtask

    // clean transfers: time to the answer and to idle, by target
    task automatic clean_transfers(output realtime longest);
        longest = 0.0;
        idle_max = 0;
        for (int n = 0; n < 60; n++) begin
            int tag;
            tag = new_request(n % 2 == 0, target_address(n % 3, n, n % 15));
            wait_done(tag);
            if (request_state[tag] != ANSWERED || request_err[tag]) begin
                fail("clean transfer failed");
            end else if (request_answered[tag] - request_sent[tag] > longest) begin
                longest = request_answered[tag] - request_sent[tag];
            end
            ring_cycles(6 + n % 4);
        end
    endtask

    initial begin
        realtime longest;
        int      number;
        int      steps;

        // Outputs are checked once the first reset has passed the
        // synchronizers, since they start unknown.
        #0.00005;
        ring_cycles(3);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(CORE_RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_cycles(3);
        checking = 1'b1;
        wait_ready();
        close_group("reset from the start state");

        clean_transfers(longest);
        $display("FIGURE ring_transfer_ns_max %0.1f", longest);
        $display("FIGURE ring_cycles_answer_to_idle_max %0d", idle_max);
        if (idle_max > 3) begin
            fail($sformatf("busy for %0d ring cycles after an answer", idle_max));
        end
        close_group("clean transfers, busy at most three ring cycles after the answer");

        // Offsets run past the answer and the fall of acknowledge.
        steps = int'((longest + 6.0 * RING_PERIOD) / STEP);
        number = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int target = 0; target < 3; target++) begin
                for (int step = 0; step <= steps; step++) begin
                    iteration(kind, target, real'(step) * STEP, number);
                    number++;
                end
            end
            $display("      kind %0d: hit writes %0d ok, %0d refused, %0d lost; next writes %0d ok, %0d refused",
                     kind, outcome[kind][0], outcome[kind][1], outcome[kind][2], follow_ok[kind], follow_refused[kind]);
            case (kind)
                0: close_group("rst_n alone at every half core cycle of a transfer");
                1: close_group("ring_rst_n alone at every half core cycle of a transfer");
                default: close_group("both resets at every half core cycle of a transfer");
            endcase
        end
        $display("      %0d iterations of %0d steps, %0d retries", number, steps + 1, forwarded);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000.0;
        $display("FAIL  watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
