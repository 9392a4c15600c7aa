// Core reset sequencer

module ndc_reset_sequencer (
    input  logic clk_s,
    input  logic reset_request,
    output logic rst_s,
    output logic div_rst
);

    // Sequence steps in clk_s cycles after the last request
    // div_rst is held 16 cycles so that rst_s lasts 34 cycles (30 ns), long
    // enough for the APB side to sample the core reset flag on three pclk edges.
    // rst_s falls 9 cycles after div_rst, which puts it 8 cycles after the
    // first divider edge, on the third clk_q edge.
    localparam logic [5:0] DIV_RST_FIRST = 6'd8;
    localparam logic [5:0] DIV_RST_LAST = 6'd23;
    localparam logic [5:0] SEQUENCE_END = 6'd33;

    logic [5:0] step;

    // Restart on every request and run to the end
    always_ff @(posedge clk_s) begin
        if (reset_request) begin
            step <= '0;
        end else if (step != SEQUENCE_END) begin
            step <= step + 6'd1;
        end
    end

    // Register the outputs
    always_ff @(posedge clk_s) begin
        rst_s <= reset_request || (step != SEQUENCE_END);
        div_rst <= !reset_request && (step >= DIV_RST_FIRST) && (step <= DIV_RST_LAST);
    end

endmodule
