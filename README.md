# Magpie-L2

Magpie-L2 is the 8 KB private second-level cache of one core of a radiation-tolerant quad-core. It has two ways of
256 sets with 16-byte lines, answers MESI snoops from the coherent fabric, keeps every tag and data word under
SEC-DED, and lets software lock lines, preload an address range as locked lines and scrub the locked lines. It is
built in sky130hd with seven of the kit's SRAM macros, for 80 MHz at end of life, with the core on the west edge and
the fabric on the east edge.

![Magpie-L2 after routing](runs/magpie_l2_final.png)

**Status: not signed off.** Release 1.0 is commit 50314bd, and run release-4 is its `make signoff` from an empty
build folder (runs/release_1_0.rst). Sign-off's verdict on that run is SIGNOFF FAIL with 26 checks passed, DRC, LVS,
routing, equivalence and the comparison with the RTL among them. What is left open is setup at ss in `func`
(-0.376 ns on 41 endpoints), data transition at ss (267 pins over 1.0 ns, worst 1.718 ns) and at tt (2 pins), one
driver over its capacitance limit at ss, and the record check, which failed only because one figure was missing
from runs/signoff.csv. A second sign-off run on the same database with `--record` wrote the full figure list, and
its verdict is SIGNOFF OPEN: 26 checks passed, and slack and electrical are open with every miss in
signoff/pending. The release bars (`signoff run --release`) fail the same two checks, since they allow nothing open. Each miss stands in signoff/pending, and hand-off goes on from this
database.

**RTL freeze.** The RTL is frozen at commit 0292d71. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline follows from the specification's rule at that commit: 386,178 um2 of
synthesized cells and 1,804,117 um2 of macros over a core of 2790.4 x 1740.8 um (4,857,459 um2) give 45.09%
starting utilization at an aspect of 1.603 (`make utilization`). The die is 2810.65 x 1764.155 um, and the floorplan
now sets die and core as these numbers.

## Targets and results

Figures come from run release-4 (`make signoff` at commit 50314bd with the RTL of 0292d71) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read hits sustained | at least 1 per cycle (1.28 GB/s) | 1.000 | bench `test=workload`, run release-4 |
| Read hit latency | at most 7 cycles | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | the same run |
| Whole-word store hits to M mixed with read hits | 1 per cycle | 1.000 | the same run |
| First stores to E and partial stores | about 1 in 2 cycles | 0.446 per cycle | the same run |
| Cells | 35,000 planned | 51,998 synthesized (sign-off's count), 47,993 without buffers and ties | run release-4 |
| Starting utilization | 45% | 45.09%, core 2790.4 x 1740.8 um | `make utilization` at 0292d71 |
| Setup, routed | no negative slack at ss, tt and ff in func and shift | func: -0.376 ns at ss (41 endpoints), +3.147 at tt, +4.148 at ff; shift: +21.464, +22.808, +23.326 | run release-4 |
| Hold, routed | no negative slack | func and shift: +0.196 ns at ss, +0.034 at tt, +0.009 at ff | run release-4 |
| Transition | 1.0 ns data, 0.4 ns clock, 150 ps at clock pins at tt | data: 267 pins over at ss (worst 1.718 ns), 2 at tt (worst 1.066 ns), none at ff; clock pins 137 ps at tt | run release-4 |
| Port skew | at most 0.5 ns | 0.293 ns at ss | run release-4 |
| Static IR drop | at most 3% per rail | 0.061% at 140.8 mW | run release-4 |
| DRC, LVS, antennas | clean | clean | run release-4 |
| Netlist against the RTL | every register and output proved | 7,279 registers, 442 outputs and 409 SRAM inputs proved | run release-4 |
| Clock trunks on met3 and met4 at double width | every trunk | all carry the rule; branch nets into the clock-gate groups have met1 and met2 pieces away from their pins | `make trunk-layers`, run release-4 |
| Line and branch coverage | at least 90% | 99.52% lines, 99.23% branches | run release-4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run release-4 |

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
| `make signoff` | the flow from the RTL to GDS, then the whole sign-off run and every own check on the final database (scripts/signoff.sh), about 3 hours |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stage by stage, each saving a checkpoint in `build/magpie_l2/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, LEF, a Liberty view and a SPEF per corner (one session each), the scan-inserted netlist and both SDCs; `VIEWS_DB` names another database |
| `make check-views`, `check-views-bad`, `check-views-timing-bad` | the views' own check (ports, edges, layers, supplies, arcs, and the ss view against flat timing) and its bad inputs |
| `make scan-shift`, `clock-report`, `trunk-layers`, `four-state`, `utilization`, `timing-statement` | the own checks: shift through every scan chain, clock insertion delay and skew by corner, clock trunk layers and width, no unknown control output after reset, starting utilization, and timing and transition taken from sign-off's report |
| `make checks-bad`, `scan-shift-bad`, `clock-report-bad`, `gds-bad`, `route-check-bad` | each own check on an input that it must fail |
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
| `scripts/` | the CI driver and the floorplan check |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the protocol models and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/cases/` | inputs that the project's own checks must fail on |

## Open items

Every sign-off miss of run release-4 stands in signoff/pending with its figure and cause. In short:

- Setup misses at ss in `func` by 0.376 ns on 41 endpoints, and 267 pins are over the 1.0 ns data transition limit
  at ss (2 at tt). Global route now repairs before antenna repair and the SRAM inputs have their own buffers, which
  took the miss from 1.247 ns to 0.376 ns and the slew pins from 1,117 to 267 (runs/closure_timing.rst). What is left
  grew in detailed routing. The ECO stage (`flow/eco.sh`) that would repair it on extracted parasitics is in the
  flow but runs no round by default: in this run its incremental detailed route left 47 double-width clock nets
  open, which only sign-off's routing and LVS checks found, and a second round stopped with DRT-0206 in both trials.
- The flow's own routing check counts nets with no wire at all and does not find nets in pieces.
- The clock trunks leave met3 and met4 on 31 of 68 nets, 116 pieces up to 57.3 um (`make trunk-layers`,
  runs/closure_trunk.rst). Global route keeps these nets on met3 and met4, and the pieces come from the detailed
  router.
- Register skew is 0.494 ns at ss on the placement estimate. On the worst path of release-3 the launch and capture
  branches agree within 0.03 ns without derates, and the difference is the end-of-life and OCV derate on about
  1.9 ns of unshared tree. 179 antenna diodes sit on 36 clock nets, up to 32 on each strip branch, added after the
  tree is balanced.
- Capture mode (`test_mode` high, `scan_en` low) is in neither SDC and is not timed.
- The control mutant that holds the preload skip's `!l4_hit` at 0 survives. It cannot be reached, since at most one
  way of a set is ever locked.
- The bench's release of held lines now goes through `release_line()` and `release_lines()`, which check that the
  stored record changed and the list did not. The Verilator fault that the old code guarded against was not seen
  in this build.
- The flow's timing-driven placement takes about 20 minutes, so CI places without timing.
