// Segment-list store: policy table and three container banks
module srh_list_store
  import srh_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_mode,
  input  logic                 write_en,
  input  logic [7:0]           write_policy,
  input  logic [LIST_BITS-1:0] write_list,
  input  logic                 read_en,
  input  logic [7:0]           read_policy,
  output logic [LIST_BITS-1:0] read_list
);

  logic       enable;
  logic [7:0] address;

  // Commit takes the cycle
  assign enable = write_en | read_en;
  assign address = write_en ? write_policy : read_policy;

  srh_sram_256x64 u_policy (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable),
    .write      (write_en),
    .address    (address),
    .write_data (write_list[447:384]),
    .read_data  (read_list[447:384])
  );

  srh_sram_256x128 u_container0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable),
    .write      (write_en),
    .address    (address),
    .write_data (write_list[383:256]),
    .read_data  (read_list[383:256])
  );

  srh_sram_256x128 u_container1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable),
    .write      (write_en),
    .address    (address),
    .write_data (write_list[255:128]),
    .read_data  (read_list[255:128])
  );

  srh_sram_256x128 u_container2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable),
    .write      (write_en),
    .address    (address),
    .write_data (write_list[127:0]),
    .read_data  (read_list[127:0])
  );

endmodule
