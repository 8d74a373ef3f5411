Clock trunk layers
==================

``make trunk-layers`` lists every feed, trunk, branch and tap net with its wire by layer. In run release-3, 38 of
these nets had met1 or met2 pieces farther than the 5.44 um pin-access allowance from their pins, 122 pieces in all
and up to 42.3 um long. The worst were the branch nets into the clock-gate groups:

.. code-block:: text

   net                                 trunk um access um narrow um  other um  rule   layers
   clock_branch_gate_2_clock              165.8      20.7       0.0     142.6  clock_trunk met1:45.3 met2:118.0 met3:123.7 met4:42.1
   clock_branch_gate_5_clock              282.5      26.5       0.0      97.7  clock_trunk met1:34.1 met2:90.1 met3:115.3 met4:167.2
   clock_half_east_clock                  894.2       4.6       0.0      38.2  clock_trunk met1:17.0 met2:25.8 met3:722.5 met4:171.7

Where the pieces come from
--------------------------

Each of these branch nets drives a handful of delay cells and gates spread over about 120 by 120 um. The pieces
were traced in three places:

- Global route alone keeps them on met3 and met4. Routing release-3's tree database again, with and without the
  clock layer range given in the session, gave the same guides. ``clock_branch_gate_5_clock`` had 16 met3 and 6 met4
  guides, and on met1 and met2 only the 8 pin-access guides of its 8 pins.
- Release-3's global-route database still had only pin-access guides on met1 and met2 for that net, and no diode on
  it. Its 97.7 um of met1 and met2 away from the pins was therefore laid by the detailed router.
- Antenna repair reroutes the nets that get diodes. ``clock_branch_gate_2_clock`` got four, and its global-route
  guides then held met2 spans up to 34 um (five cells). Its pieces come from both sources.

Why the detailed router leaves the trunk layers there was not traced. A likely reason is that a double-width met3
wire cannot reach the pin's access point within the pin's cell, so the router escapes on met2. Lifting the double-width rule around antenna
repair (needed against GRT-0183) is not the cause: the rule is back in place before detailed routing.

Status
------

Run release-4 (``make trunk-layers`` on its final database):

.. code-block:: text

   net                                 trunk um access um narrow um  other um  rule   layers
   clock_root_clock                         0.0       9.4       0.0       5.9  clock_trunk met1:13.1 met2:2.2
   clock_trunk_west_clock                 665.6       5.3       0.0      85.6  clock_trunk met1:71.4 met2:19.5 met3:665.6
   clock_branch_gate_1_clock              189.0      26.8       0.0     108.2  clock_trunk met1:45.7 met2:89.3 met3:129.2 met4:59.8
   FAIL clock_trunk_west_clock: 55.34 um of met1 away from its pins, at (1235.26, 872.54)
   FAIL clock_branch_gate_1_clock: 57.26 um of met2 away from its pins, at (1737.12, 955.50)
   FAIL clock_root_clock: no wire on met3 or met4 at the trunk width
   68 trunk and branch nets, 116 failures

The root net joins two buffers that stand a few microns apart, so the router took met1 and met2 for it alone.

No fix has been made yet. In run release-4 the check found 31 of the 68 nets with such pieces, 116 pieces up to
57.3 um long, against 38 nets, 122 pieces and 42.3 um in run release-3. It stays in signoff/pending. The candidates are to
give the branch nets their own access layers through ``set_routing_layers`` for pin access only, or to place the
delay cells and gates of a group on the branch's met4 column so that the access runs are short.

Run release-5 (``make trunk-layers`` on its final database, after the ECO round routed every net again and the
touch-up round routed the trunk nets again):

.. code-block:: text

   clock_trunk_east_clock                 975.2       4.8       0.0     209.9  clock_trunk met1:171.8 met2:42.9 met3:551.1 met4:424.1
   FAIL clock_trunk_east_clock: 56.26 um of met1 away from its pins ...
   68 trunk and branch nets, 134 failures

The check found 36 of the 68 nets with such pieces, 134 pieces up to 56.3 um long. Routing the trunk nets again
as a whole in the touch-up round did not change the picture, which points again at the detailed router's pin
access for double-width nets. No fix has been made, and the item stays in signoff/pending.

