Run release-8
=============

Run release-8 takes the flow of run release-7 (the three trunk changes of commits 6eed1f7 and 5a63e41) with one
change in the touch-up stage, and signs off. It ran in the main checkout at commit 44c2eac on a copy of run
release-7's build folder, from 11:09 to 12:57 UTC: ``make gds``, then ``signoff run --record`` with its own out
folder, then ``make signoff``.

It is not a run from an empty build folder. Run release-7 was one, at commit 5a63e41, and every script that the
stages up to the ECO round read is the same at 44c2eac, so their stamps matched and make kept their databases. The
touch-up stage's scripts changed (flow/touch.tcl and the new flow/diode_sides.tcl), so make ran it again, and the
final database and GDS after it. The commits after 44c2eac change only runs/signoff.csv, the run records, the README
and signoff/pending, so ``make signoff`` at the commit these records land with rebuilds nothing in this build folder.

The change
----------

Run release-7's touch-up round ended with one antenna violation: a reset net's 338 um met1 run joined the RESET_B
pin of ``u_tag_ram0.p1_rdata[27]`` from the east, while each of three post-route repair rounds placed its diode on
the next free site to the west (runs/release_7.rst). flow/diode_sides.tcl now follows those rounds: it reads the
pins that still break the rule from the antenna report, places a diode on the nearest free site of the pin's row on
each side that has no diode of the net within 20 um, and routes the new pins inside an incremental global route,
with the double-width trunk nets routed again as a whole. At most two such passes run.

Tried first on a copy of release-7's failed round database (6_touch_1.failed.odb, twelve router threads): one diode
placed east of the flop at (1851.04, 35.36) um, the west side skipped since three diodes stand there, then 0 antenna
violations, 0 router violations and 0 open nets of 61,373 (scripts/route_opens.py).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to ECO round
     - not run
     - run release-7's databases (runs/release_7.rst): ECO database at setup -0.093 ns, TNS -0.150 ns, hold
       +0.049 ns on the flow's extraction
   * - touch-up
     - 2,163
     - round 1: 18 cells added or resized, 753 nets routed again; three post-route repair rounds left the one
       violation of release-7, and the diode pass placed one diode east of the flop and cleared it (0 antenna and 0
       router violations); 0 open nets; extraction: setup +0.136 ns, TNS 0, hold +0.052 ns, no slew or capacitance
       violation, so the rounds ended after round 1
   * - final, GDS
     - 149, 15
     - 321,087 fill cells, design area 2,439,210 um2 (50%), 5,413 antenna diodes
   * - sign-off, ``--record``
     - about 2,000
     - SIGNOFF PASS, 29 passed (record not applicable: figures written to runs/signoff.csv)
   * - sign-off in ``make signoff``
     - 1,684
     - SIGNOFF PASS, 30 passed
   * - own checks
     - about 310
     - scan shift, clock report, route opens, four-state, utilization and timing statement passed; trunk layers
       failed

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 464 s
   PASS  slack        45 of 45 items passed, 464 s
   PASS  rtl          6 of 6 items passed, 797 s
   PASS  lvs          11 of 11 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares with the figures that the ``--record`` run wrote from the same database, so it shows that
the two sign-off runs agree, not that the run agrees with run release-6. Against release-6's recorded figures, setup
is +0.136 ns for +0.145 ns, hold +0.023 ns for +0.052 ns, wire length 4,375,420 um for 4,409,090 um, and excepted
endpoints 3,836 for 3,838.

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
     - +0.136
     - +3.254
     - +4.218
     - +0.243
     - +0.087
     - +0.023
   * - shift
     - +20.779
     - +22.444
     - +23.080
     - +0.243
     - +0.087
     - +0.023

Hold at ff is 0.023 ns, against release-6's 0.052 ns: the touch-up round's hold margin is 0.05 ns on the flow's
extraction, which read +0.052 ns here, and sign-off's extraction reads 0.029 ns less.

Transition: no data pin is over the 1.0 ns limit at any corner and no driver over its capacitance limit (sign-off's
electrical check, 19 of 19). On the ``--record`` run's parasitics, read into OpenSTA one corner at a time
(scripts/worst_slew.tcl), the worst data slew is 0.921 ns at ss and 0.566 ns at tt against 1.0 ns, and at ff every
pin keeps at least 0.489 ns of slew slack (the least is a pin with a 0.5 ns limit at 0.011 ns). The worst register
clock-pin slew is 143 ps at tt (limit 150 ps; release-6: 137 ps), and port skew is 0.320 ns at ss (limit 0.5 ns).
Power on the workload at tt is 141.2 mW and the static IR drop 0.061%.

Clock report on the final database (placement estimate of the parasitics; the tree is release-7's):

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

Own checks: scan shift (8 chains of 908 and 909 flops), clock report, route opens (0 of 61,373 nets open),
four-state, utilization and the timing statement passed.

Trunk layers
------------

``make trunk-layers`` on the final database fails with 60 failures: 59 met1 and met2 pieces away from their pins on
20 of the 68 nets, the longest 14.6 um, and the root net without a met3 or met4 wire. Run release-7's final database
(its ECO database) had 48 pieces on 22 nets up to 20.7 um, and run release-6's 131 pieces on 35 nets up to 56.3 um.
By the position of each piece against the met4 straps (a scratch script), 25 lie within 2.5 um of a strap and 34
elsewhere; no trunk net follows a met1 or met2 guide.

The largest group lies on the horizontal trunk in the channel: 19 pieces on ``clock_quarter_1_clock`` and 10 on
``clock_trunk_east_clock``, at y = 877.6 to 880.7 um. ``clock_quarter_1_clock`` runs on the met3 track at
y = 878.22 um (wire 877.92 to 878.52 um), over the VPWR rail at 878.56 um. Each VPWR strap joins that rail through a
via stack whose met3 pad spans y = 878.395 to 878.725 um, so at every VPWR strap that the wire crosses (x = 934.1,
988.5, 1097.3 and 1151.7 um among them, 54.4 um apart; the VGND strap at 1124.5 um between them has its pads
on the VGND rails and does not meet the wire) it drops to met2 and met1 and comes back up beyond the pad:
a 5.2 um met1 piece at x = 931.2 to 936.4 um, and the like. Between neighbouring pads of the two supplies, 2.3 um of
met3 is free on each row, enough for the double-width wire, but the router keeps the track that the pins gave it. A
run that keeps met3 off the rail lines along the trunk is the next attempt (runs/closure_trunk.rst).
