// Histogrammer core

module hist_core #(
  parameter int NUM_BANKS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [23:0] adc_data,
  input  logic        push_in,
  input  logic        test_mode,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        ro_clk,
  output logic [15:0] ro_data,
  output logic        ro_valid,
  output logic        ro_last,
  output logic        irq
);

  // Clocks, resets and test control
  logic        adc_clock;
  logic        reset_n;
  logic        adc_reset_n;
  logic        tap_reset_n;
  logic        scan_enable;
  logic        scan_request;
  logic        unused_test_mode_sync;

  // Configuration and status
  logic [20:0] pushes;
  logic [15:0] start_delay;
  logic [1:0]  bin_width;
  logic [5:0]  baseline;
  logic [5:0]  threshold;
  logic        start_request;
  logic        abort_request;
  logic        pushes_written;
  logic [1:0]  state;
  logic        locked;
  logic        armed;
  logic        recip_busy;
  logic [20:0] records;
  logic [31:0] dropped;
  logic [31:0] reciprocal;
  logic [4:0]  recip_shift;
  logic        readout_done;
  logic        start_refused;
  logic        fifo_overflow;

  // Register port
  logic        register_write;
  logic        register_read;
  logic [6:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  // Sequencer
  logic        start_accepted;
  logic        clear_valid;
  logic [9:0]  clear_row;
  logic        accumulate;
  logic        readout_active;
  logic        readout_valid;
  logic [3:0]  readout_bank;
  logic [9:0]  readout_row;
  logic        readout_last;
  logic        flush;
  logic        sequencer_idle;
  logic        readout_finished;
  logic        last_word_pending;

  // Sample path
  logic [7:0]  entry_write;
  logic [24:0] write_word;
  logic [3:0]  write_pointer_gray;
  logic [3:0]  read_pointer_gray;
  logic        overflow_request;
  logic        overflow_acknowledge;
  logic        fifo_valid;
  logic [24:0] fifo_word;
  logic        word_valid;
  logic [3:0]  arrival;
  logic        word_push;
  logic [3:0]  lane_valid;
  logic [3:0][3:0] lane_bank;
  logic [3:0][9:0] lane_row;
  logic        eoa;
  logic        eoa_marker;
  logic [NUM_BANKS-1:0]       update_valid;
  logic [NUM_BANKS-1:0][9:0]  update_row;
  logic [NUM_BANKS-1:0][31:0] read_count;
  logic [NUM_BANKS-1:0]       read_count_valid;

  // BIST
  logic        bist_request;
  logic        bist_acknowledge;
  logic        bist_start;
  logic        bist_enable;
  logic        bist_read_enable;
  logic        bist_write_enable;
  logic [9:0]  bist_address;
  logic        bist_write_data;
  logic        functional_hold;
  logic        compare_valid;
  logic        compare_expected;
  logic        bist_running;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_refused;
  logic [NUM_BANKS-1:0] bist_fail;
  logic [NUM_BANKS-1:0] bist_mismatch;

  // Readout path
  logic        count_valid;
  logic [20:0] count_difference;
  logic        count_saturate;
  logic        count_zero;
  logic        count_last;
  logic        corrector_clock;
  logic        corrector_busy;
  logic        result_valid;
  logic [31:0] result;
  logic        result_last;
  logic [15:0] ro_data_functional;
  logic [7:0]  scan_out;

  // Select the ADC-domain clock, clk in the scan modes
  clock_mux u_adc_clock_mux (
    .functional_clk (adc_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (adc_clock)
  );

  test_control u_test_control (
    .clk              (clk),
    .adc_clock        (adc_clock),
    .tck              (tck),
    .rst_n            (rst_n),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .scan_request     (scan_request),
    .bist_request     (bist_request),
    .reset_n          (reset_n),
    .adc_reset_n      (adc_reset_n),
    .tap_reset_n      (tap_reset_n),
    .scan_enable      (scan_enable),
    .test_mode_sync   (unused_test_mode_sync),
    .bist_start       (bist_start),
    .bist_acknowledge (bist_acknowledge)
  );

  // Capture samples into the FIFO
  adc_capture u_adc_capture (
    .adc_clock            (adc_clock),
    .reset_n              (adc_reset_n),
    .adc_data             (adc_data),
    .push_in              (push_in),
    .entry_write          (entry_write),
    .write_word           (write_word),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray),
    .overflow_request     (overflow_request),
    .overflow_acknowledge (overflow_acknowledge)
  );

  sample_fifo u_sample_fifo (
    .adc_clock            (adc_clock),
    .entry_write          (entry_write),
    .write_word           (write_word),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray),
    .overflow_request     (overflow_request),
    .overflow_acknowledge (overflow_acknowledge),
    .clk                  (clk),
    .reset_n              (reset_n),
    .word_valid           (fifo_valid),
    .word_data            (fifo_word),
    .fifo_overflow        (fifo_overflow)
  );

  // Find arrivals and map them to bins
  front_end u_front_end (
    .clk        (clk),
    .reset_n    (reset_n),
    .baseline   (baseline),
    .threshold  (threshold),
    .fifo_valid (fifo_valid),
    .fifo_word  (fifo_word),
    .word_valid (word_valid),
    .arrival    (arrival),
    .word_push  (word_push)
  );

  bin_mapper #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bin_mapper (
    .clk            (clk),
    .reset_n        (reset_n),
    .pushes         (pushes),
    .start_delay    (start_delay),
    .bin_width      (bin_width),
    .accumulate     (accumulate),
    .start_accepted (start_accepted),
    .readout_active (readout_active),
    .word_valid     (word_valid),
    .arrival        (arrival),
    .word_push      (word_push),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .eoa            (eoa),
    .records        (records),
    .dropped        (dropped),
    .armed          (armed)
  );

  bank_steering #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_steering (
    .clk          (clk),
    .reset_n      (reset_n),
    .lane_valid   (lane_valid),
    .lane_bank    (lane_bank),
    .lane_row     (lane_row),
    .eoa          (eoa),
    .update_valid (update_valid),
    .update_row   (update_row),
    .eoa_marker   (eoa_marker)
  );

  // Count banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic        read_enable;
    logic [9:0]  read_address;
    logic [31:0] read_data;
    logic        write_enable;
    logic [9:0]  write_address;
    logic [31:0] write_data;

    bank_update u_update (
      .clk              (clk),
      .reset_n          (reset_n),
      .update_valid     (update_valid[bank]),
      .update_row       (update_row[bank]),
      .clear_valid      (clear_valid),
      .clear_row        (clear_row),
      .read_clear_valid (readout_valid & (readout_bank == 4'(bank))),
      .read_clear_row   (readout_row),
      .functional_hold  (functional_hold),
      .compare_valid    (compare_valid),
      .compare_expected (compare_expected),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data),
      .read_count       (read_count[bank]),
      .read_count_valid (read_count_valid[bank]),
      .bist_mismatch    (bist_mismatch[bank])
    );

    sram_bank u_sram (
      .clk               (clk),
      .reset_n           (reset_n),
      .read_enable       (read_enable),
      .read_address      (read_address),
      .read_data         (read_data),
      .write_enable      (write_enable),
      .write_address     (write_address),
      .write_data        (write_data),
      .bist_enable       (bist_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

  // Read out, correct and serialize
  readout_mux #(
    .NUM_BANKS (NUM_BANKS)
  ) u_readout_mux (
    .clk              (clk),
    .reset_n          (reset_n),
    .read_count       (read_count),
    .read_count_valid (read_count_valid),
    .pushes           (pushes),
    .readout_valid    (readout_valid),
    .readout_last     (readout_last),
    .readout_active   (readout_active),
    .flush            (flush),
    .valid            (count_valid),
    .difference       (count_difference),
    .saturate         (count_saturate),
    .zero             (count_zero),
    .last             (count_last)
  );

  // Run the corrector only in readout or while bins are in flight
  // The gate also stays open during reset. A register behind it then resets on
  // a clock edge even where reset_n was never seen to fall, as in a simulation
  // that starts from an arbitrary state.
  clock_gate u_corrector_gate (
    .clk         (clk),
    .enable      (readout_active | corrector_busy | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (corrector_clock)
  );

  dead_time_corrector u_dead_time_corrector (
    .clk          (corrector_clock),
    .reset_n      (reset_n),
    .flush        (flush),
    .pushes       (pushes),
    .reciprocal   (reciprocal),
    .recip_shift  (recip_shift),
    .valid        (count_valid),
    .difference   (count_difference),
    .saturate     (count_saturate),
    .zero         (count_zero),
    .last         (count_last),
    .result_valid (result_valid),
    .result       (result),
    .result_last  (result_last),
    .busy         (corrector_busy)
  );

  reciprocal u_reciprocal (
    .clk            (clk),
    .reset_n        (reset_n),
    .pushes         (pushes),
    .pushes_written (pushes_written),
    .recip_value    (reciprocal),
    .recip_shift    (recip_shift),
    .recip_busy     (recip_busy)
  );

  readout_serializer u_readout_serializer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .valid              (result_valid),
    .result             (result),
    .last               (result_last),
    .flush              (flush),
    .ro_clk             (ro_clk),
    .ro_data_functional (ro_data_functional),
    .ro_valid           (ro_valid),
    .ro_last            (ro_last),
    .readout_finished   (readout_finished),
    .last_word_pending  (last_word_pending)
  );

  // Registers and sequencing
  spi_slave u_spi_slave (
    .clk                 (clk),
    .reset_n             (reset_n),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  register_file #(
    .NUM_BANKS (NUM_BANKS)
  ) u_register_file (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_enable         (scan_enable),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .pushes              (pushes),
    .start_delay         (start_delay),
    .bin_width           (bin_width),
    .baseline            (baseline),
    .threshold           (threshold),
    .start_request       (start_request),
    .abort_request       (abort_request),
    .pushes_written      (pushes_written),
    .state               (state),
    .locked              (locked),
    .armed               (armed),
    .recip_busy          (recip_busy),
    .bist_running        (bist_running),
    .records             (records),
    .dropped             (dropped),
    .reciprocal          (reciprocal),
    .recip_shift         (recip_shift),
    .start_accepted      (start_accepted),
    .readout_done        (readout_done),
    .start_refused       (start_refused),
    .fifo_overflow       (fifo_overflow),
    .irq                 (irq)
  );

  sequencer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .start_request     (start_request),
    .abort_request     (abort_request),
    .recip_busy        (recip_busy),
    .bist_running      (bist_running),
    .eoa_marker        (eoa_marker),
    .readout_finished  (readout_finished),
    .last_word_pending (last_word_pending),
    .state             (state),
    .locked            (locked),
    .start_accepted    (start_accepted),
    .start_refused     (start_refused),
    .readout_done      (readout_done),
    .clear_valid       (clear_valid),
    .clear_row         (clear_row),
    .accumulate        (accumulate),
    .readout_active    (readout_active),
    .readout_valid     (readout_valid),
    .readout_bank      (readout_bank),
    .readout_row       (readout_row),
    .readout_last      (readout_last),
    .flush             (flush),
    .sequencer_idle    (sequencer_idle)
  );

  // Test access and memory BIST
  jtag_tap #(
    .NUM_BANKS (NUM_BANKS)
  ) u_jtag_tap (
    .tck              (tck),
    .tap_reset_n      (tap_reset_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_enable       (tdo_enable),
    .scan_request     (scan_request),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_refused     (bist_refused),
    .bist_fail        (bist_fail)
  );

  mbist_controller #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mbist_controller (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_enable       (scan_enable),
    .bist_start        (bist_start),
    .sequencer_idle    (sequencer_idle),
    .bist_mismatch     (bist_mismatch),
    .bist_enable       (bist_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .functional_hold   (functional_hold),
    .compare_valid     (compare_valid),
    .compare_expected  (compare_expected),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail)
  );

  // Scan-out taps on the readout pads.
  // Each buffer input is tied low here and reconnected to the last flop of
  // its chain by the stitching script, so the cells must survive synthesis.
  (* keep *) sg13g2_buf_1 u_scan_out_0 (.A (1'b0), .X (scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_1 (.A (1'b0), .X (scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_2 (.A (1'b0), .X (scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_3 (.A (1'b0), .X (scan_out[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_4 (.A (1'b0), .X (scan_out[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_5 (.A (1'b0), .X (scan_out[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_6 (.A (1'b0), .X (scan_out[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_7 (.A (1'b0), .X (scan_out[7]));

  assign ro_data = {ro_data_functional[15:8], test_mode ? scan_out : ro_data_functional[7:0]};

endmodule