Causes on the signed-off database, and three attempts
------------------------------------------------------

On the database that run touch-2 signed off (release-5 with a second touch-up round; the same database as run
release-6, runs/release_6.rst), ``make trunk-layers`` finds 131 pieces on 35 of the 68 nets, up to 56.3 um. Each
piece was sorted by where it lies (a scratch script over the check's output and the power grid's met4 straps):

.. list-table::
   :header-rows: 1

   * - Kind
     - Pieces
     - Longest (um)
     - What the router did
   * - on a net whose guides hold met1 or met2 runs
     - 37
     - 56.3
     - followed its guides: ``clock_trunk_east_clock`` has 26 met1 and 19 met2 guides, with runs of 200 um in all,
       and detours 230 um south of the trunk; ``clock_branch_gate_5_clock`` (62 um) and
       ``clock_trunk_west_clock`` (21 um) are the other two
   * - within 2.5 um of a met4 power strap
     - 39
     - 36.9
     - stepped down to met1 or met2 under the strap's rail vias. Each strap stacks met2 and met3 pads of 1.58 by
       0.33 um on every rail of its net, every 5.44 um up the row, and a trunk wire at the height of the buffer
       pins meets one of them. ``clock_quarter_1_clock`` steps down for 7 um at the straps at x = 934 and 989 um
   * - elsewhere
     - 54
     - 29.2
     - left its guides on met2 to reach a pin: ``clock_tap_5_3_clock`` runs 29 um of met2 north of the guide
       column, whose met4 is shared with a VPWR strap 3 um from the buffer's input

The guides of the three nets already hold these runs in the global-route database of run release-5, and no later
stage changes them. A trace ran the global-route stage again on release-5's tree database with the database also
written just before antenna repair (a scratch copy of flow/groute.tcl with one added write_db); its final database
is byte for byte release-5's. Before antenna repair no trunk net had a met1 or met2 guide run and none had a diode;
after it, the same three nets had them (172.5 um on met1, 110.4 um on met2) and the trunk nets had 158 diodes.
Antenna repair, which lifts the double-width rule for its incremental routes (GRT-0183), laid the runs. The same
repair in a session of its own, on the database written before it, laid none, with jumpers (156 diodes on trunk
nets) or without them (``-diode_only``, 155): the runs depend on the routes that the stage's own session holds, and
were not reproduced outside it. The guides of every other trunk net keep to met3 and met4 apart from the pins' own
cells. The clock layer range (met3 to met4) is in the database and the
router found 1,464 clock nets in each routing stage.

Three attempts were made, each routing the 68 trunk nets again on a routed database with every other wire kept
(``trials/trunk_trial.tcl``, four threads):

