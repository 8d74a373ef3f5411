Magpie-L2 design specification
==============================

Magpie-L2 is the private second-level cache of one core of a radiation-tolerant quad-core. It holds 8 KB in two ways
of 256 sets with 16-byte lines, keeps every tag and data word under SEC-DED, and stays coherent with the other three
cores through MESI snoops from the fabric. Software can lock lines, preload an address range as locked lines, and let
a scrubber walk the locked lines and repair single-bit upsets. The block is built in sky130hd with the kit's
sky130_sram_macros and closes at 80 MHz at end of life. The core sits on the west edge and the coherent fabric on the
east, so requests, refills and snoops enter and leave on opposite sides.

What the block does at its ports is in the Magpie-L2 interface. This document says how it is built: its memories,
units and pipelines, its floorplan, power and clock, and the sizes and margins behind them.

Level, clock, reset and modes
-----------------------------

The block is one flat level, ``magpie_l2``. At about 35,000 cells and seven macros a flat run fits the machine and
keeps every path in one timing run.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Clock
     - ``clk``
     - 12.5 ns in mode ``func``, 50 ns in modes ``shift`` and ``capture``
   * - Reset
     - ``rst_n``
     - active low, asserted asynchronously, released through a two-flop synchronizer (``magpie_reset_sync``)
   * - Modes
     - ``func``, ``shift``, ``capture``
     - by case analysis, ``func`` holds ``test_mode`` and ``scan_en`` at 0, ``shift`` holds both at 1, and
       ``capture`` holds ``test_mode`` at 1 and ``scan_en`` at 0

There is one clock domain and one reset, so no reset ever leaves part of the block running. While the synchronized
reset is asserted every valid and ready output is low. The reset synchronizer is bypassed by ``test_mode``, so that
in scan shift and capture every flop's reset comes from the pin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
     - Address
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - way 0 and way 1 tags
     - set
   * - ``u_data_ram0`` to ``u_data_ram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - word *k* of each line
     - {way, set}
   * - ``u_check_ram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - byte *k* holds the 7 check bits of word *k*
     - {way, set}

The address splits into offset [3:0], set [11:4] and tag [31:12].

.. list-table:: Tag word
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - tag, address bits [31:12]
   * - [21:20]
     - MESI state, I, S, E, M as 0 to 3
   * - [22]
     - lock
   * - [28:23]
     - SEC-DED check bits over [22:0]
   * - [31:29]
     - written 0

Both SEC-DED codes are Hsiao codes: (29, 23) for a tag and (39, 32) for a data word. Each data word's check bits sit
in their own byte of the check word, so a store of whole 32-bit words writes data and check bytes under the write mask
and needs no read. Only a store that covers part of a word is a read-modify-write.

Port 0 of every macro (read and write) serves the lookup pipeline, refill installs, snoop state updates, scrub
write-backs and the tag clear walk. Port 1 (read only) serves the snoop pipeline and the scrubber. The macros register
the address on the rising edge and drive read data after the falling edge, and their Liberty view is typical only.
Every read is therefore captured in a flop at the next rising edge with no logic in front, and checked in the
following cycle. These capture flops sit inside the memory wrappers (``magpie_tag_ram``, ``magpie_data_ram``), so that
the floorplan can place the port-1 ones right at the macros' dout1 pins.

