`timescale 1ns/1ps

// port_regs: register map, errors, W1C and event collisions, one answer per request
module port_regs_tb;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic        rst = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic        reg_err;
    logic [31:0] reg_rdata;
    logic        init_done = 1'b0;
    logic        ev_malformed = 1'b0;
    logic        ev_missing = 1'b0;
    logic        cfg_req;
    logic        cfg_write;
    logic [9:0]  cfg_slot;
    logic [31:0] cfg_wdata;
    logic        cfg_ack = 1'b0;
    logic [31:0] cfg_rdata = '0;
    logic        sts_req;
    logic [9:0]  sts_slot;
    logic        sts_ack = 1'b0;
    logic [31:0] sts_rdata = '0;
    logic        cnt_rd_req;
    logic [9:0]  cnt_rd_slot;
    logic        cnt_rd_snapshot;
    logic        cnt_rd_ack = 1'b0;
    logic [31:0] cnt_rd_data = '0;
    logic        busy;

    port_regs #(
        .ACC_PATHS (48)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (reg_rdata),
        .init_done       (init_done),
        .ev_malformed    (ev_malformed),
        .ev_missing      (ev_missing),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_slot        (cfg_slot),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .sts_req         (sts_req),
        .sts_slot        (sts_slot),
        .sts_ack         (sts_ack),
        .sts_rdata       (sts_rdata),
        .cnt_rd_req      (cnt_rd_req),
        .cnt_rd_slot     (cnt_rd_slot),
        .cnt_rd_snapshot (cnt_rd_snapshot),
        .cnt_rd_ack      (cnt_rd_ack),
        .cnt_rd_data     (cnt_rd_data),
        .busy            (busy)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    bit wrong_id = 1'b0;

    initial begin
        #2000000;
        $display("FAIL  watchdog");
        $finish;
    end

    task automatic close_group(input string name);
        if (errors == 0) begin
            passed++;
            $display("ok    %s", name);
        end else begin
            failed++;
            $display("FAIL  %s (%0d mismatches)", name, errors);
        end
        errors = 0;
    endtask

    task automatic note(input string what);
        errors++;
        if (errors <= 6) begin
            $display("      %s", what);
        end
    endtask

    // Engine and counter stand-ins with random answer delays
    logic [31:0] config_memory [768];
    int config_writes = 0;

    function automatic logic [31:0] status_of(input logic [9:0] slot);
        return {8'h5A, 6'd0, slot, 8'hC3};
    endfunction

    function automatic logic [31:0] count_of(input logic [9:0] slot, input logic snapshot);
        return {5'd0, snapshot, slot, 6'd0, ~slot};
    endfunction

    initial begin
        forever begin
            @(negedge clk);
            if (cfg_req) begin
                repeat ($urandom_range(12)) @(negedge clk);
                cfg_ack = 1'b1;
                cfg_rdata = config_memory[cfg_slot];
                if (cfg_write) begin
                    config_memory[cfg_slot] = cfg_wdata;
                    config_writes++;
                end
                @(negedge clk);
                cfg_ack = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (sts_req) begin
                repeat ($urandom_range(12)) @(negedge clk);
                sts_ack = 1'b1;
                sts_rdata = status_of(sts_slot);
                @(negedge clk);
                sts_ack = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (cnt_rd_req) begin
                repeat ($urandom_range(12)) @(negedge clk);
                cnt_rd_ack = 1'b1;
                cnt_rd_data = count_of(cnt_rd_slot, cnt_rd_snapshot);
                @(negedge clk);
                cnt_rd_ack = 1'b0;
            end
        end
    end

    // Every answer belongs to exactly one request
    int requests = 0;
    int answers = 0;

    always @(posedge clk) begin
        if (rst) begin
            requests <= 0;
            answers <= 0;
        end else begin
            if (reg_req) begin
                requests <= requests + 1;
            end
            if (reg_ack) begin
                answers <= answers + 1;
                if (answers + 1 > requests) begin
                    note("answer without a request");
                end
            end
        end
    end

    task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic err, output logic [31:0] rdata);
        int wait_cycles;
        @(negedge clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        @(negedge clk);
        reg_req = 1'b0;
        reg_write = $urandom_range(1);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
        wait_cycles = 0;
        while (!reg_ack && (wait_cycles < 100)) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (!reg_ack) begin
            note($sformatf("no answer to %s %h", write ? "write" : "read", addr));
        end
        err = reg_err;
        rdata = reg_rdata;
    endtask

    task automatic expect_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 input logic err_wanted, input logic [31:0] rdata_wanted);
        logic err;
        logic [31:0] rdata;
        access(write, addr, wdata, err, rdata);
        if ((err !== err_wanted) || (rdata !== rdata_wanted)) begin
            note($sformatf("%s %h: err %b rdata %h, expected err %b rdata %h",
                           write ? "write" : "read", addr, err, rdata, err_wanted, rdata_wanted));
        end
    endtask

    task automatic pulse_event(input bit malformed, input bit missing);
        @(negedge clk);
        ev_malformed = malformed;
        ev_missing = missing;
        @(negedge clk);
        ev_malformed = 1'b0;
        ev_missing = 1'b0;
    endtask

    // A write whose decode cycle meets an event pulse
    task automatic write_with_event(input logic [15:0] addr, input logic [31:0] wdata,
                                    input bit malformed, input bit missing);
        @(negedge clk);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = addr;
        reg_wdata = wdata;
        @(negedge clk);
        reg_req = 1'b0;
        ev_malformed = malformed;
        ev_missing = missing;
        @(negedge clk);
        ev_malformed = 1'b0;
        ev_missing = 1'b0;
        while (!reg_ack) @(negedge clk);
    endtask

    localparam logic [31:0] ID_VALUE = 32'h7C30_0030;

    logic [15:0] undefined_addresses [14] = '{16'h0003, 16'h0FFF, 16'h0100, 16'h1300, 16'h13FF, 16'h1FFF,
                                               16'h2300, 16'h3C00, 16'h4FFF, 16'h5000, 16'h5123, 16'h8000,
                                               16'hF001, 16'hFFFF};

    initial begin
        logic err;
        logic [31:0] rdata;
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        wrong_id = $test$plusargs("wrong_id");
        for (int s = 0; s < 768; s++) begin
            config_memory[s] = 32'd0;
        end

        // A request in reset is refused
        repeat (4) @(negedge clk);
        expect_access(1'b0, 16'h0000, 32'd0, 1'b1, 32'd0);
        repeat (2) @(negedge clk);
        rst = 1'b0;
        close_group("a request during reset is refused");

        // Everything is refused before INIT_DONE, with no side effect
        pulse_event(1'b1, 1'b0);
        expect_access(1'b0, 16'h0000, 32'd0, 1'b1, 32'd0);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b1, 32'd0);
        expect_access(1'b1, 16'h0001, 32'hFFFF_FFFF, 1'b1, 32'd0);
        expect_access(1'b1, 16'h0002, 32'd0, 1'b1, 32'd0);
        expect_access(1'b1, 16'h1005, 32'h0000_0001, 1'b1, 32'd0);
        expect_access(1'b0, 16'h2005, 32'd0, 1'b1, 32'd0);
        expect_access(1'b0, 16'h4005, 32'd0, 1'b1, 32'd0);
        if (config_writes != 0) begin
            note("a refused configuration write reached the engine");
        end
        init_done = 1'b1;
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0003);
        expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'h0000_0001);
        close_group("every access is refused before INIT_DONE");

        // ID and undefined addresses
        expect_access(1'b0, 16'h0000, 32'd0, 1'b0, wrong_id ? 32'h7C30_0000 : ID_VALUE);
        expect_access(1'b1, 16'h0000, 32'h1234_5678, 1'b1, 32'd0);
        expect_access(1'b0, 16'h0000, 32'd0, 1'b0, ID_VALUE);
        for (int i = 0; i < 14; i++) begin
            expect_access(1'b0, undefined_addresses[i], 32'd0, 1'b1, 32'd0);
            expect_access(1'b1, undefined_addresses[i], 32'hFFFF_FFFF, 1'b1, 32'd0);
        end
        close_group("ID, and errors for undefined addresses");

        // STATUS: sticky bits, write-one-to-clear, reserved bit 4
        pulse_event(1'b0, 1'b1);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0007);
        expect_access(1'b1, 16'h0001, 32'h0000_0002, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0005);
        expect_access(1'b1, 16'h0001, 32'hFFFF_FFFF, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
        write_with_event(16'h0001, 32'h0000_0006, 1'b1, 1'b1);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0007);
        expect_access(1'b1, 16'h0001, 32'h0000_0006, 1'b0, 32'd0);
        close_group("STATUS sticky bits, W1C, set and clear in one cycle stays set");

        // FRAME_EVENTS: counts, clear, event during the clearing write, saturation
        expect_access(1'b1, 16'h0002, 32'd0, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'd0);
        for (int n = 0; n < 5; n++) begin
            pulse_event(1'b1, n < 2);
        end
        expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'h0002_0005);
        write_with_event(16'h0002, 32'd0, 1'b0, 1'b1);
        expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'h0001_0000);
        @(negedge clk);
        ev_malformed = 1'b1;
        repeat (65540) @(negedge clk);
        ev_malformed = 1'b0;
        expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'h0001_FFFF);
        expect_access(1'b1, 16'h0002, 32'd0, 1'b0, 32'd0);
        expect_access(1'b1, 16'h0001, 32'hFFFF_FFFF, 1'b0, 32'd0);
        close_group("FRAME_EVENTS counts, clears, and saturates");

        // CONFIG: read back, reserved bits, B3_OFF and ACC_REFUSED
        expect_access(1'b1, 16'h1000 + 16'd5, 32'hF000_0002, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1000 + 16'd5, 32'd0, 1'b0, 32'hF000_0002);
        expect_access(1'b1, 16'h1000 + 16'd767, 32'h0000_0400 | (32'd47 << 3) | 32'd3, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1000 + 16'd767, 32'd0, 1'b0, (32'd47 << 3) | 32'd3);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
        expect_access(1'b1, 16'h1000 + 16'd300, (32'd48 << 3) | 32'd7, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1000 + 16'd300, 32'd0, 1'b0, 32'h0000_0400 | (32'd48 << 3) | 32'd7);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0009);
        expect_access(1'b1, 16'h1000 + 16'd301, (32'd127 << 3) | 32'd2, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1000 + 16'd301, 32'd0, 1'b0, (32'd127 << 3) | 32'd2);
        expect_access(1'b1, 16'h0001, 32'h0000_0008, 1'b0, 32'd0);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
        close_group("CONFIG read-back, B3_OFF on writes and ACC_REFUSED");

        // Counter and slot status blocks are read-only
        for (int n = 0; n < 40; n++) begin
            logic [9:0] slot;
            slot = 10'($urandom_range(767));
            expect_access(1'b0, 16'h2000 + 16'(slot), 32'd0, 1'b0, count_of(slot, 1'b1));
            expect_access(1'b0, 16'h3000 + 16'(slot), 32'd0, 1'b0, count_of(slot, 1'b0));
            expect_access(1'b0, 16'h4000 + 16'(slot), 32'd0, 1'b0, status_of(slot));
            expect_access(1'b1, 16'h2000 + 16'(slot), 32'd1, 1'b1, 32'd0);
            expect_access(1'b1, 16'h3000 + 16'(slot), 32'd1, 1'b1, 32'd0);
            expect_access(1'b1, 16'h4000 + 16'(slot), 32'd1, 1'b1, 32'd0);
        end
        close_group("SNAPSHOT, LIVE and SLOT_STATUS reads, writes refused");

        // Random accesses against a model of the map
        for (int s = 0; s < 768; s++) begin
            config_memory[s] = 32'd0;
        end
        begin
            logic [31:0] model_config [768];
            for (int s = 0; s < 768; s++) begin
                model_config[s] = 32'd0;
            end
            for (int n = 0; n < 3000; n++) begin
                bit write;
                logic [15:0] addr;
                logic [31:0] wdata;
                logic err_wanted;
                logic [31:0] rdata_wanted;
                logic [11:0] offset;
                write = $urandom_range(1);
                addr = {4'($urandom_range(5)), 12'($urandom_range(4095))};
                if ($urandom_range(3) != 0) begin
                    addr[11:0] = 12'($urandom_range(767));
                end
                if ((addr[15:12] == 4'h0) && ((addr[11:0] == 12'd1) || (addr[11:0] == 12'd2))) begin
                    addr[11:0] = 12'd3;
                end
                wdata = $urandom;
                offset = addr[11:0];
                err_wanted = 1'b1;
                rdata_wanted = 32'd0;
                if (addr[15:12] == 4'h0) begin
                    if ((offset == 12'd0) && !write) begin
                        err_wanted = 1'b0;
                        rdata_wanted = ID_VALUE;
                    end
                end else if ((addr[15:12] <= 4'h4) && (offset < 12'h300)) begin
                    if (addr[15:12] == 4'h1) begin
                        err_wanted = 1'b0;
                        if (write) begin
                            model_config[offset] = wdata & ~32'h400;
                            if ((wdata[1:0] == 2'd3) && (wdata[9:3] >= 7'd48)) begin
                                model_config[offset] |= 32'h400;
                            end
                        end else begin
                            rdata_wanted = model_config[offset];
                        end
                    end else if (!write) begin
                        err_wanted = 1'b0;
                        if (addr[15:12] == 4'h4) begin
                            rdata_wanted = status_of(offset[9:0]);
                        end else begin
                            rdata_wanted = count_of(offset[9:0], addr[15:12] == 4'h2);
                        end
                    end
                end
                expect_access(write, addr, wdata, err_wanted, rdata_wanted);
            end
        end
        repeat (20) @(negedge clk);
        if (requests != answers) begin
            note($sformatf("%0d requests, %0d answers", requests, answers));
        end
        close_group("random accesses, one answer per request");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