1. Single spacing (``TRIAL_MODE=spacing1``, on run touch-2's 6_touch.odb). The trunk rule keeps twice the width on
   met3 and met4 and takes the layers' own spacing, since the specification asks for double width only. Result:
   98 pieces on 29 nets, against 131 on 35; 33 on the three nets with guide runs, 25 at straps, 39 elsewhere; the
   longest still 56.3 um on ``clock_trunk_east_clock``. No router violation and no antenna violation. The same
   change on run release-5's touch-up database gave 93 pieces on 29 nets.
2. New guides for the trunk nets (``TRIAL_MODE=spacing1_fresh``). Each net's driver was disconnected and connected
   again inside the incremental global route, so that it would be routed again under the clock layer range. The
   router kept every old guide: ``clock_trunk_east_clock`` still had its 26 met1 and 19 met2 guides, so the trial
   was stopped before detailed routing. A first trial of the same kind, without the SDC read, gave the same guides
   and 102 pieces.
3. A full global route of every net after the incremental one (``TRIAL_MODE=spacing1_fullgr``). With the SDC read
   (1,464 clock nets found), the router did not converge: each pass ran 30 overflow iterations, and it lifted the
   trunk rule from seven nets one at a time (GRT-0273), so the trial was stopped after 40 minutes. A first trial
   without the SDC found no clock net, so the layer range did not apply; it routed and left 348 pieces.

A fourth trial combined two of those changes from the global-route stage on: run release-5's database written
before antenna repair (from the trace above), antenna repair in a session of its own, the trunk rule at single
spacing, then the flow's detailed-route stage (flow/route.tcl, twelve threads, its three antenna rounds) in a
scratch build folder. It ended with no router or antenna violation and left 114 pieces on 30 nets, the longest
33.0 um: no trunk net had a met1 or met2 guide run, 40 pieces lay at straps and 73 elsewhere. This is the routed
database, before any ECO, so it compares with release-6's 131 pieces only roughly; it removes the longest pieces
and the guide runs, and leaves the pin drops and the strap crossings.

None of the three closes the check, and the item stays in signoff/pending with the figure of run release-6. Single
spacing is the only change that removed pieces; it is not in the flow yet, because every stage from the tree on
would have to run again. The next run should take three changes, one for each kind above: the trunk rule at single
spacing in the clock stage; antenna repair at global route in a session of its own on the stage's written
database, which laid no guide run in the trace above; and the trunk and tap buffers placed with their pins at least
3 um from a met4 strap, so that the drop to a pin does not meet the rail vias.

Fifth attempt: the three changes in the flow (run release-7)
-------------------------------------------------------------

Run release-7 (runs/release_7.rst) takes the three changes named above into the flow, each against one kind of
piece:

- The trunk rule keeps twice the minimum width on met3 and met4 at the layers' own spacing (flow/cts.tcl).
- Antenna repair after global route runs in a session of its own on the database that the global-route stage
  writes (flow/antennas.tcl, 6_groute_repair.odb to 6_groute.odb). The stage now counts the met1 and met2 guides of
  trunk nets that lie more than 3 um from every cell of the net: 52 on run release-6's global-route database, and 0
  on run release-7's.
- Every buffer with a pin on a trunk net is placed 3.5 um clear of the vertical met4 power wires when the tree is
  built, and after legalization any cell with a pin on a trunk net within 3 um of such a wire (delay cells of the
  balancing among them) moves along its row to the nearest site that is clear of the straps, the well taps and the
  macros, and is held there while the rest is legalized. On the tree database, 107 of the 317 trunk-net pins lay
  within 3 um of a strap in run release-6 and 3 in run release-7 (a scratch script over both databases); the stage
  log reports 39 cells near a strap after the first legalization, 36 moved and 3 left, which had no clear site
  within 30 um along their row at the west edge.

On the detailed-route database, before the ECO round, ``make trunk-layers`` (scripts/trunk_layers.py on
6_route.odb) finds 46 pieces on 21 of the 68 nets, the longest 23.4 um, and the root net without a met3 or met4
wire: 14 pieces within 2.5 um of a strap (5.2 um at most) and 32 elsewhere, with no guide run. Trial 4 left 114
pieces up to 33.0 um at the same stage, 40 of them at straps.

After the ECO round, whose database is also run release-7's final database (the touch-up round failed, see below),
the check finds 48 pieces on 22 nets, the longest 20.7 um, and the root net again without a met3 or met4 wire: 13
pieces within 2.5 um of a strap (16.3 um at most) and 35 elsewhere, no guide run. For comparison, the same check on
run release-6's databases finds 124 pieces on 32 nets after detailed routing and 148 on 32 nets after its ECO round
(longest 31.4 and 56.3 um), each with the root net's failure as well. The three changes remove about two thirds of the pieces
and every guide run, and halve the longest.

What is left, traced on run release-7's routed database:

- The root net joins the root buffer's output to the inputs of the two trunk buffers, which the tree builder places
  5 um on either side of it, so all of its wire is pin access on met1 and met2 and the check finds no met3 or met4
  wire at the trunk width. Placing the two trunk buffers at least two global-route cells (about 14 um) away would
  give the net a met3 run.
- Pieces elsewhere are drops to a pin that leave the guide column on met2. ``clock_branch_5_clock`` (23.4 um)
  drives four delay cells up its column at x = 1928 um; its guide column is met4 from the trunk up to the last delay
  cell at y = 1190 um, and the router lays met2 for the last 23 um beside the column. On trial 4's database the same
  kind of piece on ``clock_branch_gate_7_clock`` (33.0 um of met2 at x = 2209.5 um) runs beside a met4 guide column
  (x = 2201.1 to 2208.0 um) that has no strap in it and holds only two other met4 wires over that span, room enough
  for a double-width wire. Why the router prefers met2 there was not traced further.
- The pieces at straps are down from 39 to 13; they belong to the 3 cells left near a strap at the west edge and
  to cells that the later stages' legalizations moved.

Run release-7 did not sign off: its touch-up round left one antenna violation on a reset net, so the ECO database,
at -0.093 ns of setup at ss, went to sign-off. The item therefore stays in signoff/pending with the figure of run
release-6, the signed-off database, and main keeps release-6's flow. The three changes are in commit 5a63e41 and its
parent; the next run takes them again with a touch-up round that clears its last antenna violation, and the trunk
buffers spread around the root.

The three changes signed off (run release-8)
--------------------------------------------

Run release-8 (runs/release_8.rst) is run release-7's flow with a touch-up round that clears its last antenna
violation, and signs off. On its final database ``make trunk-layers`` finds 59 pieces on 20 of the 68 nets, the
longest 14.6 um, and the root net without a met3 or met4 wire (60 failures). The touch-up round routed the trunk
nets again twice (its own reroute and the diode pass), so the figure differs from release-7's 48 pieces on 22 nets
up to 20.7 um, which were never signed off. By position against the met4 straps (a scratch script), 25 pieces lie
within 2.5 um of a strap and 34 elsewhere, and no trunk net follows a met1 or met2 guide. This is the best figure
on a signed-off database, and the one that signoff/pending gives.

What is left, traced on release-8's final database:

- The root net, as in release-7: its three pins stand within 10 um, so all of its wire is pin access.
- The largest group is on the horizontal trunk in the channel: 19 pieces on ``clock_quarter_1_clock`` and 10 on
  ``clock_trunk_east_clock``, at y = 877.6 to 880.7 um. ``clock_quarter_1_clock`` runs on the met3 track at
  y = 878.22 um, over the VPWR rail at 878.56 um. Each VPWR strap joins that rail through a via stack whose met3 pad
  spans y = 878.395 to 878.725 um, and at every VPWR strap on its way (x = 934.1, 988.5, 1097.3 and 1151.7 um) the
  wire drops to met2 and met1 under the pad and comes back up past it, leaving a met1 piece of 3.4 to 5.2 um between
  two met2 stubs. The VGND straps between them have their pads on the VGND rail lines and do not meet the wire.
  Between the pads of the two supplies each row has 2.3 um of met3 free, room for the double-width wire at single
  spacing, but the router keeps the track that the pins gave the wire.
- Pin drops beside met4 guide columns in the branch and tap nets, as in release-7.

A trial on a copy of release-8's touch-up database put a met3 routing obstruction over each rail line within 12 um
of the trunk, across the core, and routed the trunk nets again inside an incremental global route. The obstructions
met existing met3 wires of other nets: the router's first pass left 3,054 violations and its fifth optimization
pass still 2,090 (about 25 minutes), so the trial was stopped. Such an obstruction has to be in place before global
and detailed routing.

Sixth attempt: met3 kept off the rail lines along the trunk (trial run, route stage)
------------------------------------------------------------------------------------

The trial ran the flow from an empty build folder in a separate checkout of commit 44c2eac with two changes, up to
the detailed route stage, beside run release-9 and at lower priority:

- trials/trunk_tracks.tcl (committed as a trial file that no stage sources) puts a met3 routing obstruction,
  0.33 um high, over each rail line within 4.5 um of the root buffer's row middle, across the core, before global
  routing. It found the rail lines at y = 875.84, 878.56, 881.28 and 884.00 um. The final stage would remove them
  before fill.
- The two trunk buffers stand 15 um either side of the root instead of 5 um, so that the root net is long enough
  to get a met3 route of its own.

Synthesis, floorplan, grid and placement gave the same databases as run release-9 (same checksums). The global
route's three repair passes read -0.583, -0.116 and +0.120 ns of setup at ss (release-9: -0.472, -0.094 and -0.133 ns),
with no overflow. The detailed route ended with no router violation but one antenna violation that its repair
rounds left, on the RESET_B pin of ``u_tag_ram0.p1_rdata[27]`` (the pin that run release-7's touch-up round left
broken, and which the touch-up stage's diode pass now treats), so the stage wrote 6_route.failed.odb and stopped.

``make trunk-layers``'s script on the two detailed-route databases (the same stage in both runs; the columns summed
over the 68 nets):

.. list-table::
   :header-rows: 1

   * - Database
     - Failures
     - Pieces away from pins
     - Nets with pieces
     - Longest piece (um)
     - Pin access (um)
     - Away from pins (um)
     - Root net
   * - 6_eco_1.odb (7,891 s)
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0; 0 of 61,335 nets open
     - 89, 0 added (121 diodes added on other nets in two antenna rounds)
     - -0.268 (TNS -1.695), +0.035; 4 slew violations, worst 1.047 ns against 1.0 ns
   * - 6_eco.odb (7,891 s)
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0 (121 diodes); 0 of 61,335 nets open
     - 89, 0 added
     - -0.268, +0.035
   * - 6_touch_1.odb
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0 (8 diodes); 0 of 61,352 nets open
     - 89, 0 added
     - -0.146, +0.050
   * - 6_touch_2.odb
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0 (4 diodes); 0 of 61,356 nets open
     - 89, 0 added
     - -0.002, +0.050
   * - 6_touch_3.odb = 7_final.odb
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0 (6 diodes); 0 of 61,360 nets open
     - 89, 0 added
     - +0.072, +0.051; sign-off +0.0717, +0.0532
   * - release-9, 6_route.odb
     - 47
     - 46
     - 21
     - 23.43
     - 826.7
     - 257.1
     - no met3 or met4 wire
   * - trial, 6_route.failed.odb
     - 70
     - 70
     - 26
     - 34.05
     - 925.9
     - 407.4
     - 48.2 um of met3

The two changes did what they were for: the root net now runs on met3, and ``clock_quarter_1_clock``, which dove
under the VPWR pads, has 2 pieces (6.0 um) for 12 (27.8 um). Elsewhere the trunk got worse. New pieces stand on
nets whose met3 runs are far from the band, such as ``clock_tap_5_2_clock`` (14 pieces, one of 26.5 um of met2 at
y = 920.48 um, which is not a rail line) and ``clock_branch_gate_4_clock`` (9 pieces), and on
``clock_feed_0_clock`` and the other quarter nets, whose tracks inside the band are now between obstructions. These
new pieces were not traced further. With more pieces, more wire away from the pins and a failed detailed route, the
trial is not taken into the flow, and the item stays in signoff/pending with the signed-off figure.

Run release-9, ``make signoff`` from an empty build folder with release-8's flow, gave release-8's final figure
again: 59 pieces on 20 nets, the longest 14.63 um, and the root net without a met3 or met4 wire (runs/release_9.rst).

Seventh attempt: the trunk routed first, alone, and held (release 1.2's flow)
------------------------------------------------------------------------------

In every earlier attempt the detailed router laid the trunk nets together with every signal net, or laid them again
after the signal wires were in place. The seventh attempt routes them first and alone, and keeps their wires:

- A stage of its own between the clock stage and global routing (flow/trunk.tcl, ``make trunk``, checkpoint
  5_trunk.odb) routes the 68 nets that ``make trunk-layers`` lists, and only those. Every net is routed globally, so
  that the trunk guides make room for the signals that come later; the trunk nets' guides stay on met3 and met4 apart
  from their pins' cells (the clock layer range), every other net's guides are then cleared, and the detailed router
  routes the trunk nets alone with its routing layers set to met3 and met4. It reaches each pin by a stack of vias
  from the pin to met3 at one of the pin's access points, and lays every span at the rule's double width on a track
  that it picks. The record therefore takes the first of the issue's two ways: the nets are routed alone, by the
  router, on tracks that it chooses among the fixed shapes; the stage picks the layers, not the tracks.
- Every cell with a pin on a trunk net, and every diode on one, is FIRM from the trunk stage on, and each later stage
  (global route, antenna repair, detailed route, each ECO and touch-up round, final) compares the trunk nets' pins,
  masters and places with those it read and stops unless no pin moved and no diode joined a trunk net
  (flow/trunk_nets.tcl, ``trunk::check_pins``).
- The trunk's antenna diodes are placed and routed in the trunk stage: one iteration of ``repair_antennas -diode_only``
  a round, then the same met3-and-met4 route, until the checker, which sees only the trunk wires, finds none.
- Every later session that runs the detailed router or an antenna repair holds the trunk nets (``trunk::hold``): each
  net's wire is detached and kept in the block, special wiring of the same shapes takes its place, its guides are
  cleared and the net becomes special, so that the router keeps its shapes as fixed obstacles and neither the router
  nor the antenna repair judges or changes it. After routing, ``trunk::release`` attaches each wire again and checks
  that its shapes are those it had. Every database on disk holds the trunk nets as regular routed nets. Two traps
  were met on the way: with the global router limited to the trunk nets (``set_nets_to_route``), the antenna repair
  crashed in GlobalRouter::addDirtyNet on a net it did not hold; and the router's pin access, which skips the pins of
  special nets, left their preferred access points pointing at freed ones, so that the router crashed in
  dbITerm::setAccessPoint when it wrote access points back. The stage now routes every net globally, and the hold
  clears the held pins' preferred access points.
- The ECO and touch-up rounds route every other net again from its guides as before; the trunk nets are held, not
  routed again. The touch-up round no longer destroys the trunk wires, and diode_sides no longer reroutes them.

Judged cheaply first, on run release-10's tree database (equal to release-9's), with ``make trunk-layers``'s script on
each result:

.. list-table::
   :header-rows: 1

   * - Trial
     - Failures
     - Pieces away from pins (nets)
     - Longest (um)
     - Root net
     - Wire on met1 / met2 / met3 / met4 (um)
   * - global route of the trunk nets alone, detailed route free to use met1 to met4
     - 17
     - 16 (10)
     - 18.84
     - no met3 or met4 wire
     - 95.7 / 585.8 / 16,551.1 / 14,399.5
   * - the same global route, detailed route on met3 and met4
     - 0
     - 0
     - none
     - 12.9 um of met3
     - 0 / 0 / 17,217.0 / 14,830.4
   * - release-9, 6_route.odb (for comparison)
     - 47
     - 46 (21)
     - 23.43
     - no met3 or met4 wire
     - 290.9 / 793.3 / 16,981.0 / 14,674.8

Routed alone, the trunk nets already lost two thirds of the pieces; with the router's layers set to met3 and met4
none is left, because no trunk wire can then run on met1 or met2, and each pin is reached by a via stack within its
own access point. The trunk stage itself (every net routed globally, then the trunk nets alone in detail, with the antenna diodes)
gives the same: 0 failures, the root net with 12.9 um of met3, 17,627.3 um of met3 and 14,900.1 um of met4, 89 diodes
on trunk nets after two repair rounds, no router or antenna violation, 408 s.

Figures of the three causes that the sixth attempt left, on the trunk stage's database (the stage's own log):

