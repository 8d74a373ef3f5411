Release 1.3 (run release-12)
============================

Release 1.3 is commit 208c319: release 1.2's frozen design with ECO 1, the preload progress in the answer to every
configuration write (the interface, Preload progress), laid on release 1.2's routed database. Run release-12 is
``make signoff`` in a fresh clone of that commit, with an empty build folder on a local cache disk and an empty home
folder (``env -i`` with ``PATH``, ``HOME`` and ``PYTHON_EXE`` set, the last to the Makefile's own default), from
12:18:22 to 16:23:59 UTC on 2026-12-23, 4 hours 6 minutes. It rebuilt release 1.2's final database, signed it off,
applied ECO 1 to it beside that sign-off run, and signed the ECO design off, with every own check on both databases.
The README, the integration notes and runs/eco1.rst take their release 1.3 figures from it.

Result
------

.. code-block:: text

   SIGNOFF PASS magpie_l2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS magpie_l2_eco1: 32 passed; not applicable: levels, faults
   17 passed, 0 failed, 0 sign-off runs short of SIGNOFF PASS

The clone lay beside the lock folder this time, so the lock check compared the locked files in both runs and passed
(3 of 3 items). At commit 208c319 in the project's own checkout, ``signoff run --only lock`` passed on both
configurations as well (3 of 3 items each).

``signoff run signoff/magpie_l2_eco1.toml --release -j 7``, in an out folder of its own, ran on the release run's
build folder from 15:54:45 to 16:16:55, once the ECO's views were written, beside the base's own checks and the ECO's
sign-off run of ``make signoff``. Every bar passed (SIGNOFF PASS, 32 passed, levels and faults N/A), signoff/pending
is empty, and the report marks the run as a release run.

Release 1.2 rebuilt
-------------------

The base flow gave run release-11's results file for file:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in run release-12
     - Run release-11
   * - ``build/magpie_l2/7_final.odb``
     - 2305e1e649af0a17c21863651675534d88379ea97ba07ea3d7753ec9d2834b84
     - equal
   * - ``build/views/magpie_l2.gds``
     - 361cc4157d26cb6bf99b8d6b2415266a0362d3042ec7d2d999bea73bd9c0f938
     - equal
   * - ``build/views/magpie_l2.v``
     - 3b7f71b8800c14d4a1200f9364ec321d95dfa64ca2f9136802f4cbe511502ab2
     - equal
   * - LEF and the three Liberty views
     - byte for byte the files in ``views/`` (``cmp``)
     - equal

Every flow reading that both runs logged is equal: the ECO round (-0.268 ns, TNS -1.695 ns, hold +0.035 ns, 4 slew
violations), the three touch-up rounds and the final stage (setup +0.308 ns at ss, hold +0.034 ns at ff in its own
single-extraction estimate). Sign-off's figures are release-11's to the last digit that runs/signoff.csv keeps
(setup +0.07171 ns, hold +0.053219 ns, 51,998 synthesized cells), and the record check passed with 21 of 21 items.
Release 1.2 therefore stays buildable from this commit, and its record (runs/release_1_2.rst) stands.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 50, 7, 8
   * - placement, clock tree, trunk
     - 640, 95, 399
   * - global route, antenna repair, detailed route
     - 619, 119, 2,537
   * - ECO round, touch-up (three rounds)
     - 2,762, 3,395
   * - final, GDS, views
     - 124, 11, 248
   * - release 1.2's sign-off run, beside the ECO stage
     - 1,581
   * - ECO 1: patched synthesis, start, cones, patch, sizing
     - 58, 14, 29, 43, 85
   * - ECO 1: route, timing round, final, GDS, views
     - 743, 186, 125, 9, 262
   * - release 1.2's own checks
     - 360
   * - ECO 1's sign-off run
     - 1,388
   * - ECO 1's own checks
     - 369

The flow to release 1.2's views took 3 hours 4 minutes, and the ECO stage 27 minutes after it, beside the base's
sign-off run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's database
     - ECO 1's database
   * - scan shift
     - passed: 909, 909, 908, 909, 909, 908, 909 and 908 flops, 7,269 scan flops
     - passed: 909, 909, 909, 909, 909, 908, 909 and 908 flops, 7,270 scan flops, the new flop in chain 2
   * - clock report
     - passed: register skew 0.622 ns at ss over 7,271 registers
     - passed: register skew 0.626 ns at ss over 7,272 registers, clock slew at register pins 0.218 ns at ss
   * - trunk layers
     - 68 nets, 0 failures
     - 68 nets, 0 failures
   * - route opens
     - 0 of 61,360 signal nets open
     - 0 of 61,404 signal nets open
   * - four-state
     - 1,422 cycles, 0 unknown outputs
     - 1,422 cycles, 0 unknown outputs (patched RTL)
   * - utilization
     - passed: 45.087% against 45% at the floorplan, aspect 1.603
     - not run: the ECO keeps release 1.2's floorplan, and ``make signoff`` does not run it on the ECO
   * - timing statement
     - timing met in every mode at every corner
     - timing met in every mode at every corner
   * - view check
     - passed
     - passed

ECO 1
-----

runs/eco1.rst, Release run, gives the ECO's figures from this run: the frozen figures against the estimate, the
cells added by kind, the nets rerouted and their wire by layer, setup and hold by mode and corner against release
1.2, the diodes, the chains and the SHA-256 of its GDS (a36543ea...aa5c) and netlist (2274bbde...d9d5). Its LEF
and three Liberty views are byte for byte the ones committed in ``views/eco1/`` (``cmp``), so sign-off's rebuilt
check compared equal files:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``magpie_l2.lef`` (equal to release 1.2's)
     - f1afa4d1ff3c776dc4e91af9f7fe778affb0d24edb04f20b60e9d6ae09b83da3
   * - ``magpie_l2_ss_100C_1v60.lib``
     - d33f15d66ad36af7ebd9aad85e56e26df97b6c2eafe9d861ab382b1c60672357
   * - ``magpie_l2_tt_025C_1v80.lib``
     - a396a5c9c473866da616219cbb31d939296ef0080e122b33ca935ddb22d45101
   * - ``magpie_l2_ff_n40C_1v95.lib``
     - e97f895e1294d4ce0e51cb43b2945dd8a7ad77fb06c2f9ad20ee6d569a2d6b5c

The record check of the ECO's sign-off compared its figures with the ECO row of runs/signoff.csv, which came from
run eco1-6 at commit 208c319, and all 21 lay within 2%. That row was written again afterwards, in commit bf1e2f1, by
``signoff run signoff/magpie_l2_eco1.toml -j 8 --record`` from the project's checkout with its build folder linked
to this run's, in an out folder of its own (SIGNOFF PASS, 31 passed, record N/A since it writes the row).

CI
--

``.ci/run`` on a clean clone of commit 208c319 with an empty home folder, before the release run: 16 passed, 0
failed, 11 minutes; and on commit bf1e2f1, after the records: 16 passed, 0 failed, 12 minutes.
