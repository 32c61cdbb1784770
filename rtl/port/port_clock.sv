// Partition clock root: one clock gate for the whole tree and the core reset synchronizer
module port_clock #(
    parameter int BUSY_WIDTH = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    input  logic                  ing_valid,
    input  logic                  fsync,
    input  logic                  sec_tick,
    input  logic                  reg_req,
    input  logic [BUSY_WIDTH-1:0] busy,

    output logic                  clk_gated,
    output logic                  rst
);

    // Free branch
    logic rst_n_sync;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst_n     (rst_n_sync)
    );

    assign rst = !rst_n_sync;

    // The ICG latch is open while clk is low, so a wake pin that settles before a rising edge lets
    // that edge through, and the port registers, all behind the gate, take the first word with it.
    logic enable;

    assign enable = ing_valid || fsync || sec_tick || reg_req || (|busy) || rst;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (clk_gated)
    );

endmodule
