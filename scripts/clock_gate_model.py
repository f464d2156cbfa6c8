# Model of the kit's clock gate
#
# Yosys skips cells that are described by a statetable, which in this kit
# are the clock gates, and the simulators need a model of them. The latch is
# open while CLK is low.

CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
"""
