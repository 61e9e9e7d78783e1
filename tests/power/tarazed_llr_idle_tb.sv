// Idle link activity for power

`timescale 1ns / 1ps

`include "llr_tb_pkg.sv"
`include "llr_receiver.sv"
`include "llr_mac_sink.sv"
`include "llr_scoreboard.sv"
`include "llr_peer.sv"
`include "llr_channel.sv"
`include "llr_tx_checker.sv"
`include "llr_env.sv"
`include "llr_axil_manager.sv"

module tarazed_llr_idle_tb;

  import llr_tb_pkg::*;
  import llr_env_pkg::*;

  real period_ns = 0.941176;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  bit cfg_phase = 0;

  logic [1023:0] mac_tx_data = '0;
  logic mac_tx_valid = 0;
  logic mac_tx_sop = 0;
  logic mac_tx_eop = 0;
  logic [6:0] mac_tx_empty = 0;
  logic mac_tx_ready;
  logic [1023:0] mac_rx_data;
  logic mac_rx_valid;
  logic [SLOTS-1:0] mac_rx_sop;
  logic [4*SLOTS-1:0] mac_rx_sop_lane;
  logic [SLOTS-1:0] mac_rx_eop;
  logic [7*SLOTS-1:0] mac_rx_eop_byte;
  logic [SLOTS-1:0] mac_rx_eop_prev;
  logic [SLOTS-1:0] mac_rx_err;
  logic [1023:0] pcs_tx_data;
  logic [15:0] pcs_tx_ctl;
  logic pcs_tx_valid;
  logic pcs_tx_ready = 1;
  logic [1023:0] fec_rx_data = '0;
  logic [15:0] fec_rx_ctl = '0;
  logic fec_rx_valid = 0;
  logic [3:0] fec_rx_cw_start = 0;
  logic [3:0] fec_rx_uncorr = 0;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // The routed netlist has no parameters.
`ifdef TARAZED_LLR_512
  tarazed_llr_512 dut (.*);
`else
  tarazed_llr dut (.*);
