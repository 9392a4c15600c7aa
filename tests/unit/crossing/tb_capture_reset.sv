// Capture path crossing testbench

module tb_capture_reset;

    import ndc_pkg::*;

    localparam int DATA_W = LANES * SAMPLE_W;

    logic                clk_s = 1'b0;
    logic                rst_n = 1'b0;
    logic [DATA_W-1:0]   din = '0;
    logic                din_valid = 1'b0;
    logic                capture_go = 1'b0;

    logic                clk_root;
    logic                clk_h;
    logic                clk_q;
    logic                pclk_root;
    logic                h_phase;
    logic                q_phase;
    logic                rst_core;
    logic                rst_capture_s;
    logic                rst_capture_h;
    logic                rst_kernel_s;
    logic                rst_kernel_h;
    logic                rst_trainer;
    logic                rst_apb;
    logic [3:0]          band_div_rst;
    logic [3:0]          band_rst_s;

    logic                capture_done;
    logic [3:0]          cap_start;
    logic [3:0]          band_cap_ce;
    logic [3:0]          band_cap_we;
    logic [31:0]         band_cap_addr;
    logic [2*DATA_W-1:0] cap_wdata;
    logic [3:0]          ram_ce;
    logic [3:0]          ram_we;
    logic [31:0]         ram_addr;
    logic [511:0]        ram_rdata;
    logic                cap_rd_ack;
    logic [15:0]         cap_rd_own;
    logic [15:0]         cap_rd_nb;
    logic                host_ack;
    logic [31:0]         host_rdata;
    logic [DATA_W-1:0]   nb_out;
    logic [DATA_W-1:0]   dout;
    logic                dout_valid;
    logic [1:0]          scan_out;

    // Clocks, reset sequencer and capture control as the top has them
    ndc_clock_reset u_clocks (
        .clk_s        (clk_s),
        .scan_clk     (1'b0),
        .pclk         (1'b0),
        .test_mode    (1'b0),
        .rst_n        (rst_n),
        .presetn      (1'b1),
        .clk_root     (clk_root),
        .clk_h        (clk_h),
        .clk_q        (clk_q),
        .pclk_root    (pclk_root),
        .h_phase      (h_phase),
        .q_phase      (q_phase),
        .rst_core     (rst_core),
        .rst_capture_s(rst_capture_s),
        .rst_capture_h(rst_capture_h),
        .rst_kernel_s (rst_kernel_s),
        .rst_kernel_h (rst_kernel_h),
        .rst_trainer  (rst_trainer),
        .rst_apb      (rst_apb),
        .band_div_rst (band_div_rst),
        .band_rst_s   (band_rst_s)
    );

    ndc_capture_control u_capture (
        .clk_s        (clk_root),
        .clk_h        (clk_h),
        .rst_s        (rst_capture_s),
        .rst_h        (rst_capture_h),
        .h_phase      (h_phase),
        .capture_go   (capture_go),
        .capture_done (capture_done),
        .cap_start    (cap_start),
        .band_cap_ce  (band_cap_ce),
        .band_cap_we  (band_cap_we),
        .band_cap_addr(band_cap_addr),
        .ram_ce       (ram_ce),
        .ram_we       (ram_we),
        .ram_addr     (ram_addr),
        .ram_rdata    (ram_rdata),
        .fit_band     (2'd0),
        .cap_rd_req   (1'b0),
        .cap_rd_index (11'd0),
        .cap_rd_ack   (cap_rd_ack),
        .cap_rd_own   (cap_rd_own),
        .cap_rd_nb    (cap_rd_nb),
        .host_req     (1'b0),
        .host_band    (2'd0),
        .host_word    (8'd0),
        .host_slice   (2'd0),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata)
    );

    // Band 0 and its capture memory, the other three ports idle
    assign band_cap_ce[3:1] = '0;
    assign band_cap_we[3:1] = '0;
    assign band_cap_addr[31:8] = '0;
    assign ram_rdata[511:128] = '0;

    ndc_band u_band (
        .clk_s      (clk_root),
        .div_rst    (band_div_rst[0]),
        .rst_s      (band_rst_s[0]),
        .din        (din),
        .din_valid  (din_valid),
        .nb_in      ('0),
        .nb_out     (nb_out),
        .dout       (dout),
        .dout_valid (dout_valid),
        .kern_data  ('0),
        .kern_load  (1'b0),
        .kern_apply (1'b0),
        .cap_start  (cap_start[0]),
        .cap_source (1'b0),
        .corr_enable(1'b0),
        .cap_addr   (band_cap_addr[7:0]),
        .cap_wdata  (cap_wdata),
        .cap_we     (band_cap_we[0]),
        .cap_ce     (band_cap_ce[0]),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out)
    );

    ndc_ram_capture u_ram (
        .clk  (clk_h),
        .ce   (ram_ce[0]),
        .we   (ram_we[0]),
        .addr (ram_addr[7:0]),
        .wdata(cap_wdata),
        .rdata(ram_rdata[127:0])
    );

    always #5 clk_s = ~clk_s;

    // Capture memory as the hardware loads it
    // This block runs on the clk_s edge itself, before any register of that edge has
    // taken its new value, so it sees each pin as the macro does when the clock trees
    // are balanced and hold is met. The memory model above runs on clk_h, which the
    // simulator raises only after the clk_s registers have updated.
    logic [2*DATA_W-1:0] ordered [256];

    always @(posedge clk_s) begin
        if (!u_clocks.half && ram_ce[0] && ram_we[0]) begin
            ordered[ram_addr[7:0]] <= cap_wdata;
        end
    end

    // Edge bookkeeping, read halfway through each clk_s cycle
    // The divider state after edge n gives its phase: n mod 4 is 0, 1, 2, 3 for
    // {quarter, half} = 11, 10, 01, 00.
    int          cycle = 0;
    int          phase;
    logic        half_last = 1'b0;
    logic        band_half_last = 1'b0;
    logic        band_rst_last = 1'b0;
    logic        ce_last = 1'b0;
    logic        we_last = 1'b0;
    logic [7:0]  addr_last = '0;
    logic [127:0] wdata_last = '0;
    logic        start_q_last = 1'b0;
    logic        source_q_last = 1'b0;
    logic        rst_h_last = 1'b0;
    int          reset_phase;
    int          violations;
    int          misaligned;

    function automatic string pin_change(string name, int at_phase);
        return $sformatf("cycle %0d: %s changed on a clk_h edge (phase %0d), where the capture memory samples it",
                         cycle, name, at_phase);
    endfunction

    always @(negedge clk_s) begin
        logic h_rose;
        logic band_h_rose;

        cycle++;
        phase = 3 - {u_clocks.quarter, u_clocks.half};
        h_rose = u_clocks.half && !half_last;
        band_h_rose = u_band.u_divider.half && !band_half_last;

        // Note the edge on which the band's registered reset rises
        if (u_band.u_divider.rst && !band_rst_last) begin
            reset_phase = phase;
        end

        // Check the band divider against the top's
        if (u_clocks.div_rst === 1'b0 && u_band.u_divider.half !== u_clocks.half) begin
            misaligned++;
        end

        // Check the pins that the top's clk_h samples
        if (h_rose) begin
            if (band_cap_ce[0] !== ce_last) begin
                violations++;
                $display("crossing: %s", pin_change("cap_ce", phase));
            end
            if (band_cap_we[0] !== we_last) begin
                violations++;
                $display("crossing: %s", pin_change("cap_we", phase));
            end
            if (ce_last && band_cap_addr[7:0] !== addr_last) begin
                violations++;
                $display("crossing: %s", pin_change("cap_addr", phase));
            end
            if (ce_last && we_last && cap_wdata !== wdata_last) begin
                violations++;
                $display("crossing: %s", pin_change("cap_wdata", phase));
            end
        end

        // Check the band registers that its own clk_h samples
        if (band_h_rose) begin
            if (u_band.u_capture.start_q !== start_q_last || u_band.u_capture.source_q !== source_q_last
                    || u_band.u_divider.rst_h !== rst_h_last) begin
                violations++;
                $display("crossing: cycle %0d: a band clk_h input changed on a band clk_h edge (phase %0d)",
                         cycle, phase);
            end
        end

        half_last = u_clocks.half;
        band_half_last = u_band.u_divider.half;
        band_rst_last = u_band.u_divider.rst;
        ce_last = band_cap_ce[0];
        we_last = band_cap_we[0];
        addr_last = band_cap_addr[7:0];
        wdata_last = cap_wdata;
        start_q_last = u_band.u_capture.start_q;
        source_q_last = u_band.u_capture.source_q;
        rst_h_last = u_band.u_divider.rst_h;
    end

    // Random samples, three in four valid, driven away from the edges
    always @(negedge clk_s) begin
        din <= {$urandom, $urandom};
        din_valid <= ($urandom_range(3) != 0);
    end

    // Pulse rst_n from this falling edge and wait out the reset sequence
    // The sequence ends 34 cycles after the request, and the band's registered reset
    // falls a few cycles later.
    task automatic reset_core(int low_cycles);
        rst_n = 1'b0;
        repeat (low_cycles) @(negedge clk_s);
        rst_n = 1'b1;
        repeat (48) @(negedge clk_s);
        if (u_band.u_divider.rst !== 1'b0) begin
            $fatal(1, "the band is still in reset 48 cycles after rst_n rose");
        end
    endtask

    // Start a capture as the core registers do, with a one-cycle capture_go
    task automatic start_capture();
        @(negedge clk_s);
        capture_go = 1'b1;
        @(negedge clk_s);
        capture_go = 1'b0;
    endtask

    // Compare every word of the capture memory with the ordered copy
    function automatic int compare_words(string name);
        int differ;

        differ = 0;
        for (int word = 0; word < 256; word++) begin
            if (u_ram.u_macro.memory[word] !== ordered[word]) begin
                differ++;
                if (differ <= 4) begin
                    $display("%s: word %0d, simulation %h", name, word, u_ram.u_macro.memory[word]);
                    $display("%s: word %0d, hardware   %h", name, word, ordered[word]);
                end
            end
        end
        return differ;
    endfunction

    int passed = 0;
    int failed = 0;

    // Judge one case from its crossing violations and memory words
    task automatic judge(string name);
        int differ;

        differ = compare_words(name);
        if (misaligned > 0) begin
            $display("%s: the band divider left the top's phase on %0d cycles", name, misaligned);
        end
        if (violations == 0 && differ == 0 && misaligned == 0) begin
            passed++;
            $display("%s: PASS, no crossing input changed on a clk_h edge, 256 words agree", name);
        end else begin
            failed++;
            $display("%s: FAIL, %0d crossing violations, %0d of 256 words differ", name, violations, differ);
        end
    endtask

    // Capture with a core reset arriving on a chosen divider phase
    // rst_n is sampled low on edge a, and the band's registered reset rises on edge a + 5,
    // so rst_n falls after an edge that leaves half at the wanted value.
    task automatic reset_in_capture(string name, logic half_before, int expected_parity);
        $display("%s: capture, then rst_n after 100 cycles", name);
        violations = 0;
        misaligned = 0;
        start_capture();
        repeat (100) @(negedge clk_s);
        while (u_clocks.half !== half_before) begin
            @(negedge clk_s);
        end
        reset_core(2);
        $display("%s: band reset rose on an edge of phase %0d, cap_we falls on the edge after it", name,
                 reset_phase);
        if (reset_phase % 2 != expected_parity) begin
            $fatal(1, "%s: the reset rose on phase %0d, not on the wanted parity", name, reset_phase);
        end
        judge(name);
    endtask

    initial begin
        $display("crossing: capture path, band 0 with the top's clocks, reset sequencer and capture control");

        // Reset from power-up
        repeat (4) @(negedge clk_s);
        rst_n = 1'b1;
        repeat (60) @(negedge clk_s);

        // Case 1: a whole capture
        $display("full_capture: 512 cycles of raw samples");
        violations = 0;
        misaligned = 0;
        start_capture();
        while (!capture_done) begin
            @(negedge clk_s);
        end
        repeat (8) @(negedge clk_s);
        judge("full_capture");

        // Case 2: the band's reset rises on an even edge, a clk_h edge
        reset_in_capture("reset_even_edge", 1'b1, 0);

        // Case 3: the band's reset rises on an odd edge, so cap_we and cap_ce fall on a clk_h edge
        reset_in_capture("reset_odd_edge", 1'b0, 1);

        $display("crossing: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $fatal(1, "crossing: %0d cases failed", failed);
        end
        $finish;
    end

endmodule
