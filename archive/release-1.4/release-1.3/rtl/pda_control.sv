module pda_control (
    input  logic        free_clk,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        arm,
    input  logic        abort,
    input  logic [3:0]  config_log2_frames,
    input  logic [14:0] config_hot,
    input  logic [14:0] config_dead,
    input  logic [23:0] config_noisy,
    input  logic        beat_start,
    input  logic        beat_in_frame,
    input  logic        beat_last,
    input  logic        fault_runt,
    input  logic        fault_beat,
    output logic        capture_accept,
    output logic        capture_first,
    output logic        read_valid,
    output logic [8:0]  read_address,
    output logic [2:0]  run_shift,
    input  logic        analysis_hold,
    output logic        pass_start,
    output logic        pass_beat_valid,
    output logic [8:0]  pass_beat_address,
    output logic [14:0] run_hot_threshold,
    output logic [14:0] run_dead_threshold,
    output logic [23:0] run_noisy_threshold,
    output logic        summary_request,
    output logic [8:0]  summary_frames,
    output logic        summary_malformed,
    output logic        summary_host_abort,
    output logic [7:0]  summary_run,
    input  logic        pass_done,
    input  logic        pass_overflow,
    output logic [2:0]  status_state,
    output logic        status_malformed,
    output logic        status_host_abort,
    output logic        status_overflow,
    output logic [8:0]  status_frames,
    output logic [7:0]  run_count,
    output logic [15:0] analysis_cycles,
    output logic [3:0]  lane_clock_enable,
    output logic        analysis_clock_enable
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ARMED = 3'd1;
    localparam logic [2:0] CAPTURE = 3'd2;
    localparam logic [2:0] ANALYSIS = 3'd3;
    localparam logic [2:0] DONE = 3'd4;

    logic [2:0]  state;
    logic [2:0]  state_next;
    logic        waiting;
    logic        armed;
    logic        capturing;
    logic        analysing;
    logic        arm_accept;
    logic        host_abort;
    logic        run_start;
    logic        run_fault;
    logic        frame_complete;
    logic        run_end;
    logic        summary_only;
    logic        analysis_enter;
    logic        run_finish;
    logic [8:0]  frames;
    logic [8:0]  last_frame;
    logic        config_clk;
    logic        frames_load;
    logic        frames_clk;
    logic        summary_clk;
    logic        runs_clk;
    logic        cycles_load;
    logic        cycles_clk;
    logic [1:0]  issue_delay;
    logic        advance;
    logic        address_clk;
    logic        address_load;
    logic        transport_valid;
    logic        sram_valid;
    logic        rdata_valid;
    logic        square_valid;
    logic        output_valid;
    logic        beat_address_clk;
    logic        issue_load;
    logic        issue_clk;
    logic        valid_load;
    logic        valid_clk;
    logic [2:0]  lane_drain;
    logic        lane_busy;

    // run state
    assign waiting = (state == IDLE) || (state == DONE);
    assign armed = state == ARMED;
    assign capturing = state == CAPTURE;
    assign analysing = state == ANALYSIS;

    assign arm_accept = arm && waiting;
    assign host_abort = abort && (armed || capturing);
    assign run_start = armed && beat_start;
    assign run_fault = (capturing && (fault_runt || fault_beat)) || (run_start && fault_beat);
    assign capture_accept = (capturing || run_start) && beat_in_frame && !run_fault && !host_abort;
    assign capture_first = frames == 9'd0;
    assign last_frame = (9'd2 << run_shift) - 9'd1;
    assign frame_complete = capture_accept && beat_last;
    assign run_end = frame_complete && (frames == last_frame);
    assign summary_only = host_abort || run_fault;
    assign analysis_enter = summary_only || run_end;
    assign run_finish = analysing && pass_done;

    always_comb begin
        state_next = state;
        case (state)
            IDLE, DONE: begin
                if (arm) begin
                    state_next = ARMED;
                end
            end
            ARMED: begin
                if (summary_only) begin
                    state_next = ANALYSIS;
                end else if (beat_start) begin
                    state_next = CAPTURE;
                end
            end
            CAPTURE: begin
                if (analysis_enter) begin
                    state_next = ANALYSIS;
                end
            end
            ANALYSIS: begin
                if (pass_done) begin
                    state_next = DONE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    assign status_state = state;

    // run copy of the configuration
    pda_clock_gate u_gate_config (
        .clk(clk),
        .enable(arm_accept),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_shift <= '0;
            run_hot_threshold <= '0;
            run_dead_threshold <= '0;
            run_noisy_threshold <= '0;
        end else begin
            run_shift <= 3'(config_log2_frames - 4'd1);
            run_hot_threshold <= config_hot;
            run_dead_threshold <= config_dead;
            run_noisy_threshold <= config_noisy;
        end
    end

    // frames of the run
    assign frames_load = arm_accept || frame_complete;

    pda_clock_gate u_gate_frames (
        .clk(clk),
        .enable(frames_load),
        .test_enable(scan_en),
        .gated_clk(frames_clk)
    );

    always_ff @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= '0;
        end else if (arm_accept) begin
            frames <= '0;
        end else begin
            frames <= frames + 9'd1;
        end
    end

    assign status_frames = frames;
    assign summary_frames = frames;

    // run outcome
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_malformed <= 1'b0;
            status_host_abort <= 1'b0;
            status_overflow <= 1'b0;
            pass_start <= 1'b0;
            summary_request <= 1'b0;
        end else begin
            if (arm_accept) begin
                status_malformed <= 1'b0;
                status_host_abort <= 1'b0;
                status_overflow <= 1'b0;
            end else begin
                if (run_fault && !host_abort) begin
                    status_malformed <= 1'b1;
                end
                if (host_abort) begin
                    status_host_abort <= 1'b1;
                end
                if (run_finish) begin
                    status_overflow <= pass_overflow;
                end
            end
            pass_start <= run_end;
            summary_request <= summary_only;
        end
    end

    assign summary_malformed = status_malformed;
    assign summary_host_abort = status_host_abort;

    // run numbers
    pda_clock_gate u_gate_summary (
        .clk(clk),
        .enable(analysis_enter),
        .test_enable(scan_en),
        .gated_clk(summary_clk)
    );

    always_ff @(posedge summary_clk or negedge rst_n) begin
        if (!rst_n) begin
            summary_run <= '0;
        end else begin
            summary_run <= run_count + 8'd1;
        end
    end

    pda_clock_gate u_gate_runs (
        .clk(clk),
        .enable(run_finish),
        .test_enable(scan_en),
        .gated_clk(runs_clk)
    );

    always_ff @(posedge runs_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= '0;
        end else begin
            run_count <= summary_run;
        end
    end

    // analysis cycles, from the last beat to the summary transfer
    assign cycles_load = analysis_enter || (analysing && (analysis_cycles != 16'hFFFF));

    pda_clock_gate u_gate_cycles (
        .clk(clk),
        .enable(cycles_load),
        .test_enable(scan_en),
        .gated_clk(cycles_clk)
    );

    always_ff @(posedge cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_cycles <= '0;
        end else if (analysis_enter) begin
            analysis_cycles <= 16'd1;
        end else begin
            analysis_cycles <= analysis_cycles + 16'd1;
        end
    end

    // read sequencer
    // The first read is issued three cycles after pass_start, so that it meets
    // the SRAMs one cycle after the last capture write.
    assign advance = !analysis_hold;
    assign address_load = read_valid && advance;

    // Issue and stage valids are clocked only while one of them or its input
    // is high, because zeros load zeros.
    assign issue_load = pass_start || (issue_delay != 2'd0) || read_valid;

    pda_clock_gate u_gate_issue (
        .clk(clk),
        .enable(issue_load),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_delay <= '0;
            read_valid <= 1'b0;
        end else begin
            issue_delay <= {issue_delay[0], pass_start};
            if (issue_delay[1]) begin
                read_valid <= 1'b1;
            end else if (address_load && (read_address == 9'd511)) begin
                read_valid <= 1'b0;
            end
        end
    end

    pda_clock_gate u_gate_address (
        .clk(clk),
        .enable(address_load),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= '0;
        end else begin
            read_address <= read_address + 9'd1;
        end
    end

    // analysis stage valids, as in the lanes
    assign valid_load = advance && (read_valid || transport_valid || sram_valid || rdata_valid || square_valid ||
                                    output_valid);

    pda_clock_gate u_gate_valid (
        .clk(clk),
        .enable(valid_load),
        .test_enable(scan_en),
        .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            sram_valid <= 1'b0;
            rdata_valid <= 1'b0;
            square_valid <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            transport_valid <= read_valid;
            sram_valid <= transport_valid;
            rdata_valid <= sram_valid;
            square_valid <= rdata_valid;
            output_valid <= square_valid;
        end
    end

    assign pass_beat_valid = output_valid && advance;

    pda_clock_gate u_gate_beat_address (
        .clk(clk),
        .enable(pass_beat_valid),
        .test_enable(scan_en),
        .gated_clk(beat_address_clk)
    );

    always_ff @(posedge beat_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_beat_address <= '0;
        end else begin
            pass_beat_address <= pass_beat_address + 9'd1;
        end
    end

    // root clock gate enables
    // The lanes stay open while armed, because the first beat reaches the
    // transport registers one cycle after the port, too early for a flop to
    // open the gate. After capture the drain count keeps them open until the
    // last write has landed and the first read has been issued.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_drain <= '0;
        end else if (armed || capturing) begin
            lane_drain <= 3'd4;
        end else if (lane_drain != 3'd0) begin
            lane_drain <= lane_drain - 3'd1;
        end
    end

    assign lane_busy = (state_next == ARMED) || (state_next == CAPTURE) || (lane_drain != 3'd0) || read_valid ||
                       transport_valid || sram_valid || rdata_valid || square_valid || output_valid;

    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_clock_enable <= '0;
            analysis_clock_enable <= 1'b0;
        end else begin
            lane_clock_enable <= {4{lane_busy}};
            analysis_clock_enable <= state_next == ANALYSIS;
        end
    end

endmodule
