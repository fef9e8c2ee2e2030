// Builder and formatter of the pipe against a copy with one planted fault
module srh_encap_mutants #(
  parameter RETURN_AGE = 2
) (
  input clk
);

  // Reset for the first fifteen edges, free after that
  reg [3:0] boot = 4'd0;
  reg       rst_n = 1'b0;
  wire      settled = boot == 4'd15;
  wire      reset_choice = $anyseq;

  always @(posedge clk) begin
    if (!settled)
      boot <= boot + 4'd1;
    rst_n <= settled ? reset_choice : 1'b0;
  end

  // Stimulus
  // Every input of the control and the builder is a register on clk, as the
  // parser, the decode stages and the fetch arbiter drive them. Only the
  // lengths are held to the three values that srh_segment ever gives.
  reg         hdr_valid;
  reg         write_pending;
  reg         in_list;
  reg [7:0]   in_policy;
  reg         register_write;
  reg [1:0]   register_number;
  reg [63:0]  register_data;
  reg [447:0] lst_list;
  reg [383:0] e4_rewrite;
  reg [6:0]   e4_length;
  reg [11:0]  e4_strip;
  reg [3:0]   e4_status;
  reg [19:0]  e4_adjacency;
  reg         e4_encap;
  reg         e4_reduced;
  reg         e4_hop_low;
  wire [1:0]  length_choice = $anyseq;

  always @(posedge clk) begin
    hdr_valid <= $anyseq;
    write_pending <= $anyseq;
    in_list <= $anyseq;
    in_policy <= $anyseq;
    register_write <= $anyseq;
    register_number <= $anyseq;
    register_data <= $anyseq;
    lst_list <= $anyseq;
    e4_rewrite <= $anyseq;
    e4_length <= (length_choice == 2'd0) ? 7'd0 : (length_choice == 2'd1) ? 7'd40 : 7'd48;
    e4_strip <= $anyseq;
    e4_status <= $anyseq;
    e4_adjacency <= $anyseq;
    e4_encap <= $anyseq;
    e4_reduced <= $anyseq;
    e4_hop_low <= $anyseq;
  end

  // Control
  wire       rst_n_q;
  wire       hdr_ready;
  wire       in_load;
  wire       req_valid;
  wire       req_list;
  wire [7:0] req_policy;
  wire [5:0] advance;
  wire       e5_waiting;
  wire       e6_valid;
  wire       e7_valid;
  wire       e8_valid;
  wire       rw_valid;
  reg        lst_valid;

  srh_pipe_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .in_load      (in_load),
    .write_pending(write_pending),
    .in_list      (in_list),
    .in_policy    (in_policy),
    .req_valid    (req_valid),
    .req_list     (req_list),
    .req_policy   (req_policy),
    .lst_valid    (lst_valid),
    .advance      (advance),
    .e5_waiting   (e5_waiting),
    .e6_valid     (e6_valid),
    .e7_valid     (e7_valid),
    .e8_valid     (e8_valid),
    .rw_valid     (rw_valid)
  );

  // Returns
  // A request sampled at edge r+1 may come back in the cycle after edge r+3,
  // or any later cycle, oldest first and at most one per cycle. The queue
  // registers its reset like the fetch arbiter, so it empties at exactly the
  // edges at which the pipe's stages do.
  reg       queue_rst_n;
  reg [3:0] outstanding;
  reg [1:0] age [0:7];
  reg [3:0] outstanding_next;
  reg [1:0] age_next [0:7];
  wire      return_choice = $anyseq;
  integer   i;

  always @* begin
    outstanding_next = outstanding - {3'd0, lst_valid};
    for (i = 0; i < 8; i = i + 1) begin
      age_next[i] = (!lst_valid) ? age[i] : (i < 7) ? age[i + 1] : 2'd0;
      if (age_next[i] != 2'd3)
        age_next[i] = age_next[i] + 2'd1;
    end
    if (req_valid) begin
      age_next[outstanding_next[2:0]] = 2'd0;
      outstanding_next = outstanding_next + 4'd1;
    end
  end

  always @(posedge clk) begin
    queue_rst_n <= rst_n;
    if (!queue_rst_n) begin
      outstanding <= 4'd0;
      lst_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      lst_valid <= return_choice && outstanding_next != 4'd0 && age_next[0] >= RETURN_AGE;
    end
    for (i = 0; i < 8; i = i + 1)
      age[i] <= age_next[i];
  end

  // Original and planted copies
  wire [767:0] e7_rewrite [0:1];
  wire [6:0]   e7_length [0:1];
  wire [11:0]  e7_strip [0:1];
  wire [3:0]   e7_status [0:1];
  wire [19:0]  e7_adjacency [0:1];
  wire [767:0] rw_data [0:1];
  wire [6:0]   rw_len [0:1];
  wire [11:0]  rw_strip [0:1];
  wire [3:0]   rw_status [0:1];
  wire [19:0]  rw_adj [0:1];

  srh_encap u_encap (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (1'b0),
    .e5_load        (advance[4]),
    .e6_load        (advance[5]),
    .e7_load        (e6_valid),
    .register_write (register_write),
    .register_number(register_number),
    .register_data  (register_data),
    .lst_valid      (lst_valid),
    .lst_list       (lst_list),
    .e5_waiting     (e5_waiting),
    .e4_rewrite     (e4_rewrite),
    .e4_length      (e4_length),
    .e4_strip       (e4_strip),
    .e4_status      (e4_status),
    .e4_adjacency   (e4_adjacency),
    .e4_encap       (e4_encap),
    .e4_reduced     (e4_reduced),
    .e4_hop_low     (e4_hop_low),
    .e7_rewrite     (e7_rewrite[0]),
    .e7_length      (e7_length[0]),
    .e7_strip       (e7_strip[0]),
    .e7_status      (e7_status[0]),
    .e7_adjacency   (e7_adjacency[0])
  );

  srh_encap_mutant u_encap_mutant (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (1'b0),
    .e5_load        (advance[4]),
    .e6_load        (advance[5]),
    .e7_load        (e6_valid),
    .register_write (register_write),
    .register_number(register_number),
    .register_data  (register_data),
    .lst_valid      (lst_valid),
    .lst_list       (lst_list),
    .e5_waiting     (e5_waiting),
    .e4_rewrite     (e4_rewrite),
    .e4_length      (e4_length),
    .e4_strip       (e4_strip),
    .e4_status      (e4_status),
    .e4_adjacency   (e4_adjacency),
    .e4_encap       (e4_encap),
    .e4_reduced     (e4_reduced),
    .e4_hop_low     (e4_hop_low),
    .e7_rewrite     (e7_rewrite[1]),
    .e7_length      (e7_length[1]),
    .e7_strip       (e7_strip[1]),
    .e7_status      (e7_status[1]),
    .e7_adjacency   (e7_adjacency[1])
  );

  genvar copy;

  for (copy = 0; copy < 2; copy = copy + 1) begin : g_format
    srh_format u_format (
      .clk         (clk),
      .rst_n_q     (rst_n_q),
      .scan_en     (1'b0),
      .e7_valid    (e7_valid),
      .e8_valid    (e8_valid),
      .e9_valid    (rw_valid),
      .e7_rewrite  (e7_rewrite[copy]),
      .e7_length   (e7_length[copy]),
      .e7_strip    (e7_strip[copy]),
      .e7_status   (e7_status[copy]),
      .e7_adjacency(e7_adjacency[copy]),
      .rw_data     (rw_data[copy]),
      .rw_len      (rw_len[copy]),
      .rw_strip    (rw_strip[copy]),
      .rw_status   (rw_status[copy]),
      .rw_adj      (rw_adj[copy])
    );
  end

  // Same deparser outputs in every cycle
  always @*
    if (settled) begin
      assert (outstanding < 4'd8);
      assert (rw_data[0] == rw_data[1] && rw_len[0] == rw_len[1] && rw_strip[0] == rw_strip[1] &&
              rw_status[0] == rw_status[1] && rw_adj[0] == rw_adj[1]);
    end

  // Reachability
  // The first two covers are results whose unused list slots the mask must
  // clear, a build with one list entry (64 bytes) and an endpoint result of
  // 48 bytes. The third is an encapsulated result after a null return.
  reg null_return_seen = 1'b0;

  always @(posedge clk)
    if (settled && lst_valid && advance[4] && !e5_waiting && !e4_encap)
      null_return_seen <= 1'b1;

  always @* begin
    cover (settled && rw_valid && rw_status[0] == 4'b1000 && rw_len[0] == 7'd64);
    cover (settled && rw_valid && !rw_status[0][3] && rw_len[0] == 7'd48);
    cover (settled && null_return_seen && rw_valid && rw_status[0] == 4'b1000);
  end

endmodule
