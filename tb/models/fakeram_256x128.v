// Behavioral model of the fakeram_256x128 macro
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg         warned;
  integer     i;

  initial warned = 1'b0;

  // A write returns no read data, and a write with an unknown enable or
  // address corrupts the whole array, so that no caller relies on either.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (we_in === 1'b0) begin
      rd_out <= (ce_in === 1'b1) ? mem[addr_in] : {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
      if (!warned) begin
        $display("%m: write with unknown control, array cleared to X (ce_in %b, we_in %b, addr_in %h)", ce_in, we_in, addr_in);
        warned <= 1'b1;
      end
    end
  end

endmodule
