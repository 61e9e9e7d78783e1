// Event counters

module event_counters
  import tarazed_llr_pkg::*;
(
  // clock and resets
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              cfg_reset_n,
  input  logic              scan_en,

  // clear requests from the control registers
  input  logic [9:0]        clear_toggle,

  // events of this cycle
  input  logic [2:0]        event_uncorr_codewords,
  input  logic [1:0]        event_err_frames,
  input  logic [12:0]       event_lost_frames,
  input  logic              event_nak_sent,
  input  logic              event_nak_received,
  input  logic              event_frame_replayed,
  input  logic              event_timeout,
  input  logic              event_duplicate,
  input  logic              event_abort,
  input  logic              event_restart_received,

  // counter values, in register map order
  output logic [9:0][31:0]  counter_values
);

  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0][12:0] increment;
  logic [COUNTERS-1:0] clear_seen;
  logic [COUNTERS-1:0] clear;

  // line up the increments in register map order
  assign increment[0] = 13'(event_uncorr_codewords);
  assign increment[1] = 13'(event_err_frames);
  assign increment[2] = event_lost_frames;
  assign increment[3] = 13'(event_nak_sent);
  assign increment[4] = 13'(event_nak_received);
  assign increment[5] = 13'(event_frame_replayed);
  assign increment[6] = 13'(event_timeout);
  assign increment[7] = 13'(event_duplicate);
  assign increment[8] = 13'(event_abort);
  assign increment[9] = 13'(event_restart_received);

  // follow the clear toggles
  always_ff @(posedge core_clk) begin
    clear_seen <= clear_toggle;
  end

  // A toggle that changes while the cfg_clk domain is in reset is that domain returning its toggles to
  // 0, not a write, so it clears nothing.
  assign clear = (clear_seen ^ clear_toggle) & {COUNTERS{cfg_reset_n}};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic load;
    logic counter_clk;
    logic [31:0] count;
    logic [32:0] sum;

    // gate the counter clock
    assign load = ~reset_n | clear[index] | (|increment[index]);

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // An event at the clearing edge starts the count again from its own increment, so none is lost.
    assign sum = {1'b0, clear[index] ? 32'd0 : count} + 33'(increment[index]);

    // A count that would pass 2^32 - 1 stops there, until a write or the reset clears it.
    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        count <= '0;
      end else if (load) begin
        count <= sum[32] ? '1 : sum[31:0];
      end
    end

    assign counter_values[index] = count;
  end

endmodule
