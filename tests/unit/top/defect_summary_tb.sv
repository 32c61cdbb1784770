`timescale 1ns/1ps

// Defect summary: slot counts, sticky bits, top registers and alarms against a model
module defect_summary_tb;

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

    int unsigned random_state = 32'h1357_9BDF;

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

    always #0.4705 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic         init_done = 1'b0;
    logic [3:0]   dfc_valid = '0;
    logic [63:0]  dfc_up = '0;
    logic [63:0]  dfc_down = '0;
    logic [3:0]   dfc_frame = '0;
    logic         req = 1'b0;
    logic         write = 1'b0;
    logic [15:0]  addr = '0;
    logic [31:0]  wdata = '0;
    logic         ack;
    logic         err;
    logic [31:0]  rdata;
    logic [3:0]   alm_path;
    logic [3:0]   alm_tc;
    logic [3:0]   alm_frame;

    defect_summary dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (init_done),
        .dfc_valid (dfc_valid),
        .dfc_up    (dfc_up),
        .dfc_down  (dfc_down),
        .dfc_frame (dfc_frame),
        .req       (req),
        .write     (write),
        .addr      (addr),
        .wdata     (wdata),
        .ack       (ack),
        .err       (err),
        .rdata     (rdata),
        .alm_path  (alm_path),
        .alm_tc    (alm_tc),
        .alm_frame (alm_frame)
    );

    // Model of every register as it stands in the current cycle. One block
    // checks the outputs, drives the inputs of the cycle and steps the model,
    // so nothing races at the clock edge.
    int          count [32];
    logic [31:0] defect_sticky;
    logic [3:0]  frame_sticky;
    logic [3:0]  alarm_path;
    logic [3:0]  alarm_tc;
    logic [3:0]  alarm_frame;
    logic [3:0]  report_valid;
    logic [63:0] report_up;
    logic [63:0] report_down;
    logic [3:0]  report_frame;
    logic        answer_valid;
    logic        answer_err;
    logic [31:0] answer_data;
    logic        checking = 1'b0;
    logic        traffic = 1'b0;
    logic        draining = 1'b0;
    int          single = -1;

    // accesses waiting to be driven
    logic        queue_write [1024];
    logic [15:0] queue_addr [1024];
    logic [31:0] queue_data [1024];
    int          queue_read = 0;
    int          queue_write_index = 0;

    // {undefined, value} of a register
    function automatic logic [32:0] register_value(input logic [15:0] a);
        if (a == 16'h0000) begin
            return {1'b0, 32'h7C31_0004};
        end else if (a == 16'h0001) begin
            return {1'b0, 31'd0, init_done};
        end else if (a == 16'h0002) begin
            return {1'b0, 28'd0, frame_sticky};
        end else if (a == 16'h0003) begin
            return {1'b0, defect_sticky};
        end else if (a >= 16'h0100 && a < 16'h0120) begin
            return {1'b0, 32'(count[a - 16'h0100])};
        end
        return {1'b1, 32'd0};
    endfunction

    always @(negedge clk) begin
        logic [3:0]  next_valid;
        logic [63:0] next_up;
        logic [63:0] next_down;
        logic [3:0]  next_frame;
        logic        access_now;
        logic        access_write;
        logic [15:0] access_addr;
        logic [31:0] access_data;

        if (checking) begin
            if (ack !== answer_valid) begin
                fail($sformatf("ack %b, expected %b", ack, answer_valid));
            end else if (answer_valid && (err !== answer_err || rdata !== answer_data)) begin
                fail($sformatf("err %b data %h, expected err %b data %h", err, rdata, answer_err, answer_data));
            end
            if (alm_path !== alarm_path || alm_tc !== alarm_tc || alm_frame !== alarm_frame) begin
                fail($sformatf("alarms %b %b %b, expected %b %b %b", alm_path, alm_tc, alm_frame, alarm_path, alarm_tc, alarm_frame));
            end
        end

        // inputs of this cycle, keeping every count within 0 to 768
        next_up = 64'({random_next(), random_next()});
        next_down = 64'({random_next(), random_next()});
        next_frame = '0;
        for (int q = 0; q < 4; q++) begin
            next_valid[q] = traffic && random_below(3) == 0;
            next_frame[q] = traffic && random_below(40) == 0;
            if (next_valid[q]) begin
                for (int t = 0; t < 8; t++) begin
                    int i;
                    int level;
                    i = 8*q + t;
                    level = count[i] + (report_valid[q] ? int'(report_up[2*i +: 2]) - int'(report_down[2*i +: 2]) : 0);
                    if (level + int'(next_up[2*i +: 2]) - int'(next_down[2*i +: 2]) < 0) begin
                        next_down[2*i +: 2] = 2'(level) + next_up[2*i +: 2];
                    end
                    if (level + int'(next_up[2*i +: 2]) - int'(next_down[2*i +: 2]) > 768) begin
                        next_up[2*i +: 2] = 2'd0;
                    end

                    // Draining lowers every count to zero, and a single entry
                    // raises one type of one port alone.
                    if (draining) begin
                        next_up[2*i +: 2] = 2'd0;
                        next_down[2*i +: 2] = level > 3 ? 2'd3 : 2'(level);
                    end else if (single >= 0) begin
                        next_up[2*i +: 2] = 2'(i == single);
                        next_down[2*i +: 2] = 2'd0;
                    end
                end
            end
        end
        dfc_valid <= next_valid;
        dfc_up <= next_up;
        dfc_down <= next_down;
        dfc_frame <= next_frame;

        access_now = queue_read != queue_write_index;
        access_write = 1'b0;
        access_addr = '0;
        access_data = '0;
        if (access_now) begin
            access_write = queue_write[queue_read % 1024];
            access_addr = queue_addr[queue_read % 1024];
            access_data = queue_data[queue_read % 1024];
            queue_read++;
        end
        req <= access_now;
        write <= access_write;
        addr <= access_addr;
        wdata <= access_data;

        // model after the coming edge
        answer_valid = access_now;
        if (access_now) begin
            logic        undefined;
            logic [31:0] value;
            {undefined, value} = register_value(access_addr);
            if (access_write) begin
                answer_err = !(access_addr == 16'h0002 || access_addr == 16'h0003);
                answer_data = 32'd0;
            end else begin
                answer_err = undefined;
                answer_data = undefined ? 32'd0 : value;
            end
        end

        for (int q = 0; q < 4; q++) begin
            alarm_path[q] = 1'b0;
            alarm_tc[q] = 1'b0;
            for (int t = 0; t < 8; t++) begin
                if (count[8*q + t] != 0) begin
                    if (t < 5) begin
                        alarm_path[q] = 1'b1;
                    end else begin
                        alarm_tc[q] = 1'b1;
                    end
                end
            end
        end
        alarm_frame = frame_sticky;

        if (access_now && access_write && access_addr == 16'h0003) begin
            defect_sticky = defect_sticky & ~access_data;
        end
        if (access_now && access_write && access_addr == 16'h0002) begin
            frame_sticky = frame_sticky & ~access_data[3:0];
        end
        for (int q = 0; q < 4; q++) begin
            if (report_valid[q]) begin
                for (int t = 0; t < 8; t++) begin
                    int i;
                    i = 8*q + t;
                    count[i] = count[i] + int'(report_up[2*i +: 2]) - int'(report_down[2*i +: 2]);
                    if (report_up[2*i +: 2] != 2'd0) begin
                        defect_sticky[i] = 1'b1;
                    end
                end
            end
        end
        frame_sticky = frame_sticky | report_frame;

        report_valid = next_valid;
        report_up = next_up;
        report_down = next_down;
        report_frame = next_frame;
    end

    task automatic access(input logic is_write, input logic [15:0] a, input logic [31:0] data);
        queue_write[queue_write_index % 1024] = is_write;
        queue_addr[queue_write_index % 1024] = a;
        queue_data[queue_write_index % 1024] = data;
        queue_write_index++;
        while (queue_read != queue_write_index) begin
            @(negedge clk);
        end
    endtask

    task automatic cycles(input int count_of);
        repeat (count_of) @(negedge clk);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ seed * 32'h9E37_79B9;
        end
        for (int i = 0; i < 32; i++) begin
            count[i] = 0;
        end
        defect_sticky = '0;
        frame_sticky = '0;
        alarm_path = '0;
        alarm_tc = '0;
        alarm_frame = '0;
        report_valid = '0;
        report_up = '0;
        report_down = '0;
        report_frame = '0;
        answer_valid = 1'b0;

        cycles(4);
        checking = 1'b1;
        rst_n = 1'b1;
        cycles(2);

        // identity and status
        access(1'b0, 16'h0000, '0);
        access(1'b0, 16'h0001, '0);
        init_done = 1'b1;
        access(1'b0, 16'h0001, '0);
        cycles(2);
        close_group("ID and STATUS");

        // reports from every port, with reads of every count
        traffic = 1'b1;
        for (int n = 0; n < 3000; n++) begin
            access(1'b0, 16'h0100 + 16'(random_below(32)), '0);
            cycles(random_below(4));
        end
        draining = 1'b1;
        cycles(2000);
        draining = 1'b0;
        traffic = 1'b0;
        cycles(6);
        for (int i = 0; i < 32; i++) begin
            access(1'b0, 16'h0100 + 16'(i), '0);
        end

        // each defect type of each port alone raises its own alarm
        for (int i = 0; i < 32; i++) begin
            single = i;
            traffic = 1'b1;
            cycles(10);
            single = -1;
            draining = 1'b1;
            cycles(20);
            draining = 1'b0;
            traffic = 1'b0;
            cycles(4);
        end
        close_group("active slot counts and alarms");

        // sticky bits: clear, and a set in the cycle of the clearing write wins
        traffic = 1'b1;
        for (int n = 0; n < 2000; n++) begin
            access(1'b0, 16'h0002 + 16'(random_below(2)), '0);
            access(1'b1, 16'h0002 + 16'(random_below(2)), random_next());
        end
        traffic = 1'b0;
        cycles(6);
        access(1'b1, 16'h0003, 32'hFFFF_FFFF);
        access(1'b1, 16'h0002, 32'h0000_000F);
        access(1'b0, 16'h0003, '0);
        access(1'b0, 16'h0002, '0);
        close_group("sticky bits with set winning over clear");

        // undefined addresses and writes to read-only registers
        access(1'b0, 16'h0004, '0);
        access(1'b0, 16'h00FF, '0);
        access(1'b0, 16'h0120, '0);
        access(1'b0, 16'h8100, '0);
        access(1'b1, 16'h0000, 32'h1);
        access(1'b1, 16'h0001, 32'h1);
        access(1'b1, 16'h0105, 32'h1);
        access(1'b1, 16'h0200, 32'h1);
        for (int n = 0; n < 500; n++) begin
            access(random_below(2) != 0, 16'(random_next()), random_next());
        end
        close_group("errors for undefined addresses and read-only writes");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000.0;
        $display("FAIL  watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