- Horizontal met3 spans that touch a met3 pad of a strap's rail via: 0 (40,830 pads read). 140 horizontal met3
  spans lie over a rail line (1,733 rail boxes read), on stretches that hold no pad; none dives, since no trunk wire
  is on met1 or met2.
- Vertical met4 spans within 3 um of a met4 strap (267 straps read): 12. A pin is reached by a via stack at its own
  access point, so no drop starts beside a strap.
- The root net: 12.9 um of met3 at double width (it had none in any signed-off run).

A sign-off DRC run on a GDS of the trunk stage's database (``signoff run --only drc`` in a scratch checkout, the
database standing in for the final one) found no rule broken by the trunk's via stacks or spans: every marker was a
well or implant gap where no filler cell stands yet (nwell.1, nwell.2a, hvtp.1, hvtp.2), and one met3 area marker on
the bare clock pin, whose net is not a trunk net and had no wire yet.

The flow with the trunk stage, run build-12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run build-12 is ``make views`` from an empty build folder in a separate checkout of commit d5de785 (the trunk stage
and its holds, the SDC after the SPEFs), with the checkout pulled to the ECO round of commit bdfa26d before that
stage began (section The ECO round keeps untouched wires, below). The scripts of synthesis through the tree are release-10's,
unchanged since commit a04e88e. Release-10's build folder is not on this machine, so the databases were not compared
by checksum; the trunk stage's figures and the global route's first reading (-1.859 ns) equal those of an earlier
run of the same stages on a copy of release-10's tree database. Stage times are this machine's, which ran placement
in 1,751 s against release-10's 853 s, so they are about twice release-10's.

