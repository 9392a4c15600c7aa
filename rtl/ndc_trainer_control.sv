// Trainer sequencer

module ndc_trainer_control
    import ndc_pkg::*;
    import ndc_trainer_pkg::*;
(
    input  logic               clk_q,
    input  logic               rst_s,
    input  logic               start,
    input  logic [11:0]        length,
    output logic               busy,
    output logic               done,
    output logic               error,
    output logic [SLOT_W-1:0]  slot,
    output logic               regressor_init,
    output logic               regressor_load,
    output logic               release_load,
    output logic [2:0]         release_column,
    output logic               release_row,
    input  logic               sample_ready,
    input  logic               pivot_valid,
    input  logic               pair_valid,
    output logic               boundary_init,
    output logic               boundary_start,
    output logic               boundary_from_cells,
    output logic               boundary_consume,
    input  logic               boundary_ready,
    output logic               clear,
    output logic [1:0]         pass_enable,
    output logic [1:0]         weight_enable,
    output logic               queue_shift,
    output logic               queue_load,
    output logic               queue_mask,
    output logic               solve_start,
    input  logic               solve_done,
    input  logic               cell_saturated,
    input  logic               release_error,
    input  logic               coefficient_saturated,
    output logic               kern_wr_req,
    input  logic               kern_wr_ack
);

    localparam int STEP_W = 5;

    typedef enum logic [3:0] {
        FIT_IDLE,
        FIT_ALIGN,
        FIT_CLEAR,
        FIT_LOAD_WAIT,
        FIT_LOADING,
        FIT_PASS,
        FIT_SOLVE,
        FIT_WRITE,
        FIT_RELEASE
    } fit_state_t;

    fit_state_t          state;
    logic [11:0]         loaded;
    logic [3:0]          released;
    logic                rows_done;
    logic                priming;
    logic [ROW_W-1:0]    row;
    logic                passing;
    logic [STEP_W-1:0]   step;
    logic                pass_go;
    logic                pass_active;
    logic [STEP_W-1:0]   pass_step;
    logic [STEP_W-1:0]   last_step;
    logic [SLOT_W-1:0]   row_first;
    logic [STEP_W-1:0]   row_pairs;
    logic                revolution_end;
    logic                last_row;
    logic [1:0]          pass_delayed;

    // Count ring slots
    // The count runs from reset and no fit restarts it, so the factor layout stays aligned with it.
    always_ff @(posedge clk_q) begin
        if (rst_s || slot == SLOT_W'(SLOTS - 1)) begin
            slot <= '0;
        end else begin
            slot <= slot + 1'b1;
        end
    end

    assign revolution_end = (slot == SLOT_W'(SLOTS - 1));

    // Current row layout
    always_comb begin
        row_first = '0;
        row_pairs = '0;
        for (int candidate = 0; candidate < ROWS; candidate++) begin
            if (row == ROW_W'(candidate)) begin
                row_first = SLOT_W'(row_start(candidate));
                row_pairs = STEP_W'(row_slots(candidate));
            end
        end
    end

    assign last_row = (row == ROW_W'(ROWS - 1));
    assign last_step = last_row ? '0 : STEP_W'(QUEUE_PAIRS + ROTATE_LATENCY);

    // Pass of one factor row
    // A pass whose weights are not ready when its first slot arrives waits a whole turn.
    assign pass_go = (state == FIT_PASS) && !passing && (slot == row_first) && boundary_ready;
    assign pass_active = pass_go || passing;
    assign pass_step = pass_go ? '0 : step;

    assign pass_enable = (pass_active && pass_step < row_pairs) ? 2'b11 : 2'b00;
    assign boundary_consume = pass_go;
    assign queue_mask = pass_active && (pass_step == row_pairs + STEP_W'(ROTATE_LATENCY));
    assign queue_load = (state == FIT_LOADING);
    assign queue_shift = (state == FIT_LOADING) ? pair_valid : (pass_active && pass_step <= last_step);
    assign boundary_from_cells = (state == FIT_PASS);
    assign boundary_start = (state == FIT_LOADING) ? (pivot_valid && !priming) : (pass_active && pass_step == STEP_W'(ROTATE_LATENCY) && !last_row);

    // Delay weights to the update stages
    always_ff @(posedge clk_q) begin
        if (rst_s) begin
            pass_delayed <= 2'b00;
            weight_enable <= 2'b00;
        end else begin
            pass_delayed <= pass_enable;
            weight_enable <= pass_delayed;
        end
    end

    assign clear = (state == FIT_CLEAR);
    assign boundary_init = (state == FIT_CLEAR) && revolution_end;
    assign regressor_init = (state == FIT_ALIGN) && revolution_end;
    // Follow the samples with one release row per tone column
    assign release_load = (loaded == length);
    assign release_column = released[2:0];
    assign rows_done = (loaded == length) && (released == 4'(TONE_COLUMNS));
    assign regressor_load = (state == FIT_LOAD_WAIT) && (slot == '0) && (sample_ready || release_load);
    assign solve_start = (state == FIT_PASS) && pass_active && pass_step == last_step && last_row && rows_done;
    assign busy = (state != FIT_IDLE);

    // Fit sequence
    always_ff @(posedge clk_q) begin
        if (rst_s) begin
            state <= FIT_IDLE;
            done <= 1'b0;
            error <= 1'b0;
            kern_wr_req <= 1'b0;
            passing <= 1'b0;
        end else begin
            done <= 1'b0;
            if (busy && (cell_saturated || release_error)) begin
                error <= 1'b1;
            end
            case (state)
                FIT_IDLE: begin
                    if (start) begin
                        error <= 1'b0;
                        loaded <= '0;
                        released <= '0;
                        state <= FIT_ALIGN;
                    end
                end
                FIT_ALIGN: begin
                    if (revolution_end) begin
                        state <= FIT_CLEAR;
                    end
                end
                FIT_CLEAR: begin
                    if (revolution_end) begin
                        state <= FIT_LOAD_WAIT;
                    end
                end
                FIT_LOAD_WAIT: begin
                    if (regressor_load) begin
                        if (release_load) begin
                            priming <= 1'b0;
                            released <= released + 1'b1;
                        end else begin
                            priming <= (loaded < 12'(TAPS - 1));
                            loaded <= loaded + 1'b1;
                        end
                        release_row <= release_load;
                        state <= FIT_LOADING;
                    end
                end
                FIT_LOADING: begin
                    if (revolution_end) begin
                        row <= '0;
                        state <= priming ? FIT_LOAD_WAIT : FIT_PASS;
                    end
                end
                FIT_PASS: begin
                    if (pass_go) begin
                        passing <= 1'b1;
                        step <= STEP_W'(1);
                    end else if (passing) begin
                        step <= step + 1'b1;
                    end
                    if (pass_active && pass_step == last_step) begin
                        passing <= 1'b0;
                        if (!last_row) begin
                            row <= row + 1'b1;
                        end else if (rows_done) begin
                            state <= FIT_SOLVE;
                        end else begin
                            state <= FIT_LOAD_WAIT;
                        end
                    end
                end
                FIT_SOLVE: begin
                    if (solve_done) begin
                        kern_wr_req <= 1'b1;
                        state <= FIT_WRITE;
                    end
                end
                FIT_WRITE: begin
                    if (coefficient_saturated) begin
                        error <= 1'b1;
                    end
                    if (kern_wr_ack) begin
                        kern_wr_req <= 1'b0;
                        state <= FIT_RELEASE;
                    end
                end
                FIT_RELEASE: begin
                    if (!kern_wr_ack) begin
                        done <= 1'b1;
                        state <= FIT_IDLE;
                    end
                end
                default: begin
                    state <= FIT_IDLE;
                end
            endcase
        end
    end

endmodule
