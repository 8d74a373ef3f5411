Magpie-L2 interface
===================

Magpie-L2 is the private second-level cache of one core. The core sends reads and stores on the west port, and the
cache answers each with one response. Misses and evictions go to the coherent fabric on the east port, which also
snoops the cache and carries configuration packets. This page gives what is seen at the ports and in the
configuration registers, fully enough to build a testbench from. The plan (Magpie-L2 design specification) gives
the pipelines behind it.

Every port is sampled and driven on the rising edge of ``clk``. A channel transfers one beat in every cycle in which
its ``valid`` and ``ready`` are both high. A sender keeps ``valid`` and the payload stable until the transfer, and
``ready`` may depend on nothing the sender drives in the same cycle, so either side can hold the other back for any
number of cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 12.5 ns in functional mode and 50 ns in scan shift and capture
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously inside the block
   * - ``core_req_valid``, ``core_req_ready``
     - in, out
     - 1, 1
     - core request handshake
   * - ``core_req_write``
     - in
     - 1
     - 1 for a store, 0 for a read
   * - ``core_req_id``
     - in
     - 4
     - returned with the response
   * - ``core_req_addr``
     - in
     - 32
     - byte address; bits [3:0] are ignored, so every request addresses one 16-byte line
   * - ``core_req_wdata``
     - in
     - 128
     - store data, byte *i* of the line in bits [8i+7:8i]
   * - ``core_req_wstrb``
     - in
     - 16
     - store byte enables, bit *i* for byte *i*
   * - ``core_rsp_valid``, ``core_rsp_ready``
     - out, in
     - 1, 1
     - core response handshake
   * - ``core_rsp_id``
     - out
     - 4
     - the request's ``core_req_id``
   * - ``core_rsp_data``
     - out
     - 128
     - the line for a read, zero for a store
   * - ``core_rsp_error``
     - out
     - 1
     - the line could not be delivered or stored correctly (see Errors)
   * - ``fab_req_valid``, ``fab_req_ready``
     - out, in
     - 1, 1
     - fabric request handshake
   * - ``fab_req_opcode``
     - out
     - 3
     - see Fabric requests
   * - ``fab_req_id``
     - out
     - 4
     - transaction number, returned by the fabric's response
   * - ``fab_req_addr``
     - out
     - 32
     - line address, bits [3:0] zero
   * - ``fab_req_data``
     - out
     - 128
     - the line for a write-back, zero otherwise
   * - ``fab_req_error``
     - out
     - 1
     - a write-back whose line holds an uncorrectable word, low for every other request
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - in, out
     - 1, 1
     - fabric response handshake
   * - ``fab_rsp_id``
     - in
     - 4
     - the request's ``fab_req_id``
   * - ``fab_rsp_state``
     - in
     - 2
     - the state granted, I, S, E or M as 0 to 3
   * - ``fab_rsp_error``
     - in
     - 1
     - the fabric could not supply the line
   * - ``fab_rsp_data``
     - in
     - 128
     - the line, for a shared read, unique read or upgrade
   * - ``fab_snp_valid``, ``fab_snp_ready``
     - in, out
     - 1, 1
     - snoop and configuration handshake
   * - ``fab_snp_opcode``
     - in
     - 3
     - see Snoops
   * - ``fab_snp_addr``
     - in
     - 32
     - line address of a snoop, whose bits [3:0] are ignored, and register offset of a configuration write
   * - ``fab_snp_data``
     - in
     - 128
     - register value of a configuration write
   * - ``fab_snprsp_valid``, ``fab_snprsp_ready``
     - out, in
     - 1, 1
     - snoop response handshake
   * - ``fab_snprsp_status``
     - out
     - 4
     - bit 0 hit, bit 1 data follows, bit 2 uncorrectable (a tag of the set on a status beat, a word of the line on
       a data beat), bit 3 queue full
   * - ``fab_snprsp_last``
     - out
     - 1
     - last beat of the answer
   * - ``fab_snprsp_data``
     - out
     - 128
     - the line on a data beat; the preload progress on the status beat of a configuration write (from release
       1.3), else zero
   * - ``err_corrected``
     - out
     - 1
     - one-cycle pulse for a corrected single-bit error
   * - ``err_uncorrected``
     - out
     - 1
     - one-cycle pulse for an uncorrectable error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is 0 in functional mode until the chains are stitched

