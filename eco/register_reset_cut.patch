Release 1.4: a register-domain reset that cuts a transfer before reg_ack is
seen leaves TABLE_ADDR and READ_SELECT as they were. From the assertion of
reg_rst_n the register side sees neither the master's request nor its own
request to the core, and it takes the advance of a table command at the
first edge at which the pin's acknowledge is high. The testbench gains a run
that cuts READ_DATA reads and TABLE_DATA3 writes with reg_rst_n at every
offset from the edge that samples reg_req to the edge at which the master
would see reg_ack. make eco-register applies this patch with patch -p1 to
the copy that already holds eco/sine_negative_zero.patch.

diff --git a/design.json b/design.json
index b3f514a..4c13986 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=resets +seed=8 +reg_ns=1.2",
       "+test=resets +seed=9 +reg_ns=1.2",
       "+test=resets +sweep=rst_n +seed=4 +reg_ns=1.2",
-      "+test=resets +sweep=reg_rst_n +seed=6"
+      "+test=resets +sweep=reg_rst_n +seed=6",
+      "+test=resets +sweep=cut +seed=10"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/sfu_reg_if_register.sv b/rtl/sfu_reg_if_register.sv
index 4f92509..6aa5371 100644
--- a/rtl/sfu_reg_if_register.sv
+++ b/rtl/sfu_reg_if_register.sv
@@ -46,15 +46,22 @@ module sfu_reg_if_register
   // Command words change only while the handshake is idle, so they are
   // stable whenever the core may read them. The address and word select
   // therefore advance after the acknowledge has fallen, not when it rises.
+  // From the assertion of the register reset, neither the master's request
+  // nor the request to the core is seen, so that no transfer starts or
+  // completes while the pin's acknowledge is held low.
   logic command_request_q;
   logic [1:0] command_op_q;
   logic advance_q;
+  logic request;
+  logic requesting;
   logic handshake_idle;
   logic serve;
   logic complete;
 
-  assign handshake_idle = ~command_request_q & ~acknowledge;
-  assign complete = command_request_q & acknowledge;
+  assign request = request_q & hold_n;
+  assign requesting = command_request_q & hold_n;
+  assign handshake_idle = ~requesting & ~acknowledge;
+  assign complete = requesting & acknowledge;
 
   // transfer decode
   logic ack_q;
@@ -67,7 +74,7 @@ module sfu_reg_if_register
   logic launch;
   logic drop_write;
 
-  assign serve = request_q & ~ack_q & handshake_idle & ~advance_q;
+  assign serve = request & ~ack_q & handshake_idle & ~advance_q;
   assign write_access = serve & write_q;
   assign read_access = serve & ~write_q;
   assign launch_write = write_access & (address_q == REG_TABLE_DATA3) & all_written;
@@ -106,20 +113,22 @@ module sfu_reg_if_register
 
       if (launch)
         command_request_q <= 1'b1;
-      else if (complete)
+      else if (complete | ~hold_n)
         command_request_q <= 1'b0;
 
       if ((serve & ~launch) | complete)
         ack_q <= 1'b1;
-      else if (~request_q)
+      else if (~request)
         ack_q <= 1'b0;
     end
   end
 
-  // advance after a table command, carried across a reset of this domain
-  // because the master may already have seen its acknowledge
+  // The advance of a table command is taken at the first edge at which the
+  // pin's acknowledge is high, so a transfer cut before the master can see
+  // that acknowledge moves nothing. It is kept across a later reset of this
+  // domain.
   always_ff @(posedge reg_clk) begin
-    if (complete & (command_op_q != CMD_CONTROL))
+    if (ack_q & acknowledge & hold_n & (command_op_q != CMD_CONTROL))
       advance_q <= 1'b1;
     else if (handshake_idle)
       advance_q <= 1'b0;
@@ -166,7 +175,7 @@ module sfu_reg_if_register
   // synchronous clear comes three reg_clk edges later, by which time a core
   // that leaves reset together with this domain would take a request left
   // over from power-up.
-  assign command_request = command_request_q & hold_n;
+  assign command_request = requesting;
   assign command_op = command_op_q;
   assign control_value = control_value_q;
   assign table_address = table_address_q;
