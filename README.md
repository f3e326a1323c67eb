# Kimono-ACQ

Kimono-ACQ is the BOC snapshot acquisition engine of a GNSS tracker chip. It stores a 0.4 ms burst of 2-bit complex samples taken at 40.92 Msps, searches it for a BOC(10,5) signal over code phase and Doppler with an FFT correlator on each sideband, and refines the best candidate to 1/8 chip with a bank of 80 taps. It is a sky130hd block at 100 MHz with 13 SRAM macros, built as a top level (`kimono_acq`) and one hardened partition (`acq_refine`, the refine bank). Revision B is a top-level ECO of the routed revision A that moves the result link's 66 pins into the port slot beside the AXI4-Lite port and times the sample and result links at 5.0 ns. Since release 1.1 every SRAM port and every result link entry is clocked only in the cycles that use it. Release 1.4 is the current release: commit 598a424, built from a clean clone by the steps of `make signoff` with `SIGNOFF_FLAGS=--release` (runs P26, T85, B18 and C73). It keeps the RTL of release 1.3 and mends the layout that 1.3 made worse: the top's placement no longer overflows channel 1, the clock balance works again, and the flat checks read the partition's boundary right. The partition and revisions A and B give SIGNOFF PASS with the lock judged. Open (see *Open in release 1.4*): the flat clock tree at ss misses its insertion limit (4.154 ns in revision A against 4.0 ns, its skew within the limit), and revision C has no clean layout on the new base. Release 1.3 (commit ae41370) mended the register file; release 1.2 (commit db25f0d) added spare cells, the metal revision field and revision C.

![Routed top level, release 1.4](doc/images/kimono_acq_routed.png)

The top level as routed in the release 1.4 build (run T85, drawn by `make picture-routed-kimono_acq` and scaled down to 800 pixels): the partition across the north edge with the code store beside it, the replica and combiner banks, the FFT banks and the burst banks in three rows of four, the logic in the two channels between the rows and in the west strip, and every pin on the south edge.

## Release 1.4: the layout of release 1.3 mended

