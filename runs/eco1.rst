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
     - the ECO database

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

.. figure:: eco1_detail.png

   The ECO's area on run eco1-6's final database: the new cells highlighted and the nets that they drive drawn,
   signal wires and fill hidden (``make eco1-image``; runs/eco1_final.png shows the whole block).

Why cells_added stays over its goal
-----------------------------------

The goal of 59 added cells left 10 cells for timing repair and rested on the cone analysis alone, which knows no
wire. The new logic reads four units that lie far apart: the configuration registers (about x = 1,540 um), the MEB
(1,780 to 2,200 um), the request window's ``preload_waiting`` (1,133 um) and the snoop pipeline's packet decode
(2,240 to 2,640 um), and it ends at the answer flops (2,270 to 2,380 um, y = 900 to 1,160 um) and beside the
``data_line`` flops (1,790 to 1,950 um). At least eight of its nets must cross 400 to 1,000 um: the four status bits
and the new flop's output on their way to the answer's multiplexers, the two snoop selects that those five
multiplexers share, and the preload window bit. At the slow corner with the end-of-life derate, the largest NOR4
carried 740 um at 2.87 ns of slew on the placement estimate and 4.92 ns extracted (run eco1-4),
and an AOI22 at its largest size carries about 300 um within the sizing mark, so most of those crossings need a
buffer whatever the placement. The release's own design needed five buffers for the old data path alone, and two of
them are reused now.

Three placements were tried on the same cones: the mean of the pins (run eco1-3, 39 buffers after two repair
rounds), the medians with the sizing step (run eco1-4, its sizing broken as described above) and the annealed
places with the sizing step (runs eco1-5 and eco1-6, 23 buffers, no repair round). The annealing's own estimate put
14 nets past their driver's reach before any sizing, against the goal's allowance of 9 buffers. Goals are not
loosened after the run, so the miss stays listed in signoff/pending with its figure.

Not run or open
---------------

Run eco1-6 was built and signed off in the project's own build folder, from run release-11's final database
(SHA-256 2305e1e6...4b84), not by a release run from a fresh clone; ``make signoff`` chains the same stages. Its
sign-off reads SIGNOFF OPEN, with the goal on cells_added listed in signoff/pending. The lock check passed in the
project's checkout. The function checks on the patched copy also run in CI (``make eco1-function``): design, bench
15 of 15, coverage 99.5% of lines and 99.2% of branches, mutants 30 of 30 and 19 of 20 in control, with release
1.2's survivor 97 in the preload skip, which cannot be reached. The placement's reach figures are rough: they come
from one ``nor4_4`` net and the sizing step's own passes, and the annealing's cost is not checked against the
router beyond this run. The race of a preload line against a lock-range miss to the other way of its set still has
no directed run.
