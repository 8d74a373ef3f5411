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
simulating the start database's own netlist. The old cones' gates that lose their last load
are swept, together with the antenna diodes on their nets.

The stage (``make eco1``) then runs in sessions with a checkpoint each: the patch with placement and new guides
(flow/eco1_patch.tcl, ``6_patch.odb``), the detailed route with the trunk held and antenna repair
(flow/eco1_route.tcl, ``6_route.odb``), timing rounds on extracted parasitics (flow/eco1.sh with
flow/eco1_repair.tcl, ``6_touch.odb``) and the release's final stage (flow/final.tcl, ``7_final.odb``).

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
     - frozen, equiv and timing passed; goals failed on cells_added and nets_rerouted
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

Not run or open
---------------

Sign-off's layout, deck, power and IR checks were not run on the ECO database, and neither were the own checks other
than those above (clock report, timing statement, view check). The function checks on the patched copy ran (``make
eco1-function``): design, bench 15 of 15, coverage 99.5% of lines and 99.2% of branches, mutants 30 of 30 and 19 of 20
in control, with release 1.2's survivor 97 in the preload skip, which cannot be reached. The four-state run passes on
the patched RTL (``make four-state FOUR_STATE_DESIGN=eco/design.json``). The committed ECO views (``views/eco1``) do
not exist yet, so ``rebuilt`` cannot pass. The goals on cells_added and nets_rerouted stay failed, since they record
the estimate that was made before the stage ran.
