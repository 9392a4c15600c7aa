// Lock-step top, release 1.1 against release 1.0
`timescale 1ns / 1ps

module ndc_top (
    input  logic        clk_s,
    input  logic        rst_n,

    // Band streams
    input  logic [63:0] band0_din,
    input  logic [63:0] band1_din,
    input  logic [63:0] band2_din,
    input  logic [63:0] band3_din,
    input  logic        band0_din_valid,
    input  logic        band1_din_valid,
    input  logic        band2_din_valid,
    input  logic        band3_din_valid,
    output logic [63:0] band0_dout,
    output logic [63:0] band1_dout,
    output logic [63:0] band2_dout,
    output logic [63:0] band3_dout,
    output logic        band0_dout_valid,
    output logic        band1_dout_valid,
    output logic        band2_dout_valid,
    output logic        band3_dout_valid,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Test
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    // Cycles that both copies must stay idle after a fit before their outputs are compared
    // They cover the swap's apply chain, the band pipeline and an APB read that took STATUS
    // while one copy was still busy.
    localparam int SETTLE_CYCLES = 64;
    localparam int REPORTED = 20;

    // One turn of the factor ring, four clk_s cycles per slot
    localparam int REVOLUTION_CYCLES = 4 * r10_ndc_trainer_pkg::SLOTS;

    logic [63:0] old_band0_dout;
    logic [63:0] old_band1_dout;
    logic [63:0] old_band2_dout;
    logic [63:0] old_band3_dout;
    logic        old_band0_dout_valid;
    logic        old_band1_dout_valid;
    logic        old_band2_dout_valid;
    logic        old_band3_dout_valid;
    logic [31:0] old_apb_prdata;
    logic        old_apb_pready;
    logic        old_apb_pslverr;
    logic        old_irq;
    logic [9:0]  old_scan_out;

    // Release 1.1 drives the ports
    r11_ndc_top u_release_11 (.*);

    r10_ndc_top u_release_10 (
        .clk_s           (clk_s),
        .rst_n           (rst_n),
        .band0_din       (band0_din),
        .band1_din       (band1_din),
        .band2_din       (band2_din),
        .band3_din       (band3_din),
        .band0_din_valid (band0_din_valid),
        .band1_din_valid (band1_din_valid),
        .band2_din_valid (band2_din_valid),
        .band3_din_valid (band3_din_valid),
        .band0_dout      (old_band0_dout),
        .band1_dout      (old_band1_dout),
        .band2_dout      (old_band2_dout),
        .band3_dout      (old_band3_dout),
        .band0_dout_valid(old_band0_dout_valid),
        .band1_dout_valid(old_band1_dout_valid),
        .band2_dout_valid(old_band2_dout_valid),
        .band3_dout_valid(old_band3_dout_valid),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (old_apb_prdata),
        .apb_pready      (old_apb_pready),
        .apb_pslverr     (old_apb_pslverr),
        .irq             (old_irq),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (old_scan_out)
    );

    // Memory ports of both copies
    typedef struct {
        logic         clk;
        logic         ce;
        logic         we;
        logic [7:0]   addr;
        logic [127:0] wdata;
    } memory_port_t;

    memory_port_t new_memory [6];
    memory_port_t old_memory [6];
    string memory_name [6] = '{"u_ram_capture0", "u_ram_capture1", "u_ram_capture2", "u_ram_capture3",
                               "u_ram_kernel0", "u_ram_kernel1"};

    always_comb begin
        new_memory[0] = '{u_release_11.u_ram_capture0.u_macro.clk, u_release_11.u_ram_capture0.u_macro.ce_in,
                          u_release_11.u_ram_capture0.u_macro.we_in, u_release_11.u_ram_capture0.u_macro.addr_in,
                          u_release_11.u_ram_capture0.u_macro.wd_in};
        new_memory[1] = '{u_release_11.u_ram_capture1.u_macro.clk, u_release_11.u_ram_capture1.u_macro.ce_in,
                          u_release_11.u_ram_capture1.u_macro.we_in, u_release_11.u_ram_capture1.u_macro.addr_in,
                          u_release_11.u_ram_capture1.u_macro.wd_in};
        new_memory[2] = '{u_release_11.u_ram_capture2.u_macro.clk, u_release_11.u_ram_capture2.u_macro.ce_in,
                          u_release_11.u_ram_capture2.u_macro.we_in, u_release_11.u_ram_capture2.u_macro.addr_in,
                          u_release_11.u_ram_capture2.u_macro.wd_in};
        new_memory[3] = '{u_release_11.u_ram_capture3.u_macro.clk, u_release_11.u_ram_capture3.u_macro.ce_in,
                          u_release_11.u_ram_capture3.u_macro.we_in, u_release_11.u_ram_capture3.u_macro.addr_in,
                          u_release_11.u_ram_capture3.u_macro.wd_in};
        new_memory[4] = '{u_release_11.u_ram_kernel0.u_macro.clk, u_release_11.u_ram_kernel0.u_macro.ce_in,
                          u_release_11.u_ram_kernel0.u_macro.we_in, u_release_11.u_ram_kernel0.u_macro.addr_in,
                          128'(u_release_11.u_ram_kernel0.u_macro.wd_in)};
        new_memory[5] = '{u_release_11.u_ram_kernel1.u_macro.clk, u_release_11.u_ram_kernel1.u_macro.ce_in,
                          u_release_11.u_ram_kernel1.u_macro.we_in, u_release_11.u_ram_kernel1.u_macro.addr_in,
                          128'(u_release_11.u_ram_kernel1.u_macro.wd_in)};
        old_memory[0] = '{u_release_10.u_ram_capture0.u_macro.clk, u_release_10.u_ram_capture0.u_macro.ce_in,
                          u_release_10.u_ram_capture0.u_macro.we_in, u_release_10.u_ram_capture0.u_macro.addr_in,
                          u_release_10.u_ram_capture0.u_macro.wd_in};
        old_memory[1] = '{u_release_10.u_ram_capture1.u_macro.clk, u_release_10.u_ram_capture1.u_macro.ce_in,
                          u_release_10.u_ram_capture1.u_macro.we_in, u_release_10.u_ram_capture1.u_macro.addr_in,
                          u_release_10.u_ram_capture1.u_macro.wd_in};
        old_memory[2] = '{u_release_10.u_ram_capture2.u_macro.clk, u_release_10.u_ram_capture2.u_macro.ce_in,
                          u_release_10.u_ram_capture2.u_macro.we_in, u_release_10.u_ram_capture2.u_macro.addr_in,
                          u_release_10.u_ram_capture2.u_macro.wd_in};
        old_memory[3] = '{u_release_10.u_ram_capture3.u_macro.clk, u_release_10.u_ram_capture3.u_macro.ce_in,
                          u_release_10.u_ram_capture3.u_macro.we_in, u_release_10.u_ram_capture3.u_macro.addr_in,
                          u_release_10.u_ram_capture3.u_macro.wd_in};
        old_memory[4] = '{u_release_10.u_ram_kernel0.u_macro.clk, u_release_10.u_ram_kernel0.u_macro.ce_in,
                          u_release_10.u_ram_kernel0.u_macro.we_in, u_release_10.u_ram_kernel0.u_macro.addr_in,
                          128'(u_release_10.u_ram_kernel0.u_macro.wd_in)};
        old_memory[5] = '{u_release_10.u_ram_kernel1.u_macro.clk, u_release_10.u_ram_kernel1.u_macro.ce_in,
                          u_release_10.u_ram_kernel1.u_macro.we_in, u_release_10.u_ram_kernel1.u_macro.addr_in,
                          128'(u_release_10.u_ram_kernel1.u_macro.wd_in)};
    end

    // Run state
    int    cycle;
    bit    reset_seen;
    bit    started;
    bit    fit_seen;
    int    compared;
    int    idle_compared;
    int    idle_cycles;
    int    mismatches;
    bit    old_busy;
    bit    new_busy;
    int    old_fit_start [$];
    int    old_fit_end [$];
    int    new_fit_start [$];
    int    new_fit_end [$];
    string old_writes [$];
    string new_writes [$];
    int    writes_compared;
    bit    read_data_diverged;
    real   period_ns;

    initial begin
        period_ns = 0.888888;
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    always @(posedge clk_s) begin
        cycle++;
    end

    function automatic void mismatch(string name, logic [127:0] new_value, logic [127:0] old_value);
        mismatches++;
        if (mismatches <= REPORTED) begin
            $error("lockstep: cycle %0d %s differs: 1.1 %0h, 1.0 %0h", cycle, name, new_value, old_value);
        end
    endfunction

    function automatic void compare(string name, logic [127:0] new_value, logic [127:0] old_value);
        if (new_value !== old_value) begin
            mismatch(name, new_value, old_value);
        end
    endfunction

    function automatic void compare_ports(bit read_data);
        compare("band0_dout", band0_dout, old_band0_dout);
        compare("band1_dout", band1_dout, old_band1_dout);
        compare("band2_dout", band2_dout, old_band2_dout);
        compare("band3_dout", band3_dout, old_band3_dout);
        compare("band0_dout_valid", band0_dout_valid, old_band0_dout_valid);
        compare("band1_dout_valid", band1_dout_valid, old_band1_dout_valid);
        compare("band2_dout_valid", band2_dout_valid, old_band2_dout_valid);
        compare("band3_dout_valid", band3_dout_valid, old_band3_dout_valid);
        if (read_data) begin
            compare("apb_prdata", apb_prdata, old_apb_prdata);
        end
        compare("apb_pready", apb_pready, old_apb_pready);
        compare("apb_pslverr", apb_pslverr, old_apb_pslverr);
        compare("irq", irq, old_irq);
        compare("scan_out", scan_out, old_scan_out);
    endfunction

    function automatic void compare_memories();
        for (int index = 0; index < 6; index++) begin
            compare({memory_name[index], ".ce"}, new_memory[index].ce, old_memory[index].ce);
            compare({memory_name[index], ".we"}, new_memory[index].we, old_memory[index].we);
            compare({memory_name[index], ".addr"}, new_memory[index].addr, old_memory[index].addr);
            if (new_memory[index].ce === 1'b1 && new_memory[index].we === 1'b1) begin
                compare({memory_name[index], ".wdata"}, new_memory[index].wdata, old_memory[index].wdata);
            end
        end
    endfunction

    // Record each write that the next memory clock edge takes
    function automatic void record_writes();
        for (int index = 4; index < 6; index++) begin
            if (new_memory[index].clk === 1'b0 && new_memory[index].ce === 1'b1 && new_memory[index].we === 1'b1) begin
                new_writes.push_back($sformatf("%s[%0h] %0h", memory_name[index], new_memory[index].addr,
                                               new_memory[index].wdata[63:0]));
            end
            if (old_memory[index].clk === 1'b0 && old_memory[index].ce === 1'b1 && old_memory[index].we === 1'b1) begin
                old_writes.push_back($sformatf("%s[%0h] %0h", memory_name[index], old_memory[index].addr,
                                               old_memory[index].wdata[63:0]));
            end
        end
        while (new_writes.size() > 0 && old_writes.size() > 0) begin
            string new_write = new_writes.pop_front();
            string old_write = old_writes.pop_front();
            writes_compared++;
            if (new_write != old_write) begin
                mismatches++;
                if (mismatches <= REPORTED) begin
                    $error("lockstep: cycle %0d kernel write %0d differs: 1.1 %s, 1.0 %s", cycle, writes_compared,
                           new_write, old_write);
                end
            end
        end
    endfunction

    // Follow each copy's trainer
    function automatic void watch_fits();
        bit old_now = u_release_10.u_trainer.busy === 1'b1;
        bit new_now = u_release_11.u_trainer.busy === 1'b1;
        if (old_now && !old_busy) old_fit_start.push_back(cycle);
        if (!old_now && old_busy) old_fit_end.push_back(cycle);
        if (new_now && !new_busy) new_fit_start.push_back(cycle);
        if (!new_now && new_busy) new_fit_end.push_back(cycle);
        old_busy = old_now;
        new_busy = new_now;
        if ((old_now || new_now) && !fit_seen) begin
            fit_seen = 1'b1;
            $display("lockstep: cycle %0d first fit starts, from here kernel writes in order and idle outputs are compared",
                     cycle);
        end
    endfunction

    // Note an access that only one copy refused
    // The bench follows 1.1, so its next access can reach 1.0 while that copy's fit still runs.
    // A refused KERN_CMD then leaves KERN_DATA different, so read data is no longer compared.
    function automatic void watch_refusals();
        if ((apb_pready !== old_apb_pready || apb_pready === 1'b1 && apb_pslverr !== old_apb_pslverr)
                && !read_data_diverged) begin
            read_data_diverged = 1'b1;
            $display("lockstep: cycle %0d an access ended differently while a fit ran (pready %b pslverr %b in 1.1, %b %b in 1.0), read data is not compared from here",
                     cycle, apb_pready, apb_pslverr, old_apb_pready, old_apb_pslverr);
        end
    endfunction

    function automatic bit both_idle();
        return u_release_10.u_core.fit_busy === 1'b0 && u_release_10.u_core.swap_busy === 1'b0 &&
               u_release_11.u_core.fit_busy === 1'b0 && u_release_11.u_core.swap_busy === 1'b0;
    endfunction

    // Compare a quarter period after the falling edge of clk_s
    // The bench drives inputs on falling edges and every register output moves on a rising
    // edge, so both copies have settled there.
    always @(negedge clk_s) begin
        #(period_ns / 4.0);
        if (!started) begin
            if (rst_n === 1'b0) begin
                reset_seen = 1'b1;
            end else if (rst_n === 1'b1 && reset_seen) begin
                started = 1'b1;
                $display("lockstep: cycle %0d first reset has ended, comparing", cycle);
            end
        end
        if (started) begin
            watch_fits();
            record_writes();
            if (!fit_seen) begin
                compare_ports(1'b1);
                compare_memories();
                compared++;
            end else begin
                idle_cycles = both_idle() ? idle_cycles + 1 : 0;
                if (idle_cycles > SETTLE_CYCLES) begin
                    compare_ports(apb_pready === 1'b1 && !read_data_diverged);
                    idle_compared++;
                end else begin
                    watch_refusals();
                end
            end
        end
    end

    // Summarize
    final begin
        int fits;
        int shift;
        fits = old_fit_start.size() > new_fit_start.size() ? old_fit_start.size() : new_fit_start.size();
        for (int fit = 0; fit < fits; fit++) begin
            if (fit >= old_fit_end.size() || fit >= new_fit_end.size()) begin
                $display("lockstep: fit %0d did not end in both copies (1.0 %0d ends, 1.1 %0d ends)", fit,
                         old_fit_end.size(), new_fit_end.size());
                mismatches++;
            end else begin
                shift = new_fit_end[fit] - old_fit_end[fit];
                $display("lockstep: fit %0d starts 1.0 %0d 1.1 %0d, ends 1.0 %0d 1.1 %0d, shift %0d cycles", fit,
                         old_fit_start[fit], new_fit_start[fit], old_fit_end[fit], new_fit_end[fit], shift);
                if (old_fit_start[fit] != new_fit_start[fit] || shift > REVOLUTION_CYCLES || shift < -REVOLUTION_CYCLES) begin
                    $error("lockstep: fit %0d starts apart or ends more than %0d cycles apart", fit, REVOLUTION_CYCLES);
                    mismatches++;
                end
            end
        end
        if (old_writes.size() != 0 || new_writes.size() != 0) begin
            $display("lockstep: %0d kernel writes of 1.0 and %0d of 1.1 left unmatched", old_writes.size(),
                     new_writes.size());
            mismatches += old_writes.size() + new_writes.size();
        end
        $display("lockstep: summary cycles_compared %0d idle_cycles_compared %0d kernel_writes_compared %0d fits %0d read_data_diverged %0d mismatches %0d",
                 compared, idle_compared, writes_compared, fits, read_data_diverged, mismatches);
        if (mismatches != 0) begin
            $error("lockstep: %0d mismatches between release 1.1 and release 1.0", mismatches);
        end
    end

endmodule