Release 1.3 laid the top out again for its register file repair, and four figures came out worse than release 1.2 had them: the flat clock skew, revision B's insertion, the partition's views against the flat clock check, and the time of CI. Release 1.4 mends their causes in the top's layout scripts and in one own check, and keeps the RTL of release 1.3 (commit fcc4410) and the partition's layout. Its design, scripts and constraints are those of commit 598a424 (the flow's inputs are those of commit eb76e49; 598a424 adds the sign-off record of the new layouts).

What changed:

- **Placement.** Channel 1 overflowed because its cells were packed too closely, not because of traffic through it: global routing ran at up to 140% there, detailed routing took 22 minutes, a dozen nets detoured millimetres round the channel, and the routed repair took about an hour. Global placement now pads every cell of the top by two sites on each side (`flow/kimono_acq/config.mk`): the peak is 129%, detailed routing takes about a minute, and the routed repair meets every limit in its first round. Three sites routed in seconds and met the clock limits, but their extra wire drew 257.8 mW on the workload, over the goal of 255 mW (run record *Release 1.4 work*).
- **Clock balance.** The balance step had planned no delay cell since release 1.2, because a delay cell inserted in the timer took the extracted wire off the net that it split and read about 0 ns. It now reads a cell's delay across the cell, also tries each weaker size of an early branch's own cell (the partition's clock pin wants tens of ps, and no clock buffer adds less than 0.3 ns at ss), and keeps every resized or added cell within 0.40 ns of slew at the clock pins that it drives. The plan goes into the clock tree stage's database, and the top is routed again from there (`flow/clock_plan.tcl`, `make balance-kimono_acq`): applied on the routed top, the incremental reroute sent a leaf net 1.3 mm round a bank and its registers came 0.6 ns late.
- **Flat checks.** The merge of the nets that cross the partition's boundary put a coupling capacitance listed with the neighbouring net's node first on that node, where the timer dropped it. On the 1.3 layout the net into the partition's clock pin lost 6 fF of 44 fF, and the flat check read the partition's registers 21 ps early, which was the whole gap that `make view-insertion` reported: the views were right. Every capacitance is now grounded on the net's own node, and `make stitch-case` checks the merge on a small net (`checks/README.rst`).
- **CI.** The checks that need only the sources run beside the flows, and each level's own checks beside the other's steps. The top's flow takes about 13 minutes instead of about 95, and CI now also runs `make view-insertion` and `make stitch-case`.

The build of release 1.4 ran on a clean clone of the project placed beside it, with an empty `build/`, at commit eb76e49 for the flows and at 598a424 for the sign-off runs (run record *Release 1.4 work*, section *Release build*). It ran the steps of `make signoff` with `SIGNOFF_FLAGS=--release`, some of them side by side. `make signoff` runs the same steps one after the other:

    git clone <this repository> kimono-1.4 && cd kimono-1.4 && git checkout 598a424
    ln -s /var/cache/SOME_EMPTY_FOLDER build
    SIGNOFF_FLAGS=--release make signoff

| Configuration | Sign-off (`--release`, the lock judged) | Run |
|---|---|---|
| `acq_refine`, the partition | **SIGNOFF PASS** (28 checks) | P26 (same sources and figures as P25) |
| `kimono_acq`, revision A | **SIGNOFF PASS** (31 checks) | T85 (equal to T82) |
| `kimono_acq_revb`, revision B | **SIGNOFF PASS** (32 checks) | B18 |
| `kimono_acq_revc`, revision C | not run: its metal-only route left 1 router marker and 8 antenna violations on the nets that it routes after four rounds, so it has no layout | C73 |

Own checks of that build:

| Own check | Result |
|---|---|
| register file bench, TAPS 80 and 8 (revisions A and C) | pass |
| floorplan and scan; scan shift of all 16 chains (revisions A and B) | pass |
| the flat checks' boundary merge on its cases | pass |
| last netlists; equivalence of both levels' and revision B's final netlists to their RTL | pass |
| revision B's ECO report | pass: 285 added, 37 moved (322 of 1,200), clock tree the same (1,104 cells, 839 leaves) |
| revision C's mutants (11 of 11 caught) | pass |
| timing flat over both levels, functional and shift mode (revisions A and B) | pass: setup +0.343 ns at ss, hold +0.075 ns at ff |
| clock trees flat (revisions A and B) | **fail on the insertion limit alone** (listed in `signoff/pending`): 4.154/0.515 and 4.165/0.515 ns at ss |
| partition views against flat, and its bad case | pass: 0 ps at ss, tt and ff; bad case rejected |
| hand-off views | written for the partition and revisions A and B, 61 files each; the step then stops at revision C, which has no layout |
| revision C's equivalence and scan shift | fail: no layout |

Figures of the release build (sign-off unless marked):

| Target (from the specification) | Limit or aim | Revision A | Revision B | Release 1.3 (A) |
|---|---|---|---|---|
| setup slack at ss, every mode and corner | ≥ 0 | partition +0.554 ns, top +0.343 ns | +0.343 ns | +0.554 ns, +0.312 ns |
| hold slack at ff and ss | ≥ 0 | partition +0.082 ns, top +0.075 ns | +0.075 ns | +0.082 ns, +0.064 ns |
| workload power at tt (`power_mw`) | at most 255 mW | 254.73 mW, of which the partition 71.77 | 254.79 mW | 250.29 mW |
| slew and load (sign-off's electrical check) | Liberty and 0.75 ns | pass | pass | pass |
| insertion and skew flat over both levels at ss (`checks/clock_tree.sh`) | ≤ 4.0 ns (aim 3.90), ≤ 0.6 ns (aim 0.50) | **4.154 ns**, 0.515 ns | **4.165 ns**, 0.515 ns | 4.187 ns, 0.628 ns (B: 4.219, 0.629) |
| the same at ff | | 1.572 ns, 0.202 ns | 1.577 ns, 0.202 ns | 1.568 ns, 0.219 ns |
| partition views against flat (`make view-insertion`) | within 20 ps at every corner | 0 ps at ss, tt and ff | | +21 ps at ss, read by the faulty merge |
| timing flat over both levels | setup and hold ≥ 0 | setup +0.343 ns at ss, hold +0.075 ns at ff; shift mode met | the same, with its 5.0 ns budgets | +0.312 ns, +0.064 ns |
| offset of `clk_axi`'s pin from `clk_core`'s that the crossings tolerate (`make clock-offset`) | for the chip | later by 1.081 ns at ss, 0.324 ns at ff; earlier by 0.905 ns at ss, 0.231 ns at ff | later by 1.091 ns, 0.328 ns; earlier by 0.894 ns, 0.225 ns | later 0.937 and 0.279 ns, earlier 1.269 and 0.315 ns (B) |
| static IR drop | ≤ 2% top, 1% partition | 0.668% (12.0 mV) | 0.668% | 0.722% in release 1.2 |
| DRC, LVS, antennas | clean | clean at both levels | clean | clean |
| equivalence of the final netlist to the RTL | proved | proved at both levels (the equivalence checker) | proved | proved |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 285 added, 37 moved; clock tree kept | 412 added, 44 moved |
| routed wire of the top (sign-off) | | 4.85 m | 4.96 m | 4.44 m |
| top's flow after synthesis | | about 13 minutes | | about 95 minutes |
| size | about 88,000 cells | 27,793 synthesized at the top, 34,536 in the partition (62,329) | | the same |

CI: a rehearsal of commit 466037c on a clean clone (system PATH, empty HOME), alone on the machine, ran to its end in 19 minutes: 24 passed, 0 failed, 1 failed and listed (the flat clock tree's insertion); the top's flow took 10 minutes of it. A rehearsal of commit eb76e49, beside the release build's flows, took 23 minutes with the same result. Release 1.2's rehearsals took 49 minutes alone and 59 minutes beside other runs, and the aim is 30 minutes.

### Open in release 1.4

- **Flat clock tree insertion** (`clock-tree` in `signoff/pending`): over both levels at ss the insertion reads 4.154 ns in revision A and 4.165 ns in revision B against 4.0 ns; the skew, 0.515 ns, is within its limit. The latest registers are `u_cmb0`'s SRAM address registers, whose branch the balance step sized up until no stronger cell helped. A placement padded by three sites met both limits (3.997 and 0.564 ns, run T80) but drew 257.8 mW on the workload, over the power goal. The integration notes give the delivered figures for the chip's clock budget.
- **Power margin**: the workload draws 254.73 mW (revision B 254.79 mW) against the goal of 255 mW, 0.27 mW within it; the router's power recovery resized no cell (runs T83, T84).
- **Revision C** (`revision-c`): on this base its metal-only route leaves 1 router marker and 8 antenna violations on the nets that it routes after four rounds, so it has no layout, and its sign-off, own checks and hand-off views are missing (run C73). On release 1.3's base it routed clean and failed electrical.
- Older items: the SRAMs' power figures are estimates from typical-only views; two mutants survive at the top and two at the partition (`tb/README.rst`); the clock gates take `test_mode` as their test enable (W6); CI leaves out revisions B and C.
- Scripts of ECOs and metal changes: the routed repair's detour step, revision B's ECO and revision C's stage all ran on the new layout, so none became unneeded.

## Release 1.3: register file fixes

Release 1.3 mends three faults of the register file and restores seven unit assertions, and lays the top out again on that RTL. Its design, scripts and constraints are those of commit ae41370 (RTL freeze fcc4410). The partition's RTL and layout are unchanged from release 1.2.

What changed:

- **Arbitration.** Of a read and a write that both wait, the AXI4-Lite slave serves the one that began to wait first, and of two that began at the same edge, the read (interface document, section *AXI4-Lite register file*). A stream of pipelined reads used to hold a waiting write off until the last read; a waiting write now waits for at most the read that is being served.
- **DONE across a core reset.** The core's completion flag is a register that only the register domain's reset clears, and the register file no longer masks it with the core's reset. A command that completed before the core domain's edge 4 sets DONE, and a core reset alone never does, in every phase of the two clocks and in revisions A, B and C (section *Commands*; design review C12). Revision C's patch and mapping drop the same mask.
- **Unit assertions.** The seven internal assertions of the refine feed, the combiner, the peak tracker, the result link and the sequencer are back, each held off by a simulation-only flag until its unit's reset has been seen. `make assertion-faults` shows each one firing on a fault of its own.
- **Tests.** The register file bench (`tests/regfile/`, `make regfile-bench`, `make regfile-bench-revc`) runs pipelined reads beside a waiting write and the reverse, the arbitration order, CAPTURE and REFINE completions with a core reset's edge 4 at every spacing from 1 to 8 edges after, and one-edge reset pulses after odd and even numbers of completions, at TAPS 80 and 8, on revisions A and C. Five of its eight tests fail on the RTL of release 1.2; all pass now.
- **Layout.** The new netlist moved the top's placement, and global routing sent twelve nets millimetres round channel 1 (run T66: setup -0.62 ns after the routed repair, four router markers). The first round of the top's routed repair now routes such detours again before it measures anything (`flow/eco.tcl`; specification, section *Floorplan*; run record *Release 1.3 work*). Revision C's stage counts only antenna violations on the nets that it routes, because one net into the partition, which revisions A and B carry unchanged, breaks the flow's antenna estimate (not the sign-off's).
- **Documents.** Edges of the write effect, of CAPTURE's first word and completion and of a CODE command's pointer, the undefined burst store after a core reset, the RUNNER record of no runner-up, the combiner's order of equal metrics, and the integration notes' clock figures (the block's delivered insertion and skew, and the offset between the clock pins that its crossings tolerate, from `make clock-offset`).

The build of release 1.3 ran on a clean clone of the project placed beside it, with an empty `build/`, at commit ae41370 (the flow's inputs are those of commit 11c4073; later commits change records, documents, the flow gate, `make clock-offset` and revision C's stage check, which its own build used). It ran the steps of `make signoff` with `SIGNOFF_FLAGS=--release`: both levels and revisions B and C through their flows, then the sign-off of the three top-level configurations side by side, and the project's own checks, some of them beside the sign-off runs (run record *Release 1.3 work*, section *Release build*). `make signoff` runs the same steps one after the other:

    git clone <this repository> kimono-1.3 && cd kimono-1.3 && git checkout ae41370
    ln -s /var/cache/SOME_EMPTY_FOLDER build
    SIGNOFF_FLAGS=--release make signoff

| Configuration | Sign-off (`--release`, the lock judged) | Run |
|---|---|---|
| `acq_refine`, the partition | **SIGNOFF PASS** (28 checks) | P25 (same sources and figures as P24) |
| `kimono_acq`, revision A | **SIGNOFF PASS** (31 checks) | T69 (equal to T67) |
| `kimono_acq_revb`, revision B | **SIGNOFF PASS** (32 checks) | B17 (equal to B16) |
| `kimono_acq_revc`, revision C | SIGNOFF FAIL: electrical (80 slew pins at ss up to 1.99 ns, 5 load pins), and record (no row for revision C yet); the other 30 checks pass | C72 (equal to C71) |

Own checks of that build:

| Own check | Result |
|---|---|
| register file bench, TAPS 80 and 8 (revisions A and C) | pass |
| floorplan and scan, scan shift of all 16 chains (revisions A, B, C) | pass |
| last netlists; equivalence of both levels' and revisions B's and C's final netlists to their RTL | pass |
| revision B's ECO report | pass: 412 added, 44 moved (456 of 1,200), clock tree the same (608 cells, 447 leaves) |
| revision C's mutants (11 of 11 caught) | pass |
| timing flat over both levels, functional and shift mode (revisions A, B, C) | pass: setup +0.312 ns at ss, hold +0.064 ns at ff |
| clock trees flat (revisions A, B, C) | **fail** (listed in `signoff/pending`): 4.187/0.628, 4.219/0.629 and 4.223/0.632 ns at ss |
| partition views against flat, and its bad case | **fail** at ss by 1 ps (listed), bad case rejected |
| hand-off views | written for the partition and revisions A, B and C, 61 files each (revision C's with its FAIL verdict) |

Figures of the release build (sign-off unless marked):

| Target (from the specification) | Limit or aim | Revision A | Revision B | Revision C | Release 1.2 (A) |
|---|---|---|---|---|---|
| setup slack at ss, every mode and corner | ≥ 0 | partition +0.554 ns, top +0.312 ns | +0.312 ns | +0.312 ns | +0.554 ns, +0.106 ns |
| hold slack at ff and ss | ≥ 0 | partition +0.082 ns, top +0.064 ns | +0.064 ns | +0.064 ns | +0.082 ns, +0.074 ns |
| workload power at tt (`power_mw`) | at most 255 mW | 250.29 mW, of which the partition 71.77 | 250.32 mW | 250.35 mW | 249.03 mW |
| slew and load (sign-off's electrical check) | Liberty and 0.75 ns | pass | pass | **80 slew pins up to 1.99 ns, 5 load pins** | pass |
| insertion and skew flat over both levels at ss (`checks/clock_tree.sh`) | ≤ 4.0 ns (aim 3.90), ≤ 0.6 ns (aim 0.50) | **4.187 ns**, **0.628 ns** | **4.219 ns**, **0.629 ns** | **4.223 ns**, **0.632 ns** | 4.187 ns, 0.572 ns |
| partition views against flat (`make view-insertion`) | within 20 ps at every corner | **+21 ps at ss**, +12 ps at tt, +7 ps at ff | | | 0 ps |
| timing flat over both levels | setup and hold ≥ 0 | setup +0.312 ns at ss, hold +0.064 ns at ff; shift mode met | setup +0.312 ns at ss, hold +0.064 ns at ff, with its 5.0 ns budgets; shift mode met | setup +0.312 ns, hold +0.064 ns; shift mode met | +0.106 ns, +0.074 ns |
| offset of `clk_axi`'s pin from `clk_core`'s that the crossings tolerate (`make clock-offset`) | for the chip | later by 0.937 ns at ss, 0.279 ns at ff; earlier by 1.307 ns at ss, 0.332 ns at ff | later by 0.973 ns at ss, 0.295 ns at ff; earlier by 1.269 ns at ss, 0.315 ns at ff | | not measured |
| DRC, LVS, antennas | clean | clean at both levels | clean | clean | clean |
| equivalence of the final netlist to the RTL | proved | proved at both levels (the equivalence checker) | proved | proved | proved |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 412 added, 44 moved; clock tree kept | metal only, 0 router markers | 381 added, 36 moved |
| size | about 88,000 cells | 27,793 synthesized at the top, 34,536 in the partition (62,329) | | | 62,225 |

### Open in release 1.3

- **Flat clock tree** (`clock-tree` in `signoff/pending`): over both levels at ss the insertion reads 4.187 ns against 4.0 ns and the skew now 0.628 ns against 0.6 ns (release 1.2: 4.187 and 0.572 ns). The balance step still plans no delay cell on the spared base. The integration notes give the delivered figures for the chip's clock budget.
- **Revision C** (`revision-c`): it now routes clean on the new base with every other wire held (0 router markers, 0 antenna violations on the nets that it routes, run C72) and passes 30 of its 32 sign-off checks, but its new nets are driven by single spare gates over long routes: 80 pins over 0.75 ns of slew at ss (worst 1.99 ns at `spare_c041_nand2_0/B`) and 5 over their load limit (`u_axi_regs.araddr_pin[2]` at 131 fF against 102.5). The record check has no row for it until it passes. Its hand-off views are written (61 files, marked with its FAIL verdict).
- **Partition views against flat** (`view-insertion`): at ss the partition's slow view puts its registers 21 ps later than the flat check, 1 ps over the 20 ps tolerance (tt and ff are within it). The partition and its views are release 1.2's, and only the top's route of the clock to the partition's pin changed; the cause was not read further.
- **Flow gate antenna estimate**: the flow's antenna check counts one net into the partition's input `word[1]` with the abstract's stand-in gate area and reads a side-area ratio of 452 against 400; no repair reaches it, and the sign-off's antenna check of the merged GDS passes. The flow gate lists it in `tests/flow_gate_pending`.
- CI: a rehearsal of commit ae3365c on a clean clone (system PATH, empty HOME) failed its unit step, because the clock gating unit bench pushes into the full result link on purpose and the restored link assertion fires there; the bench now requires exactly those firings (commit 2ddec62). The rehearsal's later steps passed up to the partition's flow; its top flow was still in the routed repair (after 65 minutes, beside other runs) when this release was recorded, so the top's CI steps were not rehearsed on it. Run on the release build's layout, which the CI flow repeats, the flow gates and their bad cases, the early sign-off, the sign-off timing of both levels, the scan shift, the flat timing, the last netlists and the equivalence of both levels passed, and the flat clock tree failed and is listed. The top's flow now routes the detours again in the repair's first round, so the top's routed repair takes about 40 minutes and CI is expected to take about 1 h 45 min, well past the 50 to 60 minutes of release 1.2 and its aim of 30 minutes.
- Older items: the SRAMs' power figures are estimates from typical-only views; two mutants survive at the top and two at the partition (`tb/README.rst`); the clock gates take `test_mode` as their test enable (W6); CI leaves out revisions B and C.

## Release 1.2: spare cells, a metal revision field and revision C

Release 1.2 makes the block ready for a late change in new metal and via masks only. Its design, scripts and constraints are those of commit db25f0d. `make signoff` with `SIGNOFF_FLAGS=--release`, run on a clean clone of that commit placed beside the project with an empty `build/`, gave SIGNOFF PASS for `acq_refine`, `kimono_acq` and `kimono_acq_revb` with the lock judged (runs P24, T65 and B15; the layouts equal those of runs P23, T55s and B13 byte for byte). Two parts of the job stay open and are listed in `signoff/pending`: the flat clock tree over both levels misses its insertion limit, so the own check `clock-tree` fails, and revision C has no clean layout on this base, so its flow and its own checks fail (run C70). The RTL freeze of 1.2 is commit 39d5379, which joined the spare script, the revision field and the views. Build it so:

    git clone <this repository> kimono-1.2 && cd kimono-1.2 && git checkout db25f0d
    ln -s /var/cache/SOME_EMPTY_FOLDER build
    SIGNOFF_FLAGS=--release make signoff

Commits up to a822033 change records, documents and revision C's stage, which leaves 12 router markers and 10 antenna violations on this base where db25f0d's leaves 15 and 19 (runs C68, C69); the partition and revisions A and B that they build are the same. Release 1.3 begins with commit fcc4410.

The verdict lines of that build (run record *Release 1.2 work*, section *Release build of 1.2*):

    signoff: verdicts (logs in build/signoff_logs, reports in build/signoff)
      flow kimono_acq_revc               FAIL
      sign-off acq_refine                SIGNOFF PASS acq_refine
      sign-off kimono_acq                SIGNOFF PASS kimono_acq
      sign-off kimono_acq_revb           SIGNOFF PASS kimono_acq_revb
      floorplan-and-scan                 PASS
      scan-shift                         PASS
      clock-tree                         FAIL
      flat-timing                        PASS
      view-insertion                     PASS
      view-insertion-case                PASS
      last-netlists                      PASS
      equivalence-acq_refine             PASS
      equivalence-kimono_acq             PASS
      revb-eco-report                    PASS
      revb-equivalence                   PASS
      revb-scan-shift                    PASS
      revb-clock-tree                    FAIL
      revb-flat-timing-func              PASS
      revb-flat-timing-shift             PASS
      revc-mutants                       PASS
      revc-equivalence                   FAIL
      revc-scan-shift                    FAIL
      revc-clock-tree                    FAIL
      revc-flat-timing-func              FAIL
      revc-flat-timing-shift             FAIL
      handoff-views                      FAIL
    signoff: 9 of 26 failed

The nine failed lines are the two open items: the flat clock tree of revisions A and B (`clock-tree`), and revision C, whose flow stopped with 15 router markers, so that its own checks and its hand-off views had no layout to read (`revision-c`; the hand-off step wrote the views of the partition and of revisions A and B, 61 files each, and then stopped at revision C). The build took 242 minutes with revision C's trials on 4 threads beside it.

What changed:

- Spare cells at both levels (`flow/spares.tcl`, specification section *Spare cells*): clusters every 190 um so that every row point lies within 150 um of one (142.7 um at most at the top, 125.4 um in the partition), created after global placement, the gates and diodes tied and held, the flops on the clock roots and on the chains, and larger clusters beside the register file and the result link. The top holds 1,346 spares and 172 tie cells (3.24% of 41,562 cells), the partition 816 and 96 (2.10%). A check after every stage that changes cells stops the flow if a spare is lost or rewired, and has a bad case (`make check-spares-case`). Picture: `doc/images/kimono_acq_spares.png` (run record *Spare cells*).
- The metal revision field: ID bits 15:8 come from eight tie cells, held through the tie fan-out repair, placed beside their read-data registers and checked to feed their own bit after every stage. ID still reads 0x4B41_0050 in revisions A and B. The top's final netlist with spares and tie cells is proved equal to the RTL.
- The partition's views come from OpenROAD's extraction with the kit's resistance per cut, one corner a session, in the flow and the hand-off: `make view-insertion` passes at ss, tt and ff with 0 ps of difference from the flat check (finding 1 of the release 1.0 review, the views' part).
- Revision B is rebuilt on the spared base by its scripted ECO (run B15 = B13): 381 cells added and 36 moved (417 of 1,200), the clock tree kept, the logic kept whole, the 5.0 ns budgets met.
- Revision C's function (interface document, section *Revision C*): FULL in IRQ_STATUS and IRQ_ENABLE, and ID 0x4B41_01tt. Its RTL and bench changes are patches in `eco/revc/`; its bench passes 12 runs and catches 11 mutants of the change (`make revc-bench`, `make revc-mutants`). The bench found two faults of the first RTL: a stale full flag after a one-edge core reset, and DONE set by such a reset, which revisions A and B also show (design review C11, C12; the interface states the exception).
- Revision C's stage (`make revc`): the change is mapped onto revision B's netlist and the nearest spares (`flow/eco_map.py`, `eco/revc/change.py`; 89 spares, 3 of them flops), the touched nets are routed with every other wire held and spliced into revision B's DEF, and the result is proved equal to revision C's synthesized RTL. On the trial base T59 it routes clean and passes the sign-off's slack, frozen (with `base_layers` kept), routing, antenna, equiv, rtl and clocks checks, and fails electrical at ss (runs C55, C60, C61). On this release's base it does not route clean (see *Open in release 1.2*).
- A design review of the plan (C1 to C12) and the size row from the run (finding 2 of the release 1.1 review): 27,689 synthesized top cells (run T65) and 34,536 in the partition (run P24), 62,225 over both levels, against the first estimate of about 88,000, not padded; the sign-off's own count over both levels is 62,194.

Figures of the release build (runs P24, T65, B15; sign-off unless marked):

| Target (from the specification) | Limit or aim | Revision A | Revision B | Revision C | Release 1.1 (A) |
|---|---|---|---|---|---|
| setup slack at ss, every mode and corner | ≥ 0 | partition +0.554 ns, top +0.106 ns | +0.101 ns | no layout | +0.564 ns, +0.278 ns |
| hold slack at ff and ss | ≥ 0 | partition +0.082 ns, top +0.074 ns | +0.073 ns | no layout | +0.109 ns, +0.074 ns |
| workload power at tt (`power_mw`) | at most 255 mW | 249.03 mW, of which the partition 71.77 | 249.06 mW | | 249.1 mW |
| clock latency and skew at the top level (sign-off clocks) | pass | 3.967 ns, 0.474 ns at ss | 3.973 ns, 0.474 ns | | pass |
| insertion and skew flat over both levels at ss (`checks/clock_tree.sh`) | ≤ 4.0 ns (aim 3.90), ≤ 0.6 ns (aim 0.50) | **4.187 ns**, 0.572 ns | **4.195 ns**, 0.575 ns | | 3.807 ns, 0.430 ns |
| partition views against flat (`make view-insertion`) | within 20 ps at every corner | 0 ps at ss, tt and ff | | | 32 to 50 ps early |
| timing flat over both levels | setup and hold ≥ 0 | setup +0.106 ns at ss, hold +0.074 ns at ff; shift mode met | setup +0.101 ns at ss, hold +0.073 ns at ff, with its 5.0 ns budgets; shift mode met | | +0.278 ns, +0.074 ns |
| static IR drop | ≤ 2% top, 1% partition | 0.722% (13.0 mV) | 0.722% | | 0.737% |
| scan | 16 chains within 10% | 6.6% apart (944 to 1,006 flops), every chain shifts clean | 16 chains shift clean | | 5.7% |
| spares | ≥ 1.5% of each level's cells, every row point within 150 um | top 3.24%, 142.7 um; partition 2.10%, 125.4 um | as revision A | 89 taken | none |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 381 added, 36 moved | metal only; no clean layout | 429 |
| outline | 3:2 at 55%, frozen | 3,557.64 × 2,380.00 um die | same | same | same |
| DRC, LVS, antennas | clean | clean at both levels | clean | | clean |
| equivalence of the final netlist to the RTL | proved | proved at both levels (the equivalence checker) | proved | | proved |
| size | about 88,000 cells | 62,225 synthesized over both levels | | | 63,537 |

### Open in release 1.2

- **Flat clock tree** (`clock-tree` in `signoff/pending`): over both levels at ss the insertion reads 4.187 ns against the limit of 4.0 ns (aim 3.90 ns), and the skew 0.572 ns (limit 0.6 ns, aim 0.50 ns); 1.573 ns and 0.228 ns at ff. The sign-off's own clock check, which reads the top level, passes (3.967 ns, 0.474 ns). The latest registers lie behind the combiner's and the FFT datapath's clock gates, whose subtrees (1.9 ns behind `u_fft`'s gate) set the whole tree once the views give the partition's true latency. Tried: the views alone (T42, T47), spare flops joined after the tree (T57), copies of the large gates with balance bypasses (T58 to T63: 3.827 ns and 0.504 ns from a clean build, but the copies split the FFT butterfly's datapath between subtrees 0.48 ns apart and the routed repair could not close setup), and the balance step alone (T64, stopped on a script fault). What a next attempt needs: copies that keep each datapath behind one gate, or subtrees balanced to each other on the kit's extraction before routing, and room for the partition's scan output paths.
- **Revision C** (`revision-c`): no clean layout on this base with every other wire held. The part that the spares cannot make metal-only is the reset of FULL and of the register file's `core_rst_seen` by the core's synchronizer output: every new branch between `u_core_reset.stage2` at (1,677, 753) um and `core_rst_seen` at (1,184, 775) um crosses channel 1 where the held wires fill met1 to met3. It needs no base-layer change, but one free track there, that is other nets' wires moved. The release commit's stage leaves 15 router markers and 19 antenna violations (C70, equal to C57); the head's stage, which also leaves out a spare with a marker beside it and joins spare diodes in the edit list, leaves 12 and 10 (C68, C69). Ten further attempts are in the run record (C56, C57, C62 to C69). On the trial base T59 revision C routes clean and misses the electrical check at ss (19 slew and 2 load pins). Revision C's full sign-off has not run, and it has no hand-off views.
- The head's clock balance step plans no delay cell on the spared base: it measures a trial cell's shift against the branch's latency before the edit, and the edit drops the extracted wires of the net that it splits (found in the trial of branch `clock-gate-copies`, fixed there only).
- The SRAMs' power figures rest on the kit's typical-only views and are estimates; glitch power is left out. Two mutants survive at the top and two at the partition (`tb/README.rst`). The clock gates take `test_mode` as their test enable, so faults on their enables are not seen by scan (design review W6).
- CI leaves out revisions B and C and the full sign-off, and still takes about 50 minutes alone, against its aim of 30 minutes (see *Building*).

## Release 1.1: power recovery

Release 1.1 lowers the top's workload power from 305.1 mW to 249.1 mW at the typical corner, against the specification's goal of at most 255 mW, and signs off again. Its design, scripts and constraints are those of commit 236e6fb, and `make signoff` with `SIGNOFF_FLAGS=--release` on a clean clone of that commit placed beside the project gave SIGNOFF PASS for `acq_refine`, `kimono_acq` and `kimono_acq_revb`, with the lock judged and every own check passing (runs P20, T43 and B10; 5,671 s on 15 cores). The RTL freeze of 1.1 is commit a686141. Build it so:

    git clone <this repository> kimono-1.1 && cd kimono-1.1 && git checkout 236e6fb
    ln -s /var/cache/SOME_EMPTY_FOLDER build
    SIGNOFF_FLAGS=--release make signoff

Later commits add the own check of the partition's views (`make view-insertion`, now also in `make signoff`, where it fails: see *Open*), an optional extractor for those views that is off by default, a script for the power table, records and documents; the layouts they build are the same.

What changed:

- Each SRAM port's clock goes through its own clock gate beside the macro, enabled by the port's registered chip select (port 0 also while port 1 reads, which the locked SRAM model needs). Each of the result link's eight entries has its own gate, enabled by a write to it. Every gate opens in test mode. The wrappers and the link assert in every simulation that each gate passes exactly the edges of its accesses, and a unit bench (`tests/unit/acq_clock_gating.sh`, in `make unit`) shows each gated clock stopped when idle and running when needed, with two bad cases that it rejects.
- The result link reads its entries through a copy of the whole array, so that the sign-off's RTL reader takes them for registers and not for a memory with one write clock; the synthesized netlist is the same byte for byte.
- A gate on the wrappers' request registers was tried and dropped, because behind those 13 gates the clock tree came 0.6 ns later (run record *Power recovery*).
- The clock tree: the tree builder estimates the top's wires by the kit's extraction rules, and the balance step of the routed top first sizes up the tree cells above every sink beyond 3.80 ns, then delays the early branches as before.
- Placement keeps 0.15 ns of setup in hand, without which the routed repair's rounds were taken back. The top's routed repair and revision B leave `test_mode` a signal with its paths left out, so that they see and mend the slew of its tree.
- Revision B's repairs size and buffer but rebuild no logic, so its frozen comparison keeps the logic whole.
- The partition's timing views are written one corner a session from parasitics extracted with the kit's rules of that corner.
- The partition's RTL and layout are unchanged: its power is counted over its refine passes, in which every tap group works in every cycle, and 89.5% of its flops already sit behind its 30 gates.

Power by part on the workload (sign-off's table of instance power, sorted by `flow/power_parts.py`; release 1.0 is runs T30 and P18, release 1.1 is T43 and P20):

| Part | Release 1.0 (mW) | Release 1.1 (mW) |
|---|---|---|
| 13 SRAMs by their Liberty (estimates of typical-only views) | 70.7 | 21.5 |
| 13 SRAMs at 6 mW each, the specification's assumption | 78.0 | 78.0 |
| refine bank over its refine passes | 71.0 | 71.0 (same layout as 1.0) |
| top's flops | 26.6 | 23.6 |
| top's clock tree and gates | 20.5 | 20.8 |
| top's logic | 38.3 | 34.3 |
| total (`power_mw`, goal at most 255) | 305.1 | 249.1 |

![Port 0's clock gate of an FFT bank beside the macro's clock pin](doc/images/kimono_acq_sram_clock.png)

The gate of `u_fft1`'s port 0 (highlighted) stands beside the macro's `clk0` pin on the west edge of the macro, in the release build (`make picture-sram-clock` on run T43, scaled down).

At the top, 3,412 of 5,874 flops (58.1%, was 49.4%) and all 26 SRAM clock pins are behind a clock gate; in the partition 8,369 of 9,348 (89.5%) (`make gated-share` on run T43).

## Status of release 1.1

Release 1.1 was the signed-off release before release 1.2.

| Configuration | Sign-off (`--release`, the lock judged) | Run |
|---|---|---|
| `acq_refine`, the partition | **SIGNOFF PASS** (28 checks) | P20 |
| `kimono_acq`, revision A | **SIGNOFF PASS** (31 checks) | T43 |
| `kimono_acq_revb`, revision B | **SIGNOFF PASS** (32 checks) | B10 |

Own checks of that build, all passed: floorplan and scan, scan shift of all 16 chains, clock trees flat, timing flat, last netlists, equivalence of both levels' last netlists to the RTL; on revision B the ECO report (371 cells added and 58 moved, 429 of 1,200; clock tree the same, 865 tree cells and 591 leaves), equivalence, scan shift, its clock trees flat and its timing flat with its 5.0 ns budgets and in shift mode; and the hand-off views of all three configurations. `signoff/pending` was empty at 236e6fb. The run record *Release 1.1 closure* gives the runs that mended the first release build (T39, B8) and the figures.

### Open in release 1.1

- In release 1.1, the partition's timing views put its registers 32 to 50 ps earlier than the flat check on the sign-off's parasitics (ss: -0.050 and -0.048 ns for the earliest and latest register; tt: -0.041 and -0.045; ff: -0.032 and -0.032), against the aim of 20 ps. `make view-insertion` fails on the release build for this, and `make signoff` at the commits after 236e6fb therefore ends with one own check failed. The cause is the router's extraction of the partition for its views. Views from OpenROAD's extraction (`ABSTRACT_EXTRACTOR = openroad`) agree to 1 ps, but the top built on them (run T42) read 4.052 ns of insertion flat at ss, over the 4.0 ns limit, so they are not the default; the top's tree has to be built for the partition's true latency first. Release 1.2 makes the views from OpenROAD's extraction (see *Release 1.2*).
- The SRAMs' power figures rest on the kit's typical-only views, which charge a deselected edge like an access: they are estimates. Glitch power is left out, since the activity comes from a simulation without cell delays.
- Two mutants survive at the top: an SRAM port gate's enable stuck at 1, which changes only power (the gates' assertions and the clock gating unit bench catch it), and the peak tracker's unreachable case. Two survive at the partition, as in 1.0. `tb/README.rst` gives the reasons.
- The new gates take `test_mode` as their test enable, like every gate of the design, so faults on their enables are not seen by scan (design review W6).
- The synthesized top has 29,001 cells (27,872 in 1.0, run T43); with the partition's 34,536 (run P20) both levels have 63,537 against the first estimate of about 88,000, not padded.
- Revisions B and C are not in CI (time); `make signoff` runs them.

### Release 1.0

Release 1.0 is the design, scripts and constraints of commit 95e0db3, signed off from a `make signoff` run of commit 061a557 (partition P18, top T30, revision B B7): `acq_refine`, `kimono_acq` and `kimono_acq_revb` gave SIGNOFF PASS, and `signoff run --release` passed on each; the hand-off step ran as `make handoff` at 95e0db3 on that build. It drew 305.1 mW on the workload. To build it, clone the repository beside the project, `git checkout 95e0db3`, link `build/` to an empty folder and run `SIGNOFF_FLAGS=--release make signoff`. Its limits did not yet hold the power goal, which the lock of release 1.1 adds, so the lock check of that commit fails against the present locked limits.

## Targets and results of release 1.1

Figures of the release 1.1 build (runs P20, T43, B10, commit 236e6fb) unless marked; release 1.0's are in the git history of this file.

| Target (from the specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| workload power at tt (`power_mw`) | at most 255 mW | 249.1 mW (305.1 in 1.0) | 249.1 mW | sign-off power check |
| clk_core 100 MHz at ss 1.60 V 100 C, 5% OCV, 0.3 ns uncertainty | setup slack ≥ 0 | partition +0.564 ns, top +0.278 ns | +0.278 ns | sign-off, every mode and corner |
| hold at ff and ss, 50 ps uncertainty | hold slack ≥ 0 | partition +0.109 ns, top +0.074 ns | +0.075 ns | sign-off |
| timing flat over both levels | setup and hold ≥ 0 | func: setup +0.278 ns at ss, hold +0.074 ns at ff; shift: +15.621 ns and +0.074 ns | func with its budgets: setup +0.278 ns at ss, hold +0.075 ns at ff; shift: +15.616 ns and +0.075 ns | `checks/flat_timing.sh` |
| insertion delay, skew, flat over both levels | ≤ 4.0 ns, ≤ 0.6 ns | 3.807 ns and 0.430 ns at ss; 1.422 ns and 0.183 ns at ff | 3.809 ns and 0.433 ns at ss; 1.423 ns and 0.183 ns at ff | `checks/clock_tree.sh` |
| one Doppler bin, both sidebands (`bin_cycles`) | ≤ 28,000 cycles | 24,915 | same RTL | bench run workload |
| one refine pass (`pass_cycles`) | ≤ 2,100 cycles | 2,090 at 80 taps | same RTL | bench run workload |
| scan | 16 chains, within 10% | 16 chains shift clean on the final netlists | shift clean | `checks/scan_shift` |
| ECO | ≤ 1,200 cells added or moved; clock tree kept | | 371 added and 58 moved (429); clock tree the same (865 cells, 591 leaves) | ECO report |
| outline | 3:2 at 55%, frozen | 3,557.64 × 2,380.00 um die | same | sign-off goals |
| static IR drop | ≤ 3% per rail: 2% top, 1% partition | top 0.737%, partition 0.0096% | 0.738% | sign-off ir |
| size | about 88,000 cells | 63,537 over both levels (29,001 top in T43, 34,536 partition in P20) | | synthesis of the release build |
| DRC, LVS, antennas | clean | clean at both levels | clean | sign-off |

## Building

You need the installed tools of this machine: Verilator, Yosys, OpenROAD and its flow scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with the steps that each one runs. Every flow run uses 8 threads (`TOOL_THREADS` in `tools/flow.mk`), so that CI, `make signoff` and a hand build make the same layout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit checks with the FFT unit bench, the function sign-off of both levels (bench, coverage, mutants), the four-state simulation, the register file bench on revisions A and C and the unit assertions on their faults, all beside the flows; both levels through routing and GDS; the floorplan check, the early sign-off, the flow gate and its bad case, the supply feed script's bad cases, the flat checks' boundary merge on its cases, the sign-off's slack check on the routed levels, the scan shift of every chain, the clock trees and timing flat across both levels, the partition's views against the flat check, and equivalence. It ends with a line `N passed, M failed, K failed and listed in signoff/pending`; a failed own check whose key stands in `signoff/pending` (now the flat clock tree, `clock-tree`) is printed and counted apart. A rehearsal of commit 466037c on a clean clone with the system's PATH and an empty HOME, alone on the machine, took 19 minutes (24 passed, 0 failed, 1 failed and listed). It leaves out revisions B and C and the full sign-off; `make signoff` builds and judges them |
| `make signoff` | from an empty `build/`: both levels to GDS, the full sign-off of each, revisions B and C and their full sign-off, the project's own checks on every revision, and the hand-off views, ending with one verdict line per level and check; `SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off run |
| `make flow` | both levels from synthesis through routing and GDS into `build/flow/` |
| `make revb` | revision B from a copy of the routed top into `build/flow/kimono_acq_revb/`; `make eco-report ECO_REPORT_DEF_B=...`, `make equivalence-revb`, `make revb-scan-shift`, `make revb-clock-tree` and `make revb-timing` check it |
| `make revc` | revision C from revision B of the same build: `revc-synth` synthesizes its patched RTL, `revc-map` maps the change onto revision B's netlist and the nearest spares (`flow/eco_map.py`), `revc-eco` routes the touched nets with every other wire held and `revc-finish` writes the DEF, netlist and GDS into `build/flow/kimono_acq_revc/`; the mapping adds spare repeaters on the nets that are too long for their drivers, and a spare whose output the base's wires cover, that stands under a marker of the patched layout or has one beside it on a net that it joins, is left out and the mapping tried again; a gate pin left over an antenna rule gets the nearest free spare diode on its net in the next round. `make revc-bench` and `make revc-mutants` run its bench and its mutants on the patched RTL, `make equivalence-revc`, `make revc-scan-shift`, `make revc-clock-tree` and `make revc-timing` check its layout, `make revc-frozen` runs the sign-off's frozen, routing and antenna checks against revision B, and `make revc-eco-case` is the stage's bad case on T59's revision B. The specification's section *Revision C* describes the edit list |
| `make handoff` | the hand-off views of both levels and every revision (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and the sign-off's timing reports) into `build/handoff/`; see *Integration notes*, section *Hand-off views* |
| `make scan-shift`, `make clock-tree`, `make flat-timing`, `make view-insertion` | the project's own checks on the routed levels, described in the document *Checks* in `checks/`; `make view-insertion-case` is the bad case of the last, and `make stitch-case` checks the flat checks' merge of the boundary nets on a small net and its bad case |
| `make bench` | every testbench run on the RTL |
| `make regfile-bench`, `make regfile-bench-revc` | the register file bench (`tests/regfile/`) at TAPS 80 and 8, on the tree and on revision C's patched copy |
| `make assertion-faults` | each of the seven restored unit assertions fires on a fault of its own, and the bench passes without one |
| `make clock-offset` | the offset between the `clk_axi` and `clk_core` pins that the crossings tolerate at ss and ff, flat over both levels, from the folders of `make timing-LEVEL` or of a sign-off run (`TIMING_FOLDERS=...`) |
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
| `flow/` | floorplan, grid, placement, spare cells, scan, clock balance, routed repair, revision B and revision C scripts, and the layout flow's settings |
| `tools/` | everything that names the team's tools |
| `eco/` | revision C's RTL and bench patches, its mutants and its change as mapped onto the routed netlist |
| `signoff/` | sign-off configuration of each level and of revisions B and C, with the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
