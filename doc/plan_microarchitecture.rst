Microarchitecture
-----------------

The block is built around port 0 of the seven macros. Every change to a tag or a data row goes through the port-0
arbiter (``magpie_port0_arb``), which grants one writer a cycle and records what it wrote. The lookup pipeline reads
tags on port 0 in L1 and decides in L4 whether its request can finish; a request that cannot is replayed from the
front, together with every younger request. The snoop pipeline reads on port 1, so it never waits for the lookup,
and keeps other writers away from its set for the few cycles between its decision and its own tag write. The sections
below give each pipeline cycle by cycle, then the rules where they meet.

Cycles are counted as in the unit interfaces: a value in cycle *t* is driven by flops during *t* and sampled at the
edge that ends *t*. A request accepted in cycle 0 has its handshake sampled at the edge ending cycle 0.

Request window
~~~~~~~~~~~~~~

Accepted requests wait in the request window (``magpie_request_window``), eight entries in order of acceptance. An
entry holds the line address, id, store flag, data and strobes, a partial flag (some group of four strobes is
neither all set nor all clear) and a preload flag. The window has three pointers: the tail where requests enter, the
issue pointer of the next request for L1, and the head, the oldest request not yet committed in L4.

``core_req_ready`` is a flop, high when at least two entries will be free in the next cycle. A preload line from
``magpie_preload`` is taken in a cycle in which the window is ready, holds no other preload line, and either no core
request is valid or ``pre_req_urgent`` is high. With one preload line in the window at a time, a preload that meets a
full MEB stops the engine on its current descriptor, so the descriptor queue fills as a software writer expects. When
a core request and an urgent preload line arrive together, both are written, the core request first. Because the
window holds every request until L4 commits it, it is also the skid buffer of the core request channel, and
``core_req_ready`` depends on no input of the same cycle. Its next value is found both with and without a commit in
L4, and the commit, which settles late, selects at the flop.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - handshake, window entry written
   * - 1
     - L1
     - issue: the set of the entry at the issue pointer goes to both tag macros on port 0
   * - 2
     - L2
     - tag macros read, outputs captured in the wrappers; lock-range match of the line; replacement bit of the set
       read
   * - 3
     - L3
     - SEC-DED correction of both tag words, compare, state and lock of each way, MEB check, check bits of the store
       data
   * - 4
     - L4
     - victim choice; commit or replay; row address {way, set} to the five data macros; tag write, whole-word data
       write, MEB allocation
   * - 5
     - L5
     - data macros read, outputs captured
   * - 6
     - L6
     - SEC-DED correction of four words; read data, store merge or victim data; response register loaded
   * - 7
     - L7
     - ``core_rsp_valid`` high; a partial store writes its merged words on port 0

L2 to L7 never stall. Each moves on in the next cycle or is squashed by a replay, so a request issued from L1 in
cycle *c* is in L4 in cycle *c* + 3 and in L7 in cycle *c* + 6.

Issue rules
^^^^^^^^^^^

The request at the issue pointer issues from L1 in a cycle only when all of these hold:

#. the tag clear walk has finished;
#. the port-0 arbiter grants the tag read, that is, no writer uses the tag macros in this cycle;
#. L4 does not hold a partial store (its L7 write would take the data port in the cycle when this request reaches
   L4);
#. neither L2 nor L3 holds a partial store to the same set;
#. L4 does not replay in this cycle.

Rules 3 and 4 together guarantee that no request reaches L4 while a partial store to the same set is in L5, L6 or
L7. A read or store behind a partial store to one row therefore always reads the row after the partial store has
written it, and L4 needs neither a wait nor a forwarding path for DR-8. The cost is that a stream of partial stores
to different sets runs at one in two cycles, and to one row at one in four.

L3 work
^^^^^^^

L3 corrects both tag words and pulses ``err_corrected`` or ``err_uncorrected`` for them. A way with an uncorrectable
word counts as invalid and unlocked. A way hits when it is valid (state other than I) and its tag equals the
request's tag. A way counts as locked when its lock bit is set and it is valid.

The MEB check (``magpie_meb``) looks up every entry that is not free and returns three things: whether the line has
a miss or eviction in flight (line busy), which ways of the set are reserved by read, unique read or upgrade entries,
and whether any such entry of the set will install its line locked.

L4 commit
^^^^^^^^^

