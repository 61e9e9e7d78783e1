// Link-level retry engine, one port

`ifdef TARAZED_LLR_512
module tarazed_llr_512
`else
module tarazed_llr
`endif
  import tarazed_llr_pkg::*;
#(
  parameter int BOUNDARIES = 2
) (
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      cfg_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_rst_n,

  // MAC TX, west
  input  logic [1023:0]             mac_tx_data,
  input  logic                      mac_tx_valid,
  input  logic                      mac_tx_sop,
  input  logic                      mac_tx_eop,
  input  logic [6:0]                mac_tx_empty,
  output logic                      mac_tx_ready,

  // MAC RX, west
  output logic [1023:0]             mac_rx_data,
  output logic                      mac_rx_valid,
  output logic [BOUNDARIES-1:0]     mac_rx_sop,
  output logic [4*BOUNDARIES-1:0]   mac_rx_sop_lane,
  output logic [BOUNDARIES-1:0]     mac_rx_eop,
  output logic [7*BOUNDARIES-1:0]   mac_rx_eop_byte,
  output logic [BOUNDARIES-1:0]     mac_rx_eop_prev,
  output logic [BOUNDARIES-1:0]     mac_rx_err,

  // PCS TX, east
  output logic [1023:0]             pcs_tx_data,
  output logic [15:0]               pcs_tx_ctl,
  output logic                      pcs_tx_valid,
  input  logic                      pcs_tx_ready,

  // FEC RX, east
  input  logic [1023:0]             fec_rx_data,
  input  logic [15:0]               fec_rx_ctl,
  input  logic                      fec_rx_valid,
  input  logic [3:0]                fec_rx_cw_start,
  input  logic [3:0]                fec_rx_uncorr,

  // AXI4-Lite, north
  input  logic [11:0]               s_axil_awaddr,
  input  logic [2:0]                s_axil_awprot,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [11:0]               s_axil_araddr,
  input  logic [2:0]                s_axil_arprot,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,

  // test, south
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [31:0]               scan_in,
  output logic [31:0]               scan_out
);

  localparam int SLOTS = 2;
  localparam int ERR_BITS = $clog2(BOUNDARIES + 1);

  // Reject one boundary per beat, because a frame that starts and ends in a beat in which another frame ends
  // could then only be dropped and NAKed, and a link of short frames would move a frame per NAK round trip.
  if (BOUNDARIES < 2 || BOUNDARIES > 3) begin : g_boundaries_check
    $fatal(1, "BOUNDARIES is %0d, but only 2 and 3 are supported", BOUNDARIES);
  end

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  // control values and status
  logic [COUNT_BITS-1:0] cfg_retry_window;
  logic [15:0] cfg_replay_timeout;
  logic [13:0] cfg_max_frame_bytes;
  logic link_live;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] rows_in_use;
  logic [COUNT_BITS-1:0] frames_freed;
  logic rows_released;
  logic [9:0][31:0] counter_values;
  logic [9:0] clear_toggle;

  // TX ranks
  logic head_valid;
  logic head_sop;
  logic head_eop;
  logic head_take;
  logic [1023:0] head_data;
  logic [15:0] head_term_lanes;
  logic [15:0] head_idle_lanes;
  logic [3:0] head_end_lane;
  logic [2:0] head_end_rest;
  logic head_spill;
  logic t1_valid;
  logic t1_ready;
  logic t1_sop;
  logic t1_end;
  logic t1_abort;
  logic [1023:0] t1_data;
  logic [15:0] t1_ctl;
  logic t2_valid;
  logic t2_take;
  logic t2_sop;
  logic t2_end;
  logic t2_abort;
  logic [1023:0] t2_data;
  logic [15:0] t2_ctl;

  // replay buffer and frame table
  logic read_reserved;
  logic replay_write;
  logic [ROW_BITS-1:0] replay_write_row;
  logic [1023:0] replay_write_data;
  logic replay_read;
  logic [ROW_BITS-1:0] replay_read_row;
  logic [1023:0] replay_read_data;
  logic table_write;
  logic [7:0] table_write_index;
  logic [2*ENTRY_BITS-1:0] table_write_word;
  logic table_read;
  logic [7:0] table_read_index;
  logic [2*ENTRY_BITS-1:0] table_read_word;
  logic holding_valid;
  logic [11:0] holding_seq;
  logic [ENTRY_BITS-1:0] holding_entry;

  // frame being written and resends
  logic frame_admit;
  logic prefix_request;
  logic [ROW_BITS-1:0] prefix_start_row;
  logic [COUNT_BITS-1:0] prefix_rows;
  logic replay_take;
  logic mid_new_frame;
  logic mid_new_frame_next;
  logic [11:0] sent_next_seq;
  logic new_end_taken;
  logic abort_taken;
  logic resend_active;
  logic send_restart_request;
  logic restart_request_sent;
  logic send_restart_answer;
  logic [11:0] restart_answer_tag;
  logic restart_open;
  logic [11:0] restart_tag;
  logic replay_valid;
  logic replay_sop;
  logic replay_eop;
  logic replay_continue;
  logic [15:0] replay_ctl;

  // RX ranks
  logic [1023:0] beat_data;
  logic [15:0] beat_ctl;
  logic beat_valid;
  logic [3:0] beat_cw_start;
  logic [3:0] beat_uncorr;
  logic [1023:0] lane_data;
  logic lane_valid;
  logic [15:0] lane_close;
  logic [15:0] lane_clean;
  logic [15:0] lane_lost;
  logic [15:0] lane_keep;
  logic [15:0][2:0] lane_last;
  logic [15:0] lane_after_start;
  logic start_valid;
  logic [3:0] start_lane;
  logic [3:0] start_kind;
  logic start_request;
  logic [11:0] start_seq;
  logic [11:0] start_aux;
  logic [1023:0] bound_data;
  logic bound_valid;
  logic old_end_valid;
  logic old_end_clean;
  logic old_end_lost;
  logic [6:0] old_end_byte;
  logic old_end_prev;
  logic new_start_valid;
  logic [3:0] new_lane;
  logic [3:0] new_kind;
  logic new_request;
  logic [11:0] new_seq;
  logic [11:0] new_seq_prev;
  logic [11:0] new_seq_next;
  logic [11:0] new_aux;
  logic new_end_valid;
  logic new_end_clean;
  logic new_end_lost;
  logic [6:0] new_end_byte;
  logic [1023:0] check_data;
  logic check_valid;
  logic [SLOTS-1:0] check_sop;
  logic [4*SLOTS-1:0] check_sop_lane;
  logic [SLOTS-1:0] check_eop;
  logic [7*SLOTS-1:0] check_eop_byte;
  logic check_eop_prev;
  logic [SLOTS-1:0] check_err;

  // receiver to sender
  logic peer_ack_valid;
  logic [11:0] peer_ack_seq;
  logic peer_nak_valid;
  logic [11:0] peer_nak_first;
  logic peer_restart_valid;
  logic peer_restart_request;
  logic [11:0] peer_restart_tag;
  logic restart_answer_taken;
  logic rx_synced;
  logic [11:0] rx_expected;
  logic rx_ack_request;
  logic rx_nak_request;
  logic [11:0] rx_nak_first;
  logic [11:0] rx_nak_last;

  // events
  logic [2:0] event_uncorr_codewords;
  logic [ERR_BITS-1:0] event_err_frames;
  logic [12:0] event_lost_frames;
  logic event_nak_sent;
  logic event_nak_received;
  logic event_frame_replayed;
  logic event_timeout;
  logic event_duplicate;
  logic event_abort;
  logic event_restart_received;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n     (cfg_reset_n)
  );

  // TX: T0 to T3
  tx_in u_tx_in (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .link_live        (link_live),
    .cfg_retry_window (cfg_retry_window),
    .outstanding      (outstanding),
    .frames_freed     (frames_freed),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_sop       (mac_tx_sop),
    .mac_tx_eop       (mac_tx_eop),
    .mac_tx_empty     (mac_tx_empty),
    .mac_tx_ready     (mac_tx_ready),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_sop         (head_sop),
    .head_eop         (head_eop),
    .head_term_lanes  (head_term_lanes),
    .head_idle_lanes  (head_idle_lanes),
    .head_end_lane    (head_end_lane),
    .head_end_rest    (head_end_rest),
    .head_spill       (head_spill),
    .head_take        (head_take)
  );

  tx_sequencer u_tx_sequencer (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .cfg_max_frame_bytes (cfg_max_frame_bytes),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .head_term_lanes     (head_term_lanes),
    .head_idle_lanes     (head_idle_lanes),
    .head_end_lane       (head_end_lane),
    .head_end_rest       (head_end_rest),
    .head_spill          (head_spill),
    .head_take           (head_take),
    .beat_valid          (t1_valid),
    .beat_ready          (t1_ready),
    .abort_taken         (abort_taken),
    .beat_data           (t1_data),
    .beat_ctl            (t1_ctl),
    .beat_sop            (t1_sop),
    .beat_end            (t1_end),
    .beat_abort          (t1_abort),
    .link_live           (link_live),
    .rows_in_use         (rows_in_use),
    .rows_released       (rows_released),
    .read_reserved       (read_reserved),
    .replay_write        (replay_write),
    .replay_write_row    (replay_write_row),
    .replay_write_data   (replay_write_data),
    .table_write         (table_write),
    .table_write_index   (table_write_index),
    .table_write_word    (table_write_word),
    .holding_valid       (holding_valid),
    .holding_seq         (holding_seq),
    .holding_entry       (holding_entry),
    .frame_admit         (frame_admit),
    .prefix_request      (prefix_request),
    .prefix_start_row    (prefix_start_row),
    .prefix_rows         (prefix_rows),
    .event_abort         (event_abort)
  );

  tx_forward u_tx_forward (
    .core_clk  (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (t1_valid),
    .in_ready  (t1_ready),
    .in_data   (t1_data),
    .in_ctl    (t1_ctl),
    .in_sop    (t1_sop),
    .in_end    (t1_end),
    .in_abort  (t1_abort),
    .out_valid (t2_valid),
    .out_ready (t2_take),
    .out_data  (t2_data),
    .out_ctl   (t2_ctl),
    .out_sop   (t2_sop),
    .out_end   (t2_end),
    .out_abort (t2_abort)
  );

  tx_merge u_tx_merge (
    .core_clk             (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .new_valid            (t2_valid),
    .new_take             (t2_take),
    .new_data             (t2_data),
    .new_ctl              (t2_ctl),
    .new_sop              (t2_sop),
    .new_end              (t2_end),
    .new_abort            (t2_abort),
    .replay_valid         (replay_valid),
    .replay_data          (replay_read_data),
    .replay_ctl           (replay_ctl),
    .replay_sop           (replay_sop),
    .replay_eop           (replay_eop),
    .replay_continue      (replay_continue),
    .replay_take          (replay_take),
    .link_live            (link_live),
    .resend_active        (resend_active),
    .send_restart_request (send_restart_request),
    .restart_request_tag  (restart_tag),
    .send_restart_answer  (send_restart_answer),
    .restart_answer_tag   (restart_answer_tag),
    .mid_new_frame        (mid_new_frame),
    .mid_new_frame_next   (mid_new_frame_next),
    .sent_next_seq        (sent_next_seq),
    .new_end_taken        (new_end_taken),
    .restart_request_sent (restart_request_sent),
    .abort_taken          (abort_taken),
    .rx_synced            (rx_synced),
    .rx_expected          (rx_expected),
    .rx_ack_request       (rx_ack_request),
    .rx_nak_request       (rx_nak_request),
    .rx_nak_first         (rx_nak_first),
    .rx_nak_last          (rx_nak_last),
    .pcs_tx_data          (pcs_tx_data),
    .pcs_tx_ctl           (pcs_tx_ctl),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_ready         (pcs_tx_ready),
    .event_nak_sent       (event_nak_sent),
    .event_frame_replayed (event_frame_replayed)
  );

  // replay scheduler
  replay_scheduler u_replay_scheduler (
    .core_clk             (core_clk),
    .reset_n              (core_reset_n),
    .cfg_reset_n          (cfg_reset_n),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .peer_ack_valid       (peer_ack_valid),
    .peer_ack_seq         (peer_ack_seq),
    .peer_nak_valid       (peer_nak_valid),
    .peer_nak_first       (peer_nak_first),
    .peer_restart_valid   (peer_restart_valid),
    .peer_restart_request (peer_restart_request),
    .peer_restart_tag     (peer_restart_tag),
    .restart_answer_taken (restart_answer_taken),
    .restart_open         (restart_open),
    .restart_tag          (restart_tag),
    .frame_admit          (frame_admit),
    .replay_write         (replay_write),
    .table_write          (table_write),
    .holding_valid        (holding_valid),
    .holding_seq          (holding_seq),
    .holding_entry        (holding_entry),
    .prefix_request       (prefix_request),
    .prefix_start_row     (prefix_start_row),
    .prefix_rows          (prefix_rows),
    .link_live            (link_live),
    .outstanding          (outstanding),
    .rows_in_use          (rows_in_use),
    .read_reserved        (read_reserved),
    .frames_freed         (frames_freed),
    .rows_released        (rows_released),
    .replay_take          (replay_take),
    .mid_new_frame        (mid_new_frame),
    .mid_new_frame_next   (mid_new_frame_next),
    .sent_next_seq        (sent_next_seq),
    .new_end_taken        (new_end_taken),
    .restart_request_sent (restart_request_sent),
    .resend_active        (resend_active),
    .send_restart_request (send_restart_request),
    .send_restart_answer  (send_restart_answer),
    .restart_answer_tag   (restart_answer_tag),
    .replay_valid         (replay_valid),
    .replay_ctl           (replay_ctl),
    .replay_sop           (replay_sop),
    .replay_eop           (replay_eop),
    .replay_continue      (replay_continue),
    .replay_read          (replay_read),
    .replay_read_row      (replay_read_row),
    .table_read           (table_read),
    .table_read_index     (table_read_index),
    .table_read_word      (table_read_word),
    .event_nak_received   (event_nak_received),
    .event_timeout        (event_timeout)
  );

  // memories
  replay_buffer u_replay_buffer (
    .core_clk      (core_clk),
`ifdef TARAZED_LLR_512
    .read_reserved (read_reserved),
