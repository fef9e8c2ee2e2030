// Slice top: four editing pipes and the shared store, arbiter and ring node
module srh_slice
  import srh_pkg::*;
(
  input  logic                   hdr0_valid,
  input  logic [WINDOW_BITS-1:0] hdr0_data,
  input  logic [META_BITS-1:0]   hdr0_meta,
  output logic                   hdr0_ready,

  input  logic                   hdr1_valid,
  input  logic [WINDOW_BITS-1:0] hdr1_data,
  input  logic [META_BITS-1:0]   hdr1_meta,
  output logic                   hdr1_ready,

  input  logic                   hdr2_valid,
  input  logic [WINDOW_BITS-1:0] hdr2_data,
  input  logic [META_BITS-1:0]   hdr2_meta,
  output logic                   hdr2_ready,

  input  logic                   hdr3_valid,
  input  logic [WINDOW_BITS-1:0] hdr3_data,
  input  logic [META_BITS-1:0]   hdr3_meta,
  output logic                   hdr3_ready,

  output logic                   rw0_valid,
  output logic [WINDOW_BITS-1:0] rw0_data,
  output logic [6:0]             rw0_len,
  output logic [11:0]            rw0_strip,
  output logic [3:0]             rw0_status,
  output logic [19:0]            rw0_adj,

  output logic                   rw1_valid,
  output logic [WINDOW_BITS-1:0] rw1_data,
  output logic [6:0]             rw1_len,
  output logic [11:0]            rw1_strip,
  output logic [3:0]             rw1_status,
  output logic [19:0]            rw1_adj,

  output logic                   rw2_valid,
  output logic [WINDOW_BITS-1:0] rw2_data,
  output logic [6:0]             rw2_len,
  output logic [11:0]            rw2_strip,
  output logic [3:0]             rw2_status,
  output logic [19:0]            rw2_adj,

  output logic                   rw3_valid,
  output logic [WINDOW_BITS-1:0] rw3_data,
  output logic [6:0]             rw3_len,
  output logic [11:0]            rw3_strip,
  output logic [3:0]             rw3_status,
  output logic [19:0]            rw3_adj,

  input  logic                   ring_in_valid,
  input  logic [FRAME_BITS-1:0]  ring_in_frame,
  output logic                   ring_out_valid,
  output logic [FRAME_BITS-1:0]  ring_out_frame,

  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chain inputs are used only once the chains are stitched
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                    rst_sync_n;
  logic                    core_rst_n;
  logic                    ring_rst_sync_n;
  logic                    ring_node_rst_n;
  logic [PIPES-1:0]        req_valid;
  logic [PIPES-1:0]        req_list;
  logic [8*PIPES-1:0]      req_policy;
  logic [PIPES-1:0]        lst_valid;
  logic [LIST_BITS-1:0]    lst_list;
  logic [PIPES-1:0]        tw_valid;
  logic [TW_ADDR_BITS-1:0] tw_addr;
  logic [63:0]             tw_data;
  logic                    commit_valid;
  logic [7:0]              commit_policy;
  logic [LIST_BITS-1:0]    commit_list;
  logic                    read_en;
  logic [7:0]              read_policy;
  logic [LIST_BITS-1:0]    read_list;

  // Core reset synchronizer and distribution register
  srh_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  // Ring reset synchronizer and reset register
  srh_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_rst_sync_n;
  end

  // Editing pipes
  srh_pipe u_pipe0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hdr_valid  (hdr0_valid),
    .hdr_data   (hdr0_data),
    .hdr_meta   (hdr0_meta),
    .hdr_ready  (hdr0_ready),
    .rw_valid   (rw0_valid),
    .rw_data    (rw0_data),
    .rw_len     (rw0_len),
    .rw_strip   (rw0_strip),
    .rw_status  (rw0_status),
    .rw_adj     (rw0_adj),
    .req_valid  (req_valid[0]),
    .req_list   (req_list[0]),
    .req_policy (req_policy[7:0]),
    .lst_valid  (lst_valid[0]),
    .lst_list   (lst_list),
    .tw_valid   (tw_valid[0]),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  srh_pipe u_pipe1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hdr_valid  (hdr1_valid),
    .hdr_data   (hdr1_data),
    .hdr_meta   (hdr1_meta),
    .hdr_ready  (hdr1_ready),
    .rw_valid   (rw1_valid),
    .rw_data    (rw1_data),
    .rw_len     (rw1_len),
    .rw_strip   (rw1_strip),
    .rw_status  (rw1_status),
    .rw_adj     (rw1_adj),
    .req_valid  (req_valid[1]),
    .req_list   (req_list[1]),
    .req_policy (req_policy[15:8]),
    .lst_valid  (lst_valid[1]),
    .lst_list   (lst_list),
    .tw_valid   (tw_valid[1]),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  srh_pipe u_pipe2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hdr_valid  (hdr2_valid),
    .hdr_data   (hdr2_data),
    .hdr_meta   (hdr2_meta),
    .hdr_ready  (hdr2_ready),
    .rw_valid   (rw2_valid),
    .rw_data    (rw2_data),
    .rw_len     (rw2_len),
    .rw_strip   (rw2_strip),
    .rw_status  (rw2_status),
    .rw_adj     (rw2_adj),
    .req_valid  (req_valid[2]),
    .req_list   (req_list[2]),
    .req_policy (req_policy[23:16]),
    .lst_valid  (lst_valid[2]),
    .lst_list   (lst_list),
    .tw_valid   (tw_valid[2]),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  srh_pipe u_pipe3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hdr_valid  (hdr3_valid),
    .hdr_data   (hdr3_data),
    .hdr_meta   (hdr3_meta),
    .hdr_ready  (hdr3_ready),
    .rw_valid   (rw3_valid),
    .rw_data    (rw3_data),
    .rw_len     (rw3_len),
    .rw_strip   (rw3_strip),
    .rw_status  (rw3_status),
    .rw_adj     (rw3_adj),
    .req_valid  (req_valid[3]),
    .req_list   (req_list[3]),
    .req_policy (req_policy[31:24]),
    .lst_valid  (lst_valid[3]),
    .lst_list   (lst_list),
    .tw_valid   (tw_valid[3]),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // Shared units
  srh_fetch_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_valid   (req_valid),
    .req_list    (req_list),
    .req_policy  (req_policy),
    .commit      (commit_valid),
    .read_en     (read_en),
    .read_policy (read_policy),
    .read_list   (read_list),
    .lst_valid   (lst_valid),
    .lst_list    (lst_list)
  );

  srh_list_store u_store (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write_en     (commit_valid),
    .write_policy (commit_policy),
    .write_list   (commit_list),
    .read_en      (read_en),
    .read_policy  (read_policy),
    .read_list    (read_list)
  );

  srh_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tw_valid       (tw_valid),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .commit_valid   (commit_valid),
    .commit_policy  (commit_policy),
    .commit_list    (commit_list)
  );

  // Top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:PIPES*PIPE_CHAINS] = '0;

endmodule
