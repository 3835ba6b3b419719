module icg_shift (scan_clk, scan_mode, scan_en, scan_in, data_in, data_out, scan_out);
  input scan_clk, scan_mode, scan_en, scan_in, data_in;
  output data_out, scan_out;
  wire gated_clk, launch_qn, first_qn, meta_qn;

  SDFHx1_ASAP7_75t_R u_launch (.CLK(scan_clk), .D(data_in), .SI(scan_in), .SE(scan_en), .QN(launch_qn));
  ICGx2_ASAP7_75t_L u_gate (.CLK(scan_clk), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(data_in), .SI(launch_qn), .SE(scan_en), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(first_qn), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.meta0  (.CLK(scan_clk), .D(data_in), .QN(meta_qn));
  AND2x2_ASAP7_75t_R u_scan_out (.A(first_qn), .B(scan_mode), .Y(scan_out));
endmodule
