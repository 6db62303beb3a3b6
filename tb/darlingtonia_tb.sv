// Darlingtonia-HIST testbench

`timescale 1ns/1ps

package darlingtonia_bench_pkg;

  localparam int ROWS_PER_BANK = 1024;
  localparam int MAX_BINS = 10240;
  localparam int SAMPLE_INDEX_MAX = (1 << 18) - 1;
  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;

  // Register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_EVENTS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_PUSHES = 7'h05;
  localparam logic [6:0] REG_START_DELAY = 7'h06;
  localparam logic [6:0] REG_BIN_WIDTH = 7'h07;
  localparam logic [6:0] REG_BASELINE = 7'h08;
  localparam logic [6:0] REG_THRESHOLD = 7'h09;
  localparam logic [6:0] REG_RECORDS = 7'h0A;
  localparam logic [6:0] REG_DROPPED = 7'h0B;
  localparam logic [6:0] REG_RECIPROCAL = 7'h0C;
  localparam logic [6:0] REG_RECIP_SHIFT = 7'h0D;

  // States, status and event bits
  localparam int STATE_IDLE = 0;
  localparam int STATE_CLEARING = 1;
  localparam int STATE_ACCUMULATING = 2;
  localparam int STATE_READOUT = 3;
  localparam logic [31:0] STATUS_BIST = 32'h08;
  localparam logic [31:0] EVENT_READOUT_DONE = 32'h01;
  localparam logic [31:0] EVENT_LOCKED_WRITE = 32'h02;
  localparam logic [31:0] EVENT_PUSHES_ZERO = 32'h04;
  localparam logic [31:0] EVENT_START_REFUSED = 32'h08;
  localparam logic [31:0] EVENT_FIFO_OVERFLOW = 32'h10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN = 4'h2;
  localparam logic [3:0] IR_BIST_CTRL = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h10D4_7001;

  typedef logic [24:0] word_list_t[$];
  typedef logic [5:0] sample_list_t[$];

  function automatic logic [5:0] subtract_baseline(logic [5:0] sample, logic [5:0] baseline);
    return (sample > baseline) ? sample - baseline : 6'd0;
  endfunction

  // Arrivals of one word from the sample before it, the first sample after it and the trend
  // A flat run keeps the trend of the last change, so rising carries across words and records
  function automatic logic [3:0] find_arrivals(input logic [5:0] earlier, input logic [23:0] data,
                                               input logic [5:0] later, input logic [5:0] baseline,
                                               input logic [5:0] threshold, inout bit rising);
    logic [5:0] values [6];
    logic [3:0] mask;
    values[0] = earlier;
    for (int lane = 0; lane < 4; lane++) values[lane + 1] = subtract_baseline(data[lane * 6 +: 6], baseline);
    values[5] = later;
    mask = '0;
    for (int lane = 1; lane <= 4; lane++) begin
      if (values[lane] != values[lane - 1]) rising = values[lane] > values[lane - 1];
      if (values[lane] > threshold && rising && values[lane] > values[lane + 1]) mask[lane - 1] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  function automatic logic [31:0] reciprocal_of(int unsigned pushes);
    longint unsigned numerator;
    numerator = (64'd1 << (bit_length(64'(pushes)) + 31)) - 1;
    return 32'(numerator / 64'(pushes));
  endfunction

  function automatic int popcount4(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [24:0] make_word(logic [5:0] lane0, logic [5:0] lane1, logic [5:0] lane2,
                                            logic [5:0] lane3, bit push);
    return {push, lane3, lane2, lane1, lane0};
  endfunction

  // Errors and the verdict
  class BenchLog;
    int errors;
    string first;

    function new();
      errors = 0;
      first = "";
    endfunction

    function void error(string message);
      if (errors >= 20) return;
      $display("[%0.1f ns] ERROR %s", $realtime, message);
      if (errors == 0) first = message;
      errors++;
      if (errors >= 20) begin
        $display("BENCH FAIL %s (%0d errors)", first, errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction
  endclass

  // Deterministic random numbers (xorshift)
  class BenchRandom;
    int unsigned state;

    function new(int unsigned seed);
      state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Sample words for the ADC side
  class WordSource;
    BenchRandom random;

    function new(BenchRandom generator);
      random = generator;
    endfunction

    // Pack samples into words, with push_in high on the first push_words words
    function word_list_t from_samples(sample_list_t samples, int push_words);
      word_list_t words;
      int count;
      count = (samples.size() + 3) / 4;
      for (int index = 0; index < count; index++) begin
        logic [5:0] lane [4];
        for (int position = 0; position < 4; position++)
          lane[position] = (index * 4 + position < samples.size()) ? samples[index * 4 + position] : 6'd0;
        words.push_back(make_word(lane[0], lane[1], lane[2], lane[3], index < push_words));
      end
      return words;
    endfunction

    // Saw pattern with a peak on every other sample: the densest arrivals the rules allow
    function word_list_t saw_record(int count, bit push);
      word_list_t words;
      bit phase;
      phase = random.next() >= 32'h8000_0000;
      for (int index = 0; index < count; index++) begin
        logic [5:0] lane [4];
        if (index > 0 && random.range(0, 127) == 0) phase = !phase;
        for (int position = 0; position < 4; position++)
          lane[position] = ((position & 1) != int'(phase)) ? 6'(random.range(6, 63)) : 6'(random.range(0, 5));
        words.push_back(make_word(lane[0], lane[1], lane[2], lane[3], push && index == 0));
      end
      return words;
    endfunction

    // Weighted sample values make threshold and baseline edges, plateaus and extremes common
    function logic [5:0] weighted_sample(logic [5:0] previous, logic [5:0] baseline, logic [5:0] threshold);
      int pick;
      int level;
      pick = random.range(0, 99);
      if (pick < 25) level = int'(baseline) + int'(threshold) + random.range(0, 3) - 1;
      else if (pick < 40) level = int'(previous);
      else if (pick < 50) level = int'(baseline) + random.range(0, 2) - 1;
      else if (pick < 55) level = 63;
      else if (pick < 62) level = 0;
      else level = random.range(0, 63);
      if (level < 0) level = 0;
      if (level > 63) level = 63;
      return 6'(level);
    endfunction

    function word_list_t weighted_record(int count, int push_words, logic [5:0] baseline, logic [5:0] threshold);
      sample_list_t samples;
      logic [5:0] previous;
      previous = '0;
      for (int index = 0; index < count * 4; index++) begin
        previous = weighted_sample(previous, baseline, threshold);
        samples.push_back(previous);
      end
      return from_samples(samples, push_words);
    endfunction
  endclass

  // Reference model of the histogram, fed with every word the bench launches
  class HistogramModel;
    int num_bins;
    int unsigned pushes;
    int unsigned start_delay;
    int unsigned bin_width;
    logic [5:0] baseline;
    logic [5:0] threshold;
    int unsigned counts [MAX_BINS];
    logic [5:0] front_previous;
    bit front_rising;
    logic [24:0] front_pending;
    bit front_have_pending;
    realtime front_pending_launch;
    bit previous_push;
    bit accumulating;
    bit armed;
    bit marker;
    bit dropped_open;
    int unsigned records;
    int word_in_record;
    int highest;
    longint unsigned dropped;
    longint counted;
    bit marker_now;
    realtime marker_launch;

    function new();
      num_bins = 8 * ROWS_PER_BANK;
      config_reset();
      clear();
      front_reset();
      stop();
      marker = 1'b0;
      marker_now = 1'b0;
      marker_launch = 0.0;
      records = 0;
      dropped = 0;
      counted = 0;
      ln_loaded = 1'b0;
    endfunction

    function void config_reset();
      pushes = 1;
      start_delay = 0;
      bin_width = 0;
      baseline = '0;
      threshold = '0;
    endfunction

    function void clear();
      for (int index = 0; index < MAX_BINS; index++) counts[index] = 0;
    endfunction

    // Front end and push detector state after a reset or a gap of at least two zero words
    function void front_reset();
      front_previous = '0;
      front_rising = 1'b0;
      front_pending = '0;
      front_have_pending = 1'b0;
      front_pending_launch = 0.0;
      previous_push = 1'b0;
    endfunction

    function void start();
      clear();
      accumulating = 1'b1;
      armed = 1'b0;
      marker = 1'b0;
      marker_now = 1'b0;
      dropped_open = 1'b0;
      records = 0;
      dropped = 0;
      word_in_record = 0;
      highest = -1;
      counted = 0;
    endfunction

    function void stop();
      accumulating = 1'b0;
      dropped_open = 1'b0;
      armed = 1'b0;
    endfunction

    function int highest_bin();
      for (int index = num_bins - 1; index >= 0; index--) if (counts[index] != 0) return index;
      return -1;
    endfunction

    function void map_word(logic [24:0] value, logic [3:0] mask, realtime launch);
      bit push_edge;
      int arrivals;
      push_edge = value[24] && !previous_push;
      previous_push = value[24];
      arrivals = popcount4(mask);
      if (marker) begin
        if (dropped_open) dropped = (dropped + 64'(arrivals) > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : dropped + 64'(arrivals);
        return;
      end
      if (!accumulating) return;
      if (push_edge) begin
        if (records == pushes) begin
          marker = 1'b1;
          marker_now = 1'b1;
          dropped_open = 1'b1;
          dropped = dropped + 64'(arrivals);
          marker_launch = launch;
          return;
        end
        records++;
        armed = 1'b1;
        word_in_record = 0;
        highest = -1;
      end else if (armed && word_in_record < (1 << 17)) begin
        word_in_record++;
      end
      if (!armed) return;
      for (int lane = 0; lane < 4; lane++) begin
        int sample_index;
        int target;
        if (!mask[lane]) continue;
        sample_index = word_in_record * 4 + lane;
        if (sample_index > SAMPLE_INDEX_MAX) sample_index = SAMPLE_INDEX_MAX;
        if (sample_index < int'(start_delay)) continue;
        target = (sample_index - int'(start_delay)) >> bin_width;
        if (target >= num_bins || target <= highest) continue;
        highest = target;
        if (counts[target] != 32'hFFFF_FFFF) counts[target]++;
        counted++;
      end
    endfunction

    // A word is judged once the next word shows its successor sample
    function void take_word(logic [24:0] value, realtime launch);
      if (front_have_pending) begin
        logic [3:0] mask;
        mask = find_arrivals(front_previous, front_pending[23:0], subtract_baseline(value[5:0], baseline), baseline,
                             threshold, front_rising);
        front_previous = subtract_baseline(front_pending[23:18], baseline);
        map_word(front_pending, mask, front_pending_launch);
      end
      front_pending = value;
      front_pending_launch = launch;
      front_have_pending = 1'b1;
    endfunction

    // Piecewise-linear ln table over [1, 2) and the corrector's widths, both from its model
    logic [127:0] ln_entries [4096];
    int pushes_bits;
    int mantissa_bits;
    int index_bits;
    int ln_bits;
    int result_fraction_bits;
    bit ln_loaded;

    function logic [127:0] mask(int bits);
      return (128'd1 << bits) - 1;
    endfunction

    function logic [127:0] ln2_fixed();
      int last;
      last = (1 << index_bits) - 1;
      return (ln_entries[last] >> (ln_bits - index_bits)) + (ln_entries[last] & mask(ln_bits - index_bits));
    endfunction

    // Corrected 24.8 result for 0 < count < total, bit-exact with the corrector's fixed-point steps
    function logic [31:0] corrected(int unsigned count, int unsigned total);
      logic [127:0] difference;
      logic [127:0] product;
      logic [127:0] mantissa;
      logic [127:0] entry;
      logic [127:0] offset;
      logic [127:0] ln_mantissa;
      logic [127:0] z;
      logic [127:0] rounded;
      int lead;
      int top;
      int exponent;
      int position;
      int offset_bits;
      int slope_bits;
      if (!ln_loaded) begin
        $display("ERROR the ln table is not loaded");
        return 32'd0;
      end
      offset_bits = mantissa_bits - index_bits;
      slope_bits = ln_bits - index_bits;

      // Normalize the difference and multiply by the reciprocal
      difference = 128'(total - count) & mask(pushes_bits);
      lead = pushes_bits - bit_length(64'(difference));
      product = (difference << lead) * 128'(reciprocal_of(total));

      // Split y into mantissa and exponent
      top = int'(product >> (pushes_bits + 31));
      position = pushes_bits + 32 - 2 - mantissa_bits + top;
      mantissa = ((position >= 0) ? (product >> position) : (product << -position)) & mask(mantissa_bits);
      exponent = lead + bit_length(64'(total)) - (pushes_bits - 1) - top;

      // Interpolate ln m between the knots of its segment
      entry = ln_entries[int'(mantissa >> offset_bits)];
      offset = mantissa & mask(offset_bits);
      ln_mantissa = (entry >> slope_bits) + (((entry & mask(slope_bits)) * offset + (128'd1 << (offset_bits - 1))) >> offset_bits);

      // Form z = e ln 2 - ln m, scale by P and round to 24.8
      z = 128'(exponent) * ln2_fixed() - ln_mantissa;
      rounded = (128'(total) * z + (128'd1 << (ln_bits - result_fraction_bits - 1))) >> (ln_bits - result_fraction_bits);
      return (rounded > 128'hFFFF_FFFF) ? SATURATED : 32'(rounded);
    endfunction

    function logic [31:0] result(int unsigned count, int unsigned total);
      if (count == 0) return 32'd0;
      if (count >= total) return SATURATED;
      return corrected(count, total);
    endfunction

    function logic [31:0] expected(int bin);
      return result(counts[bin], pushes);
    endfunction
  endclass

  // Internal checks bound into the RTL report here
  int internal_checks_bound = 0;
  int internal_errors = 0;
  string internal_first = "";
  longint held_clear_writes = 0;
  longint open_gate_cycles = 0;

  function automatic void internal_error(string message);
    if (internal_errors < 20) $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (internal_errors == 0) internal_first = message;
    internal_errors++;
  endfunction

endpackage

module darlingtonia_tb;

  import darlingtonia_bench_pkg::*;

  // Pads
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic adc_clk = 1'b0;
  logic [23:0] adc_data = '0;
  logic push_in = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  wire ro_clk;
  wire [15:0] ro_data;
  wire ro_valid;
  wire ro_last;
  wire spi_miso;
  wire tdo;
  wire irq;

  darlingtonia dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .push_in(push_in),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .ro_clk(ro_clk),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .spi_miso(spi_miso),
    .tdo(tdo),
    .irq(irq)
  );

  // Board timing
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real INPUT_DELAY_NS = 2.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real CS_HIGH_NS = 150.0;
  localparam real WATCHDOG_NS = 10.0e6;
  real clk_period_ns = 9.708;
  real adc_period_ns = 10.0;
  real adc_phase_ns = 3.0;

  string test_name = "workload";
  int unsigned seed = 1;
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  BenchLog log = new();
  BenchRandom random = new(1);
  WordSource source = new(random);
  HistogramModel model = new();

  function automatic void error(string message);
    log.error(message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) log.error(message);
  endfunction

  function automatic void note(string message);
    log.note(message);
  endfunction

  function automatic int random_range(int low, int high);
    return random.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return random.chance(percent);
  endfunction

  // Clocks
  longint clk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // A stopped clk is held low and restarts on its own half-period grid
  bit clk_stopped = 1'b0;

  // Run clk for a number of rising edges and hold it low after the last
  task automatic clk_run_edges(int edges);
    clk_stopped = 1'b0;
    repeat (edges) @(posedge clk);
    clk_stopped = 1'b1;
    @(negedge clk);
  endtask

  // Sizes read from the ID register
  int num_banks = 8;
  int num_bins = 8 * ROWS_PER_BANK;

  logic [31:0] cfg_irq_enable = '0;
  longint irq_enable_written_cycle = 0;
  bit irq_enable_changing = 1'b0;

  //--------------------------------------------------------------------------
  // Sample words
  //--------------------------------------------------------------------------

  logic [24:0] word_queue [$];
  longint words_sent = 0;
  realtime word_launch_ns = 0.0;
  event eoa_event;

  // Readout monitor state
  bit readout_expected = 1'b0;
  bit readout_started = 1'b0;
  bit readout_complete = 1'b0;
  bit readout_second_word = 1'b0;
  bit abort_pending = 1'b0;
  bit readout_last_sent = 1'b0;
  realtime readout_first_ns = 0.0;
  realtime readout_last_ns = 0.0;
  int readout_bin = 0;
  int readout_bins_total = 0;
  logic [15:0] readout_upper = '0;
  longint readout_upper_cycle = 0;
  int readout_max_spacing = 0;
  int eoa_latency_last = 0;
  int eoa_latency_max = 0;
  real eoa_span_shortest = 1.0e9;

  // Fewest clk cycles from the marker's sampling edge to the ro_clk edge that
  // takes the second word of bin 0: synchronizer and read register 2, front end
  // 2, mapper and steering 3, issue 1, bank 3, readout mux 1, corrector 10,
  // output register 1, half an ro_clk period 1, second word 2
  localparam int EOA_BEST_CYCLES = 26;

  // Replayed case: expected values from the Python model
  bit replay_active = 1'b0;
  int replay_bins = 0;
  logic [31:0] replay_values [MAX_BINS];

  function automatic void queue_word(logic [24:0] value);
    word_queue.push_back(value);
  endfunction

  function automatic void queue_words(word_list_t words);
    foreach (words[index]) word_queue.push_back(words[index]);
  endfunction

  function automatic void queue_quiet(int count);
    for (int index = 0; index < count; index++) word_queue.push_back(25'd0);
  endfunction

  function automatic void queue_samples(sample_list_t samples, int push_words);
    queue_words(source.from_samples(samples, push_words));
  endfunction

  function automatic void queue_saw_record(int count, bit push);
    queue_words(source.saw_record(count, push));
  endfunction

  function automatic void queue_weighted_record(int count, int push_words);
    queue_words(source.weighted_record(count, push_words, model.baseline, model.threshold));
  endfunction

  function automatic void queue_marker_word(bit with_arrivals);
    if (with_arrivals) queue_word(make_word(6'd0, 6'd63, 6'd0, 6'd63, 1'b1));
    else queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd0, 1'b1));
  endfunction

  function automatic void readout_reset();
    readout_expected = 1'b0;
    readout_started = 1'b0;
    readout_complete = 1'b0;
    readout_second_word = 1'b0;
    readout_last_sent = 1'b0;
    readout_bin = 0;
  endfunction

  function automatic void model_start();
    model.start();
    readout_reset();
  endfunction

  // Scan capture mode runs the ADC side from clk, so words then follow clk
  bit words_on_clk = 1'b0;
  bit adc_running = 1'b1;
  event word_event;

  function automatic void launch_word(realtime launch);
    logic [24:0] next_word;
    next_word = (word_queue.size() != 0) ? word_queue.pop_front() : 25'd0;
    {push_in, adc_data} = next_word;
    word_launch_ns = launch;
    words_sent++;
    model.take_word(next_word, launch);
    if (model.marker_now) begin
      model.marker_now = 1'b0;
      readout_expected = 1'b1;
      -> eoa_event;
    end
    -> word_event;
  endfunction

  // The ADC launches a word on every rising edge; the core samples it on the next one
  always @(posedge adc_clk) begin : word_driver
    realtime launch;
    launch = $realtime;
    #(INPUT_DELAY_NS);
    if (!words_on_clk) launch_word(launch);
  end

  always @(posedge clk) begin : capture_mode_word_driver
    realtime launch;
    launch = $realtime;
    #(INPUT_DELAY_NS);
    if (words_on_clk) launch_word(launch);
  end

  task automatic wait_words_drained();
    while (word_queue.size() != 0) @(word_event);
    repeat (3) @(word_event);
    #(0.5);
  endtask

  task automatic wait_queue_below(int size);
    while (word_queue.size() >= size) @(word_event);
  endtask

  // Wait until the word at a queue position has been launched
  task automatic wait_launched(longint index);
    while (words_sent <= index) @(word_event);
    #(0.5);
  endtask

  //--------------------------------------------------------------------------
  // Port checks
  //--------------------------------------------------------------------------

  bit reset_applied = 1'b0;
  bit ports_armed = 1'b0;
  int negedges_since_release = 0;
  int negedges_in_reset = 0;
  int spi_idle_cycles = 0;
  logic [18:0] readout_pins_previous = '0;

  longint reported_cycle [4] = '{-100000, -100000, -100000, -100000};

  // A continuous check reports its first failure and then at most every 10,000 cycles
  function automatic void port_error(int checker_index, string message);
    if (clk_cycles - reported_cycle[checker_index] < 10000) return;
    reported_cycle[checker_index] = clk_cycles;
    error(message);
  endfunction

  // In test mode ro_data[7:0] carry scan-out, which the checks leave out
  function automatic logic [15:0] functional_bits();
    return test_mode ? 16'hFF00 : 16'hFFFF;
  endfunction

  // Sample at the falling edge of clk, where RTL and zero-delay netlists have settled
  always @(negedge clk) begin : port_checks
    logic [18:0] pins;
    pins = {ro_clk, ro_valid, ro_last, ro_data & functional_bits()};
    if (spi_cs_n) spi_idle_cycles++;
    else spi_idle_cycles = 0;
    if (!rst_n) begin
      ports_armed = 1'b0;
      negedges_since_release = 0;
      negedges_in_reset++;
      if (reset_applied && negedges_in_reset >= 2 && (ro_clk !== 1'b0 || ro_valid !== 1'b0))
        port_error(0, "ro_clk or ro_valid high while rst_n is low");
    end else begin
      negedges_in_reset = 0;
      if (reset_applied) negedges_since_release++;
      if (ports_armed) begin
        if (pins[18] === readout_pins_previous[18]) port_error(0, "ro_clk did not toggle in a clk cycle");
        if (pins[17:0] !== readout_pins_previous[17:0] && !(readout_pins_previous[18] === 1'b1 && pins[18] === 1'b0))
          port_error(1, $sformatf("readout pins changed on a clk edge where ro_clk did not fall (%05h to %05h)",
                                  readout_pins_previous[17:0], pins[17:0]));
        if (spi_idle_cycles > 8 && spi_miso !== 1'b0) port_error(2, "spi_miso is not 0 between frames");
        if (cfg_irq_enable == 0 && !irq_enable_changing && clk_cycles - irq_enable_written_cycle > 8 && irq !== 1'b0)
          port_error(3, "irq is high with IRQ_ENABLE = 0");
      end
      if (negedges_since_release == 6) ports_armed = 1'b1;
    end
    readout_pins_previous = pins;
  end

  //--------------------------------------------------------------------------
  // Readout monitor (samples like the FPGA, on the rising edge of ro_clk)
  //--------------------------------------------------------------------------

  function automatic void check_bin(int bin, logic [31:0] value, logic last);
    logic [31:0] expected;
    logic [31:0] compared;
    compared = {functional_bits(), functional_bits()};
    value = value & compared;
    expected = model.expected(bin) & compared;
    if (value !== expected)
      error($sformatf("bin %0d: read %08h, expected %08h (n = %0d, P = %0d)", bin, value, expected, model.counts[bin],
                      model.pushes));
    if (replay_active) begin
      logic [31:0] from_file;
      from_file = ((bin < replay_bins) ? replay_values[bin] : 32'd0) & compared;
      if (value !== from_file) error($sformatf("bin %0d: read %08h, the Python model gives %08h", bin, value, from_file));
    end
    if (last !== (bin == num_bins - 1)) error($sformatf("bin %0d: ro_last = %0b", bin, last));
    model.counts[bin] = 0;
  endfunction

  always @(posedge ro_clk) begin : readout_monitor
    if (ports_armed) begin
      if (ro_valid === 1'b1) begin
        if (ro_last === 1'b1) begin
          readout_last_sent = 1'b1;
          readout_last_ns = $realtime;
        end
        if (!readout_expected || readout_complete) begin
          error($sformatf("ro_valid without a readout in progress (data %04h)", ro_data));
        end else if (!readout_second_word) begin
          if (ro_last !== 1'b0) error("ro_last with the first word of a bin");
          if (readout_bin == 0) readout_first_ns = $realtime;
          if (readout_started && int'(clk_cycles - readout_upper_cycle) > readout_max_spacing)
            readout_max_spacing = int'(clk_cycles - readout_upper_cycle);
          readout_started = 1'b1;
          readout_upper = ro_data;
          readout_upper_cycle = clk_cycles;
          readout_second_word = 1'b1;
        end else begin
          check_bin(readout_bin, {readout_upper, ro_data}, ro_last);
          if (readout_bin == 0) begin
            real span;
            real shortest_ns;
            span = ($realtime - model.marker_launch) / clk_period_ns;
            eoa_latency_last = int'($floor(span));
            if (real'(eoa_latency_last) < span - 1.0e-6) eoa_latency_last++;
            if (eoa_latency_last > eoa_latency_max) eoa_latency_max = eoa_latency_last;
            if (span < eoa_span_shortest) eoa_span_shortest = span;

            // Check the short end too. The marker's word is sampled one period
            // of its launching clock after launch, so an earlier bin 0 means
            // the word was taken on the wrong edge.
            shortest_ns = (words_on_clk ? clk_period_ns : adc_period_ns) + real'(EOA_BEST_CYCLES) * clk_period_ns;
            if ($realtime - model.marker_launch < shortest_ns - 0.001)
              error($sformatf("bin 0 sampled %0.3f ns after the marker's launch, the best case is %0.3f ns",
                              $realtime - model.marker_launch, shortest_ns));
          end
          readout_second_word = 1'b0;
          readout_bin++;
          readout_bins_total++;
          if (readout_bin == num_bins) begin
            readout_complete = 1'b1;
            readout_expected = 1'b0;
            model.stop();
          end
        end
      end else begin
        if ((ro_data & functional_bits()) !== 16'd0 || ro_last !== 1'b0)
          error($sformatf("ro_data %04h, ro_last %0b with ro_valid = 0", ro_data, ro_last));
        if (!abort_pending && readout_started && !readout_complete) error($sformatf("readout stopped at bin %0d", readout_bin));
      end
    end
  end

  // The readout must follow the marker within the latency budget
  always @(eoa_event) begin : readout_start_check
    repeat (40) @(posedge clk);
    if (readout_expected && !readout_started && !abort_pending && rst_n) error("no readout within 40 cycles of the marker");
  end

  //--------------------------------------------------------------------------
  // SPI master (mode 0)
  //--------------------------------------------------------------------------

  // One agent process drives every frame, which keeps the inlined callers small
  logic [39:0] spi_request_frame = '0;
  int spi_request_bits = 0;
  logic [31:0] spi_response = '0;
  bit spi_request_pending = 1'b0;

  always begin : spi_agent
    wait (spi_request_pending);
    spi_response = '0;
    spi_cs_n = 1'b0;
    spi_mosi = spi_request_frame[39];
    #(SCLK_HALF_NS);
    for (int index = 0; index < spi_request_bits; index++) begin
      if (spi_request_frame[39] && index >= 8 && index < 40) spi_response[39 - index] = spi_miso;
      else if (ports_armed && rst_n && spi_miso !== 1'b0) error($sformatf("spi_miso is 1 at SCLK edge %0d outside the data phase", index + 1));
      spi_sclk = 1'b1;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (index + 1 < 40) ? spi_request_frame[38 - index] : 1'b0;
      #(SCLK_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
    spi_request_pending = 1'b0;
  end

  task automatic spi_frame(input logic [39:0] frame, input int bits, output logic [31:0] data_out);
    wait (!spi_request_pending);
    spi_request_frame = frame;
    spi_request_bits = bits;
    spi_request_pending = 1'b1;
    wait (!spi_request_pending);
    data_out = spi_response;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (address == REG_IRQ_ENABLE) irq_enable_changing = 1'b1;
    spi_frame({1'b0, address, data}, 40, unused);
    if (address == REG_IRQ_ENABLE) begin
      cfg_irq_enable = data & 32'h1F;
      irq_enable_written_cycle = clk_cycles;
      irq_enable_changing = 1'b0;
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address, 32'hFFFF_FFFF}, 40, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected) error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // Configuration writes keep the model in step
  task automatic configure(input int unsigned pushes, input int unsigned start_delay, input int unsigned bin_width,
                           input int unsigned baseline, input int unsigned threshold);
    spi_write(REG_PUSHES, pushes);
    spi_write(REG_START_DELAY, start_delay);
    spi_write(REG_BIN_WIDTH, bin_width);
    spi_write(REG_BASELINE, baseline);
    spi_write(REG_THRESHOLD, threshold);
    model.pushes = pushes;
    model.start_delay = start_delay;
    model.bin_width = bin_width;
    model.baseline = 6'(baseline);
    model.threshold = 6'(threshold);
    expect_register(REG_PUSHES, pushes, "configure");
    expect_register(REG_RECIPROCAL, reciprocal_of(pushes), "configure");
    expect_register(REG_RECIP_SHIFT, bit_length(64'(pushes)), "configure");
  endtask

  task automatic wait_state(input int state, input int frames, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < frames; attempt++) begin
      read_status(status);
      if (int'(status[1:0]) == state) return;
    end
    error($sformatf("%s: state %0d not reached (STATUS %08h)", what, state, status));
  endtask

  //--------------------------------------------------------------------------
  // JTAG master
  //--------------------------------------------------------------------------

  logic [3:0] tap_instruction = IR_IDCODE;

  // TAP controller states of IEEE 1149.1
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin : tap_tracker
    if (!trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, tms);
  end

  // TMS and TDI change on the falling edge and TDO is sampled just before the rising edge.
  // Outside Shift-IR and Shift-DR the pad is not driven, so TDO must never read 1 there.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS / 2.0 - 5.0);
    tdo_value = tdo;
    if (tdo === 1'b1 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR)
      error($sformatf("tdo driven high in TAP state %0d", tap_state));
  endtask

  task automatic tap_idle(int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
  endtask

  // One agent process shifts IR and DR scans from Run-Test/Idle back to Run-Test/Idle
  bit tap_request_pending = 1'b0;
  bit tap_request_ir = 1'b0;
  int tap_request_length = 0;
  logic [63:0] tap_request_data = '0;
  logic [63:0] tap_response = '0;

  always begin : tap_agent
    logic out;
    wait (tap_request_pending);
    tap_response = '0;
    tap_step(1'b1, 1'b0, out);
    if (tap_request_ir) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < tap_request_length; index++) begin
      tap_step(index == tap_request_length - 1, tap_request_data[index], out);
      tap_response[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_request_pending = 1'b0;
  end

  task automatic tap_scan(input bit instruction_register, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    wait (!tap_request_pending);
    tap_request_ir = instruction_register;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_request_pending = 1'b1;
    wait (!tap_request_pending);
    data_out = tap_response;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] value;
    tap_scan(1'b1, 4, {60'd0, instruction}, value);
    captured = value[3:0];
    tap_instruction = instruction;
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // A scan that leaves Shift through Exit1, waits in Pause and returns through Exit2, then ends
  // through Exit2 and Update; the host drives TMS itself, so the agent must be idle
  task automatic tap_pause_scan(input bit instruction_register, input int length, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction_register) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(1'b1 && (index == length / 2 || index == length - 1), data_in[index], out);
      data_out[index] = out;
      if (index == length / 2) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // TMS stays high through the release and one more edge, which Test-Logic-Reset ignores,
  // so only trst_n itself can bring the TAP from BYPASS or Shift-IR back to IDCODE
  task automatic trst_reset_check(input bit from_shift_ir);
    logic out;
    logic [3:0] captured;
    logic [63:0] value;
    string origin;
    origin = from_shift_ir ? "Shift-IR" : "Run-Test/Idle";
    tap_shift_ir(IR_BYPASS, captured);
    if (from_shift_ir) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      repeat (2) tap_step(1'b0, 1'b1, out);
    end
    @(negedge tck);
    tms = 1'b1;
    #(10.0);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_instruction = IR_IDCODE;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) error($sformatf("IDCODE %08h after trst_n from %s", value[31:0], origin));
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    logic [3:0] captured;
    if (tap_instruction == instruction) return;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) error($sformatf("Capture-IR gave %04b", captured));
  endtask

  task automatic tap_read_idcode(input string what);
    logic [63:0] value;
    tap_select(IR_IDCODE);
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) error($sformatf("%s: IDCODE %08h", what, value[31:0]));
  endtask

  task automatic bist_request();
    logic [63:0] unused;
    tap_select(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h1, unused);
  endtask

  // BIST status as {fail[NUM_BANKS-1:0], refused, pass, done}
  task automatic bist_status(output logic [15:0] status);
    logic [63:0] value;
    tap_select(IR_BIST_STATUS);
    tap_shift_dr(num_banks + 3, 64'h0, value);
    status = value[15:0];
    if (status[0] == 1'b0 && status[15:1] != 0) error($sformatf("BIST status %04h has result bits without done", status));
  endtask

  // Poll back to back, so that a capture can fall next to the rise of done
  task automatic bist_wait_done(input real timeout_us, output logic [15:0] status);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      bist_status(status);
      if (status[0] || $realtime > deadline) break;
    end
    if (!status[0]) error("BIST done did not rise");
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Everything behind rst_n returns to reset, and the model with it
  function automatic void model_core_reset();
    model.config_reset();
    model.stop();
    model.marker = 1'b0;
    model.clear();
    readout_reset();
    abort_pending = 1'b0;
    cfg_irq_enable = '0;
  endfunction

  task automatic pulse_rst(input real low_ns);
    rst_n = 1'b0;
    reset_applied = 1'b1;
    model_core_reset();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_instruction = IR_IDCODE;
  endtask

  task automatic power_on();
    logic [31:0] id;
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    reset_applied = 1'b1;
    model_core_reset();
    model.front_reset();
    #(200.0);
    trst_n = 1'b1;
    #(17.0);
    rst_n = 1'b1;
    wait_clk(8);
    tap_reset_tms();
    spi_read(REG_ID, id);
    if (id[31:8] !== 24'hD47A01 || id[7:0] < 6 || id[7:0] > 10) error($sformatf("ID reads %08h", id));
    num_banks = (id[7:0] >= 6 && id[7:0] <= 10) ? int'(id[7:0]) : 8;
    num_bins = num_banks * ROWS_PER_BANK;
    model.num_bins = num_bins;
    note($sformatf("ID %08h: %0d banks, %0d bins", id, num_banks, num_bins));
    wait_state(STATE_IDLE, 8, "power-on clear");
  endtask

  //--------------------------------------------------------------------------
  // Accumulation steps
  //--------------------------------------------------------------------------

  task automatic start_accumulation(input string what);
    logic [31:0] status;
    logic [31:0] events;
    spi_write(REG_CONTROL, 32'h1);
    read_status(status);
    if (status[1:0] != 2'(STATE_CLEARING) || !status[4]) error($sformatf("%s: STATUS %08h after START", what, status));
    wait_state(STATE_ACCUMULATING, 8, what);
    model_start();
    expect_register(REG_RECORDS, 0, what);
    expect_register(REG_DROPPED, 0, what);
    spi_read(REG_EVENTS, events);
    if (events[0]) error($sformatf("%s: EVENTS %08h keeps readout done after START", what, events));
  endtask

  // Wait for the whole readout, then check what the part reports
  task automatic finish_readout(input string what);
    logic [31:0] events;
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + (real'(num_bins) * 4.0 + 40000.0) * clk_period_ns;
    while (!readout_started && $realtime < deadline && log.errors < 20) wait_clk(16);
    if (readout_started && readout_bin < num_bins - 2000) begin
      read_status(status);
      if (status !== 32'h13) error($sformatf("%s: STATUS %08h during readout", what, status));
    end
    while (!readout_complete && $realtime < deadline && log.errors < 20) wait_clk(64);
    if (!readout_complete) begin
      error($sformatf("%s: readout incomplete at bin %0d", what, readout_bin));
      return;
    end
    wait_clk(8);
    spi_read(REG_EVENTS, events);
    if (!events[0]) error($sformatf("%s: EVENTS %08h without readout done", what, events));
    read_status(status);
    if (status[1:0] != 2'(STATE_IDLE) || status[4] || status[5]) error($sformatf("%s: STATUS %08h after readout", what, status));
    expect_register(REG_RECORDS, model.records, what);
    expect_register(REG_DROPPED, 32'(model.dropped), what);
    note($sformatf("%s: %0d bins read, %0d records, %0d arrivals counted, %0d dropped, latency %0d cycles", what,
                   readout_bin, model.records, model.counted, model.dropped, eoa_latency_last));
  endtask

  // ABORT once the readout has passed a bin, or at once for a negative bin
  task automatic abort_readout(input int after_bin, input string what);
    logic [31:0] status;
    logic [31:0] events;
    realtime deadline;
    deadline = $realtime + (real'(after_bin) * 4.0 + 40000.0) * clk_period_ns;
    while (after_bin >= 0 && readout_bin <= after_bin && $realtime < deadline) wait_clk(16);
    if (after_bin >= 0 && readout_bin <= after_bin) error($sformatf("%s: readout did not pass bin %0d", what, after_bin));
    abort_pending = 1'b1;
    spi_write(REG_CONTROL, 32'h2);
    wait_clk(16);
    if (ro_valid === 1'b1) error($sformatf("%s: readout continues after ABORT", what));
    if (readout_complete) error($sformatf("%s: readout completed despite ABORT", what));
    readout_expected = 1'b0;
    model.stop();
    model.clear();
    wait_state(STATE_IDLE, 8, what);
    read_status(status);
    if (status[4]) error($sformatf("%s: STATUS %08h locked after ABORT", what, status));
    spi_read(REG_EVENTS, events);
    if (events[0]) error($sformatf("%s: EVENTS %08h shows readout done after ABORT", what, events));
    readout_reset();
    abort_pending = 1'b0;
  endtask

  task automatic wait_readout_bin(int bin);
    int guard;
    guard = 0;
    while (readout_bin < bin && rst_n) begin
      wait_clk(4);
      guard++;
      if (guard > bin + 20000) begin
        error($sformatf("readout did not reach bin %0d", bin));
        return;
      end
    end
  endtask

  task automatic clear_events();
    spi_write(REG_EVENTS, 32'h1F);
  endtask

  //--------------------------------------------------------------------------
  // test=workload
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int record_words;
    longint first_index;
    longint marker_index;
    realtime first_launch;
    realtime marker_launch;
    realtime workload_start;
    realtime workload_end;
    logic [31:0] events;
    real accepted_msps;
    int workload_spacing;
    int workload_latency;

    note("workload: sustained accumulation at the highest arrival rate");
    record_words = num_bins / 4;
    configure(8, 0, 0, 2, 3);
    clear_events();
    start_accumulation("workload");
    workload_start = $realtime;
    first_index = words_sent + word_queue.size();
    for (int record = 0; record < 8; record++) queue_saw_record(record_words, 1'b1);
    marker_index = words_sent + word_queue.size();
    queue_saw_record(1, 1'b1);
    queue_saw_record(63, 1'b0);
    queue_marker_word(1'b1);
    queue_saw_record(40, 1'b0);
    wait_launched(first_index);
    first_launch = word_launch_ns;
    wait_launched(marker_index);
    marker_launch = word_launch_ns;
    finish_readout("workload");
    workload_end = $realtime;
    workload_spacing = readout_max_spacing;
    workload_latency = eoa_latency_last;
    spi_read(REG_EVENTS, events);
    if (events[4]) error("workload: FIFO overflow");
    accepted_msps = (log.errors == 0 && !events[4])
                    ? 4.0 * real'(marker_index - first_index) * 1000.0 / (marker_launch - first_launch) : 0.0;
    note($sformatf("workload: %0d words in %0.1f ns, readout spacing %0d cycles, latency %0d cycles",
                   marker_index - first_index, marker_launch - first_launch, workload_spacing, workload_latency));

    note("workload: marker launched at every phase of adc_clk against clk, to catch a FIFO-empty cycle at the marker");
    configure(2, 0, 0, 0, 4);
    for (int step = 0; step < 32; step++) begin
      real target;
      real phase;
      logic [5:0] samples [$];
      target = real'(step) * clk_period_ns / 32.0;
      start_accumulation($sformatf("latency step %0d", step));
      for (int record = 0; record < 2; record++) begin
        samples.delete();
        for (int index = 0; index < 16; index++) samples.push_back((index % 3 == record) ? 6'(20 + index) : 6'd1);
        queue_samples(samples, 1);
      end
      queue_saw_record(3, 1'b0);
      wait_words_drained();
      forever begin
        @(posedge adc_clk);
        phase = $realtime - clk_period_ns / 2.0;
        phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
        if (phase >= target && phase < target + clk_period_ns / 32.0) break;
      end
      queue_marker_word(1'b0);
      queue_quiet(4);
      wait_readout_bin(4);
      note($sformatf("latency step %0d: marker at phase %0.3f ns, %0d cycles", step, phase, eoa_latency_last));
      abort_readout(4, "latency sweep");
    end
    note($sformatf("latency sweep: shortest span %0.3f cycles, best case %0.3f", eoa_span_shortest,
                   adc_period_ns / clk_period_ns + real'(EOA_BEST_CYCLES)));

    $display("FIGURE workload_start_ns %0.0f", workload_start);
    $display("FIGURE workload_end_ns %0.0f", workload_end);
    $display("FIGURE sustained_start_ns %0.0f", first_launch);
    $display("FIGURE sustained_end_ns %0.0f", marker_launch);
    $display("FIGURE accepted_msps %0.3f", accepted_msps);
    $display("FIGURE readout_cycles_per_bin %0d", workload_spacing);
    $display("FIGURE eoa_latency_cycles %0d", eoa_latency_max);
    if (accepted_msps < 400.0) error($sformatf("accepted_msps %0.3f below 400", accepted_msps));
    if (workload_spacing > 4) error($sformatf("readout spacing %0d cycles", workload_spacing));
    if (eoa_latency_max > 32) error($sformatf("end-of-accumulation latency %0d cycles", eoa_latency_max));
  endtask

  //--------------------------------------------------------------------------
  // test=registers
  //--------------------------------------------------------------------------

  task automatic check_reset_values(input string what);
    expect_register(REG_ID, {16'hD47A, 8'h01, 8'(num_banks)}, what);
    expect_register(REG_CONTROL, 0, what);
    expect_register(REG_EVENTS, 0, what);
    expect_register(REG_IRQ_ENABLE, 0, what);
    expect_register(REG_PUSHES, 1, what);
    expect_register(REG_START_DELAY, 0, what);
    expect_register(REG_BIN_WIDTH, 0, what);
    expect_register(REG_BASELINE, 0, what);
    expect_register(REG_THRESHOLD, 0, what);
    expect_register(REG_RECORDS, 0, what);
    expect_register(REG_DROPPED, 0, what);
    expect_register(REG_RECIPROCAL, 32'hFFFF_FFFF, what);
    expect_register(REG_RECIP_SHIFT, 1, what);
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_clk(8);
    if (irq !== level) error($sformatf("%s: irq is %0b", what, irq));
  endtask

  task automatic write_pushes_and_check(input int unsigned pushes);
    spi_write(REG_PUSHES, pushes);
    model.pushes = pushes;
    expect_register(REG_PUSHES, pushes, "PUSHES");
    expect_register(REG_RECIPROCAL, reciprocal_of(pushes), $sformatf("RECIPROCAL of %0d", pushes));
    expect_register(REG_RECIP_SHIFT, bit_length(64'(pushes)), $sformatf("RECIP_SHIFT of %0d", pushes));
  endtask

  task automatic tap_checks();
    logic [63:0] value;
    logic [3:0] captured;
    logic [3:0] codes [$];

    note("registers: IDCODE straight from Test-Logic-Reset, followed by TDI");
    pulse_trst(100.0);
    tap_reset_tms();
    tap_shift_dr(64, 64'h0000_0000_C3A5_0F96, value);
    if (value[31:0] !== IDCODE) error($sformatf("IDCODE after trst_n reads %08h", value[31:0]));
    if (value[63:32] !== 32'hC3A5_0F96) error($sformatf("IDCODE register passes %08h after the code", value[63:32]));
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) error($sformatf("Capture-IR gave %04b", captured));
    tap_read_idcode("IR = IDCODE");

    note("registers: every code without a register of its own is BYPASS");
    codes = '{4'hF, 4'h0, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
    foreach (codes[index]) begin
      tap_shift_ir(codes[index], captured);
      if (captured !== 4'b0001) error($sformatf("Capture-IR gave %04b", captured));
      tap_shift_dr(12, 64'h6BD, value);
      if (value[11:0] !== 12'hD7A) error($sformatf("BYPASS with IR %01h shifts %03h", codes[index], value[11:0]));
    end

    // Pause-DR and Pause-IR in the middle of a scan keep the shifted data
    note("registers: scans through Pause-DR and Pause-IR");
    tap_select(IR_IDCODE);
    tap_pause_scan(1'b0, 32, 64'h0, value);
    if (value[31:0] !== IDCODE) error($sformatf("IDCODE through Pause-DR reads %08h", value[31:0]));
    tap_pause_scan(1'b1, 4, 64'hF, value);
    if (value[3:0] !== 4'b0001) error($sformatf("Capture-IR through Pause-IR gave %04b", value[3:0]));
    tap_instruction = IR_BYPASS;
    tap_shift_dr(8, 64'h5A, value);
    if (value[7:0] !== 8'hB4) error($sformatf("BYPASS after an IR scan through Pause-IR shifts %02h", value[7:0]));

    note("registers: trst_n alone resets the TAP, from Run-Test/Idle and from Shift-IR");
    trst_reset_check(1'b0);
    trst_reset_check(1'b1);
    note("registers: Test-Logic-Reset through TMS selects IDCODE again");
    tap_reset_tms();
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) error($sformatf("IDCODE after TMS reset reads %08h", value[31:0]));

    note("registers: no BIST has run");
    bist_status(value[15:0]);
    if (value[15:0] !== 16'h0) error($sformatf("BIST status %04h before any BIST", value[15:0]));
  endtask

  // Stopping clk holds the overflow report's crossing at fixed edges, so the clear of EVENTS[4]
  // lands after the first event and words are then dropped before the request has returned.
  // On restart clk reads from a backlog, so the FIFO leaves full before the handshake ends.
  task automatic overflow_in_handshake();
    logic [39:0] frame;
    logic [31:0] events;

    note("registers: an overflow inside the handshake of an earlier one, after a clear of EVENTS[4]");
    expect_register(REG_EVENTS, 0, "before the overflow in the handshake");

    // Send the clear frame up to its 39th bit
    frame = {1'b0, REG_EVENTS, EVENT_FIFO_OVERFLOW};
    wait (!spi_request_pending);
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    #(SCLK_HALF_NS);
    for (int index = 0; index < 39; index++) begin
      spi_sclk = 1'b1;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = frame[38 - index];
      #(SCLK_HALF_NS);
    end

    // Fill the FIFO with clk stopped, which raises the first request
    clk_run_edges(1);
    #(200.0);

    // Take the request into clk, then give the 40th SCLK edge
    clk_run_edges(1);
    #(50.0);
    spi_sclk = 1'b1;

    // Set the first event, take the clear, and drop words with the handshake held
    clk_run_edges(4);
    #(200.0);
    clk_stopped = 1'b0;
    #(SCLK_HALF_NS);
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);

    // Check that the drops inside the handshake are reported
    wait_clk(40);
    spi_read(REG_EVENTS, events);
    if (events !== EVENT_FIFO_OVERFLOW)
      error($sformatf("EVENTS %08h after words dropped inside an overflow handshake, expected %08h", events,
                      EVENT_FIFO_OVERFLOW));
    expect_irq(1'b1, "overflow inside the handshake");
    spi_write(REG_EVENTS, EVENT_FIFO_OVERFLOW);
    expect_irq(1'b0, "overflow inside the handshake cleared");
    #(3000.0);
    expect_register(REG_EVENTS, 0, "no overflow after the handshake test");
  endtask

  // Write ABORT so that its 40th SCLK edge is first sampled a set number of clk cycles before
  // the clk edge that raises ro_clk for the word with ro_last. Either the ABORT wins and ro_last
  // is never sent, or the readout ends with EVENTS[0] set and the ABORT meets an idle part.
  task automatic abort_at_readout_end(input int cycles, output bit completed);
    logic [31:0] status;
    logic [31:0] events;
    realtime last_word;
    realtime frame_start;
    string what;
    string outcome;
    what = $sformatf("ABORT at the last word minus %0d cycles", cycles);
    start_accumulation(what);

    // Count one bin in a record of two words
    queue_word(make_word(6'd0, 6'd30, 6'd0, 6'd0, 1'b1));
    queue_quiet(1);
    queue_marker_word(1'b0);
    while (!readout_started && log.errors < 20) wait_clk(16);

    // Place the frame from bin 0, since bins leave every four cycles
    last_word = readout_first_ns + real'(4 * (num_bins - 1) + 2) * clk_period_ns;
    frame_start = last_word - (real'(cycles) + 0.5) * clk_period_ns - (79.0 * SCLK_HALF_NS);
    #(frame_start - $realtime);
    abort_pending = 1'b1;
    spi_write(REG_CONTROL, 32'h2);
    read_status(status);
    wait_clk(100);
    completed = readout_complete;

    // Check the pins against EVENTS[0] and the state
    spi_read(REG_EVENTS, events);
    if (readout_last_sent !== events[0])
      error($sformatf("%s: ro_last sent %0b, EVENTS %08h", what, readout_last_sent, events));
    if (readout_last_sent && !completed) error($sformatf("%s: ro_last sent at bin %0d", what, readout_bin));
    if (completed) begin
      if (readout_last_ns < last_word - 0.001 || readout_last_ns > last_word + 0.001)
        error($sformatf("%s: last word sampled at %0.3f ns, expected %0.3f ns", what, readout_last_ns, last_word));
      if (status !== 32'h0) error($sformatf("%s: STATUS %08h right after the readout", what, status));
    end else begin
      model.stop();
      model.clear();
    end
    wait_state(STATE_IDLE, 8, what);
    expect_register(REG_STATUS, 0, what);
    outcome = completed ? "readout completed" : "readout cut";
    note($sformatf("registers: %s: %s, STATUS %08h after the write, EVENTS %08h", what, outcome, status, events));
    readout_expected = 1'b0;
    readout_reset();
    abort_pending = 1'b0;
    clear_events();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [6:0] unknown [$];
    logic [6:0] read_only [$];
    logic [31:0] patterns [$];
    logic [63:0] tap_value;
    int first_cut;
    int last_completed;

    note("registers: reset values");
    pulse_rst(40.0);
    wait_clk(8);
    read_status(status);
    if (status !== 32'h1) error($sformatf("STATUS %08h straight after reset", status));
    wait_state(STATE_IDLE, 8, "reset clear");
    check_reset_values("reset values");
    expect_register(REG_STATUS, 0, "idle");

    note("registers: unknown addresses read 0 and ignore writes");
    unknown = '{7'h0E, 7'h0F, 7'h10, 7'h1F, 7'h20, 7'h40, 7'h55, 7'h7F};
    foreach (unknown[index]) begin
      expect_register(unknown[index], 0, "unknown address");
      spi_write(unknown[index], 32'hFFFF_FFFF);
      expect_register(unknown[index], 0, "unknown address after a write");
    end
    check_reset_values("after unknown writes");

    note("registers: writable fields and their widths");
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[index]) begin
      spi_write(REG_IRQ_ENABLE, patterns[index]);
      expect_register(REG_IRQ_ENABLE, patterns[index] & 32'h1F, "IRQ_ENABLE");
      spi_write(REG_START_DELAY, patterns[index]);
      expect_register(REG_START_DELAY, patterns[index] & 32'hFFFF, "START_DELAY");
      spi_write(REG_BIN_WIDTH, patterns[index]);
      expect_register(REG_BIN_WIDTH, patterns[index] & 32'h3, "BIN_WIDTH");
      spi_write(REG_BASELINE, patterns[index]);
      expect_register(REG_BASELINE, patterns[index] & 32'h3F, "BASELINE");
      spi_write(REG_THRESHOLD, patterns[index]);
      expect_register(REG_THRESHOLD, patterns[index] & 32'h3F, "THRESHOLD");
      if (patterns[index] != 0) write_pushes_and_check(patterns[index] & 32'h1F_FFFF);
    end
    patterns = '{32'd1, 32'd2, 32'd3, 32'd5, 32'd7, 32'd100, 32'd1000, 32'd65535, 32'd65536, 32'h10_0000,
                 32'h1F_FFFF, 32'h15_5555};
    for (int index = 0; index < 4; index++) patterns.push_back(32'(random_range(1, 32'h1F_FFFF)));
    foreach (patterns[index]) write_pushes_and_check(patterns[index]);

    note("registers: read-only registers ignore writes");
    write_pushes_and_check(1234);
    read_only = '{REG_ID, REG_STATUS, REG_RECORDS, REG_DROPPED, REG_RECIPROCAL, REG_RECIP_SHIFT};
    foreach (read_only[index]) spi_write(read_only[index], 32'hFFFF_FFFF);
    spi_write(REG_RECIPROCAL, 32'h0);
    expect_register(REG_ID, {16'hD47A, 8'h01, 8'(num_banks)}, "ID after writes");
    expect_register(REG_STATUS, 0, "STATUS after writes");
    expect_register(REG_RECORDS, 0, "RECORDS after writes");
    expect_register(REG_DROPPED, 0, "DROPPED after writes");
    expect_register(REG_RECIPROCAL, reciprocal_of(1234), "RECIPROCAL after writes");
    expect_register(REG_RECIP_SHIFT, 11, "RECIP_SHIFT after writes");
    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_EVENTS, 0, "EVENTS after writes");

    note("registers: P = 0 is refused and flagged");
    spi_write(REG_PUSHES, 0);
    expect_register(REG_PUSHES, 1234, "PUSHES after a write of 0");
    expect_register(REG_RECIPROCAL, reciprocal_of(1234), "RECIPROCAL after a write of 0");
    expect_register(REG_EVENTS, EVENT_PUSHES_ZERO, "P = 0 refused");

    note("registers: EVENTS clear by writing 1, and irq follows the enabled events");
    spi_write(REG_EVENTS, 32'h1B);
    expect_register(REG_EVENTS, EVENT_PUSHES_ZERO, "EVENTS after clearing other bits");
    spi_write(REG_IRQ_ENABLE, 32'h04);
    expect_irq(1'b1, "EVENTS[2] enabled");
    spi_write(REG_IRQ_ENABLE, 32'h1B);
    expect_irq(1'b0, "EVENTS[2] not enabled");
    spi_write(REG_IRQ_ENABLE, 32'h04);
    expect_irq(1'b1, "EVENTS[2] enabled again");
    spi_write(REG_EVENTS, 32'h04);
    expect_register(REG_EVENTS, 0, "EVENTS cleared");
    expect_irq(1'b0, "EVENTS cleared");
    spi_write(REG_IRQ_ENABLE, 32'h0);

    note("registers: ABORT, and START with ABORT, do nothing in idle");
    spi_write(REG_CONTROL, 32'h2);
    expect_register(REG_STATUS, 0, "ABORT in idle");
    spi_write(REG_CONTROL, 32'h3);
    expect_register(REG_STATUS, 0, "START with ABORT in idle");
    expect_register(REG_EVENTS, 0, "START with ABORT in idle");

    note("registers: the configuration locks from START");
    configure(2, 0, 0, 0, 5);
    spi_write(REG_CONTROL, 32'h1);
    read_status(status);
    if (status !== 32'h11) error($sformatf("STATUS %08h while clearing after START", status));
    spi_write(REG_START_DELAY, 7);
    expect_register(REG_START_DELAY, 0, "START_DELAY written while clearing");
    expect_register(REG_EVENTS, EVENT_LOCKED_WRITE, "locked write while clearing");
    wait_state(STATE_ACCUMULATING, 8, "registers");
    model_start();
    expect_register(REG_STATUS, 32'h12, "accumulating before the first push");
    spi_write(REG_PUSHES, 9);
    spi_write(REG_START_DELAY, 9);
    spi_write(REG_BIN_WIDTH, 3);
    spi_write(REG_BASELINE, 9);
    spi_write(REG_THRESHOLD, 9);
    expect_register(REG_PUSHES, 2, "PUSHES locked");
    expect_register(REG_RECIPROCAL, reciprocal_of(2), "RECIPROCAL locked");
    expect_register(REG_START_DELAY, 0, "START_DELAY locked");
    expect_register(REG_BIN_WIDTH, 0, "BIN_WIDTH locked");
    expect_register(REG_BASELINE, 0, "BASELINE locked");
    expect_register(REG_THRESHOLD, 5, "THRESHOLD locked");
    spi_write(REG_IRQ_ENABLE, 32'h02);
    expect_register(REG_IRQ_ENABLE, 32'h02, "IRQ_ENABLE while locked");
    expect_irq(1'b1, "locked write event");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    spi_write(REG_CONTROL, 32'h1);
    expect_register(REG_EVENTS, EVENT_LOCKED_WRITE | EVENT_START_REFUSED, "START while accumulating");
    spi_write(REG_IRQ_ENABLE, 32'h08);
    expect_irq(1'b1, "START refused event");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_STATUS, 32'h12, "START refused leaves the state");
    queue_weighted_record(12, 1);
    queue_quiet(4);
    wait_words_drained();
    expect_register(REG_STATUS, 32'h32, "armed after the first push");
    expect_register(REG_RECORDS, 1, "first record");

    note("registers: ABORT while accumulating unlocks");
    abort_readout(-1, "ABORT while accumulating");
    expect_register(REG_RECORDS, 1, "RECORDS after ABORT");
    spi_write(REG_START_DELAY, 7);
    expect_register(REG_START_DELAY, 7, "START_DELAY after ABORT");
    spi_write(REG_START_DELAY, 0);
    clear_events();

    note("registers: ABORT while clearing, and START with ABORT while accumulating");
    spi_write(REG_CONTROL, 32'h1);
    spi_write(REG_CONTROL, 32'h2);
    read_status(status);
    if (status[1:0] == 2'(STATE_ACCUMULATING) || status[4]) error($sformatf("STATUS %08h after ABORT while clearing", status));
    wait_state(STATE_IDLE, 8, "ABORT while clearing");
    start_accumulation("START with ABORT");
    spi_write(REG_CONTROL, 32'h3);
    model.stop();
    wait_state(STATE_IDLE, 8, "START with ABORT while accumulating");
    expect_register(REG_STATUS, 0, "START with ABORT while accumulating");
    expect_register(REG_EVENTS, 0, "START with ABORT while accumulating");

    note("registers: ABORT swept over the end of a readout");
    configure(1, 0, 0, 0, 0);
    clear_events();
    first_cut = 0;
    last_completed = 0;
    for (int cycles = 1; cycles <= 8; cycles++) begin
      bit completed;
      abort_at_readout_end(cycles, completed);
      if (completed) last_completed = cycles;
      else if (first_cut == 0) first_cut = cycles;
    end
    if (first_cut == 0 || last_completed == 0 || last_completed > first_cut)
      error($sformatf("ABORT sweep: readouts completed up to %0d cycles and cut from %0d cycles", last_completed,
                      first_cut));

    note("registers: frames shorter than 40 bits are discarded, bits after the 40th ignored");
    spi_frame({1'b0, REG_IRQ_ENABLE, 32'h1F}, 39, value);
    spi_frame({1'b0, REG_IRQ_ENABLE, 32'h1F}, 8, value);
    spi_frame({1'b1, REG_ID, 32'h0}, 20, value);
    expect_register(REG_IRQ_ENABLE, 0, "short frames");
    irq_enable_changing = 1'b1;
    spi_frame({1'b0, REG_IRQ_ENABLE, 32'h15}, 46, value);
    irq_enable_written_cycle = clk_cycles;
    cfg_irq_enable = 32'h15;
    irq_enable_changing = 1'b0;
    expect_register(REG_IRQ_ENABLE, 32'h15, "long frame");
    spi_frame({1'b1, REG_ID, 32'h0}, 48, value);
    if (value !== {16'hD47A, 8'h01, 8'(num_banks)}) error($sformatf("long read frame gave %08h", value));
    spi_write(REG_IRQ_ENABLE, 0);

    note("registers: FIFO overflow with clk slower than adc_clk");
    spi_write(REG_IRQ_ENABLE, 32'h10);
    for (int episode = 0; episode < 2; episode++) begin
      clk_period_ns = 14.0;
      #(3000.0);
      clk_period_ns = 9.708;
      wait_clk(40);
      expect_register(REG_EVENTS, EVENT_FIFO_OVERFLOW, "FIFO overflow");
      expect_irq(1'b1, "FIFO overflow");
      spi_write(REG_EVENTS, EVENT_FIFO_OVERFLOW);
      expect_irq(1'b0, "FIFO overflow cleared");
      #(5000.0);
      expect_register(REG_EVENTS, 0, "no overflow after the clear");
    end
    overflow_in_handshake();
    spi_write(REG_IRQ_ENABLE, 0);
    model.front_reset();

    note("registers: TAP registers, with the scan request set while test_mode is 0");
    tap_checks();
    tap_select(IR_SCAN);
    tap_shift_dr(1, 64'h1, tap_value);

    note("registers: A whole accumulation ends with readout done on irq");
    spi_write(REG_IRQ_ENABLE, 32'h01);
    configure(3, 3, 1, 2, 6);
    start_accumulation("readout done");
    for (int record = 0; record < 3; record++) queue_weighted_record(100 + 40 * record, 1 + record);
    queue_marker_word(1'b1);
    queue_weighted_record(10, 0);
    finish_readout("readout done");
    expect_irq(1'b1, "readout done");
    spi_write(REG_EVENTS, EVENT_READOUT_DONE);
    expect_irq(1'b0, "readout done cleared");
    spi_write(REG_IRQ_ENABLE, 0);
    tap_select(IR_SCAN);
    tap_shift_dr(1, 64'h0, tap_value);

    note("registers: scan capture mode accumulates with the ADC side on clk and adc_clk stopped");
    wait_words_drained();
    test_mode = 1'b1;
    adc_running = 1'b0;
    words_on_clk = 1'b1;
    pulse_rst(40.0);
    wait_clk(8);
    wait_state(STATE_IDLE, 8, "capture mode");
    configure(3, 2, 1, 1, 3);
    start_accumulation("capture mode");
    for (int record = 0; record < 3; record++) queue_weighted_record(120, 1);
    queue_marker_word(1'b1);
    queue_weighted_record(6, 0);
    finish_readout("capture mode");
    wait_words_drained();
    test_mode = 1'b0;
    words_on_clk = 1'b0;
    adc_running = 1'b1;
    pulse_rst(40.0);
    wait_clk(8);
    wait_state(STATE_IDLE, 8, "back to functional mode");
    model.front_reset();
  endtask

  //--------------------------------------------------------------------------
  // test=bins
  //--------------------------------------------------------------------------

  // The model must count exactly the listed bins, each once
  function automatic void expect_counted_bins(int expected [$], string what);
    string listed;
    listed = "";
    for (int bin = 0; bin < num_bins; bin++) begin
      bit wanted;
      wanted = bin inside {expected};
      if (model.counts[bin] != 0) listed = {listed, $sformatf(" %0d", bin)};
      if (model.counts[bin] != (wanted ? 1 : 0))
        error($sformatf("%s: the bench model gives bin %0d a count of %0d, expected %0d", what, bin, model.counts[bin],
                        wanted ? 1 : 0));
    end
    note($sformatf("%s: bins counted:%s", what, listed));
  endfunction

  // Hold adc_clk low for a number of clk cycles once a word has been launched
  task automatic stall_before_word(longint index, int cycles);
    wait_launched(index);
    adc_running = 1'b0;
    wait_clk(cycles);
    adc_running = 1'b1;
  endtask

  // Steps and flat tops, each accumulation a single record with P = 1
  task automatic step_shapes();
    longint stalled [2];

    note("bins: a step on the rising edge of one ion counts once, on the last sample before the fall");
    configure(1, 0, 0, 0, 0);
    start_accumulation("rising step");
    queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd0, 1'b0));
    queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd0, 1'b1));
    queue_word(make_word(6'd0, 6'd20, 6'd20, 6'd40, 1'b1));
    queue_quiet(6);
    queue_marker_word(1'b0);
    wait_words_drained();
    expect_counted_bins('{7}, "rising step");
    finish_readout("rising step");

    note("bins: steps and flat tops across words, a push and FIFO-empty cycles");
    start_accumulation("step shapes");

    // Rise before the push, flat into sample 0
    queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd15, 1'b0));
    queue_word(make_word(6'd15, 6'd0, 6'd0, 6'd0, 1'b1));

    // Step longer than a word on the rising edge
    queue_word(make_word(6'd0, 6'd10, 6'd10, 6'd10, 1'b0));
    queue_word(make_word(6'd10, 6'd10, 6'd10, 6'd25, 1'b0));
    queue_quiet(1);

    // Step across a word boundary
    queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd10, 1'b0));
    queue_word(make_word(6'd10, 6'd30, 6'd0, 6'd0, 1'b0));

    // Flat tops inside a word and across a word boundary
    queue_word(make_word(6'd0, 6'd30, 6'd30, 6'd30, 1'b0));
    queue_quiet(1);
    queue_word(make_word(6'd0, 6'd0, 6'd35, 6'd35, 1'b0));
    queue_word(make_word(6'd35, 6'd0, 6'd0, 6'd0, 1'b0));

    // Step across FIFO-empty cycles
    queue_word(make_word(6'd0, 6'd0, 6'd12, 6'd12, 1'b0));
    stalled[0] = words_sent + word_queue.size();
    queue_word(make_word(6'd12, 6'd33, 6'd0, 6'd0, 1'b0));

    // Flat top reached by a fall
    queue_word(make_word(6'd0, 6'd40, 6'd20, 6'd20, 1'b0));
    queue_quiet(1);

    // Flat top across FIFO-empty cycles
    queue_word(make_word(6'd0, 6'd0, 6'd0, 6'd28, 1'b0));
    stalled[1] = words_sent + word_queue.size();
    queue_word(make_word(6'd28, 6'd28, 6'd0, 6'd0, 1'b0));
    queue_quiet(3);
    queue_marker_word(1'b0);

    // Stop adc_clk for 20 cycles before each stalled word
    foreach (stalled[index]) stall_before_word(stalled[index], 20);
    wait_words_drained();
    expect_counted_bins('{0, 11, 21, 27, 36, 45, 49, 61}, "step shapes");
    finish_readout("step shapes");
  endtask

  task automatic test_bins();
    logic [5:0] samples [$];
    logic [31:0] value;

    step_shapes();

    note("bins: width 1 from sample 0, P = 1, arrivals past the last bin");
    configure(1, 0, 0, 3, 10);
    clear_events();
    start_accumulation("width 1");
    queue_weighted_record(6, 0);
    queue_quiet(2);
    queue_weighted_record(num_bins / 4 + 24, 1);
    wait_queue_below(num_bins / 8);
    spi_write(REG_PUSHES, 7);
    spi_write(REG_BIN_WIDTH, 2);
    expect_register(REG_PUSHES, 1, "PUSHES written while accumulating");
    expect_register(REG_BIN_WIDTH, 0, "BIN_WIDTH written while accumulating");
    expect_register(REG_EVENTS, EVENT_LOCKED_WRITE, "writes while accumulating");
    queue_marker_word(1'b1);
    queue_weighted_record(20, 0);
    queue_weighted_record(4, 1);
    clear_events();
    while (!readout_started) wait_clk(16);
    spi_write(REG_START_DELAY, 9);
    expect_register(REG_START_DELAY, 0, "START_DELAY written during readout");
    expect_register(REG_EVENTS, EVENT_LOCKED_WRITE, "write during readout");
    finish_readout("width 1");

    note("bins: width 2 behind a start delay, n up to P");
    configure(3, 5, 1, 0, 0);
    start_accumulation("width 2");
    for (int record = 0; record < 3; record++) queue_weighted_record(300, 1);
    queue_marker_word(1'b0);
    finish_readout("width 2");

    note("bins: width 4 with merges in a word and across words");
    configure(5, 1002, 2, 1, 2);
    start_accumulation("width 4");
    for (int record = 0; record < 5; record++) begin
      queue_saw_record(200, 1'b1);
      queue_saw_record(200, 1'b0);
    end
    queue_marker_word(1'b1);
    finish_readout("width 4");

    note("bins: width 8 behind the largest start delay");
    configure(1, 65535, 3, 0, 0);
    start_accumulation("width 8");
    queue_saw_record(16384 + 200, 1'b1);
    queue_marker_word(1'b0);
    finish_readout("width 8");

    note("bins: P = 300 with bins at n = P, P - 1 and P - 2");
    configure(300, 2, 0, 0, 4);
    start_accumulation("P = 300");
    for (int record = 0; record < 300; record++) begin
      samples.delete();
      for (int index = 0; index < 24; index++) samples.push_back(6'd2);
      if (record % 3 == 0) begin
        samples[1] = 6'd30;
      end else begin
        samples[1] = 6'd10;
        samples[2] = 6'd25;
      end
      samples[7] = 6'd40;
      if (record != 17) samples[11] = 6'd40;
      if (record % 150 != 3) samples[15] = 6'd33;
      for (int index = 17; index < 23; index += 2) if (chance(50)) samples[index] = 6'(random_range(7, 63));
      queue_samples(samples, 1 + record % 2);
    end
    queue_marker_word(1'b1);
    wait_words_drained();
    check(model.counts[5] == 300 && model.counts[9] == 299 && model.counts[13] == 298, "P = 300 case lacks its n = P, P - 1, P - 2 bins");
    finish_readout("P = 300");

    // P = 1100 with n = 550 down to 1 on even bins, so y = 1 - n/P passes every segment of the ln table
    note("bins: P = 1100 with counts that reach every segment of the ln table");
    configure(1100, 0, 0, 0, 0);
    start_accumulation("P = 1100");
    for (int record = 0; record < 1100; record++) begin
      int peaks;
      peaks = (record < 550) ? 550 - record : 0;
      samples.delete();
      for (int index = 0; index < 2 * peaks; index++) samples.push_back((index % 2 == 0) ? 6'(8 + (index + record) % 50) : 6'd0);
      while (samples.size() < 8 || samples.size() % 4 != 0) samples.push_back(6'd0);
      queue_samples(samples, 1);
      if (word_queue.size() > 4096) wait_queue_below(2048);
    end
    queue_marker_word(1'b0);
    wait_words_drained();
    check(model.counts[0] == 550 && model.counts[1098] == 1 && model.counts[1100] == 0, "P = 1100 case lacks its counts");
    finish_readout("P = 1100");
    spi_read(REG_EVENTS, value);
    if (value[4]) error("FIFO overflow in bins");
  endtask

  //--------------------------------------------------------------------------
  // test=replay: a case from the Python model, compared bin by bin
  //--------------------------------------------------------------------------

  logic [31:0] replay_config [16];
  logic [24:0] replay_words [65536];
  logic [31:0] replay_counts [MAX_BINS];

  task automatic test_replay();
    int word_count;
    for (int index = 0; index < 16; index++) replay_config[index] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/replay_config.hex", replay_config);
    $readmemh("tests/cases/replay_words.hex", replay_words);
    $readmemh("tests/cases/replay_counts.hex", replay_counts);
    $readmemh("tests/cases/replay_values.hex", replay_values);
    if (replay_config[0] == 32'hFFFF_FFFF || replay_config[5] > 65536 || replay_config[6] > MAX_BINS) begin
      error("replay case files are missing or malformed");
      return;
    end
    word_count = int'(replay_config[5]);
    replay_bins = int'(replay_config[6]);
    replay_active = 1'b1;
    note($sformatf("replay: P %0d, delay %0d, width code %0d, baseline %0d, threshold %0d, %0d words, %0d bins",
                   replay_config[0], replay_config[1], replay_config[2], replay_config[3], replay_config[4],
                   word_count, replay_bins));
    configure(replay_config[0], replay_config[1], replay_config[2], replay_config[3], replay_config[4]);
    if (reciprocal_of(replay_config[0]) != replay_config[9] || bit_length(64'(replay_config[0])) != int'(replay_config[10]))
      error("reciprocal differs between the Python model and the bench");
    start_accumulation("replay");
    for (int index = 0; index < word_count; index++) queue_word(replay_words[index]);
    while (!readout_expected && word_queue.size() != 0) @(posedge adc_clk);

    note("replay: the two models must agree before the first bin leaves the part");
    for (int bin = 0; bin < num_bins; bin++) begin
      int unsigned from_file;
      from_file = (bin < replay_bins) ? replay_counts[bin] : 0;
      if (model.counts[bin] != from_file) error($sformatf("replay bin %0d: bench model %0d, Python model %0d", bin, model.counts[bin], from_file));
      if (bin < replay_bins && model.result(from_file, replay_config[0]) != replay_values[bin])
        error($sformatf("replay bin %0d: bench correction %08h, Python correction %08h", bin,
                        model.result(from_file, replay_config[0]), replay_values[bin]));
    end
    wait_words_drained();
    if (model.records != replay_config[7] || model.dropped != replay_config[8])
      error($sformatf("replay: bench model %0d records %0d dropped, Python model %0d and %0d", model.records, model.dropped,
                      replay_config[7], replay_config[8]));
    finish_readout("replay");
    replay_active = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // test=resets
  //--------------------------------------------------------------------------

  task automatic short_accumulation_check(input string what);
    logic [5:0] samples [$];
    configure(2, 0, 0, 0, 3);
    start_accumulation(what);
    for (int record = 0; record < 2; record++) begin
      samples.delete();
      for (int index = 0; index < 40; index++) samples.push_back((index % 4 == 1 + record) ? 6'(10 + index) : 6'd0);
      queue_samples(samples, 1);
    end
    queue_marker_word(1'b0);
    abort_readout(48, what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] tap_value;
    logic unused;

    note("resets: rst_n alone in mid-traffic, with an SPI frame and a TAP shift in the first cycle after it");
    tap_select(IR_BIST_STATUS);
    configure(2, 3, 0, 1, 4);
    start_accumulation("rst_n in traffic");
    queue_saw_record(300, 1'b1);
    wait_queue_below(150);
    spi_write(REG_IRQ_ENABLE, 32'h1F);
    fork
      begin
        pulse_rst(40.0);
        @(posedge clk);
        #(1.0);
        spi_frame({1'b0, REG_IRQ_ENABLE, 32'h1F}, 40, value);
      end
      begin
        wait (rst_n == 1'b0);
        @(posedge rst_n);
        tap_shift_dr(num_banks + 3, 64'h0, tap_value);
        if (tap_value[15:0] !== 16'h0) error($sformatf("BIST status %04h in the first TCK cycle after rst_n", tap_value[15:0]));
      end
    join
    wait_words_drained();
    queue_quiet(2);
    wait_words_drained();
    model.front_reset();
    wait_state(STATE_IDLE, 8, "rst_n in traffic");
    check_reset_values("after rst_n in traffic");
    if (ro_valid !== 1'b0) error("readout after rst_n");

    note("resets: an SPI frame that starts while rst_n is low is ignored");
    fork
      spi_write(REG_START_DELAY, 77);
      begin
        #(30.0);
        pulse_rst(45.0);
      end
    join
    wait_clk(8);
    expect_register(REG_START_DELAY, 0, "frame across rst_n");
    wait_state(STATE_IDLE, 8, "frame across rst_n");

    note("resets: A frame that starts well after the release is taken");
    pulse_rst(40.0);
    wait_clk(10);
    spi_write(REG_START_DELAY, 78);
    expect_register(REG_START_DELAY, 78, "frame after rst_n");
    spi_write(REG_START_DELAY, 0);
    wait_state(STATE_IDLE, 8, "frame after rst_n");

    note("resets: rst_n in mid-readout, then a clean spectrum");
    configure(2, 0, 0, 0, 2);
    start_accumulation("rst_n in readout");
    queue_saw_record(num_bins / 4, 1'b1);
    queue_saw_record(num_bins / 4, 1'b1);
    queue_marker_word(1'b0);
    wait_readout_bin(1000);
    pulse_rst(40.0);
    wait_clk(16);
    if (ro_valid !== 1'b0) error("readout continues after rst_n");
    wait_state(STATE_IDLE, 8, "rst_n in readout");
    configure(4, 1, 1, 0, 2);
    start_accumulation("clean spectrum after rst_n");
    for (int record = 0; record < 3; record++) queue_weighted_record(200, 1);

    note("resets: trst_n alone in mid-traffic and mid-shift, then IDCODE right after the two TMS-high edges of the release");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (10) tap_step(1'b0, 1'b1, unused);
    @(negedge tck);
    #(10.0);
    trst_n = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    #(10.0);
    trst_n = 1'b1;
    // The TAP leaves Test-Logic-Reset only from the third rising TCK edge after release
    tms = 1'b1;
    repeat (2) @(negedge tck);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
    tap_shift_dr(32, 64'h0, tap_value);
    if (tap_value[31:0] !== IDCODE) error($sformatf("IDCODE %08h right after the release of trst_n", tap_value[31:0]));
    queue_weighted_record(150, 1);
    queue_marker_word(1'b1);
    finish_readout("clean spectrum after rst_n");

    note("resets: both resets together at their minimum lengths, in traffic");
    configure(4, 0, 1, 2, 3);
    start_accumulation("both resets");
    queue_saw_record(400, 1'b1);
    queue_saw_record(400, 1'b1);
    wait_queue_below(500);
    fork
      pulse_rst(40.0);
      pulse_trst(100.0);
    join
    wait_words_drained();
    queue_quiet(2);
    wait_words_drained();
    model.front_reset();
    tap_reset_tms();
    tap_read_idcode("after both resets");
    wait_state(STATE_IDLE, 8, "both resets");
    check_reset_values("after both resets");

    note("resets: rst_n swept over the cycles of a word crossing the FIFO");
    for (int offset = 0; offset < 10; offset++) begin
      longint index;
      configure(1, 0, 0, 0, 3);
      start_accumulation($sformatf("FIFO sweep %0d", offset));
      queue_saw_record(6, 1'b1);
      index = words_sent + word_queue.size();
      queue_saw_record(8, 1'b0);
      wait_launched(index);
      wait_clk(offset);
      pulse_rst(40.0 + 5.0 * real'(offset % 3));
      wait_words_drained();
      queue_quiet(2);
      wait_words_drained();
      model.front_reset();
      wait_state(STATE_IDLE, 8, "FIFO sweep");
      expect_register(REG_EVENTS, 0, $sformatf("FIFO sweep %0d", offset));
      expect_register(REG_RECORDS, 0, $sformatf("FIFO sweep %0d", offset));
      short_accumulation_check($sformatf("after FIFO sweep %0d", offset));
    end

    note("resets: A whole spectrum after the sweep");
    configure(2, 0, 0, 0, 2);
    start_accumulation("after the resets");
    queue_saw_record(num_bins / 4, 1'b1);
    queue_weighted_record(100, 1);
    queue_marker_word(1'b0);
    finish_readout("after the resets");
  endtask

  //--------------------------------------------------------------------------
  // test=bist
  //--------------------------------------------------------------------------

  task automatic expect_bist_pass(input logic [15:0] status, input string what);
    if (status[0] !== 1'b1 || status[1] !== 1'b1 || status[2] !== 1'b0 || status[15:3] !== '0)
      error($sformatf("%s: BIST status %04h, expected done and pass", what, status));
  endtask

  task automatic run_bist(input string what);
    logic [15:0] result;
    logic [31:0] status;
    bist_request();
    read_status(status);
    if (!status[3]) error($sformatf("%s: STATUS %08h while BIST runs", what, status));
    bist_status(result);
    if (result !== 16'h0) error($sformatf("%s: BIST status %04h while BIST runs", what, result));
    bist_wait_done(200.0, result);
    expect_bist_pass(result, what);
    read_status(status);
    if (status[3]) error($sformatf("%s: STATUS %08h after BIST done", what, status));
  endtask

  // Watch for a BIST that nobody asked for
  task automatic expect_no_bist(input real span_us, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + span_us * 1000.0;
    while ($realtime < deadline) begin
      read_status(status);
      if (status[3]) begin
        error($sformatf("%s: BIST started again (STATUS %08h)", what, status));
        return;
      end
      #(8000.0);
    end
  endtask

  task automatic test_bist();
    logic [15:0] result;
    logic [31:0] status;
    string outcome;
    bit sweep_bist_passed;

    note("bist: BIST passes, and START or ABORT while it runs do not disturb it");
    bist_status(result);
    if (result !== 16'h0) error($sformatf("BIST status %04h before BIST", result));
    bist_request();
    read_status(status);
    if (status !== STATUS_BIST) error($sformatf("STATUS %08h while BIST runs", status));
    spi_write(REG_CONTROL, 32'h1);
    expect_register(REG_EVENTS, EVENT_START_REFUSED, "START while BIST runs");
    spi_write(REG_CONTROL, 32'h2);
    clear_events();
    bist_status(result);
    if (result !== 16'h0) error($sformatf("BIST status %04h while BIST runs", result));
    bist_wait_done(200.0, result);
    expect_bist_pass(result, "first BIST");
    wait_state(STATE_IDLE, 4, "after BIST");
    run_bist("second BIST");

    note("bist: rst_n alone after a finished BIST clears the result and starts nothing");
    pulse_rst(40.0);
    wait_clk(8);
    bist_status(result);
    if (result !== 16'h0) error($sformatf("BIST status %04h after rst_n", result));
    expect_no_bist(120.0, "rst_n after BIST");
    bist_status(result);
    if (result !== 16'h0) error($sformatf("BIST status %04h long after rst_n", result));

    note("bist: trst_n alone keeps the result and starts nothing");
    run_bist("third BIST");
    pulse_trst(100.0);
    tap_reset_tms();
    expect_no_bist(120.0, "trst_n after BIST");
    bist_status(result);
    expect_bist_pass(result, "result after trst_n");

    note("bist: the host's START is taken after both, and a BIST request while accumulating is refused");
    configure(2, 0, 1, 0, 3);
    start_accumulation("START after BIST");
    queue_weighted_record(150, 1);
    bist_request();
    bist_wait_done(20.0, result);
    if (result !== 16'h5) error($sformatf("BIST status %04h for a request while accumulating", result));
    read_status(status);
    if (status[3] || status[1:0] != 2'(STATE_ACCUMULATING)) error($sformatf("STATUS %08h after a refused BIST", status));
    queue_weighted_record(150, 1);
    queue_marker_word(1'b1);
    finish_readout("accumulation around a refused BIST");

    note("bist: trst_n while BIST runs does not stop it");
    bist_request();
    #(30000.0);
    pulse_trst(100.0);
    tap_reset_tms();
    read_status(status);
    if (!status[3]) error($sformatf("STATUS %08h: BIST stopped by trst_n", status));
    bist_wait_done(200.0, result);
    expect_bist_pass(result, "BIST across trst_n");

    note("bist: rst_n while BIST runs aborts it and clears the result");
    bist_request();
    #(30000.0);
    pulse_rst(40.0);
    wait_clk(8);
    read_status(status);
    if (status[3]) error($sformatf("STATUS %08h: BIST runs after rst_n", status));
    bist_status(result);
    if (result !== 16'h0) error($sformatf("BIST status %04h after rst_n in BIST", result));
    expect_no_bist(110.0, "rst_n in BIST");

    note("bist: rst_n swept over the request and acknowledge crossing");
    for (int offset = 0; offset < 24; offset++) begin
      logic out;
      tap_select(IR_BIST_CTRL);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b1, out);
      tap_step(1'b1, 1'b0, out);
      @(posedge tck);
      #(1.0);
      tms = 1'b0;
      wait_clk(offset);
      pulse_rst(40.0);
      wait_clk(8);
      expect_no_bist(10.0, $sformatf("rst_n sweep %0d", offset));
      bist_status(result);
      if (result !== 16'h0 && result !== 16'h5) error($sformatf("rst_n sweep %0d: BIST status %04h", offset, result));
      outcome = (result == 16'h5) ? "request refused while clearing" : "request lost or BIST aborted";
      note($sformatf("bist: rst_n %0d cycles after Update-DR: %s", offset, outcome));
      wait_state(STATE_IDLE, 8, "rst_n sweep");
    end

    // trst_n swept over the same crossing: a start is taken once or not at all
    sweep_bist_passed = 1'b0;
    note("bist: trst_n swept over the same crossing: a start is taken once or not at all");
    for (int offset = 0; offset < 12; offset++) begin
      logic out;
      tap_select(IR_BIST_CTRL);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b1, out);
      tap_step(1'b1, 1'b0, out);
      @(posedge tck);
      #(1.0);
      tms = 1'b0;
      wait_clk(2 * offset);
      pulse_trst(100.0);
      tap_reset_tms();
      read_status(status);
      outcome = status[3] ? "BIST runs" : "no BIST";
      note($sformatf("bist: trst_n %0d cycles after Update-DR: %s", 2 * offset, outcome));
      if (status[3] && !sweep_bist_passed) begin
        bist_wait_done(200.0, result);
        expect_bist_pass(result, $sformatf("trst_n sweep %0d", offset));
        sweep_bist_passed = 1'b1;
      end

      // A BIST that was taken once is cut short by rst_n, which must not start another
      pulse_rst(40.0);
      wait_clk(8);
      wait_state(STATE_IDLE, 8, "trst_n sweep");
      expect_no_bist(10.0, $sformatf("trst_n sweep %0d", offset));
    end

    run_bist("BIST after the sweeps");
    wait_state(STATE_IDLE, 4, "end of BIST");
    configure(1, 0, 0, 0, 2);
    start_accumulation("after the BIST sweeps");
    queue_saw_record(num_bins / 4 + 8, 1'b1);
    queue_marker_word(1'b0);
    finish_readout("after the BIST sweeps");
  endtask

  //--------------------------------------------------------------------------
  // test=test_access
  //--------------------------------------------------------------------------

  // Shift one bit through the SCAN register and return the bit it captured
  task automatic scan_register(input logic setting, output logic captured);
    logic [63:0] value;
    tap_select(IR_SCAN);
    tap_shift_dr(1, {63'd0, setting}, value);
    captured = value[0];
  endtask

  // Release rst_n so that the clear sweep ends near the TCK edge that leaves
  // Update-DR with the BIST start bit, that edge coming a set number of clk
  // cycles after the release
  task automatic bist_start_after_clear(input int cycles, output logic [15:0] result);
    logic out;
    realtime update_edge;
    realtime release_time;

    // Park the TAP in Pause-DR with the start bit shifted in
    tap_select(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b0, 1'b0, out);
    @(posedge tck);
    update_edge = $realtime + 120.0 * TCK_PERIOD_NS;
    release_time = update_edge - real'(cycles) * clk_period_ns;

    // Start the clear sweep
    #(release_time - 40.0 - $realtime);
    pulse_rst(40.0);

    // Leave Pause-DR through Exit2-DR and Update-DR
    #(update_edge - 2.5 * TCK_PERIOD_NS - $realtime);
    tms = 1'b1;
    #(2.0 * TCK_PERIOD_NS);
    tms = 1'b0;
    @(posedge tck);
    wait_clk(30);
    bist_status(result);
  endtask

  task automatic test_test_access();
    logic captured;
    logic [15:0] result;
    logic [31:0] status;
    longint held_before;
    int accepted;
    string outcome;

    note("test_access: the SCAN register loads the scan request in Capture-DR");
    scan_register(1'b1, captured);
    check(captured === 1'b0, "SCAN register captured 1 before any write");
    scan_register(1'b1, captured);
    check(captured === 1'b1, "SCAN register did not capture the written 1");

    // The shift bit holds 1 here, so TDO would read 1 if the pad were driven
    @(negedge tck);
    #(10.0);
    if (tdo === 1'b1) error("TDO driven in Run-Test/Idle with SCAN selected");

    // Test-Logic-Reset clears the request but not the shift bit, so only Capture-DR gives 0 here
    tap_reset_tms();
    scan_register(1'b1, captured);
    check(captured === 1'b0, "SCAN register shifted out 1 after Test-Logic-Reset");
    pulse_trst(100.0);
    tap_reset_tms();
    scan_register(1'b0, captured);
    check(captured === 1'b0, "SCAN register shifted out 1 after trst_n");

    // Raise test_mode with the SCAN request only under the internal checks
    // On a netlist this shifts the chains, which the scan shift simulation covers, and on the
    // RTL only the internal checks can see the gated clocks that it holds open.
    if (internal_checks_bound == 0) begin
      note("test_access: scan enable step left out without the internal checks");
    end else begin
      note("test_access: test_mode with the SCAN request high holds every clock gate open");
      scan_register(1'b1, captured);
      wait_words_drained();
      test_mode = 1'b1;
      adc_running = 1'b0;
      words_on_clk = 1'b1;
      pulse_rst(40.0);
      wait_clk(200);
      test_mode = 1'b0;
      words_on_clk = 1'b0;
      adc_running = 1'b1;
      pulse_rst(40.0);
      scan_register(1'b0, captured);
      check(captured === 1'b1, "SCAN request lost in test mode");
      wait_state(STATE_IDLE, 8, "after test mode");
      note($sformatf("test_access: clock gates held open for %0d cycles", open_gate_cycles));
      check(open_gate_cycles >= 150, "test_mode and SCAN were not seen high together");
    end

    note("test_access: BIST started in each cycle around the end of the clear sweep after rst_n");
    held_before = held_clear_writes;
    accepted = 0;
    for (int cycles = 1015; cycles <= 1040 && accepted < 2; cycles++) begin
      bist_start_after_clear(cycles, result);
      if (result === 16'h5) begin
        outcome = "refused while clearing";
      end else if (result === 16'h0) begin
        outcome = "running";
        accepted++;
      end else begin
        outcome = "unexpected";
        error($sformatf("BIST status %04h after a start at the end of the clear sweep", result));
      end
      note($sformatf("test_access: rst_n released %0d cycles before the start: %s", cycles, outcome));
      if (result === 16'h0) begin
        read_status(status);
        if (!status[3]) error($sformatf("STATUS %08h while BIST runs", status));
        if (accepted == 1) begin
          bist_wait_done(200.0, result);
          expect_bist_pass(result, "BIST started right after the clear sweep");
        end else begin
          pulse_rst(40.0);
          wait_clk(8);
        end
      end
    end
    if (accepted == 0) error("no BIST start was taken in the sweep");
    if (internal_checks_bound != 0) begin
      note($sformatf("test_access: %0d bank writes held back by the BIST hold", held_clear_writes - held_before));
      check(held_clear_writes > held_before, "no BIST start fell while clear writes were in flight");
    end
    wait_state(STATE_IDLE, 8, "after the BIST sweep");
    short_accumulation_check("after the BIST sweep");
  endtask

  //--------------------------------------------------------------------------
  // test=random
  //--------------------------------------------------------------------------

  // Configuration corners follow a rare combination array in the manner of "OERCA: A Novel
  // Approach for Hardware Trojan Detection Based on Combinatorial Testing" (section 3): an
  // orthogonal array OA(16, 5, 4, 2) over GF(4) covers every pair of corner levels of bin width,
  // start delay, baseline, threshold and P in 16 accumulations. Sample values and control inputs
  // carry weights in the manner of "Detection of Malicious Circuitry Using Transition Probability
  // Based Node Reduction Technique" (section 3.1, weighted input probability): threshold and
  // baseline edges, plateaus, held push markers and short records are made common, because
  // uniform stimulus seldom toggles the comparators and record logic behind them.

  function automatic int gf4_multiply(int a, int b);
    int table_values [16];
    table_values = '{0, 0, 0, 0, 0, 1, 2, 3, 0, 2, 3, 1, 0, 3, 1, 2};
    return table_values[a * 4 + b];
  endfunction

  function automatic int corner_level(int row, int column);
    int a;
    int b;
    a = row / 4;
    b = row % 4;
    case (column)
      0: return a;
      1: return b;
      2: return a ^ b;
      3: return a ^ gf4_multiply(2, b);
      default: return a ^ gf4_multiply(3, b);
    endcase
  endfunction

  task automatic random_events();
    logic [15:0] result;
    logic [31:0] events;
    int pick;
    pick = random_range(0, 99);
    if (pick < 10) begin
      spi_write(REG_THRESHOLD, random_range(0, 63));
      spi_read(REG_EVENTS, events);
      if (!events[1]) error($sformatf("locked write not flagged (EVENTS %08h)", events));
      clear_events();
    end else if (pick < 18) begin
      spi_write(REG_CONTROL, 32'h1);
      spi_read(REG_EVENTS, events);
      if (!events[3]) error($sformatf("START while busy not flagged (EVENTS %08h)", events));
      clear_events();
    end else if (pick < 24) begin
      bist_request();
      bist_wait_done(20.0, result);
      if (result !== 16'h5) error($sformatf("BIST status %04h for a request while accumulating", result));
    end
  endtask

  task automatic test_random();
    int unsigned pushes;
    int start_delay;
    int baseline;
    int threshold;
    int width;
    int longest;
    logic [31:0] events;

    // Reset values hold from any start state
    check_reset_values("reset values");
    expect_register(REG_STATUS, 0, "idle after reset");

    for (int row = 0; row < 16; row++) begin
      string what;
      width = corner_level(row, 0);
      case (corner_level(row, 1))
        0: start_delay = 0;
        1: start_delay = random_range(1, 3);
        2: start_delay = random_range(4, 255);
        default: start_delay = random_range(1000, 4095);
      endcase
      case (corner_level(row, 2))
        0: baseline = 0;
        1: baseline = random_range(1, 3);
        2: baseline = random_range(20, 40);
        default: baseline = random_range(61, 63);
      endcase
      case (corner_level(row, 3))
        0: threshold = 0;
        1: threshold = random_range(1, 3);
        2: threshold = random_range(10, 30);
        default: threshold = random_range(60, 63);
      endcase
      case (corner_level(row, 4))
        0: pushes = 1;
        1: pushes = 2;
        2: pushes = random_range(3, 12);
        default: pushes = random_range(13, 60);
      endcase
      what = $sformatf("row %0d (width %0d, delay %0d, baseline %0d, threshold %0d, P %0d)", row, width, start_delay,
                       baseline, threshold, pushes);
      note(what);
      configure(pushes, start_delay, width, baseline, threshold);
      clear_events();
      start_accumulation(what);

      // An occasional ABORT in mid-accumulation, after which the row starts again
      if (chance(12)) begin
        queue_weighted_record(random_range(2, 30), random_range(1, 3));
        wait_words_drained();
        abort_readout(-1, "random ABORT");
        clear_events();
        start_accumulation(what);
      end

      queue_weighted_record(random_range(0, 4), 0);
      longest = (start_delay + (64 << width)) / 4 + 4;
      for (int record = 0; record < int'(pushes); record++) begin
        int pick;
        int words;
        pick = random_range(0, 99);
        if (pick < 40) words = random_range(2, 4);
        else if (pick < 80) words = random_range(5, 40);
        else words = random_range(41, longest);
        queue_weighted_record(words, (words < 3 || chance(70)) ? 1 : random_range(2, (words > 5) ? 4 : words - 1));
        if (record == 0) random_events();
      end
      queue_marker_word(chance(50));
      queue_weighted_record(random_range(0, 12), 0);
      if (chance(30)) queue_weighted_record(random_range(2, 6), 1);
      wait_words_drained();
      if (!readout_expected) error($sformatf("%s: the model saw no marker", what));
      if (row == 15) begin
        finish_readout(what);
      end else begin
        int last;
        last = model.highest_bin();
        abort_readout(last + 2, what);
        expect_register(REG_RECORDS, model.records, what);
        expect_register(REG_DROPPED, 32'(model.dropped), what);
      end
      spi_read(REG_EVENTS, events);
      if (events[4]) error("FIFO overflow in random");
    end
  endtask

  //--------------------------------------------------------------------------
  // test=large
  //--------------------------------------------------------------------------

  // A large P magnifies every low-order bit of the corrector, and records of two or three words
  // bring updates of one bin two or three cycles apart, inside the forwarding window of its bank
  task automatic test_large();
    int unsigned pushes;
    int percent [12];
    logic [31:0] value;
    pushes = 150001;
    percent = '{0, 100, 0, 60, 60, 30, 30, 10, 10, 2, 2, 0};
    note("large: P = 150001 in records of two and three words");
    configure(pushes, 0, 0, 0, 0);
    clear_events();
    start_accumulation("large P");
    for (int record = 0; record < int'(pushes); record++) begin
      logic [5:0] samples [$];
      int length;
      bit odd;
      length = chance(50) ? 8 : 12;
      odd = chance(50);
      for (int index = 0; index < length; index++) samples.push_back(6'd0);
      if (record != 4321) samples[1] = 6'(random_range(10, 63));
      for (int index = odd ? 3 : 4; index < length; index += 2)
        if (random_range(0, 9999) < 100 * percent[index] + ((index == 11) ? 1 : 0)) samples[index] = 6'(random_range(10, 63));
      queue_samples(samples, 1);
      if (word_queue.size() > 4096) wait_queue_below(2048);
    end
    queue_marker_word(1'b1);
    wait_words_drained();
    check(model.counts[1] == pushes - 1, "large P case lacks its bin at n = P - 1");
    note($sformatf("large: counts of bins 0 to 11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", model.counts[0],
                   model.counts[1], model.counts[2], model.counts[3], model.counts[4], model.counts[5], model.counts[6],
                   model.counts[7], model.counts[8], model.counts[9], model.counts[10], model.counts[11]));
    finish_readout("large P");
    spi_read(REG_EVENTS, value);
    if (value[4]) error("FIFO overflow in large");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  logic [127:0] ln_table_image [4096];
  logic [31:0] correction_widths [8];

  // The corrector's ln table and widths, as its model writes them for the bench
  task automatic load_correction();
    int entries;
    for (int index = 0; index < 8; index++) correction_widths[index] = '0;
    for (int index = 0; index < 4096; index++) ln_table_image[index] = '1;
    $readmemh("tests/cases/correction_widths.hex", correction_widths);
    model.pushes_bits = int'(correction_widths[0]);
    model.mantissa_bits = int'(correction_widths[1]);
    model.index_bits = int'(correction_widths[2]);
    model.ln_bits = int'(correction_widths[3]);
    model.result_fraction_bits = int'(correction_widths[4]);
    if (model.pushes_bits != 21 || model.index_bits < 4 || model.index_bits > 12 || model.ln_bits < 16 || model.ln_bits > 60) begin
      error("tests/cases/correction_widths.hex is missing or malformed");
      return;
    end
    entries = 1 << model.index_bits;
    $readmemh("tests/cases/ln_table.hex", ln_table_image);
    for (int index = 0; index < 4096; index++) model.ln_entries[index] = ln_table_image[index];
    model.ln_loaded = ln_table_image[entries - 1] != '1 && (entries == 4096 || ln_table_image[entries] == '1);

    // ln 2 from the last knot catches a table written with other widths
    if (!model.ln_loaded || (model.ln2_fixed() >> (model.ln_bits - 20)) != 64'd726817) begin
      model.ln_loaded = 1'b0;
      error("tests/cases/ln_table.hex does not match the correction widths");
    end
  endtask

  // Each test runs in a process of its own, which keeps the generated code of each one small
  initial begin : workload_process
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : registers_process
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin : bins_process
    wait (test_started);
    if (test_name == "bins") begin
      test_bins();
      test_finished = 1'b1;
    end
  end

  initial begin : replay_process
    wait (test_started);
    if (test_name == "replay") begin
      test_replay();
      test_finished = 1'b1;
    end
  end

  initial begin : resets_process
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin : bist_process
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  initial begin : large_process
    wait (test_started);
    if (test_name == "large") begin
      test_large();
      test_finished = 1'b1;
    end
  end

  initial begin : test_access_process
    wait (test_started);
    if (test_name == "test_access") begin
      test_test_access();
      test_finished = 1'b1;
    end
  end

  initial begin : random_process
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    source = new(random);
    load_correction();
    adc_phase_ns = 0.5 + real'(random_range(0, 90)) / 10.0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, adc_clk %0.3f ns", test_name, seed, clk_period_ns, adc_period_ns));
    if (!(test_name inside {"workload", "registers", "bins", "replay", "resets", "bist", "random", "large", "test_access"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk || !clk_stopped) clk = ~clk;
      end
      begin
        #(adc_phase_ns);
        forever begin
          #(adc_period_ns / 2.0);
          adc_clk = adc_running ? ~adc_clk : 1'b0;
        end
      end
      forever begin
        #(TCK_PERIOD_NS / 2.0);
        tck = ~tck;
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog: test %s still running at %0.1f us", test_name, $realtime / 1000.0);
        $finish;
      end
    join_none

    power_on();
    if (internal_checks_bound != 0) note($sformatf("internal checks bound in %0d places", internal_checks_bound));
    else note("internal checks not bound");
    test_started = 1'b1;
    wait (test_finished);
    wait_clk(20);
    if (internal_errors != 0) log.error($sformatf("internal check: %s", internal_first));
    note($sformatf("%0d bins read in all, %0.1f us simulated", readout_bins_total, $realtime / 1000.0));
    if (log.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", log.first, log.errors);
    end
    $finish;
  end

endmodule