L4 first chooses the victim way among the ways that are neither locked nor reserved: an invalid one (way 0 before
way 1), else the way that was not used most recently, else the only candidate. There is none when both ways are
locked or reserved. The replacement state holds one bit per set, the way used most recently, and is updated when L4
commits a hit and when a refill is installed. An install is written in the cycle of its grant. A hit is written one
cycle after its commit, because the commit settles too late in the cycle to enable 256 flops, and when both land in
one cycle the install is written last, as the newer update. L2 reads the bits, L2 and L3 take over the updates
written in their own cycle, and L4 takes over the hit that the request ahead of it committed to the same set in the
previous cycle. L4 therefore sees every update made before it, in order.

L4 commits its request when none of the replay conditions below holds and the arbiter grants the port-0 access that
the request needs. Otherwise the request replays.

.. list-table::
   :header-rows: 1

   * - Case found in L3
     - L4 action on commit
     - Port 0 in L4
     - Also needs
   * - read hit
     - data read, replacement bit
     - data read
     - response slot
   * - store hit to M, whole words
     - data and check bytes written for the stored words
     - data write
     - response slot
   * - store hit to E, whole words
     - tag written with state M, data written
     - tag and data write
     - response slot
   * - store hit to M, partial
     - data read; L7 writes the merged words
     - data read
     - response slot
   * - store hit to E, partial
     - tag written with state M, data read; L7 writes the merged words
     - tag write, data read
     - response slot
   * - store hit to S
     - tag written with state I and lock 0; upgrade entry with the store and the way's lock bit
     - tag write
     - one free MEB entry
   * - preload hit, way unlocked, other way unlocked, no locked entry in the set
     - tag written with lock 1
     - tag write
     -
   * - preload hit, otherwise
     - nothing
     -
     -
   * - miss (read, store or preload) with a victim way
     - a valid victim's tag written with state I and lock 0; miss entry (shared read, or unique read for a store); a
       victim in M gets a write-back entry and a data read, one in S or E a clean-evict entry
     - tag write for a valid victim, data read for a write-back
     - one free MEB entry, two with a valid victim
   * - preload miss with both ways locked
     - nothing, the line is skipped
     -
     -

Every hit committed by L4 updates the replacement bit. A victim way that is already invalid is not written, so the
next tag write after an allocation into an empty way is the install, which is where an armed tag injection lands.

A miss or a preload hit is installed or locked only when the lock is allowed: the other way is not locked and no MEB
entry of the set carries the lock flag. A core miss asks for the lock when its line lies in an enabled lock range,
and a preload line always asks for it. A line that cannot be locked is handled unlocked.

L4 replays its request when any of these holds:

#. the write record shows a tag write to the request's set granted in its L2 or L3 cycle (see Write record), or
   L4 allocated MEB entries for the same set in the request's L3 cycle, which L3's MEB check could not see;
#. L3 found the line busy in the MEB;
#. the request is a miss and no victim way exists (a preload with both ways locked is skipped instead);
#. the MEB has too few free entries;
#. the request needs a response slot and the response queue has no room;
#. the arbiter refuses the port-0 access, because a writer of higher priority has the cycle or because a snoop has
   blocked tag writes to the set.

A replay squashes L1 to L4 and sets the issue pointer back to the head, which is the replayed request. It is issued
again from the next cycle on, so a replay costs four cycles. A request that waits for a busy line or a free way keeps
replaying until the MEB entry in the way is released. Since L4 commits in order, responses to one line leave in the
order of acceptance.

L5 to L7
^^^^^^^^

L6 corrects the four words that L4 read and pulses the error outputs. A read hit loads the response with the
corrected line, and ``core_rsp_error`` if any word was uncorrectable. A store hit loads a response with zero data.
A partial store merges its bytes into the corrected words and encodes the words that have any strobe set. L7 writes
the merged words and their check bytes in the data port-0 slot that L4 reserved for it. When one of the strobed
words was uncorrectable, the store is answered with ``core_rsp_error`` and L7 writes nothing, so the slot goes
unused. Fresh check bits over corrupt bytes would hide the error from every later reader. A store to an E line has
already written M in L4 and keeps it. A write-back victim's corrected line goes to its MEB entry in L6, with a flag
that is set when any of its words was uncorrectable.

Response queue
~~~~~~~~~~~~~~

The response queue (``magpie_response_queue``) holds six responses: the output register that drives ``core_rsp_*``
and five entries behind it. L6 and the MEB can each push one response a cycle. A response from L6 goes straight into
the output register when the queue is empty and the register is free or being read, which gives the 7-cycle hit.

