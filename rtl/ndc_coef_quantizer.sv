// Trainer coefficient quantizer

module ndc_coef_quantizer
    import ndc_pkg::*;
    import ndc_trainer_pkg::*;
(
    input  logic [BASIS_COLUMNS*ELEMENT_W-1:0]  solution,
    output logic [KSET_W-1:0]                   kernel,
    output logic                                saturated
);

    localparam int DROP = 14;
    localparam int ROUNDED_W = ELEMENT_W - DROP + 1;
    localparam logic signed [ROUNDED_W-1:0] HIGH = ROUNDED_W'((1 << (COEF_W - 1)) - 1);
    localparam logic signed [ROUNDED_W-1:0] LOW = -ROUNDED_W'(1 << (COEF_W - 1));

    logic [BASIS_COLUMNS-1:0] clipped;

    // Round and saturate coefficients
    for (genvar index = 0; index < BASIS_COLUMNS; index++) begin : g_coefficient
        logic signed [ELEMENT_W-1:0] weight;
        logic signed [ROUNDED_W-1:0] rounded;

        assign weight = solution[index*ELEMENT_W +: ELEMENT_W];
        assign rounded = ROUNDED_W'(weight >>> DROP) + ROUNDED_W'(weight[DROP-1]);

        always_comb begin
            clipped[index] = 1'b0;
            kernel[index*COEF_W +: COEF_W] = rounded[COEF_W-1:0];
            if (rounded > HIGH) begin
                clipped[index] = 1'b1;
                kernel[index*COEF_W +: COEF_W] = HIGH[COEF_W-1:0];
            end else if (rounded < LOW) begin
                clipped[index] = 1'b1;
                kernel[index*COEF_W +: COEF_W] = LOW[COEF_W-1:0];
            end
        end
    end

    assign saturated = |clipped;

endmodule
