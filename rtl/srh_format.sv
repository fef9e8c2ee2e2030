// Formatter (E8) and output register (E9)
module srh_format (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         e7_valid,
  input  logic         e8_valid,
  input  logic         e9_valid,

  // Built header
  input  logic [767:0] e7_rewrite,
  input  logic [6:0]   e7_length,
  input  logic [11:0]  e7_strip,
  input  logic [3:0]   e7_status,
  input  logic [19:0]  e7_adjacency,

  // Deparser side
  output logic [767:0] rw_data,
  output logic [6:0]   rw_len,
  output logic [11:0]  rw_strip,
  output logic [3:0]   rw_status,
  output logic [19:0]  rw_adj
);

  // Bytes at and past the length are 0
  logic [767:0] masked;

  for (genvar index = 0; index < 96; index++) begin : g_mask
    assign masked[767-8*index -: 8] = (index < e7_length) ? e7_rewrite[767-8*index -: 8] : 8'd0;
  end

  logic         e8_clk;
  logic [767:0] e8_rewrite;
  logic [6:0]   e8_length;
  logic [11:0]  e8_strip;
  logic [3:0]   e8_status;
  logic [19:0]  e8_adjacency;

  srh_clock_gate u_e8_gate (
    .clk        (clk),
    .enable     (e7_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (e8_clk)
  );

  always_ff @(posedge e8_clk) begin
    e8_rewrite <= masked;
    e8_length <= e7_length;
    e8_strip <= e7_strip;
    e8_status <= e7_status;
    e8_adjacency <= e7_adjacency;
  end

  // Output register. It loads 0 at the edge after the last result, and in
  // reset, so that every output but rw_valid is 0 while rw_valid is 0.
  logic e9_clk;
  logic passing;

  assign passing = e8_valid & rst_n_q;

  srh_clock_gate u_e9_gate (
    .clk        (clk),
    .enable     (e8_valid | e9_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (e9_clk)
  );

  always_ff @(posedge e9_clk) begin
    rw_data <= passing ? e8_rewrite : 768'd0;
    rw_len <= passing ? e8_length : 7'd0;
    rw_strip <= passing ? e8_strip : 12'd0;
    rw_status <= passing ? e8_status : 4'd0;
    rw_adj <= passing ? e8_adjacency : 20'd0;
  end

endmodule
