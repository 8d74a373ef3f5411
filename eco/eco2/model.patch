--- a/model/magpie_ref.py
+++ b/model/magpie_ref.py
@@ -241,8 +241,8 @@
             flip |= 1 << (self.inject_bit + 1)
         return codeword ^ (flip & ((1 << width) - 1))
 
-    def _write_tag(self, set_index, way, word, scrub=False):
-        if self.inject_armed and self.inject_target == 0:
+    def _write_tag(self, set_index, way, word, scrub=False, injectable=True):
+        if self.inject_armed and self.inject_target == 0 and injectable:
             word = self._flip(word, 32)
             self.inject_armed = False
         self.tags[way][set_index] = word
@@ -379,7 +379,9 @@
         if request.preload and not lock:
             self.preload_incomplete = True
         kind = UNIQUE_READ if request.write else SHARED_READ
-        self._write_tag(set_index, victim, tag_word(victim_view.tag, I, 0))
+
+        # The victim's invalidation only makes room, so an armed tag injection waits for the install
+        self._write_tag(set_index, victim, tag_word(victim_view.tag, I, 0), injectable=False)
         self._allocate(MebEntry(kind, request.line, victim, lock, request))
         if victim_view.valid:
             victim_line = (victim_view.tag << 8) | set_index
@@ -485,7 +487,10 @@
             if view.state == M:
                 row, row_kinds = self._read_row(set_index, hit_way)
                 self._count(row_kinds)
-                data_status = status | STATUS_DATA | (STATUS_UNCORRECTABLE if "double" in row_kinds else 0)
+                # Bit 2 of the data beat reports only the words it carries, not the set's tags
+                data_status = (status & ~STATUS_UNCORRECTABLE) | STATUS_DATA
+                if "double" in row_kinds:
+                    data_status |= STATUS_UNCORRECTABLE
                 beats = [SnoopBeat(status | STATUS_DATA, False, 0), SnoopBeat(data_status, True, row)]
             else:
                 beats = [SnoopBeat(status, True, 0)]
@@ -499,7 +504,9 @@
         for entry in self.meb.values():
             if entry.kind == WRITE_BACK and entry.line == line:
                 status |= STATUS_HIT | STATUS_DATA
-                data_status = status | (STATUS_UNCORRECTABLE if entry.error else 0)
+                data_status = status & ~STATUS_UNCORRECTABLE
+                if entry.error:
+                    data_status |= STATUS_UNCORRECTABLE
                 return [SnoopBeat(status, False, 0), SnoopBeat(data_status, True, entry.data)]
         return [SnoopBeat(status, True, 0)]
 
@@ -529,7 +536,7 @@
             self.inject_armed = bool(data & 1)
             self.inject_target = (data >> 1) & 1
             self.inject_double = bool((data >> 2) & 1)
-            self.inject_bit = (data >> 4) & 0x1F
+            self.inject_bit = (data >> 4) & 0x3F
             self.inject_word = (data >> 12) & 3
         return 0
 
--- a/model/test_magpie_ref.py
+++ b/model/test_magpie_ref.py
@@ -680,13 +680,13 @@
     assert cache.err_corrected == 1 and cache.err_uncorrected == 0
 
 
-def test_miss_victim_tag_write_takes_the_injection():
+def test_miss_install_takes_the_tag_injection():
     cache, fabric = make()
     inject(cache, target=0, bit=3)
     read(cache, fabric, 1, addr(0xD0, 3))
     assert not cache.inject_armed
     read(cache, fabric, 2, addr(0xD0, 3))
-    assert cache.err_corrected == 0
+    assert cache.err_corrected == 1 and len(fabric.requests_seen) == 1
 
 
 def test_injected_double_tag_error_loses_the_line():
@@ -772,6 +772,77 @@
                                               STATUS_HIT | STATUS_DATA | STATUS_UNCORRECTABLE]
 
 
