// RX in-order check

module rx_check
  import tarazed_llr_pkg::*;
#(
  parameter int BOUNDARIES = 2,
  localparam int SLOTS = 2,
  localparam int ERR_BITS = $clog2(BOUNDARIES + 1)
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // control register
  input  logic [15:0]               cfg_replay_timeout,

  // the RESTART answer that the scheduler waits for
  input  logic                      restart_open,
  input  logic [SEQ_BITS-1:0]       restart_tag,

  // from the boundary rank
  input  logic [BEAT_BITS-1:0]      bound_data,
  input  logic                      bound_valid,
  input  logic                      old_end_valid,
  input  logic                      old_end_clean,
  input  logic                      old_end_lost,
  input  logic [6:0]                old_end_byte,
  input  logic                      old_end_prev,
  input  logic                      new_start_valid,
  input  logic [3:0]                new_lane,
  input  logic [3:0]                new_kind,
  input  logic                      new_request,
  input  logic [SEQ_BITS-1:0]       new_seq,
  input  logic [SEQ_BITS-1:0]       new_seq_prev,
  input  logic [SEQ_BITS-1:0]       new_seq_next,
  input  logic [SEQ_BITS-1:0]       new_aux,
  input  logic                      new_end_valid,
  input  logic                      new_end_clean,
  input  logic                      new_end_lost,
  input  logic [6:0]                new_end_byte,

  // beat and slots for the MAC
  output logic [BEAT_BITS-1:0]      check_data,
  output logic                      check_valid,
  output logic [SLOTS-1:0]          check_sop,
  output logic [4*SLOTS-1:0]        check_sop_lane,
  output logic [SLOTS-1:0]          check_eop,
  output logic [7*SLOTS-1:0]        check_eop_byte,
  output logic                      check_eop_prev,
  output logic [SLOTS-1:0]          check_err,

  // peer restarts, to the scheduler
  output logic                      peer_restart_valid,
  output logic                      peer_restart_request,
  output logic [SEQ_BITS-1:0]       peer_restart_tag,
  output logic                      restart_answer_taken,

  // our receiver, to the TX merge
  output logic                      rx_synced,
  output logic [SEQ_BITS-1:0]       rx_expected,
  output logic                      rx_ack_request,
  output logic                      rx_nak_request,
  output logic [SEQ_BITS-1:0]       rx_nak_first,
  output logic [SEQ_BITS-1:0]       rx_nak_last,

  // events
  output logic [ERR_BITS-1:0]       event_err_frames,
  output logic [12:0]               event_lost_frames,
  output logic                      event_duplicate,
  output logic                      event_restart_received
);

  localparam int HALF_RANGE = 1 << (SEQ_BITS - 1);

  // Reject one boundary per beat, because a frame that starts and ends in a beat in which another frame ends
  // could then only be dropped and NAKed, and a link of short frames would move a frame per NAK round trip.
  if (BOUNDARIES < 2 || BOUNDARIES > 3) begin : g_boundaries_check
    $fatal(1, "BOUNDARIES is %0d, but only 2 and 3 are supported", BOUNDARIES);
  end

  // receiver state
  logic delivering;
  logic waiting;
  logic [15:0] wait_cycles;

  // frame open when the beat begins
  logic old_ends;
  logic old_clean;
  logic old_lost;
  logic [SEQ_BITS-1:0] expected_plus_one;
  logic [SEQ_BITS-1:0] expected_after_old;
  logic nak_for_old;
  logic waiting_after_old;

  // header of the frame that starts
  logic is_data;
  logic is_restart;
  logic restart_asked;
  logic answer_taken;
  logic restart_sets;
  logic seq_matches;
  logic [SEQ_BITS-1:0] behind_distance;
  logic [SEQ_BITS-1:0] ahead_distance;
  logic is_duplicate;
  logic is_ahead;
  logic nak_for_gap;
  logic [SEQ_BITS-1:0] expected_after_start;
  logic waiting_after_start;

  // frame that starts, at its end
  logic new_delivered;
  logic new_clean;
  logic new_lost;
  logic nak_for_new;
  logic [SEQ_BITS-1:0] expected_next;
  logic waiting_next;
  logic delivering_next;

  // NAK to send
  logic nak_new;
  logic nak_repeat;
  logic [SEQ_BITS-1:0] nak_first;
  logic [SEQ_BITS-1:0] nak_last;
  logic [12:0] nak_count;
  logic wait_expired;

  // slots
  typedef struct packed {
    logic       sop;
    logic [3:0] sop_lane;
    logic       eop;
    logic [6:0] eop_byte;
    logic       err;
  } slot_t;

  slot_t old_slot;
  slot_t new_slot;
  slot_t first_slot;
  slot_t second_slot;
  logic second_err;
  logic slot_clk;

  // close the delivered frame
  assign old_ends = bound_valid & delivering & old_end_valid;
  assign old_clean = old_ends & old_end_clean;
  assign old_lost = old_ends & old_end_lost;
  assign expected_plus_one = rx_expected + 1'b1;
  assign expected_after_old = old_clean ? expected_plus_one : rx_expected;
  assign nak_for_old = old_lost & ~waiting;
  assign waiting_after_old = ~old_clean & (waiting | old_lost);

  // decode the frame kind
  assign is_data = bound_valid & new_start_valid & (new_kind == KIND_DATA);
  assign is_restart = bound_valid & new_start_valid & (new_kind == KIND_RESTART);

  // Compare the new number with both candidate expected numbers at once, so that the old frame's end
  // only selects a result.
  assign seq_matches = old_clean ? (new_seq_prev == rx_expected) : (new_seq == rx_expected);
  assign behind_distance = old_clean ? (rx_expected - new_seq_prev) : (rx_expected - new_seq);
  assign ahead_distance = old_clean ? (new_seq_prev - rx_expected) : (new_seq - rx_expected);

  // sort the data frame
  assign new_delivered = is_data & rx_synced & seq_matches;
  assign is_duplicate = is_data & rx_synced & ~seq_matches & (behind_distance <= SEQ_BITS'(HALF_RANGE));
  assign is_ahead = is_data & rx_synced & ~seq_matches & ~(behind_distance <= SEQ_BITS'(HALF_RANGE));

  // An answer counts only while the scheduler waits for one and only with the tag of its latest request.
  // The receiver and the scheduler both act on this one decision, so a stale answer moves neither.
  assign restart_asked = is_restart & new_request;
  assign answer_taken = is_restart & ~new_request & restart_open & (new_aux == restart_tag);

  // The scheduler holds back a request that would fall due at this edge.
  assign restart_answer_taken = answer_taken;

  // A taken answer must not move a receiver that a request has already synchronized.
  assign restart_sets = restart_asked | (answer_taken & ~rx_synced);

  // apply RESTART and gaps
  assign nak_for_gap = is_ahead & ~waiting_after_old;
  assign expected_after_start = restart_sets ? new_seq : expected_after_old;
  assign waiting_after_start = ~restart_sets & (waiting_after_old | is_ahead);

  // close the new frame
  assign new_clean = new_delivered & new_end_valid & new_end_clean;
  assign new_lost = new_delivered & new_end_valid & new_end_lost;
  assign nak_for_new = new_lost & ~waiting_after_start;
  assign expected_next = new_clean ? new_seq_next : expected_after_start;
  assign waiting_next = ~new_clean & (waiting_after_start | new_lost);

  // track the delivered open frame
  always_comb begin
    delivering_next = delivering;
    if (bound_valid) begin
      if (new_start_valid) begin
        delivering_next = new_delivered & ~new_end_valid;
      end else if (old_end_valid) begin
        delivering_next = 1'b0;
      end
    end
  end

  // pick the NAK range
  always_comb begin
    nak_first = rx_expected;
    nak_last = rx_expected;
    nak_count = 13'd1;
    if (nak_for_gap) begin
      nak_first = expected_after_old;
      nak_last = new_seq_prev;
      nak_count = 13'(ahead_distance);
    end else if (nak_for_new) begin
      nak_first = new_seq;
      nak_last = new_seq;
    end
  end

  // repeat an unanswered NAK
  assign nak_new = nak_for_old | nak_for_gap | nak_for_new;
  assign wait_expired = wait_cycles >= cfg_replay_timeout;
  assign nak_repeat = waiting_next & wait_expired & ~nak_new;

  // describe both frames
  assign old_slot = '{
    sop:      1'b0,
    sop_lane: new_lane,
    eop:      ~old_end_prev,
    eop_byte: old_end_byte,
    err:      ~old_end_clean
  };
  assign new_slot = '{
    sop:      1'b1,
    sop_lane: new_lane,
    eop:      new_end_valid,
    eop_byte: new_end_byte,
    err:      new_end_valid & ~new_end_clean
  };

  // Give slot 0 to the first delivered frame and slot 1 to the second.
  always_comb begin
    first_slot = '0;
    if (old_ends) begin
      first_slot = old_slot;
    end else if (new_delivered) begin
      first_slot = new_slot;
    end
  end

  assign second_err = old_ends & new_delivered & new_slot.err;

  // register the beat
  rx_beat_register u_data (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (bound_valid),
    .d        (bound_data),
    .q        (check_data)
  );

  // register the slots
  clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (bound_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    check_sop[0] <= first_slot.sop;
    check_sop_lane[3:0] <= first_slot.sop_lane;
    check_eop[0] <= first_slot.eop;
    check_eop_byte[6:0] <= first_slot.eop_byte;
    check_eop_prev <= old_ends & old_end_prev;
    check_err[0] <= first_slot.err;
  end

  // A beat touches at most two frames, so a third slot would stay empty. Only the first slot can end
  // on the previous beat.
  assign second_slot = old_ends & new_delivered ? new_slot : '0;

  always_ff @(posedge slot_clk) begin
    check_sop[1] <= second_slot.sop;
    check_sop_lane[7:4] <= second_slot.sop_lane;
    check_eop[1] <= second_slot.eop;
    check_eop_byte[13:7] <= second_slot.eop_byte;
    check_err[1] <= second_slot.err;
  end

  // update the receiver state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      delivering <= 1'b0;
      rx_synced <= 1'b0;
      rx_expected <= '0;
      waiting <= 1'b0;
      wait_cycles <= '0;
    end else begin
      check_valid <= bound_valid & (delivering | new_delivered);
      delivering <= delivering_next;
      rx_synced <= rx_synced | restart_sets;
      rx_expected <= expected_next;
      waiting <= waiting_next;
      if (nak_new | nak_repeat) begin
        wait_cycles <= 16'd1;
      end else if (waiting_next) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
    end
  end

  // raise requests and events
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      peer_restart_valid <= 1'b0;
      rx_ack_request <= 1'b0;
      rx_nak_request <= 1'b0;
      event_err_frames <= '0;
      event_lost_frames <= '0;
      event_duplicate <= 1'b0;
      event_restart_received <= 1'b0;
    end else begin
      peer_restart_valid <= restart_asked | answer_taken;
      rx_ack_request <= is_duplicate;
      rx_nak_request <= nak_new | nak_repeat;
      event_err_frames <= ERR_BITS'(first_slot.err) + ERR_BITS'(second_err);
      event_lost_frames <= nak_new ? nak_count : 13'd0;
      event_duplicate <= is_duplicate;
      event_restart_received <= is_restart;
    end
  end

  // carry the numbers with their pulses
  always_ff @(posedge core_clk) begin
    peer_restart_request <= new_request;
    peer_restart_tag <= new_aux;
  end

  // hold the NAK range for its repeats
  always_ff @(posedge core_clk) begin
    if (nak_new) begin
      rx_nak_first <= nak_first;
      rx_nak_last <= nak_last;
    end
  end

endmodule