Reset
-----

There is one clock domain and one reset, so a reset always resets the whole block. While ``rst_n`` is low, and for
the two cycles of the reset synchronizer after it rises, every ``valid`` and ``ready`` output and both ``err_``
outputs are low. No port accepts a transfer, and every transaction in flight is dropped: responses owed to the core
are never sent, fabric requests are never retried, and the contents of the cache are lost, dirty lines included.
The core must treat every request that it had not yet been answered as lost. The fabric must treat this cache as
holding no line, and must drop any response or snoop answer that it still owed to it or expected from it.

After the release the block clears both tag memories, one set a cycle, which takes 256 cycles. During this walk
``core_req_ready`` is low. ``fab_snp_ready`` is high from the first cycle after the release, and every snoop is then
answered as not present. Counting as edge 1 the first rising edge of ``clk`` after ``rst_n`` rises, ``fab_snp_ready``
is first sampled high at edge 4 and ``core_req_ready`` at edge 260, so a snoop or a core request offered from the
release on is accepted at those edges. At the ports both edges may come one edge earlier or later, depending on where
in the cycle ``rst_n`` rises. Configuration writes are applied normally. ``fab_rsp_ready`` is high, but no response is
expected. The first core request can be accepted in the cycle after the walk ends. The configuration registers return
to the values in the register table, and the preload queue is emptied.

Core requests and responses
---------------------------

A read returns the whole 16-byte line. A store writes the bytes whose ``core_req_wstrb`` bit is set and leaves the
others. Every request gets exactly one response, carrying its ``core_req_id``. Responses to requests for the same
line come back in the order in which the requests were accepted. Responses to different lines may come back in any
order, so the core should use a different id for every request in flight, though the block does not check this.

A read returns the newest value of the line in the order of the block's coherent history: it includes every store
of this core accepted before it, and every write by another agent that the fabric completed before the read's
refill or before the snoop that last removed ownership from this cache.

A read hit to an idle block raises ``core_rsp_valid`` 7 cycles after the accepting handshake: counting the edge at
which the handshake is sampled as 0, ``core_rsp_valid`` is first seen high at edge 7. Read hits sustain one
accepted request and one response per cycle, as long as ``core_rsp_ready`` is held high. Store hits to lines in
state M whose strobes cover whole 32-bit words (each group of four strobe bits all set or all clear) also sustain one
a cycle. The first store to a line in state E takes one more cycle of the tag port, and a store that covers part of
a word reads the row first and takes one more cycle of the data port, so a stream of either runs at about one
request in two cycles. A miss answers when the fabric's refill has arrived and been installed, so its latency
follows the fabric.

``core_rsp_ready`` can be held low for any time. The block then stops accepting requests once its response queue
and pipeline are full, and resumes when responses drain.

States and fabric requests
--------------------------

A line is in one of the MESI states, I, S, E or M (0 to 3). The cache holds at most one copy of a line.

.. list-table::
   :header-rows: 1

   * - ``fab_req_opcode``
     - Request
     - Sent when
     - Response expected
   * - 0
     - shared read
     - a read misses
     - data and state S or E
   * - 1
     - unique read
     - a store misses
     - data and state E or M
   * - 2
     - upgrade
     - a store hits a line in state S
     - data and state E or M
   * - 3
     - write-back
     - a line in state M is evicted; ``fab_req_data`` holds the line
     - acknowledgement
   * - 4
     - clean evict
     - a line in state S or E is evicted
     - acknowledgement

A write-back carries the line as the cache read it, and ``fab_req_error`` is high with it when any 32-bit word of
the line was uncorrectable. The flag is stable while ``fab_req_valid`` is high, like the other request fields. A
fabric that ignores it stores the line as before, and ``err_uncorrected`` pulses in either case.