diff --git a/tb/sfu_tb.sv b/tb/sfu_tb.sv
index 7d42ed3..8201904 100644
--- a/tb/sfu_tb.sv
+++ b/tb/sfu_tb.sv
@@ -512,6 +512,8 @@ module sfu_tb;
 
   // outputs are sampled in the time step of each rising edge, before the edge, so they are what the edge sees.
   // core side checks
+  logic core_sampled_ready;
+
   function automatic void sample_core();
     logic ready;
     logic valid;
@@ -521,6 +523,7 @@ module sfu_tb;
 
     cycle++;
     ready = op_ready;
+    core_sampled_ready = ready;
     valid = op_valid;
     result_valid = res_valid;
     if (done_count != progress_transfers) begin
@@ -651,6 +654,7 @@ module sfu_tb;
   bit     reg_reset_in_request = 0;
   realtime ack_rise_time = 0;
   realtime ack_fall_time = 0;
+  realtime ack_seen_time = 0;
 
   function automatic void sample_reg();
     logic        ack;
@@ -903,6 +907,7 @@ module sfu_tb;
   bit          model_enable_known = 0;
   realtime     enable_change_time = 0;
   bit          hold_on_reg_reset = 0;
+  bit          hold_read_on_reg_reset = 0;
   int          reg_resets_before = 0;
   int          core_resets_before = 0;
 
@@ -1188,6 +1193,7 @@ module sfu_tb;
     int      kind;
     int      waited;
     bit      hold;
+    bit      repeat_armed;
     bit      core_was_up;
     realtime sample_time;
     realtime elapsed_ps;
@@ -1195,7 +1201,8 @@ module sfu_tb;
 
     @(negedge reg_clk);
     kind = classify(write, address);
-    hold = write && hold_on_reg_reset;
+    hold = hold_on_reg_reset && (write || hold_read_on_reg_reset);
+    repeat_armed = 0;
     open_window(kind, wdata);
     reg_resets_before = reg_resets;
     core_resets_before = core_resets;
@@ -1216,12 +1223,19 @@ module sfu_tb;
     waited = 0;
     forever begin
       @(posedge reg_clk);
-      if (reg_rst_n === 1'b1 && reg_sampled_ack === 1'b1)
+      if (reg_rst_n === 1'b1 && reg_sampled_ack === 1'b1) begin
+        ack_seen_time = $realtime;
         break;
+      end
       if (reg_resets != reg_resets_before && !hold) begin
         outcome = OUTCOME_ABORTED;
         break;
       end
