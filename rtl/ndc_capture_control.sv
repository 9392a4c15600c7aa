// Capture start and capture memory ports

module ndc_capture_control (
    input  logic         clk_s,
    input  logic         clk_h,
    input  logic         rst_s,
    input  logic         rst_h,
    input  logic         h_phase,

    // Start and completion
    input  logic         capture_go,
    output logic         capture_done,
    output logic [3:0]   cap_start,

    // Band writers
    input  logic [3:0]   band_cap_ce,
    input  logic [3:0]   band_cap_we,
    input  logic [31:0]  band_cap_addr,

    // Memory ports
    output logic [3:0]   ram_ce,
    output logic [3:0]   ram_we,
    output logic [31:0]  ram_addr,
    input  logic [511:0] ram_rdata,

    // Trainer reads
    input  logic [1:0]   fit_band,
    input  logic         cap_rd_req,
    input  logic [10:0]  cap_rd_index,
    output logic         cap_rd_ack,
    output logic [15:0]  cap_rd_own,
    output logic [15:0]  cap_rd_nb,

    // Host reads
    input  logic         host_req,
    input  logic [1:0]   host_band,
    input  logic [7:0]   host_word,
    input  logic [1:0]   host_slice,
    output logic         host_ack,
    output logic [31:0]  host_rdata
);

    logic         start_pending;
    logic         capture_active;
    logic         writes_seen;
    logic         writing;
    logic         finished;
    logic [3:0]   read_ce;
    logic [7:0]   read_address;
    logic [2:0]   read_sample;
    logic [1:0]   read_band;
    logic [1:0]   read_slice;
    logic         read_issued;
    logic         read_ready;
    logic         read_for_trainer;
    logic         trainer_begin;
    logic         host_begin;
    logic [127:0] own_word;
    logic [127:0] neighbor_word;
    logic [127:0] host_word_data;
    logic [3:0]   trainer_banks;
    logic [1:0]   neighbor_band;

    // Start all writers on one clk_h edge
    // cap_start changes only on clk_h rising edges and lasts two clk_s cycles,
    // so each band's pin register passes it to the writer for one clk_h edge.
    always_ff @(posedge clk_s) begin
        if (rst_s) begin
            start_pending <= 1'b0;
            cap_start <= '0;
        end else if (!h_phase) begin
            cap_start <= {4{start_pending}};
            start_pending <= capture_go;
        end else if (capture_go) begin
            start_pending <= 1'b1;
        end
    end

    // Track the writers until every band is idle again
    assign writing = |band_cap_ce;
    assign finished = capture_active && writes_seen && !writing;

    always_ff @(posedge clk_s) begin
        if (rst_s) begin
            capture_active <= 1'b0;
            writes_seen <= 1'b0;
            capture_done <= 1'b0;
        end else begin
            capture_done <= finished;
            if (capture_go) begin
                capture_active <= 1'b1;
            end else if (finished) begin
                capture_active <= 1'b0;
            end
            if (finished) begin
                writes_seen <= 1'b0;
            end else if (capture_active && writing) begin
                writes_seen <= 1'b1;
            end
        end
    end

    // Select the memory port owner
    // The core refuses reads while a capture runs, so a band writer and a
    // read never share a port.
    always_comb begin
        for (int band = 0; band < 4; band++) begin
            ram_ce[band] = band_cap_ce[band] || read_ce[band];
            ram_we[band] = band_cap_ce[band] && band_cap_we[band];
            ram_addr[8*band +: 8] = band_cap_ce[band] ? band_cap_addr[8*band +: 8] : read_address;
        end
    end

    // Check that a port never has two owners
    // Arm the check on the first reset and skip it while reset is high. Until
    // reset has acted, the writers and the read logic hold arbitrary state in
    // a four-state or random-start simulation.
    /* verilator lint_off PROCASSINIT */
    logic owner_check_armed = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            owner_check_armed <= 1'b1;
        end
    end

    assert property (@(posedge clk_h) disable iff (rst_h || !owner_check_armed)
        (band_cap_ce & read_ce) == 4'b0000);

    // Start a read for the trainer or the host
    assign trainer_begin = cap_rd_req && !cap_rd_ack && !read_issued && !read_ready;
    assign host_begin = host_req && !host_ack && !cap_rd_req && !read_issued && !read_ready;

    always_comb begin
        trainer_banks = 4'b0001 << fit_band;
        if (fit_band != 2'd3) begin
            trainer_banks = trainer_banks | (4'b0010 << fit_band);
        end
    end

    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            read_ce <= '0;
            read_issued <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            read_issued <= trainer_begin || host_begin;
            read_ready <= read_issued;
            if (trainer_begin) begin
                read_ce <= trainer_banks;
            end else if (host_begin) begin
                read_ce <= 4'b0001 << host_band;
            end else begin
                read_ce <= '0;
            end
        end
    end

    always_ff @(posedge clk_h) begin
        if (trainer_begin) begin
            read_address <= cap_rd_index[10:3];
            read_sample <= cap_rd_index[2:0];
            read_band <= fit_band;
            read_for_trainer <= 1'b1;
        end else if (host_begin) begin
            read_address <= host_word;
            read_band <= host_band;
            read_slice <= host_slice;
            read_for_trainer <= 1'b0;
        end
    end

    // Narrow the read words
    // The band and slice are taken on clk_h when the read starts, so the
    // selection paths from the memories get a whole clk_h period.
    assign own_word = ram_rdata[128*read_band +: 128];
    assign neighbor_band = read_band + 2'd1;
    assign neighbor_word = (read_band == 2'd3) ? 128'd0 : ram_rdata[128*neighbor_band +: 128];
    assign host_word_data = ram_rdata[128*read_band +: 128];

    always_ff @(posedge clk_h) begin
        if (read_ready && read_for_trainer) begin
            cap_rd_own <= own_word[16*read_sample +: 16];
            cap_rd_nb <= neighbor_word[16*read_sample +: 16];
        end
    end

    always_ff @(posedge clk_h) begin
        if (read_ready && !read_for_trainer) begin
            host_rdata <= host_word_data[32*read_slice +: 32];
        end
    end

    // Four-phase acknowledges
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            cap_rd_ack <= 1'b0;
            host_ack <= 1'b0;
        end else begin
            if (read_ready && read_for_trainer) begin
                cap_rd_ack <= 1'b1;
            end else if (!cap_rd_req) begin
                cap_rd_ack <= 1'b0;
            end
            if (read_ready && !read_for_trainer) begin
                host_ack <= 1'b1;
            end else if (!host_req) begin
                host_ack <= 1'b0;
            end
        end
    end

endmodule
