ECO 2 on release 1.3 (snoop data beat status and the double injection at bit 63)
=================================================================================

ECO 2 repairs two faults of the frozen RTL. A snoop answer's data beat took the status beat's bit 2, which reports
an uncorrectable tag anywhere in the set, so one upset in the other way's tag marked a good M line as
uncorrectable. And a double ``ERR_INJECT`` at bit 63 flipped codeword bit 0, because the second bit of a double
injection was compared against ``bit_index - 1``, which wraps to 63 at bit 0. The RTL change is eco/eco2/rtl.patch,
applied after ECO 1's patches. In the netlist it gives ``fab_snprsp_status[2]`` a new next state, removes the flop
``u_snoop.beat_status[2]``, whose value no output needs any more, and changes the flip of codeword bit 0 on its way to
the SRAMs' write data (both tag macros, the four data macros' word 0 bits and the write record's word 0 bit 0).
The ECO is laid on a copy of release 1.3's final database (``build/eco1/7_final.odb``), which stays as it is.

Method
------

Both changes are a smaller function in one gate of the start database. The cell that computes
``!((beat_status[2] | data_uncorrectable) & !stage3)`` for ``fab_snprsp_status[2]`` becomes a NAND2 of
``data_uncorrectable`` and ``!stage3``, and the cell that computes ``(bit == 0) | (double & bit == 63)`` becomes an
inverter of its own input ``bit != 0``. flow/eco2_logic.json names the two gates and the new cells' pins, which take
the nets of the old cells' pins. The new cell takes the old one's place and orientation. Its drive is the old
one's (a drive of 0 becomes 1), and it is narrower, so it fits.

