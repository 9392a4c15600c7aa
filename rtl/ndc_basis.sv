// Basis generator

module ndc_basis
    import ndc_pkg::*;
(
    input  logic                         clk_s,
    input  logic                         rst,
    input  logic [LANES*SAMPLE_W-1:0]    own,
    input  logic [LANES*SAMPLE_W-1:0]    neighbor,
    input  logic                         valid_in,
    output logic [LANES*BASIS_W-1:0]     square,
    output logic [LANES*BASIS_W-1:0]     cube,
    output logic [LANES*BASIS_W-1:0]     product,
    output logic [LANES*SAMPLE_W-1:0]    sample,
    output logic                         valid
);

    localparam int DROP = SAMPLE_W - BASIS_W;
    localparam logic signed [BASIS_W:0] BASIS_MAX = (1 <<< (BASIS_W - 1)) - 1;
    localparam logic signed [2*BASIS_W-1:0] PRODUCT_HALF = 1 <<< (BASIS_W - 2);

    // Round to BASIS_W bits and clamp to +-BASIS_MAX
    function automatic logic [BASIS_W-1:0] round_sample(input logic [SAMPLE_W-1:0] value);
        logic signed [BASIS_W:0] rounded;
        rounded = (BASIS_W + 1)'($signed(value[SAMPLE_W-1:DROP])) + (BASIS_W + 1)'(value[DROP-1]);
        if (rounded > BASIS_MAX) begin
            rounded = BASIS_MAX;
        end else if (rounded < -BASIS_MAX) begin
            rounded = -BASIS_MAX;
        end
        return rounded[BASIS_W-1:0];
    endfunction

    // Multiply two basis values and round back to BASIS_W bits
    // Both operands are within +-127, so the rounded product stays within
    // +-126 and the clamp of the arithmetic is left out.
    function automatic logic [BASIS_W-1:0] round_product(input logic [BASIS_W-1:0] a, input logic [BASIS_W-1:0] b);
        logic signed [2*BASIS_W-1:0] full;
        full = $signed(a) * $signed(b) + PRODUCT_HALF;
        return full[2*BASIS_W-2:BASIS_W-1];
    endfunction

    logic [LANES*BASIS_W-1:0]  own_basis;
    logic [LANES*BASIS_W-1:0]  neighbor_basis;
    logic [LANES*SAMPLE_W-1:0] sample_rounded;
    logic                      valid_rounded;
    logic [LANES*BASIS_W-1:0]  own_basis_delay;
    logic [LANES*BASIS_W-1:0]  square_early;
    logic [LANES*BASIS_W-1:0]  product_early;
    logic [LANES*SAMPLE_W-1:0] sample_early;
    logic                      valid_early;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int S = lane * SAMPLE_W;
        localparam int B = lane * BASIS_W;

        // Round own and neighbor samples (stage 4)
        always_ff @(posedge clk_s) begin
            own_basis[B +: BASIS_W] <= round_sample(own[S +: SAMPLE_W]);
            neighbor_basis[B +: BASIS_W] <= round_sample(neighbor[S +: SAMPLE_W]);
        end

        // Form square and neighbor product (stage 5)
        always_ff @(posedge clk_s) begin
            square_early[B +: BASIS_W] <= round_product(own_basis[B +: BASIS_W], own_basis[B +: BASIS_W]);
            product_early[B +: BASIS_W] <= round_product(own_basis[B +: BASIS_W], neighbor_basis[B +: BASIS_W]);
        end

        // Form cube (stage 6)
        always_ff @(posedge clk_s) begin
            cube[B +: BASIS_W] <= round_product(square_early[B +: BASIS_W], own_basis_delay[B +: BASIS_W]);
        end
    end

    // Align the other terms with the cube
    always_ff @(posedge clk_s) begin
        own_basis_delay <= own_basis;
        square <= square_early;
        product <= product_early;
    end

    // Delay samples and valid
    always_ff @(posedge clk_s) begin
        sample_rounded <= own;
        sample_early <= sample_rounded;
        sample <= sample_early;
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            valid_rounded <= 1'b0;
            valid_early <= 1'b0;
            valid <= 1'b0;
        end else begin
            valid_rounded <= valid_in;
            valid_early <= valid_rounded;
            valid <= valid_early;
        end
    end

endmodule