Every fabric request gets exactly one response with the same ``fab_req_id``, and ``fab_req_id`` is not reused until
that response has been accepted. At most ``MEB_DEPTH`` (8) requests are outstanding. A miss takes one buffer entry, and one more when it evicts a
valid line, so eight misses into invalid ways can all be outstanding at once, and a ninth waits for a response. For an acknowledgement the
fabric's ``fab_rsp_state`` and ``fab_rsp_data`` are ignored. The fabric may answer in any order.

For an upgrade the cache gives up its shared copy when it sends the request, and the fabric answers with the line's
current data exactly as for a unique read, so a snoop that invalidated the line in between loses nothing. A read
miss installs the line in the state granted. A store miss merges its bytes into the line in the cycle that the
refill is accepted, and the line is in state M from then on. A snoop that meets the line between the refill's
handshake and its install changes the state that will be installed, and answers from the refilled line (with data
if it is in M). The waiting request is still answered with the refilled line, since it was ordered before the snoop.
A preload line is a shared read whose line is installed locked.

A line is installed in a way of its set that is invalid, or else in the way not used most recently, but never in a
locked way. If both ways of the set are locked, or are reserved by other misses in flight, the request waits until
one is free. A victim in state M is written back, one in S or E is sent as a clean evict. A refill with
``fab_rsp_error`` set installs nothing, and its waiting request is answered with ``core_rsp_error``.

What the fabric must guarantee
------------------------------

The cache relies on these rules, and the testbench's fabric keeps them:

- After the response to a read, unique read or upgrade for a line is accepted, the fabric may snoop that line at
  once. Before it is accepted, the fabric sends no snoop for that line to this cache that it ordered after the
  request. A snoop that arrives while the cache waits for the line is therefore ordered before the request, and is
  answered as not present.
- A write-back or clean evict from a cache that the fabric no longer records as the line's owner or sharer is
  acknowledged without writing memory. A snoop that meets an eviction in flight is answered from the eviction's
  buffer, so the line's data is never lost.
- Memory keeps the ``fab_req_error`` flag of a write-back with the line, and answers every later read, unique read
  or upgrade of that line, from any agent, with ``fab_rsp_error`` until the line is written again without the flag.
  Without this rule a word that the cache could not correct would come back to a reader as good data.
- The fabric applies every answer to a shared or invalidating snoop that this cache owes it before it takes a
  write-back or clean evict from this cache. The answer and the eviction travel on different channels, so without this
  rule a late answer could record a sharer that has already left.
- The fabric answers no request of this cache for a line until it has taken every beat of this cache's answer to an
  earlier snoop of that line, the data beat included. A partial store ordered before a snoop can still be on its way
  into the data that the snoop returns, and an upgrade answered from memory before that beat would lose it.
- The fabric never holds ``fab_rsp_ready`` or ``fab_snprsp_ready`` against a request of this cache: responses and
  snoop answers are accepted whatever the request channel does. The cache, in turn, never lets a waiting
  configuration write or a full request channel hold the snoop channel.

Snoops
------

.. list-table::
   :header-rows: 1

   * - ``fab_snp_opcode``
     - Snoop
     - Effect on the line
   * - 0
     - shared snoop
     - M and E become S; S stays S
   * - 1
     - invalidating snoop
     - every state becomes I, and the lock bit is cleared
   * - 2
     - configuration write
     - none; ``fab_snp_addr`` [7:0] is a register offset and [31:8] are ignored
   * - 3 to 7
     - reserved
     - none; answered as not present

Each snoop is answered in order of acceptance. The answer is one status beat with ``fab_snprsp_last`` high, unless
the line was in state M, when the status beat (hit and data follows, ``last`` low) is followed by one data beat with
the line in ``fab_snprsp_data`` and ``last`` high. The status beat of a snoop to an idle block is first seen at edge 5
or earlier, counting the accepting edge as 0. The data beat follows the status beat.

