// Four-state reset check

`ifdef TARAZED_LLR_512
`define XCHECK_TOP tarazed_llr_512
`else
`define XCHECK_TOP tarazed_llr
`endif

module tarazed_llr_xcheck;
  import tarazed_llr_pkg::*;

  localparam int B = 2;
  localparam realtime CORE_PERIOD = 0.941176ns;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic [1023:0] mac_tx_data = 'x;
  logic mac_tx_valid = 1'bx;
  logic mac_tx_sop = 1'bx;
  logic mac_tx_eop = 1'bx;
  logic [6:0] mac_tx_empty = 'x;
  logic mac_tx_ready;
  logic [1023:0] mac_rx_data;
  logic mac_rx_valid;
  logic [B-1:0] mac_rx_sop;
  logic [4*B-1:0] mac_rx_sop_lane;
  logic [B-1:0] mac_rx_eop;
  logic [7*B-1:0] mac_rx_eop_byte;
  logic [B-1:0] mac_rx_eop_prev;
  logic [B-1:0] mac_rx_err;
  logic [1023:0] pcs_tx_data;
  logic [15:0] pcs_tx_ctl;
  logic pcs_tx_valid;
  logic pcs_tx_ready = 1'bx;
  logic [1023:0] fec_rx_data = 'x;
  logic [15:0] fec_rx_ctl = 'x;
  logic fec_rx_valid = 1'bx;
  logic [3:0] fec_rx_cw_start = 'x;
  logic [3:0] fec_rx_uncorr = 'x;
  logic [11:0] s_axil_awaddr = 'x;
  logic [2:0] s_axil_awprot = 'x;
  logic s_axil_awvalid = 1'bx;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'bx;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'bx;
  logic [11:0] s_axil_araddr = 'x;
  logic [2:0] s_axil_arprot = 'x;
  logic s_axil_arvalid = 1'bx;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'bx;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  int unsigned errors = 0;
  bit skip_reset = 1'b0;

  // A layout netlist has no parameters, and its scan outputs carry the chains' unreset registers.
`ifdef XCHECK_NETLIST
  `XCHECK_TOP dut (.*);
`else
  `XCHECK_TOP #(.BOUNDARIES(B)) dut (.*);
`endif

  // run both clocks from one process, edges in one time step
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // check one group of outputs
  task automatic expect_known(input string name, input logic [1023:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        if (errors <= 20) $display("XCHECK unknown %s[%0d] at %0t", name, bit_index, $realtime);
        break;
      end
    end
  endtask

  // sample every control output after reset
  task automatic check_outputs();
    expect_known("mac_tx_ready", 1024'(mac_tx_ready), 1);
    expect_known("mac_rx_valid", 1024'(mac_rx_valid), 1);
    expect_known("pcs_tx_valid", 1024'(pcs_tx_valid), 1);
    expect_known("s_axil_awready", 1024'(s_axil_awready), 1);
    expect_known("s_axil_wready", 1024'(s_axil_wready), 1);
    expect_known("s_axil_bvalid", 1024'(s_axil_bvalid), 1);
    expect_known("s_axil_arready", 1024'(s_axil_arready), 1);
    expect_known("s_axil_rvalid", 1024'(s_axil_rvalid), 1);
`ifndef XCHECK_NETLIST
    expect_known("scan_out", 1024'(scan_out), 32);
`endif
    if (mac_rx_valid === 1'b1) begin
      expect_known("mac_rx_sop", 1024'(mac_rx_sop), B);
      expect_known("mac_rx_eop", 1024'(mac_rx_eop), B);
      expect_known("mac_rx_eop_prev", 1024'(mac_rx_eop_prev), B);
      expect_known("mac_rx_err", 1024'(mac_rx_err), B);
    end
    if (pcs_tx_valid === 1'b1) expect_known("pcs_tx_ctl", 1024'(pcs_tx_ctl), 16);
    if (s_axil_bvalid === 1'b1) expect_known("s_axil_bresp", 1024'(s_axil_bresp), 2);
    if (s_axil_rvalid === 1'b1) expect_known("s_axil_rresp", 1024'(s_axil_rresp), 2);
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // idle inputs, data left unknown
    mac_tx_valid = 1'b0;
    fec_rx_valid = 1'b0;
    pcs_tx_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // assert both resets at their minimum length
    if (!skip_reset) begin
      $display("XCHECK applying both resets");
      @(negedge cfg_clk);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      @(negedge cfg_clk);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      $display("XCHECK leaving both resets unapplied");
    end

    // let the synchronizers release
    repeat (4) @(posedge core_clk);

    // watch idle outputs and the link restart
    $display("XCHECK checking outputs for 2,000 cycles");
    repeat (2000) begin
      @(negedge core_clk);
      check_outputs();
    end

    // read the identity register
    $display("XCHECK reading ID");
    @(negedge cfg_clk);
    s_axil_araddr = 12'h000;
    s_axil_arprot = 3'd0;
    s_axil_arvalid = 1'b1;
    repeat (8) begin
      @(negedge cfg_clk);
      if (s_axil_arready === 1'b1) s_axil_arvalid = 1'b0;
      check_outputs();
    end
    s_axil_arvalid = 1'b0;
    repeat (20) begin
      @(negedge core_clk);
      check_outputs();
    end

    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #50us;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
