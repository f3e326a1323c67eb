# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank). Revision B is a top-level ECO of the routed revision A that moves the result link's 66 pins into the port slot beside the AXI4-Lite port and times the sample and result links at 5.0 ns.

![Routed top level, run T30](doc/images/kimono_acq_routed.png)

The top level as routed in run T30 (drawn by `make picture-routed-kimono_acq` and scaled down to 800 pixels): the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows, and every pin on the south edge.

## Status

The figures below come from one `make signoff` run on a clean clone of commit 061a557 with an empty `build/` and `SIGNOFF_FLAGS=--record` (the release build; of the later commits, 95e0db3 changes the hand-off step's merging of constraints, and the rest change documents and records only). That run built the partition (its layout of run P18), the top (run T30) and revision B (run B7) to GDS and judged each.

| Configuration | Sign-off | Run |
|---|---|---|
| `acq_refine`, the partition | **SIGNOFF PASS** (26 checks; 27 with `--release`, the record check included) | P18 |
| `kimono_acq`, revision A | **SIGNOFF PASS** (29 checks; 30 with `--release`) | T30 |
| `kimono_acq_revb`, revision B | **SIGNOFF PASS** (30 checks; 31 with `--release`), the frozen comparison with revision A included | B7 |

Every own check of that run passed on both revisions: the floorplan and scan check, the scan shift of all 16 chains on the final netlists, the clock trees and timing flat across both levels, equivalence of each level's last netlist and of revision B's final netlist to the RTL, and revision B's ECO report (401 cells added or moved of 1,200, the clock tree the same in both revisions). Its last step, the hand-off views, failed: revision B's functional constraints read revision A's from their own folder, and the merged copy in the hand-off folder could not. Commit 95e0db3 writes the sourced file in place, and `make handoff` on the same build then wrote the views of all three configurations (61 files each, with their checksums). The run record *Full sign-off of both levels* gives the excerpts.

### Release 1.0

Release 1.0 is the design, scripts and constraints of commit 95e0db3; the commits after it add only the records and documents of the release. Its layouts are those of the release build above, since 95e0db3 changes only the hand-off step's merging of constraints. On that build, with the figures that the run recorded in `runs/signoff.csv`, `signoff run --release` passed on each configuration: `acq_refine` SIGNOFF PASS (27 checks), `kimono_acq` SIGNOFF PASS (30), `kimono_acq_revb` SIGNOFF PASS (31). `signoff/pending` is empty. The lock check is not applicable in a clone without the locked limits beside it; `signoff lock` passes in the working tree. The one departure from a single clean run is the hand-off step, which ran as `make handoff` at commit 95e0db3 on the build of commit 061a557.

### Closed

- Specification, interface document, integration notes, design review and reference model; full-size RTL of both levels at TAPS = 80, frozen; the self-checking testbench with assertions on every clock gate, the peak tracker and the butterfly's stage widths (whose bound the specification derives).
- Every flow run on 8 threads, so CI and `make signoff` build the same layout; `make signoff` builds both levels and revision B from an empty `build/` and judges them.
- The top's grid gives every met4 and met5 overlap its via, and the flow gate fails on one without (its bad case shows it).
- The top's timing is no longer fragile: synthesis counts on-chip variation, and the routed repair extracts with the kit's rules and keeps margins (run record *Top grid under the code store, and the top's routed timing*).
- The top's clock tree within 4.0 ns and 0.6 ns flat over both levels (run T30).
- The partition's static drop fed where the top's straps cross its pins, over its refine passes; both levels' drops summed in the specification.
- Revision B by ECO on a copy of the routed top, within its limits, with its report, clock-tree comparison and own checks; the hand-off views of both levels and both revisions by `make handoff`.

### Open

- The top's clock tree meets its limits only because the routed top is balanced again on the sign-off's extraction (`flow/clock_balance.tcl`, four delay cells in run T30). The tree builder still balances by the platform's wire values, which the kit's rules read 0.3 to 0.4 ns slower on long branches; built so, the tree missed the skew limit (0.874 ns in run T28). The insertion delay keeps 20 ps of its 4.0 ns limit, set by an FFT bank SRAM's clock pin. The run record *Clock tree of the top* gives the trials.
- Margins are thin: the top's hold slack is +0.050 ns at ff (flat +0.050 ns) and revision B's +0.048 ns.
- The partition's timing views are written one corner a session from the flow's own extraction (the platform's rules), so the top's flow and sign-off see the partition's tree about 0.2 ns faster than the kit's rules read it. The flat checks (`make clock-tree`, `make flat-timing`) use both levels' sign-off parasitics and pass.
- The synthesized size is 62,408 cells against an estimate of about 88,000, at the largest tap count that the specification accepts; the design is not padded.
- The partition's `chip_valid` input drives no logic, since its chip stream has no gaps by protocol; it is listed with that reason.
- Three mutants survive the function sign-off, and `tb/README.rst` gives each one's reason. At the partition (28 of 30 and 20 of 20 caught) they are an inverted test enable of one group's chain gate and an inverted reset term of the pass enable; both only keep a chain clock running, which no pin shows, and the clock gate assertions in the RTL fail on both, but the sign-off simulates its mutants without assertions. At the top (29 of 30 and 20 of 20 caught) the peak tracker's test of the second candidate against the peak's neighbourhood survives, since no input reaches it, and an assertion checks that in every run.
- Revision B is not in CI: it would take CI past 45 minutes. `make signoff` builds it, signs it off and runs its own checks.
- Revision B's frozen configuration excepts `u_result_link.*` from the logic comparison, because the router's repair rebuilds some of the cones behind `result_ready`; those cones rest on the equivalence checks.

## Targets and results

Each figure names the run that made it; all are from the release build of commit 061a557 unless marked.

| Target (from the specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| clk_core 100 MHz at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | setup slack ≥ 0 | partition +0.564 ns, top +0.247 ns (sign-off, every mode and corner) | +0.237 ns (sign-off, every mode and corner) | runs P18, T30, B7 |
| hold at ff and ss, 50 ps uncertainty | hold slack ≥ 0 | partition +0.109 ns, top +0.050 ns | +0.048 ns | runs P18, T30, B7 |
| timing flat over both levels | setup and hold ≥ 0 | func: setup +0.247 ns at ss, hold +0.050 ns at ff; shift: +15.997 ns and +0.050 ns | func with its budgets: setup +0.237 ns at ss, hold +0.051 ns at ff; shift passes | `checks/flat_timing.sh`, runs T30, B7 |
| sample and result budgets | 4.0 ns (A), 5.0 ns (B) | met | met: result outputs +0.653 ns, `result_ready` +0.817 ns, sample inputs +2.016 ns in the router; sign-off slack passes | runs T30, B7 |
| insertion delay, skew, flat over both levels | ≤ 4.0 ns, ≤ 0.6 ns | 3.980 ns and 0.456 ns at ss; 1.465 ns and 0.185 ns at ff | 3.984 ns and 0.457 ns at ss; 1.466 ns and 0.185 ns at ff | `checks/clock_tree.sh`, runs T30, B7 |
| clock slew at the registers | ≤ 150 ps at tt | passes in every mode and corner | passes | sign-off clocks check |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,915 | same RTL | bench run workload |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,090 at 80 taps | same RTL | bench run workload |
| FFT bank read to bank write | ≤ 7 cycles | 7 for every stage | same RTL | FFT unit bench |
| scan | 16 chains, within 10% | 16 chains of 934 to 979 flops (4.8% apart) shift clean on the final netlists | same 16 chains shift clean | `checks/scan_shift`, runs T30, B7 |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 358 added and 43 moved (401); 203 removed and 80 resized; 421 tree cells and 299 leaves the same in both revisions; leaves within 2.71 fF | ECO report, run B7 |
| outline | 3:2 at 55%, frozen | 3,557.64 × 2,380.00 um die, 3,537.40 × 2,358.24 um core | same | sign-off goals |
| static IR drop | ≤ 3% per rail: 2% top, 1% partition | top 0.835% (VDD) and 0.777% (VSS); partition 0.0096% and 0.0082% over its refine passes, fed where the top's straps cross its pins; 0.845% and 0.786% together | top 0.835% and 0.777%; with the partition 0.845% and 0.786% | runs P18, T30, B7 |
| power on the workload (tt) | reported | top 305.1 mW with every SRAM, partition 70.96 mW over its refine passes | 305.1 mW | sign-off power check |
| coverage | lines and branches ≥ 90% | top 99.6% of lines and 99.2% of branches, partition 100% of both | same RTL | sign-off coverage check |
| size | about 88,000 cells | 62,408 synthesized (27,872 top, 34,536 partition) at 80 taps, the largest tap count accepted | +155 net (358 added, 203 removed) | sign-off size check |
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
