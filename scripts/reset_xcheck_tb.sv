// Four-state reset testbench of ssw

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam time CLK_PERIOD = 7.2727ns;
    localparam time PCLK_PERIOD = 20ns;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES = 400;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [47:0] adc_data = 48'h5A3C_96E1_0F72;
    logic        adc_valid = 1'b0;
    logic [12:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire  [23:0] wcs_freq_word;
    wire         wcs_freq_valid;
    wire  [15:0] srv_pos_err;
    wire  [8:0]  srv_pos_spiral;
    wire         srv_pos_valid;
    wire  [31:0] apb_rdata;
    wire         apb_ready;
    wire         apb_slverr;
    wire         apb_irq;

    ssw dut (.*);

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;

    // Drive known samples that change every cycle
    always @(negedge clk) begin
        adc_data <= {adc_data[46:0], adc_data[47] ^ adc_data[41]};
        adc_valid <= adc_data[5];
    end

    // Hold both resets, then release each on its own clock
    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
    end

    // Report the first unknown of each output
    int   unknowns = 0;
    int   checks = 0;
    logic checking_clk = 1'b0;
    logic checking_pclk = 1'b0;
    int   unknown_samples [string];
    int   all_samples [string];

    function automatic void sample(string name, logic [47:0] value, int width);
        logic [47:0] mask;
        mask = (48'd1 << width) - 1;
        checks++;
        all_samples[name]++;
        if ($isunknown(value & mask)) begin
            if (!unknown_samples.exists(name)) begin
                unknowns++;
                $display("reset_xcheck_tb: %s is %b at %0t ps", name, value[31:0] & mask[31:0], $time);
            end
            unknown_samples[name]++;
        end
    endfunction

    always @(negedge clk) begin
        if (checking_clk) begin
            sample("wcs_freq_word", 48'(wcs_freq_word), 24);
            sample("wcs_freq_valid", 48'(wcs_freq_valid), 1);
            sample("srv_pos_err", 48'(srv_pos_err), 16);
            sample("srv_pos_spiral", 48'(srv_pos_spiral), 9);
            sample("srv_pos_valid", 48'(srv_pos_valid), 1);
            sample("scan_out[6:0]", 48'(scan_out[6:0]), 7);
        end
    end

    always @(negedge pclk) begin
        if (checking_pclk) begin
            sample("apb_rdata", 48'(apb_rdata), 32);
            sample("apb_ready", 48'(apb_ready), 1);
            sample("apb_slverr", 48'(apb_slverr), 1);
            sample("apb_irq", 48'(apb_irq), 1);
            sample("scan_out[7]", 48'(scan_out[7]), 1);
        end
    end

    // Start checking a few cycles after each release
    initial begin
        wait (rst_n);
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking_clk = 1'b1;
    end

    initial begin
        wait (presetn);
        repeat (SETTLE_CYCLES) @(posedge pclk);
        checking_pclk = 1'b1;
    end

    // Read a few registers while the checks run
    task automatic apb_read(logic [12:0] address);
        @(negedge pclk);
        apb_addr = address;
        apb_sel = 1'b1;
        apb_write = 1'b0;
        @(negedge pclk);
        apb_enable = 1'b1;
        do @(posedge pclk); while (apb_ready !== 1'b1);
        $display("reset_xcheck_tb: read 0x%03h gives %h, slverr %b", address, apb_rdata, apb_slverr);
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    initial begin
        wait (checking_clk && checking_pclk);
        $display("reset_xcheck_tb: both resets released, checking from %0t ps", $time);
        repeat (10) @(negedge pclk);
        fork
            begin
                apb_read(13'h000);
                apb_read(13'h004);
                apb_read(13'h080);
            end
            begin
                repeat (100) @(negedge pclk);
                $display("reset_xcheck_tb: an APB read did not end");
                unknowns++;
            end
        join_any
        disable fork;
        repeat (CHECK_CYCLES) @(negedge clk);
        foreach (unknown_samples[name]) begin
            $display("reset_xcheck_tb: %s unknown in %0d of %0d samples", name, unknown_samples[name],
                     all_samples[name]);
        end
        $display("reset_xcheck_tb: done, %0d samples, %0d outputs unknown", checks, unknowns);
        $finish;
    end

endmodule