``make trunk-layers``'s script on each stage's database (``Pieces`` counts the failures of met1 or met2 wire away
from the pins; the layer figures sum the 68 nets), with the stage's own checks:

.. list-table::
   :header-rows: 1

   * - Database
     - Failures
     - Pieces (nets), longest
     - Root net
     - Wire on met1 / met2 / met3 / met4 (um)
     - Overflow
     - Router, antenna violations
     - Diodes on trunk nets
     - Setup, hold after the stage's repair (ns)
   * - 5_trunk.odb (853 s)
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - not run
     - 0, 0 (trunk nets only)
     - 89, placed and routed here
     - not repaired
   * - 6_groute.odb (1,448 s)
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - 0
     - not run, 0 on the 68 trunk nets (``check_antennas -net``)
     - 89, 0 added
     - -1.859, -0.013 before repair; -0.025, +0.062; +0.101, +0.059; +0.046, +0.056 after passes 1 to 3
   * - 6_antennas.odb (270 s)
     - not run
     - not run
     -
     -
     -
     - not run, 0 after repair (5,040 diodes in all)
     - 89, 0 added
     - +0.048, +0.056
   * - 6_route.odb (6,745 s)
     - 0
     - 0
     - 12.9 um of met3
     - 0 / 0 / 17,627.3 / 14,900.1
     - 0
     - 0, 0; 0 of 61,076 nets open
     - 89, 0 added
     - -0.246, +0.001 on the three extracted corners (the ECO round's first reading)
   * - release-9, 6_route.odb
     - 47
     - 46 (21), 23.43 um
     - no met3 or met4 wire
     - 290.9 / 793.3 / 16,981.0 / 14,674.8
     - 0
     - 0, 0
     - not counted
     - -0.217, +0.037 (SDC before the SPEFs)
   * - sixth attempt, 6_route.failed.odb
     - 70
     - 70 (26), 34.05 um
     - 48.2 um of met3
     - 407.9 / 925.5 / 16,965.1 / 14,471.7
     - 0
     - 0, 1 (the stage stopped)
     - not counted
     - not reached

Setup and hold are the flow's own readings at every loaded corner (ss, tt and ff; setup in the functional mode, hold
with the test inputs free): the global-route estimate up to antenna repair, then the ECO round's extraction of each
corner with the kit's rules. The trunk wires are the same in every database from the trunk stage on: every figure
of the trunk-layers script's net table is equal, and each later stage logged 0 trunk-net pins moved and 0 diodes
added to trunk nets. Against release-9's detailed-route database, the stage that the cheap trials were to be judged
at, the seventh attempt has no piece away from a pin where release-9 had 46 on 21 nets, a root net on met3, and no
router or antenna violation, so the build went on to the ECO round.