`endif
    .write         (replay_write),
    .write_row     (replay_write_row),
    .write_data    (replay_write_data),
    .read          (replay_read),
    .read_row      (replay_read_row),
    .read_data     (replay_read_data)
  );

  frame_table u_frame_table (
    .core_clk    (core_clk),
    .write       (table_write),
    .write_index (table_write_index),
    .write_word  (table_write_word),
    .read        (table_read),
    .read_index  (table_read_index),
    .read_word   (table_read_word)
  );

  // RX: R0 to R4
  rx_in u_rx_in (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .fec_rx_data     (fec_rx_data),
    .fec_rx_ctl      (fec_rx_ctl),
    .fec_rx_valid    (fec_rx_valid),
    .fec_rx_cw_start (fec_rx_cw_start),
    .fec_rx_uncorr   (fec_rx_uncorr),
    .beat_data       (beat_data),
    .beat_ctl        (beat_ctl),
    .beat_valid      (beat_valid),
    .beat_cw_start   (beat_cw_start),
    .beat_uncorr     (beat_uncorr)
  );

  rx_lane_decode u_rx_lane_decode (
    .core_clk               (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .beat_data              (beat_data),
    .beat_ctl               (beat_ctl),
    .beat_valid             (beat_valid),
    .beat_cw_start          (beat_cw_start),
    .beat_uncorr            (beat_uncorr),
    .lane_data              (lane_data),
    .lane_valid             (lane_valid),
    .lane_close             (lane_close),
    .lane_clean             (lane_clean),
    .lane_lost              (lane_lost),
    .lane_keep              (lane_keep),
    .lane_last              (lane_last),
    .lane_after_start       (lane_after_start),
    .start_valid            (start_valid),
    .start_lane             (start_lane),
    .start_kind             (start_kind),
    .start_request          (start_request),
    .start_seq              (start_seq),
    .start_aux              (start_aux),
    .peer_ack_valid         (peer_ack_valid),
    .peer_ack_seq           (peer_ack_seq),
    .peer_nak_valid         (peer_nak_valid),
    .peer_nak_first         (peer_nak_first),
    .event_uncorr_codewords (event_uncorr_codewords)
  );

  rx_boundary u_rx_boundary (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_close       (lane_close),
    .lane_clean       (lane_clean),
    .lane_lost        (lane_lost),
    .lane_keep        (lane_keep),
    .lane_last        (lane_last),
    .lane_after_start (lane_after_start),
    .start_valid      (start_valid),
    .start_lane       (start_lane),
    .start_kind       (start_kind),
    .start_request    (start_request),
    .start_seq        (start_seq),
    .start_aux        (start_aux),
    .bound_data       (bound_data),
    .bound_valid      (bound_valid),
    .old_end_valid    (old_end_valid),
    .old_end_clean    (old_end_clean),
    .old_end_lost     (old_end_lost),
    .old_end_byte     (old_end_byte),
    .old_end_prev     (old_end_prev),
    .new_start_valid  (new_start_valid),
    .new_lane         (new_lane),
    .new_kind         (new_kind),
    .new_request      (new_request),
    .new_seq          (new_seq),
    .new_seq_prev     (new_seq_prev),
    .new_seq_next     (new_seq_next),
    .new_aux          (new_aux),
    .new_end_valid    (new_end_valid),
    .new_end_clean    (new_end_clean),
    .new_end_lost     (new_end_lost),
    .new_end_byte     (new_end_byte)
  );

  rx_check #(.BOUNDARIES(BOUNDARIES)) u_rx_check (
    .core_clk               (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .cfg_replay_timeout     (cfg_replay_timeout),
    .restart_open           (restart_open),
    .restart_tag            (restart_tag),
    .bound_data             (bound_data),
    .bound_valid            (bound_valid),
    .old_end_valid          (old_end_valid),
    .old_end_clean          (old_end_clean),
    .old_end_lost           (old_end_lost),
    .old_end_byte           (old_end_byte),
    .old_end_prev           (old_end_prev),
    .new_start_valid        (new_start_valid),
    .new_lane               (new_lane),
    .new_kind               (new_kind),
    .new_request            (new_request),
    .new_seq                (new_seq),
    .new_seq_prev           (new_seq_prev),
    .new_seq_next           (new_seq_next),
    .new_aux                (new_aux),
    .new_end_valid          (new_end_valid),
    .new_end_clean          (new_end_clean),
    .new_end_lost           (new_end_lost),
    .new_end_byte           (new_end_byte),
    .check_data             (check_data),
    .check_valid            (check_valid),
    .check_sop              (check_sop),
    .check_sop_lane         (check_sop_lane),
    .check_eop              (check_eop),
    .check_eop_byte         (check_eop_byte),
    .check_eop_prev         (check_eop_prev),
    .check_err              (check_err),
    .peer_restart_valid     (peer_restart_valid),
    .peer_restart_request   (peer_restart_request),
    .peer_restart_tag       (peer_restart_tag),
    .restart_answer_taken   (restart_answer_taken),
    .rx_synced              (rx_synced),
    .rx_expected            (rx_expected),
    .rx_ack_request         (rx_ack_request),
    .rx_nak_request         (rx_nak_request),
    .rx_nak_first           (rx_nak_first),
    .rx_nak_last            (rx_nak_last),
    .event_err_frames       (event_err_frames),
    .event_lost_frames      (event_lost_frames),
    .event_duplicate        (event_duplicate),
    .event_restart_received (event_restart_received)
  );

  rx_out #(.BOUNDARIES(BOUNDARIES)) u_rx_out (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .check_data      (check_data),
    .check_valid     (check_valid),
    .check_sop       (check_sop),
    .check_sop_lane  (check_sop_lane),
    .check_eop       (check_eop),
    .check_eop_byte  (check_eop_byte),
    .check_eop_prev  (check_eop_prev),
    .check_err       (check_err),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_sop      (mac_rx_sop),
    .mac_rx_sop_lane (mac_rx_sop_lane),
    .mac_rx_eop      (mac_rx_eop),
    .mac_rx_eop_byte (mac_rx_eop_byte),
    .mac_rx_eop_prev (mac_rx_eop_prev),
    .mac_rx_err      (mac_rx_err)
  );

  // control registers and counters
  csr_axil u_csr_axil (
    .cfg_clk             (cfg_clk),
    .cfg_reset_n         (cfg_reset_n),
    .cfg_rst_pin_n       (cfg_rst_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awprot       (s_axil_awprot),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arprot       (s_axil_arprot),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cfg_retry_window    (cfg_retry_window),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_max_frame_bytes (cfg_max_frame_bytes),
    .status_live         (link_live),
    .status_synced       (rx_synced),
    .status_rows_in_use  (rows_in_use),
    .status_outstanding  (outstanding),
    .counter_values      (counter_values),
    .clear_toggle        (clear_toggle)
  );

  event_counters u_event_counters (
    .core_clk               (core_clk),
    .reset_n                (core_reset_n),
    .cfg_reset_n            (cfg_reset_n),
    .scan_en                (scan_en),
    .clear_toggle           (clear_toggle),
    .event_uncorr_codewords (event_uncorr_codewords),
    .event_err_frames       (2'(event_err_frames)),
    .event_lost_frames      (event_lost_frames),
    .event_nak_sent         (event_nak_sent),
    .event_nak_received     (event_nak_received),
    .event_frame_replayed   (event_frame_replayed),
    .event_timeout          (event_timeout),
    .event_duplicate        (event_duplicate),
    .event_abort            (event_abort),
    .event_restart_received (event_restart_received),
    .counter_values         (counter_values)
  );

  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
