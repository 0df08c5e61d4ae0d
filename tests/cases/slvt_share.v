module slvt_case (clk,
    enable,
    count);
 input clk;
 input enable;
 output [3:0] count;

 wire [3:0] count_n;
 wire [3:0] next;
 wire carry0;
 wire carry1;
 wire carry2;
 wire enable_buffered;
 wire sum1;
 wire sum2;
 wire sum3;
 wire low;

 BUFx2_ASAP7_75t_R input_buffer (.A(enable),
    .Y(enable_buffered));
 DFFHQNx1_ASAP7_75t_SL \count_reg[0]  (.CLK(clk),
    .D(next[0]),
    .QN(count_n[0]));
 DFFHQNx1_ASAP7_75t_SL \count_reg[1]  (.CLK(clk),
    .D(next[1]),
    .QN(count_n[1]));
 DFFHQNx1_ASAP7_75t_R \count_reg[2]  (.CLK(clk),
    .D(next[2]),
    .QN(count_n[2]));
 DFFHQNx1_ASAP7_75t_R \count_reg[3]  (.CLK(clk),
    .D(next[3]),
    .QN(count_n[3]));
 INVx1_ASAP7_75t_R output_inverter0 (.A(count_n[0]),
    .Y(count[0]));
 INVx1_ASAP7_75t_R output_inverter1 (.A(count_n[1]),
    .Y(count[1]));
 INVx1_ASAP7_75t_R output_inverter2 (.A(count_n[2]),
    .Y(count[2]));
 INVx1_ASAP7_75t_R output_inverter3 (.A(count_n[3]),
    .Y(count[3]));
 XOR2xp5_ASAP7_75t_SL sum_gate0 (.A(count[0]),
    .B(enable_buffered),
    .Y(next[0]));
 AND2x2_ASAP7_75t_SL carry_gate0 (.A(count[0]),
    .B(enable_buffered),
    .Y(carry0));
 XOR2xp5_ASAP7_75t_R sum_gate1 (.A(count[1]),
    .B(carry0),
    .Y(sum1));
 AND2x2_ASAP7_75t_R carry_gate1 (.A(count[1]),
    .B(carry0),
    .Y(carry1));
 XOR2xp5_ASAP7_75t_R sum_gate2 (.A(count[2]),
    .B(carry1),
    .Y(sum2));
 AND2x2_ASAP7_75t_SL carry_gate2 (.A(count[2]),
    .B(carry1),
    .Y(carry2));
 XOR2xp5_ASAP7_75t_R sum_gate3 (.A(count[3]),
    .B(carry2),
    .Y(sum3));
 OR2x2_ASAP7_75t_R hold_gate1 (.A(sum1),
    .B(low),
    .Y(next[1]));
 OR2x2_ASAP7_75t_SL hold_gate2 (.A(sum2),
    .B(low),
    .Y(next[2]));
 OR2x2_ASAP7_75t_R hold_gate3 (.A(sum3),
    .B(low),
    .Y(next[3]));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLERxp5_ASAP7_75t_R filler_0 ();
endmodule
