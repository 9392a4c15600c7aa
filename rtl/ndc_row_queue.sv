// Trainer row queue

module ndc_row_queue
    import ndc_trainer_pkg::*;
(
    input  logic                     clk_q,
    input  logic                     shift,
    input  logic                     load,
    input  logic [2*ELEMENT_W-1:0]   load_pair,
    input  logic [2*ELEMENT_W-1:0]   rotated_pair,
    input  logic                     mask_second,
    output logic [2*ELEMENT_W-1:0]   head
);

    logic [2*ELEMENT_W-1:0]  queue [QUEUE_PAIRS];
    logic [ELEMENT_W-1:0]    held;
    logic [ELEMENT_W-1:0]    second;
    logic [2*ELEMENT_W-1:0]  tail;

    // Re-pair rotated elements
    // The next row starts one column later, so each pair takes the second element of one pair and the first of the next.
    always_ff @(posedge clk_q) begin
        held <= rotated_pair[2*ELEMENT_W-1:ELEMENT_W];
    end

    assign second = mask_second ? '0 : rotated_pair[ELEMENT_W-1:0];
    assign tail = load ? load_pair : {second, held};

    // Shift one pair toward the head
    always_ff @(posedge clk_q) begin
        if (shift) begin
            queue[QUEUE_PAIRS-1] <= tail;
            for (int pair = 0; pair < QUEUE_PAIRS - 1; pair++) begin
                queue[pair] <= queue[pair+1];
            end
        end
    end

    assign head = queue[0];

endmodule
