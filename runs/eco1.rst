ECO 1 on release 1.2 (preload progress in the configuration answer)
====================================================================

ECO 1 adds a 5-bit preload status to the answer of every configuration write. The RTL change is eco/rtl.patch. In
the netlist it gives the five flops of ``u_snoop.fab_snprsp_data[4:0]`` a new next-state function and adds one
flop, ``u_config.incomplete``, with an asynchronous reset. The ECO is laid on a copy of release 1.2's routed and
signed-off database (``build/magpie_l2/7_final.odb``), which stays as it is.

Method
------

``make eco1-cones`` runs flow/eco1_cones.py. It simulates the release's synthesized netlist and the patched RTL's
netlist with 16,384 random patterns over the common boundary of register outputs, ports and SRAM outputs, using
the cell functions of the graded slow-corner Liberty view, and compares the next state of every register, clock
gate and macro input and every output. The fan-in cones of the changed registers are then taken from the patched
netlist and cut at every net that the start database already carries: register outputs, ports, and nets whose
signature equals that of a base net that the database holds, with at least 1% ones and 1% zeros, and whose gates
read no register, port or macro output that the patched net does not read. Every cut is checked once more by
simulating the start database's own netlist. Since run eco1-4 a cut also takes the start database's buffered
copies of its net, and each new pin reads the copy that passes nearest its cell. A buffer of an old cone that a new
pin reads this way stays in place. The old cones' gates that lose their last load are swept, together with the
antenna diodes on their nets.

The same script places the new cells. Each first goes to the weighted median of the pins that it reads, the new
cells that it connects and the registers that it feeds. The places are then annealed over those candidate places
with a fixed seed. A net costs its length, and 800 um more when it is longer than its driver can carry at its
largest size within the sizing mark below, since such a net will need a buffer. A start driver is given 120 um
(450 um for a buffer of size 4 or more), a new gate 500 um for an inverter, buffer, 2-input NAND or NOR and the
like, 270 um for a 3-input NAND, a 2-input XOR or an AOI or OAI of two levels, and 150 um for the rest.

The stage (``make eco1``) then runs in sessions with a checkpoint each: the patch with legal places and new guides
(flow/eco1_patch.tcl, ``6_patch.odb``); the sizing of the new drivers on the placement estimate
(flow/eco1_size.tcl, ``6_size.odb``); the detailed route with the trunk held and antenna repair
(flow/eco1_route.tcl, ``6_route.odb``); timing rounds on extracted parasitics that run only where the route
misses (flow/eco1.sh with flow/eco1_repair.tcl, ``6_touch.odb``); and the release's final stage (flow/final.tcl,
``7_final.odb``). The sizing step sizes up each new driver whose net reads over 0.55 ns of slew on the placement
estimate, and hands a net that its largest size still cannot carry to a ``buf_8`` beside it. A start net whose
new loads take it over 0.6 ns gets a ``buf_6`` beside its driver for those loads. Each pass estimates the
parasitics again, since a resized driver's net loses its estimate.

Estimate
--------

