// APB bridge

module ssw_apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        rst_n,
    input  logic [12:0] apb_addr,
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,
    output logic        apb_irq,
    input  logic        clk,
    input  logic        core_rst_n,
    output logic        core_req,
    output logic        core_req_write,
    output logic [12:0] core_req_addr,
    output logic [31:0] core_req_wdata,
    input  logic        core_resp,
    input  logic [31:0] core_resp_rdata,
    input  logic        core_resp_error,
    output logic        core_req_pending,
    input  logic        irq_level
);

    // The request and acknowledge cross as idle levels, high while no request or acknowledge stands.
    // Their synchronizers clear to 0, so after either reset the far side reads a standing level
    // until the real one has crossed, and no edge is taken from a reset value.
    logic        req_idle;
    logic        ack_idle;
    logic        ack_idle_sync;
    logic        req_idle_sync;
    logic        core_up;
    logic        access;
    logic        accept;
    logic        take;
    logic        finish;
    logic        reject;
    logic        taken;
    logic        checked;
    logic        hold_write;
    logic [12:0] hold_addr;
    logic [31:0] hold_wdata;
    logic [31:0] taken_rdata;
    logic        taken_error;
    logic [31:0] resp_rdata;
    logic        resp_error;

    // Core reset flag: rst_n sampled on pclk through a two-flop synchronizer, for its fall as for its
    // rise, so that the decode below and every flop it feeds see it only synchronously: the value of
    // rst_n at one pclk edge shows on the flag from the next edge on. The synchronizer has no reset,
    // so that presetn leaves the flag showing the core as it is.
    ssw_sync_flag u_core_flag_sync (
        .clk (pclk),
        .d   (rst_n),
        .q   (core_up)
    );

    ssw_sync_cell u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_idle),
        .q     (ack_idle_sync)
    );

    ssw_sync_cell u_irq_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (irq_level),
        .q     (apb_irq)
    );

    // Decode the APB phase. The response is taken when the acknowledge has crossed, and the transfer
    // ends OKAY two edges later only if the flag still shows the core up: it then shows rst_n as
    // sampled at the edge that took the response, and a core reset clears the response no sooner
    // than two clk cycles after rst_n falls, so a word that ends OKAY was taken whole.
    assign access = apb_sel & apb_enable & ~apb_ready;
    assign reject = access & ~core_up;
    assign accept = access & core_up & req_idle & ack_idle_sync;
    assign take = access & core_up & ~req_idle & ~ack_idle_sync;
    assign finish = access & core_up & checked;

    // Raise and drop the request level
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            req_idle <= 1'b1;
        end else if (!core_up) begin
            req_idle <= 1'b1;
        end else if (accept) begin
            req_idle <= 1'b0;
        end else if (take) begin
            req_idle <= 1'b1;
        end
    end

    // Hold the transfer while the request stands. These registers have no reset, because the core
    // still completes a request that was standing when presetn fell.
    always_ff @(posedge pclk) begin
        if (accept) begin
            hold_write <= apb_write;
            hold_addr <= apb_addr;
            hold_wdata <= apb_wdata;
        end
    end

    // Take the response, and wait for the flag to show rst_n at the edge that took it
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            taken <= 1'b0;
            checked <= 1'b0;
        end else if (reject || finish) begin
            taken <= 1'b0;
            checked <= 1'b0;
        end else begin
            if (take) begin
                taken <= 1'b1;
            end
            checked <= taken;
        end
    end

    // The taken response has no reset: it is read only two edges after it was taken
    always_ff @(posedge pclk) begin
        if (take) begin
            taken_rdata <= resp_rdata;
            taken_error <= resp_error;
        end
    end

    // End the access phase
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= '0;
        end else if (reject) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
        end else if (finish) begin
            apb_ready <= 1'b1;
            apb_slverr <= taken_error;
            apb_rdata <= taken_rdata;
        end else begin
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= '0;
        end
    end

    assign core_req_write = hold_write;
    assign core_req_addr = hold_addr;
    assign core_req_wdata = hold_wdata;

    // Core side
    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    logic        armed;
    logic        req_present;

    ssw_sync_cell u_req_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (req_idle),
        .q     (req_idle_sync)
    );

    assign req_present = ~req_idle_sync;

    // Accept a request only after its level was seen low, and drop a response whose request was withdrawn
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            armed <= 1'b0;
            core_req <= 1'b0;
            ack_idle <= 1'b1;
        end else begin
            core_req <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (!req_present) begin
                        armed <= 1'b1;
                    end else if (armed) begin
                        armed <= 1'b0;
                        core_req <= 1'b1;
                        core_state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (!req_present) begin
                        armed <= 1'b1;
                    end
                    if (core_resp) begin
                        if (armed || !req_present) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            ack_idle <= 1'b0;
                            core_state <= CORE_ACK;
                        end
                    end
                end
                default: begin
                    if (!req_present) begin
                        ack_idle <= 1'b1;
                        armed <= 1'b1;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the response while the acknowledge stands
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            resp_rdata <= '0;
            resp_error <= 1'b0;
        end else if (core_resp) begin
            resp_rdata <= core_resp_rdata;
            resp_error <= core_resp_error;
        end
    end

    assign core_req_pending = req_present | (core_state != CORE_IDLE);

endmodule
