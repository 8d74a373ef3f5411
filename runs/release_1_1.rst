Release 1.1 (run release-10)
============================

Release 1.1 is commit a04e88e. Run release-10 is ``make signoff`` in a fresh clone of that commit, with an
empty build folder on a local cache disk and an empty home folder, from 20:47 to 00:48 the next day UTC. It is the
release run, and the README, the specification and the integration notes take their figures for release 1.1 from
it.

The flow to GDS is the one of run release-9 (commit 1f1fad3). Since then the stage scripts have changed in one
place only: ``flow/gds.py`` streams without timestamps. The rest of the release work is in sign-off and the views:

- Sign-off times a third mode, ``capture`` (constraints/magpie_l2.capture.sdc), with ``test_mode`` at 1,
  ``scan_en`` at 0, ``clk`` at 50 ns, 20 ns port budgets and ``rst_n`` bounded by ``set_max_delay`` 50 with no hold
  check. The specification's limits carry clock and port budgets for it.
- The LEF abstract leaves met5 open along the 128 supply tracks and obstructed between them, and the view check
  holds both (``lef:met5/tracks``, ``lef:met5/cover``).
- The LEF and the three Liberty views are committed in ``views/``. ``make signoff`` writes the views after the GDS,
  sign-off's rebuilt check holds the committed ones equal to that build, and ``make check-views`` is one of the own
  checks.

The flow's hold figure at ff still reads about 30 ps above sign-off's on port paths, because the ECO and touch-up
sessions read the SDC before the SPEFs (runs/closure_timing.rst, last section). The fix changes the repairs, so it
would give a database other than run release-9's and views other than the committed ones. It is not in this run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, power grid
     - 55, 9, 9
     - 51,998 cells by sign-off's count, fixed die 2810.65 x 1764.155 um
   * - placement
     - 853
     -
   * - clock tree
     - 93
     - 68 trunk nets with the double-width rule at single spacing
   * - global route
     - 1,146
     - no overflow; three repair passes: -0.472, -0.094, -0.133 ns of setup at ss
   * - antenna repair, own session
     - 156
     -
   * - detailed route
     - 3,645
     - 0 router violations, 0 antenna violations, 0 unrouted nets; extraction: setup -0.217 ns, TNS -0.827 ns,
       hold +0.037 ns, 3 slew pins
   * - ECO round
     - 4,198
     - setup -0.093 ns, TNS -0.150 ns, hold +0.049 ns, no slew or capacitance pin
   * - touch-up
     - 1,703
     - round 1: the diode pass cleared the reset pin of ``u_tag_ram0.p1_rdata[27]`` (0 antenna and 0 router
       violations, 0 unrouted nets); extraction: setup +0.136 ns, TNS 0, hold +0.052 ns, so the rounds ended
   * - final, GDS
     - 115, 10
     - 321,087 fill cells, design area 2,439,210 um2 (50%)
   * - views
     - 214
     - GDS, LEF, three Liberty views and SPEFs, the scan-inserted netlist and the three SDCs in ``build/views``
   * - sign-off
     - 1,879
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 370
     - 8 of 9 passed, trunk layers failed

The release bars ran beside the sign-off run on the same build folder (section Release bars), so the sign-off and
own-check times include that load.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  crossings    6 of 6 items passed, 141 s
   PASS  electrical   28 of 28 items passed, 526 s
   PASS  slack        66 of 66 items passed, 526 s
   PASS  rtl          6 of 6 items passed, 808 s
   PASS  clocks       15 of 15 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 30 passed; not applicable: lock, frozen, levels, faults

Sign-off's lock check read N/A (its line is left out of the lines above), because the fresh clone sat in a cache
folder with no lock folder beside it, so it had nothing to compare. The same check passed at the release commit in the project's own checkout (3 of 3 items,
in the ``--record`` run below), and CI runs it on every landing.

Against run release-9 two things change in the verdict. Capture mode adds its items to the timing checks: on a copy
of run release-9's final database, ``signoff run --only timing,crossings`` gave slack 66 of 66, electrical 28 of 28,
clocks 15 of 15, constrained 26 of 26, sdc 32 of 32, exceptions 3 of 3, corners 15 of 15 and crossings 6 of 6 items.
The rebuilt check applies now, with one item for the LEF and one for each Liberty view.

Capture mode also changes three of the figures that the record check compares with runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-9
     - Run release-10
   * - ``timed_endpoints``
     - 34,618
     - 51,931
   * - ``exceptions``
     - 8
     - 12
   * - ``excepted_endpoints``
     - 3,836
     - 7,666

