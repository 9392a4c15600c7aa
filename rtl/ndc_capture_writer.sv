// Capture writer

module ndc_capture_writer
    import ndc_pkg::*;
(
    input  logic                            clk_s,
    input  logic                            clk_h,
    input  logic                            rst,
    input  logic                            rst_h,
    input  logic                            phase,
    input  logic                            cap_start,
    input  logic                            cap_source,
    input  logic [LANES*SAMPLE_W-1:0]       raw,
    input  logic [LANES*SAMPLE_W-1:0]       corrected,
    input  logic                            scan_en,
    output logic [7:0]                      cap_addr,
    output logic [2*LANES*SAMPLE_W-1:0]     cap_wdata,
    output logic                            cap_we,
    output logic                            cap_ce
);

    logic                      start_q;
    logic                      source_q;
    logic                      armed;
    logic                      busy;
    logic                      source;
    logic [7:0]                count;
    logic [LANES*SAMPLE_W-1:0] selected;
    logic [LANES*SAMPLE_W-1:0] first_half;
    logic                      pack_enable;
    logic                      clk_pack;

    // Register clk_h pins mid-period
    // They must never change on a clk_h edge, because a zero-delay simulator
    // updates them before the generated clock edge while hardware does not.
    always_ff @(posedge clk_s) begin
        if (phase) begin
            start_q <= cap_start;
            source_q <= cap_source;
        end
    end

    // Sequence 256 words
    // The armed period lets the first word be packed before it is written.
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            armed <= 1'b0;
            busy <= 1'b0;
            source <= 1'b0;
            count <= '0;
        end else if (armed) begin
            armed <= 1'b0;
            busy <= 1'b1;
        end else if (busy) begin
            count <= count + 8'd1;
            if (&count) begin
                busy <= 1'b0;
            end
        end else if (start_q) begin
            armed <= 1'b1;
            source <= source_q;
        end
    end

    // Pack two clk_s cycles per word
    // The packing registers run from a capture start to the last word, and in reset so that
    // they flush with zeros. The first word is packed while armed, one clk_h period before
    // the first write.
    assign selected = source ? corrected : raw;
    assign pack_enable = start_q || armed || busy || rst;

    ndc_clock_gate u_pack_gate (
        .clk        (clk_s),
        .enable     (pack_enable),
        .test_enable(scan_en),
        .gclk       (clk_pack)
    );

    always_ff @(posedge clk_pack) begin
        if (!phase) begin
            first_half <= selected;
        end
    end

    // Load the word mid-period
    // The capture SRAM samples cap_wdata on the top's clk_h, so the word must
    // be stable across every clk_h edge, as the other clk_h pins are.
    always_ff @(posedge clk_pack) begin
        if (phase) begin
            cap_wdata <= {selected, first_half};
        end
    end

    // Drive SRAM controls from clk_s pin registers
    // They follow busy alone, which changes only on clk_h edges, so they change one clk_s
    // cycle later, mid-period. A clear by rst could land on a clk_h edge and race the
    // capture SRAM; busy is cleared by rst_h instead.
    always_ff @(posedge clk_s) begin
        cap_we <= busy;
        cap_ce <= busy;
    end

    always_ff @(posedge clk_s) begin
        cap_addr <= count;
    end

    // Check that no write follows an edge on which the packing registers were held
    assert property (@(posedge clk_s) disable iff (scan_en) !pack_enable |=> !cap_we);

endmodule
