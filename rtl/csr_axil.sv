// AXI4-Lite control registers

module csr_axil
  import tarazed_llr_pkg::*;
(
  // clock and resets
  input  logic                  cfg_clk,
  input  logic                  cfg_reset_n,
  input  logic                  cfg_rst_pin_n,
  input  logic                  scan_en,

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           s_axil_awaddr,
  input  logic [2:0]            s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           s_axil_araddr,
  input  logic [2:0]            s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // settings to the core
  output logic [COUNT_BITS-1:0] cfg_retry_window,
  output logic [15:0]           cfg_replay_timeout,
  output logic [13:0]           cfg_max_frame_bytes,

  // status from the core
  input  logic                  status_live,
  input  logic                  status_synced,
  input  logic [COUNT_BITS-1:0] status_rows_in_use,
  input  logic [COUNT_BITS-1:0] status_outstanding,

  // event counters
  input  logic [9:0][31:0]      counter_values,
  output logic [9:0]            clear_toggle
);

  localparam int COUNTERS = 10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_RETRY_WINDOW = 10'h001;
  localparam logic [9:0] WORD_REPLAY_TIMEOUT = 10'h002;
  localparam logic [9:0] WORD_MAX_FRAME_BYTES = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h008;
  localparam logic [9:0] WORD_LAST_COUNTER = WORD_FIRST_COUNTER + 10'(COUNTERS - 1);

  // legal ranges
  localparam logic [COUNT_BITS-1:0] RETRY_WINDOW_MIN = COUNT_BITS'(1);
  localparam logic [COUNT_BITS-1:0] RETRY_WINDOW_MAX = COUNT_BITS'(ROWS);
  localparam logic [15:0] REPLAY_TIMEOUT_MIN = 16'd16;
  localparam logic [13:0] MAX_FRAME_BYTES_MIN = 14'd64;
  localparam logic [13:0] MAX_FRAME_BYTES_MAX = 14'd9216;

  function automatic logic is_mapped(input logic [9:0] word);
    is_mapped = (word <= WORD_STATUS) || (word >= WORD_FIRST_COUNTER && word <= WORD_LAST_COUNTER);
  endfunction

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic write_ready;
  logic write_accept;
  logic write_response_valid;
  logic write_error;
  logic read_ready;
  logic read_accept;
  logic read_response_valid;
  logic read_error;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [COUNT_BITS-1:0] retry_window_written;
  logic [15:0] replay_timeout_written;
  logic [13:0] max_frame_bytes_written;
  logic [COUNT_BITS-1:0] retry_window_next;
  logic [15:0] replay_timeout_next;
  logic [13:0] max_frame_bytes_next;
  logic [COUNT_BITS-1:0] retry_window;
  logic [15:0] replay_timeout;
  logic [13:0] max_frame_bytes;
  logic [COUNTERS-1:0] clear_select;
  logic settings_load;
  logic settings_clk;
  logic read_data_clk;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];

  // raise both write readys for one cycle once address and data wait
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_response_valid;
    end
  end

  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;

  // hold the write response until taken
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_accept) begin
      write_response_valid <= 1'b1;
      write_error <= ~is_mapped(write_word);
    end else if (s_axil_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  // merge the written bytes into each setting
  assign retry_window_written[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : retry_window[7:0];
  assign retry_window_written[COUNT_BITS-1:8] = s_axil_wstrb[1] ? s_axil_wdata[COUNT_BITS-1:8] :
                                                                   retry_window[COUNT_BITS-1:8];
  assign replay_timeout_written[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : replay_timeout[7:0];
  assign replay_timeout_written[15:8] = s_axil_wstrb[1] ? s_axil_wdata[15:8] : replay_timeout[15:8];
  assign max_frame_bytes_written[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : max_frame_bytes[7:0];
  assign max_frame_bytes_written[13:8] = s_axil_wstrb[1] ? s_axil_wdata[13:8] : max_frame_bytes[13:8];

  // clamp the settings to their legal ranges
  always_comb begin
    retry_window_next = retry_window_written;
    if (retry_window_written < RETRY_WINDOW_MIN) begin
      retry_window_next = RETRY_WINDOW_MIN;
    end
    if (retry_window_written > RETRY_WINDOW_MAX) begin
      retry_window_next = RETRY_WINDOW_MAX;
    end

    replay_timeout_next = replay_timeout_written;
    if (replay_timeout_written < REPLAY_TIMEOUT_MIN) begin
      replay_timeout_next = REPLAY_TIMEOUT_MIN;
    end

    max_frame_bytes_next = max_frame_bytes_written;
    if (max_frame_bytes_written < MAX_FRAME_BYTES_MIN) begin
      max_frame_bytes_next = MAX_FRAME_BYTES_MIN;
    end
    if (max_frame_bytes_written > MAX_FRAME_BYTES_MAX) begin
      max_frame_bytes_next = MAX_FRAME_BYTES_MAX;
    end
  end

  // pick the counters that a write clears
  always_comb begin
    clear_select = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (write_word == WORD_FIRST_COUNTER + 10'(index)) begin
        clear_select[index] = |s_axil_wstrb;
      end
    end
  end

  // gate the settings clock
  assign settings_load = write_accept | ~cfg_reset_n;

  clock_gate u_settings_gate (
    .clk         (cfg_clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // Each setting keeps the value written, which reads return, and a clamped copy that the core_clk
  // logic reads directly. The clear toggles reset with the settings, and event_counters ignores
  // their change while this domain is in reset, to keep the counters through a cfg_rst_n alone.
  always_ff @(posedge settings_clk) begin
    if (!cfg_reset_n) begin
      retry_window <= DEFAULT_RETRY_WINDOW;
      replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
      max_frame_bytes <= DEFAULT_MAX_FRAME_BYTES;
      cfg_retry_window <= DEFAULT_RETRY_WINDOW;
      cfg_replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
      cfg_max_frame_bytes <= DEFAULT_MAX_FRAME_BYTES;
      clear_toggle <= '0;
    end else if (write_accept) begin
      if (write_word == WORD_RETRY_WINDOW) begin
        retry_window <= retry_window_written;
        cfg_retry_window <= retry_window_next;
      end
      if (write_word == WORD_REPLAY_TIMEOUT) begin
        replay_timeout <= replay_timeout_written;
        cfg_replay_timeout <= replay_timeout_next;
      end
      if (write_word == WORD_MAX_FRAME_BYTES) begin
        max_frame_bytes <= max_frame_bytes_written;
        cfg_max_frame_bytes <= max_frame_bytes_next;
      end
      clear_toggle <= clear_toggle ^ clear_select;
    end
  end

  // take a read address whenever no read data waits
  assign read_ready = ~read_response_valid & cfg_reset_n;
  assign read_accept = read_ready & s_axil_arvalid;

  // assemble the status word
  always_comb begin
    status_word = '0;
    status_word[0] = status_live;
    status_word[1] = status_synced;
    status_word[8 +: COUNT_BITS] = status_rows_in_use;
    status_word[20 +: COUNT_BITS] = status_outstanding;
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = IDENTITY;
      WORD_RETRY_WINDOW: read_value = 32'(retry_window);
      WORD_REPLAY_TIMEOUT: read_value = 32'(replay_timeout);
      WORD_MAX_FRAME_BYTES: read_value = 32'(max_frame_bytes);
      WORD_STATUS: read_value = status_word;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_word == WORD_FIRST_COUNTER + 10'(index)) begin
            read_value = counter_values[index];
          end
        end
      end
    endcase
  end

  // hold the read response until taken
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      read_response_valid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
      read_error <= ~is_mapped(read_word);
    end else if (s_axil_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  // A counter is captured straight from its core_clk register over a timed path. The capture edge is
  // also a core_clk edge, which keeps the 32 bits of one count together.
  clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_accept) begin
      read_data <= read_value;
    end
  end

  // force the handshakes low while the reset pin is low
  assign s_axil_awready = write_ready & cfg_rst_pin_n;
  assign s_axil_wready = write_ready & cfg_rst_pin_n;
  assign s_axil_bvalid = write_response_valid & cfg_rst_pin_n;
  assign s_axil_arready = read_ready & cfg_rst_pin_n;
  assign s_axil_rvalid = read_response_valid & cfg_rst_pin_n;

  // answer OKAY or SLVERR
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};
  assign s_axil_rdata = read_data;

endmodule
