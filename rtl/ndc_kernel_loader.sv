// Kernel swap and kernel memory ports

module ndc_kernel_loader
    import ndc_pkg::*;
(
    input  logic                clk_s,
    input  logic                clk_h,
    input  logic                clk_q,
    input  logic                rst_s,
    input  logic                rst_h,
    input  logic                scan_en,

    // Swap
    input  logic                swap_start,
    input  logic [6:0]          swap_set,
    output logic                swap_applied,
    output logic [4*KSET_W-1:0] kern_data,
    output logic [3:0]          kern_load,
    output logic [3:0]          kern_apply,

    // Trainer writes
    input  logic [1:0]          fit_band,
    input  logic                kern_wr_req,
    input  logic [6:0]          kern_wr_set,
    input  logic [KSET_W-1:0]   kern_wr_data,
    output logic                kern_wr_ack,

    // Host accesses
    input  logic                host_req,
    input  logic                host_write,
    input  logic [1:0]          host_band,
    input  logic [6:0]          host_set,
    input  logic [63:0]         host_wdata,
    output logic                host_ack,
    output logic [63:0]         host_rdata,

    // Memory ports, one per memory
    output logic [1:0]          ram_ce,
    output logic [1:0]          ram_we,
    output logic [15:0]         ram_addr,
    output logic [127:0]        ram_wdata,
    input  logic [127:0]        ram_rdata
);

    // Words per set
    // A set wider than 64 bits (TAPS = 3) keeps bits [KSET_W-1:64] in the word
    // of set s + 64, so only sets 0 to 63 exist and the address map is unchanged.
    localparam int WORDS = (KSET_W + 63) / 64;
    localparam int READS = 2 * WORDS;
    localparam logic [6:0] UPPER_OFFSET = 7'd64;

    logic                     swap_request;
    logic                     request_last;
    logic                     swap_begin;
    logic                     swap_reading;
    logic [1:0]               next_read;
    logic                     read_issue;
    logic [1:0]               issue_index;
    logic                     read_sent;
    logic [1:0]               sent_index;
    logic                     read_back;
    logic [1:0]               back_index;
    logic                     last_take;
    logic                     apply_request;
    logic                     apply_request_last;
    logic                     apply_pulse;
    logic                     trainer_begin;
    logic                     trainer_writing;
    logic                     trainer_upper;
    logic [63:0]              trainer_lower_data;
    logic [63:0]              trainer_upper_data;
    logic                     host_begin;
    logic                     host_read_issued;
    logic                     host_read_ready;
    logic                     swap_idle;
    logic [6:0]               read_word;
    logic                     clk_read;

    // Take the swap start on clk_q
    always_ff @(posedge clk_q) begin
        if (rst_h) begin
            swap_request <= 1'b0;
        end else begin
            swap_request <= swap_start;
        end
    end

    // Detect the start on clk_h
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            request_last <= 1'b0;
        end else begin
            request_last <= swap_request;
        end
    end

    assign swap_begin = swap_request && !request_last;

    // Issue one read of each memory per clk_h cycle
    // Read r takes band bit r[0] and word r[1], so memory 0 gives band r[0] and
    // memory 1 band 2 + r[0].
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            swap_reading <= 1'b0;
            next_read <= '0;
        end else if (swap_begin) begin
            swap_reading <= 1'b1;
            next_read <= 2'd1;
        end else if (swap_reading) begin
            next_read <= next_read + 2'd1;
            if (next_read == 2'(READS - 1)) begin
                swap_reading <= 1'b0;
            end
        end
    end

    assign read_issue = swap_begin || swap_reading;
    assign issue_index = swap_begin ? 2'd0 : next_read;
    assign read_word = issue_index[1] ? (swap_set | UPPER_OFFSET) : swap_set;

    // Track each read to its data, one cycle after the memory edge
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            read_sent <= 1'b0;
            read_back <= 1'b0;
        end else begin
            read_sent <= read_issue;
            read_back <= read_sent;
        end
    end

    always_ff @(posedge clk_h) begin
        sent_index <= issue_index;
        back_index <= sent_index;
    end

    // Band shadow data
    // The words change only while a swap reads them back, so their clock is gated by read_back.
    ndc_clock_gate u_read_gate (
        .clk        (clk_h),
        .enable     (read_back),
        .test_enable(scan_en),
        .gclk       (clk_read)
    );

    for (genvar band = 0; band < 4; band++) begin : g_band
        for (genvar word = 0; word < WORDS; word++) begin : g_word
            localparam int BITS = (KSET_W - 64 * word > 64) ? 64 : KSET_W - 64 * word;

            always_ff @(posedge clk_read) begin
                if (read_back && back_index == 2'(2 * word + band % 2)) begin
                    kern_data[band*KSET_W + 64*word +: BITS] <= ram_rdata[64*(band/2) +: BITS];
                end
            end
        end
    end

    // Load all shadows together, then ask for the apply one clk_h later
    assign last_take = read_back && (back_index == 2'(READS - 1));

    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            kern_load <= '0;
            apply_request <= 1'b0;
        end else begin
            kern_load <= {4{last_take}};
            apply_request <= kern_load[0];
        end
    end

    // Trainer and host accesses while no swap runs
    // The core refuses kernel commands during a swap or a fit, and the trainer
    // writes only during a fit, so these never meet a swap or each other.
    assign swap_idle = !read_issue && !read_sent && !read_back;
    assign trainer_begin = kern_wr_req && !kern_wr_ack && !trainer_writing && swap_idle;
    assign trainer_upper = trainer_writing && (WORDS > 1);
    assign host_begin = host_req && !host_ack && !host_read_issued && !host_read_ready && !kern_wr_req && swap_idle;

    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            trainer_writing <= 1'b0;
        end else begin
            trainer_writing <= trainer_begin;
        end
    end

    // Split a trainer set into its memory words
    assign trainer_lower_data = 64'(kern_wr_data);
    assign trainer_upper_data = 64'(kern_wr_data >> 64);

    // Memory port registers
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            ram_ce <= '0;
            ram_we <= '0;
        end else if (read_issue) begin
            ram_ce <= 2'b11;
            ram_we <= 2'b00;
        end else if (trainer_begin || trainer_upper) begin
            ram_ce <= 2'b01 << fit_band[1];
            ram_we <= 2'b01 << fit_band[1];
        end else if (host_begin) begin
            ram_ce <= 2'b01 << host_band[1];
            ram_we <= host_write ? (2'b01 << host_band[1]) : 2'b00;
        end else begin
            ram_ce <= '0;
            ram_we <= '0;
        end
    end

    always_ff @(posedge clk_h) begin
        if (read_issue) begin
            ram_addr <= {2{read_word, issue_index[0]}};
        end else if (trainer_begin) begin
            ram_addr <= {2{kern_wr_set, fit_band[0]}};
            ram_wdata <= {2{trainer_lower_data}};
        end else if (trainer_upper) begin
            ram_addr <= {2{kern_wr_set | UPPER_OFFSET, fit_band[0]}};
            ram_wdata <= {2{trainer_upper_data}};
        end else if (host_begin) begin
            ram_addr <= {2{host_set, host_band[0]}};
            ram_wdata <= {2{host_wdata}};
        end
    end

    // Host read data, valid the cycle after the memory edge
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            host_read_issued <= 1'b0;
            host_read_ready <= 1'b0;
        end else begin
            host_read_issued <= host_begin && !host_write;
            host_read_ready <= host_read_issued;
        end
    end

    always_ff @(posedge clk_h) begin
        if (host_read_ready) begin
            host_rdata <= host_band[1] ? ram_rdata[127:64] : ram_rdata[63:0];
        end
    end

    // Four-phase acknowledges
    // A write is acknowledged on the edge its last memory port load is made,
    // which is the point from which it will take effect.
    always_ff @(posedge clk_h) begin
        if (rst_h) begin
            kern_wr_ack <= 1'b0;
            host_ack <= 1'b0;
        end else begin
            if ((trainer_begin && WORDS == 1) || trainer_upper) begin
                kern_wr_ack <= 1'b1;
            end else if (!kern_wr_req) begin
                kern_wr_ack <= 1'b0;
            end
            if ((host_begin && host_write) || host_read_ready) begin
                host_ack <= 1'b1;
            end else if (!host_req) begin
                host_ack <= 1'b0;
            end
        end
    end

    // One apply pulse to every band on the same clk_s edge
    always_ff @(posedge clk_s) begin
        if (rst_s) begin
            apply_request_last <= 1'b0;
            apply_pulse <= 1'b0;
            kern_apply <= '0;
            swap_applied <= 1'b0;
        end else begin
            apply_request_last <= apply_request;
            apply_pulse <= apply_request && !apply_request_last;
            kern_apply <= {4{apply_pulse}};
            swap_applied <= apply_pulse;
        end
    end

endmodule
