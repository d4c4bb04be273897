module pda_labeler #(
  parameter int COLUMNS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_start,
  input  logic [3:0]       label_push,
  input  logic [7:0]       label_push_row,
  input  logic [3:0][7:0]  label_push_column,
  input  logic             label_row_end,
  input  logic [7:0]       label_end_row,
  input  logic             label_pass_end,
  output logic             labeler_almost_full,
  output logic             cluster_valid,
  output logic [11:0]      cluster_count,
  output logic [7:0]       cluster_top,
  output logic [7:0]       cluster_bottom,
  output logic [7:0]       cluster_left,
  output logic [7:0]       cluster_right,
  input  logic             cluster_ready,
  output logic             cluster_done,
  output logic [11:0]      cluster_total,
  output logic             cluster_overflow
);

  localparam int ROWS = 2048 / COLUMNS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int COUNT_BITS = $clog2((ROWS - 2) * (COLUMNS - 2) + 1);
  localparam int TOTAL_BITS = $clog2((ROWS - 1) / 2 * ((COLUMNS - 1) / 2) + 1);
  localparam int RECORDS = 32;
  localparam int RANK_BITS = $clog2(RECORDS);
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 6 + 4 * COLUMN_BITS;

  // only clusters with a pixel in the last two rows stay open, and two rows of COLUMNS - 2
  // interior pixels hold at most (COLUMNS - 2) / 2 separate groups. COLUMNS / 2 slots
  // therefore always leave one that is free or about to be freed by the closing path.
  localparam int LABELS = COLUMNS / 2;
  localparam int LABEL_BITS = $clog2(LABELS);

  logic unused_high_bits;

  // input fifo, one beat per entry
  logic [ENTRY_BITS-1:0]   fifo_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fifo_used;
  logic [POINTER_BITS:0]   fifo_used_next;
  logic                    push;
  logic                    end_before;
  logic                    end_after;
  logic [ENTRY_BITS-1:0]   push_entry;

  // head of the fifo
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [5:0]              head_taken;
  logic [5:0]              head_items;
  logic [5:0]              head_pick;
  logic                    head_valid;
  logic                    head_last;
  logic                    head_token;
  logic [COLUMN_BITS-1:0]  head_column;
  logic                    take;
  logic                    pop;
  logic                    advance;

  // lookup stage
  logic                    lookup_valid;
  logic                    lookup_token;
  logic [COLUMN_BITS-1:0]  lookup_column;
  logic                    lookup_clock;
  logic [COLUMNS-1:0]      buffer_live;
  logic [LABEL_BITS:0]     buffer_entry [COLUMNS];
  logic [COLUMN_BITS-1:0]  left_column;
  logic [COLUMN_BITS-1:0]  right_column;
  logic [LABEL_BITS:0]     left_read;
  logic [LABEL_BITS:0]     up_read;
  logic [LABEL_BITS:0]     right_read;
  logic                    left_bypass;
  logic                    left_live;
  logic                    up_live;
  logic                    right_live;
  logic [LABEL_BITS-1:0]   left_label;
  logic [LABEL_BITS-1:0]   up_label;
  logic [LABEL_BITS-1:0]   right_label;

  // update stage
  logic                    update_valid;
  logic                    update_token;
  logic [COLUMN_BITS-1:0]  update_column;
  logic [LABEL_BITS-1:0]   update_a;
  logic                    update_has_a;
  logic [LABEL_BITS-1:0]   update_b;
  logic                    update_has_b;
  logic                    update_clock;
  logic                    update_pixel;
  logic                    update_row_end;
  logic                    row_end_go;
  logic [ROW_BITS-1:0]     row;
  logic                    stall;
  logic                    merge;
  logic                    merging;
  logic                    b_first;
  logic                    table_write;
  logic [LABEL_BITS-1:0]   keep;
  logic [COUNT_BITS-1:0]   new_count;
  logic [COUNT_BITS-1:0]   count_a;
  logic [COUNT_BITS-1:0]   count_b;
  logic [ROW_BITS-1:0]     new_top;
  logic [COLUMN_BITS-1:0]  new_first;
  logic [COLUMN_BITS-1:0]  left_a;
  logic [COLUMN_BITS-1:0]  left_b;
  logic [COLUMN_BITS-1:0]  left_ab;
  logic [COLUMN_BITS-1:0]  new_left;
  logic [COLUMN_BITS-1:0]  right_a;
  logic [COLUMN_BITS-1:0]  right_b;
  logic [COLUMN_BITS-1:0]  right_ab;
  logic [COLUMN_BITS-1:0]  new_right;

  // label table
  logic [COUNT_BITS-1:0]   table_count [LABELS];
  logic [ROW_BITS-1:0]     table_top [LABELS];
  logic [COLUMN_BITS-1:0]  table_left [LABELS];
  logic [COLUMN_BITS-1:0]  table_right [LABELS];
  logic [COLUMN_BITS-1:0]  table_first [LABELS];
  logic [LABELS-1:0]       table_valid;
  logic [LABELS-1:0]       table_closing;
  logic [LABELS-1:0]       table_touched;
  logic                    table_state_clock;
  logic                    table_state_enable;
  logic [LABELS-1:0]       free_onehot;
  logic [LABEL_BITS-1:0]   free_slot;
  logic                    no_free;
  logic [LABELS-1:0]       write_onehot;
  logic [LABELS-1:0]       allocate_onehot;
  logic [LABELS-1:0]       release_onehot;
  logic [LABELS-1:0]       close_mark;
  logic [LABELS-1:0]       take_onehot;
  logic [LABELS-1:0]       closing_next;
  logic [LABELS-1:0]       closing_next_onehot;
  logic [LABEL_BITS-1:0]   port_a_slot;
  logic                    port_a_busy;

  // row buffer
  logic [LABEL_BITS-1:0]   buffer_label [1:COLUMNS-2];
  logic [COLUMNS-2:1]      buffer_valid;
  logic [COLUMNS-2:1]      buffer_current;
  logic [COLUMNS-2:1]      buffer_write;
  logic                    buffer_state_clock;
  logic                    buffer_state_enable;

  // closing
  logic [LABEL_BITS-1:0]   closing_slot;
  logic                    closing_take;
  logic                    pass_end_seen;
  logic                    final_mark;
  logic                    final_marked;
  logic                    drained;

  // insert stage
  logic                    insert_valid;
  logic                    insert_clock;
  logic [COUNT_BITS-1:0]   insert_count;
  logic [ROW_BITS-1:0]     insert_top;
  logic [ROW_BITS-1:0]     insert_bottom;
  logic [COLUMN_BITS-1:0]  insert_left;
  logic [COLUMN_BITS-1:0]  insert_right;
  logic [COLUMN_BITS-1:0]  insert_first;

  // closed store
  logic [COUNT_BITS-1:0]   store_count [RECORDS];
  logic [ROW_BITS-1:0]     store_top [RECORDS];
  logic [ROW_BITS-1:0]     store_bottom [RECORDS];
  logic [COLUMN_BITS-1:0]  store_left [RECORDS];
  logic [COLUMN_BITS-1:0]  store_right [RECORDS];
  logic [COLUMN_BITS-1:0]  store_first [RECORDS];
  logic [RANK_BITS-1:0]    store_rank [RECORDS];
  logic [RECORDS-1:0]      store_valid;
  logic                    store_valid_clock;
  logic                    rank_clock;
  logic [RECORDS-1:0]      store_earlier;
  logic [RECORDS-1:0]      store_last;
  logic [RECORDS-1:0]      store_free_onehot;
  logic [RECORDS-1:0]      store_write;
  logic [RANK_BITS:0]      insert_rank;
  logic                    store_full;
  logic [TOTAL_BITS-1:0]   total;

  // record output
  logic [RANK_BITS:0]      next_rank;
  logic [RECORDS-1:0]      output_select;
  logic [RANK_BITS-1:0]    output_slot;
  logic                    output_have;
  logic                    output_load;
  logic                    output_clock;
  logic [COUNT_BITS-1:0]   output_count;
  logic [ROW_BITS-1:0]     output_top;
  logic [ROW_BITS-1:0]     output_bottom;
  logic [COLUMN_BITS-1:0]  output_left;
  logic [COLUMN_BITS-1:0]  output_right;

  // a row end that arrives with pixels of the next row is queued ahead of them. rows are
  // counted from the row ends, so the fifo holds columns only.
  assign push = (|label_push) | label_row_end;
  assign end_before = label_row_end & (|label_push) & (label_end_row != label_push_row);
  assign end_after = label_row_end & !end_before;

  always_comb begin
    push_entry[ENTRY_BITS-1 -: 6] = {end_after, label_push, end_before};
    for (int k = 0; k < 4; k++) begin
      push_entry[k*COLUMN_BITS +: COLUMN_BITS] = label_push_column[k][COLUMN_BITS-1:0];
    end
  end

  always_comb begin
    unused_high_bits = 1'b0;
    for (int k = 0; k < 4; k++) begin
      unused_high_bits = unused_high_bits ^ (^label_push_column[k][7:COLUMN_BITS]);
    end
  end

  // fifo storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_fifo
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    pda_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign fifo_entry[i] = entry;
  end

  // head beat items
  assign head_entry = fifo_entry[read_pointer];
  assign head_valid = fifo_used != '0;
  assign head_items = head_entry[ENTRY_BITS-1 -: 6] & ~head_taken;

  always_comb begin
    head_pick = '0;
    head_last = 1'b1;
    for (int k = 5; k >= 0; k--) begin
      if (head_items[k]) begin
        head_last = head_pick == '0;
        head_pick = 6'b1 << k;
      end
    end
  end

  assign head_token = head_pick[0] | head_pick[5];

  always_comb begin
    head_column = '0;
    for (int k = 0; k < 4; k++) begin
      head_column = head_column | (head_entry[k*COLUMN_BITS +: COLUMN_BITS] & {COLUMN_BITS{head_pick[k+1]}});
    end
  end

  assign advance = !stall;
  assign take = head_valid & advance;
  assign pop = take & head_last;
  assign fifo_used_next = fifo_used + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_used <= '0;
      head_taken <= '0;
      labeler_almost_full <= 1'b0;
    end else if (pass_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_used <= '0;
      head_taken <= '0;
      labeler_almost_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      fifo_used <= fifo_used_next;
      labeler_almost_full <= fifo_used_next > (POINTER_BITS+1)'(DEPTH - 2);
      if (pop) begin
        head_taken <= '0;
      end else if (take) begin
        head_taken <= head_taken | head_pick;
      end
    end
  end

  // lookup stage registers
  pda_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock or negedge rst_n) begin
    if (!rst_n) begin
      lookup_token <= 1'b0;
      lookup_column <= '0;
    end else begin
      lookup_token <= head_token;
      lookup_column <= head_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (pass_start) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= head_valid;
    end
  end

  // a row end in the update stage retires the older row in this same cycle, so only the
  // entries written in the row that just ended count as neighbours.
  assign buffer_live = {1'b0, buffer_valid & (buffer_current | {(COLUMNS-2){!update_row_end}}), 1'b0};

  always_comb begin
    buffer_entry[0] = '0;
    buffer_entry[COLUMNS-1] = '0;
    for (int c = 1; c < COLUMNS - 1; c++) begin
      buffer_entry[c] = {buffer_live[c], buffer_label[c]};
    end
  end

  assign left_column = lookup_column - COLUMN_BITS'(1);
  assign right_column = lookup_column + COLUMN_BITS'(1);
  assign left_read = buffer_entry[left_column];
  assign up_read = buffer_entry[lookup_column];
  assign right_read = buffer_entry[right_column];

  // update stage forwarding
  assign left_bypass = update_pixel && update_column == left_column;
  assign left_live = left_bypass | left_read[LABEL_BITS];
  assign up_live = up_read[LABEL_BITS];
  assign right_live = right_read[LABEL_BITS];
  assign left_label = (left_bypass || (merging && left_read[LABEL_BITS-1:0] == update_b)) ? keep : left_read[LABEL_BITS-1:0];
  assign up_label = (merging && up_read[LABEL_BITS-1:0] == update_b) ? keep : up_read[LABEL_BITS-1:0];
  assign right_label = (merging && right_read[LABEL_BITS-1:0] == update_b) ? keep : right_read[LABEL_BITS-1:0];

  // update stage registers
  pda_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (advance & lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_token <= 1'b0;
      update_column <= '0;
      update_a <= '0;
      update_has_a <= 1'b0;
      update_b <= '0;
      update_has_b <= 1'b0;
    end else begin
      update_token <= lookup_token;
      update_column <= lookup_column;
      update_a <= left_live ? left_label : (up_live ? up_label : right_label);
      update_has_a <= left_live | up_live | right_live;
      update_b <= right_label;
      update_has_b <= left_live & !up_live & right_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (pass_start) begin
      update_valid <= 1'b0;
    end else if (advance) begin
      update_valid <= lookup_valid;
    end
  end

  // row count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= ROW_BITS'(1);
    end else if (pass_start) begin
      row <= ROW_BITS'(1);
    end else if (row_end_go) begin
      row <= row + ROW_BITS'(1);
    end
  end

  // a row end waits until the labels closed by the previous one have left, because the
  // bottom row of a closing label is taken from the row count.
  assign update_pixel = update_valid & !update_token;
  assign update_row_end = update_valid & update_token;
  assign port_a_busy = update_pixel & update_has_a;
  assign port_a_slot = port_a_busy ? update_a : closing_slot;

  always_comb begin
    free_onehot = '0;
    no_free = 1'b1;
    for (int i = 0; i < LABELS; i++) begin
      free_onehot[i] = !table_valid[i] & no_free;
      no_free = no_free & table_valid[i];
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = 0; i < LABELS; i++) begin
      free_slot = free_slot | (LABEL_BITS'(i) & {LABEL_BITS{free_onehot[i]}});
    end
  end

  assign row_end_go = update_row_end & !(|table_closing);
  assign stall = (update_pixel & !update_has_a & no_free) | (update_row_end & (|table_closing));
  assign table_write = update_pixel & !stall;
  assign merge = update_has_b & (update_a != update_b);
  assign merging = table_write & merge;
  assign keep = update_has_a ? update_a : free_slot;

  // a merge keeps slot a and takes the first pixel of whichever cluster came first, so the
  // buffer rename does not wait for the key compare.
  assign b_first = merge && {table_top[update_b], table_first[update_b]} < {table_top[port_a_slot], table_first[port_a_slot]};
  assign count_a = update_has_a ? table_count[port_a_slot] : '0;
  assign count_b = merge ? table_count[update_b] : '0;
  assign new_count = count_a + count_b + COUNT_BITS'(1);
  assign left_a = update_has_a ? table_left[port_a_slot] : update_column;
  assign left_b = merge ? table_left[update_b] : update_column;
  assign left_ab = (left_b < left_a) ? left_b : left_a;
  assign new_left = (update_column < left_ab) ? update_column : left_ab;
  assign right_a = update_has_a ? table_right[port_a_slot] : update_column;
  assign right_b = merge ? table_right[update_b] : update_column;
  assign right_ab = (right_b > right_a) ? right_b : right_a;
  assign new_right = (update_column > right_ab) ? update_column : right_ab;
  assign new_top = !update_has_a ? row : (b_first ? table_top[update_b] : table_top[port_a_slot]);
  assign new_first = !update_has_a ? update_column : (b_first ? table_first[update_b] : table_first[port_a_slot]);

  // label table records
  for (genvar i = 0; i < LABELS; i++) begin : gen_label
    logic                   slot_clock;
    logic [COUNT_BITS-1:0]  count;
    logic [ROW_BITS-1:0]    top;
    logic [COLUMN_BITS-1:0] left;
    logic [COLUMN_BITS-1:0] right;
    logic [COLUMN_BITS-1:0] first;

    assign write_onehot[i] = table_write && keep == LABEL_BITS'(i);
    assign release_onehot[i] = merging && update_b == LABEL_BITS'(i);

    pda_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        top <= '0;
        left <= '0;
        right <= '0;
        first <= '0;
      end else begin
        count <= new_count;
        top <= new_top;
        left <= new_left;
        right <= new_right;
        first <= new_first;
      end
    end

    assign table_count[i] = count;
    assign table_top[i] = top;
    assign table_left[i] = left;
    assign table_right[i] = right;
    assign table_first[i] = first;
  end

  // label states
  assign allocate_onehot = (table_write & !update_has_a) ? free_onehot : '0;
  assign take_onehot = closing_take ? (LABELS'(1) << closing_slot) : '0;
  assign close_mark = (row_end_go ? table_valid & ~table_touched : '0) | (final_mark ? table_valid : '0);
  assign closing_next = (table_closing | close_mark) & ~take_onehot;
  assign table_state_enable = pass_start | table_write | update_row_end | final_mark | closing_take;

  always_comb begin
    closing_next_onehot = '0;
    for (int i = LABELS - 1; i >= 0; i--) begin
      if (closing_next[i]) begin
        closing_next_onehot = LABELS'(1) << i;
      end
    end
  end

  pda_clock_gate u_gate_table_state (
    .clk         (clk),
    .enable      (table_state_enable),
    .test_enable (scan_en),
    .gated_clk   (table_state_clock)
  );

  always_ff @(posedge table_state_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_closing <= '0;
      table_touched <= '0;
      closing_slot <= '0;
    end else if (pass_start) begin
      table_valid <= '0;
      table_closing <= '0;
      table_touched <= '0;
    end else begin
      table_valid <= (table_valid | allocate_onehot) & ~release_onehot & ~take_onehot;
      table_closing <= closing_next;
      table_touched <= row_end_go ? '0 : (table_touched | write_onehot);
      for (int i = 0; i < LABELS; i++) begin
        if (closing_next_onehot[i]) begin
          closing_slot <= LABEL_BITS'(i);
        end
      end
    end
  end

  // row buffer labels
  for (genvar c = 1; c < COLUMNS - 1; c++) begin : gen_buffer
    logic                  entry_clock;
    logic [LABEL_BITS-1:0] label;

    assign buffer_write[c] = table_write && update_column == COLUMN_BITS'(c);

    pda_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write[c] || (merging && label == update_b)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        label <= '0;
      end else begin
        label <= keep;
      end
    end

    assign buffer_label[c] = label;
  end

  // row buffer states
  assign buffer_state_enable = pass_start | table_write | row_end_go;

  pda_clock_gate u_gate_buffer_state (
    .clk         (clk),
    .enable      (buffer_state_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_state_clock)
  );

  always_ff @(posedge buffer_state_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_current <= '0;
    end else if (pass_start) begin
      buffer_valid <= '0;
      buffer_current <= '0;
    end else if (update_row_end) begin
      buffer_valid <= buffer_valid & buffer_current;
      buffer_current <= '0;
    end else begin
      buffer_valid <= buffer_valid | buffer_write;
      buffer_current <= buffer_current | buffer_write;
    end
  end

  // open labels are closed only after the last row end and its closings are through, so
  // every label that leaves after that ends in the last row.
  assign final_mark = pass_end_seen & !final_marked & !head_valid & !lookup_valid & !update_valid & !(|table_closing);
  assign drained = final_marked & !(|table_closing) & !insert_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_seen <= 1'b0;
      final_marked <= 1'b0;
    end else if (pass_start) begin
      pass_end_seen <= 1'b0;
      final_marked <= 1'b0;
    end else begin
      pass_end_seen <= pass_end_seen | label_pass_end;
      final_marked <= final_marked | final_mark;
    end
  end

  // closing labels leave by port a
  assign closing_take = (|table_closing) & !port_a_busy;

  pda_clock_gate u_gate_insert (
    .clk         (clk),
    .enable      (closing_take),
    .test_enable (scan_en),
    .gated_clk   (insert_clock)
  );

  always_ff @(posedge insert_clock or negedge rst_n) begin
    if (!rst_n) begin
      insert_count <= '0;
      insert_top <= '0;
      insert_bottom <= '0;
      insert_left <= '0;
      insert_right <= '0;
      insert_first <= '0;
    end else begin
      insert_count <= table_count[port_a_slot];
      insert_top <= table_top[port_a_slot];
      insert_bottom <= row - (final_marked ? ROW_BITS'(1) : ROW_BITS'(2));
      insert_left <= table_left[port_a_slot];
      insert_right <= table_right[port_a_slot];
      insert_first <= table_first[port_a_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      total <= '0;
    end else if (pass_start) begin
      insert_valid <= 1'b0;
      total <= '0;
    end else begin
      insert_valid <= closing_take;
      total <= total + TOTAL_BITS'(insert_valid);
    end
  end

  // when the store is full, the record of rank 31 makes room for an earlier one and a record
  // of rank 32 is only counted. neither can be among the first 32 clusters, because closed
  // clusters never change.
  always_comb begin
    insert_rank = '0;
    for (int j = 0; j < RECORDS; j++) begin
      store_earlier[j] = store_valid[j] && {store_top[j], store_first[j]} < {insert_top, insert_first};
      store_last[j] = store_valid[j] & (&store_rank[j]);
      insert_rank = insert_rank + (RANK_BITS+1)'(store_earlier[j]);
    end
  end

  always_comb begin
    store_free_onehot = '0;
    store_full = 1'b1;
    for (int j = 0; j < RECORDS; j++) begin
      store_free_onehot[j] = !store_valid[j] & store_full;
      store_full = store_full & store_valid[j];
    end
  end

  assign store_write = (insert_valid & !insert_rank[RANK_BITS]) ? (store_full ? store_last : store_free_onehot) : '0;

  for (genvar j = 0; j < RECORDS; j++) begin : gen_store
    logic                   record_clock;
    logic [COUNT_BITS-1:0]  count;
    logic [ROW_BITS-1:0]    top;
    logic [ROW_BITS-1:0]    bottom;
    logic [COLUMN_BITS-1:0] left;
    logic [COLUMN_BITS-1:0] right;
    logic [COLUMN_BITS-1:0] first;

    pda_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[j]),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        top <= '0;
        bottom <= '0;
        left <= '0;
        right <= '0;
        first <= '0;
      end else begin
        count <= insert_count;
        top <= insert_top;
        bottom <= insert_bottom;
        left <= insert_left;
        right <= insert_right;
        first <= insert_first;
      end
    end

    assign store_count[j] = count;
    assign store_top[j] = top;
    assign store_bottom[j] = bottom;
    assign store_left[j] = left;
    assign store_right[j] = right;
    assign store_first[j] = first;
  end

  // store states
  pda_clock_gate u_gate_store_valid (
    .clk         (clk),
    .enable      (pass_start | insert_valid),
    .test_enable (scan_en),
    .gated_clk   (store_valid_clock)
  );

  always_ff @(posedge store_valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else if (pass_start) begin
      store_valid <= '0;
    end else begin
      store_valid <= store_valid | store_write;
    end
  end

  pda_clock_gate u_gate_rank (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clock)
  );

  always_ff @(posedge rank_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < RECORDS; j++) begin
        store_rank[j] <= '0;
      end
    end else begin
      for (int j = 0; j < RECORDS; j++) begin
        if (store_write[j]) begin
          store_rank[j] <= insert_rank[RANK_BITS-1:0];
        end else if (!store_earlier[j]) begin
          store_rank[j] <= store_rank[j] + RANK_BITS'(1);
        end
      end
    end
  end

  // records leave in rank order
  always_comb begin
    output_slot = '0;
    for (int j = 0; j < RECORDS; j++) begin
      output_select[j] = store_valid[j] && {1'b0, store_rank[j]} == next_rank;
      output_slot = output_slot | (RANK_BITS'(j) & {RANK_BITS{output_select[j]}});
    end
  end

  assign output_have = |output_select;
  assign output_load = drained & output_have & (!cluster_valid | cluster_ready);

  pda_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_top <= '0;
      output_bottom <= '0;
      output_left <= '0;
      output_right <= '0;
    end else begin
      output_count <= store_count[output_slot];
      output_top <= store_top[output_slot];
      output_bottom <= store_bottom[output_slot];
      output_left <= store_left[output_slot];
      output_right <= store_right[output_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_rank <= '0;
      cluster_valid <= 1'b0;
      cluster_done <= 1'b0;
    end else if (pass_start) begin
      next_rank <= '0;
      cluster_valid <= 1'b0;
      cluster_done <= 1'b0;
    end else begin
      next_rank <= next_rank + (RANK_BITS+1)'(output_load);
      cluster_valid <= output_load | (cluster_valid & !cluster_ready);
      cluster_done <= cluster_done | (drained & !output_have & (!cluster_valid | cluster_ready));
    end
  end

  assign cluster_count = 12'(output_count);
  assign cluster_top = 8'(output_top);
  assign cluster_bottom = 8'(output_bottom);
  assign cluster_left = 8'(output_left);
  assign cluster_right = 8'(output_right);
  assign cluster_total = 12'(total);
  assign cluster_overflow = total > TOTAL_BITS'(RECORDS);

endmodule