A port-1 read of a row that port 0 writes in the same cycle returns an undefined word in the kit's model. The port-0
arbiter announces every granted write, and a port-1 reader that read the same row in that cycle repeats its read in
the next one.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Lookup pipeline
     - ``magpie_lookup``
     - core reads and stores, hits, read-modify-write, victim choice, miss allocation
   * - Miss and eviction buffer
     - ``magpie_meb``
     - ``MEB_DEPTH`` entries (8), each a line address, kind, state, 128 data bits with their 28 check bits, and the
       waiting core request
   * - Snoop pipeline
     - ``magpie_snoop``
     - snoops and configuration packets on port 1, state updates through port 0
   * - Preload engine
     - ``magpie_preload``
     - walks a descriptor's range and sends each line into the lookup pipeline as an internal read with a lock flag
   * - Scrubber
     - ``magpie_scrub``
     - walks the sets at the configured interval, reads locked lines on port 1, writes corrected rows back on port 0
   * - Port-0 arbiter
     - ``magpie_port0_arb``
     - fixed priority (snoop update, refill install, scrub write-back, lookup), the record of recent writes, error
       injection
   * - Configuration
     - ``magpie_config``
     - lock ranges, preload descriptor queue, scrub interval, unlock request, error injection
   * - SEC-DED
     - ``magpie_secded_encode``, ``magpie_secded_decode``
     - Hsiao encoder and decoder for 23-bit tags and 32-bit words
   * - Wrappers
     - ``magpie_tag_ram``, ``magpie_data_ram``, ``magpie_clock_gate``, ``magpie_reset_sync``
     - macros with their read capture flops, the clock gate cell, the reset synchronizer

The pipelines, their stalls, replays and bypasses, and the contract between the units are given in section
Microarchitecture below.

MESI transitions
----------------

Each line is in state I, S, E or M. The table gives the next state and the fabric request for each event. A store
leaves its line in M. Lock bits follow the line: an invalidating snoop clears the lock, and an eviction never picks a
locked way.

.. list-table::
   :header-rows: 1

   * - Event
     - I
     - S
     - E
     - M
   * - Core read
     - shared read; install S or E as granted
     - hit
     - hit
     - hit
   * - Core store
     - unique read; install M
     - upgrade, shared copy given up; install M
     - hit, tag write to M
     - hit
   * - Shared snoop
     - not present
     - hit, stays S
     - hit, to S
     - hit with data, to S
   * - Invalidating snoop
     - not present
     - hit, to I
     - hit, to I
     - hit with data, to I
   * - Eviction (victim)
     - nothing
     - clean evict
     - clean evict
     - write-back

Reset and the tag clear walk
----------------------------

The macros keep their contents through reset and come up unknown at power-on, so a read accepted in the first cycle
after reset would capture unknown tags, or find both ways locked in every set. After every release a clear walk
therefore writes state I, lock 0 and a valid code into all 256 sets of both tag macros on port 0, one set a cycle.
``core_req_ready`` stays low until the walk ends. The snoop port accepts from the first cycle after release and
answers every snoop as not present without a tag read, since the cache holds nothing. The preload engine and the
scrubber start after the walk. Data rows need no clearing, because no row is read before a refill has written it.

Throughput
----------

The lookup pipeline accepts one request per cycle and answers a read hit 7 cycles after the accepting handshake.
One hit per cycle (16 bytes at 80 MHz, 1.28 GB/s) holds for read hits and for whole-word store hits to lines in
state M. The first store to an E line takes one tag port-0 slot for the change to M, and a partial store takes one
data port-0 slot for its write, so a stream of either runs at about one request in two cycles. A read hit needs the
response queue behind L6 to have room, which holds while ``core_rsp_ready`` stays high. The testbench's ``workload``
run measures both rates and prints them.

.. include:: plan_microarchitecture.rst

Floorplan
---------

The plan's floorplan follows the data flow. Core requests enter on the west edge, walk east through the lookup
stages along a central channel, meet the tags at the east end of the south macro row, and leave to the fabric on the
east edge. Read data returns west to the response registers.

::

   +--------------------------------------------------------------+-----------+
   |  north strip: port-1 read registers (dout1 of the north row) |           |
   |  [ data0 ]   [ data1 ]   [ data2 ]           north row, R0   |  fabric   |
   |                                                              |  column:  |
   |  core pins -> accept, L1 ... L6 -> response    central       |  MEB,     |
   |  (west)       ECC, merge, write and read buses  channel      |  snoop,   |
   |                                                              |  preload, |
   |  [ data3 ]   [ check ]   [ tag0 ] [ tag1 ]    south row, MX  |  scrub,   |
   |  south strip: port-1 read registers                          |  config   |
   +--------------------------------------------------------------+-----------+

