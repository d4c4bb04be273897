`timescale 1ns/1ps

typedef struct {
  bit valid;
  bit user;
  bit last;
  bit [63:0] data;
  int mark;
  bit hold;
} beat_t;

// mean image with noise and a temporal swing per pixel, where rows fresh_low to fresh_high take new values every frame
class pda_image;
  localparam int PIXELS = 2048;
  int columns;
  int base[PIXELS];
  int swing[PIXELS];
  int noise;
  int fresh_low = -1;
  int fresh_high = -1;

  function new(int columns);
    this.columns = columns;
    flat(1000, 0);
  endfunction

  function void flat(int level, int noise);
    gradient(level, 0, 0, noise);
  endfunction

  function void gradient(int level, int row_step, int column_step, int noise);
    foreach (base[index]) begin
      base[index] = level + row_step * (index / columns) + column_step * (index % columns);
      swing[index] = 0;
    end
    this.noise = noise;
    fresh_low = -1;
    fresh_high = -1;
  endfunction

  function void set_noisy(int row, int column, int amount = 150);
    swing[row * columns + column] = amount;
  endfunction

  function void set_offset(int row, int column, int offset);
    base[row * columns + column] += offset;
  endfunction

  function bit [11:0] pixel(int frame, int index);
    int value;
    if (index / columns >= fresh_low && index / columns <= fresh_high)
      return $urandom_range(1) ? 12'(4095 * $urandom_range(1)) : 12'($urandom_range(4095));
    value = base[index] + ((frame % 2 == 0) ? swing[index] : -swing[index]);
    if (noise > 0)
      value += int'($urandom_range(2 * noise)) - noise;
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return 12'(value);
  endfunction

  // fault 1 flips TLAST at fault_beat, fault 2 cuts the frame before fault_beat
  function void frame_beats(ref beat_t beats[$], input int frame, int gap_percent, bit half_rate,
                            int fault, int fault_beat, int first_mark, int last_mark);
    int beats_per_row = columns / 4;
    for (int beat = 0; beat < 512; beat++) begin
      beat_t item = '{default: 0};
      if (fault == 2 && beat == fault_beat)
        break;
      item.valid = 1;
      item.user = beat == 0;
      item.last = beat % beats_per_row == beats_per_row - 1;
      if (fault == 1 && beat == fault_beat)
        item.last = !item.last;
      for (int slot = 0; slot < 4; slot++)
        item.data[16 * slot +: 16] = {4'($urandom()), pixel(frame, 4 * beat + slot)};
      if (beat == 0)
        item.mark = first_mark;
      if (beat == 511)
        item.mark = last_mark;
      beats.push_back(item);
      if (half_rate)
        beats.push_back('{default: 0});
      else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        repeat ($urandom_range(1, 3)) beats.push_back('{default: 0});
    end
  endfunction
endclass

module pda_tb;
  import pda_model_pkg::*;

  localparam int COLUMNS = 64;
  localparam int ROWS = REGION_PIXELS / COLUMNS;
  localparam int BEATS_PER_ROW = COLUMNS / 4;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] CONFIG = 12'h008;
  localparam bit [11:0] HOT_THRESHOLD = 12'h00C;
  localparam bit [11:0] DEAD_THRESHOLD = 12'h010;
  localparam bit [11:0] NOISY_THRESHOLD = 12'h014;
  localparam bit [11:0] STATUS = 12'h018;
  localparam bit [11:0] FRAMES_DROPPED = 12'h01C;
  localparam bit [11:0] FRAMES_MALFORMED = 12'h020;
  localparam bit [11:0] STRAY_BEATS = 12'h024;
  localparam bit [11:0] DEFECTS = 12'h028;
  localparam bit [11:0] CLUSTERS = 12'h02C;
  localparam bit [11:0] RUNS = 12'h030;
  localparam bit [11:0] ANALYSIS_CYCLES = 12'h034;
  localparam bit [31:0] ID_VALUE = 32'h5044_4101;

  localparam int ARM = 1;
  localparam int ABORT = 2;

  localparam int ANALYSIS_LIMIT = 640;
  localparam real RESET_NS = 80.0;
  localparam real PCLK_PERIOD = 20.0;

  typedef enum int {IDLE = 0, ARMED = 1, CAPTURE = 2, ANALYSIS = 3, DONE = 4} state_t;

  // ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pda dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    $error("%s", text);
  endfunction

  // clocks
  real clk_period = 8.51;
  real clk_half = 4.255;
  localparam real CLK_PHASE = 0.37;
  localparam real PCLK_PHASE = 1.13;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    clk_half = clk_period / 2.0;
    #(CLK_PHASE);
    forever begin
      clk = 1;
      #(clk_half);
      clk = 0;
      #(clk_half);
    end
  end

  real last_pclk_rise = -1.0e9;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1;
      last_pclk_rise = $realtime;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // keep asynchronous edges at least 0.3 ns away from either clock edge
  function automatic bit near_edge(real phase, real half);
    real offset = $realtime - phase;
    real position = offset - half * $floor(offset / half);
    return position < 0.3 || position > half - 0.3;
  endfunction

  task automatic safe_time();
    while (near_edge(CLK_PHASE, clk_half) || near_edge(PCLK_PHASE, PCLK_PERIOD / 2.0))
      #(0.25);
  endtask

  // run tracker
  pda_model model = new(COLUMNS);
  pda_framer framer = new(COLUMNS);

  typedef struct {
    record_t data;
    bit last;
    int kind;
    int frames_slack;
  } expected_t;

  typedef struct {
    record_t data;
    bit last;
    longint cycle;
  } received_t;

  localparam int PLAIN = 0;
  localparam int COMPLETE = 1;
  localparam int ABORTED = 2;

  expected_t expected[$];
  received_t received[$];

  state_t state = IDLE;
  bit capturing = 0;
  bit partial_abort = 0;
  int frames_done = 0;
  int run_log2 = 4;
  int run_hot = 512;
  int run_dead = 512;
  int run_noisy = 4096;
  longint run_last_beat_cycle = 0;

  int shadow_config = 4;
  int shadow_hot = 512;
  int shadow_dead = 512;
  int shadow_noisy = 4096;
  bit shadow_unknown[int];
  int shadow_alternative[int];

  int dropped_low = 0;
  int dropped_high = 0;
  int malformed_low = 0;
  int malformed_high = 0;
  int stray_low = 0;
  int stray_high = 0;

  int runs = 0;
  int last_defects = 0;
  int last_clusters = 0;
  int last_analysis_cycles = 0;
  bit last_malformed = 0;
  bit last_abort = 0;
  bit last_overflow = 0;
  int last_frames_low = 0;
  int last_frames_high = 0;

  longint cycle = 0;
  int capture_stall_cycles = 0;
  longint analysis_cycles_seen = 0;

  // STATUS bit 11: stall cycles of the result stream in the analysis state since the last clear
  pda_backpressure backpressure = new();
  bit control_abort_in_flight = 0;
  int analysis_ready_low_idle = 0;
  int bit11_reads = 0;
  int bit11_ones = 0;
  int bit11_racing = 0;

  function automatic int clamp_log2(int value);
    int field = value & 15;
    if (field == 0)
      return 1;
    if (field > 8)
      return 8;
    return field;
  endfunction

  function automatic void tracker_reset();
    state = IDLE;
    capturing = 0;
    partial_abort = 0;
    frames_done = 0;
    framer.clear();
    shadow_config = 4;
    shadow_hot = 512;
    shadow_dead = 512;
    shadow_noisy = 4096;
    shadow_unknown.delete();
    shadow_alternative.delete();
    dropped_low = 0;
    dropped_high = 0;
    malformed_low = 0;
    malformed_high = 0;
    stray_low = 0;
    stray_high = 0;
    runs = 0;
    last_defects = 0;
    last_clusters = 0;
    last_analysis_cycles = 0;
    last_malformed = 0;
    last_abort = 0;
    last_overflow = 0;
    last_frames_low = 0;
    last_frames_high = 0;
    backpressure.clear($realtime);
    expected.delete();
    received.delete();
  endfunction

  function automatic void push_summary(record_t data, int kind, int slack);
    expected_t item;
    item.data = data;
    item.last = 1;
    item.kind = kind;
    item.frames_slack = slack;
    expected.push_back(item);
    match_records();
  endfunction

  function automatic void abort_run(bit malformed, int slack);
    state = ANALYSIS;
    capturing = 0;
    push_summary(summary_record(0, 0, frames_done, malformed, !malformed, 0, runs + 1), ABORTED, slack);
  endfunction

  function automatic void finish_capture();
    state = ANALYSIS;
    run_last_beat_cycle = cycle;
    model.analyze(run_log2, run_hot, run_dead, run_noisy);
    foreach (model.records[index]) begin
      expected_t item;
      item.data = model.records[index];
      item.last = 0;
      item.kind = PLAIN;
      item.frames_slack = 0;
      expected.push_back(item);
    end
    push_summary(model.summary(1 << run_log2, runs + 1), COMPLETE, 0);
  endfunction

  function automatic void beat_transferred(bit user, bit last, bit [63:0] data);
    beat_event_t event_in = framer.step(user, last);
    if (event_in.stray) begin
      stray_low++;
      stray_high++;
      return;
    end
    if (event_in.runt) begin
      malformed_low++;
      malformed_high++;
      if (capturing)
        abort_run(1, 0);
    end
    if (event_in.starts) begin
      partial_abort = 0;
      if (state == ARMED) begin
        state = CAPTURE;
        frames_done = 0;
      end
      capturing = state == CAPTURE;
    end
    if (event_in.fault) begin
      malformed_low++;
      malformed_high++;
      if (capturing)
        abort_run(1, 0);
    end
    if (capturing)
      model.add_beat(frames_done == 0, event_in.beat, data);
    if (event_in.complete) begin
      if (event_in.well_formed) begin
        if (capturing) begin
          frames_done++;
          if (frames_done == (1 << run_log2))
            finish_capture();
        end else begin
          dropped_high++;
          if (!partial_abort)
            dropped_low++;
        end
      end
      capturing = 0;
      partial_abort = 0;
    end
  endfunction

  function automatic void apply_control(int value);
    if (value & ABORT) begin
      if (state == ARMED || state == CAPTURE) begin
        int slack = (capturing && framer.in_frame) ? 1 : 0;
        partial_abort = slack != 0;
        abort_run(0, slack);
      end
    end else if (value & ARM) begin
      if (state == IDLE || state == DONE) begin
        state = ARMED;
        backpressure.clear($realtime);
        frames_done = 0;
        run_log2 = shadow_config;
        run_hot = shadow_hot;
        run_dead = shadow_dead;
        run_noisy = shadow_noisy;
      end
    end
  endfunction

  function automatic void summary_taken(expected_t item, received_t record);
    state = DONE;
    runs = (runs + 1) & 255;
    last_malformed = item.data[26];
    last_abort = item.data[25];
    last_overflow = item.data[24];
    last_frames_low = item.data[35:27];
    last_frames_high = item.data[35:27] + item.frames_slack;
    if (item.kind == COMPLETE) begin
      last_defects = model.defects;
      last_clusters = model.clusters;
      last_analysis_cycles = int'(record.cycle - run_last_beat_cycle);
      analysis_cycles_seen = record.cycle - run_last_beat_cycle;
    end else begin
      last_analysis_cycles = -1;
    end
  endfunction

  // scoreboard
  int records_checked = 0;

  function automatic void match_records();
    while (expected.size() > 0 && received.size() > 0) begin
      expected_t item = expected.pop_front();
      received_t record = received.pop_front();
      record_t mask = '1;
      bit good;
      if (item.frames_slack != 0)
        mask[35:27] = '0;
      good = ((record.data & mask) == (item.data & mask)) && record.last == item.last;
      if (item.frames_slack != 0)
        good &= record.data[35:27] >= item.data[35:27]
                && record.data[35:27] <= item.data[35:27] + item.frames_slack;
      records_checked++;
      if (!good) begin
        fail($sformatf("record %0d: expected %h last %0d (%s), got %h last %0d (%s)",
                       records_checked, item.data, item.last, describe(item.data),
                       record.data, record.last, describe(record.data)));
        expected.delete();
        received.delete();
        return;
      end
      if (item.last)
        summary_taken(item, record);
    end
  endfunction

  // pixel source
  beat_t beat_queue[$];
  beat_t source_item = '{default: 0};
  bit source_taken = 0;
  real mark_time[int];

  localparam int MARK_FULL_START = 1;
  localparam int MARK_FULL_END = 2;
  localparam int MARK_HALF_START = 3;
  localparam int MARK_HALF_END = 4;

  // result sink: READY_RANDOM holds m_axis_tready high in ready_percent of the cycles, READY_WITH_VALID
  // raises it only while a record is offered (so it is low in every cycle without one and no record
  // ever waits), READY_ONE_STALL holds it high but for one cycle on the next record offered (on the
  // next summary record with stall_summary)
  localparam int READY_RANDOM = 0;
  localparam int READY_WITH_VALID = 1;
  localparam int READY_ONE_STALL = 2;
  int ready_percent = 100;
  int ready_mode = READY_RANDOM;
  bit stall_pending = 0;
  bit stall_summary = 0;

  bit compute_checking = 0;
  bit apb_checking = 0;
  bit tracking = 0;
  int clocks_since_release = 0;
  bit record_held = 0;
  record_t held_data;
  bit held_last;

  always @(posedge clk) begin
    cycle++;
    source_taken = 0;

    // compute-side outputs
    if (compute_checking) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown");
      if (!rst_n) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("s_axis_tready %b and m_axis_tvalid %b during the compute reset", s_axis_tready,
                         m_axis_tvalid));
      end else if (clocks_since_release >= 3 && s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready low %0d cycles after the compute reset", clocks_since_release));
      end
    end
    if (rst_n) begin
      if (clocks_since_release < 1000)
        clocks_since_release++;
    end else begin
      clocks_since_release = 0;
    end

    // input beats
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      source_taken = 1;
      if (source_item.mark != 0)
        mark_time[source_item.mark] = $realtime;
      if (tracking)
        beat_transferred(s_axis_tuser, s_axis_tlast, s_axis_tdata);
    end else if (s_axis_tvalid && tracking) begin
      capture_stall_cycles++;
    end

    // STATUS bit 11: a cycle with a record held back. Only the analysis state holds records, so the
    // run state that the bench tracks must allow it: analysis, or armed or capture while a write of
    // ABORT is in flight (the block acts on it before the transfer ends, the tracker after).
    if (tracking && rst_n === 1'b1 && m_axis_tvalid === 1'b1) begin
      if (state != ANALYSIS && !control_abort_in_flight)
        fail($sformatf("m_axis_tvalid high in run state %0d, outside the analysis state", state));
      else
        backpressure.cycle(1'b1, m_axis_tready === 1'b1, $realtime);
    end
    if (tracking && rst_n === 1'b1 && state == ANALYSIS && m_axis_tvalid === 1'b0 && m_axis_tready === 1'b0)
      analysis_ready_low_idle++;

    // result records
    if (compute_checking && rst_n) begin
      if (record_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail("result record changed or withdrawn before it was taken");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("result record has unknown bits");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        received_t record;
        record.data = m_axis_tdata;
        record.last = m_axis_tlast;
        record.cycle = cycle;
        received.push_back(record);
        match_records();
      end
      record_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (received.size() > 0 && cycle - received[0].cycle > 4000) begin
        fail($sformatf("unexpected record %h (%s)", received[0].data, describe(received[0].data)));
        void'(received.pop_front());
      end
    end else begin
      record_held = 0;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(1.0);
      if (!source_item.hold || source_taken || !source_item.valid) begin
        if (beat_queue.size() > 0)
          source_item = beat_queue.pop_front();
        else
          source_item = '{default: 0};
      end
      // sideband and data are random in cycles without a beat
      s_axis_tvalid = source_item.valid;
      s_axis_tuser = source_item.valid ? source_item.user : 1'($urandom());
      s_axis_tlast = source_item.valid ? source_item.last : 1'($urandom());
      s_axis_tdata = source_item.valid ? source_item.data : {$urandom(), $urandom()};
      if (ready_mode == READY_WITH_VALID) begin
        m_axis_tready = m_axis_tvalid === 1'b1;
      end else if (ready_mode == READY_ONE_STALL) begin
        m_axis_tready = 1;
        if (stall_pending && m_axis_tvalid === 1'b1 && (!stall_summary || m_axis_tlast === 1'b1)) begin
          m_axis_tready = 0;
          stall_pending = 0;
        end
      end else if (ready_percent >= 100)
        m_axis_tready = 1;
      else if (ready_percent <= 0)
        m_axis_tready = 0;
      else
        m_axis_tready = $urandom_range(99) < ready_percent;
    end
  end

  // reset edges
  real compute_fall_time = -1.0e9;
  real compute_rise_time = -1.0e9;
  int compute_falls = 0;

  always @(negedge rst_n) begin
    compute_fall_time = $realtime;
    compute_falls++;
    tracker_reset();
    record_held = 0;
    tracking = 1;
    if (!compute_checking) begin
      // from a random start a reset net may already be low, so the first reset acts only at clock edges
      repeat (3) @(posedge clk);
      compute_checking = 1;
    end else begin
      #(0.2);
      if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("s_axis_tready %b and m_axis_tvalid %b at the compute reset", s_axis_tready,
                       m_axis_tvalid));
    end
  end

  always @(negedge presetn) begin
    if (!apb_checking) begin
      repeat (3) @(posedge pclk);
      apb_checking = 1;
    end else begin
      #(0.2);
      if (!presetn && apb_pready !== 1'b0)
        fail("apb_pready not low at the APB reset");
    end
  end

  // APB outputs between transfers
  always @(posedge pclk) begin
    if (apb_checking) begin
      if (!presetn) begin
        if (apb_pready !== 1'b0)
          fail("apb_pready high during the APB reset");
      end else begin
        if ($isunknown({apb_pready, apb_pslverr}))
          fail("apb_pready or apb_pslverr unknown");
        if (!(apb_psel && apb_penable) && apb_pready !== 1'b0)
          fail("apb_pready high outside an access phase");
        if (!apb_psel && (apb_pslverr !== 1'b0 || apb_prdata !== '0))
          fail("apb_pslverr or apb_prdata not low between transfers");
      end
    end
  end

  // APB master
  int apb_accesses = 0;
  int apb_idle_max = 2;
  real apb_setup_time = 0.0;
  bit apb_judged = 0;
  int counter_snapshot[3];

  function automatic bit mapped(bit [11:0] address);
    return address[11:2] <= 10'(ANALYSIS_CYCLES >> 2);
  endfunction

  function automatic bit read_only(bit [11:0] address);
    bit [11:0] word = {address[11:2], 2'b00};
    return word == ID || word == STATUS || word == DEFECTS || word == CLUSTERS
           || word == RUNS || word == ANALYSIS_CYCLES;
  endfunction

  function automatic void counter_clear(bit [11:0] word);
    case (word)
      FRAMES_DROPPED: begin
        dropped_high = dropped_high - counter_snapshot[0];
        dropped_low = 0;
      end
      FRAMES_MALFORMED: begin
        malformed_high = malformed_high - counter_snapshot[1];
        malformed_low = 0;
      end
      STRAY_BEATS: begin
        stray_high = stray_high - counter_snapshot[2];
        stray_low = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data);
    bit [11:0] word = {address[11:2], 2'b00};
    shadow_unknown.delete(int'(word));
    case (word)
      CONTROL: apply_control(int'(data[1:0]));
      CONFIG: shadow_config = clamp_log2(int'(data[3:0]));
      HOT_THRESHOLD: shadow_hot = int'(data[14:0]);
      DEAD_THRESHOLD: shadow_dead = int'(data[14:0]);
      NOISY_THRESHOLD: shadow_noisy = int'(data[23:0]);
      FRAMES_DROPPED, FRAMES_MALFORMED, STRAY_BEATS: counter_clear(word);
      default: ;
    endcase
  endfunction

  function automatic int shadow_of(bit [11:0] word);
    case (word)
      CONFIG: return shadow_config;
      HOT_THRESHOLD: return shadow_hot;
      DEAD_THRESHOLD: return shadow_dead;
      NOISY_THRESHOLD: return shadow_noisy;
      default: return 0;
    endcase
  endfunction

  function automatic void set_shadow(bit [11:0] word, int value);
    case (word)
      CONFIG: shadow_config = value;
      HOT_THRESHOLD: shadow_hot = value;
      DEAD_THRESHOLD: shadow_dead = value;
      NOISY_THRESHOLD: shadow_noisy = value;
      default: ;
    endcase
  endfunction

  // the next read decides whether a write cut by the APB reset took effect
  function automatic void write_uncertain(bit [11:0] address, bit [31:0] data);
    bit [11:0] word = {address[11:2], 2'b00};
    case (word)
      CONFIG, HOT_THRESHOLD, DEAD_THRESHOLD, NOISY_THRESHOLD: begin
        int old_value = shadow_of(word);
        apply_write(address, data);
        shadow_alternative[int'(word)] = old_value;
        shadow_unknown[int'(word)] = 1;
      end
      FRAMES_DROPPED: dropped_low = 0;
      FRAMES_MALFORMED: malformed_low = 0;
      STRAY_BEATS: stray_low = 0;
      CONTROL: if (data[1:0] != 0) fail("bench: a CONTROL write was cut by the APB reset");
      default: ;
    endcase
  endfunction

  task automatic pclk_step();
    @(posedge pclk);
    #(1.0);
  endtask

  // drive 1 ns after this pclk edge when called on one, else after the next
  task automatic apb_align();
    real elapsed = $realtime - last_pclk_rise;
    if (elapsed < 0.5)
      #(1.0 - elapsed);
    else
      pclk_step();
  endtask

  // one APB transfer, with completed low when the APB reset cut it
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit completed);
    bit must_error;
    bit either;
    int falls_at_setup;
    int wait_cycles = 0;
    bit [11:0] word = {address[11:2], 2'b00};
    bit strict = apb_checking;
    rdata = '0;
    error = 0;
    completed = 0;
    apb_judged = 0;
    apb_align();
    while (!presetn)
      pclk_step();
    if (apb_idle_max > 0)
      repeat ($urandom_range(apb_idle_max)) pclk_step();
    while (!presetn)
      pclk_step();

    // setup phase
    counter_snapshot[0] = dropped_high;
    counter_snapshot[1] = malformed_high;
    counter_snapshot[2] = stray_high;
    must_error = !rst_n;
    either = rst_n && ($realtime - compute_rise_time) <= 41.0;
    falls_at_setup = compute_falls;
    apb_setup_time = $realtime;
    control_abort_in_flight = write && word == CONTROL && wdata[1];
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_accesses++;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #(1.0);
      apb_penable = 1;

      // access phase
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn)
          break;
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          completed = 1;
          if (strict && wait_cycles == 0)
            fail($sformatf("APB transfer to %h ended without a wait state", address));
          break;
        end
        wait_cycles++;
        if (wait_cycles > 40) begin
          if (strict)
            fail($sformatf("APB transfer to %h did not end", address));
          break;
        end
      end
    end
    if (presetn)
      #(1.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    control_abort_in_flight = 0;

    if (!completed) begin
      if (write && strict && compute_falls == falls_at_setup)
        write_uncertain(address, wdata);
      return;
    end
    if (!strict)
      return;

    if (compute_falls != falls_at_setup) begin
      if ($realtime - compute_fall_time > 3.0 * PCLK_PERIOD && !error)
        fail($sformatf("APB transfer to %h in progress at the compute reset ended without pslverr", address));
      return;
    end
    if (must_error) begin
      if (!error)
        fail($sformatf("APB transfer to %h during the compute reset ended without pslverr", address));
      return;
    end
    if (either && error)
      return;

    if (error != (!mapped(address) || (write && read_only(address))))
      fail($sformatf("APB %s of %h: pslverr %0d", write ? "write" : "read", address, error));
    if (write && !error)
      apply_write(address, wdata);
    apb_judged = !error;
    if (!write && shadow_unknown.exists(int'(word))) begin
      if (int'(rdata) != shadow_of(word) && int'(rdata) != shadow_alternative[int'(word)])
        fail($sformatf("register %h reads %h after a cut write, expected %h or %h", word, rdata,
                       shadow_of(word), shadow_alternative[int'(word)]));
      set_shadow(word, int'(rdata));
      shadow_unknown.delete(int'(word));
    end
  endtask

  // every transfer goes through one server process, so the transfer code exists once
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit check;
  } apb_request_t;

  apb_request_t apb_request;
  int apb_posted = 0;
  int apb_served = 0;
  bit [31:0] apb_rdata;
  bit apb_error;
  bit apb_completed;

  task automatic apb_call(bit write, bit [11:0] address, bit [31:0] data, bit check = 0);
    apb_request.write = write;
    apb_request.address = address;
    apb_request.data = data;
    apb_request.check = check;
    apb_posted++;
    wait (apb_served == apb_posted);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    apb_call(1, address, data);
    if (!apb_completed)
      fail($sformatf("APB write to %h did not complete", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_call(0, address, '0);
    if (!apb_completed)
      fail($sformatf("APB read of %h did not complete", address));
    data = apb_rdata;
  endtask

  // register expectations
  function automatic void check_range(string name, bit [31:0] value, int low, int high);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void check_status(bit [31:0] value);
    bit may_be_0;
    bit may_be_1;
    if (value[2:0] != 3'(state))
      fail($sformatf("STATUS.STATE reads %0d, expected %0d", value[2:0], state));
    if ((value & ~32'h01FF_0F07) != 0)
      fail($sformatf("STATUS has unlisted bits set: %h", value));
`ifndef PDA_TB_NO_BIT11
    // bit 11 at every read: exact unless the cycle that set it, or a clear, fell inside this transfer,
    // where the read may have sampled the register before or after it
    backpressure.allowed(apb_setup_time, may_be_0, may_be_1);
    bit11_reads++;
    if (value[11])
      bit11_ones++;
    if (may_be_0 && may_be_1)
      bit11_racing++;
    else if (value[11] ? !may_be_1 : !may_be_0)
      fail($sformatf("STATUS bit 11 (back-pressure in analysis) reads %0d, expected %0d; state %0d, %0d stall cycles since the last clear",
                     value[11], may_be_1, state, backpressure.stall_cycles));
