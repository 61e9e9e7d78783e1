// TX merge and PCS register, rank T3

module tx_merge
  import tarazed_llr_pkg::*;
(
  input  logic          core_clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // new beats from the forward stage
  input  logic          new_valid,
  output logic          new_take,
  input  logic [1023:0] new_data,
  input  logic [15:0]   new_ctl,
  input  logic          new_sop,
  input  logic          new_end,
  input  logic          new_abort,

  // replay rows, one cycle after each read
  input  logic          replay_valid,
  input  logic [1023:0] replay_data,
  input  logic [15:0]   replay_ctl,
  input  logic          replay_sop,
  input  logic          replay_eop,
  input  logic          replay_continue,
  output logic          replay_take,

  // scheduler
  input  logic          link_live,
  input  logic          resend_active,
  input  logic          send_restart_request,
  input  logic [11:0]   restart_request_tag,
  input  logic          send_restart_answer,
  input  logic [11:0]   restart_answer_tag,
  output logic          mid_new_frame,
  output logic          mid_new_frame_next,
  output logic [11:0]   sent_next_seq,
  output logic          new_end_taken,
  output logic          restart_request_sent,

  // sequencer
  output logic          abort_taken,

  // our receiver
  input  logic          rx_synced,
  input  logic [11:0]   rx_expected,
  input  logic          rx_ack_request,
  input  logic          rx_nak_request,
  input  logic [11:0]   rx_nak_first,
  input  logic [11:0]   rx_nak_last,

  // PCS TX
  output logic [1023:0] pcs_tx_data,
  output logic [15:0]   pcs_tx_ctl,
  output logic          pcs_tx_valid,
  input  logic          pcs_tx_ready,

  output logic          event_nak_sent,
  output logic          event_frame_replayed
);

  localparam int SKID_BITS = 1024 + 16 + 3;
  localparam int BEAT_BITS_CTL = 1024 + 16;

  // skid register, entry 0 is the head
  logic [1:0]           skid_valid;
  logic [SKID_BITS-1:0] skid_head;
  logic [SKID_BITS-1:0] skid_tail;
  logic [SKID_BITS-1:0] skid_in;
  logic [SKID_BITS-1:0] skid_head_next;
  logic                 skid_head_load;
  logic                 skid_tail_load;
  logic [1023:0]        skid_data;
  logic [15:0]          skid_ctl;
  logic                 skid_sop;
  logic                 skid_eop;
  logic                 skid_continue;

  // frame state
  logic                 in_frame;
  logic                 from_replay;
  logic                 in_frame_next;
  logic                 from_replay_next;

  // frames due
  logic                 answer_due;
  logic [11:0]          answer_tag;
  logic                 request_due;
  logic                 nak_due;
  logic [11:0]          nak_first;
  logic [11:0]          nak_last;
  logic [11:0]          last_ack;
  logic                 ack_requested;
  logic                 ack_synced;
  logic [11:0]          ack_number;
  logic                 ack_due;

  // choice
  logic                 boundary;
  logic                 new_start_ready;
  logic                 data_ready;
  logic                 pick_answer;
  logic                 pick_request;
  logic                 pick_nak;
  logic                 pick_ack;
  logic                 pick_generated;
  logic                 pick_replay;
  logic                 pick_new;
  logic                 pick_valid;
  logic                 take;
  logic                 stamp;
  logic                 ack_sent;

  // merged beat
  logic [3:0]           generated_kind;
  logic                 generated_request;
  logic [11:0]          generated_seq;
  logic [11:0]          generated_aux;
  logic [63:0]          generated_start;
  logic [63:0]          source_lane0;
  logic [63:0]          stamped_lane0;
  logic [1023:0]        merged_data;
  logic [15:0]          merged_ctl;
  logic [BEAT_BITS_CTL-1:0] merged_beat;

  // output register
  logic                 main_valid;
  logic                 aux_valid;
  logic                 main_advance;
  logic                 main_fill;
  logic                 main_load;
  logic                 ctl_load;
  logic                 aux_load;
  logic [BEAT_BITS_CTL-1:0] main_beat;
  logic [BEAT_BITS_CTL-1:0] aux_beat;
  logic [BEAT_BITS_CTL-1:0] main_next;

  // skid register
  assign skid_in = {replay_continue, replay_eop, replay_sop, replay_ctl, replay_data};
  assign {skid_continue, skid_eop, skid_sop, skid_ctl, skid_data} = skid_head;

  assign skid_head_load = (replay_valid && (!skid_valid[0] || (replay_take && !skid_valid[1]))) ||
                          (replay_take && skid_valid[1]);
  assign skid_tail_load = replay_valid && ((skid_valid[0] && !skid_valid[1] && !replay_take) ||
                                           (skid_valid[1] && replay_take));
  assign skid_head_next = (replay_take && skid_valid[1]) ? skid_tail : skid_in;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
    end else begin
      case ({replay_valid, replay_take})
        2'b10: skid_valid <= {skid_valid[0], 1'b1};
        2'b01: skid_valid <= {1'b0, skid_valid[1]};
        default: skid_valid <= skid_valid;
      endcase
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_skid
    localparam int LOW = g * 128;
    localparam int HIGH = (g == 8) ? SKID_BITS - 1 : LOW + 127;

    gated_register #(.WIDTH(HIGH - LOW + 1)) u_head (
      .clk     (core_clk),
      .enable  (skid_head_load),
      .scan_en (scan_en),
      .d       (skid_head_next[HIGH:LOW]),
      .q       (skid_head[HIGH:LOW])
    );

    gated_register #(.WIDTH(HIGH - LOW + 1)) u_tail (
      .clk     (core_clk),
      .enable  (skid_tail_load),
      .scan_en (scan_en),
      .d       (skid_in[HIGH:LOW]),
      .q       (skid_tail[HIGH:LOW])
    );
  end

  // acknowledgement due
  assign ack_due = ack_synced && ((ack_number != last_ack) || ack_requested);

  // order at a frame boundary
  assign boundary = !in_frame;
  assign new_start_ready = new_valid && new_sop && !resend_active;
  assign data_ready = skid_valid[0] || new_start_ready;

  assign pick_answer = boundary && answer_due;
  assign pick_request = boundary && !answer_due && request_due;
  assign pick_nak = boundary && !answer_due && !request_due && nak_due;
  assign pick_ack = boundary && !answer_due && !request_due && !nak_due && ack_due && !data_ready;
  assign pick_generated = pick_answer || pick_request || pick_nak || pick_ack;
  assign pick_replay = boundary ? !pick_generated && skid_valid[0] : from_replay && skid_valid[0];
  assign pick_new = boundary ? !pick_generated && !skid_valid[0] && new_start_ready : !from_replay && new_valid;
  assign pick_valid = pick_generated || pick_replay || pick_new;

  // The merge commits whenever the auxiliary register is free, so that no decision waits for pcs_tx_ready.
  assign take = !aux_valid && pick_valid;
  assign new_take = take && pick_new;
  assign replay_take = take && pick_replay;

  assign stamp = ack_synced && ((pick_replay && skid_sop) || (pick_new && new_sop));
  assign ack_sent = take && (pick_ack || stamp);

  // generated frames
  always_comb begin
    generated_kind = KIND_ACK;
    generated_request = 1'b0;
    generated_seq = ack_number;
    generated_aux = 12'h000;
    // An answer names the first new frame not yet sent whole, so that no frame below it is still to come.
    if (answer_due) begin
      generated_kind = KIND_RESTART;
      generated_seq = sent_next_seq;
      generated_aux = answer_tag;
    end else if (request_due) begin
      generated_kind = KIND_RESTART;
      generated_request = 1'b1;
      generated_seq = 12'h000;
      generated_aux = restart_request_tag;
    end else if (nak_due) begin
      generated_kind = KIND_NAK;
      generated_seq = nak_first;
      generated_aux = nak_last;
    end
  end

  assign generated_start = {START_SFD, START_FILL, generated_aux, generated_seq, 2'b00, generated_request, 1'b0,
                            generated_kind, BLOCK_START};

  // stamp the acknowledgement into data frames
  assign source_lane0 = pick_new ? new_data[63:0] : skid_data[63:0];
  assign stamped_lane0 = stamp ? {source_lane0[63:40], ack_number, source_lane0[27:13], 1'b1, source_lane0[11:0]}
                               : source_lane0;

  // merge the beat
  assign merged_data[63:0] = pick_generated ? generated_start : stamped_lane0;
  assign merged_data[127:64] = pick_generated ? {56'h0, BLOCK_T0} : pick_new ? new_data[127:64] : skid_data[127:64];
  for (genvar lane = 2; lane < LANES; lane++) begin : g_lane
    assign merged_data[64*lane +: 64] = pick_generated ? LANE_IDLE :
                                        pick_new ? new_data[64*lane +: 64] : skid_data[64*lane +: 64];
  end
  assign merged_ctl = pick_generated ? 16'hFFFF : pick_new ? new_ctl : skid_ctl;
  assign merged_beat = {merged_ctl, merged_data};

  // frame state after this pick
  always_comb begin
    in_frame_next = in_frame;
    from_replay_next = from_replay;
    if (take && pick_replay) begin
      in_frame_next = !skid_eop;
      from_replay_next = !skid_continue;
    end else if (take && pick_new) begin
      in_frame_next = !new_end;
      from_replay_next = 1'b0;
    end
  end

  assign mid_new_frame = in_frame && !from_replay;
  assign mid_new_frame_next = in_frame_next && !from_replay_next;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      from_replay <= 1'b0;
      sent_next_seq <= '0;
      answer_due <= 1'b0;
      request_due <= 1'b0;
      nak_due <= 1'b0;
      last_ack <= 12'hFFF;
      ack_requested <= 1'b0;
      ack_synced <= 1'b0;
      ack_number <= 12'hFFF;
      new_end_taken <= 1'b0;
      abort_taken <= 1'b0;
      restart_request_sent <= 1'b0;
      event_nak_sent <= 1'b0;
      event_frame_replayed <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      from_replay <= from_replay_next;
      if (take && pick_new && new_end && !new_abort) begin
        sent_next_seq <= sent_next_seq + 12'd1;
      end
      new_end_taken <= take && pick_new && new_end;
      abort_taken <= take && pick_new && new_abort;
      restart_request_sent <= take && pick_request;

      // RESTART frames
      if (send_restart_answer) begin
        answer_due <= 1'b1;
      end else if (take && pick_answer) begin
        answer_due <= 1'b0;
      end
      if (send_restart_request && !link_live) begin
        request_due <= 1'b1;
      end else if ((take && pick_request) || link_live) begin
        request_due <= 1'b0;
      end

      // NAK frames
      if (rx_nak_request) begin
        nak_due <= 1'b1;
      end else if (take && pick_nak) begin
        nak_due <= 1'b0;
      end

      // The receiver's number is followed one edge late, in step with nak_due, so that an ACK that falls
      // due with a NAK never goes out ahead of it.
      ack_synced <= rx_synced;
      ack_number <= rx_expected - 12'd1;

      // ACK, in a frame of its own or in a data frame's header
      if (ack_sent) begin
        last_ack <= ack_number;
        ack_requested <= rx_ack_request;
      end else if (rx_ack_request) begin
        ack_requested <= 1'b1;
      end

      event_nak_sent <= take && pick_nak;
      event_frame_replayed <= take && pick_replay && skid_sop;
    end
  end

  // frame fields held until sent
  always_ff @(posedge core_clk) begin
    if (send_restart_answer) begin
      answer_tag <= restart_answer_tag;
    end
    if (rx_nak_request) begin
      nak_first <= rx_nak_first;
      nak_last <= rx_nak_last;
    end
  end

  // output register and its auxiliary
  // pcs_tx_ready reaches the clock-gate enables through one gate only, since it arrives late from the east pins.
  assign main_advance = pcs_tx_ready || !main_valid;
  assign main_fill = aux_valid || pick_valid;
  assign main_load = main_advance && main_fill;
  assign ctl_load = (pcs_tx_ready && main_fill) || (!main_valid && main_fill) || !reset_n;
  assign aux_load = take && main_valid && !pcs_tx_ready;
  assign main_next = aux_valid ? aux_beat : merged_beat;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      aux_valid <= 1'b0;
    end else begin
      main_valid <= !main_advance || main_fill;
      aux_valid <= aux_valid ? !pcs_tx_ready : aux_load;
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_output
    localparam int LOW = g * 128;
    localparam int HIGH = (g == 8) ? BEAT_BITS_CTL - 1 : LOW + 127;

    if (g < 8) begin : g_data
      gated_register #(.WIDTH(128)) u_main (
        .clk     (core_clk),
        .enable  (main_load),
        .scan_en (scan_en),
        .d       (main_next[HIGH:LOW]),
        .q       (main_beat[HIGH:LOW])
      );
    end else begin : g_ctl
      // Clear ctl with the reset, so that pcs_tx_ctl is known before the first beat.
      gated_register #(.WIDTH(16)) u_main (
        .clk     (core_clk),
        .enable  (ctl_load),
        .scan_en (scan_en),
        .d       (main_next[HIGH:LOW] & {16{reset_n}}),
        .q       (main_beat[HIGH:LOW])
      );
    end

    gated_register #(.WIDTH(HIGH - LOW + 1)) u_aux (
      .clk     (core_clk),
      .enable  (aux_load),
      .scan_en (scan_en),
      .d       (merged_beat[HIGH:LOW]),
      .q       (aux_beat[HIGH:LOW])
    );
  end

  assign pcs_tx_data = main_beat[1023:0];
  assign pcs_tx_ctl = main_beat[1039:1024];
  assign pcs_tx_valid = main_valid && reset_n;

endmodule
