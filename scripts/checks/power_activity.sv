// Testbench shell that records the activity of one bench run for power
module power_activity;

    tcm_tb bench ();

    real   from_ns;
    real   to_ns;
    string file;

    // Ports of the design alone, for finding the quiet spans of a run
    initial begin
        if ($value$plusargs("ports_vcd=%s", file)) begin
            $dumpfile(file);
            $dumpvars(1, bench.dut);
        end
    end

    // Every net of the design over one window. Verilator's SAIF counts toggles
    // and high time from $dumpvars on but states the whole run as its
    // duration, so the run stops at the window's end and activity.py divides
    // by the window alone.
    initial begin
        if ($value$plusargs("saif=%s", file)) begin
            if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
                $fatal(1, "power_activity: +saif needs +from_ns and +to_ns");
            end
            #(from_ns * 1ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            #((to_ns - from_ns) * 1ns);
            $display("power_activity: window %0.1f to %0.1f ns recorded", from_ns, to_ns);
            $finish;
        end
    end

endmodule
