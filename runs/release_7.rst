Run release-7
=============

Run release-7 is ``make gds`` and then ``make signoff`` from an empty build folder at commit 5a63e41, in the main
checkout with the build folder on a local cache disk, from 05:54 to about 10:25 UTC. It is the fifth attempt at the
clock trunk layers (runs/closure_trunk.rst): against run release-6 it changes only the clock stage (the trunk rule at
single spacing, and cells with a trunk-net pin kept 3.5 um clear of the met4 straps) and moves the antenna repair
after global route into a session of its own (flow/antennas.tcl). The RTL, constraints and every other stage are
release-6's; synthesis, floorplan, power grid and placement gave the same databases as before.

It did not sign off. The touch-up stage's first round ended with one antenna violation that its three repair rounds
did not clear, so, as flow/touch.sh does when a round fails, the ECO database went on as 6_touch.odb with setup
-0.093 ns at ss on the flow's own extraction, and sign-off failed on slack. Main keeps release-6's flow, so the
three changes are not on main after this run; commit 5a63e41 holds them for the next run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, power grid
     - 61, 7, 10
     - same netlist and grid as release-6
   * - placement
     - 922
     - same placement as release-6 (its time differs with the machine's load)
   * - clock tree
     - 120
     - 68 trunk nets with the double-width rule at single spacing; 39 cells with a trunk-net pin within 3 um of a
       strap after legalization, 36 moved clear, 3 left
   * - global route
     - 1,109
     - three repair passes: -0.472, -0.094, -0.133 ns (release-6: -0.226, +0.072, -0.012 ns)
   * - antenna repair, own session
     - 182
     - 4,933 diodes; no trunk-net guide on met1 or met2 away from its pins' cells (release-6's database: 52);
       setup -0.230 ns, hold +0.040 ns (release-6: -0.194 ns, -0.001 ns)
   * - detailed route
     - 4,270
     - 0 violations; extraction: setup -0.217 ns, hold +0.037 ns, 3 slew pins (release-6: -0.300 ns, -0.020 ns,
       22 slew pins)
   * - ECO round
     - 5,444
     - 890 cells added or resized, every net routed again; setup -0.093 ns, TNS -0.150 ns, hold +0.049 ns, no slew
       pin (release-6: -0.110 ns on 3 endpoints)
   * - touch-up
     - 1,837
     - round 1: 18 cells added or resized, 753 nets routed again; one antenna violation left after three repair
       rounds (a reset net, met1 side-area ratio 1,026.56 against 400 at a flop's RESET_B); the round failed and
       6_eco.odb went on
   * - final, GDS
     - 166, 13
     - 321,086 fill cells, design area 2,439,113 um2 (50%)
   * - sign-off
     - 1,707
     - SIGNOFF FAIL, 28 passed; failed: slack, record
   * - own checks
     - about 320
     - scan shift, clock report, route opens, four-state and utilization passed; trunk layers and the timing
       statement failed

Verdict
-------

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 601 s
         fail setup/func/ss_100C_1v60: -0.092554 ns (at least 0), u_lookup.l4_follows_hit$_DFF_P_/Q to
         u_data_ram0.u_macro/addr0[6]; 2 of 14954 endpoints miss, by 0.1503 ns in all
   PASS  drc          3 of 3 items passed, 1697 s
   FAIL  record       20 of 21 items passed, 0 s
         fail excepted_endpoints: 3828, recorded as 3838 (within 0.02)
   SIGNOFF FAIL magpie_l2 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt,
   levels, faults

Every other check passed, lock, DRC, LVS, antenna, electrical and IR among them. The record check compares with
run release-6's figures: setup -0.093 ns against +0.145 ns lies within its 0.25 ns, but the count of excepted
endpoints, 3,828 against 3,838, does not lie within 2%.

Timing by mode and corner (``make timing-statement`` on the sign-off report, which fails on the setup miss):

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
     - -0.093
     - +3.254
     - +4.219
     - +0.242
     - +0.086
     - +0.022
   * - shift
     - +20.769
     - +22.439
     - +23.078
     - +0.242
     - +0.086
     - +0.022

Clock report on the final database (placement estimate of the parasitics): register insertion delay 4.673 /
4.918 / 5.169 ns at ss (skew 0.496 ns), 2.660 / 2.837 / 2.985 ns at tt (0.325 ns) and 1.829 / 1.962 / 2.066 ns at ff
(0.237 ns), against release-6's 0.497, 0.322 and 0.235 ns; worst register clock-pin slew 0.136 ns at tt. Power on
the workload is 141.2 mW.

Trunk layers on the final database: 49 failures, that is 48 pieces on 22 nets up to 20.7 um and the root net
without a met3 or met4 wire (release-6: 131 pieces on 35 nets up to 56.3 um). The causes of what is left are in
runs/closure_trunk.rst.

What the next run needs
-----------------------

The build folder of this run is kept on the cache disk. Its stages up to the ECO round are valid for commit 5a63e41,
so a run that takes the three changes again can start at the touch-up stage once that stage clears its last antenna
violation. The violation is on a reset net at a flop's RESET_B: each repair round inserted one diode and the global
router's check then found none, but the detailed route that followed brought the violation back.

The cause, traced on the round's failed database (6_touch_1.failed.odb) with scratch scripts: ``net23087`` (a buf_12
driving the RESET_B pins of 46 flops of the two tag RAMs' read registers) runs as one row of met1 with short met2
hops along the south edge. The round's reroute joined a 338 um met1 run, 369 um of met1 in all, straight onto the
RESET_B met1 strip of ``u_tag_ram0.p1_rdata[27]``, which has nothing else on it to protect the gate: side-area
ratio 1,026.56 against 400. The site east of that flop is taken, so each repair round placed its diode on the next
free site to the west, and the detailed router joined the diode to the net's west branch, not to the met1 piece
that breaks the rule; the three diodes stand side by side there. Repair after detailed routing also ignores
``-iterations 5`` (GRT-0121).

Three fixes were tried on a copy of that database at four threads, none of them kept:

- a diode placed east of the flop, under the long met1 run, and connected, then a detailed route without a global
  route update: the router did not connect the diode (1 antenna violation, 6 open nets);
- the same inside an incremental global route with the clock rule lifted: no antenna violation, but 5 double-width
  clock nets in pieces, the effect that flow/touch.tcl already guards against;
- the same inside an incremental global route with the trunk nets' wires removed, so that they are routed again
  as a whole, as the touch-up round does: no antenna violation, no router violation and no open net. Timing was
  not checked on it.

The next run's touch-up round should therefore check that each diode of a post-route repair lands on the violating
pin's piece and place it on the pin's other side when it does not, or repair antennas on the global route before
the round's detailed route, as the routing stage does.
