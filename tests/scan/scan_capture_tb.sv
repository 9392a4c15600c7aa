// Scan capture testbench
`timescale 1ns / 1ps

// Load, capture and unload of each case
module scan_capture_driver #(
    parameter int CHAINS = 2,
    parameter int GATES = 4,
    parameter int PINS = 8
) (
    output logic              scan_clk,
    output logic              scan_en,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic [PINS-1:0]   pins,
    output logic              capturing,
    input  logic [GATES-1:0]  gate_enable,
    input  logic [GATES-1:0]  gate_clock
);

    int unsigned pulses [GATES];

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
        always @(posedge gate_clock[gate]) begin
            if (capturing) begin
                pulses[gate]++;
            end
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
        string load [CHAINS];
        string unload [CHAINS];
        string record;
        int    capture;
        logic [GATES-1:0] enable_seen;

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
        pins = '0;
        capturing = 1'b0;

        for (int index = 0; index < cases; index++) begin
            // Read the case
            if ($fscanf(input_file, "%s %d %h\n", name, capture, pins) != 3) begin
                $fatal(1, "capture: case %0d of %s is malformed", index, case_path);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($fscanf(input_file, "%s\n", load[chain]) != 1 || load[chain].len() != shifts) begin
                    $fatal(1, "capture: case %0d of %s has a malformed load", index, case_path);
                end
            end
            $display("capture: case %s, %0d load shifts", name, shifts);

            // Load every chain
            for (int shift = 0; shift < shifts; shift++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = (load[chain][shift] == "1");
                end
                pulse();
            end

            // Give one clock with scan_en low
            // scan_en falls and rises while the clock is low, so every gate's latch takes its own enable.
            for (int gate = 0; gate < GATES; gate++) begin
                pulses[gate] = 0;
            end
            enable_seen = 'x;
            if (capture != 0) begin
                capturing = 1'b1;
                scan_en = 1'b0;
                #2.0;
                enable_seen = gate_enable;
                pulse();
                scan_en = 1'b1;
                #0.1;
                capturing = 1'b0;
            end
            record = "";
            for (int gate = 0; gate < GATES; gate++) begin
                record = {record, $sformatf(" %b %0d", enable_seen[gate], pulses[gate])};
            end
            $display("capture: case %s gates (enable pulses)%s", name, record);

            // Unload every chain
            for (int chain = 0; chain < CHAINS; chain++) begin
                unload[chain] = "";
            end
            scan_in = '0;
            for (int shift = 0; shift < shifts; shift++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    unload[chain] = {unload[chain],
                        scan_out[chain] === 1'b1 ? "1" : (scan_out[chain] === 1'b0 ? "0" : "x")};
                end
                pulse();
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                $fdisplay(output_file, "unload %s %0d %s", name, chain, unload[chain]);
            end
            $fdisplay(output_file, "gates %s%s", name, record);
        end

        $fclose(output_file);
        $display("capture: %0d cases unloaded", cases);
        $finish;
    end

endmodule

// Partition with its four gates
module scan_capture_band_tb;

    logic        scan_clk;
    logic        scan_en;
    logic [1:0]  scan_in;
    logic [1:0]  scan_out;
    logic        capturing;
    logic [159:0] pins;
    logic [3:0]  gate_enable;
    logic [3:0]  gate_clock;

    scan_capture_driver #(
        .CHAINS(2),
        .GATES (4),
        .PINS  (160)
    ) driver (
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .pins       (pins),
        .capturing  (capturing),
        .gate_enable(gate_enable),
        .gate_clock (gate_clock)
    );

    // Pins in the order of the case file
    ndc_band dut (
        .clk_s      (scan_clk),
        .div_rst    (pins[3]),
        .rst_s      (pins[2]),
        .din        (pins[69:6]),
        .din_valid  (pins[5]),
        .nb_in      ('0),
        .nb_out     (),
        .dout       (),
        .dout_valid (),
        .kern_data  (pins[159:70]),
        .kern_load  (pins[1]),
        .kern_apply (pins[0]),
        .cap_start  (pins[4]),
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

    // Watch the gates: kernel data, shadow set, active set, packing
    assign gate_enable = {dut.\u_capture.u_pack_gate.u_cell .ENA, dut.\u_coef.u_coef_gate.u_cell .ENA,
                          dut.\u_coef.u_shadow_gate.u_cell .ENA, dut.\u_coef.u_data_gate.u_cell .ENA};
    assign gate_clock = {dut.\u_capture.u_pack_gate.u_cell .GCLK, dut.\u_coef.u_coef_gate.u_cell .GCLK,
                         dut.\u_coef.u_shadow_gate.u_cell .GCLK, dut.\u_coef.u_data_gate.u_cell .GCLK};

endmodule

// Top with its two gates
// The functional clocks stand still, because test_mode gives every register scan_clk. The bands' chains stay
// at zero, and only the top's own chains on scan_in[9:8] are loaded.
module scan_capture_top_tb;

    logic        scan_clk;
    logic        scan_en;
    logic [1:0]  top_in;
    logic [1:0]  top_out;
    logic [9:0]  scan_out;
    logic        capturing;
    logic [130:0] pins;
    logic [1:0]  gate_enable;
    logic [1:0]  gate_clock;

    scan_capture_driver #(
        .CHAINS(2),
        .GATES (2),
        .PINS  (131)
    ) driver (
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_in    (top_in),
        .scan_out   (top_out),
        .pins       (pins),
        .capturing  (capturing),
        .gate_enable(gate_enable),
        .gate_clock (gate_clock)
    );

    assign top_out = scan_out[9:8];

    ndc_top dut (
        .clk_s           (1'b0),
        .rst_n           (pins[0]),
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
        .presetn         (pins[1]),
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
        .scan_en         (scan_en),
        .test_mode       (1'b1),
        .scan_in         ({top_in, 8'b0}),
        .scan_out        (scan_out)
    );

    // Hold the kernel memories' read data through the capture
    // The memory model reads unknown on an edge without a read, and a shift gives it none.
    always @(posedge capturing) begin
        if (pins[2]) begin
            force dut.\u_ram_kernel0.u_macro .rd_out = pins[66:3];
            force dut.\u_ram_kernel1.u_macro .rd_out = pins[130:67];
        end
    end

    always @(negedge capturing) begin
        release dut.\u_ram_kernel0.u_macro .rd_out;
        release dut.\u_ram_kernel1.u_macro .rd_out;
    end

    // Watch the gates: trainer, kernel swap data
    assign gate_enable = {dut.\u_kernel.u_read_gate.u_cell .ENA, dut.\u_trainer.u_gate.u_cell .ENA};
    assign gate_clock = {dut.\u_kernel.u_read_gate.u_cell .GCLK, dut.\u_trainer.u_gate.u_cell .GCLK};

endmodule