L4 reserves a slot when it commits a hit, and the MEB takes one when it pushes. Each may do so only while the
reserved and stored responses number at most four, so that both can in the same cycle. In a stream of read hits with
``core_rsp_ready`` held high, a hit in L4 sees the three hits ahead of it (in L5, L6 and the output register), so one
hit a cycle needs five slots. The sixth covers a response of the MEB in the same cycle.

MEB entries
~~~~~~~~~~~

Each of the ``MEB_DEPTH`` entries holds the kind, state, line address, reserved way, lock flag, granted state, error
flag, 128 data bits, and the waiting core request (id, store flag, strobes). The error flag holds a refill's
``fab_rsp_error``, or for a write-back the uncorrectable word that L6 found in the victim. A write-back sends it as
``fab_req_error``, and a snoop answered from the entry sets status bit 2 on its data beat. A store's data waits in the
entry's data bits until the refill arrives, and the refill fills the other bytes in place. The 28 check bits of a row
are not kept in the entry. They are encoded when the entry is copied into the install register, which saves 28 flops
an entry and a 128-bit read port. The data bits load through one clock gate an entry (``magpie_clock_gate``, opened by
``scan_en``). The entry index is ``fab_req_id``. The kind is the fabric opcode: shared read (also a preload), unique
read, upgrade, write-back and clean evict.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
     - Next
   * - free
     -
     - L4 allocates it
     - send
   * - send
     - waits for the fabric request register (a write-back also for its data from L6)
     - it is loaded into the fabric request register
     - wait
   * - wait
     - request sent, response expected
     - ``fab_rsp`` with its id is captured, and the next cycle updates the entry
     - refilled (reads), free (acknowledgements)
   * - refilled
     - line arrived and merged with the waiting store, not yet installed
     - the install is granted, or for a refill with ``fab_rsp_error`` the error response is pushed
     - free

Two fabric request registers take turns on the port, in the order in which they were loaded. The lowest-numbered entry
in state send (a write-back once its data has arrived) is loaded into the next register when that register was empty
at the start of the cycle. ``fab_req_ready`` therefore only clears a register's valid flag and moves the output
pointer, and never enables the 170 request flops. With ``fab_req_ready`` held high one request leaves every cycle, and
while it is low at most two requests wait in the registers, both already in state wait. ``fab_rsp_ready`` is high
whenever the block is out of reset, because every response has its entry waiting.

A refill merges the waiting store's bytes into the line. The entry takes state M when a store was merged, else the
granted state, and a response for an entry that is not waiting is ignored. The install register is loaded every cycle
with the lowest-numbered refilled entry and its encoded tag and check bits, but it stays empty for one cycle after an
install was granted. In the next cycle it asks the arbiter for one tag and one data write of the reserved way: the
tag with the entry's state and lock flag (a state of I installs lock 0), the row with all masks set. When a core
request waits and the response queue has no room, it does not ask. On the grant it pushes the core response (the line
for a read, zero for a store), updates the replacement bit and frees the entry. A refilled entry with
``fab_rsp_error`` writes nothing and pushes an error response with zero data. A preload entry pushes no response.

A write-back or clean-evict entry reserves no way. A line whose entry has not been freed is busy for the lookup, so
a request to it replays.

L4's decision must start from flops, so the MEB keeps the two lowest free entries in registers (the first is the
miss's entry, the second the victim's, and ``free_one`` and ``free_two`` say whether they exist). Every cycle it
finds them for the next cycle from the entries that stay free, the entries freed in this cycle by an acknowledgement
or an install, and each of L4's three outcomes (no allocation, a miss, a miss with its victim). L4's allocation only
selects one of the three results at the flops. The registers hold exactly what the entry states would give.

Snoop pipeline
~~~~~~~~~~~~~~

The snoop pipeline (``magpie_snoop``) handles one snoop at a time. ``fab_snp_ready`` is a flop, high when the
pipeline is idle and the answer register is empty or its last beat is being accepted.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - handshake, snoop register loaded
   * - 1
     - set to both tag macros on port 1 (not during the clear walk, for configuration packets or reserved opcodes)
   * - 2
     - tag macros read, outputs captured in the wrappers; the write record compared with the set
   * - 3
     - record words replace the words read, SEC-DED correction, compare, MEB check, configuration write,
       status beat decided and loaded; MEB entry updated; tag writes to the set blocked
   * - 4
     - status beat valid; tag write requested, still blocked for others
   * - 5 on
     - for a line in M, port-1 data read once the tag write is done and no partial store to the row is in L5 to L7,
       captured two cycles later, corrected into the data register, then sent as the data beat

