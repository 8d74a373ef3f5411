diff -ru a/model/magpie_ref.py b/model/magpie_ref.py
--- a/model/magpie_ref.py
+++ b/model/magpie_ref.py
@@ -13,6 +13,9 @@
 STATUS_UNCORRECTABLE = 4
 STATUS_QUEUE_FULL = 8
 
+PROGRESS_BUSY = 1
+PROGRESS_INCOMPLETE = 16
+
 OFFSET_PRELOAD = 0x20
 OFFSET_SCRUB_INTERVAL = 0x24
 OFFSET_UNLOCK = 0x28
@@ -194,6 +197,7 @@
         self.lock_limit = [0] * 4
         self.lock_enable = [False] * 4
         self.preload_queue = deque()
+        self.preload_incomplete = False
         self.scrub_interval = 0
         self.inject_armed = False
         self.inject_target = 0
@@ -330,6 +334,8 @@
                 self._count(kinds)
                 if not view.lock and self._lock_allowed(set_index, way, views):
                     self._write_tag(set_index, way, tag_word(tag, view.state, 1))
+                elif not view.lock:
+                    self.preload_incomplete = True
                 self.recent_way[set_index] = way
                 return True
             if request.write and view.state == S:
@@ -353,6 +359,7 @@
         if not candidates:
             if request.preload and views[0].locked and views[1].locked:
                 self._count(kinds)
+                self.preload_incomplete = True
                 return True
             return False
         invalid = [way for way in candidates if not views[way].valid]
@@ -369,6 +376,8 @@
         self._count(kinds)
 
         lock = (request.preload or self._in_lock_range(request.line)) and self._lock_allowed(set_index, victim, views)
+        if request.preload and not lock:
+            self.preload_incomplete = True
         kind = UNIQUE_READ if request.write else SHARED_READ
         self._write_tag(set_index, victim, tag_word(victim_view.tag, I, 0))
         self._allocate(MebEntry(kind, request.line, victim, lock, request))
@@ -423,7 +432,9 @@
         request = entry.request
         set_index = entry.line & 0xFF
         if error:
-            if not request.preload:
+            if request.preload:
+                self.preload_incomplete = True
+            else:
                 self.core_responses.append(CoreResponse(request.id, 0, True))
             self._drain()
             return
@@ -442,9 +453,11 @@
 
     def snoop(self, opcode, addr, data=0):
         if opcode == CONFIG_WRITE:
+            incomplete = self.preload_incomplete
             status = self._config_write(addr & 0xFF, data)
+            progress = self.preload_progress(incomplete)
             self._drain()
-            return [SnoopBeat(status, True, 0)]
+            return [SnoopBeat(status, True, progress)]
         if opcode not in (SHARED_SNOOP, INVALIDATING_SNOOP):
             return [SnoopBeat(0, True, 0)]
 
@@ -505,6 +518,8 @@
             if count:
                 if len(self.preload_queue) == QUEUE_DEPTH:
                     return STATUS_QUEUE_FULL
+                if not self.preload_busy():
+                    self.preload_incomplete = False
                 self.preload_queue.append([(data >> 4) & 0xFFFFFFF, count])
         elif offset == OFFSET_SCRUB_INTERVAL:
             self.scrub_interval = data & 0xFFFFFF
@@ -520,6 +535,26 @@
 
     # Preload engine
 
+    def preload_busy(self):
+        """A descriptor is queued, or a preload line waits in the lookup or for its refill."""
+        if self.preload_queue:
+            return True
+        if any(request.preload for request in self.lookup_queue):
+            return True
+        return any(entry.request is not None and entry.request.preload for entry in self.meb.values())
+
+    def preload_progress(self, incomplete):
+        """The progress fields of a configuration answer: busy, descriptor count in [3:1], incomplete.
+
+        Count and busy include the write's own push, and incomplete is the flag as it stood before that push could
+        clear it."""
+        progress = len(self.preload_queue) << 1
+        if self.preload_busy():
+            progress |= PROGRESS_BUSY
+        if incomplete:
+            progress |= PROGRESS_INCOMPLETE
+        return progress
+
     def preload_step(self):
         """Sends the next preload line into the lookup; returns its line address, or None."""
         if not self.preload_queue:
