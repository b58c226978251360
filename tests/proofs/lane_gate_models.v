// State memory with free read data, so the proof holds for any contents.
module sky130_sram_2kbyte_1rw1r_32x512_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  assign dout0 = $anyseq;
  assign dout1 = $anyseq;
endmodule

// The clock gate stays a box until ungate.py turns it into clock enables.
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;
endmodule
