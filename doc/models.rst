Protocol models
===============

Coherence is one of the main jobs of Magpie-L2, so we check its protocol with two small Murphi models before the
lookup, snoop, MEB and scrub RTL is written. The message model follows the requests, responses and snoops between
this cache, the fabric and one other cache. The pipeline model follows one set cycle by cycle through the lookup and
snoop pipelines, the refill install and the scrubber, all sharing port 0 of the macros. Both are in ``model/`` and
run with ``make model`` (rumur, four threads, deadlock detection on, five minutes at most each). They are not part of
CI.

Each model is kept at the smallest size at which requests collide: one line (or one set), two data values, two
requests in flight from the core. Fields that carry no meaning in a state are undefined, so that they do not
multiply the states.

Message model
-------------

``model/messages.m`` holds this cache with its tag state and its single MEB entry for the line, the fabric with a
directory and the memory, and one other cache that follows the same rules in single atomic steps. The channels are
those of the Magpie-L2 interface, and each is a separate buffer, so a message on one channel can overtake a message
on another.

.. list-table::
   :header-rows: 1

   * - Agent
     - Sends
     - Receives
   * - core
     - read, store of value 0 or 1, at most two in flight
     - responses with ``core_req_id``
   * - this cache
     - shared read, unique read, upgrade, write-back, clean evict; snoop answers as a status beat and, for an M line,
       a data beat
     - responses (data with a state, or acknowledgement), shared and invalidating snoops
   * - fabric
     - responses, snoops
     - requests and snoop answers from both caches
   * - other cache
     - the same requests and answers as this cache
     - the same responses and snoops

The MEB entry of the line is empty, read waiting (shared or unique read), upgrade in flight, refilled awaiting
install, write-back in flight or clean evict in flight. A core request whose line has an entry waits and then looks
up again. A response, acknowledgement or snoop answer that the receiver's state does not expect stops the model
with an error. Snoops are accepted in every state, as the interface requires.

The fabric keeps the rules of the interface section "What the fabric must guarantee". It sends no snoop to a cache
while its response to that cache is not yet accepted, acknowledges a write-back or clean evict from a cache that it
no longer records without writing memory, and always accepts responses and snoop answers. Otherwise it serializes
the reads of the line, and it may take a write-back or clean evict while a read is in progress.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - single writer, multiple readers
     - no E or M copy in one cache (tags or a refill awaiting install) while the other holds the line
   * - data value
     - every readable copy holds the newest write in coherence order, every read is checked against it when it
       takes its value, and the newest value is always in memory or in a dirty copy, eviction or data beat
   * - memory current
     - once no cache holds M and no message is in flight, memory holds the newest value
   * - order
     - the core sees its responses in the order of its requests
   * - progress
     - no state without an enabled rule, and from every state a state is reachable in which every core request is
       answered and no transaction is open
   * - reach
     - cover points for each race below, each of which must be hit

The model leaves out lock bits, preload, configuration packets, refill errors (``fab_rsp_error``), ECC, the
``fab_req_id`` numbering (one line has at most one request in flight, so ids cannot clash) and back-pressure, which
only delays a transfer. The other cache is atomic, so only this cache has a window between a refill and its
install.

Findings of the message model
-----------------------------

The first run of the model followed the interface as written and found two faults. Both sit in the window between
the refill handshake and the install, in which the interface lets the fabric snoop the line at once.

**M-1, store miss snooped before its install.** The shortest trace has 13 steps. The core stores to a line in I, and
the cache sends a unique read. The fabric answers with state E, and the cache accepts the refill. The other cache
sends a shared read, and the fabric sends a shared snoop to this cache. The refill still waits in the MEB, so the
snoop finds it in E and answers hit without data. The install then writes M with the store merged, as the interface
said, and the fabric grants S to the other cache. This cache holds M while the other holds S with the old data
(invariant "single writer" failed). With an invalidating snoop the store is lost in the same way.

The fix is that a store miss merges its store into the MEB entry in the cycle that the refill is accepted, and the
entry is in state M from then on. A snoop that meets it before the install answers hit with data follows and sends
the merged line. The install then writes the state that the snoop left, and nothing if that is I. The store is
answered normally in either case, because it was performed before the snoop.

**M-2, read miss snooped before its install.** The core reads a line in I, the fabric grants E, and the cache accepts
the refill. A shared snoop for the other cache's read meets the refill in the MEB and answers hit, and the install
then writes the granted E. The fabric grants S to the other cache, so this cache holds E beside a sharer (invariant
"single writer" failed), and its next store would change E to M without a fabric request.

The fix is the same rule for reads. A snoop applies its state change to a refill awaiting install, and the install
writes the state that the entry holds then. The waiting read is still answered with the refilled data, since it was
ordered before the snoop.

**M-3, eviction overtaking a snoop answer (fabric side).** This one concerns the fabric. When the model's fabric was
first allowed to take an eviction at any time, it took a clean evict from the other cache while that cache's answer
to a shared snoop (hit, stays S) was still in the answer channel. The late answer then recorded a sharer that had
already left, and the cache's next shared read reached a directory that still listed it as a holder. The answer and
the eviction travel on different channels, so the fabric can see them in either order. The testbench's fabric must
therefore apply every snoop answer that a cache owes before it takes a write-back or clean evict from that cache.

