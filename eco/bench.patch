Check the all-ones compare and the sticky flag, and hold the STATUS checks to the flag.

--- a/tb/sequencer_cluster_tb.sv
+++ b/tb/sequencer_cluster_tb.sv
@@ -322,6 +322,66 @@
     vectors_out_count++;
   endfunction
 
+  // compare cases of the respin run, one word each, whose fields read all ones or have one zero bit
+  // and whose compares write a marker of the path taken into words 13 to 15
+  localparam int LANE_CASES = 12;
+  localparam int LANE_OFFSET = 832;
+  localparam logic [31:0] CASE_IMMEDIATE = 32'h0F0F_00A5;
+  int case_offset [LANE_CASES] = '{72, 136, 252, 316, 383, 447, 464, 528, 592, 656, 720, 784};
+  int case_width [LANE_CASES] = '{12, 12, 8, 8, 32, 32, 32, 32, 32, 32, 32, 32};
+  bit case_all_ones [LANE_CASES] = '{1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0};
+  bit lane_tags [int];
+  int lanes_checked = 0;
+
+  function automatic logic [15:0] lane_value(input int index, input bit taken);
+    return (taken ? 16'hA000 : 16'h5000) | 16'(index);
+  endfunction
+
+  function automatic logic [1023:0] lane_vector(input int index);
+    logic [1023:0] vector;
+    vector = random_vector();
+    for (int k = 0; k < LANE_CASES; k++) begin
+      int bits_in_word;
+      int zero;
+      bits_in_word = 64 - case_offset[k] % 64;
+      if (bits_in_word > case_width[k])
+        bits_in_word = case_width[k];
+      // vectors go to the engines in turn, and cases 8 to 11 move their zero bits every two rounds,
+      // so that an engine's vectors of even rounds, and those of odd rounds, put a zero at each bit
+      if (k >= 8)
+        zero = (4 * (index / 16) + k - 8) % bits_in_word;
+      else
+        zero = index % bits_in_word;
+      for (int b = 0; b < bits_in_word; b++)
+        vector[case_offset[k] + b] = case_all_ones[k] || (b != zero);
+    end
+    return vector;
+  endfunction
+
+  function automatic void check_lanes(input logic [1023:0] data, input logic [15:0] tag);
+    for (int k = 0; k < LANE_CASES; k++) begin
+      logic [15:0] lane;
+      string field;
+      string path;
+      lane = data[LANE_OFFSET + 16 * k +: 16];
+      if (case_all_ones[k])
+        field = "all ones";
+      else
+        field = "one zero bit";
+      if (lane === lane_value(k, 1'b1))
+        path = "was taken";
+      else if (lane === lane_value(k, 1'b0))
+        path = "fell through";
+      else
+        path = "left no marker";
+      if (lane !== lane_value(k, case_all_ones[k]))
+        fail($sformatf("tag %h: compare of a field with %s (width %0d at bit %0d) %s", tag, field, case_width[k],
+                       case_offset[k], path));
+    end
+    lane_tags.delete(int'(tag));
+    lanes_checked++;
+  endfunction
+
   // departure order and cycle of every tag
   logic [15:0] departure_order [$];
   longint departure_cycle [int];
@@ -339,6 +399,8 @@
     cycle <= cycle + 1;
     if (vector_done) begin
       check_output(departed_vector, departed_tag);
+      if (lane_tags.exists(departed_tag))
+        check_lanes(departed_vector, departed_tag);
       departure_order.push_back(departed_tag);
       departure_cycle[departed_tag] = cycle;
     end
@@ -372,6 +434,7 @@
       vectors_out_count = 0;
       limit_count = 0;
       actions_count = '0;
+      sticky_reset();
     end else begin
       reset_low_cycles = 0;
       if (since_rise < 1000)
@@ -421,13 +484,51 @@
       fail($sformatf("%s (%h): read %h, expected %h", what, addr, data, value));
   endtask
 
+  // program writes and STATUS writes as the bus carries them, for the sticky flag
+  // live_known is set by a run that knows whether a thread is live (1) or none is (0), else -1
+  int live_known = -1;
+  bit watched = 1'b0;
+  logic [15:0] watched_address;
+  realtime watched_time;
+
+  function automatic live_t live_between(input realtime address_time);
+    if (live_known >= 0)
+      return (live_known == 1) ? LIVE_CERTAIN : LIVE_NONE;
+    if (last_nonzero_time >= address_time - 3.0 * clk_period_ns)
+      return LIVE_POSSIBLE;
+    return LIVE_NONE;
+  endfunction
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      // a program write cut by an AHB reset may still have been carried out
+      if (watched && watched_address == REG_PROGRAM_DATA_HIGH && live_between(watched_time) != LIVE_NONE)
+        sticky_program_write(LIVE_POSSIBLE);
+      watched = 1'b0;
+    end else if (ahb_hready === 1'b1) begin
+      if (watched && ahb_hresp === 1'b0) begin
+        if (watched_address == REG_PROGRAM_DATA_HIGH)
+          sticky_program_write(live_between(watched_time));
+        else
+          sticky_status_write(ahb_hwdata);
+      end
+      watched = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 &&
+                (ahb_haddr == REG_PROGRAM_DATA_HIGH || ahb_haddr == REG_STATUS);
+      watched_address = ahb_haddr;
+      watched_time = $realtime;
+    end
+  end
+
   // STATUS sampled somewhere between the address phase and the response
   function automatic void check_status(input logic [31:0] status, input realtime address_time,
                                        input realtime done_time);
     realtime earliest;
     earliest = address_time - 3.0 * clk_period_ns;
-    if (status[31:3] !== '0)
+    if (status[31:4] !== '0)
       fail($sformatf("STATUS spare bits read %h", status));
+    if (!sticky_read(status[STATUS_STICKY]))
+      fail($sformatf("STATUS %h: sticky flag %b, the model expects %b", status, status[STATUS_STICKY],
+                     sticky_expected()));
     if (status[STATUS_BUSY] === 1'b1 && last_nonzero_time < earliest)
       fail($sformatf("STATUS busy set with no vector inside between %0t and %0t", address_time, done_time));
     if (status[STATUS_BUSY] === 1'b0 && last_zero_time < earliest)
@@ -443,6 +544,18 @@
     check_status(status, u_ahb.item_address_time[0], u_ahb.item_done_time[0]);
   endtask
 
+  // bits 0 to 2 as given, bit 3 as the model has it once the read has settled it
+  function automatic logic [31:0] with_sticky(input logic [31:0] value);
+    return value | (32'(sticky_expected()) << STATUS_STICKY);
+  endfunction
+
+  task automatic status_expect(input logic [31:0] value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status !== with_sticky(value))
+      fail($sformatf("%s: STATUS %h, expected %h", what, status, with_sticky(value)));
+  endtask
+
   // program broadcast, pipelined on the bus
   task automatic load_program(input int base, input logic [63:0] words [$]);
     int index;
@@ -655,8 +768,9 @@
     for (int e = 0; e < 8; e++)
       reg_expect(REG_THREADS_ENGINE + 16'(4 * e), 32'd0, $sformatf("THREADS_ENGINE_%0d", e));
     read_status(status);
-    if (status !== {29'b0, 1'b0, limit_seen, 1'b0})
-      fail($sformatf("STATUS %h when empty, limit_seen expected %0d", status, limit_seen));
+    if (status !== with_sticky({29'b0, 1'b0, limit_seen, 1'b0}))
+      fail($sformatf("STATUS %h when empty, limit_seen expected %0d, sticky flag %0d", status, limit_seen,
+                     sticky_expected()));
   endtask
 
   // first access actions_after a core reset: ERROR while the core is held, then OKAY
@@ -1238,6 +1352,7 @@
     logic [31:0] status;
     logic [31:0] threads;
     logic [31:0] total;
+    int flags_set;
 
     // status while loaded, waiting and empty
     make_program(10'h300, 12, 0, 1'b0, words);
@@ -1245,12 +1360,12 @@
     load_program(10'h300, words);
     configure(10'h300, 10'd0, 1'b0);
     read_status(status);
-    if (status !== 32'h0)
+    if (status !== with_sticky(32'h0))
       fail($sformatf("STATUS %h before any vector", status));
     send(random_vector());
     wait_cycles(150);
     read_status(status);
-    if (status !== 32'h5)
+    if (status !== with_sticky(32'h5))
       fail($sformatf("STATUS %h with a vector loaded and CONTROL enable clear, expected busy and live", status));
     total = '0;
     for (int e = 0; e < 8; e++) begin
@@ -1263,7 +1378,7 @@
     reg_write(REG_CONTROL, 32'd1);
     wait_cycles(400);
     read_status(status);
-    if (status !== 32'h1)
+    if (status !== with_sticky(32'h1))
       fail($sformatf("STATUS %h with a finished vector held at egress, expected busy alone", status));
     // the held vector leaves one beat at a time: busy falls and VECTORS_OUT counts
     // at the edge at which its fourth beat moves, and not before. The sink's ready
@@ -1288,7 +1403,7 @@
     u_sink.hold = 1'b0;
     drain(2000);
     read_status(status);
-    if (status !== 32'h0)
+    if (status !== with_sticky(32'h0))
       fail($sformatf("STATUS %h after the vector left", status));
 
     // program writes around the first accepted and the last departing beat
@@ -1297,6 +1412,7 @@
     variant_words.push_back(words[5]);
     versions_completed = 0;
     versions_issued = 0;
+    flags_set = 0;
     for (int i = 0; i < 24; i++) begin
       logic [63:0] word;
       int offset;
@@ -1320,6 +1436,10 @@
         u_sink.hold = 1'b1;
         send(random_vector());
         wait_cycles(250);
+        read_status(status);
+        if (status !== with_sticky(32'h1))
+          fail($sformatf("STATUS %h with a finished vector held at egress, expected busy alone", status));
+        live_known = 0;
         fork
           begin
             wait_cycles(20 + offset);
@@ -1331,10 +1451,14 @@
             read_status(status);
           end
         join
+        live_known = -1;
       end
+      flags_set += int'(status[STATUS_STICKY] === 1'b1);
+      reg_write(REG_STATUS, 32'h8);
       drain(2000);
     end
     variant_address = -1;
+    $display("program writes around a first beat or a held last beat: %0d of 24 set the sticky flag", flags_set);
 
     // a loop ended by the action limit
     make_program(10'h380, 5, 0, 1'b1, loop_words);
@@ -1345,21 +1469,21 @@
     drain(4000);
     reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS after looping programs");
     read_status(status);
-    if (status !== 32'h2)
+    if (status !== with_sticky(32'h2))
       fail($sformatf("STATUS %h after limit events, expected limit_seen", status));
     reg_write(REG_STATUS, 32'h0);
-    reg_expect(REG_STATUS, 32'h2, "STATUS after writing zero");
+    status_expect(32'h2, "after writing zero");
     reg_write(REG_STATUS, 32'hFFFF_FFFD);
-    reg_expect(REG_STATUS, 32'h2, "STATUS after writing ones beside limit_seen");
+    status_expect(32'h2, "after writing ones beside limit_seen");
     reg_write(REG_STATUS, 32'h2);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing limit_seen");
+    status_expect(32'h0, "after clearing limit_seen");
 
     // limit 0 stands for 1024
     configure(10'h380, 10'd0, 1'b1);
     for (int i = 0; i < 8; i++)
       send(random_vector());
     drain(12000);
-    reg_expect(REG_STATUS, 32'h2, "STATUS after 1024-action loops");
+    status_expect(32'h2, "after 1024-action loops");
     reg_write(REG_STATUS, 32'h2);
 
     // limit of one, and a limit past the last action
@@ -1372,7 +1496,7 @@
     for (int i = 0; i < 4; i++)
       send(random_vector());
     drain(2000);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after programs that end before the limit");
+    status_expect(32'h0, "after programs that end before the limit");
     reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS");
 
     // program writes while threads are live, outside the running program
@@ -1384,10 +1508,14 @@
     if (status[STATUS_LIVE] !== 1'b1)
       fail($sformatf("STATUS %h while threads run, expected live", status));
     make_program(10'h200, 16, 2, 1'b0, words);
+    live_known = 1;
     load_program(10'h200, words);
+    live_known = -1;
     read_status(status);
     if (status[STATUS_LIVE] !== 1'b1)
       fail($sformatf("STATUS %h while threads run, expected live", status));
+    if (status[STATUS_STICKY] !== 1'b1)
+      fail($sformatf("STATUS %h after a program written while threads run, expected the sticky flag", status));
     drain(8000);
     configure(10'h200, 10'd0, 1'b1);
     for (int i = 0; i < 16; i++)
@@ -1450,7 +1578,7 @@
       reg_expect(read_only, 32'h0, "read-only register after a write");
     end
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after writing ones");
+    status_expect(32'h0, "after writing ones");
     reg_write(REG_START_POINTER, 32'h0);
     reg_write(REG_ACTION_LIMIT, 32'h0);
 
@@ -2269,6 +2397,140 @@
     check_counters(1'b0);
   endtask
 
+  // one program word at an address that no program reaches
+  task automatic spare_program_write(input int live);
+    logic [63:0] words [$];
+    words.push_back(action_word(OP_SET, 10'h3F1, 1'b0, 0, 8, 32'h5A));
+    live_known = live;
+    load_program(10'h3F0, words);
+    live_known = -1;
+  endtask
+
+  task automatic status_is(input logic [31:0] value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status !== value)
+      fail($sformatf("STATUS %h %s, expected %h", status, what, value));
+  endtask
+
+  // all-ones compares in every thread of every engine, then the sticky flag
+  task automatic test_respin();
+    logic [63:0] words [$];
+    logic [31:0] threads;
+    realtime rise_time;
+    bit full;
+    int waited;
+
+    // one compare a case, each followed by the marker of its fall-through and of its taken target
+    for (int k = 0; k < LANE_CASES; k++) begin
+      int here;
+      here = 10'h2C0 + 3 * k;
+      words.push_back(action_word(OP_COMPARE, here + 2, 1'b0, case_offset[k], case_width[k], CASE_IMMEDIATE));
+      words.push_back(action_word(OP_SET, here + 3, 1'b0, LANE_OFFSET + 16 * k, 16, 32'(lane_value(k, 1'b0))));
+      words.push_back(action_word(OP_SET, here + 3, 1'b0, LANE_OFFSET + 16 * k, 16, 32'(lane_value(k, 1'b1))));
+    end
+    words.push_back(action_word(OP_ADD, 10'h2C0 + 3 * LANE_CASES + 1, 1'b1, 0, 16, 32'h1));
+    load_program(10'h2C0, words);
+    configure(10'h2C0, 10'd0, 1'b0);
+
+    // one vector in every thread, so that both slots of every engine run every case
+    for (int i = 0; i < 128; i++) begin
+      send(lane_vector(i));
+      lane_tags[int'(sent_tag)] = 1'b1;
+    end
+    waited = 0;
+    full = 1'b0;
+    while (!full && waited < 20) begin
+      wait_cycles(200);
+      waited++;
+      full = (u_source.pending() == 0);
+      for (int e = 0; e < 8; e++) begin
+        reg_read(REG_THREADS_ENGINE + 16'(4 * e), threads);
+        if (threads !== 32'd16)
+          full = 1'b0;
+      end
+    end
+    if (!full)
+      fail("the compare vectors did not fill every thread with CONTROL enable clear");
+    reg_write(REG_CONTROL, 32'd1);
+    drain(8000);
+    if (lane_tags.num() != 0)
+      fail($sformatf("%0d vectors of the compare cases did not leave", lane_tags.num()));
+    $display("all-ones compares: %0d vectors checked, one in every thread of every engine", lanes_checked);
+
+    // limit_seen from a loop ended by the action limit
+    words.delete();
+    words.push_back(action_word(OP_ADD, 10'h3E1, 1'b0, 64, 8, 32'h3));
+    words.push_back(action_word(OP_MASK, 10'h3E0, 1'b0, 200, 8, 32'h7F));
+    load_program(10'h3E0, words);
+    status_is(32'h0, "with the cluster empty");
+    spare_program_write(-1);
+    status_is(32'h0, "after a program write into an empty cluster");
+    configure(10'h3E0, 10'd5, 1'b1);
+    send(random_vector());
+    drain(2000);
+    status_is(32'h2, "after a limit event");
+
+    // a vector loaded but not started keeps a thread live
+    configure(10'h2C0, 10'd0, 1'b0);
+    send(lane_vector(0));
+    lane_tags[int'(sent_tag)] = 1'b1;
+    wait_cycles(150);
+    status_is(32'h7, "with a vector loaded and limit_seen");
+    spare_program_write(1);
+    status_is(32'hF, "after a program write with a thread live");
+    reg_write(REG_PROGRAM_DATA_LOW, 32'hFFFF_FFFF);
+    reg_write(REG_PROGRAM_ADDRESS, 32'h3F8);
+    status_is(32'hF, "after writes with bit 3 set to other registers");
+    reg_write(REG_STATUS, 32'h0);
+    status_is(32'hF, "after writing zero");
+    reg_write(REG_STATUS, 32'h8);
+    status_is(32'h7, "after writing one to the sticky flag");
+    spare_program_write(1);
+    status_is(32'hF, "after a second program write with a thread live");
+    reg_write(REG_STATUS, 32'h2);
+    status_is(32'hD, "after clearing limit_seen");
+    reg_write(REG_STATUS, 32'hFFFF_FFF7);
+    status_is(32'hD, "after writing ones beside the sticky flag");
+    reg_write(REG_STATUS, 32'h8);
+    status_is(32'h5, "after clearing the sticky flag");
+
+    // a finished vector held at egress keeps busy but no thread live
+    u_sink.hold = 1'b1;
+    reg_write(REG_CONTROL, 32'd1);
+    wait_cycles(400);
+    status_is(32'h1, "with a finished vector held at egress");
+    spare_program_write(0);
+    status_is(32'h1, "after a program write with a finished vector held at egress");
+
+    // set again, then a core reset clears it
+    reg_write(REG_CONTROL, 32'd0);
+    send(lane_vector(1));
+    wait_cycles(150);
+    status_is(32'h5, "with one vector held and one loaded");
+    spare_program_write(1);
+    status_is(32'hD, "after a program write with a thread live beside a held vector");
+    rst_n = 1'b0;
+    wait_cycles(MINIMUM_RESET_CYCLES);
+    rst_n = 1'b1;
+    rise_time = $realtime;
+    u_sink.hold = 1'b0;
+    lane_tags.delete();
+    access_after_core_reset(rise_time);
+    status_is(32'h0, "after a core reset");
+
+    // traffic again after the reset
+    configure(10'h2C0, 10'd0, 1'b1);
+    for (int i = 0; i < 16; i++) begin
+      send(lane_vector(i + 2));
+      lane_tags[int'(sent_tag)] = 1'b1;
+    end
+    drain(4000);
+    if (lane_tags.num() != 0)
+      fail($sformatf("%0d vectors of the compare cases did not leave after the core reset", lane_tags.num()));
+    check_counters(1'b0);
+  endtask
+
   initial begin
     real watchdog_ns;
     void'($value$plusargs("test=%s", test_name));
@@ -2382,6 +2644,15 @@
       finish_bench();
     end
   end
+
+  initial begin
+    @(run_selected);
+    if (test_name == "respin") begin
+      run_known = 1'b1;
+      test_respin();
+      finish_bench();
+    end
+  end
 
   initial begin
     @(run_selected);
