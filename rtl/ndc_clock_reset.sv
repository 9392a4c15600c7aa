// Clock root, dividers and reset tree

module ndc_clock_reset (
    input  logic       clk_s,
    input  logic       scan_clk,
    input  logic       pclk,
    input  logic       test_mode,
    input  logic       rst_n,
    input  logic       presetn,
    output logic       clk_root,
    output logic       clk_h,
    output logic       clk_q,
    output logic       pclk_root,
    output logic       h_phase,
    output logic       q_phase,
    output logic       rst_core,
    output logic       rst_capture_s,
    output logic       rst_capture_h,
    output logic       rst_kernel_s,
    output logic       rst_kernel_h,
    output logic       rst_trainer,
    output logic       rst_apb,
    output logic [3:0] band_div_rst,
    output logic [3:0] band_rst_s
);

    logic       rst_n_sync;
    logic       presetn_sync;
    logic       reset_request;
    logic       sequence_rst_s;
    logic       sequence_div_rst;
    logic       top_rst_s_1;
    logic       top_rst_s_2;
    logic       top_div_rst_1;
    logic       top_div_rst_2;
    logic [3:0] band_rst_s_1;
    logic [3:0] band_div_rst_1;
    logic       div_rst;
    logic       half;
    logic       quarter;

    // Root clock muxes
    ndc_clock_mux u_root_mux (
        .clk_a  (clk_s),
        .clk_b  (scan_clk),
        .select (test_mode),
        .clk_out(clk_root)
    );

    ndc_clock_mux u_pclk_mux (
        .clk_a  (pclk),
        .clk_b  (scan_clk),
        .select (test_mode),
        .clk_out(pclk_root)
    );

    // Synchronize both reset inputs
    // Invert after the synchronizers, not before. The simulator can hold an
    // inverter that reads a bench-driven pin alone at its time-zero value.
    ndc_sync #(
        .WIDTH(1)
    ) u_rst_sync (
        .clk(clk_root),
        .rst(1'b0),
        .d  (rst_n),
        .q  (rst_n_sync)
    );

    ndc_sync #(
        .WIDTH(1)
    ) u_preset_sync (
        .clk(pclk_root),
        .rst(1'b0),
        .d  (presetn),
        .q  (presetn_sync)
    );

    assign reset_request = !rst_n_sync;
    assign rst_apb = !presetn_sync;

    ndc_reset_sequencer u_sequencer (
        .clk_s        (clk_root),
        .reset_request(reset_request),
        .rst_s        (sequence_rst_s),
        .div_rst      (sequence_div_rst)
    );

    // Reset chains, two stages to the band pins and three to the top's own logic
    // The band registers div_rst and rst_s once at its pins, so every divider
    // and every rst_s register at both levels sees the same edge.
    always_ff @(posedge clk_root) begin
        top_rst_s_1 <= sequence_rst_s;
        top_rst_s_2 <= top_rst_s_1;
        top_div_rst_1 <= sequence_div_rst;
        top_div_rst_2 <= top_div_rst_1;
    end

    always_ff @(posedge clk_root) begin
        band_rst_s_1 <= {4{sequence_rst_s}};
        band_rst_s <= band_rst_s_1;
        band_div_rst_1 <= {4{sequence_div_rst}};
        band_div_rst <= band_div_rst_1;
    end

    // Leaf registers for clk_s logic
    always_ff @(posedge clk_root) begin
        div_rst <= top_div_rst_2;
        rst_core <= top_rst_s_2;
        rst_capture_s <= top_rst_s_2;
        rst_kernel_s <= top_rst_s_2;
    end

    // Leaf registers for clk_h and clk_q logic
    // They load only on clk_h falling edges. A clk_s register that changed on a
    // clk_h edge would be seen one cycle early by a zero-delay simulation, because
    // the divided clocks rise one delta after the clk_s registers update.
    always_ff @(posedge clk_root) begin
        if (h_phase) begin
            rst_capture_h <= top_rst_s_2;
            rst_kernel_h <= top_rst_s_2;
            rst_trainer <= top_rst_s_2;
        end
    end

    // Divide by two and four
    always_ff @(posedge clk_root) begin
        if (div_rst) begin
            half <= 1'b0;
            quarter <= 1'b0;
        end else begin
            half <= !half;
            if (!half) begin
                quarter <= !quarter;
            end
        end
    end

    // Phase copies for the data logic
    // The divider flops drive only the clock muxes. h_phase is high in the
    // first clk_s cycle of each clk_h period, q_phase in the first two of
    // each clk_q period.
    always_ff @(posedge clk_root) begin
        if (div_rst) begin
            h_phase <= 1'b0;
            q_phase <= 1'b0;
        end else begin
            h_phase <= !h_phase;
            if (!h_phase) begin
                q_phase <= !q_phase;
            end
        end
    end

    // Scan bypass muxes
    ndc_clock_mux u_clk_h_mux (
        .clk_a  (half),
        .clk_b  (clk_root),
        .select (test_mode),
        .clk_out(clk_h)
    );

    ndc_clock_mux u_clk_q_mux (
        .clk_a  (quarter),
        .clk_b  (clk_root),
        .select (test_mode),
        .clk_out(clk_q)
    );

endmodule
