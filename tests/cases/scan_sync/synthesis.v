// Hierarchical netlist in the form that synthesis writes, one copy of a
// module for each instance, named <module>$<instance path>: synchronizer
// wrappers at two levels and one ordinary flop.
module \fg_bit_sync$keokuk_fg.u_status_regs.u_request_sync (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R \stage1$_DFF_P_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \stage2$_DFF_P_  (
    .CLK(clk)
  );
endmodule
(* src = "rtl/fg_bit_sync.sv:6.8" *)
module \fg_bit_sync$keokuk_fg.u_status_regs.u_request_clear_sync (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R \stage1$_DFF_P_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \stage2$_DFF_P_  (
    .CLK(clk)
  );
endmodule
module \fg_reset_sync$keokuk_fg.u_reset_sync (clk);
  input clk;
  DFFHQNx1_ASAP7_75t_R \stage1_n$_DFF_P_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \stage2_n$_DFF_P_  (
    .CLK(clk)
  );
endmodule
module \fg_status_regs$keokuk_fg.u_status_regs (clk);
  input clk;
  \fg_bit_sync$keokuk_fg.u_status_regs.u_request_sync  u_request_sync (
    .clk(clk)
  );
  \fg_bit_sync$keokuk_fg.u_status_regs.u_request_clear_sync  u_request_clear_sync (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R \holding$_DFF_P_  (
    .CLK(clk)
  );
endmodule
module keokuk_fg(clk);
  input clk;
  \fg_status_regs$keokuk_fg.u_status_regs  u_status_regs (
    .clk(clk)
  );
  \fg_reset_sync$keokuk_fg.u_reset_sync  u_reset_sync (
    .clk(clk)
  );
endmodule
