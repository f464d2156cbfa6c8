// Kit cells and macros for the proofs

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open = 1'b0;

  // Open the latch while the clock is low
  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

// Leave the read data free, which covers every content of the SRAM
module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  assign rdata_out = $anyseq;
endmodule

// Property for checks read by the SystemVerilog frontend without assertions
module proof_assert (check, holds);
  input check;
  input holds;

  always @*
    if (check)
      assert (holds);
endmodule

// Clock that changes at every step of the solver
module proof_clock (clk);
  input clk;
  reg last;

  always @($global_clock)
    last <= clk;

  always @*
    assume (clk != last);
endmodule