In cycle 3 the newest word of each way is taken in this order: the write record of cycle 2, the write record of cycle
1, the word read. The set compares behind this choice are made in cycle 2 and registered, against the record of cycle
1 and the tag write being granted in cycle 2, because cycle 3 already holds the correction, the compare and the MEB
check. A way hits when its corrected word is valid and its tag matches. An uncorrectable word does not match and sets
status bit 2. The MEB check looks for the line in a refilled entry (without ``fab_rsp_error`` and in a state other
than I) or a write-back entry in state send or wait. A refilled entry counts only when its refill's handshake came
before the snoop's, because the fabric orders a snoop that it sent while the refill was still owed before the
request. The MEB therefore notes, at the snoop's handshake, which entries are refilled or have their refill in the
response register, and cycle 3 looks at those alone. A refill accepted at the same edge as the snoop comes after it.
The MEB compares the line in cycle 2 and registers the match, so that the entry update of cycle 3 starts from flops.
From cycle 2 to cycle 3 an entry can only stop matching by being freed (an acknowledgement or an install), which the
registered match leaves out, or start matching as a write-back of the snooped line that L4 allocates in cycle 2, which
it takes in. The entry update does not wait for the tag compare either. A line that an entry matches is never valid
in the tags, because the eviction or upgrade that made the entry wrote state I, and only the entry's own install,
which frees it, writes the line back.
A configuration packet drives ``cfg_write`` in cycle 3, and ``cfg_queue_full`` sets status bit 3. Reserved opcodes
and snoops during the clear walk are answered with status 0.

.. list-table::
   :header-rows: 1

   * - Found
     - Shared snoop
     - Invalidating snoop
     - Answer
   * - way in S
     - no write
     - tag written I, lock 0
     - hit
   * - way in E
     - tag written S
     - tag written I, lock 0
     - hit
   * - way in M
     - tag written S
     - tag written I, lock 0
     - hit, data follows from a port-1 read
   * - refilled entry
     - entry state set to S
     - entry state set to I, lock flag cleared
     - hit, data follows from the entry if its state was M
   * - write-back entry
     - no change
     - no change
     - hit, data follows from the entry
   * - nothing
     -
     -
     - status 0

A refilled entry set to I is still installed, with state I, and its core request is answered with the refilled line.
Until then the MEB check no longer finds it, because the line is not present. A shared snoop that follows an
invalidating one to the same waiting refill is therefore answered not present and leaves the entry in I. If it hit,
it would set the entry to S and install a line that the other agent has since written. The data beat from a
write-back entry waits until the entry's data has arrived from L6.

The tag write of cycle 4 has the highest priority after a reserved L7 write, so it is granted in cycle 4 unless a
partial store writes in that cycle, and at most three cycles later. From cycle 3 until the cycle in which this tag
write is granted (cycle 4 when there is nothing to write), the arbiter refuses every other tag write to the snoop's
set and the MEB does not install into it. Refusing in cycle 3 means that the write record needs only the two
previous cycles. Refusing in cycle 4 keeps the install register, loaded in cycle 3 before the entry update, from
writing a stale state.

The data read of an M line waits for partial stores because a partial store that passed L4 before the snoop's tag
write is ordered before the snoop, so its data belongs in the answer. A store that reaches L4 later sees the snoop's
write in its record and replays. A whole-word store writes in L4 itself, so it has landed before the data read. If
port 0 writes the row in the cycle of the data read, the read is repeated in the next cycle. An uncorrectable data
word sets status bit 2 on the data beat.

Port-0 arbitration
~~~~~~~~~~~~~~~~~~

In each cycle the arbiter grants port 0 of the macros to at most one writer. A writer may write the tag of one way,
the data row of one way, or both in one set. Beside the writer, the lookup may read: L1 the tags when the writer
leaves the tag macros alone, L4 a data row when the writer leaves the data macros alone or is L4 itself. One writer a
cycle keeps the announcement ``p0_write_*`` to a single set and way.

The writers above L4 are chosen from their own requests alone, and L4 writes only in a cycle that none of them takes.
Their grants and the early announcement (``p0_early_tag``, ``p0_early_data``, ``p0_early_set``, ``p0_early_way``,
which leaves out L4) therefore never wait for L4's request, which is the last signal of the cycle to settle.

.. list-table::
   :header-rows: 1

   * - Priority
     - Writer
     - Writes
     - When refused
   * - 1
     - tag clear walk
     - tags of both ways, one set a cycle
     - never; nothing else writes during the walk
   * - 2
     - L7 partial store
     - data words under the mask
     - never; L4 reserved the cycle
   * - 3
     - snoop update
     - one tag
     - waits a cycle
   * - 4
     - refill install
     - tag and data row
     - waits
   * - 5
     - scrub write-back
     - tag, data row or both
     - waits
   * - 6
     - L4
     - tag, data words or both
     - L4 replays

