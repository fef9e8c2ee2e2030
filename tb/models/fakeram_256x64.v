// Simulation model of the 256 x 64 ASAP7 fake RAM
module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] mem [0:255];

  // The read data is defined only in the cycle after a read. A write, a
  // disabled cycle or an unknown control leaves it unknown.
  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else
      rd_out <= 64'bx;

  // Writes replace the word
  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      mem[addr_in] <= wd_in;

endmodule
