# Magpie-L2

Magpie-L2 is the 8 KB private second-level cache of one core of a radiation-tolerant quad-core. It has two ways of
256 sets with 16-byte lines, answers MESI snoops from the coherent fabric, keeps every tag and data word under
SEC-DED, and lets software lock lines, preload an address range as locked lines and scrub the locked lines. It is
built in sky130hd with seven of the kit's SRAM macros, for 80 MHz at end of life, with the core on the west edge and
the fabric on the east edge.

![Magpie-L2 after routing](runs/magpie_l2_final.png)

**Status: SIGNOFF PASS, one own check failing, not signed off.** Release 1.1 is commit a04e88e. Its release
run, run release-10 (runs/release_1_1.rst), is `make signoff` in a fresh clone with an empty build folder, and gives
SIGNOFF PASS for magpie_l2 with 30 checks passed, and the release bars (`signoff run --release`) pass on its
build. Its flow to GDS is run release-9's, and every stage database and the final database equal release-9's byte
for byte. The views it built equal the ones committed in `views/`, and the GDS has SHA-256
ce6d3ffea65bcb0d51480f64dda8714b73e7691ec26733edfac07ff0425ea783. The commits after a04e88e change the flow from the
tree on (a trunk stage, the SDC read after the SPEFs, an ECO round that keeps untouched wires), so `make` at the
head of main builds release 1.2's candidate, not release 1.1. That build (run build-12, runs/closure_trunk.rst) gives
SIGNOFF PASS (29 passed; setup +0.0717 ns, hold +0.0532 ns) with 0 trunk-layers failures on its final database, and its
views and sign-off figures are committed; its release run, `make signoff` in a fresh clone with an empty build
folder, has not been made yet, so release 1.1 stays the release. Release 1.0 is commit 50314bd (run release-4,
runs/release_1_0.rst).

Of the two measured results that the specification asks for, the first holds: timing is met in modes func, shift
and capture at every corner under the aging derate, with no transition violation (`make timing-statement`). The
second does not hold. Every clock trunk and branch net carries the double-width rule, but the detailed router leaves
met1 and met2 pieces away from their pins on 20 of the 68 trunk and branch nets (59 pieces up to 14.6 um), and the
root net has no met3 or met4 wire (`make trunk-layers`). That check stands in signoff/pending after six attempts
(runs/closure_trunk.rst), so `make signoff` ends with 8 of its 9 checks passed. A design counts as signed off only
when sign-off passes and every own check passes, so Magpie-L2 is not signed off, and release 1.1 is handed off from
run release-10's database.

**RTL freeze.** The RTL is frozen at commit 0292d71. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline follows from the specification's rule at that commit: 386,178 um2 of
synthesized cells and 1,804,117 um2 of macros over a core of 2790.4 x 1740.8 um (4,857,459 um2) give 45.09%
starting utilization at an aspect of 1.603 (`make utilization`). The die is 2810.65 x 1764.155 um, and the floorplan
sets die and core as these numbers.

## Targets and results

