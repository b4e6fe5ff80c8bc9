module ldr_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire first_qn;
  wire second_d;
  wire second_qn;
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d_buf), .QN(first_qn));
  BUFx2_ASAP7_75t_R u_mid (.A(first_qn), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(second_d), .QN(second_qn));
  BUFx2_ASAP7_75t_R u_out (.A(second_qn), .Y(q));
endmodule
