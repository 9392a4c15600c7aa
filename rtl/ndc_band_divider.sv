// Band clock divider and reset registers

module ndc_band_divider (
    input  logic clk_s,
    input  logic div_rst,
    input  logic rst_s,
    input  logic test_mode,
    output logic clk_h,
    output logic phase,
    output logic rst,
    output logic rst_h
);

    logic div_rst_q;
    logic half;

    // Register reset pins
    always_ff @(posedge clk_s) begin
        div_rst_q <= div_rst;
        rst <= rst_s;
    end

    // Divide clk_s by two
    // A separate phase register drives the data logic, so the divider flop
    // feeds only the clock mux and its net stays a pure clock net.
    always_ff @(posedge clk_s) begin
        if (div_rst_q) begin
            half <= 1'b0;
            phase <= 1'b0;
        end else begin
            half <= ~half;
            phase <= ~phase;
        end
    end

    // Load the clk_h reset mid-period
    // It must never change on a clk_h edge, because a zero-delay simulator
    // updates it before the generated clock edge while hardware does not.
    always_ff @(posedge clk_s) begin
        if (phase) begin
            rst_h <= rst_s;
        end
    end

    // Select scan clock in test mode
    ndc_clock_mux u_clock_mux (
        .clk_a  (half),
        .clk_b  (clk_s),
        .select (test_mode),
        .clk_out(clk_h)
    );

endmodule
