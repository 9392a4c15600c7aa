// Trainer back-substitution

module ndc_back_substitution
    import ndc_trainer_pkg::*;
(
    input  logic                          clk_q,
    input  logic                          rst_s,
    input  logic                          start,
    input  logic [SLOT_W-1:0]             slot,
    input  logic [2*ELEMENT_W-1:0]        factor_head,
    input  logic [2*ELEMENT_W-1:0]        rotated_pair,
    output logic                          direct,
    output element_t                      direct_value,
    output logic [1:0]                    pivot_enable,
    output element_t                      accumulator,
    output logic                          done,
    output logic [BASIS_COLUMNS*ELEMENT_W-1:0] solution
);

    typedef enum logic [2:0] {
        SOLVE_IDLE,
        SOLVE_TARGET,
        SOLVE_PREPARE,
        SOLVE_WAIT,
        SOLVE_ROTATE,
        SOLVE_CAPTURE,
        SOLVE_STORE
    } solve_state_t;

    solve_state_t       state;
    logic [ROW_W-1:0]   row;
    logic [ROW_W-1:0]   column;
    logic [ROW_W-1:0]   offset;
    logic [SLOT_W-1:0]  target_slot;
    logic               lane;
    element_t           beta [BASIS_COLUMNS];

    // Slot and lane of an element
    function automatic logic [SLOT_W-1:0] start_of(input logic [ROW_W-1:0] index);
        logic [SLOT_W-1:0] first;
        first = '0;
        for (int candidate = 0; candidate < ROWS; candidate++) begin
            if (index == ROW_W'(candidate)) begin
                first = SLOT_W'(row_start(candidate));
            end
        end
        return first;
    endfunction

    assign offset = column - row - 1'b1;
    assign target_slot = start_of(row) + SLOT_W'(offset >> 1);
    assign lane = offset[0];

    // Pivot from earlier solutions
    always_comb begin
        direct_value = '0;
        for (int index = 0; index < BASIS_COLUMNS; index++) begin
            if (column == ROW_W'(TONE_COLUMNS + index)) begin
                direct_value = beta[index];
            end
        end
    end

    assign direct = (state == SOLVE_PREPARE);
    assign pivot_enable = (state == SOLVE_WAIT && slot == target_slot) ? (lane ? 2'b10 : 2'b01) : 2'b00;

    // Solve basis rows, last first
    always_ff @(posedge clk_q) begin
        if (rst_s) begin
            state <= SOLVE_IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                SOLVE_IDLE: begin
                    if (start) begin
                        row <= ROW_W'(ROWS - 1);
                        column <= ROW_W'(ROWS);
                        state <= SOLVE_TARGET;
                    end
                end
                SOLVE_TARGET: begin
                    if (slot == target_slot) begin
                        accumulator <= lane ? factor_head[2*ELEMENT_W-1:ELEMENT_W] : factor_head[ELEMENT_W-1:0];
                        column <= row + 1'b1;
                        state <= (row == ROW_W'(ROWS - 1)) ? SOLVE_STORE : SOLVE_PREPARE;
                    end
                end
                SOLVE_PREPARE: begin
                    state <= SOLVE_WAIT;
                end
                SOLVE_WAIT: begin
                    if (slot == target_slot) begin
                        state <= SOLVE_ROTATE;
                    end
                end
                SOLVE_ROTATE: begin
                    state <= SOLVE_CAPTURE;
                end
                SOLVE_CAPTURE: begin
                    accumulator <= lane ? rotated_pair[2*ELEMENT_W-1:ELEMENT_W] : rotated_pair[ELEMENT_W-1:0];
                    column <= column + 1'b1;
                    state <= (column == ROW_W'(ROWS - 1)) ? SOLVE_STORE : SOLVE_PREPARE;
                end
                SOLVE_STORE: begin
                    for (int index = 0; index < BASIS_COLUMNS; index++) begin
                        if (row == ROW_W'(TONE_COLUMNS + index)) begin
                            beta[index] <= accumulator;
                        end
                    end
                    if (row == ROW_W'(TONE_COLUMNS)) begin
                        done <= 1'b1;
                        state <= SOLVE_IDLE;
                    end else begin
                        row <= row - 1'b1;
                        column <= ROW_W'(ROWS);
                        state <= SOLVE_TARGET;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    for (genvar index = 0; index < BASIS_COLUMNS; index++) begin : g_solution
        assign solution[index*ELEMENT_W +: ELEMENT_W] = beta[index];
    end

endmodule
