module fabric_ingress (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_in (.A(d), .Y(n1));
  link_slice u_slice (.clk(clk), .d(n1), .q(n2));
  BUFx2_ASAP7_75t_R u_out (.A(n2), .Y(q));
endmodule
