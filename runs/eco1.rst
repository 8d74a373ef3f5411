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
signature equals that of a base net that the database holds, with at least 1% ones and 1% zeros. Every cut is
checked once more by simulating the start database's own netlist. The old cones' gates that lose their last load
are swept, together with the antenna diodes on their nets.

The stage (``make eco1``) then runs in sessions with a checkpoint each: the patch with placement and new guides
(flow/eco1_patch.tcl, ``6_patch.odb``), the detailed route with the trunk held and antenna repair
(flow/eco1_route.tcl, ``6_route.odb``), timing rounds on extracted parasitics (flow/eco1.sh with
flow/eco1_repair.tcl, ``6_touch.odb``) and the release's final stage (flow/final.tcl, ``7_final.odb``).

Estimate
--------

The estimate comes from the cone analysis alone (``build/eco1/eco1_cones.json``), before the stage routed
anything.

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

The cones are cut at 67 nets (20 register outputs, 3 nets of the same name and 44 nets found by signature).

Run eco1-1
----------

Run eco1-1 ran the stage twice in this build folder on release-11's final database. The first pass placed the new
gates at the mean of their pins and repaired with the start cells held at their masters. The second, with the
patch and route as above, took 36 s for the patch, 734 s for the detailed route and 4,338 s for three repair rounds,
then 119 s for the final stage and 8 s for the GDS.

The patch added 50 cells, swept 8 gates and disconnected 29 antenna diodes, lifted the start database's fill, and
marked 773 nets to route again (127 with changed pins and 647 into pins of several shapes). The new flop joined
chain 2 between ``u_meb.g_data[7].data[6]`` and ``u_meb.g_data[1].data[2]``, 213.4 um longer, so the chains hold
909 or 908 flops. The detailed route ended with 0 router and 0 antenna violations, 5,508 diodes, and 0 trunk-net
pins moved. Its extraction then read a setup miss that the new gates caused:

.. code-block:: text

   6_route.odb: setup WNS -19.718 ns, TNS -173.733 ns, hold WNS 0.052 ns, 150 slew and 28 capacitance violations
   6_touch_1.odb: setup WNS 0.044 ns, TNS 0.000 ns, hold WNS 0.052 ns, 9 slew and 0 capacitance violations
   6_touch_2.odb: setup WNS 0.048 ns, TNS 0.000 ns, hold WNS 0.051 ns, 7 slew and 0 capacitance violations
   6_touch_3.odb: setup WNS -0.027 ns, TNS -0.027 ns, hold WNS 0.052 ns, 7 slew and 0 capacitance violations
   setup went from 0.048 to -0.027 ns in round 3; 6_touch_2.odb goes on
   fill restored: 321083 cells, 203 displaced

The worst slew on the database kept is 1.200 ns against the 1.0 ns limit, on nets of existing drivers that now also
feed a new gate far away (``_57739_``, ``_41893_``) and on new nets (``eco1_gate_40``). Each round's repair read no
slew violation on its placement estimate, and the route after it brought them back.

Sign-off's frozen check on the database of 02:02 (``signoff run signoff/magpie_l2_eco1.toml --only frozen``) failed,
and its figures miss every goal but one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - Run eco1-1
   * - cells_added
     - 49
     - 59
     - 102
   * - cells_removed
     - 8
     - 8
     - 8
   * - cells_resized
     - 0
     - 0
     - 2
   * - cells_moved
     - 0
     - 0
     - 1
   * - nets_rerouted
     - 781
     - 880
     - 992

.. code-block:: text

   fail clock_tree: 1 changes: u_config.incomplete$_DFFE_PN0P_ (added)
   fail placement: 9 changes: _84116_ (was 2271.94 1142.4 R0, is 2274.24 1139.68 MX), _84641_ (removed), ...

The clock-tree item is the new flop, which the [frozen] table's except must name, and the placement item names the
8 swept gates and one start cell that legalization moved. The except list was not filled, since the run did not
reach a database worth signing off.

Cause
~~~~~

The cone copy was checked only by simulating its cuts on the start database's netlist, since the equivalence check was
not run. Its placement is the cause of the misses. A new gate is placed at the mean of the
pins that it reads and drives, so a gate between a far cut net and its flop lands in the middle and makes two long
wires, both driven by a minimum-size cell. On the worst path of round 2 the release's net ``_00487_`` leaves a
bufinv_8 at x = 1,529 um, and the new a22oi and o21ai that now feed ``fab_snprsp_data[3]`` stand at x = 2,025 and
2,213 um, with two wire buffers between them and the flop at x = 2,271 um. In release 1.2 these five endpoints had
1.17 to 1.64 ns of slack at ss. The next attempt places each new gate that replaces a swept gate on the swept gate's
own site, next to its flop, lets the existing strong driver carry the long wire, sizes the new gates rather than the
start cells, and repairs slew with a margin so that the reroute does not bring the violations back.

Not run
~~~~~~~

On run eco1-1's database nothing of sign-off was run but the frozen check: no equivalence, timing, electrical,
layout or deck check, and no views. The own checks (scan shift, clock report, trunk layers, route opens, timing
statement, view check) were not run on it either. The function checks on the patched copy did run (``make
eco1-function``): design, bench 15 of 15, coverage 99.5% of lines and 99.2% of branches, mutants 30 of 30 and 19 of
20 in control, with release 1.2's survivor 97 in the preload skip, which cannot be reached. The four-state run
passes on the patched RTL (``make four-state FOUR_STATE_DESIGN=eco/design.json``).