The macros stand in two rows, 60 um apart within a row, with port 0 facing the central channel. Each row stands
back from its core edge by a strip of standard-cell rows, 30 to 60 um high, that holds the port-1 read registers
right at the dout1 pins. A dout1 pin allows only 27.6 fF, which is about 140 um of met2 or met3 with a flop's input,
so the register cannot sit across the channel. The registered port-1 data turns down the gaps between macros into
the channel. The east column, free of macros, holds the MEB, snoop, preload, scrub and configuration logic, and the
fabric pins spread over the whole east edge on met3. The core pins enter the channel mouth on the west edge.

The outline is a rectangle about 1.6:1, wide east-west, fixed at RTL freeze. Its size follows from the starting
utilization, defined as the synthesized standard-cell area plus the macro area over the core area, which is what
``initialize_floorplan -utilization`` computes, set to 45%. The standard-cell density outside the macros and their
halos is reported beside it. At freeze (RTL 0292d71) the rule gave 386,178 um2 of synthesized cells and
1,804,117 um2 of macros over a core of 2790.4 by 1740.8 um, which is 45.09% at an aspect of 1.603. The die is the
core plus about 10 um on each side, 2810.65 by 1764.155 um (4,958,420 um2). From then on the floorplan sets the die
and core as these numbers, so that a netlist with other names or a few more cells keeps the outline, and the
utilization is only reported against the 45% target.

Power
-----

The block's grid is met1 rails and met4 straps. The chip grid's met5 straps cross the block at the chip's pitch, are
drawn in the block, feed the SRAMs' met4 rings through via4 and carry the block's ``VPWR`` and ``VGND`` pins. Signals
route on met1 to met4 only. Static IR drop must stay within 3% per rail, taking 8 mW for each active SRAM, with the
supply fed where the met5 straps enter the block on its west and east edges. This block is one level of the chip, so
the chip's own drop from its pads to these straps comes on top, and the 3% is this block's share.

Clock
-----

The clock enters on the west edge at the channel mouth. An untapped feed takes it to the middle of the channel, and
from there a balanced double-width trunk on met3, with met4 branches into the gaps between macros, reaches both ends.
A trunk fed from the west end would reach the fabric-port registers about 1.4 ns after the core-port registers,
while sign-off holds registers on port paths within 500 ps of their mean arrival. The tree below the trunk reaches
the registers and the fourteen SRAM clock pins. Trunk and branch nets keep 0.4 ns of transition at ss. Leaf nets are
built to about 0.23 ns at ss, because sign-off holds clock pins to 150 ps at typical and the kit's clock buffers are
about 1.55 times slower at ss.

The SRAM clock pins are clocked later than the registers on purpose. Their address, data and enable inputs come
from logic anywhere in the core, while their read data goes only into the capture flops beside them. On run
release-4's routed database, 28 of the 41 setup misses at ss were SRAM inputs, while every path out of an SRAM had at
least 2.7 ns to spare at ss and hold into the SRAMs had at least 0.47 ns at ff. Each SRAM clock buffer therefore gets
one delay cell (sky130_fd_sc_hd__clkdlybuf4s25_2) ahead of it after the groups are balanced, about 0.5 ns at ss and
0.2 ns at ff. No SRAM pin lies on a path to or from a port, so the port-register skew does not see the offset.

Clock gates (``magpie_clock_gate``, sky130_fd_sc_hd__sdlclkp) gate the data registers of the miss and eviction
buffer, whose 156-bit entries load only on allocation, refill and store merge. They are opened by ``scan_en``.

Scan
----

