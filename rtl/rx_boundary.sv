// RX frame boundaries

module rx_boundary
  import tarazed_llr_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // from lane decode
  input  logic [BEAT_BITS-1:0]      lane_data,
  input  logic                      lane_valid,
  input  logic [LANES-1:0]          lane_close,
  input  logic [LANES-1:0]          lane_clean,
  input  logic [LANES-1:0]          lane_lost,
  input  logic [LANES-1:0]          lane_keep,
  input  logic [LANES-1:0][2:0]     lane_last,
  input  logic [LANES-1:0]          lane_after_start,
  input  logic                      start_valid,
  input  logic [3:0]                start_lane,
  input  logic [3:0]                start_kind,
  input  logic                      start_request,
  input  logic [SEQ_BITS-1:0]       start_seq,
  input  logic [SEQ_BITS-1:0]       start_aux,

  // beat
  output logic [BEAT_BITS-1:0]      bound_data,
  output logic                      bound_valid,

  // end of the frame open when the beat begins
  output logic                      old_end_valid,
  output logic                      old_end_clean,
  output logic                      old_end_lost,
  output logic [6:0]                old_end_byte,
  output logic                      old_end_prev,

  // frame that starts in the beat
  output logic                      new_start_valid,
  output logic [3:0]                new_lane,
  output logic [3:0]                new_kind,
  output logic                      new_request,
  output logic [SEQ_BITS-1:0]       new_seq,
  output logic [SEQ_BITS-1:0]       new_seq_prev,
  output logic [SEQ_BITS-1:0]       new_seq_next,
  output logic [SEQ_BITS-1:0]       new_aux,
  output logic                      new_end_valid,
  output logic                      new_end_clean,
  output logic                      new_end_lost,
  output logic [6:0]                new_end_byte
);

  typedef struct packed {
    logic       found;
    logic       clean;
    logic       lost;
    logic [6:0] last_byte;
  } frame_end_t;

  // Resolve the first closing lane of a set and the beat byte of the frame's last byte.
  function automatic frame_end_t resolve_end(
    input logic [LANES-1:0]      closing,
    input logic [LANES-1:0]      clean,
    input logic [LANES-1:0]      lost,
    input logic [LANES-1:0]      keep,
    input logic [LANES-1:0][2:0] last
  );
    logic seen;
    logic [LANES-1:0] first;
    logic [3:0] lane;
    logic [3:0] lane_before;
    logic [2:0] byte_in_lane;
    logic kept;

    seen = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      first[index] = closing[index] & ~seen;
      seen |= closing[index];
    end

    lane = '0;
    lane_before = '0;
    byte_in_lane = '0;
    for (int index = 0; index < LANES; index++) begin
      lane |= {4{first[index]}} & 4'(index);
      byte_in_lane |= {3{first[index]}} & last[index];
    end
    for (int index = 1; index < LANES; index++) begin
      lane_before |= {4{first[index]}} & 4'(index - 1);
    end
    kept = |(first & keep);

    resolve_end.found = |closing;
    resolve_end.clean = |(first & clean);
    resolve_end.lost = |(first & lost);
    resolve_end.last_byte = kept ? {lane, byte_in_lane} : {lane_before, 3'd7};
  endfunction

  frame_end_t old_end;
  frame_end_t new_end;
  logic bound_clk;

  // find the end of the open frame
  assign old_end = resolve_end(lane_close, lane_clean, lane_lost, lane_keep, lane_last);

  // find the end of the frame that starts here
  assign new_end = resolve_end(lane_close & lane_after_start, lane_clean, lane_lost, lane_keep, lane_last);

  // register the lanes
  rx_beat_register u_data (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (lane_valid),
    .d        (lane_data),
    .q        (bound_data)
  );

  // register the boundaries
  clock_gate u_bound_gate (
    .clk         (core_clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    old_end_valid <= old_end.found;
    old_end_clean <= old_end.clean;
    old_end_lost <= old_end.lost;
    old_end_byte <= old_end.last_byte;
    old_end_prev <= lane_close[0] & ~lane_keep[0];
    new_start_valid <= start_valid;
    new_lane <= start_lane;
    new_kind <= start_kind;
    new_request <= start_request;
    new_seq <= start_seq;
    new_seq_prev <= start_seq - 1'b1;
    new_seq_next <= start_seq + 1'b1;
    new_aux <= start_aux;
    new_end_valid <= new_end.found;
    new_end_clean <= new_end.clean;
    new_end_lost <= new_end.lost;
    new_end_byte <= new_end.last_byte;
  end

  // pass the beat valid
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= lane_valid;
    end
  end

endmodule
