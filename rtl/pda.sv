module pda #(
    parameter int COLUMNS = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        test_mode,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    logic             compute_rst_n;
    logic             apb_rst_n;
    logic             handshake_clk_rst_n;
    logic             handshake_pclk_rst_n;

    logic             control_clk;
    logic [3:0]       lane_clk;
    logic             analysis_clk;
    logic [3:0]       lane_clock_enable;
    logic             analysis_clock_enable;

    logic             request;
    logic             request_write;
    logic [11:2]      request_address;
    logic [31:0]      request_wdata;
    logic             acknowledge;
    logic [31:0]      response_rdata;
    logic             response_error;

    logic             arm;
    logic             abort;
    logic [3:0]       config_log2_frames;
    logic [14:0]      config_hot;
    logic [14:0]      config_dead;
    logic [23:0]      config_noisy;
    logic [2:0]       status_state;
    logic             status_malformed;
    logic             status_host_abort;
    logic             status_overflow;
    logic             status_backpressure;
    logic [8:0]       status_frames;
    logic             count_dropped;
    logic             count_malformed;
    logic             count_malformed_double;
    logic             count_stray;
    logic [7:0]       run_count;
    logic [15:0]      analysis_cycles;

    logic             capture_accept;
    logic             capture_first;
    logic             beat_start;
    logic             beat_in_frame;
    logic             beat_last;
    logic             fault_runt;
    logic             fault_beat;
    logic [8:0]       beat_address;
    logic [3:0][11:0] beat_pixels;

    logic             read_valid;
    logic [8:0]       read_address;
    logic [2:0]       run_shift;
    logic [3:0][11:0] lane_mean;
    logic [3:0][23:0] lane_variance;

    logic             pass_start;
    logic             pass_beat_valid;
    logic             transport_enable;
    logic [8:0]       pass_beat_address;
    logic [14:0]      run_hot_threshold;
    logic [14:0]      run_dead_threshold;
    logic [23:0]      run_noisy_threshold;
    logic             summary_request;
    logic [8:0]       summary_frames;
    logic             summary_malformed;
    logic             summary_host_abort;
    logic [7:0]       summary_run;
    logic             analysis_hold;
    logic             pass_done;
    logic [11:0]      pass_defects;
    logic [11:0]      pass_clusters;
    logic             pass_overflow;

    logic [3:0]       label_push;
    logic [7:0]       label_push_row;
    logic [3:0][7:0]  label_push_column;
    logic             label_row_end;
    logic [7:0]       label_end_row;
    logic             label_pass_end;
    logic             labeler_almost_full;
    logic [3:0][2:0]  defect_flags;
    logic [3:0][11:0] defect_mean;
    logic [3:0][23:0] defect_variance;
    logic             row_push;
    logic             mean_valid;
    logic [8:0]       mean_address;
    logic [3:0][11:0] mean_value;
    logic [7:0]       row_sum_row;
    logic [17:0]      row_sum;
    logic             column_take;
    logic [5:0]       column_first;
    logic [2:0][17:0] column_sum;

    logic             cluster_valid;
    logic             cluster_ready;
    logic [11:0]      cluster_count;
    logic [7:0]       cluster_top;
    logic [7:0]       cluster_bottom;
    logic [7:0]       cluster_left;
    logic [7:0]       cluster_right;
    logic             cluster_done;
    logic [11:0]      cluster_total;
    logic             cluster_overflow;

    // chains are stitched after placement
    assign scan_out = '0;

    // reset synchronizers
    pda_reset_sync u_reset_clk (
        .clk(clk),
        .rst_n_in(rst_n),
        .d(1'b1),
        .test_mode(test_mode),
        .rst_n_out(compute_rst_n)
    );

    pda_reset_sync u_reset_pclk (
        .clk(pclk),
        .rst_n_in(presetn),
        .d(1'b1),
        .test_mode(test_mode),
        .rst_n_out(apb_rst_n)
    );

    // Either reset clears both ends of the apb handshake. Each end is cleared
    // at once by the reset of its own domain, and by the other domain's reset
    // only through the two stages of its synchronizer, just after a rising
    // edge of its own clock, so that no register of a domain sees its inputs
    // change between edges when the other domain alone is reset.
    pda_reset_sync u_reset_handshake_clk (
        .clk(clk),
        .rst_n_in(rst_n),
        .d(presetn),
        .test_mode(test_mode),
        .rst_n_out(handshake_clk_rst_n)
    );

    pda_reset_sync u_reset_handshake_pclk (
        .clk(pclk),
        .rst_n_in(presetn),
        .d(rst_n),
        .test_mode(test_mode),
        .rst_n_out(handshake_pclk_rst_n)
    );

    // root clock gates
    // The registers and control must run in every state, so their gate opens
    // straight from the reset synchronizer. A flop of its own would delay
    // s_axis_tready past the third clock edge after reset release.
    pda_clock_gate u_gate_control (
        .clk(clk),
        .enable(compute_rst_n),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    pda_clock_gate u_gate_lane_0 (
        .clk(clk),
        .enable(lane_clock_enable[0]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[0])
    );

    pda_clock_gate u_gate_lane_1 (
        .clk(clk),
        .enable(lane_clock_enable[1]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[1])
    );

    pda_clock_gate u_gate_lane_2 (
        .clk(clk),
        .enable(lane_clock_enable[2]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[2])
    );

    pda_clock_gate u_gate_lane_3 (
        .clk(clk),
        .enable(lane_clock_enable[3]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[3])
    );

    pda_clock_gate u_gate_analysis (
        .clk(clk),
        .enable(analysis_clock_enable),
        .test_enable(scan_en),
        .gated_clk(analysis_clk)
    );

    // apb
    pda_apb_bridge u_apb_bridge (
        .pclk(pclk),
        .presetn_sync(apb_rst_n),
        .handshake_rst_n(handshake_pclk_rst_n),
        .scan_en(scan_en),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_paddr(apb_paddr),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error)
    );

    pda_regs u_regs (
        .clk(control_clk),
        .rst_n(compute_rst_n),
        .handshake_rst_n(handshake_clk_rst_n),
        .scan_en(scan_en),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error),
        .arm(arm),
        .abort(abort),
        .config_log2_frames(config_log2_frames),
        .config_hot(config_hot),
        .config_dead(config_dead),
        .config_noisy(config_noisy),
        .status_state(status_state),
        .status_malformed(status_malformed),
        .status_host_abort(status_host_abort),
        .status_overflow(status_overflow),
        .status_backpressure(status_backpressure),
        .status_frames(status_frames),
        .count_dropped(count_dropped),
        .count_malformed(count_malformed),
        .count_malformed_double(count_malformed_double),
        .count_stray(count_stray),
        .pass_done(pass_done),
        .pass_defects(pass_defects),
        .pass_clusters(pass_clusters),
        .run_count(run_count),
        .analysis_cycles(analysis_cycles)
    );

    // front
    pda_capture #(
        .COLUMNS(COLUMNS)
    ) u_capture (
        .clk(control_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .capture_accept(capture_accept),
        .beat_start(beat_start),
        .beat_in_frame(beat_in_frame),
        .beat_last(beat_last),
        .fault_runt(fault_runt),
        .fault_beat(fault_beat),
        .beat_address(beat_address),
        .beat_pixels(beat_pixels),
        .count_dropped(count_dropped),
        .count_malformed(count_malformed),
        .count_malformed_double(count_malformed_double),
        .count_stray(count_stray)
    );

    pda_control u_control (
        .free_clk(clk),
        .clk(control_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .arm(arm),
        .abort(abort),
        .config_log2_frames(config_log2_frames),
        .config_hot(config_hot),
        .config_dead(config_dead),
        .config_noisy(config_noisy),
        .beat_start(beat_start),
        .beat_in_frame(beat_in_frame),
        .beat_last(beat_last),
        .fault_runt(fault_runt),
        .fault_beat(fault_beat),
        .capture_accept(capture_accept),
        .capture_first(capture_first),
        .read_valid(read_valid),
        .read_address(read_address),
        .run_shift(run_shift),
        .analysis_hold(analysis_hold),
        .pass_start(pass_start),
        .pass_beat_valid(pass_beat_valid),
        .pass_beat_address(pass_beat_address),
        .run_hot_threshold(run_hot_threshold),
        .run_dead_threshold(run_dead_threshold),
        .run_noisy_threshold(run_noisy_threshold),
        .summary_request(summary_request),
        .summary_frames(summary_frames),
        .summary_malformed(summary_malformed),
        .summary_host_abort(summary_host_abort),
        .summary_run(summary_run),
        .pass_done(pass_done),
        .pass_overflow(pass_overflow),
        .result_valid(m_axis_tvalid),
        .result_ready(m_axis_tready),
        .status_state(status_state),
        .status_malformed(status_malformed),
        .status_host_abort(status_host_abort),
        .status_overflow(status_overflow),
        .status_backpressure(status_backpressure),
        .status_frames(status_frames),
        .run_count(run_count),
        .analysis_cycles(analysis_cycles),
        .lane_clock_enable(lane_clock_enable),
        .analysis_clock_enable(analysis_clock_enable)
    );

    // lanes, one per pixel slot
    // The transport stages load on a beat in capture and on a read in
    // analysis; the two never meet, since reads start only after the lanes
    // have drained.
    assign transport_enable = capture_accept || (read_valid && !analysis_hold);

    pda_lane #(
        .COLUMNS(COLUMNS)
    ) u_lane_0 (
        .clk(lane_clk[0]),
        .analysis_clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .transport_enable(transport_enable),
        .analysis_phase(analysis_clock_enable),
        .beat_first(capture_first),
        .beat_address(beat_address),
        .beat_pixel(beat_pixels[0]),
        .read_valid(read_valid),
        .read_address(read_address),
        .run_shift(run_shift),
        .analysis_hold(analysis_hold),
        .lane_mean(lane_mean[0]),
        .lane_variance(lane_variance[0])
    );

    pda_lane #(
        .COLUMNS(COLUMNS)
    ) u_lane_1 (
        .clk(lane_clk[1]),
        .analysis_clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .transport_enable(transport_enable),
        .analysis_phase(analysis_clock_enable),
        .beat_first(capture_first),
        .beat_address(beat_address),
        .beat_pixel(beat_pixels[1]),
        .read_valid(read_valid),
        .read_address(read_address),
        .run_shift(run_shift),
        .analysis_hold(analysis_hold),
        .lane_mean(lane_mean[1]),
        .lane_variance(lane_variance[1])
    );

    pda_lane #(
        .COLUMNS(COLUMNS)
    ) u_lane_2 (
        .clk(lane_clk[2]),
        .analysis_clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .transport_enable(transport_enable),
        .analysis_phase(analysis_clock_enable),
        .beat_first(capture_first),
        .beat_address(beat_address),
        .beat_pixel(beat_pixels[2]),
        .read_valid(read_valid),
        .read_address(read_address),
        .run_shift(run_shift),
        .analysis_hold(analysis_hold),
        .lane_mean(lane_mean[2]),
        .lane_variance(lane_variance[2])
    );

    pda_lane #(
        .COLUMNS(COLUMNS)
    ) u_lane_3 (
        .clk(lane_clk[3]),
        .analysis_clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .transport_enable(transport_enable),
        .analysis_phase(analysis_clock_enable),
        .beat_first(capture_first),
        .beat_address(beat_address),
        .beat_pixel(beat_pixels[3]),
        .read_valid(read_valid),
        .read_address(read_address),
        .run_shift(run_shift),
        .analysis_hold(analysis_hold),
        .lane_mean(lane_mean[3]),
        .lane_variance(lane_variance[3])
    );

    // analysis
    pda_window #(
        .COLUMNS(COLUMNS)
    ) u_window (
        .clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .analysis_hold(analysis_hold),
        .pass_beat_valid(pass_beat_valid),
        .pass_beat_address(pass_beat_address),
        .lane_mean(lane_mean),
        .lane_variance(lane_variance),
        .run_hot_threshold(run_hot_threshold),
        .run_dead_threshold(run_dead_threshold),
        .run_noisy_threshold(run_noisy_threshold),
        .label_push(label_push),
        .label_push_row(label_push_row),
        .label_push_column(label_push_column),
        .label_row_end(label_row_end),
        .label_end_row(label_end_row),
        .label_pass_end(label_pass_end),
        .defect_flags(defect_flags),
        .defect_mean(defect_mean),
        .defect_variance(defect_variance),
        .row_push(row_push),
        .mean_valid(mean_valid),
        .mean_address(mean_address),
        .mean_value(mean_value)
    );

    pda_reduce #(
        .COLUMNS(COLUMNS)
    ) u_reduce (
        .clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .mean_valid(mean_valid),
        .mean_address(mean_address),
        .mean_value(mean_value),
        .row_sum_row(row_sum_row),
        .row_sum(row_sum),
        .column_take(column_take),
        .column_first(column_first),
        .column_sum(column_sum)
    );

    pda_labeler #(
        .COLUMNS(COLUMNS)
    ) u_labeler (
        .clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .pass_start(pass_start),
        .label_push(label_push),
        .label_push_row(label_push_row),
        .label_push_column(label_push_column),
        .label_row_end(label_row_end),
        .label_end_row(label_end_row),
        .label_pass_end(label_pass_end),
        .labeler_almost_full(labeler_almost_full),
        .cluster_valid(cluster_valid),
        .cluster_count(cluster_count),
        .cluster_top(cluster_top),
        .cluster_bottom(cluster_bottom),
        .cluster_left(cluster_left),
        .cluster_right(cluster_right),
        .cluster_ready(cluster_ready),
        .cluster_done(cluster_done),
        .cluster_total(cluster_total),
        .cluster_overflow(cluster_overflow)
    );

    pda_result #(
        .COLUMNS(COLUMNS)
    ) u_result (
        .clk(analysis_clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .pass_start(pass_start),
        .summary_request(summary_request),
        .summary_frames(summary_frames),
        .summary_malformed(summary_malformed),
        .summary_host_abort(summary_host_abort),
        .summary_run(summary_run),
        .analysis_hold(analysis_hold),
        .pass_done(pass_done),
        .pass_defects(pass_defects),
        .pass_clusters(pass_clusters),
        .pass_overflow(pass_overflow),
        .defect_push(label_push),
        .defect_row(label_push_row),
        .defect_column(label_push_column[0]),
        .defect_flags(defect_flags),
        .defect_mean(defect_mean),
        .defect_variance(defect_variance),
        .row_push(row_push),
        .pass_end(label_pass_end),
        .row_sum_row(row_sum_row),
        .row_sum(row_sum),
        .column_take(column_take),
        .column_first(column_first),
        .column_sum(column_sum),
        .labeler_almost_full(labeler_almost_full),
        .cluster_valid(cluster_valid),
        .cluster_ready(cluster_ready),
        .cluster_count(cluster_count),
        .cluster_top(cluster_top),
        .cluster_bottom(cluster_bottom),
        .cluster_left(cluster_left),
        .cluster_right(cluster_right),
        .cluster_done(cluster_done),
        .cluster_total(cluster_total),
        .cluster_overflow(cluster_overflow),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready)
    );

endmodule
