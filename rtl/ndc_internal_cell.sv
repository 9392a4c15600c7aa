// Trainer internal cell

module ndc_internal_cell
    import ndc_trainer_pkg::*;
(
    input  logic                 clk_q,
    input  logic                 clear,
    input  logic                 pivot_enable,
    input  logic                 weight_enable,
    input  mantissa_t            pivot_mantissa,
    input  logic [SIGNS_W-1:0]    pivot_signs,
    input  mantissa_t            weight_mantissa,
    input  exponent_t            weight_shift,
    input  element_t             element_in,
    input  element_t             factor_in,
    output element_t             element_out,
    output element_t             factor_out,
    output logic                 saturated
);

    logic [SIGNS_W-1:0]    factor_signs;
    mantissa_t            factor_mantissa;
    logic signed [31:0]   rotate_product;
    exponent_t            rotate_shift;
    logic                 rotate_enable;
    element_t             element_held;
    element_t             factor_first;
    element_t             factor_second;
    element_t             factor_third;
    logic signed [36:0]   rotated;
    logic                 rotate_saturated;
    logic [SIGNS_W-1:0]    element_signs;
    mantissa_t            element_mantissa;
    logic signed [31:0]   update_product;
    exponent_t            update_shift;
    logic                 update_enable;
    logic signed [36:0]   updated;
    logic                 update_saturated;

    // Multiply the pivot by the stored element
    assign factor_signs = sign_count(factor_in);
    assign factor_mantissa = top_mantissa(factor_in, factor_signs);

    always_ff @(posedge clk_q) begin
        rotate_product <= pivot_mantissa * factor_mantissa;
        rotate_shift <= exponent_t'(pivot_signs) + exponent_t'(factor_signs) - exponent_t'(4);
        rotate_enable <= pivot_enable;
        element_held <= element_in;
        factor_first <= factor_in;
    end

    // Rotate the incoming element
    assign rotated = 37'(element_held) - 37'(scale_product(rotate_product, rotate_shift));

    always_ff @(posedge clk_q) begin
        element_out <= saturate_element(rotated);
        rotate_saturated <= rotate_enable && element_overflow(rotated);
        factor_second <= factor_first;
    end

    // Multiply the weight by the rotated element
    assign element_signs = sign_count(element_out);
    assign element_mantissa = top_mantissa(element_out, element_signs);

    always_ff @(posedge clk_q) begin
        update_product <= weight_mantissa * element_mantissa;
        update_shift <= weight_shift + exponent_t'(element_signs);
        update_enable <= weight_enable;
        factor_third <= factor_second;
    end

    // Update the stored element
    assign updated = 37'(factor_third) + 37'(scale_product(update_product, update_shift));

    // Keep elements outside the row unchanged
    // A multiplexer, not a zero weight, passes them, so unknown queue values never reach the ring in simulation.
    always_ff @(posedge clk_q) begin
        if (clear) begin
            factor_out <= '0;
        end else if (update_enable) begin
            factor_out <= saturate_element(updated);
        end else begin
            factor_out <= factor_third;
        end
        update_saturated <= update_enable && element_overflow(updated);
    end

    assign saturated = rotate_saturated || update_saturated;

endmodule