With both fixes and that fabric rule, the model passes. Every other rule of the interface held as written: the
upgrade that gives up its shared copy, the answers from a write-back in flight, the not-present answer for a clean
evict in flight or a read not yet answered, and the acknowledgement of an eviction from a cache no longer recorded.

Pipeline model
--------------

``model/pipeline.m`` follows one set with two ways cycle by cycle, as the Magpie-L2 design specification gives it
in section Microarchitecture: the request window and L1 to L7 with their issue and replay rules, the port-0
arbiter with its priorities and the write record of the last two cycles, the snoop pipeline with its blocked window
and its data read, the MEB entries with the install register, and the scrubber with its cancel flag. A port-1 read
of a row that port 0 writes in the same cycle returns an unusable word, and a unit that uses such a word stops the
model. Three lines map to the set (line A lies in a lock range), so a miss can find both ways full and evict.

Findings of the pipeline model
------------------------------

**P-1, refill installed twice.** The shortest trace has one read miss and no other traffic. The install register
asks in cycle 9 and is granted, and the entry is freed at the end of that cycle. The specification loads the
register in every cycle except the one after a grant, so at the end of cycle 9 it loads the entry again, which is
still refilled in that cycle. In cycle 10 the register asks again, installs the same line a second time and pushes
a second response for the same request. The fix is that the register is not loaded in the cycle of a grant. The
cycle after the grant needs no exception, since the entry is free by then.

**P-2, refill overtaking the snoop's data beat (fabric side).** A line is in M, and a partial store to it commits
in L4 in cycle 4 of a shared snoop, so it is ordered before the snoop and belongs in the snoop's data beat. A second
store finds the line in S and sends an upgrade while the snoop's data read still waits for the partial store's L7
write. If the fabric answered the upgrade at that point, it would return the memory's old line, and the partial
store would be lost. The fabric must therefore answer no request for a line until it has taken every beat of the
answer that it expects from this cache for a snoop of that line sent earlier. The fabric of the message model
works that way, and the interface section "What the fabric must guarantee" should say it.

Decisions
---------

These choices were made while writing the models, and the specification should state them.

- The MEB merges a store miss into its entry when the refill handshake happens, not at the install (M-1).
- A snoop changes the state of a refill awaiting install, and the install writes the state that the entry holds,
  which may be I (M-2).
- A write-back entry answers one snoop with its data. After a shared snoop it counts as S, after an invalidating
  snoop as I, and a later snoop finds it not present, as the interface says for lines that are not in M. The
  write-back still goes out, and the fabric acknowledges it.
- The fabric takes no eviction from a cache that owes it a snoop answer (M-3), and answers no request for a line
  until the answer to its earlier snoop of that line has arrived, data beat included (P-2).
- The install register is not loaded in the cycle of a grant (P-1).

Counterexamples
---------------

Each counterexample becomes a directed testbench run. Offsets count clock edges from the refill handshake on
``fab_rsp`` (edge 0), and each run is repeated for every offset in the range given.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Offsets
     - Expected at the ports
   * - M-1a
     - store of a whole word to a line in I; fabric answers the unique read with ``fab_rsp_state`` E; shared snoop
       to the line
     - snoop handshake at edges 1 to 10
     - status beat hit and data follows, then a data beat with the store merged; the store is answered without
       ``core_rsp_error``; a read afterwards hits and returns the merged line; a second store sends an upgrade
   * - M-1b
     - as M-1a, with an invalidating snoop, and once with ``fab_rsp_state`` M
     - edges 1 to 10
     - data beat with the store merged; the store is answered; a read afterwards sends a shared read
   * - M-2a
     - read of a line in I; fabric answers the shared read with E; shared snoop to the line
     - edges 1 to 10
     - status beat hit without data; the read returns the refilled line; a store afterwards sends an upgrade
       (``fab_req_opcode`` 2)
   * - M-2b
     - as M-2a with an invalidating snoop
     - edges 1 to 10
     - status beat hit without data; the read returns the refilled line; a read afterwards sends a shared read
   * - M-3
     - line in S; a shared snoop to it and an eviction of it (a miss to the other way of a full set) in the same
       few cycles
     - snoop handshake from 3 cycles before to 3 cycles after the miss's handshake
     - status beat hit or not present, never data; exactly one clean evict; the testbench's fabric takes the
       clean evict only after the answer
   * - P-1
     - read miss to an idle block, refill answered at once
     - none
     - exactly one response on ``core_rsp`` for the read; a read of the line afterwards hits
   * - P-2
     - line in M; shared snoop to it; a partial store to it accepted so that it reaches L4 in cycle 4 of the snoop;
       a whole-word store to it right behind
     - snoop handshake from 3 cycles before to 2 cycles after the partial store's handshake
     - data beat with the partial store merged; the second store sends an upgrade; the testbench's fabric answers
       the upgrade only after the data beat, and the line it returns holds the partial store
