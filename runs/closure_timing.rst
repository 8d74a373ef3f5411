Setup, hold and transition closure
==================================

Run release-3 missed setup at ss in ``func`` by 1.247 ns on 112 endpoints, hold by 0.035 ns at ff and 0.004 ns at
tt on scan input pins, and the 1.0 ns data transition limit on 1,117 pins at ss. This record covers the three
classes together, because they share their causes and their fixes.

Causes
------

The worst path ran from a port-1 tag read register through SEC-DED into ``u_scrub.scrub_uncorrected``. Two stages
of it were a buffer driving a long read net that had gained diodes after the last repair:

.. code-block:: text

     2   22.5257    0.3116    0.8816    6.0417 ^ u_tag_ram1.p1_rdata[4]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
     2  283.6371    2.1460    1.8273    7.8690 ^ place23859/X (sky130_fd_sc_hd__buf_2)
     5  254.7911    1.0995    1.5460    9.4150 ^ place23858/X (sky130_fd_sc_hd__buf_4)

The flow's own figures show where the slack went. Global route repaired setup to -0.043 ns, and antenna repair
then inserted 7,883 diodes and about 630 jumpers with no repair after it:

.. code-block:: text

   before repair: setup WNS at ss -1.819 ns, hold WNS at ff -0.009 ns
       final |      13 |     160 |       15 |      0 |    26 |    +0.0% |   -0.043 | ...
   [INFO GRT-0015] Inserted 5295 diodes.
   global route: setup WNS at ss -1.168 ns, TNS -10.417 ns, hold WNS at ff -0.002 ns

Detailed routing and its own antenna rounds added 616 more diodes, and nothing repaired timing after them. Of the
8,499 diodes in the routed database, 1,533 sat on 409 nets into SRAM inputs, up to 77 on one net. The flow's copies
of the SRAM LEFs give every input an antenna gate area of 0.06 um2, so any long wire that ends on an SRAM pin breaks
the ratio on every layer. Another 185 sat on 41 clock nets, 32 on each of four strip branches, added after the tree
had been balanced.

The capture clock of the worst path was not early by a fault of the tree. Below the quarter buffer that both
registers share, the launch side takes 2.105 ns with the late derate and the capture side 1.838 ns with the early
one, which is 1.909 and 1.935 ns without the derates. The 0.27 ns between them is the end-of-life and OCV derate on about 1.9 ns
of unshared tree. The rest of the 0.78 ns in the report is the shared part, which reconvergence pessimism removal
gives back (0.413 ns).

Hold missed only because no stage repaired hold after detailed routing, and the flow repaired hold at ff alone.

Fixes
-----

- Placement puts a buf_4 at every SRAM input (371 after ties are left out), so that the long net ends on a cell
  input and the net into the SRAM is a few microns long.
- The tree stage repairs setup with a margin of 0.2 ns, against 0.05 ns before.
- Global route always repairs, with margins of 0.15 ns for setup and 0.05 ns for hold, at ss, tt and ff, before
  antenna repair. A second repair after the antennas was tried and stopped with EST-0104 (inconsistent parasitics),
  both through an incremental route and with the placement estimate, so it is not in the flow.
- A new ECO stage between detailed routing and the final stage (flow/eco.sh, flow/eco.tcl) extracts ss, tt and ff
  with the kit's OpenRCX rules and repairs slew, setup (margin 0.3 ns) and hold (0.05 ns at all three corners) on
  those parasitics, then routes the touched nets again. It is in the flow but runs no round by default, for the
  reason given under run release-4 below.

Trials on run release-3's databases
-----------------------------------

The global-route stage, run on release-3's tree database, and one ECO round, run on its routed database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Slew pins
   * - release-3, global route before repair
     - -1.819
     - -156.4
     - -0.009
     - 130
   * - trial, after repair (full route again)
     - -0.141
     - -0.713
     - +0.022
     - 60
   * - trial, after antenna repair (7,824 diodes)
     - -0.344
     - -2.030
     - +0.021
     - 203
   * - release-3, routed, ECO's own extraction
     - -1.247
     - -36.22
     - -0.035
     - 1,117
   * - after one ECO round (setup margin 0.2 ns)
     - -0.251
     - -0.494
     - +0.019
     - 34

