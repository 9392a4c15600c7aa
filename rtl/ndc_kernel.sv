// Memory-polynomial kernel

module ndc_kernel
    import ndc_pkg::*;
(
    input  logic                         clk_s,
    input  logic                         rst,
    input  logic [LANES*BASIS_W-1:0]     square,
    input  logic [LANES*BASIS_W-1:0]     cube,
    input  logic [LANES*BASIS_W-1:0]     product,
    input  logic [LANES*SAMPLE_W-1:0]    sample,
    input  logic                         valid_in,
    input  logic [KSET_W-1:0]            coef,
    input  logic                         corr_en,
    output logic [LANES*SAMPLE_W-1:0]    dout,
    output logic                         dout_valid
);

    localparam int TERMS = 3;
    localparam int PRODUCT_W = COEF_W + BASIS_W;
    localparam int TERM_W = PRODUCT_W + $clog2(TAPS);
    localparam int SUM_W = TERM_W + $clog2(TERMS);
    localparam int REPLICA_W = SUM_W - KERNEL_SHIFT;
    localparam int DIFF_W = (REPLICA_W > SAMPLE_W ? REPLICA_W : SAMPLE_W) + 1;
    localparam int WINDOW = LANES + TAPS - 1;
    localparam logic signed [SUM_W-1:0] ROUND_HALF = 1 <<< (KERNEL_SHIFT - 1);
    localparam logic signed [DIFF_W-1:0] SAMPLE_MAX = (1 <<< (SAMPLE_W - 1)) - 1;
    localparam logic signed [DIFF_W-1:0] SAMPLE_MIN = -(1 <<< (SAMPLE_W - 1));

    logic [TERMS*LANES*BASIS_W-1:0] basis;
    logic signed [BASIS_W-1:0]      window [TERMS][WINDOW];

    logic signed [PRODUCT_W-1:0] tap_product [LANES][TERMS][TAPS];
    logic signed [TERM_W-1:0]    term_sum [LANES][TERMS];
    logic signed [REPLICA_W-1:0] replica [LANES];
    logic signed [DIFF_W-1:0]    difference [LANES];

    logic [LANES*SAMPLE_W-1:0] sample_product;
    logic [LANES*SAMPLE_W-1:0] sample_term;
    logic [LANES*SAMPLE_W-1:0] sample_replica;
    logic                      valid_product;
    logic                      valid_term;
    logic                      valid_replica;
    logic                      valid_difference;

    // Collect terms in coefficient order: square, cube, neighbor product
    assign basis = {product, cube, square};

    // Build tap windows, oldest sample first
    for (genvar term = 0; term < TERMS; term++) begin : g_window
        for (genvar lane = 0; lane < LANES; lane++) begin : g_current
            assign window[term][TAPS-1+lane] = basis[(term*LANES+lane)*BASIS_W +: BASIS_W];
        end
    end

    // Keep the newest lanes for taps across the cycle boundary
    if (TAPS > 1) begin : g_history
        logic signed [BASIS_W-1:0] history [TERMS][TAPS-1];

        for (genvar term = 0; term < TERMS; term++) begin : g_term
            for (genvar slot = 0; slot < TAPS - 1; slot++) begin : g_slot
                always_ff @(posedge clk_s) begin
                    history[term][slot] <= window[term][LANES+slot];
                end

                assign window[term][slot] = history[term][slot];
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int S = lane * SAMPLE_W;

        // Multiply coefficients and basis (stage 7)
        for (genvar term = 0; term < TERMS; term++) begin : g_term
            for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
                localparam int C = (term * TAPS + tap) * COEF_W;

                always_ff @(posedge clk_s) begin
                    tap_product[lane][term][tap] <= $signed(coef[C +: COEF_W]) * window[term][TAPS-1+lane-tap];
                end
            end

            // Sum over taps (stage 8)
            always_ff @(posedge clk_s) begin
                logic signed [TERM_W-1:0] total;
                total = '0;
                for (int tap = 0; tap < TAPS; tap++) begin
                    total = total + TERM_W'(tap_product[lane][term][tap]);
                end
                term_sum[lane][term] <= total;
            end
        end

        // Sum over terms, round and scale (stage 9)
        always_ff @(posedge clk_s) begin
            logic signed [SUM_W-1:0] total;
            total = ROUND_HALF;
            for (int term = 0; term < TERMS; term++) begin
                total = total + SUM_W'(term_sum[lane][term]);
            end
            if (corr_en) begin
                replica[lane] <= total[SUM_W-1:KERNEL_SHIFT];
            end else begin
                replica[lane] <= '0;
            end
        end

        // Subtract the replica (stage 10)
        always_ff @(posedge clk_s) begin
            difference[lane] <= DIFF_W'($signed(sample_replica[S +: SAMPLE_W])) - DIFF_W'(replica[lane]);
        end

        // Saturate and drive dout (stage 11)
        always_ff @(posedge clk_s) begin
            if (!valid_difference || rst) begin
                dout[S +: SAMPLE_W] <= '0;
            end else if (difference[lane] > SAMPLE_MAX) begin
                dout[S +: SAMPLE_W] <= SAMPLE_MAX[SAMPLE_W-1:0];
            end else if (difference[lane] < SAMPLE_MIN) begin
                dout[S +: SAMPLE_W] <= SAMPLE_MIN[SAMPLE_W-1:0];
            end else begin
                dout[S +: SAMPLE_W] <= difference[lane][SAMPLE_W-1:0];
            end
        end
    end

    // Delay samples and valid
    always_ff @(posedge clk_s) begin
        sample_product <= sample;
        sample_term <= sample_product;
        sample_replica <= sample_term;
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            valid_product <= 1'b0;
            valid_term <= 1'b0;
            valid_replica <= 1'b0;
            valid_difference <= 1'b0;
            dout_valid <= 1'b0;
        end else begin
            valid_product <= valid_in;
            valid_term <= valid_product;
            valid_replica <= valid_term;
            valid_difference <= valid_replica;
            dout_valid <= valid_difference;
        end
    end

endmodule