Every flop but the reset synchronizer's becomes a scan flop before placement. Eight chains of equal length, within
one flop, are stitched by location after placement, from ``scan_in`` to ``scan_out``. No chain ends on the first stage
of a synchronizer. Shift runs at 20 MHz. Capture uses the same 50 ns clock with ``scan_en`` low, so every flop
takes its functional input and the clock gates follow their enables.

Final implementation (run release-11)
-------------------------------------

Run release-11 is the release run of release 1.2, ``make signoff`` at commit ba57965 in a fresh clone with an empty
build folder. It keeps release-4's outline, rows, macro placement and grid, and release 1.1's synthesis, placement
and tree. Against release 1.1 the clock trunk is routed in a stage of its own right after the tree, alone, with the
double-width rule on met3 and met4 and its own antenna diodes, and its wires are held as special wiring while every
other net is routed. The ECO and touch-up rounds read the SDC after the extracted parasitics, as sign-off does, and
the ECO round routes again only the nets that its repair touched.

By the clock report on the final database's extracted parasitics, registers see 4.620 / 4.957 / 5.242 ns of
insertion delay at ss (skew 0.622 ns), 2.598 / 2.785 / 2.954 ns at tt (0.355 ns) and 1.723 / 1.844 / 1.953 ns at ff
(0.231 ns). The trunk stage laid the 68 feed, trunk and branch nets with 17,627.3 um of met3 and 14,900.1 um of
met4 and no met1 or met2 wire away from a pin, and the root net with 12.9 um of met3; the final database holds the
same trunk wires. After the ECO round and three touch-up rounds the final database holds 5,500 antenna diodes
and, by sign-off's routing check, 4,392,920 um of wire (met1 1,654,548, met2 1,202,084, met3 1,264,732 and met4
271,557 um), and the design area is 2,438,816 um2 (50%) before fill. Sign-off
passes on this database, with setup +0.0717 ns at ss in ``func`` and +20.716 ns in ``shift`` and ``capture``, and
hold +0.0532 ns at ff in every mode, and every own check passes. The stage times and sign-off's figures are in the
run record. The section below gives run release-4's figures, which the outline, macros, grid and power follow.

ECO 1: preload progress
-----------------------

Release 1.2's configuration registers cannot be read, and the answer to a configuration write carries only queue
full, so software has no way to learn when a preload has finished, or whether every line of it ended locked, before
it runs code that relies on those lines. ECO 1 adds that report to the status beat of every configuration write (the
interface, Preload progress) and is released as 1.3. It is a functional ECO on release 1.2's routed database: the
frozen RTL, scripts and constraints stay as they are, so ``make`` still rebuilds release 1.2, and the change comes as
patches in ``eco/`` and a stage that edits the final database.

Logic
~~~~~

The fields are built almost entirely from state that release 1.2 already holds, so the ECO adds one flop.

.. list-table::
   :header-rows: 1

   * - Signal
     - Unit
     - Built from
   * - ``window_preload_open``
     - request window
     - the flag that holds back a second preload line until the first leaves L4
   * - ``meb_preload_open``
     - miss buffer
     - any entry that is not free, reads a line and has no request to answer
   * - ``lookup_preload_unlocked``
     - lookup, L4
     - a preload line leaving L4 refused its lock: the lock is not allowed and the hit way is not already locked
   * - ``meb_preload_dropped``
     - miss buffer
     - the drop of a preload entry whose refill failed
   * - ``incomplete``
     - configuration
     - the new flop: set by either event, cleared by reset and by a push while busy is 0
   * - ``cfg_status``
     - configuration
     - busy and count with the cycle's own push added, and the incomplete flop as it stands
   * - ``fab_snprsp_data`` [4:0]
     - snoop
     - ``cfg_status`` on the status beat of a configuration write, else as before

