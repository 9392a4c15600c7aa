// Trainer tone generator

module ndc_tone_generator (
    input  logic          clk_q,
    input  logic          rst_s,
    input  logic          clear,
    input  logic          start,
    input  logic [3:0]    tone_en,
    input  logic [127:0]  tone_inc,
    output logic [15:0]   value,
    output logic          value_valid,
    output logic          busy
);

    localparam logic signed [15:0] PEAK = 16'sd32767;

    logic [31:0]          phase [4];
    logic [1:0]           tone;
    logic [1:0]           step;
    logic [1:0]           quadrant;
    logic [7:0]           point;
    logic [7:0]           table_index;
    logic [14:0]          table_value;
    logic signed [15:0]   signed_value;
    logic signed [15:0]   sine_point;
    logic signed [15:0]   cosine_point;
    logic signed [10:0]   offset;
    logic signed [13:0]   offset_step;
    logic signed [13:0]   phase_step;
    logic signed [9:0]    slope;
    logic signed [23:0]   correction_product;
    logic signed [16:0]   correction;
    logic signed [16:0]   corrected;
    logic signed [15:0]   limited;
    logic [31:0]          increment;

    // Split the head phase
    assign quadrant = phase[0][31:30];
    assign point = quadrant[0] ? ~phase[0][29:22] : phase[0][29:22];
    assign offset = {~phase[0][21], phase[0][20:11]};
    assign offset_step = 14'(offset) * 14'sd6 + 14'(offset >>> 2) + 14'(offset >>> 5);

    // Read sine, then mirrored cosine
    assign table_index = (step == 2'd0) ? point : ~point;

    ndc_sine_table u_sine_table (
        .index(table_index),
        .value(table_value)
    );

    // Sign points by quadrant
    always_comb begin
        signed_value = $signed({1'b0, table_value});
        if ((step == 2'd0) ? quadrant[1] : (quadrant[0] ^ quadrant[1])) begin
            signed_value = -$signed({1'b0, table_value});
        end
    end

    always_ff @(posedge clk_q) begin
        if (step == 2'd0) begin
            sine_point <= signed_value;
            phase_step <= offset_step;
        end
        if (step == 2'd1) begin
            cosine_point <= signed_value;
        end
    end

    // First-order phase correction
    assign slope = (step == 2'd2) ? 10'(sine_point >>> 6) : 10'(cosine_point >>> 6);
    assign correction_product = 24'(phase_step) * 24'(slope);
    assign correction = 17'((correction_product + 24'sd16384) >>> 15);
    assign corrected = (step == 2'd2) ? 17'(cosine_point) - correction : 17'(sine_point) + correction;

    always_comb begin
        if (corrected > 17'(PEAK)) begin
            limited = PEAK;
        end else if (corrected < -17'(PEAK)) begin
            limited = -PEAK;
        end else begin
            limited = corrected[15:0];
        end
    end

    always_ff @(posedge clk_q) begin
        value <= tone_en[tone] ? limited : 16'd0;
        value_valid <= busy && step[1];
    end

    // Walk the four tones, four steps each
    always_ff @(posedge clk_q) begin
        if (rst_s || clear) begin
            busy <= 1'b0;
            step <= 2'd0;
            tone <= 2'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 2'd0;
            tone <= 2'd0;
        end else if (busy) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
                tone <= tone + 2'd1;
                busy <= (tone != 2'd3);
            end
        end
    end

    // Advance and rotate phases
    assign increment = tone_inc[32*tone +: 32];

    always_ff @(posedge clk_q) begin
        if (clear) begin
            for (int index = 0; index < 4; index++) begin
                phase[index] <= 32'd0;
            end
        end else if (busy && step == 2'd3) begin
            phase[3] <= phase[0] + increment;
            for (int index = 0; index < 3; index++) begin
                phase[index] <= phase[index+1];
            end
        end
    end

endmodule
