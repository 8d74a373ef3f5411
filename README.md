# Magpie-L2

Magpie-L2 is the 8 KB private second-level cache of one core of a radiation-tolerant quad-core. It has two ways of
256 sets with 16-byte lines, answers MESI snoops from the coherent fabric, keeps every tag and data word under
SEC-DED, and lets software lock lines, preload an address range as locked lines and scrub the locked lines. It is
built in sky130hd with seven of the kit's SRAM macros, for 80 MHz at end of life, with the core on the west edge and
the fabric on the east edge.

![Magpie-L2 after routing](runs/magpie_l2_final.png)

**Status: signed off, one own check open.** Run release-9 (runs/release_9.rst) is `make signoff` from an empty
build folder at commit 1f1fad3 and gives SIGNOFF PASS for magpie_l2 with 30 checks passed. Every stage ran in that
run, and each gave the figures of the earlier runs of the same flow (release-7 up to the ECO round, release-8 after
it). The commits since change records, docs, signoff/pending and a trial script that no stage reads, so
`make signoff` rebuilds nothing in that build folder. Release 1.0 is commit 50314bd (run release-4,
runs/release_1_0.rst). Of the own checks on the release-9 database, scan shift, clock report, route opens,
four-state, utilization and the timing statement pass, and the clock trunk layer check fails: the detailed router
lays met1 and met2 pieces on 20 of the 68 trunk and branch nets. That item stands in signoff/pending after six
attempts (runs/closure_trunk.rst), so `make signoff` ends with 7 own checks passed and 1 failed.

**RTL freeze.** The RTL is frozen at commit 0292d71. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline follows from the specification's rule at that commit: 386,178 um2 of
synthesized cells and 1,804,117 um2 of macros over a core of 2790.4 x 1740.8 um (4,857,459 um2) give 45.09%
starting utilization at an aspect of 1.603 (`make utilization`). The die is 2810.65 x 1764.155 um, and the floorplan
now sets die and core as these numbers.

## Targets and results