+@pytest.mark.parametrize("opcode", [SHARED_SNOOP, INVALIDATING_SNOOP])
+@pytest.mark.parametrize("poisoned", [False, True])
+def test_uncorrectable_tag_of_the_other_way_flags_only_the_status_beat(opcode, poisoned):
+    cache, fabric = make()
+    value = 0x6338516F52F7AFF9610303F02D722549
+    store(cache, fabric, 14, 0x01001A68, value)
+    if poisoned:
+        inject(cache, target=1, bit=33, double=True, word=1)
+        store(cache, fabric, 15, 0x01001A68, value)
+    config(cache, 0x2C, 0xE5)
+    response = read(cache, fabric, 1, 0x01000A62)
+    assert not response.error and response.data == fabric.read_memory(0x01000A6)
+    assert tag_of(cache, 0xA6, 1)[1] == "double"
+    beats = cache.snoop(opcode, 0x01001A60)
+    data_status = STATUS_HIT | STATUS_DATA | (STATUS_UNCORRECTABLE if poisoned else 0)
+    assert beats == [SnoopBeat(STATUS_HIT | STATUS_DATA | STATUS_UNCORRECTABLE, False, 0),
+                     SnoopBeat(data_status, True, value)]
+    assert cache.err_uncorrected == 1 + poisoned
+
+
+def test_uncorrectable_tag_beside_a_write_back_flags_only_the_status_beat():
+    cache, fabric = make()
+    store(cache, fabric, 1, addr(1, 8), 0xD1)
+    store(cache, fabric, 2, addr(2, 8), 0xD2)
+    inject(cache, target=0, bit=7, double=True)
+    cache.core_request(3, addr(3, 8))
+    fabric.take_requests()
+    evicted = [request for request in fabric.requests_seen if request.opcode == WRITE_BACK][0]
+    fetch = [request for request in fabric.requests_seen if request.opcode == SHARED_READ][0]
+    fabric.deliver(fetch.id)
+    assert [response.id for response in cache.take_responses()] == [3]
+    beats = cache.snoop(SHARED_SNOOP, evicted.addr)
+    assert beats == [SnoopBeat(STATUS_HIT | STATUS_DATA | STATUS_UNCORRECTABLE, False, 0),
+                     SnoopBeat(STATUS_HIT | STATUS_DATA, True, evicted.data)]
+
+
+# A double injection names bits bit and bit+1, and only those inside the codeword flip
+@pytest.mark.parametrize("bit, double, flipped", [
+    (63, True, 0), (62, True, 0), (39, False, 0), (38, True, 1 << 38), (37, True, 3 << 37), (0, True, 3),
+])
+def test_data_injection_flips_only_codeword_bits(bit, double, flipped):
+    cache, fabric = make()
+    store(cache, fabric, 1, addr(0x31, 9), 0x0123456789ABCDEF0011223344556677)
+    inject(cache, target=1, bit=bit, double=double, word=1)
+    store(cache, fabric, 2, addr(0x31, 9), 0xCAFEF00D << 32, 0x00F0)
+    assert not cache.inject_armed
+    way, _ = find_way(cache, line(0x31, 9))
+    assert cache.rows[way][9][1] == WORD_CODE.encode(0xCAFEF00D) ^ flipped
+    response = read(cache, fabric, 3, addr(0x31, 9))
+    kinds = bin(flipped).count("1")
+    assert (cache.err_corrected, cache.err_uncorrected) == (int(kinds == 1), int(kinds == 2))
+    assert response.error == (kinds == 2)
+    if kinds < 2:
+        assert response.data == 0x0123456789ABCDEFCAFEF00D44556677
+
+
+@pytest.mark.parametrize("bit, double, flipped", [
+    (63, True, 0), (32, False, 0), (31, True, 1 << 31), (28, True, 3 << 28), (0, True, 3),
+])
+def test_tag_injection_flips_only_bits_of_the_tag_word(bit, double, flipped):
+    cache, fabric = make()
+    inject(cache, target=0, bit=bit, double=double)
+    read(cache, fabric, 1, addr(0x32, 10))
+    assert not cache.inject_armed
+    assert cache.tags[0][10] == tag_word(0x32, E, 0) ^ flipped
+    kinds = bin(flipped & ((1 << 29) - 1)).count("1")
+    read(cache, fabric, 2, addr(0x32, 10))
+    assert (cache.err_corrected, cache.err_uncorrected) == (int(kinds == 1), int(kinds == 2))
+    assert len(fabric.requests_seen) == (2 if kinds == 2 else 1)
+
+
 # Reset
 
 def test_reset_drops_everything():
