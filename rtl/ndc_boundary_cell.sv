// Trainer boundary cell

module ndc_boundary_cell
    import ndc_trainer_pkg::*;
(
    input  logic                          clk_q,
    input  logic                          rst_s,
    input  logic                          init,
    input  logic                          start,
    input  logic                          release_row,
    input  mantissa_t                     release_mantissa,
    input  exponent_t                     release_exponent,
    input  element_t                      pivot_value,
    input  logic                          direct,
    input  element_t                      direct_value,
    input  logic                          consume,
    input  logic [STORED_DIAGONAL_W-1:0]  diagonal_head,
    input  logic [ROW_W-1:0]              diagonal_index,
    output logic                          diagonal_write,
    output logic [STORED_DIAGONAL_W-1:0]  diagonal_value,
    output logic                          ready,
    output logic                          release_error,
    output mantissa_t                     pivot_mantissa,
    output logic [SIGNS_W-1:0]             pivot_signs,
    output mantissa_t                     weight_mantissa,
    output exponent_t                     weight_shift
);

    typedef enum logic [2:0] {
        CELL_IDLE,
        CELL_WEIGHTED,
        CELL_INCREMENT,
        CELL_ADD,
        CELL_PREPARE,
        CELL_DIVIDE,
        CELL_FINISH
    } cell_state_t;

    typedef enum logic [1:0] {
        DIAGONAL_FETCH,
        DIAGONAL_VALID,
        DIAGONAL_WRITE
    } diagonal_state_t;

    cell_state_t            state;
    diagonal_state_t        diagonal_state;
    logic [ROW_W-1:0]       row;
    logic [ROW_W-1:0]       diagonal_target;
    logic                   pending;
    element_t               pivot_held;
    element_t               pivot_source;
    logic [SIGNS_W-1:0]      held_signs;
    mantissa_t              pivot_work;
    logic [SIGNS_W-1:0]      signs_work;
    exponent_t              pivot_exponent;
    mantissa_t              row_weight;
    exponent_t              row_weight_exponent;
    logic [DIAGONAL_W-1:0]  diagonal_mantissa;
    exponent_t              diagonal_exponent;
    mantissa_t              scaled;
    exponent_t              scaled_exponent;
    logic [31:0]            increment;
    logic [DIAGONAL_W-1:0]  new_mantissa;
    exponent_t              new_exponent;
    logic [29:0]            cosine_remainder;
    logic [29:0]            sine_remainder;
    logic [QUOTIENT_BITS-1:0] cosine_quotient;
    logic [QUOTIENT_BITS-1:0] sine_quotient;
    logic                   cosine_extra;
    logic                   sine_extra;
    logic [3:0]             iteration;
    mantissa_t              operand_a;
    mantissa_t              operand_b;
    logic signed [31:0]     product;
    logic [SIGNS_W-1:0]      product_signs;
    mantissa_t              product_mantissa;
    logic                   increment_negative;
    logic [31:0]            increment_magnitude;
    logic [SIGNS_W-1:0]      increment_signs;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]            increment_shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DIAGONAL_W-1:0]  increment_aligned;
    logic [DIAGONAL_W-1:0]  increment_mantissa;
    exponent_t              increment_exponent;
    exponent_t              exponent_gap;
    logic signed [DIAGONAL_W+1:0] sum;
    exponent_t              sum_exponent;
    logic                   sum_failed;
    logic [4:0]             sum_zeros;
    logic [DIAGONAL_W-1:0]  normal_mantissa;
    exponent_t              normal_exponent;
    logic                   below_floor;
    logic                   touched;
    logic                   release_stop;
    logic                   release_first;
    logic [DIAGONAL_W:0]    sine_numerator;
    exponent_t              cosine_exponent;
    exponent_t              next_weight_exponent;

    // Latch and normalize the pivot
    assign pivot_source = direct ? direct_value : pivot_held;
    assign held_signs = sign_count(pivot_source);

    always_ff @(posedge clk_q) begin
        if (start) begin
            pivot_held <= pivot_value;
        end
    end

    // Shared multiplier operands
    always_comb begin
        operand_a = row_weight;
        operand_b = pivot_work;
        if (state == CELL_INCREMENT) begin
            operand_a = scaled;
        end else if (state == CELL_FINISH) begin
            operand_b = mantissa_t'({1'b0, cosine_quotient});
        end
    end

    assign product = operand_a * operand_b;
    assign product_signs = sign_count(product);
    assign product_mantissa = top_mantissa(product, product_signs);

    // Align increment with diagonal
    // A release row has a negative weight, so its increment is negative and is subtracted as a magnitude.
    assign increment_negative = increment[31];
    assign increment_magnitude = increment_negative ? -increment : increment;
    assign increment_signs = sign_count(increment_magnitude);
    assign increment_shifted = increment_magnitude << increment_signs;
    assign increment_mantissa = increment_shifted[30:3];
    assign increment_exponent = exponent_t'(3) - exponent_t'(increment_signs) + scaled_exponent + pivot_exponent;
    assign exponent_gap = diagonal_exponent - increment_exponent;

    assign increment_aligned = (exponent_gap >= exponent_t'(DIAGONAL_W)) ? '0 : increment_mantissa >> exponent_gap;

    always_comb begin
        sum = {2'b00, diagonal_mantissa};
        sum_exponent = diagonal_exponent;
        if (increment != '0) begin
            if (!exponent_gap[EXPONENT_W-1]) begin
                if (increment_negative) begin
                    sum = {2'b00, diagonal_mantissa} - {2'b00, increment_aligned};
                end else begin
                    sum = {2'b00, diagonal_mantissa} + {2'b00, increment_aligned};
                end
            end else if (!increment_negative) begin
                if (-exponent_gap >= exponent_t'(DIAGONAL_W)) begin
                    sum = {2'b00, increment_mantissa};
                end else begin
                    sum = {2'b00, increment_mantissa} + {2'b00, diagonal_mantissa >> (-exponent_gap)};
                end
                sum_exponent = increment_exponent;
            end
        end
    end

    // A decrement larger than the diagonal leaves no positive sum
    assign sum_failed = increment_negative && (exponent_gap[EXPONENT_W-1] || sum <= 0);

    // Count the zeros above a sum that a release row left short
    always_comb begin
        sum_zeros = '0;
        for (int b = 0; b < DIAGONAL_W; b++) begin
            if (sum[b]) begin
                sum_zeros = 5'(DIAGONAL_W - 1 - b);
            end
        end
    end

    // Normalize the sum and test a release against the floor
    // A release row stops where it would take a diagonal below 2^-10, and leaves it as it was.
    always_comb begin
        if (sum[DIAGONAL_W]) begin
            normal_mantissa = sum[DIAGONAL_W:1];
            normal_exponent = sum_exponent + exponent_t'(1);
        end else begin
            normal_mantissa = sum[DIAGONAL_W-1:0] << sum_zeros;
            normal_exponent = sum_exponent - exponent_t'(sum_zeros);
        end
    end

    assign below_floor = increment_negative && (sum_failed || normal_exponent < exponent_t'(FLOOR_EXPONENT));

    assign sine_numerator = {scaled[MANTISSA_W-1] ? -scaled : scaled, 13'd0};
    assign cosine_exponent = diagonal_exponent - new_exponent - exponent_t'(QUOTIENT_BITS - 1) - exponent_t'(cosine_extra);
    assign next_weight_exponent = exponent_t'(16) - exponent_t'(product_signs) + row_weight_exponent + cosine_exponent;

    // Rotation weights of one row
    always_ff @(posedge clk_q) begin
        if (rst_s || init) begin
            state <= CELL_IDLE;
            pending <= 1'b0;
            ready <= 1'b0;
            release_error <= 1'b0;
            row <= '0;
        end else begin
            if (start) begin
                pending <= 1'b1;
            end
            if (consume) begin
                ready <= 1'b0;
            end
            if (state != CELL_ADD) begin
                release_error <= 1'b0;
            end
            case (state)
                CELL_IDLE: begin
                    if (pending && diagonal_state == DIAGONAL_VALID) begin
                        pending <= 1'b0;
                        pivot_work <= top_mantissa(pivot_source, held_signs);
                        signs_work <= held_signs;
                        pivot_exponent <= -exponent_t'(12) - exponent_t'(held_signs);
                        if (row == '0) begin
                            row_weight <= release_row ? release_mantissa : mantissa_t'(16'sd16384);
                            row_weight_exponent <= release_row ? release_exponent : -exponent_t'(14);
                            touched <= 1'b0;
                        end
                        state <= CELL_WEIGHTED;
                    end
                end
                CELL_WEIGHTED: begin
                    scaled <= product_mantissa;
                    scaled_exponent <= exponent_t'(16) - exponent_t'(product_signs) + row_weight_exponent + pivot_exponent;
                    state <= CELL_INCREMENT;
                end
                CELL_INCREMENT: begin
                    increment <= product;
                    state <= CELL_ADD;
                end
                CELL_ADD: begin
                    new_mantissa <= below_floor ? diagonal_mantissa : normal_mantissa;
                    new_exponent <= below_floor ? diagonal_exponent : normal_exponent;
                    release_stop <= below_floor;
                    release_first <= increment_negative && !touched;
                    release_error <= below_floor && touched;
                    touched <= touched || increment_negative;
                    state <= CELL_PREPARE;
                end
                CELL_PREPARE: begin
                    cosine_extra <= diagonal_mantissa < new_mantissa;
                    sine_extra <= sine_numerator < {1'b0, new_mantissa};
                    cosine_remainder <= (diagonal_mantissa < new_mantissa) ? {1'b0, diagonal_mantissa, 1'b0} : {2'b00, diagonal_mantissa};
                    sine_remainder <= (sine_numerator < {1'b0, new_mantissa}) ? {sine_numerator, 1'b0} : {1'b0, sine_numerator};
                    iteration <= '0;
                    state <= CELL_DIVIDE;
                end
                CELL_DIVIDE: begin
                    if (cosine_remainder >= {2'b00, new_mantissa}) begin
                        cosine_remainder <= (cosine_remainder - {2'b00, new_mantissa}) << 1;
                        cosine_quotient <= {cosine_quotient[QUOTIENT_BITS-2:0], 1'b1};
                    end else begin
                        cosine_remainder <= cosine_remainder << 1;
                        cosine_quotient <= {cosine_quotient[QUOTIENT_BITS-2:0], 1'b0};
                    end
                    if (sine_remainder >= {2'b00, new_mantissa}) begin
                        sine_remainder <= (sine_remainder - {2'b00, new_mantissa}) << 1;
                        sine_quotient <= {sine_quotient[QUOTIENT_BITS-2:0], 1'b1};
                    end else begin
                        sine_remainder <= sine_remainder << 1;
                        sine_quotient <= {sine_quotient[QUOTIENT_BITS-2:0], 1'b0};
                    end
                    iteration <= iteration + 1'b1;
                    if (iteration == 4'(QUOTIENT_BITS - 1)) begin
                        state <= CELL_FINISH;
                    end
                end
                CELL_FINISH: begin
                    pivot_mantissa <= pivot_work;
                    pivot_signs <= signs_work;
                    // Leave the released row's own elements, which nothing reads again
                    if (release_stop || release_first) begin
                        weight_mantissa <= '0;
                    end else begin
                        weight_mantissa <= scaled[MANTISSA_W-1] ? -mantissa_t'({1'b0, sine_quotient}) : mantissa_t'({1'b0, sine_quotient});
                    end
                    weight_shift <= -(scaled_exponent - exponent_t'(13) - new_exponent - exponent_t'(QUOTIENT_BITS - 1) - exponent_t'(sine_extra)) - exponent_t'(16);
                    if (release_stop || product == '0 || next_weight_exponent < exponent_t'(WEIGHT_FLUSH)) begin
                        row_weight <= '0;
                        row_weight_exponent <= '0;
                    end else begin
                        row_weight <= product_mantissa;
                        row_weight_exponent <= next_weight_exponent;
                    end
                    ready <= 1'b1;
                    row <= (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
                    state <= CELL_IDLE;
                end
                default: begin
                end
            endcase
            if (direct) begin
                pivot_mantissa <= top_mantissa(pivot_source, held_signs);
                pivot_signs <= held_signs;
            end
        end
    end

    // Diagonal write-back and fetch
    always_ff @(posedge clk_q) begin
        if (rst_s || init) begin
            diagonal_state <= DIAGONAL_FETCH;
            diagonal_target <= '0;
        end else begin
            case (diagonal_state)
                DIAGONAL_FETCH: begin
                    if (diagonal_index == diagonal_target) begin
                        diagonal_mantissa <= diagonal_head[DIAGONAL_W-1:0];
                        diagonal_exponent <= exponent_t'($signed(diagonal_head[STORED_DIAGONAL_W-1:DIAGONAL_W]));
                        diagonal_state <= DIAGONAL_VALID;
                    end
                end
                DIAGONAL_VALID: begin
                    if (state == CELL_FINISH) begin
                        diagonal_state <= DIAGONAL_WRITE;
                    end
                end
                DIAGONAL_WRITE: begin
                    if (diagonal_index == diagonal_target) begin
                        diagonal_target <= (diagonal_target == ROW_W'(ROWS - 1)) ? '0 : diagonal_target + 1'b1;
                        diagonal_state <= DIAGONAL_FETCH;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign diagonal_write = (diagonal_state == DIAGONAL_WRITE) && (diagonal_index == diagonal_target);
    assign diagonal_value = {DIAGONAL_EXPONENT_W'(new_exponent), new_mantissa};

endmodule
