// Shift of a random pattern through every scan chain of a netlist
`timescale 1ps / 1ps

module scan_tb #(
    parameter int CLOCK_PERIOD = 10000,
    parameter int RING_PERIOD  = 10000,
    parameter int SEED         = 1
);

    `include "scan_chains.svh"

    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > result) begin
                result = LENGTH[chain];
            end
        end
        return result;
    endfunction

    // Every chain shifts for twice the longest chain, so that the whole
    // pattern of even the longest one passes each of its flops.
    localparam int CYCLES = 2 * longest() + 16;

    logic              clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    // Shift clocks of the shift mode, both rising at time 0 plus half a period
    always #(CLOCK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    bit pattern [CHAINS][CYCLES];
    int checked [CHAINS];
    int errors [CHAINS];
    int finished = 0;

    initial begin
        void'($urandom(SEED));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = 1'($urandom);
            end
        end
    end

    // One process a chain on the chain's own clock. A bit goes in while the
    // clock is low, and scan_out is read a quarter period after the falling
    // edge, when a lockup latch at the end of a chain is open and settled.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        task automatic shift_cycle(input int cycle);
            bit expected;
            if (cycle >= LENGTH[chain]) begin
                expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 5) begin
                        $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle,
                                 scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
            end
            scan_in[chain] = pattern[chain][cycle];
        endtask

        initial begin
            #1;
            scan_in[chain] = pattern[chain][0];
            for (int cycle = 1; cycle < CYCLES; cycle++) begin
                if (RING_CLOCK[chain]) begin
                    @(negedge ring_clk);
                    #(RING_PERIOD / 4);
                end else begin
                    @(negedge clk);
                    #(CLOCK_PERIOD / 4);
                end
                shift_cycle(cycle);
            end
            finished++;
        end
    end

    initial begin
        int failed;
        wait (finished == CHAINS);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, %0s, %0d bits checked, %0d wrong: %0s", chain,
                     LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted", checked[chain],
                     errors[chain], errors[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
            if (errors[chain] != 0 || checked[chain] == 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("scan shift PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
