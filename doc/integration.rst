Integration notes
=================

Each of the four cores has its own Magpie-L2. The block is a hard macro with the core on its west edge and the
coherent fabric on its east edge. This page is for the chip team that places it, wires it and times it.

Release 1.2 is commit ba57965. Its release run, run release-11, is ``make signoff`` in a fresh clone with an
empty build folder, and it writes the hand-off views from its own final database. Every figure here comes from that
run unless its table says otherwise. Sign-off's verdict on run release-11 is SIGNOFF PASS, and every one of the
project's own checks passes, the clock trunk layers among them, so the block is signed off. Against release 1.1
(run release-10) the outline, pins, grid and LEF abstract are unchanged (the LEF is byte for byte the same); the
clock trunk is now routed first on met3 and met4, the timing views differ in their figures, and the clock figures
below are read on the extracted parasitics.

Release 1.3 is commit 208c319: release 1.2 with ECO 1 laid on its final database. Its release run, run release-12,
is ``make signoff`` in a fresh clone. It rebuilt release 1.2's final database with run release-11's SHA-256 and gave
SIGNOFF PASS on both configurations, with every own check passing on both databases (runs/release_1_3.rst). ECO 1
changes only the data of the status beat that answers a configuration write (the interface, Preload progress). Its
outline, pins and grid are held to release 1.2's by sign-off's frozen check, and its views stand in ``views/eco1/``
beside release 1.2's, which stay as they are (ECO 1 views, below). A chip that takes release 1.3 uses the views in
``views/eco1/``. Every other figure and view on this page is release 1.2's.

Release 1.4 is commit e7bb5c7: release 1.3 with ECO 2 laid on its final database, and it is the release that a chip
takes. Its release run, run release-13, is ``make signoff`` in a fresh clone. It rebuilt release 1.2's and release
1.3's final databases with runs release-11's and release-12's SHA-256 and gave SIGNOFF PASS on all three
configurations, with every own check passing on the three databases (runs/release_1_4.rst). ECO 2 changes only bit 2
of a snoop's data beat, which now reports the line's own words alone, and a double injection at bit 63, which now
flips nothing (the interface, Snoops and Configuration registers). Releases 1.2 and 1.3 carry both faults: their data
beat can carry status bit 2 because another tag of the set is bad, and their double injection at bit 63 flips
codeword bit 0. A chip that takes release 1.4 uses the views in ``views/eco2/`` (ECO 2 views, below), and its chain
list is ``build/eco2/scan_chains.json``. Its outline, pins and grid are release 1.2's, held so by sign-off's frozen
check.

Outline and pins
----------------

The outline is a rectangle about 1.6:1, wide east-west, fixed at RTL freeze. All coordinates here are for the block
in R0, with the origin at the lower left corner of the die, which the LEF, DEF and GDS share.

