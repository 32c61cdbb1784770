// A top that registers fsync and sec_tick and talks to four partitions
module tcm_top (clk, fsync, sec_tick, alm_path);
  input clk;
  input fsync;
  input sec_tick;
  output alm_path;
  wire fsync_q;
  wire tick_q;
  wire request_q;
  wire [3:0] ack;
  wire [3:0] trace;
  wire [3:0] defect;
  wire ack_all;
  wire trace_all;
  wire defect_all;
  wire alarm_d;

  DFFHQNx1_ASAP7_75t_R fsync_reg (.CLK(clk), .D(fsync), .QN(fsync_q));
  DFFHQNx1_ASAP7_75t_R tick_reg (.CLK(clk), .D(sec_tick), .QN(tick_q));
  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk), .D(fsync_q), .QN(request_q));
  tcm_port u_port0 (.clk(clk), .fsync(fsync_q), .sec_tick(tick_q), .reg_req(request_q), .reg_ack(ack[0]), .trc_req(trace[0]), .dfc_up(defect[0]));
  tcm_port u_port1 (.clk(clk), .fsync(fsync_q), .sec_tick(tick_q), .reg_req(request_q), .reg_ack(ack[1]), .trc_req(trace[1]), .dfc_up(defect[1]));
  tcm_port u_port2 (.clk(clk), .fsync(fsync_q), .sec_tick(tick_q), .reg_req(request_q), .reg_ack(ack[2]), .trc_req(trace[2]), .dfc_up(defect[2]));
  tcm_port u_port3 (.clk(clk), .fsync(fsync_q), .sec_tick(tick_q), .reg_req(request_q), .reg_ack(ack[3]), .trc_req(trace[3]), .dfc_up(defect[3]));
  AND4x1_ASAP7_75t_R ack_and (.A(ack[0]), .B(ack[1]), .C(ack[2]), .D(ack[3]), .Y(ack_all));
  AND4x1_ASAP7_75t_R trace_and (.A(trace[0]), .B(trace[1]), .C(trace[2]), .D(trace[3]), .Y(trace_all));
  AND4x1_ASAP7_75t_R defect_and (.A(defect[0]), .B(defect[1]), .C(defect[2]), .D(defect[3]), .Y(defect_all));
  AND3x1_ASAP7_75t_R alarm_and (.A(ack_all), .B(trace_all), .C(defect_all), .Y(alarm_d));
  DFFHQNx1_ASAP7_75t_R alarm_reg (.CLK(clk), .D(alarm_d), .QN(alm_path));
endmodule
