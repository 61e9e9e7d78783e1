// Wrapper for the hand-off view check

module tarazed_llr_wrapper (
    input  core_clk,
    input  cfg_clk,
    input  [4:0] wrapper_in,
    output [4:0] wrapper_out
);
    wire [1023:0] mac_tx_data;
    wire [1023:0] fec_rx_data;
    wire [1023:0] pcs_tx_data;
    wire [1023:0] mac_rx_data;
    wire mac_tx_valid;
    wire pcs_tx_ready;
    wire fec_rx_valid;
    wire mac_tx_ready;
    wire pcs_tx_valid;
    wire mac_rx_valid;

    // registers on five inputs
    DFFHQNx1_ASAP7_75t_R launch_0 (.CLK(core_clk), .D(wrapper_in[0]), .QN(mac_tx_valid));
    DFFHQNx1_ASAP7_75t_R launch_1 (.CLK(core_clk), .D(wrapper_in[1]), .QN(mac_tx_data[0]));
    DFFHQNx1_ASAP7_75t_R launch_2 (.CLK(core_clk), .D(wrapper_in[2]), .QN(pcs_tx_ready));
    DFFHQNx1_ASAP7_75t_R launch_3 (.CLK(core_clk), .D(wrapper_in[3]), .QN(fec_rx_valid));
    DFFHQNx1_ASAP7_75t_R launch_4 (.CLK(core_clk), .D(wrapper_in[4]), .QN(fec_rx_data[0]));

    tarazed_llr u_block (
        .core_clk(core_clk),
        .cfg_clk(cfg_clk),
        .mac_tx_valid(mac_tx_valid),
        .mac_tx_data(mac_tx_data),
        .mac_tx_ready(mac_tx_ready),
        .pcs_tx_valid(pcs_tx_valid),
        .pcs_tx_data(pcs_tx_data),
        .pcs_tx_ready(pcs_tx_ready),
        .fec_rx_valid(fec_rx_valid),
        .fec_rx_data(fec_rx_data),
        .mac_rx_valid(mac_rx_valid),
        .mac_rx_data(mac_rx_data)
    );

    // registers on five outputs
    DFFHQNx1_ASAP7_75t_R capture_0 (.CLK(core_clk), .D(mac_tx_ready), .QN(wrapper_out[0]));
    DFFHQNx1_ASAP7_75t_R capture_1 (.CLK(core_clk), .D(pcs_tx_valid), .QN(wrapper_out[1]));
    DFFHQNx1_ASAP7_75t_R capture_2 (.CLK(core_clk), .D(pcs_tx_data[0]), .QN(wrapper_out[2]));
    DFFHQNx1_ASAP7_75t_R capture_3 (.CLK(core_clk), .D(mac_rx_valid), .QN(wrapper_out[3]));
    DFFHQNx1_ASAP7_75t_R capture_4 (.CLK(core_clk), .D(mac_rx_data[0]), .QN(wrapper_out[4]));
endmodule
