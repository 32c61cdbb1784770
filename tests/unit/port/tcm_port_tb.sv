`timescale 1ns/1ps

// tcm_port smoke test: reset through the closed gate, registers after init, lane latency, idle gate
module tcm_port_tb;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        ing_valid = 1'b0;
    logic        ing_sof = 1'b0;
    logic        ing_toh = 1'b0;
    logic        ing_poh = 1'b0;
    logic [63:0] ing_data = '0;
    logic        egr_valid;
    logic        egr_sof;
    logic        egr_toh;
    logic        egr_poh;
    logic [63:0] egr_data;
    logic        fsync = 1'b0;
    logic        sec_tick = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic        reg_err;
    logic [31:0] reg_rdata;
    logic        trc_req;
    logic [7:0]  trc_pos;
    logic [2:0]  trc_en;
    logic [2:0]  trc_kind;
    logic [11:0] trc_index;
    logic [23:0] trc_byte;
    logic        dfc_valid;
    logic [15:0] dfc_up;
    logic [15:0] dfc_down;
    logic        dfc_frame;
    logic [7:0]  scan_out;

    tcm_port #(
        .ACC_PATHS (48)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing_valid),
        .ing_sof       (ing_sof),
        .ing_toh       (ing_toh),
        .ing_poh       (ing_poh),
        .ing_data      (ing_data),
        .egr_valid     (egr_valid),
        .egr_sof       (egr_sof),
        .egr_toh       (egr_toh),
        .egr_poh       (egr_poh),
        .egr_data      (egr_data),
        .fsync         (fsync),
        .sec_tick      (sec_tick),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_err       (reg_err),
        .reg_rdata     (reg_rdata),
        .trc_req       (trc_req),
        .trc_pos       (trc_pos),
        .trc_en        (trc_en),
        .trc_kind      (trc_kind),
        .trc_index     (trc_index),
        .trc_byte      (trc_byte),
        .trc_rsp_valid (1'b0),
        .trc_rsp_match (3'b000),
        .trc_rsp_byte  (24'd0),
        .dfc_valid     (dfc_valid),
        .dfc_up        (dfc_up),
        .dfc_down      (dfc_down),
        .dfc_frame     (dfc_frame),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int gated_edges = 0;

    always @(posedge dut.clk_gated) begin
        gated_edges <= gated_edges + 1;
    end

    initial begin
        #200000;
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
        wait_cycles = 0;
        while (!reg_ack && (wait_cycles < 2000)) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (!reg_ack) begin
            note($sformatf("no answer to %s %h", write ? "write" : "read", addr));
        end
        err = reg_err;
        rdata = reg_rdata;
        @(negedge clk);
        if (reg_ack) begin
            note($sformatf("second answer to %s %h", write ? "write" : "read", addr));
        end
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

    // Waits until the gate has stayed closed for 50 cycles
    task automatic expect_idle(input string what);
        int edges;
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while ((quiet < 50) && (waited < 5000)) begin
            edges = gated_edges;
            @(negedge clk);
            quiet = (gated_edges == edges) ? quiet + 1 : 0;
            waited++;
        end
        if (quiet < 50) begin
            note($sformatf("gate still open %0d cycles after %s", waited, what));
        end
    endtask

    // Lane monitor: egr_valid follows ing_valid six cycles later, and valid words
    // keep their markers and data. The other fields of an invalid word are not
    // clocked while the gate is closed.
    logic [66:0] lane_sent [$];
    bit          lane_check = 1'b0;
    int          lane_checked = 0;

    always @(posedge clk) begin
        lane_sent.push_back({ing_valid, ing_toh, ing_poh, ing_data});
        if (lane_sent.size() > 6) begin
            logic [66:0] sent;
            sent = lane_sent.pop_front();
            if (lane_check) begin
                if ((egr_valid !== sent[66]) || (sent[66] && ({egr_toh, egr_poh, egr_data} !== sent[65:0]))) begin
                    note($sformatf("egress %b %b %b %h, expected %b %b %b %h", egr_valid, egr_toh, egr_poh, egr_data,
                                   sent[66], sent[65], sent[64], sent[63:0]));
                end
                lane_checked <= lane_checked + 1;
            end
        end
    end

    initial begin
        logic err;
        logic [31:0] rdata;
        int waited;

        // Reset with no traffic, then the initialization walk
        repeat (24) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if ($isunknown({reg_ack, reg_err, trc_req, dfc_valid, dfc_frame, egr_valid, egr_sof, egr_toh, egr_poh,
                        scan_out})) begin
            note("a control output is unknown after reset");
        end
        access(1'b0, 16'h0001, 32'd0, err, rdata);
        if (!err) begin
            note("STATUS answered during the initialization walk");
        end
        waited = 0;
        do begin
            access(1'b0, 16'h0001, 32'd0, err, rdata);
            waited++;
        end while (err && (waited < 100));
        if (err || (rdata[0] !== 1'b1)) begin
            note($sformatf("INIT_DONE not seen: err %b STATUS %h", err, rdata));
        end
        close_group("reset with no traffic, initialization, refused accesses");

        // Registers through the engine and the counters
        expect_access(1'b0, 16'h0000, 32'd0, 1'b0, 32'h7C30_0030);
        expect_access(1'b1, 16'h1005, 32'h0102_0001, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1005, 32'd0, 1'b0, 32'h0102_0001);
        expect_access(1'b1, 16'h1000 + 16'd600, (32'd48 << 3) | 32'd7, 1'b0, 32'd0);
        expect_access(1'b0, 16'h1000 + 16'd600, 32'd0, 1'b0, 32'h0000_0400 | (32'd48 << 3) | 32'd7);
        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0009);
        expect_access(1'b0, 16'h2005, 32'd0, 1'b0, 32'd0);
        expect_access(1'b0, 16'h3000 + 16'd767, 32'd0, 1'b0, 32'd0);
        expect_access(1'b0, 16'h4005, 32'd0, 1'b0, 32'd0);
        expect_access(1'b1, 16'h3005, 32'd0, 1'b1, 32'd0);
        close_group("ID, CONFIG, counters and SLOT_STATUS through the partition");

        // A tick while the gate is closed runs a snapshot walk
        expect_idle("the register accesses");
        @(negedge clk);
        sec_tick = 1'b1;
        @(negedge clk);
        sec_tick = 1'b0;
        expect_access(1'b0, 16'h2000 + 16'd300, 32'd0, 1'b0, 32'd0);
        expect_idle("a tick");
        close_group("sec_tick on a closed gate, then idle again");

        // Words outside a frame pass unchanged, six cycles later
        lane_checked = 0;
        lane_check = 1'b1;
        for (int n = 0; n < 40; n++) begin
            @(negedge clk);
            ing_valid = (n % 3) != 0;
            ing_toh = n[1];
            ing_poh = n[2];
            ing_data = {$urandom, $urandom};
        end
        @(negedge clk);
        ing_valid = 1'b0;
        repeat (10) @(negedge clk);
        lane_check = 1'b0;
        if (lane_checked < 40) begin
            note($sformatf("only %0d lane words were checked", lane_checked));
        end
        expect_idle("lane words");
        close_group("lane words outside a frame leave unchanged after six cycles");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
