// Crossing monitor for the top-level testbench

// One crossing group, watched halfway through every clk_s cycle
// A change that a destination edge samples while the qualifier held before that edge is a
// violation. The zero-delay simulator raises the divided clocks after the clk_s registers of
// the same edge have updated, so such a destination takes the new value, and the hardware
// the old one.
module crossing_watch #(
    parameter string NAME = "",
    parameter int    BAND = -1,
    parameter int    WIDTH = 1,
    parameter bit    JUDGED = 1'b1
) (
    input logic             clk_s,
    input logic             running,
    input logic [1:0]       divider,
    input logic             destination,
    input logic             qualifier,
    input logic [WIDTH-1:0] source
);

    logic [WIDTH-1:0] source_last;
    logic             destination_last = 1'b0;
    logic             qualifier_last = 1'b0;
    logic             started = 1'b0;
    int               changes [5];
    int               violations = 0;

    initial begin
        foreach (changes[index]) begin
            changes[index] = 0;
        end
    end

    // Name the group
    function automatic string label();
        return BAND < 0 ? NAME : $sformatf("band %0d %s", BAND, NAME);
    endfunction

    // Count changes by the phase of the edge that made them
    // {quarter, half} after edge n is 11, 10, 01, 00 for n mod 4 = 0, 1, 2, 3. Index 4 counts
    // the edges on which the dividers are held. Counting starts once the source and the
    // dividers are known.
    always @(negedge clk_s) begin
        int phase;

        phase = (running === 1'b1) ? 3 - divider : 4;
        if (started && source !== source_last) begin
            changes[phase]++;
            if (JUDGED && running && destination && !destination_last && qualifier_last) begin
                violations++;
                if (violations <= 4) begin
                    $display("crossing: %s changed on an edge of phase %0d, where its destination samples it",
                             label(), phase);
                end
            end
        end
        source_last = source;
        destination_last = destination;
        qualifier_last = qualifier;
        started = !$isunknown({running, divider, source});
    end

    final begin
        $display("crossing: %-50s %s  phase 0:%0d 1:%0d 2:%0d 3:%0d held:%0d  violations %0d", label(),
                 JUDGED ? "judged" : "noted ", changes[0], changes[1], changes[2], changes[3], changes[4],
                 violations);
    end

endmodule

// Every crossing group among clk_s, clk_h and clk_q
// A qualifier leaves out the edges on which the destination is held in reset. The core's
// registers and the clk_h and clk_q resets leave the same stage of the reset chain, so a
// source that its reset clears on a clk_h edge meets a destination that is reset there too.
module crossing_monitor
    import ndc_pkg::*;
(
    input logic         clk_root,
    input logic         div_rst,
    input logic         half,
    input logic         quarter,
    input logic         rst_capture_h,
    input logic         rst_kernel_h,
    input logic         rst_trainer,
    input logic [3:0]   band_cap_ce,
    input logic [3:0]   band_cap_we,
    input logic [31:0]  band_cap_addr,
    input logic [511:0] band_cap_wdata
);

    logic       running;
    logic [1:0] divider;

    assign running = !div_rst;
    assign divider = {quarter, half};

    // clk_s registers read by the top's clk_h logic
    crossing_watch #(.NAME("rst_capture_h to capture control"))
        u_rst_capture_h (clk_root, running, divider, half, 1'b1, rst_capture_h);
    crossing_watch #(.NAME("rst_kernel_h to kernel loader"))
        u_rst_kernel_h (clk_root, running, divider, half, 1'b1, rst_kernel_h);
    crossing_watch #(.NAME("cap_read_req to capture control"))
        u_cap_read_req (clk_root, running, divider, half, !rst_capture_h, u_core.cap_read_req);
    crossing_watch #(.NAME("cap_address, cap_read_slice"), .WIDTH(12))
        u_cap_read_fields (clk_root, running, divider, half, u_core.cap_read_req && !rst_capture_h,
                           {u_core.cap_address, u_core.cap_read_slice});
    crossing_watch #(.NAME("kern_req to kernel loader"))
        u_kern_req (clk_root, running, divider, half, !rst_kernel_h, u_core.kern_req);
    crossing_watch #(.NAME("kern_write, kern_band, kern_set, kern_data"), .WIDTH(74))
        u_kern_fields (clk_root, running, divider, half, u_core.kern_req && !rst_kernel_h,
                       {u_core.kern_write, u_core.kern_band, u_core.kern_set, u_core.kern_data});
    crossing_watch #(.NAME("swap_set to kernel loader"), .WIDTH(7))
        u_swap_set (clk_root, running, divider, half, u_kernel.read_issue && !rst_kernel_h, u_core.swap_set);
    crossing_watch #(.NAME("fit_band, fit_set to capture and loader"), .WIDTH(9))
        u_fit_target (clk_root, running, divider, half, u_trainer.busy && !rst_capture_h,
                      {u_core.fit_band, u_core.fit_set});

    // Band pins sampled by the capture memories
    for (genvar band = 0; band < 4; band++) begin : g_band
        crossing_watch #(.NAME("cap_ce, cap_we to capture memory"), .BAND(band), .WIDTH(2))
            u_enables (clk_root, running, divider, half, 1'b1, {band_cap_ce[band], band_cap_we[band]});
        crossing_watch #(.NAME("cap_addr to capture memory"), .BAND(band), .WIDTH(8))
            u_address (clk_root, running, divider, half, band_cap_ce[band], band_cap_addr[8*band +: 8]);
        crossing_watch #(.NAME("cap_wdata to capture memory"), .BAND(band), .WIDTH(128))
            u_data (clk_root, running, divider, half, band_cap_ce[band] && band_cap_we[band],
                    band_cap_wdata[128*band +: 128]);
    end

    // clk_s registers read by clk_q logic
    crossing_watch #(.NAME("rst_trainer to trainer"))
        u_rst_trainer (clk_root, running, divider, quarter, 1'b1, rst_trainer);
    crossing_watch #(.NAME("rst_kernel_h to swap_request"))
        u_rst_swap (clk_root, running, divider, quarter, 1'b1, rst_kernel_h);
    crossing_watch #(.NAME("swap_start to swap_request"))
        u_swap_start (clk_root, running, divider, quarter, !rst_kernel_h, u_core.swap_start);
    crossing_watch #(.NAME("fit_start to trainer"))
        u_fit_start (clk_root, running, divider, quarter, !rst_trainer, u_core.fit_start);
    crossing_watch #(.NAME("fit_length, fit_lambda, fit_tone_* to trainer"), .WIDTH(160))
        u_fit_fields (clk_root, running, divider, quarter, u_trainer.busy && !rst_trainer,
                      {u_core.fit_length, u_core.fit_lambda, u_core.fit_tone_enable, u_core.fit_tone_increment});

    // clk_s registers of each band read by its own clk_h
    crossing_watch #(.NAME("band 0 start_q, source_q, load_q, rst_h"), .WIDTH(4))
        u_band0_controls (clk_root, running, divider, u_band0.u_divider.half, 1'b1,
                          {u_band0.u_capture.start_q, u_band0.u_capture.source_q, u_band0.u_coef.load_q,
                           u_band0.u_divider.rst_h});
    crossing_watch #(.NAME("band 0 data_q"), .WIDTH(KSET_W))
        u_band0_data (clk_root, running, divider, u_band0.u_divider.half, u_band0.u_coef.load_q,
                      u_band0.u_coef.data_q);
    crossing_watch #(.NAME("band 3 start_q, source_q, load_q, rst_h"), .WIDTH(4))
        u_band3_controls (clk_root, running, divider, u_band3.u_divider.half, 1'b1,
                          {u_band3.u_capture.start_q, u_band3.u_capture.source_q, u_band3.u_coef.load_q,
                           u_band3.u_divider.rst_h});
    crossing_watch #(.NAME("band 3 data_q"), .WIDTH(KSET_W))
        u_band3_data (clk_root, running, divider, u_band3.u_divider.half, u_band3.u_coef.load_q,
                      u_band3.u_coef.data_q);

    // Sources on clk_h and clk_q, noted for the phase on which they change
    crossing_watch #(.NAME("kern_data, kern_load to band pins"), .WIDTH(4*KSET_W+4), .JUDGED(1'b0))
        u_kern_pins (clk_root, running, divider, half, 1'b0, {u_kernel.kern_data, u_kernel.kern_load});
    crossing_watch #(.NAME("apply_request to apply pulse"), .JUDGED(1'b0))
        u_apply_request (clk_root, running, divider, half, 1'b0, u_kernel.apply_request);
    crossing_watch #(.NAME("capture host_ack, host_rdata to core"), .WIDTH(33), .JUDGED(1'b0))
        u_capture_answer (clk_root, running, divider, half, 1'b0, {u_capture.host_ack, u_capture.host_rdata});
    crossing_watch #(.NAME("loader host_ack, host_rdata to core"), .WIDTH(65), .JUDGED(1'b0))
        u_kernel_answer (clk_root, running, divider, half, 1'b0, {u_kernel.host_ack, u_kernel.host_rdata});
    crossing_watch #(.NAME("cap_rd_ack, cap_rd_own, cap_rd_nb to trainer"), .WIDTH(33), .JUDGED(1'b0))
        u_trainer_reads (clk_root, running, divider, half, 1'b0,
                         {u_capture.cap_rd_ack, u_capture.cap_rd_own, u_capture.cap_rd_nb});
    crossing_watch #(.NAME("kern_wr_ack to trainer"), .JUDGED(1'b0))
        u_kern_wr_ack (clk_root, running, divider, half, 1'b0, u_kernel.kern_wr_ack);
    crossing_watch #(.NAME("band 0 busy, count, source, shadow"), .WIDTH(10+KSET_W), .JUDGED(1'b0))
        u_band0_states (clk_root, running, divider, half, 1'b0,
                        {u_band0.u_capture.busy, u_band0.u_capture.count, u_band0.u_capture.source,
                         u_band0.u_coef.shadow});
    crossing_watch #(.NAME("swap_request to kernel loader"), .JUDGED(1'b0))
        u_swap_request (clk_root, running, divider, quarter, 1'b0, u_kernel.swap_request);
    crossing_watch #(.NAME("trainer busy, done, error to core"), .WIDTH(3), .JUDGED(1'b0))
        u_fit_status (clk_root, running, divider, quarter, 1'b0, {u_trainer.busy, u_trainer.done, u_trainer.error});
    crossing_watch #(.NAME("cap_rd_req, cap_rd_index to capture control"), .WIDTH(12), .JUDGED(1'b0))
        u_trainer_requests (clk_root, running, divider, quarter, 1'b0, {u_trainer.cap_rd_req, u_trainer.cap_rd_index});
    crossing_watch #(.NAME("kern_wr_req, kern_wr_set, kern_wr_data to loader"), .WIDTH(8+KSET_W), .JUDGED(1'b0))
        u_trainer_writes (clk_root, running, divider, quarter, 1'b0,
                          {u_trainer.kern_wr_req, u_trainer.kern_wr_set, u_trainer.kern_wr_data});

    // Check the band dividers against the top's
    int misaligned = 0;

    always @(negedge clk_root) begin
        if (running && {u_band0.u_divider.half, u_band1.u_divider.half, u_band2.u_divider.half,
                        u_band3.u_divider.half} !== {4{half}}) begin
            misaligned++;
        end
    end

    final begin
        $display("crossing: band dividers out of phase with the top's on %0d cycles", misaligned);
    end

endmodule

bind ndc_top crossing_monitor u_crossing_monitor (
    .clk_root      (clk_root),
    .div_rst       (u_clock_reset.div_rst),
    .half          (u_clock_reset.half),
    .quarter       (u_clock_reset.quarter),
    .rst_capture_h (rst_capture_h),
    .rst_kernel_h  (rst_kernel_h),
    .rst_trainer   (rst_trainer),
    .band_cap_ce   (band_cap_ce),
    .band_cap_we   (band_cap_we),
    .band_cap_addr (band_cap_addr),
    .band_cap_wdata(band_cap_wdata)
);
