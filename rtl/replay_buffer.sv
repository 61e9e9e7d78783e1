// Replay buffer, rows of 1,024 bits

module replay_buffer
  import tarazed_llr_pkg::*;
(
  input  logic                core_clk,
`ifdef TARAZED_LLR_512
  input  logic                read_reserved,
`endif

  input  logic                write,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [1023:0]       write_data,

  input  logic                read,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [1023:0]       read_data
);

`ifdef TARAZED_LLR_512
  logic [ROW_BITS-2:0] address;
  logic                lower_enable;
  logic                upper_enable;
  logic                read_upper;
  logic [1023:0]       lower_data;
  logic [1023:0]       upper_data;

  // The scheduler reads only while it holds the reservation, and the sequencer writes only while it does not.
  // The registered reservation therefore chooses the row and tells a write from a read, which keeps the late
  // write decision off the address and write enable pins of both banks.
  assign address = read_reserved ? read_row[ROW_BITS-2:0] : write_row[ROW_BITS-2:0];

  write_outside_reservation: assert property (@(posedge core_clk) write |-> !read_reserved);
  read_inside_reservation: assert property (@(posedge core_clk) read |-> read_reserved);

  // enable only the bank that the top row bit selects
  assign lower_enable = read_reserved ? read && !read_row[ROW_BITS-1] : write && !write_row[ROW_BITS-1];
  assign upper_enable = read_reserved ? read && read_row[ROW_BITS-1] : write && write_row[ROW_BITS-1];

  // The bank bit is taken at the edge at which the SRAMs take the address, and selects their read data in
  // the next cycle. Only a read's data is used, so the bit is taken from the read row in every cycle.
  always_ff @(posedge core_clk) begin
    read_upper <= read_row[ROW_BITS-1];
  end

  // SRAM k of each bank holds lanes 2k and 2k+1
  for (genvar k = 0; k < 8; k++) begin : g_ram
    fakeram_256x128 u_ram (
      .clk     (core_clk),
      .ce_in   (lower_enable),
      .we_in   (!read_reserved),
      .addr_in (address),
      .wd_in   (write_data[128*k +: 128]),
      .rd_out  (lower_data[128*k +: 128])
    );

    fakeram_256x128 u_ram_upper (
      .clk     (core_clk),
      .ce_in   (upper_enable),
      .we_in   (!read_reserved),
      .addr_in (address),
      .wd_in   (write_data[128*k +: 128]),
      .rd_out  (upper_data[128*k +: 128])
    );
  end

  // select the bank after the SRAMs
  assign read_data = read_upper ? upper_data : lower_data;
`else
  logic [ROW_BITS-1:0] address;

  // single port, the write wins
  assign address = write ? write_row : read_row;

  // SRAM k holds lanes 2k and 2k+1
  for (genvar k = 0; k < 8; k++) begin : g_ram
    fakeram_256x128 u_ram (
      .clk     (core_clk),
      .ce_in   (write || read),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[128*k +: 128]),
      .rd_out  (read_data[128*k +: 128])
    );
  end
`endif

endmodule
