# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank).

![Routed top level, CI build at commit af26c46](doc/images/kimono_acq_routed.png)

The top level as routed: the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows, and every pin on the south edge.

## Status

The design is **not signed off**. Both levels are routed at full size with no router DRC violation and a GDS each. The partition `acq_refine` gives **SIGNOFF PASS** (28 checks, run P16 with the RTL of this commit). The top's full sign-off has not been run on the current layout, and its clock insertion delay misses the specification's limit.

| Target (from the specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_core 100 MHz at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | setup slack ≥ 0 | partition +0.775 ns, top +0.193 ns (sign-off, routed, every mode and corner) | runs P16, T16 |
| hold at ff and ss, 50 ps uncertainty | hold slack ≥ 0 | partition +0.101 ns, top +0.062 ns (sign-off, routed) | runs P16, T16 |
| clk_axi 50 MHz, scan shift 25 MHz | met | in the sign-off's slack check above (functional and shift modes) | runs P16, T16 |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,919 | bench run workload |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,090 at 80 taps | bench run workload |
| FFT bank read to bank write | ≤ 7 cycles | 7 for every stage that reads the FFT banks; **9** for the first forward stage, which reads the burst banks through the averager | FFT unit test |
| insertion delay, skew | ≤ 4.0 ns, ≤ 0.6 ns | **about 5.0 ns**, 0.55 to 0.63 ns at ss (1.6 to 2.0 ns at ff) | run T15, `checks/clock_tree.sh` |
| scan | 16 chains, within 10% | 16 chains of 934 to 987 flops (5.7% apart); the partition's 10 chains shift clean | runs T12, P13, `checks/scan_shift` |
| outline | 3:2 at 55% | 3,589.84 × 2,390.88 um core, 52.7% at placement | run T12 |
| area as placed | about 4.3 mm² | 4.58 mm²: 3.605 mm² of SRAM and 0.97 mm² of cells and taps of both levels | runs P16, T16 |
| pins, layers | south edge in order; met1 to met4 | floorplan check passes 13 of 13; sign-off routing passes on met1 to met4 | CI |
| static IR drop | ≤ 2% top, ≤ 1% partition | top 0.83%, partition 0.01% | runs T14, P16 |
| size | about 88,000 cells | 61,872 synthesized (27,336 top, 34,536 partition) at 80 taps, the largest tap count accepted | runs T16, P16 |

Runs P16 and T16 are the CI build of both levels at commit af26c46, taken through the full sign-off (partition) and the sign-off's slack check (top). The bench figures come from the function sign-off at the same commit. `runs/runs.csv` lists every run.

### Closed

- Specification, interface document, integration notes, design review and reference model, with generated test cases.
- Full-size RTL of both levels at TAPS = 80, with every SRAM behind its wrapper, clock gates and reset synchronizers.
- A self-checking top-level testbench of eleven runs, written from the interface document, passing in Verilator and in the team simulator; coverage and mutants pass at both levels.
- Constraints by mode for both levels; synthesis, floorplan, pins, power grid, taps, scan, placement, clock trees, routing, routed repair and GDS at full size.
- The partition's full sign-off gives SIGNOFF PASS: DRC, LVS, routing, antenna, IR drop, power, every timing check, gate simulation, equivalence, structure, crossings, coverage, mutants and the run record (run P16, excerpt in `runs/ci_build.rst`).
- Four-state reset simulation, equivalence of each level's routed netlist to its RTL, the floorplan and scan check, the scan shift simulation of the partition, flat timing and clock tree measurement across both levels.

### Open

- Clock insertion delay of about 5.0 ns against 4.0 ns at the slow corner: the top's gated trees are 4.4 to 5.1 ns deep. This needs a planned trunk and fewer levels of gating.
- The top's full sign-off on the current layout, the flat timing on the final parasitics, and the scan shift simulation of the stitched top.
- RTL freeze, with the outline moved to 55% of the measured placed area.
- The first forward FFT stage takes 9 cycles from bank read to bank write against the 7 that the specification fixes.
- The synthesized size is 61,872 cells against an estimate of about 88,000, at the largest tap count that the specification accepts; the design is not padded.
- The partition's `chip_valid` input drives no logic, since its chip stream has no gaps by protocol; it is listed with that reason.
- Two mutants survive at the top, both in logic that no input can reach: the peak tracker's test of the second candidate against the peak's neighbourhood (the two candidates of a cycle lie 512 phases apart), and the register domain's reset of `axi_awready`, which the early fall of the ready has already cleared. Two survive at the partition: an inverted clock gate test enable, which only keeps a gate open, and an inverted reset term of a group's clock enable.
- Revision B (the ECO) has not started.

`signoff/pending` lists every miss with its figure.

## Building

You need the installed tools of this machine: Verilator, Yosys, OpenROAD and its flow scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the steps that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit checks, the function sign-off of both levels, the four-state simulation, both levels through routing and GDS, the floorplan check, the early sign-off, the flow gate, the sign-off's slack check on the routed levels and equivalence; ends with a line `N passed, M failed` (about 50 minutes) |
| `make bench` | every testbench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow` | both levels from synthesis through routing and GDS into `build/flow/` |
| `make signoff` | the full sign-off of both levels |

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
