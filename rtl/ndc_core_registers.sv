// Core register file, clk_s side

module ndc_core_registers
    import ndc_pkg::*;
(
    input  logic         clk_s,
    input  logic         rst,
    input  logic         h_phase,
    input  logic         q_phase,

    // APB side handshake
    input  logic         req,
    input  logic         req_write,
    input  logic [9:0]   req_address,
    input  logic [31:0]  req_wdata,
    input  logic         reset_seen,
    output logic         ack,
    output logic         ack_ok,
    output logic [31:0]  ack_rdata,
    output logic         reset_flag,
    output logic         irq,

    // Band controls
    output logic [3:0]   corr_enable,
    output logic [3:0]   cap_source,

    // Capture
    output logic         capture_go,
    input  logic         capture_done,
    output logic         cap_read_req,
    output logic [1:0]   cap_read_band,
    output logic [7:0]   cap_read_word,
    output logic [1:0]   cap_read_slice,
    input  logic         cap_read_ack,
    input  logic [31:0]  cap_read_data,

    // Swap and kernel memory
    output logic         swap_start,
    output logic [6:0]   swap_set,
    input  logic         swap_applied,
    output logic         kern_req,
    output logic         kern_write,
    output logic [1:0]   kern_band,
    output logic [6:0]   kern_set,
    output logic [63:0]  kern_wdata,
    input  logic         kern_ack,
    input  logic [63:0]  kern_rdata,

    // Trainer
    output logic         fit_start,
    output logic [1:0]   fit_band,
    output logic [6:0]   fit_set,
    output logic [11:0]  fit_length,
    output logic [15:0]  fit_lambda,
    output logic [3:0]   fit_tone_enable,
    output logic [127:0] fit_tone_increment,
    input  logic         fit_running,
    input  logic         fit_done,
    input  logic         fit_error
);

    // Word addresses
    localparam logic [9:0] ADDR_CTRL = 10'h001;
    localparam logic [9:0] ADDR_STATUS = 10'h002;
    localparam logic [9:0] ADDR_CMD = 10'h003;
    localparam logic [9:0] ADDR_SWAP_SET = 10'h004;
    localparam logic [9:0] ADDR_FIT_CFG = 10'h005;
    localparam logic [9:0] ADDR_FIT_LEN = 10'h006;
    localparam logic [9:0] ADDR_FIT_LAMBDA = 10'h007;
    localparam logic [9:0] ADDR_TONE0 = 10'h008;
    localparam logic [9:0] ADDR_TONE1 = 10'h009;
    localparam logic [9:0] ADDR_TONE2 = 10'h00A;
    localparam logic [9:0] ADDR_TONE3 = 10'h00B;
    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00C;
    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00D;
    localparam logic [9:0] ADDR_CAP_ADDR = 10'h010;
    localparam logic [9:0] ADDR_CAP_DATA0 = 10'h011;
    localparam logic [9:0] ADDR_CAP_DATA1 = 10'h012;
    localparam logic [9:0] ADDR_CAP_DATA2 = 10'h013;
    localparam logic [9:0] ADDR_CAP_DATA3 = 10'h014;
    localparam logic [9:0] ADDR_KERN_ADDR = 10'h018;
    localparam logic [9:0] ADDR_KERN_DATA0 = 10'h019;
    localparam logic [9:0] ADDR_KERN_DATA1 = 10'h01A;
    localparam logic [9:0] ADDR_KERN_CMD = 10'h01B;

    // Register values
    localparam logic [31:0] CMD_CAPTURE = 32'd1;
    localparam logic [31:0] CMD_SWAP = 32'd2;
    localparam logic [31:0] CMD_FIT = 32'd4;
    localparam logic [31:0] KERN_CMD_WRITE = 32'd1;
    localparam logic [31:0] KERN_CMD_READ = 32'd2;
    localparam logic [11:0] FIT_LEN_MIN = 12'd16;
    localparam logic [11:0] FIT_LEN_MAX = 12'd2048;
    localparam logic [15:0] LAMBDA_FLOOR = 16'd1;

    // Set fields hold 64 sets when a set takes two memory words
    localparam logic [6:0] SET_MASK = (KSET_W > 64) ? 7'h3F : 7'h7F;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        EXECUTE,
        ISSUE,
        WAIT_UNIT
    } state_t;

    state_t      state;
    logic        req_sync;
    logic        seen_sync;
    logic        armed;
    logic        access_write;
    logic [9:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_kern;

    logic [2:0]  ctrl;
    logic [6:0]  swap_next;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [9:0]  cap_address;
    logic [63:0] kern_data;
    logic        capture_busy;
    logic        swap_busy;
    logic        fit_flag;
    logic        fit_running_seen;
    logic        fit_busy;
    logic        fit_failed;
    logic [6:0]  active_set;
    logic        swap_pending;
    logic        fit_pending;
    logic        fit_done_last;
    logic        fit_finished;
    logic        auto_swap;

    logic        decode_refused;
    logic        decode_unit;
    logic [31:0] decode_value;
    logic        refused;
    logic        unit_access;
    logic [31:0] read_value;
    logic [31:0] write_row;
    logic        command_allowed;
    logic        length_valid;
    logic        kern_command_valid;
    logic        capture_accept;
    logic        swap_accept;
    logic        fit_accept;
    logic        unit_done;
    logic        kern_committed;
    logic        q_window;

    // Synchronize the request and the reset echo
    ndc_sync #(
        .WIDTH(2)
    ) u_req_sync (
        .clk(clk_s),
        .rst(1'b0),
        .d  ({reset_seen, req}),
        .q  ({seen_sync, req_sync})
    );

    // Core reset flag, cleared once the APB side has seen it
    always_ff @(posedge clk_s) begin
        if (rst) begin
            reset_flag <= 1'b1;
        end else if (seen_sync) begin
            reset_flag <= 1'b0;
        end
    end

    // Arm after seeing the request low
    // A request left high across a core reset is never executed.
    always_ff @(posedge clk_s) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (!req_sync) begin
            armed <= 1'b1;
        end
    end

    // Access state
    always_ff @(posedge clk_s) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync && armed && !reset_flag && !ack) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    state <= EXECUTE;
                end
                EXECUTE: begin
                    if (unit_access) begin
                        state <= ISSUE;
                    end else begin
                        state <= IDLE;
                    end
                end
                ISSUE: begin
                    if (h_phase && !cap_read_ack && !kern_ack) begin
                        state <= WAIT_UNIT;
                    end
                end
                WAIT_UNIT: begin
                    if (unit_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Capture the access from the APB side
    // The fields were stable for two cycles before the synchronized request.
    always_ff @(posedge clk_s) begin
        if (state == IDLE && req_sync) begin
            access_write <= req_write;
            access_address <= req_address;
            access_wdata <= req_wdata;
        end
    end

    // Decode the access
    assign length_valid = (access_wdata[11:0] >= FIT_LEN_MIN) && (access_wdata[11:0] <= FIT_LEN_MAX);
    assign kern_command_valid = (access_wdata == KERN_CMD_WRITE) || (access_wdata == KERN_CMD_READ);
    assign fit_busy = fit_flag || fit_running_seen;

    always_comb begin
        case (access_wdata)
            CMD_CAPTURE: command_allowed = !capture_busy && !fit_busy;
            CMD_SWAP: command_allowed = !swap_busy && !fit_busy;
            CMD_FIT: command_allowed = !capture_busy && !swap_busy && !fit_busy;
            default: command_allowed = 1'b0;
        endcase
    end

    always_comb begin
        decode_value = '0;
        decode_refused = 1'b0;
        decode_unit = 1'b0;
        case (access_address)
            ADDR_CTRL: begin
                decode_value = {29'd0, ctrl};
            end
            ADDR_STATUS: begin
                decode_value = {17'd0, active_set, 4'd0, fit_failed, fit_busy, swap_busy, capture_busy};
                decode_refused = access_write;
            end
            ADDR_CMD: begin
                decode_refused = access_write && !command_allowed;
            end
            ADDR_SWAP_SET: begin
                decode_value = {25'd0, swap_next};
                decode_refused = access_write && swap_busy;
            end
            ADDR_FIT_CFG: begin
                decode_value = {12'd0, fit_tone_enable, 1'b0, fit_set, 6'd0, fit_band};
                decode_refused = access_write && fit_busy;
            end
            ADDR_FIT_LEN: begin
                decode_value = {20'd0, fit_length};
                decode_refused = access_write && (fit_busy || !length_valid);
            end
            ADDR_FIT_LAMBDA: begin
                decode_value = {16'd0, fit_lambda};
                decode_refused = access_write && fit_busy;
            end
            ADDR_TONE0: begin
                decode_value = fit_tone_increment[31:0];
                decode_refused = access_write && fit_busy;
            end
            ADDR_TONE1: begin
                decode_value = fit_tone_increment[63:32];
                decode_refused = access_write && fit_busy;
            end
            ADDR_TONE2: begin
                decode_value = fit_tone_increment[95:64];
                decode_refused = access_write && fit_busy;
            end
            ADDR_TONE3: begin
                decode_value = fit_tone_increment[127:96];
                decode_refused = access_write && fit_busy;
            end
            ADDR_IRQ_STATUS: begin
                decode_value = {29'd0, irq_status};
            end
            ADDR_IRQ_ENABLE: begin
                decode_value = {29'd0, irq_enable};
            end
            ADDR_CAP_ADDR: begin
                decode_value = {22'd0, cap_address};
            end
            ADDR_CAP_DATA0, ADDR_CAP_DATA1, ADDR_CAP_DATA2, ADDR_CAP_DATA3: begin
                decode_refused = access_write || capture_busy || fit_busy;
                decode_unit = !decode_refused;
            end
            ADDR_KERN_ADDR: begin
                decode_value = {22'd0, kern_band, 1'b0, kern_set};
            end
            ADDR_KERN_DATA0: begin
                decode_value = kern_data[31:0];
            end
            ADDR_KERN_DATA1: begin
                decode_value = kern_data[63:32];
            end
            ADDR_KERN_CMD: begin
                decode_refused = access_write && (swap_busy || fit_busy || !kern_command_valid);
                decode_unit = access_write && !decode_refused;
            end
            default: begin
                decode_refused = 1'b1;
            end
        endcase
    end

    // Register the decode
    // Busy flags are taken one cycle before the access executes. Only the fit
    // completion can set a flag in that cycle (swap busy, by an automatic
    // swap), and every access that a swap refuses is refused by the fit too.
    always_ff @(posedge clk_s) begin
        if (state == DECODE) begin
            refused <= decode_refused;
            unit_access <= decode_unit;
            read_value <= (access_write || decode_refused) ? 32'd0 : decode_value;
        end
    end

    // One write strobe per register, high in the execute cycle
    // Every mapped word address is below 32, and unmapped ones are refused.
    always_ff @(posedge clk_s) begin
        if (state == DECODE && access_write && !decode_refused) begin
            write_row <= 32'd1 << access_address[4:0];
        end else begin
            write_row <= '0;
        end
    end

    assign capture_accept = write_row[ADDR_CMD[4:0]] && (access_wdata == CMD_CAPTURE);
    assign swap_accept = write_row[ADDR_CMD[4:0]] && (access_wdata == CMD_SWAP);
    assign fit_accept = write_row[ADDR_CMD[4:0]] && (access_wdata == CMD_FIT);

    // Plain register writes
    always_ff @(posedge clk_s) begin
        if (rst) begin
            ctrl <= '0;
            swap_next <= '0;
            fit_band <= '0;
            fit_set <= '0;
            fit_tone_enable <= '0;
            fit_length <= FIT_LEN_MAX;
            fit_lambda <= LAMBDA_FLOOR;
            fit_tone_increment <= '0;
            irq_enable <= '0;
            cap_address <= '0;
            kern_band <= '0;
            kern_set <= '0;
        end else begin
            if (write_row[ADDR_CTRL[4:0]]) begin
                ctrl <= access_wdata[2:0];
            end
            if (write_row[ADDR_SWAP_SET[4:0]]) begin
                swap_next <= access_wdata[6:0] & SET_MASK;
            end
            if (write_row[ADDR_FIT_CFG[4:0]]) begin
                fit_band <= access_wdata[1:0];
                fit_set <= access_wdata[14:8] & SET_MASK;
                fit_tone_enable <= access_wdata[19:16];
            end
            if (write_row[ADDR_FIT_LEN[4:0]]) begin
                fit_length <= access_wdata[11:0];
            end
            if (write_row[ADDR_FIT_LAMBDA[4:0]]) begin
                fit_lambda <= (access_wdata[15:0] < LAMBDA_FLOOR) ? LAMBDA_FLOOR : access_wdata[15:0];
            end
            if (write_row[ADDR_TONE0[4:0]]) begin
                fit_tone_increment[31:0] <= access_wdata;
            end
            if (write_row[ADDR_TONE1[4:0]]) begin
                fit_tone_increment[63:32] <= access_wdata;
            end
            if (write_row[ADDR_TONE2[4:0]]) begin
                fit_tone_increment[95:64] <= access_wdata;
            end
            if (write_row[ADDR_TONE3[4:0]]) begin
                fit_tone_increment[127:96] <= access_wdata;
            end
            if (write_row[ADDR_IRQ_ENABLE[4:0]]) begin
                irq_enable <= access_wdata[2:0];
            end
            if (write_row[ADDR_CAP_ADDR[4:0]]) begin
                cap_address <= access_wdata[9:0];
            end
            if (write_row[ADDR_KERN_ADDR[4:0]]) begin
                kern_set <= access_wdata[6:0];
                kern_band <= access_wdata[9:8];
            end
        end
    end

    // Kernel data, written by the host or read back from the memory
    always_ff @(posedge clk_s) begin
        if (rst) begin
            kern_data <= '0;
        end else if (write_row[ADDR_KERN_DATA0[4:0]]) begin
            kern_data[31:0] <= access_wdata;
        end else if (write_row[ADDR_KERN_DATA1[4:0]]) begin
            kern_data[63:32] <= access_wdata;
        end else if (unit_done && access_kern && !kern_write) begin
            kern_data <= kern_rdata;
        end
    end

    // Requests to the capture and kernel units
    // Request levels change only on clk_h falling edges, like every clk_s
    // signal that clk_h or clk_q logic samples.
    assign unit_done = (state == WAIT_UNIT) && h_phase && (access_kern ? kern_ack : cap_read_ack);
    assign kern_committed = (state == WAIT_UNIT) && access_kern && kern_write && kern_ack;

    always_ff @(posedge clk_s) begin
        if (state == EXECUTE) begin
            access_kern <= (access_address == ADDR_KERN_CMD);
            kern_write <= (access_wdata == KERN_CMD_WRITE);
            cap_read_slice <= access_address[1:0] - 2'd1;
        end
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            cap_read_req <= 1'b0;
            kern_req <= 1'b0;
        end else if (state == ISSUE && h_phase && !cap_read_ack && !kern_ack) begin
            cap_read_req <= !access_kern;
            kern_req <= access_kern;
        end else if (unit_done) begin
            cap_read_req <= 1'b0;
            kern_req <= 1'b0;
        end
    end

    assign cap_read_band = cap_address[9:8];
    assign cap_read_word = cap_address[7:0];
    assign kern_wdata = kern_data;

    // Acknowledge to the APB side
    // The acknowledge survives a core reset while the request is still high.
    // A kernel word written on the edge the reset arrives is acknowledged as
    // well, so a write answered with pslverr never took effect.
    always_ff @(posedge clk_s) begin
        if (rst) begin
            if (kern_committed) begin
                ack <= 1'b1;
            end else if (!req_sync) begin
                ack <= 1'b0;
            end
        end else if ((state == EXECUTE && !unit_access) || unit_done) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // Response data, held while the acknowledge is high
    always_ff @(posedge clk_s) begin
        if (state == EXECUTE && !unit_access) begin
            ack_ok <= !refused;
            ack_rdata <= read_value;
        end else if (state == WAIT_UNIT) begin
            ack_ok <= 1'b1;
            ack_rdata <= access_kern ? 32'd0 : cap_read_data;
        end
    end

    // Capture tracking
    always_ff @(posedge clk_s) begin
        if (rst) begin
            capture_busy <= 1'b0;
            capture_go <= 1'b0;
        end else begin
            capture_go <= capture_accept;
            if (capture_accept) begin
                capture_busy <= 1'b1;
            end else if (capture_done) begin
                capture_busy <= 1'b0;
            end
        end
    end

    // Fit tracking
    assign fit_finished = fit_done && !fit_done_last;
    assign auto_swap = fit_finished && ctrl[2] && !fit_error;
    assign q_window = h_phase && q_phase;

    always_ff @(posedge clk_s) begin
        if (rst) begin
            fit_done_last <= 1'b0;
            fit_running_seen <= 1'b0;
            fit_flag <= 1'b0;
            fit_failed <= 1'b0;
        end else begin
            fit_done_last <= fit_done;
            fit_running_seen <= fit_running;
            if (fit_accept) begin
                fit_flag <= 1'b1;
                fit_failed <= 1'b0;
            end else if (fit_finished) begin
                fit_flag <= 1'b0;
                fit_failed <= fit_error;
            end
        end
    end

    // Swap tracking
    always_ff @(posedge clk_s) begin
        if (rst) begin
            swap_busy <= 1'b0;
            swap_set <= '0;
            active_set <= '0;
        end else if (swap_accept) begin
            swap_busy <= 1'b1;
            swap_set <= swap_next;
        end else if (auto_swap) begin
            swap_busy <= 1'b1;
            swap_set <= fit_set;
        end else if (swap_applied) begin
            swap_busy <= 1'b0;
            active_set <= swap_set;
        end
    end

    // Start pulses for clk_q logic
    // Each pulse changes on the edge after a clk_q rising edge and lasts one
    // clk_q period, so clk_q logic samples it exactly once.
    always_ff @(posedge clk_s) begin
        if (rst) begin
            swap_pending <= 1'b0;
            swap_start <= 1'b0;
        end else begin
            if (swap_accept || auto_swap) begin
                swap_pending <= 1'b1;
            end else if (q_window) begin
                swap_pending <= 1'b0;
            end
            if (q_window) begin
                swap_start <= swap_pending;
            end
        end
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            fit_pending <= 1'b0;
            fit_start <= 1'b0;
        end else begin
            if (fit_accept) begin
                fit_pending <= 1'b1;
            end else if (q_window) begin
                fit_pending <= 1'b0;
            end
            if (q_window) begin
                fit_start <= fit_pending;
            end
        end
    end

    // Interrupt status
    always_ff @(posedge clk_s) begin
        if (rst) begin
            irq_status <= '0;
        end else if (write_row[ADDR_IRQ_STATUS[4:0]]) begin
            irq_status <= (irq_status & ~access_wdata[2:0]) | {fit_finished, swap_applied, capture_done};
        end else begin
            irq_status <= irq_status | {fit_finished, swap_applied, capture_done};
        end
    end

    always_ff @(posedge clk_s) begin
        if (rst) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // Band controls, one register per band
    always_ff @(posedge clk_s) begin
        if (rst) begin
            corr_enable <= '0;
            cap_source <= '0;
        end else begin
            corr_enable <= {4{ctrl[0]}};
            cap_source <= {4{ctrl[1]}};
        end
    end

endmodule
