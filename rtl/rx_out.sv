// RX MAC port register

module rx_out
  import tarazed_llr_pkg::*;
#(
  parameter int BOUNDARIES = 2,
  localparam int SLOTS = 2
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // from the check rank
  input  logic [BEAT_BITS-1:0]      check_data,
  input  logic                      check_valid,
  input  logic [SLOTS-1:0]          check_sop,
  input  logic [4*SLOTS-1:0]        check_sop_lane,
  input  logic [SLOTS-1:0]          check_eop,
  input  logic [7*SLOTS-1:0]        check_eop_byte,
  input  logic                      check_eop_prev,
  input  logic [SLOTS-1:0]          check_err,

  // MAC
  output logic [BEAT_BITS-1:0]      mac_rx_data,
  output logic                      mac_rx_valid,
  output logic [BOUNDARIES-1:0]     mac_rx_sop,
  output logic [4*BOUNDARIES-1:0]   mac_rx_sop_lane,
  output logic [BOUNDARIES-1:0]     mac_rx_eop,
  output logic [7*BOUNDARIES-1:0]   mac_rx_eop_byte,
  output logic [BOUNDARIES-1:0]     mac_rx_eop_prev,
  output logic [BOUNDARIES-1:0]     mac_rx_err
);

  logic valid;
  logic [SLOTS-1:0] sop;
  logic [SLOTS-1:0][3:0] sop_lane;
  logic [SLOTS-1:0] eop;
  logic [SLOTS-1:0][6:0] eop_byte;
  logic eop_prev;
  logic [SLOTS-1:0] err;

  // Reject one boundary per beat, because a frame that starts and ends in a beat in which another frame ends
  // could then only be dropped and NAKed, and a link of short frames would move a frame per NAK round trip.
  if (BOUNDARIES < 2 || BOUNDARIES > 3) begin : g_boundaries_check
    $fatal(1, "BOUNDARIES is %0d, but only 2 and 3 are supported", BOUNDARIES);
  end

  // register the delivered beat
  rx_beat_register u_data (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (check_valid),
    .d        (check_data),
    .q        (mac_rx_data)
  );

  // Clear the slots between delivered beats, so that the MAC never sees stale flags.
  always_ff @(posedge core_clk) begin
    if (!reset_n || !check_valid) begin
      valid <= 1'b0;
      sop <= '0;
      sop_lane <= '0;
      eop <= '0;
      eop_byte <= '0;
      eop_prev <= 1'b0;
      err <= '0;
    end else begin
      valid <= 1'b1;
      sop <= check_sop;
      sop_lane <= check_sop_lane;
      eop <= check_eop;
      eop_byte <= check_eop_byte;
      eop_prev <= check_eop_prev;
      err <= check_err;
    end
  end

  // Drop valid at the edge that enters reset, one edge before the register clears.
  assign mac_rx_valid = valid & reset_n;

  // A beat touches at most two frames, so a third slot stays empty. Only the first slot can end on the
  // previous beat.
  assign mac_rx_sop = BOUNDARIES'(sop);
  assign mac_rx_sop_lane = (4*BOUNDARIES)'(sop_lane);
  assign mac_rx_eop = BOUNDARIES'(eop);
  assign mac_rx_eop_byte = (7*BOUNDARIES)'(eop_byte);
  assign mac_rx_eop_prev = BOUNDARIES'(eop_prev);
  assign mac_rx_err = BOUNDARIES'(err);

endmodule
