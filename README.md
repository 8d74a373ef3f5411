# Magpie-L2

Magpie-L2 is the 8 KB private second-level cache of one core of a radiation-tolerant quad-core. It has two ways of
256 sets with 16-byte lines, answers MESI snoops from the coherent fabric, keeps every tag and data word under
SEC-DED, and lets software lock lines, preload an address range as locked lines and scrub the locked lines. It is
built in sky130hd with seven of the kit's SRAM macros, for 80 MHz at end of life, with the core on the west edge and
the fabric on the east edge.

![Magpie-L2 after routing, run release-11](runs/magpie_l2_final.png)

**Status: signed off.** Release 1.2 is commit ba57965. Its release run, run release-11 (runs/release_1_2.rst), is
`make signoff` in a fresh clone with an empty build folder and an empty home folder. It gives SIGNOFF PASS for
magpie_l2 with 30 checks passed, every one of the 9 own checks passes, and the release bars
(`signoff run --release`) pass on its build. The views it built equal the ones committed in `views/`, which came from
run build-12, a build of the same flow in a separate checkout (runs/closure_trunk.rst). The GDS has SHA-256
361cc4157d26cb6bf99b8d6b2415266a0362d3042ec7d2d999bea73bd9c0f938. Against release 1.1 (commit a04e88e, run release-10, runs/release_1_1.rst) the RTL is unchanged; the
clock trunk is routed first, alone, on met3 and met4 and held while every other net is routed, the ECO and touch-up
rounds read the SDC after the parasitics as sign-off does, and `make clock-report` reads the routed parasitics.
Release 1.0 is commit 50314bd (run release-4, runs/release_1_0.rst).

Both measured results that the specification asks for hold on run release-11's final database. Timing is met in
modes func, shift and capture at every corner under the aging derate, with no transition violation (`make
timing-statement`). Every clock feed, trunk and branch net carries the double-width rule on met3 and met4, with no
met1 or met2 piece away from its pins on any of the 68 nets, and the root net has 12.9 um of met3 (`make
trunk-layers`; release 1.1: 59 pieces on 20 nets, up to 14.6 um, and a root net without met3 or met4). Sign-off
passes and every own check passes, so Magpie-L2 is signed off, and release 1.2 is handed off from run release-11's
database. Release 1.3, below, adds ECO 1 to it, and release 1.4 adds ECO 2 to release 1.3 and is the current release.

**Release 1.3 (ECO 1): signed off.** Release 1.3 is commit 208c319. ECO 1 adds the preload progress (busy,
descriptor count and a sticky incomplete flag) to the answer of every configuration write (doc/interface.rst,
Preload progress), as a functional ECO on release 1.2's routed database: the frozen RTL, scripts and constraints stay
as they are, the RTL, bench and reference-model changes are patches in `eco/`, and `make eco1` applies the ECO to
`7_final.odb`. The new logic is 30 kit cells and one flop written over the database's own nets
(`flow/eco1_logic.v`); the stage places them next to the pins that they read and drive, sizes and buffers them for
their wires, routes again only the touched nets and fills the gaps. Its sign-off configuration is
`signoff/magpie_l2_eco1.toml`, and its views are committed in `views/eco1/`. The release run, run release-12
(runs/release_1_3.rst), is `make signoff` in a fresh clone of 208c319 with an empty build folder and an empty home
folder. It rebuilt release 1.2's final database with run release-11's SHA-256 and gave SIGNOFF PASS for magpie_l2
(31 passed), then applied the ECO and gave SIGNOFF PASS for magpie_l2_eco1 (32 passed, frozen and the ECO's goals
among them: 44 cells added against at most 59, none removed, resized or moved, 394 nets rerouted against at most
880), with all 17 own checks passing on both databases. The ECO's release bars (`signoff run --release`) pass on
the same build, and the lock check passes on both configurations. The ECO's GDS has SHA-256
a36543ea793c6b2a2d4e826e584f8e36fafecafb37aa30b3c7710cf989bfaa5c (runs/eco1.rst). Release 1.2 stays buildable:
`make` at this commit still rebuilds its final database byte for byte.

