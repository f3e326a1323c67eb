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

Revision B on T55 (B12) did not converge and was stopped after 70 minutes: its first detailed route left 1 to 14
markers in channel 1 near (1,922, 804) um and in the port band, where the large spare cluster beside the
register file's read-data registers stands among revision B's result pins and chains.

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

Revision C's stage with pruned wires (C8 to C14)
-----------------------------------------------

Each run used C7's mapping on T55's revision A DEF, with the same three spares left out (``spare_c145_nor2_2``,
``_5`` and ``_6``, whose outputs the base's wires cover), unless the table says otherwise. C8 repeated C7 first and
gave the same 870 markers and 17 antenna violations.

Most of C7's markers lay between touched nets, not between a touched net and a held one. The stage took the wires
of every touched net out and routed it anew from all its pins, so a short net that gained one far load
(``_01133_``, a write decode of 1.6 um at (140, 17) um, became 1,591 um) and every tie net of a taken spare (10
to 17 pins inside one cluster) were routed again among the held wires. The worst nets were
``u_core_reset.stage2`` (276 markers), the core reset selection ``net19563`` (215), ``_00955_`` (173), which is the
old D net of ``core_rst_seen``, and the mux that selects the core's synchronizer output again (156). They meet in
channel 1 between x = 1,220 and 1,600 um. The rest stood in and beside the spare cluster ``c145`` at (1,080 to
1,144, 666 to 696) um, where the register file's decode (``_01034_``, ``_01062_``, ``_19196_``) and both
synchronizers' reset copies stand. The router's own summary of C7's markers was::

    Violations left: 273 Short on met1, 256 Short on met2, 106 Short on met3, 84 Cut Short on via, ...
      149 at ( 1223.67 745.63 ) - ( 1239.08 749.60 ): more nets than tracks
      126 at ( 1237.47 750.14 ) - ( 1252.05 758.04 ): more nets than tracks
      56 at ( 1116.23 680.10 ) - ( 1126.73 688.66 ): more nets than tracks

The stage now keeps the wires of the touched nets. ``flow/revc_prune.py`` first removes, for each pin that the edit
list disconnects, the vias and wires on that pin and the branch behind them back to where it joins the rest of
its net, and the router then adds only the branches to the new pins. Nets that only gain pins kept their wires
byte for byte (``_01133_`` keeps its two segments and two contacts and gains the new branch). The pruning removed
240 wires and vias from 31 nets in 3 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Antenna violations
     - Wire of the touched nets (um)
     - Stage time (s)
   * - C8
     - C7 repeated
     - 870
     - 17
     - 35,268
     - 140
   * - C9
     - nets that only gain pins keep their wires
     - 646
     - 16
     - 29,897
     - 39
   * - C10
     - every touched net keeps its wires, pruned
     - 607
     - 16
     - 29,600
     - 32
   * - C11
     - C10 with the global route derated by 0.5 instead of 0.2 (0.8 gave 566)
     - 507
     - 15
     - 29,105
     - 36
   * - C12
     - C11 with the core's running term (``core_rst_seen``'s D) built beside the synchronizer from
       ``u_core_reset.stage2`` and nearby copies of the reset selection and test_mode (two nor2)
     - 662
     - 16
     - 29,139
     - 27
   * - C13
     - C11 with each spare already taken from a cluster counting 40 um farther
     - 862
     - 15
     - 29,991
     - 36
   * - C14
     - C11 with each decode taken from the copy of its function that has the most loads (the buffered
       ``net6617``, ``net6618``, ``net18861`` and ``net6112`` for ``_01034_``, ``_01062_``, ``_01173_`` and
       ``_01133_``)
     - 689
     - 11
     - 25,220
     - 42

Every run touched 96 nets on 47 instances, except C12 (93 nets on 46), C13 (95 nets on 47) and C14 (94 nets on 47). The wire of a
touched net counts its kept wires too. C11 is the committed stage. It was
made again by ``make revc-map`` and ``make revc-eco``, with the same 507 markers. C12 moved the markers into
channel 1 beside the synchronizer, where ``net620`` (test_mode), ``net23500`` (the reset selection) and the set
term's buffer chain ``eco_full_set_chain2`` were laid over one another at the same vias. C13 took spares farther
away, and their longer nets crossed more held wires. C14 tapped buffered copies of the decodes beside the
same cluster, which gained nothing. None of these three changes was kept.

C11's markers still stand in two places: the set term's last buffer and ``u_core_reset.stage2`` in channel 1
(x = 1,440 to 1,600 um, y = 680 to 780 um), and the cluster ``c145`` beside the register file. The router names
the pins of the reused decode nets ``_01034_``, ``_01062_`` and ``_19196_`` and of ``u_core_reset.stage2``
(``remap19602/A1``) as walled in. The global route reads at most 31% of capacity in the same places, so it does
not see the held wires as the detailed router does, and derating every layer only moves the new nets.

The sign-off's frozen check was run on C11's patched DEF against T55's revision A DEF, with ``base_layers``,
``pins``, ``ports``, ``outline`` and ``clock_tree`` kept (``signoff run --only frozen``, 218 s)::

    PASS  frozen       5 of 5 items passed, 218 s

It found 0 cells added, removed, resized or moved and 95 nets rerouted (the 96 touched nets less the tie cell's
unused HI net, which has no wire). A second ``make revc-map`` and ``make revc-eco`` wrote the same patched DEF,
byte for byte (md5 ``7234c21f...``). ``make revc-finish``, the routing and antenna checks of ``make revc-frozen``
and the equivalence of the mapped netlist were not run, because the stage refuses the layout.

What was not run
----------------

A CI rehearsal of commit 1ec10a8 (the same flow settings) built the same layout: the flat clock figures equal T55's to the picosecond, and the scan shift of all 16 chains, flat timing, both equivalence checks and the flow gates passed. No full sign-off ran on this base, and no release build. Revision C's sign-off configuration is written but was
never run; its bench and mutants ran on the RTL only.
