--- a/tb/magpie_l2_tb.sv
+++ b/tb/magpie_l2_tb.sv
@@ -1,4 +1,4 @@
-// Runs: "+test=workload", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=lock_preload,preload_progress", "+test=queue_full,preload_reset,preload_collision", "+test=errors", "+test=snoop_race", "+test=partial,backpressure", "+test=scrub_race", "+test=store_snoop,set_misses,refill_order,snoop_unlock,port1_repeat", "+test=uncorrectable_store,poison_writeback"
+// Runs: "+test=workload", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=lock_preload,preload_progress", "+test=queue_full,preload_reset,preload_collision", "+test=errors,snoop_tag_poison,inject_bit63", "+test=snoop_race", "+test=partial,backpressure", "+test=scrub_race", "+test=store_snoop,set_misses,refill_order,snoop_unlock,port1_repeat", "+test=uncorrectable_store,poison_writeback"
 `timescale 1ns/1ps
 
 module magpie_l2_tb;
@@ -346,9 +346,9 @@
   string test_name;
   string part_names[$];
   string part_label = "";
-  localparam int TEST_NAMES = 20;
+  localparam int TEST_NAMES = 22;
   string test_names[TEST_NAMES] = '{"workload", "reset", "random", "lock_preload", "queue_full", "errors", "snoop_race", "partial", "backpressure", "scrub_race", "store_snoop", "set_misses", "refill_order", "snoop_unlock", "port1_repeat", "uncorrectable_store", "poison_writeback",
-                                     "preload_progress", "preload_reset", "preload_collision"};
+                                     "preload_progress", "preload_reset", "preload_collision", "snoop_tag_poison", "inject_bit63"};
   int part_running = -1;
   int seed;
   bit [63:0] random_state;
@@ -944,6 +944,9 @@
     if (with_data && !hit) fail($sformatf("snoop of %s answered data follows without hit", name));
     if (bad && !(errors_expected && (op.allow_bad || record.poisoned || record.lost_allowed)))
       fail($sformatf("snoop of %s answered uncorrectable", name));
+    if (packet.data_status[2] && !record.poisoned)
+      fail($sformatf("snoop of %s answered %b then %b, a data beat flagged uncorrectable with no such word planted",
+                     name, packet.status, packet.data_status));
     if (op.expect_hit && !hit) fail($sformatf("snoop of %s answered not present, expected hit", name));
     if (op.expect_miss && hit) fail($sformatf("snoop of %s answered hit, expected not present", name));
     if (record.lock == LOCK_YES && record.holder != HOLD_NONE && !hit && !store_waiting(record))
@@ -2007,9 +2010,9 @@
       packet.data_status = fab_snprsp_status;
       packet.line_data = fab_snprsp_data;
       if (!fab_snprsp_last) fail("data beat has last low");
-      if ({fab_snprsp_status[3], fab_snprsp_status[1:0]} != {packet.status[3], packet.status[1:0]} ||
-          (packet.status[2] && !fab_snprsp_status[2]))
-        fail($sformatf("data beat status %b differs from status beat %b", fab_snprsp_status, packet.status));
+      if ({fab_snprsp_status[3], fab_snprsp_status[1:0]} != {packet.status[3], packet.status[1:0]})
+        fail($sformatf("data beat status %b differs from status beat %b in bits 3, 1 and 0", fab_snprsp_status,
+                       packet.status));
     end
     void'(snoop_answers.pop_front());
     finish_snoop(packet);
@@ -4733,6 +4736,267 @@
     flush_and_check();
   endtask
 
+  // The line as the cache holds it, every open store merged
+  function automatic bit [127:0] held_value(line_record record);
+    bit [127:0] value = newest(record);
+    for (int s = record.placed; s < record.stores.size(); s++)
+      if (!record.stores[s].dropped) value = merge(value, record.stores[s].strobe, record.stores[s].data);
+    return value;
+  endfunction
+
+  // Snoops of an M victim whose write-back is sent but not acknowledged, so that the data beat comes from the
+  // write-back's buffer entry. Its bit 2 follows the victim's own words, which a double injection into data bits 9 and
+  // 10 of word 2 spoils, and the status beat's bit 2 follows a bad tag installed in the other way after the eviction.
+  task automatic snoop_writeback_errors();
+    // uncorrectable word, bad tag, invalidating
+    int trials[4][3] = '{'{0, 1, 0}, '{1, 0, 0}, '{0, 1, 1}, '{1, 1, 1}};
+    bit [27:0] victim;
+    bit [27:0] other;
+    bit [27:0] incoming;
+    bit [27:0] replacement;
+    agent_op op;
+    bit poisoned;
+    bit tag_bad;
+    bit invalidate;
+    bit [3:0] status;
+    bit [3:0] data_status;
+    bit [127:0] expected;
+    bit [127:0] written;
+    int previous;
+    string kind;
+    string name;
+    foreach (trials[trial]) begin
+      poisoned = trials[trial][0];
+      tag_bad = trials[trial][1];
+      invalidate = trials[trial][2];
+      status = {1'b0, tag_bad, 2'b11};
+      data_status = {1'b0, poisoned, 2'b11};
+      victim = line_at(20'h01010, 8'hB0 + trial);
+      other = line_at(20'h01011, 8'hB0 + trial);
+      incoming = line_at(20'h01012, 8'hB0 + trial);
+      replacement = line_at(20'h01013, 8'hB0 + trial);
+      kind = "shared";
+      if (invalidate) kind = "invalidating";
+      name = $sformatf("%s snoop of line %h in its write-back", kind, address_of(victim));
+      if (poisoned) name = {name, ", with an uncorrectable word"};
+      if (tag_bad) name = {name, ", beside an uncorrectable tag"};
+
+      // victim in M in way 1, the other line in way 0 and used last
+      read_line(other);
+      own_line(victim, 1);
+      if (poisoned) begin
+        configure(REG_ERR_INJECT, inject_value(1, 1, 9, 2));
+        store_line(victim, 16'hFFFF);
+        line_of(victim).poisoned = 1;
+        line_of(victim).expect_flag = 1;
+      end
+      expected = held_value(line_of(victim));
+      if (poisoned) expected[32 * 2 + 9 +: 2] = ~expected[32 * 2 + 9 +: 2];
+      read_line(other);
+
+      // eviction, acknowledgement held
+      line_of(victim).hold_acks = 1;
+      previous = line_of(victim).requests[REQ_WRITE_BACK];
+      read_line(incoming);
+      written = expected;
+      if (line_of(victim).requests[REQ_WRITE_BACK] != previous + 1 || line_of(victim).writebacks_open.size() != 1)
+        fail($sformatf("%s: victim not written back by the miss of line %h", name, address_of(incoming)));
+      else
+        written = line_of(victim).writebacks_open[0];
+      if (written != expected)
+        fail($sformatf("%s: write-back carries %h, expected %h", name, written, expected));
+
+      // the other line gives way 0 to one under a bad tag
+      if (tag_bad) begin
+        configure(REG_ERR_INJECT, inject_value(0, 1, 14, 0));
+        read_line(replacement);
+        line_of(replacement).lost_allowed = 1;
+        if (evictions(other) == 0)
+          fail($sformatf("%s: line %h still holds way 0, so the bad tag went elsewhere", name, address_of(other)));
+      end
+
+      op = make_snoop(victim, invalidate, 1, 0);
+      op.allow_bad = 1;
+      agent(op);
+      wait_op(op);
+      if (line_of(victim).evictions_open == 0)
+        fail($sformatf("%s: write-back acknowledged before the answer", name));
+      if (op.status != status)
+        fail($sformatf("%s: status beat %b, expected %b", name, op.status, status));
+      if (op.data_status != data_status)
+        fail($sformatf("%s: data beat status %b, expected %b", name, op.data_status, data_status));
+      if (op.data != written)
+        fail($sformatf("%s: data beat carries %h, expected %h as written back", name, op.data, written));
+      if (tag_bad && pulses_between(uncorrected_pulses, op.accepted, op.answered) == 0)
+        fail($sformatf("%s: no err_uncorrected before the answer", name));
+
+      line_of(victim).hold_acks = 0;
+      line_of(victim).expect_flag = 0;
+      foreach (responses[i]) responses[i].held = 0;
+      wait_quiet();
+
+      // the replacement goes back into way 0, which rewrites the bad tag
+      if (tag_bad) read_line(replacement);
+    end
+  endtask
+
+  // An uncorrectable tag in the other way of the set sets bit 2 of a snoop's status beat only. The data beat of an M
+  // line carries bit 2 only when a word of the line is uncorrectable, which the poisoned passes plant in check bits
+  // 33 and 34 of word 1, so the data bits still read exactly.
+  task automatic test_snoop_tag_poison();
+    bit [127:0] data = 128'h6338516f52f7aff9610303f02d722549;
+    bit [27:0] owned;
+    bit [27:0] other;
+    core_request request;
+    agent_op op;
+    bit invalidate;
+    bit poisoned;
+    bit [3:0] data_status;
+    string kind;
+    string name;
+    start_bench();
+    errors_expected = 1;
+    modified_percent = 100;
+    for (int pass = 0; pass < 4; pass++) begin
+      owned = line_at(20'h01001, 8'hA6 + pass);
+      other = line_at(20'h01000, 8'hA6 + pass);
+      invalidate = pass[0];
+      poisoned = pass[1];
+      data_status = poisoned ? 4'b0111 : 4'b0011;
+      kind = "shared";
+      if (invalidate) kind = "invalidating";
+      name = $sformatf("%s snoop of M line %h beside an uncorrectable tag", kind, address_of(owned));
+      if (poisoned) name = {name, ", with an uncorrectable word"};
+
+      // M line in way 0
+      request = make_store(owned, 16'hFFFF);
+      request.wdata = data;
+      send(request);
+      wait_request(request);
+      if (poisoned) begin
+        configure(REG_ERR_INJECT, inject_value(1, 1, 33, 1));
+        request = make_store(owned, 16'hFFFF);
+        request.wdata = data;
+        send(request);
+        wait_request(request);
+        line_of(owned).poisoned = 1;
+      end
+
+      // double tag error in way 1
+      configure(REG_ERR_INJECT, inject_value(0, 1, 14, 0));
+      read_line(other);
+      line_of(other).lost_allowed = 1;
+
+      op = make_snoop(owned, invalidate, 1, 0);
+      op.allow_bad = 1;
+      agent(op);
+      wait_op(op);
+      if (op.status != 4'b0111)
+        fail($sformatf("%s: status beat %b, expected 0111", name, op.status));
+      if (op.data_status != data_status)
+        fail($sformatf("%s: data beat status %b, expected %b", name, op.data_status, data_status));
+      if (op.data != data)
+        fail($sformatf("%s: data beat carries %h, expected %h", name, op.data, data));
+      if (pulses_between(uncorrected_pulses, op.accepted, op.answered) == 0)
+        fail($sformatf("%s: no err_uncorrected before the answer", name));
+
+      // the other line goes back into way 1, which rewrites the bad tag
+      if (invalidate) read_line(owned);
+      read_line(other);
+      if (fetches(other) != 2)
+        fail($sformatf("line %h under an uncorrectable tag was fetched %0d times, expected 2", address_of(other),
+                       fetches(other)));
+    end
+    snoop_writeback_errors();
+    flush_and_check();
+  endtask
+
+  // ERR_INJECT names codeword bits bit and bit+1 for a double, and a bit past the codeword flips nothing. Each trial
+  // gives the number of codeword bits that must flip: data codewords end at check bit 38, tag codewords at bit 28,
+  // and tag bits 29 to 31 are unchecked. A stray third flip at tag bit 12 beside a double at bit 9 would decode as a
+  // correctable error in bit 7 and leave the line under another tag, so that double has a trial of its own.
+  task automatic test_inject_bit63();
+    int data_trials[4][3] = '{'{63, 1, 0}, '{63, 0, 0}, '{38, 1, 1}, '{0, 1, 2}};
+    int tag_trials[5][3] = '{'{63, 1, 0}, '{31, 1, 0}, '{28, 1, 1}, '{0, 1, 2}, '{9, 1, 2}};
+    bit [27:0] line;
+    core_request request;
+    agent_op op;
+    bit [127:0] expected;
+    bit [127:0] mask;
+    int bit_index;
+    int double_bit;
+    int flipped;
+    int word;
+    int corrected;
+    int uncorrected;
+    string name;
+    start_bench();
+    errors_expected = 1;
+
+    // data injections, each into a whole-word store to an M line
+    foreach (data_trials[trial]) begin
+      bit_index = data_trials[trial][0];
+      double_bit = data_trials[trial][1];
+      flipped = data_trials[trial][2];
+      word = (trial + 1) % 4;
+      line = line_at(890, 180 + trial);
+      name = $sformatf("data injection at bit %0d, double %0d, into word %0d of line %h", bit_index, double_bit, word,
+                       address_of(line));
+      own_line(line, 1);
+      configure(REG_ERR_INJECT, inject_value(1, double_bit, bit_index, word));
+      store_line(line, 16'h000F << (4 * word));
+      expected = held_value(line_of(line));
+      mask = flipped == 2 ? ~word_mask(4'b0001 << word) : '1;
+      if (flipped == 2) line_of(line).poisoned = 1;
+      request = make_read(line);
+      request.expect_error = flipped == 2;
+      send(request);
+      wait_request(request);
+      corrected = pulses_between(corrected_pulses, request.accepted, request.answered + 2);
+      uncorrected = pulses_between(uncorrected_pulses, request.accepted, request.answered + 2);
+      if ((corrected != 0) != (flipped == 1))
+        fail($sformatf("%s: %0d err_corrected pulses at the read, expected %0d", name, corrected, flipped == 1));
+      if ((uncorrected != 0) != (flipped == 2))
+        fail($sformatf("%s: %0d err_uncorrected pulses at the read, expected %0d", name, uncorrected, flipped == 2));
+      if (((request.data ^ expected) & mask) != 0)
+        fail($sformatf("%s: read returned %h, expected %h", name, request.data, expected));
+    end
+
+    // tag injections, each into the install of a read miss
+    foreach (tag_trials[trial]) begin
+      bit_index = tag_trials[trial][0];
+      double_bit = tag_trials[trial][1];
+      flipped = tag_trials[trial][2];
+      line = line_at(891, 190 + trial);
+      name = $sformatf("tag injection at bit %0d, double %0d, into line %h", bit_index, double_bit, address_of(line));
+      configure(REG_ERR_INJECT, inject_value(0, double_bit, bit_index, 0));
+      read_line(line);
+      if (flipped == 2) line_of(line).lost_allowed = 1;
+      request = make_read(line);
+      send(request);
+      wait_request(request);
+      corrected = pulses_between(corrected_pulses, request.accepted, request.answered + 2);
+      uncorrected = pulses_between(uncorrected_pulses, request.accepted, request.answered + 2);
+      if ((corrected != 0) != (flipped == 1))
+        fail($sformatf("%s: %0d err_corrected pulses at the next lookup, expected %0d", name, corrected, flipped == 1));
+      if ((uncorrected != 0) != (flipped == 2))
+        fail($sformatf("%s: %0d err_uncorrected pulses at the next lookup, expected %0d", name, uncorrected,
+                       flipped == 2));
+      if (fetches(line) != (flipped == 2 ? 2 : 1))
+        fail($sformatf("%s: line fetched %0d times, expected %0d", name, fetches(line), flipped == 2 ? 2 : 1));
+      if (flipped < 2) begin
+        snoop_line(line, 0, 1, 0, op);
+        corrected = pulses_between(corrected_pulses, op.accepted, op.answered + 2);
+        uncorrected = pulses_between(uncorrected_pulses, op.accepted, op.answered + 2);
+        if ((corrected != 0) != (flipped == 1) || uncorrected != 0)
+          fail($sformatf("%s: %0d err_corrected and %0d err_uncorrected pulses at a snoop, expected %0d and 0", name,
+                         corrected, uncorrected, flipped == 1));
+        if (op.status != 4'b0001) fail($sformatf("%s: snoop of the E line answered %b, expected 0001", name, op.status));
+      end
+    end
+    flush_and_check();
+  endtask
+
   // The scrubber's data read of a locked row against a whole-line store to that row (DR-5). Each trial sends the
   // store at one offset from the scrub step of its set. A plant trial's store puts a single-bit error into a clean
   // row, and a clear trial's store rewrites a row that holds one. The step must report exactly the errors of the row
@@ -5463,6 +5727,24 @@
       part_running = -1;
     end
   end
+
+  initial begin
+    wait (clock_running);
+    forever begin
+      wait (part_running == 20);
+      test_snoop_tag_poison();
+      part_running = -1;
+    end
+  end
+
+  initial begin
+    wait (clock_running);
+    forever begin
+      wait (part_running == 21);
+      test_inject_bit63();
+      part_running = -1;
+    end
+  end
 
   initial begin
     wait (clock_running);
