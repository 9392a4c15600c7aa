// Ironstone-NDC top level

module ndc_top
    import ndc_pkg::*;
(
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
    /* verilator lint_off UNUSEDSIGNAL */
    // The top's own chains, scan_in[9:8], are stitched by the flow.
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // Clocks and resets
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

    // APB to core handshake
    logic                req;
    logic                req_write;
    logic [9:0]          req_address;
    logic [31:0]         req_wdata;
    logic                reset_seen;
    logic                ack;
    logic                ack_ok;
    logic [31:0]         ack_rdata;
    logic                reset_flag;
    logic                irq_core;

    // Core controls
    logic [3:0]          corr_enable;
    logic [3:0]          cap_source;
    logic                capture_go;
    logic                capture_done;
    logic                cap_read_req;
    logic [1:0]          cap_read_band;
    logic [7:0]          cap_read_word;
    logic [1:0]          cap_read_slice;
    logic                cap_read_ack;
    logic [31:0]         cap_read_data;
    logic                swap_start;
    logic [6:0]          swap_set;
    logic                swap_applied;
    logic                kern_req;
    logic                kern_write;
    logic [1:0]          kern_band;
    logic [6:0]          kern_set;
    logic [63:0]         kern_wdata;
    logic                kern_ack;
    logic [63:0]         kern_rdata;

    // Trainer
    logic                fit_start;
    logic [1:0]          fit_band;
    logic [6:0]          fit_set;
    logic [11:0]         fit_length;
    logic [15:0]         fit_lambda;
    logic [3:0]          fit_tone_enable;
    logic [127:0]        fit_tone_increment;
    logic                fit_running;
    logic                fit_done;
    logic                fit_error;
    logic                cap_rd_req;
    logic [10:0]         cap_rd_index;
    logic                cap_rd_ack;
    logic [15:0]         cap_rd_own;
    logic [15:0]         cap_rd_nb;
    logic                kern_wr_req;
    logic [6:0]          kern_wr_set;
    logic [KSET_W-1:0]   kern_wr_data;
    logic                kern_wr_ack;

    // Band side
    logic [4*KSET_W-1:0] kern_data;
    logic [3:0]          kern_load;
    logic [3:0]          kern_apply;
    logic [3:0]          cap_start;
    logic [3:0]          band_cap_ce;
    logic [3:0]          band_cap_we;
    logic [31:0]         band_cap_addr;
    logic [511:0]        band_cap_wdata;
    logic [63:0]         band1_nb_out;
    logic [63:0]         band2_nb_out;
    logic [63:0]         band3_nb_out;

    // Memory ports
    logic [3:0]          capture_ce;
    logic [3:0]          capture_we;
    logic [31:0]         capture_addr;
    logic [511:0]        capture_rdata;
    logic [1:0]          kernel_ce;
    logic [1:0]          kernel_we;
    logic [15:0]         kernel_addr;
    logic [127:0]        kernel_wdata;
    logic [127:0]        kernel_rdata;

    assign scan_out[9:8] = 2'b00;

    ndc_clock_reset u_clock_reset (
        .clk_s        (clk_s),
        .scan_clk     (scan_clk),
        .pclk         (pclk),
        .test_mode    (test_mode),
        .rst_n        (rst_n),
        .presetn      (presetn),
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

    ndc_apb_slave u_apb (
        .pclk       (pclk_root),
        .rst        (rst_apb),
        .apb_paddr  (apb_paddr),
        .apb_psel   (apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite (apb_pwrite),
        .apb_pwdata (apb_pwdata),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq        (irq),
        .req        (req),
        .req_write  (req_write),
        .req_address(req_address),
        .req_wdata  (req_wdata),
        .reset_seen (reset_seen),
        .ack        (ack),
        .ack_ok     (ack_ok),
        .ack_rdata  (ack_rdata),
        .reset_flag (reset_flag),
        .irq_core   (irq_core)
    );

    ndc_core_registers u_core (
        .clk_s             (clk_root),
        .rst               (rst_core),
        .h_phase           (h_phase),
        .q_phase           (q_phase),
        .req               (req),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_wdata         (req_wdata),
        .reset_seen        (reset_seen),
        .ack               (ack),
        .ack_ok            (ack_ok),
        .ack_rdata         (ack_rdata),
        .reset_flag        (reset_flag),
        .irq               (irq_core),
        .corr_enable       (corr_enable),
        .cap_source        (cap_source),
        .capture_go        (capture_go),
        .capture_done      (capture_done),
        .cap_read_req      (cap_read_req),
        .cap_read_band     (cap_read_band),
        .cap_read_word     (cap_read_word),
        .cap_read_slice    (cap_read_slice),
        .cap_read_ack      (cap_read_ack),
        .cap_read_data     (cap_read_data),
        .swap_start        (swap_start),
        .swap_set          (swap_set),
        .swap_applied      (swap_applied),
        .kern_req          (kern_req),
        .kern_write        (kern_write),
        .kern_band         (kern_band),
        .kern_set          (kern_set),
        .kern_wdata        (kern_wdata),
        .kern_ack          (kern_ack),
        .kern_rdata        (kern_rdata),
        .fit_start         (fit_start),
        .fit_band          (fit_band),
        .fit_set           (fit_set),
        .fit_length        (fit_length),
        .fit_lambda        (fit_lambda),
        .fit_tone_enable   (fit_tone_enable),
        .fit_tone_increment(fit_tone_increment),
        .fit_running       (fit_running),
        .fit_done          (fit_done),
        .fit_error         (fit_error)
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
        .ram_ce       (capture_ce),
        .ram_we       (capture_we),
        .ram_addr     (capture_addr),
        .ram_rdata    (capture_rdata),
        .fit_band     (fit_band),
        .cap_rd_req   (cap_rd_req),
        .cap_rd_index (cap_rd_index),
        .cap_rd_ack   (cap_rd_ack),
        .cap_rd_own   (cap_rd_own),
        .cap_rd_nb    (cap_rd_nb),
        .host_req     (cap_read_req),
        .host_band    (cap_read_band),
        .host_word    (cap_read_word),
        .host_slice   (cap_read_slice),
        .host_ack     (cap_read_ack),
        .host_rdata   (cap_read_data)
    );

    ndc_kernel_loader u_kernel (
        .clk_s       (clk_root),
        .clk_h       (clk_h),
        .clk_q       (clk_q),
        .rst_s       (rst_kernel_s),
        .rst_h       (rst_kernel_h),
        .scan_en     (scan_en),
        .swap_start  (swap_start),
        .swap_set    (swap_set),
        .swap_applied(swap_applied),
        .kern_data   (kern_data),
        .kern_load   (kern_load),
        .kern_apply  (kern_apply),
        .fit_band    (fit_band),
        .kern_wr_req (kern_wr_req),
        .kern_wr_set (kern_wr_set),
        .kern_wr_data(kern_wr_data),
        .kern_wr_ack (kern_wr_ack),
        .host_req    (kern_req),
        .host_write  (kern_write),
        .host_band   (kern_band),
        .host_set    (kern_set),
        .host_wdata  (kern_wdata),
        .host_ack    (kern_ack),
        .host_rdata  (kern_rdata),
        .ram_ce      (kernel_ce),
        .ram_we      (kernel_we),
        .ram_addr    (kernel_addr),
        .ram_wdata   (kernel_wdata),
        .ram_rdata   (kernel_rdata)
    );

    ndc_trainer u_trainer (
        .clk_q       (clk_q),
        .rst_s       (rst_trainer),
        .scan_en     (scan_en),
        .start       (fit_start),
        .band        (fit_band),
        .set         (fit_set),
        .length      (fit_length),
        .lambda      (fit_lambda),
        .tone_en     (fit_tone_enable),
        .tone_inc    (fit_tone_increment),
        .busy        (fit_running),
        .done        (fit_done),
        .error       (fit_error),
        .cap_rd_req  (cap_rd_req),
        .cap_rd_index(cap_rd_index),
        .cap_rd_ack  (cap_rd_ack),
        .cap_rd_own  (cap_rd_own),
        .cap_rd_nb   (cap_rd_nb),
        .kern_wr_req (kern_wr_req),
        .kern_wr_set (kern_wr_set),
        .kern_wr_data(kern_wr_data),
        .kern_wr_ack (kern_wr_ack)
    );

    // Capture memories, one per band
    ndc_ram_capture u_ram_capture0 (
        .clk  (clk_h),
        .ce   (capture_ce[0]),
        .we   (capture_we[0]),
        .addr (capture_addr[7:0]),
        .wdata(band_cap_wdata[127:0]),
        .rdata(capture_rdata[127:0])
    );

    ndc_ram_capture u_ram_capture1 (
        .clk  (clk_h),
        .ce   (capture_ce[1]),
        .we   (capture_we[1]),
        .addr (capture_addr[15:8]),
        .wdata(band_cap_wdata[255:128]),
        .rdata(capture_rdata[255:128])
    );

    ndc_ram_capture u_ram_capture2 (
        .clk  (clk_h),
        .ce   (capture_ce[2]),
        .we   (capture_we[2]),
        .addr (capture_addr[23:16]),
        .wdata(band_cap_wdata[383:256]),
        .rdata(capture_rdata[383:256])
    );

    ndc_ram_capture u_ram_capture3 (
        .clk  (clk_h),
        .ce   (capture_ce[3]),
        .we   (capture_we[3]),
        .addr (capture_addr[31:24]),
        .wdata(band_cap_wdata[511:384]),
        .rdata(capture_rdata[511:384])
    );

    // Kernel memories, bands 0 and 1 in the first, 2 and 3 in the second
    ndc_ram_kernel u_ram_kernel0 (
        .clk  (clk_h),
        .ce   (kernel_ce[0]),
        .we   (kernel_we[0]),
        .addr (kernel_addr[7:0]),
        .wdata(kernel_wdata[63:0]),
        .rdata(kernel_rdata[63:0])
    );

    ndc_ram_kernel u_ram_kernel1 (
        .clk  (clk_h),
        .ce   (kernel_ce[1]),
        .we   (kernel_we[1]),
        .addr (kernel_addr[15:8]),
        .wdata(kernel_wdata[127:64]),
        .rdata(kernel_rdata[127:64])
    );

    // Bands, neighbor outputs straight to the band below
    ndc_band u_band0 (
        .clk_s      (clk_root),
        .div_rst    (band_div_rst[0]),
        .rst_s      (band_rst_s[0]),
        .din        (band0_din),
        .din_valid  (band0_din_valid),
        .nb_in      (band1_nb_out),
        /* verilator lint_off PINCONNECTEMPTY */
        .nb_out     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dout       (band0_dout),
        .dout_valid (band0_dout_valid),
        .kern_data  (kern_data[0*KSET_W +: KSET_W]),
        .kern_load  (kern_load[0]),
        .kern_apply (kern_apply[0]),
        .cap_start  (cap_start[0]),
        .cap_source (cap_source[0]),
        .corr_enable(corr_enable[0]),
        .cap_addr   (band_cap_addr[7:0]),
        .cap_wdata  (band_cap_wdata[127:0]),
        .cap_we     (band_cap_we[0]),
        .cap_ce     (band_cap_ce[0]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    ndc_band u_band1 (
        .clk_s      (clk_root),
        .div_rst    (band_div_rst[1]),
        .rst_s      (band_rst_s[1]),
        .din        (band1_din),
        .din_valid  (band1_din_valid),
        .nb_in      (band2_nb_out),
        .nb_out     (band1_nb_out),
        .dout       (band1_dout),
        .dout_valid (band1_dout_valid),
        .kern_data  (kern_data[1*KSET_W +: KSET_W]),
        .kern_load  (kern_load[1]),
        .kern_apply (kern_apply[1]),
        .cap_start  (cap_start[1]),
        .cap_source (cap_source[1]),
        .corr_enable(corr_enable[1]),
        .cap_addr   (band_cap_addr[15:8]),
        .cap_wdata  (band_cap_wdata[255:128]),
        .cap_we     (band_cap_we[1]),
        .cap_ce     (band_cap_ce[1]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    ndc_band u_band2 (
        .clk_s      (clk_root),
        .div_rst    (band_div_rst[2]),
        .rst_s      (band_rst_s[2]),
        .din        (band2_din),
        .din_valid  (band2_din_valid),
        .nb_in      (band3_nb_out),
        .nb_out     (band2_nb_out),
        .dout       (band2_dout),
        .dout_valid (band2_dout_valid),
        .kern_data  (kern_data[2*KSET_W +: KSET_W]),
        .kern_load  (kern_load[2]),
        .kern_apply (kern_apply[2]),
        .cap_start  (cap_start[2]),
        .cap_source (cap_source[2]),
        .corr_enable(corr_enable[2]),
        .cap_addr   (band_cap_addr[23:16]),
        .cap_wdata  (band_cap_wdata[383:256]),
        .cap_we     (band_cap_we[2]),
        .cap_ce     (band_cap_ce[2]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    ndc_band u_band3 (
        .clk_s      (clk_root),
        .div_rst    (band_div_rst[3]),
        .rst_s      (band_rst_s[3]),
        .din        (band3_din),
        .din_valid  (band3_din_valid),
        .nb_in      (64'd0),
        .nb_out     (band3_nb_out),
        .dout       (band3_dout),
        .dout_valid (band3_dout_valid),
        .kern_data  (kern_data[3*KSET_W +: KSET_W]),
        .kern_load  (kern_load[3]),
        .kern_apply (kern_apply[3]),
        .cap_start  (cap_start[3]),
        .cap_source (cap_source[3]),
        .corr_enable(corr_enable[3]),
        .cap_addr   (band_cap_addr[31:24]),
        .cap_wdata  (band_cap_wdata[511:384]),
        .cap_we     (band_cap_we[3]),
        .cap_ce     (band_cap_ce[3]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

endmodule
