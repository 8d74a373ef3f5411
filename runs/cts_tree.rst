Clock tree: from the tree builder's leaves to our own two-level leaves
======================================================================

The clock stage builds the plan's structure by script: two clkbuf_16 carry the clock from the west pin to the middle
of the channel, a balanced binary trunk runs west and east on met3 over eight columns, met4 branches run into the
macro gaps, and every column driver feeds four taps. The trunk, branch and tap nets carry the double-width
``clock_trunk`` rule. Each of the fourteen SRAM clock pins has its own clkbuf_8. The three rounds below differ in
what hangs below the taps. Every figure is on the placement estimate of the design placed at RTL b1517ad (setup at
ss +0.038 ns before the tree), from the stage's own reports and ``scripts/clock_report.tcl`` run one corner per
session. No round was routed.

Round 1 let ``clock_tree_synthesis -clk_nets`` build the leaves below the 36 taps and the 8 gated nets. Registers
landed on the builder's upper-level nets, so the worst register clock-pin slew was 0.217 ns at typical against
sign-off's 150 ps, and SRAM clock pins spread over 1.0 ns at ss. The clock-gate enables missed setup, because each
gate's clock pin sat a gated branch's depth ahead of the registers that launch its enable::

    u_scrub.way$_DFFE_PN0P_/Q -> ...g_data[6]...u_cell/GATE   slack -0.127 (ss)

Round 2 replaced the builder with two levels of our own below every tap: a mid clkbuf_16 over at most eight leaf
buffers within 300 um, and a leaf clkbuf_8 over at most sixteen clock pins within 120 um. Every clock pin came under
150 ps at typical, but each gate's single driver reached mid buffers over 900 x 340 um (0.631 ns at ss, over the
0.4 ns clock-net limit), and the gate enables got worse.

Round 3 puts the gates at tap depth. Each gate is copied once for each pair of its mid buffers within 250 um and
drives them directly, and the copies in the channel get branch drivers of their own. The tree is written out, read
back in a fresh session and balanced there with delay cells, once, before setup repair. Balancing inside the
building session had timed new delay cells about 0.4 ns short.

.. list-table::
   :header-rows: 1

   * - Round (commit)
     - setup WNS at ss (ns)
     - hold at ff (ns)
     - register skew ss / tt / ff (ns)
     - SRAM pin skew at ss (ns)
     - worst tree-net slew at ss (ns)
     - worst clock-pin slew at tt (ns)
     - buffers and delay cells
   * - 1 (bef2344)
     - -0.127
     - +0.013
     - 0.759 / 0.439 / 0.299
     - 1.004
     - 0.326
     - 0.217
     - 1,525
   * - 2 (d32f6f1)
     - -0.294
     - +0.011
     - 0.743 / 0.456 / 0.321
     - 0.131
     - 0.631
     - 0.143
     - 1,433
   * - 3 (42435e5)
     - -0.008
     - +0.016
     - 0.488 / 0.290 / 0.211
     - 0.271
     - 0.339
     - 0.143
     - 1,444

What stays open: the 49 gate copies are clock gates that the RTL does not have, which sign-off's equivalence check
must take as enables. Delay cells placed in the balancing session still read about 0.2 ns slower when timed afresh,
and we have not found why, so group means at ss spread from 4.747 to 5.031 ns. Register skew is 0.488 ns at ss,
above the 0.3 ns we aimed for.

Clock report on routed parasitics
---------------------------------

Up to release 1.1, ``make clock-report`` read every database, the routed final one included, with the placement
estimate of parasitics, so the insertion delay and skew that doc/integration.rst hands over were not the routed ones.
scripts/clock_report.tcl now extracts a routed database (one whose signal nets have wires) at the report's corner with
the kit's OpenRCX rules and cut resistances, as the ECO rounds do, reads that SPEF, then the SDC, and names what it read
in the report's first line; ``CLOCK_PARASITICS=placement`` still asks for the estimate. The bad inputs of
``make clock-report-bad`` (a cut SRAM clock pin, a clock that reaches no register, an unknown corner) still fail it.

Both readings of release 1.1's final database (run release-10's 7_final.odb; placement estimate from the release run's
own report, extracted reading from the new script on the same file), late latency at register clock pins in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Parasitics
     - Min
     - Mean
     - Max
     - Skew
     - SRAM clock pins (min / max)
     - Worst register clock slew
   * - ss
     - placement estimate
     - 4.673
     - 4.918
     - 5.169
     - 0.496
     - 5.229 / 5.629
     - 0.208
   * - ss
     - extracted
     - 4.570
     - 4.913
     - 5.225
     - 0.655
     - 5.166 / 5.676
     - 0.232
   * - tt
     - placement estimate
     - 2.660
     - 2.837
     - 2.985
     - 0.325
     - 3.015 / 3.219
     - 0.136
   * - tt
     - extracted
     - 2.569
     - 2.761
     - 2.946
     - 0.378
     - 2.875 / 3.175
     - 0.143
   * - ff
     - placement estimate
     - 1.829
     - 1.962
     - 2.066
     - 0.237
     - 2.086 / 2.215
     - 0.105
   * - ff
     - extracted
     - 1.711
     - 1.836
     - 1.957
     - 0.246
     - 1.913 / 2.104
     - 0.105

The extracted means are earlier by 0.005 ns at ss, 0.076 ns at tt and 0.126 ns at ff, and the routed spread is wider
at ss: 0.655 ns of register skew against 0.496, and the port registers spread from -0.320 to +0.290 ns around the
mean of early and late latency against -0.204 to +0.234 ns.
Sign-off times the design on its own extraction in every mode, so these figures change no timing result; they change
what the views' users are told about the tree.