flow/eco2_patch.py checks the patch before any layout step. It simulates the base netlist (ECO 1's synthesis), the
patched RTL's synthesis, the start database's own netlist and the patched start netlist with 16,384 random
patterns over the common boundary of register outputs, ports and SRAM outputs (the simulation of flow/eco1_cones.py),
and compares the next state of every register, clock gate and SRAM input and every output. The start netlist must
equal the base at every point, the patched netlist must equal the patched synthesis at every point, and the points
that the patch changes must be exactly those that the RTL change does. The gates that the replaced cells leave
without a load are swept, a flop that only feeds its own enable loop among them, together with the antenna diodes
on their nets, and the swept flops must be exactly the registers that the patched synthesis lacks. A swept flop's
successor in its scan chain takes the flop's own scan input.

The stage (``make eco2``) then runs ECO 1's later steps in its own folder: sizing on the placement estimate, the
detailed route of the nets without a wire, timing rounds on extracted parasitics, the start database's fill back
in place, and the release's final stage (runs/eco1.rst, Method).

Estimate
--------

The estimate comes from the synthesized netlist of release 1.2, whose cell and net names the start database keeps,
and from ECO 1's count of nets into pins of several shapes, before any step of the stage ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - Basis
   * - changed points
     - 8
     -
     - ``fab_snprsp_status[2]``, ``din0[0]`` of both tag macros and the four data macros, and the write record's
       word 0 bit 0; the flop ``u_snoop.beat_status[2]`` goes
   * - cells_added
     - 2
     - 10
     - the NAND2 and the inverter, and up to 8 cells of timing repair
   * - cells_removed
     - 6
     - 8
     - the 2 replaced gates, the flop, the 2 NAND2 of its enable loop and the NAND3 of ``bit == 63``, and up to 2
       repair buffers on those nets (sign-off does not count diodes)
   * - cells_resized
     - 0
     - 0
     - repair holds every start cell at its master first
   * - cells_moved
     - 0
     - 0
     - every unchanged cell is locked in legalization
   * - nets_rerouted
     - 665
     - 765
     - 647 nets into pins of several shapes (ECO 1's count on release 1.2's database) and 18 nets whose pins change
       (the flop's clock leaf, scan enable and scan input among them), with about 100 for nets that the router lays
       again beside the new routes

Directed runs against the unrepaired RTL
----------------------------------------

ECO 2's bench patch adds ``test=snoop_tag_poison`` and ``test=inject_bit63`` to the errors run. ``make
eco2-bench-unrepaired``, which CI runs, puts the patched bench against ECO 1's RTL (``build/eco1/src/rtl``) through
sign-off's bench check, with a copy of the configuration that names it, and passes only when the errors run fails
with both tests' errors. The bench check then fails 14 of 15 items, and only the errors run fails, with 11 errors.
Among them:

.. code-block:: text

   ERROR cycle 19506: snoop_tag_poison: shared snoop of M line 01001a60 beside an uncorrectable tag: data beat status 0111, expected 0011
   ERROR cycle 19569: snoop_tag_poison: invalidating snoop of M line 01001a70 beside an uncorrectable tag: data beat status 0111, expected 0011
   ERROR cycle 19873: snoop_tag_poison: shared snoop of line 01010b00 in its write-back, beside an uncorrectable tag: data beat status 0111, expected 0011
   ERROR cycle 20965: inject_bit63: data injection at bit 63, double 1, into word 1 of line 0037ab40: 1 err_corrected pulses at the read, expected 0
   ERROR cycle 21159: inject_bit63: tag injection at bit 63, double 1, into line 0037bbe0: 1 err_corrected pulses at the next lookup, expected 0

On ECO 2's RTL every run ends in ``BENCH PASS``, and sign-off's function checks give coverage of 99.52% of lines
and 99.25% of branches and catch 30 of 30 mutants and 19 of 20 in control logic (the survivor is release 1.2's
``!l4_hit`` in ``preload_skip``, which the interface says is never reached). Two mutants of ECO 2's RTL were run by
hand as well. One clears the data beat's bit 2 on the write-back path and fails two trials of
``test=snoop_tag_poison``. The other forces ``inject_bit[1]`` high in one compare of the repaired tag flip, so a
double injection at bit 9 flips bits 9, 10 and 12, which the decoder takes for a single error at bit 7. It failed
no run before the bit-9 tag trial was added, and now fails that trial, as sign-off's own mutant run shows.

Run eco2-1
----------

Run eco2-1 is the stage's first run and its only run in the project's own build folder. It ran there, from a start database
that ``make`` had built again from an empty build folder in the same session: release 1.2's final database came out
with run release-11's SHA-256 (2305e1e6...4b84) and its GDS (361cc415...f938), and release 1.3's with run
release-12's (final database db8d2a71...f89a, GDS a36543ea...aa5c), and both releases' views equal the committed
ones byte for byte. The detailed router ran on eight threads, every other step on four.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - start dump, cones
     - 13, 26
     - the start netlist equal to ECO 1's synthesis at 17,332 points, the patched one equal to ECO 2's, changed at
       the same 8 points; 2 cells replaced, 4 swept, no diode on a swept net; chains 909, 909, 909, 908, 909, 908,
       909, 908 (chain 3 one flop shorter)
   * - patch
     - 37
     - 321,301 fill cells lifted; the NAND2 stays on its old site, the inverter moves one site right to keep a free
       site beside it; 662 nets to route again (14 with changed pins, 648 into pins of several shapes)
   * - sizing
     - 54
     - no driver over 0.55 ns on the placement estimate, nothing sized or split
   * - route
     - 303
     - 0 router violations, 0 antenna violations, 0 unrouted nets, no diode added (5,509 in the design); 0 of 61,400
       nets open; trunk layers 0 failures on 68 nets
   * - timing rounds
     - 201
     - setup +0.041 ns at ss, hold +0.051 ns, no slew or capacitance miss on the routed patch, so no round
       repaired anything; the fill came back with 0 cells displaced
   * - final, GDS, views
     - 142, 10, about 270
     - the views' LEF is byte for byte ECO 1's

Sign-off
--------

``signoff run signoff/magpie_l2_eco2.toml`` on run eco2-1's database first ended in SIGNOFF FAIL with 31 checks
passed and one failed: ``record``, because runs/signoff.csv had no row for the configuration. The locked pending row
``magpie_l2_eco2:*`` was then dropped, since nothing else failed, and ``signoff run ... --record -j 8`` wrote the
row: SIGNOFF PASS, 31 passed (not applicable: levels, faults and record, whose row the run wrote). ``signoff run
signoff/magpie_l2_eco2.toml --release -j 7`` with its own ``--out`` on the same build then gave SIGNOFF PASS with the
release bars, 32 passed, the record check among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (max)
     - Run eco2-1
   * - cells_added
     - 2
     - 10
     - 2
   * - cells_removed
     - 6
     - 8
     - 6
   * - cells_resized
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 665
     - 765
     - 138

.. list-table:: Worst slack on run eco2-1's database (ns), release 1.3 (run release-12) in brackets
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
   * - func
     - +0.040798 (+0.04011) / +3.1867 (+3.1864) / +4.197 (+4.1968)
     - +0.28108 (+0.2806) / +0.10488 (+0.1048) / +0.051314 (+0.051143)
   * - shift, capture
     - +20.715 / +22.414 / +23.061 (as release 1.3)
     - as func

The frozen check's kept items (ports, pins, pin order, outline, clock tree and placement) show no change outside
the six cells of its except list. Equivalence passed 6 of 6 items, the netlist against the RTL 6 of 6, the bench 15
of 15 on the RTL and gate simulation 24 of 24, coverage 99.52% of lines and 99.25% of branches, mutants 30 of 30 and
19 of 20 in control. DRC, LVS, antennas and routing are clean, and the static drop is 0.061% on VPWR and 0.058% on VGND at 141.2 mW.

``make eco2-patch-bad`` gives the patch script a logic file with a buffer where bit 0's flip needs the inverter. On
the start database it stops with ``the patched database differs from the patched netlist at 7 points`` (the four
data macros' and both tag macros' ``din0[0]`` and the write record's bit) and exits 1, as it must.

Own checks on the ECO database and RTL, all passing: ``make scan-shift`` (chains 909, 909, 909, 908, 909, 908, 909,
908, every chain matched with no unknown output), ``make clock-report`` (registers 4.620 / 4.959 / 5.246 ns at ss,
skew 0.626 ns; 2.598 / 2.786 / 2.956 ns at tt), ``make trunk-layers`` (0 of 68 nets fail), ``make route-opens``
(0 of 61,400 nets open), ``make four-state`` on the patched RTL, ``make timing-statement`` on sign-off's report,
and ``make check-views`` on the ECO's views (every item passed). SHA-256: final database c73f71e8...b9ba, GDS
b19a4c69...d954.

Release run (run release-13)
----------------------------

Run release-13 is ``make signoff`` in a fresh clone of commit e7bb5c7 with an empty build folder and an empty home
folder (runs/release_1_4.rst). It rebuilt release 1.2's and release 1.3's final databases with runs release-11's
and release-12's SHA-256, applied ECO 2 to release 1.3's from 10:04 to 10:50 UTC beside release 1.2's sign-off run,
and signed the ECO design off. Every step of the stage wrote what run eco2-1 had written (the same cells, nets, chains, route and timing figures), and its final
database (c73f71e8...b9ba), GDS (b19a4c69...d954) and netlist have run eco2-1's SHA-256; its LEF and three Liberty
views are byte for byte the ones committed in ``views/eco2/`` (``cmp``). Sign-off gave SIGNOFF PASS, 32 passed,
with the figures of run eco2-1 above (to the last digit that runs/signoff.csv keeps), the record check among them, and every own check passed. ``signoff
run --release -j 7`` with its own ``--out`` on the release run's build gave SIGNOFF PASS, 32 passed.

Not run or open
---------------

- The testbench's fabric does not poison lines from snoop answers, nor answer a read from the cache that it records
  as the line's owner with ``fab_rsp_error``, so the fabric's duties for bit 2 and for a line lost under a bad tag
  are stated but not modelled (design review, S-3). The latter duty, in the Magpie-L2 interface, section Snoops,
  covers design review S-1 and asks nothing new of the block.
- The goal of 765 nets routed again bounds the stage's own count, and sign-off counted 138.
