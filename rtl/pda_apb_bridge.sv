module pda_apb_bridge (
    input  logic        pclk,
    input  logic        presetn_sync,
    input  logic        handshake_rst_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        apb_penable,
    input  logic [11:0] apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        request,
    output logic        request_write,
    output logic [11:2] request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        RESPOND,
        STALE
    } state_t;

    state_t      state;
    logic        psel_pin;
    logic        pwrite_pin;
    logic [11:2] paddr_pin;
    logic [31:0] pwdata_pin;
    logic        acknowledge_sync;
    logic        complete;
    logic        handshake_live;
    logic        start;
    logic        launch;
    logic        refuse;
    logic        lost;
    logic        answered;
    logic        pin_clk;
    logic        request_clk;
    logic        rdata_load;
    logic        rdata_clk;

    // pin registers
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            psel_pin <= 1'b0;
        end else begin
            psel_pin <= apb_psel;
        end
    end

    // The access fields are sampled only with psel. A transfer starts from
    // these registers in the cycle after psel was sampled high, so they always
    // hold that cycle's fields when read.
    pda_clock_gate u_gate_pin (
        .clk(pclk),
        .enable(apb_psel),
        .test_enable(scan_en),
        .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pwrite_pin <= apb_pwrite;
        paddr_pin <= apb_paddr[11:2];
        pwdata_pin <= apb_pwdata;
    end

    // The compute reset reaches this domain only through the handshake reset,
    // its two-flop synchronizer on pclk, which falls just after the second or
    // third rising edge of pclk after rst_n falls. It ends an access in
    // progress and refuses a new one from then on, and clears the toggles, so
    // no term below changes between edges when rst_n alone falls.
    assign handshake_live = handshake_rst_n;

    // transfer control
    assign start = (state == IDLE) && psel_pin;
    assign launch = start && handshake_live;
    assign refuse = start && !handshake_live;
    assign lost = (state == WAIT) && !handshake_live;
    assign answered = (state == WAIT) && handshake_live && complete;

    // The cycle after pready still holds the finished access phase in the
    // pin registers, so RESPOND and STALE both ignore psel.
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        state <= WAIT;
                    end else if (refuse) begin
                        state <= RESPOND;
                    end
                end
                WAIT: begin
                    if (lost || answered) begin
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    state <= STALE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // held request
    pda_clock_gate u_gate_request (
        .clk(pclk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= pwrite_pin;
        request_address <= paddr_pin;
        request_wdata <= pwdata_pin;
    end

    // handshake
    pda_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(pclk),
        .rst_n(handshake_rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // Completion is taken from the single flop complete, whose reset value
    // means nothing arrived. Comparing the toggles directly would show a
    // match when the handshake reset clears both of them.
    always_ff @(posedge pclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request <= 1'b0;
            complete <= 1'b0;
        end else begin
            request <= request ^ launch;
            complete <= (state == WAIT) && (acknowledge_sync == request) && !complete;
        end
    end

    // output registers
    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= refuse || lost || answered;
            apb_pslverr <= refuse || lost || (answered && response_error);
        end
    end

    // Read data is non-zero only in the cycle after answered, in which pready
    // is high, so the register loads in those two cycles alone.
    assign rdata_load = answered || apb_pready;

    pda_clock_gate u_gate_rdata (
        .clk(pclk),
        .enable(rdata_load),
        .test_enable(scan_en),
        .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            apb_prdata <= '0;
        end else begin
            apb_prdata <= answered ? response_rdata : '0;
        end
    end

endmodule
