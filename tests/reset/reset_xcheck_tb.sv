// Four-state reset testbench
`timescale 1ns / 1ps

// Partition driven as the top drives it
module reset_xcheck_band_tb;
    import ndc_pkg::*;

    logic                        clk_s;
    logic                        div_rst;
    logic                        rst_s;
    logic [LANES*SAMPLE_W-1:0]   din;
    logic                        din_valid;
    logic [LANES*SAMPLE_W-1:0]   nb_in;
    logic [LANES*SAMPLE_W-1:0]   nb_out;
    logic [LANES*SAMPLE_W-1:0]   dout;
    logic                        dout_valid;
    logic [KSET_W-1:0]           kern_data;
    logic                        kern_load;
    logic                        kern_apply;
    logic                        cap_start;
    logic                        cap_source;
    logic                        corr_enable;
    logic [7:0]                  cap_addr;
    logic [2*LANES*SAMPLE_W-1:0] cap_wdata;
    logic                        cap_we;
    logic                        cap_ce;
    logic [1:0]                  scan_out;

    int          seed;
    int unsigned rst_s_lag;
    int unsigned cycle;
    int unsigned check_from;
    int unsigned data_from;
    int unsigned quiet_until;
    int unsigned errors;
    int unsigned error_kinds [string];
    int unsigned writes;
    int unsigned valid_outputs;
    int unsigned first_known [3];
    string       control_names [3] = '{"dout_valid", "cap_we", "cap_ce"};

    ndc_band dut (
        .clk_s      (clk_s),
        .div_rst    (div_rst),
        .rst_s      (rst_s),
        .din        (din),
        .din_valid  (din_valid),
        .nb_in      (nb_in),
        .nb_out     (nb_out),
        .dout       (dout),
        .dout_valid (dout_valid),
        .kern_data  (kern_data),
        .kern_load  (kern_load),
        .kern_apply (kern_apply),
        .cap_start  (cap_start),
        .cap_source (cap_source),
        .corr_enable(corr_enable),
        .cap_addr   (cap_addr),
        .cap_wdata  (cap_wdata),
        .cap_we     (cap_we),
        .cap_ce     (cap_ce),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out)
    );

    // Clock at 1.125 GHz
    initial begin
        clk_s = 1'b0;
        forever #0.444 clk_s = ~clk_s;
    end

    // Stream random samples, about three in four valid
    always @(negedge clk_s) begin
        for (int lane = 0; lane < LANES; lane++) begin
            din[lane*SAMPLE_W +: SAMPLE_W] = $random(seed);
            nb_in[lane*SAMPLE_W +: SAMPLE_W] = $random(seed);
        end
        din_valid = ($random(seed) & 3) != 0;
    end

    // Check the outputs on every falling edge
    always @(negedge clk_s) begin
        logic [2:0] control;
        cycle++;
        control = {cap_ce, cap_we, dout_valid};
        for (int index = 0; index < 3; index++) begin
            if ($isunknown(control[index])) begin
                first_known[index] = 0;
            end else if (first_known[index] == 0) begin
                first_known[index] = cycle;
            end
        end
        if (check_from != 0 && cycle >= check_from) begin
            for (int index = 0; index < 3; index++) begin
                if ($isunknown(control[index])) begin
                    report_error($sformatf("%s is unknown", control_names[index]));
                end
            end
            if (data_from != 0 && cycle >= data_from && $isunknown(dout)) begin
                report_error("dout is unknown");
            end
            if (cap_ce === 1'b1 && $isunknown(cap_addr)) begin
                report_error("cap_addr is unknown while cap_ce is high");
            end
            if (cap_we === 1'b1 && $isunknown(cap_wdata)) begin
                report_error("cap_wdata is unknown while cap_we is high");
            end
            if (cycle < quiet_until && cap_we !== 1'b0) begin
                report_error("cap_we is high after a reset with no capture started");
            end
            writes += (cap_we === 1'b1);
            valid_outputs += (dout_valid === 1'b1);
        end
    end

    task automatic report_error(string message);
        errors++;
        if (!error_kinds.exists(message)) begin
            $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
            error_kinds[message] = 0;
        end
        error_kinds[message]++;
        if (errors == 1000) begin
            summarize();
            $error("reset: stopped after %0d errors", errors);
            $display("reset: FAIL");
            $finish;
        end
    endtask

    // Count each kind of error
    task automatic summarize();
        foreach (error_kinds[message]) begin
            $display("reset: %0d times: %s", error_kinds[message], message);
        end
    endtask

    // Apply the reset sequence as the top's sequencer does
    // rst_s rises first while the divider runs, div_rst is high for steps 8 to 23, and rst_s
    // falls ten cycles after div_rst unless +rst_s_lag gives another distance.
    task automatic reset_sequence(int unsigned request_cycles);
        rst_s = 1'b1;
        div_rst = 1'b0;
        repeat (request_cycles) @(negedge clk_s);
        for (int step = 0; step < 24 + rst_s_lag; step++) begin
            div_rst = (step >= 8) && (step <= 23);
            @(negedge clk_s);
        end
        div_rst = 1'b0;
        rst_s = 1'b0;
    endtask

    task automatic pulse(ref logic signal, input int unsigned cycles);
        signal = 1'b1;
        repeat (cycles) @(negedge clk_s);
        signal = 1'b0;
    endtask

    initial begin
        seed = 1;
        rst_s_lag = 10;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rst_s_lag=%d", rst_s_lag));
        kern_data = '0;
        kern_load = 1'b0;
        kern_apply = 1'b0;
        cap_start = 1'b0;
        cap_source = 1'b0;
        corr_enable = 1'b1;

        // Reset from power-up
        $display("reset: power-up reset from an unknown state");
        reset_sequence(16);
        check_from = cycle + 1;
        data_from = cycle + 16;
        $display("reset: rst_s released at cycle %0d, checking from here on", cycle);
        repeat (16) @(negedge clk_s);
        for (int index = 0; index < 3; index++) begin
            $display("reset: %s known from cycle %s", control_names[index],
                first_known[index] == 0 ? "never" : $sformatf("%0d", first_known[index]));
        end

        // Load and apply a kernel set
        $display("reset: kernel load and apply at cycle %0d", cycle);
        for (int word = 0; word < (KSET_W + 31) / 32; word++) begin
            kern_data[word*32 +: 32] = $random(seed);
        end
        pulse(kern_load, 2);
        repeat (4) @(negedge clk_s);
        pulse(kern_apply, 1);
        repeat (16) @(negedge clk_s);

        // Capture corrected samples
        $display("reset: capture of corrected samples at cycle %0d", cycle);
        cap_source = 1'b1;
        pulse(cap_start, 2);
        repeat (540) @(negedge clk_s);
        $display("reset: %0d write cycles after the first capture", writes);

        // Reset in mid-capture
        cap_source = 1'b0;
        pulse(cap_start, 2);
        repeat (100) @(negedge clk_s);
        $display("reset: core reset in mid-capture at cycle %0d, %0d write cycles so far", cycle, writes);
        reset_sequence(2);
        quiet_until = cycle + 64;
        data_from = cycle + 16;
        repeat (80) @(negedge clk_s);

        // Report
        $display("reset: %0d cycles, %0d write cycles, %0d valid outputs, %0d errors",
            cycle, writes, valid_outputs, errors);
        if (writes == 0 || valid_outputs == 0) begin
            report_error("the traffic never wrote a capture word or gave a valid output");
        end
        if (errors > 0) begin
            summarize();
            $error("reset: %0d errors", errors);
        end
        $display("reset: %s", errors > 0 ? "FAIL" : "PASS");
        $finish;
    end

endmodule

// Top driven from its ports
module reset_xcheck_top_tb;

    localparam logic [31:0] ID_VALUE = 32'h4E44_4301;

    logic         clk_s;
    logic         pclk;
    logic         scan_clk;
    logic         rst_n;
    logic         presetn;
    logic [255:0] din;
    logic [3:0]   din_valid;
    logic [255:0] dout;
    logic [3:0]   dout_valid;
    logic [11:0]  paddr;
    logic         psel;
    logic         penable;
    logic         pwrite;
    logic [31:0]  pwdata;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         irq;
    logic [9:0]   scan_out;

    int          seed;
    int unsigned cycle;
    int unsigned pclk_cycle;
    int unsigned core_from;
    int unsigned data_from;
    int unsigned apb_from;
    int unsigned errors;
    int unsigned error_kinds [string];
    int unsigned refused;
    int unsigned valid_outputs;
    int unsigned core_known;
    int unsigned apb_known;

    ndc_top dut (
        .clk_s           (clk_s),
        .rst_n           (rst_n),
        .band0_din       (din[63:0]),
        .band1_din       (din[127:64]),
        .band2_din       (din[191:128]),
        .band3_din       (din[255:192]),
        .band0_din_valid (din_valid[0]),
        .band1_din_valid (din_valid[1]),
        .band2_din_valid (din_valid[2]),
        .band3_din_valid (din_valid[3]),
        .band0_dout      (dout[63:0]),
        .band1_dout      (dout[127:64]),
        .band2_dout      (dout[191:128]),
        .band3_dout      (dout[255:192]),
        .band0_dout_valid(dout_valid[0]),
        .band1_dout_valid(dout_valid[1]),
        .band2_dout_valid(dout_valid[2]),
        .band3_dout_valid(dout_valid[3]),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_paddr       (paddr),
        .apb_psel        (psel),
        .apb_penable     (penable),
        .apb_pwrite      (pwrite),
        .apb_pwdata      (pwdata),
        .apb_prdata      (prdata),
        .apb_pready      (pready),
        .apb_pslverr     (pslverr),
        .irq             (irq),
        .scan_clk        (scan_clk),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (10'd0),
        .scan_out        (scan_out)
    );

    // Clocks at 1.125 GHz and 100 MHz
    initial begin
        clk_s = 1'b0;
        forever #0.444 clk_s = ~clk_s;
    end

    initial begin
        pclk = 1'b0;
        forever #5.0 pclk = ~pclk;
    end

    initial begin
        scan_clk = 1'b0;
        forever #5.0 scan_clk = ~scan_clk;
    end

    // Stream random samples into every band
    always @(negedge clk_s) begin
        for (int word = 0; word < 8; word++) begin
            din[word*32 +: 32] = $random(seed);
        end
        for (int band = 0; band < 4; band++) begin
            din_valid[band] = ($random(seed) & 3) != 0;
        end
    end

    // Check the core outputs on every clk_s falling edge
    always @(negedge clk_s) begin
        cycle++;
        if ($isunknown(dout_valid)) begin
            core_known = 0;
        end else if (core_known == 0) begin
            core_known = cycle;
        end
        if (core_from != 0 && cycle >= core_from) begin
            for (int band = 0; band < 4; band++) begin
                if ($isunknown(dout_valid[band])) begin
                    report_error($sformatf("band%0d_dout_valid is unknown", band));
                end
                if (data_from != 0 && cycle >= data_from && $isunknown(dout[band*64 +: 64])) begin
                    report_error($sformatf("band%0d_dout is unknown", band));
                end
            end
            valid_outputs += $countones(dout_valid);
        end
    end

    // Check the APB outputs on every pclk falling edge
    always @(negedge pclk) begin
        pclk_cycle++;
        if ($isunknown({pready, pslverr, irq})) begin
            apb_known = 0;
        end else if (apb_known == 0) begin
            apb_known = pclk_cycle;
        end
        if (apb_from != 0 && pclk_cycle >= apb_from) begin
            if ($isunknown(pready)) begin
                report_error("apb_pready is unknown");
            end
            if ($isunknown(pslverr)) begin
                report_error("apb_pslverr is unknown");
            end
            if ($isunknown(irq)) begin
                report_error("irq is unknown");
            end
        end
    end

    task automatic report_error(string message);
        errors++;
        if (!error_kinds.exists(message)) begin
            $display("ERROR at %0t: %s", $realtime, message);
            error_kinds[message] = 0;
        end
        error_kinds[message]++;
        if (errors == 1000) begin
            summarize();
            $error("reset: stopped after %0d errors", errors);
            $display("reset: FAIL");
            $finish;
        end
    endtask

    // Count each kind of error
    task automatic summarize();
        foreach (error_kinds[message]) begin
            $display("reset: %0d times: %s", error_kinds[message], message);
        end
    endtask

    // Make one APB transfer
    // The setup and access phases start on falling edges, and pready is sampled there too,
    // because every APB output comes from a pclk register.
    task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] rdata, output logic error);
        int unsigned waits;
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        waits = 0;
        while (pready !== 1'b1 && waits < 50) begin
            @(negedge pclk);
            waits++;
        end
        rdata = prdata;
        error = pslverr;
        if (pready !== 1'b1) begin
            report_error($sformatf("no pready for 0x%03h after %0d cycles", address, waits));
        end else if (!write && $isunknown(prdata)) begin
            report_error($sformatf("prdata of 0x%03h is unknown", address));
        end
        refused += (error === 1'b1);
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic        error;
        apb(1'b1, address, data, rdata, error);
        $display("apb: write 0x%03h = 0x%08h%s", address, data, error ? " refused" : "");
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
        apb(1'b0, address, 32'd0, rdata, error);
        $display("apb: read 0x%03h = 0x%08h%s", address, rdata, error ? " refused" : "");
    endtask

    // Wait for a STATUS bit to clear
    task automatic wait_idle(input int unsigned bit_index);
        logic [31:0] status;
        logic        error;
        for (int poll = 0; poll < 40; poll++) begin
            apb(1'b0, 12'h008, 32'd0, status, error);
            if (!error && status[bit_index] === 1'b0) begin
                $display("apb: STATUS 0x%08h after %0d polls", status, poll + 1);
                return;
            end
        end
        report_error($sformatf("STATUS bit %0d never cleared", bit_index));
    endtask

    // Read STATUS until the core answers again after a core reset
    task automatic wait_core();
        logic [31:0] status;
        logic        error;
        for (int poll = 0; poll < 50; poll++) begin
            apb(1'b0, 12'h008, 32'd0, status, error);
            if (!error) begin
                $display("apb: core answers after %0d refused reads, STATUS 0x%08h", poll, status);
                if (status[0] !== 1'b0) begin
                    report_error("capture still busy after a core reset");
                end
                return;
            end
        end
        report_error("the core never answered after its reset");
    endtask

    initial begin
        logic [31:0] rdata;
        logic        error;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;

        // Reset both domains from power-up
        $display("reset: power-up reset from an unknown state");
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        apb_from = pclk_cycle + 4;
        repeat (8) @(negedge clk_s);
        rst_n = 1'b1;
        core_from = cycle + 64;
        data_from = cycle + 80;
        $display("reset: presetn released at pclk cycle %0d, rst_n at clk_s cycle %0d", apb_from - 4, cycle);
        repeat (100) @(negedge clk_s);
        $display("reset: dout_valid known from clk_s cycle %0d, APB outputs from pclk cycle %0d",
            core_known, apb_known);

        // Register traffic
        apb_read(12'h000, rdata, error);
        if (rdata !== ID_VALUE || error) begin
            report_error("ID read failed");
        end
        wait_core();
        apb_write(12'h004, 32'h1);
        apb_write(12'h034, 32'h7);

        // Capture, then read a word back
        apb_write(12'h00C, 32'h1);
        wait_idle(0);
        repeat (4) @(negedge pclk);
        apb_read(12'h030, rdata, error);
        if (irq !== 1'b1) begin
            report_error("irq is not high after a capture with its interrupt enabled");
        end
        apb_write(12'h030, 32'h7);
        apb_write(12'h040, 32'h0);
        apb_read(12'h044, rdata, error);
        apb_read(12'h048, rdata, error);

        // Write kernel set 0 of every band, then swap to it
        // Unwritten SRAM words read as unknown, so a swap to them would make dout unknown.
        for (int band = 0; band < 4; band++) begin
            for (int word = 0; word < 128; word += 64) begin
                apb_write(12'h060, (band << 8) | word);
                apb_write(12'h064, $random(seed));
                apb_write(12'h068, (word == 0) ? $random(seed) : 32'd0);
                apb_write(12'h06C, 32'h1);
            end
        end
        apb_write(12'h010, 32'h0);
        apb_write(12'h00C, 32'h2);
        wait_idle(1);

        // Core reset in mid-capture
        apb_write(12'h00C, 32'h1);
        repeat (100) @(negedge clk_s);
        $display("reset: core reset in mid-capture at clk_s cycle %0d", cycle);
        rst_n = 1'b0;
        repeat (3) @(negedge clk_s);
        rst_n = 1'b1;
        repeat (80) @(negedge clk_s);
        wait_core();

        // APB reset alone
        $display("reset: APB reset at pclk cycle %0d", pclk_cycle);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        repeat (4) @(negedge pclk);
        apb_read(12'h000, rdata, error);
        apb_read(12'h004, rdata, error);

        // Report
        $display("reset: %0d clk_s cycles, %0d valid outputs, %0d refused accesses, %0d errors",
            cycle, valid_outputs, refused, errors);
        if (valid_outputs == 0) begin
            report_error("no band gave a valid output");
        end
        if (errors > 0) begin
            summarize();
            $error("reset: %0d errors", errors);
        end
        $display("reset: %s", errors > 0 ? "FAIL" : "PASS");
        $finish;
    end

endmodule
