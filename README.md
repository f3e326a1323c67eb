# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank). Revision B is a top-level ECO of the routed revision A that moves the result link's 66 pins into the port slot beside the AXI4-Lite port and times the sample and result links at 5.0 ns. Since release 1.1 every SRAM port and every result link entry is clocked only in the cycles that use it.

![Routed top level, release 1.1](doc/images/kimono_acq_routed.png)

The top level as routed in the release 1.1 build (run T39, drawn by `make picture-routed-kimono_acq` and scaled down to 800 pixels): the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows, and every pin on the south edge.

## Release 1.1: power recovery

Release 1.1 lowers the top's workload power from 305.1 mW to 248.8 mW at the typical corner, against the specification's goal of at most 255 mW. It is not signed off: see *Status*. The design, scripts and constraints are those of commit ab5e168; the later commits add records and documents only, and one of them sets the result link's RTL back to the form that the build used (commit 3842a81 had changed it and was not built to the end; see *Status*). Build it from a clean clone placed beside the project, so that the sign-off judges the lock:

    git clone <this repository> kimono-1.1 && cd kimono-1.1 && git checkout ab5e168
    ln -s /var/cache/SOME_EMPTY_FOLDER build
    SIGNOFF_FLAGS=--record make signoff

What changed:

- Each SRAM port's clock goes through its own clock gate beside the macro, enabled by the port's registered chip select (port 0 also while port 1 reads, which the locked SRAM model needs). Each of the result link's eight entries has its own gate, enabled by a write to it. Every gate opens in test mode. The wrappers and the link assert in every simulation that each gate passes exactly the edges of its accesses, and a unit bench (`tests/unit/acq_clock_gating.sh`, in `make unit`) shows each gated clock stopped when idle and running when needed, with two bad cases that it rejects.
- A gate on the wrappers' request registers was tried and dropped, because behind those 13 gates the clock tree came 0.6 ns later (run record *Power recovery*).
- The clock tree: the tree builder estimates the top's wires by the kit's extraction rules, and the balance step of the routed top first sizes up the tree cells above every sink beyond 3.88 ns, then delays the early branches as before.
- Placement keeps 0.15 ns of setup in hand, without which the routed repair's rounds were taken back.
- The partition's timing views are written one corner a session from parasitics extracted with the kit's rules of that corner.
- The partition's RTL and layout are unchanged: its power is counted over its refine passes, in which every tap group works in every cycle, and 89.5% of its flops already sit behind its 30 gates.