The ECO's extraction gave sign-off's own figures for release-3 exactly (-1.247 ns, 1,117 slew pins, 2 capacitance
violators), so its figures can be read as sign-off's. One round lost 0.42 ns between the repair's estimate (+0.171
ns) and its extraction, in the reroute of the repaired nets, and the margin was raised to 0.3 ns. A second round
stopped twice in detailed routing with DRT-0206 (checkConnectivity) on tap and trunk clock nets whose guides did not
reach their pins, the second time with the clock tree held through repair. The stage therefore runs one round by
default, and a later round that fails leaves the database of the one before.

Run release-4
-------------

The full build from an empty build folder gave, on the flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Slew pins
     - Diodes
   * - placement
     - +0.073
     - 0
     - +0.141 (ff)
     -
     -
   * - clock tree, after repair
     - +0.049
     - 0
     - +0.020 (ff)
     -
     -
   * - global route before repair
     - -2.293
     - -91.77
     - +0.022
     - 189
     -
   * - after repair
     - -0.283
     - -1.528
     - +0.038
     - 21
     -
   * - after antenna repair
     - -0.326
     - -2.833
     - +0.038
     - 52
     - 5,068
   * - detailed route, ECO's extraction at ss, tt and ff
     - -0.376
     - -3.605
     - +0.009
     - 267
     - 5,337
   * - after one ECO round (not kept)
     - -0.399
     - -2.307
     - -0.012
     - 23
     -

The SRAM input buffers cut the diodes on SRAM input nets from 1,533 to 17, and the total from 8,499 to 5,337. The
clock nets still carry 179, 31 or 32 on each of the four strip branches.

The ECO round needed three attempts in this run. The first stopped in electrical repair with RSZ-3006, because the
reset nets into multi-shape pins were held with their drivers and one held driver was the load of a net that repair
wanted to buffer. The second stopped in setup repair with ODB-0373 on a held net. The third, with those nets only
routed again and not held, repaired to +0.126 ns on its estimate, and its extraction then read -0.399 ns, a new
hold miss of 0.012 ns and 23 slew pins, the worst on nets of cells that the round had cloned or buffered. Sign-off
on that database failed its routing and LVS checks:

.. code-block:: text

   fail opens: 47 of 61037 signal nets open: clock_tap_2_3_clock (clock_mid_channel_2_3_5/A on li1 at 1008.562
   1225.045 um does not reach clock_mid_channel_2_3_0/A), clock_quarter_3_clock ...
   fail opens: 47 opens: clock_tap_5_1_clock is in 2 pieces ...

None of these clock nets had been touched by the repair, yet the round's incremental detailed route rerouted them
(``clock_half_west_clock`` went from 76 shapes and 773.6 um to 124 shapes and 714.5 um) and left them in pieces
while it reported no violation and the flow's own routing check, which counts only nets without any wire, passed.
These are the same kind of double-width clock nets on which the second rounds of the trials stopped with DRT-0206.
The ECO stage therefore runs no round by default, and the release database is the routed database as detailed
routing left it. The flow's routing check does not find opens of this kind, which is listed as a weakness.

Run release-5
-------------

Run release-4's routed database, timed with the flow's SDC on the ECO stage's extraction at ss, showed where the 41
setup misses were and what room lay around them:

.. code-block:: text

   END   -0.376 u_data_ram0.u_macro/din0[6] <- u_scrub.way$_DFFE_PN0P_/Q
   END   -0.219 u_meb.install_check[2]$_DFF_P_/D <- u_meb.entry_state[12]$_DFFE_PN0P_/Q
   FROM u_tag_ram1.u_macro/clk0    2.714 -> u_tag_ram1.p0_rdata[20]$_DFFE_PN0P_/D
   INTO u_data_ram1 hold    0.472 -> u_data_ram1.u_macro/din0[22]      (at ff)