The snoop pipeline takes one packet at a time and accepts no other while an answer waits for
``fab_snprsp_ready``, so the existing 128-bit answer register is the only store that the fields need. It loads
``cfg_status`` in the cycle that applies the write, from flops and the push decode only, so the sampling rule needs
no next-state logic of the queue or the pipeline. Each of the five answer bits gains one gate after its old
next-state logic, which ORs in ``cfg_write`` and its progress bit, so its data-beat path grows by that gate's delay.
The incomplete flop's input reads L4's commit, which is among the block's latest signals, and the miss buffer's
install, so its gates read the existing nets of those events and are placed among the pins that they read. The
refusal is decided by the same lock rule that chooses the install word, at L4, so a snoop that later invalidates a
preload line, before or after its install, never sets incomplete. A push while busy is 0 cannot meet either event
in the same cycle, because both come from a line in the window or the miss buffer, which keeps busy at 1.

ECO method
~~~~~~~~~~

``make eco1`` applies the patches to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco1/src`` and stops
on a patch that needs fuzz or an offset. It synthesizes the patched copy with the base's own script and finds the
registers whose next state changed by comparing both netlists. No tool computes the patch, and a copy of the patched
netlist's cones would bring its own structure along: in runs eco1-1 to eco1-6 the copied cones took 49 gates, rebuilt
the push and the adder that the queue already computes, and sent their outputs across four units, which took 23
buffers at the least. From run eco1-7 the new logic is a netlist of kit cells written against the database's own
nets (``flow/eco1_logic.v``), which the stage checks against the patched netlist by simulation before it places
anything and sign-off proves by equivalence. The answer register loads a status beat only in stage 3, and a
configuration write is stage 3 with the configuration opcode, so each answer bit's new next state is its old one
ORed with ``cfg_write`` and its progress bit: one ``a21o`` beside each flop reads the old next-state net, which
keeps its gates, so no gate is swept. The progress bits read the queue's own push and its preload decode, and the
MEB and lookup terms read the same nets as the patched synthesis's cones. New cells are placed in free rows next to
the pins that they drive and read, with every other cell locked, and only the fill and decap that they displace
are removed. Their places come from the pins that they read and feed, annealed so that a long net falls on a driver
that can be sized to carry it. A sizing step then sizes each new driver for its placed wire and puts a buffer beside
a driver that cannot carry its net at any size. The nets whose pins changed are routed again, together with the
nets into pins of several shapes that the touch-up round reroutes, with the clock trunk held as the flow holds it.
Antennas and timing are then repaired on the touched nets where the route misses, and the stage fills the gaps,
writes the database and streams the GDS and views.

The new flop is a scan flop like the registers placed around it, with their reset net. It joins the nearest of the
shortest chains, so the eight chains stay within one flop of each other, and takes its clock from the
leaf net of those neighbours, which no clock gate drives, as the added sink of the clock tree. The leaf's
transition is checked against the clock limit after the added load.

Sign-off
~~~~~~~~

The ECO design has its own configuration, ``magpie_l2_eco1``, with the block's limits unchanged. Its synthesized
netlist is the patched copy's, its design file names the patched RTL and bench, and its frozen check holds the
ports, pin shapes and order, outline, clock tree and placement to release 1.2's final database, except for the
cells that the ECO removes or adds. Goals bound the cells added, removed, resized and moved, and the nets routed
again, from the estimate in the ECO's run record.

ECO 2: snoop data status and the injection at bit 63
----------------------------------------------------

ECO 2 repairs two faults of releases 1.2 and 1.3 and is released as 1.4. A snoop's data beat took the status
beat's bit 2, which reports an uncorrectable tag anywhere in the set, so an upset in the other way's tag made a good M line
look uncorrectable to the fabric, which then poisons it in memory for every agent. The data beat now carries bit 2
only for an uncorrectable word of the line that it carries (the interface, Snoops). And a double ``ERR_INJECT`` at
bit 63 flipped codeword bit 0, since the second bit of a double injection was compared with ``bit_index - 1``, which
wraps to 63 at bit 0. It is the same kind of ECO as ECO 1, laid on release 1.3's routed database, with its patches
in ``eco/eco2/`` applied after ECO 1's.

