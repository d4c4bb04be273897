module pda_window #(
    parameter int COLUMNS = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             analysis_hold,
    input  logic             pass_beat_valid,
    input  logic [8:0]       pass_beat_address,
    input  logic [3:0][11:0] lane_mean,
    input  logic [3:0][23:0] lane_variance,
    input  logic [14:0]      run_hot_threshold,
    input  logic [14:0]      run_dead_threshold,
    input  logic [23:0]      run_noisy_threshold,
    output logic [3:0]       label_push,
    output logic [7:0]       label_push_row,
    output logic [3:0][7:0]  label_push_column,
    output logic             label_row_end,
    output logic [7:0]       label_end_row,
    output logic             label_pass_end,
    output logic [3:0][2:0]  defect_flags,
    output logic [3:0][11:0] defect_mean,
    output logic [3:0][23:0] defect_variance,
    output logic             row_push,
    output logic             mean_valid,
    output logic [8:0]       mean_address,
    output logic [3:0][11:0] mean_value
);

    localparam int BEATS = COLUMNS / 4;
    localparam int ROWS = 2048 / COLUMNS;
    localparam int BEAT_BITS = $clog2(BEATS);
    localparam int ROW_BITS = 9 - BEAT_BITS;
    localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);
    localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

    logic                 line_clk;
    logic                 window_clk;
    logic                 stage2_clk;
    logic                 stage3_clk;
    logic                 stage2_load;
    logic                 stage3_load;
    logic                 stage3_advance;

    logic [3:0][11:0]     centre_line [BEATS-1];
    logic [3:0][11:0]     top_line [BEATS-1];

    logic                 window_valid;
    logic [8:0]           window_address;
    logic [5:0][11:0]     window_top;
    logic [5:0][11:0]     window_centre;
    logic [5:0][11:0]     window_bottom;
    logic [4:0][23:0]     window_variance;
    logic [ROW_BITS-1:0]  window_row;
    logic [BEAT_BITS-1:0] window_beat;
    logic [5:0][13:0]     column_sum;
    logic [3:0][14:0]     neighbour_sum;
    logic [3:0]           interior;
    logic [3:0]           noisy;

    logic                 stage2_valid;
    logic [8:0]           stage2_address;
    logic [3:0][14:0]     stage2_neighbour_sum;
    logic [3:0][11:0]     stage2_mean;
    logic [3:0][23:0]     stage2_variance;
    logic [3:0]           stage2_interior;
    logic [3:0]           stage2_noisy;
    logic [3:0]           hot;
    logic [3:0]           dead;
    logic [3:0][2:0]      flags;

    logic                 stage3_valid;
    logic [8:0]           stage3_address;
    logic [3:0][2:0]      stage3_flags;
    logic [3:0][11:0]     stage3_mean;
    logic [3:0][23:0]     stage3_variance;
    logic [ROW_BITS-1:0]  stage3_row;
    logic [BEAT_BITS-1:0] stage3_beat;
    logic [7:0]           first_column;

    // clock gates
    assign stage2_load = window_valid & !analysis_hold;
    assign stage3_load = stage2_valid & !analysis_hold;

    pda_clock_gate u_gate_line (
        .clk(clk),
        .enable(pass_beat_valid),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    pda_clock_gate u_gate_window (
        .clk(clk),
        .enable(pass_beat_valid),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    pda_clock_gate u_gate_stage2 (
        .clk(clk),
        .enable(stage2_load),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    pda_clock_gate u_gate_stage3 (
        .clk(clk),
        .enable(stage3_load),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    // stage valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (!analysis_hold) begin
            window_valid <= pass_beat_valid;
            stage2_valid <= window_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // line buffers
    // The window registers are the first beat of each line, so each line
    // holds BEATS - 1 beats and its last entry is the same beat one row up.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BEATS - 1; i++) begin
                centre_line[i] <= '0;
                top_line[i] <= '0;
            end
        end else begin
            centre_line[0] <= window_bottom[5:2];
            top_line[0] <= window_centre[5:2];
            for (int i = 1; i < BEATS - 1; i++) begin
                centre_line[i] <= centre_line[i-1];
                top_line[i] <= top_line[i-1];
            end
        end
    end

    // stage 1: window of columns 4b-2 to 4b+3
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_address <= '0;
            window_top <= '0;
            window_centre <= '0;
            window_bottom <= '0;
            window_variance <= '0;
        end else begin
            window_address <= pass_beat_address;
            window_top <= {top_line[BEATS-2], window_top[5:4]};
            window_centre <= {centre_line[BEATS-2], window_centre[5:4]};
            window_bottom <= {lane_mean, window_bottom[5:4]};
            window_variance <= {lane_variance, window_variance[4]};
        end
    end

    assign window_row = window_address[8:BEAT_BITS];
    assign window_beat = window_address[BEAT_BITS-1:0];

    // neighbour sums of columns 4b-1 to 4b+2
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            column_sum[j] = {2'b00, window_top[j]} + {2'b00, window_centre[j]} + {2'b00, window_bottom[j]};
        end
        for (int k = 0; k < 4; k++) begin
            neighbour_sum[k] = {1'b0, column_sum[k]} + {1'b0, column_sum[k+2]} + {3'b000, window_top[k+1]} + {3'b000, window_bottom[k+1]};
            noisy[k] = window_variance[k] > run_noisy_threshold;
        end
    end

    // interior rows 1 to ROWS-2 and columns 1 to COLUMNS-2
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            interior[k] = window_row >= ROW_BITS'(2);
        end
        if (window_beat == '0) begin
            interior[0] = 1'b0;
            interior[1] = 1'b0;
        end
    end

    // stage 2
    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_address <= '0;
            stage2_neighbour_sum <= '0;
            stage2_mean <= '0;
            stage2_variance <= '0;
            stage2_interior <= '0;
            stage2_noisy <= '0;
        end else begin
            stage2_address <= window_address;
            stage2_neighbour_sum <= neighbour_sum;
            stage2_mean <= window_centre[4:1];
            stage2_variance <= window_variance[3:0];
            stage2_interior <= interior;
            stage2_noisy <= noisy;
        end
    end

    // hot and dead compares, flags ordered noisy, dead, hot
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            hot[k] = {1'b0, stage2_mean[k], 3'b000} > {1'b0, stage2_neighbour_sum[k]} + {1'b0, run_hot_threshold};
            dead[k] = {1'b0, stage2_neighbour_sum[k]} > {1'b0, stage2_mean[k], 3'b000} + {1'b0, run_dead_threshold};
            flags[k] = {stage2_noisy[k], dead[k], hot[k]} & {3{stage2_interior[k]}};
        end
    end

    // stage 3
    always_ff @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_address <= '0;
            stage3_flags <= '0;
            stage3_mean <= '0;
            stage3_variance <= '0;
        end else begin
            stage3_address <= stage2_address;
            stage3_flags <= flags;
            stage3_mean <= stage2_mean;
            stage3_variance <= stage2_variance;
        end
    end

    // pushes to the labeler and the result
    assign stage3_advance = stage3_valid & !analysis_hold;
    assign stage3_row = stage3_address[8:BEAT_BITS];
    assign stage3_beat = stage3_address[BEAT_BITS-1:0];
    assign first_column = 8'({stage3_beat, 2'b00}) - 8'd1;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            label_push[k] = stage3_advance & (stage3_flags[k] != '0);
            label_push_column[k] = first_column + 8'(k);
        end
    end

    assign label_push_row = 8'(stage3_row) - 8'd1;
    assign label_end_row = label_push_row;
    assign label_row_end = stage3_advance & (stage3_beat == LAST_BEAT) & (stage3_row >= ROW_BITS'(2));
    assign label_pass_end = stage3_advance & (stage3_beat == LAST_BEAT) & (stage3_row == LAST_ROW);
    assign defect_flags = stage3_flags;
    assign defect_mean = stage3_mean;
    assign defect_variance = stage3_variance;

    // The row-sum record of row r rides in slot 0 of beat (r+1, 0), whose
    // pixel lies in column -1 and is never a defect.
    assign row_push = stage3_advance & (stage3_beat == '0) & (stage3_row != '0);

    // means to the reductions
    assign mean_valid = stage2_load;
    assign mean_address = window_address;
    assign mean_value = window_bottom[5:2];

endmodule
