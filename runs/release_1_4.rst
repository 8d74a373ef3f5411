Release 1.4 (run release-13)
============================

Release 1.4 is commit e7bb5c7: release 1.3 with ECO 2, which gives a snoop's data beat status bit 2 from the words
of the line that it carries alone and makes a double ``ERR_INJECT`` at bit 63 flip nothing (the interface, Snoops,
Errors and Configuration registers), laid on release 1.3's routed database. Run release-13 is ``make signoff`` in a
fresh clone of that commit, with an empty build folder on a local cache disk and an empty home folder (``env -i``
with ``PATH``, ``HOME`` and ``PYTHON_EXE`` set, the last to the Makefile's own default), from 06:29:23 to 12:04:46 UTC
on 2026-12-24, 5 hours 35 minutes. It rebuilt release 1.2's final database and signed it off, applied ECO 1 to it beside
that sign-off run and ECO 2 to ECO 1's final database, and signed both ECO designs off, with every own check on all
three databases. The README, the integration notes and runs/eco2.rst take their release 1.4 figures from it.

Result
------

.. code-block:: text

   SIGNOFF PASS magpie_l2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS magpie_l2_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS magpie_l2_eco2: 32 passed; not applicable: levels, faults
   25 passed, 0 failed, 0 sign-off runs short of SIGNOFF PASS

The clone lay beside the lock folder, so the lock check compared the locked files in all three runs and passed (3
of 3 items each). At commit e7bb5c7 in the project's own checkout, ``signoff run --only lock`` passed on all three
configurations as well (3 of 3 items each).

``signoff run signoff/magpie_l2_eco2.toml --release -j 7``, in an out folder of its own, ran on the release run's
build folder from 10:50:28 to 11:17:34, once ECO 2's views were written, beside the rest of ``make signoff``.
Every bar passed: SIGNOFF PASS, 32 passed, levels and faults N/A, the report marks the run as a release run, and
the record check compared the figures with ECO 2's row of runs/signoff.csv (run eco2-1) and passed with 21 of 21
items. Its figures are run eco2-1's to the last digit: func setup +0.040798 ns at ss, hold +0.051314 ns at ff,
141.22 mW, 2 cells added against at most 10, 6 removed against 8, none resized or moved, 138 nets rerouted against
765, mutants 30 of 30 and 19 of 20 in control (the survivor is release 1.2's mutant 97).

Releases 1.2 and 1.3 rebuilt
----------------------------

The base flow and ECO 1's stage gave the release runs' results file for file:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in run release-13
     - Earlier run
   * - ``build/magpie_l2/7_final.odb``
     - 2305e1e649af0a17c21863651675534d88379ea97ba07ea3d7753ec9d2834b84
     - run release-11: equal
   * - ``build/views/magpie_l2.gds``
     - 361cc4157d26cb6bf99b8d6b2415266a0362d3042ec7d2d999bea73bd9c0f938
     - run release-11: equal
   * - ``build/views/magpie_l2.v``
     - 3b7f71b8800c14d4a1200f9364ec321d95dfa64ca2f9136802f4cbe511502ab2
     - run release-11: equal
   * - ``build/eco1/7_final.odb``
     - db8d2a71937988889b22846142faccfff32f9c2b56ae3e5d179bfdf8f108f89a
     - run release-12: equal
   * - ``build/eco1/views/magpie_l2.gds``
     - a36543ea793c6b2a2d4e826e584f8e36fafecafb37aa30b3c7710cf989bfaa5c
     - run release-12: equal
   * - ``build/eco1/views/magpie_l2.v``
     - 2274bbde39da60b7251ed678a5c676de6c11361057d4191134f9bf5cadd8d9d5
     - run release-12: equal
   * - LEF and the three Liberty views of each
     - byte for byte the files in ``views/`` and ``views/eco1/`` (``cmp``)
     - equal

Sign-off's figures for both are runs release-11's and release-12's to the last digit that runs/signoff.csv keeps,
and the record check passed. Releases 1.2 and 1.3 therefore stay buildable from this commit, and their records
(runs/release_1_2.rst, runs/release_1_3.rst) stand.

ECO 2
-----

ECO 2's stage wrote what run eco2-1 had written (runs/eco2.rst): the same two replaced cells and six swept ones,
the same chains, and the same route and timing figures. Its final database, GDS and netlist have run eco2-1's
SHA-256, and its LEF and three Liberty views are byte for byte the ones committed in ``views/eco2/`` (``cmp``), so
sign-off's rebuilt check compared equal files.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in run release-13
     - Run eco2-1
   * - ``build/eco2/7_final.odb``
     - c73f71e89528eb7828e3383917903dd0d2c8e9331dbb7603ee6002bc5b33b9ba
     - equal
   * - ``build/eco2/views/magpie_l2.gds``
     - b19a4c6919ec52fdf5d4ceffa1146f75848d019d1f7152ac8ce64d5173b3d954
     - equal
   * - ``build/eco2/views/magpie_l2.v``
     - 8a9a73197b47001a9f1849724501969f96bbd8216465397b8e20ba9fce70a3f1
     - equal

Stage by stage the ECO wrote run eco2-1's figures: the same 2 replaced and 4 swept cells with the flop, 666 nets to
route again, 0 router and 0 antenna violations, no diode added, 0 of 61,400 nets open, no repair round, and chains
909, 909, 909, 908, 909, 908, 909 and 908.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 76, 8, 14
   * - placement, clock tree, trunk
     - 969, 120, 454
   * - global route, antenna repair, detailed route
     - 763, 138, 3,032
   * - ECO round, touch-up (three rounds)
     - 3,064, 3,838
   * - final, GDS
     - 120, 9
   * - release 1.2's sign-off run, beside the ECO stages
     - 2,762
   * - ECO 1: patched synthesis, start, cones, patch, sizing
     - 68, 13, 28, 43, 86
   * - ECO 1: route, timing round, final, GDS
     - 741, 190, 136, 8
   * - ECO 2: start, patched synthesis, cones, patch, sizing
     - 12, 61, 27, 40, 56
   * - ECO 2: route, timing round, final, GDS
     - 302, 198, 134, 11
   * - release 1.2's own checks (scan shift, clock report, trunk layers, route opens, four-state, utilization,
       timing statement, view check)
     - 168, 175, 5, 28, 1, 1, 0, 71
   * - ECO 1's sign-off run, own checks
     - 1,561; 165, 170, 3, 24, 1, 0, 70
   * - ECO 2's sign-off run, own checks
     - 1,613; 160, 165, 4, 23, 2, 0, 68

The flow to release 1.2's views took 3 hours 35 minutes (06:29 to 10:04), ECO 1's stage and views ended at 10:31
and ECO 2's at 10:50, beside the base's sign-off run, which took 46 minutes there against 26 in run release-12.
The stage times above are longer than run release-12's by 5 to 50% (placement 969 s against 640), on the same
thread counts and with the same results file for file.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's database
     - ECO 1's database
     - ECO 2's database
   * - scan shift
     - passed: 909, 909, 908, 909, 909, 908, 909 and 908 flops, 7,269 scan flops
     - passed: 909, 909, 909, 909, 909, 908, 909 and 908 flops, 7,270 scan flops
     - passed: 909, 909, 909, 908, 909, 908, 909 and 908 flops, 7,269 scan flops
   * - clock report
     - passed: register skew 0.622 ns at ss over 7,271 registers, clock slew at register pins 0.218 ns at ss
     - passed: register skew 0.626 ns at ss over 7,272 registers, clock slew at register pins 0.218 ns at ss
     - passed: register skew 0.626 ns at ss over 7,271 registers, clock slew at register pins 0.218 ns at ss
   * - trunk layers
     - 68 nets, 0 failures
     - 68 nets, 0 failures
     - 68 nets, 0 failures
   * - route opens
     - 0 of 61,360 signal nets open
     - 0 of 61,404 signal nets open
     - 0 of 61,400 signal nets open
   * - four-state
     - 1,422 cycles, 0 unknown outputs
     - 1,422 cycles, 0 unknown outputs (ECO 1's patched RTL)
     - 1,422 cycles, 0 unknown outputs
   * - utilization
     - passed: 45.087% against 45% at the floorplan
     - not run: the ECOs keep release 1.2's floorplan, and ``make signoff`` does not run it on them
     - not run, as for ECO 1
   * - timing statement
     - timing met in every mode at every corner
     - timing met in every mode at every corner
     - timing met in every mode at every corner
   * - view check
     - passed
     - passed
     - passed

Not run or open
---------------

- Design review S-3 (the bench's fabric does not poison lines from snoop answers, and answers a read of a line lost
  under a bad tag from memory) stays open. S-1 (a line in M whose tag takes a double upset goes back to the fabric as
  a read) is covered by a fabric rule in the Magpie-L2 interface, section Snoops, which asks nothing new of the
  block, so this run's design and figures stand for it.
- The count of 25 is the three sign-off runs and 22 own checks (8 on release 1.2's database, 7 on each ECO's);
  utilization is not run on the ECO databases.
