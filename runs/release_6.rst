Run release-6
=============

Run release-6 is ``make signoff`` from an empty build folder, started at commit bf5f0a3 (up to three touch-up
rounds) in a checkout of its own, with the build folder on a local cache disk. While it ran, that checkout moved to commits 035ec82
and 3d7f96e, which changed only signoff/pending, runs/signoff.csv, the run records and flow/trunk_trial.tcl (a trial
script that no stage reads), so every stage's stamp in the build folder matches the commit that these records land
with, and ``make signoff`` there rebuilds nothing. The run took 4 hours of wall time, from 00:16 to 04:16 UTC. The lock check was not applicable in this checkout, where no lock folder
lies beside it; CI compares the lock.

The run repeats run release-5 exactly where their scripts agree: the synthesized netlist and the global-route
database are byte for byte the same, and the detailed-route, ECO and first touch-up figures match to the last
digit. The second touch-up round is new, and it gives the same figures as its trial on release-5's database
(trial touch-2, runs/closure_timing.rst). Its final database is byte for byte the one that run touch-2 signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 84
     - 52,520 cells in the flow's count
   * - floorplan, power grid
     - 10, 14
     - fixed die 2810.65 x 1764.155 um
   * - placement
     - 1,164
     - setup +0.073 ns at ss, hold +0.141 ns at ff (estimate)
   * - clock tree
     - 150
     - 14 SRAM clock delay cells, 68 trunk nets with the double-width rule
   * - global route
     - 1,770
     - three repair passes: -0.226, +0.072, -0.012 ns; -0.194 ns after antenna repair (4,841 diodes)
   * - detailed route
     - 3,110
     - 0 violations; extraction: setup -0.300 ns, hold -0.020 ns, 22 slew pins
   * - ECO round
     - 3,943
     - every net routed again; setup -0.110 ns on 3 endpoints, no slew pin, no open net
   * - touch-up, two rounds
     - 1,953
     - round 1: 47 cells repaired, 810 nets routed again, -0.032 ns; round 2: 5 cells resized and 1 hold buffer,
       724 nets routed again, setup +0.145 ns, hold +0.051 ns, no open net; no miss, so no third round
   * - final, GDS
     - 164, 15
     - 321,281 fill cells, 5,223 antenna diodes, design area 2,439,003 um2 (50%)
   * - sign-off
     - 1,730
     - SIGNOFF PASS, 29 checks passed
   * - own checks
     - about 285
     - scan shift, clock report, route opens, four-state, utilization and timing statement passed; trunk layers
       failed

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 571 s
   PASS  slack        45 of 45 items passed, 571 s
   PASS  rtl          6 of 6 items passed, 911 s
   PASS  lvs          11 of 11 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Timing by mode and corner (``make timing-statement`` on the sign-off report):

.. code-block:: text

   Timing statement from build/signoff/magpie_l2/report.json (signoff 1.6d, verdict PASS)
   func: late cell derate 1.1025, aging with OCV 1.1025 included
   shift: late cell derate 1.1025, aging with OCV 1.1025 included
   mode   corner          setup ns   hold ns
   func   ss_100C_1v60       0.145     0.262
   func   tt_025C_1v80       3.045     0.096
   func   ff_n40C_1v95       4.049     0.052
   shift  ss_100C_1v60      20.515     0.262
   shift  tt_025C_1v80      22.302     0.096
   shift  ff_n40C_1v95      22.985     0.052
   transition: 6 slew items, 0 failing
   Timing is met in every mode at every corner under the aging derate, with no transition violation

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - +0.145
     - +3.045
     - +4.049
     - +0.262
     - +0.096
     - +0.052
   * - shift
     - +20.515
     - +22.302
     - +22.985
     - +0.262
     - +0.096
     - +0.052

Transition: no data pin is over the 1.0 ns limit at any corner and no driver over its capacitance limit (sign-off's
electrical check, 19 of 19). On sign-off's own parasitics, read into OpenSTA one corner at a time
(scripts/worst_slew.tcl), the worst data slew is 0.968 ns at ss and 0.583 ns at tt against 1.0 ns, and at ff every
pin keeps at least 0.491 ns of slew slack (the least is a pin with a 0.5 ns limit at 0.009 ns).
The worst register clock-pin slew is 137 ps at tt (limit 150 ps), and port skew is 0.373 ns (limit 0.5 ns).
Power on the workload at tt is 141.3 mW and the static IR drop 0.061%.

Clock report on the final database (placement estimate of the parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion delay, min / mean / max (ns)
     - Register skew (ns)
     - SRAM clock pins, mean (ns)
     - Worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 4.677 / 4.915 / 5.174
     - 0.497
     - 5.442
     - 0.208
   * - tt_025C_1v80
     - 2.666 / 2.835 / 2.988
     - 0.322
     - 3.112
     - 0.136
   * - ff_n40C_1v95
     - 1.833 / 1.961 / 2.068
     - 0.235
     - 2.141
     - 0.105

Own checks: scan shift (8 chains), clock report, route opens (0 of 61,416 nets open), four-state, utilization and
the timing statement passed. Trunk layers failed: 131 pieces on 35 of the 68 nets, up to 56.3 um, and the root net
has no met3 or met4 wire; its causes and three attempts are in runs/closure_trunk.rst, and the item stands in
signoff/pending.

Run touch-2
-----------

Before run release-6 reached its touch-up stage, the second round was tried on a copy of run release-5's build
folder, with the trial's database as 6_touch.odb (runs/closure_timing.rst). ``make signoff`` there remade only the
final database and the GDS and gave SIGNOFF PASS with 29 checks passed, record among them against release-5's
figures, and the same own-check results as above. A second sign-off run on it with ``--record`` (own out folder)
gave SIGNOFF PASS with 28 passed and wrote runs/signoff.csv, which run release-6 was then checked against.