The plan's order (snoop update, refill install, scrub write-back, lookup) holds, with one exception. A partial store
reserves its L7 data slot three cycles ahead when it commits, so that nothing after L4 ever waits. L1 never issues
into a cycle in which L4 holds a partial store, so no L4 request meets an L7 write.

A tag write by the install, the scrubber or L4 to the set of a snoop in its blocked window is refused. The
announcement ``p0_write_valid``, ``p0_write_tag``, ``p0_write_data``, ``p0_write_set`` and ``p0_write_way`` is driven
in the cycle of every granted write, the walk included (with way 0). The arbiter also applies error injection: while
``inject_armed`` is set, the next tag write (for target tag) or the next data write that writes word
``inject_word`` (for target data) gets its codeword bits flipped on the way to the macro, and ``inject_done`` pulses.
The walk is never injected, and neither is the invalidation of a victim way in L4, which only clears the way for the
install that follows, so a tag injection armed before a miss lands in the installed tag.

Write record
~~~~~~~~~~~~

The arbiter registers each granted tag write (set, ways written, word as written after injection) and keeps the last
two cycles. The record serves two readers:

- The snoop in cycle 3 uses the words written in its cycles 1 and 2 in place of the words it read. Its cycle-1 read
  may have collided with one of these writes, so the record also covers DR-5 for tags. Writes in its cycle 3 cannot
  happen, because they are refused.
- L4 replays when a tag write to its set was granted in its L2 or L3 cycle. Its own L1 read held the tag port, so no
  tag write to its set can fall between that read and its L2 cycle. A tag write by another writer in L4's own cycle
  is ordered after the request. An allocation into an invalid way writes no tag, so the lookup also keeps the set of
  the previous cycle's allocation beside the record.

Two snoops never overlap, so they are ordered by acceptance. A lookup store to an E line writes M in L4, and a snoop
whose cycle 3 follows sees M in the record or the tags. A snoop that wrote first makes the store replay and miss.

Port-1 arbitration
~~~~~~~~~~~~~~~~~~

