`timescale 1ns/1ps

module gre_tb;

  localparam int MEMORY_WORDS = 1 << 18;
  localparam real ING_PERIOD = 2.0345;
  localparam real MIN_RESET = 24.0;
  localparam real EDGE_MARGIN = 0.03;
  localparam real DRIVE_DELAY = 0.01;
  localparam int BARRIER_IDLE_CYCLES = 256;
  localparam int STALL_LIMIT = 5000;
  localparam int MAX_CYCLES_PER_GROUP = 640;

  // closing phases of the ingest run
  localparam int RELOAD_TRIALS = 16;
  localparam int RELOAD_QUAD = 14;
  localparam int STALL_GROUPS = 4;
  localparam int QUEUE_BEATS = 9;
  localparam int HOLD_END_CYCLES = 34;
  localparam int READY_RISE_EDGES = 3;
  localparam int HEAD_EDGES = 6;
  localparam int SLOT_CYCLES = 16;
  localparam logic [15:0] PHASE_SNR_MANT = 16'h8000;
  localparam logic [5:0] PHASE_SNR_SHIFT = 6'd39;
  localparam real PHASE_TIME = 40000.0;

  // chain of the hold run
  localparam int CHAIN_GROUPS = 64;
  localparam int WAIT_LIMIT = 35;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_REQUEST = 8'h02;
  localparam logic [7:0] OP_RESULT = 8'h03;
  localparam logic [7:0] OP_BARRIER = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_INGEST_RESET = 8'h06;
  localparam logic [7:0] OP_BOTH_RESETS = 8'h07;
  localparam logic [7:0] OP_OPTIONAL = 8'h08;
  localparam logic [7:0] OP_IDLE = 8'h09;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_REQUIRED = 1;
  localparam int EXPECT_OPTIONAL = 2;

  typedef enum logic [2:0] {TAG_FREE, TAG_REQUIRED, TAG_OPTIONAL, TAG_DONE, TAG_DROPPED} tag_state_t;

  class Random;
    logic [63:0] state;

    function new(int seed, int stream);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream) * 64'hBF58_476D_1CE4_E5B9 + 64'h94D0_49BB_1331_11EB;
      if (state == 0)
        state = 1;
      repeat (8) void'(bits());
    endfunction

    function logic [63:0] bits();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int count);
      return int'(bits() % 64'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real fraction();
      return real'(bits() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // ports
  logic clk;
  logic clk_ing;
  logic rst_n;
  logic rst_ing_n;
  logic ing_valid;
  logic ing_ready;
  logic [8:0] ing_addr;
  logic [127:0] ing_data;
  logic req_valid;
  logic req_ready;
  logic [63:0] req_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_ing   (clk_ing),
    .rst_ing_n (rst_ing_n),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_addr  (ing_addr),
    .ing_data  (ing_data),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name;
  string case_path;
  int seed;
  int part_number;
  real clk_period;
  real clk_start;
  real ing_start;
  bit light_traffic;
  int ing_gap_percent;
  int ing_gap_max;
  int req_gap_percent;
  int req_gap_max;
  int ready_percent;
  int long_stretch_rate;
  int long_stretch_max;

  Random rng_setup;
  Random rng_ingest;
  Random rng_request;
  Random rng_result;
  Random rng_reset;
  Random rng_phase;

  // case contents
  logic [127:0] case_memory [MEMORY_WORDS];
  int record_count;
  int segment_count;
  logic [7:0] segment_op [$];
  int ing_first [$];
  int ing_last [$];
  int req_first [$];
  int req_last [$];
  int ing_items [$];
  int req_items [$];
  int req_expect_kind [$];
  logic [63:0] req_expect_word [$];
  int beat_total;
  int group_total;
  int reset_total;
  longint idle_total;

  // progress between sequencer and drivers
  int ing_open;
  int req_open;
  int ing_done;
  int req_done;
  bit ing_cut [];
  int beats_in_segment;
  bit first_after_reset_ing;
  bit first_after_reset_req;
  bit idle_active;
  bit drain_mode;
  realtime last_beat_time;

  // expected results
  tag_state_t tag_state [256];
  logic [63:0] tag_word [256];
  int tag_run [256];
  int tag_position [256];
  logic [63:0] tag_other [256];
  bit tag_has_other [256];
  bit tag_took_other [256];
  int live_required;
  int live_optional;
  int results_taken;
  int beats_taken;
  int requests_taken;
  int run_id;
  int run_position;
  int figure_run [$];
  real figure_time [$];

  // monitor state
  bit armed;
  int fail_count;
  int stall_cycles;
  bit core_fell;
  bit core_fell_ing;
  bit ing_fell;
  bit ing_fell_since_sample;
  int core_rise_edges;
  int ing_rise_edges;
  int core_low_ing_edges;
  bit res_held;
  logic [63:0] res_held_data;
  real res_present_time;
  bit req_held;
  logic [63:0] req_held_data;
  bit ing_held;
  logic [136:0] ing_held_data;
  bit have_after_sample;
  bit ing_taken;
  bit req_taken;
  logic ing_ready_after;

  // channels of the users that the closing phases load
  int log_table [256];
  logic [127:0] user_quad [32][16];
  int user_running [32];
  int user_committed [32];
  int phase_tag;
  int stall_sent;
  real stall_taken [STALL_GROUPS];

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", fail_count);
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    fail_count++;
    if (fail_count == 1) begin
      fork
        begin
          #(200 * clk_period);
          finish_run();
        end
      join_none
    end
    if (fail_count >= 10)
      finish_run();
  endtask

  task automatic case_error(string message);
    $display("BENCH FAIL %s: %s", case_path, message);
    fail_count++;
    finish_run();
  endtask

  function automatic logic [7:0] record_op(int record);
    return case_memory[4 * record][7:0];
  endfunction

  function automatic logic [127:0] record_address(int record);
    return case_memory[4 * record + 1];
  endfunction

  function automatic logic [127:0] record_data(int record);
    return case_memory[4 * record + 2];
  endfunction

  function automatic logic [63:0] record_word(int record);
    return case_memory[4 * record + 3][63:0];
  endfunction

  function automatic real edge_distance(real when, real start, real period);
    real position;
    real phase;
    position = (when - start) / period;
    phase = position - $floor(position);
    return (phase < 0.5 ? phase : 1.0 - phase) * period;
  endfunction

  function automatic bit near_edge(real when);
    return edge_distance(when, clk_start, clk_period) < EDGE_MARGIN
        || edge_distance(when, ing_start, ING_PERIOD) < EDGE_MARGIN;
  endfunction

  // case loading
  task automatic load_case();
    int file;
    int ing_start_index;
    int req_start_index;
    int last_group;
    logic [7:0] op;
    logic [63:0] word;

    record_count = 0;
    segment_op.delete();
    ing_first.delete();
    ing_last.delete();
    req_first.delete();
    req_last.delete();
    ing_items.delete();
    req_items.delete();
    req_expect_kind.delete();
    req_expect_word.delete();
    beat_total = 0;
    group_total = 0;
    reset_total = 0;
    idle_total = 0;

    case_path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(case_path, "r");
    if (file == 0) begin
      case_error("cannot open the case file");
      return;
    end
    $fclose(file);
    for (int i = 0; i < MEMORY_WORDS; i++)
      case_memory[i] = '1;
    $readmemh(case_path, case_memory);

    ing_start_index = 0;
    req_start_index = 0;
    last_group = -1;
    for (int record = 0; record < MEMORY_WORDS / 4; record++) begin
      op = record_op(record);
      if (case_memory[4 * record][127:8] != 0)
        case_error($sformatf("record %0d has no valid operation", record));
      record_count++;
      case (op)
        OP_BEAT: begin
          if (record_address(record) > 511)
            case_error($sformatf("record %0d: beat address out of range", record));
          ing_items.push_back(record);
          beat_total++;
        end
        OP_REQUEST, OP_IDLE: begin
          req_items.push_back(record);
          req_expect_kind.push_back(EXPECT_NONE);
          req_expect_word.push_back('0);
          if (op == OP_REQUEST && record_word(record)[63:62] == 2'b00) begin
            last_group = req_items.size() - 1;
            group_total++;
          end
          if (op == OP_IDLE)
            idle_total += longint'(record_address(record));
        end
        OP_RESULT, OP_OPTIONAL: begin
          if (last_group < 0 || req_expect_kind[last_group] != EXPECT_NONE)
            case_error($sformatf("record %0d: result without its group request", record));
          word = record_word(record);
          if (word[39:32] != record_word(req_items[last_group])[55:48]
              || word[42:40] != record_word(req_items[last_group])[42:40])
            case_error($sformatf("record %0d: tag or size differs from the request", record));
          req_expect_kind[last_group] = (op == OP_RESULT) ? EXPECT_REQUIRED : EXPECT_OPTIONAL;
          req_expect_word[last_group] = word;
        end
        OP_END, OP_BARRIER, OP_CORE_RESET, OP_INGEST_RESET, OP_BOTH_RESETS: begin
          segment_op.push_back(op);
          ing_first.push_back(ing_start_index);
          ing_last.push_back(ing_items.size());
          req_first.push_back(req_start_index);
          req_last.push_back(req_items.size());
          ing_start_index = ing_items.size();
          req_start_index = req_items.size();
          if (op != OP_END && op != OP_BARRIER)
            reset_total++;
        end
        default:
          case_error($sformatf("record %0d: unknown operation %02x", record, op));
      endcase
      if (op == OP_END)
        break;
    end
    if (segment_op.size() == 0 || segment_op[segment_op.size() - 1] != OP_END)
      case_error("no end record");

    for (int i = 0; i < req_items.size(); i++) begin
      if (record_op(req_items[i]) == OP_REQUEST && record_word(req_items[i])[63:62] == 2'b00
          && req_expect_kind[i] == EXPECT_NONE)
        case_error($sformatf("record %0d: group request without an expected result", req_items[i]));
    end

    segment_count = segment_op.size();
    ing_cut = new[segment_count];
  endtask

  // clocks
  task automatic run_clock();
    real half;
    longint count;
    half = clk_period / 2.0;
    count = 0;
    #(clk_start);
    forever begin
      clk = ~clk;
      count++;
      #(clk_start + count * half - $realtime);
    end
  endtask

  task automatic run_ingest_clock();
    real half;
    longint count;
    half = ING_PERIOD / 2.0;
    count = 0;
    #(ing_start);
    forever begin
      clk_ing = ~clk_ing;
      count++;
      #(ing_start + count * half - $realtime);
    end
  endtask

  // inputs change 10 ps after the edge, because flops behind clock gates see the edge a delta
  // later in zero-delay simulation and would take a value driven on the edge itself
  task automatic next_clk_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic next_ing_edge();
    @(posedge clk_ing);
    #(DRIVE_DELAY);
  endtask

  // ingest driver
  task automatic ingest_driver();
    int record;
    for (int s = 0; s < segment_count; s++) begin
      while (ing_open <= s)
        next_ing_edge();
      beats_in_segment = 0;
      for (int i = ing_first[s]; i < ing_last[s]; i++) begin
        if (ing_cut[s])
          break;
        record = ing_items[i];

        if (!(i == ing_first[s] && first_after_reset_ing) && rng_ingest.chance(ing_gap_percent)) begin
          repeat (rng_ingest.range(1, ing_gap_max)) begin
            next_ing_edge();
            if (ing_cut[s])
              break;
          end
          if (ing_cut[s])
            break;
        end

        ing_valid <= 1'b1;
        ing_addr <= record_address(record)[8:0];
        ing_data <= record_data(record);
        forever begin
          next_ing_edge();
          if (ing_taken) begin
            beats_in_segment++;
            break;
          end
          if (ing_cut[s])
            break;
        end
        ing_valid <= 1'b0;
        ing_addr <= rng_ingest.bits()[8:0];
        ing_data <= {rng_ingest.bits(), rng_ingest.bits()};
      end
      ing_done = s + 1;
    end
  endtask

  // request driver
  task automatic register_group(int item);
    logic [63:0] word;
    logic [7:0] tag;
    word = record_word(req_items[item]);
    tag = word[55:48];
    if (tag_state[tag] == TAG_REQUIRED || tag_state[tag] == TAG_OPTIONAL)
      case_error($sformatf("record %0d: tag %02x reused while its result is outstanding", req_items[item], tag));

    if (word[42:40] == 3'd7) begin
      tag_run[tag] = run_id;
      tag_position[tag] = run_position;
      run_position++;
    end else begin
      tag_run[tag] = -1;
      tag_position[tag] = -1;
      run_id++;
      run_position = 0;
    end

    tag_word[tag] = req_expect_word[item];
    tag_has_other[tag] = 1'b0;
    if (req_expect_kind[item] == EXPECT_REQUIRED) begin
      tag_state[tag] = TAG_REQUIRED;
      live_required++;
    end else begin
      tag_state[tag] = TAG_OPTIONAL;
      live_optional++;
    end
  endtask

  task automatic request_driver();
    int record;
    logic [63:0] word;
    for (int s = 0; s < segment_count; s++) begin
      while (req_open <= s)
        next_clk_edge();
      for (int i = req_first[s]; i < req_last[s]; i++) begin
        record = req_items[i];

        if (record_op(record) == OP_IDLE) begin
          run_id++;
          run_position = 0;
          idle_active = 1'b1;
          repeat (int'(record_address(record))) next_clk_edge();
          idle_active = 1'b0;
          continue;
        end

        if (!(i == req_first[s] && first_after_reset_req) && rng_request.chance(req_gap_percent))
          repeat (rng_request.range(1, req_gap_max)) next_clk_edge();

        word = record_word(record);
        if (word[63:62] == 2'b00)
          register_group(i);
        req_valid <= 1'b1;
        req_data <= word;
        do
          next_clk_edge();
        while (!req_taken);
        req_valid <= 1'b0;
        req_data <= rng_request.bits();
      end
      req_done = s + 1;
    end
  endtask

  // result backpressure
  task automatic result_ready_driver();
    int stretch;
    stretch = 0;
    forever begin
      next_clk_edge();
      scan_in <= rng_result.bits()[7:0];
      if (drain_mode) begin
        res_ready <= 1'b1;
      end else if (stretch > 0) begin
        res_ready <= 1'b0;
        stretch--;
      end else if (rng_result.below(10000) < long_stretch_rate) begin
        stretch = rng_result.range(100, long_stretch_max);
        res_ready <= 1'b0;
      end else begin
        res_ready <= rng_result.chance(ready_percent);
      end
    end
  endtask

  // result matching
  task automatic take_result(logic [63:0] word, real present_time);
    logic [7:0] tag;
    tag = word[39:32];
    case (tag_state[tag])
      TAG_REQUIRED, TAG_OPTIONAL: begin
        if (tag_has_other[tag] && word === tag_other[tag])
          tag_took_other[tag] = 1'b1;
        else if (tag_has_other[tag] && word !== tag_word[tag])
          fail($sformatf("tag %02x: result %016x, expected %016x or %016x", tag, word, tag_word[tag], tag_other[tag]));
        else if (word !== tag_word[tag])
          fail($sformatf("tag %02x: result %016x, expected %016x", tag, word, tag_word[tag]));
        if (tag_state[tag] == TAG_REQUIRED)
          live_required--;
        else
          live_optional--;
        tag_state[tag] = TAG_DONE;
        if (tag_position[tag] >= 2) begin
          figure_run.push_back(tag_run[tag]);
          figure_time.push_back(present_time);
        end
      end
      TAG_DONE:
        fail($sformatf("second result for tag %02x: %016x", tag, word));
      TAG_DROPPED:
        fail($sformatf("optional result of tag %02x arrived after the core reset: %016x", tag, word));
      default:
        fail($sformatf("unexpected result %016x, no group with tag %02x is outstanding", word, tag));
    endcase
    results_taken++;
  endtask

  // core clock checks
  always @(negedge rst_n) begin
    core_fell = 1'b1;
    core_rise_edges = -1;
    core_fell_ing = 1'b1;
    core_low_ing_edges = 0;
  end

  always @(negedge rst_ing_n) begin
    ing_fell = 1'b1;
    ing_rise_edges = -1;
    ing_fell_since_sample = 1'b1;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
    ing_rise_edges = 0;
  end

  always @(posedge rst_ing_n)
    ing_rise_edges = 0;

  always @(posedge clk) begin
    bit in_reset;
    req_taken = req_valid && req_ready;
    in_reset = !rst_n || core_fell;
    core_fell = 1'b0;
    if (armed) begin
      if ($isunknown({req_ready, res_valid}))
        fail("req_ready or res_valid unknown");

      if (in_reset) begin
        if (req_ready)
          fail("req_ready high in a clk cycle with rst_n low");
        if (res_valid)
          fail("res_valid high in a clk cycle with rst_n low");
        res_held = 1'b0;
        req_held = 1'b0;
      end else begin
        if (core_rise_edges >= 0) begin
          core_rise_edges++;
          if (core_rise_edges <= 2 && (req_ready || res_valid)) begin
            fail($sformatf("req_ready or res_valid high in clk cycle %0d after rst_n rose", core_rise_edges));
          end else if (req_ready) begin
            core_rise_edges = -1;
          end else if (core_rise_edges > 32) begin
            fail("req_ready still low 32 clk cycles after rst_n rose");
            core_rise_edges = -1;
          end
        end

        if (res_held) begin
          if (!res_valid)
            fail("res_valid fell before the result was taken");
          else if (res_data !== res_held_data)
            fail($sformatf("res_data changed from %016x to %016x while held", res_held_data, res_data));
        end
        if (res_valid && !res_held)
          res_present_time = $realtime;
        if (res_valid && res_ready) begin
          take_result(res_data, res_present_time);
          stall_cycles = 0;
        end
        res_held = res_valid && !res_ready;
        res_held_data = res_data;

        if (req_held && (req_valid !== 1'b1 || req_data !== req_held_data))
          fail("request source dropped valid or changed data before the transfer");
        if (req_valid && req_ready) begin
          requests_taken++;
          stall_cycles = 0;
        end
        req_held = req_valid && !req_ready;
        req_held_data = req_data;
      end

      if (res_ready && !idle_active && (live_required + live_optional > 0 || req_valid || ing_valid))
        stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d clk cycles, %0d required and %0d optional results outstanding",
                       stall_cycles, live_required, live_optional));
        finish_run();
      end
    end
  end

  // ingest clock checks
  always @(posedge clk_ing) begin
    bit in_reset;
    bit core_low;
    ing_taken = ing_valid && ing_ready;
    in_reset = !rst_ing_n || ing_fell;
    ing_fell = 1'b0;
    core_low = !rst_n || core_fell_ing;
    core_fell_ing = 1'b0;
    if (core_low)
      core_low_ing_edges++;
    if (armed) begin
      if ($isunknown(ing_ready))
        fail("ing_ready unknown");
      if (in_reset && ing_ready)
        fail("ing_ready high in a clk_ing cycle with rst_ing_n low");
      if (core_low && core_low_ing_edges > 3 && ing_ready)
        fail($sformatf("ing_ready high at clk_ing edge %0d after rst_n fell", core_low_ing_edges));

      if (ing_rise_edges >= 0 && rst_n && rst_ing_n) begin
        ing_rise_edges++;
        if (ing_rise_edges <= 3 && ing_ready) begin
          fail($sformatf("ing_ready high in clk_ing cycle %0d after reset release", ing_rise_edges));
        end else if (ing_ready) begin
          ing_rise_edges = -1;
        end else if (ing_rise_edges > 10) begin
          fail("ing_ready still low 10 clk_ing cycles after reset release");
          ing_rise_edges = -1;
        end
      end

      // ing_ready is a clk_ing register, so it may change between edges only when rst_ing_n falls
      if (have_after_sample && !ing_fell_since_sample && ing_ready !== ing_ready_after)
        fail("ing_ready changed between clk_ing edges");

      if (in_reset || core_low) begin
        ing_held = 1'b0;
      end else begin
        if (ing_held && (ing_valid !== 1'b1 || {ing_addr, ing_data} !== ing_held_data))
          fail("ingest source dropped valid or changed data before the transfer");
        ing_held = ing_valid && !ing_ready;
        ing_held_data = {ing_addr, ing_data};
      end
      if (ing_valid && ing_ready && !in_reset) begin
        beats_taken++;
        last_beat_time = $realtime;
        stall_cycles = 0;
      end
    end
  end

  always @(posedge clk_ing) begin
    #(EDGE_MARGIN);
    ing_ready_after = ing_ready;
    have_after_sample = armed;
    ing_fell_since_sample = 1'b0;
  end

  // resets
  function automatic real reset_length();
    if (rng_reset.chance(40))
      return MIN_RESET;
    return MIN_RESET + 40.0 * rng_reset.fraction();
  endfunction

  task automatic drop_optional_results();
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_state[tag] == TAG_OPTIONAL) begin
        tag_state[tag] = TAG_DROPPED;
        live_optional--;
      end
    end
  endtask

  task automatic apply_reset(logic [7:0] op, int segment);
    bit core;
    bit ingest;
    int target;
    real core_length;
    real ing_length;
    real assert_time;
    real period;

    core = (op != OP_INGEST_RESET);
    ingest = (op != OP_CORE_RESET);

    while (req_done <= segment)
      @(posedge clk);

    // wait for required results first, because a core reset would drop them
    if (core) begin
      while (live_required > 0)
        @(posedge clk);
    end

    // moment of assertion
    if (ing_done <= segment && rng_reset.chance(70)) begin
      target = rng_reset.range(0, ing_last[segment] - ing_first[segment]);
      while (ing_done <= segment && beats_in_segment < target)
        @(posedge clk_ing);
      repeat (rng_reset.range(0, 6)) @(posedge clk_ing);
    end else begin
      case (rng_reset.below(3))
        0: repeat (rng_reset.range(0, 20)) @(posedge clk);
        1: repeat (rng_reset.range(20, 300)) @(posedge clk);
        default: repeat (rng_reset.range(300, 1500)) @(posedge clk);
      endcase
    end

    core_length = reset_length();
    ing_length = (op == OP_BOTH_RESETS && rng_reset.chance(50)) ? core_length : reset_length();

    // phase within the cycle, away from any edge at assertion and release
    if (core) begin
      @(posedge clk);
      period = clk_period;
    end else begin
      @(posedge clk_ing);
      period = ING_PERIOD;
    end
    for (int attempt = 0; attempt < 100; attempt++) begin
      assert_time = $realtime + period * (0.02 + 0.96 * rng_reset.fraction());
      if (!near_edge(assert_time)
          && !(core && near_edge(assert_time + core_length))
          && !(ingest && near_edge(assert_time + ing_length)))
        break;
    end
    #(assert_time - $realtime);

    if (core) begin
      rst_n = 1'b0;
      drop_optional_results();
    end
    if (ingest)
      rst_ing_n = 1'b0;
    ing_cut[segment] = 1'b1;

    // the next accesses wait with valid high until the ports reopen
    repeat (5) @(posedge clk_ing);
    while (ing_done <= segment)
      @(posedge clk_ing);
    run_id++;
    run_position = 0;
    first_after_reset_ing = 1'b1;
    first_after_reset_req = core;
    ing_open = segment + 2;
    req_open = segment + 2;

    fork
      if (core) begin
        #(assert_time + core_length - $realtime);
        rst_n = 1'b1;
      end
      if (ingest) begin
        #(assert_time + ing_length - $realtime);
        rst_ing_n = 1'b1;
      end
    join
  endtask

  task automatic initial_reset();
    real assert_time;
    real core_length;
    real ing_length;
    assert_time = $realtime + 0.5 + 2.0 * rng_reset.fraction();
    core_length = reset_length() + 20.0 * rng_reset.fraction();
    ing_length = reset_length();
    #(assert_time - $realtime);
    rst_n = 1'b0;
    rst_ing_n = 1'b0;
    armed = 1'b1;
    repeat (5) @(posedge clk_ing);
    first_after_reset_ing = 1'b1;
    first_after_reset_req = 1'b1;
    ing_open = 1;
    req_open = 1;
    fork
      begin
        #(assert_time + core_length - $realtime);
        rst_n = 1'b1;
      end
      begin
        #(assert_time + ing_length - $realtime);
        rst_ing_n = 1'b1;
      end
    join
  endtask

  // reset pins straight to the logic in test mode, before the functional reset
  task automatic test_mode_reset();
    real assert_time;
    real release_time;
    int core_edges;
    int ing_edges;

    test_mode = 1'b1;
    assert_time = $realtime + 1.0;
    while (near_edge(assert_time))
      assert_time += 0.05;
    #(assert_time - $realtime);
    rst_n = 1'b0;
    rst_ing_n = 1'b0;
    repeat (3) @(posedge clk);
    #(clk_period / 2.0);
    if (req_ready !== 1'b0 || res_valid !== 1'b0 || ing_ready !== 1'b0)
      fail("a port is open with test_mode 1 and both reset pins low");

    release_time = assert_time + MIN_RESET;
    while (near_edge(release_time))
      release_time += 0.05;
    #(release_time - $realtime);
    rst_n = 1'b1;
    rst_ing_n = 1'b1;

    // without the synchronizers each port opens two cycles earlier than in functional mode
    core_edges = 0;
    ing_edges = 0;
    fork
      begin
        do begin
          @(posedge clk);
          core_edges++;
        end while (req_ready !== 1'b1 && core_edges < 10);
      end
      begin
        do begin
          @(posedge clk_ing);
          ing_edges++;
        end while (ing_ready !== 1'b1 && ing_edges < 10);
      end
    join
    if (core_edges > 2)
      fail($sformatf("req_ready rose in clk cycle %0d after rst_n rose with test_mode 1, 2 at most", core_edges));
    if (ing_edges > 2)
      fail($sformatf("ing_ready rose in clk_ing cycle %0d after rst_ing_n rose with test_mode 1, 2 at most", ing_edges));

    // the synchronizers have released by now, so leaving test mode changes no reset
    repeat (3) @(posedge clk_ing);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
  endtask

  task automatic barrier(int segment);
    while (req_done <= segment || ing_done <= segment)
      @(posedge clk);
    while (live_required + live_optional > 0)
      @(posedge clk);
    while ($realtime - last_beat_time < BARRIER_IDLE_CYCLES * clk_period)
      @(posedge clk);
  endtask

  // throughput
  task automatic report_throughput();
    int best_run;
    int best_count;
    int count;
    int steps;
    real t [$];
    real total;
    real cycles;

    best_run = -1;
    best_count = 0;
    foreach (figure_run[i]) begin
      count = 0;
      foreach (figure_run[j])
        if (figure_run[j] == figure_run[i])
          count++;
      if (count > best_count) begin
        best_count = count;
        best_run = figure_run[i];
      end
    end
    foreach (figure_run[i])
      if (figure_run[i] == best_run)
        t.push_back(figure_time[i]);

    if (t.size() < 9) begin
      fail($sformatf("only %0d eight-member results with both contexts busy, 9 needed", t.size()));
      return;
    end
    steps = (t.size() - 1) / 2;
    total = 0.0;
    for (int n = 0; n + 2 * steps < t.size(); n++)
      total += (t[n + 2 * steps] - t[n]) / (2.0 * steps);
    cycles = total / (t.size() - 2 * steps) / clk_period;
    $display("throughput over %0d results, m = %0d", t.size(), steps);
    $display("FIGURE cycles_per_group %0.1f", cycles);
    if (cycles > MAX_CYCLES_PER_GROUP)
      fail($sformatf("%0.1f cycles per group, above %0d", cycles, MAX_CYCLES_PER_GROUP));
  endtask

  // single-member groups, scored as the reference model scores them
  function automatic int sign_count(logic [15:0] value);
    logic [14:0] magnitude;
    magnitude = value[15] ? ~value[14:0] : value[14:0];
    for (int b = 14; b >= 0; b--)
      if (magnitude[b])
        return 14 - b;
    return 15;
  endfunction

  function automatic int beat_count(logic [127:0] data);
    int count;
    count = 15;
    for (int c = 0; c < 8; c++)
      if (sign_count(data[16*c +: 16]) < count)
        count = sign_count(data[16*c +: 16]);
    return count;
  endfunction

  function automatic int user_exponent(int user);
    return user_committed[user] < user_running[user] ? user_committed[user] : user_running[user];
  endfunction

  // the 37-bit lane sums of squares cannot wrap, so one plain sum stands for them
  function automatic longint channel_energy(int user, int exponent, int new_quad, logic [127:0] new_data);
    longint total;
    logic [127:0] data;
    logic signed [15:0] part;
    int shift;
    shift = exponent - 4;
    total = 0;
    for (int quad = 0; quad < 16; quad++) begin
      data = (quad == new_quad) ? new_data : user_quad[user][quad];
      for (int c = 0; c < 8; c++) begin
        part = data[16*c +: 16];
        if (shift >= 0)
          part = part <<< shift;
        else
          part = part >>> -shift;
        total += longint'(part) * longint'(part);
      end
    end
    return total;
  endfunction

  function automatic int rate_term(longint energy, int shift);
    logic [63:0] bits;
    logic [127:0] product;
    logic [127:0] scaled;
    logic [127:0] sum;
    int top;
    int position;
    if (energy == 0 || PHASE_SNR_MANT == 0)
      return 0;
    bits = energy;
    top = 63;
    while (!bits[top])
      top--;
    product = (top >= 15) ? 128'(bits) >> (top - 15) : 128'(bits) << (15 - top);
    product = product * 128'(PHASE_SNR_MANT);

    position = top - 15 - 2 * shift - int'(PHASE_SNR_SHIFT) + 16;
    if (position > 90)
      scaled = '1;
    else if (position >= 0)
      scaled = product << position;
    else if (position > -100)
      scaled = product >> -position;
    else
      scaled = '0;
    if (scaled >= (128'(1) << 64) - (128'(1) << 16))
      sum = (128'(1) << 64) - 128'(1);
    else
      sum = (128'(1) << 16) + scaled;

    top = 127;
    while (!sum[top])
      top--;
    return (top - 16) * 256 + log_table[int'((sum >> (top - 8)) & 128'hff)];
  endfunction

  function automatic logic [63:0] single_result(logic [7:0] tag, int user, int exponent, int new_quad,
                                                logic [127:0] new_data);
    int term;
    term = rate_term(channel_energy(user, exponent, new_quad, new_data), exponent - 4);
    return {24'd0, tag, 8'd0, 24'(term)};
  endfunction

  function automatic logic [63:0] single_group(int user, logic [7:0] tag);
    return {2'b00, 6'd0, tag, 5'd0, 3'd0, 35'd0, 5'(user)};
  endfunction

  // requests and beats of the closing phases
  task automatic settle();
    while (live_required + live_optional > 0)
      next_clk_edge();
    while ($realtime - last_beat_time < BARRIER_IDLE_CYCLES * clk_period)
      next_clk_edge();
  endtask

  function automatic logic [7:0] next_tag();
    phase_tag = (phase_tag + 1) % 256;
    return 8'(phase_tag);
  endfunction

  task automatic expect_result(logic [7:0] tag, logic [63:0] word, bit has_other, logic [63:0] other);
    if (tag_state[tag] == TAG_REQUIRED || tag_state[tag] == TAG_OPTIONAL)
      fail($sformatf("tag %02x reused while its result is outstanding", tag));
    tag_state[tag] = TAG_REQUIRED;
    tag_word[tag] = word;
    tag_has_other[tag] = has_other;
    tag_other[tag] = other;
    tag_took_other[tag] = 1'b0;
    tag_run[tag] = -1;
    tag_position[tag] = -1;
    live_required++;
  endtask

  task automatic send_request(logic [63:0] word, output real taken);
    req_valid <= 1'b1;
    req_data <= word;
    do
      next_clk_edge();
    while (!req_taken);
    taken = $realtime - DRIVE_DELAY;
    req_valid <= 1'b0;
    req_data <= rng_phase.bits();
  endtask

  function automatic void track_beat(int user, int quad, logic [127:0] data);
    int count;
    count = beat_count(data);
    user_quad[user][quad] = data;
    if (quad == 0 || count < user_running[user])
      user_running[user] = count;
    if (quad == 15)
      user_committed[user] = user_running[user];
    else if (quad != 0 && count < user_committed[user])
      user_committed[user] = count;
  endfunction

  task automatic send_beat(int user, int quad, logic [127:0] data);
    ing_valid <= 1'b1;
    ing_addr <= {5'(user), 4'(quad)};
    ing_data <= data;
    do
      next_ing_edge();
    while (!ing_taken);
    ing_valid <= 1'b0;
    ing_addr <= rng_phase.bits()[8:0];
    ing_data <= {rng_phase.bits(), rng_phase.bits()};
    track_beat(user, quad, data);
  endtask

  task automatic load_user(int user);
    for (int quad = 0; quad < 16; quad++)
      send_beat(user, quad, user_quad[user][quad]);
  endtask

  function automatic logic [127:0] random_beat(int low, int high);
    logic [127:0] data;
    int magnitude;
    for (int c = 0; c < 8; c++) begin
      magnitude = rng_phase.range(low, high);
      data[16*c +: 16] = rng_phase.chance(50) ? 16'(-magnitude) : 16'(magnitude);
    end
    return data;
  endfunction

  // One beat rewrites a quad of the trial user while a single-member group on that user is in flight.
  // The result must be the old channel with its exponent or the new one with its own; a pilot group
  // goes first, so the trial group is accepted in the first cycle of the pilot's slot and the beat
  // sweeps across the trial group's first pass.
  task automatic reload_trials(int steady, int moving);
    logic [127:0] fresh;
    logic [127:0] kept;
    logic [7:0] pilot_tag;
    logic [7:0] trial_tag;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int new_running;
    int new_exponent;
    int old_count;
    int new_count;
    real taken;
    real beat_time;

    old_count = 0;
    new_count = 0;
    for (int trial = 0; trial < RELOAD_TRIALS; trial++) begin
      fresh = random_beat(12000, 16000);
      kept = user_quad[moving][RELOAD_QUAD];
      new_running = beat_count(fresh) < user_running[moving] ? beat_count(fresh) : user_running[moving];
      new_exponent = new_running < user_committed[moving] ? new_running : user_committed[moving];

      pilot_tag = next_tag();
      trial_tag = next_tag();
      old_word = single_result(trial_tag, moving, user_exponent(moving), -1, '0);
      new_word = single_result(trial_tag, moving, new_exponent, RELOAD_QUAD, fresh);
      if (old_word == new_word)
        fail($sformatf("reload trial %0d: the old and the new channel give one result", trial));
      expect_result(pilot_tag, single_result(pilot_tag, steady, user_exponent(steady), -1, '0), 1'b0, '0);
      expect_result(trial_tag, old_word, 1'b1, new_word);

      send_request(single_group(steady, pilot_tag), taken);
      send_request(single_group(moving, trial_tag), taken);
      beat_time = taken + 2.0 * trial * clk_period;
      while ($realtime < beat_time)
        next_ing_edge();
      send_beat(moving, RELOAD_QUAD, fresh);
      settle();
      if (tag_took_other[trial_tag])
        new_count++;
      else
        old_count++;

      user_quad[moving][RELOAD_QUAD] = kept;
      load_user(moving);
      settle();
    end
    $display("reload in flight: %0d trials, %0d scored the old channel and %0d the new one",
             RELOAD_TRIALS, old_count, new_count);
  endtask

  // Groups on one user in consecutive slots hold the head beat of that user, so a burst of its beats
  // fills the queue. The burst rewrites the data that the user holds, so every result stays fixed.
  task automatic queue_stall(int user);
    logic [7:0] tags [STALL_GROUPS];
    real taken;
    real write_time;
    real edge_time;
    int quad;
    int edges;
    int after_write;
    int rise_edges;
    int fall_beats;
    bit near_write;
    bit rose;
    real gap;

    // start from an even count of beats, so the read pointer is odd while the burst is held
    if (beats_taken % 2 != 0)
      send_beat(user, 1, user_quad[user][1]);
    settle();

    stall_sent = 0;
    for (int g = 0; g < STALL_GROUPS; g++) begin
      tags[g] = next_tag();
      expect_result(tags[g], single_result(tags[g], user, user_exponent(user), -1, '0), 1'b0, '0);
    end
    fork
      begin
        for (int g = 0; g < STALL_GROUPS; g++) begin
          send_request(single_group(user, tags[g]), taken);
          stall_taken[g] = taken;
          stall_sent = g + 1;
        end
      end
      begin
        while (stall_sent < 2)
          next_clk_edge();
        next_ing_edge();

        quad = 0;
        edges = 0;
        after_write = 0;
        rise_edges = 0;
        fall_beats = 0;
        near_write = 1'b0;
        rose = 1'b0;
        ing_valid <= 1'b1;
        ing_addr <= {5'(user), 4'd0};
        ing_data <= user_quad[user][0];
        while (quad < 16) begin
          next_ing_edge();
          edges++;
          if (ing_taken) begin
            quad++;
            if (fall_beats == 0 && !ing_ready)
              fall_beats = quad;
            if (quad < 16) begin
              ing_addr <= {5'(user), 4'(quad)};
              ing_data <= user_quad[user][quad];
            end
          end

          if (edges == HEAD_EDGES && $realtime - DRIVE_DELAY > stall_taken[0] + (HOLD_END_CYCLES - 1) * clk_period)
            fail("stalled burst: the first group's hold ended before the head beat was seen at the head");

          if (edges <= QUEUE_BEATS) begin
            if (!ing_taken)
              fail($sformatf("stalled burst: no beat accepted at clk_ing edge %0d, %0d expected in a row",
                             edges, QUEUE_BEATS));
            if (ing_ready !== (edges < QUEUE_BEATS))
              fail($sformatf("stalled burst: ing_ready %b after clk_ing edge %0d, falling after edge %0d expected",
                             ing_ready, edges, QUEUE_BEATS));
          end else if (!rose) begin
            // The head beat waits through the first group's hold, and the second group's hold still
            // applies when it ends. The slot after the second group's is left idle, so that hold is the
            // last, and the beat leaves HOLD_END_CYCLES clk edges after the second group was accepted.
            edge_time = $realtime - DRIVE_DELAY;
            write_time = stall_taken[1] + HOLD_END_CYCLES * clk_period;
            if (edge_time > write_time - EDGE_MARGIN && edge_time < write_time + EDGE_MARGIN)
              near_write = 1'b1;
            if (edge_time > write_time)
              after_write++;
            if (ing_ready === 1'b1) begin
              rose = 1'b1;
              rise_edges = after_write;
              if (after_write != READY_RISE_EDGES && !(near_write && after_write == READY_RISE_EDGES + 1))
                fail($sformatf("stalled burst: ing_ready rose at clk_ing edge %0d after the head beat's write, %0d expected",
                               after_write, READY_RISE_EDGES));
            end else if (ing_taken) begin
              fail($sformatf("stalled burst: beat accepted at clk_ing edge %0d with ing_ready low", edges));
            end else if (after_write > READY_RISE_EDGES + 1) begin
              fail($sformatf("stalled burst: ing_ready still low %0d clk_ing edges after the head beat's write",
                             after_write));
              rose = 1'b1;
            end
          end
        end
        ing_valid <= 1'b0;
        ing_addr <= rng_phase.bits()[8:0];
        ing_data <= {rng_phase.bits(), rng_phase.bits()};
        $display("stalled burst: ing_ready fell after beat %0d and rose at clk_ing edge %0d after the head beat's write",
                 fall_beats, rise_edges);
      end
    join

    // the slot of the third group's first pass is left idle
    gap = (stall_taken[STALL_GROUPS - 1] - stall_taken[STALL_GROUPS - 2]) / clk_period;
    if (gap < 2 * SLOT_CYCLES - 0.5 || gap > 2 * SLOT_CYCLES + 0.5)
      fail($sformatf("stalled burst: the last group was accepted %0.1f clk cycles after the one before, %0d expected",
                     gap, 2 * SLOT_CYCLES));
    settle();
  endtask

  // Back-to-back single-member groups keep a hold on the chain user in every slot. One beat for that
  // user and one for another user behind it are sent within two slots of the third group's
  // acceptance, and a group on the other user joins the chain once its beat is 256 clk cycles old.
  // The beats and both outcomes of each user come from the hold case.
  task automatic hold_chain();
    logic [127:0] beat_record [2];
    int users [2];
    logic [63:0] old_word [2];
    logic [63:0] new_word [2];
    logic [7:0] tags [CHAIN_GROUPS];
    int member [CHAIN_GROUPS];
    real accepted [CHAIN_GROUPS];
    real beat_time [2];
    real write_limit;
    real since;
    real gap;
    int beats_sent;
    int chain_sent;
    int other_group;
    int first_new;
    int lost_slots;
    real taken;

    // beats of the third segment, new words of the fourth and old words of the sixth
    if (segment_count != 7 || ing_last[2] - ing_first[2] != 2 || req_last[3] - req_first[3] != 2
        || req_last[5] - req_first[5] != 2)
      case_error("the hold case does not have the layout of its generator");
    for (int i = 0; i < 2; i++) begin
      beat_record[i] = ing_items[ing_first[2] + i];
      users[i] = int'(record_address(beat_record[i])[8:4]);
      new_word[i] = req_expect_word[req_first[3] + i];
      old_word[i] = req_expect_word[req_first[5] + i];
      if (int'(record_word(req_items[req_first[3] + i])[4:0]) != users[i]
          || int'(record_word(req_items[req_first[5] + i])[4:0]) != users[i])
        case_error("a group of the hold case is not on the user of its beat");
      if (new_word[i][23:0] == old_word[i][23:0])
        case_error($sformatf("user %0d scores the same with the old and the new beat", users[i]));
    end

    for (int tag = 0; tag < 256; tag++)
      tag_state[tag] = TAG_FREE;
    phase_tag = rng_phase.below(256);
    drain_mode = 1'b1;
    beats_sent = 0;
    chain_sent = 0;
    other_group = -1;
    next_clk_edge();

    fork
      begin
        for (int g = 0; g < CHAIN_GROUPS; g++) begin
          member[g] = 0;
          if (other_group < 0 && beats_sent == 2
              && $realtime - beat_time[1] >= BARRIER_IDLE_CYCLES * clk_period) begin
            member[g] = 1;
            other_group = g;
          end
          tags[g] = next_tag();
          expect_result(tags[g], {old_word[member[g]][63:40], tags[g], old_word[member[g]][31:0]}, 1'b1,
                        {new_word[member[g]][63:40], tags[g], new_word[member[g]][31:0]});
          send_request(single_group(users[member[g]], tags[g]), taken);
          accepted[g] = taken;
          chain_sent = g + 1;
        end
      end
      begin
        while (chain_sent < 3)
          next_clk_edge();
        repeat (rng_phase.below(2 * SLOT_CYCLES)) next_clk_edge();
        next_ing_edge();
        for (int i = 0; i < 2; i++) begin
          ing_valid <= 1'b1;
          ing_addr <= record_address(beat_record[i])[8:0];
          ing_data <= record_data(beat_record[i]);
          do
            next_ing_edge();
          while (!ing_taken);
          beat_time[i] = $realtime - DRIVE_DELAY;
          beats_sent = i + 1;
        end
        ing_valid <= 1'b0;
        ing_addr <= rng_phase.bits()[8:0];
        ing_data <= {rng_phase.bits(), rng_phase.bits()};
      end
    join
    settle();

    // The chain user's beat is at the head by the sixth clk_ing edge from its own. Until the other user's group,
    // every group is on the chain user, so the slot after the beat's second hold is left idle, and the beat leaves
    // at most WAIT_LIMIT clk cycles after the first hold that it waits through has started (Isabela-GRE
    // interface, Ingest queue).
    write_limit = beat_time[0] + (HEAD_EDGES - 1) * ING_PERIOD + WAIT_LIMIT * clk_period;
    first_new = -1;
    lost_slots = 0;
    if (other_group < 0)
      fail("hold chain: no group on the other user joined the chain");
    for (int g = 0; g < CHAIN_GROUPS; g++) begin
      since = (accepted[g] - beat_time[1]) / clk_period;
      if (!tag_took_other[tags[g]]) begin
        if (accepted[g] > beat_time[1] && since >= BARRIER_IDLE_CYCLES)
          fail($sformatf("hold chain: group %0d on user %0d, accepted %0.1f clk cycles after the last beat, scored the old channel",
                         g, users[member[g]], since));
        else if (member[g] == 0 && accepted[g] >= write_limit)
          fail($sformatf("hold chain: group %0d, accepted %0.1f clk cycles after the chain user's beat, scored the old channel, so the beat waited longer than %0d clk cycles",
                         g, (accepted[g] - beat_time[0]) / clk_period, WAIT_LIMIT));
        else if (member[g] == 0 && first_new >= 0)
          fail($sformatf("hold chain: group %0d scored the old channel after group %0d scored the new one", g, first_new));
      end else if (member[g] == 0 && first_new < 0) begin
        first_new = g;
      end

      // one slot lost for the held beat, and none for any other
      if (g >= 2) begin
        gap = (accepted[g] - accepted[g - 1]) / clk_period;
        if (gap > 2 * SLOT_CYCLES - 0.5 && gap < 2 * SLOT_CYCLES + 0.5
            && accepted[g] > beat_time[0] && accepted[g] < write_limit + SLOT_CYCLES * clk_period)
          lost_slots++;
        else if (gap < SLOT_CYCLES - 0.5 || gap > SLOT_CYCLES + 0.5)
          fail($sformatf("hold chain: group %0d accepted %0.1f clk cycles after group %0d", g, gap, g - 1));
      end
    end
    if (lost_slots != 1)
      fail($sformatf("hold chain: %0d slots lost while the chain user's beat waited, 1 expected", lost_slots));
    if (first_new >= 0)
      $display("hold chain: user %0d scored its new channel from group %0d, accepted %0.1f clk cycles after its beat",
               users[0], first_new, (accepted[first_new] - beat_time[0]) / clk_period);
    if (other_group >= 0)
      $display("hold chain: user %0d's group was accepted %0.1f clk cycles after its beat and scored the %s channel",
               users[1], (accepted[other_group] - beat_time[1]) / clk_period,
               tag_took_other[tags[other_group]] ? "new" : "old");
  endtask

  task automatic closing_phases();
    int steady;
    int moving;
    real taken;

    // user 31 is left out, so that no user of these phases matches a reset value of all ones
    steady = rng_phase.below(31);
    moving = (steady + 1 + rng_phase.below(30)) % 31;
    for (int tag = 0; tag < 256; tag++)
      tag_state[tag] = TAG_FREE;
    phase_tag = rng_phase.below(256);
    drain_mode = 1'b1;
    next_clk_edge();

    send_request({2'b01, 40'd0, PHASE_SNR_SHIFT, PHASE_SNR_MANT}, taken);
    for (int quad = 0; quad < 16; quad++) begin
      user_quad[steady][quad] = random_beat(0, 1 << rng_phase.range(8, 14));
      user_quad[moving][quad] = random_beat(0, 127);
    end
    load_user(steady);
    load_user(moving);
    settle();

    reload_trials(steady, moving);
    queue_stall(steady);
  endtask

  // traffic shape
  task automatic choose_traffic();
    light_traffic = (test_name == "workload" || test_name == "offset");
    if (light_traffic) begin
      ing_gap_percent = rng_setup.range(0, 10);
      ing_gap_max = 3;
      req_gap_percent = rng_setup.range(0, 10);
      req_gap_max = 4;
      ready_percent = rng_setup.range(90, 100);
      long_stretch_rate = 0;
      long_stretch_max = 100;
    end else begin
      case (rng_setup.below(4))
        0: ing_gap_percent = 0;
        1: ing_gap_percent = 10;
        2: ing_gap_percent = 30;
        default: ing_gap_percent = 60;
      endcase
      ing_gap_max = rng_setup.range(1, 8);
      case (rng_setup.below(3))
        0: req_gap_percent = 0;
        1: req_gap_percent = 15;
        default: req_gap_percent = 40;
      endcase
      req_gap_max = rng_setup.range(1, 12);
      case (rng_setup.below(4))
        0: ready_percent = 100;
        1: ready_percent = 80;
        2: ready_percent = 50;
        default: ready_percent = 25;
      endcase
      long_stretch_rate = 2 + rng_setup.below(4);
      long_stretch_max = rng_setup.range(300, 2000);
    end
  endtask

  task automatic seed_streams();
    rng_setup = new(seed, 0);
    rng_ingest = new(seed, 1);
    rng_request = new(seed, 2);
    rng_result = new(seed, 3);
    rng_reset = new(seed, 4);
    rng_phase = new(seed, 5);
  endtask

  // The watchdog of a part falls silent once the next part starts, whose own limit counts from its start.
  task automatic start_watchdog();
    real limit;
    int part;
    limit = 2000.0 + 12.0 * beat_total + clk_period * (1800.0 * group_total + real'(idle_total)
            + 3000.0 * (segment_count + reset_total));
    if (!light_traffic)
      limit = limit * 3.0;
    if (test_name == "ingest" || test_name == "hold")
      limit += PHASE_TIME;
    part = part_number;
    fork
      begin
        #(limit);
        if (part == part_number) begin
          fail($sformatf("watchdog: %s ran longer than %0.0f ns", test_name, limit));
          finish_run();
        end
      end
    join_none
  endtask

  task automatic start_case();
    choose_traffic();
    load_case();
    $display("case %s: %0d records, %0d beats, %0d groups, %0d resets, seed %0d, clk %0.4f ns",
             case_path, record_count, beat_total, group_total, reset_total, seed, clk_period);
    $display("phases: clk %0.3f ns, clk_ing %0.3f ns; gaps: ingest %0d%%, request %0d%%; res_ready %0d%%, long stretches %0d",
             clk_start, ing_start, ing_gap_percent, req_gap_percent, ready_percent, long_stretch_rate);
    start_watchdog();
  endtask

  // progress and expected results, as each part starts
  task automatic clear_part();
    ing_open = 0;
    req_open = 0;
    ing_done = 0;
    req_done = 0;
    beats_in_segment = 0;
    first_after_reset_ing = 1'b0;
    first_after_reset_req = 1'b0;
    idle_active = 1'b0;
    drain_mode = 1'b0;
    live_required = 0;
    live_optional = 0;
    results_taken = 0;
    beats_taken = 0;
    requests_taken = 0;
    run_id = 0;
    run_position = 0;
    stall_cycles = 0;
    figure_run.delete();
    figure_time.delete();
    for (int tag = 0; tag < 256; tag++) begin
      tag_state[tag] = TAG_FREE;
      tag_word[tag] = '0;
      tag_other[tag] = '0;
      tag_has_other[tag] = 1'b0;
      tag_took_other[tag] = 1'b0;
      tag_run[tag] = -1;
      tag_position[tag] = -1;
    end
    for (int user = 0; user < 32; user++) begin
      user_running[user] = 0;
      user_committed[user] = 0;
    end
  endtask

  task automatic play_case();
    for (int s = 0; s < segment_count; s++) begin
      case (segment_op[s])
        OP_BARRIER: begin
          barrier(s);
          for (int tag = 0; tag < 256; tag++)
            tag_state[tag] = TAG_FREE;
          run_id++;
          run_position = 0;
          first_after_reset_ing = 1'b0;
          first_after_reset_req = 1'b0;
          ing_open = s + 2;
          req_open = s + 2;
        end
        OP_END: begin
          barrier(s);
        end
        default: begin
          apply_reset(segment_op[s], s);
        end
      endcase
    end

    if (test_name == "ingest")
      closing_phases();
    else if (test_name == "hold")
      hold_chain();

    // late or extra results
    drain_mode = 1'b1;
    repeat (1500) @(posedge clk);
    if (live_required + live_optional != 0)
      fail($sformatf("%0d required and %0d optional results never arrived", live_required, live_optional));

    $display("taken: %0d beats, %0d requests, %0d results", beats_taken, requests_taken, results_taken);
    if (light_traffic)
      report_throughput();
  endtask

  // main sequence
  initial begin
    clk = 1'b0;
    clk_ing = 1'b0;
    rst_n = 1'b1;
    rst_ing_n = 1'b1;
    ing_valid = 1'b0;
    ing_addr = '0;
    ing_data = '0;
    req_valid = 1'b0;
    req_data = '0;
    res_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    last_beat_time = 0.0;
    part_number = 0;
    armed = 1'b0;
    fail_count = 0;
    core_fell = 1'b0;
    core_fell_ing = 1'b0;
    ing_fell = 1'b0;
    ing_fell_since_sample = 1'b0;
    core_rise_edges = -1;
    ing_rise_edges = -1;
    core_low_ing_edges = 0;
    res_held = 1'b0;
    res_held_data = '0;
    res_present_time = 0.0;
    req_held = 1'b0;
    req_held_data = '0;
    ing_held = 1'b0;
    ing_held_data = '0;
    have_after_sample = 1'b0;
    ing_taken = 1'b0;
    req_taken = 1'b0;
    ing_ready_after = 1'b0;
    clear_part();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;

    seed_streams();
    for (int f = 0; f < 256; f++)
      log_table[f] = int'($floor(256.0 * $ln(1.0 + f / 256.0) / $ln(2.0) + 0.5));

    // clock phases from the seed
    clk_start = 0.1 + clk_period * rng_setup.fraction();
    ing_start = 0.1 + ING_PERIOD * rng_setup.fraction();

    start_case();

    fork
      run_clock();
      run_ingest_clock();
      result_ready_driver();
      ingest_driver();
      request_driver();
    join_none

    test_mode_reset();
    initial_reset();
    play_case();

    // The second case replays from both resets with the streams of a run of its own name, so its traffic,
    // closing phase and watchdog are those of that run. The clocks keep their phases, whose two draws are
    // dropped, and the test-mode reset is not repeated.
    if (fail_count == 0 && $value$plusargs("then=%s", test_name)) begin
      part_number++;
      clear_part();
      seed_streams();
      void'(rng_setup.fraction());
      void'(rng_setup.fraction());
      start_case();
      fork
        ingest_driver();
        request_driver();
      join_none
      initial_reset();
      play_case();
    end
    finish_run();
  end

endmodule