Twenty-eight of the misses were SRAM data inputs, while every path out of an SRAM kept at least 2.7 ns at ss and
hold into the SRAMs kept at least 0.47 ns at ff. On the worst path the SRAM's clock arrived 0.95 ns before the
launching register's once the derates were applied, since the two sit at opposite ends of the trunk. The tree stage
now puts one delay cell (clkdlybuf4s25_2) ahead of each of the 14 SRAM clock buffers after the groups are balanced.
The clock report on the tree database puts the SRAM clock pins 0.50 ns after the registers' mean at ss, 0.27 ns at tt
and 0.17 ns at ff:

.. code-block:: text

   late latency (ns)                       min     mean      max     skew
   registers (7271)                      4.647    4.880    5.066    0.419
   SRAM clock pins (14)                  5.195    5.382    5.513    0.318

The global-route repair of run release-4 reached +0.091 ns on its own incremental routes and -0.283 ns on the full
route that followed it. Global route now repeats the repair on the full route's parasitics, up to three passes,
until it shows no miss and 0.1 ns of setup slack. Slew and capacitance are repaired there with margins of 40% and
30% (20% before), because nets that global routing left at 0.92 to 1.09 ns read 1.12 to 1.22 ns after detailed
routing. The passes do not converge steadily, since each full route moves the routes of nets that the repair did
not touch:

.. code-block:: text

   global route: setup WNS at ss -2.279 ns, TNS -70.287 ns, hold WNS -0.009 ns, 195 slew and 8 capacitance violations
   after repair pass 1: setup WNS at ss -0.226 ns, TNS -2.083 ns, hold WNS 0.034 ns, 3 slew and 1 capacitance violations
   after repair pass 2: setup WNS at ss 0.072 ns, TNS 0.000 ns, hold WNS 0.046 ns, 2 slew and 0 capacitance violations
   after repair pass 3: setup WNS at ss -0.012 ns, TNS -0.012 ns, hold WNS 0.039 ns, 3 slew and 1 capacitance violations
   antenna diodes: 4841
   after antenna repair: setup WNS at ss -0.194 ns, TNS -0.260 ns, hold WNS -0.001 ns, 16 slew and 1 capacitance violations

The antenna repair that follows costs 0.18 ns. A repair after it still stops with EST-0104, so the ECO stage after
detailed routing takes up what is left.

The ECO stage now routes every net again in detail from its guides. The incremental global route gives the nets
that the repair touched new guides, every other net keeps the guides it was first routed from, and every wire is
destroyed before the detailed route. This replaces the incremental detailed route that left 47 clock nets in
pieces, and a full global route, whose noise the passes above show. Each round's database goes through
``make route-opens`` (runs/route_opens.rst), which finds nets in pieces that the router does not report.

Detailed routing of run release-5 ended with no router violation, and the ECO stage's extraction read setup at ss
of -0.300 ns (TNS -3.041 ns), hold -0.020 ns and 22 slew pins, against -0.376 ns, +0.009 ns and 267 pins in run
release-4. The worst path was still ``u_scrub.way`` into ``u_data_ram0``'s ``din0``, now with the SRAM clock
0.43 ns later but the data path 0.2 ns longer. The ECO round repaired 1,007 cells (740 resized and 167 buffers
for slew, then 45 resized, 32 buffers and 4 clones for setup, and 20 hold buffers) to +0.291 ns on its estimate,
and its full detailed route and three antenna rounds ended clean:

.. code-block:: text

   6_route.odb: setup WNS -0.300 ns, TNS -3.041 ns, hold WNS -0.020 ns, 22 slew and 0 capacitance violations, worst slew 1.424 ns against 1.000 ns
   6_eco_1.odb: setup WNS -0.110 ns, TNS -0.216 ns, hold WNS -0.001 ns, 0 slew and 0 capacitance violations, worst slew 0.967 ns against 1.000 ns
   route_opens: 0 of 61382 signal nets open, 0 undecided, 111 with fewer than two terminals left out, 30 s on build/magpie_l2/6_eco_1.odb