**Release 1.4 (ECO 2): signed off.** Release 1.4 is commit e7bb5c7, and it is the release that a chip takes. ECO 2
repairs two faults of the frozen RTL that releases 1.2 and 1.3 carry. A snoop's data beat took status bit 2 from the
status beat, which reports an uncorrectable tag anywhere in the set, so an upset in the other way's tag made a good M
line look uncorrectable and the fabric would poison it in memory. And a double `ERR_INJECT` at bit 63 flipped codeword
bit 0. The RTL, bench and model changes are patches in `eco/eco2/`, applied after ECO 1's, and `make eco2` lays the
ECO on release 1.3's final database: two gates become smaller ones on their own sites (`flow/eco2_logic.json`), the
flop `u_snoop.beat_status[2]` and three gates that only fed it or a replaced gate are swept, and chain 3 closes
around the flop. Its sign-off configuration is `signoff/magpie_l2_eco2.toml`, and its views are committed in
`views/eco2/`. The release run, run release-13 (runs/release_1_4.rst), is `make signoff` in a fresh clone of e7bb5c7
with an empty build folder and an empty home folder. It rebuilt release 1.2's and release 1.3's final databases with
runs release-11's and release-12's SHA-256, and gave SIGNOFF PASS for magpie_l2 (31 passed), magpie_l2_eco1 (32
passed) and magpie_l2_eco2 (32 passed: 2 cells added against at most 10, 6 removed against 8, none resized or moved,
138 nets rerouted against 765), with all 22 own checks passing on the three databases. ECO 2's release bars (`signoff
run --release`) pass on the same build, and the lock check passes on all three configurations. ECO 2's final
database, GDS and views are run eco2-1's byte for byte (runs/eco2.rst); its GDS has SHA-256
b19a4c6919ec52fdf5d4ceffa1146f75848d019d1f7152ac8ce64d5173b3d954. Releases 1.2 and 1.3 stay buildable: `make` at this
commit still rebuilds their final databases byte for byte. Releases 1.2 and 1.3 carry both faults: their data beat's
bit 2 may come from a bad tag of the set rather than from the line, so a fabric that poisons lines on it can poison a
good one, and their double injection at bit 63 plants a single error at codeword bit 0.

**RTL freeze.** The RTL is frozen at commit 0292d71. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline follows from the specification's rule at that commit: 386,178 um2 of
synthesized cells and 1,804,117 um2 of macros over a core of 2790.4 x 1740.8 um (4,857,459 um2) give 45.09%
starting utilization at an aspect of 1.603 (`make utilization`). The die is 2810.65 x 1764.155 um, and the floorplan
sets die and core as these numbers.

## Targets and results

Figures come from run release-11 (`make signoff` at release 1.2, with the RTL of 0292d71) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read hits sustained | at least 1 per cycle (1.28 GB/s) | 1.000 | bench `test=workload`, run release-11 |
| Read hit latency | at most 7 cycles | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | the same run |
| Whole-word store hits to M mixed with read hits | 1 per cycle | 1.000 | the same run |
| First stores to E and partial stores | about 1 in 2 cycles | 0.446 per cycle | the same run |
| Cells | 35,000 planned | 51,998 synthesized (sign-off's count), 47,993 without buffers and ties | run release-11 |
| Starting utilization | 45% | 45.09%, core 2790.4 x 1740.8 um | `make utilization`, run release-11 |
| Setup, routed | no negative slack at ss, tt and ff in func, shift and capture | func: +0.072 ns at ss, +3.265 at tt, +4.227 at ff; shift and capture: +20.716, +22.415, +23.062 | run release-11 |
| Hold, routed | no negative slack | every mode: +0.281 ns at ss, +0.104 at tt, +0.053 at ff | run release-11 |
| Transition | 1.0 ns data, 0.4 ns clock, 150 ps at clock pins at tt | no data pin and no driver over its limit at any corner in any mode; clock pins 136 ps at tt | run release-11 |
| Port skew | at most 0.5 ns | 0.314 ns | run release-11 |
| Static IR drop | at most 3% per rail | 0.061% at 141.2 mW | run release-11 |
| DRC, LVS, antennas | clean | clean; no routed net in pieces (`make route-opens`) | run release-11 |
| Netlist against the RTL | every register and output proved | passed, 6 of 6 items: 7,279 registers, 442 outputs and 409 SRAM inputs proved | run release-11 |
| Clock trunks on met3 and met4 at double width | every trunk | 0 of 68 feed, trunk and branch nets fail: no met1 or met2 piece away from a pin, 17,627 um of met3 and 14,900 um of met4, root net with 12.9 um of met3 | `make trunk-layers`, run release-11 |
| Line and branch coverage | at least 90% | 99.52% lines, 99.23% branches | run release-11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | run release-11 |

Release 1.3's figures (ECO 1, from run release-12's sign-off and own checks on the ECO database), against release
1.2's:

| Target | Specification | Release 1.2 (run release-11) | Release 1.3, ECO 1 (run release-12) | Source |
|---|---|---|---|---|
| Read hits sustained | at least 1 per cycle | 1.000 | 1.000 | patched bench `test=workload`, run release-12's ECO sign-off |
| Read hit latency | at most 7 cycles | 7 | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | 4 | the same run |
| Line and branch coverage | at least 90% | 99.52%, 99.23% | 99.52%, 99.25% | the same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | the same run |
| Setup, routed | no negative slack | func: +0.072 ns at ss, +3.265 at tt, +4.227 at ff; shift and capture: +20.716, +22.415, +23.062 | func: +0.040 ns at ss, +3.186 at tt, +4.197 at ff; shift and capture: +20.715, +22.414, +23.061 | run release-12 |
| Hold, routed | no negative slack | every mode: +0.281 ns at ss, +0.104 at tt, +0.053 at ff | every mode: +0.281 ns at ss, +0.105 at tt, +0.051 at ff | run release-12 |
| Transition | 1.0 ns data, 0.4 ns clock | no violation | no violation at any corner in any mode | run release-12 |
| Port skew | at most 0.5 ns | 0.314 ns | 0.316 ns | run release-12 |
| Static IR drop | at most 3% per rail | 0.061% | 0.061% at 141.2 mW | run release-12 |
| DRC, LVS, antennas | clean | clean | clean; no routed net in pieces (`make route-opens`) | run release-12 |
| Netlist against the RTL | every register and output proved | passed | passed, 6 of 6 items: 7,272 registers, 442 outputs, 409 SRAM inputs | run release-12 |
| Clock trunks on met3 and met4 at double width | every trunk | 0 of 68 nets fail | 0 of 68 nets fail | `make trunk-layers`, run release-12 |
| Scan chains | eight, balanced | 909 or 908 flops | 909 or 908 flops, the new flop in chain 2 | `make scan-shift`, run release-12 |
| Frozen design | within the ECO's goals | not applicable | 44 cells added (goal 59), 0 removed (8), 0 resized (0), 0 moved (0), 394 nets rerouted (880); ports, pins, outline, clock tree and placement unchanged but for the new flop's sink | run release-12 |

Release 1.4's figures (ECO 2, from run release-13's sign-off and own checks on the ECO database, equal to run
eco2-1's), against release 1.3's:

| Target | Specification | Release 1.3, ECO 1 (run release-12) | Release 1.4, ECO 2 (run release-13) | Source |
|---|---|---|---|---|
| Read hits sustained, read hit and snoop latency | at least 1 per cycle, at most 7 and 5 cycles | 1.000, 7, 4 | 1.000, 7, 4 | patched bench `test=workload`, run release-13's ECO 2 sign-off |
| Line and branch coverage | at least 90% | 99.52%, 99.25% | 99.52%, 99.25% | the same run |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | the same run |
| Setup, routed | no negative slack | func: +0.040 ns at ss, +3.186 at tt, +4.197 at ff; shift and capture: +20.715, +22.414, +23.061 | func: +0.041 ns at ss, +3.187 at tt, +4.197 at ff; shift and capture: +20.715, +22.414, +23.061 | run release-13 |
| Hold, routed | no negative slack | every mode: +0.281 ns at ss, +0.105 at tt, +0.051 at ff | every mode: +0.281 ns at ss, +0.105 at tt, +0.051 at ff | run release-13 |
| Transition, port skew | 1.0 ns data, 0.4 ns clock; at most 0.5 ns | no violation; 0.316 ns | no violation; 0.316 ns | run release-13 |
| Static IR drop | at most 3% per rail | 0.061% at 141.2 mW | 0.061% on VPWR and 0.058% on VGND at 141.2 mW | run release-13 |
| DRC, LVS, antennas | clean | clean | clean; no routed net in pieces (`make route-opens`) | run release-13 |
| Netlist against the RTL | every register and output proved | passed | passed, 6 of 6 items | run release-13 |
| Clock trunks on met3 and met4 at double width | every trunk | 0 of 68 nets fail | 0 of 68 nets fail | `make trunk-layers`, run release-13 |
| Scan chains | eight, balanced | 909 or 908 flops | 909 or 908 flops, chain 3 one flop shorter | `make scan-shift`, run release-13 |
| Frozen design | within the ECO's goals | 44 cells added (goal 59), 0 removed (8), 0 resized, 0 moved, 394 nets rerouted (880) | 2 cells added (goal 10), 6 removed (8), 0 resized, 0 moved, 138 nets rerouted (765) | run release-13 |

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
bad inputs that need no routed database, the view check's among them. It also applies each ECO's patches and runs sign-off's
function checks and the early check on the patched copy and the patched reference model's tests, with ECO 1's stale
patch refused and ECO 2's directed runs failing on ECO 1's RTL (`make eco2-bench-unrepaired`). Its targets took 16 and 20
minutes on two clean clones on 15 cores, each beside another run (21 passed each time).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the flow from the RTL to GDS, the hand-off views, then the whole sign-off run in modes func, shift and capture and every own check (scripts/signoff.sh), then ECO 1 on the final database and ECO 2 on ECO 1's, beside the base's sign-off run, each with its own sign-off run and own checks, and fails unless all three sign-off runs end in SIGNOFF PASS; about 5 hours 35 minutes from an empty build folder (run release-13) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `touch`, `final`, `gds` | the flow stage by stage, each saving a checkpoint in `build/magpie_l2/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, LEF, a Liberty view and a SPEF per corner, the scan-inserted netlist and the three SDCs; `VIEWS_DB` names another database |
| `make views-update` | copies a fresh build of the LEF and the three Liberty views into `views/`, which sign-off holds equal to a fresh build |
| `make check-views` | the views' own check: ports, edges and layers, supply pins, met5 open along the 128 supply tracks and obstructed between them, Liberty arcs, and the ss view against flat timing |
| `make check-views-bad`, `check-views-timing-bad` | the view check on bad views, among them the old fully obstructed abstract and one with gaps open on met5 |
| `make scan-shift`, `clock-report`, `trunk-layers`, `route-opens`, `four-state`, `utilization`, `timing-statement` | the own checks: shift through every scan chain, clock insertion delay and skew by corner, clock trunk layers and width, no routed net in pieces, no unknown control output after reset, starting utilization, and timing and transition taken from sign-off's report |
| `make checks-bad`, `scan-shift-bad`, `clock-report-bad`, `gds-bad`, `route-check-bad`, `route-opens-bad` | each own check on an input that it must fail |
| `make eco1-src`, `eco1-synth` | the patches applied to a copy under `build/eco1/src` (a patch that needs fuzz or an offset stops it), and the copy's synthesis |
| `make eco1`, `eco1-gds`, `eco1-views`, `eco1-checks`, `eco1-image` | ECO 1 on `build/magpie_l2/7_final.odb`, stage by stage with checkpoints in `build/eco1/` (cones, patch, sizing, route, timing rounds, final), its GDS and views, the trunk, opens and scan-shift checks on its database, and its layout pictures in `runs/` |
| `make eco1-function`, `eco1-model-ref`, `eco1-early`, `eco1-patch-bad` | sign-off's function checks on the patched copy, the patched reference model's tests, the early check on the patched synthesis, and the refusal of a stale patch (all in CI) |
| `make eco1-signoff-run`, `eco1-views-update` | the ECO's whole sign-off run, and the copy of its LEF and Liberty views into `views/eco1/` |
| `make eco2-src`, `eco2-synth`, `eco2`, `eco2-gds`, `eco2-views`, `eco2-image` | ECO 2 the same way on `build/eco1/7_final.odb`, in `build/eco2/` (start dump, patch check, patch, sizing, route, timing rounds, final) |
| `make eco2-function`, `eco2-model-ref`, `eco2-early`, `eco2-bench-unrepaired` | ECO 2's function checks, model tests and early check, and its directed runs against ECO 1's RTL, which must fail (all in CI) |
| `make eco2-signoff-run`, `eco2-views-update`, `eco2-patch-bad` | ECO 2's whole sign-off run, the copy of its views into `views/eco2/`, and the patch check on a logic file that it must refuse |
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
| `views/` | the committed LEF abstract and the three Liberty views, as `make views` writes them, and ECO 1's and ECO 2's in `views/eco1/` and `views/eco2/` |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the protocol models and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout pictures |
| `trials/` | trial scripts that no stage sources, each naming the record that holds its result |
| `tests/cases/` | inputs that the project's own checks must fail on |
| `eco/` | ECO 1's patches to the RTL, the bench and the reference model, and its design file; ECO 2's in `eco/eco2/` |

