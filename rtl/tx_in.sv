// TX port register, rank T0

module tx_in
  import tarazed_llr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  link_live,

  // window, from the control register and the scheduler
  input  logic [COUNT_BITS-1:0] cfg_retry_window,
  input  logic [COUNT_BITS-1:0] outstanding,
  input  logic [COUNT_BITS-1:0] frames_freed,

  // MAC TX
  input  logic [1023:0]         mac_tx_data,
  input  logic                  mac_tx_valid,
  input  logic                  mac_tx_sop,
  input  logic                  mac_tx_eop,
  input  logic [6:0]            mac_tx_empty,
  output logic                  mac_tx_ready,

  // beat to the sequencer
  output logic                  head_valid,
  output logic [1023:0]         head_data,
  output logic                  head_sop,
  output logic                  head_eop,
  output logic [15:0]           head_term_lanes,
  output logic [15:0]           head_idle_lanes,
  output logic [3:0]            head_end_lane,
  output logic [2:0]            head_end_rest,
  output logic                  head_spill,
  input  logic                  head_take
);

  logic        station_ready;
  logic        accept_open;
  logic        mac_accept;

  // frames counted against the window
  logic        start_accept;
  logic        start_leave;
  logic        mac_in_frame;
  logic [1:0]  held_starts;
  logic        free_landing;
  logic        window_open;
  logic        window_open_on_free;
  logic signed [COUNT_BITS+1:0] window_excess;
  logic signed [COUNT_BITS+1:0] window_excess_next;
  logic signed [COUNT_BITS+1:0] freed_count;

  // terminate position
  logic [7:0]  end_bytes;
  logic [4:0]  end_lane;
  logic [15:0] term_lanes;
  logic [15:0] idle_lanes;

  // Decode the terminate position here, on the input side, to keep it off the sequencer's wide paths.
  assign end_bytes = 8'd128 - {1'b0, mac_tx_empty};
  assign end_lane = end_bytes[7:3];

  assign idle_lanes[0] = 1'b0;
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign term_lanes[lane] = mac_tx_eop && (end_lane == 5'(lane));
  end
  for (genvar lane = 1; lane < 16; lane++) begin : g_idle
    assign idle_lanes[lane] = mac_tx_eop && (end_lane < 5'(lane));
  end

  // A frame counts against RETRY_WINDOW from the edge that takes its start beat, so at a frame boundary the
  // ready waits for room. A free that lands in this cycle releases at least one frame.
  assign free_landing = frames_freed != '0;
  assign accept_open = link_live && reset_n &&
                       (mac_in_frame || window_open || (window_open_on_free && free_landing));

  // The ready output also falls with the synchronized reset, at the edge at which the domain enters reset.
  assign mac_tx_ready = station_ready && accept_open;

  assign mac_accept = mac_tx_valid && mac_tx_ready;
  assign start_accept = mac_accept && mac_tx_sop;
  assign start_leave = head_take && head_sop;

  // Set the counted frames against the window before the freed count is known, because it arrives late from
  // the scheduler. Start beats still held here count as frames.
  assign window_excess = $signed({2'b00, outstanding}) + $signed((COUNT_BITS+2)'(held_starts)) -
                         $signed({2'b00, cfg_retry_window});
  assign window_excess_next = window_excess + (COUNT_BITS+2)'(1);
  assign freed_count = $signed({2'b00, frames_freed});

  // track the MAC's frame and the room for one more start beat, now and once a free lands
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      mac_in_frame <= 1'b0;
      held_starts <= '0;
      window_open <= 1'b0;
      window_open_on_free <= 1'b0;
    end else begin
      if (mac_accept) begin
        mac_in_frame <= (mac_tx_sop || mac_in_frame) && !mac_tx_eop;
      end
      held_starts <= held_starts + {1'b0, start_accept} - {1'b0, start_leave};
      window_open <= start_accept ? (window_excess_next < freed_count) : (window_excess < freed_count);
      window_open_on_free <= start_accept ? (window_excess < freed_count) : (window_excess <= freed_count);
    end
  end

  relay_station #(.WIDTH(1066)) u_station (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (mac_tx_valid && accept_open),
    .in_ready  (station_ready),
    .in_data   ({mac_tx_eop && end_lane[4], end_bytes[2:0], end_lane[3:0], idle_lanes, term_lanes, mac_tx_eop,
                 mac_tx_sop, mac_tx_data}),
    .out_valid (head_valid),
    .out_ready (head_take),
    .out_data  ({head_spill, head_end_rest, head_end_lane, head_idle_lanes, head_term_lanes, head_eop, head_sop,
                 head_data})
  );

endmodule