The data beat carries the status beat's bits 0, 1 and 3, and bit 2 exactly when a word of the line that it carries
is uncorrectable. The status beat's bit 2 reports an uncorrectable tag in the snooped set. The status beat leaves
before the data is read, so an uncorrectable data word shows on the data beat only. With bit 2 set and bit 0 clear,
the bad tag may have held the snooped line, which the cache has then lost. If the fabric records this cache as the
line's owner, memory must keep the line poisoned, as after a write-back with ``fab_req_error``, because a modified
copy may have been lost. A clean evict of the line from this cache that the fabric takes after such an answer shows
that the line was clean and not under the bad tag, and lifts that poison. Either way the fabric records this cache as
holding no copy. Releases 1.2 and 1.3 also set bit 2 on the data beat whenever the status beat has it.

A read or unique read of a line from this cache while the fabric records this cache as its owner means the same
loss. Memory keeps the line poisoned in the same way, so that request is answered with ``fab_rsp_error``. The fabric
cannot tell a line lost in E from one lost in M, so the rule holds for both.

A snoop answers hit (status bit 0) when the line is present in any state other than I. A line counts as present
when it is in a way of its set, or when it has arrived from the fabric and waits in the miss buffer to be installed,
or when it is in state M and being written back. A line that waits only for its clean evict to be acknowledged, or
whose read has not been answered, is not present. A locked line answers like any other, and an invalidating snoop
invalidates it.

A configuration write is applied and answered with one status beat, status 0, unless it finds the preload queue
full, when it has no effect and is answered with status bit 3 set. The sender repeats it later. A configuration write
never waits for a queue entry, so it never holds back the snoops behind it. From release 1.3 the status beat of every
configuration write carries the preload progress in ``fab_snprsp_data`` (Preload progress, below). In release 1.2
that beat's data is zero.

Configuration registers
-----------------------

Registers are written by configuration packets and cannot be read. A write to an offset that is not listed is
answered normally and has no effect. Bits of ``fab_snp_data`` outside the listed fields are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Fields of ``fab_snp_data``
     - Reset
   * - 0x00, 0x08, 0x10, 0x18
     - ``LOCK_BASE`` 0 to 3
     - [31:4] first line of range *n*, [0] enable
     - 0
   * - 0x04, 0x0C, 0x14, 0x1C
     - ``LOCK_LIMIT`` 0 to 3
     - [31:4] last line of range *n*
     - 0
   * - 0x20
     - ``PRELOAD``
     - [31:4] first line, [40:32] number of lines, 1 to 511; 0 adds nothing
     - queue empty
   * - 0x24
     - ``SCRUB_INTERVAL``
     - [23:0] cycles between scrub steps, 0 stops the scrubber
     - 0
   * - 0x28
     - ``UNLOCK``
     - any value: the next scrub pass clears the lock bit of every line that it visits
     - none
   * - 0x2C
     - ``ERR_INJECT``
     - [0] arm, [1] target (0 tag, 1 data), [2] double, [9:4] bit, [13:12] word
     - 0

A line whose address lies in an enabled lock range (base up to limit, both included) is installed locked when a
core miss brings it in, unless the other way of its set is already locked. Changing a range does not change lines
already present. A core request accepted after the answer to the last write of a range uses the new range. For a
request accepted earlier the outcome is free.

``PRELOAD`` pushes a descriptor onto a queue of four. The descriptor that the preload engine is working on stays in
the queue until its last line has entered the lookup pipeline, so four descriptors can be pushed while the engine
cannot start, for example during the tag clear walk, and a fifth is answered with queue full. The preload engine takes
descriptors in order, and brings each line of the range into the cache locked, one line after the other, using cycles in which the core sends nothing,
and at least one cycle in every 16. A line already present is locked in place. A line whose set already has a locked
way in the other way is brought in unlocked, and a line whose set has both ways locked is skipped. A preload line is
never seen at the core port. Preload lines count toward ``MEB_DEPTH`` like core misses.