Each fault is one gate in the database. The answer register's bit 2 took ``!((beat_status[2] | data_uncorrectable)
& !stage3)`` from an ``o21ai`` into its next-state logic, and the flip of codeword bit 0 came from an ``o21ai`` that
computed ``(bit == 0) | (double & bit == 63)`` and fed the five gates that apply it to the tag and to each data
word. The stage replaces the first by a ``nand2`` of ``data_uncorrectable`` and ``!stage3`` and the second by an
inverter of its own input ``bit != 0``, each on the old cell's site with the old cell's pin nets
(``flow/eco2_logic.json``). The flop ``u_snoop.beat_status[2]``, which fed only the first gate and its own enable
loop, goes with the two gates of that loop and the ``nand3`` that decoded bit 63, so the stage removes six cells and
adds two. The flop's successor in its scan chain takes the flop's scan input, so that chain is one flop shorter and
the eight chains stay within one flop of each other.

``flow/eco2_patch.py`` checks the patch by random simulation before any layout step: the start database's netlist
must equal ECO 1's synthesis at every register, SRAM input and output, the patched netlist must equal ECO 2's
synthesis, and the points where they differ must be the ones that the RTL change moves. The stage then runs ECO 1's
sizing, route, timing rounds, fill and final steps in ``build/eco2``. Its sign-off configuration,
``magpie_l2_eco2``, holds the block's limits, and its frozen check holds ports, pins, outline, clock tree and
placement to release 1.3's final database except for the six cells removed, with goals from the estimate in the
ECO's run record.

Final implementation (run release-4)
------------------------------------

Run release-4 built the block from an empty build folder with ``make signoff`` at commit 50314bd. The ECO stage ran
no round, so the final database is the routed database as detailed routing left it. Every figure in this section is
that run's. The outline, rows and macros come from the floorplan log, the cell counts from the final DEF, the tree
from ``make clock-report`` on the final database, the supply figures from sign-off's power and ir checks, and the
routing from the global and detailed route logs. Sign-off's verdict on the run is SIGNOFF FAIL, with setup at ss
(-0.376 ns), data slew at ss and tt and one capacitance limit at ss still open.

.. list-table:: Outline and area (run release-4)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2810.65 x 1764.155 um (4,958,422 um2)
   * - Core
     - (10.12, 10.88) to (2800.48, 1751.68) um, 4,857,459 um2, 1,739 rows after the macro cuts
   * - Utilization after fill
     - 49.8% (cells and taps 615,331 um2, macros 1,804,117 um2), with the rest of the rows filled by 322,656 fill
       cells
   * - Starting utilization
     - 45.1% (385,974 um2 of synthesized cells)

The macros stand where the floorplan section above puts them, with port 0 toward the channel. The north row is in
R0, the south row is mirrored (MX), and the coordinates are the lower left corners in um.

.. list-table:: Macro placement (run release-4)
   :header-rows: 1

   * - Row
     - Instances and x (um)
     - y (um)
   * - north, R0
     - ``u_data_ram0`` 40.02, ``u_data_ram1`` 782.92, ``u_data_ram2`` 1525.82
     - 1288.56
   * - south, MX
     - ``u_data_ram3`` 40.02, ``u_check_ram`` 782.92
     - 53.46
   * - south, MX
     - ``u_tag_ram0`` 1525.82, ``u_tag_ram1`` 2065.40
     - 51.80

The tree runs along the channel at y = 879.58 um, with branches into the gaps at x = 753.02, 1495.92 and 2035.5 um. The
tree stage laid 68 trunk and branch nets with the double-width rule and 1,280 leaf nets. In the final database the tree
has 1,400 buffers and delay cells and 49 clock gates (``sky130_fd_sc_hd__sdlclkp_4``) over 1,450 nets, down to 7,271
registers and 14 SRAM clock pins. The insertion delay, skew and slew below come from the clock report on the placement
estimate of the parasitics, and the port-register skew from sign-off's clocks check on extracted parasitics.

