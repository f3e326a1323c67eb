# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank).

![Routed top level, run T18](doc/images/kimono_acq_routed.png)

The top level as routed in run T18: the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows, and every pin on the south edge.

## Status

The RTL is frozen, and both levels are routed on the frozen outline. The partition `acq_refine` gives **SIGNOFF PASS** (27 checks, run P17). The top `kimono_acq` gives **SIGNOFF PASS** (30 checks, run T18). Both levels are therefore signed off on this layout. Revision B, the ECO that moves the result link's pins and tightens the sample and result budgets to 5.0 ns, is built by `make revb` on the routed top (run B4, in the run record *Revision B*). It passes the ECO report (379 cells added or moved of 1,200, clock tree unchanged), equivalence and 28 checks of its full sign-off, DRC and every timing check among them, but is **not signed off**: LVS and the levels check found no sign-off of the partition's GDS in the same build, and its record row is missing (`signoff/pending`).

Runs P17 and T18 are the builds of this commit's layout files on 8 threads (the files of commit afa5bce; the later commits change the flow gate and documents only). `runs/runs.csv` lists every run, and the run records in `runs/` give the decisive ones.

| Target (from the specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_core 100 MHz at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | setup slack ≥ 0 | partition +0.564 ns, top +0.049 ns (sign-off, routed, every mode and corner); flat over both levels +0.175 ns | runs P17, T18 |
| hold at ff and ss, 50 ps uncertainty | hold slack ≥ 0 | partition +0.109 ns, top +0.087 ns (sign-off); flat +0.095 ns | runs P17, T18 |
| clk_axi 50 MHz, scan shift 25 MHz | met | in the sign-off's slack check above (functional and shift modes) | runs P17, T18 |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,915 | bench run workload, commit 419bf52 |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,090 at 80 taps | bench run workload, commit 419bf52 |
| FFT bank read to bank write | ≤ 7 cycles | 7 for every stage, the first forward stage included | FFT unit bench, commit 419bf52 |
| insertion delay, skew, flat over both levels | ≤ 4.0 ns, ≤ 0.6 ns | 3.561 ns and 0.499 ns at ss; 1.434 ns and 0.234 ns at ff | run T18, `checks/clock_tree.sh` |
| clock slew at the registers | ≤ 150 ps at tt (sign-off) | passes in every mode and corner | runs P17, T18 |
| scan | 16 chains, within 10% | 16 chains of 934 to 979 flops (4.8% apart) shift clean on the final netlists of both levels | run T18, `checks/scan_shift` |
| outline | 3:2 at 55% | 3,537.40 × 2,358.24 um core (55% of the placed area of runs P16 and T16); 54.3% on the frozen build | runs T16, T17 |
| area as placed | about 4.3 mm² | 4.53 mm²: 3.605 mm² of SRAM and 0.926 mm² of cells and taps of both levels | runs P17, T17 |
| pins, layers | south edge in order; met1 to met4 | floorplan check passes; sign-off routing passes on met1 to met4 | CI |
| static IR drop | ≤ 3% per rail: 2% top, 1% partition | top 0.83% (VDD) and 0.77% (VSS), fed at both ends of the met5 straps; partition 0.0096% and 0.0082% over its refine passes, fed where the top's straps cross its pins; 0.84% and 0.78% together | run P18 (revision A build) |
| coverage | lines and branches ≥ 90% | 99.6% of lines, 99.2% of branches | function sign-off, commit 419bf52 |
| size | about 88,000 cells | 62,264 synthesized (27,728 top, 34,536 partition) at 80 taps, the largest tap count accepted | runs T18, P17 |

### RTL freeze

The RTL is frozen at commit 419bf52, the FFT's 7-cycle first stage being the last change that the runs called for. The placed area of both levels together in runs P16 and T16, cells, taps and SRAMs, was 4.589 mm²; at 55% utilization that gives a 3:2 core of 3,537.40 × 2,358.24 um (7,690 sites by 867 rows), and the floorplan has moved to it. The frozen build placed 4.531 mm² on it, 54.3%. The specification's Floorplan section gives the breakdown.

### Closed

- Specification, interface document, integration notes, design review and reference model, with generated test cases.
- Full-size RTL of both levels at TAPS = 80, frozen; every SRAM behind its wrapper, clock gates and reset synchronizers.
- A self-checking top-level testbench of eleven runs, written from the interface document, passing in Verilator and in the team simulator, with assertions in the RTL on every clock gate and on the peak tracker; the FFT unit bench, which checks the 7-cycle limit and fails on the 9 cycles of the earlier RTL; coverage and mutants pass at both levels.
- Constraints by mode for both levels; synthesis, floorplan, pins, power grid, taps, scan, placement, clock trees, routing, routed repair and GDS at full size, on the frozen outline.
- Full sign-off of both levels: SIGNOFF PASS for the partition (run P17) and for the top (run T18), DRC, LVS, routing, antenna, IR drop, power, every timing check, gate simulation, equivalence, structure, crossings, coverage, mutants and levels included. Excerpts are in the run record *Full sign-off of both levels*.
- Clock trees within 4.0 ns and 0.6 ns flat over both levels, as the run record *Clock tree of the top* shows; scan shift of all 16 chains on the final netlists; flat timing of both levels in each mode at the slow and fast corners; four-state reset simulation and equivalence of each level's last netlist, all in CI.

### Open

- Five met4 straps of the top's grid under the code store end 1.34 um into a met5 strap, too little for a via, so the grid step leaves those five overlaps without one. The straps reach met5 at their other crossings, and the sign-off's grid and IR checks pass; the flow gate reports the overlaps without judging them. Keeping the straps 5.06 um from the code store (run T19) removed them, but the routed repair then failed on that layout.
- The specification's sections on bands, gaps, pins and crossings still give the coordinates of the earlier outline (runs T12 and P13); the arrangement is unchanged, and those figures have not been re-measured on the frozen outline.
- The synthesized size is 62,264 cells against an estimate of about 88,000, at the largest tap count that the specification accepts; the design is not padded.
- The partition's `chip_valid` input drives no logic, since its chip stream has no gaps by protocol; it is listed with that reason.
- Three mutants survive the function sign-off, and `tb/README.rst` gives each one's reason. At the partition (28 of 30 and 20 of 20 caught) they are an inverted test enable of one group's chain gate and an inverted reset term of the pass enable. Both only keep a chain clock running, which no pin shows. The clock gate assertions in the RTL fail on both, but the sign-off simulates its mutants without assertions. At the top (29 of 30 and 20 of 20 caught) the peak tracker's test of the second candidate against the peak's neighbourhood survives, since no input reaches it, and an assertion now checks that in every run. The register domain's lost reset of `axi_awready` is caught since the register-domain reset run offers its first transfer from edge 2 after the release.
- The butterfly's first forward stage does not saturate; that it cannot overflow rests on a bound (each averaged point is below 144 × 256 in each part), which the FFT unit bench's extreme case exercises but which is not proved.
- CI runs the flow on 4 threads and the figures above come from 8-thread builds, so CI's layout differs slightly from the one signed off; CI judges its own build by the sign-off's slack check and the own checks.
- The RTL has gained assertions since runs P17 and T18, with no change to its logic. The full sign-off of both levels has not been repeated on it, and the top's levels check asks for a whole run of the partition on the current RTL, so the partition must pass a whole sign-off again before the top. Only the function sign-off of both levels (design, bench, coverage and mutants) has run on it.
- Revision B (the ECO) has not started.
- Revision B's frozen configuration excepts `u_result_link.*` from the logic comparison, because the router's repair rebuilds some of the cones behind `result_ready` to meet 5.0 ns. Those cones rest on the equivalence checks, not on the frozen one.

`signoff/pending` lists every miss of the sign-off with its figure; at this commit it holds the three misses of revision B.

## Building

You need the installed tools of this machine: Verilator, Yosys, OpenROAD and its flow scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the steps that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit checks with the FFT unit bench, the function sign-off of both levels (bench, coverage, mutants), the four-state simulation, both levels through routing and GDS, the floorplan check, the early sign-off, the flow gate, the sign-off's slack check on the routed levels, the scan shift of every chain, the clock trees and timing flat across both levels, and equivalence; ends with a line `N passed, M failed` (about 30 minutes on this machine) |
| `make scan-shift`, `make clock-tree`, `make flat-timing` | the project's own checks on the routed levels, described in the document *Checks* in `checks/` |
| `make bench` | every testbench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow` | both levels from synthesis through routing and GDS into `build/flow/` |
| `make signoff` | the full sign-off of both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC and timing reports) into `build/handoff/`, from the routed build and the sign-off run; see *Integration notes*, section *Hand-off views* |
| `make revb` | revision B from the routed top into `build/flow/kimono_acq_revb/`; `make eco-report ECO_REPORT_DEF_B=...`, `make equivalence-revb`, `make revb-scan-shift`, `make revb-clock-tree` and `make revb-timing` check it |
| `make signoff` | the full sign-off of both levels, then revision B and its sign-off |

`build/` is never committed. Make it a link to a folder with room for the flow's databases before you start.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the SRAMs and the clock gate cell |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/` | test cases, unit benches, four-state benches, the floorplan check and the CI steps |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement and scan scripts and the layout flow's settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
