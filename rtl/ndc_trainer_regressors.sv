// Trainer regressor row

module ndc_trainer_regressors
    import ndc_pkg::*;
    import ndc_trainer_pkg::*;
(
    input  logic                    clk_q,
    input  logic                    rst_s,
    input  logic                    init,
    input  logic [11:0]             length,
    input  logic [3:0]              tone_en,
    input  logic [127:0]            tone_inc,
    input  logic                    load,
    input  logic                    release_load,
    input  logic [2:0]              release_column,
    output logic                    sample_ready,
    output logic                    pivot_valid,
    output element_t                pivot_value,
    output logic                    pair_valid,
    output logic [2*ELEMENT_W-1:0]  pair_value,
    output logic                    cap_rd_req,
    output logic [10:0]             cap_rd_index,
    input  logic                    cap_rd_ack,
    input  logic [15:0]             cap_rd_own,
    input  logic [15:0]             cap_rd_nb
);

    localparam int LAST_COLUMN = 2 * QUEUE_PAIRS;
    localparam int COLUMN_W = $clog2(LAST_COLUMN + 1);

    typedef enum logic [2:0] {
        FETCH_IDLE,
        FETCH_REQUEST,
        FETCH_RELEASE,
        FETCH_SQUARE,
        FETCH_PRODUCT,
        FETCH_CUBE,
        FETCH_READY
    } fetch_state_t;

    fetch_state_t           fetch_state;
    logic [11:0]            fetched;
    logic [15:0]            own_next;
    logic [15:0]            neighbor_next;
    logic [15:0]            own_current;
    logic signed [7:0]      own_basis;
    logic signed [7:0]      neighbor_basis;
    logic signed [7:0]      multiplicand;
    logic signed [7:0]      multiplier;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0]     basis_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [7:0]      rounded_product;
    logic [7:0]             square_next;
    logic [7:0]             product_next;
    logic [7:0]             cube_next;
    logic [7:0]             history [3][TAPS];
    logic                   streaming;
    logic [COLUMN_W-1:0]    column;
    logic [COLUMN_W-1:0]    basis_column;
    logic                   tone_valid;
    logic [15:0]            tone_value;
    logic                   tone_busy;
    logic                   column_valid;
    logic [15:0]            column_value;
    element_t               column_element;
    element_t               held;
    logic                   releasing;
    logic [2:0]             released_column;
    logic                   release_enabled;

    // Round a sample to 8 bits
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic signed [7:0] round_sample(input logic [15:0] sample);
    /* verilator lint_on UNUSEDSIGNAL */
        logic signed [8:0] rounded;
        rounded = 9'($signed(sample[15:8])) + 9'(sample[7]);
        if (rounded > 9'sd127) begin
            return 8'sd127;
        end else if (rounded < -9'sd127) begin
            return -8'sd127;
        end
        return rounded[7:0];
    endfunction

    assign own_basis = round_sample(own_next);
    assign neighbor_basis = round_sample(neighbor_next);

    // Share one multiplier among square, neighbor product and cube
    always_comb begin
        multiplicand = own_basis;
        multiplier = own_basis;
        if (fetch_state == FETCH_PRODUCT) begin
            multiplier = neighbor_basis;
        end else if (fetch_state == FETCH_CUBE) begin
            multiplicand = $signed(square_next);
        end
    end

    assign basis_product = multiplicand * multiplier + 16'sd64;
    assign rounded_product = basis_product[14:7];

    // Fetch the next sample
    always_ff @(posedge clk_q) begin
        if (rst_s) begin
            fetch_state <= FETCH_IDLE;
            cap_rd_req <= 1'b0;
            fetched <= '0;
        end else if (init) begin
            fetch_state <= FETCH_REQUEST;
            cap_rd_req <= 1'b1;
            fetched <= '0;
        end else begin
            case (fetch_state)
                FETCH_REQUEST: begin
                    if (cap_rd_ack) begin
                        own_next <= cap_rd_own;
                        neighbor_next <= cap_rd_nb;
                        cap_rd_req <= 1'b0;
                        fetch_state <= FETCH_RELEASE;
                    end
                end
                FETCH_RELEASE: begin
                    if (!cap_rd_ack) begin
                        fetched <= fetched + 1'b1;
                        fetch_state <= FETCH_SQUARE;
                    end
                end
                FETCH_SQUARE: begin
                    square_next <= rounded_product;
                    fetch_state <= FETCH_PRODUCT;
                end
                FETCH_PRODUCT: begin
                    product_next <= rounded_product;
                    fetch_state <= FETCH_CUBE;
                end
                FETCH_CUBE: begin
                    cube_next <= rounded_product;
                    fetch_state <= FETCH_READY;
                end
                FETCH_READY: begin
                    if (load) begin
                        if (fetched < length) begin
                            cap_rd_req <= 1'b1;
                            fetch_state <= FETCH_REQUEST;
                        end else begin
                            fetch_state <= FETCH_IDLE;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign cap_rd_index = 11'(fetched);
    assign sample_ready = (fetch_state == FETCH_READY);

    // Shift the tap history on a load
    always_ff @(posedge clk_q) begin
        if (init) begin
            for (int term = 0; term < 3; term++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    history[term][tap] <= '0;
                end
            end
        end else if (load && !release_load) begin
            history[0][0] <= square_next;
            history[1][0] <= cube_next;
            history[2][0] <= product_next;
            for (int term = 0; term < 3; term++) begin
                for (int tap = 1; tap < TAPS; tap++) begin
                    history[term][tap] <= history[term][tap-1];
                end
            end
            own_current <= own_next;
        end
    end

    // Tone columns
    ndc_tone_generator u_tone_generator (
        .clk_q      (clk_q),
        .rst_s      (rst_s),
        .clear      (init),
        .start      (load && !release_load),
        .tone_en    (tone_en),
        .tone_inc   (tone_inc),
        .value      (tone_value),
        .value_valid(tone_valid),
        .busy       (tone_busy)
    );

    always_ff @(posedge clk_q) begin
        if (rst_s || init) begin
            streaming <= 1'b0;
            releasing <= 1'b0;
            column <= '0;
        end else begin
            if (load) begin
                streaming <= 1'b1;
                releasing <= release_load;
                released_column <= release_column;
                column <= '0;
            end else if (column_valid) begin
                column <= column + 1'b1;
                if (column == COLUMN_W'(LAST_COLUMN)) begin
                    streaming <= 1'b0;
                end
            end
        end
    end

    // Pick the value of the current column
    assign basis_column = column - COLUMN_W'(TONE_COLUMNS);

    assign release_enabled = tone_en[released_column[2:1]];

    always_comb begin
        column_valid = 1'b0;
        column_value = '0;
        if (releasing) begin
            column_valid = streaming;
            if (release_enabled && column == COLUMN_W'(released_column)) begin
                column_value = 16'h4000;
            end
        end else if (column < COLUMN_W'(TONE_COLUMNS)) begin
            column_valid = tone_valid;
            column_value = tone_value;
        end else if (streaming && !tone_busy) begin
            column_valid = 1'b1;
            for (int term = 0; term < 3; term++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    if (basis_column == COLUMN_W'(term * TAPS + tap)) begin
                        column_value = {history[term][tap], 8'd0};
                    end
                end
            end
            if (column == COLUMN_W'(ROWS)) begin
                column_value = own_current;
            end
        end
    end

    assign column_element = {{3{column_value[15]}}, column_value, 13'd0};

    // Send column 0 as pivot, pair the rest
    always_ff @(posedge clk_q) begin
        if (column_valid && column[0]) begin
            held <= column_element;
        end
    end

    assign pivot_valid = column_valid && (column == '0);
    assign pivot_value = column_element;
    assign pair_valid = column_valid && !column[0] && (column != '0);
    assign pair_value = {column_element, held};

endmodule
