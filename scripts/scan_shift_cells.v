// Yosys builds the other cell models from the Liberty, whose statetable for this cell it cannot read.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// The pads are modelled with a fixed direction, because Verilator refuses the kit's inout pad pin on an
// input port. The bond pad only sits on the port's net, so it is a load.
module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
