// Kit cells that Liberty does not model

// Clock gate: the enable latch is open while CLK is low
module icg_latch (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// Taps, fill and decap have no logic
module DECAPx1_ASAP7_75t_L ();
endmodule
module DECAPx2_ASAP7_75t_L ();
endmodule
module DECAPx2b_ASAP7_75t_L ();
endmodule
module DECAPx4_ASAP7_75t_L ();
endmodule
module DECAPx6_ASAP7_75t_L ();
endmodule
module DECAPx10_ASAP7_75t_L ();
endmodule
module FILLER_ASAP7_75t_L ();
endmodule
module FILLERxp5_ASAP7_75t_L ();
endmodule
module TAPCELL_ASAP7_75t_L ();
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_L ();
endmodule
module DECAPx1_ASAP7_75t_SL ();
endmodule
module DECAPx2_ASAP7_75t_SL ();
endmodule
module DECAPx2b_ASAP7_75t_SL ();
endmodule
module DECAPx4_ASAP7_75t_SL ();
endmodule
module DECAPx6_ASAP7_75t_SL ();
endmodule
module DECAPx10_ASAP7_75t_SL ();
endmodule
module FILLER_ASAP7_75t_SL ();
endmodule
module FILLERxp5_ASAP7_75t_SL ();
endmodule
module TAPCELL_ASAP7_75t_SL ();
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_SL ();
endmodule
