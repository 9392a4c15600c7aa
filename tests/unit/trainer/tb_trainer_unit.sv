// Trainer unit testbench

module tb_trainer_unit;

    import ndc_pkg::*;
    import ndc_trainer_pkg::*;

    localparam int FITS = 7;
    localparam int CAPTURE = 2048;
    localparam int FIELDS = 9;
    localparam int CYCLES_PER_SAMPLE = (ROWS + 1) * SLOTS;

    logic               clk_q = 1'b0;
    logic               rst_s;
    logic               scan_en = 1'b0;
    logic               start;
    logic [1:0]         band;
    logic [6:0]         set;
    logic [11:0]        length;
    logic [15:0]        lambda;
    logic [3:0]         tone_en;
    logic [127:0]       tone_inc;
    logic               busy;
    logic               done;
    logic               error;
    logic               cap_rd_req;
    logic [10:0]        cap_rd_index;
    logic               cap_rd_ack;
    logic [15:0]        cap_rd_own;
    logic [15:0]        cap_rd_nb;
    logic               kern_wr_req;
    logic [6:0]         kern_wr_set;
    logic [KSET_W-1:0]  kern_wr_data;
    logic               kern_wr_ack;

    logic [31:0]        samples [FITS*CAPTURE];
    logic [127:0]       config_words [FITS*FIELDS];
    logic [KSET_W-1:0]  written;
    int                 fit;
    int                 failures;
    int                 reads;
    int                 writes;
    longint             cycle;

    ndc_trainer dut (.*);

    always #5 clk_q = ~clk_q;

    always @(posedge clk_q) begin
        cycle <= cycle + 1;
    end

    // Capture reads: four-phase, driven on the falling edge with a random delay on each edge
    initial begin
        cap_rd_ack = 1'b0;
        cap_rd_own = 16'hxxxx;
        cap_rd_nb = 16'hxxxx;
        forever begin
            @(negedge clk_q);
            if (cap_rd_req && !cap_rd_ack) begin
                repeat ($urandom_range(0, 3)) @(negedge clk_q);
                cap_rd_own = samples[fit*CAPTURE + int'(cap_rd_index)][15:0];
                cap_rd_nb = samples[fit*CAPTURE + int'(cap_rd_index)][31:16];
                cap_rd_ack = 1'b1;
                reads++;
                while (cap_rd_req) @(negedge clk_q);
                repeat ($urandom_range(0, 3)) @(negedge clk_q);
                cap_rd_ack = 1'b0;
                cap_rd_own = 16'hxxxx;
                cap_rd_nb = 16'hxxxx;
            end
        end
    end

    // Kernel writes: record the word, then acknowledge
    initial begin
        kern_wr_ack = 1'b0;
        forever begin
            @(negedge clk_q);
            if (kern_wr_req && !kern_wr_ack) begin
                repeat ($urandom_range(0, 3)) @(negedge clk_q);
                written = kern_wr_data;
                if (kern_wr_set !== set) begin
                    $display("trainer unit: FAIL kernel write set %0d, expected %0d", kern_wr_set, set);
                    failures++;
                end
                kern_wr_ack = 1'b1;
                writes++;
                while (kern_wr_req) @(negedge clk_q);
                repeat ($urandom_range(0, 3)) @(negedge clk_q);
                kern_wr_ack = 1'b0;
            end
        end
    end

    // Requests hold their address and data until acknowledged
    always @(posedge clk_q) begin
        if (!rst_s) begin
            assert (!(cap_rd_req && cap_rd_ack && $past(cap_rd_req) && cap_rd_index != $past(cap_rd_index)))
                else $error("trainer unit: capture index changed during a read");
            assert (!(kern_wr_req && $past(kern_wr_req) && kern_wr_data != $past(kern_wr_data)))
                else $error("trainer unit: kernel data changed during a write");
            assert (!(done && busy)) else $error("trainer unit: done while busy");
        end
    end

    task automatic run_fit(input int index);
        longint started;
        longint limit;
        int samples_in_fit;
        logic [KSET_W-1:0] expected;
        logic expected_error;

        fit = index;
        length = config_words[index*FIELDS + 0][11:0];
        lambda = config_words[index*FIELDS + 1][15:0];
        tone_en = config_words[index*FIELDS + 2][3:0];
        for (int tone = 0; tone < 4; tone++) begin
            tone_inc[32*tone +: 32] = config_words[index*FIELDS + 3 + tone][31:0];
        end
        expected = config_words[index*FIELDS + 7][KSET_W-1:0];
        expected_error = config_words[index*FIELDS + 8][0];
        set = 7'(17 * index + 5);
        band = 2'(index);
        samples_in_fit = int'(length);
        // Bound the fit by the schedule, capture reads and kernel write included
        limit = longint'(samples_in_fit + 3 + TONE_COLUMNS) * CYCLES_PER_SAMPLE;
        reads = 0;
        writes = 0;

        $display("trainer unit: fit %0d, %0d samples, lambda %0h, tones %b", index, samples_in_fit, lambda, tone_en);
        @(negedge clk_q);
        start = 1'b1;
        @(negedge clk_q);
        start = 1'b0;
        started = cycle;
        @(negedge clk_q);
        if (!busy) begin
            $display("trainer unit: FAIL busy did not rise after start");
            failures++;
        end

        while (!done && cycle - started < limit) @(negedge clk_q);
        if (!done) begin
            $display("trainer unit: FAIL watchdog after %0d cycles", cycle - started);
            failures++;
            return;
        end
        $display("trainer unit: fit %0d done after %0d clk_q cycles (%0d per sample)", index, cycle - started,
                 (cycle - started) / samples_in_fit);
        if (reads != samples_in_fit || writes != 1) begin
            $display("trainer unit: FAIL %0d reads and %0d writes", reads, writes);
            failures++;
        end
        if (written !== expected || error !== expected_error) begin
            $display("trainer unit: FAIL kernel %h error %0d, model %h error %0d", written, error, expected, expected_error);
            failures++;
        end else begin
            $display("trainer unit: kernel %h error %0d matches the model", written, error);
        end
        @(negedge clk_q);
        if (done) begin
            $display("trainer unit: FAIL done longer than one cycle");
            failures++;
        end
    endtask

    initial begin
        string vectors;
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = ".";
        end
        $readmemh({vectors, "/samples.hex"}, samples);
        $readmemh({vectors, "/config.hex"}, config_words);
        failures = 0;
        cycle = 0;
        start = 1'b0;
        fit = 0;
        set = '0;
        band = '0;
        length = 12'd16;
        lambda = 16'd1;
        tone_en = '0;
        tone_inc = '0;
        rst_s = 1'b1;
        repeat (4) @(negedge clk_q);
        rst_s = 1'b0;
        repeat (3) @(negedge clk_q);
        if (busy !== 1'b0 || done !== 1'b0 || error !== 1'b0 || cap_rd_req !== 1'b0 || kern_wr_req !== 1'b0) begin
            $display("trainer unit: FAIL outputs active or unknown after reset");
            failures++;
        end

        for (int index = 0; index < FITS; index++) begin
            run_fit(index);
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d)", failures);
            $fatal(1, "trainer unit failed");
        end
        $finish;
    end

endmodule
