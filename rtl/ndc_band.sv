// Band partition

module ndc_band
    import ndc_pkg::*;
(
    input  logic                          clk_s,
    input  logic                          div_rst,
    input  logic                          rst_s,
    input  logic [LANES*SAMPLE_W-1:0]     din,
    input  logic                          din_valid,
    input  logic [LANES*SAMPLE_W-1:0]     nb_in,
    output logic [LANES*SAMPLE_W-1:0]     nb_out,
    output logic [LANES*SAMPLE_W-1:0]     dout,
    output logic                          dout_valid,
    input  logic [KSET_W-1:0]             kern_data,
    input  logic                          kern_load,
    input  logic                          kern_apply,
    input  logic                          cap_start,
    input  logic                          cap_source,
    input  logic                          corr_enable,
    output logic [7:0]                    cap_addr,
    output logic [2*LANES*SAMPLE_W-1:0]   cap_wdata,
    output logic                          cap_we,
    output logic                          cap_ce,
    input  logic                          test_mode,
    input  logic                          scan_en,
    input  logic [1:0]                    scan_in,
    output logic [1:0]                    scan_out
);

    logic                      clk_h;
    logic                      phase;
    logic                      rst;
    logic                      rst_h;
    logic [LANES*SAMPLE_W-1:0] raw;
    logic [LANES*SAMPLE_W-1:0] own;
    logic [LANES*SAMPLE_W-1:0] neighbor;
    logic                      aligned_valid;
    logic [LANES*BASIS_W-1:0]  square;
    logic [LANES*BASIS_W-1:0]  cube;
    logic [LANES*BASIS_W-1:0]  product;
    logic [LANES*SAMPLE_W-1:0] sample;
    logic                      basis_valid;
    logic [KSET_W-1:0]         coef;
    logic                      corr_en;

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    ndc_band_divider u_divider (
        .clk_s    (clk_s),
        .div_rst  (div_rst),
        .rst_s    (rst_s),
        .test_mode(test_mode),
        .clk_h    (clk_h),
        .phase    (phase),
        .rst      (rst),
        .rst_h    (rst_h)
    );

    ndc_input_stage u_input (
        .clk_s    (clk_s),
        .rst      (rst),
        .din      (din),
        .din_valid(din_valid),
        .nb_in    (nb_in),
        .raw      (raw),
        .nb_out   (nb_out),
        .own      (own),
        .neighbor (neighbor),
        .valid    (aligned_valid)
    );

    ndc_basis u_basis (
        .clk_s   (clk_s),
        .rst     (rst),
        .own     (own),
        .neighbor(neighbor),
        .valid_in(aligned_valid),
        .square  (square),
        .cube    (cube),
        .product (product),
        .sample  (sample),
        .valid   (basis_valid)
    );

    ndc_coef_regs u_coef (
        .clk_s      (clk_s),
        .clk_h      (clk_h),
        .rst        (rst),
        .rst_h      (rst_h),
        .phase      (phase),
        .kern_data  (kern_data),
        .kern_load  (kern_load),
        .kern_apply (kern_apply),
        .corr_enable(corr_enable),
        .scan_en    (scan_en),
        .coef       (coef),
        .corr_en    (corr_en)
    );

    ndc_kernel u_kernel (
        .clk_s     (clk_s),
        .rst       (rst),
        .square    (square),
        .cube      (cube),
        .product   (product),
        .sample    (sample),
        .valid_in  (basis_valid),
        .coef      (coef),
        .corr_en   (corr_en),
        .dout      (dout),
        .dout_valid(dout_valid)
    );

    ndc_capture_writer u_capture (
        .clk_s     (clk_s),
        .clk_h     (clk_h),
        .rst       (rst),
        .rst_h     (rst_h),
        .phase     (phase),
        .cap_start (cap_start),
        .cap_source(cap_source),
        .raw       (raw),
        .corrected (dout),
        .scan_en   (scan_en),
        .cap_addr  (cap_addr),
        .cap_wdata (cap_wdata),
        .cap_we    (cap_we),
        .cap_ce    (cap_ce)
    );

endmodule
