// Band unit testbench

module tb_band_unit;

    import ndc_pkg::*;

    localparam int DATA_W = LANES * SAMPLE_W;
    localparam int STIMULUS_W = 9 + KSET_W + 2 * DATA_W;
    localparam int EXPECTED_W = 11 + 4 * DATA_W;
    localparam int MAX_ROWS = 65536;

    logic                  clk_s = 1'b0;
    logic                  div_rst;
    logic                  rst_s;
    logic [DATA_W-1:0]     din;
    logic                  din_valid;
    logic [DATA_W-1:0]     nb_in;
    logic [DATA_W-1:0]     nb_out;
    logic [DATA_W-1:0]     dout;
    logic                  dout_valid;
    logic [KSET_W-1:0]     kern_data;
    logic                  kern_load;
    logic                  kern_apply;
    logic                  cap_start;
    logic                  cap_source;
    logic                  corr_enable;
    logic [7:0]            cap_addr;
    logic [2*DATA_W-1:0]   cap_wdata;
    logic                  cap_we;
    logic                  cap_ce;
    logic [1:0]            scan_out;
    logic                  check;

    logic [STIMULUS_W-1:0] stimulus [MAX_ROWS];
    logic [EXPECTED_W-1:0] expected [MAX_ROWS];
    logic [EXPECTED_W-1:0] observed;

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

    always #5 clk_s = ~clk_s;

    assign observed = {dout_valid, cap_we, cap_ce, cap_addr, nb_out, dout, cap_wdata};

    initial begin
        string directory;
        int rows;
        int errors;
        int checked;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/band_unit";
        end
        if (!$value$plusargs("rows=%d", rows)) begin
            $fatal(1, "missing +rows");
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus, 0, rows - 1);
        $readmemh({directory, "/expected.hex"}, expected, 0, rows - 1);
        $display("band unit: %0d cycles from %s, TAPS %0d", rows, directory, TAPS);

        errors = 0;
        checked = 0;
        for (int row = 0; row < rows; row++) begin
            // Drive the pins sampled at this edge
            {check, rst_s, div_rst, din_valid, kern_load, kern_apply, cap_start, cap_source, corr_enable,
             kern_data, nb_in, din} = stimulus[row];
            @(posedge clk_s);
            #1;

            // Compare the pins right after it
            if (check) begin
                checked++;
                if (observed !== expected[row] || scan_out !== 2'b00) begin
                    errors++;
                    if (errors <= 5) begin
                        $display("cycle %0d mismatch", row);
                        $display("  dout_valid %b/%b we %b/%b ce %b/%b addr %h/%h", dout_valid,
                                 expected[row][EXPECTED_W-1], cap_we, expected[row][EXPECTED_W-2],
                                 cap_ce, expected[row][EXPECTED_W-3], cap_addr,
                                 expected[row][EXPECTED_W-4 -: 8]);
                        $display("  nb_out %h / %h", nb_out, expected[row][4*DATA_W-1 -: DATA_W]);
                        $display("  dout   %h / %h", dout, expected[row][3*DATA_W-1 -: DATA_W]);
                        $display("  wdata  %h / %h", cap_wdata, expected[row][2*DATA_W-1:0]);
                    end
                end
            end
            if (row % 500 == 499) begin
                $display("band unit: %0d cycles, %0d errors", row + 1, errors);
            end
        end

        if (errors == 0 && checked > 0) begin
            $display("band unit: PASS, %0d cycles checked", checked);
        end else begin
            $display("band unit: FAIL, %0d of %0d cycles differ", errors, checked);
            $fatal(1, "band unit failed");
        end
        $finish;
    end

endmodule
