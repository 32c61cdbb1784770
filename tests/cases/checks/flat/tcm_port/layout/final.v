// A partition whose registers see the clock after four buffers
module tcm_port (clk, fsync, sec_tick, reg_req, reg_ack, trc_req, dfc_up);
  input clk;
  input fsync;
  input sec_tick;
  input reg_req;
  output reg_ack;
  output trc_req;
  output dfc_up;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire fsync_q;
  wire tick_q;
  wire request_q;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clk_3), .Y(clk_4));
  DFFHQNx1_ASAP7_75t_R fsync_reg (.CLK(clk_4), .D(fsync), .QN(fsync_q));
  DFFHQNx1_ASAP7_75t_R tick_reg (.CLK(clk_4), .D(sec_tick), .QN(tick_q));
  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk_4), .D(reg_req), .QN(request_q));
  DFFHQNx1_ASAP7_75t_R ack_reg (.CLK(clk_4), .D(request_q), .QN(reg_ack));
  DFFHQNx1_ASAP7_75t_R trace_reg (.CLK(clk_4), .D(fsync_q), .QN(trc_req));
  DFFHQNx1_ASAP7_75t_R defect_reg (.CLK(clk_4), .D(tick_q), .QN(dfc_up));
endmodule
