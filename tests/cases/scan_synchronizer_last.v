module scan_synchronizer_last (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire data_qn;
 wire second_qn;
 wire first_qn;
 wire rst_n_buffered;

 BUFx2_ASAP7_75t_L input_buffer (.A(rst_n),
    .Y(rst_n_buffered));
 SDFHx1_ASAP7_75t_L data_register (.CLK(clk),
    .QN(data_qn),
    .D(second_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L sync_second (.CLK(clk),
    .QN(second_qn),
    .D(first_qn),
    .SE(scan_en),
    .SI(data_qn));
 SDFHx1_ASAP7_75t_L sync_first (.CLK(clk),
    .QN(first_qn),
    .D(rst_n_buffered),
    .SE(scan_en),
    .SI(second_qn));
 assign scan_out[0] = first_qn;
endmodule
