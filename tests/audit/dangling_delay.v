module idu (clk, scan_en, scan_in, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  wire first_q;
  wire link;
  wire second_q;
  wire loose;
  wire open_end;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  HB1xp67_ASAP7_75t_L hold0 (.A(first_q), .Y(link));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(link), .QN(second_q));
  INVx1_ASAP7_75t_L out_inverter (.A(second_q), .Y(data_out));
  BUFx2_ASAP7_75t_L loose_buffer (.A(second_q), .Y(loose));
  HB1xp67_ASAP7_75t_L hold1 (.A(loose), .Y(open_end));
endmodule
