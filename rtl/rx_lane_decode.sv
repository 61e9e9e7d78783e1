// RX lane decode

module rx_lane_decode
  import tarazed_llr_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // from the port register
  input  logic [BEAT_BITS-1:0]      beat_data,
  input  logic [LANES-1:0]          beat_ctl,
  input  logic                      beat_valid,
  input  logic [SLICES-1:0]         beat_cw_start,
  input  logic [SLICES-1:0]         beat_uncorr,

  // lanes, with terminate bytes moved down
  output logic [BEAT_BITS-1:0]      lane_data,
  output logic                      lane_valid,

  // per-lane facts
  output logic [LANES-1:0]          lane_close,
  output logic [LANES-1:0]          lane_clean,
  output logic [LANES-1:0]          lane_lost,
  output logic [LANES-1:0]          lane_keep,
  output logic [LANES-1:0][2:0]     lane_last,
  output logic [LANES-1:0]          lane_after_start,

  // first trusted start block
  output logic                      start_valid,
  output logic [3:0]                start_lane,
  output logic [3:0]                start_kind,
  output logic                      start_request,
  output logic [SEQ_BITS-1:0]       start_seq,
  output logic [SEQ_BITS-1:0]       start_aux,

  // the peer's ACK and NAK, to the scheduler
  output logic                      peer_ack_valid,
  output logic [SEQ_BITS-1:0]       peer_ack_seq,
  output logic                      peer_nak_valid,
  output logic [SEQ_BITS-1:0]       peer_nak_first,

  // event
  output logic [2:0]                event_uncorr_codewords
);

  localparam int HEADER_LOW = FIELD_KIND;
  localparam int HEADER_BITS = FIELD_AUX + SEQ_BITS - FIELD_KIND;

  logic [LANES-1:0] untrusted;
  logic [LANES-1:0] terminate;
  logic [LANES-1:0][2:0] terminate_bytes;
  logic [LANES-1:0] start;
  logic [LANES-1:0] after_start;
  logic [LANES-1:0] first_start;
  logic [BEAT_BITS-1:0] shifted_data;
  logic [HEADER_BITS-1:0] header;
  logic [3:0] first_start_lane;
  logic [3:0] header_kind;
  logic header_data;
  logic header_ack;
  logic header_nak;
  logic [2:0] uncorr_count;
  logic facts_clk;
  logic header_clk;

  // classify each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] block_type;
      block_type = beat_data[lane*LANE_BITS +: 8];
      untrusted[lane] = beat_uncorr[lane/(LANES/SLICES)];
      terminate[lane] = beat_ctl[lane];
      case (block_type)
        BLOCK_T0: terminate_bytes[lane] = 3'd0;
        BLOCK_T1: terminate_bytes[lane] = 3'd1;
        BLOCK_T2: terminate_bytes[lane] = 3'd2;
        BLOCK_T3: terminate_bytes[lane] = 3'd3;
        BLOCK_T4: terminate_bytes[lane] = 3'd4;
        BLOCK_T5: terminate_bytes[lane] = 3'd5;
        BLOCK_T6: terminate_bytes[lane] = 3'd6;
        BLOCK_T7: terminate_bytes[lane] = 3'd7;
        default: begin
          terminate_bytes[lane] = 3'd0;
          terminate[lane] = 1'b0;
        end
      endcase
      start[lane] = beat_ctl[lane] & ~untrusted[lane] & (block_type == BLOCK_START);
    end
  end

  // find the first trusted start
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      after_start[lane] = seen;
      seen |= start[lane];
    end
  end

  assign first_start = start & ~after_start;

  // select its header
  always_comb begin
    header = '0;
    first_start_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      header |= {HEADER_BITS{first_start[lane]}} & beat_data[lane*LANE_BITS+HEADER_LOW +: HEADER_BITS];
      first_start_lane |= {4{first_start[lane]}} & 4'(lane);
    end
  end

  // decode the peer's ACK and NAK
  assign header_kind = header[FIELD_KIND-HEADER_LOW +: 4];
  assign header_data = header_kind == KIND_DATA;
  assign header_ack = (header_kind == KIND_ACK) | (header_data & header[FIELD_ACK_VALID-HEADER_LOW]);
  assign header_nak = header_kind == KIND_NAK;

  // move terminate bytes down
  always_comb begin
    shifted_data = beat_data;
    for (int lane = 0; lane < LANES; lane++) begin
      if (terminate[lane]) begin
        shifted_data[lane*LANE_BITS +: LANE_BITS] = {8'h00, beat_data[lane*LANE_BITS+8 +: LANE_BITS-8]};
      end
    end
  end

  // count uncorrectable codewords
  always_comb begin
    uncorr_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      uncorr_count += 3'(beat_cw_start[slice] & beat_uncorr[slice]);
    end
  end

  // register the lanes
  rx_beat_register u_data (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (beat_valid),
    .d        (shifted_data),
    .q        (lane_data)
  );

  // register the lane facts
  clock_gate u_facts_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (facts_clk)
  );

  always_ff @(posedge facts_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_close[lane] <= beat_ctl[lane] | untrusted[lane];
      lane_clean[lane] <= terminate[lane] & ~untrusted[lane];
      lane_lost[lane] <= untrusted[lane];
      lane_keep[lane] <= terminate[lane] & ~untrusted[lane] & (terminate_bytes[lane] != 3'd0);
      lane_last[lane] <= terminate_bytes[lane] - 3'd1;
    end
    lane_after_start <= after_start;
  end

  // register the start header
  clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    start_valid <= |start;
    start_lane <= first_start_lane;
    start_kind <= header_kind;
    start_request <= header[FIELD_REQUEST-HEADER_LOW];
    start_seq <= header[FIELD_SEQ-HEADER_LOW +: SEQ_BITS];
    start_aux <= header[FIELD_AUX-HEADER_LOW +: SEQ_BITS];
    peer_ack_seq <= header_data ? header[FIELD_AUX-HEADER_LOW +: SEQ_BITS] : header[FIELD_SEQ-HEADER_LOW +: SEQ_BITS];
  end

  assign peer_nak_first = start_seq;

  // pass the beat valid and the codeword count
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      peer_ack_valid <= 1'b0;
      peer_nak_valid <= 1'b0;
      event_uncorr_codewords <= '0;
    end else begin
      lane_valid <= beat_valid;
      peer_ack_valid <= beat_valid & (|start) & header_ack;
      peer_nak_valid <= beat_valid & (|start) & header_nak;
      event_uncorr_codewords <= beat_valid ? uncorr_count : 3'd0;
    end
  end

endmodule
