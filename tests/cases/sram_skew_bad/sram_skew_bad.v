// Flops on a strongly driven core_clk net and a register file clocked behind a five-buffer chain.
module sram_skew_bad (
    input        core_clk,
    input  [1:0] d,
    output [1:0] q
);

wire       tie_low;
wire [3:0] direct_q;
wire [5:0] clock_delay;

TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

// CLOCK DELAY CHAIN
assign clock_delay[0] = core_clk;
BUFx2_ASAP7_75t_R u_delay_0 (.A(clock_delay[0]), .Y(clock_delay[1]));
BUFx2_ASAP7_75t_R u_delay_1 (.A(clock_delay[1]), .Y(clock_delay[2]));
BUFx2_ASAP7_75t_R u_delay_2 (.A(clock_delay[2]), .Y(clock_delay[3]));
BUFx2_ASAP7_75t_R u_delay_3 (.A(clock_delay[3]), .Y(clock_delay[4]));
BUFx2_ASAP7_75t_R u_delay_4 (.A(clock_delay[4]), .Y(clock_delay[5]));

// FLOPS ON THE BARE NET
DFFHQNx1_ASAP7_75t_R u_direct_0 (.CLK(core_clk), .D(d[0]), .QN(direct_q[0]));
DFFHQNx1_ASAP7_75t_R u_direct_1 (.CLK(core_clk), .D(d[1]), .QN(direct_q[1]));
DFFHQNx1_ASAP7_75t_R u_direct_2 (.CLK(core_clk), .D(direct_q[0]), .QN(direct_q[2]));
DFFHQNx1_ASAP7_75t_R u_direct_3 (.CLK(core_clk), .D(direct_q[1]), .QN(direct_q[3]));

assign q = direct_q[3:2];

// REGISTER FILE
fakeregfile_128x64 u_regfile (
    .rclk(clock_delay[5]),
    .wclk(clock_delay[5]),
    .wen_in(tie_low),
    .ren_in(tie_low)
);

endmodule
