// Tag lookup, fold window and line allocation of one cache bank.
module tps_bank_tag
  import tps_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      inv,

  // HEAD OF THE INPUT QUEUE
  input  logic                      head_valid,
  input  logic [BREQ_W-1:0]         head_request,
  output logic                      take,

  // RETIRED LOOKUPS
  output logic                      retire,
  output logic [LINE_INDEX_W-1:0]   retire_index,
  output logic [BREQ_W-1:0]         retire_request,
  output logic                      allocate,
  input  logic                      queue_full,
  input  logic                      slot_available,
  input  logic                      miss_queue_full,

  // LINE STATE
  input  logic                      unlock,
  input  logic [LINE_INDEX_W-1:0]   unlock_index,
  input  logic                      filled,
  input  logic [LINE_INDEX_W-1:0]   filled_index,
  output logic [(1<<LINE_INDEX_W)-1:0] fill_pending
);

  localparam int LINES = 1 << LINE_INDEX_W;
  localparam int SETS = 1 << SET_W;
  localparam int LOCK_W = $clog2(FIFO_DEPTH + 2);   // 0 to the FIFO depth plus the head register
  localparam int HISTORY = WINDOW - 1;     // retired entries; the decision stage is the eighth

  // LINE STATE REGISTERS
  logic [LINES-1:0]  line_valid;
  logic [LOCK_W-1:0] lock_count [LINES];
  logic [LINES-1:0]  line_locked;
  logic [SETS-1:0]   lru;                  // way to replace next

  // STAGE REGISTERS
  logic                    s1_valid;
  logic                    s1_fresh;       // the tag macros hold this entry's read
  logic [BREQ_W-1:0]       s1_request;
  logic [WAYS-1:0]         s1_held_match;
  logic                    s2_valid;
  logic [BREQ_W-1:0]       s2_request;
  logic [WAYS-1:0]         s2_way_match;
  logic                    s2_fold_previous;
  logic                    s2_fold_window;
  logic [LINE_INDEX_W-1:0] s2_window_index;

  // FOLD WINDOW AND LAST DECISION
  logic [HISTORY-1:0]      window_valid;
  logic [LINE_HI_W-1:0]    window_line [HISTORY];
  logic [LINE_INDEX_W-1:0] window_index [HISTORY];
  logic                    last_retire;
  logic                    last_allocate;
  logic [LINE_INDEX_W-1:0] last_index;

  // STAGE CONTROL
  logic s1_ready;
  logic s2_ready;
  logic stall;

  assign s2_ready = !s2_valid || retire;
  assign s1_ready = !s1_valid || s2_ready;

  // The tag macros are single port, so an allocation's tag write takes the cycle from the next lookup.
  assign take = head_valid && s1_ready && !allocate;

  // TAG MACROS
  logic [SET_W-1:0]     head_set;
  logic [LINE_HI_W-1:0] s1_line;
  logic [LINE_HI_W-1:0] s2_line;
  logic [SET_W-1:0]     s2_set;
  logic [TAG_W-1:0]     s2_tag;
  logic [SET_W-1:0]     tag_address;
  logic                 victim_way;
  logic [TAG_W-1:0]     read_tag [WAYS];

  assign head_set = head_request[SET_W-1:0];
  assign s1_line = s1_request[LINE_HI_W-1:0];
  assign s2_line = s2_request[LINE_HI_W-1:0];
  assign s2_set = s2_line[SET_W-1:0];
  assign s2_tag = s2_line[LINE_HI_W-1:SET_W];
  assign tag_address = allocate ? s2_set : head_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    tps_tag_ram u_tag_ram (
      .clk       (clk),
      .enable    (allocate || take),
      .write     (allocate && victim_way == 1'(way)),
      .address   (tag_address),
      .write_data(s2_tag),
      .read_data (read_tag[way])
    );
  end

  // S1 TAG COMPARE
  // A held entry keeps its compare result, because later reads overwrite the macro outputs.
  logic [WAYS-1:0] s1_way_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      s1_way_match[way] = s1_fresh ? read_tag[way] == s1_line[LINE_HI_W-1:SET_W] : s1_held_match[way];
    end
  end

  // S1 FOLD COMPARE
  logic                    fold_previous;
  logic [HISTORY-1:0]      window_match;
  logic [LINE_INDEX_W-1:0] fold_window_index;

  assign fold_previous = s2_valid && s2_line == s1_line;

  always_comb begin
    fold_window_index = '0;
    for (int entry = 0; entry < HISTORY; entry++) begin
      window_match[entry] = window_valid[entry] && window_line[entry] == s1_line;
      fold_window_index = fold_window_index | (window_match[entry] ? window_index[entry] : '0);
    end
  end

  // S2 HIT DECISION
  // The entry that moved up beside the last allocation read the tag macros before its write.
  // A hit on the replaced line is therefore stale, unless the request folds into the new line.
  // A stalled entry drops its stale matches, because the allocation is only flagged for one cycle.
  logic [WAYS-1:0]         way_hit;
  logic [WAYS-1:0]         way_stale;
  logic                    window_hit;
  logic                    hit;
  logic [LINE_INDEX_W-1:0] hit_index;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_stale[way] = last_allocate && last_index == {s2_set, 1'(way)};
      way_hit[way] = s2_way_match[way] && line_valid[{s2_set, 1'(way)}] && !way_stale[way];
    end
  end

  assign window_hit = s2_fold_window && !(last_allocate && last_index == s2_window_index);
  assign hit = s2_fold_previous || window_hit || |way_hit;

  always_comb begin
    if (s2_fold_previous) begin
      hit_index = last_index;
    end else if (window_hit) begin
      hit_index = s2_window_index;
    end else begin
      hit_index = {s2_set, way_hit[1]};
    end
  end

  // S1 AND S2 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_fresh <= take;
      if (s1_ready) begin
        s1_valid <= take;
      end
      if (s2_ready) begin
        s2_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_held_match <= s1_way_match;
    if (take) begin
      s1_request <= head_request;
    end
    if (s2_ready) begin
      s2_request <= s1_request;
      s2_way_match <= s1_way_match;
      s2_fold_previous <= fold_previous;
      s2_fold_window <= |window_match;
      s2_window_index <= fold_window_index;
    end else begin
      s2_way_match <= s2_way_match & ~way_stale;
      s2_fold_window <= window_hit;
    end
  end

  // S2 VICTIM AND STALL
  logic [WAYS-1:0] unlocked;
  logic            lru_way;
  logic            victim_found;

  assign lru_way = lru[s2_set];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      unlocked[way] = !line_locked[{s2_set, 1'(way)}] && !(last_retire && last_index == {s2_set, 1'(way)});
    end
  end

  assign victim_found = |unlocked;
  assign victim_way = unlocked[lru_way] ? lru_way : !lru_way;
  assign stall = queue_full || (!hit && (!victim_found || !slot_available || miss_queue_full));
  assign retire = s2_valid && !stall;
  assign allocate = retire && !hit;
  assign retire_index = hit ? hit_index : {s2_set, victim_way};
  assign retire_request = s2_request;

  // FOLD WINDOW
  // Entries of a replaced line leave the window, because their line index now holds another line.
  always_ff @(posedge clk) begin
    if (reset || inv) begin
      window_valid <= '0;
    end else if (retire) begin
      window_valid[0] <= 1'b1;
      for (int entry = 1; entry < HISTORY; entry++) begin
        window_valid[entry] <= window_valid[entry-1] && !(allocate && window_index[entry-1] == retire_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      window_line[0] <= s2_line;
      window_index[0] <= retire_index;
      for (int entry = 1; entry < HISTORY; entry++) begin
        window_line[entry] <= window_line[entry-1];
        window_index[entry] <= window_index[entry-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_retire <= 1'b0;
      last_allocate <= 1'b0;
    end else begin
      last_retire <= retire;
      last_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      last_index <= retire_index;
    end
  end

  // VALID, FILL PENDING AND LRU
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      fill_pending <= '0;
      lru <= '0;
    end else begin
      if (inv) begin
        line_valid <= '0;
      end else if (allocate) begin
        line_valid[retire_index] <= 1'b1;
      end
      if (allocate) begin
        fill_pending[retire_index] <= 1'b1;
      end
      if (filled) begin
        fill_pending[filled_index] <= 1'b0;
      end
      if (retire) begin
        lru[s2_set] <= !retire_index[0];
      end
    end
  end

  // LOCK COUNTS
  // The count rises one cycle after the lookup retires, to keep the decision off the counters' path.
  // The victim choice of the next lookup sees the pending rise through last_retire.
  logic lock_rise [LINES];
  logic lock_fall [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      lock_rise[line] = last_retire && last_index == LINE_INDEX_W'(line);
      lock_fall[line] = unlock && unlock_index == LINE_INDEX_W'(line);
    end
  end

  // Each count is reduced to one bit before the victim select, to keep the select one bit wide.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_locked[line] = |lock_count[line];
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset) begin
        lock_count[line] <= '0;
      end else if (lock_rise[line] && !lock_fall[line]) begin
        lock_count[line] <= lock_count[line] + 1'b1;
      end else if (lock_fall[line] && !lock_rise[line]) begin
        lock_count[line] <= lock_count[line] - 1'b1;
      end
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!reset) begin
      if (last_retire) begin
        assert (lock_count[last_index] != '1);
      end
      if (unlock) begin
        assert (lock_count[unlock_index] != '0 || lock_rise[unlock_index]);
      end
      if (allocate) begin
        assert (!fill_pending[retire_index]);
      end
      if (filled) begin
        assert (fill_pending[filled_index]);
      end
    end
  end

endmodule
