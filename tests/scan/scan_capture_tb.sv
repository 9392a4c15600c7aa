// Scan capture testbench
`timescale 1ns / 1ps

module scan_capture_tb;

    logic        scan_clk;
    logic        scan_en;
    logic [1:0]  scan_in;
    logic [1:0]  scan_out;
    logic        rst_s;
    logic        div_rst;
    logic        kern_load;
    logic        kern_apply;
    logic        cap_start;
    logic        din_valid;
    logic [63:0] din;

    ndc_band dut (
        .clk_s      (scan_clk),
        .div_rst    (div_rst),
        .rst_s      (rst_s),
        .din        (din),
        .din_valid  (din_valid),
        .nb_in      ('0),
        .nb_out     (),
        .dout       (),
        .dout_valid (),
        .kern_data  ('0),
        .kern_load  (kern_load),
        .kern_apply (kern_apply),
        .cap_start  (cap_start),
        .cap_source (1'b0),
        .corr_enable(1'b0),
        .cap_addr   (),
        .cap_wdata  (),
        .cap_we     (),
        .cap_ce     (),
        .test_mode  (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Watch the two gates under test
    wire coef_enable = dut.\u_coef.u_coef_gate.u_cell .ENA;
    wire coef_clock  = dut.\u_coef.u_coef_gate.u_cell .GCLK;
    wire pack_enable = dut.\u_capture.u_pack_gate.u_cell .ENA;
    wire pack_clock  = dut.\u_capture.u_pack_gate.u_cell .GCLK;

    bit          capturing;
    int unsigned coef_pulses;
    int unsigned pack_pulses;

    always @(posedge coef_clock) begin
        if (capturing) begin
            coef_pulses++;
        end
    end

    always @(posedge pack_clock) begin
        if (capturing) begin
            pack_pulses++;
        end
    end

    task automatic pulse();
        #2.5 scan_clk = 1'b1;
        #5.0 scan_clk = 1'b0;
        #2.5;
    endtask

    initial begin
        int    cases;
        int    shifts;
        int    input_file;
        int    output_file;
        string case_path;
        string unload_path;
        string name;
        string load [2];
        string unload [2];
        int    capture;
        int    apply_pin;
        int    load_pin;
        int    reset_pin;
        int    divider_reset_pin;
        int    start_pin;
        int    valid_pin;
        logic  [63:0] sample;
        logic  coef_enable_seen;
        logic  pack_enable_seen;

        if (!$value$plusargs("cases=%s", case_path) || !$value$plusargs("unload=%s", unload_path)) begin
            $fatal(1, "capture: +cases and +unload are required");
        end
        input_file = $fopen(case_path, "r");
        output_file = $fopen(unload_path, "w");
        if (input_file == 0 || output_file == 0) begin
            $fatal(1, "capture: cannot open %s or %s", case_path, unload_path);
        end
        if ($fscanf(input_file, "%d %d\n", cases, shifts) != 2) begin
            $fatal(1, "capture: no case count in %s", case_path);
        end

        scan_clk = 1'b0;
        scan_en = 1'b1;
        scan_in = '0;
        capturing = 1'b0;

        for (int index = 0; index < cases; index++) begin
            // Read the case
            if ($fscanf(input_file, "%s %d %d %d %d %d %d %d %h\n", name, capture, apply_pin, load_pin,
                    reset_pin, divider_reset_pin, start_pin, valid_pin, sample) != 9
                    || $fscanf(input_file, "%s\n", load[0]) != 1 || $fscanf(input_file, "%s\n", load[1]) != 1
                    || load[0].len() != shifts || load[1].len() != shifts) begin
                $fatal(1, "capture: case %0d of %s is malformed", index, case_path);
            end
            kern_apply = 1'(apply_pin);
            kern_load = 1'(load_pin);
            rst_s = 1'(reset_pin);
            div_rst = 1'(divider_reset_pin);
            cap_start = 1'(start_pin);
            din_valid = 1'(valid_pin);
            din = sample;
            $display("capture: case %s, %0d load shifts", name, shifts);

            // Load both chains
            for (int shift = 0; shift < shifts; shift++) begin
                scan_in[0] = (load[0][shift] == "1");
                scan_in[1] = (load[1][shift] == "1");
                pulse();
            end

            // Give one clock with scan_en low
            // scan_en falls and rises while the clock is low, so every gate's latch takes its own enable.
            coef_pulses = 0;
            pack_pulses = 0;
            coef_enable_seen = 1'bx;
            pack_enable_seen = 1'bx;
            if (capture != 0) begin
                scan_en = 1'b0;
                #2.0;
                coef_enable_seen = coef_enable;
                pack_enable_seen = pack_enable;
                capturing = 1'b1;
                pulse();
                capturing = 1'b0;
                scan_en = 1'b1;
            end
            $display("capture: case %s gate coef enable %b pulses %0d gate pack enable %b pulses %0d",
                name, coef_enable_seen, coef_pulses, pack_enable_seen, pack_pulses);

            // Unload both chains
            unload[0] = "";
            unload[1] = "";
            scan_in = '0;
            for (int shift = 0; shift < shifts; shift++) begin
                for (int chain = 0; chain < 2; chain++) begin
                    unload[chain] = {unload[chain], scan_out[chain] === 1'b1 ? "1" : (scan_out[chain] === 1'b0 ? "0" : "x")};
                end
                pulse();
            end
            $fdisplay(output_file, "unload %s 0 %s", name, unload[0]);
            $fdisplay(output_file, "unload %s 1 %s", name, unload[1]);
            $fdisplay(output_file, "gates %s %b %0d %b %0d", name, coef_enable_seen, coef_pulses, pack_enable_seen,
                pack_pulses);
        end

        $fclose(output_file);
        $display("capture: %0d cases unloaded", cases);
        $finish;
    end

endmodule
