// Kernel trainer

module ndc_trainer
    import ndc_pkg::*;
    import ndc_trainer_pkg::*;
(
    input  logic               clk_q,
    input  logic               rst_s,
    input  logic               scan_en,
    input  logic               start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]         band,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]         set,
    input  logic [11:0]        length,
    input  logic [15:0]        lambda,
    input  logic [3:0]         tone_en,
    input  logic [127:0]       tone_inc,
    output logic               busy,
    output logic               done,
    output logic               error,
    output logic               cap_rd_req,
    output logic [10:0]        cap_rd_index,
    input  logic               cap_rd_ack,
    input  logic [15:0]        cap_rd_own,
    input  logic [15:0]        cap_rd_nb,
    output logic               kern_wr_req,
    output logic [6:0]         kern_wr_set,
    output logic [KSET_W-1:0]  kern_wr_data,
    input  logic               kern_wr_ack
);

    logic                               fit_enable;
    logic                               clk_fit;
    logic [11:0]                        fit_length;
    logic [15:0]                        lambda_floor;
    logic [4:0]                         lambda_zeros;
    logic [STORED_DIAGONAL_W-1:0]       lambda_diagonal;
    logic [15:0]                        release_amount;
    mantissa_t                          release_mantissa;
    exponent_t                          release_exponent;
    logic                               release_load;
    logic [2:0]                         release_column;
    logic                               release_row;
    logic                               release_error;
    logic [SLOT_W-1:0]                  slot;
    logic                               regressor_init;
    logic                               regressor_load;
    logic                               sample_ready;
    logic                               pivot_valid;
    element_t                           pivot_value;
    logic                               pair_valid;
    logic [2*ELEMENT_W-1:0]             pair_value;
    logic                               boundary_init;
    logic                               boundary_start;
    logic                               boundary_from_cells;
    logic                               boundary_consume;
    logic                               boundary_ready;
    logic                               direct;
    element_t                           direct_value;
    mantissa_t                          pivot_mantissa;
    logic [SIGNS_W-1:0]                  pivot_signs;
    mantissa_t                          weight_mantissa;
    exponent_t                          weight_shift;
    logic                               clear;
    logic [1:0]                         pass_enable;
    logic [1:0]                         solve_enable;
    logic [1:0]                         pivot_enable;
    logic [1:0]                         weight_enable;
    logic                               queue_shift;
    logic                               queue_load;
    logic                               queue_mask;
    logic [2*ELEMENT_W-1:0]             queue_head;
    logic [2*ELEMENT_W-1:0]             factor_head;
    logic [2*ELEMENT_W-1:0]             factor_tail;
    logic [2*ELEMENT_W-1:0]             rotated_pair;
    logic [2*ELEMENT_W-1:0]             cell_elements;
    logic [1:0]                         cell_saturated;
    logic                               boundary_diagonal_write;
    logic [STORED_DIAGONAL_W-1:0]       boundary_diagonal;
    logic                               diagonal_write;
    logic [STORED_DIAGONAL_W-1:0]       diagonal_in;
    logic [STORED_DIAGONAL_W-1:0]       diagonal_head;
    logic [ROW_W-1:0]                   diagonal_index;
    logic                               solve_start;
    logic                               solve_done;
    element_t                           accumulator;
    logic [BASIS_COLUMNS*ELEMENT_W-1:0] solution;
    logic                               coefficient_saturated;

    // Clamp length and lambda
    always_comb begin
        if (length < 12'(LENGTH_MIN)) begin
            fit_length = 12'(LENGTH_MIN);
        end else if (length > 12'(LENGTH_MAX)) begin
            fit_length = 12'(LENGTH_MAX);
        end else begin
            fit_length = length;
        end
    end

    assign lambda_floor = (lambda == 16'd0) ? 16'd1 : lambda;

    // Release weight of the tone columns
    // A release row of 0.5 at this weight takes lambda down to the floor, so the tone weights
    // carry no more than the floor. The amount keeps 15 bits, and the floor releases nothing.
    assign release_amount = lambda_floor - 16'd1;
    assign release_mantissa = release_amount[15] ? -mantissa_t'({1'b0, release_amount[15:1]}) : -mantissa_t'(release_amount);
    assign release_exponent = release_amount[15] ? -exponent_t'(7) : -exponent_t'(8);

    // Initial diagonal from lambda
    always_comb begin
        lambda_zeros = 5'd15;
        for (int b = 0; b < 16; b++) begin
            if (lambda_floor[b]) begin
                lambda_zeros = 5'(15 - b);
            end
        end
    end

    assign lambda_diagonal = {DIAGONAL_EXPONENT_W'(-8'sd22 - $signed({3'b000, lambda_zeros})),
                              16'(lambda_floor << lambda_zeros), 12'd0};

    // Gate the trainer's clock between fits
    // The gate opens for a start, through the fit, for the edge that clears done, and in
    // reset, so rst_s acts as before. The slot count and the factor ring stop together, so
    // the ring stays aligned with the count.
    assign fit_enable = start || busy || done || rst_s;

    ndc_clock_gate u_gate (
        .clk        (clk_q),
        .enable     (fit_enable),
        .test_enable(scan_en),
        .gclk       (clk_fit)
    );

    ndc_trainer_control u_control (
        .clk_q                (clk_fit),
        .rst_s                (rst_s),
        .start                (start),
        .length               (fit_length),
        .busy                 (busy),
        .done                 (done),
        .error                (error),
        .slot                 (slot),
        .regressor_init       (regressor_init),
        .regressor_load       (regressor_load),
        .release_load         (release_load),
        .release_column       (release_column),
        .release_row          (release_row),
        .sample_ready         (sample_ready),
        .pivot_valid          (pivot_valid),
        .pair_valid           (pair_valid),
        .boundary_init        (boundary_init),
        .boundary_start       (boundary_start),
        .boundary_from_cells  (boundary_from_cells),
        .boundary_consume     (boundary_consume),
        .boundary_ready       (boundary_ready),
        .clear                (clear),
        .pass_enable          (pass_enable),
        .weight_enable        (weight_enable),
        .queue_shift          (queue_shift),
        .queue_load           (queue_load),
        .queue_mask           (queue_mask),
        .solve_start          (solve_start),
        .solve_done           (solve_done),
        .cell_saturated       (|cell_saturated),
        .release_error        (release_error),
        .coefficient_saturated(coefficient_saturated),
        .kern_wr_req          (kern_wr_req),
        .kern_wr_ack          (kern_wr_ack)
    );

    ndc_trainer_regressors u_regressors (
        .clk_q        (clk_fit),
        .rst_s        (rst_s),
        .init         (regressor_init),
        .length       (fit_length),
        .tone_en      (tone_en),
        .tone_inc     (tone_inc),
        .load         (regressor_load),
        .release_load (release_load),
        .release_column(release_column),
        .sample_ready (sample_ready),
        .pivot_valid  (pivot_valid),
        .pivot_value  (pivot_value),
        .pair_valid   (pair_valid),
        .pair_value   (pair_value),
        .cap_rd_req   (cap_rd_req),
        .cap_rd_index (cap_rd_index),
        .cap_rd_ack   (cap_rd_ack),
        .cap_rd_own   (cap_rd_own),
        .cap_rd_nb    (cap_rd_nb)
    );

    ndc_boundary_cell u_boundary (
        .clk_q          (clk_fit),
        .rst_s          (rst_s),
        .init           (boundary_init),
        .start          (boundary_start),
        .release_row    (release_row),
        .release_mantissa(release_mantissa),
        .release_exponent(release_exponent),
        .pivot_value    (boundary_from_cells ? rotated_pair[ELEMENT_W-1:0] : pivot_value),
        .direct         (direct),
        .direct_value   (direct_value),
        .consume        (boundary_consume),
        .diagonal_head  (diagonal_head),
        .diagonal_index (diagonal_index),
        .diagonal_write (boundary_diagonal_write),
        .diagonal_value (boundary_diagonal),
        .ready          (boundary_ready),
        .release_error  (release_error),
        .pivot_mantissa (pivot_mantissa),
        .pivot_signs     (pivot_signs),
        .weight_mantissa(weight_mantissa),
        .weight_shift   (weight_shift)
    );

    // Fill the diagonal with lambda while the factor is cleared
    assign diagonal_write = clear || boundary_diagonal_write;
    assign diagonal_in = clear ? lambda_diagonal : boundary_diagonal;

    ndc_factor_store u_factor_store (
        .clk_q         (clk_fit),
        .rst_s         (rst_s),
        .factor_in     (factor_tail),
        .factor_out    (factor_head),
        .diagonal_write(diagonal_write),
        .diagonal_in   (diagonal_in),
        .diagonal_out  (diagonal_head),
        .diagonal_index(diagonal_index)
    );

    ndc_row_queue u_row_queue (
        .clk_q       (clk_fit),
        .shift       (queue_shift),
        .load        (queue_load),
        .load_pair   (pair_value),
        .rotated_pair(rotated_pair),
        .mask_second (queue_mask),
        .head        (queue_head)
    );

    // Two internal cells, one per lane of a slot
    assign pivot_enable = pass_enable | solve_enable;

    for (genvar lane = 0; lane < 2; lane++) begin : g_cell
        assign cell_elements[lane*ELEMENT_W +: ELEMENT_W] = solve_enable[lane] ? accumulator : queue_head[lane*ELEMENT_W +: ELEMENT_W];

        ndc_internal_cell u_internal_cell (
            .clk_q          (clk_fit),
            .clear          (clear),
            .pivot_enable   (pivot_enable[lane]),
            .weight_enable  (weight_enable[lane]),
            .pivot_mantissa (pivot_mantissa),
            .pivot_signs     (pivot_signs),
            .weight_mantissa(weight_mantissa),
            .weight_shift   (weight_shift),
            .element_in     (cell_elements[lane*ELEMENT_W +: ELEMENT_W]),
            .factor_in      (factor_head[lane*ELEMENT_W +: ELEMENT_W]),
            .element_out    (rotated_pair[lane*ELEMENT_W +: ELEMENT_W]),
            .factor_out     (factor_tail[lane*ELEMENT_W +: ELEMENT_W]),
            .saturated      (cell_saturated[lane])
        );
    end

    ndc_back_substitution u_back_substitution (
        .clk_q       (clk_fit),
        .rst_s       (rst_s),
        .start       (solve_start),
        .slot        (slot),
        .factor_head (factor_head),
        .rotated_pair(rotated_pair),
        .direct      (direct),
        .direct_value(direct_value),
        .pivot_enable(solve_enable),
        .accumulator (accumulator),
        .done        (solve_done),
        .solution    (solution)
    );

    ndc_coef_quantizer u_quantizer (
        .solution (solution),
        .kernel   (kern_wr_data),
        .saturated(coefficient_saturated)
    );

    assign kern_wr_set = set;

    // Check that the gate closes only on an idle trainer
    // Nothing that the trainer drives may be pending on an edge that the gate drops.
    assert property (@(posedge clk_q) disable iff (scan_en)
        !fit_enable |-> !done && !kern_wr_req && !cap_rd_req);

endmodule