The snoop pipeline has priority on port 1. The scrubber's read is granted in any cycle in which the snoop does not
read the same macros, so a scrub data read can go beside a snoop tag read. Each reader uses the wrappers' port-1
output exactly two cycles after its own read. A reader whose data read (or the scrubber's tag read) meets a port-0
write of the same row in that cycle repeats it in the next cycle. The snoop's tag read needs no repeat, because the
record word replaces it. The scrubber finds its collisions without waiting for L4's request: it takes the early
announcement, and counts L4 as writing its set whenever ``l4_write_intent`` is high, that is, L4 holds a store, a
preload or a miss. It may therefore repeat a read that L4 did not meet, but never uses one that it did.

Scrub cancel window
~~~~~~~~~~~~~~~~~~~

The scrubber keeps one cancel flag for its single pending write-back. Any announced port-0 write to the same set and
way (tags) or the same row (data), granted from the cycle of the scrub's tag read of the set, that cycle included,
until the cycle in which the write-back is granted, sets the flag and drops the write-back. Since every change to a
tag or a row is a port-0 write and is announced in its own cycle, a write-back can never restore a state, a lock bit
or data that a later write changed. The scrub write-back is itself refused while a snoop blocks the set, so it cannot
fall between a snoop's decision and its update.

The announcement settles late, behind L4's request, so the scrubber registers it and acts on each write one cycle
later. The flag takes the writes of the tag read's cycle in the cycle after it (``TAG_WAIT``), and the write-back is
not requested in a cycle that follows a matching write, so it is dropped before it can be granted. The window is
the same as above. Only the scrubber's own granted write-back is left out of the registered announcement, so that it
does not cancel the other way.

Reset and the clear walk
~~~~~~~~~~~~~~~~~~~~~~~~

All control flops are reset by the synchronized reset. The walk counter starts at set 0 in the first cycle after
release and writes word 0 (tag 0, state I, lock 0, and check bits 0, which are the code of 0) to both tag macros,
one set a cycle, for 256 cycles. ``walk_done`` rises after the last set, and the window's ready follows one cycle
later. The snoop pipeline answers every snoop during the walk as not present without a tag read.

Design decisions at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Magpie-L2 interface leaves a few outcomes open. The block behaves as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Refill with ``fab_rsp_error`` for a read
     - ``core_rsp_error`` with zero data
   * - Fabric grants state I to a read
     - the line is answered to the core and installed in state I, so it is not kept
   * - Error found by a read that is then replayed
     - the replayed read checks the word again and pulses again, so one stored error can give several pulses
   * - Partial store into a word with an uncorrectable error
     - the row is left unwritten and the store is answered with ``core_rsp_error``, so every later reader still
       finds the error
   * - Dirty victim with an uncorrectable word
     - written back as read, with ``fab_req_error`` and ``err_uncorrected``
   * - Tag injection armed before a miss that evicts a valid line
     - lands in the install of the new line, not in the invalidation of the victim
   * - Preload lines beside a full MEB
     - one preload line waits in the request window at a time, so the engine keeps its descriptor and the queue of
       four fills
   * - Snoops back to back
     - one at a time; ``fab_snp_ready`` returns the cycle after the last beat of the answer is accepted, or the
       cycle after the snoop's tag write is granted if that is later. The tag write can wait up to three cycles
       behind a partial store's write. In an otherwise idle block a status-only answer allows one snoop every five
       cycles
   * - Stream of partial stores
     - one in two cycles to different sets, one in four cycles to one row
   * - ``core_req_ready`` after the clear walk
     - rises one cycle after ``walk_done``, 256 cycles after ``fab_snp_ready``

Unit interfaces
~~~~~~~~~~~~~~~

Every module that holds state has ``clk`` and ``rst_n``, where ``rst_n`` is the synchronized reset from
``magpie_reset_sync`` used as an asynchronous active-low reset. There is one module a file, and the file has the
module's name. Ports are scalars or packed vectors. A value "in cycle *t*" is driven by flops, or logic from flops,
during *t* and sampled at the edge that ends *t*.

Leaf modules
^^^^^^^^^^^^

``magpie_secded_encode #(DATA_WIDTH = 32, CHECK_WIDTH = (DATA_WIDTH <= 26) ? 6 : 7)`` takes ``data`` and gives
``check``, a combinational Hsiao code whose codeword is {check, data}. All-zero data encodes to all-zero check bits.
``magpie_secded_decode`` with the same parameters takes ``data`` and ``check`` and gives ``corrected``,
``single_error`` and ``double_error``. One flipped codeword bit gives ``single_error`` and the original data, two
give ``double_error`` and the raw data.

``magpie_tag_ram`` wraps sky130_sram_1kbyte_1rw1r_32x256_8 as ``u_macro``. Port 0 has ``p0_read``, ``p0_write``,
``p0_addr`` [7:0], ``p0_wdata`` [31:0] and ``p0_rdata``, port 1 has ``p1_read``, ``p1_addr`` and ``p1_rdata``.
Requests go straight to the macro pins in cycle *t* (``csb0`` = !(read or write), ``web0`` = !write, ``wmask0`` all
set), and the word read shows on ``p0_rdata`` or ``p1_rdata`` from cycle *t* + 2 until the next read of that port is
captured. Both capture flops reset to 0. ``magpie_data_ram`` is the same around sky130_sram_2kbyte_1rw1r_32x512_8
with 9-bit addresses {way, set} and a byte mask ``p0_wmask`` [3:0].

``magpie_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gated_clk`` around sky130_fd_sc_hd__sdlclkp_1
``u_cell``, and ``test_enable`` is ``scan_en``. ``magpie_reset_sync`` has ``clk``, ``rst_n`` (the raw port),
``test_mode`` and ``rst_sync_n``: two flops cleared by ``rst_n``, bypassed when ``test_mode`` is set.

``magpie_config`` takes ``cfg_write`` (the snoop's cycle 3 of a configuration packet), ``cfg_offset`` [7:0] and
``cfg_data`` [127:0], and gives ``cfg_queue_full`` in the same cycle for a PRELOAD write that finds four descriptors
queued. Its outputs are ``lock_base_lines`` and ``lock_limit_lines`` [111:0] (range *n* in bits [28n+27:28n], line
addresses), ``lock_enable`` [3:0], the queue head ``pre_desc_valid``, ``pre_desc_line`` [27:0] and
``pre_desc_count`` [8:0] with the input ``pre_desc_pop``, ``scrub_interval`` [23:0] with the write of it in cycle 3
(``scrub_interval_write`` and the value ``scrub_interval_next``), the pulse ``unlock_start``, and
``inject_armed``, ``inject_target``, ``inject_double``, ``inject_bit`` [5:0] and ``inject_word`` [1:0] with the input
``inject_done``, a pulse in the cycle of the injected write.

``magpie_preload`` takes the queue head and ``walk_done`` and offers lines on ``pre_req_valid``, ``pre_req_line``
[27:0] and ``pre_req_urgent`` with the input ``pre_req_ready``. ``pre_req_urgent`` rises after 15 cycles in which a
line was offered and not taken, and falls when one is taken.

``magpie_scrub`` takes ``scrub_interval``, ``scrub_interval_write``, ``scrub_interval_next``, ``unlock_start`` and
``walk_done``. Its interval timer counts down, so that its expiry is a compare with a constant rather than with the
interval. It is loaded with the interval during the clear walk, on expiry, and with the written value on a write of
the register. It reads port 1 with
``scrub_p1_req``, ``scrub_p1_data`` (0 tags of both ways, 1 data row), ``scrub_p1_set`` and ``scrub_p1_way``, granted
in the same cycle by ``scrub_p1_grant``, and reads the shared ``tag_p1_rdata0``, ``tag_p1_rdata1``,
``data_p1_rdata`` and ``check_p1_rdata`` two cycles later. It registers the announcement ``p0_write_valid``,
``p0_write_tag``, ``p0_write_data``, ``p0_write_set`` and ``p0_write_way`` for its cancel flag, takes the early
announcement, ``l4_write_intent`` and ``l4_write_set`` (the lookup's ``l4_set``) for its collision repeat, and asks for a write-back with ``scrub_wb_req``, ``scrub_wb_set``, ``scrub_wb_way``, ``scrub_wb_tag_en``,
``scrub_wb_tag``, ``scrub_wb_data_en``, ``scrub_wb_data`` and ``scrub_wb_check`` (check byte *k* of word *k*),
granted by ``scrub_wb_grant``. It pulses ``scrub_corrected`` and ``scrub_uncorrected``.

Core units
^^^^^^^^^^

The top ``magpie_l2`` (parameter ``MEB_DEPTH``, 8) holds the units, the seven macros, the port-1 multiplexer and
the error registers ``err_corrected`` and ``err_uncorrected``, each the registered OR of the units' pulses. The
snoop pipeline registers its data-word pulses once more before the OR, because the SEC-DED decode behind the port-1
capture flops leaves no time for it. Its data beat leaves no earlier than two cycles after the decode, which is when
the pulse reaches the port, so the pulse still comes no later than the answer. MEB
entry numbers are 4 bits wide, so ``MEB_DEPTH`` may be 8 to 16.

.. list-table:: ``magpie_port0_arb``
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - clear walk
     - ``walk_done`` out
     - high from the cycle after the last set is written
   * - snoop update
     - ``snoop_write_req``, ``_set``, ``_way``, ``_word`` in, ``snoop_write_grant`` out; ``snoop_block_valid``,
       ``snoop_block_set`` in
     - the snoop's tag write, and the set whose other tag writes are refused
   * - L7 write
     - ``l7_write_valid``, ``_row`` [8:0], ``_mask`` [3:0], ``_data`` [127:0], ``_check`` [27:0] in
     - always granted
   * - install
     - ``install_req``, ``_set``, ``_way``, ``_tag`` [31:0], ``_data``, ``_check`` [27:0] in, ``install_grant`` out
     - tag and row of the reserved way
   * - scrub write-back
     - as ``magpie_scrub``
     -
   * - L4
     - ``l4_req``, ``l4_set``, ``l4_way``, ``l4_tag_write``, ``l4_tag_victim``, ``l4_tag``, ``l4_data_read``,
       ``l4_data_write``, ``l4_data_mask``, ``l4_data``, ``l4_check`` in, ``l4_grant`` out
     - all of the request's access, or none
   * - L1
     - ``l1_req``, ``l1_set`` in, ``l1_grant`` out
     - tag read of both ways
   * - injection
     - the ``inject_*`` fields in, ``inject_done`` out
     -
   * - write record
     - ``record1_valid``, ``_set``, ``_ways`` [1:0], ``_word`` out, and ``record2_valid``, ``_set``, ``_word``
     - tag writes of the previous cycle and the one before
   * - announcement
     - ``p0_write_valid``, ``p0_write_tag``, ``p0_write_data``, ``p0_write_set``, ``p0_write_way`` out
     - every granted write, in its cycle
   * - early announcement
     - ``p0_early_tag``, ``p0_early_data``, ``p0_early_set``, ``p0_early_way`` out
     - the granted write of a writer above L4, in its cycle
   * - macros
     - ``tag_p0_read``, ``tag_p0_write`` [1:0], ``tag_p0_addr``, ``tag_p0_wdata``, ``data_p0_read``,
       ``data_p0_write`` [3:0], ``data_p0_addr``, ``data_p0_wdata``, ``check_p0_write``, ``check_p0_wmask``,
       ``check_p0_wdata`` out
     - port-0 pins of the wrappers

.. list-table:: ``magpie_lookup`` (with ``magpie_request_window`` inside)
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - core request
     - ``core_req_*``
     - the block's ports
   * - preload
     - ``pre_req_valid``, ``pre_req_line``, ``pre_req_urgent`` in, ``pre_req_ready`` out
     - a line is taken when valid and ready are high
   * - port 0
     - L1, L4 and L7 groups of the arbiter, and ``l4_write_intent`` out; ``tag_p0_rdata0``, ``tag_p0_rdata1``, ``data_p0_rdata``,
       ``check_p0_rdata`` in; ``record1_valid``, ``record1_set``, ``record2_valid``, ``record2_set`` in
     -
   * - MEB check
     - ``meb_query_line`` out (L3); ``meb_line_busy``, ``meb_reserved_ways`` [1:0], ``meb_lock_in_set`` in
     - combinational in L3
   * - MEB allocation
     - ``meb_free_one``, ``meb_free_two``, ``meb_second_index`` in; ``meb_alloc_valid``, ``_kind``, ``_line``,
       ``_way``, ``_lock``, ``_has_request``, ``_id``, ``_write``, ``_wstrb``, ``_wdata``, ``meb_victim_valid``,
       ``_kind``, ``_line`` out
     - on commit in L4; the miss takes the lowest free entry, the victim the next
   * - victim data
     - ``meb_wb_valid``, ``meb_wb_index``, ``meb_wb_data``, ``meb_wb_error`` out
     - L6
   * - replacement
     - ``install_grant``, ``install_set``, ``install_way`` in
     - installs update the replacement bit
   * - response queue
     - ``rsp_room`` in; ``rsp_reserve`` (L4), ``rsp_push``, ``rsp_id``, ``rsp_data``, ``rsp_error`` (L6) out
     -
   * - partial stores
     - ``partial_valid`` [2:0], ``partial_rows`` [26:0] out
     - L5, L6 and L7, for the snoop's data read
   * - errors
     - ``error_corrected``, ``error_uncorrected`` out
     - pulses, registered at the top

.. list-table:: ``magpie_meb``
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - lookup
     - the MEB check, allocation and victim data groups of ``magpie_lookup``, seen from the other side
     -
   * - fabric
     - ``fab_req_*``, ``fab_rsp_*``
     - the block's ports
   * - install
     - the install group of the arbiter
     -
   * - response queue
     - ``rsp_room`` in; ``rsp_push``, ``rsp_id``, ``rsp_data``, ``rsp_error`` out
     - pushed in the cycle of the install
   * - snoop
     - ``snoop_accept``, ``snoop_line`` in; ``snoop_hit``, ``snoop_index``, ``snoop_writeback``, ``snoop_state`` out;
       ``snoop_update``, ``snoop_update_index``, ``snoop_update_invalidate`` in; ``snoop_read_index`` in,
       ``snoop_read_data``, ``snoop_read_valid``, ``snoop_read_error`` out
     - snapshot at the snoop's handshake, check and update in cycle 3, entry data for the data beat
   * - clock gates
     - ``scan_en`` in
     -

.. list-table:: ``magpie_snoop``
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - snoop and answer
     - ``fab_snp_*``, ``fab_snprsp_*``
     - the block's ports
   * - port 1
     - ``tag_read``, ``tag_read_set``, ``data_read``, ``data_read_row`` out; the wrappers' port-1 outputs in
     - always granted; the top gives the scrubber what is left
   * - port 0
     - the snoop update group of the arbiter; ``record1_valid``, ``_set``, ``_ways``, ``_word`` and
       ``record2_word``; ``p0_write_valid``, ``p0_write_tag``, ``p0_write_data``, ``p0_write_set``, ``p0_write_way``
       in
     -
   * - partial stores
     - ``partial_valid``, ``partial_rows`` in
     -
   * - MEB
     - the snoop group of ``magpie_meb``, seen from the other side
     -
   * - configuration
     - ``cfg_write``, ``cfg_offset``, ``cfg_data`` out, ``cfg_queue_full`` in
     -

``magpie_response_queue`` (parameter ``DEPTH``, 6) has ``room``, ``lookup_reserve``, the two push groups
``lookup_*`` and ``meb_*`` (id, data, error) and the ``core_rsp_*`` ports.