The estimate comes from the cone analysis alone (``build/eco1/eco1_cones.json``), before any net was routed. The
patch step had run twice by then. The first run stopped on its own check that the gates it sweeps are those that
the patch lists: it swept three buffers more, since the cone analysis had counted antenna diodes as loads. The
analysis was corrected before the estimate was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - Basis
   * - changed registers
     - 6
     -
     - five ``fab_snprsp_data`` bits and the new flop
   * - cells_added
     - 49
     - 59
     - 48 gates of the cones and the new flop, and up to 10 cells of timing repair
   * - cells_removed
     - 8
     - 8
     - 5 gates of the old next-state functions and 3 buffers before them (29 antenna diodes go with their nets,
       and sign-off does not count diodes)
   * - cells_resized
     - 0
     - 0
     - repair holds every start cell at its master first
   * - cells_moved
     - 0
     - 0
     - every unchanged cell is locked in legalization
   * - nets_rerouted
     - 781
     - 880
     - 647 nets into pins of several shapes (flow/touch.tcl's query on the start database) and 134 nets whose pins
       change, with about 100 for nets that the router lays again beside the new routes

The cones were cut at 67 nets then (20 register outputs, 3 nets of the same name and 44 nets found by signature).
After the first pass of run eco1-1 below, one cut by signature was dropped, and the final cones are cut at 66 nets
with 49 gates and the flop.

Runs
----

Each run starts from the same start database. The detailed router runs on eight threads, every other step on four.
Run release-12 is the release run of release 1.3 (runs/release_1_3.rst), which rebuilt the start database first.

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Setup, flow (ns)
     - Sign-off
     - What it decided
   * - eco1-1, first pass
     - final database, GDS
     - -0.392 after two rounds (the third read -0.574 and was dropped)
     - equiv failed on ``u_snoop.fab_snprsp_data[3]``; frozen failed on 5 resized start cells that moved
     - a cut by signature can be wrong, so cuts must not read more than the patched function
   * - eco1-1, second pass (the database of 02:02)
     - final database, GDS
     - +0.048 after round 2, with 7 pins at up to 1.200 ns of slew (round 3 read -0.027 and was dropped)
     - equiv passed; frozen failed on the goals and on one moved start cell; timing: setup +0.048 ns, hold +0.051
       ns, electrical failed on the 7 pins
     - slew misses on new loads must be read on extracted parasitics
   * - eco1-2
     - round 1 of repair, then stopped
     - +0.027, 18 pins at up to 1.348 ns
     - not run
     - a buffer placed among the new loads leaves the long wire on the start driver
   * - eco1-3
     - final database, GDS, views
     - +0.050, no slew or capacitance miss after two rounds
     - every check but goals passed (cells_added 89, nets_rerouted 1,001); record had no row yet
     - the mean of the pins leaves the long nets on minimum-size gates and start drivers, and repair then buffers
       them one by one
   * - eco1-4
     - detailed route and repair rounds, then dropped
     - -3.811 after the route, 52 pins over the slew limit up to 4.918 ns
     - not run
     - a resized driver's net loses its placement estimate, so the sizing step read the nets as short after its
       first pass; it now estimates again in every pass
   * - eco1-5
     - final database, GDS, views
     - +0.023 after the route, no repair round
     - SIGNOFF FAIL on the goal on cells_added alone (73; nets_rerouted 486, within its goal); every other check
       passed
     - the annealing's result hung on Python's string hashing, so its places did not repeat from one run to the
       next; its sums now run in sorted order
   * - eco1-6
     - final database, GDS, views, the full sign-off run and every own check
     - +0.024 after the route, no repair round
     - SIGNOFF OPEN: 30 passed, goals open on cells_added (73 against 59); every own check passed
     - superseded by run eco1-7
   * - eco1-7
     - final database, GDS, views
     - +0.040 after the route, no repair round
     - equivalence on the sized database before the route: PASS, 6 of 6; the whole run was cut off by a machine
       replacement
     - the new logic as kit cells over the start database's nets (section Run eco1-7)
   * - release-12
     - the same stage from a fresh clone of 208c319, after release 1.2's database was rebuilt
     - +0.040 after the route, no repair round (sign-off +0.04011)
     - SIGNOFF PASS, 32 passed; the release bars pass; every own check passes
     - the ECO database and release 1.3

Tool faults met on the way
--------------------------

The first route of the patch stopped in antenna repair with a segmentation fault:

.. code-block:: text

   [INFO GRT-0012] Found 11 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The patch had removed the 29 diodes of the dead nets (``ANTENNA_4027`` to ``ANTENNA_4035`` among them). Antenna
repair numbers its new diodes on from the first free ``ANTENNA_<n>`` name, so it came to a name in use, could not
create the cell and used the null instance. The patch now only disconnects those diodes, and flow/eco1_fill.tcl
removes them once routing is done.

The first repair held every start cell with dont_touch, which stopped buffering at once:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_snoop.fab_snprsp_data\[3\]$_DFFE_PN0P_/D' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco1_net_44

Repair now runs on every cell as in the touch-up round, and each start cell that it resized is then put back at its
own master unless that brings back a setup, slew or capacitance miss. In run eco1-3 all 23 such cells went back.
insert_buffer also crashed in ``makeNewInstName`` when it was left to name a buffer on a net with one load, so the
stage names its buffers (``eco1_split_*``).

Three more came with the sizing step of run eco1-4. Sized in the patch's own session, after the odb edits, the
first ``read_sdc`` stopped with a segmentation fault in ``sta::Sta::delaysInvalidFromFanin``, so the sizing runs in
a session of its own on ``6_patch.odb``. On the placement estimate, ``insert_buffer`` stopped with ``[ERROR
EST-0104] inconsistent parasitics state``, so the step makes its buffers by odb. And a resized driver's net lost its
estimate, so that the step's second pass read the longest nets as short: the route of run eco1-4
then read 4.92 ns of slew on ``eco1_net_5`` (a ``nor4_4`` across 740 um) where the pass had read nothing over 0.55
ns. Every pass now estimates again.

The first patch of run eco1-6 lost a trunk net's wire in its incremental global route:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_5_1_clock
   Error: eco1_route.tcl, 25 trunk net clock_tap_5_1_clock has no wire

The ECO's sessions that route globally (patch, sizing, repair) now hold the trunk as special wiring around the
global router, as the routing sessions do, and give it back with its own wire before the database is written.

Cause of the miss in the first pass of run eco1-1
-------------------------------------------------

The random simulation matched ``cfg_status[3]`` to ``_00487_``, the next-state net of ``u_config.queue_used[2]``,
with 16,384 uniform patterns and again with patterns biased to 1/8 and 7/8. Sign-off's equivalence check found the
two different, and the cut also brought the path from ``core_req_valid`` (5.0 ns input delay) into the snoop
answer, which missed setup by 0.681 ns after the first round. A cut is now taken only where the database net reads
no register, port or macro output that the patched net does not read. This rule dropped that cut alone, and an
``xor2`` of the patched netlist takes its place.

Slew on the new loads
---------------------

The copied gates are synthesis's minimum sizes, and their nets run up to 400 um from the configuration, MEB and
lookup units to the snoop flops. The routed patch read -19.7 ns of setup with 150 pins over the slew limit, all on
or next to the new nets. Repair on the placement estimate then left nets that extraction still put over 1.0 ns,
since the estimate read them well inside. Each repair round therefore first reads the slew violators on the
extracted parasitics. A start net with new loads gets a buffer next to its driver for those loads, and a new
driver is sized up one step. In run eco1-3 this buffered 14 start nets and sized up 25 new drivers in round 1, and 2
and 2 in round 2. The new flop was among them and went from ``sdfrtp_1`` to ``sdfrtp_2``, which the stage's rule
that flops keep their size does not cover, since the flop is new.

Results of run eco1-3
---------------------

Stage times: cones 26 s, patch 37 s, route 734 s (the checkpoints of run eco1-1's second pass, whose scripts and
inputs are unchanged), timing rounds 2,500 s, final stage 126 s, GDS 9 s, views 275 s. Sign-off's logic checks took 3
minutes
and its timing 11 minutes.

.. list-table:: Sign-off's frozen figures against the estimate
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - eco1-3
   * - cells_added
     - 49
     - 59
     - 89 (failed)
   * - cells_removed
     - 8
     - 8
     - 8
   * - cells_resized
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 781
     - 880
     - 1,001 (failed)

The 89 cells are the 49 copied gates, 34 of them sized up by repair, the flop and 39 buffers: 16 placed by the
stage in front of new loads, 19 by electrical repair and 4 by setup repair. Hold repair added no cell. The 8
removed cells are ``_84641_``, ``_84644_``, ``_84647_``, ``_84648_``, ``_84651_`` (two ``a22o_1`` and three
``o21ai_0``) and the buffers ``place22956``, ``place23885`` and ``place23892``. Antenna repair added 14 diodes and
29 left with the dead nets. Of the start database's fill, 182 cells were displaced; the final stage filled the gaps
again, 83 of them under a displaced cell's name with a narrower master. Sign-off counts neither diodes nor fill.

The estimate missed twice. It allowed 10 cells of repair where the minimum-size cones took 40, and it counted only
the nets whose pins change and the 647 nets into pins of several shapes. The other 220 are the nets of repair's
buffers and sized cells, which each round routed again, and nets that the router laid again beside the new
routes.

The detailed router's totals on the final route, against release 1.2's last touch-up round (trunk nets held in
both): met1 +4,987 um, met2 +4,338 um, met3 +6,730 um, met4 +2,547 um and 1,902 more vias.

.. list-table:: Sign-off's worst slack (ns) in ``func``
   :header-rows: 1

   * - Corner
     - Setup, release 1.2
     - Setup, ECO 1
     - Hold, release 1.2
     - Hold, ECO 1
   * - ss_100C_1v60
     - +0.07171
     - +0.05044
     - +0.28146
     - +0.27971
   * - tt_025C_1v80
     - +3.2653
     - +3.1764
     - +0.10389
     - +0.10539
   * - ff_n40C_1v95
     - +4.2270
     - +4.1806
     - +0.053219
     - +0.052472

The worst setup path at ss now runs from ``u_meb.entry_state[12]`` to ``u_meb.install_check[2]``, and the worst
hold path at ff from ``fab_rsp_data[105]`` into ``u_meb.response_data[105]``. ``shift`` and ``capture`` read as in
release 1.2 (setup +20.717 ns at ss, hold as in ``func``). Electrical, corners, parasitics, constraints, clocks and
SDC pass.

.. list-table:: Checks on the final database
   :header-rows: 1

   * - Check
     - Result
   * - frozen (``--only frozen,equiv``)
     - passed, with the 8 removed cells and the new flop under ``[frozen].except``
   * - equiv
     - passed, 6 of 6 items (functional mode, scan outputs not compared)
   * - trunk layers (scripts/trunk_layers.py)
     - 68 trunk and branch nets, 0 failures, on every round's database and the final one
   * - opens (scripts/route_opens.py)
     - 0 of 61,441 signal nets open
   * - router and antenna checks
     - 0 violations, 0 antenna violations, 0 unrouted nets in every round
   * - scan shift (scripts/scan_shift.py, build/eco1/scan_chains.json)
     - passed: chains of 909, 909, 909, 909, 909, 908, 909 and 908 flops, 7,270 scan flops
   * - GDS (flow/gds.py)
     - 594,356 vias in the DEF and in the GDS, 0 errors

The new flop sits in chain 2 between ``u_meb.g_data[7].data[6]`` and ``u_meb.g_data[1].data[2]``, which made the
chain 213 um longer. It is clocked from ``clock_leaf_channel_5_1_10_clock``, the leaf of its nearest ungated
neighbour, and takes that neighbour's reset and scan enable nets.

A whole sign-off run on run eco1-3's database, with its views copied in for the ``rebuilt`` check, came later: 30
checks passed, layout, decks, power and IR among them, and it failed on the goals (89 cells added, 1,001 nets
rerouted) and on the record, which had no row for magpie_l2_eco1 yet.

Runs eco1-5 and eco1-6
----------------------

Run eco1-4 had shown that the cones' nets must be sized for their wires before they are routed. Runs eco1-5 and
eco1-6 take the cones with the buffered copies of their cut nets, the annealed places and the sizing step of the
Method above, from the same start database. Run eco1-5's annealing summed its costs in Python's set order, which
changes from one process to the next, so its places did not repeat. The sums now run in sorted order, and three runs
of the cone script under different hash seeds wrote the same patch. Run eco1-5 had also been started in run
eco1-4's build folder while run eco1-4's repair rounds still ran there, so its stages from the route on were run
again alone before its sign-off. It reached SIGNOFF FAIL on the goal on cells_added alone (73 cells added, 486 nets
rerouted), with setup +0.0229 ns at ss. Run eco1-6 is the same stage with the sorted sums and the trunk held around
the global router, and its database is the ECO's.

The cone analysis keeps two of the old cones' three buffers, ``place23885`` and ``place23892``, which carry
``u_snoop.data_line[4]`` and ``[1]`` from the data flops to the answer flops, and 27 of the 66 cuts read a buffered
copy of their net. It estimated 50 cells added, 6 removed and 780 nets to route again; the goals stay those written
before the first run. The annealing put 14 nets past their driver's reach. The sizing step then sized up 27 of the
49 gates and the new flop (to ``sdfrtp_4``) and added 23 buffers in four passes. Ten went beside start drivers for
their new loads (``cfg_write`` at 4.26 ns and ``_39838_`` at 2.98 ns, each with the five multiplexers of the answer,
``u_lookup.u_window.preload_waiting`` at 1.71 ns and seven more), and 13 ``buf_8`` took nets that the largest size
of their gate could not carry (``eco1_net_6`` from a ``nor4_4`` at 2.03 ns, ``cfg_status[3]`` from an ``xor2_4`` at
1.30 ns, four of the multiplexers' ``a22oi_4`` outputs and seven more). The step sized two of the start-side buffers
on to ``buf_12``. The routed patch then read +0.024 ns of setup and +0.051 ns of hold on the flow's extraction, with
no slew or capacitance miss (worst slew 0.886 ns), so the timing rounds repaired nothing.

.. list-table:: Sign-off's frozen figures against the estimate
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - eco1-3
     - eco1-6
   * - cells_added
     - 49
     - 59
     - 89
     - 73 (open)
   * - cells_removed
     - 8
     - 8
     - 8
     - 6
   * - cells_resized
     - 0
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 781
     - 880
     - 1,001 (failed)
     - 751

The 73 added cells are the 49 copied gates, the flop and the 23 buffers (13 ``buf_8``, 8 ``buf_6`` and 2
``buf_12``). The gates' final kinds are 7 ``nor3_1``, 5 ``o21ai_0``, 4 each of ``a22oi_4``, ``nor2_2``, ``inv_1``
and ``nor3_2``, 3 each of ``nand2_1``, ``nor2_8`` and ``nor4_4``, and one each of ``a22oi_2``, ``xor2_4``,
``nor3_4``, ``nand2_2``, ``o21ai_1``, ``nor2_1``, ``nor4_2``, ``o311ai_4``, ``nand3_1``, ``nand3_2``, ``nand3b_4``
and ``a21oi_1``. The 6 removed cells are ``_84641_`` and ``_84648_`` (``a22o_1``), ``_84644_``, ``_84647_`` and
``_84651_`` (``o21ai_0``) and the buffer ``place22956``. No start cell was resized or moved, and no hold cell was
added. Antenna repair added 27 diodes in the route (23 and 4 in two rounds), and the 11 diodes of the dead nets went
with them, so the database holds 5,516 against the start's 5,500. Of the start database's fill, 161 cells were
displaced, and the final stage filled the gaps. The detailed router's totals on the route, against release 1.2's
last touch-up round (trunk nets held in both): met1 +3,246 um, met2 +3,277 um, met3 +3,918 um, met4 +2,550 um and
1,529 more vias. Sign-off reads 4,405,910 um of wire in all, against 4,392,920 um for release 1.2.

.. list-table:: Sign-off's worst slack (ns), release 1.2 (run release-11) against ECO 1 (run eco1-6)
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.2
     - Setup, ECO 1
     - Hold, release 1.2
     - Hold, ECO 1
   * - ``func``, ss_100C_1v60
     - +0.0717
     - +0.0245
     - +0.2815
     - +0.2856
   * - ``func``, tt_025C_1v80
     - +3.2653
     - +3.2604
     - +0.1039
     - +0.1048
   * - ``func``, ff_n40C_1v95
     - +4.2270
     - +4.2216
     - +0.0532
     - +0.0517
   * - ``shift``, ss_100C_1v60
     - +20.7160
     - +20.7160
     - +0.2815
     - +0.2856
   * - ``shift``, tt_025C_1v80
     - +22.4150
     - +22.4150
     - +0.1039
     - +0.1048
   * - ``shift``, ff_n40C_1v95
     - +23.0620
     - +23.0619
     - +0.0532
     - +0.0517
   * - ``capture``, ss_100C_1v60
     - +20.7160
     - +20.7160
     - +0.2815
     - +0.2856
   * - ``capture``, tt_025C_1v80
     - +22.4150
     - +22.4150
     - +0.1039
     - +0.1048
   * - ``capture``, ff_n40C_1v95
     - +23.0620
     - +23.0619
     - +0.0532
     - +0.0517

The worst setup path at ss now runs from ``u_scrub.way`` to the enable of a clock gate of ``u_meb.g_data[2]``, a
path that the patch does not touch but whose nets lie among the rerouted ones, and the worst hold path at ff from
``u_meb.g_data[1].data[120]`` into ``u_snoop.data_line[121]``. The five answer flops read 1.21 to 2.16 ns of setup
at ss on the flow's extraction, and the new flop 3.66 ns.

.. list-table:: Checks on run eco1-6's database
   :header-rows: 1

   * - Check
     - Result
   * - sign-off (``signoff run signoff/magpie_l2_eco1.toml --record``)
     - SIGNOFF OPEN: 30 passed, goals open on cells_added (signoff/pending), levels, faults and record N/A (the run
       wrote the record's rows in runs/signoff.csv)
   * - frozen
     - ports, pins, pin order, outline, clock tree and placement: 0 changes outside the except list; no except name
       unmatched
   * - equiv, rtl
     - passed, 6 of 6 items each
   * - slack, electrical
     - passed, 66 and 28 items: no pin over its slew, capacitance or fanout limit in any mode at any corner
   * - IR
     - 0.061% on VPWR, 0.058% on VGND at 141.24 mW
   * - DRC, LVS, antenna, routing
     - passed
   * - coverage, mutants (patched bench)
     - 99.524% of lines, 99.248% of branches; 30 of 30, and 19 of 20 in control with survivor 97
   * - scan shift (``make scan-shift``)
     - passed: chains of 909, 909, 909, 909, 909, 908, 909 and 908 flops, 7,270 scan flops
   * - clock report (``make clock-report``)
     - register skew 0.630 ns at ss (release 1.2: 0.622), 7,272 registers; clock slew at register pins 0.218 ns at
       ss and 0.136 ns at tt
   * - trunk layers (``make trunk-layers``)
     - 68 trunk and branch nets, 0 failures
   * - route opens (``make route-opens``)
     - 0 of 61,427 signal nets open
   * - four-state (``make four-state``, patched RTL)
     - passed, 0 unknown outputs in 1,422 cycles
   * - timing statement (``make timing-statement``)
     - timing met in every mode at every corner, 0 failing transition items
   * - view check (``make check-views``)
     - every view item passed; the LEF is byte for byte release 1.2's
   * - GDS (flow/gds.py)
     - 593,983 vias in the DEF and in the GDS, 0 errors

The stage's times: cones 25 s, patch 33 s, sizing 69 s, route 1,119 s, timing rounds 161 s (extraction and the
check only), final stage 121 s, GDS 8 s and views 222 s. Sign-off took about 20 minutes on eight threads, most of it
in DRC (1,123 s). The new flop sits in chain 2 between ``u_meb.g_data[7].data[0]`` and ``u_meb.g_data[6].data[0]``,
which made the chain 325 um longer, and is clocked from ``clock_leaf_channel_5_1_8_clock``, the leaf of its nearest
ungated neighbour ``u_meb.install_error``, with that neighbour's reset and scan enable nets.

A second build of the stage, from the patched copy's synthesis on, in another folder of the same build tree
(``make eco1 eco1-gds ECO1=build/eco1_r``) gave the same SHA-256 for the synthesized netlist, the patch, the sizing
and route checkpoints, the final database and the GDS.

SHA-256 of the ECO's files: GDS ``6e93b4080aa3131e1e6b44eec6050ecff282b59818cf42436d3243059cbfc05a``, final
database ``9f7313cc6cb1972a91999c4401ed612982a26a47d614d3063423f495769b96f3``, the patched synthesis
(``files.synth``) ``af7f8103d0912213e5da4d8b44eb91c9b31ccc7c8656e75599311b0a22c8d6be`` and the final netlist
written with the views ``0d83d8f45fa3393edccc699658fd41c83175784779564da3ad233d5b61f15ecd``.

Run eco1-6's layout pictures were replaced by run eco1-7's (section Release run).

Run eco1-7: the new logic as kit cells
--------------------------------------

Runs eco1-3 to eco1-6 missed the goal on cells_added because of what the copied cones held, not where they were
placed. The patched synthesis builds busy and the count from its own push decode and a 3-bit adder, and selects
each answer bit with a multiplexer on stage 3 and the configuration opcode. Few of those nets could be cut at a start
net: the push, the adder's carries and the selects are rare signatures, with fewer than 1% ones over the random
patterns, below the share that a cut by signature must show, so the cones rebuilt what the queue already computes.
And the multiplexers sat at the answer flops while the status bits came from the configuration unit, the MEB and the
request window, so their nets crossed 400 to 1,000 um and needed buffers (Why runs eco1-3 to eco1-6 missed the goal
on cells_added, below).

From run eco1-7 the new logic is written by hand as kit cells over the start database's nets, in flow/eco1_logic.v: 30
gates and the new flop. Each answer bit keeps its old next-state logic and gains one ``a21o`` that ORs ``cfg_write``
AND its progress bit into the old next-state net, since ``cfg_write`` is stage 3 with the configuration opcode and
stage 3 clears the answer's hold term. Busy reads the queue's own push and its preload decode, ``pre_desc_valid``, the
request window's ``preload_waiting`` and a NOR tree over the MEB's preload term; the count adds the push to
``queue_used`` with an ``xor2``, two ``xnor2``, a ``nand2`` and a ``nand3``; and the incomplete flop's input reads the
lookup's and the MEB's events through the same start nets that the patched synthesis's cones had been cut at in run
eco1-6. Every identity holds for every value of the registers, not only in reachable states, so no old gate loses a
load and none is swept.

``make eco1-cones`` reads the netlist with ``--logic``. The cone script refuses a cell that drives a net that does
not begin with ``eco1_`` or that the start database already has, a net read that the start database lacks, a cell
named as a net or as a start cell (the equivalence check's reader refuses such names), and a set of registers other
than the changed ones. It then simulates each changed register's next state in the start netlist with the hand
cells added and in the patched synthesis, over 16,384 random patterns with every register output free, and stops on
the first difference. The check fails on a bad input: with the ``xnor2`` of status bit 2 turned into an ``xor2``,
it reported the next state of ``u_snoop.fab_snprsp_data[2]`` different in 1,040 of 16,384 patterns and exited 1.
The random patterns seldom raise the push, which needs the opcode, the offset and a count other than 0 at once, so
the simulation screens the netlist and sign-off's equivalence check proves it. Sign-off's equivalence check ran on
the sized database (``6_size.odb``) before the route, in a configuration of its own that differed from
signoff/magpie_l2_eco1.toml only in the database: PASS, 6 of 6 items, in 19 s (method review R-4).

The cone script estimated 31 cells added (30 gates and the flop), 45 cuts at start nets, no gate removed and 725
nets to route again. The goals stay those written before the first run (59, 8, 0, 0 and 880). The annealing put 10
nets past their driver's reach. The sizing step then took 12 steps and added 13 buffers (``eco1_split_0`` to
``_12``): 8 ``buf_6`` beside start drivers for their new loads (``cfg_write``, ``preload_waiting``, ``_26086_``,
``pre_desc_valid``, ``_26013_``, ``queue_used[0]`` and ``[1]``, and ``net21781``, a buffered copy of the push), and
5 ``buf_8`` on nets that their gate could not carry at its largest size (status bits 1 to 3, the incomplete flop's
output and the MEB's preload term).

The new flop sits in chain 2 between ``u_meb.g_data[7].data[0]`` and ``u_meb.g_data[6].data[0]``, which made the
chain 331.8 um longer, and is clocked from ``clock_leaf_channel_5_1_5_clock``, the leaf of its nearest ungated
neighbour, with that neighbour's reset net (``net23190``) and scan enable (``net28296``). The chains hold 909, 909,
909, 909, 909, 908, 909 and 908 flops.

In the project's build folder the route took 669 s with 0 router violations, 0 antenna violations and 0 unrouted
nets, 5,509 diodes in the database against the start's 5,500, 0 of 68 trunk nets failing and 0 of 61,404 nets open.
The touch-up stage read +0.040 ns of setup and +0.051 ns of hold on the flow's extraction with a worst slew of
0.900 ns, so it repaired nothing, and the final stage (114 s) filled 96 displaced fill cells' gaps. The 44 added
cells are the 30 gates, the flop at ``sdfrtp_4`` and the 13 buffers; by final kind, 8 ``buf_6``, 7 ``nor3_1``, 5
``buf_8``, 5 ``a21o_1``, 3 ``nor3_2``, 2 each of ``xnor2_4``, ``nand2_1`` and ``inv_1``, and one each of
``xor2_4``, ``sdfrtp_4``, ``o311ai_4``, ``o21ai_0``, ``nor4_2``, ``nor3_4``, ``nor2_1``, ``nand3_1``, ``nand2_8``
and ``a21oi_1``. No start cell was removed. That folder's views were copied into ``views/eco1/``. Its sign-off run
and own checks had started when the machine was replaced, and their results were lost; they are not counted here.
The release run (run release-12, below) built the same stage again from a fresh clone and signed it off.

Why runs eco1-3 to eco1-6 missed the goal on cells_added
--------------------------------------------------------

The goal of 59 added cells left 10 cells for timing repair and rested on the cone analysis alone, which knows no
wire. The copied cones read four units that lie far apart: the configuration registers (about x = 1,540 um), the
MEB (1,780 to 2,200 um), the request window's ``preload_waiting`` (1,133 um) and the snoop pipeline's packet decode
(2,240 to 2,640 um), and they ended at the answer flops (2,270 to 2,380 um, y = 900 to 1,160 um) and beside the
``data_line`` flops (1,790 to 1,950 um). At least eight of their nets had to cross 400 to 1,000 um: the four status
bits and the new flop's output on their way to the answer's multiplexers, the two snoop selects that those five
multiplexers shared, and the preload window bit. At the slow corner with the end-of-life derate, the largest NOR4
carried 740 um at 2.87 ns of slew on the placement estimate and 4.92 ns extracted (run eco1-4), and an AOI22 at its
largest size carries about 300 um within the sizing mark, so most of those crossings needed a buffer whatever the
placement.

Three placements were tried on the same cones: the mean of the pins (run eco1-3, 39 buffers after two repair
rounds), the medians with the sizing step (run eco1-4, its sizing broken as described above) and the annealed
places with the sizing step (runs eco1-5 and eco1-6, 23 buffers, no repair round). The annealing's own estimate put
14 nets past their driver's reach before any sizing, against the goal's allowance of 9 buffers. The goal was not
loosened; signoff/pending listed the miss with its figure until run eco1-7 changed what is placed. Its hand netlist
needs no multiplexer at the answer flops, since each ``a21o`` there ORs its term into the old next-state net, and it
builds no push or adder of its own, so it takes 31 cells before sizing where the copied cones took 50, and 13
buffers where they took 23.

Release run (run release-12)
----------------------------

Run release-12 is ``make signoff`` in a fresh clone of commit 208c319 with an empty build folder and an empty home
folder (runs/release_1_3.rst). It rebuilt release 1.2's final database with run release-11's SHA-256
(2305e1e6...4b84), applied the ECO stage to it from 15:22 to 15:49 UTC beside the base's sign-off run, and signed
the ECO design off. Every stage of the ECO wrote what run eco1-7 had written: the same 31 cells and 45 cuts, 10 nets
past their driver's reach, the same 12 sizing steps and 13 buffers, the same flop place, chain and leaf, and the
same route figures, and its LEF and three Liberty views are byte for byte the ones committed in ``views/eco1/`` from
run eco1-7 (``cmp``). Every figure in this section is run release-12's.

.. list-table:: Sign-off's frozen figures against the estimate
   :header-rows: 1

   * - Figure
     - Estimate (before the first run)
     - Estimate of the cone script, run eco1-7
     - Goal (max)
     - Run release-12
   * - cells_added
     - 49
     - 31
     - 59
     - 44
   * - cells_removed
     - 8
     - 0
     - 8
     - 0
   * - cells_resized
     - 0
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 781
     - 725
     - 880
     - 394

The 44 added cells are the 30 gates, the flop and the 13 buffers, by final kind: 8 ``buf_6``, 7 ``nor3_1``, 5
``buf_8``, 5 ``a21o_1``, 3 ``nor3_2``, 2 each of ``xnor2_4``, ``nand2_1`` and ``inv_1``, and one each of
``xor2_4``, ``sdfrtp_4``, ``o311ai_4``, ``o21ai_0``, ``nor4_2``, ``nor3_4``, ``nor2_1``, ``nand3_1``, ``nand2_8``
and ``a21oi_1``. No cell was removed, and no start cell was resized or moved. No hold cell was added, since the
timing round found no miss. Antenna repair in the route added 9 diodes (5,509 in the database against the start's
5,500), and none sits on a trunk net. Of the start database's 321,286 fill cells, 96 were displaced, and the final
stage filled their gaps. The stage's script counted 725 nets to route again before sizing and 701 after it;
sign-off's frozen check counts 394 nets whose routes differ from the start database's, since the router kept the
wires of most nets into pins of several shapes as they were.

Wire by layer, sign-off's count on the final database against release 1.2's (run release-11, equal in run
release-12): met1 1,657,228 um (+2,681), met2 1,204,290 um (+2,206), met3 1,268,139 um (+3,407), met4 273,367 um
(+1,810), 4,403,023 um in all (+10,103), and 527,472 vias (+789).

The stage's times: synthesis of the patched copy 58 s, start 14 s, cones 29 s, patch 43 s, sizing 85 s, route 743
s, timing round 186 s (extraction and the check only), final stage 125 s, GDS 9 s and views 262 s; 27 minutes in
all, beside the base's sign-off run. The ECO's sign-off run took 1,388 s on eight threads, most of it in DRC.

.. list-table:: Sign-off's worst slack (ns), release 1.2 (run release-11) against ECO 1 (run release-12)
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.2
     - Setup, ECO 1
     - Hold, release 1.2
     - Hold, ECO 1
   * - ``func``, ss_100C_1v60
     - +0.0717
     - +0.0401
     - +0.2815
     - +0.2806
   * - ``func``, tt_025C_1v80
     - +3.2653
     - +3.1864
     - +0.1039
     - +0.1048
   * - ``func``, ff_n40C_1v95
     - +4.2270
     - +4.1968
     - +0.0532
     - +0.0511
   * - ``shift``, ss_100C_1v60
     - +20.716
     - +20.715
     - +0.2815
     - +0.2806
   * - ``shift``, tt_025C_1v80
     - +22.415
     - +22.414
     - +0.1039
     - +0.1048
   * - ``shift``, ff_n40C_1v95
     - +23.062
     - +23.061
     - +0.0532
     - +0.0511
   * - ``capture``, ss_100C_1v60
     - +20.716
     - +20.715
     - +0.2815
     - +0.2806
   * - ``capture``, tt_025C_1v80
     - +22.415
     - +22.414
     - +0.1039
     - +0.1048
   * - ``capture``, ff_n40C_1v95
     - +23.062
     - +23.061
     - +0.0532
     - +0.0511

The worst setup path in ``func`` at ss is release 1.2's, from ``u_scrub.way`` to the enable of the clock gate of MEB
data entry 2, a path that the patch does not touch but whose nets lie among the rerouted ones. At tt and ff the
worst setup path is now the ECO's own: ``fab_snprsp_ready`` into ``u_snoop.fab_snprsp_data[0]``, through the
answer's hold logic and the new ``a21o`` (+3.186 ns at tt, +4.197 ns at ff). The worst hold path at ff runs from
``u_meb.g_data[1].data[120]`` into the scan input of ``u_snoop.data_line[121]``, and at ss from ``fab_snprsp_ready``
into ``u_snoop.fab_snprsp_valid``, as in release 1.2. The flow's last reading before the final stage was +0.040 ns
of setup and +0.051 ns of hold, with a worst slew of 0.900 ns.

.. list-table:: Checks on run release-12's ECO database
   :header-rows: 1

   * - Check
     - Result
   * - sign-off (``make eco1-signoff-run``)
     - SIGNOFF PASS magpie_l2_eco1: 32 passed, levels and faults N/A
   * - release bars (``signoff run signoff/magpie_l2_eco1.toml --release -j 7``, out folder of its own)
     - SIGNOFF PASS, 32 passed, marked as a release run
   * - frozen
     - ports, pins, pin order, outline, clock tree (one change, the new flop's sink, which except allows) and
       placement: 0 changes outside the except list; no except name unmatched
   * - goals
     - 9 of 9: cells added 44 (59), removed 0 (8), resized 0 (0), moved 0 (0), nets rerouted 394 (880), and the
       bench and area goals
   * - equiv, rtl
     - passed, 6 of 6 items each: 442 outputs, 7,272 registers' next states, clocks and resets, 409 macro inputs
   * - slack, electrical
     - passed, 66 and 28 items: no pin over its slew, capacitance or fanout limit in any mode at any corner
   * - IR
     - 0.061% on VPWR, 0.058% on VGND at 141.23 mW
   * - DRC, LVS, antenna, routing
     - passed; 0 of 61,515 signal nets open in sign-off's count
   * - bench, coverage, mutants (patched bench)
     - 15 of 15 runs; 99.524% of lines, 99.248% of branches; 30 of 30, and 19 of 20 in control with release 1.2's
       survivor 97 in the preload skip, which cannot be reached
   * - record
     - 21 of 21 figures within 2% of runs/signoff.csv, whose ECO row then came from run eco1-6
   * - scan shift (``make scan-shift``)
     - passed: chains of 909, 909, 909, 909, 909, 908, 909 and 908 flops, 7,270 scan flops, 0 mismatches
   * - clock report (``make clock-report``)
     - register skew 0.626 ns at ss, 0.357 ns at tt, 0.231 ns at ff over 7,272 registers (release 1.2: 0.622 ns at
       ss); clock slew at register pins 0.218 ns at ss and 0.136 ns at tt
   * - trunk layers (``make trunk-layers``)
     - 68 trunk and branch nets, 0 failures, root net with 12.9 um of met3
   * - route opens (``make route-opens``)
     - 0 of 61,404 signal nets open, 0 undecided
   * - four-state (``make four-state``, patched RTL)
     - passed, 0 unknown outputs in 1,422 cycles
   * - timing statement (``make timing-statement``)
     - timing met in every mode at every corner under the aging derate, 0 failing transition items
   * - view check (``make check-views``)
     - every view item passed; the LEF is byte for byte release 1.2's
   * - GDS (flow/gds.py)
     - 593,243 vias in the DEF and in the GDS, 0 errors

The new flop sits in chain 2 between ``u_meb.g_data[7].data[0]`` and ``u_meb.g_data[6].data[0]``, 331.8 um more of
chain, clocked from ``clock_leaf_channel_5_1_5_clock`` with reset ``net23190`` and scan enable ``net28296``.

SHA-256 of the ECO's files in run release-12:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco1/7_final.gds`` (and its copy ``build/eco1/views/magpie_l2.gds``)
     - a36543ea793c6b2a2d4e826e584f8e36fafecafb37aa30b3c7710cf989bfaa5c
   * - ``build/eco1/views/magpie_l2.v`` (the final netlist)
     - 2274bbde39da60b7251ed678a5c676de6c11361057d4191134f9bf5cadd8d9d5
   * - ``build/eco1/7_final.odb``
     - db8d2a71937988889b22846142faccfff32f9c2b56ae3e5d179bfdf8f108f89a
   * - ``build/eco1/1_synth.v`` (the patched synthesis, ``files.synth``)
     - af7f8103d0912213e5da4d8b44eb91c9b31ccc7c8656e75599311b0a22c8d6be
   * - ``build/eco1/6_size.odb``
     - 14d062991ef882705433edbc29cc8ab7feec3ec86f83a5ef773fa66991c7f802
   * - ``build/eco1/6_route.odb``
     - 5ed905730c1f1b38443c904d3fc835c282617e22145a029a123d6dd6e4a8a202

The patched synthesis has the same SHA-256 as in run eco1-6. Run eco1-7's own checksums were not taken before its
build folder was lost, so its database is compared with run release-12's through the equal views and figures only.

.. figure:: eco1_detail.png

   The ECO's area on run eco1-7's final database: the 44 new cells highlighted and the nets that they drive drawn,
   signal wires and fill hidden (``make eco1-image``; runs/eco1_final.png shows the whole block).

Not run or open
---------------

- The cone script's random simulation seldom raises the push, so it screens the hand netlist and does not prove
  it; sign-off's equivalence check is the proof, on the sized database before the route and on the final database.
- The cone script's check was seen to fail on one bad netlist (the ``xor2`` for the ``xnor2`` of status bit 2). A
  wrong net of the start database that the patched synthesis also reads under another name was not tried.
- The placement's reach figures are rough: they come from one ``nor4_4`` net and the sizing step's own passes, and
  the annealing's cost is not checked against the router beyond these runs.
- The race of a preload line against a lock-range miss to the other way of its set still has no directed run, and a
  preload line skipped because both ways of its set are locked cannot be set up from the ports.
- Run eco1-7's own sign-off run and own checks were lost with the machine; its figures in this record are the
  flow's logs of that run, and run release-12 gives the sign-off figures.
- DRC and LVS treat the SRAMs as black boxes, and DRC checks no density, as in release 1.2.
