`timescale 1ns/1ps

module tps_tb;

  import tps_pkg::*;

  localparam int MAX_QUADS     = 16384;
  localparam int MAX_CASE      = 4096;
  localparam int MAX_CASES     = 12;
  localparam int MAX_ERRORS    = 12;
  localparam int IDS           = BANKS * SLOTS;
  localparam int SETS_KEPT     = 4;
  localparam int TR_SLOTS      = 4096;
  localparam int MAIN_RESET    = 8;      // shortest rst_n pulse, clk cycles
  localparam int AHB_RESET     = 4;      // shortest ahb_hresetn pulse, hclk cycles
  localparam int STALL_LIMIT   = 30000;  // clk cycles without a result while quads are outstanding
  localparam int QUIET_AFTER   = 2;      // clk edges of rst_n low from which the outputs must be idle
  localparam int QUIET_RELEASE = 2;      // clk edges after rst_n rises with the outputs still idle
  localparam int RR_CHECKED    = 10;     // miss requests after rst_n checked for round-robin order

  localparam logic [11:0] ADDR_COMMIT     = 12'h080;
  localparam logic [11:0] ADDR_INVALIDATE = 12'h084;
  localparam logic [11:0] ADDR_STATUS     = 12'h088;

  // CLOCKS AND RESETS
  real clk_period  = 1.0;
  real hclk_period = 2.0;
  real hclk_scale  = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // STREAMING PORTS
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [QUAD_W-1:0] quad_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RES_W-1:0] res_data;
  logic l2req_valid;
  logic l2req_ready = 1'b0;
  logic [L2REQ_W-1:0] l2req_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [FILL_W-1:0] fill_data = '0;

  // AHB-LITE PORTS
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // SCAN
  logic scan_en = 1'b0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  tps_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_data    (quad_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .l2req_valid  (l2req_valid),
    .l2req_ready  (l2req_ready),
    .l2req_data   (l2req_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE AND ERRORS
  string test_name = "workload";
  string step = "start";
  int seed = 1;
  int errors = 0;
  int notes = 0;
  longint cycle = 0;
  longint hcycle = 0;
  longint watchdog_cycles = 400000;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", step, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void report_note(string text);
    notes++;
    $display("NOTE [%s] cycle %0d: %s", step, cycle, text);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run the same on every simulator.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [QUAD_W-1:0] random_quad_word();
    logic [QUAD_W-1:0] value;
    for (int i = 0; i < QUAD_W; i += 32) value[i +: 32] = random_word();
    return value;
  endfunction

  function automatic logic [FILL_W-1:0] random_fill_word();
    logic [FILL_W-1:0] value;
    for (int i = 0; i < FILL_W; i += 32) value[i +: 32] = random_word();
    return value;
  endfunction

  // CASE FILES
  string case_name [MAX_CASES];
  int case_base [MAX_CASES];
  int case_size [MAX_CASES];
  int case_warm [MAX_CASES];
  int case_measure [MAX_CASES];
  int case_groups [MAX_CASES];
  int case_misses [MAX_CASES];
  int case_partner [MAX_CASES];
  int cases = 0;
  int quads_loaded = 0;

  logic [DESC_W-1:0] case_desc [0:MAX_CASES*DESCS-1];
  logic [QUAD_W-1:0] quad_mem [0:MAX_QUADS-1];
  logic [RES_W-1:0] res_mem [0:MAX_QUADS-1];
  bit drain_mem [0:MAX_QUADS-1];
  int case_of [0:MAX_QUADS-1];
  logic [31:0] count_words [0:0];
  logic [31:0] cfg_words [0:MAX_CASE+3];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int find_case(string name);
    for (int c = 0; c < cases; c++) if (case_name[c] == name) return c;
    return -1;
  endfunction

  task automatic load_case(input string name, output int number);
    string stem;
    int count;
    number = find_case(name);
    if (number >= 0) return;
    stem = {"tests/cases/", name};
    foreach (cfg_words[i]) cfg_words[i] = '0;
    if (!file_exists({stem, ".count.hex"}) || !file_exists({stem, ".desc.hex"}) ||
        !file_exists({stem, ".quad.hex"}) || !file_exists({stem, ".res.hex"})) begin
      $display("ERROR: case files %s.* are missing", stem);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({stem, ".count.hex"}, count_words);
    count = int'(count_words[0]);
    if (count <= 0 || count > MAX_CASE || quads_loaded + count > MAX_QUADS || cases >= MAX_CASES) begin
      $display("ERROR: case %s has %0d quads, more than the bench holds", name, count);
      $display("BENCH FAIL");
      $finish;
    end
    if (file_exists({stem, ".cfg.hex"})) $readmemh({stem, ".cfg.hex"}, cfg_words, 0, count + 3);

    number = cases;
    case_name[number] = name;
    case_base[number] = quads_loaded;
    case_size[number] = count;
    case_warm[number] = int'(cfg_words[0]);
    case_measure[number] = int'(cfg_words[1]);
    case_groups[number] = int'(cfg_words[2]);
    case_misses[number] = int'(cfg_words[3]);
    $readmemh({stem, ".desc.hex"}, case_desc, number * DESCS, number * DESCS + DESCS - 1);
    $readmemh({stem, ".quad.hex"}, quad_mem, quads_loaded, quads_loaded + count - 1);
    $readmemh({stem, ".res.hex"}, res_mem, quads_loaded, quads_loaded + count - 1);
    for (int i = 0; i < count; i++) begin
      drain_mem[quads_loaded + i] = cfg_words[4 + i][0];
      case_of[quads_loaded + i] = number;
    end

    // Cases with the same quads under other descriptors are partners.
    case_partner[number] = -1;
    for (int c = 0; c < number; c++) begin
      bit same;
      same = (case_size[c] == count);
      for (int i = 0; same && i < count; i++)
        if (quad_mem[case_base[c] + i] !== quad_mem[quads_loaded + i]) same = 1'b0;
      if (same) begin
        case_partner[number] = c;
        case_partner[c] = number;
      end
    end

    quads_loaded += count;
    cases++;
    $display("case %s: %0d quads, %0d warm-up", name, count, case_warm[number]);
  endtask

  // DESCRIPTOR SETS IN USE
  // live_case names the committed descriptor set. Between a COMMIT write and STATUS reading 0
  // a quad may use either set, so commit_open makes the bench accept both results.
  int live_case = -1;
  int next_case = -1;
  bit commit_open = 1'b0;

  logic [DESC_W-1:0] known_desc [0:SETS_KEPT*DESCS-1];
  bit known_valid [SETS_KEPT];
  int known_next = 0;
  int inflight_desc [DESCS];

  function automatic int expected_index(int index, int set_case);
    int c;
    c = case_of[index];
    if (set_case == c) return index;
    if (set_case >= 0 && case_partner[c] == set_case) return case_base[set_case] + index - case_base[c];
    return -1;
  endfunction

  // SCOREBOARD
  typedef struct packed {
    int index;       // expected result
    int other;       // result under the other descriptor set, or -1
    int sent;        // quad as sent
    int phase;
    longint accepted;
  } expect_t;

  expect_t expect_q [$];
  int send_q [$];
  int offered_index = -1;
  int feed_case = -1;
  int feed_position = 0;
  bit quad_hold = 1'b0;
  int quad_gap_pct = 0;
  bit quad_toggle = 1'b0;
  int quad_phase = 0;
  int phase1_pending = 0;
  bit phase2_started = 1'b0;

  int res_ready_pct = 100;
  bit res_toggle = 1'b0;

  longint accepted_total = 0;
  longint results_total = 0;
  longint last_progress = 0;
  longint max_latency = 0;
  longint result_cycles [$];

  // RESET TRACKING
  int main_low = 0;          // clk edges with rst_n low
  longint main_age = 0;      // clk edges since rst_n rose
  bit main_released = 1'b0;
  int main_resets = 0;

  // INVALIDATE WATCH
  bit invalidate_watch = 1'b0;
  realtime command_time = 0;

  // L2 MODEL
  int l2_state [IDS];        // 0 idle, 1 beat 0 owed, 2 beat 1 owed
  logic [LINE_W-1:0] l2_line [IDS];
  longint l2_due0 [IDS];
  longint l2_due1 [IDS];
  longint l2_deadline [IDS];
  longint l2_blocked_at [IDS];
  longint fill_blocked = 0;      // clk edges with fill_ready low, which the L2 deadline does not count
  bit l2_stale [IDS];
  int l2_ready_pct = 100;
  bit l2_toggle = 1'b0;
  int l2_latency_min = 8;
  int l2_latency_max = 64;
  int fill_gap_pct = 0;
  bit fill_toggle = 1'b0;
  longint l2_requests = 0;
  longint l2_fills = 0;
  longint l2_late = 0;
  int l2_phase = 0;
  bit lines_phase1 [logic [LINE_W-1:0]];
  bit lines_phase2 [logic [LINE_W-1:0]];
  bit lines_phase3 [logic [LINE_W-1:0]];
  bit attr_check = 1'b1;
  bit l2_hold = 1'b0;            // l2req_ready held low
  bit lock_watch = 1'b0;         // misses on lock_watch_desc are counted
  logic [DESC_W-1:0] lock_watch_desc;
  int lock_watch_misses = 0;
  bit rr_watch = 1'b0;           // banks of the transfers are recorded in rr_banks
  int rr_banks [$];
  bit directed_table = 1'b0;
  bit directed_seen [8];

  // Scripted answer of one request: the next request taken gets its beats from the
  // script, beat 0 in the first cycle of the window after the next rst_n and beat 1
  // at the last counted cycle that L2_MAX_RESPONSE allows.
  bit script_next = 1'b0;
  int script_id = -1;
  longint script_taken_at = 0;
  int script_resets = 0;          // main_resets when the request was taken
  int script_counted = 0;         // edges after acceptance with fill_ready 1
  int script_beat1_counted = -1;  // counted cycle at which beat 1 was taken
  longint script_beat0_age = -1;  // main_age at which beat 0 was taken

  // Window watch after rst_n: fill_ready and l2req_valid in the L2_MAX_RESPONSE cycles
  // after the synchronized reset is released, which is QUIET_RELEASE edges after rst_n rises.
  bit window_watch = 1'b0;
  int window_resets = 0;
  int window_not_ready = 0;
  longint window_first_not_ready = -1;
  int window_requests = 0;
  longint window_cycles_seen = 0;

  // Acceptance cycles for the rate measurement
  bit rate_watch = 1'b0;
  longint accept_cycles [$];

  // Lines of descriptor 8 of the directed case are fetched once: the trace runs, the LRU
  // quads and the lock quads rely on it.
  logic [DESC_W-1:0] trace_desc;
  bit trace_fetched [logic [LINE_W-1:0]];

  // Expected misses of directed quads 18 to 21, on descriptors 4 to 7.
  localparam logic [LINE_W-1:0] DIRECTED_LINE [8] = '{
    36'h140000194, 36'h140000191, 36'h180000194, 36'h180000191,
    36'h1c0000194, 36'h1c0000191, 36'h200000194, 36'h200000191
  };
  localparam logic [4:0] DIRECTED_ATTR [8] = '{
    5'h01, 5'h01, 5'h1e, 5'h1e, 5'h0a, 5'h0a, 5'h15, 5'h15
  };

  function automatic logic [31:0] texel(logic [LINE_W-1:0] line, int row, int column);
    logic [63:0] key;
    logic [63:0] mixed;
    key = {24'd0, line, 4'd0} | 64'(row << 2) | 64'(column);
    mixed = key * 64'h9E3779B97F4A7C15;
    return mixed[63:32] ^ mixed[31:0];
  endfunction

  function automatic logic [255:0] beat_data(logic [LINE_W-1:0] line, int beat);
    logic [255:0] data;
    for (int half = 0; half < 2; half++)
      for (int column = 0; column < 4; column++)
        data[128 * half + 32 * column +: 32] = texel(line, 2 * beat + half, column);
    return data;
  endfunction

  function automatic int l2_pending_fresh();
    int count = 0;
    for (int id = 0; id < IDS; id++) if (l2_state[id] != 0 && !l2_stale[id]) count++;
    return count;
  endfunction

  function automatic int l2_pending_all();
    int count = 0;
    for (int id = 0; id < IDS; id++) if (l2_state[id] != 0) count++;
    return count;
  endfunction

  function automatic bit line_in_texture(logic [LINE_W-1:0] line, logic [DESC_W-1:0] desc);
    int width_log;
    int height_log;
    logic [LINE_W-1:0] offset;
    width_log = (desc[37:34] < 3) ? 3 : int'(desc[37:34]);
    height_log = (desc[41:38] < 3) ? 3 : int'(desc[41:38]);
    offset = line - {desc[33:0], 2'b00};
    return offset < (36'd1 << (width_log + height_log - 3));
  endfunction

  // A miss must come from a texture of a quad in flight and carry that descriptor's attribute.
  function automatic void check_miss_attr(logic [LINE_W-1:0] line, logic [4:0] attr);
    bit in_range = 1'b0;
    bit matched = 1'b0;
    for (int s = 0; s < SETS_KEPT; s++) begin
      if (!known_valid[s]) continue;
      for (int k = 0; k < DESCS; k++) begin
        if (inflight_desc[k] == 0) continue;
        if (!line_in_texture(line, known_desc[s * DESCS + k])) continue;
        in_range = 1'b1;
        if (known_desc[s * DESCS + k][55:51] == attr) matched = 1'b1;
      end
    end
    if (!in_range)
      report_error($sformatf("miss for line %09h lies in no texture of a quad in flight", line));
    else if (!matched)
      report_error($sformatf("miss for line %09h carries attribute %02h, which no descriptor of that texture has",
                             line, attr));
  endfunction

  function automatic void take_request(logic [L2REQ_W-1:0] data);
    logic [LINE_W-1:0] line;
    logic [4:0] slot;
    logic [1:0] bank;
    logic [4:0] attr;
    int id;
    line = data[35:0];
    slot = data[40:36];
    bank = data[42:41];
    attr = data[47:43];
    id = {bank, slot};
    l2_requests++;

    if (line[1:0] != bank)
      report_error($sformatf("miss for line %09h names bank %0d", line, bank));
    if (l2_state[id] != 0)
      report_error($sformatf("miss slot %0d of bank %0d reused while its fill is outstanding", slot, bank));
    for (int other = 0; other < IDS; other++)
      if (l2_state[other] != 0 && !l2_stale[other] && l2_line[other] == line)
        report_error($sformatf("second miss for line %09h while its fill is outstanding", line));
    if (rst_n && attr_check) check_miss_attr(line, attr);
    if (directed_table)
      for (int i = 0; i < 8; i++)
        if (DIRECTED_LINE[i] == line) begin
          directed_seen[i] = 1'b1;
          if (DIRECTED_ATTR[i] != attr)
            report_error($sformatf("miss for line %09h has attribute %02h, expected %02h", line, attr, DIRECTED_ATTR[i]));
        end
    if (directed_table && line_in_texture(line, trace_desc)) begin
      if (trace_fetched.exists(line))
        report_error($sformatf("second miss for line %09h of descriptor 8, which is fetched once", line));
      trace_fetched[line] = 1'b1;
    end
    if (rr_watch) rr_banks.push_back(int'(bank));
    if (lock_watch && line_in_texture(line, lock_watch_desc)) lock_watch_misses++;
    if (l2_phase == 1) lines_phase1[line] = 1'b1;
    if (l2_phase == 2) lines_phase2[line] = 1'b1;
    if (l2_phase == 3) lines_phase3[line] = 1'b1;

    l2_state[id] = 1;
    l2_line[id] = line;
    l2_stale[id] = !rst_n;
    l2_due1[id] = cycle + random_range(l2_latency_min, l2_latency_max);
    l2_due0[id] = cycle + random_range(1, int'(l2_due1[id] - cycle));
    l2_deadline[id] = cycle + L2_MAX_RESPONSE;
    l2_blocked_at[id] = fill_blocked;
    if (script_next) begin
      script_next = 1'b0;
      script_id = id;
      script_taken_at = cycle;
      script_resets = main_resets;
      script_counted = 0;
      l2_due0[id] = 64'h7fff_ffff_ffff_ffff;
      l2_due1[id] = 64'h7fff_ffff_ffff_ffff;
    end
  endfunction

  function automatic longint deadline_of(int id);
    return l2_deadline[id] + fill_blocked - l2_blocked_at[id];
  endfunction

  // Beats are picked at random among those due, and by deadline once a deadline comes near.
  function automatic void offer_fill();
    int due = 0;
    int pick = -1;
    int urgent = -1;
    longint earliest = 0;
    for (int id = 0; id < IDS; id++) begin
      bit ready_now;
      ready_now = (l2_state[id] == 1 && cycle >= l2_due0[id]) || (l2_state[id] == 2 && cycle >= l2_due1[id]);
      if (!ready_now) continue;
      due++;
      if (random_range(1, due) == 1) pick = id;
      if (urgent < 0 || deadline_of(id) < earliest) begin
        urgent = id;
        earliest = deadline_of(id);
      end
    end
    if (due == 0) return;
    if (earliest - cycle < longint'(2 * due + 32)) pick = urgent;
    fill_valid <= 1'b1;
    fill_data <= {pick[6:0], l2_state[pick] == 2, beat_data(l2_line[pick], l2_state[pick] == 2 ? 1 : 0)};
  endfunction

  // Drives the scripted beats, and keeps the port free for beat 1 in the cycles before it.
  function automatic bit script_offer();
    if (script_id < 0 || l2_state[script_id] == 0) return 1'b0;
    if (l2_state[script_id] == 1) begin
      if (main_resets == script_resets || !rst_n || main_age < QUIET_RELEASE) return 1'b0;
      fill_valid <= 1'b1;
      fill_data <= {script_id[6:0], 1'b0, beat_data(l2_line[script_id], 0)};
      return 1'b1;
    end
    if (script_counted < L2_MAX_RESPONSE - 16) return 1'b0;
    if (script_counted < L2_MAX_RESPONSE - 1) return 1'b1;
    fill_valid <= 1'b1;
    fill_data <= {script_id[6:0], 1'b1, beat_data(l2_line[script_id], 1)};
    return 1'b1;
  endfunction

  // QUAD ACCEPTANCE AND RESULTS
  function automatic void accept_quad(int index);
    expect_t entry;
    entry.sent = index;
    entry.index = expected_index(index, live_case);
    entry.other = -1;
    if (commit_open && next_case != live_case) entry.other = expected_index(index, next_case);
    if (entry.index < 0 && entry.other >= 0) begin
      entry.index = entry.other;
      entry.other = -1;
    end
    if (entry.index < 0) report_error($sformatf("bench: quad of case %s sent without its descriptors", case_name[case_of[index]]));
    entry.phase = quad_phase;
    entry.accepted = cycle;
    expect_q.push_back(entry);
    inflight_desc[quad_mem[index][259:256]]++;
    if (rate_watch) accept_cycles.push_back(cycle);
    accepted_total++;
    if (quad_phase == 1) phase1_pending++;
    if (quad_phase == 2 && !phase2_started) begin
      phase2_started = 1'b1;
      l2_phase = 2;
    end
  endfunction

  function automatic string pixel_text(logic [RES_W-1:0] value);
    return $sformatf("tag %02h p0 %016h p1 %016h p2 %016h p3 %016h", value[263:256],
                     value[63:0], value[127:64], value[191:128], value[255:192]);
  endfunction

  function automatic void take_result(logic [RES_W-1:0] got);
    expect_t entry;
    logic [QUAD_W-1:0] quad;
    bit matched;
    if (expect_q.size() == 0) begin
      report_error($sformatf("result with no quad outstanding: %s", pixel_text(got)));
      return;
    end
    entry = expect_q.pop_front();
    quad = quad_mem[entry.sent];
    matched = (entry.index >= 0) && (got === res_mem[entry.index]);
    if (!matched && entry.other >= 0) matched = (got === res_mem[entry.other]);
    if (!matched) begin
      int c;
      c = case_of[entry.sent];
      report_error($sformatf("quad %0d of case %s (tag %02h, accepted at cycle %0d) returned a wrong result",
                             entry.sent - case_base[c], case_name[c], quad[267:260], entry.accepted));
      if (entry.index >= 0) $display("    expected %s", pixel_text(res_mem[entry.index]));
      if (entry.other >= 0) $display("    or       %s", pixel_text(res_mem[entry.other]));
      $display("    got      %s", pixel_text(got));
    end
    if (got[263:256] !== quad[267:260])
      report_error($sformatf("result tag %02h, expected %02h", got[263:256], quad[267:260]));
    for (int p = 0; p < 4; p++)
      if (!quad[268 + p] && got[64 * p +: 64] !== 64'd0)
        report_error($sformatf("masked pixel %0d of tag %02h is not zero", p, quad[267:260]));

    if (cycle - entry.accepted > max_latency) max_latency = cycle - entry.accepted;
    result_cycles.push_back(cycle);
    results_total++;
    last_progress = cycle;
    inflight_desc[quad[259:256]]--;
    if (entry.phase == 1) phase1_pending--;
  endfunction

  // CLK SIDE
  bit res_waiting = 1'b0;
  logic [RES_W-1:0] res_held;
  bit l2_waiting = 1'b0;
  logic [L2REQ_W-1:0] l2_held;

  always @(posedge clk) begin : clk_side
    bit quad_taken;
    bit fill_taken;
    cycle = cycle + 1;

    // reset state
    if (!rst_n) begin
      if (main_low == 0) begin
        expect_q.delete();
        foreach (inflight_desc[k]) inflight_desc[k] = 0;
        phase1_pending = 0;
        for (int id = 0; id < IDS; id++) if (l2_state[id] != 0) l2_stale[id] = 1'b1;
      end
      main_low++;
      main_age = 0;
      res_waiting = 1'b0;
      l2_waiting = 1'b0;
      if (main_low >= QUIET_AFTER && (quad_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0 || l2req_valid !== 1'b0))
        report_error($sformatf("ports not idle %0d cycles into rst_n: quad_ready %b fill_ready %b res_valid %b l2req_valid %b",
                               main_low, quad_ready, fill_ready, res_valid, l2req_valid));
    end else begin
      if (main_low > 0) begin
        main_released = 1'b1;
        main_resets++;
      end
      main_low = 0;
      main_age++;
    end

    // output checks
    if (rst_n && main_released && main_age <= QUIET_RELEASE &&
        (quad_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0 || l2req_valid !== 1'b0))
      report_error($sformatf("ports not idle %0d cycles after rst_n release: quad_ready %b fill_ready %b res_valid %b l2req_valid %b",
                             main_age, quad_ready, fill_ready, res_valid, l2req_valid));
    if (rst_n && main_released && main_age >= 4) begin
      if ($isunknown({quad_ready, res_valid, l2req_valid, fill_ready}))
        report_error($sformatf("unknown control output: quad_ready %b res_valid %b l2req_valid %b fill_ready %b",
                               quad_ready, res_valid, l2req_valid, fill_ready));
      if (res_valid === 1'b1 && $isunknown(res_data)) report_error("res_data unknown while res_valid");
      if (l2req_valid === 1'b1 && $isunknown(l2req_data)) report_error("l2req_data unknown while l2req_valid");
    end
    if (rst_n && main_age >= 2) begin
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
        report_error("res_valid dropped or res_data changed while res_ready was low");
      if (l2_waiting && (l2req_valid !== 1'b1 || l2req_data !== l2_held))
        report_error("l2req_valid dropped or l2req_data changed while l2req_ready was low");
    end
    if (rst_n && main_released && main_age <= L2_MAX_RESPONSE && l2req_valid === 1'b1)
      report_error($sformatf("miss request %0d cycles after rst_n release, inside the fill window", main_age));
    if (window_watch && rst_n && main_resets > window_resets &&
        main_age > QUIET_RELEASE && main_age <= QUIET_RELEASE + L2_MAX_RESPONSE) begin
      window_cycles_seen++;
      if (fill_ready !== 1'b1) begin
        if (window_not_ready == 0) window_first_not_ready = main_age - QUIET_RELEASE;
        window_not_ready++;
      end
      if (l2req_valid === 1'b1) window_requests++;
    end
    if (invalidate_watch && phase1_pending > 0 && $realtime > command_time + 12 * clk_period && quad_ready !== 1'b0)
      report_error($sformatf("quad_ready high during an invalidate with %0d earlier quads outstanding", phase1_pending));

    // results
    if (rst_n && res_valid === 1'b1 && res_ready) take_result(res_data);

    // quads
    quad_taken = quad_valid && quad_ready === 1'b1;
    if (quad_taken) begin
      if (rst_n) accept_quad(offered_index);
      quad_valid <= 1'b0;
      quad_data <= random_quad_word();
    end
    if (feed_case >= 0 && send_q.size() < 4) begin
      send_q.push_back(case_base[feed_case] + feed_position);
      feed_position = (feed_position + 1) % case_size[feed_case];
    end
    if ((!quad_valid || quad_taken) && !quad_hold && send_q.size() > 0 && !(quad_toggle && quad_taken) && !chance(quad_gap_pct)) begin
      if (!(drain_mem[send_q[0]] && (expect_q.size() > 0 || quad_taken))) begin
        offered_index = send_q.pop_front();
        quad_valid <= 1'b1;
        quad_data <= quad_mem[offered_index];
      end
    end

    // L2 requests
    if (l2req_valid === 1'b1 && l2req_ready) take_request(l2req_data);

    // L2 fills
    if (fill_ready !== 1'b1) fill_blocked++;
    if (script_id >= 0 && l2_state[script_id] != 0 && cycle > script_taken_at && fill_ready === 1'b1) script_counted++;
    fill_taken = fill_valid && fill_ready === 1'b1;
    if (fill_taken) begin
      int id;
      id = int'(fill_data[263:257]);
      if (id == script_id && fill_data[256]) begin
        script_beat1_counted = script_counted;
        script_id = -1;
      end
      if (id == script_id && !fill_data[256]) script_beat0_age = main_age;
      if (fill_data[256]) begin
        l2_state[id] = 0;
        if (cycle > deadline_of(id)) l2_late++;
      end else begin
        l2_state[id] = 2;
      end
      l2_fills++;
      fill_valid <= 1'b0;
      fill_data <= random_fill_word();
    end
    if ((!fill_valid || fill_taken) && !script_offer() && !(fill_toggle && fill_taken) && !chance(fill_gap_pct)) offer_fill();

    // ready inputs
    res_ready <= res_toggle ? !res_ready : chance(res_ready_pct);
    l2req_ready <= l2_hold ? 1'b0 : l2_toggle ? !l2req_ready : chance(l2_ready_pct);

    res_waiting = rst_n && res_valid === 1'b1 && !res_ready;
    res_held = res_data;
    l2_waiting = rst_n && l2req_valid === 1'b1 && !l2req_ready;
    l2_held = l2req_data;

    // watchdogs
    if (expect_q.size() == 0) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      report_error($sformatf("no result for %0d cycles with %0d quads outstanding (oldest: quad %0d of %s)",
                             STALL_LIMIT, expect_q.size(), expect_q[0].sent - case_base[case_of[expect_q[0].sent]],
                             case_name[case_of[expect_q[0].sent]]));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: run still busy after %0d clk cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AHB-LITE MASTER
  // Transfers wait in tr_queue. The master keeps one transfer in the address phase and one in
  // the data phase, and drives ahb_hready as the bus would, from whichever slave owns the data phase.
  localparam int KIND_OURS  = 0;
  localparam int KIND_OTHER = 1;    // a transfer to another slave on the bus
  localparam int KIND_IDLE  = 2;    // IDLE with ahb_hsel high

  int tr_kind [TR_SLOTS];
  bit tr_write [TR_SLOTS];
  logic [11:0] tr_addr [TR_SLOTS];
  logic [2:0] tr_size [TR_SLOTS];
  logic [1:0] tr_trans [TR_SLOTS];
  logic [31:0] tr_wdata [TR_SLOTS];
  logic [31:0] tr_rdata [TR_SLOTS];
  int tr_waits [TR_SLOTS];
  int tr_other_waits [TR_SLOTS];
  int tr_reset_after [TR_SLOTS];    // -2 none, -1 when its data phase starts, else hclk cycles after it ends
  int tr_reset_in_wait [TR_SLOTS];  // start a reset after this many wait states, 0 for none
  int tr_after_release [TR_SLOTS];  // not presented before this many resets have ended
  bit tr_done [TR_SLOTS];
  bit tr_aborted [TR_SLOTS];
  int tr_queue [$];
  int tr_count = 0;

  int address_id = -1;
  int data_id = -1;
  bit data_ours = 1'b0;
  int other_waits_left = 0;
  int hreset_left = 6;
  int hreset_edges = 0;
  int hreset_request = 0;
  longint hreset_at = -1;
  int hreset_releases = 0;

  logic [31:0] mirror [2*DESCS];
  bit mirror_known [2*DESCS];
  int commit_writes = 0;
  int invalidate_writes = 0;

  assign ahb_hready = data_ours ? ahb_hreadyout : (other_waits_left == 0);

  function automatic void snapshot_descriptors();
    for (int k = 0; k < 2 * DESCS; k++) if (!mirror_known[k]) return;
    for (int k = 0; k < DESCS; k++) known_desc[known_next * DESCS + k] = {mirror[2 * k + 1], mirror[2 * k]};
    known_valid[known_next] = 1'b1;
    known_next = (known_next + 1) % SETS_KEPT;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= random_word() % 2 == 0;
    ahb_haddr <= random_word() & 12'hffc;
    ahb_hsize <= 3'd2;
  endfunction

  function automatic void present_next();
    int id;
    if (tr_queue.size() == 0 || tr_after_release[tr_queue[0]] > hreset_releases) begin
      drive_idle();
      return;
    end
    id = tr_queue.pop_front();
    address_id = id;
    ahb_hsel <= tr_kind[id] != KIND_OTHER;
    ahb_htrans <= tr_kind[id] == KIND_IDLE ? 2'b00 : tr_trans[id];
    ahb_hwrite <= tr_write[id];
    ahb_haddr <= tr_addr[id];
    ahb_hsize <= tr_size[id];
  endfunction

  function automatic void abort_transfer(int id);
    tr_done[id] = 1'b1;
    tr_aborted[id] = 1'b1;
    if (tr_kind[id] == KIND_OURS && tr_write[id] && tr_size[id] == 3'd2 && tr_addr[id] < ADDR_COMMIT && tr_addr[id][1:0] == 2'b00)
      mirror_known[tr_addr[id][6:2]] = 1'b0;
  endfunction

  function automatic void complete_transfer(int id);
    logic [11:0] addr;
    addr = tr_addr[id];
    if (tr_kind[id] == KIND_OURS && tr_write[id] && tr_size[id] == 3'd2 && addr[1:0] == 2'b00) begin
      if (addr < ADDR_COMMIT) begin
        mirror[addr[6:2]] = tr_wdata[id];
        mirror_known[addr[6:2]] = 1'b1;
      end else if (addr == ADDR_COMMIT && tr_wdata[id][0]) begin
        commit_writes++;
        command_time = $realtime;
        snapshot_descriptors();
      end else if (addr == ADDR_INVALIDATE && tr_wdata[id][0]) begin
        invalidate_writes++;
        command_time = $realtime;
      end
    end
    if (tr_kind[id] == KIND_OURS && !tr_write[id]) begin
      tr_rdata[id] = ahb_hrdata;
      if ($isunknown(ahb_hrdata))
        report_error($sformatf("read of %03h returned unknown bits %08h", addr, ahb_hrdata));
      else if (addr < ADDR_COMMIT && mirror_known[addr[6:2]] && ahb_hrdata !== mirror[addr[6:2]])
        report_error($sformatf("read of %03h returned %08h, expected %08h", addr, ahb_hrdata, mirror[addr[6:2]]));
      else if (addr > ADDR_STATUS && ahb_hrdata !== 32'd0)
        report_error($sformatf("read of unmapped %03h returned %08h", addr, ahb_hrdata));
      else if ((addr[11:2] == ADDR_COMMIT[11:2] || addr[11:2] == ADDR_INVALIDATE[11:2]) && ahb_hrdata !== 32'd0)
        report_error($sformatf("read of command register %03h returned %08h", addr, ahb_hrdata));
    end
    tr_done[id] = 1'b1;
    if (tr_reset_after[id] >= 0) hreset_at = hcycle + tr_reset_after[id];
  endfunction

  always @(posedge hclk) begin : ahb_master
    bit start_reset;
    hcycle = hcycle + 1;
    start_reset = 1'b0;

    if (!ahb_hresetn) begin
      hreset_edges++;
      // The reset is synchronous, so the outputs only follow it from its second edge.
      if (hreset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        report_error($sformatf("ahb_hreadyout %b ahb_hresp %b during ahb_hresetn", ahb_hreadyout, ahb_hresp));
      if (data_id >= 0) abort_transfer(data_id);
      if (address_id >= 0) abort_transfer(address_id);
      data_id = -1;
      address_id = -1;
      data_ours <= 1'b0;
      other_waits_left <= 0;
      ahb_hwdata <= random_word();
      hreset_left--;
      if (hreset_left <= 0) begin
        ahb_hresetn <= 1'b1;
        hreset_releases++;
        present_next();
      end else begin
        drive_idle();
      end
    end else begin
      hreset_edges = 0;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        report_error($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hresp !== 1'b0) report_error("ahb_hresp is not OKAY");
      if (data_ours && data_id >= 0 && (!tr_write[data_id] || tr_kind[data_id] == KIND_IDLE) && ahb_hreadyout !== 1'b1)
        report_error($sformatf("wait state on a %s of %03h", tr_kind[data_id] == KIND_IDLE ? "IDLE transfer" : "read",
                               tr_addr[data_id]));

      if (ahb_hready) begin
        if (data_id >= 0) complete_transfer(data_id);
        data_id = address_id;
        address_id = -1;
        data_ours <= data_id >= 0 && tr_kind[data_id] != KIND_OTHER;
        other_waits_left <= (data_id >= 0 && tr_kind[data_id] == KIND_OTHER) ? tr_other_waits[data_id] : 0;
        ahb_hwdata <= (data_id >= 0 && tr_write[data_id]) ? tr_wdata[data_id] : random_word();
        if (data_id >= 0 && tr_reset_after[data_id] == -1) start_reset = 1'b1;
      end else if (data_ours && data_id >= 0) begin
        tr_waits[data_id]++;
        if (tr_reset_in_wait[data_id] > 0 && tr_waits[data_id] == tr_reset_in_wait[data_id]) start_reset = 1'b1;
      end else if (other_waits_left > 0) begin
        other_waits_left <= other_waits_left - 1;
      end

      if (hreset_at == hcycle) start_reset = 1'b1;
      if (hreset_request > 0) start_reset = 1'b1;
      if (start_reset) begin
        ahb_hresetn <= 1'b0;
        hreset_left = hreset_request > 0 ? hreset_request : AHB_RESET;
        hreset_request = 0;
        hreset_at = -1;
        if (ahb_hready) drive_idle();
      end else if (ahb_hready) begin
        present_next();
      end
    end
  end

  // AHB-LITE TASKS
  task automatic ahb_push(input int kind, input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size, output int id);
    id = tr_count % TR_SLOTS;
    tr_count++;
    tr_kind[id] = kind;
    tr_write[id] = write;
    tr_addr[id] = addr;
    tr_wdata[id] = data;
    tr_size[id] = size;
    tr_trans[id] = 2'b10;
    tr_rdata[id] = '0;
    tr_waits[id] = 0;
    tr_other_waits[id] = 0;
    tr_reset_after[id] = -2;
    tr_reset_in_wait[id] = 0;
    tr_after_release[id] = 0;
    tr_done[id] = 1'b0;
    tr_aborted[id] = 1'b0;
    tr_queue.push_back(id);
  endtask

  task automatic ahb_wait(input int id);
    while (!tr_done[id]) @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    ahb_push(KIND_OURS, 1'b1, addr, data, 3'd2, id);
    ahb_wait(id);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    ahb_push(KIND_OURS, 1'b0, addr, 32'd0, 3'd2, id);
    ahb_wait(id);
    data = tr_rdata[id];
  endtask

  task automatic ahb_wait_idle(input int limit, output int reads);
    logic [31:0] status;
    reads = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      reads++;
      if (reads > limit) begin
        report_error($sformatf("STATUS still busy after %0d reads", limit));
        return;
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic write_descriptors(input int c);
    int id;
    for (int k = 0; k < 2 * DESCS; k++) begin
      logic [DESC_W-1:0] desc;
      desc = case_desc[c * DESCS + k / 2];
      ahb_push(KIND_OURS, 1'b1, 12'(4 * k), k % 2 == 0 ? desc[31:0] : desc[63:32], 3'd2, id);
    end
    ahb_wait(id);
  endtask

  task automatic commit(input int c);
    int reads;
    next_case = c;
    commit_open = 1'b1;
    ahb_write(ADDR_COMMIT, 32'd1);
    ahb_wait_idle(2000, reads);
    live_case = c;
    commit_open = 1'b0;
  endtask

  task automatic use_case(input int c);
    write_descriptors(c);
    commit(c);
  endtask

  task automatic read_back_all();
    int id;
    for (int k = 0; k < 2 * DESCS; k++) ahb_push(KIND_OURS, 1'b0, 12'(4 * k), 32'd0, 3'd2, id);
    ahb_wait(id);
  endtask

  task automatic ahb_reset(input int length);
    int releases;
    releases = hreset_releases;
    hreset_request = length;
    while (hreset_releases == releases) @(posedge hclk);
  endtask

  // Queue a write and a read for the first hclk cycles after the next ahb_hresetn release.
  task automatic queue_after_release(input bit write_first, input logic [11:0] addr, input logic [31:0] data,
                                     output int last);
    int first;
    ahb_push(KIND_OURS, write_first, addr, data, 3'd2, first);
    ahb_push(KIND_OURS, !write_first, addr, data, 3'd2, last);
    tr_after_release[first] = hreset_releases + 1;
    tr_after_release[last] = hreset_releases + 1;
  endtask

  // CLK SIDE TASKS
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_range(input int c, input int first, input int count);
    for (int i = 0; i < count; i++) send_q.push_back(case_base[c] + first + i);
  endtask

  task automatic wait_drain(input int limit);
    longint start;
    start = cycle;
    while (send_q.size() > 0 || quad_valid || expect_q.size() > 0 || feed_case >= 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("quads not drained after %0d cycles (%0d queued, %0d outstanding)", limit,
                               send_q.size(), expect_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_fills(input int limit);
    longint start;
    start = cycle;
    while (l2_pending_all() > 0 && cycle - start < limit) @(posedge clk);
  endtask

  task automatic wait_results(input int count, input int limit);
    longint target;
    longint start;
    target = results_total + count;
    start = cycle;
    while (results_total < target && cycle - start < limit) @(posedge clk);
    if (results_total < target) report_error($sformatf("fewer than %0d results in %0d cycles", count, limit));
  endtask

  task automatic wait_requests(input int count, input int limit);
    longint start;
    start = cycle;
    while (rr_banks.size() < count && cycle - start < limit) @(posedge clk);
    if (rr_banks.size() < count) begin
      report_error($sformatf("fewer than %0d miss requests in %0d cycles", count, limit));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic feed_stop();
    feed_case = -1;
    send_q.delete();
  endtask

  // Assert rst_n at a random point inside a clk cycle, for exactly length clk periods.
  task automatic main_reset(input int length);
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * real'(random_word() % 1000) / 1000.0));
    rst_n = 1'b0;
    #(clk_period * length);
    rst_n = 1'b1;
  endtask

  task automatic set_traffic(input int res_pct, input int l2_pct, input int gap_pct, input int fill_gap,
                             input int latency_min, input int latency_max);
    res_ready_pct = res_pct;
    l2_ready_pct = l2_pct;
    quad_gap_pct = gap_pct;
    fill_gap_pct = fill_gap;
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
  endtask

  // WORKLOAD RUN
  task automatic measure_case(input string name, output real value);
    int c;
    int measured;
    load_case(name, c);
    step = name;
    use_case(c);
    send_range(c, 0, case_warm[c]);
    wait_drain(200000);
    measured = case_size[c] - case_warm[c];
    result_cycles.delete();
    max_latency = 0;
    send_range(c, case_warm[c], measured);
    wait_drain(200000);
    if (case_measure[c] == 2 || name == "hit11") value = real'(max_latency);
    else if (result_cycles.size() > 1)
      value = real'(result_cycles[result_cycles.size() - 1] - result_cycles[0]) / real'(result_cycles.size() - 1);
    else value = 0.0;
    if (case_groups[c] > 0)
      $display("%s: %0d measured quads, model groups %0d, bench %0.2f", name, measured, case_groups[c], value);
  endtask

  task automatic run_workload();
    real along_u;
    real diagonal;
    real along_v;
    real latency;
    real one_to_one;
    set_traffic(100, 100, 0, 0, 8, 48);
    measure_case("aniso_u", along_u);
    measure_case("aniso_d", diagonal);
    measure_case("aniso_v", along_v);
    measure_case("one11", one_to_one);
    measure_case("hit11", latency);
    $display("FIGURE aniso16_cycles %0.2f", along_u);
    $display("FIGURE aniso16d_cycles %0.2f", diagonal);
    $display("FIGURE aniso16v_cycles %0.2f", along_v);
    $display("FIGURE probes_per_cycle %0d", PROBES);
    $display("FIGURE hit_latency_cycles %0d", int'(latency));
    $display("FIGURE one11_cycles %0.2f", one_to_one);
  endtask

  // RANDOM, DIRECTED AND STALL RUNS
  task automatic run_case(input string name);
    int c;
    load_case(name, c);
    step = name;
    use_case(c);
    send_range(c, 0, case_size[c]);
    wait_drain(300000);
  endtask

  task automatic run_random();
    if (seed == 2) begin
      set_traffic(30, 30, 10, 20, 220, 248);
      run_case("random2");
    end else begin
      set_traffic(70, 70, 25, 10, 1, 250);
      run_case("random1");
    end
  endtask

  task automatic run_directed();
    int c;
    set_traffic(100, 100, 0, 0, 16, 96);
    load_case("directed", c);
    trace_desc = case_desc[c * DESCS + 8];
    directed_table = 1'b1;
    run_case("directed");
    for (int i = 0; i < 8; i++)
      if (!directed_seen[i]) report_error($sformatf("no miss for line %09h of the directed table", DIRECTED_LINE[i]));
    $display("directed: %0d miss requests, model count for a quiet in-order run %0d", l2_requests, case_misses[c]);
    $display("directed: %0d lines of descriptor 8 fetched once", trace_fetched.size());
  endtask

  // Misses of all banks wait from rst_n on, first behind the fill window and then behind
  // l2req_ready held low, so the grants after reset and after the release are in bank order.
  task automatic run_conflict();
    int c;
    longint requests;
    load_case("conflict", c);
    step = "conflict";
    set_traffic(100, 100, 0, 0, 150, 250);
    use_case(c);
    l2_hold = 1'b1;
    rr_watch = 1'b1;
    rr_banks.delete();
    requests = l2_requests;
    main_reset(MAIN_RESET);
    send_range(c, 0, case_size[c]);
    clk_cycles(L2_MAX_RESPONSE + 200);
    if (send_q.size() == 0) report_error("bench: conflict quads were not held back by the waiting misses");
    if (l2req_valid !== 1'b1) report_error("no miss request offered with misses of every bank waiting");

    step = "conflict round robin";
    l2_hold = 1'b0;
    wait_requests(RR_CHECKED, 1000);
    rr_watch = 1'b0;
    $display("conflict: banks of the first %0d miss requests %p", RR_CHECKED, rr_banks[0:RR_CHECKED-1]);
    for (int k = 0; k < RR_CHECKED; k++)
      if (rr_banks[k] != k % BANKS) begin
        report_error($sformatf("miss request %0d after rst_n went to bank %0d, expected bank %0d by round robin",
                               k, rr_banks[k], k % BANKS));
        break;
      end

    step = "conflict";
    wait_drain(300000);
    wait_fills(2000);
    requests = l2_requests - requests;
    $display("conflict: %0d miss requests, model %0d", requests, case_misses[c]);
    if (requests != longint'(case_misses[c]))
      report_error($sformatf("conflict case made %0d miss requests, the model's LRU victims give %0d",
                             requests, case_misses[c]));
  endtask

  task automatic run_stall();
    run_conflict();
    // the stall case starts from reset, with an empty cache
    main_reset(MAIN_RESET);
    set_traffic(8, 100, 0, 0, 16, 200);
    run_case("stall");
  endtask

  // MAIN RESET RUN
  task automatic wait_misses_in_flight(input int limit);
    longint start;
    start = cycle;
    while (l2_pending_fresh() == 0 && cycle - start < limit) @(posedge clk);
    if (l2_pending_fresh() == 0) report_note("no miss in flight when the reset was asserted");
  endtask

  task automatic run_reset_main();
    int stream;
    int other;
    int reads;
    load_case("stream", stream);
    load_case("stream_alt", other);
    set_traffic(85, 80, 10, 5, 96, 250);
    step = "stream";
    use_case(stream);
    feed_case = stream;
    for (int round = 0; round < 5; round++) begin
      step = $sformatf("rst_n %0d", round);
      clk_cycles(random_range(100, 500));
      wait_misses_in_flight(3000);
      if (round == 1) begin
        // Commit in flight across the reset: the command completes after it.
        write_descriptors(live_case == stream ? other : stream);
        next_case = live_case == stream ? other : stream;
        commit_open = 1'b1;
        ahb_write(ADDR_COMMIT, 32'd1);
        main_reset(MAIN_RESET);
        ahb_wait_idle(4000, reads);
        live_case = next_case;
        commit_open = 1'b0;
        feed_case = live_case;
      end else if (round == 3) begin
        ahb_write(ADDR_INVALIDATE, 32'd1);
        main_reset(MAIN_RESET);
        ahb_wait_idle(4000, reads);
      end else begin
        main_reset(MAIN_RESET);
      end
      if (quad_valid !== 1'b1) report_note("no quad offered in the first cycle after rst_n");
    end
    // sweep over the commit handshake
    for (int offset = 0; offset <= 26; offset += 2) begin
      int target;
      step = $sformatf("rst_n at commit + %0d", offset);
      target = live_case == stream ? other : stream;
      write_descriptors(target);
      next_case = target;
      commit_open = 1'b1;
      ahb_write(ADDR_COMMIT, 32'd1);
      clk_cycles(offset);
      main_reset(MAIN_RESET);
      ahb_wait_idle(4000, reads);
      live_case = target;
      commit_open = 1'b0;
      feed_case = live_case;
      wait_results(4, 3000);
    end

    step = "drain";
    clk_cycles(2000);
    feed_stop();
    wait_drain(100000);
    read_back_all();
    if (main_resets < 20) report_error($sformatf("only %0d rst_n pulses seen", main_resets));
  endtask

  // AHB-LITE RESET RUN
  task automatic measure_handshake(output int cycles);
    longint start;
    logic [31:0] status;
    start = hcycle;
    ahb_write(ADDR_COMMIT, 32'd1);
    do ahb_read(ADDR_STATUS, status); while (status[0] === 1'b1 && hcycle - start < 1000);
    cycles = int'(hcycle - start);
  endtask

  // Reset while a COMMIT of unchanged values is in its handshake, then load the other set with
  // the first write in the first cycle after release, and commit it while quads keep flowing.
  task automatic swap_with_reset(input int offset, input int stream, input int other);
    int commit_id;
    int last;
    int target;
    logic [DESC_W-1:0] first;
    target = live_case == stream ? other : stream;
    first = case_desc[target * DESCS];
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd2, commit_id);
    tr_reset_after[commit_id] = offset;
    queue_after_release(offset % 2 == 0, 12'h000, first[31:0], last);
    ahb_wait(last);
    if (tr_aborted[last]) report_error("transfer after ahb_hresetn release was cut short");
    write_descriptors(target);
    commit(target);
    feed_case = live_case;
  endtask

  task automatic run_reset_ahb();
    int stream;
    int other;
    int handshake;
    int id;
    int held;
    int last;
    int reads;
    load_case("stream", stream);
    load_case("stream_alt", other);
    set_traffic(90, 90, 10, 5, 20, 150);
    step = "stream";
    use_case(stream);
    feed_case = stream;
    measure_handshake(handshake);
    $display("commit handshake: STATUS clear %0d hclk cycles after the COMMIT write starts", handshake);

    // resets at random points
    for (int round = 0; round < 3; round++) begin
      step = $sformatf("ahb_hresetn random %0d", round);
      repeat (random_range(5, 60)) @(posedge hclk);
      hreset_request = AHB_RESET;
      queue_after_release(round % 2 == 0, 12'(4 * random_range(0, 31)), random_word(), last);
      ahb_wait(last);
      write_descriptors(live_case);
    end

    // reset while a descriptor write is held by a command
    step = "ahb_hresetn in a wait state";
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd2, id);
    ahb_push(KIND_OURS, 1'b1, 12'h010, mirror[4], 3'd2, held);
    tr_reset_in_wait[held] = 2;
    queue_after_release(1'b1, 12'h010, mirror[4], last);
    ahb_wait(held);
    if (!tr_aborted[held]) begin
      report_note("descriptor write saw no wait state, so the reset follows it");
      ahb_reset(AHB_RESET);
    end
    ahb_wait(last);
    write_descriptors(live_case);
    commit(live_case);

    // sweep over the handshake
    for (int offset = -1; offset <= handshake + 3; offset++) begin
      step = $sformatf("ahb_hresetn at commit + %0d", offset);
      swap_with_reset(offset, stream, other);
    end

    step = "drain";
    feed_stop();
    wait_drain(100000);
    read_back_all();
    ahb_wait_idle(100, reads);
  endtask

  // BOTH RESETS RUN
  task automatic run_reset_both();
    int stream;
    int other;
    int last;
    int reads;
    load_case("stream", stream);
    load_case("stream_alt", other);
    set_traffic(70, 70, 20, 10, 40, 250);
    step = "stream";
    use_case(stream);
    feed_case = stream;
    for (int round = 0; round < 6; round++) begin
      step = $sformatf("both resets %0d", round);
      clk_cycles(random_range(150, 600));
      if (round == 5) begin
        next_case = live_case == stream ? other : stream;
        write_descriptors(next_case);
        commit_open = 1'b1;
        ahb_write(ADDR_COMMIT, 32'd1);
      end
      queue_after_release(round % 2 == 1, 12'(4 * random_range(0, 31)), random_word(), last);
      case (round % 5)
        0: fork
             ahb_reset(AHB_RESET);
             main_reset(MAIN_RESET);
           join
        1: fork
             ahb_reset(AHB_RESET);
             begin clk_cycles(3); main_reset(MAIN_RESET); end
           join
        2: fork
             main_reset(MAIN_RESET);
             begin clk_cycles(5); ahb_reset(AHB_RESET); end
           join
        3: fork
             main_reset(MAIN_RESET);
             begin clk_cycles(1); ahb_reset(AHB_RESET); end
           join
        default: begin
          ahb_reset(AHB_RESET);
          main_reset(MAIN_RESET);
        end
      endcase
      ahb_wait(last);
      if (round == 5) begin
        // The reset cut the handshake short, so commit again to know which set is in use.
        write_descriptors(next_case);
        commit(next_case);
      end else begin
        write_descriptors(live_case);
        commit(live_case);
      end
      feed_case = live_case;
    end
    step = "drain";
    clk_cycles(2000);
    feed_stop();
    wait_drain(100000);
    read_back_all();
  endtask

  // AHB-LITE SIDE UNDER A HELD rst_n
  // rst_n is held low while the AHB-Lite master works. A clk reset changes no AHB-Lite
  // register, so with no command in progress STATUS reads 0 and descriptor writes take no
  // wait state. A COMMIT written under the reset stays in progress (STATUS 1) until the
  // reset ends, and is carried out after it: quads accepted once STATUS reads 0 again
  // return results under the new descriptors.
  localparam int HOLD_SETTLE = 16;    // clk cycles of rst_n low before the first transfer
  localparam int HOLD_LIMIT  = 400;   // hclk cycles that the transfers under rst_n may take
  localparam int HOLD_READS  = 20;    // STATUS reads under rst_n after the COMMIT

  // Wait for a transfer for at most HOLD_LIMIT hclk cycles; 0 if it is still open.
  task automatic hold_wait(input int id, input string what, output bit done);
    longint start;
    start = hcycle;
    while (!tr_done[id] && hcycle - start < HOLD_LIMIT) @(posedge hclk);
    done = tr_done[id];
    if (!done) report_error($sformatf("%s not done in %0d hclk cycles with rst_n low", what, HOLD_LIMIT));
  endtask

  task automatic release_main();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * real'(random_word() % 1000) / 1000.0));
    rst_n = 1'b1;
  endtask

  task automatic run_reset_hold();
    int stream;
    int other;
    int target;
    int reads;
    int first;
    int last;
    int commit_id;
    bit done;
    logic [31:0] status;
    load_case("stream", stream);
    load_case("stream_alt", other);
    set_traffic(85, 80, 10, 5, 96, 250);
    step = "stream";
    use_case(stream);
    feed_case = stream;
    for (int round = 0; round < 2; round++) begin
      step = $sformatf("rst_n held %0d", round);
      clk_cycles(random_range(200, 400));
      target = live_case == stream ? other : stream;
      @(posedge clk);
      #(clk_period * (0.05 + 0.9 * real'(random_word() % 1000) / 1000.0));
      rst_n = 1'b0;
      clk_cycles(HOLD_SETTLE);

      // No command in progress: STATUS reads 0 and descriptor writes complete at once.
      ahb_read(ADDR_STATUS, status);
      if (status !== 32'd0)
        report_error($sformatf("STATUS reads %08h with rst_n low and no command in progress", status));
      for (int k = 0; k < 2 * DESCS; k++) begin
        logic [DESC_W-1:0] desc;
        int id;
        desc = case_desc[target * DESCS + k / 2];
        ahb_push(KIND_OURS, 1'b1, 12'(4 * k), k % 2 == 0 ? desc[31:0] : desc[63:32], 3'd2, id);
        if (k == 0) first = id;
        last = id;
      end
      hold_wait(last, "descriptor writes", done);

      // A COMMIT under the reset is in progress until the reset ends.
      // A transfer still open after HOLD_LIMIT ends the checks under the reset.
      if (done) begin
        for (int k = 0; k < 2 * DESCS; k++)
          if (tr_waits[(first + k) % TR_SLOTS] != 0)
            report_error($sformatf("descriptor write of %03h took %0d wait states with rst_n low and no command in progress",
                                   tr_addr[(first + k) % TR_SLOTS], tr_waits[(first + k) % TR_SLOTS]));
        ahb_read(ADDR_STATUS, status);
        if (status !== 32'd0)
          report_error($sformatf("STATUS reads %08h after descriptor writes with rst_n low", status));
        next_case = target;
        commit_open = 1'b1;
        ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd2, commit_id);
        hold_wait(commit_id, "COMMIT write", done);
      end
      if (done)
        for (int r = 0; r < HOLD_READS; r++) begin
          ahb_read(ADDR_STATUS, status);
          if (status !== 32'd1) begin
            report_error($sformatf("STATUS reads %08h with rst_n low while a COMMIT waits for the clk side", status));
            break;
          end
        end
      if (rst_n !== 1'b0) report_error("bench: rst_n rose before the transfers under it ended");
      release_main();

      // The COMMIT is carried out after the reset: results follow the new descriptors.
      ahb_wait(last);
      if (!commit_open) begin
        next_case = target;
        commit_open = 1'b1;
        ahb_write(ADDR_COMMIT, 32'd1);
      end
      ahb_wait_idle(4000, reads);
      live_case = target;
      commit_open = 1'b0;
      feed_case = live_case;
      wait_results(64, 20000);
    end

    step = "drain";
    clk_cycles(500);
    feed_stop();
    wait_drain(100000);
    read_back_all();
  endtask

  // REGISTER RUN
  task automatic run_ahb();
    int id;
    int last;
    int reads;
    int held;
    int status_id;
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h08c, 12'h090, 12'h0fc, 12'h100, 12'h104, 12'h400, 12'h7fc, 12'hffc};

    step = "registers";
    for (int k = 0; k < 2 * DESCS; k++) ahb_push(KIND_OURS, 1'b1, 12'(4 * k), random_word(), 3'd2, id);
    read_back_all();
    ahb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) report_error("STATUS busy with no command");

    step = "back to back";
    for (int k = 0; k < 16; k++) begin
      int pick;
      pick = random_range(0, 31);
      ahb_push(KIND_OURS, chance(50), 12'(4 * pick), random_word(), 3'd2, id);
    end
    ahb_wait(id);
    read_back_all();

    step = "sub-word";
    for (int k = 0; k < 4; k++) begin
      ahb_push(KIND_OURS, 1'b1, 12'(8 * k + k), random_word(), 3'd0, id);
      ahb_push(KIND_OURS, 1'b1, 12'(8 * k + 4 + 2 * (k % 2)), random_word(), 3'd1, id);
      ahb_push(KIND_OURS, 1'b0, 12'(8 * k), 32'd0, 3'(k % 2), id);
    end
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd0, id);
    ahb_push(KIND_OURS, 1'b0, ADDR_STATUS, 32'd0, 3'd2, id);
    ahb_wait(id);
    if (tr_rdata[id][0] !== 1'b0) report_error("a byte write to COMMIT started a command");
    read_back_all();

    step = "unaligned words";
    for (int k = 0; k < 4; k++) begin
      ahb_push(KIND_OURS, 1'b1, 12'(8 * k + 1 + k % 3), random_word(), 3'd2, id);
      ahb_push(KIND_OURS, 1'b0, 12'(8 * k + 4 + 1 + k % 3), 32'd0, 3'd2, id);
    end
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT + 12'd2, 32'd1, 3'd2, id);
    ahb_push(KIND_OURS, 1'b0, ADDR_STATUS, 32'd0, 3'd2, id);
    ahb_wait(id);
    if (tr_rdata[id][0] !== 1'b0) report_error("an unaligned write to COMMIT started a command");
    ahb_push(KIND_OURS, 1'b0, ADDR_COMMIT, 32'd0, 3'd2, id);
    ahb_push(KIND_OURS, 1'b0, ADDR_INVALIDATE, 32'd0, 3'd2, id);
    ahb_wait(id);
    read_back_all();

    step = "unmapped";
    foreach (unmapped[i]) ahb_push(KIND_OURS, 1'b1, unmapped[i], random_word(), 3'd2, id);
    foreach (unmapped[i]) ahb_push(KIND_OURS, 1'b0, unmapped[i], 32'd0, 3'd2, id);
    ahb_wait(id);
    read_back_all();

    step = "other slaves";
    for (int k = 0; k < 8; k++) begin
      ahb_push(KIND_OTHER, 1'b1, 12'h000, random_word(), 3'd2, id);
      tr_other_waits[id] = random_range(1, 4);
      ahb_push(KIND_OURS, chance(50), 12'(4 * random_range(0, 31)), random_word(), 3'd2, id);
      ahb_push(KIND_IDLE, 1'b1, 12'(4 * random_range(0, 31)), random_word(), 3'd2, id);
      ahb_push(KIND_OTHER, 1'b0, 12'h000, 32'd0, 3'd2, id);
      tr_other_waits[id] = random_range(0, 3);
      ahb_push(KIND_OURS, 1'b0, 12'(4 * random_range(0, 31)), 32'd0, 3'd2, id);
      tr_trans[id] = 2'b11;
    end
    ahb_wait(id);
    read_back_all();

    step = "commit of zero";
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd0, 3'd2, id);
    ahb_push(KIND_OURS, 1'b0, ADDR_STATUS, 32'd0, 3'd2, id);
    ahb_wait(id);
    if (tr_rdata[id][0] !== 1'b0) report_error("writing 0 to COMMIT started a command");

    step = "commit wait states";
    for (int k = 0; k < 2; k++) begin
      logic [11:0] command;
      command = k == 0 ? ADDR_COMMIT : ADDR_INVALIDATE;
      ahb_push(KIND_OURS, 1'b1, command, 32'd1, 3'd2, id);
      ahb_push(KIND_OURS, 1'b0, ADDR_STATUS, 32'd0, 3'd2, status_id);
      ahb_push(KIND_OURS, 1'b0, 12'h014, 32'd0, 3'd2, id);
      ahb_push(KIND_OURS, 1'b1, 12'h014, random_word(), 3'd2, held);
      ahb_push(KIND_OURS, 1'b0, ADDR_STATUS, 32'd0, 3'd2, last);
      ahb_wait(last);
      if (tr_rdata[status_id][0] !== 1'b1) report_error($sformatf("STATUS not busy right after writing %03h", command));
      if (tr_waits[held] == 0) report_error($sformatf("descriptor write during the %03h command saw no wait state", command));
      if (tr_rdata[last][0] !== 1'b0) report_error("STATUS busy after the held write completed");
      $display("%s: held descriptor write waited %0d hclk cycles", k == 0 ? "COMMIT" : "INVALIDATE", tr_waits[held]);
    end

    step = "command during command";
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd2, id);
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd0, 3'd2, status_id);
    ahb_push(KIND_OURS, 1'b1, ADDR_INVALIDATE, 32'd1, 3'd2, held);
    ahb_push(KIND_OURS, 1'b1, ADDR_COMMIT, 32'd1, 3'd2, last);
    ahb_wait(last);
    if (tr_waits[status_id] == 0) report_error("a write of 0 to COMMIT during a command saw no wait state");
    if (tr_waits[last] == 0) report_error("a command written during a command saw no wait state");
    ahb_wait_idle(1000, reads);
    read_back_all();

    step = "directed quads";
    begin
      int c;
      load_case("directed", c);
      use_case(c);
      send_range(c, 0, case_size[c]);
      wait_drain(100000);
    end
  endtask

  // INVALIDATE RUN
  task automatic run_invalidate();
    int stream;
    int reads;
    int count;
    int missing;
    int extra;
    int id;
    load_case("stream", stream);
    set_traffic(100, 100, 0, 0, 150, 250);
    step = "stream";
    use_case(stream);
    count = 48;

    step = "first pass";
    l2_phase = 1;
    quad_phase = 1;
    send_range(stream, 0, count);
    while (send_q.size() > 0 || quad_valid) @(posedge clk);
    if (l2_pending_fresh() == 0) report_note("no miss in flight when INVALIDATE was written");
    quad_hold = 1'b1;
    ahb_push(KIND_OURS, 1'b1, ADDR_INVALIDATE, 32'd1, 3'd2, id);
    ahb_wait(id);
    invalidate_watch = 1'b1;
    clk_cycles(12);

    step = "second pass";
    quad_phase = 2;
    send_range(stream, 0, count);
    quad_hold = 1'b0;
    ahb_wait_idle(5000, reads);
    $display("invalidate: STATUS read %0d times before it cleared", reads);
    wait_drain(200000);
    wait_fills(1000);
    invalidate_watch = 1'b0;

    missing = 0;
    extra = 0;
    foreach (lines_phase1[line]) if (!lines_phase2.exists(line)) missing++;
    foreach (lines_phase2[line]) if (!lines_phase1.exists(line)) extra++;
    $display("invalidate: %0d lines fetched before, %0d after, %0d not fetched again, %0d new",
             lines_phase1.size(), lines_phase2.size(), missing, extra);
    if (missing > 0) report_error($sformatf("%0d lines resident before INVALIDATE were not fetched again", missing));
    if (extra > 0) report_error($sformatf("%0d lines fetched after INVALIDATE were never fetched before", extra));
    if (lines_phase1.size() == 0) report_error("no line fetched in the first pass");

    step = "idle invalidate";
    quad_phase = 0;
    l2_phase = 3;
    ahb_write(ADDR_INVALIDATE, 32'd1);
    ahb_wait_idle(1000, reads);
    send_range(stream, 0, 4);
    wait_drain(50000);
    if (lines_phase3.size() == 0) report_error("no line fetched after an idle INVALIDATE");
  endtask

  // READY TOGGLE RUN
  task automatic run_ready_toggle();
    int c;
    load_case("random1", c);
    set_traffic(100, 100, 0, 0, 1, 40);
    res_toggle = 1'b1;
    l2_toggle = 1'b1;
    quad_toggle = 1'b1;
    fill_toggle = 1'b1;
    step = "random1";
    use_case(c);
    send_range(c, 0, 160);
    wait_drain(200000);
  endtask

  // BENCH-BUILT CASES
  // Quads of single texels at texel centres on a 64 x 64 texture of level 0 alone. Every
  // probe then has fx = fy = 0 and weight 256 on its texel, so each channel of a pixel
  // returns the texel's channel times 257, at any PROBES.
  function automatic logic [DESC_W-1:0] plain_desc(logic [33:0] base, logic [4:0] attr);
    return {8'd0, attr, 5'd1, 4'd0, 4'd6, 4'd6, base};
  endfunction

  function automatic logic [LINE_W-1:0] texel_line(logic [DESC_W-1:0] desc, int x, int y);
    int tx;
    int ty;
    logic [LINE_W-1:0] block;
    tx = x >> 2;
    ty = y >> 2;
    block = LINE_W'(((ty >> 1) << (int'(desc[37:34]) - 3)) | (tx >> 1));
    return {desc[33:0], 2'b00} + (block << 2) + LINE_W'(2 * (ty & 1) + (tx & 1));
  endfunction

  task automatic new_case(input string name, input logic [DESC_W-1:0] desc, output int number);
    number = cases;
    case_name[number] = name;
    case_base[number] = quads_loaded;
    case_size[number] = 0;
    case_warm[number] = 0;
    case_measure[number] = 0;
    case_groups[number] = 0;
    case_misses[number] = 0;
    case_partner[number] = -1;
    for (int k = 0; k < DESCS; k++) case_desc[number * DESCS + k] = desc;
    cases++;
  endtask

  // Pixel p sits on texel (x[p], y[p]) of descriptor 0, with derivatives of one texel.
  task automatic add_texel_quad(input int number, input int x [4], input int y [4], input logic [3:0] mask,
                                input logic [7:0] tag);
    add_desc_quad(number, 0, x, y, mask, tag);
  endtask

  task automatic add_desc_quad(input int number, input int index, input int x [4], input int y [4],
                               input logic [3:0] mask, input logic [7:0] tag);
    logic [QUAD_W-1:0] quad;
    logic [RES_W-1:0] result;
    logic [DESC_W-1:0] desc;
    logic [31:0] value;
    desc = case_desc[number * DESCS + index];
    quad = '0;
    result = '0;
    for (int p = 0; p < 4; p++) begin
      quad[48 * p +: 24] = 24'(256 * x[p] + 128);
      quad[48 * p + 24 +: 24] = 24'(256 * y[p] + 128);
      if (mask[p]) begin
        value = texel(texel_line(desc, x[p], y[p]), y[p] & 3, x[p] & 3);
        for (int ch = 0; ch < 4; ch++) result[64 * p + 16 * ch +: 16] = 16'(value[8 * ch +: 8]) * 16'd257;
      end
    end
    quad[207:192] = 16'h3c00;
    quad[255:240] = 16'h3c00;
    quad[259:256] = 4'(index);
    quad[267:260] = tag;
    quad[271:268] = mask;
    result[263:256] = tag;
    quad_mem[quads_loaded] = quad;
    res_mem[quads_loaded] = result;
    drain_mem[quads_loaded] = 1'b0;
    case_of[quads_loaded] = number;
    case_size[number]++;
    quads_loaded++;
  endtask

  // RESET WINDOW RUN
  // A bank 0 miss is taken at the last clk edge before rst_n falls. Its beat 0 comes in the
  // first cycle of the window and its beat 1 at its 256th counted cycle, the latest that
  // L2_MAX_RESPONSE allows, so both must be discarded. Quads on new lines of every bank
  // wait from the first cycle after release, and their misses reuse the slots.
  localparam int WINDOW_QUADS = 16;

  task automatic run_reset_window();
    int c;
    int x [4];
    int y [4];
    longint start;
    longint requests;
    set_traffic(100, 100, 0, 0, 24, 64);
    new_case("reset_window", plain_desc(34'h0_0004_0000, 5'h0b), c);
    x = '{1, 1, 1, 1};
    y = '{1, 1, 1, 1};
    add_texel_quad(c, x, y, 4'b0001, 8'd0);
    for (int q = 1; q <= WINDOW_QUADS; q++) begin
      for (int p = 0; p < 4; p++) begin
        x[p] = 8 * (q % 8) + 4 * (p % 2) + q % 3;
        y[p] = 8 * (q / 8) + 4 * (p / 2) + (q / 3) % 3;
      end
      add_texel_quad(c, x, y, 4'b1111, 8'(q));
    end
    step = "reset_window";
    use_case(c);

    // hold the bank 0 miss on l2req
    l2_hold = 1'b1;
    send_range(c, 0, 1);
    start = cycle;
    while (l2req_valid !== 1'b1 && cycle - start < 200) @(posedge clk);
    if (l2req_valid !== 1'b1) begin
      report_error("bench: the first quad made no miss request");
      return;
    end
    if (l2req_data[42:41] !== 2'd0) report_error($sformatf("first miss names bank %0d, expected bank 0", l2req_data[42:41]));

    // take it at the last edge before rst_n falls
    #(clk_period * 0.25);
    requests = l2_requests;
    script_next = 1'b1;
    l2_hold = 1'b0;
    @(posedge clk);
    #(clk_period * 0.25);
    l2_hold = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    if (l2_requests != requests + 1 || script_id < 0) begin
      report_error("bench: the bank 0 miss was not taken at the edge before rst_n falls");
      return;
    end
    $display("reset_window: miss of bank %0d slot %0d for line %09h taken at cycle %0d, rst_n falls %0.1f ns later",
             script_id / SLOTS, script_id % SLOTS, l2_line[script_id], script_taken_at, clk_period * 0.3);
    window_watch = 1'b1;
    window_resets = main_resets;
    rst_n = 1'b0;
    send_range(c, 1, WINDOW_QUADS);
    l2_hold = 1'b0;
    #(clk_period * MAIN_RESET);
    rst_n = 1'b1;

    // window
    while (main_resets == window_resets) @(posedge clk);
    while (main_age < QUIET_RELEASE + L2_MAX_RESPONSE + 1) @(posedge clk);
    window_watch = 1'b0;
    if (window_cycles_seen != L2_MAX_RESPONSE)
      report_error($sformatf("bench: watched %0d cycles of the window, expected %0d", window_cycles_seen, L2_MAX_RESPONSE));
    if (window_not_ready > 0)
      report_error($sformatf("fill_ready is 0 in %0d cycles of the window after rst_n, first in its cycle %0d",
                             window_not_ready, window_first_not_ready));
    if (window_requests > 0)
      report_error($sformatf("l2req_valid is 1 in %0d cycles of the window after rst_n", window_requests));
    $display("reset_window: stale beat 0 taken %0d cycles after rst_n rose, beat 1 at counted cycle %0d",
             script_beat0_age, script_beat1_counted);
    if (script_beat1_counted != L2_MAX_RESPONSE)
      report_error($sformatf("stale beat 1 was taken at counted cycle %0d, not at %0d", script_beat1_counted, L2_MAX_RESPONSE));
    if (script_beat0_age < 0) report_error("stale beat 0 was never taken");

    step = "reset_window drain";
    wait_drain(20000);
    wait_fills(2000);
    $display("reset_window: %0d miss requests after the reset", l2_requests - requests - 1);
    if (l2_requests - requests - 1 < BANKS * WINDOW_QUADS)
      report_error($sformatf("only %0d miss requests after the reset, the quads have %0d new lines",
                             l2_requests - requests - 1, BANKS * WINDOW_QUADS));
  endtask

  // QUAD RATE RUN
  // All-hit 1:1 quads whose probes all sit on one texel and make one issue group,
  // then quads with mask 0, each sent back to back with results always taken.
  localparam int RATE_QUADS = 200;
  localparam int RATE_SETTLE = 24;   // quads of each stream left out of the measurement

  function automatic real rate_of(int first, int last);
    return real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
  endfunction

  function automatic longint longest_gap(int first, int last);
    longint gap = 0;
    for (int k = first + 1; k <= last; k++)
      if (accept_cycles[k] - accept_cycles[k - 1] > gap) gap = accept_cycles[k] - accept_cycles[k - 1];
    return gap;
  endfunction

  task automatic run_quad_rate();
    int c;
    int x [4];
    int y [4];
    int hit_first;
    int hit_last;
    int empty_first;
    int empty_last;
    real hit_rate;
    real empty_rate;
    logic [3:0] mask;
    set_traffic(100, 100, 0, 0, 8, 48);
    new_case("quad_rate", plain_desc(34'h0_0008_0000, 5'h05), c);
    mask = 4'((1 << (PROBES < 4 ? PROBES : 4)) - 1);
    x = '{5, 5, 5, 5};
    y = '{6, 6, 6, 6};
    for (int q = 0; q <= RATE_QUADS; q++) add_texel_quad(c, x, y, mask, 8'(q));
    for (int q = 0; q < RATE_QUADS; q++) add_texel_quad(c, x, y, 4'b0000, 8'(RATE_QUADS + 1 + q));
    step = "quad_rate";
    use_case(c);

    // load the line
    send_range(c, 0, 1);
    wait_drain(5000);
    wait_fills(1000);

    step = "quad_rate streams";
    rate_watch = 1'b1;
    accept_cycles.delete();
    send_range(c, 1, 2 * RATE_QUADS);
    wait_drain(20000);
    rate_watch = 1'b0;
    if (accept_cycles.size() != 2 * RATE_QUADS) begin
      report_error($sformatf("bench: %0d quads accepted, %0d sent", accept_cycles.size(), 2 * RATE_QUADS));
      return;
    end
    hit_first = RATE_SETTLE;
    hit_last = RATE_QUADS - 1;
    empty_first = RATE_QUADS + RATE_SETTLE;
    empty_last = 2 * RATE_QUADS - 1;
    hit_rate = rate_of(hit_first, hit_last);
    empty_rate = rate_of(empty_first, empty_last);
    $display("quad_rate: mask %b quads %0.2f cycles a quad (longest gap %0d), mask 0 quads %0.2f (longest gap %0d)",
             mask, hit_rate, longest_gap(hit_first, hit_last), empty_rate, longest_gap(empty_first, empty_last));
    $display("FIGURE quad_interval_cycles %0.2f", hit_rate);
    $display("FIGURE empty_quad_interval_cycles %0.2f", empty_rate);
    if (accept_cycles[hit_last] - accept_cycles[hit_first] != longint'(hit_last - hit_first))
      report_error($sformatf("one-group quads are taken every %0.2f cycles, not one a cycle", hit_rate));
    if (accept_cycles[empty_last] - accept_cycles[empty_first] != longint'(empty_last - empty_first))
      report_error($sformatf("mask 0 quads are taken every %0.2f cycles, not one a cycle", empty_rate));
  endtask

  // ANISOTROPIC RATE RUN
  // Copies of the first aniso_u quad (16:1 along u, 64 probes) on a resident 64 x 64 texture,
  // sent back to back with results always taken. Every issue group holds PROBES probes, so a
  // copy must return every ceil(64 / PROBES) cycles once the stream has settled.
  localparam int ANISO_COPIES = 30;
  localparam int ANISO_SETTLE = 10;   // copies left out of the measurement
  localparam int ANISO_PROBES = 64;

  task automatic run_aniso_rate();
    int c;
    int groups;
    int first;
    int last;
    longint span;
    longint gap;
    longint requests;
    real rate;
    set_traffic(100, 100, 0, 0, 8, 48);
    load_case("aniso_u", c);
    step = "aniso_rate";
    use_case(c);

    // load the lines
    send_range(c, 0, 1);
    wait_drain(5000);
    wait_fills(1000);

    step = "aniso_rate stream";
    requests = l2_requests;
    result_cycles.delete();
    for (int k = 0; k < ANISO_COPIES; k++) send_range(c, 0, 1);
    wait_drain(ANISO_COPIES * 200);
    if (result_cycles.size() != ANISO_COPIES) begin
      report_error($sformatf("bench: %0d results of the %0d copies", result_cycles.size(), ANISO_COPIES));
      return;
    end
    if (l2_requests != requests)
      report_error($sformatf("%0d miss requests while the copies ran on resident lines", l2_requests - requests));

    groups = (ANISO_PROBES + PROBES - 1) / PROBES;
    first = ANISO_SETTLE;
    last = ANISO_COPIES - 1;
    span = result_cycles[last] - result_cycles[first];
    rate = real'(span) / real'(last - first);
    gap = 0;
    for (int k = first + 1; k <= last; k++)
      if (result_cycles[k] - result_cycles[k - 1] > gap) gap = result_cycles[k] - result_cycles[k - 1];
    $display("aniso_rate: 16:1 quads along u %0.2f cycles a quad over copies %0d to %0d (longest gap %0d), %0d groups at PROBES %0d",
             rate, first, last, gap, groups, PROBES);
    $display("FIGURE aniso_rate_cycles %0.2f", rate);
    if (span > longint'(groups * (last - first)))
      report_error($sformatf("16:1 quads along u return every %0.2f cycles, more than the %0d groups of %0d probes at PROBES %0d",
                             rate, groups, ANISO_PROBES, PROBES));
  endtask

  // LOCK CONFLICT RUN
  // Descriptor k starts 64 k lines above LOCK_BASE, so one texel position gives lines of one
  // set under every descriptor, and a quad's four pixels sit in the four banks. Texels stay
  // off the right and bottom edges of their line, so each pixel reads one line. Lines A and B
  // are loaded, then res_ready is held low while alternating reads of both pile up, and line C
  // misses into that set. With results held, about 20 quads get past the sequencer and each
  // bank sends the first 12 into the return path, so LOCK_READS leaves 3 reads of A and 3 of B
  // waiting in the tag-ahead FIFO and still lets C reach its lookup. C then has no victim and
  // must retry for the whole hold. A victim taken under a waiting read is refilled with C, and
  // that read returns C's texels.
  localparam logic [33:0] LOCK_BASE = 34'h0_000c_0000;
  localparam int LOCK_TILE_X   = 4;     // even tile column of pixel 0
  localparam int LOCK_TILE_Y   = 10;    // even tile row of pixel 0, which puts the lines in set 42
  localparam int LOCK_READS    = 18;    // alternating reads of A and B
  localparam int LOCK_HOLD     = 400;   // clk cycles with res_ready low after the last quad is taken
  localparam int LOCK_ROUNDS   = 2;

  task automatic add_lock_quad(input int number, input int index, input int variant, input logic [7:0] tag);
    int x [4];
    int y [4];
    for (int p = 0; p < 4; p++) begin
      x[p] = 4 * (LOCK_TILE_X + p % 2) + (variant + p) % 3;
      y[p] = 4 * (LOCK_TILE_Y + p / 2) + (variant / 3 + p) % 3;
    end
    add_desc_quad(number, index, x, y, 4'b1111, tag);
  endtask

  task automatic run_lock_conflict();
    int c;
    int first;
    int held;
    int tag;
    longint start;
    set_traffic(100, 100, 0, 0, 8, 48);
    new_case("lock_conflict", plain_desc(LOCK_BASE, 5'h0d), c);
    for (int k = 1; k < DESCS; k++) case_desc[c * DESCS + k] = plain_desc(LOCK_BASE + 34'(64 * k), 5'h0d);

    // A and B lead each round, C closes it; the rounds swap A and B
    tag = 0;
    for (int round = 0; round < LOCK_ROUNDS; round++) begin
      int line_a;
      int line_b;
      line_a = round % 2 == 0 ? 1 : 2;
      line_b = round % 2 == 0 ? 2 : 1;
      add_lock_quad(c, line_a, 0, 8'(tag++));
      add_lock_quad(c, line_b, 0, 8'(tag++));
      for (int q = 0; q < LOCK_READS; q++) add_lock_quad(c, q % 2 == 0 ? line_a : line_b, (q / 2 + 1) % 9, 8'(tag++));
      add_lock_quad(c, 3 + round, 3, 8'(tag++));
    end
    step = "lock_conflict";
    use_case(c);

    held = LOCK_READS + 1;
    for (int round = 0; round < LOCK_ROUNDS; round++) begin
      first = round * (held + 2);
      step = $sformatf("lock_conflict round %0d load", round);
      res_ready_pct = 100;
      send_range(c, first, 2);
      wait_drain(5000);
      wait_fills(1000);

      // reads pile up behind res_ready
      step = $sformatf("lock_conflict round %0d held", round);
      res_ready_pct = 0;
      lock_watch_desc = case_desc[c * DESCS + 3 + round];
      lock_watch_misses = 0;
      lock_watch = 1'b1;
      send_range(c, first + 2, held);
      start = cycle;
      while ((send_q.size() > 0 || quad_valid) && cycle - start < 2000) @(posedge clk);
      if (send_q.size() > 0 || quad_valid) begin
        report_error($sformatf("bench: %0d lock quads not taken with res_ready low", send_q.size() + int'(quad_valid)));
        feed_stop();
      end
      clk_cycles(LOCK_HOLD);

      // C's lookup has no victim while both ways hold waiting reads, which cannot issue before res_ready rises.
      lock_watch = 1'b0;
      if (lock_watch_misses > 0)
        report_error($sformatf("%0d miss requests for line C with both ways of its set locked and res_ready low",
                               lock_watch_misses));

      step = $sformatf("lock_conflict round %0d drain", round);
      res_ready_pct = 100;
      wait_drain(20000);
      wait_fills(2000);
    end
  endtask

  // FINAL CHECKS
  task automatic finish_run();
    int reads;
    step = "end";
    wait_fills(2000);
    if (expect_q.size() > 0) report_error($sformatf("%0d quads never returned a result", expect_q.size()));
    if (l2_pending_fresh() > 0) report_error($sformatf("%0d miss requests still owed fills at the end", l2_pending_fresh()));
    ahb_wait_idle(200, reads);
    $display("summary: %0d quads accepted, %0d results, %0d miss requests, %0d fill beats, %0d cycles, %0d notes",
             accepted_total, results_total, l2_requests, l2_fills, cycle, notes);
    if (l2_late > 0) report_note($sformatf("%0d lines answered later than L2_MAX_RESPONSE", l2_late));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A run may name several tests, separated by commas, which follow each other in one simulation.
  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "random":       run_random();
      "directed":     run_directed();
      "stall":        run_stall();
      "reset_main":   run_reset_main();
      "reset_ahb":    run_reset_ahb();
      "reset_both":   run_reset_both();
      "reset_hold":   run_reset_hold();
      "ahb":          run_ahb();
      "invalidate":   run_invalidate();
      "ready_toggle": run_ready_toggle();
      "reset_window": run_reset_window();
      "quad_rate":    run_quad_rate();
      "aniso_rate":   run_aniso_rate();
      "lock_conflict": run_lock_conflict();
      default:        report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin : main
    real offset;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 64'(test_name[i]);
    random_state = random_state ^ (64'(seed) << 32) ^ 64'(seed);
    for (int i = 0; i < 8; i++) void'(random_word());
    if (test_name == "reset_ahb") hclk_scale = 1.007;
    if (test_name == "reset_both") hclk_scale = 1.004;
    hclk_period = 2.0 * clk_period * hclk_scale;
    offset = hclk_period * real'(random_word() % 1000) / 1000.0;
    foreach (l2_state[id]) l2_state[id] = 0;
    foreach (mirror_known[k]) mirror_known[k] = 1'b0;
    foreach (known_valid[s]) known_valid[s] = 1'b0;
    foreach (inflight_desc[k]) inflight_desc[k] = 0;
    foreach (directed_seen[i]) directed_seen[i] = 1'b0;
    $display("run %s seed %0d: clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = !clk;
      end
      begin
        #(offset);
        forever begin
          #(hclk_period / 2.0);
          hclk = !hclk;
        end
      end
    join_none

    // power-on reset
    // The design's assertions hold only once a reset has acted, so they are off
    // until both power-on resets are released: before that, registers hold the
    // simulator's start values, which gate-level runs make random or all ones.
    $assertoff;
    clk_cycles(12);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    while (!ahb_hresetn) @(posedge hclk);
    $asserton;
    clk_cycles(4);

    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end
    finish_run();
  end

endmodule
