`timescale 1ns/1ps

// Trace compare: response latency, initialization and ring read-modify-write
module trace_compare_tb;

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int cycle = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 10) begin
            $display("      cycle %0d: %s", cycle, what);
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
    int unsigned random_state = 32'h2468_ACE1;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic core_rst_n;

    always #0.4705 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst_n     (core_rst_n)
    );

    // device under test
    logic              init_done;
    logic [3:0]        trc_req = '0;
    logic [31:0]       trc_pos = '0;
    logic [11:0]       trc_en = '0;
    logic [11:0]       trc_kind = '0;
    logic [47:0]       trc_index = '0;
    logic [95:0]       trc_byte = '0;
    logic [3:0]        trc_rsp_valid;
    logic [11:0]       trc_rsp_match;
    logic [95:0]       trc_rsp_byte;
    logic              ring_start = 1'b0;
    logic              ring_write = 1'b0;
    logic [1:0]        ring_port = '0;
    logic [1:0]        ring_third = '0;
    logic [7:0]        ring_pos = '0;
    logic [2:0]        ring_word = '0;
    logic [31:0]       ring_wdata = '0;
    logic              ring_done;
    logic [31:0]       ring_rdata;

    trace_compare dut (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (1'b0),
        .init_done     (init_done),
        .trc_req       (trc_req),
        .trc_pos       (trc_pos),
        .trc_en        (trc_en),
        .trc_kind      (trc_kind),
        .trc_index     (trc_index),
        .trc_byte      (trc_byte),
        .trc_rsp_valid (trc_rsp_valid),
        .trc_rsp_match (trc_rsp_match),
        .trc_rsp_byte  (trc_rsp_byte),
        .ring_start    (ring_start),
        .ring_write    (ring_write),
        .ring_port     (ring_port),
        .ring_third    (ring_third),
        .ring_pos      (ring_pos),
        .ring_word     (ring_word),
        .ring_wdata    (ring_wdata),
        .ring_done     (ring_done),
        .ring_rdata    (ring_rdata)
    );

    // reference lines; a line with a ring write in flight has two allowed values
    logic [255:0] line_now [4][3][256];
    logic [255:0] line_next [4][3][256];
    logic         line_changing [4][3][256];
    logic         line_seen_next [4][3][256];

    // expected responses, three cycles after each request
    logic         expect_valid [4][4];
    logic [2:0]   expect_en [4][4];
    logic [7:0]   expect_pos [4][4];
    logic [2:0]   expect_kind [4][4];
    logic [11:0]  expect_index [4][4];
    logic [23:0]  expect_byte [4][4];
    logic         expect_compared [4][4];

    function automatic logic [7:0] line_byte(input logic [255:0] line, input logic kind, input logic [3:0] index);
        return line[8 * {kind, index} +: 8];
    endfunction

    // traffic of each port
    localparam int IDLE = 0;
    localparam int RANDOM = 1;
    localparam int WALKS = 2;
    localparam int FULL = 3;
    localparam int SWEEP = 4;
    localparam int ALTERNATE = 5;

    int  port_mode [4];
    int  walk_left [4];
    int  walk_gap [4];
    int  sweep_step [4];
    int  hit_pos_range = 256;
    int  responses = 0;
    int  compared_bytes = 0;
    logic checking = 1'b0;

    // Checks the response of the request three cycles back and drives the
    // next request, between rising edges.
    always @(negedge clk) begin
        for (int q = 0; q < 4; q++) begin
            int slot;
            slot = (cycle + 1) % 4;
            if (!checking) begin
                // outputs before the reset has passed the pipeline
            end else if (trc_rsp_valid[q] !== expect_valid[q][slot]) begin
                fail($sformatf("port %0d response valid %b, expected %b", q, trc_rsp_valid[q], expect_valid[q][slot]));
            end else if (expect_valid[q][slot]) begin
                responses++;
                for (int k = 0; k < 3; k++) begin
                    logic [7:0] got;
                    logic       hit;
                    int         p;
                    got = trc_rsp_byte[24*q + 8*k +: 8];
                    hit = trc_rsp_match[3*q + k];
                    p = expect_pos[q][slot];
                    if (!(expect_en[q][slot][k] && expect_compared[q][slot])) begin
                        if (got !== 8'h00 || hit !== 1'b0) begin
                            fail($sformatf("port %0d third %0d answered without a compare", q, k));
                        end
                    end else begin
                        logic [7:0] old_byte;
                        logic [7:0] new_byte;
                        old_byte = line_byte(line_now[q][k][p], expect_kind[q][slot][k], expect_index[q][slot][4*k +: 4]);
                        new_byte = line_byte(line_next[q][k][p], expect_kind[q][slot][k], expect_index[q][slot][4*k +: 4]);
                        compared_bytes++;
                        if (line_changing[q][k][p] && got === new_byte && old_byte !== new_byte) begin
                            line_seen_next[q][k][p] = 1'b1;
                        end else if (got === old_byte && !(line_changing[q][k][p] && line_seen_next[q][k][p] && old_byte !== new_byte)) begin
                            // the line before any write in flight
                        end else begin
                            fail($sformatf("port %0d third %0d position %0d: byte %h, expected %h", q, k, p, got, old_byte));
                        end
                        if (hit !== (got === expect_byte[q][slot][8*k +: 8])) begin
                            fail($sformatf("port %0d third %0d match bit wrong", q, k));
                        end
                    end
                end
            end
        end

        for (int q = 0; q < 4; q++) begin
            int  slot;
            logic send;
            slot = cycle % 4;
            send = 1'b0;
            case (port_mode[q])
                RANDOM: send = random_below(2) != 0;
                FULL: send = 1'b1;
                SWEEP: send = 1'b1;
                WALKS, ALTERNATE: begin
                    if (walk_left[q] > 0) begin
                        walk_left[q]--;
                        if (port_mode[q] == WALKS) begin
                            send = random_below(4) != 0;
                        end else begin
                            send = walk_left[q][0];
                        end
                        if (walk_left[q] == 0) begin
                            walk_gap[q] = 196 + random_below(200);
                        end
                    end else if (walk_gap[q] > 0) begin
                        walk_gap[q]--;
                    end else begin
                        walk_left[q] = 380;
                    end
                end
                default: send = 1'b0;
            endcase

            trc_req[q] <= send;
            expect_valid[q][slot] = send;
            expect_compared[q][slot] = init_done;
            if (send) begin
                logic [7:0]  pos;
                logic [2:0]  en;
                logic [2:0]  kind;
                logic [11:0] index;
                logic [23:0] received;
                if (port_mode[q] == SWEEP) begin
                    pos = 8'(sweep_step[q] / 32);
                    en = 3'b111;
                    kind = {3{sweep_step[q][4]}};
                    index = {3{4'(sweep_step[q])}};
                    sweep_step[q]++;
                end else begin
                    pos = 8'(random_below(hit_pos_range));
                    en = port_mode[q] == RANDOM ? 3'(random_next()) : 3'b111;
                    kind = 3'(random_next());
                    index = 12'(random_next());
                end
                // Half of the received bytes equal the expected one.
                for (int k = 0; k < 3; k++) begin
                    if (random_below(2) != 0) begin
                        received[8*k +: 8] = line_byte(line_now[q][k][pos], kind[k], index[4*k +: 4]);
                    end else begin
                        received[8*k +: 8] = 8'(random_next());
                    end
                end
                trc_pos[8*q +: 8] <= pos;
                trc_en[3*q +: 3] <= en;
                trc_kind[3*q +: 3] <= kind;
                trc_index[12*q +: 12] <= index;
                trc_byte[24*q +: 24] <= received;
                expect_en[q][slot] = en;
                expect_pos[q][slot] = pos;
                expect_kind[q][slot] = kind;
                expect_index[q][slot] = index;
                expect_byte[q][slot] = received;
            end else begin
                trc_pos[8*q +: 8] <= 8'(random_next());
                trc_en[3*q +: 3] <= 3'(random_next());
                trc_byte[24*q +: 24] <= 24'(random_next());
            end
        end
    end

    // ring accesses
    int ring_wait_max = 0;

    task automatic ring_access(input logic write, input int q, input int k, input int p, input int w,
                               input logic [31:0] data, output logic [31:0] word);
        int waited;
        @(negedge clk);
        if (ring_done !== 1'b0) begin
            fail("ring_done high with no ring access");
        end
        ring_start <= 1'b1;
        ring_write <= write;
        ring_port <= 2'(q);
        ring_third <= 2'(k);
        ring_pos <= 8'(p);
        ring_word <= 3'(w);
        ring_wdata <= data;
        if (write) begin
            line_next[q][k][p] = line_now[q][k][p];
            line_next[q][k][p][32*w +: 32] = data;
            line_changing[q][k][p] = 1'b1;
            line_seen_next[q][k][p] = 1'b0;
        end
        @(negedge clk);
        ring_start <= 1'b0;
        waited = 1;
        while (ring_done !== 1'b1 && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= 5000) begin
            fail("ring access never finished");
        end
        if (waited > ring_wait_max) begin
            ring_wait_max = waited;
        end
        word = ring_rdata;
        if (!write && ring_rdata !== line_now[q][k][p][32*w +: 32]) begin
            fail($sformatf("ring read of %0d/%0d/%0d word %0d: %h, expected %h", q, k, p, w, ring_rdata, line_now[q][k][p][32*w +: 32]));
        end

        // Compares that read the line before the write still answer in the
        // cycle of ring_done.
        @(negedge clk);
        if (write) begin
            line_now[q][k][p] = line_next[q][k][p];
            line_changing[q][k][p] = 1'b0;
        end
    endtask

    task automatic set_modes(input int mode);
        for (int q = 0; q < 4; q++) begin
            port_mode[q] = mode;
            walk_left[q] = 0;
            walk_gap[q] = random_below(300);
            sweep_step[q] = 0;
        end
    endtask

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        int          seed;
        logic [31:0] word;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ seed * 32'h9E37_79B9;
        end
        for (int q = 0; q < 4; q++) begin
            for (int k = 0; k < 3; k++) begin
                for (int p = 0; p < 256; p++) begin
                    line_now[q][k][p] = '0;
                    line_next[q][k][p] = '0;
                    line_changing[q][k][p] = 1'b0;
                    line_seen_next[q][k][p] = 1'b0;
                end
            end
            for (int slot = 0; slot < 4; slot++) begin
                expect_valid[q][slot] = 1'b0;
            end
        end

        // reset, with requests during the initialization walk
        // The pipeline has cleared four cycles after the synchronized reset,
        // one of them for the channel's reset copy.
        set_modes(IDLE);
        cycles(6);
        checking = 1'b1;
        cycles(2);
        rst_n = 1'b1;
        cycles(3);
        set_modes(RANDOM);
        cycles(300);
        if (init_done !== 1'b1) begin
            fail("initialization walk not done after 300 cycles");
        end
        close_group("requests answered during the initialization walk");

        // every byte of every line reads zero after the walk
        set_modes(SWEEP);
        cycles(256 * 32);
        set_modes(IDLE);
        cycles(4);
        close_group("initialization walk clears every line");

        // requests in every cycle, three cycles to each answer
        responses = 0;
        set_modes(FULL);
        cycles(2000);
        set_modes(IDLE);
        cycles(4);
        if (responses != 4 * 2000) begin
            fail($sformatf("%0d responses to %0d requests", responses, 4 * 2000));
        end
        close_group("a request in every cycle answered three cycles later");

        // ring writes and reads among compares on a few positions
        hit_pos_range = 4;
        set_modes(RANDOM);
        for (int n = 0; n < 3000; n++) begin
            int q;
            int k;
            int p;
            int w;
            q = random_below(4);
            k = random_below(3);
            p = random_below(4);
            w = random_below(8);
            ring_access(random_below(3) != 0, q, k, p, w, random_next(), word);
        end
        set_modes(IDLE);
        cycles(4);
        $display("      %0d bytes compared, longest ring access %0d cycles", compared_bytes, ring_wait_max);
        close_group("ring read-modify-write among random compares");

        // walk-shaped traffic: 380 cycles with some free cycles, then gaps
        for (int mode = WALKS; mode <= ALTERNATE; mode += ALTERNATE - WALKS) begin
            ring_wait_max = 0;
            set_modes(mode);
            for (int n = 0; n < 300; n++) begin
                ring_access(random_below(2) != 0, random_below(4), random_below(3), random_below(4), random_below(8), random_next(), word);
                cycles(random_below(40));
            end
            set_modes(IDLE);
            cycles(4);
            if (mode == WALKS) begin
                $display("      longest ring access behind random walks: %0d cycles", ring_wait_max);
            end else begin
                $display("      longest ring access behind alternating walks: %0d cycles", ring_wait_max);
            end
            if (ring_wait_max > 400) begin
                fail("a ring access waited longer than one walk");
            end
        end
        close_group("ring access behind walk traffic");

        // A port that requests its macro in every cycle holds a ring write
        // off, which then finishes once the port pauses.
        set_modes(FULL);
        port_mode[2] = IDLE;
        fork
            ring_access(1'b1, 1, 0, 2, 5, 32'hC0DE_5EED, word);
            begin
                cycles(500);
                if (line_changing[1][0][2] !== 1'b1) begin
                    fail("ring write finished against a full port");
                end
                port_mode[1] = IDLE;
            end
        join
        set_modes(IDLE);
        cycles(4);
        for (int w = 0; w < 8; w++) begin
            ring_access(1'b0, 1, 0, 2, w, '0, word);
        end
        close_group("ring write held off by a full port and finished after");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1000000.0;
        $display("FAIL  watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
