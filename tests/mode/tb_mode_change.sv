// Test-mode entry and exit testbench
`timescale 1ns / 1ps

module tb_mode_change;

    localparam real CLK_S_HALF = 0.444;
    localparam real PCLK_HALF = 5.0;
    localparam real SCAN_HALF = 5.0;
    localparam int  MUXES = 8;

    logic        clk_s = 1'b0;
    logic        pclk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [9:0]  scan_in = '0;

    logic [63:0] band_dout [4];
    logic [3:0]  band_dout_valid;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic [9:0]  scan_out;

    ndc_top dut (
        .clk_s           (clk_s),
        .rst_n           (rst_n),
        .band0_din       (64'd0),
        .band1_din       (64'd0),
        .band2_din       (64'd0),
        .band3_din       (64'd0),
        .band0_din_valid (1'b0),
        .band1_din_valid (1'b0),
        .band2_din_valid (1'b0),
        .band3_din_valid (1'b0),
        .band0_dout      (band_dout[0]),
        .band1_dout      (band_dout[1]),
        .band2_dout      (band_dout[2]),
        .band3_dout      (band_dout[3]),
        .band0_dout_valid(band_dout_valid[0]),
        .band1_dout_valid(band_dout_valid[1]),
        .band2_dout_valid(band_dout_valid[2]),
        .band3_dout_valid(band_dout_valid[3]),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_paddr       (12'd0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Pins of the eight clock muxes
    string mux_name [MUXES] = '{"u_clock_reset.u_root_mux", "u_clock_reset.u_pclk_mux",
                                "u_clock_reset.u_clk_h_mux", "u_clock_reset.u_clk_q_mux",
                                "u_band0.u_divider.u_clock_mux", "u_band1.u_divider.u_clock_mux",
                                "u_band2.u_divider.u_clock_mux", "u_band3.u_divider.u_clock_mux"};
    wire [MUXES-1:0] mux_a;
    wire [MUXES-1:0] mux_b;
    wire [MUXES-1:0] mux_select;
    wire [MUXES-1:0] mux_out;

`ifdef NETLIST
    // The routed netlists flatten each mux into an inverter on select (_02_) and an OA222
    // (_03_) whose A2 and C1 take clk_b and B2 and C2 take clk_a. The clock tree can feed the
    // two pins of one input from different leaves, so both are watched.
    `define MUX_CELLS(index, inverter, gate) \
        assign mux_a[index] = gate.B2 | gate.C2; \
        assign mux_b[index] = gate.A2 | gate.C1; \
        assign mux_select[index] = inverter.A; \
        assign mux_out[index] = gate.Y;
    `MUX_CELLS(0, dut.\u_clock_reset.u_root_mux/_02_ , dut.\u_clock_reset.u_root_mux/_03_ )
    `MUX_CELLS(1, dut.\u_clock_reset.u_pclk_mux/_02_ , dut.\u_clock_reset.u_pclk_mux/_03_ )
    `MUX_CELLS(2, dut.\u_clock_reset.u_clk_h_mux/_02_ , dut.\u_clock_reset.u_clk_h_mux/_03_ )
    `MUX_CELLS(3, dut.\u_clock_reset.u_clk_q_mux/_02_ , dut.\u_clock_reset.u_clk_q_mux/_03_ )
    `MUX_CELLS(4, dut.u_band0.\u_divider.u_clock_mux/_02_ , dut.u_band0.\u_divider.u_clock_mux/_03_ )
    `MUX_CELLS(5, dut.u_band1.\u_divider.u_clock_mux/_02_ , dut.u_band1.\u_divider.u_clock_mux/_03_ )
    `MUX_CELLS(6, dut.u_band2.\u_divider.u_clock_mux/_02_ , dut.u_band2.\u_divider.u_clock_mux/_03_ )
    `MUX_CELLS(7, dut.u_band3.\u_divider.u_clock_mux/_02_ , dut.u_band3.\u_divider.u_clock_mux/_03_ )
`else
    `define MUX_PINS(index, path) \
        assign mux_a[index] = path.clk_a; \
        assign mux_b[index] = path.clk_b; \
        assign mux_select[index] = path.select; \
        assign mux_out[index] = path.clk_out;
    `MUX_PINS(0, dut.u_clock_reset.u_root_mux)
    `MUX_PINS(1, dut.u_clock_reset.u_pclk_mux)
    `MUX_PINS(2, dut.u_clock_reset.u_clk_h_mux)
    `MUX_PINS(3, dut.u_clock_reset.u_clk_q_mux)
    `MUX_PINS(4, dut.u_band0.u_divider.u_clock_mux)
    `MUX_PINS(5, dut.u_band1.u_divider.u_clock_mux)
    `MUX_PINS(6, dut.u_band2.u_divider.u_clock_mux)
    `MUX_PINS(7, dut.u_band3.u_divider.u_clock_mux)
`endif

    // Count rising edges on the mux outputs while a change is watched
    logic           watching = 1'b0;
    int             rising [MUXES];
    int             total_rising [MUXES];

    for (genvar index = 0; index < MUXES; index++) begin : g_watch
        always @(posedge mux_out[index]) begin
            total_rising[index]++;
            if (watching) begin
                rising[index]++;
            end
        end
    end

    // Settings
    int  k_entry = 20;
    int  k_exit = 20;
    int  shift_cycles = 300;
    int  rounds = 4;
    int  post_cycles = 400;
    bit  exit_skip_window = 1'b0;
    int  changes = 0;
    int  loud_changes = 0;
    int  functional_errors = 0;

    // Clock pulses, each ending low
    task automatic pulse_clk_s(int count);
        repeat (count) begin
            #CLK_S_HALF clk_s = 1'b1;
            #CLK_S_HALF clk_s = 1'b0;
        end
    endtask

    task automatic pulse_pclk(int count);
        repeat (count) begin
            #PCLK_HALF pclk = 1'b1;
            #PCLK_HALF pclk = 1'b0;
        end
    endtask

    // Scan data changes on the falling edge
    task automatic pulse_scan_clk(int count, bit random_data);
        repeat (count) begin
            #SCAN_HALF scan_clk = 1'b1;
            #SCAN_HALF scan_clk = 1'b0;
            if (random_data) begin
                scan_in = 10'($urandom);
            end
        end
    endtask

    // Change test_mode and judge every mux
    // The inputs are sampled before the change, and the outputs are watched for one
    // picosecond, which is the change's own time step because every clock is stopped.
    task automatic change_test_mode(logic value, int round, string phase, int k);
        int loud = 0;
        for (int index = 0; index < MUXES; index++) begin
            rising[index] = 0;
            if (mux_a[index] !== 1'b0 || mux_b[index] !== 1'b0) begin
                $display("mode: round %0d %s %s: clk_a %b clk_b %b when select changes", round, phase,
                         mux_name[index], mux_a[index], mux_b[index]);
                loud++;
            end
        end
        watching = 1'b1;
        test_mode = value;
        #0.001;
        watching = 1'b0;
        for (int index = 0; index < MUXES; index++) begin
            if (mux_select[index] !== value) begin
                $display("mode: round %0d %s %s: select is %b, not %b", round, phase, mux_name[index],
                         mux_select[index], value);
                loud++;
            end
            if (rising[index] != 0) begin
                $display("mode: round %0d %s %s: %0d rising edges on clk_out", round, phase, mux_name[index],
                         rising[index]);
                loud++;
            end
        end
        changes++;
        if (loud != 0) begin
            loud_changes++;
        end
        $display("mode: round %0d %s k %0d %s", round, phase, k, loud != 0 ? "loud" : "quiet");
    endtask

    // Reset with the functional clocks running
    task automatic functional_reset();
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            pulse_clk_s(96);
            pulse_pclk(8);
        join
        #1;
    endtask

    // Enter test mode through the divider reset window
    task automatic enter_test_mode(int round);
        functional_reset();
        rst_n = 1'b1;
        pulse_clk_s(k_entry);
        #5;
        rst_n = 1'b0;
        #5;
        change_test_mode(1'b1, round, "entry", k_entry);
        #5;
    endtask

    // Shift random data
    task automatic shift(int count);
        scan_en = 1'b1;
        #5;
        pulse_scan_clk(count, 1'b1);
        #5;
        scan_en = 1'b0;
        scan_in = '0;
        #5;
    endtask

    // Leave test mode through the same window on scan_clk
    task automatic exit_test_mode(int round);
        pulse_scan_clk(4, 1'b0);
        #5;
        if (!exit_skip_window) begin
            rst_n = 1'b1;
            pulse_scan_clk(k_exit, 1'b0);
            #5;
            rst_n = 1'b0;
            #5;
        end
        change_test_mode(1'b0, round, "exit", exit_skip_window ? 0 : k_exit);
        #5;
    endtask

    // Run the functional clocks after the power-up reset
    // The last 100 clk_s cycles must give 50 edges on every clk_h and 25 on clk_q.
    task automatic run_functional(int round);
        int earlier [MUXES];
        int expected [MUXES] = '{100, 0, 50, 25, 50, 50, 50, 50};
        functional_reset();
        rst_n = 1'b1;
        presetn = 1'b1;
        fork
            begin
                pulse_clk_s(post_cycles - 100);
                earlier = total_rising;
                pulse_clk_s(100);
            end
            pulse_pclk(int'(post_cycles * CLK_S_HALF / PCLK_HALF));
        join
        #1;
        for (int index = 0; index < MUXES; index++) begin
            if (index != 1 && total_rising[index] - earlier[index] != expected[index]) begin
                $display("mode: round %0d %s gave %0d rising edges in the last 100 clk_s cycles, not %0d", round,
                         mux_name[index], total_rising[index] - earlier[index], expected[index]);
                functional_errors++;
            end
        end
        $display("mode: round %0d functional run of %0d clk_s cycles, last 100 gave %0d clk_h and %0d clk_q edges",
                 round, post_cycles, total_rising[2] - earlier[2], total_rising[3] - earlier[3]);
    endtask

    initial begin
        void'($value$plusargs("k_entry=%d", k_entry));
        void'($value$plusargs("k_exit=%d", k_exit));
        void'($value$plusargs("shift_cycles=%d", shift_cycles));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("post_cycles=%d", post_cycles));
        exit_skip_window = $test$plusargs("exit_skip_window");
        $display("mode: k_entry %0d, k_exit %0d, %0d shift cycles in round 1, %0d rounds%s", k_entry, k_exit,
                 shift_cycles, rounds, exit_skip_window ? ", exit without the reset window" : "");

        // One more shift cycle each round, so the dividers leave the shift in every phase
        for (int round = 1; round <= rounds; round++) begin
            enter_test_mode(round);
            shift(shift_cycles + round - 1);
            exit_test_mode(round);
            run_functional(round);
        end

        if (loud_changes == 0 && functional_errors == 0) begin
            $display("mode: PASS, %0d test_mode changes quiet on all %0d muxes", changes, MUXES);
        end else begin
            $display("mode: FAIL, %0d of %0d test_mode changes loud, %0d functional clock errors", loud_changes,
                     changes, functional_errors);
            $error("mode: a clock mux was not quiet at a test_mode change or ran wrongly after it");
        end
        $finish;
    end

endmodule
