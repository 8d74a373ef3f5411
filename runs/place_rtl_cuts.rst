Placement: long RTL chains cut
==============================

The first complete placement (place-2) missed setup at ss by 1.69 ns, with 1,354 ns of total negative slack. The
worst paths ran 47 to 51 cells deep, all from the MEB's entry states or the lookup's L4 registers into the scrubber's
state, the 256 replacement bits and the request window's ready::

   -2.196     49  u_meb.entry_state[1]$_DFFE_PN0P_/Q -> u_scrub.step_unlock$_DFFE_PN0P_/D
   -2.147     48  u_lookup.l4_recent_way$_DFF_P_/Q -> u_scrub.set[6]$_DFFE_PN0P_/D
   -1.724     50  u_meb.entry_state[1]$_DFFE_PN0P_/Q -> u_lookup.u_window.core_req_ready$_DFF_PN0_/D

The cause was one chain through four units in a single cycle: the MEB's free-entry search decided whether L4 could
commit, L4's request took part in the port-0 arbiter's single encoded choice, and every other grant, the scrubber's
next state, the replacement-bit update and the window's ready waited for that choice. Placement and repair cannot
shorten such a chain, so it was cut in the RTL (4c5aaff): the MEB keeps its first two free entries in flops, the
writers above L4 are granted from their own requests, the scrubber and the replacement bits take registered notices,
and the window's ready is chosen at its flop. Latencies and rates are unchanged, and the bench, coverage and mutant
checks passed again on the new RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at ss (ns)
     - TNS at ss (ns)
     - Hold at ff (ns)
     - Deepest failing path
   * - place-2, before
     - -1.694
     - -1354.6
     - 0.152
     - 51 cells
   * - place-3, after
     - -0.075
     - -1.003
     - 0.147
     - 34 cells

The stage's target was a worst slack no worse than -0.63 ns, which place-3 meets. Its remaining misses are all in
the scrubber's interval timer, whose ``timer + 1 >= interval`` compare is 34 cells deep::

   -0.075     34  u_scrub.timer[0]$_DFF_PN0_/Q -> u_scrub.timer[23]$_DFF_PN0_/D

A down-counter loaded with the interval would remove it. The congestion estimate at the end of place-3 found 212
global-route cells over capacity, all vertical and along the macros' top edges, which the routing stage must clear.
The placement stage took 1,495 s at four threads. Timing here uses the placement estimate of wire parasitics and
ideal clocks, and the SRAM arcs rest on the kit's typical-only model, so every figure is an estimate until the
routed sign-off run.
