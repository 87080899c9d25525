// Flops on a bare core_clk net and behind a five-buffer chain, built mostly of SLVT cells.
module clock_bad (
    input        core_clk,
    input        enable,
    input  [1:0] d,
    output [1:0] q
);

wire       tie_low;
wire [5:0] direct_q;
wire [2:0] late_q;
wire [1:0] gated_q;
wire [5:0] clock_delay;
wire       clock_gated;
wire       mix;
wire       parity;
wire       parity_n;

TIELOx1_ASAP7_75t_SL u_tie (.L(tie_low));

// CLOCK DELAY CHAIN
assign clock_delay[0] = core_clk;
BUFx2_ASAP7_75t_SL u_delay_0 (.A(clock_delay[0]), .Y(clock_delay[1]));
BUFx2_ASAP7_75t_SL u_delay_1 (.A(clock_delay[1]), .Y(clock_delay[2]));
BUFx2_ASAP7_75t_SL u_delay_2 (.A(clock_delay[2]), .Y(clock_delay[3]));
BUFx2_ASAP7_75t_SL u_delay_3 (.A(clock_delay[3]), .Y(clock_delay[4]));
BUFx2_ASAP7_75t_SL u_delay_4 (.A(clock_delay[4]), .Y(clock_delay[5]));

ICGx1_ASAP7_75t_SL u_gate (.CLK(core_clk), .ENA(enable), .SE(tie_low), .GCLK(clock_gated));

// FLOPS ON THE BARE NET
DFFHQNx1_ASAP7_75t_SL u_direct_0 (.CLK(core_clk), .D(d[0]), .QN(direct_q[0]));
DFFHQNx1_ASAP7_75t_SL u_direct_1 (.CLK(core_clk), .D(d[1]), .QN(direct_q[1]));
DFFHQNx1_ASAP7_75t_SL u_direct_2 (.CLK(core_clk), .D(direct_q[0]), .QN(direct_q[2]));
DFFHQNx1_ASAP7_75t_SL u_direct_3 (.CLK(core_clk), .D(direct_q[1]), .QN(direct_q[3]));
DFFHQNx1_ASAP7_75t_SL u_direct_4 (.CLK(core_clk), .D(direct_q[2]), .QN(direct_q[4]));
DFFHQNx1_ASAP7_75t_SL u_direct_5 (.CLK(core_clk), .D(direct_q[3]), .QN(direct_q[5]));

// FLOPS BEHIND THE CHAIN
NAND2x1_ASAP7_75t_SL u_mix (.A(direct_q[4]), .B(direct_q[5]), .Y(mix));
DFFHQNx1_ASAP7_75t_SL u_late_0 (.CLK(clock_delay[5]), .D(mix), .QN(late_q[0]));
DFFHQNx1_ASAP7_75t_SL u_late_1 (.CLK(clock_delay[5]), .D(late_q[0]), .QN(late_q[1]));
DFFHQNx1_ASAP7_75t_SL u_late_2 (.CLK(clock_delay[5]), .D(late_q[1]), .QN(late_q[2]));

// GATED FLOPS
XOR2x1_ASAP7_75t_SL u_parity (.A(late_q[2]), .B(direct_q[5]), .Y(parity));
INVx1_ASAP7_75t_R u_parity_n (.A(parity), .Y(parity_n));
DFFHQNx1_ASAP7_75t_R u_gated_0 (.CLK(clock_gated), .D(parity_n), .QN(gated_q[0]));
DFFHQNx1_ASAP7_75t_R u_gated_1 (.CLK(clock_gated), .D(late_q[2]), .QN(gated_q[1]));

assign q = gated_q;

// REGISTER FILE
fakeregfile_128x64 u_regfile (
    .rclk(core_clk),
    .wclk(core_clk),
    .wen_in(tie_low),
    .ren_in(tie_low)
);

endmodule
