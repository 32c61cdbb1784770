// Resets, register access and common checks, included in tcm_tb

    bit [31:0] config_now [PORTS][SLOTS];
    bit [255:0] trace_now [PORTS][SLOTS];

    initial begin
        for (int q = 0; q < PORTS; q++) begin
            for (int s = 0; s < SLOTS; s++) begin
                config_now[q][s] = '0;
                trace_now[q][s] = '0;
            end
        end
    end

    // everything the bench expects from the core after rst_n
    function automatic void clear_core_state();
        for (int q = 0; q < PORTS; q++) begin
            if (model[q] != null) begin
                model[q].reset();
            end
            parser[q].restart();
            source[q].plan = new();
            source[q].plan.derive();
            staged_plan[q] = null;
            events_seen[q] = 0;
            frame_sticky[q] = 0;
            for (int t = 0; t < 8; t++) begin
                defect_seen[q][t] = 0;
                defect_sticky[q][t] = 0;
            end
            for (int s = 0; s < SLOTS; s++) begin
                config_now[q][s] = '0;
                trace_now[q][s] = '0;
            end
        end
    endfunction

    // Holds the chosen resets low for their minimum length, which is 24 core
    // and 4 ring cycles for rst_n and 4 ring cycles for ring_rst_n.
    task automatic pulse_resets(bit core, bit ring);
        if (core) begin
            rst_n = 1'b0;
            clear_core_state();
        end
        if (ring) begin
            ring_rst_n = 1'b0;
        end
        fork
            begin
                if (core) begin
                    repeat (24) @(posedge clk);
                end
            end
            begin
                repeat (4) @(posedge ring_clk);
            end
        join
        #0.1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        u_ring.armed = 1;
    endtask

    // Polls until every partition and the top report INIT_DONE. Requests
    // are refused with an error until then.
    task automatic wait_init_done();
        bit [31:0] value;
        int result;
        int polls = 0;
        for (int q = -1; q < PORTS; q++) begin
            bit [19:0] address = (q < 0) ? top_address(TOP_STATUS) : port_address(q, REG_STATUS);
            forever begin
                u_ring.transfer(1'b0, address, 32'h0, value, result);
                polls++;
                if (result == RESULT_OK && value[0]) begin
                    break;
                end
                if (polls > 400) begin
                    fail("INIT_DONE never came up");
                    finish_bench();
                end
                if (result == RESULT_LOST) begin
                    wait_cycles(20);
                end
            end
        end
    endtask

    // First reset of a run. The models are built once ACC_PATHS is known.
    task automatic start_run();
        bit [31:0] id;
        int result;
        wait_cycles(4);
        pulse_resets(1'b1, 1'b1);
        checking = 1;
        wait_init_done();
        u_ring.transfer(1'b0, port_address(0, REG_ID), 32'h0, id, result);
        if (result != RESULT_OK || id[31:16] != 16'h7C30) begin
            fail($sformatf("partition ID read gave %08h (result %0d)", id, result));
        end else begin
            acc_paths = int'(id[7:0]);
        end
        for (int q = 0; q < PORTS; q++) begin
            model[q] = new(acc_paths);
            model[q].reset();
        end
    endtask

    // register access through the ring
    task automatic ring_read(bit [19:0] address, output bit [31:0] value, output int result);
        u_ring.transfer(1'b0, address, 32'h0, value, result);
    endtask

    task automatic ring_write(bit [19:0] address, bit [31:0] value, output int result);
        bit [31:0] echo;
        u_ring.transfer(1'b1, address, value, echo, result);
    endtask

    function automatic string result_text(int result);
        case (result)
            RESULT_OK: return "ok";
            RESULT_ERR: return "error";
            default: return "lost";
        endcase
    endfunction

    function automatic string error_text(bit err);
        if (err) begin
            return "error";
        end
        return "ok";
    endfunction

    // partition registers, checked against the model
    task automatic port_write(int q, bit [15:0] register, bit [31:0] value);
        int result;
        bit model_err;
        ring_write(port_address(q, register), value, result);
        model_err = model[q].write_reg(register, value);
        if (result == RESULT_LOST || (result == RESULT_ERR) != model_err) begin
            fail($sformatf("port %0d write %04h = %08h: %s, model says %s", q, register, value,
                           result_text(result), error_text(model_err)));
        end
        if (!model_err && register >= REG_CONFIG && register < REG_CONFIG + SLOTS) begin
            int slot = int'(register - REG_CONFIG);
            if (staged_plan[q] == null) begin
                staged_plan[q] = source[q].plan.copy();
            end
            staged_plan[q].config_word[slot] = value;
            config_now[q][slot] = value;
        end
    endtask

    task automatic port_read(int q, bit [15:0] register, output bit [31:0] value);
        int result;
        bit model_err;
        bit [31:0] expected;
        ring_read(port_address(q, register), value, result);
        expected = model[q].read_reg(register, model_err);
        if (result == RESULT_LOST || (result == RESULT_ERR) != model_err) begin
            fail($sformatf("port %0d read %04h: %s, model says %s", q, register, result_text(result),
                           error_text(model_err)));
        end else if (value != expected) begin
            fail($sformatf("port %0d read %04h: %08h, model says %08h", q, register, value, expected));
        end
    endtask

    // as port_read, and also against what the test itself expects
    task automatic port_expect(int q, bit [15:0] register, bit [31:0] expected, bit [31:0] mask, string what);
        bit [31:0] value;
        port_read(q, register, value);
        if ((value & mask) != (expected & mask)) begin
            fail($sformatf("port %0d %s: register %04h reads %08h, expected %08h under mask %08h", q, what,
                           register, value, expected, mask));
        end
    endtask

    task automatic slot_expect(int q, int slot, bit [12:0] status, bit [12:0] mask, string what);
        port_expect(q, REG_SLOT_STATUS + 16'(slot), 32'(status), 32'(mask), $sformatf("slot %0d %s", slot, what));
    endtask

    // writes every slot whose word changes
    task automatic configure(int q, bit [31:0] words [SLOTS]);
        for (int s = 0; s < SLOTS; s++) begin
            if (words[s] != config_now[q][s]) begin
                port_write(q, REG_CONFIG + 16'(s), words[s]);
            end
        end
    endtask

    // top registers, against what the bench tracked from the models
    function automatic bit [31:0] top_expected(bit [15:0] register, output bit err);
        err = 0;
        if (register == TOP_ID) begin
            return TOP_ID_VALUE;
        end
        if (register == TOP_STATUS) begin
            return 32'h1;
        end
        if (register == TOP_FRAME_STICKY) begin
            bit [31:0] value = '0;
            for (int q = 0; q < PORTS; q++) begin
                value[q] = frame_sticky[q];
            end
            return value;
        end
        if (register == TOP_DEFECT_STICKY) begin
            bit [31:0] value = '0;
            for (int q = 0; q < PORTS; q++) begin
                for (int t = 0; t < 8; t++) begin
                    value[8 * q + t] = defect_sticky[q][t];
                end
            end
            return value;
        end
        if (register >= TOP_DEFECT_COUNT && register < TOP_DEFECT_COUNT + 32) begin
            int q = int'(register - TOP_DEFECT_COUNT) / 8;
            int t = int'(register - TOP_DEFECT_COUNT) % 8;
            return 32'(model[q].defect_count(t));
        end
        err = 1;
        return '0;
    endfunction

    task automatic top_check(bit [15:0] register);
        bit [31:0] value;
        bit [31:0] expected;
        bit err;
        int result;
        ring_read(top_address(register), value, result);
        expected = top_expected(register, err);
        if (result == RESULT_LOST || (result == RESULT_ERR) != err) begin
            fail($sformatf("top read %04h: %s, expected %s", register, result_text(result), error_text(err)));
        end else if (value != expected) begin
            fail($sformatf("top read %04h: %08h, expected %08h", register, value, expected));
        end
    endtask

    // write-one-to-clear of the top sticky registers
    task automatic top_clear(bit [15:0] register, bit [31:0] value);
        int result;
        ring_write(top_address(register), value, result);
        if (result != RESULT_OK) begin
            fail($sformatf("top write %04h = %08h: %s", register, value, result_text(result)));
        end
        for (int q = 0; q < PORTS; q++) begin
            if (register == TOP_FRAME_STICKY && value[q]) begin
                frame_sticky[q] = 0;
            end
            for (int t = 0; t < 8; t++) begin
                if (register == TOP_DEFECT_STICKY && value[8 * q + t]) begin
                    defect_sticky[q][t] = 0;
                end
            end
        end
    endtask

    // trace memories, one line is eight words
    task automatic trace_write(int q, int slot, bit [255:0] line);
        int result;
        for (int w = 0; w < 8; w++) begin
            ring_write(trace_address(q, slot, w), line[32 * w +: 32], result);
            if (result != RESULT_OK) begin
                fail($sformatf("trace write port %0d slot %0d word %0d: %s", q, slot, w, result_text(result)));
            end
        end
        trace_now[q][slot] = line;
        model[q].set_trace_line(slot, line);
    endtask

    task automatic trace_check(int q, int slot);
        bit [31:0] value;
        int result;
        for (int w = 0; w < 8; w++) begin
            ring_read(trace_address(q, slot, w), value, result);
            if (result != RESULT_OK || value != trace_now[q][slot][32 * w +: 32]) begin
                fail($sformatf("trace read port %0d slot %0d word %0d: %08h (%s), expected %08h", q, slot, w,
                               value, result_text(result), trace_now[q][slot][32 * w +: 32]));
            end
        end
    endtask

    // Defect counts, sticky bits and alarm outputs, checked only while the
    // traffic is quiet
    task automatic check_summary();
        for (int q = 0; q < PORTS; q++) begin
            sample_defects(q);
            sample_events(q);
            for (int t = 0; t < 8; t++) begin
                top_check(TOP_DEFECT_COUNT + 16'(8 * q + t));
            end
        end
        top_check(TOP_FRAME_STICKY);
        top_check(TOP_DEFECT_STICKY);
        @(negedge clk);
        for (int q = 0; q < PORTS; q++) begin
            bit path = 0;
            bit tc = 0;
            for (int t = 0; t < 5; t++) begin
                path |= model[q].defect_count(t) > 0;
            end
            for (int t = 5; t < 8; t++) begin
                tc |= model[q].defect_count(t) > 0;
            end
            if (alm_path[q] !== path || alm_tc[q] !== tc || alm_frame[q] !== frame_sticky[q]) begin
                fail($sformatf("port %0d alarms path/tc/frame %b%b%b, expected %b%b%b", q, alm_path[q], alm_tc[q],
                               alm_frame[q], path, tc, frame_sticky[q]));
            end
        end
    endtask

    // counters and status of chosen slots against the model
    task automatic check_slots(int q, int slots [$]);
        bit [31:0] value;
        foreach (slots[i]) begin
            port_read(q, REG_LIVE + 16'(slots[i]), value);
            port_read(q, REG_SNAPSHOT + 16'(slots[i]), value);
            port_read(q, REG_SLOT_STATUS + 16'(slots[i]), value);
        end
    endtask

    // a mask with the given number of bits set
    function automatic bit [7:0] error_mask(int bits);
        bit [7:0] mask = '0;
        while (popcount8(mask) < bits) begin
            mask[$urandom_range(7)] = 1'b1;
        end
        return mask;
    endfunction

    function automatic bit [31:0] sts1_config(bit [7:0] c2_expected);
        return CFG_STS1 | cfg_c2(c2_expected);
    endfunction

    // An STS-Nc path over positions first to first + width - 1 of all three thirds
    function automatic void add_concatenated(ref bit [31:0] words [SLOTS], input int first, input int width,
                                             input int acc, input int head, input bit [31:0] head_fields);
        for (int k = 0; k < 3; k++) begin
            for (int p = first; p < first + width; p++) begin
                words[256 * k + p] = CFG_MEMBER | cfg_acc(acc);
            end
        end
        words[head] = CFG_MEMBER | cfg_acc(acc) | CFG_HEAD | head_fields;
    endfunction

    function automatic void add_sts3c(ref bit [31:0] words [SLOTS], input int position, input bit [31:0] head_fields);
        words[position] = CFG_STS3C | head_fields;
        words[256 + position] = CFG_STS3C;
        words[512 + position] = CFG_STS3C;
    endfunction
