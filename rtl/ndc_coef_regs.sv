// Kernel coefficient registers

module ndc_coef_regs
    import ndc_pkg::*;
(
    input  logic              clk_s,
    input  logic              clk_h,
    input  logic              rst,
    input  logic              rst_h,
    input  logic              phase,
    input  logic [KSET_W-1:0] kern_data,
    input  logic              kern_load,
    input  logic              kern_apply,
    input  logic              corr_enable,
    input  logic              scan_en,
    output logic [KSET_W-1:0] coef,
    output logic              corr_en
);

    logic [KSET_W-1:0] data_q;
    logic              load_q;
    logic              apply_q;
    logic [KSET_W-1:0] shadow;
    logic              data_enable;
    logic              shadow_enable;
    logic              coef_enable;
    logic              clk_data;
    logic              clk_shadow;
    logic              clk_coef;

    // Register clk_h pins mid-period
    // They must never change on a clk_h edge, because a zero-delay simulator
    // updates them before the generated clock edge while hardware does not.
    always_ff @(posedge clk_s) begin
        if (phase) begin
            load_q <= kern_load;
        end
    end

    // Take kernel data only with a load
    // data_q is read only by the shadow set, after load_q, which loads on the same edge.
    assign data_enable = phase && kern_load;

    ndc_clock_gate u_data_gate (
        .clk        (clk_s),
        .enable     (data_enable),
        .test_enable(scan_en),
        .gclk       (clk_data)
    );

    always_ff @(posedge clk_data) begin
        if (data_enable) begin
            data_q <= kern_data;
        end
    end

    // Register clk_s pins
    always_ff @(posedge clk_s) begin
        apply_q <= kern_apply;
        corr_en <= corr_enable;
    end

    // Shadow set
    // Its gate opens in reset, so rst_h acts on every clk_h edge as before.
    assign shadow_enable = load_q || rst_h;

    ndc_clock_gate u_shadow_gate (
        .clk        (clk_h),
        .enable     (shadow_enable),
        .test_enable(scan_en),
        .gclk       (clk_shadow)
    );

    always_ff @(posedge clk_shadow) begin
        if (rst_h) begin
            shadow <= '0;
        end else if (load_q) begin
            shadow <= data_q;
        end
    end

    // Active set
    // apply_q opens the gate for the swap edge, the same edge in all four bands.
    assign coef_enable = apply_q || rst;

    ndc_clock_gate u_coef_gate (
        .clk        (clk_s),
        .enable     (coef_enable),
        .test_enable(scan_en),
        .gclk       (clk_coef)
    );

    always_ff @(posedge clk_coef) begin
        if (rst) begin
            coef <= '0;
        end else if (apply_q) begin
            coef <= shadow;
        end
    end

    // Check that a closed gate drops only edges on which the set would hold
    assert property (@(posedge clk_h) disable iff (scan_en)
        !shadow_enable |-> (rst_h ? '0 : (load_q ? data_q : shadow)) == shadow);
    assert property (@(posedge clk_s) disable iff (scan_en)
        !coef_enable |-> (rst ? '0 : (apply_q ? shadow : coef)) == coef);

endmodule
