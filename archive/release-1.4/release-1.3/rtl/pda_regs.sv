module pda_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        handshake_rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_write,
    input  logic [11:2] request_address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] request_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        acknowledge,
    output logic [31:0] response_rdata,
    output logic        response_error,
    output logic        arm,
    // verilator lint_off SYMRSVDWORD
    output logic        abort,
    // verilator lint_on SYMRSVDWORD
    output logic [3:0]  config_log2_frames,
    output logic [14:0] config_hot,
    output logic [14:0] config_dead,
    output logic [23:0] config_noisy,
    input  logic [2:0]  status_state,
    input  logic        status_malformed,
    input  logic        status_host_abort,
    input  logic        status_overflow,
    input  logic [8:0]  status_frames,
    input  logic        count_dropped,
    input  logic        count_malformed,
    input  logic        count_stray,
    input  logic        pass_done,
    input  logic [11:0] pass_defects,
    input  logic [11:0] pass_clusters,
    input  logic [7:0]  run_count,
    input  logic [15:0] analysis_cycles
);

    localparam logic [31:0] ID_VALUE = 32'h5044_4101;

    localparam logic [3:0]  LOG2_FRAMES_RESET = 4'd4;
    localparam logic [14:0] HOT_RESET = 15'd512;
    localparam logic [14:0] DEAD_RESET = 15'd512;
    localparam logic [23:0] NOISY_RESET = 24'd4096;

    localparam logic [11:0] OFFSET_ID = 12'h000;
    localparam logic [11:0] OFFSET_CONTROL = 12'h004;
    localparam logic [11:0] OFFSET_CONFIG = 12'h008;
    localparam logic [11:0] OFFSET_HOT = 12'h00C;
    localparam logic [11:0] OFFSET_DEAD = 12'h010;
    localparam logic [11:0] OFFSET_NOISY = 12'h014;
    localparam logic [11:0] OFFSET_STATUS = 12'h018;
    localparam logic [11:0] OFFSET_DROPPED = 12'h01C;
    localparam logic [11:0] OFFSET_MALFORMED = 12'h020;
    localparam logic [11:0] OFFSET_STRAY = 12'h024;
    localparam logic [11:0] OFFSET_DEFECTS = 12'h028;
    localparam logic [11:0] OFFSET_CLUSTERS = 12'h02C;
    localparam logic [11:0] OFFSET_RUNS = 12'h030;
    localparam logic [11:0] OFFSET_CYCLES = 12'h034;

    logic        request_sync;
    logic        request_seen;
    logic        execute;
    logic        write_access;
    logic        write_control;
    logic        write_config;
    logic        write_hot;
    logic        write_dead;
    logic        write_noisy;
    logic [3:0]  log2_frames_written;
    logic [3:0]  log2_frames_stored;
    logic [14:0] hot_stored;
    logic [14:0] dead_stored;
    logic [23:0] noisy_stored;
    logic [2:0]  counter_event;
    logic [2:0]  counter_clear;
    logic [2:0]  counter_enable;
    logic [2:0]  counter_clk;
    logic [15:0] counter_dropped;
    logic [15:0] counter_malformed;
    logic [15:0] counter_stray;
    logic        pass_complete;
    logic [11:0] last_defects;
    logic [11:0] last_clusters;
    logic [31:0] read_data;
    logic        mapped;
    logic        writable;
    logic        response_clk;
    logic        config_clk;
    logic        hot_clk;
    logic        dead_clk;
    logic        noisy_clk;
    logic        pass_clk;

    // request handshake
    pda_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(handshake_rst_n),
        .d(request),
        .q(request_sync)
    );

    // Writes are enabled from the flop execute alone. A decode of the toggle
    // flops could open a write enable for a moment when the handshake reset
    // clears them a little apart, and replay the held request.
    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request_seen <= 1'b0;
            execute <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_seen <= request_sync;
            execute <= request_sync ^ request_seen;
            acknowledge <= acknowledge ^ execute;
        end
    end

    // address decode
    always_comb begin
        read_data = '0;
        mapped = 1'b1;
        writable = 1'b0;
        case (request_address)
            OFFSET_ID[11:2]: begin
                read_data = ID_VALUE;
            end
            OFFSET_CONTROL[11:2]: begin
                writable = 1'b1;
            end
            OFFSET_CONFIG[11:2]: begin
                read_data[3:0] = config_log2_frames;
                writable = 1'b1;
            end
            OFFSET_HOT[11:2]: begin
                read_data[14:0] = config_hot;
                writable = 1'b1;
            end
            OFFSET_DEAD[11:2]: begin
                read_data[14:0] = config_dead;
                writable = 1'b1;
            end
            OFFSET_NOISY[11:2]: begin
                read_data[23:0] = config_noisy;
                writable = 1'b1;
            end
            OFFSET_STATUS[11:2]: begin
                read_data[2:0] = status_state;
                read_data[8] = status_malformed;
                read_data[9] = status_host_abort;
                read_data[10] = status_overflow;
                read_data[24:16] = status_frames;
            end
            OFFSET_DROPPED[11:2]: begin
                read_data[15:0] = counter_dropped;
                writable = 1'b1;
            end
            OFFSET_MALFORMED[11:2]: begin
                read_data[15:0] = counter_malformed;
                writable = 1'b1;
            end
            OFFSET_STRAY[11:2]: begin
                read_data[15:0] = counter_stray;
                writable = 1'b1;
            end
            OFFSET_DEFECTS[11:2]: begin
                read_data[11:0] = last_defects;
            end
            OFFSET_CLUSTERS[11:2]: begin
                read_data[11:0] = last_clusters;
            end
            OFFSET_RUNS[11:2]: begin
                read_data[7:0] = run_count;
            end
            OFFSET_CYCLES[11:2]: begin
                read_data[15:0] = analysis_cycles;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    // write strobes
    assign write_access = execute && request_write && writable;
    assign write_control = write_access && (request_address == OFFSET_CONTROL[11:2]);
    assign write_config = write_access && (request_address == OFFSET_CONFIG[11:2]);
    assign write_hot = write_access && (request_address == OFFSET_HOT[11:2]);
    assign write_dead = write_access && (request_address == OFFSET_DEAD[11:2]);
    assign write_noisy = write_access && (request_address == OFFSET_NOISY[11:2]);
    assign counter_clear[0] = write_access && (request_address == OFFSET_DROPPED[11:2]);
    assign counter_clear[1] = write_access && (request_address == OFFSET_MALFORMED[11:2]);
    assign counter_clear[2] = write_access && (request_address == OFFSET_STRAY[11:2]);

    // response, held until the next request
    pda_clock_gate u_gate_response (
        .clk(clk),
        .enable(execute),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_rdata <= request_write ? '0 : read_data;
        response_error <= !mapped || (request_write && !writable);
    end

    // run control pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm <= 1'b0;
            abort <= 1'b0;
        end else begin
            arm <= write_control && request_wdata[0] && !request_wdata[1];
            abort <= write_control && request_wdata[1];
        end
    end

    // configuration
    // These flops hold each value xor its reset value, so that all of them
    // reset to zero. The clock of this unit stops while rst_n is low, and a
    // simulation that starts at zero with rst_n low sees no reset edge.
    always_comb begin
        if (request_wdata[3:0] == 4'd0) begin
            log2_frames_written = 4'd1;
        end else if (request_wdata[3:0] > 4'd8) begin
            log2_frames_written = 4'd8;
        end else begin
            log2_frames_written = request_wdata[3:0];
        end
    end

    pda_clock_gate u_gate_config (
        .clk(clk),
        .enable(write_config),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            log2_frames_stored <= '0;
        end else begin
            log2_frames_stored <= log2_frames_written ^ LOG2_FRAMES_RESET;
        end
    end

    assign config_log2_frames = log2_frames_stored ^ LOG2_FRAMES_RESET;

    pda_clock_gate u_gate_hot (
        .clk(clk),
        .enable(write_hot),
        .test_enable(scan_en),
        .gated_clk(hot_clk)
    );

    always_ff @(posedge hot_clk or negedge rst_n) begin
        if (!rst_n) begin
            hot_stored <= '0;
        end else begin
            hot_stored <= request_wdata[14:0] ^ HOT_RESET;
        end
    end

    assign config_hot = hot_stored ^ HOT_RESET;

    pda_clock_gate u_gate_dead (
        .clk(clk),
        .enable(write_dead),
        .test_enable(scan_en),
        .gated_clk(dead_clk)
    );

    always_ff @(posedge dead_clk or negedge rst_n) begin
        if (!rst_n) begin
            dead_stored <= '0;
        end else begin
            dead_stored <= request_wdata[14:0] ^ DEAD_RESET;
        end
    end

    assign config_dead = dead_stored ^ DEAD_RESET;

    pda_clock_gate u_gate_noisy (
        .clk(clk),
        .enable(write_noisy),
        .test_enable(scan_en),
        .gated_clk(noisy_clk)
    );

    always_ff @(posedge noisy_clk or negedge rst_n) begin
        if (!rst_n) begin
            noisy_stored <= '0;
        end else begin
            noisy_stored <= request_wdata[23:0] ^ NOISY_RESET;
        end
    end

    assign config_noisy = noisy_stored ^ NOISY_RESET;

    // event counters, the clear wins over an event in its cycle
    assign counter_event[0] = count_dropped;
    assign counter_event[1] = count_malformed;
    assign counter_event[2] = count_stray;

    for (genvar i = 0; i < 3; i++) begin : g_counter
        logic [15:0] count;

        assign counter_enable[i] = counter_clear[i] || (counter_event[i] && (count != 16'hFFFF));

        pda_clock_gate u_gate (
            .clk(clk),
            .enable(counter_enable[i]),
            .test_enable(scan_en),
            .gated_clk(counter_clk[i])
        );

        always_ff @(posedge counter_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (counter_clear[i]) begin
                count <= '0;
            end else begin
                count <= count + 16'd1;
            end
        end
    end

    assign counter_dropped = g_counter[0].count;
    assign counter_malformed = g_counter[1].count;
    assign counter_stray = g_counter[2].count;

    // results of the last completed pass, kept over aborted runs
    assign pass_complete = pass_done && !status_malformed && !status_host_abort;

    pda_clock_gate u_gate_pass (
        .clk(clk),
        .enable(pass_complete),
        .test_enable(scan_en),
        .gated_clk(pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_defects <= '0;
            last_clusters <= '0;
        end else begin
            last_defects <= pass_defects;
            last_clusters <= pass_clusters;
        end
    end

endmodule