.. list-table:: Clock tree by corner (run release-4)
   :header-rows: 1

   * - Corner
     - Register insertion delay, min / mean / max (ns)
     - Register skew (ns)
     - Port-register skew, sign-off (ns)
     - Worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 4.672 / 4.912 / 5.166
     - 0.494
     - 0.293
     - 0.208
   * - tt_025C_1v80
     - 2.663 / 2.833 / 2.983
     - 0.320
     - 0.163
     - 0.136
   * - ff_n40C_1v95
     - 1.831 / 1.960 / 2.065
     - 0.234
     - 0.107
     - 0.105

The grid is met1 rails on every row, 1.6 um met4 straps with ``VGND`` and ``VPWR`` alternating every 27.2 um, and
64 met5 straps of each net, 27.2 um apart, which are also the block's supply pins. On the workload at tt the block
draws 140.8 mW, of which the SRAMs take 84.4 mW and the clock network 18.7 mW. Sign-off's static drop, with the met5
pin shapes held at the ideal supply, is 0.061% (1.09 mV) on ``VPWR`` and 0.058% (1.04 mV) on ``VGND``, against
the 3% per rail.

Signals route on met1 to met4 and the clock trunks on met3 and met4. Detailed routing laid 4,399,755 um of wire
with 513,126 vias and finished with no router violation, no antenna violation and no unrouted net on its own check.

.. list-table:: Routing (run release-4)
   :header-rows: 1

   * - Item
     - Value
   * - Wire length by layer
     - met1 1,530,317 um, met2 1,178,372 um, met3 1,383,401 um, met4 307,664 um, none on li1 and met5
   * - Antenna diodes
     - 5,068 inserted at global route, 269 more in the route stage's antenna repair, 5,337 in the final database

Size
----

The first synthesis counted 59,174 cells at ``MEB_DEPTH`` 12 and 51,160 at depth 8, against the 35,000 that the
requirements plan, with the MEB at about 2,030 cells an entry. Depth 8 comes nearest, so the block uses it, and
51,160 cells is the measured size that replaces the plan's estimate. The count by unit is in the runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (depth 8)
   * - MEB
     - 17,145
   * - Lookup pipeline with its request window
     - 16,299
   * - Response queue
     - 5,643
   * - Snoop pipeline
     - 3,934
   * - Scrubber
     - 3,224
   * - Port-0 arbiter
     - 1,916
   * - Configuration
     - 1,662
   * - Preload engine
     - 321
   * - Memory wrappers, top and reset synchronizer
     - 1,012
   * - Total
     - 51,160

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 5 x 683.1 x 416.54 um + 2 x 479.78 x 397.5 um
     - 1.804 mm2
   * - SRAM read arrival at ss
     - falling edge 6.25 ns + 0.529 ns x 1.213 (typical view, derated)
     - 6.89 ns, leaving about 5.2 ns for the wire to the capture flop
   * - Stage budget at ss
     - 12.5 ns - 0.375 ns uncertainty - about 0.3 ns setup and clock-to-output, with cell delays derated 1.1025
     - about 10.8 ns of derated logic and wire
   * - Core port budget
     - 12.5 ns - 5.0 ns outside
     - 7.5 ns inside, for a flop or skid buffer at each pin
   * - Fabric port budget
     - 12.5 ns - 6.25 ns outside
     - 6.25 ns inside, so no path runs straight through the block
   * - Clock-pin slew at ss
     - 150 ps at typical x 1.55
     - about 0.23 ns on leaf nets
   * - Response queue
     - read hits issued in L4 land in L6 two cycles later, and a registered ``core_rsp_ready`` takes one more cycle to
       stop L4
     - at least 4 entries
