// Trainer factor store

module ndc_factor_store
    import ndc_trainer_pkg::*;
(
    input  logic                          clk_q,
    input  logic                          rst_s,
    input  logic [2*ELEMENT_W-1:0]        factor_in,
    output logic [2*ELEMENT_W-1:0]        factor_out,
    input  logic                          diagonal_write,
    input  logic [STORED_DIAGONAL_W-1:0]  diagonal_in,
    output logic [STORED_DIAGONAL_W-1:0]  diagonal_out,
    output logic [ROW_W-1:0]              diagonal_index
);

    // Cell pipeline holds four slots
    localparam int RING_STAGES = SLOTS - CELL_STAGES;

    logic [2*ELEMENT_W-1:0]        ring [RING_STAGES];
    logic [STORED_DIAGONAL_W-1:0]  diagonal [ROWS];

    // Move the factor one slot every cycle
    // Odd stages hold the complement, so a flop with an inverted output drives the next stage with no inverter.
    always_ff @(posedge clk_q) begin
        ring[0] <= factor_in;
        for (int stage = 1; stage < RING_STAGES; stage++) begin
            ring[stage] <= ~ring[stage-1];
        end
    end

    assign factor_out = (RING_STAGES % 2 == 0) ? ~ring[RING_STAGES-1] : ring[RING_STAGES-1];

    // Rotate the diagonal weights
    always_ff @(posedge clk_q) begin
        diagonal[0] <= diagonal_write ? diagonal_in : diagonal_out;
        for (int row = 1; row < ROWS; row++) begin
            diagonal[row] <= ~diagonal[row-1];
        end
    end

    assign diagonal_out = (ROWS % 2 == 0) ? ~diagonal[ROWS-1] : diagonal[ROWS-1];

    // Track which row is at the head
    always_ff @(posedge clk_q) begin
        if (rst_s) begin
            diagonal_index <= '0;
        end else if (diagonal_index == ROW_W'(ROWS - 1)) begin
            diagonal_index <= '0;
        end else begin
            diagonal_index <= diagonal_index + 1'b1;
        end
    end

endmodule