## Open items

signoff/pending is empty: none of magpie_l2, magpie_l2_eco1 and magpie_l2_eco2 has a row, and sign-off and
every own check pass on run release-13 for all three.

- A line in M whose tag takes a double upset goes back to the fabric as a read when the core asks for it again. The
  rule in the Magpie-L2 interface, section Snoops, covers that case (design review, S-1): a read or unique read
  from this cache while the fabric records it as the line's owner is answered with `fab_rsp_error`. The testbench's
  fabric keeps neither that rule nor the duties for status bit 2 of a snoop answer: it poisons a line only after a
  write-back with `fab_req_error` (S-3).

- ECO 1's cone script checks the hand netlist by random simulation, which seldom raises the push; sign-off's
  equivalence check is its proof, and passes on the sized and the final database (runs/eco1.rst, Not run or open).
- ECO 1 lengthens the answer's data path by one `a21o`: at tt and ff the worst setup path is now
  `fab_snprsp_ready` into `u_snoop.fab_snprsp_data[0]`, and the view's setup constraint of `fab_snprsp_ready` grows
  by up to 0.153 ns at ss (doc/integration.rst, ECO 1 views).
- The preload of a line and a lock-range miss to the other way of its set is decided inside the pipeline, so the
  bench has no directed run of it. A preload line skipped because both ways of its set are locked cannot be set up
  from the ports, as the interface says.

