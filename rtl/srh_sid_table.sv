// Local-SID table, 512 entries of 64 bits in two banks, index bit 8 picking
// the bank. We register a table write and give it the SRAM cycle of the next
// edge, while the pipe holds the input register for that edge. The read data
// is on the bank output only in the cycle after the read, so a header that
// stalls in E1 keeps its entry in a hold register.
module srh_sid_table (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Table-write bus
  input  logic        tw_valid,
  input  logic [9:0]  tw_addr,
  input  logic [63:0] tw_data,
  output logic        write_pending,

  // Lookup
  input  logic        read,
  input  logic [8:0]  read_index,
  input  logic        e1_advance,
  output logic [35:0] entry
);

  // Write register
  logic        write_load;
  logic        write_clk;
  logic [8:0]  write_index;
  logic [63:0] write_data;

  assign write_load = tw_valid & ~tw_addr[9];

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      write_pending <= 1'b0;
    else
      write_pending <= write_load;
  end

  srh_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= tw_addr[8:0];
    write_data <= tw_data;
  end

  // Banks
  logic [7:0]  address;
  logic [1:0]  bank_enable;
  logic [63:0] bank_data [2];

  assign address = write_pending ? write_index[7:0] : read_index[7:0];
  assign bank_enable[0] = (write_pending & ~write_index[8]) | (read & ~read_index[8]);
  assign bank_enable[1] = (write_pending & write_index[8]) | (read & read_index[8]);

  srh_sram_256x64 u_sid_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[0]),
    .write     (write_pending),
    .address   (address),
    .write_data(write_data),
    .read_data (bank_data[0])
  );

  srh_sram_256x64 u_sid_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[1]),
    .write     (write_pending),
    .address   (address),
    .write_data(write_data),
    .read_data (bank_data[1])
  );

  // Read state of the header in E1
  logic fresh;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fresh <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      fresh <= read;
      if (read)
        read_bank <= read_index[8];
    end
  end

  // Hold register for a stalled E1, reserved entry bits left out
  logic        hold_clk;
  logic [35:0] hold;
  logic [35:0] read_data;

  assign read_data = read_bank ? bank_data[1][35:0] : bank_data[0][35:0];

  srh_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     ((fresh & ~e1_advance) | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold <= read_data;

  assign entry = fresh ? read_data : hold;

endmodule
