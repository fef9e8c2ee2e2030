// Self-checking testbench of the slice
module srh_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIPES = 4;
  localparam int MAX_HEADERS = 4096;
  localparam int MAX_WRITES = 1024;
  localparam int HBANK = MAX_HEADERS + 1;
  localparam int WBANK = MAX_WRITES + 1;
  localparam int SETTLE = 48;
  localparam int MARGIN = 16;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LATENCY = 9;

  // Ring frame status
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] ACCEPTED = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] REJECTED = 2'd3;
  localparam int LOST = 4;

  // Address classes
  localparam int UNMAPPED = 0;
  localparam int STORE_WORD = 1;
  localparam int COMMIT = 2;
  localparam int SID_ENTRY = 3;
  localparam int PIPE_REGISTER = 4;

  // Separately changing result fields
  localparam logic [831:0] SA_MASK = {{128{1'b1}}, 576'd0};
  localparam logic [831:0] HL_MASK = {8'hff, 704'd0};

  typedef struct packed {
    logic [15:0] id;
    logic        ovr;
    logic        timed;
    logic [63:0] meta;
  } feed_t;

  typedef struct packed {
    logic [15:0]  id;
    logic         ovr;
    logic         timed;
    logic         loose;
    logic [63:0]  meta;
    logic [31:0]  accepted;
    logic [5:0]   modes;
    logic [831:0] a;
    logic [831:0] b;
  } record_t;

  // Table state seen by results
  typedef struct packed {
    logic                  new_tables;
    logic [PIPES-1:0]      cleared;
    logic [PIPES-1:0]      hop_set;
    logic [PIPES*8-1:0]    hop_value;
    logic [PIPES*512-1:0]  invalid;
  } world_t;

  // Clocks and resets
  real period_ns = 1.0;
  real ring_period_ns = 4.0;
  real ring_phase_ns = 0.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic         hdr_valid [PIPES];
  logic [767:0] hdr_data [PIPES];
  logic [63:0]  hdr_meta [PIPES];
  logic         hdr_ready [PIPES];
  logic         rw_valid [PIPES];
  logic [767:0] rw_data [PIPES];
  logic [6:0]   rw_len [PIPES];
  logic [11:0]  rw_strip [PIPES];
  logic [3:0]   rw_status [PIPES];
  logic [19:0]  rw_adj [PIPES];
  logic         scan_mode = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [95:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic [95:0]  ring_out_frame;
  logic [34:0]  scan_out;

  srh_slice dut (
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_data      (hdr_data[0]),
    .hdr0_meta      (hdr_meta[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_data      (hdr_data[1]),
    .hdr1_meta      (hdr_meta[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_data      (hdr_data[2]),
    .hdr2_meta      (hdr_meta[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_data      (hdr_data[3]),
    .hdr3_meta      (hdr_meta[3]),
    .hdr3_ready     (hdr_ready[3]),
    .rw0_valid      (rw_valid[0]),
    .rw0_data       (rw_data[0]),
    .rw0_len        (rw_len[0]),
    .rw0_strip      (rw_strip[0]),
    .rw0_status     (rw_status[0]),
    .rw0_adj        (rw_adj[0]),
    .rw1_valid      (rw_valid[1]),
    .rw1_data       (rw_data[1]),
    .rw1_len        (rw_len[1]),
    .rw1_strip      (rw_strip[1]),
    .rw1_status     (rw_status[1]),
    .rw1_adj        (rw_adj[1]),
    .rw2_valid      (rw_valid[2]),
    .rw2_data       (rw_data[2]),
    .rw2_len        (rw_len[2]),
    .rw2_strip      (rw_strip[2]),
    .rw2_status     (rw_status[2]),
    .rw2_adj        (rw_adj[2]),
    .rw3_valid      (rw_valid[3]),
    .rw3_data       (rw_data[3]),
    .rw3_len        (rw_len[3]),
    .rw3_strip      (rw_strip[3]),
    .rw3_status     (rw_status[3]),
    .rw3_adj        (rw_adj[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (35'd0),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "directed";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  int max_errors = 10;
  int window_cycles = 2000;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // The ring edges keep a seed-dependent offset from the core edges,
  // never closer than 15% of a core period.
  function automatic real ring_phase_for(int unsigned s, real p);
    int unsigned h;
    real ph;
    real d;
    h = s * 32'd2654435761;
    ph = 0.2 + real'(h % 32'd3600) / 1000.0;
    for (int i = 0; i < 100; i++) begin
      d = ph - 0.5 * p;
      d = d - $floor(d / p) * p;
      if (d > 0.15 * p && d < 0.85 * p) break;
      ph = ph + 0.05;
    end
    return ph;
  endfunction

  initial begin
    read_options();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    read_options();
    ring_phase_ns = ring_phase_for(seed, period_ns);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic realtime clk_edge_time(int n);
    return (real'(n) + 0.5) * period_ns;
  endfunction

  function automatic realtime ring_edge_time(int m);
    return ring_phase_ns + real'(m) * ring_period_ns;
  endfunction

  function automatic bit clear_of_edges(realtime t);
    real a;
    real b;
    a = t - 0.5 * period_ns;
    a = a - $floor(a / period_ns) * period_ns;
    b = t - ring_phase_ns;
    b = b - $floor(b / ring_period_ns) * ring_period_ns;
    return a > 0.1 && a < period_ns - 0.1 && b > 0.1 && b < ring_period_ns - 0.1;
  endfunction

  // Asynchronous edges are kept 100 ps clear of both clocks, so that the
  // first sampling edge is known exactly.
  function automatic realtime safe_delay(realtime t);
    realtime d;
    d = 0.0;
    for (int i = 0; i < 200; i++) begin
      if (clear_of_edges(t + d)) break;
      d = d + 0.025;
    end
    return d;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // The bench keeps its own generator, so that a reseeded $urandom leaves
  // the stimulus unchanged.
  logic [63:0] rng = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic logic [767:0] junk_window();
    logic [767:0] w;
    for (int i = 0; i < 24; i++) w[32*i +: 32] = rand32();
    return w;
  endfunction

  // Errors and counters
  int errors = 0;
  int compared = 0;
  int checks = 0;

  function automatic void error(string msg);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, msg);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string msg);
    checks++;
    if (!ok) error(msg);
  endfunction

  // Case sets, two banks
  logic [839:0] hdr_mem [0:2*HBANK-1];
  logic [831:0] exp_mem [0:2*HBANK-1];
  logic [831:0] new_mem [0:2*HBANK-1];
  logic [87:0]  cfg_mem [0:2*WBANK-1];
  logic [87:0]  upd_mem [0:WBANK-1];
  string        case_name [0:2*HBANK-1];
  string        set_name [2];
  int           hdr_count [2];
  int           cfg_count [2];
  int           upd_count = 0;
  bit           has_new [2];
  int           pipe_list [2][PIPES][$];

  function automatic logic [63:0] file_meta(int id);
    return hdr_mem[id][831:768];
  endfunction

  function automatic int action_of_meta(logic [63:0] meta);
    return int'(meta[19:17]);
  endfunction

  function automatic int file_action(int id);
    return action_of_meta(file_meta(id));
  endfunction

  function automatic bit builds_list(int id);
    return (file_action(id) == 2 || file_action(id) == 3) && exp_mem[id][819:816] == 4'h8;
  endfunction

  // Headers that show an invalid entry
  function automatic bit shows_entry(int id);
    return file_action(id) == 1 && hdr_mem[id][767:764] == 4'd6
      && !(exp_mem[id][818:816] == 3'd5 && exp_mem[id][771:768] == 4'd2);
  endfunction

  function automatic string case_label(int id);
    int bank;
    int index;
    bank = id / HBANK;
    index = id % HBANK;
    return $sformatf("%s/%0d %s", set_name[bank], index, case_name[id]);
  endfunction

  task automatic read_manifest(int bank, string path);
    int fd;
    int index;
    int pipe;
    int got;
    string line;
    string name;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(fd)) begin
      got = $fgets(line, fd);
      if (got == 0) break;
      for (int i = 0; i < line.len(); i++)
        if (line.getc(i) == "," || line.getc(i) == "\t") line.putc(i, " ");
      got = $sscanf(line, "%d %d %s", index, pipe, name);
      if (got == 3 && index >= 0 && index < MAX_HEADERS) case_name[bank * HBANK + index] = name;
    end
    $fclose(fd);
  endtask

  task automatic load_set(int bank, string name, bit with_update);
    string dir;
    int base;
    int wbase;
    dir = {cases_dir, "/", name, "/"};
    base = bank * HBANK;
    wbase = bank * WBANK;
    set_name[bank] = name;
    for (int i = 0; i < HBANK; i++) begin
      hdr_mem[base + i] = '1;
      exp_mem[base + i] = '1;
      new_mem[base + i] = '1;
      case_name[base + i] = "";
    end
    for (int i = 0; i < WBANK; i++) cfg_mem[wbase + i] = '1;
    $readmemh({dir, "headers.hex"}, hdr_mem, base, base + HBANK - 1);
    $readmemh({dir, "expect.hex"}, exp_mem, base, base + HBANK - 1);
    $readmemh({dir, "config.hex"}, cfg_mem, wbase, wbase + WBANK - 1);
    has_new[bank] = with_update;
    if (with_update) begin
      for (int i = 0; i < WBANK; i++) upd_mem[i] = '1;
      $readmemh({dir, "expect_new.hex"}, new_mem, base, base + HBANK - 1);
      $readmemh({dir, "update.hex"}, upd_mem, 0, WBANK - 1);
      upd_count = 0;
      while (upd_count < MAX_WRITES && upd_mem[upd_count] != '1) upd_count++;
    end
    read_manifest(bank, {dir, "manifest.txt"});

    hdr_count[bank] = 0;
    while (hdr_count[bank] < MAX_HEADERS && hdr_mem[base + hdr_count[bank]][839:832] != 8'hff)
      hdr_count[bank]++;
    cfg_count[bank] = 0;
    while (cfg_count[bank] < MAX_WRITES && cfg_mem[wbase + cfg_count[bank]] != '1) cfg_count[bank]++;
    check(hdr_count[bank] > 0, $sformatf("set %s has no headers", name));
    check(exp_mem[base + hdr_count[bank]][831:824] == 8'hff,
          $sformatf("set %s: expect.hex and headers.hex differ in length", name));
    if (with_update)
      check(new_mem[base + hdr_count[bank]][831:824] == 8'hff,
            $sformatf("set %s: expect_new.hex and headers.hex differ in length", name));

    for (int p = 0; p < PIPES; p++) pipe_list[bank][p].delete();
    for (int i = 0; i < hdr_count[bank]; i++) begin
      int pipe;
      pipe = int'(hdr_mem[base + i][839:832]);
      if (pipe >= PIPES || exp_mem[base + i][831:824] != hdr_mem[base + i][839:832]
          || (with_update && new_mem[base + i][831:824] != hdr_mem[base + i][839:832])) begin
        error($sformatf("set %s line %0d: bad or mismatched pipe field", name, i));
      end else begin
        pipe_list[bank][pipe].push_back(base + i);
      end
    end
    $display("set %s: %0d headers (%0d %0d %0d %0d per pipe), %0d ring writes%s", name, hdr_count[bank],
             pipe_list[bank][0].size(), pipe_list[bank][1].size(), pipe_list[bank][2].size(),
             pipe_list[bank][3].size(), cfg_count[bank],
             with_update ? $sformatf(", %0d update writes", upd_count) : "");
  endtask

  // Register ring shadows
  logic [63:0] sid_value [PIPES][512];
  bit          sid_known [PIPES][512];
  logic [63:0] pol_value [256][7];
  bit          pol_known [256];
  logic [63:0] want_word [256][7];
  bit          want_known [256][7];
  logic [63:0] reg_value [PIPES][3];
  bit          reg_known [PIPES][3];

  // Staging model of the ring node
  int          stage_policy = 0;
  logic [6:0]  stage_mask = '0;
  logic [63:0] stage_word [7];
  bit          mask_known = 1'b1;
  int          disturb = 0;

  initial begin
    for (int p = 0; p < PIPES; p++)
      for (int s = 0; s < 512; s++) begin
        sid_value[p][s] = '0;
        sid_known[p][s] = 1'b0;
      end
    for (int q = 0; q < 256; q++) begin
      pol_known[q] = 1'b0;
      for (int w = 0; w < 7; w++) begin
        pol_value[q][w] = '0;
        want_word[q][w] = '0;
        want_known[q][w] = 1'b0;
      end
    end
    for (int w = 0; w < 7; w++) stage_word[w] = '0;
    for (int p = 0; p < PIPES; p++)
      for (int r = 0; r < 3; r++) begin
        reg_value[p][r] = '0;
        reg_known[p][r] = 1'b0;
      end
  end

  function automatic int addr_class(logic [23:0] a);
    int target;
    target = int'(a[23:20]);
    if (target == 0) return (a[19:11] != 0) ? UNMAPPED : (a[2:0] == 3'd7 ? COMMIT : STORE_WORD);
    if ((target >= 1 && target <= 4) || target == 7) begin
      if (a[19:10] != 0) return UNMAPPED;
      if (!a[9]) return SID_ENTRY;
      return (a[1:0] == 2'd3) ? UNMAPPED : PIPE_REGISTER;
    end
    return UNMAPPED;
  endfunction

  function automatic bit targets_pipe(logic [23:0] a, int p);
    return int'(a[23:20]) == p + 1 || a[23:20] == 4'd7;
  endfunction

  function automatic logic [23:0] sid_addr(int target, int sid);
    return {4'(target), 10'd0, 1'b0, 9'(sid)};
  endfunction

  function automatic logic [23:0] reg_addr(int target, int number);
    return {4'(target), 10'd0, 1'b1, 7'd0, 2'(number)};
  endfunction

  function automatic logic [23:0] store_addr(int policy, int word);
    return {4'd0, 9'd0, 8'(policy), 3'(word)};
  endfunction

  // Expected results
  world_t world_a;
  world_t world_b;
  bit     update_mode = 1'b0;
  byte    entry_state [PIPES][512];
  byte    policy_state [256];
  byte    source_state [PIPES];
  byte    hop_state [PIPES];

  initial begin
    world_a = '0;
    world_b = '0;
    for (int p = 0; p < PIPES; p++) begin
      source_state[p] = 0;
      hop_state[p] = 0;
      for (int s = 0; s < 512; s++) entry_state[p][s] = 0;
    end
    for (int q = 0; q < 256; q++) policy_state[q] = 0;
  end

  function automatic logic [63:0] meta_of(feed_t f);
    return f.ovr ? f.meta : file_meta(int'(f.id));
  endfunction

  function automatic logic [831:0] fixed_result(int p, logic [3:0] status, logic [19:0] adj);
    return {8'(p), 4'd0, status, 1'b0, 7'd0, 4'd0, 12'd0, 4'd0, adj, 768'd0};
  endfunction

  function automatic logic [831:0] expected_in(world_t w, int p, feed_t f);
    logic [831:0] e;
    logic [63:0] meta;
    int id;
    int action;
    int sid;
    int policy;
    id = int'(f.id);
    meta = meta_of(f);
    action = action_of_meta(meta);
    sid = int'(meta[8:0]);
    policy = int'(meta[16:9]);
    e = (w.new_tables && has_new[id / HBANK]) ? new_mem[id] : exp_mem[id];

    // Drop and the reserved actions read no table and no window field.
    if (f.ovr && action >= 4) return fixed_result(p, action == 4 ? 4'd4 : 4'd5, action == 4 ? 20'd0 : 20'd13);
    if (action == 1 && w.invalid[p * 512 + sid] && hdr_mem[id][767:764] == 4'd6)
      return fixed_result(p, 4'd5, 20'd2);
    // Probe of a policy with count 0
    if (f.ovr && (action == 2 || action == 3) && pol_known[policy] && pol_value[policy][0][1:0] == 2'd0
        && hdr_mem[id][767:764] == 4'd6)
      return fixed_result(p, 4'd5, 20'd12);
    if ((action == 2 || action == 3) && e[819:816] == 4'h8) begin
      if (w.cleared[p]) e[703:576] = '0;
      if (pol_value[policy][0][15:8] == 8'd0) begin
        if (w.cleared[p]) e[711:704] = 8'd0;
        else if (w.hop_set[p]) e[711:704] = w.hop_value[p * 8 +: 8];
      end
    end
    return e;
  endfunction

  function automatic logic [1:0] state_mode(byte state);
    return state == 0 ? 2'b01 : (state == 2 ? 2'b10 : 2'b11);
  endfunction

  // Field groups allowed old (01), new (10) or either (11) during an
  // update: the whole line, or for a built encapsulation the rest, the
  // source address and the hop limit.
  function automatic logic [5:0] update_modes(int p, feed_t f);
    logic [63:0] meta;
    int action;
    int policy;
    logic [1:0] rest;
    logic [1:0] hop;
    meta = meta_of(f);
    action = action_of_meta(meta);
    policy = int'(meta[16:9]);
    if (action == 1) begin
      rest = state_mode(entry_state[p][meta[8:0]]);
      return {rest, rest, rest};
    end
    if (action == 2 || action == 3) begin
      if (policy_state[policy] == 2 && hop_state[p] == 2) hop = 2'b10;
      else if (policy_state[policy] == 0 && hop_state[p] == 0) hop = 2'b01;
      else hop = 2'b11;
      return {state_mode(policy_state[policy]), state_mode(source_state[p]), hop};
    end
    return 6'b111111;
  endfunction

  function automatic bit region_ok(logic [831:0] got, record_t r, logic [831:0] mask, logic [1:0] mode);
    return (mode[0] && ((got ^ r.a) & mask) == '0) || (mode[1] && ((got ^ r.b) & mask) == '0);
  endfunction

  function automatic bit result_ok(logic [831:0] got, record_t r);
    if (r.a == r.b) return got == r.a;
    if (r.a[819:816] != 4'h8 || r.b[819:816] != 4'h8) return region_ok(got, r, '1, r.modes[5:4]);
    return region_ok(got, r, ~(SA_MASK | HL_MASK), r.modes[5:4])
      && region_ok(got, r, SA_MASK, r.modes[3:2])
      && region_ok(got, r, HL_MASK, r.modes[1:0]);
  endfunction

  function automatic string fields(logic [831:0] line);
    return $sformatf("status %0d len %0d strip %0d adj %h", line[819:816], line[814:808], line[803:792],
                     line[787:768]);
  endfunction

  function automatic void report_mismatch(int p, record_t r, logic [831:0] got, int n);
    int byte_index;
    byte_index = -1;
    for (int i = 0; i < 96 && byte_index < 0; i++)
      if (got[767 - 8 * i -: 8] != r.a[767 - 8 * i -: 8]) byte_index = i;
    error($sformatf("pipe %0d case %s%s accepted at edge %0d, result at edge %0d: got %s, expected %s%s",
                    p, case_label(int'(r.id)), r.ovr ? $sformatf(" (meta %h)", r.meta) : "",
                    r.accepted, n, fields(got), fields(r.a),
                    r.a == r.b ? "" : $sformatf(" or %s", fields(r.b))));
    if (byte_index >= 0)
      $display("  data from byte %0d: got %h expected %h", byte_index,
               got[767 - 8 * byte_index -: 64], r.a[767 - 8 * byte_index -: 64]);
  endfunction

  // Core-side state
  int cyc = 0;
  int core_k = 0;
  int core_j = NEVER;
  realtime core_t_k = 0.5;
  realtime core_t_j = 0.0;
  bit exact_release = 1'b0;
  bit late_ok [PIPES];
  int core_resets = 0;

  feed_t   feed [PIPES][$];
  record_t board [PIPES][$];
  bit      offering [PIPES];
  feed_t   current [PIPES];
  int      gap_left [PIPES];
  int      gap_pct [PIPES];
  int      gap_max [PIPES];
  int      long_pct [PIPES];
  bit      loop_on [PIPES];
  int      loop_ids [PIPES][$];
  int      loop_pos [PIPES];

  int accepted [PIPES];
  int results [PIPES];
  int lost [PIPES];
  int max_latency = 0;
  int either_a = 0;
  int either_b = 0;
  int either_mixed = 0;
  int taken_at_release = 0;
  bit one_list_check = 1'b0;
  bit loose_results = 1'b0;
  int loose_count = 0;
  bit window_on = 1'b0;
  int window_accepted [PIPES];
  int window_lists [PIPES];
  int tw_guard_until [PIPES];
  bit tw_pending [PIPES];
  bit tw_carry [PIPES];

  int pending_key [$];
  int pending_at [$];

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      hdr_valid[p] = 1'b0;
      hdr_data[p] = '0;
      hdr_meta[p] = '0;
      late_ok[p] = 1'b0;
      offering[p] = 1'b0;
      current[p] = '0;
      gap_left[p] = 0;
      gap_pct[p] = 0;
      gap_max[p] = 1;
      long_pct[p] = 0;
      loop_on[p] = 1'b0;
      loop_pos[p] = 0;
      accepted[p] = 0;
      results[p] = 0;
      lost[p] = 0;
      window_accepted[p] = 0;
      window_lists[p] = 0;
      tw_guard_until[p] = -1;
      tw_pending[p] = 1'b0;
      tw_carry[p] = 1'b0;
    end
  end

  function automatic bit guarded(int p, int n);
    return tw_pending[p] || n <= tw_guard_until[p];
  endfunction

  function automatic int draw_gap(int p);
    if (long_pct[p] > 0 && rand_below(100) < long_pct[p]) return 8 + rand_below(24);
    if (gap_pct[p] > 0 && rand_below(100) < gap_pct[p]) return 1 + rand_below(gap_max[p]);
    return 0;
  endfunction

  // Update items
  function automatic int item_key(int kind, int p, int index);
    return (kind << 16) | (p << 12) | index;
  endfunction

  function automatic void set_item_state(int key, byte state);
    int kind;
    int p;
    int index;
    kind = key >> 16;
    p = (key >> 12) & 15;
    index = key & 12'hfff;
    case (kind)
      0: if (entry_state[p][index] < state) entry_state[p][index] = state;
      1: if (policy_state[index] < state) policy_state[index] = state;
      2: if (source_state[p] < state) source_state[p] = state;
      default: if (hop_state[p] < state) hop_state[p] = state;
    endcase
  endfunction

  function automatic void flush_in_flight();
    int total;
    total = 0;
    for (int p = 0; p < PIPES; p++) begin
      total += board[p].size();
      lost[p] += board[p].size();
      board[p].delete();
    end
    if (total > 0) $display("core reset at edge %0d discarded %0d headers in flight", core_k, total);
  endfunction

  function automatic void check_ready(int p, int n);
    if (n < 4) return;
    if (n >= core_k + 4 && n <= core_j + 3 && hdr_ready[p])
      error($sformatf("hdr%0d_ready is 1 in the cycle before edge %0d, in reset (k %0d, j %0d)", p, n, core_k,
                      core_j));
    if (!exact_release) return;
    if (n == core_j + 4 && hdr_valid[p]) begin
      checks++;
      if (hdr_ready[p]) taken_at_release++;
      if (!hdr_ready[p]) begin
        if (guarded(p, n)) late_ok[p] = 1'b1;
        else error($sformatf("pipe %0d: header offered after the reset was not accepted at edge j+4", p));
      end
    end
    if (n == core_j + 5) begin
      if (late_ok[p] && hdr_valid[p] && !hdr_ready[p])
        error($sformatf("pipe %0d: header not accepted at edge j+5 either", p));
      late_ok[p] = 1'b0;
    end
  endfunction

  function automatic void check_result(int p, int n, inout int lists_now);
    logic [831:0] got;
    record_t r;
    int latency;
    if (n < 5) return;
    got = {8'(p), 4'd0, rw_status[p], 1'b0, rw_len[p], 4'd0, rw_strip[p], 4'd0, rw_adj[p], rw_data[p]};
    if (!rw_valid[p]) begin
      if (rw_data[p] != '0 || rw_len[p] != '0 || rw_strip[p] != '0 || rw_status[p] != '0 || rw_adj[p] != '0)
        error($sformatf("pipe %0d: rw outputs not 0 while rw_valid is 0 (%s)", p, fields(got)));
      return;
    end
    if (n >= core_k + 5 && n <= core_j + 4) begin
      error($sformatf("rw%0d_valid is 1 in the cycle before edge %0d, in reset (k %0d)", p, n, core_k));
      return;
    end
    if (board[p].size() == 0) begin
      error($sformatf("pipe %0d: result at edge %0d with no header outstanding (%s)", p, n, fields(got)));
      return;
    end
    r = board[p].pop_front();
    results[p]++;
    if (r.loose) begin
      loose_count++;
      return;
    end
    compared++;
    if (!result_ok(got, r)) report_mismatch(p, r, got, n);
    else if (r.a != r.b) begin
      if (got == r.a) either_a++;
      else if (got == r.b) either_b++;
      else either_mixed++;
    end
    if (r.timed) begin
      latency = n - 1 - int'(r.accepted);
      if (latency > max_latency) max_latency = latency;
      check(latency == LATENCY, $sformatf("pipe %0d case %s: latency %0d cycles uncontended, not %0d", p,
                                          case_label(int'(r.id)), latency, LATENCY));
    end
    if (got[819:816] == 4'h8) begin
      lists_now++;
      if (window_on) window_lists[p]++;
    end
  endfunction

  function automatic void take_header(int p, int n);
    record_t r;
    if (n < 4 || !hdr_valid[p] || !hdr_ready[p]) return;
    r.id = current[p].id;
    r.ovr = current[p].ovr;
    r.timed = current[p].timed;
    r.loose = loose_results;
    r.meta = meta_of(current[p]);
    r.accepted = n;
    r.a = expected_in(world_a, p, current[p]);
    r.b = expected_in(world_b, p, current[p]);
    r.modes = update_mode ? update_modes(p, current[p]) : 6'b111111;
    board[p].push_back(r);
    accepted[p]++;
    if (window_on) window_accepted[p]++;
    offering[p] = 1'b0;
    gap_left[p] = draw_gap(p);
  endfunction

  task automatic offer_next(int p);
    feed_t f;
    if (loop_on[p] && loop_ids[p].size() > 0)
      while (feed[p].size() < 3) begin
        f = '0;
        f.id = 16'(loop_ids[p][loop_pos[p] % loop_ids[p].size()]);
        feed[p].push_back(f);
        loop_pos[p]++;
      end
    if (!offering[p]) begin
      if (gap_left[p] > 0) gap_left[p]--;
      else if (feed[p].size() > 0) begin
        current[p] = feed[p].pop_front();
        offering[p] = 1'b1;
      end
    end
    hdr_valid[p] <= offering[p];
    if (offering[p]) begin
      hdr_data[p] <= hdr_mem[current[p].id][767:0];
      hdr_meta[p] <= meta_of(current[p]);
    end else begin
      hdr_data[p] <= junk_window();
      hdr_meta[p] <= {rand32(), rand32()};
    end
  endtask

  always @(posedge clk) begin : core_side
    int n;
    int lists_now;
    n = cyc;
    if (n == core_k + 5) flush_in_flight();
    while (pending_at.size() > 0 && pending_at[0] <= n) begin
      set_item_state(pending_key[0], 2);
      void'(pending_key.pop_front());
      void'(pending_at.pop_front());
    end
    lists_now = 0;
    for (int p = 0; p < PIPES; p++) begin
      check_ready(p, n);
      check_result(p, n, lists_now);
      take_header(p, n);
      offer_next(p);
    end
    if (one_list_check) begin
      checks++;
      if (lists_now > 1) error($sformatf("%0d encapsulations built from lists in one cycle", lists_now));
    end
    cyc <= cyc + 1;
  end

  // Ring side
  int rcyc = 0;
  int ring_k = 0;
  int ring_j = NEVER;
  int ring_resets = 0;
  bit mon_valid = 1'b0;
  logic [95:0] mon_frame = '0;
  realtime mon_time = 0.0;
  int ring_dropped = 0;
  int ring_answers [4];

  initial for (int i = 0; i < 4; i++) ring_answers[i] = 0;

  function automatic bit core_busy_window(realtime t);
    return t > core_t_k + 4.0 * ring_period_ns + 0.05 && (core_j == NEVER || t <= core_t_j);
  endfunction

  function automatic void check_frame(logic [95:0] sent, logic [95:0] back, realtime t);
    int cls;
    logic [1:0] status;
    checks++;
    if (sent[95:92] != 4'd0) begin
      if (back != {sent[95:92] - 4'd1, sent[91:0]})
        error($sformatf("ring frame %h for another node came back as %h", sent, back));
      return;
    end
    if (sent[91:90] != REQUEST) begin
      if (back != sent) error($sformatf("ring frame %h (hop 0, answered) came back as %h", sent, back));
      return;
    end
    status = back[91:90];
    if (back[95:92] != 4'd0 || back[89:0] != sent[89:0] || status == REQUEST) begin
      error($sformatf("ring request %h came back as %h", sent, back));
      return;
    end
    ring_answers[status]++;
    cls = addr_class(sent[87:64]);
    if (cls == UNMAPPED && status == ACCEPTED)
      error($sformatf("ring request %h to an unmapped address was ACCEPTED", sent));
    if (cls != UNMAPPED && cls != COMMIT && status == REJECTED)
      error($sformatf("ring request %h to a mapped address was REJECTED", sent));
    if (cls != UNMAPPED && cls != COMMIT && status != BUSY && core_busy_window(t))
      error($sformatf("ring request %h answered %0d while the core is in reset", sent, status));
  endfunction

  always @(posedge ring_clk) begin : ring_side
    int m;
    m = rcyc;
    if (m >= 4) begin
      if (m >= ring_k + 4 && m <= ring_j + 3 && ring_out_valid)
        error($sformatf("ring_out_valid is 1 before ring edge %0d, in ring reset", m));
      else if (mon_valid) begin
        if (ring_out_valid) check_frame(mon_frame, ring_out_frame, mon_time);
        else if (m - 1 >= ring_k + 3 && m - 1 <= ring_j + 2) ring_dropped++;
        else error($sformatf("ring frame %h sampled at ring edge %0d did not come back", mon_frame, m - 1));
      end else if (ring_out_valid) begin
        error($sformatf("ring_out_valid is 1 before ring edge %0d with no frame sent", m));
      end
    end
    mon_valid <= ring_in_valid;
    mon_frame <= ring_in_frame;
    mon_time <= $realtime;
    rcyc <= rcyc + 1;
  end

  // Ring master
  bit ring_lock = 1'b0;
  int ring_sent = 0;
  int ring_busy = 0;
  int ring_lost = 0;

  function automatic int ring_edge_after(realtime t);
    int m;
    m = $rtoi($floor((t - ring_phase_ns) / ring_period_ns)) + 1;
    if (m < 0) m = 0;
    while (ring_edge_time(m) <= t + 0.001) m++;
    while (m > 0 && ring_edge_time(m - 1) > t + 0.001) m--;
    return m;
  endfunction

  // Ring inputs change at the falling edge, or at once when now is set, so
  // that they never race the node's sampling edge. The outcome is the
  // returned status, or LOST.
  task automatic ring_xfer(input logic [95:0] frame, input bit now, output int outcome);
    if (!now) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = frame;
    ring_sent++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_frame = {rand32(), rand32(), rand32()};
    @(posedge ring_clk);
    outcome = ring_out_valid ? int'(ring_out_frame[91:90]) : LOST;
  endtask

  task automatic ring_take();
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_give();
    ring_lock = 1'b0;
  endtask

  task automatic ring_frame(input logic [95:0] frame, output int outcome);
    ring_take();
    ring_xfer(frame, 1'b0, outcome);
    ring_give();
  endtask

  // A frame that the node samples at ring edge target
  task automatic ring_xfer_at(input logic [95:0] frame, input int target, output int outcome);
    ring_take();
    wait_until(ring_edge_time(target - 1) + 0.25);
    outcome = LOST;
    if ($realtime < ring_edge_time(target) - 0.5 * ring_period_ns) ring_xfer(frame, 1'b0, outcome);
    else if ($realtime < ring_edge_time(target) - 0.25) ring_xfer(frame, 1'b1, outcome);
    else error($sformatf("missed ring edge %0d for frame %h", target, frame));
    ring_give();
  endtask

  function automatic void note_answer(logic [23:0] addr, logic [63:0] data, int answer);
    int cls;
    int policy;
    int word;
    bit full;
    cls = addr_class(addr);
    policy = int'(addr[10:3]);
    word = int'(addr[2:0]);
    checks++;
    case (cls)
      UNMAPPED: if (answer != REJECTED) error($sformatf("write to unmapped %h answered %0d", addr, answer));
      STORE_WORD: begin
        if (answer != ACCEPTED) error($sformatf("staging word %h answered %0d", addr, answer));
        else begin
          if (policy != stage_policy) begin
            stage_policy = policy;
            stage_mask = '0;
          end
          stage_mask[word] = 1'b1;
          stage_word[word] = data;
        end
      end
      COMMIT: begin
        full = policy == stage_policy && stage_mask == 7'h7f;
        if (mask_known && answer != (full ? ACCEPTED : REJECTED))
          error($sformatf("commit of policy %0d answered %0d with staging %0d mask %b", policy, answer,
                          stage_policy, stage_mask));
        if (answer == ACCEPTED) begin
          for (int w = 0; w < 7; w++) pol_value[policy][w] = stage_word[w];
          pol_known[policy] = 1'b1;
        end
        stage_mask = '0;
        if (disturb == 0) mask_known = 1'b1;
      end
      default: if (answer != ACCEPTED) error($sformatf("write to %h answered %0d", addr, answer));
    endcase
  endfunction

  // Write resent until answered
  task automatic ring_write_frame(input logic [95:0] frame, output int answer);
    int tries;
    int cls;
    logic [23:0] addr;
    addr = frame[87:64];
    cls = addr_class(addr);
    ring_take();
    if (cls == SID_ENTRY)
      for (int p = 0; p < PIPES; p++) if (targets_pipe(addr, p)) tw_pending[p] = 1'b1;
    tries = 0;
    answer = LOST;
    while (tries < 600) begin
      ring_xfer(frame, 1'b0, answer);
      tries++;
      if (answer == BUSY) ring_busy++;
      else if (answer == LOST) ring_lost++;
      else break;
    end
    if (answer == BUSY || answer == LOST) error($sformatf("ring write %h never answered", frame));
    else note_answer(addr, frame[63:0], answer);
    if (cls == SID_ENTRY)
      for (int p = 0; p < PIPES; p++)
        if (targets_pipe(addr, p)) begin
          tw_pending[p] = 1'b0;
          tw_guard_until[p] = cyc + SETTLE + 8;
        end
    ring_give();
  endtask

  task automatic ring_write(input logic [23:0] addr, input logic [63:0] data, output int answer);
    ring_write_frame({4'd0, REQUEST, 2'b00, addr, data}, answer);
  endtask

  function automatic void note_entry(logic [23:0] addr, logic [63:0] data);
    for (int p = 0; p < PIPES; p++)
      if (targets_pipe(addr, p)) begin
        sid_value[p][addr[8:0]] = data;
        sid_known[p][addr[8:0]] = 1'b1;
      end
  endfunction

  task automatic commit_policy(int policy);
    int answer;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_write(store_addr(policy, 7), {rand32(), rand32()}, answer);
      if (answer == ACCEPTED) return;
      // Restage after a reset cleared the mask
      for (int w = 0; w < 7; w++) begin
        if (!want_known[policy][w]) error($sformatf("policy %0d word %0d was never staged", policy, w));
        ring_write(store_addr(policy, w), want_word[policy][w], answer);
      end
    end
    error($sformatf("policy %0d was never committed", policy));
  endtask

  task automatic apply_write(logic [87:0] w);
    logic [23:0] addr;
    logic [63:0] data;
    int answer;
    addr = w[87:64];
    data = w[63:0];
    case (addr_class(addr))
      STORE_WORD: begin
        want_word[addr[10:3]][addr[2:0]] = data;
        want_known[addr[10:3]][addr[2:0]] = 1'b1;
        ring_write(addr, data, answer);
      end
      COMMIT: commit_policy(int'(addr[10:3]));
      SID_ENTRY: begin
        ring_write(addr, data, answer);
        note_entry(addr, data);
      end
      PIPE_REGISTER: begin
        ring_write(addr, data, answer);
        for (int p = 0; p < PIPES; p++)
          if (targets_pipe(addr, p)) begin
            reg_value[p][addr[1:0]] = data;
            reg_known[p][addr[1:0]] = 1'b1;
          end
      end
      default: ring_write(addr, data, answer);
    endcase
  endtask

  task automatic apply_config(int bank);
    for (int i = 0; i < cfg_count[bank]; i++) apply_write(cfg_mem[bank * WBANK + i]);
  endtask

  // Resets
  task automatic core_reset_pulse(realtime hold_ns, bit exact);
    #(safe_delay($realtime));
    rst_n = 1'b0;
    core_k = cyc;
    core_t_k = clk_edge_time(cyc);
    core_j = NEVER;
    exact_release = exact;
    world_a.cleared = '1;
    world_b.cleared = '1;
    world_a.hop_set = '0;
    world_b.hop_set = '0;
    mask_known = 1'b0;
    disturb++;
    core_resets++;
    for (int p = 0; p < PIPES; p++) tw_carry[p] = guarded(p, cyc);
    #(hold_ns);
    #(safe_delay($realtime));
    rst_n = 1'b1;
    core_j = cyc;
    core_t_j = clk_edge_time(cyc);
    for (int p = 0; p < PIPES; p++)
      if (tw_carry[p] && tw_guard_until[p] < core_j + 4 + SETTLE + 8) tw_guard_until[p] = core_j + 4 + SETTLE + 8;
    $display("core reset: edges k %0d, j %0d (%0.3f to %0.3f ns)", core_k, core_j, core_t_k, core_t_j);
    fork
      begin
        wait_until(clk_edge_time(core_j + 3) + 10.0 * ring_period_ns);
        disturb--;
      end
    join_none
  endtask

  task automatic ring_reset_pulse(realtime hold_ns);
    #(safe_delay($realtime));
    ring_rst_n = 1'b0;
    ring_k = rcyc;
    ring_j = NEVER;
    mask_known = 1'b0;
    disturb++;
    ring_resets++;
    #(hold_ns);
    #(safe_delay($realtime));
    ring_rst_n = 1'b1;
    ring_j = rcyc;
    $display("ring reset: ring edges k %0d, j %0d", ring_k, ring_j);
    fork
      begin
        wait_until(ring_edge_time(ring_j + 2) + 10.0 * ring_period_ns);
        disturb--;
      end
    join_none
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Only final values are written, so that no result sees an intermediate
  // one. A value that all four pipes share goes out once, by broadcast.
  task automatic write_register(int number);
    int answer;
    bit uniform;
    uniform = 1'b1;
    for (int p = 0; p < PIPES; p++)
      if (!reg_known[p][number] || reg_value[p][number] != reg_value[0][number]) uniform = 1'b0;
    if (uniform) ring_write(reg_addr(7, number), reg_value[0][number], answer);
    else
      for (int p = 0; p < PIPES; p++)
        if (reg_known[p][number]) ring_write(reg_addr(p + 1, number), reg_value[p][number], answer);
  endtask

  task automatic write_entry(int sid);
    int answer;
    bit uniform;
    uniform = 1'b1;
    for (int p = 0; p < PIPES; p++)
      if (!sid_known[p][sid] || sid_value[p][sid] != sid_value[0][sid]) uniform = 1'b0;
    if (uniform) ring_write(sid_addr(7, sid), sid_value[0][sid], answer);
    else
      for (int p = 0; p < PIPES; p++)
        if (sid_known[p][sid]) ring_write(sid_addr(p + 1, sid), sid_value[p][sid], answer);
  endtask

  task automatic restore_registers();
    world_b.cleared = '0;
    wait_cycles(MARGIN);
    for (int r = 0; r < 3; r++) write_register(r);
  endtask

  task automatic settle();
    wait_cycles(SETTLE + 4);
    world_a = world_b;
  endtask

  // Traffic control
  function automatic bit pipes_busy();
    for (int p = 0; p < PIPES; p++)
      if (feed[p].size() > 0 || offering[p] || board[p].size() > 0 || loop_on[p]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain();
    int start;
    for (int p = 0; p < PIPES; p++) loop_on[p] = 1'b0;
    start = cyc;
    while (pipes_busy()) begin
      @(posedge clk);
      if (cyc - start > 6000) begin
        error("watchdog: headers did not drain");
        for (int p = 0; p < PIPES; p++)
          $display("  pipe %0d: %0d to offer, offering %0d, %0d outstanding", p, feed[p].size(), offering[p],
                   board[p].size());
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic set_gaps(int pct, int max_gap, int long_gap);
    for (int p = 0; p < PIPES; p++) begin
      gap_pct[p] = pct;
      gap_max[p] = max_gap;
      long_pct[p] = long_gap;
    end
  endtask

  // Header kinds
  function automatic bit kind_match(int id, int kind);
    if (kind == 1) return builds_list(id);
    if (kind == 2) return file_action(id) == 2 || file_action(id) == 3;
    return 1'b1;
  endfunction

  task automatic start_loop(int p, int bank, int kind);
    loop_on[p] = 1'b0;
    feed[p].delete();
    loop_ids[p].delete();
    for (int i = 0; i < pipe_list[bank][p].size(); i++)
      if (kind_match(pipe_list[bank][p][i], kind)) loop_ids[p].push_back(pipe_list[bank][p][i]);
    if (loop_ids[p].size() == 0) error($sformatf("set %s has no headers of kind %0d for pipe %0d", set_name[bank],
                                                  kind, p));
    loop_pos[p] = 0;
    loop_on[p] = loop_ids[p].size() > 0;
  endtask

  task automatic start_loops(int bank, int kind);
    for (int p = 0; p < PIPES; p++) start_loop(p, bank, kind);
  endtask

  task automatic feed_list(int p, int bank);
    feed_t f;
    for (int i = 0; i < pipe_list[bank][p].size(); i++) begin
      f = '0;
      f.id = 16'(pipe_list[bank][p][i]);
      feed[p].push_back(f);
    end
  endtask

  // Every looping pipe once through its list
  task automatic wait_loops_wrapped();
    int target [PIPES];
    bit done;
    int start;
    for (int p = 0; p < PIPES; p++) target[p] = loop_pos[p] + loop_ids[p].size() + 3;
    start = cyc;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int p = 0; p < PIPES; p++) if (loop_on[p] && loop_pos[p] < target[p]) done = 1'b0;
      if (cyc - start > 40000) begin
        error("watchdog: looping traffic stalled");
        done = 1'b1;
      end
    end
  endtask

  function automatic feed_t probe(int id, logic [63:0] meta);
    feed_t f;
    f = '0;
    f.id = 16'(id);
    f.ovr = 1'b1;
    f.meta = meta;
    return f;
  endfunction

  function automatic int find_header(int bank, int p, int kind, int skip);
    for (int i = 0; i < pipe_list[bank][p].size(); i++) begin
      int id;
      id = pipe_list[bank][p][i];
      if ((kind == 0 && shows_entry(id)) || (kind == 1 && builds_list(id))) begin
        if (skip == 0) return id;
        skip--;
      end
    end
    return -1;
  endfunction

  // Power-up
  task automatic bench_start(string set0, string set1, bit with_update, realtime hold_ns, realtime ring_lag_ns);
    load_set(0, set0, with_update);
    if (set1 != "") load_set(1, set1, 1'b0);
    wait_until(hold_ns);
    #(safe_delay($realtime));
    rst_n = 1'b1;
    core_j = cyc;
    core_t_j = clk_edge_time(cyc);
    #(ring_lag_ns);
    #(safe_delay($realtime));
    ring_rst_n = 1'b1;
    ring_j = rcyc;
    $display("power-up reset released at core edge %0d, ring edge %0d; ring phase %0.3f ns", core_j, ring_j,
             ring_phase_ns);
    apply_config(0);
    wait_cycles(SETTLE + MARGIN);
  endtask

  // Pass-through frames
  task automatic pass_through(int count);
    logic [95:0] f;
    int outcome;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = cfg_count[0] > 0 ? rand_below(cfg_count[0]) : 0;
      if (rand_below(2) == 0) begin
        f = {rand32(), rand32(), rand32()};
        f[95:92] = 4'(1 + rand_below(15));
        if (rand_below(2) == 0) f[87:64] = cfg_mem[pick][87:64];
      end else begin
        f = {4'd0, 2'(1 + rand_below(3)), 2'(rand_below(4)), cfg_mem[pick][87:64], 64'd0};
      end
      ring_frame(f, outcome);
    end
  endtask

  // Idempotent table rewrite
  task automatic rewrite_tables(int pass_every);
    int answer;
    int count;
    count = 0;
    for (int sid = 0; sid < 512; sid++) begin
      bit any;
      any = 1'b0;
      for (int p = 0; p < PIPES; p++) any |= sid_known[p][sid];
      if (any) begin
        write_entry(sid);
        count++;
        if (pass_every > 0 && count % pass_every == 0) pass_through(1);
      end
    end
    for (int r = 0; r < 3; r++) write_register(r);
    for (int q = 0; q < 256; q++)
      if (pol_known[q]) begin
        for (int w = 0; w < 7; w++) begin
          want_word[q][w] = pol_value[q][w];
          want_known[q][w] = 1'b1;
          ring_write(store_addr(q, w), pol_value[q][w], answer);
        end
        commit_policy(q);
        count++;
        if (pass_every > 0 && count % pass_every == 0) pass_through(1);
      end
  endtask

  // Entry toggle, configured or invalid
  task automatic toggle_entry(int p, int sid, bit broadcast, output logic [95:0] frame);
    logic [63:0] value;
    bit uniform;
    bit now_invalid;
    uniform = broadcast;
    for (int q = 0; q < PIPES; q++)
      if (!sid_known[q][sid] || sid_value[q][sid] != sid_value[p][sid]
          || world_b.invalid[q * 512 + sid] != world_b.invalid[p * 512 + sid]) uniform = 1'b0;
    now_invalid = !world_b.invalid[p * 512 + sid];
    value = now_invalid ? 64'd0 : sid_value[p][sid];
    for (int q = 0; q < PIPES; q++) if (q == p || uniform) world_b.invalid[q * 512 + sid] = now_invalid;
    frame = {4'd0, REQUEST, 2'b00, sid_addr(uniform ? 7 : p + 1, sid), value};
  endtask

  // Tests
  task automatic test_directed();
    bench_start("directed", "", 1'b0, 40.0 + real'(rand_below(8)), 3.0);
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();
    set_gaps(35, 3, 2);
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();
  endtask

  task automatic test_random();
    bench_start("random", "", 1'b0, 40.0 + real'(rand_below(8)), 5.0);
    set_gaps(40, 4, 4);
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    fork
      rewrite_tables(3);
      begin
        wait_cycles(200);
        pass_through(30);
      end
    join
    drain();
  endtask

  task automatic test_encap();
    bench_start("encap", "", 1'b0, 40.0 + real'(rand_below(8)), 2.0);
    one_list_check = 1'b1;
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();
    one_list_check = 1'b0;
  endtask

  task automatic latency_part(int bank);
    feed_t f;
    bit seen [8];
    int id;
    for (int a = 0; a < 8; a++) seen[a] = 1'b0;
    for (int i = 0; i < pipe_list[bank][0].size(); i++) begin
      id = pipe_list[bank][0][i];
      if (!seen[file_action(id)]) begin
        seen[file_action(id)] = 1'b1;
        f = '0;
        f.id = 16'(id);
        f.timed = 1'b1;
        feed[0].push_back(f);
        wait_cycles(24);
      end
    end
    for (int a = 0; a < 8; a++) timed_actions[a] |= seen[a];
  endtask

  bit timed_actions [8];
  initial for (int a = 0; a < 8; a++) timed_actions[a] = 1'b0;

  task automatic test_workload();
    int start;
    int cycles;
    int worst;
    int lists;
    int most;
    int fewest;
    bit same;
    feed_t f;
    bench_start("workload", "encap", 1'b0, 40.0 + real'(rand_below(8)), 1.0);

    // Uncontended latency
    latency_part(0);
    drain();

    // Throughput
    start_loops(0, 0);
    wait_cycles(40);
    for (int p = 0; p < PIPES; p++) window_accepted[p] = 0;
    window_on = 1'b1;
    start = cyc;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_cycles(window_cycles);
    window_on = 1'b0;
    cycles = cyc - start;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    worst = NEVER;
    for (int p = 0; p < PIPES; p++) begin
      $display("pipe %0d accepted %0d headers in %0d cycles", p, window_accepted[p], cycles);
      if (window_accepted[p] * 1000 / cycles < worst) worst = window_accepted[p] * 1000 / cycles;
    end
    $display("FIGURE hdr_per_kcycle %0d", worst);
    for (int p = 0; p < PIPES; p++)
      check(window_accepted[p] == cycles, $sformatf("pipe %0d did not take a header in every cycle", p));
    drain();

    // Encapsulating load
    same = cfg_count[0] == cfg_count[1];
    for (int i = 0; i < cfg_count[0] && same; i++) same = cfg_mem[i] == cfg_mem[WBANK + i];
    if (!same) begin
      for (int i = 0; i < cfg_count[1]; i++) apply_write(cfg_mem[WBANK + i]);
      wait_cycles(SETTLE + MARGIN);
    end
    latency_part(1);
    drain();
    f = '0;
    f.id = 16'(pipe_list[0][0][0]);
    f.timed = 1'b1;
    f.ovr = 1'b1;
    f.meta = file_meta(pipe_list[0][0][0]);
    for (int a = 4; a < 8; a++)
      if (!timed_actions[a]) begin
        f.meta[19:17] = 3'(a);
        feed[0].push_back(f);
        timed_actions[a] = 1'b1;
        wait_cycles(24);
      end
    drain();
    for (int a = 0; a < 5; a++)
      check(timed_actions[a], $sformatf("no header of action %0d for the latency part", a));
    $display("FIGURE latency_cycles %0d", max_latency);

    start_loops(1, 1);
    one_list_check = 1'b1;
    wait_cycles(60);
    for (int p = 0; p < PIPES; p++) window_lists[p] = 0;
    window_on = 1'b1;
    start = cyc;
    wait_cycles(window_cycles);
    window_on = 1'b0;
    cycles = cyc - start;
    lists = 0;
    most = 0;
    fewest = NEVER;
    for (int p = 0; p < PIPES; p++) begin
      lists += window_lists[p];
      if (window_lists[p] > most) most = window_lists[p];
      if (window_lists[p] < fewest) fewest = window_lists[p];
    end
    $display("encapsulations built per pipe: %0d %0d %0d %0d in %0d cycles", window_lists[0], window_lists[1],
             window_lists[2], window_lists[3], cycles);
    $display("FIGURE encap_per_kcycle %0d", lists * 1000 / cycles);
    check(most - fewest <= 2, "the store does not share lists evenly among the pipes");
    check(fewest >= cycles / 4 - 2, "a pipe got fewer than one list every four cycles");
    drain();
    one_list_check = 1'b0;
  endtask

  function automatic void update_keys(input logic [23:0] addr, ref int keys [$]);
    keys.delete();
    case (addr_class(addr))
      SID_ENTRY: for (int p = 0; p < PIPES; p++) if (targets_pipe(addr, p)) keys.push_back(item_key(0, p, addr[8:0]));
      COMMIT: keys.push_back(item_key(1, 0, addr[10:3]));
      PIPE_REGISTER:
        for (int p = 0; p < PIPES; p++)
          if (targets_pipe(addr, p) && addr[1:0] != 2'd0) keys.push_back(item_key(addr[1:0] == 2'd1 ? 2 : 3, p, 0));
      default: ;
    endcase
  endfunction

  task automatic test_update();
    int keys [$];
    int answer;
    int target;
    logic [7:0] value;
    bench_start("update", "", 1'b1, 40.0 + real'(rand_below(8)), 4.0);
    set_gaps(20, 2, 0);
    start_loops(0, 0);
    wait_loops_wrapped();

    // Update in mid-traffic
    update_mode = 1'b1;
    world_b.new_tables = 1'b1;
    for (int i = 0; i < upd_count; i++) begin
      update_keys(upd_mem[i][87:64], keys);
      for (int k = 0; k < keys.size(); k++) set_item_state(keys[k], 1);
      if (keys.size() > 0) wait_cycles(MARGIN);
      apply_write(upd_mem[i]);
      for (int k = 0; k < keys.size(); k++) begin
        pending_key.push_back(keys[k]);
        pending_at.push_back(cyc + SETTLE);
      end
    end
    settle();
    update_mode = 1'b0;
    wait_loops_wrapped();

    // Default hop limit
    for (int step = 0; step < 2; step++) begin
      target = step == 0 ? 1 + rand_below(PIPES) : 7;
      value = 8'(8'h21 + step * 8'h32);
      for (int p = 0; p < PIPES; p++)
        if (target == 7 || target == p + 1) begin
          world_b.hop_set[p] = 1'b1;
          world_b.hop_value[p * 8 +: 8] = value;
        end
      wait_cycles(MARGIN);
      ring_write(reg_addr(target, 2), {56'd0, value}, answer);
      settle();
      wait_loops_wrapped();
    end
    drain();
  endtask

  // Order-free rewrites
  function automatic void idempotent_frames(ref logic [95:0] frames [$], input int per_pipe_entries);
    int taken;
    frames.delete();
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < 3; r++)
        if (reg_known[p][r]) frames.push_back({4'd0, REQUEST, 2'b00, reg_addr(p + 1, r), reg_value[p][r]});
      taken = 0;
      for (int sid = 0; sid < 512 && taken < per_pipe_entries; sid++)
        if (sid_known[p][sid]) begin
          frames.push_back({4'd0, REQUEST, 2'b00, sid_addr(p + 1, sid), sid_value[p][sid]});
          taken++;
        end
    end
  endfunction

  task automatic test_commit();
    int answer;
    int policy;
    int spare;
    int user [PIPES];
    int busy_count;
    logic [95:0] burst [$];
    int outcome_of [$];
    logic [63:0] meta;
    bench_start("random", "", 1'b0, 40.0 + real'(rand_below(8)), 6.0);

    // Fetching traffic
    set_gaps(30, 3, 0);
    for (int p = 0; p < PIPES; p++) start_loop(p, 0, 2);
    policy = -1;
    for (int p = 0; p < PIPES && policy < 0; p++) begin
      user[p] = find_header(0, p, 1, 0);
      if (user[p] >= 0) policy = int'(file_meta(user[p])[16:9]);
    end
    check(policy >= 0 && pol_known[policy], "no encapsulating header to fetch with");
    if (policy < 0) return;
    for (int p = 0; p < PIPES; p++) begin
      user[p] = -1;
      for (int i = 0; i < loop_ids[p].size() && user[p] < 0; i++)
        if (builds_list(loop_ids[p][i]) && int'(file_meta(loop_ids[p][i])[16:9]) == policy) user[p] = loop_ids[p][i];
    end
    spare = -1;
    for (int q = 255; q >= 0 && spare < 0; q--) if (!pol_known[q] && !want_known[q][0]) spare = q;
    check(spare >= 0, "no unused policy number");
    if (spare < 0) return;
    $display("commit checks on policy %0d, copy to spare policy %0d", policy, spare);
    wait_cycles(100);

    // Pass-through frames
    pass_through(40);

    // Reserved bits
    for (int r = 1; r < 4; r++)
      ring_write_frame({4'd0, REQUEST, 2'(r), reg_addr(1, 2), reg_value[0][2]}, answer);

    // Unmapped addresses
    for (int t = 5; t < 16; t++) if (t != 7) ring_write({4'(t), cfg_mem[0][83:64]}, 64'd0, answer);
    for (int b = 10; b < 20; b++) begin
      ring_write(sid_addr(1, 3) | (24'd1 << b), 64'd0, answer);
      ring_write(reg_addr(7, 2) | (24'd1 << b), 64'd0, answer);
    end
    for (int b = 11; b < 20; b++) ring_write(store_addr(policy, 7) | (24'd1 << b), 64'd0, answer);
    for (int t = 1; t < 8; t++) if (t <= 4 || t == 7) ring_write(reg_addr(t, 3), 64'd0, answer);

    // Commit with a word missing
    ring_write(store_addr(policy, 7), 64'd0, answer);
    for (int missing = 0; missing < 7; missing++) begin
      for (int w = 0; w < 7; w++)
        if (w != missing) ring_write(store_addr(policy, w), ~pol_value[policy][w], answer);
      ring_write(store_addr(policy, 7), 64'd0, answer);
      wait_cycles(30);
    end

    // Word for another policy
    for (int w = 0; w < 7; w++) ring_write(store_addr(policy, w), ~pol_value[policy][w], answer);
    ring_write(store_addr(spare, 3), pol_value[policy][3], answer);
    ring_write(store_addr(policy, 7), 64'd0, answer);
    ring_write(store_addr(spare, 7), 64'd0, answer);
    for (int w = 0; w < 7; w++) ring_write(store_addr(policy, w), ~pol_value[policy][w], answer);
    ring_write(store_addr(spare, 3), pol_value[policy][3], answer);
    for (int w = 0; w < 7; w++) if (w != 3) ring_write(store_addr(spare, w), pol_value[policy][w], answer);
    ring_write(store_addr(spare, 7), 64'd0, answer);
    check(pol_known[spare], "the spare policy was not committed");

    // Commit of another policy
    for (int w = 0; w < 7; w++) ring_write(store_addr(policy, w), pol_value[policy][w], answer);
    ring_write(store_addr(spare, 7), 64'd0, answer);
    ring_write(store_addr(policy, 7), 64'd0, answer);
    for (int w = 0; w < 7; w++) ring_write(store_addr(policy, w), pol_value[policy][w], answer);
    ring_write(store_addr(policy, 7), 64'd0, answer);
    ring_write(store_addr(policy, 7), 64'd0, answer);
    wait_cycles(SETTLE + 4);

    // Fetch of the copied list
    for (int p = 0; p < PIPES; p++)
      if (user[p] >= 0) begin
        meta = file_meta(user[p]);
        meta[16:9] = 8'(spare);
        for (int i = 0; i < 3; i++) feed[p].push_front(probe(user[p], meta));
      end
    wait_cycles(60);

    // Back-to-back frames
    idempotent_frames(burst, 2);
    ring_take();
    outcome_of.delete();
    @(negedge ring_clk);
    for (int i = 0; i < burst.size(); i++) begin
      ring_in_valid = 1'b1;
      ring_in_frame = burst[i];
      ring_sent++;
      @(posedge ring_clk);
      if (i > 0) outcome_of.push_back(ring_out_valid ? int'(ring_out_frame[91:90]) : LOST);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    outcome_of.push_back(ring_out_valid ? int'(ring_out_frame[91:90]) : LOST);
    ring_give();
    busy_count = 0;
    for (int i = 0; i < burst.size(); i++) begin
      if (outcome_of[i] == BUSY) begin
        busy_count++;
        ring_write_frame(burst[i], answer);
      end else begin
        note_answer(burst[i][87:64], burst[i][63:0], outcome_of[i]);
      end
    end
    $display("back-to-back burst of %0d frames: %0d answered BUSY", burst.size(), busy_count);
    check(busy_count > 0, "no BUSY answer to back-to-back frames");
    wait_cycles(SETTLE);
    drain();
  endtask

  // Write sampled four ring edges on, reset at an offset
  task automatic held_write(logic [95:0] frame, realtime offset_ns, bit core, realtime hold_ns, bit exact,
                            output int outcome);
    int target;
    logic [23:0] addr;
    addr = frame[87:64];
    target = ring_edge_after($realtime) + 4;
    outcome = LOST;
    if (addr_class(addr) == SID_ENTRY)
      for (int p = 0; p < PIPES; p++) if (targets_pipe(addr, p)) tw_pending[p] = 1'b1;
    fork
      ring_xfer_at(frame, target, outcome);
      begin
        wait_until(ring_edge_time(target) + offset_ns);
        if (core) core_reset_pulse(hold_ns, exact);
        else ring_reset_pulse(hold_ns);
      end
    join
    $display("write %h sampled at ring edge %0d (%0.3f ns), reset %0.2f ns from it: answer %0d", frame, target,
             ring_edge_time(target), offset_ns, outcome);
    if (outcome != LOST && outcome != BUSY) note_answer(addr, frame[63:0], outcome);
    if (addr_class(addr) == SID_ENTRY)
      for (int p = 0; p < PIPES; p++)
        if (targets_pipe(addr, p)) begin
          tw_pending[p] = 1'b0;
          if (tw_guard_until[p] < cyc + SETTLE + 8) tw_guard_until[p] = cyc + SETTLE + 8;
        end
  endtask

  task automatic finish_write(logic [95:0] frame, int outcome);
    int answer;
    if (outcome != ACCEPTED) ring_write_frame(frame, answer);
  endtask

  task automatic probe_entry(int p, int id, int sid, int count);
    logic [63:0] meta;
    meta = file_meta(id);
    meta[8:0] = 9'(sid);
    for (int i = 0; i < count; i++) feed[p].push_front(probe(id, meta));
  endtask

  int probe_pipe = 1;
  int probe_id = -1;
  int probe_sid = 0;

  task automatic pick_probe();
    probe_id = -1;
    for (int k = 0; k < PIPES && probe_id < 0; k++) begin
      probe_pipe = (1 + k) % PIPES;
      probe_id = find_header(0, probe_pipe, 0, 0);
    end
    check(probe_id >= 0, "no endpoint header to probe entries with");
    if (probe_id >= 0) probe_sid = int'(file_meta(probe_id)[8:0]);
  endtask

  function automatic logic [95:0] staging_frame();
    for (int i = 0; i < cfg_count[0]; i++)
      if (addr_class(cfg_mem[i][87:64]) == STORE_WORD) return {4'd0, REQUEST, 2'b00, cfg_mem[i]};
    return {4'd0, REQUEST, 2'b00, reg_addr(1, 2), reg_value[0][2]};
  endfunction

  // First ring frame after a core reset
  task automatic first_frame_after_core_reset(logic [95:0] frame);
    int answer;
    ring_xfer_at(frame, ring_edge_after(clk_edge_time(core_j + 3)), answer);
    checks++;
    if (answer == LOST) error("frame in the first ring cycle after the core reset did not come back");
    else if (answer == BUSY) ring_write_frame(frame, answer);
    else note_answer(frame[87:64], frame[63:0], answer);
  endtask

  task automatic test_core_reset();
    logic [95:0] frame;
    int outcome;
    bench_start("random", "", 1'b0, 40.0 + real'(rand_below(8)), 2.5);
    pick_probe();
    if (probe_id < 0) return;
    start_loops(0, 0);
    wait_cycles(150);

    // Reset with a held write
    toggle_entry(probe_pipe, probe_sid, 1'b0, frame);
    wait_cycles(MARGIN);
    held_write(frame, -0.35, 1'b1, 40.0, 1'b1, outcome);
    first_frame_after_core_reset(staging_frame());
    restore_registers();
    finish_write(frame, outcome);
    settle();
    probe_entry(probe_pipe, probe_id, probe_sid, 3);
    wait_cycles(80);
    toggle_entry(probe_pipe, probe_sid, 1'b0, frame);
    wait_cycles(MARGIN);
    ring_write_frame(frame, outcome);
    settle();
    probe_entry(probe_pipe, probe_id, probe_sid, 3);
    wait_cycles(80);

    // Reset during the longest stall
    start_loops(0, 2);
    wait_cycles(60);
    fork
      core_reset_pulse(40.0, 1'b1);
      begin
        int answer;
        wait_cycles(3);
        for (int i = 0; i < 6; i++) ring_write_frame(staging_frame(), answer);
      end
    join
    restore_registers();
    settle();
    start_loops(0, 0);
    wait_cycles(200);
    drain();
    check(taken_at_release > 0, "no header was offered at edge j+4");
  endtask

  task automatic test_ring_reset();
    logic [95:0] frame;
    int outcome;
    int answer;
    bench_start("random", "", 1'b0, 40.0 + real'(rand_below(8)), 7.0);
    pick_probe();
    if (probe_id < 0) return;
    set_gaps(30, 3, 2);
    start_loops(0, 0);
    wait_cycles(100);

    // Reset during a restage
    fork
      rewrite_tables(4);
      begin
        wait ($countones(stage_mask) >= 3);
        wait_until($realtime + 1.3);
        ring_reset_pulse(40.0);
      end
    join

    // Writes around the reset
    for (int d = -3; d <= 1; d++) begin
      toggle_entry(probe_pipe, probe_sid, d == 0, frame);
      wait_cycles(MARGIN);
      held_write(frame, real'(d) * ring_period_ns - 1.0, 1'b0, 40.0, 1'b0, outcome);
      ring_xfer_at(outcome == ACCEPTED ? {4'd3, frame[91:0]} : frame, ring_j + 3, answer);
      checks++;
      if (answer == LOST) error("frame sampled at ring edge j+3 did not come back");
      else if (outcome != ACCEPTED && answer != BUSY) begin
        note_answer(frame[87:64], frame[63:0], answer);
        outcome = ACCEPTED;
      end
      finish_write(frame, outcome);
      settle();
      probe_entry(probe_pipe, probe_id, probe_sid, 3);
      wait_cycles(40);
    end
    if (world_a.invalid[probe_pipe * 512 + probe_sid]) begin
      toggle_entry(probe_pipe, probe_sid, 1'b0, frame);
      wait_cycles(MARGIN);
      ring_write_frame(frame, answer);
      settle();
    end
    drain();
  endtask

  task automatic test_reset_min();
    logic [95:0] frame;
    int outcome;
    bench_start("random", "", 1'b0, 32.0, 0.0);
    pick_probe();
    if (probe_id < 0) return;
    set_gaps(30, 3, 2);
    start_loops(0, 0);
    wait_cycles(150);

    // Each reset alone, then both
    core_reset_pulse(32.0, 1'b0);
    restore_registers();
    settle();
    wait_cycles(60);
    fork
      rewrite_tables(0);
      begin
        wait_cycles(40);
        ring_reset_pulse(32.0);
      end
    join
    wait_cycles(40);
    fork
      core_reset_pulse(32.0, 1'b0);
      ring_reset_pulse(32.0);
    join
    restore_registers();
    settle();
    wait_cycles(40);
    fork
      core_reset_pulse(32.0, 1'b0);
      begin
        #(13.0);
        ring_reset_pulse(32.0);
      end
    join
    restore_registers();
    settle();
    wait_cycles(40);

    // Core reset over a transfer
    for (int d = -2; d <= 13; d++) begin
      toggle_entry(probe_pipe, probe_sid, d % 3 == 0, frame);
      wait_cycles(MARGIN);
      held_write(frame, (real'(d) + 0.3) * period_ns, 1'b1, 32.0, 1'b0, outcome);
      restore_registers();
      finish_write(frame, outcome);
      settle();
      probe_entry(probe_pipe, probe_id, probe_sid, 2);
      wait_cycles(20);
    end

    // Ring reset over a transfer
    for (int d = -4; d <= 2; d++) begin
      toggle_entry(probe_pipe, probe_sid, 1'b0, frame);
      wait_cycles(MARGIN);
      held_write(frame, real'(d) * ring_period_ns - 1.3, 1'b0, 32.0, 1'b0, outcome);
      finish_write(frame, outcome);
      settle();
      probe_entry(probe_pipe, probe_id, probe_sid, 2);
      wait_cycles(20);
    end

    commit_under_resets();
    drain();
  endtask

  // Both resets over a commit. The ring reset clears the request, so the
  // list lands only if the write engine registered the commit before its
  // reset edge, which is when rst_n is first sampled low at or after the
  // first clk edge after the frame. The interface allows either outcome, and
  // we check this boundary because only here can the commit strobe's reset
  // be seen.
  task automatic commit_under_resets();
    int user;
    int pipe;
    int policy;
    int spare;
    int answer;
    int outcome;
    int target;
    int first_edge;
    int reset_edge;
    bit landed;
    logic [63:0] old_list [7];
    logic [63:0] new_list [7];
    logic [63:0] meta;

    user = -1;
    pipe = 0;
    for (int p = 0; p < PIPES && user < 0; p++) begin
      user = find_header(0, p, 1, 0);
      pipe = p;
    end
    check(user >= 0, "no encapsulating header to probe the store with");
    if (user < 0) return;
    policy = int'(file_meta(user)[16:9]);
    check(pol_known[policy], $sformatf("policy %0d of the probe header was never committed", policy));
    spare = -1;
    for (int q = 255; q >= 0 && spare < 0; q--) if (!pol_known[q] && !want_known[q][0]) spare = q;
    check(spare >= 0, "no unused policy number");
    if (spare < 0 || !pol_known[policy]) return;

    // Old list a copy, new list the same with a count of 0
    for (int w = 0; w < 7; w++) begin
      old_list[w] = pol_value[policy][w];
      new_list[w] = pol_value[policy][w];
    end
    new_list[0][1:0] = 2'd0;
    meta = file_meta(user);
    meta[16:9] = 8'(spare);
    $display("commit under both resets: policy %0d copied to %0d, probed on pipe %0d", policy, spare, pipe);

    for (int d = -2; d <= 1; d++) begin
      // Old list committed and probed
      for (int w = 0; w < 7; w++) begin
        want_word[spare][w] = old_list[w];
        want_known[spare][w] = 1'b1;
        ring_write(store_addr(spare, w), old_list[w], answer);
      end
      commit_policy(spare);
      settle();
      for (int i = 0; i < 2; i++) feed[pipe].push_front(probe(user, meta));
      wait_cycles(40);

      // New list staged, commit with both resets
      for (int w = 0; w < 7; w++) ring_write(store_addr(spare, w), new_list[w], answer);
      wait_cycles(3 * MARGIN);
      target = ring_edge_after($realtime) + 4;
      first_edge = $rtoi($floor(ring_edge_time(target) / period_ns - 0.5)) + 1;
      reset_edge = first_edge + d;
      fork
        ring_xfer_at({4'd0, REQUEST, 2'b00, store_addr(spare, 7), 64'd0}, target, outcome);
        begin
          wait_until(clk_edge_time(reset_edge) - 0.5 * period_ns);
          fork
            core_reset_pulse(32.0, 1'b0);
            ring_reset_pulse(32.0);
          join
        end
      join
      check(core_k == reset_edge, $sformatf("core reset first sampled at edge %0d, not %0d", core_k, reset_edge));
      check(outcome == ACCEPTED, $sformatf("commit before both resets answered %0d", outcome));
      landed = reset_edge >= first_edge;
      $display("commit sampled at ring edge %0d, first clk edge after it %0d, core reset from edge %0d: %s",
               target, first_edge, core_k, landed ? "new list" : "old list");

      // Outcome probed
      if (outcome != LOST && outcome != BUSY) note_answer(store_addr(spare, 7), 64'd0, outcome);
      for (int w = 0; w < 7; w++) pol_value[spare][w] = landed ? new_list[w] : old_list[w];
      pol_known[spare] = 1'b1;
      restore_registers();
      settle();
      for (int i = 0; i < 2; i++) feed[pipe].push_front(probe(user, meta));
      wait_cycles(40);
    end
  endtask

  task automatic test_table_write();
    int stall_id;
    int probe_ids [$];
    int entries [$];
    int base;
    int answer;
    int sid;
    logic [95:0] frame;
    logic [63:0] meta;
    bench_start("random", "", 1'b0, 40.0 + real'(rand_below(8)), 3.5);
    stall_id = find_header(0, 0, 1, 0);
    check(stall_id >= 0, "no encapsulating header on pipe 0");
    for (int k = 0; k < 6; k++) begin
      int id;
      id = find_header(0, 0, 0, k);
      if (id >= 0) probe_ids.push_back(id);
    end
    check(probe_ids.size() > 0, "no endpoint header on pipe 0");
    if (stall_id < 0 || probe_ids.size() == 0) return;

    // Copies in both banks
    base = int'(file_meta(probe_ids[0])[8:0]);
    check(sid_known[0][base], "the endpoint header on pipe 0 uses an entry the config never wrote");
    entries.push_back(base);
    for (int k = 1; k < 4; k++) begin
      sid = base ^ (k == 1 ? 9'h100 : (k == 2 ? 9'h001 : 9'h101));
      if (!sid_known[0][sid]) begin
        ring_write(sid_addr(1, sid), sid_value[0][base], answer);
        sid_value[0][sid] = sid_value[0][base];
        sid_known[0][sid] = 1'b1;
        entries.push_back(sid);
      end
    end
    $display("table writes to pipe 0 entries %p", entries);
    wait_cycles(SETTLE + 4);

    // Pipe 0 stalled behind pipes 1 to 3
    for (int p = 1; p < PIPES; p++) start_loop(p, 0, 1);
    for (int step = 0; step < 24; step++) begin
      sid = entries[step % entries.size()];
      toggle_entry(0, sid, 1'b0, frame);
      wait_cycles(MARGIN);
      fork
        ring_write_frame(frame, answer);
        begin
          wait_cycles(step);
          feed[0].push_back(probe(stall_id, file_meta(stall_id)));
          for (int k = 0; k < entries.size(); k++) begin
            meta = file_meta(probe_ids[0]);
            meta[8:0] = 9'(entries[k]);
            feed[0].push_back(probe(probe_ids[0], meta));
          end
          for (int k = 1; k < probe_ids.size(); k++) feed[0].push_back(probe(probe_ids[k], file_meta(probe_ids[k])));
        end
      join
      settle();
      probe_entry(0, probe_ids[0], sid, 2);
      wait_cycles(12);
    end
    drain();
  endtask

  // Results of headers taken in scan mode are counted but not compared,
  // because the blocked SRAMs give no defined read data.
  task automatic test_scan();
    int changed;
    bench_start("scan", "", 1'b1, 40.0 + real'(rand_below(8)), 4.5);
    changed = 0;
    for (int i = 0; i < hdr_count[0]; i++) if (exp_mem[i] != new_mem[i]) changed++;
    check(changed > 0, "the scan set has no header whose result the writes change");
    set_gaps(20, 2, 0);
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();

    // Writes and traffic in scan mode
    @(negedge clk);
    scan_mode = 1'b1;
    loose_results = 1'b1;
    start_loops(0, 0);
    for (int i = 0; i < upd_count; i++) apply_write(upd_mem[i]);
    wait_cycles(SETTLE + MARGIN);
    drain();
    @(negedge clk);
    scan_mode = 1'b0;
    loose_results = 1'b0;
    check(loose_count > 0, "no header was taken in scan mode");
    $display("scan mode: %0d ring writes sent, %0d results not compared", upd_count, loose_count);

    // Old contents kept
    wait_cycles(MARGIN);
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();

    // Same writes in functional mode
    world_b.new_tables = 1'b1;
    for (int i = 0; i < upd_count; i++) apply_write(upd_mem[i]);
    settle();
    for (int p = 0; p < PIPES; p++) feed_list(p, 0);
    drain();
    $display("scan set: %0d of %0d headers change result with the writes", changed, hdr_count[0]);
  endtask

  task automatic finish_bench();
    int total_accepted;
    int total_results;
    int total_lost;
    total_accepted = 0;
    total_results = 0;
    total_lost = 0;
    for (int p = 0; p < PIPES; p++) begin
      total_accepted += accepted[p];
      total_results += results[p];
      total_lost += lost[p];
      if (board[p].size() != 0) error($sformatf("pipe %0d: %0d headers never came out", p, board[p].size()));
      $display("pipe %0d: %0d accepted, %0d results, %0d discarded by resets", p, accepted[p], results[p], lost[p]);
    end
    $display("ring: %0d frames sent, answered %0d ACCEPTED %0d BUSY %0d REJECTED, %0d resent after BUSY, %0d lost",
             ring_sent, ring_answers[ACCEPTED], ring_answers[BUSY], ring_answers[REJECTED], ring_busy, ring_lost);
    $display("resets: %0d core, %0d ring; %0d ring frames dropped in reset", core_resets, ring_resets, ring_dropped);
    $display("results that could be old or new: %0d old, %0d new, %0d by field group", either_a, either_b,
             either_mixed);
    if (exact_release) $display("headers accepted at edge j+4 after a core reset: %0d", taken_at_release);
    check(total_accepted == total_results + total_lost, "accepted headers and results differ");
    check(compared > 0, "no result was compared");
    for (int p = 0; p < PIPES; p++) check(results[p] > 0, $sformatf("pipe %0d gave no result", p));
    $display("test %s: %0d results compared, %0d other checks, %0d errors", test_name, compared, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 80000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("ERROR watchdog: test %s still running at %0.0f ns", test_name, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    read_options();
    rng = rng ^ {32'(seed) * 32'h9e37_79b9, 32'(seed)};
    for (int i = 0; i < 8; i++) void'(rand32());
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "encap": test_encap();
      "workload": test_workload();
      "update": test_update();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "table_write": test_table_write();
      "scan": test_scan();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
