// Clock gate cell models

// Hold the enable through the high phase, as the kit's latch_posedge_precontrol gate does
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// The other drive strengths that the flow uses (the tree stage swaps the gates to
// ICGx5_ASAP7_75t_SL) behave the same

module ICGx2_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
