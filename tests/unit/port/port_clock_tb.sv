`timescale 1ns/1ps

// port_clock: reset through a closed gate, wake from each pin in the same cycle, busy and test mode
module port_clock_tb;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    logic       rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       ing_valid = 1'b0;
    logic       fsync = 1'b0;
    logic       sec_tick = 1'b0;
    logic       reg_req = 1'b0;
    logic [5:0] busy = '0;
    logic       clk_gated;
    logic       rst;

    port_clock #(
        .BUSY_WIDTH (6)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .ing_valid (ing_valid),
        .fsync     (fsync),
        .sec_tick  (sec_tick),
        .reg_req   (reg_req),
        .busy      (busy),
        .clk_gated (clk_gated),
        .rst       (rst)
    );

    // A port register behind the gate and a reset flop, as in the units
    logic [7:0] port_data = '0;
    logic [7:0] captured;
    logic       cleared;
    int         gated_edges = 0;

    always_ff @(posedge clk_gated) begin
        captured <= port_data;
        gated_edges <= gated_edges + 1;
        if (rst) begin
            cleared <= 1'b1;
        end
    end

    int passed = 0;
    int failed = 0;
    int errors = 0;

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

    // Drive one pin for one cycle with a new word and check it was captured by that edge alone
    task automatic wake(input int pin, input logic [7:0] word);
        int edges_before;
        @(negedge clk);
        edges_before = gated_edges;
        port_data = word;
        case (pin)
            0: ing_valid = 1'b1;
            1: fsync = 1'b1;
            2: sec_tick = 1'b1;
            default: reg_req = 1'b1;
        endcase
        @(negedge clk);
        ing_valid = 1'b0;
        fsync = 1'b0;
        sec_tick = 1'b0;
        reg_req = 1'b0;
        port_data = ~word;
        repeat (5) @(negedge clk);
        if (captured !== word) begin
            note($sformatf("pin %0d: captured %h, expected %h", pin, captured, word));
        end
        if (gated_edges != edges_before + 1) begin
            note($sformatf("pin %0d: %0d gated edges, expected 1", pin, gated_edges - edges_before));
        end
    endtask

    initial begin
        int edges_before;

        // Reset with no traffic reaches the gated flops
        cleared = 1'b0;
        repeat (24) @(negedge clk);
        if (rst !== 1'b1) begin
            note($sformatf("synchronized reset is %b during rst_n", rst));
        end
        if (cleared !== 1'b1) begin
            note("no gated edge saw the reset");
        end
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (rst !== 1'b0) begin
            note($sformatf("reset still %b three cycles after release", rst));
        end
        close_group("reset opens the gate with no traffic");

        // Idle: the gate stays closed
        edges_before = gated_edges;
        repeat (40) @(negedge clk);
        if (gated_edges != edges_before) begin
            note($sformatf("%0d gated edges while idle", gated_edges - edges_before));
        end
        close_group("no gated edge while idle");

        // Each wake pin opens the gate on the edge that captures its word
        wake(0, 8'hA1);
        wake(1, 8'hB2);
        wake(2, 8'hC3);
        wake(3, 8'hD4);
        close_group("each pin's first word is captured in its own cycle");

        // Each busy term holds the gate open while it is high
        for (int term = 0; term < 6; term++) begin
            @(negedge clk);
            edges_before = gated_edges;
            busy[term] = 1'b1;
            repeat (7) @(negedge clk);
            busy[term] = 1'b0;
            repeat (4) @(negedge clk);
            if (gated_edges != edges_before + 7) begin
                note($sformatf("busy bit %0d: %0d edges, expected 7", term, gated_edges - edges_before));
            end
        end
        close_group("busy terms keep the gate open");

        // Test mode forces the gate open
        @(negedge clk);
        edges_before = gated_edges;
        test_mode = 1'b1;
        repeat (9) @(negedge clk);
        test_mode = 1'b0;
        repeat (4) @(negedge clk);
        if (gated_edges != edges_before + 9) begin
            note($sformatf("test mode: %0d edges, expected 9", gated_edges - edges_before));
        end
        close_group("test_mode opens the gate");

        // A second reset while idle
        @(negedge clk);
        cleared = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        if (cleared !== 1'b1) begin
            note("reset in an idle period reached no gated flop");
        end
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        close_group("reset in an idle period");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
