`timescale 1ns/1ps

// A read of a group whose update is still in flight must trip the assertion
module b3_hazard_tb;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic        init_active = 1'b0;
    logic [6:0]  init_addr = '0;
    logic [6:0]  parity_read_group = '0;
    logic        partial_read = 1'b0;
    logic        compensation_read = 1'b0;
    logic [6:0]  parity_update_group = '0;
    logic [63:0] parity_update_data = '0;
    logic        partial_update = 1'b0;
    logic        partial_restart = 1'b0;
    logic        compensation_update = 1'b0;
    logic [63:0] compensation_delta = '0;
    logic [63:0] partial_old;
    logic [63:0] compensation_old;
    logic [23:0] acc_rd_data;

    b3_parity u_parity (
        .clk                 (clk),
        .init_active         (init_active),
        .init_addr           (init_addr),
        .parity_read_group   (parity_read_group),
        .partial_read        (partial_read),
        .compensation_read   (compensation_read),
        .parity_update_group (parity_update_group),
        .parity_update_data  (parity_update_data),
        .partial_update      (partial_update),
        .partial_restart     (partial_restart),
        .compensation_update (compensation_update),
        .compensation_delta  (compensation_delta),
        .partial_old         (partial_old),
        .compensation_old    (compensation_old),
        .acc_clear           (1'b0),
        .acc_add_en          (3'b000),
        .acc_add_index       (21'd0),
        .acc_add_data        (24'd0),
        .acc_rd_index        (21'd0),
        .acc_rd_data         (acc_rd_data)
    );

    // Group 5 is read in stage 3 while group 5 is updated in stage 4, as
    // two words of one group on consecutive cycles would do.
    initial begin
        // The checks start once a memory initialisation has ended
        @(negedge clk);
        init_active = 1'b1;
        @(negedge clk);
        init_active = 1'b0;
        repeat (3) @(negedge clk);
        parity_read_group = 7'd5;
        partial_read = 1'b1;
        @(negedge clk);
        partial_read = 1'b0;
        partial_update = 1'b1;
        parity_update_group = 7'd5;
        parity_read_group = 7'd5;
        partial_read = 1'b1;
        @(negedge clk);
        partial_read = 1'b0;
        partial_update = 1'b0;
        repeat (3) @(negedge clk);
        $display("no assertion fired");
        $finish;
    end

endmodule
