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
