module sg13g2_IOPadIOVdd();
endmodule

module sg13g2_IOPadIOVss();
endmodule

module sg13g2_IOPadVdd();
endmodule

module sg13g2_IOPadVss();
endmodule

module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_inv_2(output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_tielo(output wire L_LO);
  assign L_LO = 1'b0;
endmodule