- Setup at ss closes only in the touch-up stage (run release-11: -0.268 ns after the ECO round, +0.0717 ns after
  three touch-up rounds). Each reroute after a repair lengthens the repaired nets beyond the repair's estimate,
  because the repair estimates the nets it touches from placement (runs/closure_timing.rst).
- The ECO round that keeps untouched wires (the flow's default) leaves more to the touch-up rounds than the full
  reroute: on the same detailed-route database `ECO_REROUTE=all` (run build-13) read -0.185 ns after the round
  against -0.268 ns, and +0.112 ns after two touch-up rounds against +0.072 ns after three. It was not taken to the
  views and sign-off, so the default was not changed (runs/closure_trunk.rst, the ECO round's two methods).
- The final stage's own hold estimate at ff (flow/final.tcl) reads about 19 ps under sign-off's, because it extracts
  once with the platform's single set of rules and loads that SPEF at every corner. No repair reads it; the touch-up
  round's extraction per corner reads within 2 ps of sign-off (runs/closure_timing.rst).
- Register skew on extracted parasitics is 0.622 ns at ss on run release-11's final database (`make clock-report`,
  runs/release_1_2.rst). On the worst path of release-3 the launch and capture branches agree within 0.03 ns
  without derates, and the difference is the end-of-life and OCV derate on about 1.9 ns of unshared tree.
- The trunk nets are held as special wiring in every session that routes after the trunk stage. Run release-11's
  stages each logged 0 trunk-net pins moved and 0 diodes added to trunk nets, and `make route-opens` and the
  trunk-layers script ran on the trunk, detailed-route and ECO databases and on each touch-up round's database, with
  0 failures and 0 open nets on every one. The global-route and antenna stages are judged by their logs only.
- A pin that post-route antenna repair leaves broken gets a diode on each side of its cell (flow/diode_sides.tcl).
- The control mutant that holds the preload skip's `!l4_hit` at 0 survives. It cannot be reached, since at most one
  way of a set is ever locked.
- The bench's release of held lines goes through `release_line()` and `release_lines()`, which check that the
  stored record changed and the list did not. The Verilator fault that the old code guarded against was not seen
  in this build.
- Capture is timed at the shift clock's 50 ns only, so an at-speed capture pulse is not covered.
- In run release-11's fresh clone sign-off's lock check read N/A, because no lock folder lay beside the clone; in run
  release-12's clone it compared and passed. It passes in the project's own checkout and in CI.
- The flow's timing-driven placement takes about 13 minutes, so CI places without timing.
