Design review
=============

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the
plan. They worked concrete cases through it and reported only faults that they could show. The table keeps each
finding, the fix that the plan took, and the test or run that covers it. Findings DR-14 to DR-18 came from the
specification work, the protocol models and the testbench afterwards. DR-19 to DR-23 came from a second reading of
the plan and the requirements, without runs, and each got a directed bench run.

Bench tests are named by their plusargs (``test=NAME``) and are run by ``signoff run signoff/magpie_l2.toml --only
bench``. One run can hold several tests, separated by commas, each from its own reset. The model findings (M-1 to
M-3, P-1 and P-2) and the runs of both models are described in Protocol models.

Run release-11, the release run of release 1.2, used the whole bench, twelve runs that include the tests for DR-19
to DR-23 and ``test=port1_repeat``. All of them passed on the RTL in sign-off's bench check and, in sign-off's gate
simulation, on the synthesized and the final netlist from three random starts and an all-ones start. The protocol
models and the reference model's tests are not part of that run. The models run with ``make model`` and the
reference model's tests in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The tag macros keep unknown or all-ones contents through reset, so a read in the first cycle after release
       captures unknown tags or finds both ways locked in every set, and the first miss has no victim.
     - serious
     - A clear walk writes state I, lock 0 and a valid code into all 256 sets of both tag macros after every
       release. ``core_req_ready`` stays low until it ends, and snoops are answered as not present meanwhile.
     - run release-11: bench ``test=reset`` (from reset, in mid-traffic, a request and a snoop offered from each
       release on), its gate simulation from random and all-ones starts, and ``make four-state`` (also in CI)
   * - DR-2
     - A preload that installed lines without reading the set overwrote a dirty unlocked way without a write-back,
       could lock both ways, or made a second copy of a present line.
     - serious
     - Each preload line enters the lookup pipeline as an internal read with a lock flag, so it gets the compare,
       the lock check, the victim choice and the victim read.
     - run release-11: bench ``test=lock_preload`` (a preload with a dirty victim, beside a locked way and of a
       present line); the pipeline model's ``pipeline-lookup`` run
   * - DR-3
     - A snoop's port-0 write of state I in the same cycle as the scrubber's port-1 read was outside the cancel
       window, so the corrected write-back restored the invalidated line.
     - serious
     - One cancel flag for the single pending write-back, set by any port-0 write to that set and way from the
       scrub read's own cycle until the write-back is granted.
     - run release-11: bench ``test=scrub_race`` (snoops and stores at every offset around the scrub read, with the
       bench's check that no invalidated or downgraded line comes back); the pipeline model's ``pipeline-scrub`` run
   * - DR-4
     - A snoop read the tags, then a store hit on E wrote M before the snoop's own write of I, so the store was lost.
       Two snoops to one set could leave S after I.
     - serious
     - In cycle 3 the snoop takes the newest word from the port-0 write record of its cycles 1 and 2, and other tag
       writes to its set are refused until its own update.
     - run release-11: bench ``test=snoop_race`` (a store and a snoop to one line at every offset, two snoops to
       one set); the pipeline model's ``pipeline-snoop`` and ``pipeline-snoops`` runs, and ``make -C model
       faults``, in which the model must fail once the snoop ignores the write record
   * - DR-5
     - A port-1 read and a port-0 write of one row in the same cycle return an undefined word in the kit's model.
     - serious
     - The arbiter announces every granted write, and the port-1 reader repeats its read in the next cycle (the
       snoop's tag read takes the record word instead).
     - run release-11: bench ``test=snoop_race`` (snoops right after a refill handshake), ``test=scrub_race`` and
       ``test=port1_repeat`` (a whole-line store at a range of offsets around a scrub step's data read), on the RTL
       and on both netlists in the gate simulation
   * - DR-6
     - With ``core_rsp_ready`` held low, data reads already issued overwrote each other in capture flops.
     - serious
     - L4 reserves a slot in a six-entry response queue before its data read. The snoop's data beat has its own
       register.
     - run release-11: bench ``test=partial,backpressure``, and both ``test=random`` runs, which pace every channel
       and hold ``core_rsp_ready`` and ``fab_snprsp_ready`` low at random and in stretches of up to 40 or 150 cycles
   * - DR-7
     - A descriptor packet that found the descriptor queue full held the snoop channel, while the preload waited for
       a line whose snoop was behind it.
     - serious
     - A configuration packet never waits. A full queue answers with status bit 3, and the packet has no effect.
     - run release-11: bench ``test=queue_full`` (a snoop behind a refused descriptor is answered while the
       preload waits)
   * - DR-8
     - Two byte stores to one word in consecutive cycles both read the old row, so the first store was lost.
     - serious
     - L1 issues no request that would reach L4 while a partial store to its set is in L5 to L7, so every later
       access reads the merged row.
     - run release-11: bench ``test=partial,backpressure`` (back-to-back partial stores to one word with a read
       right behind); the pipeline model's ``pipeline-lookup`` run
   * - DR-9
     - A stream of first stores to E lines or of partial stores runs at one per two cycles, and the workload measured
       only reads.
     - minor
     - The specification states which traffic sustains one hit per cycle.
     - run release-11: bench ``test=workload``, which prints ``FIGURE store_mix_per_cycle`` (1.000) and ``FIGURE
       first_and_partial_store_per_cycle`` (0.446) beside ``FIGURE hits_per_cycle`` (1.000)
   * - DR-10
     - Macro rows flush with the core edge left dout1 pins 141 to 340 um from any register, against the pin's
       27.6 fF limit.
     - serious
     - Each row stands back from its edge by a strip of cell rows that holds the dout1 capture flops, and macros
       in a row stand 60 um apart.
     - run release-11: sign-off's electrical check, in which no pin is over its capacitance limit at any corner (the
       most loaded, ``u_tag_ram1`` ``dout0[16]``, carries 17.91 of its 27.56 fF at ss); ``make check-floorplan`` in CI
   * - DR-11
     - A trunk fed from the west pin reached the fabric-port registers about 1.4 ns after the core-port registers.
     - serious
     - An untapped feed to the middle of the channel, then a balanced trunk both ways.
     - run release-11: sign-off's clocks check, port-register skew 0.314 ns at ss against 0.5 ns, and ``make
       clock-report``; the clock tree stage and its record in the runs
   * - DR-12
     - Leaves built to 0.4 ns at ss would fail sign-off's 150 ps clock-pin slew at typical.
     - minor
     - Leaf nets are built to about 0.23 ns at ss, and trunks keep 0.4 ns.
     - run release-11: sign-off's clocks check, worst clock-pin slew 136 ps at typical against 150 ps
   * - DR-13
     - The MEB estimate was smaller than an entry's own bits, and no buffer depth reaches 35,000 cells.
     - minor
     - The estimate is corrected from the first synthesis, counted by unit.
     - run release-11: sign-off's size check, 51,998 synthesized cells (47,993 without buffers and ties); the
       synthesis stage's count by unit (Runs, MEB depth from the first synthesis), 51,160 cells at depth 8 at the
       first synthesis, which replaces the estimate
   * - DR-14
     - A store or read miss whose refill was accepted but not yet installed was snoop-able, and a snoop answered
       from the stale granted state (model finding M-1 and M-2), leaving two owners.
     - serious
     - The store is merged at the refill handshake and the entry is in M from then on. A snoop changes the state
       that the install will write, and answers from the refilled line.
     - run release-11: bench ``test=snoop_race`` (snoops right after a refill handshake, also with the refill held
       in the buffer behind a full response queue); the message model
   * - DR-15
     - A fabric that took an eviction before the cache's snoop answer recorded a sharer that had already left (model
       finding M-3).
     - minor
     - The interface requires the fabric to apply every owed snoop answer before it takes an eviction; the bench's
       fabric does so.
     - run release-11: bench ``test=snoop_race`` (a shared snoop against the eviction of a shared line), whose
       fabric takes no eviction of a line while a snoop answer for it is open; the message model
   * - DR-16
     - The install register was loaded again at the edge of its own grant and installed the same line twice, with
       two responses (model finding P-1).
     - serious
     - The install register is not loaded in the cycle of a grant.
     - run release-11: bench ``test=snoop_race`` (a refill answered at once gives one response), and every bench
       run, which fails a response whose id has no request in flight; the pipeline model
   * - DR-17
     - An upgrade answered from memory before this cache's data beat for an earlier snoop lost a partial store that
       was ordered before the snoop (model finding P-2).
     - serious
     - The interface requires the fabric to answer no request for a line until it has taken the whole answer to its
       earlier snoop of that line; the bench's fabric does so.
     - run release-11: bench ``test=snoop_race`` (a shared snoop of an M line against a partial store and a
       whole-word store behind it); the pipeline model
   * - DR-18
     - A shared snoop revived a refilled MEB entry that an earlier invalidating snoop had set to I, so a stale copy
       was installed. Found by ``test=random +seed=2`` once the MEB depth became 8.
     - serious
     - A refilled entry counts as present for a snoop only while its state is not I.
     - run release-11: bench ``test=random,seed=2``, the run that found it; no wider sweep of seeds is on record
   * - DR-19
     - An invalidating snoop to an M line could take the line while a byte store to it was still between its tag
       check and its data write, so the store would write a row that no longer belongs to the line and be lost.
     - serious
     - None needed: the design already orders the two. The snoop's data read waits while a byte store to its row
       is in L5 to L7, so the store's bytes are in the data beat, and a store whose tag read came before the
       snoop's tag write replays and misses.
     - run release-11: bench ``test=store_snoop`` (an invalidating snoop taken from 2 cycles before to 6 cycles
       after a whole-line, whole-word or one-byte store to the same M line)
   * - DR-20
     - Victim choice and the lock check that looked only at the tags would let two outstanding misses to one set take
       the same way, losing the first one's store, or both install locked.
     - serious
     - None needed: every outstanding read, unique read or upgrade reserves its way in the MEB, reserved ways are
       never victims, a pending lock counts as a lock in its set, and a miss with no free way replays.
     - run release-11: bench ``test=set_misses`` (three store misses to one set outstanding at once, and two
       lock-range misses to one set)
   * - DR-21
     - Without an order between refills and snoops, a snoop to a line with an outstanding unique read cannot be
       answered safely: "not present" gives two owners if the fabric had already granted the line, and waiting
       deadlocks if it had not.
     - serious
     - None needed: the interface already forbids the fabric to snoop a line to this cache while that cache's refill
       of it is owed, so a read entry still waiting for its line answers "not present" at once.
     - run release-11: bench ``test=refill_order`` (snoops ordered before and after an outstanding read, with the
       bench's check that its own fabric keeps the rule); the message model
   * - DR-22
     - A dirty victim with an uncorrectable word was written back as good data, and a byte store into such a word
       wrote it again with fresh check bits, so the error disappeared.
     - serious
     - A new output ``fab_req_error`` flags such a write-back, and the fabric must answer later reads of the line
       with ``fab_rsp_error``. A byte store over an uncorrectable word leaves the row unwritten and is answered with
       ``core_rsp_error``.
     - run release-11: bench ``test=uncorrectable_store,poison_writeback``; the reference model's tests (``make
       ci-model-ref``, in CI)
   * - DR-23
     - A locked line invalidated by a snoop could keep its lock bit, so the way would never be a victim again and a
       preload to the set would be refused until reset.
     - serious
     - None needed: an invalidating snoop writes state I and lock 0 in one tag write, and a way counts as locked
       only while it is valid.
     - run release-11: bench ``test=snoop_unlock`` (a locked line invalidated by a snoop, then misses and a
       preload into its set)

ECO 1 review
------------

The specification change for the preload progress and the plan of ECO 1 were reviewed before the patch was written,
by a reader who had no part in them and got only the requirements, the interface and the plan. The findings and
their fixes are below. E-1 to E-8 were rated serious and E-9 to E-16 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A push at busy 0 cleared incomplete and answered 0, so a line of the previous run that had failed two cycles
       earlier was never reported, and a job of several descriptors whose pushes straddled busy 0 lost its outcome.
     - serious
     - Every answer shows incomplete as edge 2 left it. A push at busy 0 clears the flag after its own answer has
       shown it.
     - bench ``test=preload_progress`` (a push at busy 0 after a refused lock answers incomplete 1, the next poll 0);
       the reference model's ``test_progress_incomplete_kept_while_busy_and_cleared_by_a_push_at_idle``
   * - E-2
     - The idle-block timing named only a wait for a miss-buffer entry at L4, so a line whose own line had a miss in
       flight, or whose set had no free way, left L4 earlier in the text than in the design.
     - serious
     - The timing lists every wait at L4, and a waiting line stays in the request window, so busy stays 1. The edge
       at which a waiting line leaves is given only for a miss, by its fabric request.
     - bench ``test=preload_collision`` (a held refill released at ten offsets beside a walking descriptor: delayed
       tag reads and retries at L4) and ``test=queue_full`` (a line that waits after a same-set install)
   * - E-3
     - A PRELOAD applied at the edge at which a descriptor left a full queue had no defined outcome: count 5, or
       queue full.
     - serious
     - The push decision uses the queue as edge 2 left it, so the write is answered queue full with count 4.
     - bench ``test=preload_collision`` (PRELOADs applied at the edge at which a descriptor leaves a full queue,
       answered queue full with count 4)
   * - E-4
     - Whether incomplete was set depended on races the ports cannot show: an invalidating snoop just before or just
       after a refilled preload line's install, and a preload against a lock-range miss to the other way of the set.
     - serious
     - Incomplete follows the lock decision taken at L4 and the drop only, so a snoop never sets it. The second race
       is a row of Where requests meet: the first to leave L4 takes the lock.
     - bench ``test=preload_progress`` (an invalidating snoop that meets a refilled preload line in the miss buffer
       leaves incomplete at 0). The race against a lock-range miss is decided inside the pipeline and has no directed
       run
   * - E-5
     - The edit of the interface had cut the first sentence of the scrubber's paragraph and left the scrubber and
       ERR_INJECT text under the preload timing heading.
     - serious
     - The sentence is restored, and the new subsections stand at the end of Configuration registers.
     - reading of the interface
   * - E-6
     - The plan claimed one new flop without showing that answers never queue; two answers waiting together would
       need five more flops each.
     - serious
     - The snoop pipeline takes one packet at a time and accepts none while an answer waits, so the existing answer
       register is the only store.
     - sign-off's equivalence check of the ECO database against the patched synthesis, which adds one register
   * - E-7
     - The five answer bits gain logic on a D path that also carries data beats, with no slack figure.
     - serious
     - The five endpoints had 1.17 to 1.64 ns of setup slack at ss in release 1.2 (sign-off's parasitics). Since
       run eco1-7 each answer bit gains one ``a21o`` after its old next-state logic, which stays (method review
       R-1).
     - run release-12: sign-off's slack check passes in every mode at every corner (func setup +0.0401 ns at
       ss). Run eco1-1's first route had missed setup on exactly these endpoints, with the new gates at their
       minimum sizes
   * - E-8
     - The new flop could take its clock from a leaf behind a clock gate whose enable misses its events.
     - serious
     - It takes the leaf of ungated neighbours, and the clock tree's check and the equivalence check cover it.
     - run release-12: the flop takes ``clock_leaf_channel_5_1_5_clock``, a leaf that no clock gate drives, and
       sign-off's clocks, equivalence and electrical checks pass on its database
   * - E-9
     - The walk rule gave edge 260 to every descriptor pushed during the walk, and clashed with P + 2 at P = 259.
     - minor
     - The first line of the oldest descriptor enters at the later of edge 260 and P + 2; later lines follow L4.
     - bench ``test=preload_reset`` (four descriptors and a refused fifth during the walk, the first line at edge 260)
   * - E-10
     - The order of a miss's shared read and its victim's request, and the install slot, were not given.
     - minor
     - The shared read goes first; installs and drops take one slot, 3 edges after the handshake and 2 apart,
       lowest id first.
     - bench ``test=preload_progress`` and ``test=preload_collision`` (shared reads and installs at the stated edges)
   * - E-11
     - A PRELOAD of 0 lines and a side-effect-free poll were not defined.
     - minor
     - A 0-line or queue-full PRELOAD is not pushed and clears nothing; it, or an unlisted offset, is a poll.
     - bench ``test=preload_progress`` (polls at an unlisted offset); the reference model's tests of a 0-line PRELOAD
   * - E-12
     - "Applied at edge 3" was stated without conditions.
     - minor
     - The snoop pipeline never stalls and accepts nothing while an answer waits, so every configuration write is
       applied at edge 3.
     - every configuration answer of every bench run, checked at the stated edges
   * - E-13
     - Busy could gap between the window and the miss buffer, and a clear could meet a set.
     - minor
     - A miss takes its entry at the edge at which it leaves L4, and an entry frees at its install; both events
       need busy 1, so they never meet a clear.
     - bench ``test=preload_progress`` (busy falls exactly at the last finish, polled at several offsets)
   * - E-14
     - The frozen check and the goals disagreed about resized and moved cells, the clock sink and the scan rewire.
     - minor
     - The except list names the swept gates, the displaced fill, any resized start cell and the new flop, each with
       its reason. Since run eco1-7 no gate is swept and no start cell is resized, so the new flop is its only
       name
     - run release-12: sign-off's frozen check passes every kept item with the new flop alone under except, and
       its goals pass: 44 cells added (59), 0 removed (8), 0 resized (0), 0 moved (0), 394 nets rerouted
       (880)
   * - E-15
     - "Shortest chain nearby" could leave the chains two apart; the reset net was not named.
     - minor
     - The flop joins the nearest of the shortest chains, with its neighbours' reset net.
     - run release-12: the chains hold 909 or 908 flops, the new flop in chain 2, and the scan-shift simulation
       passes on the ECO database
   * - E-16
     - No estimate or goals before the run; the skip term was unreachable and would leave a surviving mutant.
     - minor
     - The estimate and goals are in the ECO's run record before its first run. The refusal is one expression of the
       lock rule with no term for the skip alone.
     - sign-off's mutants on the patched copy: 30 of 30 caught, 19 of 20 in control; the survivor is release 1.2's
       mutant of ``preload_skip``

ECO 1 method review
-------------------

The ECO's method changed after run eco1-6: the new logic is written by hand as kit cells over the start database's
nets (flow/eco1_logic.v), and each answer bit keeps its old next-state logic and gains one gate after it. The
revised method, the hand netlist and the cone script were read by a reader who had no part in them and got only the
requirements, the interface, the plan and those files. Its findings and their fixes are below. R-1 to R-3 and R-5
were rated serious, the others minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The ``a21o`` after each answer bit's old logic lengthens the answer's data path, which carries data beats
       too.
     - serious
     - None in the logic: the five endpoints had over 1.1 ns of setup slack at ss in release 1.2, and the sizing
       step sizes the new gates for their wires before the route.
     - run release-12: sign-off's slack check passes in every mode at every corner (func setup +0.0401 ns at
       ss). The Liberty view's setup constraint of ``fab_snprsp_ready``, which holds the answer, grows by up to
       0.153 ns at ss (doc/integration.rst, ECO 1 views)
   * - R-2
     - The new flop was given as a ``dfrtp`` with its clock and reset pins open, so the database would hold a
       flop outside the scan chains with a floating reset.
     - serious
     - It is given as ``sdfrtp_1`` with D and Q only, and the stage connects the clock leaf, reset net and scan
       enable of its nearest ungated neighbours and stitches it into a chain.
     - run release-12: ``make scan-shift`` on the ECO database (chains of 909 or 908 flops, the new flop in chain
       2) and ``make four-state`` on the patched RTL
   * - R-3
     - The identities behind the hand netlist (the answer's old next state kept under ``cfg_write``, busy from the
       queue's decode) could hold only in reachable states, so the database could differ from the patched RTL in a
       state that the proof does not exclude.
     - serious
     - Each identity holds for every register value: ``cfg_write`` is a factor of stage 3, which clears the hold
       term, and a full queue has ``pre_desc_valid`` high. flow/eco1_cones.py's check frees every register output
       in its random patterns.
     - sign-off's equivalence check of the ECO database against the patched synthesis (run release-12, 6 of 6
       items); the cone script's check fails on a wrong gate (``xnor2`` turned into ``xor2`` on status bit 2:
       1,040 of 16,384 patterns differ, exit 1)
   * - R-4
     - The hand netlist was checked only by simulation before placement, so a fault would first be found after a
       route of some 11 minutes.
     - minor
     - Sign-off's equivalence check runs on the sized database (``6_size.odb``) before the route.
     - run eco1-7: ``signoff run --only equiv`` on ``6_size.odb``, PASS, 6 of 6 items, in 19 s
   * - R-5
     - The MEB's preload term could count an entry that holds a core miss, so busy would stay high after the last
       preload line.
     - serious if it can happen
     - None needed: an entry's request flag is set at its allocation and held until the entry is allocated again,
       so the term counts only entries that a preload line took (``u_meb``'s entry allocation in the RTL).
     - the patched bench checks busy exactly on every configuration answer of every run, and sign-off's
       equivalence check proves the database against the patched RTL's synthesis
   * - R-6
     - The MEB's depth was assumed, not read.
     - minor
     - It is 8 in the RTL, within the range that the plan accepts, and the netlist's terms are read from the
       synthesized netlist.
     - sign-off's equivalence check (run release-12)
   * - R-7
     - ``preload_waiting`` might not be the request window's preload term of the patched RTL.
     - minor
     - The RTL patch assigns the window's preload term from ``preload_waiting``, which is set when a preload line
       is accepted and cleared at the commit of its entry.
     - sign-off's equivalence check (run release-12)
   * - R-8
     - The edges at which busy and incomplete are set could differ from the interface by one cycle.
     - minor
     - They are the patched RTL's semantics, which the hand netlist reproduces and the bench checks.
     - the patched bench (``test=preload_progress``, ``test=preload_collision``, ``test=preload_reset`` and every
       configuration answer), and the equivalence check
   * - R-9
     - The new flop's D path runs across the configuration unit and the MEB and could miss setup.
     - minor
     - Sized with the other new drivers before the route.
     - run release-12: sign-off's slack check
   * - R-10
     - Timing repair could resize or move start cells, which the frozen goals do not allow.
     - minor
     - Repair puts every resized start cell back at its master unless that brings back a miss.
     - run release-12: the frozen goals, 0 resized and 0 moved
   * - R-11
     - The new clock sink is checked only for its transition, not for skew against its neighbours.
     - minor
     - It takes the leaf of a neighbour, so its insertion delay is that leaf's.
     - run release-12: ``make clock-report`` on the ECO database, the ff hold check, and frozen's clock tree item

ECO 2 review
------------

The repaired rules in the interface, the plan's ECO 2 section, the RTL patch, the gate-level patch
(flow/eco2_logic.json, flow/eco2_patch.py) and the estimate were read by a reader who had no part in them and got
the requirements and those files. It found no fault in the RTL repair or the gate-level patch. Its findings and
their fixes are below. S-1 was rated serious, the others minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A line in M whose tag takes a double upset is lost, and a later core read or store of it goes to the fabric
       as a shared or unique read. A fabric that answers it from memory gives the core the data from before its
       stores without ``core_rsp_error``.
     - serious
     - The interface (Snoops) and the integration notes (What the fabric must do): a read or unique read of a line
       from this cache while the fabric records this cache as its owner means the same loss as a status beat with
       bit 2 set and bit 0 clear, so memory keeps the line poisoned and answers the request with ``fab_rsp_error``,
       which the cache returns to the core as ``core_rsp_error``. The rule asks nothing new of the cache, so it holds
       for releases 1.2, 1.3 and 1.4 alike, and for a line lost in E as well as in M.
     - the interface text; the cache's half, a refill answered with ``fab_rsp_error`` that returns
       ``core_rsp_error`` and installs nothing, is run by ``test=poison_writeback``; the testbench's fabric does not
       apply the rule (S-3)
   * - S-2
     - A clean line whose clean evict is in flight is not present, so a snoop of it next to a bad tag answers
       status 0100, and a fabric that records this cache as the owner would poison a good line.
     - minor
     - The interface (Snoops) lets a clean evict of the line that the fabric takes after such an answer lift the
       poison, since it shows that the line was clean and not under the bad tag.
     - the interface text; the testbench's fabric does not poison lines from snoop answers (S-3)
   * - S-3
     - The testbench's fabric does not keep the fabric's duties for bit 2 of a snoop answer, nor the rule for a read
       or unique read from the cache that it records as the line's owner: it marks a line bad only from a
       write-back's ``fab_req_error``, and answers a line lost under a bad tag from memory.
     - minor
     - None: the bench checks the cache's answers (every data beat's bit 2 against the words planted in its line,
       and a second fetch of a line lost under a bad tag), which do not depend on what the fabric does with them.
     - open, listed in the README
   * - S-4
     - No test expected bit 2 on a data beat served from a write-back in flight, so a cache that cleared it there
       would pass.
     - minor
     - ``test=snoop_tag_poison`` snoops lines whose write-back is held in flight, with a bad word of their own and
       beside a bad tag of the other way.
     - ECO 2's bench patch
   * - S-5
     - The goal of 8 removed cells allows 2 repair buffers, but frozen's except list named exactly the 6 cells, so
       a swept buffer would fail the frozen check inside the goal.
     - minor
     - The except list is written from the patch script's list of swept cells on the start database.
     - sign-off's frozen check on the ECO database
   * - S-6
     - The goal of 765 nets routed again does not bind a change of two gates: in ECO 1 sign-off counted 394 of the
       725 nets that the stage routed again.
     - minor
     - None: the goal bounds the nets that the stage itself routes again, of which the nets into pins of several
       shapes are most, and sign-off's count stays below it.
     - sign-off's goals check on the ECO database
   * - S-7
     - The scan chain that loses the flop, and the new chain list, were not in the hand-off.
     - minor
     - The integration notes give the chain lengths and the list's place in the build.
     - ``make scan-shift`` on the ECO database
   * - S-8
     - The sign-off configuration named a design file, a bench patch and a model patch that had not landed.
     - minor
     - They landed with the bench patch.
     - CI's ECO 2 targets
   * - S-9
     - The Ports table said only "uncorrectable" for status bit 2, and the Errors table stated the data-beat rule a
       second time.
     - minor
     - The Ports table gives both meanings, and the Errors table's snoop rows say on which beat bit 2 is set.
     - the interface text
