// Counter saturation testbench

`timescale 1ns / 1ps

`include "llr_tb_pkg.sv"
`include "llr_axil_manager.sv"

module llr_counter_top_tb;

  import llr_tb_pkg::*;

  // clocks and resets
  real period_ns = 0.941176;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  bit cfg_phase = 0;
  longint unsigned edge_number = 0;

  // ports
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
  logic [31:0] scan_out;

`ifdef TARAZED_LLR_512
  tarazed_llr_512 dut (
`else
  tarazed_llr dut (
`endif
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_sop      (mac_tx_sop),
    .mac_tx_eop      (mac_tx_eop),
    .mac_tx_empty    (mac_tx_empty),
    .mac_tx_ready    (mac_tx_ready),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_sop      (mac_rx_sop),
    .mac_rx_sop_lane (mac_rx_sop_lane),
    .mac_rx_eop      (mac_rx_eop),
    .mac_rx_eop_byte (mac_rx_eop_byte),
    .mac_rx_eop_prev (mac_rx_eop_prev),
    .mac_rx_err      (mac_rx_err),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_ctl      (pcs_tx_ctl),
    .pcs_tx_valid    (pcs_tx_valid),
    .pcs_tx_ready    (pcs_tx_ready),
    .fec_rx_data     (fec_rx_data),
    .fec_rx_ctl      (fec_rx_ctl),
    .fec_rx_valid    (fec_rx_valid),
    .fec_rx_cw_start (fec_rx_cw_start),
    .fec_rx_uncorr   (fec_rx_uncorr),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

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

  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  // counters in register map order
  string counter_name [COUNTERS] = '{"UNCORR_CODEWORDS", "ERR_FRAMES", "LOST_FRAMES", "NAKS_SENT",
                                     "NAKS_RECEIVED", "FRAMES_REPLAYED", "TIMEOUTS", "DUPLICATES",
                                     "ABORTS", "RESTARTS"};
  string event_name [COUNTERS] = '{"event_uncorr_codewords", "event_err_frames",
                                   "event_lost_frames", "event_nak_sent", "event_nak_received",
                                   "event_frame_replayed", "event_timeout", "event_duplicate",
                                   "event_abort", "event_restart_received"};

  // the event inputs at all ones
  int unsigned largest [COUNTERS] = '{7, 3, 8191, 1, 1, 1, 1, 1, 1, 1};

  // what each counter must read
  logic [31:0] expected [COUNTERS];

  string group_name = "all";

  // both rising edges in one time step, as in the main testbench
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

  always @(posedge core_clk) begin
    edge_number++;
    now_cycle = edge_number;
  end

  // ---------------------------------------------------------------- common steps

  task automatic cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every check and force happens a quarter period after a core_clk edge, so that a forced input
  // is in place before the clock gate's latch opens and no edge sees it change.
  task automatic next_edge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  function automatic logic [11:0] counter_address(int index);
    return ADDR_UNCORR_CODEWORDS + 12'(4 * index);
  endfunction

  function automatic logic [31:0] saturate(longint unsigned value);
    return (value > longint'(TOP)) ? TOP : 32'(value);
  endfunction

  // read a counter register inside the design
  function automatic logic [31:0] count_of(int index);
    case (index)
      0: return dut.u_event_counters.g_counter[0].count;
      1: return dut.u_event_counters.g_counter[1].count;
      2: return dut.u_event_counters.g_counter[2].count;
      3: return dut.u_event_counters.g_counter[3].count;
      4: return dut.u_event_counters.g_counter[4].count;
      5: return dut.u_event_counters.g_counter[5].count;
      6: return dut.u_event_counters.g_counter[6].count;
      7: return dut.u_event_counters.g_counter[7].count;
      8: return dut.u_event_counters.g_counter[8].count;
      default: return dut.u_event_counters.g_counter[9].count;
    endcase
  endfunction

  // write a counter register inside the design by the simulator's deposit
  task automatic deposit(int index, logic [31:0] value);
    case (index)
      0: dut.u_event_counters.g_counter[0].count = value;
      1: dut.u_event_counters.g_counter[1].count = value;
      2: dut.u_event_counters.g_counter[2].count = value;
      3: dut.u_event_counters.g_counter[3].count = value;
      4: dut.u_event_counters.g_counter[4].count = value;
      5: dut.u_event_counters.g_counter[5].count = value;
      6: dut.u_event_counters.g_counter[6].count = value;
      7: dut.u_event_counters.g_counter[7].count = value;
      8: dut.u_event_counters.g_counter[8].count = value;
      default: dut.u_event_counters.g_counter[9].count = value;
    endcase
    $display("%0d: %s: the simulator deposited %08h into dut.u_event_counters.g_counter[%0d].count",
             edge_number, counter_name[index], value, index);
    if (count_of(index) !== value)
      tb_error($sformatf("%s: deposit of %08h left %08h", counter_name[index], value,
                         count_of(index)));
  endtask

  // hold an event input of the counters at all ones, or let it go
  task automatic force_largest(int index);
    case (index)
      0: force dut.u_event_counters.event_uncorr_codewords = '1;
      1: force dut.u_event_counters.event_err_frames = '1;
      2: force dut.u_event_counters.event_lost_frames = '1;
      3: force dut.u_event_counters.event_nak_sent = 1'b1;
      4: force dut.u_event_counters.event_nak_received = 1'b1;
      5: force dut.u_event_counters.event_frame_replayed = 1'b1;
      6: force dut.u_event_counters.event_timeout = 1'b1;
      7: force dut.u_event_counters.event_duplicate = 1'b1;
      8: force dut.u_event_counters.event_abort = 1'b1;
      default: force dut.u_event_counters.event_restart_received = 1'b1;
    endcase
  endtask

  // Force the input to 0 before its release. Verilator keeps a released port at its forced value
  // until the driver changes, and the drivers here stay at 0.
  task automatic release_event(int index);
    case (index)
      0: begin
        force dut.u_event_counters.event_uncorr_codewords = '0;
        release dut.u_event_counters.event_uncorr_codewords;
      end
      1: begin
        force dut.u_event_counters.event_err_frames = '0;
        release dut.u_event_counters.event_err_frames;
      end
      2: begin
        force dut.u_event_counters.event_lost_frames = '0;
        release dut.u_event_counters.event_lost_frames;
      end
      3: begin
        force dut.u_event_counters.event_nak_sent = 1'b0;
        release dut.u_event_counters.event_nak_sent;
      end
      4: begin
        force dut.u_event_counters.event_nak_received = 1'b0;
        release dut.u_event_counters.event_nak_received;
      end
      5: begin
        force dut.u_event_counters.event_frame_replayed = 1'b0;
        release dut.u_event_counters.event_frame_replayed;
      end
      6: begin
        force dut.u_event_counters.event_timeout = 1'b0;
        release dut.u_event_counters.event_timeout;
      end
      7: begin
        force dut.u_event_counters.event_duplicate = 1'b0;
        release dut.u_event_counters.event_duplicate;
      end
      8: begin
        force dut.u_event_counters.event_abort = 1'b0;
        release dut.u_event_counters.event_abort;
      end
      default: begin
        force dut.u_event_counters.event_restart_received = 1'b0;
        release dut.u_event_counters.event_restart_received;
      end
    endcase
  endtask

  task automatic check_count(int index, string what);
    if (count_of(index) !== expected[index])
      tb_error($sformatf("%s: %s holds %08h after edge %0d, expected %08h", counter_name[index],
                         what, count_of(index), edge_number, expected[index]));
  endtask

  // force the largest increment for a number of cycles, checking the count after each edge
  task automatic count_largest(int index, int unsigned count);
    next_edge();
    $display("%0d: %s: forced dut.u_event_counters.%s to %0d for %s", edge_number,
             counter_name[index], event_name[index], largest[index],
             (count == 1) ? "one core_clk cycle" : $sformatf("%0d core_clk cycles", count));
    force_largest(index);
    repeat (count) begin
      next_edge();
      expected[index] = saturate(longint'(expected[index]) + largest[index]);
      check_count(index, "forced count");
    end
    release_event(index);
    next_edge();
    check_count(index, "count after the release");
  endtask

  task automatic set_count(int index, logic [31:0] value);
    next_edge();
    deposit(index, value);
    expected[index] = value;
  endtask

  task automatic expect_counter(int index, string what);
    logic [31:0] value;
    logic [1:0] resp;
    axil.read(counter_address(index), value, resp);
    if (resp !== 2'b00)
      tb_error($sformatf("%s: read of %03h answered %0d", counter_name[index],
                         counter_address(index), resp));
    if (value !== expected[index])
      tb_error($sformatf("%s: %s: register %03h reads %08h, expected %08h", counter_name[index],
                         what, counter_address(index), value, expected[index]));
    else
      $display("%0d: %s: %s reads %08h", edge_number, counter_name[index], what, value);
  endtask

  task automatic write_counter(int index, logic [31:0] value, logic [3:0] strobe);
    logic [1:0] resp;
    axil.write(counter_address(index), value, strobe, resp);
    if (resp !== 2'b00)
      tb_error($sformatf("%s: write of %03h answered %0d", counter_name[index],
                         counter_address(index), resp));
    if (strobe != 0)
      expected[index] = 0;
    $display("%0d: %s: wrote %08h with strobes %04b", edge_number, counter_name[index], value,
             strobe);
  endtask

  task automatic expect_all(string what);
    for (int index = 0; index < COUNTERS; index++)
      expect_counter(index, what);
  endtask

  // ---------------------------------------------------------------- cases

  // count past the top from just below it
  task automatic near_top(int index);
    int unsigned to_pass;
    $display("%0d: %s: count past the top", edge_number, counter_name[index]);
    to_pass = 4 / largest[index] + 1;
    set_count(index, 32'hFFFF_FFFB);
    count_largest(index, to_pass);
    expect_counter(index, "past the top");
    count_largest(index, 1);
    expect_counter(index, "counted again at the top");

    // land exactly on the top, then pass it by one
    set_count(index, TOP - largest[index]);
    count_largest(index, 1);
    expect_counter(index, "landed on the top");
    set_count(index, TOP - largest[index] + 1);
    count_largest(index, 1);
    expect_counter(index, "passed the top by one");
  endtask

  // a saturated counter clears as any other, and counts again
  task automatic clear_at_top(int index);
    $display("%0d: %s: clear at the top", edge_number, counter_name[index]);
    if (expected[index] != TOP)
      set_count(index, TOP);
    write_counter(index, 32'hFFFF_FFFF, 4'h0);
    expect_counter(index, "after a write without strobes");
    write_counter(index, 32'hFFFF_FFFF, 4'(1 << (index % 4)));
    expect_counter(index, "after the clear");
    count_largest(index, 1);
    expect_counter(index, "counted from zero");
    write_counter(index, 0, 4'hF);
    expect_counter(index, "cleared again");
  endtask

  // Write a clear and force the largest increment at the edge a given offset from the edge at
  // which the clear takes effect, one core_clk edge after the write's acceptance.
  task automatic clear_meets_event(int index, int offset, logic [31:0] start);
    longint unsigned ready_edge;
    longint unsigned clear_edge;
    longint unsigned event_edge;
    logic [31:0] trace [3];
    set_count(index, start);
    fork
      begin
        logic [1:0] resp;
        axil.write(counter_address(index), 32'hFFFF_FFFF, 4'hF, resp);
        if (resp !== 2'b00)
          tb_error($sformatf("%s: clearing write answered %0d", counter_name[index], resp));
      end
      begin
        // find the edge that raises the write readies; the next cfg_clk edge accepts the write
        do
          next_edge();
        while (!(s_axil_awready && s_axil_awvalid && s_axil_wvalid));
        ready_edge = edge_number;
        if (!cfg_clk)
          tb_error($sformatf("%s: write readies rose at edge %0d, not a cfg_clk edge",
                             counter_name[index], ready_edge));
        clear_edge = ready_edge + 3;
        event_edge = clear_edge + 64'(offset);

        // follow the count over the edges around the clear
        for (longint unsigned edge_at = ready_edge + 1; edge_at <= clear_edge + 2; edge_at++) begin
          if (edge_at == event_edge)
            force_largest(index);
          next_edge();
          if (edge_at == event_edge)
            release_event(index);
          if (edge_at == ready_edge + 2 && s_axil_awready)
            tb_error($sformatf("%s: write readies still high after the acceptance edge %0d",
                               counter_name[index], edge_at));
          expected[index] = saturate(longint'((edge_at == clear_edge) ? 32'd0 : expected[index]) +
                                     ((edge_at == event_edge) ? largest[index] : 0));
          check_count(index, $sformatf("clear with an event at offset %0d", offset));
          if (edge_at >= clear_edge - 1 && edge_at <= clear_edge + 1)
            trace[edge_at - (clear_edge - 1)] = count_of(index);
        end
        $display("%0d: %s: clear from %08h accepted at edge %0d, acting at edge %0d, forced dut.u_event_counters.%s to %0d for edge %0d: count %08h, %08h, %08h after edges %0d to %0d",
                 edge_number, counter_name[index], start, ready_edge + 2, clear_edge,
                 event_name[index], largest[index], event_edge, trace[0], trace[1], trace[2],
                 clear_edge - 1, clear_edge + 1);
      end
    join
    expect_counter(index, $sformatf("clear with an event at offset %0d", offset));
  endtask

  task automatic clear_edge(int index);
    $display("%0d: %s: clear at the edge of a counted event", edge_number, counter_name[index]);
    clear_meets_event(index, 0, TOP);
    clear_meets_event(index, 0, 32'hFFFF_FFFB);
    clear_meets_event(index, -1, 32'hFFFF_FFFB);
    clear_meets_event(index, 1, TOP);
    write_counter(index, 0, 4'hF);
    expect_counter(index, "cleared after the edge cases");
  endtask

  // uncorrectable codewords from fec_rx, up to four in a beat
  task automatic uncorrectable_beats(int unsigned beats, logic [3:0] cw_start, logic [3:0] uncorr);
    int unsigned codewords;
    codewords = $countones(cw_start & uncorr);
    $display("%0d: UNCORR_CODEWORDS: %s with cw_start %04b and uncorr %04b, %0d codewords each",
             edge_number, (beats == 1) ? "one fec_rx beat" : $sformatf("%0d fec_rx beats", beats),
             cw_start, uncorr, codewords);
    next_edge();
    repeat (beats) begin
      fec_rx_valid = 1;
      fec_rx_cw_start = cw_start;
      fec_rx_uncorr = uncorr;
      next_edge();
      expected[CNT_UNCORR] = saturate(longint'(expected[CNT_UNCORR]) + codewords);
    end
    fec_rx_valid = 0;
    fec_rx_cw_start = 0;
    fec_rx_uncorr = 0;
    cycles(8);
    next_edge();
  endtask

  task automatic port_events();
    $display("%0d: UNCORR_CODEWORDS: count past the top from fec_rx", edge_number);
    set_count(CNT_UNCORR, 32'hFFFF_FFF6);
    uncorrectable_beats(2, 4'hF, 4'hF);
    expect_counter(CNT_UNCORR, "two beats of four codewords");
    uncorrectable_beats(1, 4'hA, 4'h5);
    uncorrectable_beats(1, 4'h0, 4'hF);
    expect_counter(CNT_UNCORR, "no codeword start, or a start on a good slice");
    uncorrectable_beats(1, 4'h5, 4'hF);
    expect_counter(CNT_UNCORR, "two more codewords, past the top by one");
    uncorrectable_beats(3, 4'hF, 4'hF);
    expect_counter(CNT_UNCORR, "three more beats at the top");
    write_counter(CNT_UNCORR, 0, 4'h2);
    uncorrectable_beats(1, 4'hF, 4'hF);
    expect_counter(CNT_UNCORR, "cleared and counted from fec_rx");
    write_counter(CNT_UNCORR, 0, 4'hF);
    expect_counter(CNT_UNCORR, "cleared");
  endtask

  // hold a reset pin low for exactly length core_clk periods
  task automatic pulse_reset(bit core, int unsigned length);
    next_edge();
    if (core)
      core_rst_n = 0;
    else
      cfg_rst_n = 0;
    repeat (length) next_edge();
    if (core)
      core_rst_n = 1;
    else
      cfg_rst_n = 1;
    cycles(8);
    next_edge();
  endtask

  // saturated counters through each reset alone, at its minimum length
  task automatic resets_at_top();
    $display("%0d: saturated counters through a cfg_rst_n pulse of 4 cfg_clk cycles",
             edge_number);
    pulse_reset(0, 8);

    // Clear every counter once before the reset. The clear requests then return to their reset
    // state while cfg_rst_n is low, which must clear nothing.
    for (int index = 0; index < COUNTERS; index++)
      write_counter(index, 0, 4'(1 << (index % 4)));
    for (int index = 0; index < COUNTERS; index++)
      set_count(index, TOP);
    pulse_reset(0, 8);
    expect_all("after cfg_rst_n alone");

    $display("%0d: saturated counters through a core_rst_n pulse of 4 core_clk cycles",
             edge_number);
    pulse_reset(1, 4);
    expected = '{default: 0};
    expect_all("after core_rst_n alone");
  endtask

  // ---------------------------------------------------------------- run

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // watchdog
  initial begin
    int unsigned watchdog_cycles;
    watchdog_cycles = 20000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    cycles(watchdog_cycles);
    tb_error($sformatf("watchdog: group %s still running after %0d cycles", group_name,
                       watchdog_cycles));
    finish_run();
  end

  initial begin
    bit run_counters;
    bit run_ports;
    bit run_resets;
    void'($value$plusargs("group=%s", group_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    run_counters = (group_name == "all" || group_name == "counters");
    run_ports = (group_name == "all" || group_name == "ports");
    run_resets = (group_name == "all" || group_name == "resets");
    $display("counter testbench, group %s, core_clk %0.6f ns", group_name, period_ns);
    if (!run_counters && !run_ports && !run_resets)
      tb_error($sformatf("no group named %s", group_name));

    // reset both domains
    cycles(12);
    next_edge();
    cfg_rst_n = 1;
    core_rst_n = 1;
    cycles(8);
    $display("%0d: resets released", edge_number);

    // identity, and every counter at 0
    begin
      logic [31:0] value;
      logic [1:0] resp;
      axil.read(ADDR_ID, value, resp);
      if (value !== BLOCK_ID || resp !== 2'b00)
        tb_error($sformatf("ID reads %08h with response %0d, expected %08h", value, resp,
                           BLOCK_ID));
      else
        $display("%0d: ID reads %08h", edge_number, value);
    end
    expected = '{default: 0};
    expect_all("after reset");

    if (run_counters) begin
      for (int index = 0; index < COUNTERS; index++) begin
        near_top(index);
        clear_at_top(index);
        clear_edge(index);
        expect_all($sformatf("after the cases of %s", counter_name[index]));
      end
    end

    if (run_ports) begin
      port_events();
      expect_all("after the fec_rx case");
    end

    if (run_resets)
      resets_at_top();

    finish_run();
  end

endmodule
