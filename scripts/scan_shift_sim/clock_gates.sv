// Integrated clock gates of the kit, which the Liberty reader leaves out
module asap7_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// the other sizes of the kit's clock gate, which repair may choose
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
