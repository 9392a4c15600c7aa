// Band input stage

module ndc_input_stage
    import ndc_pkg::*;
(
    input  logic                         clk_s,
    input  logic                         rst,
    input  logic [LANES*SAMPLE_W-1:0]    din,
    input  logic                         din_valid,
    input  logic [LANES*SAMPLE_W-1:0]    nb_in,
    output logic [LANES*SAMPLE_W-1:0]    raw,
    output logic [LANES*SAMPLE_W-1:0]    nb_out,
    output logic [LANES*SAMPLE_W-1:0]    own,
    output logic [LANES*SAMPLE_W-1:0]    neighbor,
    output logic                         valid
);

    logic                      raw_valid;
    logic [LANES*SAMPLE_W-1:0] own_delay;
    logic                      own_delay_valid;

    // Register din at the pins, zeroing invalid samples (stage 1)
    always_ff @(posedge clk_s) begin
        if (din_valid && !rst) begin
            raw <= din;
        end else begin
            raw <= '0;
        end
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= din_valid;
        end
    end

    // Drive nb_out and delay own samples (stage 2)
    always_ff @(posedge clk_s) begin
        nb_out <= raw;
        own_delay <= raw;
    end

    // Register nb_in at the pins beside own samples (stage 3)
    always_ff @(posedge clk_s) begin
        neighbor <= nb_in;
        own <= own_delay;
    end

    // Delay valid
    always_ff @(posedge clk_s) begin
        if (rst) begin
            own_delay_valid <= 1'b0;
            valid <= 1'b0;
        end else begin
            own_delay_valid <= raw_valid;
            valid <= own_delay_valid;
        end
    end

endmodule
