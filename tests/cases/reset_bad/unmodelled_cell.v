module llc_bank (core_clk, core_rst_n, rs_req_ready);
  input core_clk;
  input core_rst_n;
  output rs_req_ready;
  wire ready_n;
  DFFHQNx4_ASAP7_75t_R u_ready (.CLK(core_clk), .D(core_rst_n), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_inverter (.A(ready_n), .Y(rs_req_ready));
endmodule