+      // a read held across reg_rst_n runs again as a new command, which withholds a second edge.
+      if (reg_resets != reg_resets_before && !write && !repeat_armed && reg_rst_n === 1'b1) begin
+        window_withheld = 0;
+        repeat_armed = 1;
+      end
       waited++;
       if (waited > 2000)
         abort_run($sformatf("no reg_ack for the transfer to register %h", address));
@@ -2241,6 +2255,343 @@ module sfu_tb;
     end
   endtask
 
+  // transfers cut by reg_rst_n
+  // the clocks are asynchronous, so the edge at which reg_ack rises after the SRAM cycle depends on their phase.
+  // each cut starts a whole beat of the two clocks after an undisturbed reference transfer, so that it meets the
+  // same edges and the reference bounds its offsets, which count from the reference's withheld edge.
+  // a command may still be taken at the first 4 clk edges after reg_rst_n falls: the dropped request passes the two
+  // synchronizer flops, the issue logic notes a pending command at the next edge, and op_ready comes from a
+  // register one edge later still; from edge 5 until the register reset ends no op_ready edge may be withheld.
+  localparam int CUT_TAKE_EDGES = 4;
+  localparam int CUT_GUARD_PS = 100;
+
+  longint cut_beat_ps = 0;
+  longint cut_start_ps = 0;
+  longint cut_withheld_ps = 0;
+  longint cut_ack_ps = 0;
+  longint cut_seen_ps = 0;
+  int     cut_cases = 0;
+  int     cut_failing = 0;
+  int     cut_ahead = 0;
+  int     cut_ahead_taken = 0;
+  int     cut_latest_edge = 0;
+
+  // the cast rounds to the nearest ps
+  function automatic longint time_ps(input realtime at);
+    return longint'(at * 1000.0);
+  endfunction
+
+  function automatic longint clocks_beat_ps();
+    longint divisor;
+    longint rest;
+    longint other;
+
+    divisor = clk_ps;
+    other = reg_ps;
+    while (other != 0) begin
+      rest = divisor % other;
+      divisor = other;
+      other = rest;
+    end
+    return longint'(clk_ps) / divisor * reg_ps;
+  endfunction
+
+  function automatic string cut_name(input bit write, input logic [7:0] address, input logic [4:0] select);
+    if (write)
+      return $sformatf("TABLE_DATA3 write to word %h", address);
+    return $sformatf("READ_DATA read of word %h select %h", address, select);
+  endfunction
+
+  function automatic int next_offset(input int offset_ps, input int step_ps);
+    int rest;
+
+    rest = offset_ps % step_ps;
+    if (rest < 0)
+      rest += step_ps;
+    return offset_ps - rest + step_ps;
+  endfunction
+
+  // late command in a register reset
+  task automatic watch_cut_command(output int taken_edge);
+    bit ended;
+    int edges;
+
+    taken_edge = 0;
+    ended = 0;
+    wait (reg_rst_n === 1'b0);
+    fork
+      begin
+        wait (reg_rst_n === 1'b1);
+        repeat (4)
+          @(posedge reg_clk);
+        ended = 1;
+      end
+      begin
+        edges = 0;
+        forever begin
+          @(posedge clk);
+          if (ended)
+            break;
+          edges++;
+          if (core_sampled_ready === 1'b0 && rst_n === 1'b1 && enable_state == ENABLE_ON) begin
+            taken_edge = edges;
+            if (edges > CUT_TAKE_EDGES)
+              fail($sformatf("op_ready withheld at clk edge %0d after reg_rst_n fell, later than edge %0d",
+                             edges, CUT_TAKE_EDGES));
+          end
+        end
+      end
+    join
+  endtask
+
+  task automatic cut_transfer(input bit write, input logic [31:0] wdata, input bit reference, input int offset_ps,
+                              output bit placed, output longint placed_ps);
+    logic [31:0] value;
+    longint      start;
+    longint      requested;
+    longint      withheld;
+    longint      at;
+    bit          on_track;
+    bit          acked;
+    int          waited;
+    int          taken_edge;
+
+    placed = 0;
+    placed_ps = 0;
+    start = 0;
+
+    // start on the beat
+    if (!reference) begin
+      start = cut_start_ps;
+      while (start < time_ps($realtime) + reg_ps)
+        start += cut_beat_ps;
+      #((start - reg_ps / 4 - time_ps($realtime)) / 1000.0);
+    end
+    fork
+      begin
+        if (write)
+          reg_write(REG_TABLE_DATA3, wdata);
+        else
+          reg_read(REG_READ_DATA, value);
+      end
+      begin
+        wait (reg_req === 1'b1);
+        requested = time_ps($realtime);
+        on_track = 1;
+        if (reference)
+          cut_start_ps = requested;
+        else if (requested != start) begin
+          fail($sformatf("bench fault: reg_req rose %0d ps off the beat", requested - start));
+          on_track = 0;
+        end
+
+        // withheld edge
+        withheld = requested + cut_withheld_ps;
+        if (reference || offset_ps >= 0) begin
+          waited = 0;
+          while (window_withheld == 0 && waited < 200) begin
+            @(posedge clk);
+            waited++;
+          end
+          withheld = time_ps($realtime);
+          on_track = 0;
+          if (window_withheld == 0)
+            fail("no op_ready edge was withheld for the command within 200 clk cycles");
+          else if (reference)
+            cut_withheld_ps = withheld - requested;
+          else if (withheld - requested != cut_withheld_ps)
+            fail($sformatf("op_ready was withheld %0d ps after reg_req, the reference %0d ps",
+                           withheld - requested, cut_withheld_ps));
+          else
+            on_track = 1;
+        end
+
+        // reset placement
+        if (!reference && on_track) begin
+          at = withheld + offset_ps;
+          while (near_clk_edge(at / 1000.0) || near_reg_edge(at / 1000.0))
+            at += 10;
+          #((at - time_ps($realtime)) / 1000.0);
+          acked = time_ps(ack_rise_time) >= requested;
+          if (at - withheld > cut_seen_ps - EDGE_GUARD_PS || time_ps(ack_seen_time) >= requested)
+            fail($sformatf("reg_rst_n could not be placed %0d ps after the withheld edge, before reg_ack is sampled",
+                           at - withheld));
+          else if (at < withheld && window_withheld != 0)
+            fail($sformatf("op_ready was withheld before reg_rst_n could be placed %0d ps ahead of the withheld edge",
+                           withheld - at));
+          else if (acked != (at - withheld > cut_ack_ps) || (acked && time_ps(ack_rise_time) - withheld != cut_ack_ps))
+            fail($sformatf("bench fault: reg_ack is %b %0d ps after the withheld edge, the reference's rose at %0d ps",
+                           reg_ack, at - withheld, cut_ack_ps));
+          else begin
+            placed = 1;
+            placed_ps = at - withheld;
+            fork
+              reg_reset_now();
+              watch_cut_command(taken_edge);
+            join
+            if (taken_edge > cut_latest_edge)
+              cut_latest_edge = taken_edge;
+            if (placed_ps < 0) begin
+              cut_ahead++;
+              if (taken_edge > 0)
+                cut_ahead_taken++;
+            end
+          end
+        end
+      end
+    join
+    if (reference) begin
+      cut_ack_ps = time_ps(ack_rise_time) - cut_start_ps - cut_withheld_ps;
+      cut_seen_ps = time_ps(ack_seen_time) - cut_start_ps - cut_withheld_ps;
+    end
+  endtask
+
+  // read-back and its registers
+  task automatic cut_read(input logic [7:0] address, input logic [4:0] select, input bit reference, input int offset_ps,
+                          output bit placed, output longint placed_ps);
+    reg_write(REG_TABLE_ADDR, address);
+    reg_write(REG_READ_SELECT, select);
+    if (!model_addr_known || !model_select_known)
+      fail("bench fault: the model lost TABLE_ADDR or READ_SELECT");
+    cut_transfer(1'b0, '0, reference, offset_ps, placed, placed_ps);
+    if (!model_addr_known || !model_select_known)
+      fail("bench fault: the model lost TABLE_ADDR or READ_SELECT after a read-back");
+    reg_check(REG_READ_SELECT);
+    reg_check(REG_TABLE_ADDR);
+  endtask
+
+  // table write of word 0x10
+  task automatic cut_write(input bit reference, input int offset_ps, input int slot, output bit placed,
+                           output longint placed_ps);
+    logic [127:0] word;
+    int           next;
+
+    next = word16_variant == ALT ? MAIN : ALT;
+    word = expected_word(16, next);
+    reg_write(REG_TABLE_ADDR, 16);
+    for (int part = 0; part < 3; part++)
+      reg_write(REG_TABLE_DATA0 + part, word[32*part +: 32]);
+    cut_transfer(1'b1, word[127:96], reference, offset_ps, placed, placed_ps);
+    if (!placed) begin
+      reg_check(REG_TABLE_ADDR);
+      read_table_word(16, slot);
+      return;
+    end
+
+    // dropped repeat, address kept
+    reg_check(REG_STATUS);
+    model_table_addr = 8'h10;
+    model_addr_known = 1;
+    reg_check(REG_TABLE_ADDR);
+
+    // word from the cut SRAM cycle, if any
+    read_table_part(16, slot, random_below(4));
+
+    // whole write again
+    write_table_word(16, word);
+    reg_check(REG_TABLE_ADDR);
+    read_table_word(16, slot);
+  endtask
+
+  task automatic cut_sweep(input bit write, input int word);
+    logic [7:0] address;
+    logic [4:0] select;
+    int         slot;
+    int         step_ps;
+    int         first_ps;
+    int         last_ps;
+    int         offset_ps;
+    int         cases;
+    int         ahead;
+    int         before_ack;
+    int         failing;
+    int         errors_before;
+    bit         placed;
+    longint     placed_ps;
+
+    // reference transfer
+    address = write ? 8'h10 : 8'hEB;
+    slot = write ? random_below(8) : 0;
+    select = {2'(word), 3'(slot)};
+    errors_before = error_count;
+    if (write)
+      cut_write(1'b1, 0, slot, placed, placed_ps);
+    else
+      cut_read(address, select, 1'b1, 0, placed, placed_ps);
+    if (error_count != errors_before) begin
+      fail($sformatf("the reference %s failed, so no cut is judged", cut_name(write, address, select)));
+      return;
+    end
+
+    // offsets from reg_req sampled to the reg_clk edge that would sample reg_ack
+    step_ps = reg_ps >= 2500 ? 500 : 250;
+    first_ps = int'(longint'(reg_ps - reg_ps / 2) - cut_withheld_ps);
+    last_ps = int'(cut_seen_ps) - CUT_GUARD_PS;
+    if (first_ps >= 0)
+      fail($sformatf("op_ready was withheld %0d ps after reg_req was sampled, leaving no offset ahead of it", -first_ps));
+    if (last_ps <= cut_ack_ps)
+      fail($sformatf("reg_ack rose %0d ps and was sampled %0d ps after the withheld edge, too close to place reg_rst_n between",
+                     cut_ack_ps, cut_seen_ps));
+    cases = 0;
+    ahead = 0;
+    before_ack = 0;
+    failing = 0;
+    offset_ps = first_ps;
+    while (offset_ps <= last_ps) begin
+      if (!write && word == 3) begin
+        address = 8'(random_below(256));
+        slot = random_below(8);
+        select = {2'd3, 3'(slot)};
+      end
+      errors_before = error_count;
+      if (write)
+        cut_write(1'b0, offset_ps, slot, placed, placed_ps);
+      else
+        cut_read(address, select, 1'b0, offset_ps, placed, placed_ps);
+      cases++;
+      if (offset_ps < 0)
+        ahead++;
+      else if (offset_ps < cut_ack_ps)
+        before_ack++;
+      if (error_count != errors_before) begin
+        failing++;
+        $display("SWEEP reg_rst_n %0.3f ns after the withheld edge of a %s is followed by errors",
+                 (placed ? placed_ps : offset_ps) / 1000.0, cut_name(write, address, select));
+      end
+      if (offset_ps == last_ps)
+        break;
+      offset_ps = next_offset(offset_ps, step_ps);
+      if (offset_ps > last_ps)
+        offset_ps = last_ps;
+    end
+    cut_cases += cases;
+    cut_failing += failing;
+    $display("CHECK reg_rst_n cutting a %s: %0d offsets from %0.3f to %0.3f ns after the withheld edge in steps of %0.3f ns (%0d ahead of it, %0d before reg_ack rose at %0.3f ns, %0d before the master samples it at %0.3f ns), %0d followed by errors",
+             write ? "TABLE_DATA3 write" : $sformatf("READ_DATA read at word %0d", word), cases, first_ps / 1000.0,
+             last_ps / 1000.0, step_ps / 1000.0, ahead, before_ack, cut_ack_ps / 1000.0, cases - ahead - before_ack,
+             cut_seen_ps / 1000.0, failing);
+  endtask
+
+  task automatic test_sweep_cut();
+    hold_on_reg_reset = 1;
+    hold_read_on_reg_reset = 1;
+    cut_beat_ps = clocks_beat_ps();
+    if (cut_beat_ps > 5 * 1000 * 1000) begin
+      abort_run($sformatf("the clocks repeat their phase only every %0.3f ns", cut_beat_ps / 1000.0));
+      return;
+    end
+
+    // no warps are offered, so that op_ready is withheld for the command alone and every cut meets the same edges
+    start_common();
+    cut_sweep(1'b0, 2);
+    cut_sweep(1'b0, 3);
+    cut_sweep(1'b1, 0);
+    $display("CHECK cut transfers: %0d cases, each a beat of %0.3f ns after its reference, %0d followed by errors (until %t)",
+             cut_cases, cut_beat_ps / 1000.0, cut_failing, $realtime);
+    $display("CHECK commands cut ahead of their withheld edge: %0d, %0d still taken, latest at clk edge %0d after reg_rst_n fell, %0d allowed",
+             cut_ahead, cut_ahead_taken, cut_latest_edge, CUT_TAKE_EDGES);
+  endtask
+
   // run selection
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
@@ -2311,6 +2662,7 @@ module sfu_tb;
           "": test_resets();
           "rst_n": test_sweep_core_reset();
           "reg_rst_n": test_sweep_reg_reset();
+          "cut": test_sweep_cut();
           default: abort_run($sformatf("unknown sweep %s", sweep_name));
         endcase
       default: abort_run($sformatf("unknown test %s", test_name));
