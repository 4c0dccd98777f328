// Flat netlist after layout: the reset synchronizer has no flop
module keokuk_fg(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_R \u_status_regs/u_request_sync/stage1$_DFF_P_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \u_status_regs/u_request_sync/stage2$_DFF_P_  (.CLK(clk));
  DFFHQNx2_ASAP7_75t_L \u_status_regs/u_request_clear_sync/stage1$_DFF_P_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \u_status_regs/u_request_clear_sync/stage2$_DFF_P_  (.CLK(clk));
  SDFHx1_ASAP7_75t_R \u_status_regs/holding$_DFF_P_  (.CLK(clk));
endmodule
