// TX sequencer, rank T1

module tx_sequencer
  import tarazed_llr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // control value
  input  logic [13:0]             cfg_max_frame_bytes,

  // beat from the port register
  input  logic                    head_valid,
  input  logic [1023:0]           head_data,
  input  logic                    head_sop,
  input  logic                    head_eop,
  input  logic [15:0]             head_term_lanes,
  input  logic [15:0]             head_idle_lanes,
  input  logic [3:0]              head_end_lane,
  input  logic [2:0]              head_end_rest,
  input  logic                    head_spill,
  output logic                    head_take,

  // beat to the forward stage
  output logic                    beat_valid,
  input  logic                    beat_ready,

  // the merge has taken an abort beat
  input  logic                    abort_taken,
  output logic [1023:0]           beat_data,
  output logic [15:0]             beat_ctl,
  output logic                    beat_sop,
  output logic                    beat_end,
  output logic                    beat_abort,

  // scheduler state
  input  logic                    link_live,
  input  logic [COUNT_BITS-1:0]   rows_in_use,
  input  logic                    rows_released,
  input  logic                    read_reserved,

  // replay buffer write
  output logic                    replay_write,
  output logic [ROW_BITS-1:0]     replay_write_row,
  output logic [1023:0]           replay_write_data,

  // frame table write and its pending half
  output logic                    table_write,
  output logic [7:0]              table_write_index,
  output logic [2*ENTRY_BITS-1:0] table_write_word,
  output logic                    holding_valid,
  output logic [11:0]             holding_seq,
  output logic [ENTRY_BITS-1:0]   holding_entry,

  // frame being written
  output logic                    frame_admit,

  // first rows of an aborted frame, to send again
  output logic                    prefix_request,
  output logic [ROW_BITS-1:0]     prefix_start_row,
  output logic [COUNT_BITS-1:0]   prefix_rows,

  output logic                    event_abort
);

  logic                  station_ready;
  logic                  in_frame;
  logic [11:0]           frame_seq;
  logic [11:0]           next_seq;
  logic [ROW_BITS-1:0]   frame_start_row;
  logic [ROW_BITS-1:0]   write_row;
  logic [COUNT_BITS-1:0] frame_rows;
  logic                  act;
  logic                  rows_full;
  logic                  admit_ok;
  logic                  two_rows_free;
  logic                  spill_pending;
  logic                  abort_waiting;
  logic                  abort_left;
  logic                  resumed;
  logic                  continued;
  logic                  resume_ok;
  logic [COUNT_BITS-1:0] abort_rows;
  logic [6:0]            max_rows;
  logic [COUNT_BITS-1:0] free_rows;
  logic [COUNT_BITS-1:0] needed_rows;

  logic                  emit_formed;
  logic                  emit_spill;
  logic                  emit_abort;
  logic                  drop_beat;
  logic                  frame_end;
  logic                  prefix_trigger;
  logic                  fill_abort;
  logic                  fill_spill;

  logic                  end_in_beat;
  logic [11:0]           current_seq;
  logic [63:0]           start_block;
  logic [ENTRY_BITS-1:0] end_entry;
  logic [1023:0]         formed_data;
  logic [15:0]           formed_ctl;
  logic [1023:0]         new_data;
  logic [15:0]           new_ctl;

  // admission and rows
  // The window is kept at the port register, which takes no start beat beyond it. A release at this edge
  // frees at least one row, and that row is the next one written, so it may be used at once.
  assign act = station_ready && !read_reserved;
  assign rows_full = rows_in_use[ROW_BITS] && !rows_released;

  // A frame starts only with a second row free. A frame cut at its second row waits for the rest of a
  // longest frame, where a start held back costs a cycle.
  assign two_rows_free = (rows_in_use < COUNT_BITS'(ROWS - 1)) || (rows_released && !rows_in_use[ROW_BITS]);
  assign admit_ok = link_live && two_rows_free;

  // choose this cycle's beat
  always_comb begin
    emit_formed = 1'b0;
    emit_spill = 1'b0;
    emit_abort = 1'b0;
    drop_beat = 1'b0;
    if (act && !abort_waiting) begin
      if (spill_pending) begin
        emit_abort = rows_full;
        emit_spill = !rows_full;
      end else if (head_valid) begin
        if (!in_frame) begin
          drop_beat = !head_sop;
          emit_formed = head_sop && admit_ok;
        end else begin
          emit_abort = rows_full;
          emit_formed = !rows_full;
        end
      end
    end
  end

  assign head_take = emit_formed || drop_beat;
  assign replay_write = emit_formed || emit_spill;
  assign frame_admit = emit_formed && !in_frame;
  assign frame_end = (emit_formed && head_eop && end_in_beat) || emit_spill;

  // the terminate block fits in this beat, else a spill beat follows
  assign end_in_beat = !head_spill;

  assign current_seq = in_frame ? frame_seq : next_seq;
  assign start_block = {START_SFD, START_FILL, 12'h000, current_seq, 4'h0, KIND_DATA, BLOCK_START};

  // form each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] data;
    logic [63:0] terminate;
    logic        start;

    assign data = head_data[64*lane +: 64];

    // move the last bytes up by one, behind the type byte
    always_comb begin
      terminate = {56'h0, terminate_type(head_end_rest)};
      for (int byte_index = 0; byte_index < 7; byte_index++) begin
        if (byte_index < int'(head_end_rest)) begin
          terminate[8*byte_index+8 +: 8] = data[8*byte_index +: 8];
        end
      end
    end

    if (lane == 0) begin : g_start
      assign start = head_sop && !in_frame;
    end else begin : g_body
      assign start = 1'b0;
    end

    assign formed_data[64*lane +: 64] = start ? start_block :
                                        head_term_lanes[lane] ? terminate :
                                        head_idle_lanes[lane] ? LANE_IDLE : data;
    assign formed_ctl[lane] = start || head_term_lanes[lane] || head_idle_lanes[lane];
  end

  // spill and abort beats
  // The content is chosen from registered state alone, so that the wide selects do not wait for the accept.
  assign fill_abort = (spill_pending || in_frame) && rows_full;
  assign fill_spill = spill_pending && !rows_full;

  assign new_data[63:0] = fill_abort ? LANE_ERROR :
                          fill_spill ? {56'h0, BLOCK_T0} : formed_data[63:0];
  for (genvar lane = 1; lane < LANES; lane++) begin : g_fill
    assign new_data[64*lane +: 64] = (fill_abort || fill_spill) ? LANE_IDLE : formed_data[64*lane +: 64];
  end
  assign new_ctl = (fill_abort || fill_spill) ? 16'hFFFF : formed_ctl;

  assign replay_write_row = write_row;
  assign replay_write_data = new_data;

  relay_station #(.WIDTH(1043)) u_station (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (emit_formed || emit_spill || emit_abort),
    .in_ready  (station_ready),
    .in_data   ({emit_abort, frame_end || emit_abort, frame_admit, new_ctl, new_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_abort, beat_end, beat_sop, beat_ctl, beat_data})
  );

  // rows still wanted after an abort
  assign free_rows = COUNT_BITS'(ROWS) - rows_in_use;
  assign needed_rows = (COUNT_BITS'(max_rows) > abort_rows) ? COUNT_BITS'(max_rows) - abort_rows : COUNT_BITS'(1);

  // The resend of an aborted frame's first rows is asked for only after two more beats are written (or the
  // frame has ended), so that the merge never runs dry when it turns from the replay rows back to new beats.
  assign prefix_trigger = resumed && ((replay_write && (continued || frame_end)) || emit_abort);

  assign end_entry = {emit_spill ? 4'd0 : head_end_lane, write_row};

  // frame state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      spill_pending <= 1'b0;
      abort_waiting <= 1'b0;
      resumed <= 1'b0;
      continued <= 1'b0;
      resume_ok <= 1'b0;
      abort_left <= 1'b0;
      next_seq <= '0;
      frame_seq <= '0;
      write_row <= '0;
      frame_start_row <= '0;
      frame_rows <= '0;
      abort_rows <= '0;
      max_rows <= 7'd73;
      holding_valid <= 1'b0;
      table_write <= 1'b0;
      prefix_request <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      max_rows <= 7'(((15'(cfg_max_frame_bytes) + 15'd8) >> 7) + 15'd1);
      resume_ok <= abort_waiting && (abort_left || abort_taken) && (free_rows >= needed_rows);
      table_write <= 1'b0;
      prefix_request <= 1'b0;
      event_abort <= emit_abort;

      // rows and numbers
      if (replay_write) begin
        write_row <= write_row + ROW_BITS'(1);
        frame_rows <= frame_admit ? COUNT_BITS'(1) : frame_rows + COUNT_BITS'(1);
      end
      if (frame_admit) begin
        next_seq <= next_seq + 12'd1;
        frame_seq <= next_seq;
        frame_start_row <= write_row;
      end

      // frame progress
      if (emit_formed) begin
        in_frame <= !(head_eop && end_in_beat);
        spill_pending <= head_eop && !end_in_beat;
      end
      if (emit_spill) begin
        in_frame <= 1'b0;
        spill_pending <= 1'b0;
      end

      // abort and resume
      // A frame resumes only once the merge has taken its abort beat, because the first rows that the resume
      // asks for would otherwise overtake the cut copy still waiting in T2 or T3.
      if (emit_abort) begin
        abort_waiting <= 1'b1;
        abort_rows <= frame_rows;
      end else if (abort_waiting && resume_ok) begin
        abort_waiting <= 1'b0;
        resumed <= 1'b1;
        continued <= 1'b0;
      end
      if (abort_waiting && resume_ok) begin
        abort_left <= 1'b0;
      end else if (abort_taken) begin
        abort_left <= 1'b1;
      end
      if (resumed && replay_write) begin
        continued <= 1'b1;
      end
      if (prefix_trigger) begin
        resumed <= 1'b0;
        prefix_request <= 1'b1;
      end

      // table word, two frames at a time
      if (frame_end) begin
        if (!current_seq[0]) begin
          holding_valid <= 1'b1;
        end else begin
          table_write <= 1'b1;
        end
      end
    end
  end

  // table and prefix values
  always_ff @(posedge core_clk) begin
    if (frame_end && !current_seq[0]) begin
      holding_seq <= current_seq;
      holding_entry <= end_entry;
    end
    if (frame_end && current_seq[0]) begin
      table_write_index <= current_seq[8:1];
      table_write_word <= {end_entry, holding_entry};
    end
    if (prefix_trigger) begin
      prefix_start_row <= frame_start_row;
      prefix_rows <= abort_rows;
    end
  end

endmodule