The ECO round keeps untouched wires
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1's ECO round routed every net again from its guides, because in run release-4 an incremental route had
laid untouched double-width clock nets again in pieces. With the trunk nets held as special wiring that cause is
gone, so from commit e79078a the ECO round routes again only the nets that repair touched, with the nets into pins
of several shapes, as the touch-up round does (``ECO_REROUTE=all`` restores the full reroute). In run build-12 the
round added or resized 957 cells, changed 3,362 and routed 2,853 nets again. The detailed router's first pass still
left 28,836 violations, and it needed three router runs (two antenna rounds, 121 diodes), so the round took 7,891 s,
against 4,198 s for release-10's full reroute on a machine about twice as fast: no time was saved. Its extraction
reads -0.268 ns of setup at ss (TNS -1.695 ns), +0.035 ns of hold and 4 slew violations, against -0.246 ns, TNS
-3.182 ns and +0.001 ns before the round; release-10's full reroute went from -0.217 to -0.093 ns on its own
database. The two methods were not run on the same database, so which one leaves less for the touch-up rounds is
not known. This is open: the next build runs the touch-up rounds on this ECO database and, beside it, the full
reroute (``ECO_REROUTE=all``) on the same detailed-route database, and the flow keeps the one that signs off with
the better setup.

Run build-12 to the final database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The session that ran the touch-up stage stopped during its second round. Round 1's database (6_touch_1.odb,
written by ``make touch`` before the stop) was kept, and rounds 2 and 3 were run by the same commands as
flow/touch.sh from it (5,164 s beside another run); ``make views`` then took 6_touch.odb as it was and wrote the final
database, the GDS and the views (final 187 s, GDS 16 s, views about 7 minutes). The release run, ``make signoff``
from an empty build folder, runs every round in one stage and shows whether it gives the same final database.

