// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_WINDOW = 256;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, with the shift clock on both clock pins
`ifdef TARAZED_LLR_512
  tarazed_llr_512 dut (
`else
  tarazed_llr dut (
`endif
    .core_clk        (shift_clk),
    .cfg_clk         (shift_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .mac_tx_data     ('0),
    .mac_tx_valid    (1'b0),
    .mac_tx_sop      (1'b0),
    .mac_tx_eop      (1'b0),
    .mac_tx_empty    ('0),
    .pcs_tx_ready    (1'b0),
    .fec_rx_data     ('0),
    .fec_rx_ctl      ('0),
    .fec_rx_valid    (1'b0),
    .fec_rx_cw_start ('0),
    .fec_rx_uncorr   ('0),
    .s_axil_awaddr   ('0),
    .s_axil_awprot   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   ('0),
    .s_axil_arprot   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_rready   (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [31:0] generator [CHAINS];
  int cycles;

  // read the length and inversion traced from the netlist
  task automatic read_expectations();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int count = 0;
    if (!$value$plusargs("expect=%s", path))
      $fatal(1, "scan: no +expect=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "scan: bad line for chain %0d in %s", chain, path);
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, not %0d", path, count, CHAINS);
  endtask

  // step each chain's own pseudo-random stream
  function automatic logic next_bit(int chain);
    logic [31:0] state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // compare a chain's output with a scan input delayed and maybe inverted
  function automatic bit carries(int chain, int source, int delay, bit invert);
    logic [MAX_CYCLES-1:0] window;
    logic [MAX_CYCLES-1:0] expected;
    window = ((MAX_CYCLES)'(1) << cycles) - 1;
    window &= ~(((MAX_CYCLES)'(1) << delay) - 1);
    expected = (sent[source] ^ {MAX_CYCLES{invert}}) << delay;
    return ((seen[chain] ^ expected) & window) === '0;
  endfunction

  // name the scan input that a failing chain carries, if any
  task automatic diagnose(int chain);
    int unknown = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++)
      unknown += $isunknown(seen[chain][cycle]);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (carries(chain, source, delay, invert[0])) begin
            $display("scan: chain %2d carries scan_in[%0d] after %0d cycles, %s", chain, source, delay,
                     invert ? "inverting" : "true");
            return;
          end
    $display("scan: chain %2d carries no scan input (%0d unknown bits after the fill)", chain, unknown);
  endtask

  initial begin
    int longest;
    int failures;
    int flops;

    read_expectations();
    longest = 0;
    failures = 0;
    flops = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + (longest > MIN_WINDOW ? longest : MIN_WINDOW);
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    foreach (generator[chain])
      generator[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5bd1_e995;
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // shift, sampling each output before the rising edge that takes the next input
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (seen[chain]) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = next_bit(chain);
        sent[chain][cycle] = scan_in[chain];
      end
      #(SHIFT_PERIOD / 2) shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clk = 1'b0;
      if (cycle % 256 == 255)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // check each chain against its own input
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (carries(chain, chain, length[chain], inverting[chain])) begin
        $display("scan: chain %2d %4d flops %s pass", chain, length[chain],
                 inverting[chain] ? "inverting" : "true     ");
        flops += length[chain];
      end else begin
        $display("scan: chain %2d %4d flops %s FAIL", chain, length[chain],
                 inverting[chain] ? "inverting" : "true     ");
        diagnose(chain);
        failures++;
      end
    end

    if (failures != 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    $finish;
  end

endmodule