The slew misses are gone, and three endpoints still miss: ``u_meb.install_check`` bits 4, 2 and 6, by 0.110,
0.069 and 0.037 ns, from ``u_meb.entry_state[12]`` through a buffer tree of about 100 loads. The round lost 0.4 ns
between its estimate and its extraction, because the repair reads the placement estimate for every net it touches
and the detailed route then lengthened them. The stage took 4,627 s.

The same ECO, run on run release-4's routed database in a trial, left one antenna violation after its three
antenna rounds and stopped, so that database was not kept.

A touch-up round after the ECO stage (flow/touch.sh, flow/touch.tcl) repairs what is left on the ECO database's
own extraction and routes only the touched nets again, keeping every other wire. Its first trial on run
release-5's ECO database changed 47 cells and routed 742 nets again, with no router violation, but left 41
double-width trunk nets in pieces, which ``make route-opens`` found:

.. code-block:: text

   OPEN clock_trunk_east_clock: 6 pieces, clock_trunk_east/X (li1 at 1410.930 880.773 um) not joined to ANTENNA_1661/DIODE, 1 of 3 terminals outside the main piece
   route_opens: 41 of 61415 signal nets open, 0 undecided, 111 with fewer than two terminals left out, 32 s on .../6_touch_1.odb
   the touch-up round left open nets or could not be checked; 6_eco.odb goes on

That is the fault that stopped the ECO rounds of run release-4, seen a second time, and each time only on nets
with the double-width rule whose wires were kept while nets around them were routed again. The touch-up round now
destroys the wires of every net with that rule and routes them again as a whole, with the touched nets.

With the trunk nets routed again as a whole, the touch-up round of run release-5 changed 47 cells, routed 810 nets
again with no router violation, and left no net in pieces:

.. code-block:: text

   6_eco.odb: setup WNS -0.110 ns, TNS -0.216 ns, hold WNS -0.001 ns, 0 slew and 0 capacitance violations, worst slew 0.967 ns against 1.000 ns
   6_touch_1.odb: setup WNS -0.032 ns, TNS -0.032 ns, hold WNS 0.050 ns, 0 slew and 0 capacitance violations, worst slew 0.968 ns against 1.000 ns
   route_opens: 0 of 61415 signal nets open, 0 undecided, 111 with fewer than two terminals left out, 36 s on build/magpie_l2/6_touch_1.odb

Sign-off on the final database agrees: setup -0.032 ns at ss on ``u_meb.install_check[4]`` alone, hold +0.052 ns
at ff, and no slew or capacitance miss (runs/release_5.rst). The repair had estimated +0.195 ns, so the reroute of
its 47 cells and their nets lost 0.23 ns, as the ECO round lost 0.4 ns.

The setup target was attempted three times in run release-5, each with its cause named above: the SRAM clock
offset with repeated global-route repair (-0.300 ns after detailed routing), the ECO round with a full detailed
route (-0.110 ns), and the touch-up round with an incremental route (-0.032 ns). The miss that is left sits on the
MEB install-check path, whose buffer tree is rebuilt by every repair and lengthened by every reroute. A further
touch-up round, or a repair that estimates the touched nets from global routes instead of placement, are the next
candidates. Neither was run.

Second touch-up round (trial touch-2)
-------------------------------------

The touch-up stage now runs up to three rounds (flow/touch.sh, ``TOUCH_ROUNDS``), each from the best database so
far, and ends at the first round whose extraction shows no miss. A round that fails, leaves a net in pieces or reads
worse setup than its input ends the rounds and leaves its input in place.

Its second round was first run as a trial on run release-5's touch-up database (copied in as the stage's input,
build folder ``trial_touch2``). Repair found 8 endpoints within the 0.2 ns margin and 2 slew pins, resized 5 cells
upward and added 1 hold buffer, and the incremental route took 724 nets again (the trunk nets and the nets into
pins of several shapes among them) with no router violation and no net in pieces:

.. code-block:: text

   6_eco.odb: setup WNS -0.032 ns, TNS -0.032 ns, hold WNS 0.050 ns, 0 slew and 0 capacitance violations, worst slew 0.968 ns against 1.000 ns
   6_touch_1.odb: setup WNS 0.145 ns, TNS 0.000 ns, hold WNS 0.051 ns, 0 slew and 0 capacitance violations, worst slew 0.968 ns against 1.000 ns
   route_opens: 0 of 61416 signal nets open, 0 undecided, 111 with fewer than two terminals left out, 29 s on .../6_touch_1.odb

(The trial's input is named 6_eco.odb and its round 6_touch_1.odb, since it ran the stage on a copy.) Unlike the
first two rounds, this one added no buffer on the miss: the five cells were resized in place, so their nets kept
their lengths, and the round kept most of its estimate. The round took 17 minutes with its extraction.

The trial's database was signed off as run touch-2 (runs/release_6.rst): ``make signoff`` in a copy of run
release-5's build folder with this database as 6_touch.odb remade only the final database and the GDS, and gave
SIGNOFF PASS with 29 checks passed, setup +0.145 ns at ss and the record within 2% of release-5's figures.

Before and after, by class
--------------------------

Sign-off's figures on each full run's final database (run records release_signoff.rst, release_1_0.rst,
release_5.rst and release_6.rst):

.. list-table::
   :header-rows: 1

   * - Class
     - release-3
     - release-4
     - release-5
     - release-6
   * - setup, func, ss (ns)
     - -1.247 on 112 endpoints
     - -0.376 on 41
     - -0.032 on 1
     - +0.145
   * - setup, func, tt and ff (ns)
     - +2.929, +4.009
     - +3.147, +4.148
     - +3.046, +4.050
     - +3.045, +4.049
   * - hold, tt and ff, both modes (ns)
     - -0.004, -0.035 (9 scan pins)
     - +0.034, +0.009
     - +0.096, +0.052
     - +0.096, +0.052
   * - data pins over 1.0 ns at ss / tt
     - 1,117 (worst 2.179 ns) / 6
     - 267 (worst 1.718 ns) / 2
     - 0 / 0
     - 0 / 0 (worst 0.968 ns at ss)
   * - drivers over their capacitance limit
     - 2
     - 1
     - 0
     - 0
   * - antenna diodes in the final database
     - 8,499 (routed database)
     - 5,337
     - 5,223
     - 5,223

Release-6's setup, hold and transition figures close the three classes. Setup in ``shift`` was met in every run.

Hold at ff in the flow and in sign-off (run release-9)
-------------------------------------------------------

The touch-up round's extraction read hold at ff as +0.052 ns, and sign-off read +0.023 ns on the final database in
both modes. The two do not disagree on the flow's worst path, the scan path from ``u_scrub.row_check[0]`` into
``u_scrub.row_check[2]/SCD``, which sign-off reads at +0.0519 ns too. Sign-off's worst path is an east-port input,
``fab_snp_opcode[2]`` into ``u_snoop.opcode[2]$_DFFE_PP_/D``, which the flow read at +0.058 ns, so it never reached
the flow's report. Its lines at ff, from sign-off's report and from a session with the flow's setup on 6_touch_1.odb:

.. list-table::
   :header-rows: 1

   * - Line
     - Flow (ns)
     - Sign-off (ns)
   * - reference register of the port delay
     - ``u_meb.entry_wstrb[0][7]``
     - ``u_meb.g_data[0].data[126]``
   * - clock at the reference register (input external delay)
     - 1.6220
     - 1.5867
   * - data arrival time
     - 1.9175
     - 1.8822
   * - clock arrival at ``u_snoop.opcode[2]/CLK``
     - 1.8478
     - 1.8478
   * - clock uncertainty
     - 0.0500
     - 0.0500
   * - library hold time
     - -0.0387
     - -0.0387
   * - slack
     - +0.0583
     - +0.0230

Every cell and wire delay on the data path and on both clock paths is the same in the two reports to the last
digit. Extraction, cut resistance, the graded Liberty, the derates and the uncertainty therefore play no part, and
only the time the input delay counts from differs.

Cause
~~~~~

The SDC sets every port delay with ``at_mean_arrival``, which names the register whose clock arrival lies nearest
the mean of all registers at the moment the SDC is read. Sign-off reads the SPEF before the SDC. The ECO and
touch-up sessions (flow/eco.tcl, flow/touch.tcl) read the SDC straight after the database and the SPEFs only later,
so the register is picked from clock arrivals without any wire. Once the wires are in, that register's clock comes
38 ps after the mean at ff (1.749 against 1.711 ns in sign-off's list of sinks), and every minimum input delay
moves about 35 ps later with it. Loading three corners in one session adds a small second offset, because the
register is then the one nearest the mean at ss, tt and ff together.

We swapped one ingredient at a time in a session that otherwise follows the flow's setup:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - ``fab_snp_opcode[2]`` (ns)
     - Worst hold at ff (ns)
   * - flow: 6_touch_1.odb, kit Liberty, ss, tt and ff, SDC before SPEF
     - ``u_meb.entry_wstrb[0][7]``
     - +0.0583
     - +0.0519
   * - PDK Liberty in place of the graded copies
     - ``u_meb.entry_wstrb[0][7]``
     - +0.0583
     - +0.0519
   * - 7_final.odb with sign-off's three SPEFs
     - ``u_meb.entry_wstrb[0][7]``
     - +0.0583
     - +0.0519
   * - ff alone, SDC before SPEF
     - ``u_config.lock_base_lines[10]``
     - -0.0023
     - -0.0023
   * - SPEF before SDC, three corners
     - ``u_lookup.l5_wdata[110]``
     - +0.0246
     - +0.0246
   * - SPEF before and after SDC, three corners
     - ``u_lookup.l5_wdata[110]``
     - +0.0246
     - +0.0246
   * - SPEF before SDC, ff alone
     - ``u_meb.g_data[0].data[126]``
     - +0.0230
     - +0.0230
   * - sign-off's database, SPEF and Liberty, ff alone, SPEF before SDC
     - ``u_meb.g_data[0].data[126]``
     - +0.0230
     - +0.0230

The row with ff alone and the SDC read first shows how loosely the register is picked without wires. There the
same port path misses by 2 ps. Setup at ss reads +0.1364 ns in every order, since its worst path starts at a
register.

A copy of flow/eco.tcl that reads the SDC after the SPEFs, run as the touch-up check on 6_touch_1.odb, reads:

.. code-block:: text

   6_touch_1.odb: setup WNS 0.136 ns, TNS 0.000 ns, hold WNS 0.052 ns, 0 slew and 0 capacitance violations, worst slew 0.921 ns against 1.000 ns
   6_touch_1.odb: setup WNS 0.136 ns, TNS 0.000 ns, hold WNS 0.025 ns, 0 slew and 0 capacitance violations, worst slew 0.921 ns against 1.000 ns

The first line is the flow as it stands and the second the copy. The 2 ps left against sign-off come from the
three corners in one session. The flow's scripts are not changed in this record.

Not checked
~~~~~~~~~~~

The tree, global-route, antenna and final stages also read the SDC before their parasitics are estimated or
extracted, so their port-path hold figures can carry the same offset. They were not rerun. Hold at ss and tt was
not compared, and the repair in the touch-up round was not rerun with the new order.

Trial of the order
~~~~~~~~~~~~~~~~~~

trials/hold_order.tcl runs the touch-up round's repair (its slew, setup and hold repair with the round's margins,
on placement estimates of the touched nets) on run release-9's ECO database and its three SPEFs, once in each
order, and writes nothing. The two sessions differ only in where the SDC is read:

.. list-table::
   :header-rows: 1

   * - Figure (flow's estimate)
     - SDC before SPEF (flow)
     - SPEF before SDC
   * - hold at ff before repair
     - +0.049 ns
     - +0.025 ns
   * - ``fab_snp_opcode[2]`` hold before repair
     - +0.057 ns
     - +0.025 ns
   * - setup endpoints repaired
     - 27
     - 25
   * - cells added (buffers, hold delay cells)
     - 4 (2, 2)
     - 7 (2, 5)
   * - cells resized
     - 14
     - 13
   * - ``fab_snp_opcode[2]`` hold after repair
     - +0.057 ns
     - +0.390 ns
   * - worst hold and setup after repair
     - +0.054 ns, +0.208 ns
     - +0.052 ns, +0.208 ns

With the new order the round puts three more delay cells on east-port inputs, one of them on ``fab_snp_opcode[2]``,
whose hold arc in the Liberty view would then move by about 0.36 ns. The rest of the repair is nearly the same. The
trial stops before legalization and routing, so what the reroute makes of it is not known.

Decision for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The fix is to read the SDC once the SPEFs are in, in flow/eco.tcl and flow/touch.tcl alike. It is not in the flow
of release 1.1. With the new order the ECO and touch-up repairs see the east-port input paths at about +0.025 ns,
under their 0.05 ns hold margin, and add hold buffers on them, so the final database would no longer be run
release-9's. The hand-off views that release 1.1 commits are written from release-9's database, and the release
run must rebuild them (sign-off's rebuilt check holds each Liberty figure to 1% or 0.5 ps), so the change has to
wait for a run of its own that writes the views again. Until then the flow's hold figure at ff reads about 30 ps
higher than sign-off's on port paths, and the margin left at sign-off is the +0.023 ns that sign-off reads.

The SDC after the SPEFs in the flow (release 1.2's flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every session that reads routed parasitics and the SDC now reads the SPEFs first, as sign-off does: the ECO and
touch-up rounds (flow/eco.tcl, flow/touch.tcl; the extraction sessions read no SDC), the final stage's figures
(flow/final.tcl), the clock report on a routed database (scripts/clock_report.tcl) and the worst-slew report
(scripts/worst_slew.tcl). The views session already read its SPEFs first. The stages up to antenna repair estimate
their parasitics after reading the SDC (placement and global-route estimates, not SPEFs), and were left as they
are.

In run build-12 (runs/closure_trunk.rst, the flow with the trunk stage) the ECO round's reading of the detailed
route database, with the new order, is -0.246 ns of setup at ss (TNS -3.182 ns) and +0.001 ns of hold, against
-0.217 ns, TNS -0.827 ns and +0.037 ns on run release-9's detailed-route database with the old order. The two
databases differ in their routes, so the difference is not the order's alone. The round's hold margin of 0.05 ns
now counts from the figure that sign-off reads.

Hold at ff on run build-12's final database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the SDC read after the SPEFs, the last touch-up round's extraction (kit's rules per corner) reads the worst hold
as +0.051 ns, on the port path ``fab_rsp_data[105]`` into ``u_meb.response_data[105]`` at ff, and sign-off reads
+0.0532 ns, on the scan path ``u_meb.g_data[2].data[95]`` into ``u_meb.entry_wstrb[0][11]/SCD`` at ff: 2 ps apart.
The final stage's own figure (flow/final.tcl), +0.034 ns at ff on the scan path ``u_meb.g_data[5].data[32]`` into
``u_meb.g_data[6].data[32]/SCD``, is 19 ps under sign-off's. Sign-off reads that same path at +0.0567 ns. The final
stage extracts once with the platform's single set of rules and loads that one SPEF at ss and at ff, where sign-off
and the touch-up rounds extract ff with the kit's minimum rules; the difference was not split further by line. The
final stage's figure is an estimate, and no repair reads it.

Run release-11, the release run of release 1.2 (runs/release_1_2.rst), gives the same figures on its final
database: +0.051 ns in the last touch-up round and +0.0532 ns in sign-off, whose worst path is the same scan path.