The scrubber starts a step every ``SCRUB_INTERVAL`` cycles. Steps do not overlap. A step that falls due while another
runs starts when that one ends, and with an interval shorter than a step the steps run back to back. Writing
``SCRUB_INTERVAL`` restarts the count, so the first step under the new value is due ``SCRUB_INTERVAL`` cycles after
the write is applied, even when the same value is written again. A step visits the next set (0 to 255 and round
again), reads its tags on the second read port, and for each locked way reads the data row. The first step after a
reset visits set 0. In an otherwise idle block a step takes 6 cycles, 4 more for each locked way's row that it reads
and 1 more for each write-back. A tag or data word with a single-bit error is corrected and written back, and
``err_corrected`` pulses. Once a step has passed a locked line with a single-bit error, and no other write has touched
its way since the step read it, a read of the line finds no error. An uncorrectable word pulses ``err_uncorrected``
and is left as it is. After an ``UNLOCK`` write the scrubber makes one full pass of 256 steps without waiting for its
interval (6 cycles a set and 1 more for each tag that it writes, in an otherwise idle block), reading only the tags
and writing back every locked way's tag with the lock bit clear, and then returns to its interval. The pass runs even
with the interval at 0, and an ``UNLOCK`` written during the tag clear walk starts its pass after the walk. An
``UNLOCK`` written during a pass starts the 256 steps again. An interval step that falls due before the last step of
the pass starts is not run, because a step of the pass takes its place. A scrub write-back of a row rewrites a word
with an uncorrectable error as it was read.

``ERR_INJECT`` plants an error for the testbench or the chip's own test. While armed, the next port-0 write of the
chosen kind that stores a line's tag or words flips one codeword bit (``double`` 0) or two adjacent bits (``double`` 1, bits *bit* and *bit*\ +1) and
disarms. For a tag write the bit counts in the 29-bit tag codeword (tag word bits [28:0]). For a data write it counts
in the 39-bit codeword of word ``word`` of the row, data bits 0 to 31 and check bits 32 to 38, and the injection waits
for a write that writes that word. Tag bits 29 to 31 flip the word's unused bits, which no check reads. Tag bits 32 to
63 and data bits 39 to 63 flip nothing, so a double injection at bit 63 flips nothing at all (releases 1.2 and 1.3
flip codeword bit 0 for it). An injection that flips nothing still disarms. The clear walk and the invalidation of
a miss's victim way, which only makes room for the install that follows, are never injected, so a tag injection
armed before a miss lands in that miss's install.

A preload line whose refill is answered with ``fab_rsp_error`` is dropped. It is not installed and not fetched
again, and up to release 1.2 nothing else reports it. From release 1.3 the preload progress reports it.

Preload progress
~~~~~~~~~~~~~~~~

From release 1.3 the status beat that answers a configuration write, to any offset and whether or not it finds the
queue full, carries three fields that let software wait for a preload and learn whether every line of it ended
locked. Every other bit of that beat is 0. Other status beats and data beats are unchanged.

.. list-table::
   :header-rows: 1

   * - ``fab_snprsp_data``
     - Field
     - Meaning
   * - [0]
     - busy
     - a descriptor is in the queue, or a preload line that has entered the lookup pipeline has not finished
   * - [3:1]
     - count
     - descriptors in the queue, 0 to 4
   * - [4]
     - incomplete
     - sticky: a preload line was refused its lock, or was dropped
   * - [127:5]
     - none
     - 0

A descriptor is in the queue from the edge that applies its ``PRELOAD`` write until the edge at which its last line
enters the lookup pipeline. A preload line enters the lookup pipeline when the request window takes it. It stays in
the window, through any wait at L4, until it leaves L4, and it finishes in one of five ways:

- present, and locked in place or already locked, when it leaves L4;
- present and left unlocked, when it leaves L4;
- skipped because both ways of its set are locked, when it leaves L4. At most one way of a set is ever locked, so
  this case is not reached in operation;
- installed from the miss buffer, locked or not, at the edge that writes its tag;
- dropped because its refill was answered with ``fab_rsp_error``, at the edge that frees its miss-buffer entry.

A line that misses takes its miss-buffer entry at the edge at which it leaves L4, so busy has no gap between the
window and the miss buffer.

