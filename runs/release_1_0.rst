Release 1.0 (run release-4)
===========================

Release 1.0 is commit 50314bd. Run release-4 is ``make signoff`` in a checkout of that commit with an empty build
folder. The run began at commit 1878c45, and the scripts of the stages up to detailed routing are the same in both
commits. The ECO and final stages were changed before they ran. The ECO stage ran three times in this run. Its first
two attempts stopped in repair (RSZ-3006, then ODB-0373). The third completed, but sign-off found 47 clock nets open
in its result. The stage was then switched off (commit 50314bd), and make ran the ECO stage again, followed by the
final stage, GDS, sign-off and the own checks. runs/closure_timing.rst has the details.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 105
     - 51,998 cells by sign-off's count
   * - floorplan, power grid
     - 15, 22
     - fixed die 2810.65 x 1764.155 um, 45.09% starting utilization
   * - placement
     - 1,283
     - setup +0.073 ns at ss, hold +0.141 ns at ff (estimate), 371 SRAM input buffers
   * - clock tree
     - 180
     - 1,400 buffers and delay cells, 49 clock gates, setup +0.049 ns after repair
   * - global route
     - 938
     - setup -0.326 ns after antenna repair, 5,068 diodes
   * - detailed route
     - 3,992
     - 0 violations, 0 antennas, 5,337 diodes in all
   * - ECO
     - 0 (no round)
     - the routed database as it stands
   * - final, GDS
     - 198, 15
     - 49.8% utilization after fill
   * - sign-off
     - 2,157
     - SIGNOFF FAIL, 26 checks passed
   * - own checks
     - 318
     - scan shift, clock report, four-state and utilization passed; trunk layers and timing statement failed

The whole run took about 2 hours 10 minutes from synthesis to the end of sign-off, besides the three ECO attempts
(1,872 s for the third).

Verdict
-------

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 550 s
        fail setup/func/ss_100C_1v60: -0.37641 ns (at least 0), u_scrub.way$_DFFE_PN0P_/Q to
             u_data_ram0.u_macro/din0[6]; 41 of 14954 endpoints miss, by 3.578 ns in all
   OPEN  electrical   13 of 19 items passed, 547 s
        fail slew/func/ss_100C_1v60: 267 pins over; worst place20563/A 1.718 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst _81057_/X 159.1 fF (at most 140.1)
        fail slew/func/tt_025C_1v80: 2 pins over; worst place20563/A 1.066 ns (at most 1)
   PASS  rtl          6 of 6 items passed, 916 s
   PASS  lvs          11 of 11 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 2144 s
   FAIL  record       19 of 20 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL magpie_l2 (not signed off): 26 passed; failed: record; open: slack, electrical

Every miss but the record is in signoff/pending. The record check compared the run's figures with a
runs/signoff.csv written during the run by ``signoff run --only bench,size,placement,routing,power,slack,exceptions
--record`` on the same database. That left out ``timed_endpoints``, which another check gives. A second full run
on the same database with ``--record`` (its own out folder, release_record) then wrote all 19 figures to
runs/signoff.csv, and its verdict leaves only the pending rows:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN magpie_l2 (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record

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
     - -0.376
     - +3.147
     - +4.148
     - +0.196
     - +0.034
     - +0.009
   * - shift
     - +21.464
     - +22.808
     - +23.326
     - +0.196
     - +0.034
     - +0.009

Worst data transition is 1.718 ns at ss (267 pins over 1.0 ns), 1.066 ns at tt (2 pins) and within the limit at ff.
The worst clock-pin transition is 137 ps at tt, port skew 0.293 ns at ss, and the mean clock arrival 4.551 ns at ss,
2.554 ns at tt and 1.700 ns at ff. Static drop is 0.061% at 140.8 mW. Coverage is 99.52% of lines and 99.23% of
branches, and mutants are 30 of 30 caught, with 19 of 20 in the control draw.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passed: eight chains of 908 and 909 flops, 0 mismatches
   * - clock report
     - passed: register late latency 4.672 to 5.166 ns at ss (skew 0.494 ns), SRAM clock pins 4.697 to 5.085 ns
   * - trunk layers
     - failed: 31 of 68 trunk and branch nets have met1 or met2 pieces away from their pins (runs/closure_trunk.rst)
   * - four-state
     - passed
   * - utilization
     - passed: 45.09%
   * - timing statement
     - failed on the setup and transition misses. Its first run stopped because it did not read a check that
       ended in "open". After that fix it states the table above
   * - views and view check
     - ``make views check-views`` on this database: every item passed, including the ss view against flat timing
       (runs/views_check.rst)

Release bars
------------

``signoff run signoff/magpie_l2.toml --release`` on the same database (its own out folder, release_bars), after the
figures were recorded, gives 27 checks passed, the record check among them (21 of 21 items), and fails slack and
electrical, since the release bars allow no pending row:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL magpie_l2 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen,
   rebuilt, levels, faults
