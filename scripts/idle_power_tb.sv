// Activity windows of the workload

module idle_power_tb;
    timeunit 1ns;
    timeprecision 1ps;

    ssw_tb bench ();

    string vcd_file;
    int    busy_first;
    int    busy_last;
    real   idle_start_ns;
    real   idle_end_ns;
    int    results = 0;

    // Read the windows and start the dump switched off
    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) $fatal(1, "idle_power_tb: no +vcd= given");
        if (!$value$plusargs("busy_first=%d", busy_first)) $fatal(1, "idle_power_tb: no +busy_first= given");
        if (!$value$plusargs("busy_last=%d", busy_last)) $fatal(1, "idle_power_tb: no +busy_last= given");
        if (!$value$plusargs("idle_start_ns=%f", idle_start_ns)) $fatal(1, "idle_power_tb: no +idle_start_ns= given");
        if (!$value$plusargs("idle_end_ns=%f", idle_end_ns)) $fatal(1, "idle_power_tb: no +idle_end_ns= given");
        $dumpfile(vcd_file);
        $dumpvars(1, bench.dut);
        $dumpoff;
    end

    // Dump the busy window, from one position result to a later one
    always @(posedge bench.clk) begin
        if (bench.srv_pos_valid === 1'b1) begin
            results++;
            if (results == busy_first) begin
                $dumpon;
                $display("WINDOW busy start %0.3f ns at result %0d", $realtime, results);
            end
            if (results == busy_last) begin
                $dumpoff;
                $display("WINDOW busy end %0.3f ns at result %0d", $realtime, results);
            end
        end
    end

    // Dump the idle window, whose times come from the same workload on RTL
    initial begin
        #(idle_start_ns);
        $dumpon;
        $display("WINDOW idle start %0.3f ns", $realtime);
        #(idle_end_ns - idle_start_ns);
        $dumpoff;
        $display("WINDOW idle end %0.3f ns", $realtime);
    end
endmodule