Power by part on the workload (sign-off's table of instance power; release 1.0 is runs T30 and P18, release 1.1 is the release build):

| Part | Release 1.0 (mW) | Release 1.1 (mW) |
|---|---|---|
| 13 SRAMs by their Liberty (estimates of typical-only views) | 70.7 | 21.5 |
| 13 SRAMs at 6 mW each, the specification's assumption | 78.0 | 78.0 |
| refine bank over its refine passes | 71.0 | 71.0 (same layout as 1.0) |
| top's flops | 26.6 | 23.6 |
| top's clock tree and gates | 20.5 | 20.7 |
| top's logic | 38.3 | 34.0 |
| total (`power_mw`, goal at most 255) | 305.1 | 248.8 |

![Port 0's clock gate of an FFT bank beside the macro's clock pin](doc/images/kimono_acq_sram_clock.png)

The gate of `u_fft1`'s port 0 (highlighted) stands beside the macro's `clk0` pin on the west edge of the macro, in the release build (`make picture-sram-clock`, scaled down).

At the top, 3,412 of 5,874 flops (58.1%, was 49.4%) and all 26 SRAM clock pins are behind a clock gate; in the partition 8,369 of 9,348 (89.5%).

## Status

The figures come from one `make signoff` run (`SIGNOFF_FLAGS=--record`) on a clean clone of commit e8d1c81 placed beside the project, with an empty `build/`, so that the lock was judged. Two departures: its revision B step stopped on a fault of the ECO script (a `bufinv` cell on an output was not counted as an inversion), which commit ab5e168 fixes; `make revb`, revision B's sign-off and the remaining own checks and hand-off views then ran on the same build at ab5e168 (run B8). `signoff run --release` was not run, because items stay open. The runs are T39 (top), P19 (partition) and B8 (revision B) in `runs/runs.csv`, and the run record *Power recovery* gives the trials.

| Configuration | Sign-off | Run |
|---|---|---|
| `acq_refine`, the partition | **SIGNOFF PASS** (27 checks, the lock judged) | P19 |
| `kimono_acq`, revision A | SIGNOFF FAIL: 28 passed; `rtl` and `electrical` open, listed in `signoff/pending` | T39 |
| `kimono_acq_revb`, revision B | SIGNOFF FAIL: 27 passed; `rtl`, `electrical` and `frozen` open, listed in `signoff/pending` | B8 |

Own checks of that build: floorplan and scan, scan shift of all 16 chains, clock trees flat, timing flat, last netlists, and the equivalence of both levels' last netlists to the RTL passed on revision A; on revision B, the ECO report (323 cells added and 33 moved, 356 of 1,200; clock tree the same, 865 tree cells and 591 leaves), equivalence and scan shift passed, and so did its clock trees flat (3.917 ns and 0.554 ns at ss), its timing flat with its 5.0 ns budgets and in shift mode, and the hand-off views of all three configurations.

### Open

- `kimono_acq:rtl` (and revision B's): the sign-off's RTL reader leaves the result link's entry array, now written on eight gated clocks, as a memory cell (`$mem_v2`) that no view maps, and stops before it compares. The last netlist is proved equal to the RTL by the project's equivalence check, which passed. A packed array, which the reader takes, gave the same netlist but for register names, yet a different placement, whose global route failed in the gap between `u_bst1` and `u_fft1` (run T40, commit 3842a81); there was no time left for another layout. The row starts with `tool:` only as far as the reader cannot read this legal RTL.
- `kimono_acq:electrical`: one repeater input (`rebuffer717/A`) reads 0.790 ns of slew at ss against 0.75 ns. The routed repair's own extraction reads it within its 0.5 ns aim, so no repair round touches it.
- The clock tree meets its limits flat with 0.086 ns of insertion (3.914 ns) and 0.048 ns of skew (0.552 ns) at ss, short of the aim of 0.1 ns on both. The tree builder now estimates on the kit's rules, and the balance step sizes up late branches.
- The partition's views are now written per corner on the kit's rules, but their insertion was not compared corner by corner with the flat check within 20 ps. At ss the slow view's clock-tree arcs give 2.03 to 2.26 ns at small input slews, the partition alone on the kit's rules reads 2.20 to 2.32 ns from its pin (balance step), and flat its registers lie at 3.52 to 3.65 ns.
- Three mutants survive at the top: two SRAM port gates' enables stuck at 1, which change only power (the gates' assertions and the clock gating unit bench catch them; the sign-off's prover could not model the design), and the peak tracker's unreachable case of 1.0. Two survive at the partition, as in 1.0. `tb/README.rst` gives the reasons.
- The new gates take `test_mode` as their test enable, like every gate of the design, so faults on their enables are not seen by scan (design review W6).
- The synthesized top grew to 29,001 cells (27,872 in 1.0).
- `kimono_acq_revb:frozen`: the ECO's repair rebuilt the cones of `u_result_link.count[1]` to `count[3]`, behind `result_ready`; revision B's netlist is proved equal to the RTL. Revision B's slack is thin: +0.039 ns at ss.
- Revision B is not in CI (time); `make signoff` runs it.
- SRAM power figures rest on the kit's typical-only views, which charge a deselected edge like an access: they are estimates.

### Release 1.0

Release 1.0 is the design, scripts and constraints of commit 95e0db3, signed off from a `make signoff` run of commit 061a557 (partition P18, top T30, revision B B7): `acq_refine`, `kimono_acq` and `kimono_acq_revb` gave SIGNOFF PASS, and `signoff run --release` passed on each; the hand-off step ran as `make handoff` at 95e0db3 on that build. It drew 305.1 mW on the workload. To build it, clone the repository beside the project, `git checkout 95e0db3`, link `build/` to an empty folder and run `SIGNOFF_FLAGS=--release make signoff`. Its limits did not yet hold the power goal, which the lock of release 1.1 adds, so the lock check of that commit fails against the present locked limits.

## Targets and results

Figures of the release 1.1 build (runs T39, P19, B8) unless marked; release 1.0's are in the git history of this file.

| Target (from the specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| workload power at tt (`power_mw`) | at most 255 mW | 248.8 mW (305.1 in 1.0) | 248.8 mW | sign-off power check |
| clk_core 100 MHz at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | setup slack ≥ 0 | partition +0.564 ns, top +0.269 ns | +0.039 ns | sign-off, every mode and corner |
| hold at ff and ss, 50 ps uncertainty | hold slack ≥ 0 | partition +0.109 ns, top +0.074 ns | +0.075 ns | sign-off |
| timing flat over both levels | setup and hold ≥ 0 | func: setup +0.269 ns at ss, hold +0.074 ns at ff; shift: +15.344 ns and +0.074 ns | func with its budgets: setup +0.039 ns at ss, hold +0.075 ns at ff; shift passes | `checks/flat_timing.sh` |
| insertion delay, skew, flat over both levels | ≤ 4.0 ns, ≤ 0.6 ns | 3.914 ns and 0.552 ns at ss; 1.427 ns and 0.188 ns at ff | 3.917 ns and 0.554 ns at ss; 1.428 ns and 0.188 ns at ff | `checks/clock_tree.sh` |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,915 | same RTL | bench run workload |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,090 at 80 taps | same RTL | bench run workload |
| scan | 16 chains, within 10% | 16 chains shift clean on the final netlists | shift clean | `checks/scan_shift` |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 323 added and 33 moved (356); clock tree the same (865 cells, 591 leaves) | ECO report |
| outline | 3:2 at 55%, frozen | 3,557.64 × 2,380.00 um die | same | sign-off goals |
| static IR drop | ≤ 3% per rail: 2% top, 1% partition | top 0.736%, partition as in 1.0 (0.0096%) | passes | sign-off ir |
| size | about 88,000 cells | 63,514 over both levels (29,001 top, 34,536 partition) | | sign-off size check |
| DRC, LVS, antennas | clean | clean at both levels | clean | sign-off |

## Building

You need the installed tools of this machine: Verilator, Yosys, OpenROAD and its flow scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the steps that each one runs. Every flow run uses 8 threads (`TOOL_THREADS` in `tools/flow.mk`), so that CI, `make signoff` and a hand build make the same layout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit checks with the FFT unit bench, the function sign-off of both levels (bench, coverage, mutants), the four-state simulation, both levels through routing and GDS, the floorplan check, the early sign-off, the flow gate and its bad case, the supply feed script's bad cases, the sign-off's slack check on the routed levels, the scan shift of every chain, the clock trees and timing flat across both levels, and equivalence; ends with a line `N passed, M failed` (39 minutes on this machine, in a rehearsal of commit a161ccd on a clean clone with an empty HOME: 22 passed, 0 failed). Revision B is not in it: it would take CI well past 45 minutes, and `make signoff` builds and judges it |
| `make signoff` | from an empty `build/`: both levels to GDS, the full sign-off of each, revision B and its full sign-off, the project's own checks on both revisions, and the hand-off views, ending with one verdict line per level and check; `SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off run |
| `make flow` | both levels from synthesis through routing and GDS into `build/flow/` |
| `make revb` | revision B from a copy of the routed top into `build/flow/kimono_acq_revb/`; `make eco-report ECO_REPORT_DEF_B=...`, `make equivalence-revb`, `make revb-scan-shift`, `make revb-clock-tree` and `make revb-timing` check it |
| `make handoff` | the hand-off views of both levels and both revisions (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and the sign-off's timing reports) into `build/handoff/`; see *Integration notes*, section *Hand-off views* |
| `make scan-shift`, `make clock-tree`, `make flat-timing` | the project's own checks on the routed levels, described in the document *Checks* in `checks/` |
| `make bench` | every testbench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is never committed. Make it a link to a folder with room for the flow's databases before you start.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the SRAMs and the clock gate cell |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | test cases, unit benches, four-state benches, the floorplan check, the flow gate and the CI steps |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `constraints/` | SDC of each level, mode and revision |
| `flow/` | floorplan, grid, placement, scan, clock balance, routed repair and revision B scripts, and the layout flow's settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration of each level and of revision B, with the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