A line is refused its lock when it leaves L4 while the other way of its set is locked, or holds a line in flight
that will be installed locked. It is then left unlocked if present, skipped, or installed unlocked. Incomplete is
set at the edge at which a line leaves L4 refused its lock, and at the edge at which a line is dropped. It is
cleared by reset and by a ``PRELOAD`` write that is pushed while busy is 0, busy being taken before the push as the
sampling rule below gives it. So busy 0 with incomplete 0 means that
every line of every descriptor pushed since busy was last 0 was locked in place, or was given the lock when it left
L4 and installed. A snoop can still invalidate such a line, before or after its install, as it can any locked line.

A ``PRELOAD`` write with 0 lines, or one that finds the queue full, is not pushed and clears nothing. Such a write,
or a write to an offset that is not listed, serves as a poll with no other effect.

Sampling rule
~~~~~~~~~~~~~

All three fields follow one rule: they show the state as the edge before the one that applies the write left it,
and a pushed ``PRELOAD`` adds itself to the queue it reads. A configuration write is always applied 3 edges after
the edge at which the snoop channel accepts it, because the snoop pipeline never stalls, and it accepts no further
packet while an answer waits for ``fab_snprsp_ready``. Counting the accepting edge as 0, the write is applied at
edge 3 and the fields are read from edge 2's state:

- count is the queue as edge 2 left it, plus 1 for a write that is pushed;
- busy is 1 if a descriptor was in the queue or a preload line was unfinished after edge 2, or the write is pushed;
- incomplete is the flag as edge 2 left it. A push at busy 0 clears the flag at edge 3, after its own answer has
  shown it, so the outcome of the previous run of descriptors reaches software in that answer.

The push decision uses the queue as edge 2 left it too. A descriptor that leaves at edge 3 frees no slot for the
write applied at that edge, which is then answered with queue full, count 4 and busy 1. A descriptor that leaves, a
line that finishes or a flag that is set at edge 3 or later shows only in later answers. After a reset all three
fields are 0, so a configuration write other than a pushed ``PRELOAD`` that is accepted at edge 4 after the release,
the first edge at which ``fab_snp_ready`` is sampled high, answers 0 in all three.

Preload timing in an idle block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The preload engine's cycle timing is fixed while the block is otherwise idle: no core request is accepted or in
flight, the only snoops are configuration writes, ``SCRUB_INTERVAL`` is 0 with no ``UNLOCK`` pass running, no error
injection is armed, and ``fab_req_ready`` and ``fab_snprsp_ready`` are held high. Edges count as in Reset for the
walk, and otherwise from any fixed edge. Under these conditions:

- The first line of the oldest descriptor enters at the later of edge 260 after the release and edge *P* + 2, where
  *P* is the edge that applied its ``PRELOAD`` write, and 1 edge after the previous preload line left L4 if that is
  later still.
- A line leaves L4 4 edges after it enters, unless an install delays it or it waits at L4. The next preload line,
  of the same descriptor or the next one in the queue, enters 1 edge after the previous one leaves L4.
- An install takes port 0 ahead of the lookup. An install at the edge after a line enters delays the line's tag read
  and everything after it by one edge, and each install at the edges that follow without a gap delays it once more.
  A line that writes port 0 when it leaves L4 (a present line that it locks in place, or a miss whose victim way
  holds a valid line) and meets an install at that edge tries again 4 edges later.
- A line waits at L4 while its own line has a miss or eviction in flight, while it misses and every unlocked way of
  its set is reserved by a miss in flight, while not enough miss-buffer entries are free (one for the line, and a
  second when its victim way holds a valid line), and for two edges after a tag write to its set (an install, or the
  tag write of an earlier line that left L4). The edge at which a waiting line leaves L4 is given here only for a
  line that misses, by its fabric request.
- A line that misses offers its shared read on ``fab_req`` 2 edges after it leaves L4 (``fab_req_valid`` is first
  sampled high there), ahead of its victim's write-back or clean evict, when no older request waits for the port.