.. list-table:: Outline (run release-11)
   :header-rows: 1

   * - Item
     - Value
   * - Die (the LEF's ``SIZE``)
     - 2810.65 x 1764.155 um
   * - Core, the standard-cell rows
     - (10.12, 10.88) to (2800.48, 1751.68) um, 2790.36 x 1740.8 um
   * - Macros
     - seven SRAMs in two rows inside the core, with the central channel between them

Every signal pin is a met3 rectangle, 0.8 um deep and 0.3 um wide, on the west or east die edge (``clk`` is 0.6 um
deep). No pin sits on the north or south edge. Pins are at least two met3 tracks apart, and the exact places are in
the LEF.

.. list-table:: Pin edges (run release-11)
   :header-rows: 1

   * - Edge
     - Ports
     - Span (y, um)
   * - west
     - ``clk``
     - 879.43 to 879.73
   * - west
     - ``core_*``, ``err_corrected``, ``err_uncorrected``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
       (331 pins)
     - 725.07 to 1268.01
   * - east
     - ``fab_*``, ``scan_out[7:0]`` (615 pins)
     - 20.59 to 1281.61

The west pins enter the mouth of the central channel, so the core's wiring should arrive at that height. The fabric
pins spread from the south end of the east edge to about three quarters of its height.

Obstructions
~~~~~~~~~~~~

``make views`` writes the abstract with ``write_abstract_lef -bloat_occupied_layers``. Every layer on which the block
holds any shape is therefore obstructed by one rectangle over the whole block. Written from the release-11 database,
the abstract obstructs nwell, pwell, li1 and met1 to met4, each from (0, 10.64) to (2810.65, 1752.48) um. Met5 is
obstructed over the same area except along the supply tracks (section Met5 over the block).

The chip can route no signal across the block on any layer. The 10.64 um strip along the south edge and the
11.675 um strip along the north edge lie outside the obstruction and hold no shape of the block.

The block's own keep-outs stay inside it and are not in the abstract. They are the macro halos (rows stop 6.9 um
short of a macro's north and south edges and 2 um short of its sides) and soft placement blockages in the 60 um
gaps between macros, which carry the port-1 read data to the channel (flow/floorplan.tcl).

Supplies
--------

The block's own grid is met1 rails on every cell row and vertical met4 straps, 1.6 um wide, with ``VGND`` and
``VPWR`` alternating every 27.2 um. The chip grid's met5 straps are drawn in the block and are its ``VPWR`` and
``VGND`` pins. Each met5 strap crosses the core from west to east and meets every met4 strap and every SRAM ring
side below it through via4, so the block's only connection to the chip grid is at these straps (flow/pdn.tcl). The
SRAMs' ``vccd1`` and ``vssd1`` are on ``VPWR`` and ``VGND``.

.. list-table:: Supply pins on met5 (run release-11)
   :header-rows: 1

   * - Net
     - Shapes
     - Centres (y, um)
     - x extent (um)
   * - ``VGND``
     - 64 straps, 1.6 um wide
     - 24.48 + 27.2 *k*, *k* = 0 to 63
     - 10.12 to 2800.48
   * - ``VPWR``
     - 64 straps, 1.6 um wide
     - 38.08 + 27.2 *k*, *k* = 0 to 63
     - 10.12 to 2800.48

The chip's met5 straps must therefore keep the same 27.2 um pitch, and the block must be placed so that the chip's
``VGND`` straps fall at the block's y + 24.48 um and its ``VPWR`` straps 13.6 um above them. The straps end 10.12 um
inside the west edge and 10.17 um inside the east edge. A chip strap that stops at the block's edge leaves that gap
open, so the chip's straps must run on over the block onto the pin shapes.

Sign-off measured the block's static drop with every one of the 64 met5 pin shapes of a net held at the ideal supply.
The resistance of the met5 straps themselves is therefore not in the block's figure. It belongs to the chip grid,
and the chip must count it in its own share together with the drop from its pads to the block's edges.

.. list-table:: Power and static drop on the workload (run release-11, ``test=workload``, func, tt_025C_1v80)
   :header-rows: 1

   * - Item
     - Value
   * - Total power
     - 141.2 mW (SRAMs 84.4, registers 22.2, clock network 18.9, combinational logic 15.7), 0.11 mW of it leakage
   * - Static drop, ``VPWR``
     - 0.061% (1.09 mV, worst at ``u_data_ram2``)
   * - Static drop, ``VGND``
     - 0.058% (1.04 mV, worst at ``u_data_ram3``)
   * - Left to the chip of the 3% per rail
     - 2.939% on ``VPWR``, 2.942% on ``VGND``

The SRAM power rests on the specification's 8 mW for each active macro and the kit's typical view, so the power and
the drop are estimates.

Met5 over the block
~~~~~~~~~~~~~~~~~~~

Over the block, met5 carries the chip's ``VPWR`` and ``VGND`` straps and nothing else. The abstract opens one track
for each of the 128 met5 supply pins. A track has the pin's width of 1.6 um and runs east-west across the whole die,
from x = 0 to 2810.65 um, because the chip's straps cross the block from one side to the other. Everything else on
met5 between y = 10.64 and 1752.48 um is obstructed, in 128 rectangles as wide as the die: the 12.0 um gap between
each pair of neighbouring straps and the 13.04 um below the lowest ``VGND`` strap. The highest ``VPWR`` strap ends at
the top of the obstruction.

The chip may therefore run a strap along each track, over the 10.12 um west and 10.17 um east approaches and the full
length of the pin. Where it crosses the block, a strap must be exactly 1.6 um wide and lie on its pin, so a wider chip
strap has to narrow at the block's edge. The chip must route no signal on met5 over the block, because the block's
met4 signal wires were signed off with nothing above them. ``make check-views`` fails the abstract when an obstruction
lies on a track (``lef:met5/tracks``) or when met5 above the met4 obstruction is open off the tracks
(``lef:met5/cover``).

Clock
-----

``clk`` is the only clock, 12.5 ns (80 MHz) in functional mode and 50 ns (20 MHz) in scan shift and capture. It enters
on met3 at the west edge at y = 879.58 um, where two clkbuf_16 take it to the middle of the channel. From there a
balanced double-width trunk on met3, with met4 branches into the gaps between macros, feeds 1,413 buffers and delay
cells and 49 clock gates, down to the 7,271 registers and the fourteen SRAM clock pins.

The chip's tree should take ``clk`` as one sink with the insertion delay below and balance it against the core's and
the fabric's registers. The Liberty views are written with the clock propagated, so they give this delay as minimum and
maximum clock tree path arcs on ``clk``.

.. list-table:: Insertion delay and skew by corner (run release-11)
   :header-rows: 1

   * - Corner
     - Register insertion delay, min / mean / max (ns)
     - Register skew (ns)
     - SRAM clock pins, mean and spread (ns)
     - Mean arrival at the registers, sign-off (ns)
     - Port-register skew, sign-off (ns)
     - Worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 4.620 / 4.957 / 5.242
     - 0.622
     - 5.430, 0.453
     - 4.618
     - 0.314
     - 0.218
   * - tt_025C_1v80
     - 2.598 / 2.785 / 2.954
     - 0.355
     - 3.036, 0.266
     - 2.595
     - 0.174
     - 0.136
   * - ff_n40C_1v95
     - 1.723 / 1.844 / 1.953
     - 0.231
     - 2.009, 0.166
     - 1.719
     - 0.113
     - 0.101

The insertion delay, skew and slew columns come from ``make clock-report`` on the final database, which extracts
each corner with the kit's rules for its RC corner (maximum at ss, nominal at tt, minimum at ff), reads that SPEF and
then the functional SDC, with its late derates. The two sign-off columns are on sign-off's own extraction and take the
mean of early and late arrival. Sign-off holds the port registers within 0.5 ns of that mean and every clock pin to
150 ps at typical, and both held in run release-11 (136 ps at typical on sign-off's extraction).

Up to release 1.1 this table came from the placement estimate of the parasitics. On release 1.1's final database
the extracted reading was 4.570 / 4.913 / 5.225 ns at ss (skew 0.655 ns), 2.569 / 2.761 / 2.946 ns at tt and
1.711 / 1.836 / 1.957 ns at ff (runs/cts_tree.rst, section Clock report on routed parasitics), so release 1.2's
registers are clocked about 0.04 ns later at ss and 0.01 ns later at ff than release 1.1's on the same reading. A
chip's tree should balance against these extracted figures.

Port budgets
------------

The block was closed against the budgets below, one SDC for each mode (constraints/magpie_l2.func.sdc,
magpie_l2.shift.sdc and magpie_l2.capture.sdc). Every output comes from a flop, and every input goes into a flop or
skid buffer before any logic that reaches an output, so no path runs through the block. Budgets count from the block's
mean clock arrival at its registers. Each SDC gives as ``-reference_pin`` the register clock pin whose arrival lies
nearest that mean, found by the sign-off command's ``sdc.tcl``, so the SDCs read only where that command is
installed.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``core_*``
     - func
     - 5.0, 0
     - 5.0, 0
   * - ``fab_*``
     - func
     - 6.25, 0
     - 6.25, 0
   * - ``scan_en``, ``test_mode``, ``scan_in*``, ``err_*``, ``scan_out*``
     - func
     - 5.0, 0
     - 5.0, 0
   * - every port but ``clk`` and ``rst_n``
     - shift, capture
     - 20.0, 0
     - 20.0, 0
   * - ``rst_n``
     - every mode
     - none, but a ``set_max_delay`` of one period (12.5 or 50 ns) with clock latency ignored, and no hold check
     -

Each port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 20 fF in the block's own timing. The clock carries
0.375 ns of setup and 0.05 ns of hold uncertainty, and functional mode holds ``scan_en`` and ``test_mode`` at 0 by
case analysis.

.. list-table:: Port paths (run release-11, func)
   :header-rows: 1

   * - Check
     - Worst slack (ns)
     - Path
   * - output setup at ss_100C_1v60
     - +1.695
     - ``u_meb.request_out`` to ``fab_req_addr[12]``
   * - output hold at ff_n40C_1v95
     - +0.363
     - ``u_meb.request_data[0][46]`` to ``fab_req_data[46]``
   * - input hold at ff_n40C_1v95
     - +0.054
     - ``fab_rsp_data[105]`` to ``u_meb.response_data[105]``

These are sign-off's figures on its own extraction; the input hold row is the worst port path in its hold report
at ff. The block's worst hold path in every mode, +0.053 ns at ff, is an internal scan path
(``u_meb.g_data[2].data[95]`` into ``u_meb.entry_wstrb[0][11]/SCD``).

Reset, test_mode and scan_en
----------------------------

``rst_n`` is active low, asserted asynchronously and released inside the block through a two-flop synchronizer. While
it is low, and for the synchronizer's two cycles after it rises, every valid and ready output and both ``err_``
outputs are low, and everything in flight is dropped. The core must treat every request that it has not had answered
as lost, and the fabric must treat this cache as holding no line.

After the release the block clears both tag memories, one set a cycle. Counting as edge 1 the first rising edge of
``clk`` after ``rst_n`` rises, ``fab_snp_ready`` is first sampled high at edge 4 and ``core_req_ready`` at edge 260,
or both one edge earlier or later, depending on where in the cycle ``rst_n`` rises.
Snoops in between are answered as not present, and configuration writes are applied. Every configuration register
returns to its reset value, so the lock ranges and the scrub interval must be written again after every reset. The
Magpie-L2 interface, section Reset, gives the whole behaviour.

``test_mode`` and ``scan_en`` must be 0 in functional use. In scan shift both are 1: every scan flop takes its scan
input, the 49 clock gates stay open, and ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches every
flop's reset directly and must be held high while the tester shifts. Capture is described under Scan capture below.

Scan chains
-----------

Every flop but the reset synchronizer's two is a scan flop, 7,269 in all, stitched by position into eight chains
from the ``scan_in`` pins on the west edge to the ``scan_out`` pins on the east edge. The shift clock is ``clk`` at
50 ns. Every scan flop takes the rising edge of ``clk``, so no chain has a lockup latch. After stitching, each
``scan_out`` is a buffer on the last flop of its chain and toggles in functional use, so the chip must ignore it there.

.. list-table:: Scan chains (run release-4)
   :header-rows: 1

   * - Chain
     - Flops
     - First flop (after ``scan_in``)
     - Last flop (before ``scan_out``)
     - ``scan_out`` at y (um)
   * - 0
     - 909
     - ``u_config.inject_bit[5]``
     - ``u_tag_ram1.p1_read_issued``
     - 1120.98
   * - 1
     - 909
     - ``u_lookup.u_window.entry_wdata[4][71]``
     - ``u_meb.response_data[62]``
     - 1212.10
   * - 2
     - 908
     - ``u_lookup.u_window.entry_wdata[5][52]``
     - ``u_meb.request_data[0][51]``
     - 1244.74
   * - 3
     - 909
     - ``u_lookup.u_window.entry_wdata[4][76]``
     - ``u_meb.response_data[59]``
     - 1191.70
   * - 4
     - 909
     - ``u_lookup.u_window.entry_wdata[6][58]``
     - ``u_meb.request_data[1][126]``
     - 1217.54
   * - 5
     - 908
     - ``u_response_queue.core_rsp_data[44]``
     - ``u_meb.request_data[0][74]``
     - 1246.10
   * - 6
     - 909
     - ``u_lookup.u_window.entry_line[0][26]``
     - ``u_meb.response_data[72]``
     - 1133.22
   * - 7
     - 908
     - ``u_response_queue.core_rsp_data[51]``
     - ``u_data_ram2.p1_rdata[31]``
     - 1280.10

The ``scan_in`` pins lie at y = 1252.90 um (``scan_in[7]``) to 1262.42 um (``scan_in[0]``) in steps of 1.36 um.
The full list of each chain, in shift order, is build/magpie_l2/scan_chains.json, written by the placement stage.
The table gives each flop by its register. Array registers are named by element and then bit, so
``u_meb.request_data[1][126]`` is bit 126 of entry 1. The instance in the netlist carries the synthesis suffix (for
example ``u_config.inject_bit[5]$_DFFE_PN0P_``). In run release-11, ``make scan-shift`` shifted alternating bits, a
walking one and pseudo-random bits through every chain of the final database's netlist, and all eight chains matched
with no unknown output. That simulation has no delays. Sign-off's hold check in shift mode passed at every corner in
the same run, with +0.053 ns at ff.

Scan capture
~~~~~~~~~~~~

The tester holds ``test_mode`` at 1 through the whole pattern and ``rst_n`` high. It shifts a pattern in with
``scan_en`` at 1, drops ``scan_en`` to 0 for the capture edges, and raises it again to shift the result out, with
``clk`` at 50 ns throughout. During capture every flop takes its functional input, the clock gates follow their own
enables, and every flop's reset still comes straight from ``rst_n``. Every mode holds ``scan_en`` constant by case
analysis, so the block's own timing never sees it switch between shift and capture. The Liberty views carry setup
and hold arcs on ``scan_en``, and the chip must time that change with them.

Sign-off times this as mode ``capture`` (constraints/magpie_l2.capture.sdc): ``clk`` at 50 ns with the functional
uncertainty and end-of-life derates, 20 ns input and output budgets on every port but ``clk`` and ``rst_n``, and
``rst_n`` bounded by a ``set_max_delay`` of 50 ns with no hold check. Capture at 12.5 ns with ``test_mode`` at 1 is
not a mode of any SDC and has not been timed, so an at-speed capture pulse is not covered.

.. list-table:: Capture mode, worst slack (run release-11)
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - ss_100C_1v60
     - +20.716
     - +0.281
   * - tt_025C_1v80
     - +22.415
     - +0.104
   * - ff_n40C_1v95
     - +23.062
     - +0.053

The worst setup path is an SRAM read into its capture flop (``u_tag_ram1`` ``dout0[16]`` to
``u_tag_ram1.p0_rdata[16]``), and the worst hold path at each corner is the same as in functional mode. Both
figures equal those of mode ``shift``.

What the fabric must do
-----------------------

The fabric must keep the rules of the Magpie-L2 interface, sections What the fabric must guarantee and Snoops. In
short:

- It sends no snoop for a line to this cache that it ordered after this cache's read, unique read or upgrade of
  that line until the response has been accepted. A snoop that arrives while the cache waits for its line is
  therefore answered as not present.
- It applies every answer to a shared or invalidating snoop that this cache owes it before it takes a write-back or
  clean evict from this cache, and it answers no request of this cache for a line until it has taken every beat of the
  answer to an earlier snoop of that line.
- It acknowledges a write-back or clean evict from a cache that it no longer records as owner or sharer without
  writing memory.
- It never holds ``fab_rsp_ready`` or ``fab_snprsp_ready`` because of the request channel.
- Memory keeps the ``fab_req_error`` flag of a write-back with its line and answers every later read, unique read
  or upgrade of that line, from any agent, with ``fab_rsp_error`` until the line is written again without the
  flag. A snoop's data beat with status bit 2 set carries the same meaning and needs the same treatment when the
  fabric forwards or stores it. A status beat with bit 2 set and bit 0 clear means that a bad tag may have lost the
  snooped line, so where the fabric records this cache as the line's owner, memory keeps the line poisoned in the
  same way until a clean evict of the line from this cache shows that it was clean, and a read or unique read of a
  line from this cache while the fabric records this cache as its owner means the same loss, so memory keeps that
  line poisoned in the same way and answers the request with ``fab_rsp_error``. Releases 1.2 and 1.3 also set bit 2
  on the data beat of a good line when another tag of its set is bad, so a fabric beside them poisons good lines.

Configuration reaches the block only as configuration writes on the snoop channel (``fab_snp_opcode`` 2), with the
register offset in ``fab_snp_addr[7:0]`` and the value in ``fab_snp_data``. The registers are the four lock ranges,
the preload queue, the scrub interval, the unlock request and error injection, listed in the Magpie-L2 interface,
section Configuration registers. They cannot be read back. Each write is answered with one status beat, and a
preload descriptor that finds the queue of four full is answered with status bit 3 and has no effect, so the sender
must repeat it later. A configuration write never waits, so it never holds back the snoops behind it.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database, and ``make check-views`` holds them
to the ports, the pin plan and the flat block's timing (Runs, Hand-off views and their check). Each Liberty view is
written in an OpenROAD session of its own, so that the fast view carries the fast clock-to-output delays and hides no
hold miss. Each session extracts the block with the kit's rules for its RC corner, maximum at ss, nominal at tt and
minimum at ff, and that extraction is also the corner's SPEF.

The timing model is built from the functional SDC less its port driver, port load, case analysis and derates. The
derates go into the session instead, as scaled copies of the cell libraries and of the extracted wire resistances,
because ``write_timing_model`` sets the SDC's derates aside. The Liberty arcs therefore already carry the end-of-life
derate (cells 1.1025 late and 0.95 early, nets 1.05 and 0.95) and the SRAM derate (1.213 late and 0.855 early). The
chip must set the cell derate of the block's instance to 1.0, or the derates count twice. With the case analysis left
out, ``scan_en`` and ``test_mode`` have arcs for the chip's shift and capture timing.

.. list-table:: Which view to use
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Use
   * - GDS
     - ``magpie_l2.gds``
     - stream-out, chip DRC and LVS; it holds the kit's cell and SRAM layouts
   * - LEF abstract
     - ``magpie_l2.lef``
     - floorplan, placement, power grid and routing
   * - Liberty, slow
     - ``magpie_l2_ss_100C_1v60.lib``
     - setup and hold at ss_100C_1v60 with maximum RC
   * - Liberty, typical
     - ``magpie_l2_tt_025C_1v80.lib``
     - power and clock-pin slew at tt_025C_1v80
   * - Liberty, fast
     - ``magpie_l2_ff_n40C_1v95.lib``
     - hold at ff_n40C_1v95 with minimum RC
   * - scan-inserted netlist
     - ``magpie_l2.v``
     - gate-level simulation, test pattern generation and flat timing; fill, tap and decap cells are left out, and
       antenna diodes stay
   * - SPEF
     - ``magpie_l2_ss_100C_1v60.spef``, ``magpie_l2_tt_025C_1v80.spef``, ``magpie_l2_ff_n40C_1v95.spef``
     - flat timing of the netlist at the same corner, not derated
   * - SDC
     - ``magpie_l2.func.sdc``, ``magpie_l2.shift.sdc``, ``magpie_l2.capture.sdc``
     - the block's own constraints in each mode, for flat timing

The SRAM Liberty of the kit is typical only (TT, 1.8 V, 25 C) and serves all three corners, derated by 10% in each
direction. Every arc through a macro, at ss and ff alike, is therefore an estimate. The Liberty view is a model of
the ports only, and the block's internal misses do not show in it, so the chip's timing with the views cannot stand
in for the block's own sign-off.

In each Liberty view ``VPWR`` and ``VGND`` are the power and ground pins of a voltage map at the corner's nominal
voltage.

The LEF abstract and the three Liberty views are also kept in the repository, in ``views/`` (``magpie_l2.lef`` and
``magpie_l2_<corner>.lib``), so that the chip team can take them from a checkout. Each is a byte copy of the file that
``make views`` writes into ``build/views``, and its header says so. The views hold no date, commit or build path, so a
second build from the same database gives the same bytes, and sign-off compares every committed view with a fresh
build (the LEF exactly, the Liberty figures within 1%). ``make views-update`` copies a new build into ``views/``. The
GDS, the netlist, the SPEF and the SDC copies are never committed and must be built.

ECO 1 views
~~~~~~~~~~~

``make eco1-views`` writes the same four views from the ECO's database into ``build/eco1/views``, and ``make
eco1-views-update`` copies them into ``views/eco1/``, which the ECO's sign-off configuration holds equal to a fresh
build. The committed views come from run eco1-7 (runs/eco1.rst), and run release-12 built them again byte for byte.
The LEF abstract is byte for byte release 1.2's, since the ECO moves no pin and no blockage. Compared table by table
with release 1.2's, the Liberty views differ in the cell area (2,389,436 um2 at every corner, against 2,388,920) and
in the tables of many arcs: 1,246 of 3,397 tables move by more than 1 ps at ss, 344 at tt and 124 at ff, by at most 51
ps at ss, 27 ps at tt and 14 ps at ff, apart from the setup constraint of ``fab_snprsp_ready``. That constraint's fall
value grows from +0.005 to +0.157 ns at ss, from -0.150 to -0.071 ns at tt and from -0.185 to -0.153 ns at ff, since
the ready's path into the answer register now passes one ``a21o`` more. The largest other changes are the
clock-to-output of ``err_corrected`` (51 ps at ss) and of ``fab_snprsp_data[41]`` (37 ps at ss), whose nets lie among
the rerouted ones; the clock-to-output of ``fab_snprsp_data`` [4:0] grows by 3 to 6 ps at ss. A chip that closed
against release 1.2's views must be timed again with these. In function, the only change is the content of
``fab_snprsp_data`` [4:0] on the status beat of a configuration write: busy, the descriptor count and the incomplete
flag, sampled as the interface states. Every other bit of that beat, every other beat and every other port behave as
in release 1.2, and the beat leaves on the same edge.

ECO 2 views
~~~~~~~~~~~

``make eco2-views`` writes the views from ECO 2's database into ``build/eco2/views``, and ``make eco2-views-update``
copies them into ``views/eco2/``, which ECO 2's sign-off holds equal to a fresh build. The committed views come from
run eco2-1 (runs/eco2.rst), and run release-13 built them again byte for byte. The LEF abstract is byte for byte release 1.3's. Compared table by table with release
1.3's (``trials/liberty_compare.py``), the cell area falls from 2,389,436 to 2,389,386 um2, and 92 of 3,401 tables
move by more than 1 ps at ss, 64 at tt and 47 at ff, by at most 14.7 ps at ss, 8.1 ps at tt and 5.2 ps at ff. The
largest moves are the setup constraints of ``test_mode`` and ``rst_n`` and the clock-to-output of
``fab_snprsp_status[2]``, whose flop's clock leaf lost the removed flop. In function, only bit 2 of a snoop's data
beat changes, which now reports the line's own words alone, and a double injection at bit 63 now flips nothing. The
scan chains keep their ports, and chain 3 is one flop shorter (908 flops): the chains hold 909, 909, 909, 908, 909,
908, 909 and 908 flops, 7,269 in all.

``make signoff`` writes the views after the GDS and runs the view check among its own checks. In run release-11
every item passed, the met5 tracks and cover among them, and the LEF and Liberty views that it built were byte for
byte the committed ones. With ideal port drivers the check found the ss view within 36 ps of the flat block for setup
and within 37 ps for clock-to-output, always on the pessimistic side. Two limits of the views matter to the chip:

- Each output has one clock-to-output table, the latest. The flat block's earliest clock-to-output at ss is 0.88 to
  3.07 ns shorter, down to 5.365 ns (``fab_req_data[46]``), so hold checks that the chip makes on paths from the
  block's outputs are optimistic by that much. Such paths should be timed flat or held to the flat figure.
- With a sky130_fd_sc_hd__buf_4 driving each input at the top, the view is optimistic for setup by up to 0.096 ns
  (``core_req_wdata[118]``) and for clock-to-output by up to 0.057 ns, because its constraints were taken at ideal
  slew.

Open items
----------

No check is open in runs release-11, release-12 and release-13: sign-off passes on all three configurations,
signoff/pending is empty and every own check passes.

DRC and LVS in run release-11 treated the SRAMs as black boxes, which are the kit's own layouts, and DRC did not
check density. The chip's own density check and fill must therefore cover the block.