`endif

  llr_axil_manager axil (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr    (s_axil_awaddr),
    .awprot    (s_axil_awprot),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arprot    (s_axil_arprot),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  llr_env env;
  int unsigned window_cycles = 3000;
  int unsigned ack_period = 256;
  string vcd_file = "idle.vcd";

  // frame starts seen at the two link ports, by kind
  bit counting = 0;
  int unsigned engine_starts [5];
  int unsigned peer_starts [5];

  // both rising edges in one time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_phase = !cfg_phase;
      cfg_clk = cfg_phase;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // count the start blocks of one beat
  function automatic void count_starts(ref int unsigned starts [5], input logic [1023:0] data,
                                       input logic [15:0] ctl);
    logic [63:0] word;
    int kind;
    for (int lane = 0; lane < LANES; lane++) begin
      word = data[64*lane +: 64];
      if (ctl[lane] === 1'b1 && word[7:0] === TYPE_START) begin
        kind = int'(word[11:8]);
        starts[(kind >= 1 && kind <= 4) ? kind : 0]++;
      end
    end
  endfunction

  // step the environment once per core_clk edge
  always @(posedge core_clk) begin
    dut_out_t sample;
    if (env != null) begin
      sample.core_pin = core_rst_n;
      sample.cfg_pin = cfg_rst_n;
      sample.mac_tx_ready = mac_tx_ready;
      sample.pcs_tx_valid = pcs_tx_valid;
      sample.pcs_tx_data = pcs_tx_data;
      sample.pcs_tx_ctl = pcs_tx_ctl;
      sample.mac_rx.valid = mac_rx_valid;
      sample.mac_rx.sop = mac_rx_sop;
      sample.mac_rx.sop_lane = mac_rx_sop_lane;
      sample.mac_rx.eop = mac_rx_eop;
      sample.mac_rx.eop_byte = mac_rx_eop_byte;
      sample.mac_rx.eop_prev = mac_rx_eop_prev;
      sample.mac_rx.err = mac_rx_err;
      sample.mac_rx.data = mac_rx_data;
      sample.mac_rx.byte_mask = '1;
      if (counting && pcs_tx_valid === 1'b1 && pcs_tx_ready)
        count_starts(engine_starts, pcs_tx_data, pcs_tx_ctl);
      if (counting && fec_rx_valid)
        count_starts(peer_starts, fec_rx_data, fec_rx_ctl);
      env.step(sample);

      // Inputs change a tenth of a period after the edge, so that no clock gate sees them at
      // the edge that samples the old values.
      #(period_ns / 10.0);
      mac_tx_data = env.drive.mac_tx_data;
      mac_tx_valid = env.drive.mac_tx_valid;
      mac_tx_sop = env.drive.mac_tx_sop;
      mac_tx_eop = env.drive.mac_tx_eop;
      mac_tx_empty = env.drive.mac_tx_empty;
      pcs_tx_ready = env.drive.pcs_tx_ready;
      fec_rx_data = env.drive.fec_rx_data;
      fec_rx_ctl = env.drive.fec_rx_ctl;
      fec_rx_valid = env.drive.fec_rx_valid;
      fec_rx_cw_start = env.drive.fec_rx_cw_start;
      fec_rx_uncorr = env.drive.fec_rx_uncorr;
    end
  end

  task automatic cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [1:0] resp;
    axil.write(address, value, 4'hF, resp);
    if (resp !== 2'b00)
      tb_error($sformatf("AXI write %03h: response %0d", address, resp));
  endtask

  // wait until nothing is in flight and both sides have had time to send their ACKs
  task automatic settle(int unsigned limit);
    int unsigned waited = 0;
    int unsigned quiet = 0;
    while (quiet < 600 && waited < limit) begin
      cycles(1);
      waited++;
      quiet = (env.settled() && !env.peer.rx.ack_due) ? quiet + 1 : 0;
    end
    if (waited >= limit)
      tb_error($sformatf("link not settled after %0d cycles", limit));
    else
      $display("%0d: settled (%0d frames to the peer, %0d to the MAC)", env.edge_number,
               env.to_peer.delivered, env.to_mac.delivered);
  endtask

  function automatic string kinds_text(int unsigned starts [5]);
    return $sformatf("data %0d, ACK %0d, NAK %0d, RESTART %0d, other %0d", starts[KIND_DATA],
                     starts[KIND_ACK], starts[KIND_NAK], starts[KIND_RESTART], starts[0]);
  endfunction

  initial begin
    int unsigned acks_sent;
    longint unsigned first_edge;
    realtime start_time;
    bit live_at_end;
    bit pass;
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("ack_period=%d", ack_period));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($urandom(1));
    env = new();
    $display("idle: core_clk %0.6f ns, window %0d cycles, a repeated ACK from the peer every %0d cycles",
             period_ns, window_cycles, ack_period);

    // apply both resets, then release cfg before core
    core_rst_n = 0;
    cfg_rst_n = 0;
    cycles(12);
    @(posedge core_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1;
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1;
    cycles(4);

    // configure the engine and its model alike
    write_register(ADDR_REPLAY_TIMEOUT, 1024);
    write_register(ADDR_RETRY_WINDOW, 256);
    write_register(ADDR_MAX_FRAME_BYTES, MAX_FRAME);
    env.set_timeout(1024);
    env.set_window(256);
    env.tx.max_frame = MAX_FRAME;

    // wait for the link restart
    first_edge = env.edge_number;
    while (!(env.tx.live && env.peer.live && env.ref_rx.synchronized && env.peer.rx.synchronized) &&
           env.edge_number < first_edge + 6000)
      cycles(1);
    if (!(env.tx.live && env.peer.live))
      tb_error("the link did not come up");
    else
      $display("%0d: link up", env.edge_number);

    // send a few frames each way, so that both receivers have acknowledged something
    env.mac_low = 64;
    env.mac_high = 600;
    env.mac_frames_left = 8;
    env.mac_on = 1;
    env.peer.length_low = 64;
    env.peer.length_high = 600;
    env.peer.frames_left = 8;
    env.peer.traffic_on = 1;
    cycles(200);
    env.mac_on = 0;
    settle(20000);
    env.peer.traffic_on = 0;

    // dump the window
    $display("%0d: idle window of %0d cycles starts, dumping to %s", env.edge_number, window_cycles,
             vcd_file);
    @(negedge core_clk);
    start_time = $realtime;
    first_edge = env.edge_number;
    counting = 1;
    acks_sent = 0;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    for (int unsigned cycle = 0; cycle < window_cycles; cycle++) begin
      if (ack_period != 0 && cycle % ack_period == ack_period / 2) begin
        env.inject(env.edge_number + 2, env.control_beat(KIND_ACK, 0, env.peer.rx.expected - 1, 0));
        acks_sent++;
      end
      @(negedge core_clk);
    end
    $dumpflush;
    counting = 0;
    live_at_end = env.tx.live && env.peer.live;
    $display("%0d: window closed after %0d cycles (%0.1f ns)", env.edge_number,
             env.edge_number - first_edge, $realtime - start_time);

    // the window must hold idles and the peer's ACKs alone
    $display("idle: engine to peer: %s", kinds_text(engine_starts));
    $display("idle: peer to engine: %s (%0d ACKs repeated by the peer)", kinds_text(peer_starts),
             acks_sent);
    pass = error_count == 0 && live_at_end;
    pass &= engine_starts[KIND_DATA] == 0 && peer_starts[KIND_DATA] == 0;
    pass &= engine_starts.sum() == 0;
    pass &= peer_starts.sum() == peer_starts[KIND_ACK] && peer_starts[KIND_ACK] == acks_sent;
    if (pass) begin
      $display("idle: the link was up through the window, and no frame went either way but %0d ACKs from the peer",
               acks_sent);
      $display("IDLE PASS");
    end else begin
      $error("IDLE FAIL: link up %0b, %0d bench errors, frames as counted above", live_at_end,
             error_count);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200us;
    $error("IDLE FAIL: watchdog");
    $finish;
  end

endmodule
