// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_driver #(
    parameter int CHAINS = 2
) (
    output logic              scan_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int unsigned length [CHAINS];
    bit          invert [CHAINS];
    int unsigned inject [CHAINS];
    logic        flushed [CHAINS];
    int          measured [CHAINS];
    int unsigned mismatches [CHAINS];
    int unsigned first_mismatch [CHAINS];
    int unsigned longest;
    int unsigned flush;
    int unsigned cycles;
    int unsigned failed;

    // Shift clock at 100 MHz
    initial begin
        scan_clk = 1'b0;
        forever #5.0 scan_clk = ~scan_clk;
    end

    // Give each chain a walking one, then 0011 repeated
    // The one enters three cycles later on each chain, so crossed chains of equal length are caught.
    function automatic logic pattern(int chain, int unsigned shift);
        if (shift < inject[chain]) begin
            return 1'b0;
        end
        if (shift == inject[chain]) begin
            return 1'b1;
        end
        return 1'(((shift - inject[chain] - 1) >> 1) & 1);
    endfunction

    initial begin
        // Read the expected chains
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            invert[chain] = 1'b0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
            void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
            longest = (length[chain] > longest) ? length[chain] : longest;
            measured[chain] = -1;
            mismatches[chain] = 0;
        end
        flush = longest + 8;
        for (int chain = 0; chain < CHAINS; chain++) begin
            inject[chain] = flush + 3 * chain;
        end
        cycles = flush + 3 * CHAINS + 2 * longest + 64;
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

        // Shift and compare
        // The output after a shift must repeat the bit driven exactly length shifts before.
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern(chain, 0);
        end
        for (int unsigned shift = 1; shift <= cycles; shift++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0) begin
                    continue;
                end
                if (shift == inject[chain]) begin
                    flushed[chain] = scan_out[chain];
                end
                if (shift > inject[chain] && measured[chain] < 0 && flushed[chain] !== 1'bx
                        && scan_out[chain] !== flushed[chain]) begin
                    measured[chain] = shift - inject[chain];
                end
                if (shift >= length[chain]
                        && scan_out[chain] !== (pattern(chain, shift - length[chain]) ^ invert[chain])) begin
                    if (mismatches[chain] == 0) begin
                        first_mismatch[chain] = shift;
                    end
                    mismatches[chain]++;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, shift);
            end
            if (shift % 1000 == 0) begin
                $display("scan: %0d of %0d shifts", shift, cycles);
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string result;
            if (length[chain] == 0) begin
                $display("chain %0d not stitched in this netlist", chain);
                continue;
            end
            result = (mismatches[chain] == 0 && measured[chain] == int'(length[chain])) ? "PASS" : "FAIL";
            if (result == "FAIL") begin
                failed++;
            end
            $display("chain %0d length %0d measured %s polarity %s measured %s mismatches %0d%s %s",
                chain, length[chain], measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
                invert[chain] ? "inverting" : "true",
                flushed[chain] === 1'bx ? "unknown" : (flushed[chain] ? "inverting" : "true"),
                mismatches[chain],
                mismatches[chain] > 0 ? $sformatf(" first at shift %0d", first_mismatch[chain]) : "",
                result);
        end
        if (failed > 0) begin
            $error("scan: %0d chains failed", failed);
        end
        $display("scan: %s", failed > 0 ? "FAIL" : "PASS");
        $finish;
    end

endmodule

// Lockup latch model of each threshold voltage
// The chains rely on DLLx1 following D while CLK is low and holding while CLK is high.
module lockup_latch_model_check;

    logic clock;
    logic data;
    logic [2:0] q;
    string names [3] = '{"DLLx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_L", "DLLx1_ASAP7_75t_SL"};

    DLLx1_ASAP7_75t_R rvt (.D(data), .CLK(clock), .Q(q[0]));
    DLLx1_ASAP7_75t_L lvt (.D(data), .CLK(clock), .Q(q[1]));
    DLLx1_ASAP7_75t_SL slvt (.D(data), .CLK(clock), .Q(q[2]));

    initial begin
        automatic int errors [3] = '{0, 0, 0};

        // Open with the clock low, then close with each data value held
        for (int round = 0; round < 4; round++) begin
            logic held;
            held = 1'(round & 1);
            clock = 1'b0;
            data = held;
            #1;
            for (int index = 0; index < 3; index++) begin
                errors[index] += (q[index] !== held);
            end
            clock = 1'b1;
            #1;
            data = ~held;
            #1;
            for (int index = 0; index < 3; index++) begin
                errors[index] += (q[index] !== held);
            end
            clock = 1'b0;
            #1;
            for (int index = 0; index < 3; index++) begin
                errors[index] += (q[index] !== ~held);
            end
        end
        for (int index = 0; index < 3; index++) begin
            $display("latch model: %s transparent while CLK is low and holding while it is high, %0d errors %s",
                names[index], errors[index], errors[index] == 0 ? "PASS" : "FAIL");
        end
    end

endmodule

// Partition in shift mode
// The clk_s pin carries the scan clock, and resets and data pins are held quiet.
module scan_shift_band_tb;

    logic       scan_clk;
    logic [1:0] scan_in;
    logic [1:0] scan_out;

    lockup_latch_model_check latch_model ();

    scan_shift_driver #(
        .CHAINS(2)
    ) driver (
        .scan_clk(scan_clk),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    ndc_band dut (
        .clk_s      (scan_clk),
        .div_rst    (1'b0),
        .rst_s      (1'b1),
        .din        ('0),
        .din_valid  (1'b0),
        .nb_in      ('0),
        .nb_out     (),
        .dout       (),
        .dout_valid (),
        .kern_data  ('0),
        .kern_load  (1'b0),
        .kern_apply (1'b0),
        .cap_start  (1'b0),
        .cap_source (1'b0),
        .corr_enable(1'b0),
        .cap_addr   (),
        .cap_wdata  (),
        .cap_we     (),
        .cap_ce     (),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule

// Top in shift mode
// test_mode is set with rst_n and presetn asserted, and the functional clocks stand still.
module scan_shift_top_tb;

    logic       scan_clk;
    logic [9:0] scan_in;
    logic [9:0] scan_out;

    lockup_latch_model_check latch_model ();

    scan_shift_driver #(
        .CHAINS(10)
    ) driver (
        .scan_clk(scan_clk),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    ndc_top dut (
        .clk_s           (1'b0),
        .rst_n           (1'b0),
        .band0_din       ('0),
        .band1_din       ('0),
        .band2_din       ('0),
        .band3_din       ('0),
        .band0_din_valid (1'b0),
        .band1_din_valid (1'b0),
        .band2_din_valid (1'b0),
        .band3_din_valid (1'b0),
        .band0_dout      (),
        .band1_dout      (),
        .band2_dout      (),
        .band3_dout      (),
        .band0_dout_valid(),
        .band1_dout_valid(),
        .band2_dout_valid(),
        .band3_dout_valid(),
        .pclk            (1'b0),
        .presetn         (1'b0),
        .apb_paddr       ('0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_pwdata      ('0),
        .apb_prdata      (),
        .apb_pready      (),
        .apb_pslverr     (),
        .irq             (),
        .scan_clk        (scan_clk),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

endmodule
