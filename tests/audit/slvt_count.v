module idu (clk, scan_en, scan_in, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  wire first_q;
  wire second_q;
  wire [7:0] stage;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  INVx1_ASAP7_75t_L lvt0 (.A(first_q), .Y(stage[0]));
  INVx1_ASAP7_75t_L lvt1 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_L lvt2 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_L lvt3 (.A(stage[2]), .Y(stage[3]));
  INVx1_ASAP7_75t_L lvt4 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_SL slvt0 (.A(stage[4]), .Y(stage[5]));
  INVx1_ASAP7_75t_SL slvt1 (.A(stage[5]), .Y(stage[6]));
  INVx1_ASAP7_75t_SL slvt2 (.A(stage[6]), .Y(stage[7]));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(stage[7]), .SE(scan_en), .SI(first_q), .QN(second_q));
  INVx1_ASAP7_75t_L out_inverter (.A(second_q), .Y(data_out));
endmodule
