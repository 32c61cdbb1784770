// Latch-based clock gate from the kit
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // ICGx5 has the pin loads and enable setup of ICGx1 but half its output slew into a clock root net.
    ICGx5_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
