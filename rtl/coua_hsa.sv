// COUA-HSA hot-standby switch aligner
module coua_hsa
  import hsa_pkg::*;
(
  input  logic                   clk_dsp,
  input  logic                   clk_fec,
  input  logic                   rst_dsp_n,
  input  logic                   rst_fec_n,

  input  logic                   smp_valid,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,

  input  logic                   host_cmd_valid,
  output logic                   host_cmd_ready,
  input  logic [31:0]            host_cmd_data,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [31:0]            host_rsp_data,

  output logic                   fec_valid,
  input  logic                   fec_ready,
  output logic [31:0]            fec_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic rst_dsp_sync_n;
  logic rst_fec_sync_n;

  hsa_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dsp_sync_n)
  );

  hsa_reset_sync u_rst_fec (
    .clk       (clk_fec),
    .rst_in_n  (rst_fec_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fec_sync_n)
  );

  // regional clock gates at the root
  logic enable_shadow_next;
  logic enable_main_next;
  logic enable_buffer_next;
  logic enable_predictor_next;
  logic clk_shadow;
  logic clk_main;
  logic clk_buffer;
  logic clk_predictor;

  hsa_clock_gate u_cg_shadow (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .enable_next (enable_shadow_next),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  hsa_clock_gate u_cg_main (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .enable_next (enable_main_next),
    .test_enable (scan_en),
    .gated_clk   (clk_main)
  );

  hsa_clock_gate u_cg_buffer (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .enable_next (enable_buffer_next),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  hsa_clock_gate u_cg_predictor (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .enable_next (enable_predictor_next),
    .test_enable (scan_en),
    .gated_clk   (clk_predictor)
  );

  // host registers
  config_t        cfg;
  status_t        status;
  count_t         counts;
  logic           notice_valid;
  logic           notice_transmitter;
  record_access_t record_access;
  logic           record_ack;
  logic [31:0]    record_read_data;

  hsa_host u_host (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_sync_n),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_ready     (host_cmd_ready),
    .host_cmd_data      (host_cmd_data),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_data      (host_rsp_data),
    .cfg                (cfg),
    .status             (status),
    .counts             (counts),
    .notice_valid       (notice_valid),
    .notice_transmitter (notice_transmitter),
    .record_access      (record_access),
    .record_ack         (record_ack),
    .record_read_data   (record_read_data)
  );

  // input stage
  logic                  write_valid;
  logic [31:0]           write_word;
  logic [INDEX_BITS-1:0] write_index;
  logic [31:0]           sample_time;
  logic                  switch_valid;
  logic [INDEX_BITS-1:0] switch_index;
  logic                  switch_notice;
  logic                  switch_detected;
  logic                  switch_transmitter;
  logic                  seed_valid;
  logic [31:0]           carrier_seed;
  logic [31:0]           timing_seed;
  logic                  sample_dropped;

  hsa_input u_input (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_sync_n),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .cfg                (cfg),
    .notice_valid       (notice_valid),
    .notice_transmitter (notice_transmitter),
    .write_valid        (write_valid),
    .write_word         (write_word),
    .write_index        (write_index),
    .sample_time        (sample_time),
    .switch_valid       (switch_valid),
    .switch_index       (switch_index),
    .switch_notice      (switch_notice),
    .switch_detected    (switch_detected),
    .switch_transmitter (switch_transmitter),
    .seed_valid         (seed_valid),
    .carrier_seed       (carrier_seed),
    .timing_seed        (timing_seed),
    .sample_dropped     (sample_dropped)
  );

  // lookahead buffer
  logic                  live_valid;
  logic [31:0]           live_word;
  logic [INDEX_BITS-1:0] live_index;
  logic                  buffered_valid;
  logic [31:0]           buffered_word;
  logic [INDEX_BITS-1:0] buffered_index;

  hsa_buffer u_buffer (
    .clk            (clk_buffer),
    .rst_n          (rst_dsp_sync_n),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_index    (write_index),
    .live_valid     (live_valid),
    .live_word      (live_word),
    .live_index     (live_index),
    .buffered_valid (buffered_valid),
    .buffered_word  (buffered_word),
    .buffered_index (buffered_index)
  );

  // switch sequencing
  logic                       main_input_enable;
  logic                       main_erase;
  logic                       switch_takeover;
  logic                       init_takeover;
  logic                       preload_request;
  logic                       preload_transmitter;
  logic                       preload_init;
  logic [31:0]                start_time;
  logic                       preload_done;
  logic                       save_request;
  logic                       save_transmitter;
  logic                       save_done;
  logic                       sample_request;
  logic                       sample_done;
  logic                       shadow_lock;
  logic                       main_lock;
  logic                       main_symbol_valid;
  logic [1:0]                 quadrant;

  hsa_switch_control u_control (
    .clk                   (clk_dsp),
    .rst_n                 (rst_dsp_sync_n),
    .cfg                   (cfg),
    .write_valid           (write_valid),
    .sample_time           (sample_time),
    .switch_valid          (switch_valid),
    .switch_index          (switch_index),
    .switch_notice         (switch_notice),
    .switch_detected       (switch_detected),
    .switch_transmitter    (switch_transmitter),
    .seed_valid            (seed_valid),
    .buffered_valid        (buffered_valid),
    .buffered_index        (buffered_index),
    .shadow_lock           (shadow_lock),
    .main_lock             (main_lock),
    .main_symbol_valid     (main_symbol_valid),
    .record_request        (record_access.request),
    .preload_done          (preload_done),
    .save_done             (save_done),
    .sample_done           (sample_done),
    .quadrant              (quadrant),
    .enable_shadow_next    (enable_shadow_next),
    .enable_main_next      (enable_main_next),
    .enable_buffer_next    (enable_buffer_next),
    .enable_predictor_next (enable_predictor_next),
    .main_input_enable     (main_input_enable),
    .main_erase            (main_erase),
    .switch_takeover       (switch_takeover),
    .init_takeover         (init_takeover),
    .preload_request       (preload_request),
    .preload_transmitter   (preload_transmitter),
    .preload_init          (preload_init),
    .start_time            (start_time),
    .save_request          (save_request),
    .save_transmitter      (save_transmitter),
    .sample_request        (sample_request),
    .status_pending        (status.takeover_pending),
    .status_transmitter    (status.active_transmitter),
    .status_filled         (status.buffer_filled),
    .status_shadow_on      (status.shadow_on),
    .status_switch_index   (status.switch_index),
    .event_ignored         (counts.event_ignored),
    .takeover_done         (counts.takeover_done),
    .takeover_failed       (counts.takeover_failed),
    .takeover_cancelled    (counts.takeover_cancelled)
  );

  // shadow and main paths
  logic [STATE_BITS-1:0]  shadow_state;
  logic [STATE_BITS-1:0]  shadow_windback;
  logic [STATE_BITS-1:0]  main_state;
  logic [STATE_BITS-1:0]  main_windback;
  logic [STATE_WORDS-1:0] shadow_load_enable;
  logic [STATE_BITS-1:0]  shadow_load_state;
  logic [STATE_WORDS-1:0] main_load_enable;
  logic [STATE_BITS-1:0]  main_load_state;
  logic                   preload_valid;
  logic [WORD_INDEX_BITS-1:0] preload_word;
  logic [31:0]            preload_data;
  logic                   shadow_symbol_valid;
  logic [11:0]            shadow_symbol_i;
  logic [11:0]            shadow_symbol_q;
  logic                   shadow_symbol_erasure;
  logic                   shadow_symbol_takeover;
  logic                   shadow_sequence_error;
  logic [11:0]            main_symbol_i;
  logic [11:0]            main_symbol_q;
  logic                   main_symbol_erasure;
  logic                   main_symbol_takeover;

  always_comb begin
    for (int word = 0; word < STATE_WORDS; word++) begin
      shadow_load_enable[word] = preload_valid && (preload_word == WORD_INDEX_BITS'(word));
      shadow_load_state[32*word +: 32] = preload_data;
    end
  end

  // An initialization preloads the main path directly, a switch hands it the shadow state
  always_comb begin
    if (preload_init) begin
      main_load_enable = shadow_load_enable;
      main_load_state = shadow_load_state;
    end else begin
      main_load_enable = {STATE_WORDS{switch_takeover}};
      main_load_state = shadow_windback;
    end
  end

  hsa_path u_shadow (
    .clk             (clk_shadow),
    .rst_n           (rst_dsp_sync_n),
    .cfg             (cfg),
    .in_valid        (live_valid),
    .in_word         (live_word),
    .in_index        (live_index),
    .in_enable       (1'b1),
    .in_erase        (1'b0),
    .load_enable     (shadow_load_enable),
    .load_state      (shadow_load_state),
    .mark_takeover   (1'b0),
    .state           (shadow_state),
    .windback_state  (shadow_windback),
    .lock            (shadow_lock),
    .symbol_valid    (shadow_symbol_valid),
    .symbol_i        (shadow_symbol_i),
    .symbol_q        (shadow_symbol_q),
    .symbol_erasure  (shadow_symbol_erasure),
    .symbol_takeover (shadow_symbol_takeover),
    .sequence_error  (shadow_sequence_error)
  );

  hsa_path u_main (
    .clk             (clk_main),
    .rst_n           (rst_dsp_sync_n),
    .cfg             (cfg),
    .in_valid        (buffered_valid),
    .in_word         (buffered_word),
    .in_index        (buffered_index),
    .in_enable       (main_input_enable),
    .in_erase        (main_erase),
    .load_enable     (main_load_enable),
    .load_state      (main_load_state),
    .mark_takeover   (init_takeover),
    .state           (main_state),
    .windback_state  (main_windback),
    .lock            (main_lock),
    .symbol_valid    (main_symbol_valid),
    .symbol_i        (main_symbol_i),
    .symbol_q        (main_symbol_q),
    .symbol_erasure  (main_symbol_erasure),
    .symbol_takeover (main_symbol_takeover),
    .sequence_error  (counts.sequence_error)
  );

  // transmitter records and prediction
  hsa_predictor u_predictor (
    .clk                 (clk_predictor),
    .rst_n               (rst_dsp_sync_n),
    .sample_time         (sample_time),
    .preload_request     (preload_request),
    .preload_transmitter (preload_transmitter),
    .preload_init        (preload_init),
    .preload_time        (start_time),
    .carrier_seed        (carrier_seed),
    .timing_seed         (timing_seed),
    .save_request        (save_request),
    .save_transmitter    (save_transmitter),
    .sample_request      (sample_request),
    .main_state          (main_state),
    .record_access       (record_access),
    .record_ack          (record_ack),
    .record_read_data    (record_read_data),
    .preload_valid       (preload_valid),
    .preload_word        (preload_word),
    .preload_data        (preload_data),
    .preload_done        (preload_done),
    .save_done           (save_done),
    .sample_done         (sample_done),
    .quadrant            (quadrant)
  );

  // soft symbols to the FEC decoder
  hsa_output u_output (
    .clk_dsp            (clk_dsp),
    .rst_dsp_n          (rst_dsp_sync_n),
    .clk_fec            (clk_fec),
    .rst_fec_n          (rst_fec_sync_n),
    .symbol_valid       (main_symbol_valid),
    .symbol_i           (main_symbol_i),
    .symbol_q           (main_symbol_q),
    .symbol_erasure     (main_symbol_erasure),
    .symbol_takeover    (main_symbol_takeover),
    .symbol_transmitter (status.active_transmitter),
    .symbol_lock        (main_lock),
    .fec_valid          (fec_valid),
    .fec_ready          (fec_ready),
    .fec_data           (fec_data),
    .symbol_dropped     (counts.symbol_dropped)
  );

  // status gathered for the host
  assign status.main_lock = main_lock;
  assign status.shadow_lock = shadow_lock;
  assign status.quadrant = quadrant;
  assign status.main_frequency = main_state[32*WORD_CARRIER_FREQUENCY +: 32];
  assign status.main_timing_rate = main_state[32*WORD_TIMING_RATE +: 32];
  assign counts.sample_dropped = sample_dropped;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
