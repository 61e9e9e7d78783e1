// Frame table, two frames per word

module frame_table
  import tarazed_llr_pkg::*;
(
  input  logic                    core_clk,

  input  logic                    write,
  input  logic [7:0]              write_index,
  input  logic [2*ENTRY_BITS-1:0] write_word,

  input  logic                    read,
  input  logic [7:0]              read_index,
  output logic [2*ENTRY_BITS-1:0] read_word
);

  logic [7:0]  address;

  // The bits above the two entries are spare, written 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = ram_word[2*ENTRY_BITS-1:0];

  // single port, the write wins
  assign address = write ? write_index : read_index;

  fakeram7_256x32 u_ram (
    .clk     (core_clk),
    .ce_in   (write || read),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (32'(write_word)),
    .rd_out  (ram_word)
  );

endmodule
