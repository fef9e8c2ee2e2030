// Register-ring node and its write engine. The ring side passes frames on
// with one register stage, answers frames addressed to it, tracks the
// staging of a policy, and hands each accepted write to the core side
// through a four-phase req/ack handshake. The core side copies the held
// write once per req rising and turns it into a staging word, a store
// commit or a table write to the pipes.
module srh_ring_node
  import srh_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [FRAME_BITS-1:0]   ring_in_frame,
  output logic                    ring_out_valid,
  output logic [FRAME_BITS-1:0]   ring_out_frame,

  input  logic                    clk,
  input  logic                    rst_n,
  output logic [PIPES-1:0]        tw_valid,
  output logic [TW_ADDR_BITS-1:0] tw_addr,
  output logic [63:0]             tw_data,
  output logic                    commit_valid,
  output logic [7:0]              commit_policy,
  output logic [LIST_BITS-1:0]    commit_list
);

  localparam int WORDS = LIST_BITS / 64;

  logic [3:0]                in_hop;
  ring_status_t              in_status;
  logic [RING_ADDR_BITS-1:0] in_address;
  logic [63:0]               in_data;
  logic [3:0]                in_target;
  logic [2:0]                in_word;
  logic [7:0]                in_policy;
  logic                      to_store;
  logic                      to_pipe;
  logic                      request;
  logic                      core_up;
  logic                      ack_seen;
  logic                      req;
  logic                      busy;
  logic                      commit_frame;
  logic                      staged_complete;
  ring_status_t              answer;
  logic                      accept;
  logic                      commit_answered;
  logic [FRAME_BITS-1:0]     next_frame;
  logic [WORDS-1:0]          staging_mask;
  logic [7:0]                staged_policy;
  logic [3:0]                held_target;
  logic [10:0]               held_index;
  logic [63:0]               held_data;

  logic                      engine_rst_n;
  logic                      req_seen;
  logic                      ack;
  logic                      execute;
  logic [3:0]                landing;
  logic                      command_valid;
  logic [3:0]                command_target;
  logic [10:0]               command_index;
  logic [63:0]               command_data;
  logic                      command_store;
  logic [7:0]                command_select;
  logic [PIPES-1:0]          command_pipes;
  logic [LIST_BITS-1:0]      staging;

  // Ring view of the core reset and of the acknowledge
  srh_sync u_core_up_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_up)
  );

  srh_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Frame fields
  assign in_hop = ring_in_frame[95:92];
  assign in_status = ring_status_t'(ring_in_frame[91:90]);
  assign in_address = ring_in_frame[87:64];
  assign in_data = ring_in_frame[63:0];
  assign in_target = in_address[23:20];
  assign in_word = in_address[2:0];
  assign in_policy = in_address[10:3];

  // Address decode
  assign to_store = in_target == 4'd0 && in_address[19:11] == '0;
  assign to_pipe = ((in_target >= 4'd1 && in_target <= 4'd4) || in_target == 4'd7)
                   && in_address[19:10] == '0
                   && !(in_address[9] && in_address[1:0] == 2'd3);

  // Answer
  assign request = ring_in_valid && in_hop == 4'd0 && in_status == RING_REQUEST;
  assign busy = req || ack_seen || !core_up;
  assign commit_frame = to_store && in_word == 3'd7;
  assign staged_complete = &staging_mask && staged_policy == in_policy;

  always_comb begin
    if (!to_store && !to_pipe) begin
      answer = RING_REJECTED;
    end else if (busy) begin
      answer = RING_BUSY;
    end else if (commit_frame && !staged_complete) begin
      answer = RING_REJECTED;
    end else begin
      answer = RING_ACCEPTED;
    end
  end

  assign accept = ring_rst_n && request && answer == RING_ACCEPTED;
  assign commit_answered = request && commit_frame && !busy;

  always_comb begin
    next_frame = ring_in_frame;
    if (in_hop != 4'd0) begin
      next_frame[95:92] = in_hop - 4'd1;
    end else if (in_status == RING_REQUEST) begin
      next_frame[91:90] = answer;
    end
  end

  // Output frame register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_frame <= ring_in_valid ? next_frame : '0;
    end
  end

  // Staging mask and staged policy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_up || commit_answered) begin
      staging_mask <= '0;
      staged_policy <= '0;
    end else if (accept && to_store) begin
      staged_policy <= in_policy;
      if (in_policy == staged_policy) begin
        staging_mask <= staging_mask | WORDS'(1 << in_word);
      end else begin
        staging_mask <= WORDS'(1 << in_word);
      end
    end
  end

  // Handshake request. A ring reset lets a write already handed over
  // finish, and drops it only while the core is seen in reset too, which
  // is also what clears the request after power-up.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= req && !ack_seen && core_up;
    end else if (accept) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Held write, stable while req or ack is high. Address bits 19:11 are
  // zero for every mapped target, so they are not kept.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_target <= in_target;
      held_index <= in_address[10:0];
      held_data <= in_data;
    end
  end

  // Core reset stage
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  srh_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // Handshake acknowledge and command capture. We raise ack only four
  // edges after the command is taken, when a pipe's SRAM write (the longest
  // path) has landed. The pipes share this reset stage, so a core reset
  // that cuts a write short also clears landing, ack stays low, and the
  // write runs again after the reset from the req that is still held.
  assign execute = req_seen && !ack && landing == '0;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      ack <= 1'b0;
      landing <= '0;
      command_valid <= 1'b0;
    end else begin
      landing <= {landing[2:0], execute};
      command_valid <= execute;
      if (landing[3])
        ack <= 1'b1;
      else if (!req_seen)
        ack <= 1'b0;
    end
  end

  // The held write crosses here as plain data. It is launched with req,
  // which needs at least two clk edges through the synchronizer, so a
  // max-delay of one clk period on this path replaces a synchronizer.
  always_ff @(posedge clk) begin
    if (execute) begin
      command_target <= held_target;
      command_index <= held_index;
      command_data <= held_data;
    end
  end

  // Command decode
  assign command_store = command_target == 4'd0;
  assign command_select = 8'd1 << command_index[2:0];

  always_comb begin
    case (command_target)
      4'd1: command_pipes = 4'b0001;
      4'd2: command_pipes = 4'b0010;
      4'd3: command_pipes = 4'b0100;
      4'd4: command_pipes = 4'b1000;
      4'd7: command_pipes = 4'b1111;
      default: command_pipes = 4'b0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      tw_valid <= '0;
      commit_valid <= 1'b0;
    end else begin
      tw_valid <= command_valid ? command_pipes : '0;
      commit_valid <= command_valid && command_store && command_select[7];
    end
  end

  assign tw_addr = command_index[TW_ADDR_BITS-1:0];
  assign tw_data = command_data;
  assign commit_policy = command_index[10:3];

  // Staging words, in list order from the policy word down
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (command_valid && command_store && command_select[w]) begin
        staging[LIST_BITS-1-64*w -: 64] <= command_data;
      end
    end
  end

  assign commit_list = staging;

endmodule
