module pda_result #(
    parameter int COLUMNS = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             pass_start,
    input  logic             summary_request,
    input  logic [8:0]       summary_frames,
    input  logic             summary_malformed,
    input  logic             summary_host_abort,
    input  logic [7:0]       summary_run,
    output logic             analysis_hold,
    output logic             pass_done,
    output logic [11:0]      pass_defects,
    output logic [11:0]      pass_clusters,
    output logic             pass_overflow,
    input  logic [3:0]       defect_push,
    input  logic [7:0]       defect_row,
    input  logic [7:0]       defect_column,
    input  logic [3:0][2:0]  defect_flags,
    input  logic [3:0][11:0] defect_mean,
    input  logic [3:0][23:0] defect_variance,
    input  logic             row_push,
    input  logic             pass_end,
    input  logic [7:0]       row_sum_row,
    input  logic [17:0]      row_sum,
    output logic             column_take,
    input  logic [5:0]       column_first,
    input  logic [2:0][17:0] column_sum,
    input  logic             labeler_almost_full,
    input  logic             cluster_valid,
    output logic             cluster_ready,
    input  logic [11:0]      cluster_count,
    input  logic [7:0]       cluster_top,
    input  logic [7:0]       cluster_bottom,
    input  logic [7:0]       cluster_left,
    input  logic [7:0]       cluster_right,
    input  logic             cluster_done,
    input  logic [11:0]      cluster_total,
    input  logic             cluster_overflow,
    output logic [63:0]      m_axis_tdata,
    output logic             m_axis_tvalid,
    output logic             m_axis_tlast,
    input  logic             m_axis_tready
);

    localparam logic [5:0] LAST_FIRST_COLUMN = 6'(3 * ((COLUMNS - 1) / 3));

    typedef enum logic [2:0] {
        TAIL_IDLE,
        TAIL_ROW,
        TAIL_COLUMN,
        TAIL_CLUSTER,
        TAIL_SUMMARY
    } tail_state_t;

    tail_state_t      tail_state;
    logic             room;
    logic             summary_push;
    logic             tail_push;
    logic             aborted;
    logic [11:0]      defect_count;
    logic [2:0]       new_defects;
    logic [63:0]      row_record;
    logic [63:0]      column_record;
    logic [63:0]      cluster_record;
    logic [63:0]      summary_record;
    logic [63:0]      first_record;

    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [2:0]       rows_used;
    logic             fifo_write;
    logic             fifo_nonempty;
    logic [3:0]       write_mask;
    logic [63:0]      store_first [4];
    logic [7:0]       store_row [4];
    logic [7:0]       store_column [4];
    logic [3:1][38:0] store_defect [4];
    logic [3:0]       store_mask [4];

    logic [1:0]       head;
    logic [3:0]       taken;
    logic [3:0]       remaining;
    logic [3:0]       next_slot;
    logic             last_in_row;
    logic [3:0][63:0] slot_record;
    logic [63:0]      head_record;
    logic             output_load;
    logic             output_clk;

    // records
    assign row_record = {4'h2, 4'h0, row_sum_row, 30'd0, row_sum};
    assign column_record = {4'h3, column_first, column_sum[0], column_sum[1], column_sum[2]};
    assign cluster_record = {4'h4, cluster_count, cluster_top, cluster_bottom, cluster_left, cluster_right, 16'd0};
    assign summary_record = {4'hF, defect_count, pass_clusters, summary_frames, summary_malformed, summary_host_abort, pass_overflow, 16'd0, summary_run};

    always_comb begin
        if (row_push | (tail_state == TAIL_ROW)) begin
            first_record = row_record;
        end else if (tail_state == TAIL_COLUMN) begin
            first_record = column_record;
        end else if ((tail_state == TAIL_CLUSTER) & cluster_valid) begin
            first_record = cluster_record;
        end else if ((tail_state == TAIL_CLUSTER) | (tail_state == TAIL_SUMMARY)) begin
            first_record = summary_record;
        end else begin
            first_record = {4'h1, 4'h0, defect_row, defect_column, defect_flags[0], 1'b0, defect_mean[0], defect_variance[0]};
        end
    end

    // records after the last beat
    assign room = !rows_used[2];
    assign column_take = (tail_state == TAIL_COLUMN) & room;
    assign cluster_ready = (tail_state == TAIL_CLUSTER) & room;
    assign summary_push = room & ((tail_state == TAIL_SUMMARY) | ((tail_state == TAIL_CLUSTER) & cluster_done & !cluster_valid));
    assign tail_push = ((tail_state == TAIL_ROW) & room) | column_take | (cluster_ready & cluster_valid) | summary_push;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_state <= TAIL_IDLE;
        end else begin
            case (tail_state)
                TAIL_IDLE: begin
                    if (pass_end) begin
                        tail_state <= TAIL_ROW;
                    end else if (summary_request) begin
                        tail_state <= TAIL_SUMMARY;
                    end
                end
                TAIL_ROW: begin
                    if (room) begin
                        tail_state <= TAIL_COLUMN;
                    end
                end
                TAIL_COLUMN: begin
                    if (room & (column_first == LAST_FIRST_COLUMN)) begin
                        tail_state <= TAIL_CLUSTER;
                    end
                end
                default: begin
                    if (summary_push) begin
                        tail_state <= TAIL_IDLE;
                    end
                end
            endcase
        end
    end

    // pass totals
    assign new_defects = 3'(defect_push[0]) + 3'(defect_push[1]) + 3'(defect_push[2]) + 3'(defect_push[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            defect_count <= '0;
            aborted <= 1'b0;
        end else if (pass_start) begin
            defect_count <= '0;
            aborted <= 1'b0;
        end else if (summary_request) begin
            defect_count <= '0;
            aborted <= 1'b1;
        end else begin
            defect_count <= defect_count + 12'(new_defects);
        end
    end

    assign pass_defects = defect_count;
    assign pass_clusters = aborted ? 12'd0 : cluster_total;
    assign pass_overflow = cluster_overflow & !aborted;

    // output fifo, four rows of four slots
    // A row takes one beat's defects in slot order. The row-sum record and
    // the records after the last beat go in slot 0, which holds no defect
    // when they are written.
    assign rows_used = write_pointer - read_pointer;
    assign fifo_nonempty = rows_used != '0;
    assign fifo_write = (defect_push != '0) | row_push | tail_push;
    assign write_mask = {defect_push[3:1], defect_push[0] | row_push | tail_push};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (fifo_write) begin
            write_pointer <= write_pointer + 3'd1;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_store
        logic             row_clk;
        logic [63:0]      first;
        logic [7:0]       row;
        logic [7:0]       column;
        logic [3:1][38:0] defect;
        logic [3:0]       mask;

        pda_clock_gate u_gate_store (
            .clk(clk),
            .enable(fifo_write & (write_pointer[1:0] == 2'(p))),
            .test_enable(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                first <= '0;
                row <= '0;
                column <= '0;
                defect <= '0;
                mask <= '0;
            end else begin
                first <= first_record;
                row <= defect_row;
                column <= defect_column;
                defect[1] <= {defect_flags[1], defect_mean[1], defect_variance[1]};
                defect[2] <= {defect_flags[2], defect_mean[2], defect_variance[2]};
                defect[3] <= {defect_flags[3], defect_mean[3], defect_variance[3]};
                mask <= write_mask;
            end
        end

        assign store_first[p] = first;
        assign store_row[p] = row;
        assign store_column[p] = column;
        assign store_defect[p] = defect;
        assign store_mask[p] = mask;
    end

    // head of the fifo
    assign head = read_pointer[1:0];
    assign remaining = store_mask[head] & ~taken;
    assign next_slot = remaining & (~remaining + 4'd1);
    assign last_in_row = (remaining & ~next_slot) == '0;

    always_comb begin
        slot_record[0] = store_first[head];
        for (int k = 1; k < 4; k++) begin
            slot_record[k] = {4'h1, 4'h0, store_row[head], store_column[head] + 8'(k), store_defect[head][k][38:36], 1'b0, store_defect[head][k][35:0]};
        end
        head_record = '0;
        for (int k = 0; k < 4; k++) begin
            head_record = head_record | (slot_record[k] & {64{next_slot[k]}});
        end
    end

    // stream output
    // m_axis_tready drives only this gate enable and must act in the cycle of
    // the transfer. A registered copy would send a record twice or lose one.
    assign output_load = m_axis_tvalid ? m_axis_tready : fifo_nonempty;

    pda_clock_gate u_gate_output (
        .clk(clk),
        .enable(output_load),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= '0;
            m_axis_tlast <= 1'b0;
            read_pointer <= '0;
            taken <= '0;
        end else begin
            m_axis_tvalid <= fifo_nonempty;
            m_axis_tdata <= head_record;
            m_axis_tlast <= head_record[63];
            read_pointer <= read_pointer + 3'(fifo_nonempty & last_in_row);
            taken <= fifo_nonempty & !last_in_row ? taken | next_slot : 4'd0;
        end
    end

    assign pass_done = m_axis_tvalid & m_axis_tlast & m_axis_tready;

    // stall of the analysis stages
    // The hold comes a cycle after the level it is computed from, so two more
    // rows can be written before it acts. It rises once fewer than two rows
    // are free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_hold <= 1'b0;
        end else begin
            analysis_hold <= labeler_almost_full | (rows_used >= 3'd3);
        end
    end

endmodule