diff -ru a/model/test_magpie_ref.py b/model/test_magpie_ref.py
--- a/model/test_magpie_ref.py
+++ b/model/test_magpie_ref.py
@@ -5,7 +5,7 @@
 from magpie_ref import (
     CLEAN_EVICT, CONFIG_WRITE, E, INVALIDATING_SNOOP, M, S, SHARED_READ, SHARED_SNOOP, STATUS_DATA, STATUS_HIT,
     STATUS_QUEUE_FULL, STATUS_UNCORRECTABLE, TAG_CODE, UNIQUE_READ, UPGRADE, WORD_CODE, WRITE_BACK,
-    Fabric, MagpieL2,
+    Fabric, MagpieL2, SnoopBeat, tag_word,
 )
 
 ALL_WORDS = 0xFFFF
@@ -373,6 +373,196 @@
         assert data & 0xFF == 0x3C
 
 
+# Preload progress
+
+def progress(beats):
+    assert len(beats) == 1 and beats[0].last
+    data = beats[0].data
+    assert data >> 5 == 0
+    return data & 1, (data >> 1) & 7, (data >> 4) & 1
+
+
+def poll(cache, offset=0x30, value=0):
+    return progress(cache.snoop(CONFIG_WRITE, offset, value))
+
+
+def push(cache, first, count):
+    beats = cache.snoop(CONFIG_WRITE, 0x20, (count << 32) | (first << 4))
+    return beats[0].status, progress(beats)
+
+
+def test_progress_is_zero_before_any_preload():
+    cache, _ = make()
+    assert poll(cache) == (0, 0, 0)
+    for offset, value in ((0x00, 0x101), (0x04, 0x200), (0x20, 0), (0x24, 0), (0x2C, 0), (0x02, 1)):
+        assert poll(cache, offset, value) == (0, 0, 0)
+    assert cache.snoop(SHARED_SNOOP, addr(1, 1)) == [SnoopBeat(0, True, 0)]
+
+
+def test_progress_counts_descriptors_and_lines_in_flight():
+    cache, fabric = make()
+    assert push(cache, line(0x40, 0), 2) == (0, (1, 1, 0))
+    assert push(cache, line(0x40, 2), 2) == (0, (1, 2, 0))
+    assert push(cache, line(0x40, 4), 1) == (0, (1, 3, 0))
+
+    # Lines walk
+    cache.preload_step()
+    assert poll(cache) == (1, 3, 0)
+    cache.preload_step()
+    assert poll(cache) == (1, 2, 0)
+    cache.preload_all()
+    assert poll(cache) == (1, 0, 0)
+
+    fabric.take_requests()
+    for _ in range(4):
+        fabric.deliver()
+        assert poll(cache) == (1, 0, 0)
+    fabric.deliver()
+    assert poll(cache) == (0, 0, 0)
+    assert all(find_way(cache, line(0x40, index))[1].lock for index in range(5))
+
+    # Line waiting behind a miss to it
+    cache.core_request(1, addr(0x41, 9))
+    fabric.take_requests()
+    assert push(cache, line(0x41, 9), 1) == (0, (1, 1, 0))
+    cache.preload_all()
+    assert len(cache.lookup_queue) == 1 and poll(cache) == (1, 0, 0)
+    fabric.run()
+    assert poll(cache) == (0, 0, 0)
+    assert find_way(cache, line(0x41, 9))[1].lock
+
+    # Locked line invalidated later
+    cache.snoop(INVALIDATING_SNOOP, addr(0x40, 0))
+    assert poll(cache) == (0, 0, 0)
+
+
+def test_progress_of_a_descriptor_whose_lines_are_present():
+    cache, fabric = make()
+    read(cache, fabric, 1, addr(0x60, 2))
+    read(cache, fabric, 2, addr(0x60, 3))
+    requests = len(fabric.requests_seen)
+    assert push(cache, line(0x60, 2), 2) == (0, (1, 1, 0))
+    cache.preload_all()
+    assert poll(cache) == (0, 0, 0)
+    assert find_way(cache, line(0x60, 2))[1].lock and find_way(cache, line(0x60, 3))[1].lock
+
+    # Lines already locked
+    assert push(cache, line(0x60, 2), 2) == (0, (1, 1, 0))
+    cache.preload_all()
+    fabric.run()
+    assert poll(cache) == (0, 0, 0)
+    assert len(fabric.requests_seen) == requests
+
+
+@pytest.mark.parametrize("other_way", ["locked", "locked in flight"])
+def test_progress_line_installed_unlocked_sets_incomplete(other_way):
+    cache, fabric = make()
+    preload(cache, line(0x40, 0), 1)
+    cache.preload_all()
+    if other_way == "locked":
+        fabric.run()
+    assert push(cache, line(0x41, 0), 1) == (0, (1, 1, 0))
+    cache.preload_all()
+    fabric.take_requests()
+    # Refused its lock at the lookup, before the install
+    assert poll(cache) == (1, 0, 1)
+    fabric.run()
+    assert poll(cache) == (0, 0, 1)
+    assert find_way(cache, line(0x40, 0))[1].lock
+    assert not find_way(cache, line(0x41, 0))[1].lock
+
+
+def test_progress_present_line_left_unlocked_sets_incomplete():
+    cache, fabric = make()
+    preload(cache, line(0x40, 5), 1)
+    cache.preload_all()
+    fabric.run()
+    read(cache, fabric, 1, addr(0x41, 5))
+    requests = len(fabric.requests_seen)
+    assert push(cache, line(0x41, 5), 1) == (0, (1, 1, 0))
+    cache.preload_all()
+    assert poll(cache) == (0, 0, 1)
+    assert not find_way(cache, line(0x41, 5))[1].lock
+    assert len(fabric.requests_seen) == requests
+
+
+# Both ways of a set are never locked in operation, so the tags are written directly to reach the skip.
+def test_progress_skipped_line_sets_incomplete():
+    cache, fabric = make()
+    cache.tags[0][7] = tag_word(0x46, E, 1)
+    cache.tags[1][7] = tag_word(0x47, E, 1)
+    assert push(cache, line(0x48, 7), 1) == (0, (1, 1, 0))
+    cache.preload_all()
+    assert poll(cache) == (0, 0, 1)
+    assert find_way(cache, line(0x48, 7)) == (None, None)
+    fabric.run()
+    assert fabric.requests_seen == []
+
+
+def test_progress_refill_error_drops_the_line_and_sets_incomplete():
+    cache, fabric = make()
+    assert push(cache, line(0x42, 6), 1) == (0, (1, 1, 0))
+    cache.preload_all()
+    fabric.take_requests()
+    assert poll(cache) == (1, 0, 0)
+    fabric.deliver(error=True)
+    assert poll(cache) == (0, 0, 1)
+    assert find_way(cache, line(0x42, 6)) == (None, None)
+    assert [request.opcode for request in fabric.requests_seen] == [SHARED_READ]
+    assert cache.take_responses() == []
+
+
+def test_progress_incomplete_kept_while_busy_and_cleared_by_a_push_at_idle():
+    cache, fabric = make()
+    assert push(cache, line(0x43, 0), 2) == (0, (1, 1, 0))
+    cache.preload_all()
+    fabric.take_requests()
+    fabric.deliver(error=True)
+    assert poll(cache) == (1, 0, 1)
+
+    # Push while busy
+    assert push(cache, line(0x43, 2), 1) == (0, (1, 1, 1))
+    cache.preload_all()
+    fabric.run()
+    assert poll(cache) == (0, 0, 1)
+
+    # Count of 0 pushes nothing
+    assert push(cache, line(0x43, 3), 0) == (0, (0, 0, 1))
+
+    # Push at busy 0 answers the flag as it stood, then clears it
+    assert push(cache, line(0x43, 4), 1) == (0, (1, 1, 1))
+    assert poll(cache) == (1, 1, 0)
+    cache.preload_all()
+    fabric.run()
+    assert poll(cache) == (0, 0, 0)
+
+
+def test_progress_reset_clears_every_field():
+    cache, fabric = make()
+    preload(cache, line(0x44, 0), 2)
+    cache.preload_all()
+    fabric.take_requests()
+    fabric.deliver(error=True)
+    preload(cache, line(0x44, 2), 2)
+    preload(cache, line(0x44, 4), 2)
+    cache.preload_step()
+    assert poll(cache) == (1, 2, 1)
+    cache.reset()
+    assert poll(cache) == (0, 0, 0)
+
+
+def test_progress_with_queue_full_reads_count_four_and_busy():
+    cache, _ = make()
+    for index in range(4):
+        assert push(cache, line(0x45, 2 * index), 1) == (0, (1, index + 1, 0))
+    assert push(cache, line(0x45, 8), 1) == (STATUS_QUEUE_FULL, (1, 4, 0))
+    assert push(cache, line(0x45, 8), 0) == (0, (1, 4, 0))
+    assert poll(cache) == (1, 4, 0)
+    cache.preload_step()
+    assert poll(cache) == (1, 3, 0)
+    assert push(cache, line(0x45, 8), 1) == (0, (1, 4, 0))
+
+
 # Scrubber
 
 def test_scrub_corrects_single_and_leaves_double():
