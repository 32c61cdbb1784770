`timescale 1ns/1ps

// Each of the four same-group assertions of b3_parity, tripped on its own
module b3_assert_tb;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic [6:0]  parity_read_group = 7'd5;
    logic        partial_read = 1'b0;
    logic        compensation_read = 1'b0;
    logic [6:0]  parity_update_group = 7'd5;
    logic        partial_update = 1'b0;
    logic        compensation_update = 1'b0;
    logic [63:0] partial_old;
    logic [63:0] compensation_old;
    logic [23:0] acc_rd_data;
    logic        init_active = 1'b0;

    b3_parity #(
        .ACC_PATHS (24)
    ) u_parity (
        .clk                 (clk),
        .init_active         (init_active),
        .init_addr           (7'd0),
        .parity_read_group   (parity_read_group),
        .partial_read        (partial_read),
        .compensation_read   (compensation_read),
        .parity_update_group (parity_update_group),
        .parity_update_data  (64'd0),
        .partial_update      (partial_update),
        .partial_restart     (1'b0),
        .compensation_update (compensation_update),
        .compensation_delta  (64'd0),
        .partial_old         (partial_old),
        .compensation_old    (compensation_old),
        .acc_clear           (1'b0),
        .acc_add_en          (3'b000),
        .acc_add_index       (21'd0),
        .acc_add_data        (24'd0),
        .acc_rd_index        (21'd0),
        .acc_rd_data         (acc_rd_data)
    );

    // case 1 and 3: read and update of group 5 in one cycle (stage 3 against
    // stage 4); case 2 and 4: the read one cycle after the update (stage 3
    // against the stage 5 write)
    initial begin
        int test_case;
        test_case = 1;
        void'($value$plusargs("case=%d", test_case));

        // The checks start once a memory initialisation has ended
        @(negedge clk);
        init_active = 1'b1;
        @(negedge clk);
        init_active = 1'b0;
        repeat (3) @(negedge clk);
        if (test_case == 1 || test_case == 2) begin
            partial_update = 1'b1;
            partial_read = test_case == 1;
        end else begin
            compensation_update = 1'b1;
            compensation_read = test_case == 3;
        end
        @(negedge clk);
        partial_update = 1'b0;
        compensation_update = 1'b0;
        partial_read = test_case == 2;
        compensation_read = test_case == 4;
        @(negedge clk);
        partial_read = 1'b0;
        compensation_read = 1'b0;
        repeat (3) @(negedge clk);
        $display("no assertion fired");
        $finish;
    end

endmodule
