`timescale 1ns/1ps

// Four-state run of tcm_top from reset with no traffic: no control output may be unknown
module fourstate_tb;

    localparam real CORE_PERIOD = 0.941;
    localparam real RING_PERIOD = 5.0;

    // Reset plus the initialization walk and its synchronizers take well
    // under this many core cycles.
    localparam int SETTLE_CYCLES = 800;
    localparam int CHECK_CYCLES = 3000;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #1.37;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    reg         ring_in_valid = 1'b0;
    reg         ring_in_resp = 1'b0;
    reg         ring_in_write = 1'b0;
    reg         ring_in_err = 1'b0;
    reg  [19:0] ring_in_addr = 20'h0;
    reg  [31:0] ring_in_data = 32'h0;

    wire [3:0]  egr_valid;
    wire [3:0]  egr_sof;
    wire [3:0]  egr_toh;
    wire [3:0]  egr_poh;
    wire [63:0] egr_data [0:3];
    wire [3:0]  alm_path;
    wire [3:0]  alm_tc;
    wire [3:0]  alm_frame;
    wire        ring_out_valid;
    wire        ring_out_resp;
    wire        ring_out_write;
    wire        ring_out_err;
    wire [19:0] ring_out_addr;
    wire [31:0] ring_out_data;
    wire [8:0]  scan_out;

    tcm_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ing0_valid     (1'b0),
        .ing0_sof       (1'b0),
        .ing0_toh       (1'b0),
        .ing0_poh       (1'b0),
        .ing0_data      (64'h0),
        .ing1_valid     (1'b0),
        .ing1_sof       (1'b0),
        .ing1_toh       (1'b0),
        .ing1_poh       (1'b0),
        .ing1_data      (64'h0),
        .ing2_valid     (1'b0),
        .ing2_sof       (1'b0),
        .ing2_toh       (1'b0),
        .ing2_poh       (1'b0),
        .ing2_data      (64'h0),
        .ing3_valid     (1'b0),
        .ing3_sof       (1'b0),
        .ing3_toh       (1'b0),
        .ing3_poh       (1'b0),
        .ing3_data      (64'h0),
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
        .fsync          (1'b0),
        .sec_tick       (1'b0),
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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'h0),
        .scan_out       (scan_out)
    );

    // every control output in one vector
    wire [37:0] control = {egr_valid, egr_sof, egr_toh, egr_poh, alm_path, alm_tc, alm_frame,
                           ring_out_valid, ring_out_resp, ring_out_write, ring_out_err, scan_out};

    integer unknown = 0;
    integer shown = 0;
    reg checking = 1'b0;

    always @(negedge clk) begin
        if (checking && ^control === 1'bx) begin
            unknown = unknown + 1;
            if (shown < 10) begin
                shown = shown + 1;
                $display("%0t unknown control output: egr valid %b sof %b toh %b poh %b, alm %b %b %b, ring_out %b%b%b%b, scan_out %b",
                         $time, egr_valid, egr_sof, egr_toh, egr_poh, alm_path, alm_tc, alm_frame,
                         ring_out_valid, ring_out_resp, ring_out_write, ring_out_err, scan_out);
            end
        end
    end

    // One ring read, used to see INIT_DONE. Returns {err, data}, or all ones when no answer came.
    task ring_read(input [19:0] address, output [32:0] answer);
        integer wait_cycles;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_resp = 1'b0;
            ring_in_write = 1'b0;
            ring_in_addr = address;
            ring_in_data = 32'h0;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            answer = {33{1'b1}};
            wait_cycles = 0;
            while (wait_cycles < 400) begin
                if (ring_out_valid === 1'b1 && ring_out_resp === 1'b1 && ring_out_addr === address) begin
                    answer = {ring_out_err, ring_out_data};
                    wait_cycles = 400;
                end else if (ring_out_valid === 1'b1 && ring_out_resp === 1'b0) begin
                    answer = {33{1'b1}};
                    wait_cycles = 400;
                end
                wait_cycles = wait_cycles + 1;
                @(negedge ring_clk);
            end
        end
    endtask

    integer i;
    reg [32:0] answer;
    reg [19:0] address;
    reg [1:0] port;
    integer not_ready = 0;

    initial begin
        // minimum reset: 24 core cycles and 4 ring cycles
        repeat (24) @(posedge clk);
        repeat (4) @(posedge ring_clk);
        #0.1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;

        // the initialization walk must have ended everywhere by now
        for (i = 0; i < 5; i = i + 1) begin
            port = i - 1;
            address = (i == 0) ? 20'h0_0001 : {2'b01, port, 16'h0001};
            ring_read(address, answer);
            if (answer[32] !== 1'b0 || answer[0] !== 1'b1) begin
                not_ready = not_ready + 1;
                $display("STATUS at %05h reads %b: initialization not done", address, answer);
            end
        end

        repeat (CHECK_CYCLES) @(posedge clk);
        if (unknown == 0 && not_ready == 0) begin
            $display("fourstate PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
        end else begin
            $display("fourstate FAIL: %0d cycles with an unknown control output, %0d partitions not ready",
                     unknown, not_ready);
        end
        $finish;
    end

endmodule
