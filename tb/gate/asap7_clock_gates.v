// Clock gates and tap cells of the kit, which the Liberty-derived models leave out

module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module TAPCELL_ASAP7_75t_R ();
endmodule