Figures come from run release-10 (`make signoff` at release 1.1, with the RTL of 0292d71) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read hits sustained | at least 1 per cycle (1.28 GB/s) | 1.000 | bench `test=workload`, run release-10 |
| Read hit latency | at most 7 cycles | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | the same run |
| Whole-word store hits to M mixed with read hits | 1 per cycle | 1.000 | the same run |
| First stores to E and partial stores | about 1 in 2 cycles | 0.446 per cycle | the same run |
| Cells | 35,000 planned | 51,998 synthesized (sign-off's count), 47,993 without buffers and ties | run release-10 |
| Starting utilization | 45% | 45.09%, core 2790.4 x 1740.8 um | `make utilization` at 0292d71 |
| Setup, routed | no negative slack at ss, tt and ff in func, shift and capture | func: +0.136 ns at ss, +3.254 at tt, +4.218 at ff; shift and capture: +20.779, +22.444, +23.080 | run release-10 |
| Hold, routed | no negative slack | every mode: +0.243 ns at ss, +0.087 at tt, +0.023 at ff | run release-10 |
| Transition | 1.0 ns data, 0.4 ns clock, 150 ps at clock pins at tt | no data pin and no driver over its limit at any corner in any mode; clock pins 143 ps at tt | run release-10 |
| Port skew | at most 0.5 ns | 0.320 ns | run release-10 |
| Static IR drop | at most 3% per rail | 0.061% at 141.2 mW | run release-10 |
| DRC, LVS, antennas | clean | clean; no routed net in pieces (`make route-opens`) | run release-10 |
| Netlist against the RTL | every register and output proved | passed, 6 of 6 items: 7,279 registers, 442 outputs and 409 SRAM inputs proved | run release-10 |
| Clock trunks on met3 and met4 at double width | every trunk | all carry the rule; 20 of 68 nets have met1 and met2 pieces away from their pins, 59 pieces up to 14.6 um, and the root net has no met3 or met4 wire | `make trunk-layers`, run release-10 |
| Line and branch coverage | at least 90% | 99.52% lines, 99.23% branches | run release-10 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | run release-10 |

The SRAM arcs rest on the kit's typical-only SRAM Liberty, derated 10% at ss, so every timing figure through a
macro is an estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's rumur for the protocol models.
The PDK is sky130A under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Nothing from the kit is copied into
the repository: `flow/grade.py` writes the end-of-life copies of the Liberty and LEF views into `build/kit/` at
build time.

## Test command

    make ci

This is what CI runs (`.ci/run` installs pytest and make first). It runs sign-off's lock, design, bench, coverage
and mutant checks on the RTL, the reference model's tests, the grade's refusal of a looser limit, the flow through
global placement with the scan chains stitched (which stops on an unconstrained endpoint, an SDC object that matches
nothing, an illegal macro or an open supply pin), `signoff run --early` on the placed database, the floorplan check
on the design and on settings that must fail, the four-state Icarus run, the utilization check, and the own checks'
bad inputs that need no routed database, the view check's among them. It took about 7 minutes on a clean clone on
15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the flow from the RTL to GDS, the hand-off views, then the whole sign-off run in modes func, shift and capture and every own check (scripts/signoff.sh), about 4.5 hours from an empty build folder (run release-10: 4 hours 1 minute, of which the flow to GDS took 3 hours 24 minutes) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `touch`, `final`, `gds` | the flow stage by stage, each saving a checkpoint in `build/magpie_l2/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, LEF, a Liberty view and a SPEF per corner, the scan-inserted netlist and the three SDCs; `VIEWS_DB` names another database |
| `make views-update` | copies a fresh build of the LEF and the three Liberty views into `views/`, which sign-off holds equal to a fresh build |
| `make check-views` | the views' own check: ports, edges and layers, supply pins, met5 open along the 128 supply tracks and obstructed between them, Liberty arcs, and the ss view against flat timing |
| `make check-views-bad`, `check-views-timing-bad` | the view check on bad views, among them the old fully obstructed abstract and one with gaps open on met5 |
| `make scan-shift`, `clock-report`, `trunk-layers`, `route-opens`, `four-state`, `utilization`, `timing-statement` | the own checks: shift through every scan chain, clock insertion delay and skew by corner, clock trunk layers and width, no routed net in pieces, no unknown control output after reset, starting utilization, and timing and transition taken from sign-off's report |
| `make checks-bad`, `scan-shift-bad`, `clock-report-bad`, `gds-bad`, `route-check-bad`, `route-opens-bad` | each own check on an input that it must fail |
| `make model` | both Murphi models (outside CI, about 5 minutes); `make -C model faults` shows each model failing on a broken rule |
| `make place-image`, `final-image` | the layout pictures in runs/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file; top `magpie_l2` |
| `tb/` | the self-checking testbench, twelve runs |
| `model/` | the Python reference model and its tests, and the Murphi models |
| `constraints/` | one SDC for each mode: `func`, `shift` and `capture` |
| `flow/` | the end-of-life grade, the Yosys and OpenROAD stage scripts, and the make rules |
| `signoff/` | the sign-off configuration, with the locked limits |
| `scripts/` | the CI driver, the sign-off driver, the own checks and their reports |
| `views/` | the committed LEF abstract and the three Liberty views, as `make views` writes them |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the protocol models and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `trials/` | trial scripts that no stage sources, each naming the record that holds its result |
| `tests/cases/` | inputs that the project's own checks must fail on |

## Open items

Sign-off passes on run release-10 and on run build-12, and signoff/pending is empty since the trunk-layers check
passes on run build-12's final database.

- The clock trunks leave met3 and met4 on 20 of the 68 trunk and branch nets on release 1.1's final database
  (`make trunk-layers`, runs/closure_trunk.rst). The seventh attempt routes the trunk nets first, alone, on met3 and
  met4, in a stage of its own (flow/trunk.tcl), and holds their wires as special wiring while every other net is
  routed (flow/trunk_nets.tcl). In run build-12 the script finds no failure on the trunk, global-route and
  detailed-route databases, nor on any ECO or touch-up round's or the final database, and the root net has 12.9 um
  of met3. Run build-12 signs off, so the pending row is dropped; release 1.2's release run is still to confirm it
  from an empty build folder.
- Hold at ff reads +0.052 ns in the flow and +0.023 ns in sign-off (run release-10), because the ECO and touch-up
  sessions of release 1.1 read the SDC before the SPEFs (runs/closure_timing.rst). The flow now reads the SDC after
  the SPEFs in every session that reads routed parasitics. On run build-12's final database the last touch-up
  round reads +0.051 ns and sign-off +0.0532 ns (runs/closure_timing.rst).
- Setup at ss closes only in the touch-up stage (run release-10: -0.093 ns after the ECO round, +0.136 ns after one
  touch-up round). Each reroute after a repair lengthens the repaired nets beyond the repair's estimate, because the
  repair estimates the nets it touches from placement (runs/closure_timing.rst).
- An incremental detailed route that kept the wires of double-width nets while nets around them were routed again
  twice left them in pieces without a violation (release 1.1's flow). The trunk nets are now held as special wiring
  in every session that routes, so the ECO round routes again only the nets that repair touched, as the touch-up
  round does. `make route-opens` and the trunk-layers script check every routing stage and every ECO and touch-up
  round.
- The ECO round that keeps untouched wires (the flow's default) read -0.268 ns of setup at ss after its route in
  run build-12 and needed three touch-up rounds to +0.072 ns. On the same detailed-route database the full reroute
  (`ECO_REROUTE=all`, run build-13) read -0.185 ns and needed two rounds to +0.112 ns, but was not taken to the views
  and sign-off, so the default was not changed (runs/closure_trunk.rst, the ECO round's two methods).
- A pin that post-route antenna repair leaves broken gets a diode on each side of its cell (flow/diode_sides.tcl).
  In run release-10 it cleared the one violation that the touch-up round's repair left.
- Register skew at ss on run release-10's final database is 0.496 ns by the placement estimate and 0.655 ns on the
  extracted parasitics that `make clock-report` now reads on a routed database (runs/cts_tree.rst). On the
  worst path of release-3 the launch and capture branches agree within 0.03 ns without derates, and the difference is
  the end-of-life and OCV derate on about 1.9 ns of unshared tree.
- The control mutant that holds the preload skip's `!l4_hit` at 0 survives. It cannot be reached, since at most one
  way of a set is ever locked.
- The bench's release of held lines goes through `release_line()` and `release_lines()`, which check that the
  stored record changed and the list did not. The Verilator fault that the old code guarded against was not seen
  in this build.
- Capture is timed at the shift clock's 50 ns only, so an at-speed capture pulse is not covered.
- In the release run's fresh clone sign-off's lock check read N/A, because no lock folder lay beside the clone. It
  passes in the project's own checkout and in CI.
- The flow's timing-driven placement takes about 17 minutes, so CI places without timing.
