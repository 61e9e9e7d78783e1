// Replay scheduler

module replay_scheduler
  import tarazed_llr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    reset_n,
  input  logic                    cfg_reset_n,

  input  logic [15:0]             cfg_replay_timeout,

  // peer messages from the receiver
  input  logic                    peer_ack_valid,
  input  logic [11:0]             peer_ack_seq,
  input  logic                    peer_nak_valid,
  input  logic [11:0]             peer_nak_first,
  input  logic                    peer_restart_valid,
  input  logic                    peer_restart_request,
  input  logic [11:0]             peer_restart_tag,
  input  logic                    restart_answer_taken,

  // the answer that the receiver may take
  output logic                    restart_open,
  output logic [11:0]             restart_tag,

  // sequencer
  input  logic                    frame_admit,
  input  logic                    replay_write,
  input  logic                    table_write,
  input  logic                    holding_valid,
  input  logic [11:0]             holding_seq,
  input  logic [ENTRY_BITS-1:0]   holding_entry,
  input  logic                    prefix_request,
  input  logic [ROW_BITS-1:0]     prefix_start_row,
  input  logic [COUNT_BITS-1:0]   prefix_rows,
  output logic                    link_live,
  output logic [COUNT_BITS-1:0]   outstanding,
  output logic [COUNT_BITS-1:0]   rows_in_use,
  output logic                    read_reserved,

  // frees at this edge, to the port register and the sequencer
  output logic [COUNT_BITS-1:0]   frames_freed,
  output logic                    rows_released,

  // merge
  input  logic                    replay_take,
  input  logic                    mid_new_frame,
  input  logic                    mid_new_frame_next,
  input  logic [11:0]             sent_next_seq,
  input  logic                    new_end_taken,
  input  logic                    restart_request_sent,
  output logic                    resend_active,
  output logic                    send_restart_request,
  output logic                    send_restart_answer,
  output logic [11:0]             restart_answer_tag,
  output logic                    replay_valid,
  output logic [15:0]             replay_ctl,
  output logic                    replay_sop,
  output logic                    replay_eop,
  output logic                    replay_continue,

  // replay buffer read
  output logic                    replay_read,
  output logic [ROW_BITS-1:0]     replay_read_row,

  // frame table read
  output logic                    table_read,
  output logic [7:0]              table_read_index,
  input  logic [2*ENTRY_BITS-1:0] table_read_word,

  output logic                    event_nak_received,
  output logic                    event_timeout
);

  // window of outstanding frames
  logic [11:0]           oldest_seq;
  logic [ROW_BITS-1:0]   oldest_row;

  // link restart
  logic                  restart_ask;
  logic                  restart_reply;
  logic                  request_sent;
  logic                  request_fire;
  logic                  request_out;
  logic                  cfg_reset_seen;
  logic                  request_count_clear;
  logic [11:0]           request_count;
  logic [15:0]           restart_timer;

  // peer ACK and NAK
  logic [11:0]           ack_offset;
  logic [11:0]           nak_offset;
  logic                  ack_ok;
  logic                  nak_ok;
  logic                  candidate_valid;
  logic [11:0]           candidate_seq;
  logic [11:0]           candidate_offset;
  logic                  candidate_newer;

  // freeing
  logic                  pending_valid;
  logic [11:0]           pending_seq;
  logic [11:0]           pending_offset;
  logic                  peer_present;
  logic                  free_ready;
  logic                  free_issue;
  logic [11:0]           issue_seq;
  logic                  issue_valid;
  logic [11:0]           oldest_seq_next;
  logic                  land_valid;
  logic [11:0]           land_seq;
  logic [11:0]           land_offset;
  logic [COUNT_BITS-1:0] land_frames;
  logic [ROW_BITS-1:0]   land_end_row;

  // rows go back to the sequencer only while no resend reads them
  logic [ROW_BITS-1:0]   released_row;
  logic                  release_waiting;
  logic                  row_hold;
  logic [ROW_BITS-1:0]   release_end_row;
  logic [COUNT_BITS-1:0] release_count;

  // frame table reads
  logic [8:0]            read_seq;
  logic                  read_bypass;
  logic                  read_half;
  logic [ENTRY_BITS-1:0] bypass_entry;
  logic [ENTRY_BITS-1:0] landed_entry;

  // resend requests
  logic                  resend_requested;
  logic [11:0]           resend_from;
  logic                  from_reached;
  logic                  jump;
  logic                  flush;
  logic [15:0]           replay_timer;
  logic                  timer_run;
  logic                  timeout_fire;

  // frame fetch
  logic                  fetch_active;
  logic [11:0]           fetch_seq;
  logic [11:0]           fetch_distance;
  logic                  fetch_at_end;
  logic                  fetch_issue;
  logic                  fetch_inflight;

  // frames fetched, in order
  logic [1:0]            frame_count;
  logic [ENTRY_BITS-1:0] frame_entries [3];
  logic                  frame_push;
  logic                  frame_pop;
  logic [1:0]            push_index;
  logic                  head_valid;
  logic [ROW_BITS-1:0]   head_end_row;
  logic [3:0]            head_end_lane;

  // row reads
  logic [ROW_BITS-1:0]   read_row;
  logic                  read_mid;
  logic                  read_idle;
  logic                  can_read;
  logic                  read_issue;
  logic                  issue_sop;
  logic                  issue_eop;
  logic                  issue_continue;
  logic [15:0]           issue_ctl;
  logic [1:0]            held;
  logic                  work;

  // resend of an aborted frame's first rows
  logic                  prefix_pending;
  logic [ROW_BITS-1:0]   prefix_row;
  logic [COUNT_BITS-1:0] prefix_count;
  logic                  prefix_busy;
  logic                  prefix_first;
  logic [COUNT_BITS-1:0] prefix_left;
  logic                  prefix_start;
  logic                  prefix_open;

  assign restart_ask = peer_restart_valid && peer_restart_request;
  assign restart_reply = peer_restart_valid && !peer_restart_request;

  // The receiver passes on an answer only while the link is not live and only with the tag of the latest
  // request. No answer is taken before the first request after a core reset has gone out.
  assign restart_open = !link_live && request_out;

  // A request becomes the latest, with its tag, at the edge at which it falls due. It does not fall due at
  // an edge at which the receiver takes an answer, or at the next one, so that an answer and a request are
  // never both acted on, and an answer to the old tag is ignored from that edge on.
  assign request_fire = reset_n && !link_live && !restart_reply && !restart_answer_taken &&
                        (!request_sent || (restart_timer >= cfg_replay_timeout - 16'd1));

  // accept ACK and NAK numbers of outstanding frames only
  assign ack_offset = peer_ack_seq - oldest_seq;
  assign nak_offset = peer_nak_first - oldest_seq;
  assign ack_ok = link_live && peer_ack_valid && (12'(outstanding) > ack_offset);
  assign nak_ok = link_live && peer_nak_valid && (12'(outstanding) > nak_offset);

  // A NAK frees the frames older than its first number, as an ACK of the one before would.
  assign candidate_valid = ack_ok || (nak_ok && (nak_offset != 12'd0));
  assign candidate_seq = peer_ack_valid ? peer_ack_seq : peer_nak_first - 12'd1;
  assign candidate_offset = peer_ack_valid ? ack_offset : nak_offset - 12'd1;
  assign pending_offset = pending_seq - oldest_seq;
  assign land_offset = land_seq - oldest_seq;
  assign candidate_newer = candidate_valid && (!pending_valid || (candidate_offset > pending_offset)) &&
                           (!land_valid || (candidate_offset > land_offset));

  // frame table port: the sequencer's write, then fetches, then frees
  assign fetch_distance = sent_next_seq - fetch_seq;
  assign fetch_at_end = (fetch_distance == 12'd0) || fetch_distance[11];
  assign fetch_issue = fetch_active && !fetch_at_end && ({1'b0, frame_count} + {2'b00, fetch_inflight} < 3'd3) &&
                       !table_write && !flush;
  assign table_read = fetch_issue || free_ready;
  assign read_seq = fetch_issue ? fetch_seq[8:0] : issue_seq[8:0];
  assign table_read_index = read_seq[8:1];

  // The entry is read in the cycle that the ACK arrives, before its number is checked, to keep the check off
  // the address path. Only a checked number lands, and one free can land while the next is read.
  assign peer_present = peer_ack_valid || peer_nak_valid;
  assign free_ready = link_live && (peer_present || pending_valid) && !table_write;
  assign free_issue = free_ready && !fetch_issue;
  assign issue_seq = peer_present ? candidate_seq : pending_seq;
  assign issue_valid = peer_present ? candidate_newer : 1'b1;
  assign oldest_seq_next = land_valid ? land_seq + 12'd1 : oldest_seq;

  // pending half from the holding register
  assign landed_entry = read_bypass ? bypass_entry :
                        read_half ? table_read_word[2*ENTRY_BITS-1:ENTRY_BITS] : table_read_word[ENTRY_BITS-1:0];

  // free frames up to the landed number, in the cycle after its entry is read
  assign land_end_row = landed_entry[ROW_BITS-1:0];
  assign frames_freed = land_valid ? land_frames : '0;

  // Freed rows are kept from the sequencer while a resend may still read them, because frames that an ACK
  // frees during a resend are still sent. A release frees at least one row, which the sequencer uses at once.
  assign row_hold = fetch_active || fetch_inflight || head_valid || read_mid;
  assign rows_released = !row_hold && (land_valid || release_waiting);
  assign release_end_row = land_valid ? land_end_row : oldest_row - ROW_BITS'(1);
  assign release_count = {1'b0, release_end_row - released_row} + COUNT_BITS'(1);

  // Start a resend once the frames before its first number are freed. No resend starts while an aborted frame
  // goes out again, from the first read of its first rows until the merge takes the copy's last beat, because
  // the merge hands the port back to the sequencer for that frame's last beats.
  assign from_reached = (oldest_seq - resend_from) < 12'd2048;
  assign read_idle = !read_mid && !prefix_busy;
  assign jump = resend_requested && read_idle && !land_valid && from_reached && !prefix_open;
  assign flush = jump;

  // frames fetched
  assign head_valid = frame_count != 2'd0;
  assign head_end_row = frame_entries[0][ROW_BITS-1:0];
  assign head_end_lane = frame_entries[0][ENTRY_BITS-1:ROW_BITS];
  assign frame_push = fetch_inflight && !flush;
  assign push_index = frame_count - {1'b0, frame_pop};

  // one row read per cycle, while the sequencer leaves the port free and the skid register has room
  assign can_read = read_reserved && ((held < 2'd2) || replay_take);

  always_comb begin
    read_issue = 1'b0;
    frame_pop = 1'b0;
    prefix_start = 1'b0;
    issue_sop = 1'b0;
    issue_eop = 1'b0;
    issue_continue = 1'b0;
    issue_ctl = 16'h0000;
    if (prefix_busy) begin
      read_issue = can_read;
      issue_sop = prefix_first;
      issue_continue = prefix_left == COUNT_BITS'(1);
      issue_ctl = {15'h0000, prefix_first};
    end else if (head_valid && !flush) begin
      read_issue = can_read;
      issue_sop = !read_mid;
      issue_eop = read_row == head_end_row;
      issue_ctl = {15'h0000, !read_mid} | (issue_eop ? 16'hFFFF << head_end_lane : 16'h0000);
      frame_pop = can_read && issue_eop;
    end else if (read_idle && prefix_pending && !fetch_active && !fetch_inflight && !resend_requested) begin
      prefix_start = 1'b1;
    end
  end

  assign replay_read = read_issue;
  assign replay_read_row = read_row;

  assign work = resend_requested || fetch_active || fetch_inflight || head_valid || read_mid || prefix_busy ||
                prefix_pending;

  // replay timer
  assign timer_run = link_live && (outstanding != '0) && !resend_active && !resend_requested;
  assign timeout_fire = timer_run && (replay_timer >= cfg_replay_timeout - 16'd1);

  // window and counts
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      oldest_seq <= '0;
      oldest_row <= '0;
      outstanding <= '0;
      rows_in_use <= '0;
      released_row <= '0;
      release_waiting <= 1'b0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(frame_admit) - frames_freed;
      rows_in_use <= rows_in_use + COUNT_BITS'(replay_write) - (rows_released ? release_count : '0);
      if (land_valid) begin
        oldest_seq <= land_seq + 12'd1;
        oldest_row <= land_end_row + ROW_BITS'(1);
      end
      if (rows_released) begin
        released_row <= release_end_row + ROW_BITS'(1);
      end
      release_waiting <= row_hold && (land_valid || release_waiting);
    end
  end

  // link restart
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_live <= 1'b0;
      request_sent <= 1'b0;
      request_out <= 1'b0;
      restart_timer <= '0;
      send_restart_request <= 1'b0;
      send_restart_answer <= 1'b0;
    end else begin
      send_restart_request <= 1'b0;
      send_restart_answer <= restart_ask;
      if (restart_request_sent) begin
        request_out <= 1'b1;
      end
      if (!link_live) begin
        if (restart_reply) begin
          link_live <= 1'b1;
        end
        if (request_fire) begin
          send_restart_request <= 1'b1;
          request_sent <= 1'b1;
          restart_timer <= '0;
        end else begin
          restart_timer <= restart_timer + 16'd1;
        end
      end
    end
  end

  // The request counter survives a core reset, so that a request never repeats the tag of one sent before
  // it. The cfg_clk reset clears it at its first edge, and for as long as the core_clk domain is in reset too.
  // Requests made while only the cfg_clk domain is still in reset count on, because the core_clk domain
  // leaves a joint reset first and its first request must not share a tag with the repeats.
  assign request_count_clear = !cfg_reset_n && (cfg_reset_seen || !reset_n);

  always_ff @(posedge core_clk) begin
    cfg_reset_seen <= cfg_reset_n;
    if (request_count_clear) begin
      request_count <= '0;
    end else if (request_fire) begin
      request_count <= request_count + 12'd1;
    end
  end

  // T3 sends the tag that the receiver compares, so a clear of the counter cannot come between them.
  always_ff @(posedge core_clk) begin
    if (request_fire) begin
      restart_tag <= request_count;
    end
    if (restart_ask) begin
      restart_answer_tag <= peer_restart_tag;
    end
  end

  // frees
  // A checked number that cannot be read at once waits as the pending free, and a newer one replaces it.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      land_valid <= free_issue && issue_valid;
      if (candidate_newer && !(free_issue && peer_present)) begin
        pending_valid <= 1'b1;
      end else if (free_issue && issue_valid) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // The entry fields are taken every cycle and used only in the cycle after a read. Both bypass compares run
  // before the port choice, which comes late.
  always_ff @(posedge core_clk) begin
    if (candidate_newer) begin
      pending_seq <= candidate_seq;
    end
    land_seq <= issue_seq;
    land_frames <= COUNT_BITS'(issue_seq - oldest_seq_next) + COUNT_BITS'(1);
    read_bypass <= holding_valid && (fetch_issue ? (holding_seq == fetch_seq) : (holding_seq == issue_seq));
    read_half <= read_seq[0];
    bypass_entry <= holding_entry;
  end

  // resend requests
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      resend_requested <= 1'b0;
      replay_timer <= '0;
      event_nak_received <= 1'b0;
      event_timeout <= 1'b0;
    end else begin
      event_nak_received <= nak_ok;
      event_timeout <= timeout_fire;
      if (nak_ok || timeout_fire) begin
        resend_requested <= 1'b1;
      end else if (jump) begin
        resend_requested <= 1'b0;
      end

      // The timer stays at zero during a resend, so that a short timeout cannot restart a long resend forever.
      if (!timer_run || land_valid || nak_ok || timeout_fire) begin
        replay_timer <= '0;
      end else begin
        replay_timer <= replay_timer + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (nak_ok) begin
      resend_from <= peer_nak_first;
    end else if (timeout_fire) begin
      resend_from <= oldest_seq;
    end
  end

  // frame fetch
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
      fetch_seq <= '0;
      fetch_inflight <= 1'b0;
    end else begin
      fetch_inflight <= fetch_issue;
      if (flush) begin
        fetch_active <= jump;
        fetch_seq <= oldest_seq;
      end else if (fetch_issue) begin
        fetch_seq <= fetch_seq + 12'd1;
      end else if (fetch_active && fetch_at_end && !mid_new_frame) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // fetched frames
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (flush) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + {1'b0, frame_push} - {1'b0, frame_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_pop) begin
      frame_entries[0] <= frame_entries[1];
      frame_entries[1] <= frame_entries[2];
    end
    if (frame_push) begin
      frame_entries[push_index] <= landed_entry;
    end
  end

  // row reads
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_row <= '0;
      read_mid <= 1'b0;
      held <= '0;
      replay_valid <= 1'b0;
      prefix_pending <= 1'b0;
      prefix_busy <= 1'b0;
      prefix_first <= 1'b0;
      prefix_left <= '0;
      prefix_open <= 1'b0;
      read_reserved <= 1'b0;
      resend_active <= 1'b0;
    end else begin
      if (jump) begin
        read_row <= oldest_row;
      end else if (prefix_start) begin
        read_row <= prefix_row;
      end else if (read_issue) begin
        read_row <= read_row + ROW_BITS'(1);
      end
      if (read_issue && !prefix_busy) begin
        read_mid <= !issue_eop;
      end

      if (prefix_request) begin
        prefix_pending <= 1'b1;
      end else if (prefix_start) begin
        prefix_pending <= 1'b0;
      end
      if (prefix_start) begin
        prefix_open <= 1'b1;
      end else if (new_end_taken) begin
        prefix_open <= 1'b0;
      end
      if (prefix_start) begin
        prefix_busy <= 1'b1;
        prefix_first <= 1'b1;
        prefix_left <= prefix_count;
      end else if (prefix_busy && read_issue) begin
        prefix_first <= 1'b0;
        prefix_left <= prefix_left - COUNT_BITS'(1);
        prefix_busy <= prefix_left != COUNT_BITS'(1);
      end

      held <= held + {1'b0, read_issue} - {1'b0, replay_take};
      replay_valid <= read_issue;

      // The sequencer keeps the replay port while the merge takes its new beats, and yields it otherwise.
      read_reserved <= work && !mid_new_frame_next;
      resend_active <= work || (held != 2'd0) || read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (prefix_request) begin
      prefix_row <= prefix_start_row;
      prefix_count <= prefix_rows;
    end
    if (read_issue) begin
      replay_ctl <= issue_ctl;
      replay_sop <= issue_sop;
      replay_eop <= issue_eop;
      replay_continue <= issue_continue;
    end
  end

endmodule
