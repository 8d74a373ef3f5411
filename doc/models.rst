Protocol models
===============

Coherence is one of the main jobs of Magpie-L2, so its protocol is model-checked with two small Murphi models before
the lookup, snoop, MEB and scrub RTL is written. The message model follows the requests, responses and snoops
between this cache, the fabric and one other cache. The pipeline model follows one set cycle by cycle through the
lookup and snoop pipelines, the refill install and the scrubber, all sharing port 0 of the macros. Both live in
``model/`` and run with ``make model``, outside CI. Each run is checked by rumur with four threads and must finish
within five minutes.

Each model is kept at the smallest size at which requests collide: one line or one set, two data values or a few
store numbers, two or three requests. Fields that carry no meaning in a state are undefined, so that they do not
multiply the states.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``messages``
     - one line, two core requests in flight, any number of requests over time
     - 54,570
     - 170,190
     - 0.4 s
   * - ``pipeline-lookup``
     - three core requests or preload lines, no snoop, no scrub step
     - 5,521,849
     - 10,348,461
     - 175 s
   * - ``pipeline-snoop``
     - two requests, one snoop
     - 4,992,431
     - 8,932,830
     - 146 s
   * - ``pipeline-snoops``
     - one request, two snoops
     - 276,821
     - 447,069
     - 8.5 s
   * - ``pipeline-scrub``
     - one request, one snoop, one scrub step
     - 1,103,696
     - 1,905,673
     - 32 s

The times were taken on the shared build machine under load from other jobs, so they vary by about a factor of two.

Message model
-------------

``model/messages.m`` holds this cache with its tag state and the one MEB entry that the line can have, the fabric
with a directory and the memory, and one other cache that follows the same rules in single atomic steps. The
channels are those of the Magpie-L2 interface, and each is a separate buffer, so a message on one channel can
overtake a message on another.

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
up again. Any line can be evicted at any time, which stands for a miss to another line of the set. A response,
acknowledgement or snoop answer that the receiver's state does not expect stops the model with an error. Snoops are
accepted in every state, as the interface requires.

The fabric keeps the rules of the interface section "What the fabric must guarantee". It sends no snoop to a cache
while its response to that cache is not yet accepted, acknowledges a write-back or clean evict from a cache that it
no longer records without writing memory, and always accepts responses and snoop answers. Beyond that it serializes
the reads of the line, may take a write-back or clean evict while a read waits for a snoop answer, and grants E or M
to a unique read or upgrade at its choice.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - single writer, multiple readers
     - no E or M copy in one cache (in its tags or in a refill awaiting install) while the other holds the line
   * - data value
     - every readable copy holds the newest write in coherence order, every read is checked against it when it
       takes its value, and the newest value is always in memory or in a dirty copy, eviction or data beat
   * - memory current
     - once no cache holds M and no message is in flight, memory holds the newest value
   * - order
     - the core receives its responses in the order of its requests, and a read takes its value only after every
       earlier request has been performed
   * - progress
     - no state without an enabled rule, and from every state a state can be reached in which every core request is
       answered and no transaction is open (a rumur liveness property)
   * - reach
     - a cover point for each race listed under the findings, each of which must be hit

The model leaves out lock bits, preload, configuration packets, refill errors (``fab_rsp_error``), ECC, the
numbering by ``fab_req_id`` (one line has at most one request in flight, so ids cannot clash) and back-pressure,
which only delays a transfer. The other cache is atomic, so only this cache has a window between a refill and its
install.

Findings of the message model
-----------------------------

The first run followed the interface as it then stood and found two faults. Both sit in the window between the
refill handshake and the install, in which the interface lets the fabric snoop the line at once.

**M-1, store miss snooped before its install.** The shortest trace has 13 steps. The core stores to a line in I,
and the cache sends a unique read. The fabric answers with state E, and the cache accepts the refill. The other
cache sends a shared read, and the fabric sends a shared snoop to this cache. The refill still waits in the MEB, so
the snoop finds it in E and answers hit without data. The install then writes M with the store merged, and the
fabric grants S to the other cache. This cache holds M while the other holds S with the old data (invariant "single
writer" failed). With an invalidating snoop the store is lost in the same way.

The fix is that a store miss merges its store into the MEB entry in the cycle that the refill is accepted, and the
entry is in state M from then on. A snoop that meets it before the install answers hit with data follows and sends
the merged line. The install then writes the state that the snoop left. The store is answered normally in either
case, because it was performed before the snoop.

**M-2, read miss snooped before its install.** The core reads a line in I, the fabric grants E, and the cache
accepts the refill. A shared snoop for the other cache's read meets the refill in the MEB and answers hit, and the
install then writes the granted E. The fabric grants S to the other cache, so this cache holds E beside a sharer
(invariant "single writer" failed), and its next store would change E to M without a fabric request.

The fix is the same rule for reads. A snoop applies its state change to a refill awaiting install, and the install
writes the state that the entry holds then. The waiting read is still answered with the refilled data, since it
was ordered before the snoop.

**M-3, eviction overtaking a snoop answer (fabric side).** When the model's fabric was first allowed to take an
eviction at any time, it took a clean evict from the other cache while that cache's answer to a shared snoop (hit,
stays S) was still in the answer channel. The late answer then recorded a sharer that had already left, and the
cache's next shared read reached a directory that still listed it as a holder. The answer and the eviction travel
on different channels, so the fabric can see them in either order. The fabric must therefore apply every snoop
answer that a cache owes it before it takes a write-back or clean evict from that cache.