- A refilled line is installed, or dropped, at the later of 3 edges after its refill's handshake and 2 edges after
  the previous install or drop. Of several refilled lines that are eligible at one edge, the one with the lowest
  ``fab_req_id`` goes first. An acknowledgement of a write-back or clean evict frees its entry without using that
  slot.

Errors
------

Every tag word and every 32-bit data word is checked on every read. A single-bit error is corrected in the value
used, and ``err_corrected`` pulses. A double-bit error pulses ``err_uncorrected``. A pulse lasts one cycle, errors
found in the same cycle share one pulse, and every pulse comes no later than the response or answer that the read
serves.

.. list-table::
   :header-rows: 1

   * - Where
     - Single-bit error
     - Uncorrectable error
   * - tag, core request
     - corrected for the lookup; the stored word is repaired by the next write of that tag
     - the way is treated as invalid and unlocked, and its line is lost
   * - data, core read
     - corrected data returned
     - data returned with ``core_rsp_error``; the line stays
   * - data, partial store
     - corrected before the merge
     - the row is left unwritten and the store is answered with ``core_rsp_error``, so the word keeps its error
   * - data, victim in M
     - corrected data written back
     - the line written back as read, with ``fab_req_error``
   * - tag, snoop
     - corrected for the snoop
     - way treated as not matching; status bit 2 set on the status beat
   * - data, snoop of an M line
     - corrected data sent
     - data sent with status bit 2 set on the data beat, also when the data comes from a write-back in flight
   * - scrubber
     - corrected and written back
     - left as it is
   * - refill
     - (no check: the line comes from the fabric)
     - ``fab_rsp_error`` answers the waiting request with ``core_rsp_error``

Where requests meet
-------------------

These are the outcomes wherever two requests meet on one line, set, row or resource. The testbench checks each.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two core requests to one line
     - answered in order of acceptance; the second sees the first's store
   * - Core request to a line whose miss or eviction is in flight
     - waits until that miss is installed or that eviction acknowledged, then proceeds as a new lookup
   * - Two partial stores to one word, back to back, and a read behind them
     - both stores land, and the read returns both
   * - Partial store to a word with an uncorrectable error, and a read behind it
     - the store is answered with ``core_rsp_error`` and changes nothing in the row. A store to a line in E still
       leaves it in M. The read returns the row as it was, with ``core_rsp_error``
   * - Write-back with ``fab_req_error`` and a later read of the line by this cache
     - the fabric answers with ``fab_rsp_error``, so the read is answered with ``core_rsp_error`` and nothing is
       installed
   * - A store to a line in E or M and a snoop to it
     - the order of the store's tag check and the snoop's tag update decides. A store ahead of the snoop is in the
       data that the snoop returns; a store behind it misses and sends a unique read or upgrade
   * - Two snoops to one set
     - applied in order; the second sees the first's update
   * - Snoop and refill of one line
     - a snoop after the refill's handshake sees the refilled line (hit, data if M); one before it sees not present
   * - Snoop to a line being written back
     - answered hit with the line's data from the eviction buffer; the write-back still goes out
   * - Scrub write-back and any other port-0 write to the same set and way (snoop, store, refill, other way's lock
       change)
     - the scrub write-back is cancelled if the other write was granted in or after the cycle of the scrub's tag read;
       a scrub write-back never restores a state, lock bit or data that a later write changed
   * - Port-1 read and port-0 write of the same row in one cycle
     - the port-1 reader repeats its read in the next cycle; the result is the row after the write
   * - Preload or lock-range refill into a set whose other way is locked
     - installed unlocked; at most one way of a set is ever locked
   * - Preload of a line already present
     - locked in place, no fabric request
   * - Preload of a line and a lock-range miss or another preload line to the other way of its set
     - in order of entry into the lookup pipeline; the first to leave L4 gets the lock, the other is refused it and
       sets incomplete if it is a preload line (from release 1.3)
   * - Preload and core request to one line
     - in order of entry into the lookup pipeline; the line ends locked and holds the core's store if any
   * - Configuration write while the preload queue is full
     - no effect, answered with queue full
   * - Responses to different lines
     - order is free
   * - Fabric responses to different requests
     - order is free
