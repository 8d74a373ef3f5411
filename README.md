# Magpie-L2

Magpie-L2 is the 8 KB private second-level cache of one core of a radiation-tolerant quad-core. It has two ways of
256 sets with 16-byte lines, answers MESI snoops from the coherent fabric, keeps every tag and data word under
SEC-DED, and lets software lock lines, preload an address range as locked lines and scrub the locked lines. It is
built in sky130hd with seven of the kit's SRAM macros, for 80 MHz at end of life, with the core on the west edge and
the fabric on the east edge.

![Magpie-L2 after placement](runs/magpie_l2_place.png)

**Status: not signed off.** The RTL, testbench and protocol models are complete at full size, and the flow runs
through placement. Clock tree, routing, GDS and the first full sign-off run are the next stage. The RTL is not yet
frozen.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read hits sustained | at least 1 per cycle (1.28 GB/s) | 1.000 | bench `test=workload`, `make signoff-function` at 44ccf24 |
| Read hit latency | at most 7 cycles | 7 | the same run |
| Snoop latency | at most 5 cycles | 4 | the same run |
| Whole-word store hits to M mixed with read hits | 1 per cycle | 1.000 | the same run |
| First stores to E and partial stores | about 1 in 2 cycles | 0.446 per cycle | the same run |
| Cells | 35,000 planned | 51,160 at `MEB_DEPTH` 8 | `make synth`, runs/size_meb_depth.rst |
| Starting utilization | 45% | 45.05%, core 2784.8 x 1738.1 um | `make ci-flow`, `make check-floorplan` at 18b18fa |
| Setup at ss after placement, func | worst slack no worse than -0.63 ns (5% of the period) at this stage | -0.160 ns WNS, -0.160 ns TNS (one endpoint); hold at ff +0.150 ns; 5 congested routing cells | run place-5, `make place` at d8b005d with RTL 4c5aaff (runs/place_macro_halo.rst) |
| Setup and hold at every corner, routed | no negative slack | not run yet | next stage |
| Transition | 1.0 ns data, 0.4 ns clock | not run yet | next stage |
| Static IR drop | at most 3% per rail | not run yet | next stage |
| Clock trunks on met3 and met4 at double width | every trunk | not run yet | next stage |
| Line and branch coverage | at least 90% | 99.50% lines, 99.20% branches | `make signoff-function` at 44ccf24 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | the same run |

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
global placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an
open supply pin), `signoff run --early` on the placed database, and the floorplan check, once on the design and once
on settings that must fail. It took 13 minutes 41 seconds on a clean clone on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (outside CI, about 5 minutes); `make -C model faults` shows each model failing on a broken rule |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stage by stage, each saving a checkpoint in `build/magpie_l2/` |
| `make place-image` | the layout picture in runs/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file; top `magpie_l2` |
| `tb/` | the self-checking testbench, eleven runs |
| `model/` | the Python reference model and its tests, and the Murphi models |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the end-of-life grade, the Yosys and OpenROAD scripts, and the make rules |
| `signoff/` | the sign-off configuration, with the locked limits |
| `scripts/` | the CI driver and the floorplan check |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the protocol models and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/cases/` | inputs that the project's own checks must fail on |

## Open items

- The flow stops at placement, so no sign-off check after placement has run: clock tree, routing, parasitics,
  timing at every corner, power, IR drop, DRC and LVS.
- Scan chains are not stitched yet, and the scan-shift simulation, the four-state Icarus run and the clock-trunk
  layer report do not exist yet. The kit's SRAM Verilog does not compile in Icarus 13 as installed, which the
  four-state run will have to work around.
- Three control mutants survive. The preload skip for a set with both ways locked (`magpie_lookup`, `!l4_hit` stuck
  at 0) cannot be reached, since at most one way of a set is ever locked. The MEB's write-back match stuck at 0 for
  entry 0 changes nothing that the ports can reach, since a write-back never takes entry 0. L4's write intent
  inverted (`l4_write || l4_preload`) only moves port-1 read repeats, which the kit's SRAM model does not make
  visible in simulation; it needs a better test.
- The placed design meets the stage's setup target, but one path still misses by 0.160 ns (a port-1 read's SEC-DED
  check into `err_corrected`), the scrubber's interval timer and the snoop's MEB update have about 10 to 50 ps to
  spare, and one net has 1.07 ns of slew after legalization. The congestion estimate has 5 congested routing cells.
- The flow's timing-driven placement takes about 25 minutes, so CI places without timing.
- The planned size was 35,000 cells; the measured 51,160 replaces it in the specification.
