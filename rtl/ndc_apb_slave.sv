// APB register file, pclk side

module ndc_apb_slave (
    input  logic        pclk,
    input  logic        rst,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    // A transfer starts on psel and runs until it is answered, so penable
    // adds nothing. This also serves an access phase that began in reset.
    input  logic        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    output logic        req,
    output logic        req_write,
    output logic [9:0]  req_address,
    output logic [31:0] req_wdata,
    output logic        reset_seen,
    input  logic        ack,
    input  logic        ack_ok,
    input  logic [31:0] ack_rdata,
    input  logic        reset_flag,
    input  logic        irq_core
);

    localparam logic [31:0] ID_VALUE = 32'h4E44_4301;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        SETTLE
    } state_t;

    state_t      state;
    logic        ack_sync;
    logic        flag_sync;
    logic        irq_sync;
    logic [1:0]  quiet_count;
    logic [1:0]  settle_count;
    logic        start;
    logic [11:0] address;
    logic        write;
    logic        aligned;
    logic        id_access;
    logic        can_issue;

    // Synchronize core signals
    ndc_sync #(
        .WIDTH(3)
    ) u_core_sync (
        .clk(pclk),
        .rst(1'b0),
        .d  ({irq_core, reset_flag, ack}),
        .q  ({irq_sync, flag_sync, ack_sync})
    );

    // Decode the access
    // Gate the address and pwrite with start before decoding them, so that
    // every term also reads a register. The simulator held logic that reads
    // bench-driven pins alone at its time-zero value, which broke ID reads.
    assign start = apb_psel && !apb_pready && (state == IDLE);
    assign address = start ? apb_paddr : 12'd0;
    assign write = start && apb_pwrite;
    assign aligned = (address[1:0] == 2'b00);
    assign id_access = (address[11:2] == 10'd0);
    assign can_issue = (quiet_count == 2'd3) && !ack_sync;

    // Wait three cycles after reset before the first request
    // An acknowledge for a request that presetn cut off can still be in the
    // synchronizer, and it must not be taken as the answer to a new request.
    always_ff @(posedge pclk) begin
        if (rst) begin
            quiet_count <= 2'd0;
        end else if (quiet_count != 2'd3) begin
            quiet_count <= quiet_count + 2'd1;
        end
    end

    // Echo the core reset flag
    always_ff @(posedge pclk) begin
        if (rst) begin
            reset_seen <= 1'b0;
        end else begin
            reset_seen <= flag_sync;
        end
    end

    // Transfer state
    always_ff @(posedge pclk) begin
        if (rst) begin
            state <= IDLE;
            settle_count <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && aligned && !id_access && !flag_sync && can_issue) begin
                        state <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (ack_sync) begin
                        state <= IDLE;
                    end else if (flag_sync) begin
                        state <= SETTLE;
                        settle_count <= 2'd0;
                    end
                end
                SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (ack_sync || (settle_count == 2'd1)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request to the core
    always_ff @(posedge pclk) begin
        if (rst) begin
            req <= 1'b0;
        end else if (state == IDLE) begin
            if (start && aligned && !id_access && !flag_sync && can_issue) begin
                req <= 1'b1;
            end
        end else if (ack_sync || (state == SETTLE && settle_count == 2'd1)) begin
            req <= 1'b0;
        end
    end

    // Hold the access while the request is high
    always_ff @(posedge pclk) begin
        if (state == IDLE && start) begin
            req_write <= apb_pwrite;
            req_address <= apb_paddr[11:2];
            req_wdata <= apb_pwdata;
        end
    end

    // Registered APB response
    // A pending request that meets a core reset waits two cycles before it
    // ends with pslverr, because the acknowledge of a request that the core
    // did execute can reach this side one cycle after the flag.
    always_ff @(posedge pclk) begin
        if (rst) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            case (state)
                IDLE: begin
                    if (start && (!aligned || id_access)) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= !aligned || write;
                        apb_prdata <= (aligned && !write) ? ID_VALUE : '0;
                    end else if (start && flag_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= '0;
                    end
                end
                WAIT_ACK: begin
                    if (ack_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= !ack_ok;
                        apb_prdata <= ack_rdata;
                    end
                end
                SETTLE: begin
                    if (ack_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= !ack_ok;
                        apb_prdata <= ack_rdata;
                    end else if (settle_count == 2'd1) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= '0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Interrupt output register
    always_ff @(posedge pclk) begin
        if (rst) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
