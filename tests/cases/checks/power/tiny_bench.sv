// Clock and system inputs for the small flat case; +quiet holds the inputs
module power_activity;
    tiny_bench bench ();
endmodule

module tiny_bench;
    logic clk = 1'b0;
    logic fsync = 1'b0;
    logic sec_tick = 1'b0;
    wire  alm_path;
    string file;

    tcm_top dut (.clk(clk), .fsync(fsync), .sec_tick(sec_tick), .alm_path(alm_path));

    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("saif=%s", file)) begin
            $fatal(1, "tiny_bench: no +saif");
        end
        $dumpfile(file);
        $dumpvars(0, dut);
        repeat (200) begin
            @(negedge clk);
            if (!$test$plusargs("quiet")) begin
                fsync = $urandom_range(1);
                sec_tick = $urandom_range(1);
            end
        end
        $finish;
    end
endmodule