With these three rules the model passes. The interface states all three now. Every other rule of the interface held
as written: the upgrade that gives up its shared copy, the answers from a write-back in flight, the not-present
answer for a clean evict in flight or a read not yet answered, and the acknowledgement of an eviction from a cache
no longer recorded.

Pipeline model
--------------

``model/pipeline.m`` follows one set with two ways cycle by cycle, as the Magpie-L2 design specification gives it
in section Microarchitecture. It holds the request window and L1 to L7 with their issue and replay rules, the
port-0 arbiter with its priorities, the write record of the last two cycles and the note of the previous cycle's
MEB allocation, the snoop pipeline with its blocked window, its MEB note at the handshake and its data read, the MEB
entries with the fabric request register and the install register, and the scrubber with its cancel flag. A port-1
read of a row that port 0 writes in the same cycle gives an unusable word, and a unit that uses such a word stops
the model. Three lines map to the set, so a miss can find both ways full and evict. Line A lies in an enabled lock
range.

Each run starts from every mix of tag states that a short history can leave: way 0 holds line A in I, S, E or M,
locked or not, and way 1 holds line B in I, S or M. Then, in each cycle, a core request or preload line, a snoop
and a scrub step may arrive, until the run's budget of each is spent. Line C is only read or preloaded. A store
writes its own request number into its bytes (a partial store into one byte, alternating between two bytes for
consecutive stores), so every lost store shows as a wrong byte. The fabric may answer any waiting entry at any clock
edge with either granted state, except a line whose snoop answer it still expects (M-3 and P-2 below).

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - no lost store
     - every read hit, write-back, snoop data beat and refill carries the newest value of its line, and a partial
       store merges into the row that it read
   * - no stale write-back
     - a scrub write-back, when it is granted, writes exactly the tag word and row that the macros hold
   * - snoop updates never lost
     - a ghost holds the highest state that the fabric allows for each line, lowered at each snoop's tag write and
       raised by each refill; once the snoop pipeline is idle, no way and no refill holds more
   * - ownership
     - a store commits only while the cache owns the line, and a read hit only while it holds it
   * - locks and lines
     - at most one way is locked, a line is in at most one way, and a line with a read in the MEB is not in a way
   * - order
     - responses to one line leave in the order of acceptance, and no request is answered twice
   * - progress
     - whenever the block has work that waits for nothing from the fabric, it makes progress within 12 cycles (a
       watchdog in the clock rule, since rumur's liveness proof took several times longer than the search)
   * - reach
     - cover points for the races of the design review, each of which must be hit in every run that can reach it

The model leaves out the response queue and ``core_rsp_ready`` (a response slot is always free), back-pressure on
``fab_req`` (the fabric takes each request at once), other sets, ECC errors and injection beyond the unusable word
of a collision, refill errors, configuration packets, the clear walk, the unlock pass, changes of the lock ranges,
and writes by other agents. The MEB has four entries, which the budgets never fill. The scrubber writes back one
way a step, its tag and, for a locked way, its row, as if every read had found a correctable error. No run has two
core requests together with a snoop and a scrub step, or three requests with a snoop: with two requests, a snoop and
a scrub step the search passed 14 million states without finishing within five minutes, so the runs were cut into
the four configurations above.

Findings of the pipeline model
------------------------------

**P-1, refill installed twice.** The shortest trace has one read miss and no other traffic, 11 cycles long. The
install register asks and is granted in one cycle, and the entry is freed at the end of that cycle. The
specification then loaded the register in every cycle except the one after a grant, so at the end of the grant's
cycle it loaded the same entry again, which was still refilled in that cycle. In the next cycle the register asked
again, installed the same line a second time and pushed a second response for the same request. The fix is that the register is not loaded in the cycle of a grant,
so it is empty in the cycle after, which the specification now states.

**P-2, refill overtaking the snoop's data beat (fabric side).** A line is in M, and a partial store to it commits
in L4 in cycle 4 of a shared snoop, so it is ordered before the snoop and belongs in the snoop's data beat. A second
store finds the line in S and sends an upgrade while the snoop's data read still waits for the partial store's L7
write. If the fabric answered the upgrade at that point, it would return the memory's old line, and the partial
store would be lost. The fabric must therefore answer no request for a line until it has taken every beat of the
answer that it expects from this cache for a snoop of that line sent earlier. The fabric of the message model works
that way, since its directory serializes each line, and the interface section "What the fabric must guarantee" now
states the rule.

**P-3, two guards on one scrub hazard.** The scrubber's tag read is protected twice against a port-0 write in the
same cycle: the cancel window includes the read's own cycle, and the read is repeated after a collision. One-off
runs with either rule removed show that each alone keeps write-backs correct. Without the same-cycle cancel, the
repeated read already sees the new word. Without the repeat, the write-back is cancelled, but the scrubber has used
an unusable word and could report a false error (the model stops with "scrubber used a tag word read during a
port-0 write"). Both rules stay, and the repeat is the one that the error outputs need.

With the rules of the specification as it stands, including the fix for P-1 and the fabric rule of P-2, all four
runs pass. One-off runs with a single rule removed each failed, which shows that the checks reach these rules:

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Run size
     - First error
   * - the snoop's use of the write record (DR-4)
     - one request, one snoop
     - snoop answered without data while the cache held the only copy of a store
   * - L4's replay on a recorded tag write
     - one request, one snoop
     - store performed on a line that the cache no longer owns
   * - L4's replay on the previous cycle's MEB allocation
     - three requests
     - invariant "snoop state updates are never lost" failed
   * - issue rule 4, no issue behind a partial store in L2 or L3 (DR-8)
     - three requests
     - read hit returns a stale row
   * - the snoop's refusal of other tag writes in its cycle 4
     - two requests, one snoop
     - invariant "snoop state updates are never lost" failed
   * - the repeat of a scrub tag read after a collision (DR-5)
     - one request, one snoop, one scrub step
     - scrubber used a tag word read during a port-0 write

Negative checks
---------------

``make -C model faults`` breaks one rule in each model with a patch from ``model/faults/`` and passes only if rumur
then stops with one of the errors listed beside the patch. The message model goes back to merging a store miss at
the install (M-1). The pipeline model's snoop ignores the write record in cycle 3 (DR-4), and its ``pipeline-snoop``
run then stops at once with "snoop used a tag word read during a port-0 write".

Decisions
---------

These choices were made while writing the models, and the specification now states all of them.

- The MEB merges a store miss into its entry when the refill handshake happens, not at the install (M-1).
- A snoop changes the state of a refill awaiting install, and the install writes the state that the entry holds,
  which may be I (M-2).
- Every snoop to a line being written back is answered with its data, and the entry does not change, so the
  write-back still goes out.
- A snoop accepted at the same edge as a refill is ordered before it and answers not present.
- The fabric takes no eviction from a cache that owes it a snoop answer (M-3), and answers no request for a line
  until the answer to its earlier snoop of that line has arrived, data beat included (P-2).
- The install register is not loaded in the cycle of a grant (P-1).

Counterexamples
---------------

Each counterexample becomes a directed testbench run. Offsets count clock edges from the event named in the
scenario (edge 0), and each run is repeated for every offset in the range given.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Offsets
     - Expected at the ports
   * - M-1a
     - store of a whole word to a line in I; the fabric answers the unique read with ``fab_rsp_state`` E; a shared
       snoop to the line
     - snoop handshake at edges 1 to 10 after the refill handshake
     - status beat with hit and data follows, then a data beat with the store merged; the store is answered
       without ``core_rsp_error``; a read afterwards hits and returns the merged line; a second store sends an
       upgrade
   * - M-1b
     - as M-1a with an invalidating snoop, and once with ``fab_rsp_state`` M
     - edges 1 to 10 after the refill handshake
     - data beat with the store merged; the store is answered; a read afterwards sends a shared read
   * - M-2a
     - read of a line in I; the fabric answers the shared read with E; a shared snoop to the line
     - edges 1 to 10 after the refill handshake
     - status beat hit without data; the read returns the refilled line; a store afterwards sends an upgrade
       (``fab_req_opcode`` 2)
   * - M-2b
     - as M-2a with an invalidating snoop
     - edges 1 to 10 after the refill handshake
     - status beat hit without data; the read returns the refilled line; a read afterwards sends a shared read
   * - M-3
     - line in S; a shared snoop to it and an eviction of it (a miss to the other way of a full set) within a few
       cycles
     - snoop handshake from 3 edges before to 3 edges after the miss's handshake
     - status beat hit or not present, never data; exactly one clean evict; the testbench's fabric takes the
       clean evict only after the answer
   * - P-1
     - read miss to an idle block, refill answered at once
     - none
     - exactly one response on ``core_rsp`` for the read; a read of the line afterwards hits
   * - P-2
     - line in M; a shared snoop to it; a partial store to it accepted so that it reaches L4 in cycle 4 of the
       snoop; a whole-word store to it right behind
     - snoop handshake from 3 edges before to 2 edges after the partial store's handshake
     - data beat with the partial store merged; the second store sends an upgrade; the testbench's fabric answers
       the upgrade only after the data beat, and the line it returns holds the partial store
