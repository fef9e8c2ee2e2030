// Builder input (E5), return register and encapsulation builder (E6, E7).
// A header waits in E5 for the return of its request. E6 samples the pipe
// registers as the header enters it, checks the policy and builds the outer
// IPv6 header and the SRH, and E7 places the segment list by the policy
// count. Other headers pass through with their endpoint or transit result.
module srh_encap
  import srh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         e5_load,
  input  logic         e6_load,
  input  logic         e7_load,

  // Pipe register writes
  input  logic         register_write,
  input  logic [1:0]   register_number,
  input  logic [63:0]  register_data,

  // Returns
  input  logic         lst_valid,
  input  logic [447:0] lst_list,
  input  logic         e5_waiting,

  // Endpoint result
  input  logic [383:0] e4_rewrite,
  input  logic [6:0]   e4_length,
  input  logic [11:0]  e4_strip,
  input  logic [3:0]   e4_status,
  input  logic [19:0]  e4_adjacency,
  input  logic         e4_encap,
  input  logic         e4_reduced,
  input  logic         e4_hop_low,

  // Built header
  output logic [767:0] e7_rewrite,
  output logic [6:0]   e7_length,
  output logic [11:0]  e7_strip,
  output logic [3:0]   e7_status,
  output logic [19:0]  e7_adjacency
);

  // ---------------------------------------------------------------------
  // Pipe registers

  logic [63:0]  source_shadow;
  logic [127:0] source;
  logic [7:0]   default_hop_limit;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      source_shadow <= '0;
      source <= '0;
      default_hop_limit <= '0;
    end else if (register_write) begin
      case (register_number)
        2'd0: source_shadow <= register_data;
        2'd1: source <= {source_shadow, register_data};
        2'd2: default_hop_limit <= register_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // E5 builder input

  logic         e5_clk;
  logic [383:0] e5_rewrite;
  logic [6:0]   e5_length;
  logic [11:0]  e5_strip;
  logic [3:0]   e5_status;
  logic [19:0]  e5_adjacency;
  logic         e5_encap;
  logic         e5_reduced;
  logic         e5_hop_low;

  srh_clock_gate u_e5_gate (
    .clk        (clk),
    .enable     (e5_load | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_rewrite <= e4_rewrite;
    e5_length <= e4_length;
    e5_strip <= e4_strip;
    e5_status <= e4_status;
    e5_adjacency <= e4_adjacency;
    e5_encap <= e4_encap;
    e5_reduced <= e4_reduced;
    e5_hop_low <= e4_hop_low;
  end

  // Return register. A return belongs to the header waiting in E5, or else to
  // the one entering E5 at the same edge, and only a list return is stored.
  // The reserved bits of the policy word are left out.
  logic         list_clk;
  logic         list_load;
  logic [1:0]   count;
  logic [7:0]   policy_hop_limit;
  logic [7:0]   srh_flags;
  logic [15:0]  srh_tag;
  logic [383:0] containers;

  assign list_load = lst_valid & (e5_waiting ? e5_encap : e4_encap);

  srh_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (list_load | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    count <= lst_list[385:384];
    policy_hop_limit <= lst_list[399:392];
    srh_flags <= lst_list[407:400];
    srh_tag <= lst_list[423:408];
    containers <= lst_list[383:0];
  end

  // ---------------------------------------------------------------------
  // E6 outer header and SRH

  // The reduced SRH leaves S1 out of the list
  logic [1:0]  entries;
  logic [6:0]  outer_length;
  logic [16:0] outer_payload;
  logic [7:0]  outer_hop_limit;
  logic [7:0]  outer_next_header;

  assign entries = e5_reduced ? count - 2'd1 : count;
  assign outer_length = (entries == 2'd0) ? 7'd40 : {1'b0, entries, 4'd0} + 7'd48;
  assign outer_payload = {1'b0, e5_rewrite[351:336]} + {10'd0, outer_length};
  assign outer_hop_limit = (policy_hop_limit != 8'd0) ? policy_hop_limit : default_hop_limit;
  assign outer_next_header = (entries == 2'd0) ? 8'd41 : 8'd43;

  logic [383:0] outer_header;

  assign outer_header = {e5_rewrite[383:352], outer_payload[15:0], outer_next_header, outer_hop_limit, source, containers[383:256], 8'd41, {5'd0, entries, 1'b0}, 8'd4, {6'd0, count - 2'd1}, {6'd0, entries - 2'd1}, srh_flags, srh_tag};

  // Checks in the order of the encapsulation rules
  logic [6:0]  length;
  logic [11:0] strip;
  logic [3:0]  status;
  logic [19:0] adjacency;
  logic        building;

  always_comb begin
    length = e5_length;
    strip = e5_strip;
    status = e5_status;
    adjacency = e5_adjacency;
    building = 1'b0;
    if (e5_encap) begin
      length = 7'd0;
      strip = 12'd0;
      status = {1'b0, ST_EXCEPTION};
      if (count == 2'd0) begin
        adjacency = {16'd0, X_POLICY};
      end else if (e5_hop_low) begin
        adjacency = {16'd0, X_HOP_LIMIT};
      end else if (outer_payload[16]) begin
        adjacency = {16'd0, X_PAYLOAD};
      end else begin
        length = outer_length;
        status = {1'b1, ST_FORWARD};
        adjacency = 20'd0;
        building = 1'b1;
      end
    end
  end

  logic         e6_clk;
  logic [383:0] e6_header;
  logic [383:0] e6_segments;
  logic [1:0]   e6_count;
  logic [1:0]   e6_entries;
  logic [6:0]   e6_length;
  logic [11:0]  e6_strip;
  logic [3:0]   e6_status;
  logic [19:0]  e6_adjacency;

  srh_clock_gate u_e6_gate (
    .clk        (clk),
    .enable     (e6_load | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_header <= e5_encap ? outer_header : e5_rewrite;
    e6_segments <= containers;
    e6_count <= count;
    e6_entries <= building ? entries : 2'd0;
    e6_length <= length;
    e6_strip <= strip;
    e6_status <= status;
    e6_adjacency <= adjacency;
  end

  // ---------------------------------------------------------------------
  // E7 segment list, Segment List[i] = S(n - i) for the first entries

  logic [127:0] policy_segment [3];
  logic [127:0] list_segment [3];

  assign policy_segment[0] = e6_segments[383:256];
  assign policy_segment[1] = e6_segments[255:128];
  assign policy_segment[2] = e6_segments[127:0];

  always_comb begin
    case (e6_count)
      2'd2: list_segment[0] = policy_segment[1];
      2'd3: list_segment[0] = policy_segment[2];
      default: list_segment[0] = policy_segment[0];
    endcase
  end

  assign list_segment[1] = (e6_count == 2'd3) ? policy_segment[1] : policy_segment[0];
  assign list_segment[2] = policy_segment[0];

  logic e7_clk;

  srh_clock_gate u_e7_gate (
    .clk        (clk),
    .enable     (e7_load | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (e7_clk)
  );

  always_ff @(posedge e7_clk) begin
    e7_rewrite[767:384] <= e6_header;
    e7_rewrite[383:256] <= (e6_entries >= 2'd1) ? list_segment[0] : 128'd0;
    e7_rewrite[255:128] <= (e6_entries >= 2'd2) ? list_segment[1] : 128'd0;
    e7_rewrite[127:0] <= (e6_entries == 2'd3) ? list_segment[2] : 128'd0;
    e7_length <= e6_length;
    e7_strip <= e6_strip;
    e7_status <= e6_status;
    e7_adjacency <= e6_adjacency;
  end

endmodule
