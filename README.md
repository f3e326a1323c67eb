# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank).

![Placed top level, run T12](doc/images/kimono_acq_placed.png)

The top level as placed in run T12: the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows, and every pin on the south edge.

## Status

The design is **not signed off**. Both levels are placed at full size and meet 100 MHz at placement. Clock trees, routing, GDS and the full sign-off run are the next stage and are open.

| Target (from the specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | slack ≥ 0 | top +0.321 ns, partition +0.643 ns at placement, ideal clocks | runs T12, P13 |
| hold (50 ps uncertainty) | slack ≥ 0 | top +0.272 ns, partition +0.379 ns at placement, ideal clocks, slow corner only | runs T12, P13 |
| clk_axi 50 MHz, scan shift 25 MHz | met | in the constraints; not yet timed after the clock tree | |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,919 | bench run workload |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,089 at 80 taps | bench run workload |
| FFT bank read to bank write | ≤ 7 cycles | 7 for every stage that reads the FFT banks; 9 for the first forward stage, which reads the burst banks through the averager | FFT unit test |
| insertion delay, skew | ≤ 4.0 ns, ≤ 0.6 ns | not measured yet | |
| scan | 16 chains, within 10% | 16 chains of 934 to 987 flops (5.7% apart) | runs T12, P13 |
| outline | 3:2 at 55% | 3,589.84 × 2,390.88 um core, 52.7% at placement | run T12 |
| SRAM area | 12 × 0.26 + 0.21 mm² | 12 × 0.285 + 0.191 = 3.605 mm² (the kit's LEF sizes) | |
| pins, layers | south edge in order; met1 to met4 | floorplan check passes 13 of 13 | runs T12, P13 |
| static IR drop | ≤ 3% per rail (2% top, 1% partition) | not measured yet | |
| size | about 88,000 cells | 61,491 synthesized (26,955 top, 34,536 partition) at 80 taps, the largest tap count accepted | runs T12, P13 |

Figures of runs T12 and P13 come from the flow at commit f98fc5d. The bench figures come from the sign-off function group (lock, design, bench, coverage and mutants pass at both levels) at commit 3b2281e.

### Closed

- Specification, interface document, design review and reference model, with generated test cases.
- Full-size RTL of both levels at TAPS = 80, with every SRAM behind its wrapper, clock gates and reset synchronizers.
- A self-checking top-level testbench of ten runs, written from the interface document, passing in Verilator and in the team simulator; coverage and mutants pass.
- Constraints by mode (functional and shift) for both levels; synthesis, floorplan, pins, power grid, taps, scan swap and stitching, placement and repair at full size; the early sign-off passes its checks at both levels.
- A four-state reset simulation of both levels and equivalence of each level's last netlist to its RTL.

### Open

- Clock trees, routing, GDS, flat timing, IR drop and the full sign-off of both levels.
- RTL freeze with the outline taken from the measured placed area.
- The first forward FFT stage takes 9 cycles from bank read to bank write against the 7 that the specification fixes, because the averager sits in front of its butterflies.
- The synthesized size is 61,491 cells against an estimate of about 88,000, at the largest tap count that the specification accepts.
- Two mutants survive in the function sign-off, both in logic that no input can reach: the peak tracker's test of the second candidate against the peak's neighbourhood (the two candidates of a cycle lie 512 phases apart, so whenever that test could matter the first candidate has already decided the outcome), and the register domain's reset of `axi_awready`, which the early fall of the ready has already cleared. The design is not changed to remove them.
- Revision B (the ECO) has not started.

## Building

You need the installed tools of this machine: Verilator, Yosys, OpenROAD and its flow scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the steps that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit checks, the function sign-off of both levels, the four-state simulation, both levels through placement, the floorplan check, the early sign-off and equivalence; ends with a line `N passed, M failed` |
| `make bench` | every testbench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow` | both levels from synthesis through placement into `build/flow/` |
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
