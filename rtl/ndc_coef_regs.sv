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
    output logic [KSET_W-1:0] coef,
    output logic              corr_en
);

    logic [KSET_W-1:0] data_q;
    logic              load_q;
    logic              apply_q;
    logic [KSET_W-1:0] shadow;

    // Register clk_h pins mid-period
    // They must never change on a clk_h edge, because a zero-delay simulator
    // updates them before the generated clock edge while hardware does not.
    always_ff @(posedge clk_s) begin
        if (phase) begin
            data_q <= kern_data;
            load_q <= kern_load;
        end
    end

    // Register clk_s pins
    always_ff @(posedge clk_s) begin
        apply_q <= kern_apply;
        corr_en <= corr_enable;
    end

    // Shadow set
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            shadow <= '0;
        end else if (load_q) begin
            shadow <= data_q;
        end
    end

    // Active set
    always_ff @(posedge clk_s) begin
        if (rst) begin
            coef <= '0;
        end else if (apply_q) begin
            coef <= shadow;
        end
    end

endmodule