`endif
    if (state == DONE || (state == IDLE && runs == 0)) begin
      if (value[8] != last_malformed || value[9] != last_abort || value[10] != last_overflow)
        fail($sformatf("STATUS flags %b, expected malformed %0d abort %0d overflow %0d",
                       value[10:8], last_malformed, last_abort, last_overflow));
      check_range("STATUS frames", value[24:16], last_frames_low, last_frames_high);
    end else if (state == CAPTURE) begin
      check_range("STATUS frames", value[24:16], frames_done, frames_done + 1);
    end
  endfunction

  initial begin
    forever begin
      bit [11:0] address;
      bit [11:0] word;
      bit [31:0] value;
      int snapshot_low[3];
      wait (apb_posted != apb_served);
      address = apb_request.address;
      word = {address[11:2], 2'b00};
      snapshot_low[0] = dropped_low;
      snapshot_low[1] = malformed_low;
      snapshot_low[2] = stray_low;
      apb_access(apb_request.write, address, apb_request.data, apb_rdata, apb_error, apb_completed);
      value = apb_rdata;
      if (apb_request.check && !apb_completed)
        fail($sformatf("APB read of %h did not complete", address));
      else if (apb_request.check)
        check_read(word, address, value, snapshot_low);
      else if (!apb_request.write && word == STATUS && apb_completed && apb_judged)
        check_status(value);
      apb_served++;
    end
  end

  function automatic int saturate(int count);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  function automatic void check_read(bit [11:0] word, bit [11:0] address, bit [31:0] value, int snapshot_low[3]);
    case (word)
      ID: check_range("ID", value, ID_VALUE, ID_VALUE);
      CONTROL: check_range("CONTROL", value, 0, 0);
      CONFIG, HOT_THRESHOLD, DEAD_THRESHOLD, NOISY_THRESHOLD:
        check_range($sformatf("register %h", word), value, shadow_of(word), shadow_of(word));
      STATUS: check_status(value);
      FRAMES_DROPPED: check_range("FRAMES_DROPPED", value, saturate(snapshot_low[0]), saturate(dropped_high));
      FRAMES_MALFORMED:
        check_range("FRAMES_MALFORMED", value, saturate(snapshot_low[1]), saturate(malformed_high));
      STRAY_BEATS: check_range("STRAY_BEATS", value, saturate(snapshot_low[2]), saturate(stray_high));
      DEFECTS: check_range("DEFECTS", value, last_defects, last_defects);
      CLUSTERS: check_range("CLUSTERS", value, last_clusters, last_clusters);
      RUNS: check_range("RUNS", value, runs, runs);
      ANALYSIS_CYCLES:
        if (last_analysis_cycles >= 0)
          check_range("ANALYSIS_CYCLES", value, last_analysis_cycles - 2, last_analysis_cycles + 2);
      default: check_range($sformatf("unmapped %h", address), value, 0, 0);
    endcase
  endfunction

  task automatic check_register(bit [11:0] address);
    apb_call(0, address, '0, 1);
  endtask

  task automatic check_all_registers();
    for (int word = 0; word <= 13; word++)
      check_register(12'(word * 4));
  endtask

  task automatic expect_state(state_t wanted);
    if (state != wanted)
      fail($sformatf("bench expected state %0d but tracks %0d", wanted, state));
    check_register(STATUS);
  endtask

  // images
  pda_image image = new(COLUMNS);

  localparam int NO_FAULT = 0;
  localparam int LAST_FLIP = 1;
  localparam int CUT = 2;

  // gap_percent adds empty cycles at random and half_rate sends a beat every other cycle
  function automatic void push_frame(int frame, int gap_percent = 0, bit half_rate = 0, int fault = NO_FAULT,
                                     int fault_beat = 0, int first_mark = 0, int last_mark = 0);
    image.frame_beats(beat_queue, frame, gap_percent, half_rate, fault, fault_beat, first_mark, last_mark);
  endfunction

  task automatic push_gap(int cycles);
    repeat (cycles) beat_queue.push_back('{default: 0});
  endtask

  task automatic push_stray(int count);
    repeat (count) begin
      beat_t item = '{default: 0};
      item.valid = 1;
      item.last = $urandom_range(1);
      item.data = {$urandom(), $urandom()};
      beat_queue.push_back(item);
    end
  endtask

  task automatic push_frames(int count, int gap_percent = 0);
    for (int frame = 0; frame < count; frame++)
      push_frame(frame, gap_percent);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source();
    while (beat_queue.size() > 0 || source_item.valid)
      @(posedge clk);
  endtask

  task automatic wait_done(int limit = 200000);
    int waited = 0;
    while (state != DONE || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("run did not end: state %0d, %0d records still expected", state, expected.size()));
        return;
      end
    end
  endtask

  task automatic configure(int log2_frames, int hot = 512, int dead = 512, int noisy = 4096);
    apb_write(CONFIG, log2_frames);
    apb_write(HOT_THRESHOLD, hot);
    apb_write(DEAD_THRESHOLD, dead);
    apb_write(NOISY_THRESHOLD, noisy);
  endtask

  task automatic arm();
    apb_write(CONTROL, ARM);
    expect_state(ARMED);
  endtask

  task automatic check_after_run();
    check_register(STATUS);
    check_register(DEFECTS);
    check_register(CLUSTERS);
    check_register(RUNS);
    check_register(ANALYSIS_CYCLES);
  endtask

  // one complete run of the current image
  task automatic run_image(string name, int log2_frames, int hot = 512, int dead = 512, int noisy = 4096,
                           int gap_percent = 0, int ready = 100);
    int stream_ready = ready_percent;
    configure(log2_frames, hot, dead, noisy);
    arm();
    ready_percent = ready;
    push_frames(1 << log2_frames, gap_percent);
    wait_source();
    wait_done();
    ready_percent = stream_ready;
    check_after_run();
    $display("%s: %0d defects, %0d clusters, %0d records, analysis %0d cycles", name, model.defects,
             model.clusters, model.records.size() + 1, analysis_cycles_seen);
  endtask

  task automatic pulse_reset(bit compute, bit apb, real length = RESET_NS);
    safe_time();
    if (compute)
      rst_n = 0;
    if (apb)
      presetn = 0;
    #(length);
    safe_time();
    if (compute) begin
      rst_n = 1;
      compute_rise_time = $realtime;
    end
    if (apb)
      presetn = 1;
  endtask

  // the compute domain is usable from the APB side 3 pclk cycles after rst_n rises
  task automatic wait_compute_ready();
    while (!rst_n)
      @(posedge pclk);
    while ($realtime + 1.0 - compute_rise_time <= 41.0)
      @(posedge pclk);
  endtask

  task automatic start_bench(bit with_reset = 1);
    if (with_reset) begin
      // resets start high so that the reset synchronizers give every reset net a falling edge
      #(50.0);
      rst_n = 0;
      presetn = 0;
      #(RESET_NS + 20.0);
      safe_time();
      rst_n = 1;
      compute_rise_time = $realtime;
      presetn = 1;
      wait_compute_ready();
    end
  endtask

  task automatic finish_bench();
    wait_source();
    wait_clocks(50);
    if (expected.size() > 0)
      fail($sformatf("%0d expected records never arrived, next %s", expected.size(), describe(expected[0].data)));
    if (received.size() > 0)
      fail($sformatf("%0d records arrived unexpected, first %s", received.size(), describe(received[0].data)));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d records checked, %0d APB transfers", records_checked, apb_accesses);
    $display("STATUS bit 11: %0d reads compared, %0d read 1, %0d raced the setting cycle and were let pass",
             bit11_reads, bit11_ones, bit11_racing);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // workload
  task automatic test_workload();
    int full_frames = 8;
    int half_frames = 8;
    image.gradient(1000, 2, 1, 4);
    for (int group = 0; group < 15; group++)
      for (int column = 1 + 4 * group; column <= 3 + 4 * group; column++)
        image.set_noisy(30, column);
    image.set_noisy(30, 61);
    image.set_noisy(30, 62);
    for (int single = 0; single < 16; single++)
      image.set_noisy(3 + 6 * (single / 4), 5 + 15 * (single % 4));

    configure(4);
    arm();
    ready_percent = 100;
    // the full-rate window opens with the second frame, so that like the half-rate window it holds
    // only frames that read and add to the sums of earlier frames
    for (int frame = 0; frame < full_frames; frame++)
      push_frame(frame, 0, 0, NO_FAULT, 0, frame == 1 ? MARK_FULL_START : 0,
                 frame == full_frames - 1 ? MARK_FULL_END : 0);
    for (int frame = full_frames; frame < full_frames + half_frames; frame++)
      push_frame(frame, 0, 1, NO_FAULT, 0, frame == full_frames ? MARK_HALF_START : 0,
                 frame == full_frames + half_frames - 1 ? MARK_HALF_END : 0);
    wait_source();
    wait_done();
    if (model.defects != 63 || model.clusters != 32)
      fail($sformatf("bench: workload image has %0d defects in %0d clusters", model.defects, model.clusters));
    if (analysis_cycles_seen > ANALYSIS_LIMIT)
      fail($sformatf("analysis took %0d cycles, limit %0d", analysis_cycles_seen, ANALYSIS_LIMIT));
    if (capture_stall_cycles != 0)
      fail($sformatf("%0d capture beats met s_axis_tready low", capture_stall_cycles));
    check_after_run();
    check_all_registers();

    wait_clocks(20);
    mark_time[5] = $realtime;
    wait_clocks(4000);
    mark_time[6] = $realtime;

    $display("FIGURE full_start_ns %0d", longint'(mark_time[MARK_FULL_START]));
    $display("FIGURE full_end_ns %0d", longint'(mark_time[MARK_FULL_END]));
    $display("FIGURE half_start_ns %0d", longint'(mark_time[MARK_HALF_START]));
    $display("FIGURE half_end_ns %0d", longint'(mark_time[MARK_HALF_END]));
    $display("FIGURE idle_start_ns %0d", longint'(mark_time[5]));
    $display("FIGURE idle_end_ns %0d", longint'(mark_time[6]));
    $display("FIGURE analysis_cycles %0d", analysis_cycles_seen);
    $display("FIGURE capture_stall_cycles %0d", capture_stall_cycles);
  endtask

  // a defect-heavy image
  task automatic defect_heavy_image(int noisy_count, int offset_count);
    int placed = 0;
    image.flat(1200, 3);
    while (placed < noisy_count) begin
      int row = $urandom_range(1, ROWS - 2);
      int column = $urandom_range(1, COLUMNS - 2);
      if (image.swing[row * COLUMNS + column] == 0) begin
        image.set_noisy(row, column, $urandom_range(100, 300));
        placed++;
      end
    end
    repeat (offset_count) begin
      int offset = $urandom_range(1) ? 300 : -300;
      image.set_offset($urandom_range(1, ROWS - 2), $urandom_range(1, COLUMNS - 2), offset);
    end
  endtask

  task automatic test_backpressure();
    defect_heavy_image(110, 20);
    run_image("backpressure 1", 1, 512, 512, 4096, 0, 50);
    if (model.defects <= 100)
      fail($sformatf("bench: only %0d defects in the back-pressure image", model.defects));
    defect_heavy_image(140, 10);
    run_image("backpressure 2", 2, 512, 512, 4096, 10, 20);
    test_stall_edges();
    test_status_backpressure();
  endtask

  // bench sanity: the case drove the stream as intended
  function automatic void expect_stalls(string name, int low, int high);
    if (backpressure.stall_cycles < low || backpressure.stall_cycles > high)
      fail($sformatf("bench: %s gave %0d stall cycles in analysis, intended %0d to %0d", name,
                     backpressure.stall_cycles, low, high));
  endfunction

  task automatic wait_analysis();
    while (state != ANALYSIS)
      @(posedge clk);
  endtask

  task automatic wait_record_offered();
    int waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1)
      fail("bench: no record was offered");
  endtask

  // STATUS bit 11, result stream back-pressured in the analysis state (release 1.4). Every STATUS read
  // of every run compares the bit; these cases make it go each way.
  task automatic test_status_backpressure();
    image.gradient(900, 1, 2, 3);
    image.set_noisy(5, 7);
    image.set_noisy(6, 8);
    image.set_offset(20, 40, 300);
    configure(1);

    // the stream always ready: clear
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    arm();
    push_frames(2);
    wait_source();
    wait_done();
    check_after_run();
    expect_stalls("an always ready run", 0, 0);

    // back-pressure only in the analysis pass: set, read 1 during the pass and after it. ARM, ABORT
    // and both together are ignored in analysis and leave it.
    arm();
    push_frames(2);
    wait_analysis();
    ready_percent = 0;
    wait_record_offered();
    wait_clocks(3);
    expect_state(ANALYSIS);
    apb_write(CONTROL, ARM);
    expect_state(ANALYSIS);
    apb_write(CONTROL, ABORT);
    apb_write(CONTROL, ARM | ABORT);
    expect_state(ANALYSIS);
    ready_percent = 50;
    wait_done();
    ready_percent = 100;
    check_after_run();
    expect_stalls("back-pressure in the analysis pass", 4, 100000);

    // in done, ARM with ABORT acts as ABORT and is ignored, as is ABORT alone: both leave it
    apb_write(CONTROL, ARM | ABORT);
    expect_state(DONE);
    apb_write(CONTROL, ABORT);
    expect_state(DONE);

    // the ARM that moves the block to armed clears it; tready low in armed and capture with no record
    // pending, then in analysis low in every cycle without a record but high on each record: clear
    ready_percent = 0;
    arm();
    push_frames(2, 5);
    wait_analysis();
    ready_mode = READY_WITH_VALID;
    analysis_ready_low_idle = 0;
    wait_done();
    check_after_run();
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    wait_clocks(20);
    check_register(STATUS);
    expect_stalls("back-pressure outside analysis", 0, 0);
    if (analysis_ready_low_idle < 10)
      fail($sformatf("bench: tready was low in only %0d analysis cycles without a record", analysis_ready_low_idle));
    ready_percent = 100;

    // a single stall cycle, on the summary record's beat: set
    arm();
    ready_mode = READY_ONE_STALL;
    stall_summary = 1;
    stall_pending = 1;
    push_frames(2);
    wait_source();
    wait_done();
    check_after_run();
    expect_stalls("a stall on the summary record", 1, 1);
    if (stall_pending)
      fail("bench: the summary record was not stalled");

    // read 1 before the ARM and 0 once it has moved the block to armed; then a single stall on the
    // first record of the pass
    check_register(STATUS);
    arm();
    stall_summary = 0;
    stall_pending = 1;
    push_frames(2);
    wait_source();
    wait_done();
    check_after_run();
    expect_stalls("a stall on the first record", 1, 1);
    ready_mode = READY_RANDOM;

    // an aborted run's summary record sent under back-pressure: set
    arm();
    ready_percent = 0;
    apb_write(CONTROL, ABORT);
    wait_record_offered();
    wait_clocks(2);
    expect_state(ANALYSIS);
    ready_percent = 100;
    wait_done(2000);
    check_after_run();
    expect_stalls("a stalled abort summary", 1, 100000);

    // an aborted run's summary record taken at once: clear
    arm();
    ready_mode = READY_WITH_VALID;
    push_frame(0, 0, 0, NO_FAULT);
    while (state != CAPTURE || framer.beat < 100)
      @(posedge clk);
    apb_write(CONTROL, ABORT);
    wait_source();
    wait_done(4000);
    check_after_run();
    expect_stalls("an abort summary taken at once", 0, 0);
    ready_mode = READY_RANDOM;

    // a run aborted on a malformed frame, its summary held back for one cycle: set
    arm();
    ready_mode = READY_ONE_STALL;
    stall_summary = 1;
    stall_pending = 1;
    push_frame(0);
    push_frame(1, 0, 0, LAST_FLIP, 77);
    wait_source();
    wait_done(4000);
    check_after_run();
    expect_stalls("a stalled malformed-frame summary", 1, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    check_counters();
    check_all_registers();
  endtask

  // Rows 29 and 30 full of defects keep the pass stalled past its last read. A defect-free beat at
  // an even or odd position in row 30 moves the last stall by one cycle, so both phases are covered.
  // Each run is then armed against a start of frame at ten offsets, because a beat that follows ARM
  // closely is the first to meet anything the last pass left in the pipeline.
  task automatic test_stall_edges();
    apb_idle_max = 0;
    image.gradient(800, 2, 3, 0);
    foreach (image.base[index])
      image.base[index] += $urandom_range(40);
    configure(1);
    for (int gap = 0; gap < 4; gap++) begin
      for (int column = 1; column <= COLUMNS - 2; column++) begin
        image.set_noisy(ROWS - 3, column);
        image.set_noisy(ROWS - 2, column, column / 4 == gap ? 0 : 150);
      end
      for (int delay = 4; delay < 14; delay++)
        race_arm(delay);
    end
    apb_idle_max = 2;
    check_counters();
    check_all_registers();
  endtask

  // A frame that meets the ARM transfer may or may not be captured. The frames are identical and
  // the tracker arms at the start of the transfer, so the records match either way, one of the three
  // frames is dropped either way, and only ANALYSIS_CYCLES is left unchecked.
  task automatic race_arm(int delay);
    fork
      apb_write(CONTROL, ARM);
      begin
        @(posedge apb_psel);
        apply_control(ARM);
        push_gap(delay);
        for (int frame = 0; frame < 3; frame++)
          push_frame(frame);
      end
    join
    wait_source();
    wait_done();
    last_analysis_cycles = -1;
    check_register(STATUS);
    check_register(FRAMES_DROPPED);
  endtask

  // label cases
  task automatic test_labels();
    image.flat(1000, 0);
    for (int column = 1; column <= COLUMNS - 3; column += 2)
      image.set_noisy(1, column);
    image.set_noisy(3, 1);
    image.set_noisy(3, 5);
    for (int column = 2; column <= 4; column++)
      image.set_noisy(4, column);
    run_image("labels a", 1);
    if (model.defects != 36 || model.clusters != 32)
      fail($sformatf("bench: label case a has %0d defects in %0d clusters", model.defects, model.clusters));

    image.flat(1000, 0);
    for (int column = 1; column <= COLUMNS - 3; column += 2)
      image.set_noisy(1, column);
    for (int step = 0; step < 4; step++) begin
      image.set_noisy(3 + step, 10 + step);
      image.set_noisy(3 + step, 16 - step);
    end
    run_image("labels b", 1);

    image.flat(1000, 0);
    for (int column = 2; column <= COLUMNS - 2; column += 4)
      image.set_noisy(1, column);
    for (int column = 1; column <= COLUMNS - 3; column += 2)
      for (int row = 3; row <= 5; row++)
        image.set_noisy(row, column);
    for (int column = 1; column <= COLUMNS - 3; column++)
      image.set_noisy(6, column);
    run_image("labels c", 1);

    image.flat(1000, 0);
    for (int column = 1; column <= COLUMNS - 3; column += 2)
      image.set_noisy(1, column);
    for (int row = 2; row <= 7; row++)
      image.set_noisy(row, 1);
    for (int column = 3; column <= COLUMNS - 3; column += 2)
      image.set_noisy(3, column);
    for (int column = 3; column <= 7; column += 2)
      image.set_noisy(5, column);
    image.set_noisy(7, 3);
    image.set_noisy(8, 2);
    for (int column = 11; column <= 21; column += 2)
      image.set_noisy(20, column);
    run_image("labels d", 1);
    if (model.clusters <= 64 || model.cluster_pixels[0] != 9 || model.cluster_right[0] != 3)
      fail("bench: label case d is not the intended image");
    test_label_backlog();
  endtask

  // A row of single pixels closes 31 clusters two rows later, which holds the next row end in the
  // labeler while the following row, one pixel a beat, leaves the result stream without a stall.
  task automatic test_label_backlog();
    image.flat(1000, 0);
    for (int row = 1; row <= ROWS - 2; row++) begin
      if (row % 5 == 1)
        for (int column = 1; column <= COLUMNS - 3; column += 2)
          image.set_noisy(row, column);
      if (row % 5 == 4)
        for (int column = 2; column <= COLUMNS - 2; column += 4)
          image.set_noisy(row, column);
    end
    run_image("labels closing", 1);
  endtask

  // widest sums
  task automatic test_extremes();
    foreach (image.base[index]) begin
      int row = index / COLUMNS;
      int column = index % COLUMNS;
      image.swing[index] = 0;
      if (row < 8)
        image.base[index] = 4095;
      else if (row < 12) begin
        image.base[index] = 0;
        image.swing[index] = 4095;
      end else if (row < 20)
        image.base[index] = 0;
      else if (row < 24)
        image.base[index] = 2048;
      else
        image.base[index] = ((row + column) % 2) ? 4095 : 0;
    end
    image.base[4 * COLUMNS + 10] = 0;
    image.base[16 * COLUMNS + 40] = 4095;
    image.noise = 0;
    for (int index = 20 * COLUMNS; index < 24 * COLUMNS; index++)
      image.swing[index] = $urandom_range(1) ? 4095 : $urandom_range(4095);
    run_image("extremes N=2", 1, 32759, 32759, 4194302);

    foreach (image.base[index]) begin
      int row = index / COLUMNS;
      image.swing[index] = 0;
      image.base[index] = 4095;
      if (row >= 16 && row < 20) begin
        image.base[index] = 0;
        image.swing[index] = 4095;
      end
    end
    image.base[5 * COLUMNS + 5] = 0;
    image.base[25 * COLUMNS + 30] = 0;
    image.base[25 * COLUMNS + 31] = 0;
    run_extremes_256();
  endtask

  task automatic run_extremes_256();
    image.noise = 0;
    image.fresh_low = 20;
    image.fresh_high = 23;
    configure(8, 32759, 32759, 4194302);
    arm();
    ready_percent = 100;
    for (int frame = 0; frame < 256; frame++) begin
      push_frame(frame);
      while (beat_queue.size() > FRAME_BEATS)
        @(posedge clk);
    end
    wait_source();
    wait_done();
    check_after_run();
    $display("extremes N=256: %0d defects, %0d clusters, analysis %0d cycles", model.defects, model.clusters,
             analysis_cycles_seen);
  endtask

  // framing rules and counters
  task automatic check_counters();
    check_register(FRAMES_DROPPED);
    check_register(FRAMES_MALFORMED);
    check_register(STRAY_BEATS);
  endtask

  task automatic clear_counters();
    apb_write(FRAMES_DROPPED, 32'hFFFF_FFFF);
    apb_write(FRAMES_MALFORMED, 0);
    apb_write(STRAY_BEATS, 32'h1234);
    check_counters();
  endtask

  task automatic double_fault_race(bit clear);
    int idle_max = apb_idle_max;
    int seen_before = 0;
    int seen_after = 0;
    apb_idle_max = 0;
    for (int gap = 0; gap <= 40; gap++) begin
      bit [31:0] value;
      bit [31:0] count;
      wait_source();
      wait_clocks(20);
      clear_counters();
      push_frame(0, 0, 0, CUT, 2);
      push_gap(gap);
      push_frame(1, 0, 0, LAST_FLIP, 0);
      beat_queue = beat_queue[0:2 + gap];
      if (clear)
        apb_write(FRAMES_MALFORMED, 0);
      else
        apb_read(FRAMES_MALFORMED, value);
      wait_source();
      wait_clocks(20);
      apb_read(FRAMES_MALFORMED, count);
      if (clear && count != 0 && count != 2)
        fail($sformatf("FRAMES_MALFORMED cleared against the double fault %0d cycles after the runt reads %0d, expected 0 or 2",
                       gap, count));
      if (!clear && value != 0 && value != 2)
        fail($sformatf("FRAMES_MALFORMED read against the double fault %0d cycles after the runt reads %0d, expected 0 or 2",
                       gap, value));
      if (count == 2 && (clear || value == 0))
        seen_before++;
      if ((clear && count == 0) || (!clear && value == 2))
        seen_after++;
      check_counters();
    end
    apb_idle_max = idle_max;
    if (seen_before == 0 || seen_after == 0)
      fail($sformatf("bench: the access (write %0d) did not meet the double fault from both sides", clear));
  endtask

  task automatic test_framing();
    image.gradient(800, 3, 2, 5);
    image.set_noisy(10, 10);

    // idle: stray beats, dropped, malformed and runt frames
    push_stray(5);
    push_frame(0);
    push_frame(1, 0, 0, LAST_FLIP, 37);
    push_frame(2, 0, 0, LAST_FLIP, 511);
    push_frame(3, 0, 0, CUT, 100);
    push_frame(4, 5);
    push_stray(3);
    push_frame(5, 0, 0, CUT, 2);
    push_frame(6, 0, 0, CUT, 1);
    push_frame(7, 0, 0, CUT, 3);
    push_gap(2);
    push_frame(8, 0, 0, LAST_FLIP, 0);
    push_frame(9, 0, 0, CUT, 300);
    push_gap(7);
    push_frame(10, 20);
    wait_source();
    wait_clocks(5);
    if (dropped_high != 3 || malformed_high != 8 || stray_high != 8)
      fail($sformatf("bench: framing tracker gives %0d dropped, %0d malformed, %0d stray",
                     dropped_high, malformed_high, stray_high));
    check_counters();
    clear_counters();

    // a malformed frame during capture ends the run with its summary alone
    configure(2);
    arm();
    push_frame(0);
    push_frame(1, 0, 0, LAST_FLIP, 300);
    push_stray(2);
    wait_source();
    wait_done();
    check_after_run();
    check_counters();

    // a runt frame during capture, then a frame that is dropped
    arm();
    push_frame(0, 10);
    push_frame(1, 0, 0, CUT, 60);
    push_frame(2);
    wait_source();
    wait_done();
    check_after_run();
    check_counters();

    // the run's first frame is malformed at its first beat
    configure(1);
    arm();
    push_frame(0, 0, 0, LAST_FLIP, 0);
    wait_source();
    wait_done();
    check_after_run();

    // stray beats and gaps between the frames of a run
    arm();
    push_frame(0, 15);
    push_stray(4);
    push_gap(3);
    push_frame(1, 15);
    wait_source();
    wait_done();
    check_after_run();
    check_counters();

    // frames during analysis are dropped
    arm();
    ready_percent = 0;
    push_frame(0);
    push_frame(1);
    push_frame(2);
    push_frame(3, 0, 0, CUT, 40);
    wait_source();
    if (state != ANALYSIS)
      fail("bench: the run left analysis while the stream was held");
    expect_state(ANALYSIS);
    check_counters();
    ready_percent = 100;
    wait_done();
    check_after_run();
    check_counters();

    // ARM in the middle of a frame: that frame is dropped and the next one starts the run
    push_frame(0);
    while (beat_queue.size() > 300)
      @(posedge clk);
    arm();
    if (beat_queue.size() < 60)
      fail("bench: ARM was too late in the frame");
    push_frame(1);
    push_frame(2);
    wait_source();
    wait_done();
    check_after_run();

    // frames in done
    push_frame(4);
    wait_source();
    wait_clocks(5);
    check_counters();
    check_all_registers();
    clear_counters();

    // a start of frame with tlast high that cuts a clean runt shows two malformed frames at one
    // beat, so a clear or a read that meets that beat sees both of them or neither
    double_fault_race(1);
    double_fault_race(0);

    // STRAY_BEATS saturates
    push_stray(65600);
    wait_source();
    wait_clocks(5);
    check_register(STRAY_BEATS);
    push_stray(300);
    wait_source();
    wait_clocks(5);
    check_register(STRAY_BEATS);
    apb_write(STRAY_BEATS, 0);
    check_register(STRAY_BEATS);
  endtask

  // more than 32 clusters
  task automatic test_defects();
    int placed;

    image.flat(900, 2);
    for (int cluster = 0; cluster < 33; cluster++) begin
      int row = 2 + 3 * (cluster / 11);
      int column = 3 + 5 * (cluster % 11);
      case (cluster % 3)
        0: image.set_noisy(row, column);
        1: image.set_offset(row, column, 200);
        default: image.set_offset(row, column, -200);
      endcase
      if (cluster % 4 == 0)
        image.set_noisy(row + 1, column + 1);
    end
    run_image("defects 33 clusters", 1);
    if (model.clusters != 33 || !model.overflow)
      fail($sformatf("bench: the 33-cluster image has %0d clusters", model.clusters));

    image.flat(1500, 3);
    for (int row = 2; row <= 12; row++) begin
      image.set_noisy(row, 40);
      image.set_noisy(row, 44);
    end
    for (int column = 40; column <= 44; column++)
      image.set_noisy(13, column);
    for (int step = 0; step < 6; step++)
      image.set_noisy(3 + step, 30 - step);
    for (int step = 0; step < 5; step++) begin
      image.set_noisy(15 + step, 5 + step);
      image.set_noisy(15 + step, 15 - step);
    end
    image.set_noisy(20, 10);
    for (int row = 22; row <= 25; row++)
      for (int column = 50; column <= 54; column++)
        image.set_noisy(row, column);
    placed = 0;
    while (placed < 50) begin
      int row = $urandom_range(1, ROWS - 2);
      int column = $urandom_range(1, COLUMNS - 2);
      bit free = 1;
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -1; dc <= 1; dc++)
          if (image.swing[(row + dr) * COLUMNS + column + dc] != 0)
            free = 0;
      if (free) begin
        image.set_noisy(row, column, 120 + placed);
        placed++;
      end
    end
    image.set_offset(27, 20, 400);
    image.set_offset(27, 24, -400);
    run_image("defects many clusters", 1, 600, 600, 5000);
    if (model.defects < 64 || model.clusters <= 32)
      fail($sformatf("bench: the defect image has %0d defects in %0d clusters", model.defects, model.clusters));

    // vertical pairs in the last two interior rows
    image.flat(1100, 2);
    for (int column = 1; column <= COLUMNS - 3; column += 2) begin
      image.set_noisy(ROWS - 3, column);
      image.set_noisy(ROWS - 2, column);
    end
    image.set_noisy(8, 20);
    run_image("defects pairs", 1);
    if (model.defects != 63 || model.clusters != 32)
      fail($sformatf("bench: the pair image has %0d defects in %0d clusters", model.defects, model.clusters));
    if (analysis_cycles_seen > ANALYSIS_LIMIT)
      fail($sformatf("analysis of the pair image took %0d cycles, limit %0d", analysis_cycles_seen, ANALYSIS_LIMIT));
    $display("FIGURE analysis_cycles_pairs %0d", analysis_cycles_seen);
  endtask

  // registers
  task automatic test_registers();
    bit [11:0] unmapped[] = '{12'h038, 12'h03C, 12'h100, 12'h7F0, 12'hFFC};

    check_all_registers();

    // read and write
    foreach (unmapped[index]) begin
      apb_call(1, unmapped[index], 32'hFFFF_FFFF);
      check_register(unmapped[index]);
    end
    apb_write(CONFIG, 5);
    check_register(CONFIG);
    apb_write(CONFIG, 0);
    check_register(CONFIG);
    apb_write(CONFIG, 9);
    check_register(CONFIG);
    apb_write(CONFIG, 15);
    check_register(CONFIG);
    apb_write(CONFIG, 32'hFFFF_FFF3);
    check_register(CONFIG);
    apb_write(CONFIG, 8);
    check_register(CONFIG);
    apb_write(CONFIG | 12'h003, 2);
    check_register(CONFIG | 12'h001);
    apb_write(HOT_THRESHOLD, 32'hFFFF_FFFF);
    apb_write(DEAD_THRESHOLD, 32'hAAAA_AAAA);
    apb_write(NOISY_THRESHOLD, 32'hFFFF_FFFF);
    check_register(HOT_THRESHOLD);
    check_register(DEAD_THRESHOLD);
    check_register(NOISY_THRESHOLD);
    apb_write(HOT_THRESHOLD, 32'h5555_0000);
    apb_write(DEAD_THRESHOLD, 32'h0000_5555);
    apb_write(NOISY_THRESHOLD, 32'h0055_AAAA);
    check_register(HOT_THRESHOLD);
    check_register(DEAD_THRESHOLD);
    check_register(NOISY_THRESHOLD);
    foreach (unmapped[index])
      apb_write(unmapped[index], 32'h0000_0001);
    for (int word = 0; word <= 13; word++)
      if (read_only(12'(word * 4)))
        apb_write(12'(word * 4), 32'hFFFF_FFFF);
    apb_write(CONTROL, 0);
    check_all_registers();
    check_register(ID | 12'h002);

    // RC counters
    push_stray(9);
    push_frame(0, 0, 0, CUT, 20);
    push_frame(1);
    wait_source();
    check_counters();
    apb_write(STRAY_BEATS, 0);
    check_counters();
    apb_write(FRAMES_MALFORMED, 0);
    apb_write(FRAMES_DROPPED, 0);
    check_counters();

    // a clearing write against a stream of stray beats
    push_stray(400);
    wait_clocks(100);
    apb_write(STRAY_BEATS, 0);
    check_counters();
    wait_source();
    check_counters();
    apb_write(STRAY_BEATS, 0);

    // ARM and ABORT in idle and armed
    image.gradient(700, 1, 1, 3);
    image.set_noisy(6, 6);
    configure(1);
    apb_write(CONTROL, ABORT);
    expect_state(IDLE);
    apb_write(CONTROL, ARM | ABORT);
    expect_state(IDLE);
    apb_write(CONTROL, ARM);
    expect_state(ARMED);
    apb_write(CONTROL, ARM);
    expect_state(ARMED);
    apb_write(CONTROL, ABORT);
    wait_done(2000);
    expect_state(DONE);
    check_after_run();

    // in done
    apb_write(CONTROL, ABORT);
    expect_state(DONE);
    apb_write(CONTROL, ARM | ABORT);
    expect_state(DONE);
    apb_write(CONTROL, ARM);
    expect_state(ARMED);
    apb_write(CONTROL, ARM | ABORT);
    wait_done(2000);
    check_after_run();

    // in capture, with a configuration write that only the next run uses
    configure(2, 300, 300, 2000);
    arm();
    push_frame(0);
    push_frame(1);
    push_frame(2);
    while (state != CAPTURE || frames_done < 1 || framer.beat < 10)
      @(posedge clk);
    apb_write(CONTROL, ARM);
    apb_write(CONFIG, 1);
    apb_write(HOT_THRESHOLD, 40);
    apb_write(NOISY_THRESHOLD, 2);
    check_register(CONFIG);
    check_register(HOT_THRESHOLD);
    check_register(NOISY_THRESHOLD);
    expect_state(CAPTURE);
    apb_write(CONTROL, ABORT);
    wait_source();
    wait_done(4000);
    check_after_run();
    check_counters();

    arm();
    push_frame(0, 5);
    push_frame(1);
    push_frame(2);
    while (state != CAPTURE || framer.beat < 200)
      @(posedge clk);
    apb_write(CONTROL, ARM | ABORT);
    wait_source();
    wait_done(4000);
    check_after_run();

    // the next run uses the new configuration, and ARM and ABORT in analysis are ignored
    arm();
    ready_percent = 0;
    push_frame(0);
    push_frame(1);
    wait_source();
    apb_write(CONTROL, ABORT);
    apb_write(CONTROL, ARM);
    apb_write(CONTROL, ARM | ABORT);
    expect_state(ANALYSIS);
    ready_percent = 40;
    wait_done();
    ready_percent = 100;
    check_after_run();
    if (model.defects < 100)
      fail($sformatf("bench: the low thresholds gave only %0d defects", model.defects));
    check_all_registers();

    // RUNS and the summary's run number wrap after 255
    apb_idle_max = 0;
    for (int run = runs; run < 257; run++) begin
      apb_write(CONTROL, ARM);
      apb_write(CONTROL, ABORT);
      wait_done(2000);
    end
    apb_idle_max = 2;
    check_after_run();
    check_all_registers();
  endtask

  // resets
  task automatic random_traffic(int transfers);
    repeat (transfers) begin
      bit [11:0] address = 12'($urandom_range(15) * 4);
      if (address == CONTROL)
        address = CONFIG;
      if ($urandom_range(3) == 0)
        push_stray($urandom_range(1, 20));
      else if ($urandom_range(3) == 0)
        push_frame(0, 0, 0, CUT, $urandom_range(1, 100));
      apb_call($urandom_range(1), address, $urandom());
    end
  endtask

  task automatic resync_registers();
    foreach (shadow_unknown[word])
      check_register(12'(word));
    check_all_registers();
  endtask

  task automatic quick_run(string name, int ready = 100);
    image.gradient(600, 3, 1, 6);
    image.set_noisy(4, 4);
    image.set_noisy(4, 5);
    image.set_offset(20, 50, 300);
    run_image(name, 1, 512, 512, 4096, 5, ready);
  endtask

  task automatic sweep_reset(bit compute, bit apb, int offset);
    bit completed;
    bit [31:0] first_read;
    int old_value = 2 + offset % 5;
    int new_value = 8 - offset % 3;
    apb_write(CONFIG, old_value);
    fork
      apb_call(1, CONFIG, new_value);
      begin
        @(posedge apb_psel);
        repeat (offset) @(posedge pclk);
        #(3.0);
        pulse_reset(compute, apb);
      end
    join
    completed = apb_completed;
    if (compute)
      wait_compute_ready();
    else
      @(posedge pclk);
    apb_read(CONFIG, first_read);
    if (compute) begin
      if (first_read != 4)
        fail($sformatf("offset %0d: CONFIG reads %0d after the compute reset", offset, first_read));
    end else if (completed) begin
      if (first_read != 32'(new_value))
        fail($sformatf("offset %0d: CONFIG reads %0d after a completed write of %0d", offset, first_read, new_value));
    end else if (first_read != 32'(old_value) && first_read != 32'(new_value)) begin
      fail($sformatf("offset %0d: CONFIG reads %0d after a cut write, expected %0d or %0d", offset,
                     first_read, old_value, new_value));
    end
    apb_write(HOT_THRESHOLD, 100 + offset);
    check_register(HOT_THRESHOLD);
    check_register(CONFIG);
    check_register(STATUS);
  endtask

  task automatic test_resets();
    beat_t held;
    int dropped;

    // random start: traffic before any reset is not judged
    apb_idle_max = 1;
    random_traffic(6);
    wait_source();
    pulse_reset(1, 1);
    wait_compute_ready();
    check_all_registers();
    quick_run("after the first reset");

    // rst_n alone during capture, then an access and a start of frame in the first usable cycle
    configure(1);
    arm();
    push_frames(2);
    while (state != CAPTURE || framer.beat < 100)
      @(posedge clk);
    pulse_reset(1, 0);
    beat_queue.delete();
    held = '{default: 0};
    held.valid = 1;
    held.user = 1;
    held.hold = 1;
    held.data = {$urandom(), $urandom()};
    beat_queue.push_back(held);
    for (int beat = 1; beat < FRAME_BEATS; beat++) begin
      beat_t item = '{default: 0};
      item.valid = 1;
      item.last = beat % BEATS_PER_ROW == BEATS_PER_ROW - 1;
      item.data = {$urandom(), $urandom()};
      beat_queue.push_back(item);
    end
    apb_idle_max = 0;
    wait_compute_ready();
    expect_state(IDLE);
    apb_idle_max = 2;
    wait_source();
    check_all_registers();

    // rst_n alone during analysis with records pending
    configure(1);
    arm();
    ready_percent = 0;
    push_frames(2);
    wait_source();
    wait_clocks(60);
    if (state != ANALYSIS)
      fail("bench: the held run is not in analysis");
    // STATUS bit 11 reads 1 here, and 0 after the reset
    wait_record_offered();
    wait_clocks(2);
    check_register(STATUS);
    if (!backpressure.flag)
      fail("bench: the held run has no stall cycle before the reset");
    pulse_reset(1, 0);
    ready_percent = 100;
    apb_idle_max = 0;
    wait_compute_ready();
    expect_state(IDLE);
    apb_idle_max = 2;
    wait_clocks(200);
    quick_run("after a reset in analysis", 60);

    // presetn alone during capture with a transfer in flight, and the run goes on
    configure(1);
    arm();
    push_frames(2, 5);
    while (state != CAPTURE || framer.beat < 50)
      @(posedge clk);
    fork
      apb_call(0, STATUS, 0);
      begin
        @(posedge apb_psel);
        repeat (3) @(posedge pclk);
        #(4.0);
        pulse_reset(0, 1);
      end
    join
    if (apb_completed)
      fail("bench: the transfer ended before the APB reset");
    apb_idle_max = 0;
    @(posedge pclk);
    check_register(CONFIG);
    apb_idle_max = 2;
    wait_source();
    wait_done();
    check_after_run();

    // presetn alone during analysis with records pending
    arm();
    ready_percent = 30;
    push_frames(2);
    wait_source();
    wait_clocks(30);
    pulse_reset(0, 1);
    apb_idle_max = 0;
    @(posedge pclk);
    check_register(CONFIG);
    apb_idle_max = 2;
    wait_done();
    ready_percent = 100;
    check_after_run();

    // both during capture, then three accesses and presetn alone: no replayed ARM
    arm();
    push_frames(2);
    while (state != CAPTURE || framer.beat < 300)
      @(posedge clk);
    pulse_reset(1, 1);
    wait_source();
    wait_compute_ready();
    apb_write(CONFIG, 1);
    apb_write(HOT_THRESHOLD, 600);
    apb_write(CONTROL, ARM);
    push_frames(2);
    wait_source();
    wait_done();
    pulse_reset(0, 1);
    repeat (30) @(posedge pclk);
    dropped = dropped_high;
    push_frame(0);
    wait_source();
    wait_clocks(20);
    if (state != DONE || dropped_high != dropped + 1)
      fail("bench: tracker after the presetn replay check");
    check_all_registers();

    // one access, then rst_n alone: the write is not replayed
    pulse_reset(1, 1);
    wait_compute_ready();
    apb_write(HOT_THRESHOLD, 777);
    pulse_reset(1, 0);
    wait_compute_ready();
    repeat (10) @(posedge pclk);
    check_register(HOT_THRESHOLD);
    check_register(CONFIG);

    // three accesses ending with ARM, then rst_n alone: no replayed ARM
    pulse_reset(1, 1);
    wait_compute_ready();
    apb_write(HOT_THRESHOLD, 777);
    apb_write(CONFIG, 1);
    apb_write(CONTROL, ARM);
    pulse_reset(1, 0);
    wait_compute_ready();
    repeat (10) @(posedge pclk);
    push_frame(0);
    wait_source();
    wait_clocks(20);
    check_all_registers();

    // each reset asserted in each pclk cycle of one transfer
    apb_idle_max = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      sweep_reset(1, 0, offset);
      sweep_reset(0, 1, offset);
      sweep_reset(1, 1, offset);
    end
    apb_idle_max = 2;

    // minimum-length resets alone and together, at random times in random traffic
    for (int round = 0; round < 12; round++) begin
      bit compute = $urandom_range(2) != 1;
      bit apb = !compute || $urandom_range(1);
      real length = RESET_NS + $urandom_range(3) * 20.0 * $urandom_range(1);
      fork
        random_traffic(3);
        begin
          #($urandom_range(20, 600) * 1.0);
          pulse_reset(compute, apb, length);
        end
      join
      wait_source();
      wait_compute_ready();
      resync_registers();
    end
    apb_write(STRAY_BEATS, 0);
    apb_write(FRAMES_MALFORMED, 0);
    apb_write(FRAMES_DROPPED, 0);
    quick_run("after random resets", 70);
    check_all_registers();
  endtask

  // random configuration and images
  task automatic test_random();
    for (int run = 0; run < 3; run++) begin
      int log2_frames = $urandom_range(1, 3);
      int hot = $urandom_range(100, 2000);
      int dead = $urandom_range(100, 2000);
      int noisy = $urandom_range(300, 20000);
      int defects = $urandom_range(0, 90);
      int ready = $urandom_range(3) == 0 ? 100 : $urandom_range(20, 95);
      image.gradient($urandom_range(300, 3000), $urandom_range(6) - 3, $urandom_range(6) - 3, $urandom_range(40));
      foreach (image.base[index])
        image.base[index] += $urandom_range(20);
      repeat (defects) begin
        int row = $urandom_range(ROWS - 1);
        int column = $urandom_range(COLUMNS - 1);
        case ($urandom_range(2))
          0: image.set_offset(row, column, $urandom_range(100, 1500));
          1: image.set_offset(row, column, -int'($urandom_range(100, 1500)));
          default: image.set_noisy(row, column, $urandom_range(50, 300));
        endcase
      end
      if ($urandom_range(1)) begin
        push_stray($urandom_range(1, 6));
        push_frame(0, 10);
      end
      run_image($sformatf("random %0d", run), log2_frames, hot, dead, noisy, $urandom_range(30), ready);
      check_counters();
    end
  endtask

  // watchdog
  initial begin
    #(5.0e6);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);
    start_bench(test_name != "resets");
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "labels": test_labels();
      "extremes": test_extremes();
      "framing": test_framing();
      "defects": test_defects();
      "registers": test_registers();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
