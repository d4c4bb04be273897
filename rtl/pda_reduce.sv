module pda_reduce #(
    parameter int COLUMNS = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             mean_valid,
    input  logic [8:0]       mean_address,
    input  logic [3:0][11:0] mean_value,
    output logic [7:0]       row_sum_row,
    output logic [17:0]      row_sum,
    input  logic             column_take,
    output logic [5:0]       column_first,
    output logic [2:0][17:0] column_sum
);

    localparam int BEATS = COLUMNS / 4;
    localparam int BEAT_BITS = $clog2(BEATS);
    localparam int ROW_BITS = 9 - BEAT_BITS;
    localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

    logic                 row_clk;
    logic                 total_clk;
    logic                 chain_clk;
    logic                 spare_clk;
    logic [ROW_BITS-1:0]  mean_row;
    logic                 first_beat;
    logic                 last_beat;
    logic                 row_total_load;
    logic [13:0]          beat_sum;
    logic [17:0]          row_running;
    logic [17:0]          row_next;
    logic [3:0][17:0]     chain [BEATS];
    logic [3:0][17:0]     chain_next;
    logic [3:0][17:0]     group;
    logic [2:0][17:0]     spare;
    logic [1:0]           phase;
    logic                 shift;
    logic                 chain_load;

    assign mean_row = mean_address[8:BEAT_BITS];
    assign first_beat = mean_address[BEAT_BITS-1:0] == '0;
    assign last_beat = mean_address[BEAT_BITS-1:0] == LAST_BEAT;
    assign row_total_load = mean_valid & last_beat;
    assign chain_load = mean_valid | shift;

    pda_clock_gate u_gate_row (
        .clk(clk),
        .enable(mean_valid),
        .test_enable(scan_en),
        .gated_clk(row_clk)
    );

    pda_clock_gate u_gate_total (
        .clk(clk),
        .enable(row_total_load),
        .test_enable(scan_en),
        .gated_clk(total_clk)
    );

    pda_clock_gate u_gate_chain (
        .clk(clk),
        .enable(chain_load),
        .test_enable(scan_en),
        .gated_clk(chain_clk)
    );

    pda_clock_gate u_gate_spare (
        .clk(clk),
        .enable(shift),
        .test_enable(scan_en),
        .gated_clk(spare_clk)
    );

    // row sums
    assign beat_sum = {2'b00, mean_value[0]} + {2'b00, mean_value[1]} + {2'b00, mean_value[2]} + {2'b00, mean_value[3]};
    assign row_next = (first_beat ? 18'd0 : row_running) + {4'b0000, beat_sum};

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_running <= '0;
        end else begin
            row_running <= row_next;
        end
    end

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_sum <= '0;
            row_sum_row <= '0;
        end else begin
            row_sum <= row_next;
            row_sum_row <= 8'(mean_row);
        end
    end

    // column sums
    // Four columns per entry circulate through the chain, one entry a beat,
    // so the tail always holds the columns of the arriving beat. Row 0
    // starts every sum from zero, and the read-out shifts zeros in.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            chain_next[k] = (mean_valid & (mean_row != '0) ? chain[BEATS-1][k] : 18'd0) + (mean_valid ? {6'b000000, mean_value[k]} : 18'd0);
        end
    end

    always_ff @(posedge chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BEATS; i++) begin
                chain[i] <= '0;
            end
        end else begin
            chain[0] <= chain_next;
            for (int i = 1; i < BEATS; i++) begin
                chain[i] <= chain[i-1];
            end
        end
    end

    // column-sum records, three columns each
    // Records take three columns and the chain gives four a shift, so the
    // three columns after the first of each entry are kept in spare. Phase 3
    // sends spare alone and does not shift.
    assign group = chain[BEATS-1];
    assign shift = column_take & (phase != 2'd3);

    always_comb begin
        case (phase)
            2'd0: column_sum = {group[2], group[1], group[0]};
            2'd1: column_sum = {group[1], group[0], spare[2]};
            2'd2: column_sum = {group[0], spare[2], spare[1]};
            default: column_sum = spare;
        endcase
    end

    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare <= '0;
        end else begin
            spare <= group[3:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            column_first <= '0;
        end else if (mean_valid) begin
            phase <= '0;
            column_first <= '0;
        end else if (column_take) begin
            phase <= phase + 2'd1;
            column_first <= column_first + 6'd3;
        end
    end

endmodule
