`timescale 1ns/1ps

// Memory wrappers, clock gate and synchronizers against their expected behaviour
module wrappers_tb;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
        if (seen !== wanted) begin
            errors++;
            if (errors <= 4) begin
                $display("      %s: got %h, expected %h", what, seen, wanted);
            end
        end
    endtask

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

    // two-port register file wrapper
    logic        rf_rd_en = 1'b0;
    logic [6:0]  rf_rd_addr = '0;
    logic [63:0] rf_rd_data;
    logic        rf_wr_en = 1'b0;
    logic [6:0]  rf_wr_addr = '0;
    logic [63:0] rf_wr_data = '0;
    logic [63:0] rf_expected [128];

    sram_rf_128x64 u_rf (
        .clk     (clk),
        .rd_en   (rf_rd_en),
        .rd_addr (rf_rd_addr),
        .rd_data (rf_rd_data),
        .wr_en   (rf_wr_en),
        .wr_addr (rf_wr_addr),
        .wr_data (rf_wr_data)
    );

    // register file model with its write mask
    logic        mask_ren = 1'b0;
    logic [6:0]  mask_raddr = '0;
    logic [63:0] mask_rdata;
    logic        mask_wen = 1'b0;
    logic [6:0]  mask_waddr = '0;
    logic [63:0] mask_wdata = '0;
    logic [63:0] mask_wmask = '0;
    logic [63:0] mask_expected [8];

    fakeregfile_128x64 u_mask (
        .rdata_out (mask_rdata),
        .wdata_in  (mask_wdata),
        .raddr_in  (mask_raddr),
        .waddr_in  (mask_waddr),
        .wmask_in  (mask_wmask),
        .wen_in    (mask_wen),
        .ren_in    (mask_ren),
        .wclk      (clk),
        .rclk      (clk)
    );

    // single-port wrappers, all four on one stimulus
    logic         sp_en = 1'b0;
    logic         sp_we = 1'b0;
    logic [7:0]   sp_addr = '0;
    logic [255:0] sp_wdata = '0;
    logic [127:0] sp_rdata_128;
    logic [63:0]  sp_rdata_64;
    logic [31:0]  sp_rdata_32;
    logic [255:0] sp_rdata_256;
    logic [255:0] sp_expected [256];

    sram_sp_256x128 u_sp_128 (
        .clk   (clk),
        .en    (sp_en),
        .we    (sp_we),
        .addr  (sp_addr),
        .wdata (sp_wdata[127:0]),
        .rdata (sp_rdata_128)
    );

    sram_sp_256x64 u_sp_64 (
        .clk   (clk),
        .en    (sp_en),
        .we    (sp_we),
        .addr  (sp_addr),
        .wdata (sp_wdata[63:0]),
        .rdata (sp_rdata_64)
    );

    sram_sp_256x32 u_sp_32 (
        .clk   (clk),
        .en    (sp_en),
        .we    (sp_we),
        .addr  (sp_addr),
        .wdata (sp_wdata[31:0]),
        .rdata (sp_rdata_32)
    );

    sram_sp_256x256 u_sp_256 (
        .clk   (clk),
        .en    (sp_en),
        .we    (sp_we),
        .addr  (sp_addr),
        .wdata (sp_wdata),
        .rdata (sp_rdata_256)
    );

    // clock gate with a free and a gated register
    logic        gate_enable = 1'b0;
    logic        gate_test_enable = 1'b0;
    logic        gated_clk;
    int          gated_edges = 0;
    logic [15:0] free_count = '0;
    logic [15:0] gated_sample = '0;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    // second gate whose enable comes from a register on the same clock
    logic enable_next = 1'b0;
    logic enable_registered = 1'b0;
    logic registered_gated_clk;
    int   registered_edges = 0;

    always_ff @(posedge clk) begin
        enable_registered <= enable_next;
    end

    clock_gate u_gate_registered (
        .clk         (clk),
        .enable      (enable_registered),
        .test_enable (1'b0),
        .gated_clk   (registered_gated_clk)
    );

    always @(posedge registered_gated_clk) begin
        registered_edges++;
    end

    always_ff @(posedge clk) begin
        free_count <= free_count + 16'd1;
    end

    always_ff @(posedge gated_clk) begin
        gated_sample <= free_count;
    end

    // synchronizers
    logic sync_d = 1'b0;
    logic sync_q2;
    logic sync_q3;
    logic raw_reset_n = 1'b1;
    logic reset_n;

    bit_sync u_sync_2 (
        .clk (clk),
        .d   (sync_d),
        .q   (sync_q2)
    );

    bit_sync #(
        .STAGES (3)
    ) u_sync_3 (
        .clk (clk),
        .d   (sync_d),
        .q   (sync_q3)
    );

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_raw (raw_reset_n),
        .rst_n     (reset_n)
    );

    // One step of every bus: inputs change on the falling edge and outputs are
    // checked on the next one, so no input moves near a rising edge.
    task automatic next_cycle();
        @(negedge clk);
    endtask

    task automatic rf_idle();
        rf_rd_en = 1'b0;
        rf_wr_en = 1'b0;
    endtask

    task automatic rf_write(input logic [6:0] addr, input logic [63:0] data);
        rf_rd_en = 1'b0;
        rf_wr_en = 1'b1;
        rf_wr_addr = addr;
        rf_wr_data = data;
        next_cycle();
        rf_idle();
        rf_expected[addr] = data;
    endtask

    task automatic rf_read(input logic [6:0] addr, output logic [63:0] data);
        rf_rd_en = 1'b1;
        rf_wr_en = 1'b0;
        rf_rd_addr = addr;
        next_cycle();
        rf_idle();
        data = rf_rd_data;
    endtask

    task automatic mask_write(input logic [6:0] addr, input logic [63:0] data, input logic [63:0] mask);
        mask_ren = 1'b0;
        mask_wen = 1'b1;
        mask_waddr = addr;
        mask_wdata = data;
        mask_wmask = mask;
        next_cycle();
        mask_wen = 1'b0;
    endtask

    task automatic mask_read(input logic [6:0] addr, output logic [63:0] data);
        mask_ren = 1'b1;
        mask_wen = 1'b0;
        mask_raddr = addr;
        next_cycle();
        mask_ren = 1'b0;
        data = mask_rdata;
    endtask

    task automatic sp_idle();
        sp_en = 1'b0;
        sp_we = 1'b0;
    endtask

    task automatic sp_write(input logic [7:0] addr, input logic [255:0] data);
        sp_en = 1'b1;
        sp_we = 1'b1;
        sp_addr = addr;
        sp_wdata = data;
        next_cycle();
        sp_idle();
        sp_expected[addr] = data;
    endtask

    task automatic sp_read_check(input string what, input logic [7:0] addr);
        sp_en = 1'b1;
        sp_we = 1'b0;
        sp_addr = addr;
        next_cycle();
        sp_idle();
        expect_equal({what, " 256x128"}, {128'd0, sp_rdata_128}, {128'd0, sp_expected[addr][127:0]});
        expect_equal({what, " 256x64"}, {192'd0, sp_rdata_64}, {192'd0, sp_expected[addr][63:0]});
        expect_equal({what, " 256x32"}, {224'd0, sp_rdata_32}, {224'd0, sp_expected[addr][31:0]});
        expect_equal({what, " 256x256"}, sp_rdata_256, sp_expected[addr]);
    endtask

    function automatic logic [63:0] random_64();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [255:0] random_256();
        return {random_64(), random_64(), random_64(), random_64()};
    endfunction

    // gated edges seen over a number of cycles
    task automatic count_gated(input int cycles, output int edges);
        int start;
        start = gated_edges;
        repeat (cycles) begin
            next_cycle();
        end
        edges = gated_edges - start;
    endtask

    initial begin
        #200us;
        $display("FAIL  watchdog at %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        logic [63:0]  word;
        logic [63:0]  old_word;
        logic [63:0]  first_word;
        logic [63:0]  mask;
        logic [255:0] wide_word;
        logic [255:0] held_word;
        logic [6:0]   rf_addr;
        logic [2:0]   mask_addr;
        logic [7:0]   sp_address;
        logic [15:0]  previous_count;
        int           edges;
        int           expected_edges;
        logic         level;

        next_cycle();

        // register file: every address written, then read back
        for (int a = 0; a < 128; a++) begin
            rf_write(7'(a), random_64());
        end
        for (int a = 0; a < 128; a++) begin
            rf_read(7'(a), word);
            expect_equal("rf read back", {192'd0, word}, {192'd0, rf_expected[a]});
        end
        close_group("128x64 write and read back");

        // read and write of one address on the same edge
        rf_addr = 7'd37;
        old_word = rf_expected[rf_addr];
        word = ~old_word;
        rf_rd_en = 1'b1;
        rf_rd_addr = rf_addr;
        rf_wr_en = 1'b1;
        rf_wr_addr = rf_addr;
        rf_wr_data = word;
        next_cycle();
        rf_idle();
        expect_equal("rf read during write", {192'd0, rf_rd_data}, {192'd0, old_word});
        rf_expected[rf_addr] = word;
        rf_read(rf_addr, word);
        expect_equal("rf read after write", {192'd0, word}, {192'd0, rf_expected[rf_addr]});
        close_group("128x64 read during write returns the old word");

        // reads and writes of different addresses on one edge
        for (int a = 0; a < 16; a++) begin
            rf_rd_en = 1'b1;
            rf_rd_addr = 7'(a);
            rf_wr_en = 1'b1;
            rf_wr_addr = 7'(a + 64);
            rf_wr_data = random_64();
            next_cycle();
            rf_idle();
            expect_equal("rf concurrent read", {192'd0, rf_rd_data}, {192'd0, rf_expected[a]});
            rf_expected[a + 64] = rf_wr_data;
        end
        for (int a = 64; a < 80; a++) begin
            rf_read(7'(a), word);
            expect_equal("rf concurrent write", {192'd0, word}, {192'd0, rf_expected[a]});
        end
        close_group("128x64 read and write of different words together");

        // a second write replaces the word, it is not merged
        rf_addr = 7'd90;
        first_word = 64'hF0F0_A5A5_0F0F_5A5A;
        rf_write(rf_addr, first_word);
        rf_write(rf_addr, ~first_word);
        rf_read(rf_addr, word);
        expect_equal("rf second write", {192'd0, word}, {192'd0, ~first_word});
        rf_write(rf_addr, 64'd0);
        rf_read(rf_addr, word);
        expect_equal("rf write of zero", {192'd0, word}, 256'd0);
        close_group("128x64 write replaces the old word");

        // read data holds while idle and while other writes go on
        rf_read(7'd11, old_word);
        repeat (3) begin
            next_cycle();
            expect_equal("rf idle hold", {192'd0, rf_rd_data}, {192'd0, old_word});
        end
        rf_write(7'd11, ~old_word);
        expect_equal("rf hold over write", {192'd0, rf_rd_data}, {192'd0, old_word});
        close_group("128x64 read data holds without rd_en");

        // write mask on the model itself
        for (int a = 0; a < 8; a++) begin
            mask_expected[a] = random_64();
            mask_write(7'(a), mask_expected[a], '1);
        end
        mask_write(7'd3, 64'd0, 64'h0000_0000_FFFF_0000);
        mask_expected[3] = mask_expected[3] & ~64'h0000_0000_FFFF_0000;
        for (int n = 0; n < 40; n++) begin
            mask_addr = 3'($urandom_range(7));
            word = random_64();
            mask = random_64();
            mask_write({4'd0, mask_addr}, word, mask);
            mask_expected[mask_addr] = (mask_expected[mask_addr] & ~mask) | (word & mask);
        end
        mask_write(7'd5, '1, 64'd0);
        for (int a = 0; a < 8; a++) begin
            mask_read(7'(a), word);
            expect_equal("mask read back", {192'd0, word}, {192'd0, mask_expected[a]});
        end
        close_group("128x64 write mask");

        // single-port macros: every address written, then read back
        for (int a = 0; a < 256; a++) begin
            sp_write(8'(a), random_256());
        end
        for (int a = 0; a < 256; a++) begin
            sp_read_check("sp read back", 8'(a));
        end
        close_group("256-word macros write and read back");

        // a second write replaces the word, it is not merged
        sp_address = 8'd201;
        wide_word = random_256();
        sp_write(sp_address, wide_word);
        sp_write(sp_address, ~wide_word);
        sp_read_check("sp second write", sp_address);
        sp_write(sp_address, 256'd0);
        sp_read_check("sp write of zero", sp_address);
        close_group("256-word macros write replaces the old word");

        // read data holds while idle and over a write
        sp_read_check("sp hold setup", 8'd17);
        held_word = sp_rdata_256;
        repeat (2) begin
            next_cycle();
        end
        sp_write(8'd17, ~held_word);
        expect_equal("sp hold over write", sp_rdata_256, held_word);
        expect_equal("sp hold 256x32", {224'd0, sp_rdata_32}, {224'd0, held_word[31:0]});
        close_group("256-word macros read data holds without a read");

        // closed gate
        gate_enable = 1'b0;
        gate_test_enable = 1'b0;
        next_cycle();
        count_gated(8, edges);
        expect_equal("closed gate edges", 256'(edges), 256'd0);
        close_group("clock gate closed passes no edge");

        // open by enable or by test enable
        gate_enable = 1'b1;
        count_gated(8, edges);
        expect_equal("enable edges", 256'(edges), 256'd8);
        gate_enable = 1'b0;
        gate_test_enable = 1'b1;
        count_gated(8, edges);
        expect_equal("test enable edges", 256'(edges), 256'd8);
        gate_enable = 1'b1;
        count_gated(4, edges);
        expect_equal("both enables edges", 256'(edges), 256'd4);
        gate_enable = 1'b0;
        gate_test_enable = 1'b0;
        count_gated(4, edges);
        expect_equal("closed again edges", 256'(edges), 256'd0);
        close_group("clock gate opens for enable or test enable");

        // random enables, one cycle at a time
        expected_edges = 0;
        edges = gated_edges;
        for (int n = 0; n < 64; n++) begin
            gate_enable = 1'($urandom_range(1));
            gate_test_enable = ($urandom_range(7) == 0);
            if (gate_enable || gate_test_enable) begin
                expected_edges++;
            end
            next_cycle();
        end
        gate_enable = 1'b0;
        gate_test_enable = 1'b0;
        expect_equal("random enable edges", 256'(gated_edges - edges), 256'(expected_edges));
        close_group("clock gate follows the enable of each cycle");

        // enable moving while the clock is high must not cut or add a pulse
        next_cycle();
        @(posedge clk);
        #1;
        gate_enable = 1'b1;
        #2;
        expect_equal("enable raised while high", {255'd0, gated_clk}, 256'd0);
        next_cycle();
        @(posedge clk);
        #1;
        gate_enable = 1'b0;
        #2;
        level = gated_clk;
        expect_equal("enable dropped while high", {255'd0, level}, 256'd1);
        next_cycle();
        #1;
        expect_equal("low after the pulse", {255'd0, gated_clk}, 256'd0);
        close_group("clock gate ignores the enable while the clock is high");

        // a gated register sees the value a free register had before the edge
        gate_enable = 1'b1;
        repeat (4) begin
            next_cycle();
            previous_count = free_count - 16'd1;
            expect_equal("gated sample", {240'd0, gated_sample}, {240'd0, previous_count});
        end
        gate_enable = 1'b0;
        close_group("gated register samples free register before its edge");

        // registered enable takes effect one edge after it is set
        expected_edges = 0;
        edges = registered_edges;
        level = 1'b0;
        for (int n = 0; n < 64; n++) begin
            if (level) begin
                expected_edges++;
            end
            enable_next = 1'($urandom_range(1));
            level = enable_next;
            next_cycle();
        end
        enable_next = 1'b0;
        if (level) begin
            expected_edges++;
        end
        next_cycle();
        next_cycle();
        expect_equal("registered enable edges", 256'(registered_edges - edges), 256'(expected_edges));
        close_group("clock gate with an enable register on the same clock");

        // synchronizers
        next_cycle();
        sync_d = 1'b1;
        next_cycle();
        expect_equal("2 stages after 1 edge", {255'd0, sync_q2}, 256'd0);
        next_cycle();
        expect_equal("2 stages after 2 edges", {255'd0, sync_q2}, 256'd1);
        expect_equal("3 stages after 2 edges", {255'd0, sync_q3}, 256'd0);
        next_cycle();
        expect_equal("3 stages after 3 edges", {255'd0, sync_q3}, 256'd1);
        sync_d = 1'b0;
        next_cycle();
        next_cycle();
        expect_equal("2 stages fall", {255'd0, sync_q2}, 256'd0);
        close_group("bit_sync delays by its stage count");

        raw_reset_n = 1'b0;
        next_cycle();
        expect_equal("assert after 1 edge", {255'd0, reset_n}, 256'd1);
        next_cycle();
        expect_equal("assert after 2 edges", {255'd0, reset_n}, 256'd0);
        raw_reset_n = 1'b1;
        next_cycle();
        expect_equal("release after 1 edge", {255'd0, reset_n}, 256'd0);
        next_cycle();
        expect_equal("release after 2 edges", {255'd0, reset_n}, 256'd1);
        close_group("reset_sync asserts and releases in two edges");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
