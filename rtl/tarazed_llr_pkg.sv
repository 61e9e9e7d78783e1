// Link-level retry constants

package tarazed_llr_pkg;

  // beat and lane geometry
  localparam int LANES = 16;
  localparam int LANE_BITS = 64;
  localparam int BEAT_BITS = LANES * LANE_BITS;
  localparam int SLICES = 4;

  // block identity and replay rows of each block
`ifdef TARAZED_LLR_512
  localparam logic [31:0] IDENTITY = 32'h4C4C_5302;
  localparam int ROW_BITS = 9;
`else
  localparam logic [31:0] IDENTITY = 32'h4C4C_5203;
  localparam int ROW_BITS = 8;
`endif

  // sequence numbers and replay rows
  localparam int SEQ_BITS = 12;
  localparam int ROWS = 1 << ROW_BITS;

  // Row and frame counts reach ROWS, so they take one bit more than a row number.
  localparam int COUNT_BITS = ROW_BITS + 1;

  // frame table entry, terminate lane above end row
  localparam int ENTRY_BITS = 4 + ROW_BITS;

  // block types, IEEE 802.3 Clause 82
  localparam logic [7:0] BLOCK_START = 8'h78;
  localparam logic [7:0] BLOCK_CONTROL = 8'h1E;
  localparam logic [7:0] BLOCK_ORDERED_SET = 8'h4B;
  localparam logic [7:0] BLOCK_T0 = 8'h87;
  localparam logic [7:0] BLOCK_T1 = 8'h99;
  localparam logic [7:0] BLOCK_T2 = 8'hAA;
  localparam logic [7:0] BLOCK_T3 = 8'hB4;
  localparam logic [7:0] BLOCK_T4 = 8'hCC;
  localparam logic [7:0] BLOCK_T5 = 8'hD2;
  localparam logic [7:0] BLOCK_T6 = 8'hE1;
  localparam logic [7:0] BLOCK_T7 = 8'hFF;

  // whole control blocks
  localparam logic [63:0] LANE_IDLE = 64'h0000_0000_0000_001E;
  localparam logic [63:0] LANE_ERROR = 64'h3C78_F1E3_C78F_1E1E;

  // frame kinds in the start block
  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_ACK = 4'd2;
  localparam logic [3:0] KIND_NAK = 4'd3;
  localparam logic [3:0] KIND_RESTART = 4'd4;

  // start block fields, bit positions in lane 0
  localparam int FIELD_KIND = 8;
  localparam int FIELD_ACK_VALID = 12;
  localparam int FIELD_REQUEST = 13;
  localparam int FIELD_SEQ = 16;
  localparam int FIELD_AUX = 28;
  localparam logic [15:0] START_FILL = 16'h5555;
  localparam logic [7:0] START_SFD = 8'hD5;

  // CSR defaults
  localparam logic [COUNT_BITS-1:0] DEFAULT_RETRY_WINDOW = COUNT_BITS'(ROWS);
  localparam logic [15:0] DEFAULT_REPLAY_TIMEOUT = 16'd1024;
  localparam logic [13:0] DEFAULT_MAX_FRAME_BYTES = 14'd9216;

  function automatic logic [7:0] terminate_type(input logic [2:0] bytes);
    case (bytes)
      3'd0: terminate_type = BLOCK_T0;
      3'd1: terminate_type = BLOCK_T1;
      3'd2: terminate_type = BLOCK_T2;
      3'd3: terminate_type = BLOCK_T3;
      3'd4: terminate_type = BLOCK_T4;
      3'd5: terminate_type = BLOCK_T5;
      3'd6: terminate_type = BLOCK_T6;
      default: terminate_type = BLOCK_T7;
    endcase
  endfunction

endpackage
