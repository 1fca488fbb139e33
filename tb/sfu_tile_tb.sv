module sfu_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = sfu_pkg::INTERP_LANES;
  localparam int T8_DELAY = 7;
  localparam int SLOTS = 16;
  localparam int HISTORY = 32;
  localparam int RECENT = 16;
  localparam int EDGES = 60000;
  localparam int TAIL = 16;
  localparam int MAX_PRINTED = 20;

  localparam int PART_NONE = 0;
  localparam int PART_LANE = 1;
  localparam int PART_QUAD = 2;
  localparam int PART_SECOND = 3;

  localparam int BURST_LANES = 0;
  localparam int BURST_QUADS = 1;
  localparam int BURST_MIXED = 2;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [1:0]            scan_in;
  logic [1:0]            scan_out;
  logic                  in_valid;
  logic                  in_interp;
  logic [127:0]          in_data;
  logic [127:0]          coef_data;
  logic [32*LANES-1:0]   out_data;

  sfu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_interp(in_interp),
    .in_data(in_data),
    .coef_data(coef_data),
    .out_data(out_data)
  );

  // run settings
  int     seed = 1;
  real    period_ns = 0.938;
  int     clk_ps = 938;
  longint cycle = 0;
  bit     finished = 0;

  // counters
  int error_count = 0;
  int edges_watched = 0;
  int reset_edges = 0;
  int resets = 0;
  int lanes_taken = 0;
  int quads_taken = 0;
  int offered_in_reset = 0;
  int changes_at_t8 = 0;
  int changes_elsewhere = 0;
  int items_dropped = 0;
  int items_left_at_reset = 0;
  int repeats_driven = 0;
  int repeats_recorded = 0;
  int repeat_words = 0;
  int repeat_faults = 0;
  int word_changes [LANES];

  // parts due at T8, by edge
  int           due_part [SLOTS];
  bit           due_live [SLOTS];
  longint       due_from [SLOTS];
  longint       due_dropped_by [SLOTS];
  bit           due_interp [SLOTS];
  logic [127:0] due_data [SLOTS];
  logic [127:0] due_coef [SLOTS];

  // results of recent items
  bit           history_used [HISTORY];
  bit           history_interp [HISTORY];
  logic [127:0] history_data [HISTORY];
  logic [127:0] history_coef [HISTORY];
  longint       history_from [HISTORY];
  logic [31:0]  history_result [HISTORY][4];
  bit           history_known [HISTORY][4];
  int           history_next = 0;

  // items driven lately, for repeats
  bit           recent_interp [RECENT];
  logic [127:0] recent_data [RECENT];
  logic [127:0] recent_coef [RECENT];
  int           recent_count = 0;
  int           recent_next = 0;

  // monitor state
  logic [32*LANES-1:0] last_out;
  longint              first_reset = -1;
  bit                  reset_before = 0;

  // traffic state
  int  reset_left = 0;
  int  gap_left = 0;
  int  burst_left = 0;
  int  burst_kind = BURST_MIXED;
  bit  quad_offered = 0;
  bit  quad_taken = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $error("%s", message);
  endfunction

  function automatic string part_name(input int part);
    return part == PART_LANE ? "lane" : "quad";
  endfunction

  // random operands
  function automatic logic [31:0] random_float();
    int          pick;
    logic        sign;
    logic [22:0] fraction;

    pick = $urandom_range(99);
    sign = 1'($urandom);
    fraction = 23'($urandom);
    if (pick < 8)
      return {sign, 8'h00, 23'd0};
    if (pick < 12)
      return {sign, 8'h00, fraction};
    if (pick < 17)
      return {sign, 8'hff, 23'd0};
    if (pick < 21)
      return {sign, 8'hff, fraction | 23'd1};
    if (pick < 70)
      return {sign, 8'(127 + $urandom_range(40) - 20), fraction};
    return {sign, 8'($urandom_range(254, 1)), fraction};
  endfunction

  function automatic logic [127:0] random_lane();
    logic [127:0] data;

    data = '0;
    data[16:0] = 17'($urandom);
    data[17] = 1'($urandom);
    data[27:18] = 10'($urandom);
    data[28] = 1'($urandom);
    data[30:29] = $urandom_range(99) < 55 ? 2'd0 : 2'($urandom_range(3, 1));
    data[31] = 1'($urandom);
    return data;
  endfunction

  function automatic logic [127:0] random_quad();
    logic [15:0] x;
    logic [15:0] y;

    x = $urandom_range(9) == 0 ? 16'd0 : 16'($urandom);
    y = $urandom_range(9) == 0 ? 16'd0 : 16'($urandom);
    return {y, x, random_float(), random_float(), random_float()};
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // inputs for the coming edge
  task automatic drive_item(input bit interp);
    int pick;

    if (recent_count > 0 && $urandom_range(99) < 15) begin
      if ($urandom_range(3) == 0)
        pick = (recent_next + RECENT - 1) % RECENT;
      else
        pick = (recent_next + RECENT - 1 - $urandom_range(recent_count - 1)) % RECENT;
      in_interp = recent_interp[pick];
      in_data = recent_data[pick];
      coef_data = recent_coef[pick];
      repeats_driven++;
    end else begin
      in_interp = interp;
      in_data = interp ? random_quad() : random_lane();
      coef_data = random_wide();
      recent_interp[recent_next] = in_interp;
      recent_data[recent_next] = in_data;
      recent_coef[recent_next] = coef_data;
      recent_next = (recent_next + 1) % RECENT;
      if (recent_count < RECENT)
        recent_count++;
    end
    in_valid = 1'b1;
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    if ($urandom_range(1) == 0) begin
      in_interp = 1'($urandom);
      in_data = random_wide();
      coef_data = random_wide();
    end
  endtask

  function automatic bit in_flight();
    for (int slot = 0; slot < SLOTS; slot++)
      if (due_live[slot])
        return 1;
    return 0;
  endfunction

  task automatic drive_edge();
    int chance;

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      chance = quad_taken ? 60 : in_flight() ? 8 : 3;
      if (cycle < EDGES - TAIL && $urandom_range(999) < chance) begin
        rst_n = 1'b0;
        reset_left = $urandom_range(4);
      end else
        rst_n = 1'b1;
    end

    // Keep in_valid low after a quad with two lanes, because T1 holds the quad
    // for a second edge.
    if (cycle >= EDGES - TAIL || (LANES == 2 && quad_offered))
      drive_idle();
    else if (gap_left > 0) begin
      gap_left--;
      drive_idle();
    end else begin
      case (burst_kind)
        BURST_LANES: drive_item(1'b0);
        BURST_QUADS: drive_item(1'b1);
        default: drive_item($urandom_range(1) == 1);
      endcase
      burst_left--;
      if (burst_left <= 0) begin
        gap_left = $urandom_range(20);
        burst_kind = $urandom_range(BURST_MIXED);
        burst_left = $urandom_range(16, 1);
      end
    end
    quad_offered = in_valid && in_interp;
  endtask

  // repeats
  function automatic int find_history(input int slot);
    int index;

    for (int age = 1; age <= HISTORY; age++) begin
      index = (history_next + HISTORY - age) % HISTORY;
      if (history_used[index] && history_interp[index] == due_interp[slot]
          && history_data[index] === due_data[slot] && history_coef[index] === due_coef[slot])
        return index;
    end
    return -1;
  endfunction

  function automatic void check_repeat(input longint edge_cycle, input int slot);
    int          index;
    int          pixel;
    bit          compared;
    logic [31:0] old_value;
    logic [31:0] new_value;

    index = find_history(slot);
    compared = 0;
    if (index < 0) begin
      index = history_next;
      history_next = (history_next + 1) % HISTORY;
      history_used[index] = 1;
      history_interp[index] = due_interp[slot];
      history_data[index] = due_data[slot];
      history_coef[index] = due_coef[slot];
      history_from[index] = due_from[slot];
      for (int p = 0; p < 4; p++)
        history_known[index][p] = 0;
    end
    for (int word = 0; word < LANES; word++) begin
      if (due_part[slot] == PART_LANE && word > 0)
        break;
      pixel = due_part[slot] == PART_SECOND ? word + 2 : word;
      old_value = last_out[32*word +: 32];
      new_value = out_data[32*word +: 32];
      if (history_known[index][pixel]) begin
        compared = 1;
        if (new_value !== old_value) begin
          repeat_words++;
          if (new_value !== history_result[index][pixel]) begin
            repeat_faults++;
            fail($sformatf("out_data word %0d became %h at cycle %0d for the %s taken at cycle %0d, but was %h for the same %s taken at cycle %0d",
                           word, new_value, edge_cycle, part_name(due_part[slot]), due_from[slot],
                           history_result[index][pixel], part_name(due_part[slot]), history_from[index]));
          end
        end
      end else if ((^new_value) !== 1'bx) begin
        history_result[index][pixel] = new_value;
        history_known[index][pixel] = 1;
      end
    end
    if (compared && due_part[slot] != PART_SECOND)
      repeats_recorded++;
  endfunction

  // words at the edge before
  function automatic void check_edge(input longint edge_cycle, input int slot);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          owned;
    string       wanted;
    string       context_text;

    for (int word = 0; word < LANES; word++) begin
      old_value = last_out[32*word +: 32];
      new_value = out_data[32*word +: 32];
      if (new_value === old_value)
        continue;
      owned = due_live[slot] && (due_part[slot] != PART_LANE || word == 0);
      if (owned) begin
        changes_at_t8++;
        word_changes[word]++;
      end else begin
        changes_elsewhere++;
        wanted = word == 0 ? "lane or quad" : "quad";
        context_text = "";
        if (due_part[slot] != PART_NONE && !due_live[slot])
          context_text = $sformatf(" (the %s taken at cycle %0d was dropped by rst_n low at cycle %0d)",
                                   part_name(due_part[slot]), due_from[slot], due_dropped_by[slot]);
        else if (due_live[slot])
          context_text = $sformatf(" (T8 takes the lane taken at cycle %0d)", due_from[slot]);
        fail($sformatf("out_data word %0d changed from %h to %h at cycle %0d, where T8 takes no %s%s",
                       word, old_value, new_value, edge_cycle, wanted, context_text));
      end
    end
    if (due_live[slot])
      check_repeat(edge_cycle, slot);
  endfunction

  function automatic void take_part(input int part, input longint due_cycle);
    int slot;

    slot = int'(due_cycle % SLOTS);
    if (due_part[slot] != PART_NONE)
      fail($sformatf("two items due at T8 at cycle %0d", due_cycle));
    due_part[slot] = part;
    due_live[slot] = 1;
    due_from[slot] = cycle;
    due_dropped_by[slot] = -1;
    due_interp[slot] = in_interp;
    due_data[slot] = in_data;
    due_coef[slot] = coef_data;
  endfunction

  // Called just before each rising edge: out_data shows the edge before, and the
  // inputs are those of the coming edge.
  function automatic void watch_edge();
    longint edge_cycle;
    int     slot;

    edge_cycle = cycle - 1;
    if (edge_cycle >= 0) begin
      slot = int'(edge_cycle % SLOTS);
      if (first_reset >= 0 && edge_cycle > first_reset) begin
        edges_watched++;
        check_edge(edge_cycle, slot);
      end
      due_part[slot] = PART_NONE;
      due_live[slot] = 0;
    end
    last_out = out_data;

    quad_taken = 0;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (!reset_before)
        resets++;
      if (first_reset < 0)
        first_reset = cycle;
      if (due_live[int'(cycle % SLOTS)])
        items_left_at_reset++;
      for (int ahead = 1; ahead <= T8_DELAY + 1; ahead++) begin
        slot = int'((cycle + ahead) % SLOTS);
        if (due_live[slot]) begin
          due_live[slot] = 0;
          due_dropped_by[slot] = cycle;
          if (due_part[slot] != PART_SECOND || ahead == 1)
            items_dropped++;
        end
      end
      if (in_valid === 1'b1)
        offered_in_reset++;
    end else if (in_valid === 1'b1) begin
      if (in_interp) begin
        quads_taken++;
        quad_taken = 1;
        take_part(PART_QUAD, cycle + T8_DELAY);
        if (LANES == 2)
          take_part(PART_SECOND, cycle + T8_DELAY + 1);
      end else begin
        lanes_taken++;
        take_part(PART_LANE, cycle + T8_DELAY);
      end
    end
    reset_before = rst_n !== 1'b1;
  endfunction

  task automatic finish_run();
    finished = 1;
    $display("CHECK edges: %0d watched, %0d with rst_n low in %0d resets, %0d lanes and %0d quads taken, %0d offered in reset",
             edges_watched, reset_edges, resets, lanes_taken, quads_taken, offered_in_reset);
    $display("CHECK out_data: %0d word changes at T8 edges, %0d elsewhere", changes_at_t8, changes_elsewhere);
    $display("CHECK resets: %0d items dropped by reset, %0d left at a reset edge", items_dropped, items_left_at_reset);
    $display("CHECK repeats: %0d driven, %0d compared with an earlier result, %0d changed words compared, %0d differed",
             repeats_driven, repeats_recorded, repeat_words, repeat_faults);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // run watchdog
  initial begin : watchdog
    #1;
    #((EDGES + 1000) * (clk_ps / 1000.0));
    if (!finished) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", EDGES + 1000));
      finish_run();
    end
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($urandom(seed));
    $display("RUN seed=%0d clk %0.3f ns INTERP_LANES %0d", seed, clk_ps / 1000.0, LANES);

    for (int slot = 0; slot < SLOTS; slot++) begin
      due_part[slot] = PART_NONE;
      due_live[slot] = 0;
    end
    for (int index = 0; index < HISTORY; index++)
      history_used[index] = 0;
    for (int word = 0; word < LANES; word++)
      word_changes[word] = 0;

    // function mode
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    rst_n = 1'b0;
    reset_left = $urandom_range(4);
    drive_idle();
    burst_left = $urandom_range(16, 1);

    while (cycle < EDGES) begin
      #((clk_ps - clk_ps / 2) / 1000.0);
      watch_edge();
      clk = 1'b1;
      cycle++;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
      drive_edge();
    end

    // Each word must change at some T8 edge, since a word that never changes
    // passes every check above.
    for (int word = 0; word < LANES; word++)
      if (word_changes[word] == 0)
        fail($sformatf("out_data word %0d never changed at a T8 edge in %0d cycles", word, EDGES));
    if (repeats_recorded == 0)
      fail("no repeated item reached T8 with an earlier result");
    if (items_dropped == 0)
      fail("no item was dropped by a reset");
    finish_run();
  end

endmodule
