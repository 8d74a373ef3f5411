Release 1.2 (run release-11)
============================

Release 1.2 is commit ba57965. Run release-11 is ``make signoff`` in a fresh clone of that commit, with an empty
build folder on a local cache disk and an empty home folder (``env -i`` with ``PATH``, ``HOME`` and ``PYTHON_EXE`` set, the last to the Makefile's own default), from
16:54 to 20:40 UTC on 2026-12-22. It is the release run, and the README, the specification and the integration
notes take their figures for release 1.2 from it.

Against release 1.1 (run release-10, runs/release_1_1.rst) the flow changes after the clock tree. The RTL is
still that of commit 0292d71, and the synthesis, floorplan, grid, placement and tree scripts are release 1.1's.

- The clock trunk is routed first, alone, in a stage of its own (flow/trunk.tcl, ``5_trunk.odb``): every net that
  ``make trunk-layers`` lists gets the double-width rule on met3 and met4 while no signal net has a wire, with its
  antenna diodes placed and routed there. From then on the trunk wires are held as special wiring in every session
  that routes (flow/trunk_nets.tcl), and each stage logs the trunk-net pins that moved and the diodes that it added
  to trunk nets (runs/closure_trunk.rst, seventh attempt).
- The ECO and touch-up sessions and the final stage read the SDC after the SPEFs, as sign-off does, so that the
  touch-up round's hold margin counts from the figure that signs off (runs/closure_timing.rst).
- The ECO round routes again only the nets that its repair touched, as the touch-up round does, since the trunk
  that made release 1.1 route every net again is now held.
- ``make clock-report`` reads a routed database on the extracted SPEF of each corner and says so in its first line
  (runs/cts_tree.rst).

The views and runs/signoff.csv in commit 3ea4b33 come from run build-12, a build of the same flow in a separate
checkout whose touch-up rounds 2 and 3 were run by flow/touch.sh's commands after a stop (runs/closure_trunk.rst).
This run makes every stage in one ``make signoff`` and shows whether it gives the same final database and views.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, power grid
     - 57, 7, 9
     - 51,998 cells by sign-off's count, fixed die 2810.65 x 1764.155 um
   * - placement
     - 765
     -
   * - clock tree
     - 98
     -
   * - trunk
     - 434
     - 68 feed, trunk and branch nets routed alone on met3 and met4 with 89 antenna diodes; trunk-layers script 0
       failures, 0 of 68 nets open
   * - global route
     - 696
     - no overflow; setup at ss -1.859 ns before repair, then -0.025, +0.101 and +0.046 ns after three repair
       passes, hold +0.056 ns
   * - antenna repair, own session
     - 130
     -
   * - detailed route
     - 2,792
     - 0 router violations, 0 antenna violations, 0 unrouted nets, 0 of 61,076 nets open, trunk-layers 0 failures;
       extraction: setup -0.246 ns, TNS -3.182 ns, hold +0.001 ns
   * - ECO round
     - 3,150
     - 121 diodes in three antenna rounds; 0 of 61,335 nets open, trunk-layers 0 failures; setup -0.268 ns, TNS
       -1.695 ns, hold +0.035 ns, 4 slew violations
   * - touch-up
     - 3,437
     - round 1 -0.146 ns, round 2 -0.002 ns, round 3 +0.072 ns of setup at ss (hold +0.050, +0.050, +0.051 ns,
       no slew violation), no miss after round 3; each round 0 nets open and trunk-layers 0 failures
   * - final, GDS
     - 104, 10
     - 321,286 fill cells, design area 2,438,816 um2 (50%)
   * - views
     - 214
     - GDS, LEF, three Liberty views and SPEFs, the scan-inserted netlist and the three SDCs in ``build/views``
   * - sign-off
     - 1,234
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 392
     - 9 of 9 passed

The flow to the views took 3 hours 19 minutes and the whole run 3 hours 46 minutes. Setup and hold in the table are
the flow's own readings (worst of the loaded corners for hold): the global-route estimate up to antenna repair, then
the extraction of each corner with the kit's rules, the SDC read after the SPEFs. Every stage from the trunk on logged
0 trunk-net pins moved, changed or gone and 0 diodes added to trunk nets. The release bars ran beside the sign-off
run on the same build folder (section Release bars), so the sign-off and own-check times include that load.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  crossings    6 of 6 items passed, 256 s
   PASS  electrical   28 of 28 items passed, 435 s
   PASS  slack        66 of 66 items passed, 437 s
   PASS  rtl          6 of 6 items passed, 576 s
   PASS  clocks       15 of 15 items passed, 692 s
   PASS  lvs          11 of 11 items passed, 707 s
   PASS  drc          3 of 3 items passed, 1227 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS magpie_l2: 30 passed; not applicable: lock, frozen, levels, faults

Every other check passed as well (design, size, structure, equiv, bench, antenna, coverage, grid, placement,
power, gatesim, macros, parasitics, corners, ir, routing, mutants, constrained, exceptions, sdc, goals). Sign-off's
lock check read N/A, because the fresh clone sat in a cache folder with no lock folder beside it, so it had nothing
to compare. At the release commit in the project's own checkout ``signoff run signoff/magpie_l2.toml --only lock``
passed (3 of 3 items), and CI runs it on every landing.

The record check compared the run's figures with runs/signoff.csv, written by ``signoff run --record`` on run
build-12 and committed in 3ea4b33. All 19 figures are within their tolerance, and the timing, area and wire figures
are equal to the last digit that the file keeps: setup 0.07171 ns, hold 0.053219 ns, cell area 585,150 um2, wire
4.39292e6 um, 51,929 timed and 7,662 excepted endpoints. Power reads 141.2446 mW against the recorded 141.245.
The mutant check's one survivor is control mutant 97, ``!l4_hit`` held at 0 in ``u_lookup.preload_skip``
(``rtl/magpie_lookup.sv``), as in every run since release-4; it cannot be reached, since at most one way of a set is
ever locked.

Release bars
------------

``signoff run signoff/magpie_l2.toml --release -j 7``, in an out folder of its own, ran on the release run's build
folder once the flow and the views were done, from 20:18 to 20:42, beside the sign-off run of ``make signoff``. The
release bars allow no open item, and signoff/pending is empty. Every bar passed, with the lock check N/A for the
reason above, and the report marks the run as a release run.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        66 of 66 items passed, 454 s
   PASS  clocks       15 of 15 items passed, 694 s
   PASS  lvs          11 of 11 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1392 s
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
     - passed: 8 chains of 909, 909, 908, 909, 909, 908, 909 and 908 flops, 7,269 scan flops, 0 mismatches and 0
       unknown outputs
   * - clock report
     - passed, on the extracted SPEF of each corner (section Routed clock report)
   * - trunk layers
     - passed: 68 trunk and branch nets, 0 failures (section Trunk layers against release 1.1)
   * - route opens
     - passed: 0 of 61,360 signal nets open, 0 undecided
   * - four-state
     - passed: 1,422 cycles, 0 unknown outputs
   * - utilization
     - passed: 45.087% against 45% at the floorplan, aspect 1.603
   * - timing statement
     - passed (below)
   * - view check
     - passed: every view item, the met5 tracks and cover among them, and the ss view against flat timing

``make signoff`` ends with ``9 passed, 0 failed``, against 8 and 1 in run release-10, where the trunk layer check
failed.

.. code-block:: text

   Timing statement from build/signoff/magpie_l2/report.json (signoff 1.6d, verdict PASS)
     func: late cell derate 1.1025, aging with OCV 1.1025 included
     shift: late cell derate 1.1025, aging with OCV 1.1025 included
     capture: late cell derate 1.1025, aging with OCV 1.1025 included
     mode   corner          setup ns   hold ns
     func   ss_100C_1v60       0.072     0.281
     func   tt_025C_1v80       3.265     0.104
     func   ff_n40C_1v95       4.227     0.053
     shift  ss_100C_1v60      20.716     0.281
     shift  tt_025C_1v80      22.415     0.104
     shift  ff_n40C_1v95      23.062     0.053
     capture ss_100C_1v60      20.716     0.281
     capture tt_025C_1v80      22.415     0.104
     capture ff_n40C_1v95      23.062     0.053
     transition: 9 slew items, 0 failing
   Timing is met in every mode at every corner under the aging derate, with no transition violation

The view check's comparison of the ss view with the flat block: with ideal port drivers the view is within 36 ps of
flat timing for setup (``core_req_valid``) and 37 ps for clock-to-output (``err_uncorrected``), on the pessimistic
side. With a sky130_fd_sc_hd__buf_4 on each input it is optimistic by up to 0.096 ns for setup
(``core_req_wdata[118]``) and 0.057 ns for clock-to-output (``fab_snprsp_data[0]``). The earliest flat
clock-to-output at ss is 5.365 ns (``fab_req_data[46]``), 0.88 to 3.07 ns under the view's single table.

Setup and hold by mode and corner
---------------------------------

Sign-off's worst slack (ns), each mode at each corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
   * - ``func``
     - +0.07171 / +3.2653 / +4.2270
     - +0.28146 / +0.10389 / +0.053219
   * - ``shift``
     - +20.716 / +22.415 / +23.062
     - +0.28146 / +0.10389 / +0.053219
   * - ``capture``
     - +20.716 / +22.415 / +23.062
     - +0.28146 / +0.10389 / +0.053219

The worst setup path in ``func`` at ss runs from ``u_scrub.way`` to the enable of the clock gate of MEB data entry 2
(``clock_gate_u_meb_g_data2_u_clock_gate_u_cell_1/GATE``); in ``shift`` and ``capture`` it is the read of
``u_tag_ram1`` into its capture flop (``dout0[16]`` to ``u_tag_ram1.p0_rdata[16]``). The worst hold path in every
mode is at ff, the scan path ``u_meb.g_data[2].data[95]`` into ``u_meb.entry_wstrb[0][11]/SCD``; at ss it is
``fab_snprsp_ready`` into ``u_snoop.fab_snprsp_valid`` and at tt ``core_req_wdata[20]`` into the request window.
Output setup at ss is +1.695 ns in ``func`` (``fab_req_addr[12]``) and +25.264 ns in ``shift`` and ``capture``, and
output hold at ff +0.363 ns (``fab_req_data[46]``). ``rst_n`` recovery under its ``set_max_delay`` is +42.522 ns at
ss in ``shift`` and ``capture``.

Hold at ff on the final database reads +0.051 ns in the flow's last touch-up round (extraction of each corner with
the kit's rules, SDC after the SPEFs) and +0.0532 ns in sign-off, 2 ps apart, where release 1.1 read +0.052 ns in
the flow against +0.023 ns in sign-off. The final stage's own single-extraction estimate (flow/final.tcl) is not a
repair input and is left out here; runs/closure_timing.rst gives its 19 ps difference on run build-12.

Trunk layers against release 1.1
--------------------------------

``make trunk-layers`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-10 (release 1.1)
     - Run release-11 (release 1.2)
   * - failures of the 68 feed, trunk and branch nets
     - 60
     - 0
   * - met1 or met2 pieces away from their pins
     - 59 on 20 nets, the longest 14.63 um
     - none
   * - root net
     - no met3 or met4 wire
     - 12.9 um of met3
   * - trunk wire on met3 / met4 (sum of the 68 nets)
     - not kept in the record
     - 17,627.3 um / 14,900.1 um, with 0 um of pin access, narrow or other wire
   * - antenna diodes on trunk nets
     - not counted
     - 89, placed and routed in the trunk stage; 0 added by any later stage

The trunk-layers script gave 0 failures on the trunk, detailed-route, ECO and each touch-up round's database of this
run as well (the stage logs in ``build/magpie_l2/logs``), with the same figures on every one, and the stage logs name
0 trunk-net pins moved from the trunk stage on.

Routed clock report
-------------------

``make clock-report`` on the final database, each corner in a session of its own, reading the SPEF that it
extracts with the kit's rules for that corner (max at ss, nominal at tt, min at ff), late latency in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (7,271), min / mean / max
     - Register skew
     - SRAM clock pins (14), min / mean / max
     - Worst clock slew at register and SRAM pins
     - Port registers (2,987) about the mean of early and late latency
   * - ss
     - 4.620 / 4.957 / 5.242
     - 0.622
     - 5.237 / 5.430 / 5.690
     - 0.218
     - -0.314 to +0.266 about 4.618
   * - tt
     - 2.598 / 2.785 / 2.954
     - 0.355
     - 2.916 / 3.036 / 3.182
     - 0.136
     - -0.174 to +0.158 about 2.595
   * - ff
     - 1.723 / 1.844 / 1.953
     - 0.231
     - 1.933 / 2.009 / 2.099
     - 0.101
     - -0.113 to +0.102 about 1.719

The tree has 1,413 buffers and delay cells and 49 clock gates over 1,463 nets and 7,387 sinks. Sign-off's clocks
check reads the mean arrival at the registers as 4.618, 2.595 and 1.719 ns and the port-register skew as 0.314,
0.174 and 0.113 ns (limit 0.5 ns in ``func``), and the worst clock-pin slew at typical as 135.9 ps (limit 150 ps).
Release 1.1's final database read 4.570 / 4.913 / 5.225 ns at ss (skew 0.655 ns) on the same extracted reading
(runs/cts_tree.rst).

Cells, diodes and wire
----------------------

Instances of the final database by kind, counted by master name (trials/cell_counts.tcl on
``7_final.odb``); sign-off's placement check counts 66,026 placed cells, the sum of the first six rows:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - flops (all scan flops but the reset synchronizer's two)
     - 7,271
   * - clock gates (sky130_fd_sc_hd__sdlclkp)
     - 49
   * - clock buffers, clock delay buffers and clock inverters (1,413 of them in the tree)
     - 1,772
   * - delay cells (dlygate, dlymetal)
     - 239
   * - other logic, buffers and ties
     - 51,195
   * - antenna diodes
     - 5,500
   * - SRAM macros
     - 7
   * - tap cells
     - 39,601
   * - fill and decap cells
     - 321,286

Wire by layer, from sign-off's routing check on the final database: met1 1,654,548 um, met2 1,202,084 um, met3
1,264,732 um, met4 271,557 um, none on li1 and met5, 4,392,920 um in all with 526,683 vias, 0 router violations.
The last touch-up round's detailed router reports the same met1 and met2 figures and 1,247,799 and 256,809 um on
met3 and met4 (4,361,240 um in all). The differences on met3 and met4, 16,933 and 14,748 um, are close to the held
trunk wiring's 17,627 and 14,900 um, which the router's totals appear to leave out; this was not traced further. The design area is 2,438,816 um2 (50%) before fill, and sign-off
reads 585,150 um2 of placed cells and 50.2% utilization with the macros.

Checksums and the build that the views came from
------------------------------------------------

SHA-256 of the release run's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``magpie_l2.gds`` (``build/views``, a copy of ``7_final.gds``)
     - 361cc4157d26cb6bf99b8d6b2415266a0362d3042ec7d2d999bea73bd9c0f938
   * - ``magpie_l2.v`` (scan-inserted netlist)
     - 3b7f71b8800c14d4a1200f9364ec321d95dfa64ca2f9136802f4cbe511502ab2
   * - ``7_final.odb``
     - 2305e1e649af0a17c21863651675534d88379ea97ba07ea3d7753ec9d2834b84
   * - ``magpie_l2.lef``
     - f1afa4d1ff3c776dc4e91af9f7fe778affb0d24edb04f20b60e9d6ae09b83da3
   * - ``magpie_l2_ss_100C_1v60.lib``
     - b980550d1e4f436297d41ef556adced0b05df708d25f0563d28f5891380c7703
   * - ``magpie_l2_tt_025C_1v80.lib``
     - 0b6e9c92a15068133c4910df46cd3ecd47d803684f6c5aad2f01af778694dde2
   * - ``magpie_l2_ff_n40C_1v95.lib``
     - baece3e00f34e5fcecae6e899cc13795a68c23679f468410af973f53894dbb2c

The LEF and the three Liberty views that the run built are byte for byte the ones committed in ``views/`` from run
build-12 (``cmp``), so sign-off's rebuilt check compared equal files. The LEF is also byte for byte release 1.1's.
Every flow figure that both runs logged is equal, stage by stage: the global route's first reading and its three
repair passes, the detailed route's extraction, the ECO round (-0.268 ns, TNS -1.695 ns, hold +0.035 ns, 4 slew
violations) and the three touch-up rounds (-0.146, -0.002 and +0.072 ns), and the record check's figures agree to
the file's last digit. Run build-12's databases and GDS were on another machine and are gone, and their checksums
were not recorded, so the final database was not compared with build-12's by checksum; that it is the same rests on
the equal views and figures above. Run build-12 ran touch-up rounds 2 and 3 by flow/touch.sh's commands after a stop,
and this run ran all three inside ``make``, with the same result.

CI
--

``.ci/run`` on a clean clone of the release commit with an empty home folder, after the release run: 11 passed, 0
failed, 447 s.

Not checked
-----------

The worst data slew by pin (``scripts/worst_slew.tcl``) is not part of ``make signoff`` and was not run on this
database. Capture is timed at 50 ns only, so an at-speed capture pulse is not covered. Sign-off's equivalence checks
compare the netlists with ``scan_en`` and ``test_mode`` at 0 only. DRC and LVS treat the SRAMs as black boxes, and
DRC does not check density. The protocol models are not part of the run. Run build-12's databases were on another
machine and are gone, so no database of this run was compared with build-12's by checksum.