On the final database ``make trunk-layers`` finds 0 failures on the 68 nets: no met1 or met2 piece away from a pin,
17,627.3 um of met3 and 14,900.1 um of met4, the root net with 12.9 um of met3, against release-10's final 59
pieces on 20 nets, the longest 14.63 um, and a root net without met3 or met4. ``signoff run --record`` on run
build-12's build folder gave SIGNOFF PASS (29 passed; lock not applicable in that checkout, which has no lock
folder beside it): setup +0.0717 ns and hold +0.0532 ns, routing 0 violations and 0 of 61,471 nets open, 0 antenna
nets, DRC and LVS passed. The seventh attempt therefore stays in the flow, and the trunk-layers pending row is
dropped.

The release run of release 1.2, run release-11 (runs/release_1_2.rst), ran every stage of this flow inside one
``make signoff`` from an empty build folder, the three touch-up rounds included. Its flow figures equal run
build-12's at every stage, its views are byte for byte build-12's, and ``make trunk-layers`` on its final database
finds 0 failures with the same 17,627.3 um of met3, 14,900.1 um of met4 and 12.9 um of met3 on the root net.

The ECO round's two methods
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run build-13 is a copy of run build-12's build folder up to the detailed-route database, with the ECO round run
with ``ECO_REROUTE=all`` (every net but the held trunk routed again) and then ``make touch``:

