Release 1.2 work: spared base, revision field and revision C
============================================================

Release 1.2 builds spare cells and a metal revision field into both levels, makes the partition's views from
OpenROAD's extraction, rebuilds revision B on that base and adds revision C, a metal-only change. This record
follows the runs that joined those parts and says where each stands. The run records *Spare cells*, *Partition
views* and *Revision C stage* give the runs of each part alone.

Baseline with the revision field (T54, B11)
-------------------------------------------

The release 1.1 flow was run on the RTL with the revision field (``rtl/acq_metal_revision.sv``). The top routed
and revision B was built in 29 minutes on 8 threads, but the routed netlists held none of the eight tie cells
``u_axi_regs.u_metal_revision.g_bit[N].u_tie``: the floorplan's tie fan-out repair replaces every tie cell that is
not dont_touch, even one with a single load. The spare flow now holds them (run record *Spare cells*).

Trial mapping of revision C (C5)
--------------------------------

``flow/eco_map.py`` mapped revision C's change onto B11's routed netlist. It found the register domain's reset
and its complement, the core's reset and four partial address decodes as existing nets, and needed 44 new cells:
3 flops (2 on ``clk_axi``, 1 on ``clk_core``), 12 nand2, 14 nor2, 11 inverters, 2 mux2, one a21oi and one o21ai.
The netlist with those cells added was proved equal by the equivalence checker to revision C's RTL with the
revision field at 0, which B11 lacked (30 to 40 s). Against revision C's RTL as it is, the checker found the one
difference that it should, on ``axi_rdata[8]``, and named the tie cell as the place of the fix. The first mapping
also left ``full_seen`` without a reset and was refused by the checker until the RTL matched.

Two faults were found by revision C's bench in that RTL, not by the review: the stale ``full_seen`` flag after a
reset pulse that the synchronizer sees at one core edge (design review C11), and DONE set by the same pulse through
the reset of the core's completion toggle (C12, present in revisions A and B as released). Both are mended in
revision C's RTL, and the bench's 12 runs and 11 mutants pass and are caught.

Integration of the base (P23, T55, B12)
---------------------------------------

Commit 39d5379 joined the spares, the views from OpenROAD's extraction and the named clock tree cells. The top's
clusters hold 7 cells and a flop each, since 12 cells and a flop failed global routing in channel 1 (run T53b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (P23)
     - Top (T55)
   * - spare cells, tie cells
     - 816 and 96 in 48 clusters (2.10% of 38,917 cells)
     - 1,346 and 172 in 148 clusters (3.24% of 41,562 cells)
   * - farthest row point from a cluster
     - 125.4 um
     - 142.7 um
   * - scan chains
     - 10 of 944 and 945 flops
     - 6 of 1,005 and 1,006 flops (6.6% apart over both levels)
   * - sign-off setup and hold slack
     - +0.554 ns, +0.082 ns
     - +0.106 ns, +0.074 ns
   * - sign-off electrical and clocks
     - not run
     - pass
   * - equivalence of the final netlist with the RTL
     - (sign-off equiv and rtl passed on P22b)
     - pass (the equivalence checker, 41 s)
   * - scan shift of all 16 chains, timing flat over both levels
     - (CI rehearsal of 1ec10a8, the same layout)
     - shift clean; flat setup +0.106 ns at ss, hold +0.074 ns at ff, shift mode met
   * - partition views against flat (``make view-insertion``)
     - 0 ps at ss, tt and ff
     -
   * - flat insertion and skew at ss, at ff
     -
     - 4.187 ns and 0.572 ns (limits 4.0 and 0.6), 1.573 ns and 0.228 ns

The sign-off's power check on T55 alone read 177.26 mW. That run had no power figure of the partition to take (its own power check was not run), so the partition's refine passes, 71.0 mW in release 1.1, are not in it, and the workload power of the whole block on the spared base is not measured. Release 1.1's 249.1 mW less the partition's 71.0 mW is 178.1 mW, so the spares add no visible power at the top.

The views now agree with the flat check, which finding 1 of the release 1.0 review asked for. The tree does not.
The balance step planned 3.984 ns at ss after sizing up 21 tree cells, with no stronger cell left for the
combiner's gated branch, but flat on the sign-off's parasitics the same sinks read up to 0.16 ns later: the step
predicts each size alone, and several sized cells in series load the stages above them. The latest registers are
``u_combiner.input_a[7]`` and ``[0]`` at 4.187 ns. Beside that, the 157 spare flops on the clock roots make the
tree builder reach every cluster.

Run T57 took the top's 145 spare flops off the clock roots before the tree and joined each to the nearest ungated
leaf of its clock after it, so that the tree would be shaped by the design's own registers, and dropped the large
cluster beside the read-data registers. Some spares then hung up to 731 um from their leaf, and the balance step
read the registers from 2.109 to 3.997 ns (skew 1.888 ns) after 33 sizes. It was stopped there and reverted.

Revision B on T55 (B12) did not converge and was stopped after 70 minutes: its detailed routes kept 1 to 14
markers in channel 1 near (1,922, 804) um, at the south-east corner of ``u_fft1``. The ECO had set free every
side gate of the cones that it repairs, and the repair on global routes had resized six of them at that corner,
so that their nets were routed again among the corner's held wires. Run B13 holds those side gates and routes
clean in about 2 minutes on the same base (run record *Revision B*).

Run T56 rebuilt the top with the views from the router's own extraction (the release 1.1 setting), to see whether
the older views kept the tree within 4.0 ns. Its netlist differed slightly, and global routing failed in channel 1
(GRT-0116). The margin of channel 1 against the spares is thin.

Revision C's stage on the spared base (C6, C7)
----------------------------------------------

The mapping and the routed stage were tried on T55's revision A DEF, since B12 did not finish. The mapping took
43 spares (3 buffers carry the set term over 1.9 mm of channel 1). Three spares had no access point: the base's
wires cover their open output pins. ``make revc`` now leaves such spares out and maps again, and the third round
routed. The route left 1,111 router markers and 20 antenna violations (C6), most between the reused nets that the
change rewires: port nets such as ``test_mode`` and ``rst_core_n``, routed anew across the block. Taking those
signals from nearby copies brought it to 870 markers and 17 antenna violations (C7), still around the register
file at about (1,085, 670 to 745) um, where the touched reset and decode nets, each routed anew from all its pins
among held wires, meet. The stage refuses such a result, so revision C has no layout yet.

What was not run
----------------

A CI rehearsal of commit 1ec10a8 (the same flow settings) built the same layout: the flat clock figures equal T55's to the picosecond, and the scan shift of all 16 chains, flat timing, both equivalence checks and the flow gates passed. No full sign-off ran on this base, and no release build. Revision C's sign-off configuration is written but was
never run; its bench and mutants ran on the RTL only.
