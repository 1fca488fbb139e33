module sfu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sfu_pkg::*;

  localparam int WARP_BITS = 3116;
  localparam int POOL_SIZE = 4096;
  localparam int PLAN_SIZE = 8192;
  localparam int QUEUE_SIZE = 64;
  localparam int LATENCY_CYCLES = 14;
  localparam int LANES_PER_WARP = 32;
  localparam int MAX_PRINTED = 40;
  localparam int MAX_ERRORS = 200;
  localparam int EDGE_GUARD_PS = 25;
  localparam int STALL_CYCLES = 20000;

  localparam int FILE_IPA = 0;
  localparam int FILE_SFU = 1;
  localparam int FILE_MIXED = 2;
  localparam int FILE_SPECIAL = 3;
  localparam int FILE_MASKS = 4;
  localparam int FILE_RESERVED = 5;
  localparam int FILE_UPDATE = 6;
  localparam int FILE_NORMALIZE = 7;
  localparam int FILE_COUNT = 8;

  localparam int MAIN = 0;
  localparam int ALT = 1;
  localparam int EITHER = 2;

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_RISING = 2;
  localparam int ENABLE_FALLING = 3;

  localparam int KIND_FILE = 0;
  localparam int KIND_TABLE_WRITE = 1;
  localparam int KIND_DROPPED_WRITE = 2;
  localparam int KIND_READ_BACK = 3;
  localparam int KIND_CONTROL = 4;

  localparam int OUTCOME_ACK = 0;
  localparam int OUTCOME_ABORTED = 1;

  localparam int SEGMENT_NONE = 0;
  localparam int SEGMENT_IPA = 1;
  localparam int SEGMENT_SFU = 2;
  localparam int SEGMENT_MIXED = 3;

  logic          clk;
  logic          rst_n;
  logic          op_valid;
  logic          op_ready;
  logic [3:0]    op_code;
  logic [7:0]    op_tag;
  logic [31:0]   op_mask;
  logic [1023:0] op_data;
  logic          res_valid;
  logic [7:0]    res_tag;
  logic [31:0]   res_mask;
  logic [1023:0] res_data;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  sfu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_code(op_code),
    .op_tag(op_tag),
    .op_mask(op_mask),
    .op_data(op_data),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_mask(res_mask),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string sweep_name;
  int    seed = 0;
  real   period_ns = 0;
  real   reg_ns = 0;
  int    clk_ps = 0;
  int    reg_ps = 0;
  int    reg_start_ps = 0;
  bit    clocks_go = 0;
  bit    start_in_reset = 0;

  // errors and counters
  int    error_count = 0;
  int    warps_accepted = 0;
  int    warps_checked = 0;
  int    warps_wrong = 0;
  int    warps_dropped = 0;
  int    warps_main = 0;
  int    warps_alt = 0;
  int    latency_min = 0;
  int    latency_max = 0;
  int    ready_edges = 0;
  int    ready_faults = 0;
  int    withheld_edges = 0;
  int    withheld_after_transcendental = 0;
  int    writes_after_transcendental = 0;
  int    transfers = 0;
  int    commands = 0;
  int    commands_timed = 0;
  real   ack_worst_ns = 0;
  int    register_reads = 0;
  int    register_faults = 0;
  int    read_backs = 0;
  int    read_back_faults = 0;
  int    core_resets = 0;
  int    reg_resets = 0;
  int    both_resets = 0;
  int    reset_faults = 0;
  int    handshake_faults = 0;

  // model vectors
  logic [WARP_BITS-1:0] pool [POOL_SIZE];
  logic [127:0]         table_main [256];
  logic [127:0]         table_alt [256];
  int                   file_first [FILE_COUNT];
  int                   file_count [FILE_COUNT];
  bit                   file_loaded [FILE_COUNT];
  int                   pool_used = 0;

  // random numbers
  int unsigned rng_state = 0;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // error reporting
  bit    stop_request = 0;
  string stop_reason;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR %t: %s", $realtime, message);
    if (error_count == MAX_PRINTED)
      $display("ERROR further errors are counted but not printed");
    if (error_count >= MAX_ERRORS)
      abort_run("too many errors");
  endfunction

  function automatic void abort_run(input string reason);
    if (!stop_request)
      stop_reason = reason;
    stop_request = 1;
  endfunction

  task automatic finish_run();
    $display("CHECK warps: %0d accepted, %0d returned and compared, %0d wrong, %0d dropped by core resets",
             warps_accepted, warps_checked, warps_wrong, warps_dropped);
    $display("CHECK table variants: %0d warps matched table.hex, %0d matched table_alt.hex at word 0x10",
             warps_main, warps_alt);
    if (warps_checked > 0)
      $display("CHECK latency: %0d to %0d cycles, required %0d", latency_min, latency_max, LATENCY_CYCLES);
    $display("CHECK op_ready: %0d edges against the expected pattern, %0d faults, %0d withheld for commands (%0d right after a transcendental warp)",
             ready_edges, ready_faults, withheld_edges, withheld_after_transcendental);
    $display("CHECK register port: %0d transfers, %0d commands, %0d timed (worst %0.3f ns), %0d handshake faults",
             transfers, commands, commands_timed, ack_worst_ns, handshake_faults);
    $display("CHECK registers: %0d reads compared, %0d faults, %0d table read-backs, %0d faults",
             register_reads, register_faults, read_backs, read_back_faults);
    $display("CHECK resets: %0d core, %0d register, %0d both, %0d faults",
             core_resets, reg_resets, both_resets, reset_faults);
    if (stop_reason != "")
      $display("BENCH FAIL %s", stop_reason);
    else if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    if (stop_reason != "" || error_count > 0)
      $fatal(1, "sfu_tb failed");
    $finish;
  endtask

  initial begin : stopper
    wait (stop_request);
    finish_run();
  end

  function automatic string file_name(input int file);
    case (file)
      FILE_IPA: return "ipa";
      FILE_SFU: return "sfu";
      FILE_MIXED: return "mixed";
      FILE_SPECIAL: return "special";
      FILE_MASKS: return "masks";
      FILE_RESERVED: return "reserved";
      FILE_UPDATE: return "update";
      default: return "normalize";
    endcase
  endfunction

  function automatic string warp_name(input int index);
    for (int file = 0; file < FILE_COUNT; file++)
      if (file_loaded[file] && index >= file_first[file] && index < file_first[file] + file_count[file])
        return $sformatf("warps_%s.hex line %0d", file_name(file), index - file_first[file] + 1);
    return $sformatf("pool entry %0d", index);
  endfunction

  // warp fields
  function automatic logic [3:0] warp_code(input int index);
    return pool[index][3115:3112];
  endfunction

  function automatic logic [7:0] warp_tag(input int index);
    return pool[index][3111:3104];
  endfunction

  function automatic logic [31:0] warp_mask(input int index);
    return pool[index][3103:3072];
  endfunction

  function automatic logic [1023:0] warp_data(input int index);
    return pool[index][3071:2048];
  endfunction

  function automatic logic [1023:0] warp_expect(input int index, input int variant);
    if (variant == ALT)
      return pool[index][1023:0];
    return pool[index][2047:1024];
  endfunction

  function automatic bit is_interpolation(input logic [3:0] code);
    return code == OP_IPA;
  endfunction

  // vector files
  task automatic load_tables();
    int empty_words;

    empty_words = 0;
    for (int address = 0; address < 256; address++) begin
      table_main[address] = '0;
      table_alt[address] = '0;
    end
    $readmemh("tests/cases/table.hex", table_main);
    $readmemh("tests/cases/table_alt.hex", table_alt);
    for (int address = 0; address < 256; address++) begin
      if (table_main[address] === '0)
        empty_words++;
      if ((^table_main[address]) === 1'bx || (^table_alt[address]) === 1'bx)
        abort_run($sformatf("table word %0d unreadable", address));
      if (address != 16 && table_alt[address] !== table_main[address])
        abort_run($sformatf("table_alt.hex differs from table.hex at word %0d", address));
    end
    if (empty_words == 256)
      abort_run("tests/cases/table.hex is missing or empty");
    else if (table_alt[16] === table_main[16])
      abort_run("table_alt.hex does not differ from table.hex at word 0x10");
  endtask

  task automatic load_warps(input int file);
    string path;
    int    index;

    if (file_loaded[file])
      return;
    path = {"tests/cases/warps_", file_name(file), ".hex"};
    $readmemh(path, pool, pool_used);
    index = pool_used;
    while (index < POOL_SIZE && !(&pool[index])) begin
      if ((^pool[index]) === 1'bx) begin
        abort_run($sformatf("%s line %0d unreadable", path, index - pool_used + 1));
        return;
      end
      index++;
    end
    if (index >= POOL_SIZE || index == pool_used) begin
      abort_run($sformatf("%s holds no warps or no terminator line", path));
      return;
    end
    file_first[file] = pool_used;
    file_count[file] = index - pool_used;
    file_loaded[file] = 1;
    pool[index] = '0;
    pool_used = index;
    $display("LOAD %s: %0d warps", path, file_count[file]);
  endtask

  function automatic int pool_add(input logic [3:0] code, input logic [31:0] mask, input logic [1023:0] data,
                                  input logic [1023:0] expected);
    int index;

    if (pool_used >= POOL_SIZE) begin
      abort_run("bench fault: no room in the pool for a directed warp");
      return 0;
    end
    index = pool_used;
    pool[index] = {code, 8'(random_word()), mask, data, expected, expected};
    pool_used++;
    return index;
  endfunction

  function automatic int random_warp_of(input int file);
    if (!file_loaded[file]) begin
      abort_run($sformatf("bench fault: warps_%s.hex was not loaded", file_name(file)));
      return 0;
    end
    return file_first[file] + random_below(file_count[file]);
  endfunction

  // scoreboard of accepted warps
  int     queue_index [QUEUE_SIZE];
  longint queue_cycle [QUEUE_SIZE];
  int     queue_variant [QUEUE_SIZE];
  int     queue_segment [QUEUE_SIZE];
  int     queue_head = 0;
  int     queue_count = 0;

  longint segment_first [4];
  longint segment_last [4];
  int     segment_results [4];

  // word 0x10 is the only table word that runs change.
  int     word16_variant = 0;
  bit     word16_main_possible = 0;
  bit     word16_alt_possible = 0;

  // register transfers requested and served
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  int          request_count = 0;
  int          done_count = 0;
  logic [31:0] done_rdata;
  int          done_outcome = 0;

  // core side model
  longint cycle = 0;
  longint progress_cycle = 0;
  int     progress_transfers = 0;
  bit     core_judging = 0;
  int     enable_state = 0;
  longint busy_through = 0;
  bit     busy_from_transcendental = 0;
  longint last_accept_cycle = 0;
  bit     last_accept_planned = 0;
  realtime core_release_time = 0;

  // operand driver state
  int     drive_index = 0;
  bit     drive_planned = 0;
  int     drive_segment = 0;

  // open command window
  bit     window_open = 0;
  int     window_kind = 0;
  bit     window_write16 = 0;
  int     window_new_variant = 0;
  bit     window_control_on = 0;
  int     window_withheld = 0;
  bit     window_always_on = 0;
  bit     window_core_reset = 0;
  bit     window_reg_reset = 0;

  function automatic void set_word16(input int variant);
    word16_variant = variant;
    word16_main_possible = variant != ALT;
    word16_alt_possible = variant != MAIN;
  endfunction

  function automatic void queue_push(input int index, input int segment);
    int slot;

    if (queue_count == QUEUE_SIZE) begin
      fail("scoreboard overflow");
      return;
    end
    slot = (queue_head + queue_count) % QUEUE_SIZE;
    queue_index[slot] = index;
    queue_cycle[slot] = cycle;
    queue_variant[slot] = word16_variant;
    queue_segment[slot] = segment;
    queue_count++;
  endfunction

  function automatic void queue_pop();
    queue_head = (queue_head + 1) % QUEUE_SIZE;
    queue_count--;
  endfunction

  function automatic string variant_name(input int variant);
    case (variant)
      MAIN: return "table.hex";
      ALT: return "table_alt.hex";
      default: return "either table";
    endcase
  endfunction

  function automatic string transfer_name(input bit write);
    if (write)
      return "table write";
    return "read-back";
  endfunction

  function automatic void check_result(input logic [7:0] tag, input logic [31:0] mask, input logic [1023:0] data);
    int    index;
    int    latency;
    int    variant;
    int    segment;
    bit    main_equal;
    bit    alt_equal;
    bit    wrong;
    logic [1023:0] expected;

    index = queue_index[queue_head];
    variant = queue_variant[queue_head];
    segment = queue_segment[queue_head];
    latency = int'(cycle - queue_cycle[queue_head]);
    warps_checked++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY_CYCLES)
      fail($sformatf("warp accepted at cycle %0d (%s) returned after %0d cycles, expected %0d",
                     queue_cycle[queue_head], warp_name(index), latency, LATENCY_CYCLES));

    main_equal = data === warp_expect(index, MAIN);
    alt_equal = data === warp_expect(index, ALT);
    wrong = 0;
    case (variant)
      MAIN: wrong = !main_equal;
      ALT: wrong = !alt_equal;
      default: wrong = !main_equal && !alt_equal;
    endcase
    if (!wrong && warp_expect(index, MAIN) !== warp_expect(index, ALT)) begin
      if (main_equal)
        warps_main++;
      else
        warps_alt++;
    end
    if (tag !== warp_tag(index) || mask !== warp_mask(index))
      wrong = 1;
    if (wrong) begin
      warps_wrong++;
      expected = warp_expect(index, variant == ALT ? ALT : MAIN);
      if (tag !== warp_tag(index) || mask !== warp_mask(index))
        fail($sformatf("warp accepted at cycle %0d (%s): tag %h mask %h, expected tag %h mask %h",
                       queue_cycle[queue_head], warp_name(index), tag, mask, warp_tag(index), warp_mask(index)));
      for (int lane = 0; lane < 32; lane++)
        if (data[32*lane +: 32] !== expected[32*lane +: 32]) begin
          fail($sformatf("warp accepted at cycle %0d (%s, code %0d, %s): lane %0d is %h, expected %h",
                         queue_cycle[queue_head], warp_name(index), warp_code(index), variant_name(variant),
                         lane, data[32*lane +: 32], expected[32*lane +: 32]));
          break;
        end
    end

    if (segment != SEGMENT_NONE) begin
      if (segment_results[segment] == 0)
        segment_first[segment] = cycle;
      segment_last[segment] = cycle;
      segment_results[segment]++;
    end
  endfunction

  // outputs are sampled in the time step of each rising edge, before the edge, so they are what the edge sees.
  // core side checks
  function automatic void sample_core();
    logic ready;
    logic valid;
    logic result_valid;
    bit   busy;
    bit   accepted;

    cycle++;
    ready = op_ready;
    valid = op_valid;
    result_valid = res_valid;
    if (done_count != progress_transfers) begin
      progress_transfers = done_count;
      progress_cycle = cycle;
    end
    if (cycle > progress_cycle + STALL_CYCLES)
      abort_run($sformatf("watchdog: no warp and no register transfer finished in %0d cycles", STALL_CYCLES));

    if (!core_judging)
      return;

    if (rst_n !== 1'b1) begin
      if (ready !== 1'b0) begin
        reset_faults++;
        fail($sformatf("op_ready is %b at cycle %0d with rst_n low", ready, cycle));
      end
      if (result_valid !== 1'b0) begin
        reset_faults++;
        fail($sformatf("res_valid is %b at cycle %0d with rst_n low", result_valid, cycle));
      end
      warps_dropped += queue_count;
      queue_count = 0;
      busy_through = cycle;
      busy_from_transcendental = 0;
      enable_state = (window_open && window_control_on) ? ENABLE_RISING : ENABLE_OFF;
      if (window_open)
        window_always_on = 0;
      return;
    end

    // returned warps
    if (result_valid === 1'b1) begin
      if (queue_count == 0)
        fail($sformatf("res_valid at cycle %0d with no warp outstanding (tag %h)", cycle, res_tag));
      else begin
        check_result(res_tag, res_mask, res_data);
        queue_pop();
      end
    end else if (result_valid !== 1'b0)
      fail($sformatf("res_valid is %b at cycle %0d", result_valid, cycle));
    while (queue_count > 0 && queue_cycle[queue_head] + LATENCY_CYCLES <= cycle) begin
      fail($sformatf("no result for the warp accepted at cycle %0d (%s) at cycle %0d",
                     queue_cycle[queue_head], warp_name(queue_index[queue_head]), cycle));
      warps_wrong++;
      queue_pop();
    end

    // ready pattern
    if (ready !== 1'b0 && ready !== 1'b1) begin
      ready_faults++;
      fail($sformatf("op_ready is %b at cycle %0d", ready, cycle));
      ready = 1'b0;
    end
    busy = cycle <= busy_through;
    ready_edges++;
    if (ready && busy) begin
      ready_faults++;
      fail($sformatf("op_ready high at cycle %0d, inside the %0d busy cycles after the warp accepted at cycle %0d",
                     cycle, busy_from_transcendental ? 3 : 1, last_accept_cycle));
    end
    case (enable_state)
      ENABLE_OFF:
        if (ready) begin
          ready_faults++;
          fail($sformatf("op_ready high at cycle %0d while the enable bit is 0", cycle));
        end
      ENABLE_ON:
        if (!ready && !busy) begin
          if (window_open && (window_kind == KIND_TABLE_WRITE || window_kind == KIND_READ_BACK) && window_withheld == 0) begin
            window_withheld = 1;
            withheld_edges++;
            if (busy_from_transcendental && cycle == busy_through + 1) begin
              withheld_after_transcendental++;
              if (window_kind == KIND_TABLE_WRITE)
                writes_after_transcendental++;
            end
            if (window_write16)
              set_word16(window_new_variant);
          end else begin
            ready_faults++;
            if (window_open && (window_kind == KIND_TABLE_WRITE || window_kind == KIND_READ_BACK))
              fail($sformatf("op_ready low at cycle %0d, a second edge withheld for one command", cycle));
            else
              fail($sformatf("op_ready low at cycle %0d with no busy tile, no command and the enable bit set", cycle));
          end
        end
      ENABLE_RISING:
        if (ready)
          enable_state = ENABLE_ON;
      default:
        if (!ready && !busy)
          enable_state = ENABLE_OFF;
    endcase
    if (window_open && enable_state != ENABLE_ON)
      window_always_on = 0;

    // accepted warps
    accepted = valid === 1'b1 && ready;
    if (accepted) begin
      if (drive_index < 0)
        fail("acceptance with no warp driven");
      else begin
        warps_accepted++;
        queue_push(drive_index, drive_planned ? drive_segment : SEGMENT_NONE);
        if (!is_interpolation(op_code)) begin
          busy_through = cycle + 3;
          busy_from_transcendental = 1;
        end else if (INTERP_LANES == 2) begin
          busy_through = cycle + 1;
          busy_from_transcendental = 0;
        end
      end
      last_accept_cycle = cycle;
      last_accept_planned = drive_planned;
      progress_cycle = cycle;
    end
  endfunction

  // register side checks
  longint reg_cycle = 0;
  bit     reg_judging = 0;
  logic   reg_sampled_ack;
  logic [31:0] reg_sampled_rdata;
  logic   reg_previous_ack = 1'b0;
  logic [31:0] reg_held_rdata;
  int     ack_rises_in_request = 0;
  bit     reg_reset_in_request = 0;
  realtime ack_rise_time = 0;
  realtime ack_fall_time = 0;

  function automatic void sample_reg();
    logic        ack;
    logic [31:0] rdata;

    reg_cycle++;
    ack = reg_ack;
    rdata = reg_rdata;
    reg_sampled_ack = ack;
    reg_sampled_rdata = rdata;
    if (!reg_judging)
      return;

    if (reg_rst_n !== 1'b1) begin
      if (ack !== 1'b0) begin
        reset_faults++;
        fail($sformatf("reg_ack is %b with reg_rst_n low", ack));
      end
      reg_previous_ack = 1'b0;
      return;
    end
    if (ack !== 1'b0 && ack !== 1'b1) begin
      handshake_faults++;
      fail($sformatf("reg_ack is %b", ack));
      return;
    end
    if (ack && !reg_previous_ack) begin
      if (reg_req !== 1'b1) begin
        handshake_faults++;
        fail("reg_ack rose with reg_req low");
      end
      ack_rises_in_request++;
      if (ack_rises_in_request > 1 && !reg_reset_in_request) begin
        handshake_faults++;
        fail("reg_ack rose twice for one request");
      end
      reg_held_rdata = rdata;
    end
    if (ack && reg_previous_ack && rdata !== reg_held_rdata) begin
      handshake_faults++;
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_held_rdata, rdata));
    end
    if (!ack && reg_previous_ack && reg_req === 1'b1) begin
      handshake_faults++;
      fail("reg_ack fell while reg_req was high");
    end
    reg_previous_ack = ack;
  endfunction

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  always @(negedge reg_ack)
    ack_fall_time = $realtime;

  // clock generators
  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_go);
    forever begin
      #((clk_ps - clk_ps / 2) / 1000.0);
      sample_core();
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
      drive_operands();
    end
  end

  initial begin : register_clock
    reg_clk = 1'b0;
    wait (clocks_go);
    #(reg_start_ps / 1000.0);
    forever begin
      #((reg_ps - reg_ps / 2) / 1000.0);
      sample_reg();
      reg_clk = 1'b1;
      #((reg_ps / 2) / 1000.0);
      reg_clk = 1'b0;
    end
  end

  // outputs gated by resets
  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      core_judging = 1;
      #0.001;
      if (op_ready !== 1'b0 || res_valid !== 1'b0) begin
        reset_faults++;
        fail($sformatf("op_ready %b res_valid %b 1 ps after rst_n fell", op_ready, res_valid));
      end
    end
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  always @(negedge reg_rst_n) begin
    if ($realtime > 0) begin
      reg_judging = 1;
      #0.001;
      if (reg_ack !== 1'b0) begin
        reset_faults++;
        fail($sformatf("reg_ack %b 1 ps after reg_rst_n fell", reg_ack));
      end
    end
  end

  // run watchdog
  initial begin : watchdog
    realtime limit_ns;

    wait (clocks_go);
    limit_ns = 1000000.0;
    #(limit_ns);
    abort_run($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
  end

  // operand plan
  int  plan_index [PLAN_SIZE];
  int  plan_segment [PLAN_SIZE];
  int  plan_length = 0;
  int  plan_position = 0;
  int  gap_percent = 0;
  int  gap_longest = 0;
  int  change_percent = 0;
  int  change_files [FILE_COUNT];
  int  change_file_count = 0;

  function automatic void drive_idle();
    op_valid = 1'b0;
    op_code = 4'(random_word());
    op_tag = 8'(random_word());
    op_mask = random_word();
    for (int word = 0; word < 32; word++)
      op_data[32*word +: 32] = random_word();
    drive_index = -1;
    drive_planned = 0;
    drive_segment = SEGMENT_NONE;
  endfunction

  function automatic void drive_warp(input int index, input bit planned, input int segment);
    op_valid = 1'b1;
    op_code = warp_code(index);
    op_tag = warp_tag(index);
    op_mask = warp_mask(index);
    op_data = warp_data(index);
    drive_index = index;
    drive_planned = planned;
    drive_segment = segment;
  endfunction

  // operands change at the falling edge
  int gap_left = 0;

  function automatic void drive_operands();
    if (last_accept_cycle == cycle && last_accept_planned) begin
      plan_position++;
      if (chance(gap_percent))
        gap_left = random_range(1, gap_longest);
    end
    if (gap_left > 0) begin
      drive_idle();
      gap_left--;
    end else if (plan_position < plan_length) begin
      if (drive_planned && last_accept_cycle != cycle && chance(change_percent)) begin
        if (change_file_count == 0 || chance(50))
          drive_idle();
        else
          drive_warp(random_warp_of(change_files[random_below(change_file_count)]), 0, SEGMENT_NONE);
      end else
        drive_warp(plan_index[plan_position], 1, plan_segment[plan_position]);
    end else
      drive_idle();
  endfunction

  function automatic void plan_clear();
    plan_length = 0;
    plan_position = 0;
  endfunction

  function automatic void plan_add(input int index, input int segment);
    if (plan_length >= PLAN_SIZE)
      return;
    plan_index[plan_length] = index;
    plan_segment[plan_length] = segment;
    plan_length++;
  endfunction

  function automatic void plan_add_file(input int file, input int segment);
    for (int index = 0; index < file_count[file]; index++)
      plan_add(file_first[file] + index, segment);
  endfunction

  function automatic void plan_shuffle(input int from);
    int other;
    int index;
    int segment;

    for (int position = plan_length - 1; position > from; position--) begin
      other = from + random_below(position - from + 1);
      index = plan_index[position];
      segment = plan_segment[position];
      plan_index[position] = plan_index[other];
      plan_segment[position] = plan_segment[other];
      plan_index[other] = index;
      plan_segment[other] = segment;
    end
  endfunction

  function automatic void set_traffic(input int gaps, input int longest, input int changes);
    gap_percent = gaps;
    gap_longest = longest;
    change_percent = changes;
  endfunction

  task automatic wait_plan_done();
    while (plan_position < plan_length)
      @(posedge clk);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (queue_count > 0 && waited < 4 * LATENCY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // register side model
  bit          flag_addr = 0;
  bit [2:0]    flag_data = 0;
  bit          model_dropped = 0;
  bit          model_dropped_known = 0;
  logic [7:0]  model_table_addr;
  bit          model_addr_known = 0;
  logic [31:0] model_data [4];
  bit [3:0]    model_data_known = 0;
  logic [2:0]  model_read_slot;
  logic [1:0]  model_read_word;
  bit          model_select_known = 0;
  bit          model_enable = 0;
  bit          model_enable_known = 0;
  realtime     enable_change_time = 0;
  bit          hold_on_reg_reset = 0;
  int          reg_resets_before = 0;
  int          core_resets_before = 0;

  function automatic int classify(input logic write, input logic [7:0] address);
    if (write && address == REG_TABLE_DATA3)
      return (flag_addr && &flag_data) ? KIND_TABLE_WRITE : KIND_DROPPED_WRITE;
    if (!write && address == REG_READ_DATA)
      return KIND_READ_BACK;
    if (write && address == REG_CONTROL)
      return KIND_CONTROL;
    return KIND_FILE;
  endfunction

  function automatic int variant_of(input logic [127:0] word);
    if (word === table_alt[16])
      return ALT;
    return MAIN;
  endfunction

  function automatic void open_window(input int kind, input logic [31:0] wdata);
    logic [127:0] word;

    window_kind = kind;
    window_withheld = 0;
    window_always_on = enable_state == ENABLE_ON;
    window_core_reset = 0;
    window_reg_reset = 0;
    window_write16 = 0;
    window_control_on = 0;
    if (kind == KIND_TABLE_WRITE) begin
      word = {wdata, model_data[2], model_data[1], model_data[0]};
      window_write16 = model_table_addr == 8'h10;
      window_new_variant = variant_of(word);
      if (!window_write16 && word !== table_main[model_table_addr])
        fail($sformatf("bench fault: table write of a word outside the image at %h", model_table_addr));
    end
    if (kind == KIND_CONTROL) begin
      window_control_on = wdata[0];
      if (wdata[0] && enable_state == ENABLE_OFF)
        enable_state = ENABLE_RISING;
      if (!wdata[0] && enable_state == ENABLE_ON)
        enable_state = ENABLE_FALLING;
    end
    window_open = 1;
  endfunction

  function automatic void close_window(input int outcome);
    bit clean;

    window_open = 0;
    clean = !window_core_reset && !window_reg_reset;
    if (window_kind == KIND_TABLE_WRITE || window_kind == KIND_READ_BACK) begin
      if (window_withheld == 0 && clean && window_always_on && outcome == OUTCOME_ACK) begin
        ready_faults++;
        fail($sformatf("%s finished without withholding an op_ready edge", transfer_name(window_kind == KIND_TABLE_WRITE)));
      end
      if (window_write16 && window_withheld == 0) begin
        if (window_reg_reset && window_core_reset)
          set_word16(EITHER);
        else if (window_reg_reset && !window_always_on)
          set_word16(EITHER);
        else if (!window_reg_reset)
          set_word16(window_new_variant);
      end else if (window_write16 && window_reg_reset && window_core_reset)
        set_word16(EITHER);
    end
    if (window_kind == KIND_CONTROL) begin
      if (!window_core_reset && outcome == OUTCOME_ACK) begin
        enable_state = window_control_on ? ENABLE_ON : ENABLE_OFF;
        model_enable = window_control_on;
        model_enable_known = 1;
      end else begin
        if (window_control_on)
          enable_state = enable_state == ENABLE_ON ? ENABLE_ON : ENABLE_RISING;
        else if (window_core_reset)
          enable_state = ENABLE_OFF;
        else
          enable_state = enable_state == ENABLE_OFF ? ENABLE_OFF : ENABLE_FALLING;
        model_enable_known = 0;
      end
      enable_change_time = $realtime;
    end
  endfunction

  function automatic logic [127:0] expected_word(input int address, input int variant);
    if (address == 16 && variant == ALT)
      return table_alt[16];
    return table_main[address];
  endfunction

  function automatic void check_read_back(input logic [31:0] value);
    logic [31:0] main_part;
    logic [31:0] alt_part;
    int          address;
    int          word;

    if (!model_addr_known || !model_select_known)
      return;
    read_backs++;
    address = model_table_addr;
    word = model_read_word;
    main_part = table_main[address][32*word +: 32];
    alt_part = table_alt[address][32*word +: 32];
    if (address == 16 && word16_variant == EITHER) begin
      if (value !== main_part)
        word16_main_possible = 0;
      if (value !== alt_part)
        word16_alt_possible = 0;
      if (!word16_main_possible && !word16_alt_possible) begin
        read_back_faults++;
        fail($sformatf("read-back of SRAM %0d word 0x10 part %0d is %h, neither table.hex (%h) nor table_alt.hex (%h) whole",
                       model_read_slot, word, value, main_part, alt_part));
        set_word16(MAIN);
      end else if (!word16_main_possible)
        set_word16(ALT);
      else if (!word16_alt_possible)
        set_word16(MAIN);
      return;
    end
    if (value !== expected_word(address, word16_variant)[32*word +: 32]) begin
      read_back_faults++;
      fail($sformatf("read-back of SRAM %0d word %h part %0d is %h, expected %h",
                     model_read_slot, address, word, value, expected_word(address, word16_variant)[32*word +: 32]));
    end
  endfunction

  function automatic bit enable_settled();
    return model_enable_known && $realtime > enable_change_time + (4.0 * reg_ps + 6.0 * clk_ps) / 1000.0;
  endfunction

  function automatic void check_register(input logic [7:0] address, input logic [31:0] value);
    bit          checked;
    bit          right;
    logic [31:0] expected;

    checked = 1;
    right = 1;
    expected = 'x;
    case (address)
      REG_ID: begin
        expected = ID_WORD;
        right = value === expected;
      end
      REG_CONTROL: begin
        checked = enable_settled();
        expected = {31'b0, model_enable};
        right = value[0] === model_enable;
      end
      REG_STATUS: begin
        checked = enable_settled() || model_dropped_known;
        expected = {30'b0, model_dropped, model_enable};
        right = (!enable_settled() || value[0] === model_enable) && (!model_dropped_known || value[1] === model_dropped);
      end
      REG_TABLE_ADDR: begin
        checked = model_addr_known;
        expected = {24'b0, model_table_addr};
        right = value[7:0] === model_table_addr;
      end
      REG_TABLE_DATA0, REG_TABLE_DATA1, REG_TABLE_DATA2, REG_TABLE_DATA3: begin
        checked = model_data_known[address - REG_TABLE_DATA0];
        expected = model_data[address - REG_TABLE_DATA0];
        right = value === expected;
      end
      REG_READ_SELECT: begin
        checked = model_select_known;
        expected = {27'b0, model_read_word, model_read_slot};
        right = value[4:0] === expected[4:0];
      end
      REG_READ_DATA:
        checked = 0;
      default: begin
        expected = '0;
        right = value === expected;
      end
    endcase
    if (checked) begin
      register_reads++;
      if (!right) begin
        register_faults++;
        fail($sformatf("register %h reads %h, expected %h", address, value, expected));
      end
    end
  endfunction

  function automatic void register_effect(input logic write, input logic [7:0] address, input logic [31:0] value,
                                          input int kind);
    if (write) begin
      case (address)
        REG_TABLE_ADDR: begin
          model_table_addr = value[7:0];
          model_addr_known = 1;
          flag_addr = 1;
        end
        REG_TABLE_DATA0, REG_TABLE_DATA1, REG_TABLE_DATA2: begin
          model_data[address - REG_TABLE_DATA0] = value;
          model_data_known[address - REG_TABLE_DATA0] = 1;
          flag_data[address - REG_TABLE_DATA0] = 1;
        end
        REG_TABLE_DATA3: begin
          model_data[3] = value;
          model_data_known[3] = 1;
          model_dropped_known = 1;
          if (kind == KIND_TABLE_WRITE) begin
            model_table_addr = model_table_addr + 8'd1;
            flag_data = '0;
            model_dropped = 0;
          end else
            model_dropped = 1;
        end
        REG_READ_SELECT: begin
          model_read_slot = value[2:0];
          model_read_word = value[4:3];
          model_select_known = 1;
        end
        default: ;
      endcase
    end else if (address == REG_READ_DATA) begin
      check_read_back(value);
      model_read_word = model_read_word + 2'd1;
      if (model_read_word == 2'd0)
        model_table_addr = model_table_addr + 8'd1;
    end else
      check_register(address, value);
  endfunction

  // a transfer cut by a register reset may or may not have taken effect, so its registers become unknown.
  function automatic void forget_register(input logic write, input logic [7:0] address);
    if (!write && address != REG_READ_DATA)
      return;
    case (address)
      REG_TABLE_ADDR, REG_TABLE_DATA3, REG_READ_DATA: begin
        model_addr_known = 0;
        model_select_known = 0;
        if (address == REG_TABLE_DATA3)
          model_data_known[3] = 0;
      end
      REG_TABLE_DATA0, REG_TABLE_DATA1, REG_TABLE_DATA2:
        model_data_known[address - REG_TABLE_DATA0] = 0;
      REG_READ_SELECT:
        model_select_known = 0;
      default: ;
    endcase
  endfunction

  // register master

  initial begin : register_master
    logic [31:0] rdata;
    int          outcome;

    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    done_count = 0;
    forever begin
      while (request_count == done_count)
        @(request_count);
      serve_transfer(request_write, request_address, request_wdata, rdata, outcome);
      done_rdata = rdata;
      done_outcome = outcome;
      done_count++;
    end
  end

  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int outcome);
    int ticket;

    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_count++;
    ticket = request_count;
    while (done_count != ticket)
      @(done_count);
    rdata = done_rdata;
    outcome = done_outcome;
  endtask

  task automatic serve_transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int outcome);
    int      kind;
    int      waited;
    bit      hold;
    bit      core_was_up;
    realtime sample_time;
    realtime elapsed_ps;
    realtime bound_ps;

    @(negedge reg_clk);
    kind = classify(write, address);
    hold = write && hold_on_reg_reset;
    open_window(kind, wdata);
    reg_resets_before = reg_resets;
    core_resets_before = core_resets;
    ack_rises_in_request = 0;
    reg_reset_in_request = reg_rst_n !== 1'b1;
    core_was_up = rst_n === 1'b1 && $realtime > core_release_time + 6.0 * clk_ps / 1000.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    sample_time = $realtime + (reg_ps - reg_ps / 2) / 1000.0;
    transfers++;
    if (kind == KIND_TABLE_WRITE || kind == KIND_READ_BACK || kind == KIND_CONTROL)
      commands++;

    outcome = OUTCOME_ACK;
    rdata = 'x;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n === 1'b1 && reg_sampled_ack === 1'b1)
        break;
      if (reg_resets != reg_resets_before && !hold) begin
        outcome = OUTCOME_ABORTED;
        break;
      end
      waited++;
      if (waited > 2000)
        abort_run($sformatf("no reg_ack for the transfer to register %h", address));
    end

    if (outcome == OUTCOME_ACK) begin
      rdata = reg_sampled_rdata;
      if (reg_resets == reg_resets_before && !reg_reset_in_request) begin
        if (ack_rise_time < sample_time + (reg_ps - 1) / 1000.0) begin
          handshake_faults++;
          fail($sformatf("reg_ack rose %0.3f ns after reg_req was sampled, before the second reg_clk edge",
                         ack_rise_time - sample_time));
        end
        if (kind != KIND_FILE && kind != KIND_DROPPED_WRITE && core_resets == core_resets_before && core_was_up) begin
          elapsed_ps = (ack_rise_time - sample_time) * 1000.0;
          bound_ps = 4.0 * reg_ps + 12.0 * clk_ps;
          commands_timed++;
          if (elapsed_ps / 1000.0 > ack_worst_ns)
            ack_worst_ns = elapsed_ps / 1000.0;
          if (elapsed_ps > bound_ps + 1.0) begin
            handshake_faults++;
            fail($sformatf("reg_ack for register %h rose %0.3f ns after reg_req was sampled, bound %0.3f ns",
                           address, elapsed_ps / 1000.0, bound_ps / 1000.0));
          end
        end
      end
      register_effect(write, address, write ? wdata : rdata, reg_reset_in_request ? classify(write, address) : kind);
      if (reg_resets != reg_resets_before && kind == KIND_TABLE_WRITE)
        model_addr_known = 0;
    end else begin
      forget_register(write, address);
      // keep the window open until the register reset ends, because the core may still take the command.
      wait (reg_rst_n === 1'b1);
    end
    close_window(outcome);

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_sampled_ack !== 1'b1)
        break;
      waited++;
      if (waited > 2000)
        abort_run($sformatf("reg_ack stayed high after reg_req fell (register %h)", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int          outcome;

    reg_transfer(1'b1, address, value, unused, outcome);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int outcome;

    reg_transfer(1'b0, address, '0, value, outcome);
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] value;

    reg_read(address, value);
  endtask

  // table access through the register port
  task automatic write_table_word(input int address, input logic [127:0] word);
    if (!model_addr_known || model_table_addr != address[7:0] || !flag_addr)
      reg_write(REG_TABLE_ADDR, address);
    for (int part = 0; part < 4; part++)
      reg_write(REG_TABLE_DATA0 + part, word[32*part +: 32]);
  endtask

  task automatic load_table();
    reg_write(REG_TABLE_ADDR, 0);
    for (int address = 0; address < 256; address++)
      write_table_word(address, table_main[address]);
    set_word16(MAIN);
    reg_check(REG_TABLE_ADDR);
    reg_check(REG_STATUS);
  endtask

  task automatic read_table_word(input int address, input int slot);
    logic [31:0] value;

    reg_write(REG_TABLE_ADDR, address);
    reg_write(REG_READ_SELECT, slot);
    for (int part = 0; part < 4; part++)
      reg_read(REG_READ_DATA, value);
  endtask

  task automatic read_table_part(input int address, input int slot, input int part);
    logic [31:0] value;

    reg_write(REG_TABLE_ADDR, address);
    reg_write(REG_READ_SELECT, slot | (part << 3));
    reg_read(REG_READ_DATA, value);
  endtask

  task automatic read_whole_table();
    logic [31:0] value;

    for (int slot = 0; slot < 8; slot++) begin
      reg_write(REG_TABLE_ADDR, 0);
      reg_write(REG_READ_SELECT, slot);
      for (int part = 0; part < 1024; part++)
        reg_read(REG_READ_DATA, value);
    end
    reg_check(REG_TABLE_ADDR);
  endtask

  task automatic enable_core();
    reg_write(REG_CONTROL, 1);
    if (enable_state != ENABLE_ON)
      reg_write(REG_CONTROL, 1);
  endtask

  task automatic toggle_word16();
    write_table_word(16, word16_variant == ALT ? table_main[16] : table_alt[16]);
  endtask

  // reset pulses
  function automatic int reg_phase_ps(input realtime at);
    longint at_ps;

    at_ps = longint'(at * 1000.0 + 0.5) - reg_start_ps - (reg_ps - reg_ps / 2);
    return int'(((at_ps % reg_ps) + reg_ps) % reg_ps);
  endfunction

  function automatic int clk_phase_ps(input realtime at);
    longint at_ps;

    at_ps = longint'(at * 1000.0 + 0.5) - (clk_ps - clk_ps / 2);
    return int'(((at_ps % clk_ps) + clk_ps) % clk_ps);
  endfunction

  function automatic bit near_reg_edge(input realtime at);
    int phase;

    phase = reg_phase_ps(at);
    return phase < EDGE_GUARD_PS || phase > reg_ps - EDGE_GUARD_PS;
  endfunction

  function automatic bit near_clk_edge(input realtime at);
    int phase;

    phase = clk_phase_ps(at);
    return phase < EDGE_GUARD_PS || phase > clk_ps - EDGE_GUARD_PS;
  endfunction

  function automatic int reg_reset_length_ps();
    return (4 * reg_ps > 12 * clk_ps) ? 4 * reg_ps : 12 * clk_ps;
  endfunction

  function automatic void note_core_reset();
    core_resets++;
    core_judging = 1;
    if (window_open)
      window_core_reset = 1;
    model_enable = 0;
    model_enable_known = !(window_open && window_kind == KIND_CONTROL && window_control_on);
    enable_change_time = $realtime;
  endfunction

  function automatic void note_reg_reset();
    reg_resets++;
    reg_judging = 1;
    if (window_open)
      window_reg_reset = 1;
    if (reg_req === 1'b1)
      reg_reset_in_request = 1;
    flag_addr = 0;
    flag_data = '0;
    model_dropped = 0;
  endfunction

  task automatic core_reset_pulse();
    while (near_clk_edge($realtime))
      #0.010;
    rst_n = 1'b0;
    note_core_reset();
    #(2.0 * clk_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_now();
    @(posedge clk);
    #(random_range(clk_ps / 8, clk_ps - clk_ps / 8) / 1000.0);
    core_reset_pulse();
  endtask

  task automatic reg_reset_release(input realtime asserted);
    realtime release_at;

    release_at = asserted + reg_reset_length_ps() / 1000.0;
    while (near_reg_edge(release_at))
      release_at = release_at + 0.010;
    #(release_at - $realtime);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset_now();
    realtime asserted;

    while (near_reg_edge($realtime))
      #0.010;
    reg_rst_n = 1'b0;
    note_reg_reset();
    asserted = $realtime;
    reg_reset_release(asserted);
  endtask

  task automatic reg_reset_at(input int offset_ps);
    @(posedge reg_clk);
    #(offset_ps / 1000.0);
    reg_reset_now();
  endtask

  task automatic both_resets_pulse();
    realtime asserted;

    while (near_reg_edge($realtime) || near_clk_edge($realtime))
      #0.010;
    asserted = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    note_core_reset();
    note_reg_reset();
    both_resets++;
    fork
      begin
        #(2.0 * clk_ps / 1000.0);
        rst_n = 1'b1;
      end
      reg_reset_release(asserted);
    join
  endtask

  task automatic both_resets_now();
    @(posedge clk);
    #(random_range(clk_ps / 8, clk_ps / 2) / 1000.0);
    both_resets_pulse();
  endtask

  task automatic reset_at_start();
    realtime release_at;

    if (start_in_reset) begin
      fork
        begin
          clk_cycles(2);
          core_judging = 1;
        end
        begin
          repeat (2) @(posedge reg_clk);
          reg_judging = 1;
        end
      join
      fork
        begin
          @(posedge clk);
          #(random_range(clk_ps / 8, clk_ps - clk_ps / 8) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          release_at = $realtime;
          if (release_at < reg_reset_length_ps() / 1000.0)
            release_at = reg_reset_length_ps() / 1000.0;
          while (near_reg_edge(release_at))
            release_at = release_at + 0.010;
          #(release_at - $realtime);
          reg_rst_n = 1'b1;
        end
      join
    end else begin
      clk_cycles(random_range(3, 40));
      both_resets_now();
    end
    clk_cycles(4);
  endtask

  // register defaults
  task automatic check_defaults();
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_CONTROL);
    reg_check(8'h0A);
    reg_check(8'hFF);
  endtask

  task automatic start_common();
    reset_at_start();
    check_defaults();
    load_table();
    enable_core();
  endtask

  // workload
  task automatic measure_segment(input int segment, input int lanes, output real rate);
    longint span;

    rate = 0.0;
    if (segment_results[segment] < 2) begin
      fail($sformatf("segment %0d returned %0d warps, too few to measure", segment, segment_results[segment]));
      return;
    end
    span = segment_last[segment] - segment_first[segment];
    rate = real'(lanes) * real'(segment_results[segment] - 1) / real'(span);
  endtask

  function automatic string figure_text(input real value);
    if (value == real'($rtoi(value)))
      return $sformatf("%0d", $rtoi(value));
    return $sformatf("%0.3f", value);
  endfunction

  task automatic test_workload();
    real ipa_rate;
    real sfu_rate;
    real mixed_rate;

    load_warps(FILE_IPA);
    load_warps(FILE_SFU);
    load_warps(FILE_MIXED);
    reset_at_start();
    check_defaults();

    // warps waiting for enable
    plan_clear();
    set_traffic(0, 1, 0);
    plan_add_file(FILE_IPA, SEGMENT_IPA);
    plan_add_file(FILE_SFU, SEGMENT_SFU);
    plan_add_file(FILE_MIXED, SEGMENT_MIXED);
    load_table();
    if (warps_accepted != 0)
      fail("a warp was accepted before the enable bit was set");
    $display("FIGURE stream_start_ns %0d", $rtoi($realtime));
    enable_core();
    wait_plan_done();
    drain();
    $display("FIGURE stream_end_ns %0d", $rtoi($realtime));

    measure_segment(SEGMENT_IPA, LANES_PER_WARP, ipa_rate);
    measure_segment(SEGMENT_SFU, LANES_PER_WARP, sfu_rate);
    measure_segment(SEGMENT_MIXED, LANES_PER_WARP, mixed_rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE ipa_pixels_per_cycle %s", figure_text(ipa_rate));
    $display("FIGURE sfu_lanes_per_cycle %s", figure_text(sfu_rate));
    $display("CHECK workload: %0d interpolation, %0d transcendental and %0d mixed warps unbroken, mixed stream %0.3f lanes a cycle",
             segment_results[SEGMENT_IPA], segment_results[SEGMENT_SFU], segment_results[SEGMENT_MIXED], mixed_rate);
    if (latency_min != LATENCY_CYCLES || latency_max != LATENCY_CYCLES)
      fail($sformatf("latency ranged from %0d to %0d cycles", latency_min, latency_max));
    if (ipa_rate != 8.0 * INTERP_LANES)
      fail($sformatf("interpolation rate %0.3f pixels a cycle, expected %0d", ipa_rate, 8 * INTERP_LANES));
    if (sfu_rate != 8.0)
      fail($sformatf("transcendental rate %0.3f lanes a cycle, expected 8", sfu_rate));
  endtask

  // random traffic
  task automatic random_register_activity();
    logic [31:0] value;
    int          pick;

    pick = random_below(100);
    if (pick < 35) begin
      reg_write(REG_TABLE_ADDR, random_below(256));
      reg_write(REG_READ_SELECT, random_below(32));
      repeat (random_range(1, 4))
        reg_read(REG_READ_DATA, value);
    end else if (pick < 50) begin
      reg_write(REG_TABLE_DATA0 + random_below(3), random_word());
      reg_check(REG_TABLE_DATA0 + random_below(3));
    end else if (pick < 65) begin
      case (random_below(6))
        0: reg_check(REG_ID);
        1: reg_check(REG_STATUS);
        2: reg_check(REG_CONTROL);
        3: reg_check(REG_TABLE_ADDR);
        4: reg_check(REG_READ_SELECT);
        default: reg_check(8'(random_range(10, 255)));
      endcase
    end else if (pick < 72)
      reg_write(REG_CONTROL, 1);
    else if (pick < 78) begin
      reg_write(REG_CONTROL, 0);
      clk_cycles(random_range(1, 12));
      reg_write(REG_CONTROL, 1);
    end else
      clk_cycles(random_range(1, 30));
  endtask

  task automatic test_classes();
    int ipa;
    int sfu;

    load_warps(FILE_IPA);
    load_warps(FILE_SFU);
    load_warps(FILE_MIXED);
    load_warps(FILE_SPECIAL);
    load_warps(FILE_MASKS);
    load_warps(FILE_RESERVED);
    start_common();

    // class changes at ready
    set_traffic(0, 1, 0);
    plan_clear();
    for (int pair = 0; pair < 48; pair++) begin
      ipa = random_warp_of(FILE_IPA);
      sfu = random_warp_of(pair % 3 == 0 ? FILE_SPECIAL : FILE_SFU);
      case (pair % 4)
        0: begin
          plan_add(ipa, SEGMENT_NONE);
          plan_add(sfu, SEGMENT_NONE);
        end
        1: begin
          plan_add(sfu, SEGMENT_NONE);
          plan_add(ipa, SEGMENT_NONE);
        end
        2: begin
          plan_add(ipa, SEGMENT_NONE);
          plan_add(random_warp_of(FILE_IPA), SEGMENT_NONE);
          plan_add(sfu, SEGMENT_NONE);
          plan_add(random_warp_of(FILE_RESERVED), SEGMENT_NONE);
        end
        default: begin
          plan_add(sfu, SEGMENT_NONE);
          plan_add(random_warp_of(FILE_MASKS), SEGMENT_NONE);
          plan_add(ipa, SEGMENT_NONE);
        end
      endcase
    end
    wait_plan_done();
    drain();

    // random mix
    plan_clear();
    for (int file = FILE_IPA; file <= FILE_RESERVED; file++)
      plan_add_file(file, SEGMENT_NONE);
    plan_shuffle(0);
    change_file_count = 3;
    change_files[0] = FILE_IPA;
    change_files[1] = FILE_SFU;
    change_files[2] = FILE_RESERVED;
    set_traffic(30, 4, 20);
    while (plan_position < plan_length)
      random_register_activity();
    drain();
    $display("CHECK classes: 48 class changes at the first ready edge both ways, then %0d warps of all files mixed with gaps and withdrawn offers",
             plan_length);
  endtask

  // one warp and 40 idle cycles, with a core reset after its result or while it is in flight
  task automatic idle_after_warp(input int file, input bit reset, input bit in_flight);
    plan_clear();
    plan_add(random_warp_of(file), SEGMENT_NONE);
    wait_plan_done();
    if (!in_flight)
      drain();
    if (reset)
      core_reset_now();
    clk_cycles(40);
    if (reset)
      enable_core();
  endtask

  // directed cases
  task automatic test_directed();
    logic [31:0] value;
    int accepted_before;

    load_warps(FILE_IPA);
    load_warps(FILE_SFU);
    load_warps(FILE_SPECIAL);
    load_warps(FILE_MASKS);
    load_warps(FILE_RESERVED);
    load_warps(FILE_NORMALIZE);
    reset_at_start();
    check_defaults();

    // register map
    for (int address = 10; address < 256; address += 29)
      reg_check(address);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(8'h0B, 32'hFFFF_FFFF);
    reg_write(8'hFE, 32'h1234_5678);
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(8'h0B);
    reg_check(8'hFE);
    reg_write(REG_TABLE_ADDR, 8'hA5);
    reg_write(REG_READ_SELECT, 5'h13);
    reg_write(REG_TABLE_DATA3, random_word());
    for (int part = 0; part < 3; part++)
      reg_write(REG_TABLE_DATA0 + part, random_word());
    reg_check(REG_TABLE_ADDR);
    reg_check(REG_READ_SELECT);
    for (int part = 0; part < 4; part++)
      reg_check(REG_TABLE_DATA0 + part);
    reg_check(REG_STATUS);
    load_table();

    // incomplete table writes
    write_table_word(16, table_alt[16]);
    reg_write(REG_TABLE_DATA3, table_main[16][127:96]);
    reg_check(REG_STATUS);
    read_table_word(16, 3);
    reg_write(REG_TABLE_ADDR, 16);
    reg_write(REG_TABLE_DATA0, table_main[16][31:0]);
    reg_write(REG_TABLE_DATA3, table_main[16][127:96]);
    reg_check(REG_STATUS);
    reg_write(REG_TABLE_DATA1, table_main[16][63:32]);
    reg_write(REG_TABLE_DATA2, table_main[16][95:64]);
    reg_write(REG_TABLE_DATA3, table_main[16][127:96]);
    reg_check(REG_STATUS);
    read_table_word(16, 6);

    // table writes after a register reset
    // each flag is set before the reset, so that a flag the reset fails to
    // clear launches the write and changes word 0x10.
    for (int missing = 0; missing < 4; missing++) begin
      reg_write(REG_TABLE_ADDR, 16);
      for (int part = 0; part < 3; part++)
        reg_write(REG_TABLE_DATA0 + part, table_alt[16][32*part +: 32]);
      reg_reset_now();
      if (missing != 3)
        reg_write(REG_TABLE_ADDR, 16);
      for (int part = 0; part < 3; part++)
        if (part != missing)
          reg_write(REG_TABLE_DATA0 + part, table_alt[16][32*part +: 32]);
      reg_write(REG_TABLE_DATA3, table_alt[16][127:96]);
      reg_check(REG_STATUS);
      reg_check(REG_TABLE_ADDR);
    end
    read_table_word(16, 5);

    // ignored READ_DATA write
    reg_write(REG_TABLE_ADDR, 8'h40);
    reg_write(REG_READ_SELECT, 5'h02);
    reg_read(REG_READ_DATA, value);
    reg_write(REG_READ_DATA, 32'hFFFF_FFFF);
    reg_read(REG_READ_DATA, value);
    reg_check(REG_READ_SELECT);

    // resets in test mode, which passes each reset pin straight through
    test_mode = 1'b1;
    both_resets_now();
    check_defaults();
    read_table_word(16, 1);
    core_reset_now();
    reg_reset_now();
    check_defaults();
    read_table_word(255, 7);

    // warps in test mode, where op_ready and res_valid follow the core's
    // reset pin without its synchronizer
    enable_core();
    plan_clear();
    set_traffic(0, 1, 0);
    plan_add_file(FILE_SPECIAL, SEGMENT_NONE);
    wait_plan_done();
    drain();
    core_reset_now();
    reg_reset_now();
    check_defaults();
    test_mode = 1'b0;

    // warps waiting for enable
    accepted_before = warps_accepted;
    plan_clear();
    set_traffic(0, 1, 0);
    plan_add_file(FILE_SPECIAL, SEGMENT_NONE);
    clk_cycles(20);
    if (warps_accepted != accepted_before)
      fail("a warp was accepted before the enable bit was set");
    enable_core();
    reg_check(REG_STATUS);
    reg_check(REG_CONTROL);
    wait_plan_done();

    // masks, reserved codes and normaliser positions, unbroken
    plan_clear();
    plan_add_file(FILE_MASKS, SEGMENT_NONE);
    plan_add_file(FILE_RESERVED, SEGMENT_NONE);
    plan_add_file(FILE_NORMALIZE, SEGMENT_NONE);
    wait_plan_done();
    drain();

    // coefficients at the ends of their fields
    // set 32 takes the largest c0 and c1, so P passes 2^43 and f is limited
    // to 2^30 - 1, which rounds up to 2^(K+1). set 33 takes c0 = 0 and the
    // most negative c1, so P is below zero and clamps, and its lanes give +0.
    write_table_word(16, {28'd0, 21'h10_0000, 15'd0, 28'hFFF_FFFF, 21'h0F_FFFF, 15'd0});
    plan_clear();
    for (int count = 0; count < 8; count++) begin
      logic [1023:0] data;
      logic [1023:0] expected;
      logic          sign;
      logic          half;
      logic [7:0]    exponent;

      for (int lane = 0; lane < 32; lane++) begin
        sign = 1'(random_word());
        half = 1'((lane + count) % 2);
        exponent = 8'(random_range(1, 254));
        data[32*lane +: 32] = {sign, exponent, 6'h10, half, 16'(random_range(1, 65535))};
        expected[32*lane +: 32] = half ? 32'd0 : {sign, 8'd255 - exponent, 23'd0};
      end
      plan_add(pool_add(OP_RCP, '1, data, expected), SEGMENT_NONE);
    end
    wait_plan_done();
    drain();
    write_table_word(16, table_main[16]);
    read_table_word(16, 4);

    // enable toggled under traffic
    plan_clear();
    for (int count = 0; count < 64; count++)
      plan_add(random_warp_of(count % 2 ? FILE_IPA : FILE_SFU), SEGMENT_NONE);
    clk_cycles(10);
    reg_write(REG_CONTROL, 0);
    reg_check(REG_STATUS);
    clk_cycles(20);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 1);

    // read-backs beside a mixed stream
    for (int count = 0; count < 4; count++)
      read_table_word(random_below(256), random_below(8));
    wait_plan_done();
    drain();
    read_table_word(0, 7);
    read_table_word(255, 0);

    // tiles idle after results and core resets
    idle_after_warp(FILE_IPA, 1, 0);
    idle_after_warp(FILE_SFU, 1, 0);
    idle_after_warp(FILE_SFU, 0, 0);
    idle_after_warp(FILE_IPA, 0, 0);

    // core resets that drop a warp in flight
    idle_after_warp(FILE_SFU, 1, 1);
    idle_after_warp(FILE_IPA, 1, 1);
    idle_after_warp(FILE_IPA, 0, 0);
    $display("CHECK directed: register map, dropped fourth data words, flags after register resets, READ_DATA writes, resets in test mode, enable gating");
    $display("CHECK directed: 8 reciprocal warps with P limited at 2^43 and clamped below zero");
    $display("CHECK directed: warps of each class followed by 40 idle cycles, with core resets after the results and in flight");
    $display("CHECK directed: %0d special, %0d mask, %0d reserved and %0d normaliser warps",
             file_count[FILE_SPECIAL], file_count[FILE_MASKS], file_count[FILE_RESERVED], file_count[FILE_NORMALIZE]);
  endtask

  // table updates in a stream
  task automatic test_tables();
    logic [31:0] value;

    load_warps(FILE_UPDATE);
    load_warps(FILE_SFU);
    start_common();

    plan_clear();
    set_traffic(0, 1, 0);
    for (int pass = 0; pass < 6; pass++)
      plan_add_file(FILE_UPDATE, SEGMENT_NONE);
    while (plan_position < plan_length) begin
      toggle_word16();
      clk_cycles(random_range(0, 24));
      if (chance(60))
        read_table_word(16, random_below(8));
      if (chance(30)) begin
        reg_write(REG_TABLE_ADDR, random_below(256));
        reg_write(REG_READ_SELECT, random_below(32));
        reg_read(REG_READ_DATA, value);
      end
      if (plan_position > plan_length / 2)
        set_traffic(25, 3, 10);
    end
    drain();
    read_table_word(16, random_below(8));
    $display("CHECK tables: %0d warps saw table.hex and %0d table_alt.hex at word 0x10, %0d writes took the edge after a transcendental warp",
             warps_main, warps_alt, writes_after_transcendental);
    if (warps_main == 0 || warps_alt == 0)
      fail("the update stream did not see both words at 0x10");
    if (writes_after_transcendental == 0)
      fail("no table write was pending as op_ready returned after a transcendental warp");
  endtask

  // resets in traffic
  task automatic after_core_reset();
    clk_cycles(random_range(0, 3));
    enable_core();
    read_table_word(random_below(256), random_below(8));
  endtask

  task automatic test_resets();
    int event_kind;
    int event_counts [7];

    load_warps(FILE_IPA);
    load_warps(FILE_SFU);
    load_warps(FILE_UPDATE);
    reset_at_start();

    check_defaults();
    load_table();
    enable_core();

    plan_clear();
    for (int count = 0; count < 2000; count++)
      plan_add(random_warp_of(count % 3 == 0 ? FILE_IPA : count % 3 == 1 ? FILE_SFU : FILE_UPDATE), SEGMENT_NONE);
    plan_shuffle(0);
    set_traffic(20, 3, 10);
    for (int kind = 0; kind < 7; kind++)
      event_counts[kind] = 0;
    for (int step = 0; step < 24 && plan_position < plan_length; step++) begin
      clk_cycles(random_range(4, 40));
      event_kind = step < 14 ? step % 7 : random_below(7);
      event_counts[event_kind]++;
      case (event_kind)
        6: begin
          // core reset alone
          core_reset_now();
          after_core_reset();
        end
        0: begin
          // control write meeting rst_n
          fork
            reg_write(REG_CONTROL, 1);
            begin
              wait (reg_req === 1'b1);
              #(random_range(0, clk_ps) / 1000.0);
              core_reset_pulse();
            end
          join
          enable_core();
          reg_check(REG_STATUS);
          read_table_word(random_below(256), random_below(8));
        end
        1: begin
          // read raised inside reg_rst_n
          fork
            reg_reset_at(random_range(reg_ps / 8, reg_ps - reg_ps / 8));
            begin
              wait (reg_rst_n === 1'b0);
              reg_check(REG_ID);
            end
          join
          reg_check(REG_STATUS);
          reg_check(REG_TABLE_ADDR);
          reg_check(REG_READ_SELECT);
          for (int part = 0; part < 4; part++)
            reg_check(REG_TABLE_DATA0 + part);
        end
        2: begin
          both_resets_now();
          check_defaults();
          read_table_word(16, random_below(8));
          enable_core();
        end
        3: begin
          // core reset during a command
          fork
            begin
              if (chance(50))
                toggle_word16();
              else
                read_table_word(random_below(256), random_below(8));
            end
            begin
              clk_cycles(random_range(0, 30));
              core_reset_now();
            end
          join
          after_core_reset();
        end
        4: begin
          // register reset during a transfer
          hold_on_reg_reset = chance(50);
          fork
            begin
              if (chance(50))
                toggle_word16();
              else
                read_table_word(random_below(256), random_below(8));
            end
            begin
              clk_cycles(random_range(0, 30));
              reg_reset_now();
            end
          join
          hold_on_reg_reset = 1;
          read_table_word(16, random_below(8));
          read_table_word(0, random_below(8));
        end
        default: begin
          fork
            core_reset_now();
            begin
              clk_cycles(random_range(0, 6));
              reg_reset_now();
            end
          join
          check_defaults();
          after_core_reset();
        end
      endcase
    end
    wait_plan_done();
    drain();
    read_table_word(16, random_below(8));
    read_table_word(0, random_below(8));
    $display("CHECK reset events: %0d rst_n alone, %0d with a control write, %0d in a command, %0d reg_rst_n with a read, %0d in a transfer",
             event_counts[6], event_counts[0], event_counts[3], event_counts[1], event_counts[4]);
    $display("CHECK reset events: %0d both together, %0d overlapping", event_counts[2], event_counts[5]);
  endtask

  // resets inside register transfers
  task automatic measure_transfer(output int cycles);
    realtime started;
    int      next;

    next = word16_variant == ALT ? MAIN : ALT;
    reg_write(REG_TABLE_ADDR, 16);
    for (int part = 0; part < 3; part++)
      reg_write(REG_TABLE_DATA0 + part, expected_word(16, next)[32*part +: 32]);
    fork
      reg_write(REG_TABLE_DATA3, expected_word(16, next)[127:96]);
      begin
        wait (reg_req === 1'b1);
        started = $realtime;
      end
    join
    cycles = $rtoi((ack_fall_time - started) * 1000.0 / clk_ps) + 2;
    $display("CHECK transfer: a table write takes %0d clk cycles from reg_req rising to reg_ack falling", cycles - 2);
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "rst_n";
      1: return "reg_rst_n";
      default: return "both resets";
    endcase
  endfunction

  // reset position inside a cycle
  function automatic int offset_in_cycle(input int position, input int positions);
    int offset;

    offset = (clk_ps * (2 * position + 1)) / (2 * positions) + random_range(-clk_ps / (4 * positions), clk_ps / (4 * positions));
    if (offset < 2 * EDGE_GUARD_PS)
      offset = 2 * EDGE_GUARD_PS;
    if (offset > clk_ps - 2 * EDGE_GUARD_PS)
      offset = clk_ps - 2 * EDGE_GUARD_PS;
    return offset;
  endfunction

  task automatic swept_write(input int offset, input int position, input int positions, input int which);
    int          next;
    int          errors_before;
    realtime     asserted;

    next = word16_variant == ALT ? MAIN : ALT;
    if (word16_variant == EITHER)
      next = ALT;
    reg_write(REG_TABLE_ADDR, 16);
    for (int part = 0; part < 3; part++)
      reg_write(REG_TABLE_DATA0 + part, expected_word(16, next)[32*part +: 32]);
    errors_before = error_count;
    fork
      reg_write(REG_TABLE_DATA3, expected_word(16, next)[127:96]);
      begin
        wait (reg_req === 1'b1);
        clk_cycles(offset);
        #(offset_in_cycle(position, positions) / 1000.0);
        asserted = $realtime;
        case (which)
          0: core_reset_pulse();
          1: reg_reset_now();
          default: both_resets_pulse();
        endcase
      end
    join
    reg_check(REG_STATUS);
    if (which != 1)
      enable_core();
    reg_check(REG_TABLE_ADDR);
    read_table_word(16, random_below(8));
    read_table_part(17, random_below(8), random_below(4));
    read_table_part(0, random_below(8), random_below(4));
    // repair damaged words, so that later offsets are judged on their own.
    if (error_count != errors_before) begin
      $display("SWEEP %s asserted at %t, in clk cycle %0d of a table write to word 0x10, is followed by errors",
               reset_name(which), asserted, offset);
      write_table_word(0, table_main[0]);
      write_table_word(17, table_main[17]);
    end
    if (word16_variant != next)
      write_table_word(16, expected_word(16, next));
  endtask

  task automatic swept_read(input int offset, input int position, input int positions, input int which);
    logic [31:0] value;
    int          address;
    int          errors_before;
    realtime     asserted;

    address = chance(50) ? 16 : random_below(256);
    reg_write(REG_TABLE_ADDR, address);
    reg_write(REG_READ_SELECT, random_below(32));
    errors_before = error_count;
    fork
      reg_read(REG_READ_DATA, value);
      begin
        wait (reg_req === 1'b1);
        clk_cycles(offset);
        #(offset_in_cycle(position, positions) / 1000.0);
        asserted = $realtime;
        if (which == 0)
          core_reset_pulse();
        else
          reg_reset_now();
      end
    join
    if (which == 0) begin
      reg_read(REG_READ_DATA, value);
      reg_check(REG_READ_SELECT);
      enable_core();
    end
    read_table_part(address, random_below(8), random_below(4));
    read_table_part(0, random_below(8), random_below(4));
    if (error_count != errors_before)
      $display("SWEEP %s asserted at %t, in clk cycle %0d of a read-back of word %h, is followed by errors",
               reset_name(which), asserted, offset, address);
  endtask

  task automatic transfer_traffic();
    load_warps(FILE_UPDATE);
    load_warps(FILE_IPA);
    load_warps(FILE_SFU);
    start_common();
    plan_clear();
    for (int count = 0; count < PLAN_SIZE; count++)
      plan_add(random_warp_of(count % 4 == 0 ? FILE_IPA : count % 4 == 1 ? FILE_SFU : FILE_UPDATE), SEGMENT_NONE);
    set_traffic(30, 3, 10);
  endtask

  task automatic sweep(input int which, input bit write, input int window, input int step, input int positions);
    int tried;
    int failing;
    int errors_before;

    tried = 0;
    failing = 0;
    for (int offset = 0; offset <= window; offset += step)
      for (int position = 0; position < positions; position++) begin
        errors_before = error_count;
        if (write)
          swept_write(offset, position, positions, which);
        else
          swept_read(offset, position, positions, which);
        tried++;
        if (error_count != errors_before)
          failing++;
      end
    $display("CHECK %s in each clk cycle of a %s: %0d positions, %0d followed by errors (until %t)",
             reset_name(which), transfer_name(write), tried, failing, $realtime);
  endtask

  task automatic test_sweep_core_reset();
    int window;

    hold_on_reg_reset = 1;
    transfer_traffic();
    measure_transfer(window);
    sweep(0, 1, window, 1, 8);
    sweep(0, 0, window, 1, 1);
    sweep(2, 1, window, 3, 1);
    plan_clear();
    drain();
    read_whole_table();
    $display("CHECK whole table read back from all eight SRAMs (until %t)", $realtime);
  endtask

  task automatic test_sweep_reg_reset();
    int window;

    hold_on_reg_reset = 1;
    transfer_traffic();

    // fourth word held across reg_rst_n
    reg_write(REG_TABLE_ADDR, 16);
    for (int part = 0; part < 3; part++)
      reg_write(REG_TABLE_DATA0 + part, table_alt[16][32*part +: 32]);
    fork
      reg_reset_at(reg_ps / 2);
      begin
        wait (reg_rst_n === 1'b0);
        reg_write(REG_TABLE_DATA3, table_alt[16][127:96]);
      end
    join
    reg_check(REG_STATUS);
    read_table_word(16, random_below(8));
    if (word16_variant != MAIN)
      fail("a fourth data word held across a register reset changed the table");

    measure_transfer(window);
    sweep(1, 1, window, 1, 1);
    sweep(1, 0, window, 1, 1);
    plan_clear();
    drain();
    for (int slot = 0; slot < 8; slot++) begin
      read_table_word(0, slot);
      read_table_word(16, slot);
    end
  endtask

  // run selection
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("sweep=%s", sweep_name))
      sweep_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    if (!$value$plusargs("reg_ns=%f", reg_ns))
      reg_ns = 5.0;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    reg_ps = $rtoi(reg_ns * 1000.0 + 0.5);
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    reg_start_ps = random_below(reg_ps);
    $timeformat(-9, 3, " ns", 12);
    $display("RUN test=%s%s seed=%0d clk %0.3f ns reg_clk %0.3f ns INTERP_LANES %0d", test_name,
             sweep_name == "" ? "" : {" sweep=", sweep_name}, seed, clk_ps / 1000.0, reg_ps / 1000.0, INTERP_LANES);

    latency_min = 1 << 30;
    latency_max = 0;
    queue_head = 0;
    queue_count = 0;
    last_accept_cycle = -1;
    busy_through = -1;
    enable_state = ENABLE_OFF;
    model_enable = 0;
    model_enable_known = 1;
    model_dropped = 0;
    model_dropped_known = 1;
    hold_on_reg_reset = 1;
    set_word16(MAIN);
    for (int index = 0; index < POOL_SIZE; index++)
      pool[index] = '0;
    for (int file = 0; file < FILE_COUNT; file++)
      file_loaded[file] = 0;
    for (int segment = 0; segment < 4; segment++)
      segment_results[segment] = 0;
    pool_used = 0;
    load_tables();

    start_in_reset = test_name != "resets";
    scan_en = 1'b0;
    test_mode = 1'b0;
    op_valid = 1'b0;
    op_code = '0;
    op_tag = '0;
    op_mask = '0;
    op_data = '0;
    drive_index = -1;
    scan_in = '0;
    rst_n = start_in_reset ? 1'b0 : 1'b1;
    reg_rst_n = start_in_reset ? 1'b0 : 1'b1;
    set_traffic(0, 1, 0);
    plan_clear();
    clocks_go = 1;

    case (test_name)
      "workload": test_workload();
      "classes": test_classes();
      "directed": test_directed();
      "tables": test_tables();
      "resets":
        case (sweep_name)
          "": test_resets();
          "rst_n": test_sweep_core_reset();
          "reg_rst_n": test_sweep_reg_reset();
          default: abort_run($sformatf("unknown sweep %s", sweep_name));
        endcase
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
