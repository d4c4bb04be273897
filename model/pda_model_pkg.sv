package pda_model_pkg;

  typedef bit [63:0] record_t;

  localparam int REGION_PIXELS = 2048;
  localparam int FRAME_BEATS = 512;
  localparam int CLUSTER_RECORDS = 32;

  localparam bit [3:0] DEFECT_RECORD = 4'd1;
  localparam bit [3:0] ROW_RECORD = 4'd2;
  localparam bit [3:0] COLUMN_RECORD = 4'd3;
  localparam bit [3:0] CLUSTER_RECORD = 4'd4;
  localparam bit [3:0] SUMMARY_RECORD = 4'd15;

  function automatic record_t summary_record(int defects, int clusters, int frames,
                                             bit malformed, bit aborted, bit overflow, int run);
    record_t record = '0;
    record[63:60] = SUMMARY_RECORD;
    record[59:48] = 12'(defects);
    record[47:36] = 12'(clusters);
    record[35:27] = 9'(frames);
    record[26] = malformed;
    record[25] = aborted;
    record[24] = overflow;
    record[7:0] = 8'(run);
    return record;
  endfunction

  function automatic string describe(record_t record);
    case (record[63:60])
      DEFECT_RECORD:
        return $sformatf("defect row %0d column %0d noisy %0d dead %0d hot %0d mean %0d variance %0d",
                         record[55:48], record[47:40], record[39], record[38], record[37],
                         record[35:24], record[23:0]);
      ROW_RECORD:
        return $sformatf("row sum row %0d sum %0d", record[55:48], record[17:0]);
      COLUMN_RECORD:
        return $sformatf("column sums from %0d: %0d %0d %0d", record[59:54], record[53:36],
                         record[35:18], record[17:0]);
      CLUSTER_RECORD:
        return $sformatf("cluster pixels %0d rows %0d to %0d columns %0d to %0d", record[59:48],
                         record[47:40], record[39:32], record[31:24], record[23:16]);
      SUMMARY_RECORD:
        return $sformatf("summary defects %0d clusters %0d frames %0d malformed %0d abort %0d overflow %0d run %0d",
                         record[59:48], record[47:36], record[35:27], record[26], record[25],
                         record[24], record[7:0]);
      default:
        return $sformatf("type %0d data %h", record[63:60], record);
    endcase
  endfunction

  class pda_model;
    int columns;
    int rows;

    bit [19:0] sum[];
    bit [31:0] sumsq[];

    bit [11:0] mean[];
    bit [23:0] variance[];
    bit hot[];
    bit dead[];
    bit noisy[];
    int cluster_of[];

    int defects;
    int clusters;
    bit overflow;
    int cluster_pixels[$];
    int cluster_top[$];
    int cluster_bottom[$];
    int cluster_left[$];
    int cluster_right[$];
    bit [17:0] row_sum[];
    bit [17:0] column_sum[];

    record_t records[$];

    function new(int columns = 64);
      this.columns = columns;
      rows = REGION_PIXELS / columns;
      sum = new[REGION_PIXELS];
      sumsq = new[REGION_PIXELS];
      mean = new[REGION_PIXELS];
      variance = new[REGION_PIXELS];
      hot = new[REGION_PIXELS];
      dead = new[REGION_PIXELS];
      noisy = new[REGION_PIXELS];
      cluster_of = new[REGION_PIXELS];
      row_sum = new[rows];
      column_sum = new[columns];
    endfunction

    function int beats_per_row();
      return columns / 4;
    endfunction

    function bit interior(int row, int column);
      return row >= 1 && row <= rows - 2 && column >= 1 && column <= columns - 2;
    endfunction

    function bit is_defect(int row, int column);
      int index = row * columns + column;
      return hot[index] || dead[index] || noisy[index];
    endfunction

    // slot k of beat b holds pixel 4b + k at every region width
    function void add_beat(bit first_frame, int beat, bit [63:0] data);
      for (int slot = 0; slot < 4; slot++) begin
        bit [11:0] pixel = data[16 * slot +: 12];
        int index = 4 * beat + slot;
        bit [31:0] square = 32'(pixel) * 32'(pixel);
        if (first_frame) begin
          sum[index] = 20'(pixel);
          sumsq[index] = square;
        end else begin
          sum[index] = sum[index] + 20'(pixel);
          sumsq[index] = sumsq[index] + square;
        end
      end
    endfunction

    function void analyze(int log2_frames, int hot_threshold, int dead_threshold, int noisy_threshold);
      int pending[$];

      // mean and variance
      for (int index = 0; index < REGION_PIXELS; index++) begin
        bit [31:0] square_of_mean;
        mean[index] = 12'(sum[index] >> log2_frames);
        square_of_mean = 32'(mean[index]) * 32'(mean[index]);
        variance[index] = 24'((sumsq[index] >> log2_frames) - square_of_mean);
      end

      // flags
      defects = 0;
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          int index = row * columns + column;
          hot[index] = 0;
          dead[index] = 0;
          noisy[index] = 0;
          if (interior(row, column)) begin
            int neighbours = 0;
            int diff;
            for (int dr = -1; dr <= 1; dr++)
              for (int dc = -1; dc <= 1; dc++)
                if (dr != 0 || dc != 0)
                  neighbours += int'(mean[(row + dr) * columns + column + dc]);
            diff = 8 * int'(mean[index]) - neighbours;
            hot[index] = diff > hot_threshold;
            dead[index] = -diff > dead_threshold;
            noisy[index] = int'(variance[index]) > noisy_threshold;
            if (is_defect(row, column))
              defects++;
          end
        end
      end

      // 8-connected clusters, found in raster order of their first pixel
      foreach (cluster_of[index])
        cluster_of[index] = -1;
      cluster_pixels.delete();
      cluster_top.delete();
      cluster_bottom.delete();
      cluster_left.delete();
      cluster_right.delete();
      clusters = 0;
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (is_defect(row, column) && cluster_of[row * columns + column] < 0) begin
            int pixels = 0;
            int top = row;
            int bottom = row;
            int left = column;
            int right = column;
            cluster_of[row * columns + column] = clusters;
            pending.push_back(row * columns + column);
            while (pending.size() > 0) begin
              int index = pending.pop_back();
              int r = index / columns;
              int c = index % columns;
              pixels++;
              if (r < top) top = r;
              if (r > bottom) bottom = r;
              if (c < left) left = c;
              if (c > right) right = c;
              for (int dr = -1; dr <= 1; dr++) begin
                for (int dc = -1; dc <= 1; dc++) begin
                  int nr = r + dr;
                  int nc = c + dc;
                  if (nr >= 0 && nr < rows && nc >= 0 && nc < columns)
                    if (is_defect(nr, nc) && cluster_of[nr * columns + nc] < 0) begin
                      cluster_of[nr * columns + nc] = clusters;
                      pending.push_back(nr * columns + nc);
                    end
                end
              end
            end
            cluster_pixels.push_back(pixels);
            cluster_top.push_back(top);
            cluster_bottom.push_back(bottom);
            cluster_left.push_back(left);
            cluster_right.push_back(right);
            clusters++;
          end
        end
      end
      overflow = clusters > CLUSTER_RECORDS;

      // row and column sums
      foreach (row_sum[row])
        row_sum[row] = '0;
      foreach (column_sum[column])
        column_sum[column] = '0;
      for (int index = 0; index < REGION_PIXELS; index++) begin
        row_sum[index / columns] += 18'(mean[index]);
        column_sum[index % columns] += 18'(mean[index]);
      end

      // record stream without the summary
      records.delete();
      records.push_back(row_record(0));
      records.push_back(row_record(1));
      for (int row = 2; row < rows; row++) begin
        for (int column = 0; column < columns; column++)
          if (is_defect(row - 1, column))
            records.push_back(defect_record(row - 1, column));
        records.push_back(row_record(row));
      end
      for (int column = 0; column < columns; column += 3) begin
        record_t record = '0;
        record[63:60] = COLUMN_RECORD;
        record[59:54] = 6'(column);
        record[53:36] = column_sum[column];
        if (column + 1 < columns)
          record[35:18] = column_sum[column + 1];
        if (column + 2 < columns)
          record[17:0] = column_sum[column + 2];
        records.push_back(record);
      end
      for (int cluster = 0; cluster < clusters && cluster < CLUSTER_RECORDS; cluster++) begin
        record_t record = '0;
        record[63:60] = CLUSTER_RECORD;
        record[59:48] = 12'(cluster_pixels[cluster]);
        record[47:40] = 8'(cluster_top[cluster]);
        record[39:32] = 8'(cluster_bottom[cluster]);
        record[31:24] = 8'(cluster_left[cluster]);
        record[23:16] = 8'(cluster_right[cluster]);
        records.push_back(record);
      end
    endfunction

    function record_t row_record(int row);
      record_t record = '0;
      record[63:60] = ROW_RECORD;
      record[55:48] = 8'(row);
      record[17:0] = row_sum[row];
      return record;
    endfunction

    function record_t defect_record(int row, int column);
      record_t record = '0;
      int index = row * columns + column;
      record[63:60] = DEFECT_RECORD;
      record[55:48] = 8'(row);
      record[47:40] = 8'(column);
      record[39] = noisy[index];
      record[38] = dead[index];
      record[37] = hot[index];
      record[35:24] = mean[index];
      record[23:0] = variance[index];
      return record;
    endfunction

    function record_t summary(int frames, int run);
      return summary_record(defects, clusters, frames, 1'b0, 1'b0, overflow, run);
    endfunction
  endclass

  // framing rules of the pixel input, applied to each transferred beat
  typedef struct {
    bit stray;
    bit starts;
    bit runt;
    bit fault;
    bit complete;
    bit well_formed;
    int beat;
  } beat_event_t;

  class pda_framer;
    int columns;
    bit in_frame;
    bit faulty;
    int beat;

    function new(int columns = 64);
      this.columns = columns;
      clear();
    endfunction

    function void clear();
      in_frame = 0;
      faulty = 0;
      beat = 0;
    endfunction

    function beat_event_t step(bit user, bit last);
      beat_event_t event_out = '{default: 0};
      int beats_per_row = columns / 4;
      if (user) begin
        event_out.runt = in_frame && !faulty;
        event_out.starts = 1;
        in_frame = 1;
        faulty = 0;
        beat = 0;
      end else if (!in_frame) begin
        event_out.stray = 1;
        return event_out;
      end
      event_out.beat = beat;
      if (last != (beat % beats_per_row == beats_per_row - 1)) begin
        event_out.fault = !faulty;
        faulty = 1;
      end
      if (beat == FRAME_BEATS - 1) begin
        event_out.complete = 1;
        event_out.well_formed = !faulty;
        in_frame = 0;
      end else begin
        beat++;
      end
      return event_out;
    endfunction
  endclass

  // STATUS bit 11. Records leave only in the analysis state, so every stall seen at the ports
  // counts. A read whose transfer spans the setting cycle or a clear may return either value.
  class pda_backpressure;
    bit flag;
    real set_time;
    real clear_time;
    int stall_cycles;

    function new();
      clear(-1.0e18);
    endfunction

    function void clear(real now);
      flag = 0;
      set_time = 1.0e18;
      clear_time = now;
      stall_cycles = 0;
    endfunction

    // one rising edge of clk in the analysis state, with the stream's valid and ready at that edge
    function void cycle(bit valid, bit ready, real now);
      if (valid && !ready) begin
        if (!flag)
          set_time = now;
        flag = 1;
        stall_cycles++;
      end
    endfunction

    // the values of bit 11 that a STATUS read which began at read_start and ends now may return
    function void allowed(real read_start, output bit may_be_0, output bit may_be_1);
      if (clear_time >= read_start) begin
        may_be_0 = 1;
        may_be_1 = 1;
      end else if (!flag) begin
        may_be_0 = 1;
        may_be_1 = 0;
      end else if (set_time < read_start) begin
        may_be_0 = 0;
        may_be_1 = 1;
      end else begin
        may_be_0 = 1;
        may_be_1 = 1;
      end
    endfunction
  endclass

endpackage