runs/signoff.csv was written before the release run by ``signoff run --record`` on a copy of run release-9's final
database, with the capture mode, the rebuilt views and every other change of release 1.1 in place (SIGNOFF PASS, 30
passed), and committed as a04e88e, the release commit. The release run's record check compares with that file.

Release bars
------------

``signoff run signoff/magpie_l2.toml --release``, in an out folder of its own, ran on the release run's build folder
once the flow and the views were done. The release bars allow no open item. signoff/pending holds only the trunk
layer row, whose key is one of the project's own and not a sign-off check. Every bar passed, with the lock
check N/A for the reason above. The bars ran from 00:11 to 00:42, beside the sign-off run of ``make signoff``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        66 of 66 items passed, 445 s
   PASS  lvs          11 of 11 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 30 passed; not applicable: lock, frozen, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passed: 8 chains of 909, 909, 908, 909, 909, 908, 909 and 908 flops, 0 mismatches
   * - clock report
     - passed: register late latency 4.673 to 5.169 ns at ss (skew 0.496 ns), SRAM clock pins 5.229 to 5.629 ns
   * - trunk layers
     - failed with 60 failures: 59 met1 and met2 pieces away from their pins on 20 of the 68 nets, the longest
       14.63 um, and the root net without a met3 or met4 wire
   * - route opens
     - passed: 0 of 61,373 signal nets open
   * - four-state
     - passed: 1,422 cycles, 0 unknown outputs
   * - utilization
     - passed: 45.087% against 45% at the floorplan, aspect 1.603
   * - timing statement
     - passed, with mode ``capture`` in its table (below)
   * - view check
     - passed: every view item, the met5 tracks and cover among them, and the ss view against flat timing

The script ends with 8 passed and 1 failed, against 7 and 1 in run release-9, where the view check was not among
the own checks. The trunk layer item stays in signoff/pending with this figure (runs/closure_trunk.rst).

.. code-block:: text

   Timing statement from build/signoff/magpie_l2/report.json (signoff 1.6d, verdict PASS)
     func: late cell derate 1.1025, aging with OCV 1.1025 included
     shift: late cell derate 1.1025, aging with OCV 1.1025 included
     capture: late cell derate 1.1025, aging with OCV 1.1025 included
     mode   corner          setup ns   hold ns
     func   ss_100C_1v60       0.136     0.243
     func   tt_025C_1v80       3.254     0.087
     func   ff_n40C_1v95       4.218     0.023
     shift  ss_100C_1v60      20.779     0.243
     shift  tt_025C_1v80      22.444     0.087
     shift  ff_n40C_1v95      23.080     0.023
     capture ss_100C_1v60      20.779     0.243
     capture tt_025C_1v80      22.444     0.087
     capture ff_n40C_1v95      23.080     0.023
     transition: 9 slew items, 0 failing
   Timing is met in every mode at every corner under the aging derate, with no transition violation

Capture-mode slack by corner
----------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Output setup (ns)
     - ``rst_n`` recovery (ns)
   * - ss_100C_1v60
     - +20.779
     - +0.243
     - +25.272
     - +42.432
   * - tt_025C_1v80
     - +22.444
     - +0.087
     - +27.303
     - +45.808
   * - ff_n40C_1v95
     - +23.080
     - +0.023
     - +28.140
     - +47.238

Setup and hold equal mode ``shift`` at every corner. The worst setup path is the read of ``u_tag_ram1`` into its
capture flop (``dout0[16]`` to ``u_tag_ram1.p0_rdata[16]``), and the worst hold path is ``fab_snp_opcode[2]`` into
``u_snoop.opcode[2]``, as in ``func``. The recovery column is the ``rst_n`` path through the synchronizer bypass to
``u_lookup.recent_way[109]``, under its 50 ns ``set_max_delay``. Sign-off reports no removal item in any mode, because ``rst_n``, the only asynchronous input, carries no hold
check and every flop's reset comes from it. In capture, sign-off's crossings check finds 1,906
paths from ``rst_n`` to flop resets, which its ``other`` entry lists with a reason and does not verify.

Views and their check
---------------------

``make views`` ran after the GDS on the final database. Sign-off's rebuilt check compared the LEF and the three
Liberty views with the committed ones in ``views/`` (the LEF byte for byte, the Liberty figures within 1%), and
``make check-views`` passed every item. The met5 lines of the check:

.. code-block:: text

   PASS lef:met5/tracks: 128 supply tracks from edge to edge, 0 obstructed
   PASS lef:met5/cover: 1 met4 obstructions, 0 pieces over them open on met5 off the supply tracks

With ideal port drivers the ss view stays within 39 ps of the flat block for setup (``core_req_valid``) and
35 ps for clock-to-output (``err_corrected``), on the pessimistic side. With a sky130_fd_sc_hd__buf_4 on each
input it is optimistic by up to 0.123 ns for setup (``core_req_wdata[121]``) and 0.057 ns for clock-to-output
(``fab_snprsp_data[0]``). The earliest flat clock-to-output at ss is 5.336 ns (``fab_req_data[46]``).

Checksums
---------

The GDS and the views hold no timestamps, so a rebuild from the same database gives the same bytes. The reference
column holds the SHA-256 of files written with release 1.1's scripts from run release-9's final database: two GDS
streams, and two ``make views`` builds, each pair identical.

.. list-table::
   :header-rows: 1

   * - File
     - Run release-10
     - Run release-9's database (reference)
   * - ``magpie_l2.gds``
     - ce6d3ffea65bcb0d51480f64dda8714b73e7691ec26733edfac07ff0425ea783
     - ce6d3ffea65bcb0d51480f64dda8714b73e7691ec26733edfac07ff0425ea783
   * - ``magpie_l2.v`` (scan-inserted netlist)
     - f0f6c26ddb3b9d0cd9da1580eeb102aa2c9cc9d1132718c238ed404f72cfc277
     - f0f6c26ddb3b9d0cd9da1580eeb102aa2c9cc9d1132718c238ed404f72cfc277
   * - ``views/magpie_l2.lef``
     - held by the rebuilt check
     - f1afa4d1ff3c776dc4e91af9f7fe778affb0d24edb04f20b60e9d6ae09b83da3
   * - ``views/magpie_l2_ss_100C_1v60.lib``
     - held by the rebuilt check
     - d4c880f3d06762246675dd546ccb8c5bc080b039e51b6505ad513e5a2d189a19
   * - ``views/magpie_l2_tt_025C_1v80.lib``
     - held by the rebuilt check
     - a7055fec5e198964b467947f71e8f55dfca7ac2dad1de9247de948a42cbf1171
   * - ``views/magpie_l2_ff_n40C_1v95.lib``
     - held by the rebuilt check
     - 3402423f5357ac89aa70a4b01105c03a78dd63fd62b49f54f676ee9e53a47a24

Run release-9's own GDS was streamed with timestamps, so its checksum cannot be compared.

Against run release-9
---------------------

Every stage database of run release-10 is byte for byte run release-9's, from the synthesized netlist through
6_groute.odb, 6_route.odb, 6_eco.odb and 6_touch.odb to 7_final.odb (SHA-256 86e8f3d8...c111) and its DEF. The GDS
differs from release-9's own only in the timestamps that release-9's stream carried, and equals the stream of
release-9's database with release 1.1's flow/gds.py. The views built in the run equal the committed ones byte for
byte (``cmp``), so the rebuilt check compared equal files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-9
     - Run release-10
   * - setup at ss, func (sign-off)
     - +0.136 ns
     - +0.136 ns
   * - hold at ff, every mode (sign-off)
     - +0.023 ns
     - +0.023 ns
   * - setup at ss, capture (sign-off)
     - not timed
     - +20.779 ns
   * - antenna diodes, wire length
     - 5,413, 4,375,421 um
     - 5,413, 4,375,421 um
   * - design area before fill
     - 2,439,210 um2
     - 2,439,210 um2
   * - power on the workload at tt, static IR drop
     - 141.2 mW, 0.061%
     - 141.2 mW, 0.061%
   * - trunk pieces away from pins
     - 59 on 20 nets, up to 14.6 um
     - 59 on 20 nets, up to 14.6 um
   * - sign-off verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 7 of 8 passed
     - 8 of 9 passed

Not checked
-----------

The worst data slew by pin (``scripts/worst_slew.tcl``) is not part of ``make signoff`` and was not run on this
database. On run release-9 it was 0.921 ns at ss and 0.566 ns at tt against 1.0 ns. Capture is timed at 50 ns only,
so an at-speed capture pulse is not covered. Sign-off's equivalence checks compare the netlists with ``scan_en`` and
``test_mode`` at 0 only. DRC and LVS treat the SRAMs as black boxes, and DRC does not check density. The protocol
models are not part of the run.