Figures come from run release-9 (`make signoff` from an empty build folder at commit 1f1fad3, with the RTL of
0292d71) unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read hits sustained | at least 1 per cycle (1.28 GB/s) | 1.000 | bench `test=workload`, run release-9 |
| Read hit latency | at most 7 cycles | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | the same run |
| Whole-word store hits to M mixed with read hits | 1 per cycle | 1.000 | the same run |
| First stores to E and partial stores | about 1 in 2 cycles | 0.446 per cycle | the same run |
| Cells | 35,000 planned | 51,998 synthesized (sign-off's count), 47,993 without buffers and ties | run release-9 |
| Starting utilization | 45% | 45.09%, core 2790.4 x 1740.8 um | `make utilization` at 0292d71 |
| Setup, routed | no negative slack at ss, tt and ff in func and shift | func: +0.136 ns at ss, +3.254 at tt, +4.218 at ff; shift: +20.779, +22.444, +23.080 | run release-9 |
| Hold, routed | no negative slack | func and shift: +0.243 ns at ss, +0.087 at tt, +0.023 at ff | run release-9 |
| Transition | 1.0 ns data, 0.4 ns clock, 150 ps at clock pins at tt | no data pin over at any corner (worst 0.921 ns at ss, 0.566 ns at tt), no driver over its capacitance; clock pins 143 ps at tt | run release-9 |
| Port skew | at most 0.5 ns | 0.320 ns | run release-9 |
| Static IR drop | at most 3% per rail | 0.061% at 141.2 mW | run release-9 |
| DRC, LVS, antennas | clean | clean; no routed net in pieces (`make route-opens`) | run release-9 |
| Netlist against the RTL | every register and output proved | passed, 6 of 6 items: 7,279 registers, 442 outputs and 409 SRAM inputs proved | run release-9 |
| Clock trunks on met3 and met4 at double width | every trunk | all carry the rule; 20 of 68 nets have met1 and met2 pieces away from their pins, 59 pieces up to 14.6 um, and the root net has no met3 or met4 wire (release-6: 131 pieces on 35 nets up to 56.3 um) | `make trunk-layers`, run release-9 |
| Line and branch coverage | at least 90% | 99.52% lines, 99.23% branches | run release-9 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; the control survivor is the preload skip's `!l4_hit` | run release-9 |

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
bad inputs that need no routed database, the view check's among them. It took about 11 minutes on a clean clone on
15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the flow from the RTL to GDS, then the whole sign-off run and every own check on the final database (scripts/signoff.sh), about 4.5 hours from an empty build folder (run release-9: 4 hours 18 minutes, one ECO round and one touch-up round) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `touch`, `final`, `gds` | the flow stage by stage, each saving a checkpoint in `build/magpie_l2/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, LEF, a Liberty view and a SPEF per corner (one session each), the scan-inserted netlist and both SDCs; `VIEWS_DB` names another database |
| `make check-views`, `check-views-bad`, `check-views-timing-bad` | the views' own check (ports, edges, layers, supplies, arcs, and the ss view against flat timing) and its bad inputs |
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
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the end-of-life grade, the Yosys and OpenROAD scripts, and the make rules |
| `signoff/` | the sign-off configuration, with the locked limits |
| `scripts/` | the CI driver, the sign-off driver, the own checks and their reports |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the protocol models and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/cases/` | inputs that the project's own checks must fail on |

## Open items

Sign-off passes on run release-9, and signoff/pending holds only the trunk layer check. In short:

- The clock trunks leave met3 and met4 on 20 of the 68 trunk and branch nets of run release-9 (`make trunk-layers`,
  runs/closure_trunk.rst), with 59 pieces up to 14.6 um, and the root net has no met3 or met4 wire. Run release-6
  had 131 pieces on 35 nets up to 56.3 um; the flow since run release-7 (commit 5a63e41) takes one change against
  each kind of piece traced there: the trunk rule at single spacing, antenna repair in a session of its own, and
  trunk-net cells kept 3.5 um clear of the straps. What is left: the root net, whose three pins stand within 10 um,
  so that all its wire is pin access; pin drops beside met4 guide columns; and, the largest group, the horizontal
  trunk diving under the met3 pads of the VPWR straps' rail vias where its met3 track lies on a VPWR rail line
  (runs/release_8.rst). A sixth attempt, a trial to the route stage, kept met3 off the rail lines along the trunk
  (trials/trunk_tracks.tcl, which no stage sources) and moved the trunk buffers 15 um from the root: the root net got
  met3 and the channel dives ended, but the route stage had 70 pieces on 26 nets against release-9's 46 on 21, and
  one antenna violation, so it was not taken into the flow.
- Setup at ss closes only in the touch-up stage (run release-9: -0.093 ns after the ECO round, +0.136 ns after one
  touch-up round; release-6 needed two): each reroute after a repair lengthens the repaired nets beyond the repair's
  estimate, because the repair estimates the nets it touches from placement (runs/closure_timing.rst).
- Hold at ff is +0.023 ns on sign-off's extraction (run release-9), against +0.052 ns on the flow's own, so of the
  touch-up round's 0.05 ns hold margin 0.023 ns is left at sign-off.
- A pin that post-route antenna repair leaves broken gets a diode on each side of its cell (flow/diode_sides.tcl).
  It ran in runs release-8 and release-9, where it cleared the one violation that the round's repair left (the
  reset pin of `u_tag_ram0.p1_rdata[27]`, first seen in run release-7).
- An incremental detailed route that keeps the wires of double-width nets while nets around them are routed again
  has twice left them in pieces without a violation. `make route-opens` now checks every ECO and touch-up round,
  and the touch-up round routes the trunk nets again as a whole.
- Register skew is 0.496 ns at ss on the placement estimate of run release-9's final database. On the worst path of release-3 the
  launch and capture branches agree within 0.03 ns without derates, and the difference is the end-of-life and OCV
  derate on about 1.9 ns of unshared tree.
- Capture mode (`test_mode` high, `scan_en` low) is in neither SDC and is not timed.
- The control mutant that holds the preload skip's `!l4_hit` at 0 survives. It cannot be reached, since at most one
  way of a set is ever locked.
- The bench's release of held lines now goes through `release_line()` and `release_lines()`, which check that the
  stored record changed and the list did not. The Verilator fault that the old code guarded against was not seen
  in this build.
- The flow's timing-driven placement takes about 17 minutes, so CI places without timing.
