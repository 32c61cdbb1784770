// B3 partials and compensation of the 96 lane groups, and the accumulator bank.
// The lane reads both macros in stage 3, this unit forms the new words in
// stage 4 from the read data (partial XOR data, or a restart from the J1 bytes,
// and compensation XOR the lane's delta, which is a G1 or N1 change, or the
// old word itself to clear it at B3), and writes them from registers
// in stage 5. The initialization walk zeroes both macros through the same
// write registers.
module b3_parity #(
    parameter int ACC_PATHS = 48
) (
    input  logic        clk,

    input  logic        init_active,
    input  logic [6:0]  init_addr,

    // stage 3 reads
    input  logic [6:0]  parity_read_group,
    input  logic        partial_read,
    input  logic        compensation_read,

    // stage 4 updates
    input  logic [6:0]  parity_update_group,
    input  logic [63:0] parity_update_data,
    input  logic        partial_update,
    input  logic        partial_restart,
    input  logic        compensation_update,
    input  logic [63:0] compensation_delta,
    output logic [63:0] partial_old,
    output logic [63:0] compensation_old,

    // accumulator bank
    input  logic        acc_clear,
    input  logic [2:0]  acc_add_en,
    input  logic [20:0] acc_add_index,
    input  logic [23:0] acc_add_data,
    input  logic [20:0] acc_rd_index,
    output logic [23:0] acc_rd_data
);

    // stage 5 write registers
    logic        partial_write;
    logic        compensation_write;
    logic [6:0]  write_group;
    logic [63:0] partial_write_data;
    logic [63:0] compensation_write_data;

    logic [63:0] partial_next;
    logic [63:0] compensation_next;

    assign partial_next      = partial_restart ? parity_update_data : partial_old ^ parity_update_data;
    assign compensation_next = compensation_old ^ compensation_delta;

    // The last walk address (255) lands one cycle after the walk, possibly
    // after the clock gate has closed. It repeats address 127, which no group
    // uses, so a late or lost copy changes nothing.
    always_ff @(posedge clk) begin
        partial_write           <= init_active | partial_update;
        compensation_write      <= init_active | compensation_update;
        write_group             <= init_active ? init_addr : parity_update_group;
        partial_write_data      <= init_active ? 64'd0 : partial_next;
        compensation_write_data <= init_active ? 64'd0 : compensation_next;
    end

    sram_rf_128x64 u_partial (
        .clk     (clk),
        .rd_en   (partial_read),
        .rd_addr (parity_read_group),
        .rd_data (partial_old),
        .wr_en   (partial_write),
        .wr_addr (write_group),
        .wr_data (partial_write_data)
    );

    sram_rf_128x64 u_compensation (
        .clk     (clk),
        .rd_en   (compensation_read),
        .rd_addr (parity_read_group),
        .rd_data (compensation_old),
        .wr_en   (compensation_write),
        .wr_addr (write_group),
        .wr_data (compensation_write_data)
    );

    // Within a good frame a group comes back only after 96 valid words, and
    // the frame checks stop every update from the first bad word on, so a
    // read never meets a write of its own group still in flight. There is
    // no bypass, and these assertions hold that claim.
    // The checks wait until a memory initialisation, which follows every
    // reset, has run to its end: gate-level runs start every register at a
    // random value. The initial values are for simulation; only the checks
    // read them.
    logic init_seen = 1'b0;
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        if (init_active) begin
            init_seen <= 1'b1;
        end
        if (init_seen && !init_active) begin
            checks_on <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (checks_on && partial_read == 1'b1) begin
            assert (!(partial_update && parity_update_group == parity_read_group));
            assert (!(partial_write && write_group == parity_read_group));
        end
        if (checks_on && compensation_read == 1'b1) begin
            assert (!(compensation_update && parity_update_group == parity_read_group));
            assert (!(compensation_write && write_group == parity_read_group));
        end
    end

    b3_accumulators #(
        .ACC_PATHS (ACC_PATHS)
    ) u_accumulators (
        .clk        (clk),
        .clear      (acc_clear),
        .add_enable (acc_add_en),
        .add_index  (acc_add_index),
        .add_data   (acc_add_data),
        .read_index (acc_rd_index),
        .read_data  (acc_rd_data)
    );

endmodule