.. list-table::
   :header-rows: 1

   * - Figure (ss setup, hold at every corner, ns)
     - build-12, touched nets only (flow default)
     - build-13, every net
   * - detailed-route database
     - -0.246, +0.001
     - -0.246, +0.001
   * - after the ECO round
     - -0.268 (TNS -1.695, 4 slew violations), +0.035
     - -0.185 (TNS -0.681, 0 slew violations), +0.047
   * - after touch-up round 1
     - -0.146, +0.050
     - -0.054, +0.048
   * - after touch-up round 2
     - -0.002, +0.050
     - +0.112, +0.050 (no miss; last round)
   * - after touch-up round 3
     - +0.072, +0.051 (no miss)
     -
   * - trunk-layers failures on every round's database
     - 0
     - 0
   * - stage times (s)
     - ECO 7,891 (on a machine about twice as slow), touch-up about 3,400 plus 5,164
     - ECO 7,776, touch-up 4,243 (both beside another run)

The full reroute leaves less to the touch-up rounds and ends 0.040 ns higher. Run build-13 was not taken to a
final database or sign-off in this session, and its views were not written, so release 1.2's flow keeps the
incremental ECO round whose views were recorded (run build-12). Making the full reroute the default is open: it needs
its own build to the views and a sign-off run before the release run.
