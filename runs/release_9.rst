Run release-9
=============

Run release-9 is ``make signoff`` from an empty build folder at commit 1f1fad3, in the main checkout with the build
folder on a local cache disk, from 13:36 to 17:54 UTC (the flow to GDS until 17:25, then sign-off and the own
checks). Its flow is run release-8's: the three trunk changes of run release-7 and the touch-up stage's diode pass.
It is the clean run that runs release-7 and release-8 together stood in for: every stage ran in this run, none was
taken from an earlier build folder.

For about two and a half hours a trial run of the trunk layers (runs/closure_trunk.rst, sixth attempt) ran beside
it at lower priority; both detailed routes ran at the same time. Stage times below include that load.

Every stage gave the figures of the earlier runs of this flow: synthesis to the ECO round those of run release-7,
the touch-up round and the final database those of run release-8. The flow's own extraction, the diode count, the
fill count and the design area match to the last digit.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, power grid
     - 60, 8, 9
     - same netlist and grid as release-7
   * - placement
     - 909
     - the same database as the trial run beside it (same checksum)
   * - clock tree
     - 128
     - 68 trunk nets with the double-width rule at single spacing
   * - global route
     - 1,271
     - no overflow; three repair passes: -0.472, -0.094, -0.133 ns of setup at ss (release-7: the same)
   * - antenna repair, own session
     - 203
     -
   * - detailed route
     - 4,063
     - 0 router violations, 0 antenna violations, 0 unrouted nets; extraction: setup -0.217 ns, TNS -0.827 ns,
       hold +0.037 ns, 3 slew pins (release-7: the same)
   * - ECO round
     - 4,851
     - setup -0.093 ns, TNS -0.150 ns, hold +0.049 ns, no slew or capacitance pin (release-7: the same)
   * - touch-up
     - 2,082
     - round 1: three post-route repair rounds left the reset pin of ``u_tag_ram0.p1_rdata[27]`` broken, and the
       diode pass placed ``ANTENNA_SIDE_east_0`` at (1851.04, 35.36) um and cleared it (0 antenna and 0 router
       violations, 0 unrouted nets); extraction: setup +0.136 ns, TNS 0, hold +0.052 ns, no slew or capacitance
       violation, so the rounds ended after round 1 (release-8: the same)
   * - final, GDS
     - 170, 17
     - 321,087 fill cells, design area 2,439,210 um2 (50%)
   * - sign-off
     - 1,529
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 200
     - scan shift, clock report, route opens, four-state, utilization and timing statement passed; trunk layers
       failed

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 454 s
   PASS  slack        45 of 45 items passed, 455 s
   PASS  antenna      1 of 1 items passed, 474 s
   PASS  rtl          6 of 6 items passed, 738 s
   PASS  lvs          11 of 11 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 22 checks passed as well (design, size, structure, equiv, crossings, bench, placement, coverage, grid,
parasitics, corners, power, gatesim, routing, macros, ir, constrained, clocks, exceptions, sdc, mutants, goals). The
record check compares with runs/signoff.csv, which holds run release-8's figures; every figure of this run equals
them (setup 0.13642 ns, hold 0.023009 ns, wire length 4.3754e+06 um, 3,836 excepted endpoints, 141.22 mW). The
layout picture written from this run's final database (``make final-image``) is byte for byte the one of run
release-8.

Timing by mode and corner (``make timing-statement`` on the sign-off report):

.. code-block:: text

   Timing statement from build/signoff/magpie_l2/report.json (signoff 1.6d, verdict PASS)
     func: late cell derate 1.1025, aging with OCV 1.1025 included
     shift: late cell derate 1.1025, aging with OCV 1.1025 included
     mode   corner          setup ns   hold ns
     func   ss_100C_1v60       0.136     0.243
     func   tt_025C_1v80       3.254     0.087
     func   ff_n40C_1v95       4.218     0.023
     shift  ss_100C_1v60      20.779     0.243
     shift  tt_025C_1v80      22.444     0.087
     shift  ff_n40C_1v95      23.080     0.023
     transition: 6 slew items, 0 failing
   Timing is met in every mode at every corner under the aging derate, with no transition violation

Transition and capacitance: no data pin over its limit and no driver over its capacitance at any corner in either
mode (sign-off's electrical check, 19 of 19). On this run's sign-off parasitics, read into OpenSTA one corner at a
time (scripts/worst_slew.tcl), the pin with the least slew slack is at 0.921 ns at ss and 0.566 ns at tt against
1.0 ns; at ff it is a pin with a 0.5 ns limit at 0.011 ns, so every pin keeps at least 0.489 ns. The worst register
clock-pin slew is 143.03 ps at tt (at most 150 ps), and port skew is 0.320 ns at ss, 0.179 ns at tt and 0.117 ns at
ff (at most 0.5 ns in func). The static IR drop is 0.061% (1.09 mV) and power on the workload at tt 141.2 mW.

Clock report on the final database (``make clock-report``, placement estimate of the parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion delay, min / mean / max (ns)
     - Register skew (ns)
     - SRAM clock pins, mean (ns)
     - Worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 4.673 / 4.918 / 5.169
     - 0.496
     - 5.446
     - 0.208
   * - tt_025C_1v80
     - 2.660 / 2.837 / 2.985
     - 0.325
     - 3.114
     - 0.136
   * - ff_n40C_1v95
     - 1.829 / 1.962 / 2.066
     - 0.237
     - 2.143
     - 0.105

The final database holds 5,413 antenna diodes (cells in the final DEF) and 4,375,421 um of wire (the touch-up
round's detailed router; sign-off's figure 4.3754e+06 um). Scan shift passed on all 8 chains (909, 909, 908, 909, 909, 908, 909 and 908 flops, no
mismatch), route opens found 0 of 61,373 signal nets open, and four-state, utilization (45.087% against 45% at the
floorplan) and the timing statement passed.

Trunk layers
------------

``make trunk-layers`` on the final database fails with 60 failures: 59 met1 and met2 pieces away from their pins on
20 of the 68 nets, the longest 14.63 um, and the root net without a met3 or met4 wire, as in run release-8. The same
script on this run's detailed-route database found 46 pieces on 21 nets up to 23.43 um and the root net; the ECO
and touch-up rounds route the trunk nets again. The causes and six attempts are in runs/closure_trunk.rst; the item
stays in signoff/pending with this figure.
