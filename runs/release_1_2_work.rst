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

Revision C's mapping for the held wires (C15 to C34)
---------------------------------------------------

C11 left its markers where new cells and reused nets stood among the densest held wires: the spare cluster
``c145`` beside the register file's control registers, the register file's address decodes at (1,090 to 1,110,
636 to 664) um, and channel 1 between the core's synchronizer at (1,677, 753) um and the register file. The spares
were chosen by distance alone, and a reused net counted with all its pins when the new cells were placed, so
that ``u_core_reset.stage2`` (5 pins) pulled its mux 280 um east. Every change below was judged by the stage's own
route on T55's revision A, as C11 was.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Antenna violations
     - Nets touched
     - Wire of the touched nets (um)
     - Kept
   * - C15
     - a reused net counts as one point, its pin nearest the new cell
     - 486
     - 15
     - 94
     - 26,869
     - yes
   * - C16
     - C15 with the cluster ``c145`` left out
     - 376
     - 11
     - 90
     - 23,891
     - replaced by C24
   * - C17
     - C16 with the core's synchronizer output selected from copies of test_mode and of the reset selection
       beside the synchronizer
     - 329
     - 12
     - 91
     - 24,417
     - yes
   * - C18
     - C17 with each input moved to the copy of its net nearest the new cell's place
     - 542
     - 12
     - 93
     - 23,175
     - no
   * - C19
     - C11 routed with ``-spread_off_track``
     - 547
     - 15
     - 96
     - 
     - no
   * - C20
     - C17 with the nets that only lose pins held with their pruned wires
     - refused
     - 
     - 
     - 
     - no
   * - C21
     - C17 with the held wires also given to the global route as obstructions
     - 329
     - 12
     - 91
     - 24,417
     - no
   * - C22
     - C23's edit list with met2 as the lowest routing layer
     - 847
     - 15
     - 112
     - 
     - no
   * - C23
     - C17 with the address decodes built in the port band beside the address registers
     - 242
     - 10
     - 112
     - 27,144
     - yes
   * - C24
     - C23 with each spare counted 100 um farther per um/um2 of held met1 to met3 wire over its cluster
     - 55
     - 13
     - 108
     - 27,134
     - yes
   * - C25
     - C24 with the revision field's tie keeping its wire up to the LO pin, and stray patches dropped
     - 29
     - 15
     - 108
     - 27,352
     - yes
   * - C26
     - C25 with 50 um per um/um2
     - 109
     - 14
     - 111
     - 24,586
     - no
   * - C27
     - C25 with each taken spare joined to the copy of its reused net nearest the spare
     - 3
     - 14
     - 109
     - 26,212
     - yes
   * - C28
     - C27 with each new cell placed again beside its neighbours' spares, twice
     - 3
     - 12
     - 109
     - 25,470
     - yes
   * - C29
     - C25 with no spare farther than 300 um from its cell's place while a nearer one is free
     - 241
     - 16
     - 111
     - 28,054
     - no
   * - C30
     - C27 with the same limit at 500 um
     - 19
     - 14
     - 110
     - 28,630
     - no
   * - C31
     - C28 with the core's running term as two nor2 (stage 2 or test_mode, and the selected reset)
     - 53
     - 13
     - 107
     - 23,807
     - no
   * - C32
     - C28 with the macros covered on met4 in the routing session
     - 3
     - 13
     - 109
     - 
     - no
   * - C33
     - C28 with a spare's distance going round any SRAM row between it and its cell's place
     - 49
     - 13
     - 110
     - 24,033
     - no
   * - C34
     - C28 with every spare mux left out by hand but ``spare_c081_mux2_0``, below the gap east of ``u_bst1``
     - 165
     - 11
     - 110
     - 28,963
     - no

C20 stopped before routing: ``core_rst_seen``'s D pin had no access point, because the pruned wire of its old net
``_00955_`` still passes over it, and only a movable wire can make way. C22 shows that new branches need met1 to
reach the cells' pins among the held wires.

The decodes (C23) were the register file's own partial address matches, ``_19196_``, ``_01173_``, ``_01034_`` and
``_01062_``, whose pins the router named as walled in. The address, strobe and data registers stand in the port
band, so the cubes are now built there from their outputs (``DECODE_REACH`` in ``eco/revc/change.py``: a partial
decode is reused only within 600 um of the literals' registers), and the new cells stand where ``c145`` was never
needed. Counting the held wire over a cluster (C24) then kept the new cells out of every cluster of channel 1
(3.5 to 6.5 um/um2 against 0.04 to 0.4 in the port band) and made the explicit exclusion of ``c145`` unneeded.
Joining each spare to the nearest copy of its net (C27), for example the test_mode copy ``net17976`` in the port
band in place of ``net620`` in channel 1, took the new branches off the register file's crowded reset copies.

C28 is the committed mapping, made again by ``make revc-map`` and ``make revc-eco`` with the same patched DEF (md5
``74977378...``). It takes 54 spares, rewires three registers and the revision field's tie cell, and touches 109
nets, in 327 s, most of it in the detailed route. Its three markers are::

    Short net:net11475 inst:u_bst1.u_macro 1632.3900 212.7800 1632.6900 628.0800 met4
    Short net:u_core_reset.stage2 inst:u_bst1.u_macro 1671.9500 212.7800 1672.2500 628.0800 met4
    Short net:net16901 net:eco_full_set_n_5 2223.3400 653.2400 2223.4800 653.3800 met2

The mux that selects the synchronizer output again takes ``spare_c069_mux2_0`` in the port band, 602 um from its
place in channel 1, because every cluster of channel 1 counts as 270 um farther or more. Stage 2 and the copy of
the reset selection then run on met4 straight over the SRAM ``u_bst1`` and short to it. In channel 1 (C30) the
same mux left 19 markers, with the SRAM row counted as a detour (C33) it went west along channel 1 and left 49,
and below the gap east of ``u_bst1`` (C34) its longer nets left 165. No spare mux has been found for it yet
whose nets route clean.
The router cures antenna violations only on a clean route, so the 12 left stand on the long new nets (``_01133_``
among them) and were not cured.

The sign-off's frozen check on C28's patched DEF against T55's revision A DEF, with ``base_layers`` kept,
passed::

    PASS  frozen       5 of 5 items passed, 182 s

It found 0 cells added, removed, resized or moved and 108 nets rerouted (the tie cell's unused HI net has no wire). No timing was
checked, and some new nets are long (``eco_full_set_n_5`` 937 um, ``eco_core_running_19`` 931 um, and the reused
``net18854`` 988 um with its new branch), so the paths and slews of the set term and the resets are unknown. A netlist written from C28's patched DEF by
the router (fill, taps and decap left out) was proved equal to revision C's RTL, revision field included, by
``tools/eqcheck_level.sh`` with ``designs/kimono_acq_revc.json``::

    PASS: kimono_acq is equivalent to its RTL (40 s)

Without a DEF, ``flow/eco_map.py`` still reuses the register file's decodes (40 cells), so its netlist differs
from the layout's; the layout's netlist is the one that was proved.

Revision C's stage on T59's revision B (C35 to C51)
---------------------------------------------------

C28 left three markers. Two were the new branches of ``u_core_reset.stage2`` and ``net11475`` on met4 straight
over SRAM ``u_bst1``, whose LEF covers its body on met4 (``OBS`` from x = 116.58 to 597.8 um), and the third a met2
crossing of ``eco_full_set_n_5`` and ``net16901``. The SRAM's obstruction was read correctly, and the pruned wires
did not run over it. The cause was the missing guides. The global route skips a net that already has wires, so in
C28 it routed 53 of the 109 touched nets, the new ones, and wrote no guide for the 56 reused nets that keep their
pruned wires. The detailed router joined their new pins without a plan. Over the last passes its count swung
between 4 markers (the branches round the SRAM) and 3 (the branches over it), and it kept the smaller count::

    Violations left: 2 Short on met4, 1 Short on met2.
      1 at ( 1632.39 212.78 ) - ( 1632.69 628.08 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9911] 1 pins are walled in by obstructions, supply wires or fixed wires: remap19602/A1

Giving the reused nets a global route from all their pins (C35, C36, wires set aside during the global route and
put back before the detailed route) moved the markers to the nets' own crowded ends. The antenna violations of a
route that keeps markers are not cured by the router, but ``repair_antennas -jumper_only`` bridged all 12 of C28
without a cell (C37). That step was not needed later, because the router cures a clean route on its own.

From C38 on, every run used T59's revision B (``build/flow/kimono_acq_revb``, copied from the integration build)
as revision B's DEF and netlist, with the settings of the committed stage. Its tree has one ``bufbuf_16``, which the
mapping's clock tracer did not pass, so ``make revc-map`` first stopped on a spare flop "not on a clock tree". The
mapping then took 54 spares as on T55, the synchronizer's mux again ``spare_c069_mux2_0`` in the port band, 604 um
from its place.

Three causes were found on this base:

- The pruning dropped the router's small patches that sit beside a kept wire's edge, because it compared each patch
  with the wire's centre line only. The old D net of ``core_rst_seen`` (``net27250``) lost two of them and was
  routed again into 4 markers at (1,247 to 1,268, 758) um. Patches are now compared with the wire widened by half
  its width and with a via's pad (C40). 27 patches that were dropped before are kept.
- ``spare_c146_nor2_2`` in the cluster beside the read-data registers has its two inputs among more nets than
  tracks. ``make revc`` now leaves out a spare under a marker of the patched layout, as it does a spare without an
  access point, and maps again (C51).
- The new branch of ``u_core_reset.stage2`` to the mux in the port band, unguided, was joined at the walled-in pin
  ``remap19602/A1`` and ran round ``u_bst1`` through the gap above it, where it crossed the held ``net20652`` at
  (1,602, 629) um. Each new pin of a reused net that lies more than 100 um from the net's nearest kept pin is now
  moved, with the net's driver, onto a scratch net for the global route, and the scratch net's guides are given to
  the net before the detailed route (C48 to C51). The branch then starts at the driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Change
     - Router markers
     - Antenna violations
     - Wire of the touched nets (um)
     - Kept
   * - C35
     - T55 A
     - C28's list, every reused net routed globally from all its pins
     - 14
     - 15
     - 26,540
     - no
   * - C36
     - T55 A
     - the same for the 23 nets with a new pin more than 100 um from their kept wire
     - 11
     - 14
     - 26,603
     - no
   * - C37
     - T55 A
     - C28's patched DEF, its 12 violating nets bridged by ``repair_antennas -jumper_only`` and routed again
     - 2 of those nets
     - 0
     -
     - finding
   * - C38
     - T59 B
     - ``make revc-map`` and ``make revc-eco`` as committed at C28
     - 7
     - 19
     - 27,511
     - start
   * - C39
     - T59 B
     - C38 with ``spare_c069_mux2_0`` left out (mux in ``spare_c077`` in channel 1)
     - 11
     - 19
     -
     - no
   * - C40
     - T59 B
     - C38 with the patches beside kept wires kept
     - 3
     - 18
     -
     - yes
   * - C41
     - T59 B
     - C40 with ``spare_c146_nor2_2`` left out
     - 1
     - 17
     - 28,473
     - yes
   * - C42
     - T59 B
     - C41 with the 6 nets whose new pin lies over 400 um from their kept wire routed globally from all pins
     - 8
     - 18
     - 27,758
     - no
   * - C43
     - T59 B
     - C41 with ``spare_c069_mux2_0`` and ``spare_c077_mux2_0`` left out (mux in ``spare_c070``)
     - 2
     - 16
     -
     - no
   * - C44
     - T59 B
     - C41's list with the mux moved by hand to ``spare_c071_mux2_0`` beside the synchronizer
     - stopped
     -
     -
     - no access point for its X
   * - C45
     - T59 B
     - the same with ``spare_c066_mux2_0`` in channel 1
     - 190
     - 14
     -
     - no
   * - C46
     - T59 B
     - C41's list with the mux's A0 on ``net15334``, the buffered copy of stage 2
     - 2
     - 18
     - 29,421
     - no
   * - C47
     - T59 B
     - C41's list with a guide for each new pin over 100 um from a kept pin, from that kept pin
     - 1
     - 25
     - 28,377
     - no
   * - C48
     - T59 B
     - C47 with the branch of ``u_core_reset.stage2`` from its driver
     - 0
     - 0
     - 27,529
     - yes
   * - C49
     - T59 B
     - C47 with every branch from its driver, bus bits left out by a fault of the trial
     - 0
     - 0
     - 28,243
     - no
   * - C50
     - T59 B
     - the committed stage, every far branch from its driver, with the mapping as in C38
     - 2
     - 24
     - 27,176
     - round 1
   * - C51
     - T59 B
     - ``make revc``: C50, then ``spare_c146_nor2_2`` left out in round 2
     - 0
     - 0
     - 27,694
     - yes

The wire counts every touched net with its kept wires. C35 to C37 were run on T55's revision A with C28's edit
list. C44 to C49 were trials in a scratch session or with an edited list, whose lessons went into C50.

C51 is revision C's layout. ``make revc`` took 250 s, the second round's stage 29 s, of which the detailed route took
13 s. It maps 54 new cells onto spares, rewires three registers and the revision field's tie cell, and touches 111
nets, 26 of them with a guide from their driver. The router found 24 antenna violations once its route was clean
and cured them with 27 jumps to another layer, so no spare diode was needed::

    [INFO GRT-0012] Found 24 antenna violations.
    [INFO GRT-0302] Inserted 27 jumpers for 24 nets.
    revc: 111 nets routed, 27694.2 um and 1967 vias, 0 router markers, 0 antenna violations
    revc: patched layout: 0 router markers, 0 antenna violations, 0 wiring faults

A second ``make revc-map``, ``make revc-eco`` and ``make revc-finish`` with the same spare left out wrote the same
patched DEF (md5 ``14ba7098...``) and final DEF (md5 ``87569836...``), byte for byte.

The router warned that ``net4050``, a read decode that gains a load, keeps 72.5 um of its wire in a ring. The
wiring check counts no fault for it.

The longest touched nets are ``u_core_reset.stage2`` (1,511 um, 5 pins), the pin copy ``net27483`` (1,395 um),
``eco_full_set_n_5`` (1,087 um) and ``eco_core_early_reset_2`` (1,034 um), because the synchronizer's mux stands in
the port band.

Checks of C51
~~~~~~~~~~~~~

``make revc-frozen`` ran the sign-off's frozen, routing and antenna checks of C51's layout against T59's revision B
DEF, with ``base_layers``, ``pins``, ``ports``, ``outline`` and ``clock_tree`` kept::

    PASS  antenna      1 of 1 items passed, 176 s
    PASS  frozen       5 of 5 items passed, 228 s
    PASS  routing      5 of 5 items passed, 593 s

It found 0 cells added, removed, resized or moved and 110 nets rerouted (the tie cell's unused HI net has no wire),
0 of 48,216 signal nets open, no short and no rule violation, and no net over an antenna rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make revc-scan-shift``
     - pass
     - 16 chains, 15,475 scan flops, 2,268 shift cycles, 249 s
   * - ``make revc-clock-tree``
     - pass
     - insertion 3.568 ns and skew 0.495 ns at ss, 1.425 ns and 0.175 ns at ff, SRAM pins -0.124 to +0.189 ns
   * - ``make revc-timing``, functional mode
     - **fail**
     - setup -1.195 ns at ss (one endpoint), hold +0.261 ns; setup +2.991 ns and hold +0.080 ns at ff
   * - ``make revc-timing``, shift mode
     - pass
     - setup +16.608 ns and hold +0.261 ns at ss, +17.991 ns and +0.080 ns at ff
   * - ``make equivalence-revc``
     - **fail**, no answer
     - INCONCLUSIVE after 189 s
   * - ``make revc-frozen``
     - pass
     - as above
   * - ``make revc-eco-case``
     - pass after a new list (C52)
     - release 1.1's list routed clean on this base; the new list was refused with 57 markers

``make revc-timing`` stops after the functional mode fails, so its shift mode was run with the same command by hand.
The failing path runs from the core's synchronizer through every new cell of the running term into the FULL
register, on the long new nets::

    Startpoint: u_core_reset.stage2$_DFF_P_ (clk_core)
    Endpoint: spare_c146_sdfxtp_axi_7 (clk_axi)
       0.284    1.256    1.640   15.117 ^ u_core_reset.stage2$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
       0.186    5.261    4.320   21.361 ^ spare_c057_nor2_0/Y (sky130_fd_sc_hd__nor2_1)
                                -1.195   slack (VIOLATED)

``spare_c057_nor2_0`` drives ``eco_core_running_19`` (817 um, 0.186 pF) with a slew of 5.26 ns, and stage 2
drives 1,511 um. The mapping buffers only the set term's net every 500 um, so the running term and the mux's input
and output, which reach the port band and back, carry no buffer. The equivalence checker found no partner for the
copies of the combiner's and the FFT's clock gates that T59's flow makes (``u_combiner.u_clock_gate.u_cell_copy1``
and others), left 696 registers unknown and ended without an answer. This branch's check does not merge the copies
back into their gates.

The sign-off's own checks were run on C51's layout with revision C's configuration
(``signoff run signoff/kimono_acq_revc.toml --only slack,electrical,clocks,equiv,rtl``, 11 minutes). Frozen,
routing and antenna were left out, because ``make revc-frozen`` had just passed them::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  rtl          6 of 6 items passed, 95 s
    FAIL  electrical   7 of 19 items passed, 202 s
            fail slew/func/ss_100C_1v60: 105 pins over; worst spare_c085_buf_1/A 6.752 ns (at most 0.75), ...
            fail capacitance/func/ss_100C_1v60: 10 pins over; worst spare_c103_nor2_0/Y 238.8 fF (at most 50.36), ...
    FAIL  slack        35 of 36 items passed, 203 s
            fail setup/func/ss_100C_1v60: -1.7186 ns (at least 0), u_core_reset.stage2$_DFF_P_/Q to spare_c146_sdfxtp_axi_7/D; 2 of 12638 endpoints miss, by 1.876 ns in all
    PASS  clocks       16 of 16 items passed, 334 s

The sign-off proves the layout's netlist equal to revision C's synthesized RTL and to its RTL, so only the
project's own equivalence check lacks the merge of the gate copies. The sign-off reads 0.52 ns more setup miss
than the flat check on the same path. Its electrical check fails on the same long new nets: the set term's first
segment (``eco_full_set_n_5``, 1,087 um from ``spare_c103_nor2_0``, a nor2_1) and the running term
(``spare_c057_nor2_0``), where a spare nor2_1 drives 239 and 180 fF against a limit of 50 fF at ss.

Open on revision C:

- The new nets that run over 500 um need a buffer from the spares, or a stronger spare at their start, as the
  set term's later segments have. The mapping buffers only the set term, and only from its second segment on.
  The synchronizer's mux in the port band makes ``u_core_reset.stage2`` and its pin copy 1.4 to 1.5 mm long.
- ``make equivalence-revc`` needs the merge of the clock gate copies that T59's flow makes.
- The full sign-off of revision C, DRC, LVS and power were not run. The diode path of the edit list is untested,
  because the router's layer jumps cured every antenna violation.

Trial: clock gate copies and balance bypasses (T58 to T62)
----------------------------------------------------------

On T55 the flat check put the latest registers, ``u_combiner.input_a[7]`` and ``[0]``, at 4.187 ns. Their clock
passes eight tree stages to the combiner's clock gate, the gate, and four more stages to the registers. The tree
builder's own report on T55's placement showed the cause: ``clk_core reaches a clock gate or divider 1938.7 ps
before its last register``. One gate clocked all 2,164 gated registers of ``u_fft`` over 2.0 x 0.8 mm, and its
subtree took 1.9 ns at the slow corner; the combiner's gate clocked 736 registers over 0.9 x 0.7 mm. The builder
brings each gate's clock pin early and balances every other register to the end of these subtrees, so they set the
insertion of the whole tree.

In the trial, ``flow/kimono_acq/gate_clones.tcl`` runs before the tree is built. It splits each gated group of more than
300 registers into clusters by place and clocks each cluster from its own copy of the gate, which stands at the
cluster's centre with the gate's clock, enable and test enable (8 gates for ``u_fft``, 3 for ``u_combiner``). On
T55's placement, with the tree builder's estimates, the registers came from 3.519 to 3.735 ns without copies and
from 3.298 to 3.537 ns with them; 150 registers a copy came later again (3.649 to 3.851 ns), because the root
tree then had to reach 18 more clock pins. The equivalence checker takes a copy for a register without a partner
and ends without an answer, so its check merges the copies back into their gates first
(``checks/gate_copies.py``), after proving each copy's inputs come from its gate's sources; the sign-off's own
equiv, rtl and structure checks accept the copies as they are (T58).

The balance step then measured T58's routed tree from 3.448 to 4.067 ns and stopped at an FFT bank's SRAM pin
(3.910 ns) with no stronger cell left. On that pin's path the tree builder had left a buffer that drives one cell
beside it (``clkbuf_7_6__f_clk_core``, 0.245 ns), which only pads the branch. The trial's step also tries taking out
such a buffer, or an inverter pair, where its single load stands within 60 um, and counts the gain as the time
between the buffer's input and its load, less half the change of the edge at a tree cell's input; a register or
SRAM pin never takes a slower edge. Each bypass is applied in the plan and the extracted wires are read again.
The step also measured the delay of a planned delay cell against the branch's latency before the cell was put
in, and the edit drops the extracted wires of the net that it splits, so the shift read negative and no delay
cell was ever planned on the spared base; the trial reads the cell's own delay. The aims were set by the offset
that T59 showed between plan and flat check. The trial is commit ec5265f on branch ``clock-gate-copies``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T55
     - T58
     - T59
     - T60
     - T61
     - T62 (clean build)
   * - gate copies, balance moves
     - none; 21 sizes
     - 9 copies; 10 sizes
     - 9 copies; 10 sizes, 6 bypasses, aim 3.80 ns
     - 9 copies; 12 sizes, 9 bypasses, aim 3.70 ns
     - as T60, and 8 delay cells (skew aim 0.33 ns)
     - 9 copies; 11 sizes, 9 bypasses (T60's settings)
   * - balance plan at ss: registers, SRAM pins up to
     - 3.602 to 3.984 ns, 3.973 ns
     - 3.416 to 3.894 ns, 3.910 ns
     - 3.329 to 3.768 ns, 3.785 ns
     - 3.329 to 3.723 ns, 3.723 ns
     - 3.329 to 3.723 ns before the delay cells
     - 3.306 to 3.743 ns, 3.751 ns
   * - flat at ss: insertion, skew (limits 4.0 and 0.6 ns, aims 3.90 and 0.50 ns)
     - 4.187 ns, 0.572 ns
     - 3.971 ns, 0.538 ns
     - 3.901 ns, 0.515 ns
     - 3.860 ns, 0.506 ns
     - 3.865 ns, 0.484 ns
     - 3.827 ns, 0.504 ns
   * - flat at ff: insertion, skew
     - 1.573 ns, 0.228 ns
     - 1.498 ns, 0.215 ns
     - 1.435 ns, 0.178 ns
     - 1.438 ns, 0.180 ns
     - 1.440 ns, 0.181 ns
     - 1.429 ns, 0.170 ns
   * - sign-off setup and hold slack
     - +0.106 ns, +0.074 ns
     - +0.244 ns, +0.077 ns
     - +0.202 ns, +0.077 ns
     - +0.228 ns, +0.077 ns
     - +0.204 ns, +0.069 ns
     - **-0.825 ns**, hold not reached

T58 to T61 keep T55's placement and route it again from the clock tree stage, but their post-clock-tree
constraints are not what the flow writes: the tree of T58 was copied in from one trial, while the constraints
that go with a tree, whose port budgets refer to one register of that tree, came from another trial with 150
registers a copy. Their global routes therefore differ from the flow's. On T58 the sign-off's structure, equiv,
rtl, electrical and clocks checks passed, and revision B on T59 routed clean in 4 minutes (run B14).

T62 is the CI rehearsal of commit 85e3317, which carried the copies, the bypasses and T60's aims, built from a
clean checkout. Its tree equals T58's cell for cell (the same database after the clock tree stage), and its flat
tree reads 3.827 ns and 0.504 ns at ss. Its global route, with the flow's own constraints, differed from T60's
from the first pass, and the routed repair then left 422 slew or load misses and setup at -0.690 ns (SRAM data
inputs of ``u_fft2`` at 3.25 ns of slew). The sign-off's slack check failed at ss by -0.825 ns from ``scan_in[9]``
to the partition's ``scan_in[3]``, a port path of 2.4 mm whose budget refers to a register at 3.747 ns while the
partition's clock pin is reached at 1.33 ns, and by -0.360 ns from the partition's ``scan_out[9]`` to
``scan_out[15]``. CI failed on the top's sign-off timing and the flat timing check.

The gate copies and bypasses lower the tree as planned, but the flow with them does not close timing from a
clean build, so they are not in the flow: the head builds T55's tree, and the trial stays on branch
``clock-gate-copies``. What limits the tree is known (the gated subtrees behind single gates); what a clean build
with the copies needs next is a route and repair that close the scan port paths into the partition, whose
budgets follow the earlier tree.

The gate copies from a clean build, read before any repair (T63, T64)
---------------------------------------------------------------------

T63 builds the head with the copies, the bypasses and T60's aims put back (the head with commits a14a811 and
28c5c47 reverted) from the clock tree stage of the flow's own clean build of T55, whose synthesis and placement it
shares. Its tree has the same nine copies as T62's, and the router closes with 0 violations. Read before the
balance step, on the kit's extraction at ss with the flow's constraints, 22 endpoints already miss setup::

    scan_out[15] (output)                                        9.11   10.00   -0.88 (VIOLATED)
    u_fft.u_butterfly0.multiplicand_im[16]$_DFF_P_/D            12.80   13.42   -0.62 (VIOLATED)
    u_fft.u_butterfly0.multiplicand_re[16]$_DFF_P_/D            12.80   13.33   -0.53 (VIOLATED)

The butterfly's operands come from ``u_fft.u_averager.pair[*]``, clocked by ``u_cell_copy6`` at 3.777 ns, and its
results are taken by registers of ``u_cell_copy3`` at 3.299 ns. The copies split the gated group by place, so a
datapath that one gate kept inside one balanced subtree now crosses two subtrees 0.48 ns apart. The repair after
the tree read these paths on placement estimates and met them (only the ``test_mode`` path, which every mode
holds, stayed below zero). ``scan_out[15]`` leaves the partition's ``scan_out[9]`` 5.52 ns after its clock pin
and takes 2.8 ns of top wiring to the south edge, while its budget refers to a register behind ``u_cell_copy7`` at
3.197 ns, earlier than the references of T55's tree.

The balance step then took the registers from 3.461-4.048 ns to 3.270-3.687 ns (16 cells, 9 bypasses). The routed
repair began at 958 slew or load misses and -0.985 ns. Its first round repaired on global routes, but the router
left 8 markers where more nets than tracks met in channel 1 (near (1236, 803), (1921, 804) and (2050, 804) um), and
the repair put 1,785 cells back. Its later rounds mended the limits (734 to 74) but lost setup (-0.698 to
-1.135 ns) and were undone. It ended at 676 misses and -0.698 ns, the same failure as T62.

T64 tried the trial's balance step alone on T55's routed top, without copies, at T55's aims (3.80 and 0.45 ns).
Before the step the registers read 3.586 to 4.235 ns. It sized ``clkbuf_4_0__f_clk_core`` up (4.235 to 4.058 ns) and
took two padding buffers out of SRAM clock branches, then stopped on a fault of the trial script (``invalid
command name "NULL"`` in the round after the second bypass), so no plan was written and no flat figure exists.

The copies therefore need a cluster rule that keeps each datapath's registers on one copy (or subtrees balanced
to each other on the kit's extraction before routing), and the partition's scan output paths need room of their
own. Neither was tried; the head keeps T55's tree, and the clock-tree row stays open with T55's figures.

Revision C's repeaters (C53 to C55)
-----------------------------------

C51 missed setup and the slew and load limits on the new nets that a small spare drives far. A spare nor2_1
carries 24 fF within the 0.75 ns limit at ss, which is about 110 um of routed wire, and the clusters stand 190 um
apart. The mapping buffered only the set term, from its second segment on. ``flow/eco_map.py`` now reads each
cell's load limit from the slow corner's Liberty and gives every new net, and every reused net's long new branch,
a spare repeater while its estimated load is over that limit (specification, section *Revision C*, *Repeaters on
long nets*). The estimate takes 0.22 fF per routed um from the sign-off's extraction of C51 and a detour of 1.5
from ``eco_full_set_n_5`` (1,087 um routed on a half perimeter of 716 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repeaters
     - Router markers
     - Antenna violations
     - Kept
   * - C53
     - buffers only, placed with the cluster weight, five rounds
     - 61
     - no layout: each round stopped on a buffer of ``spare_c145`` without an access point
     - 
     - no
   * - C54
     - buffers or inverter pairs beside each weak gate, without the cluster weight, eight rounds
     - 53
     - 49 to 124 over the detailed route's passes in round 2, stopped
     - 
     - no
   * - C55
     - C54 with the cluster weight, and each repeater of a chain at least 50 um nearer its loads
     - 41
     - 0 (round 2, with ``spare_c146_nor2_2`` left out as in C51)
     - 0 (23 cured by 24 jumpers)
     - yes

C54's repeaters without the cluster weight took buffers of channel 1's crowded clusters (``spare_c099``,
``spare_c094``, ``spare_c060``, ``spare_c071``, ``spare_c066``, 4.2 to 6.5 um/um2), and one chain stepped four times
inside ``spare_c053`` without coming nearer its loads. C55 takes 95 spares (54 cells of the change and 33 buffers
and 4 inverter pairs) and routes 158 nets, 30,438 um, in a stage of 30 s::

    revc: 158 nets routed, 30438.0 um and 2324 vias, 0 router markers, 0 antenna violations
    revc: patched layout: 0 router markers, 0 antenna violations, 0 wiring faults

Checks of C55
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - C51
     - C55
   * - ``make revc-timing``, functional mode
     - setup -1.195 ns at ss, hold +0.261 ns
     - pass: setup +0.234 ns at ss and +2.993 ns at ff, hold +0.261 ns and +0.080 ns
   * - ``make revc-timing``, shift mode
     - pass (by hand)
     - pass: setup +16.613 ns, hold +0.261 ns at ss; +17.993 ns and +0.080 ns at ff
   * - sign-off slack
     - setup -1.719 ns at ss, 2 endpoints
     - pass, 36 of 36 items; the FULL register's path from ``u_core_reset.stage2`` +0.792 ns at ss
   * - sign-off electrical
     - 105 pins over slew and 10 over load at ss
     - **fail**: 54 pins over slew and 4 over load at ss, 20 over slew at tt, 10 at ff
   * - sign-off frozen, antenna
     - pass
     - pass (7 of 7 items, with met5 and via4 held whole)
   * - sign-off equiv, rtl, clocks
     - pass
     - pass
   * - sign-off routing
     - pass
     - pass (5 of 5 items)
   * - ``make equivalence-revc``
     - no answer after 189 s
     - pass, 30 s, with the clock gate copies merged into their gates
   * - ``make revc-scan-shift``
     - pass
     - pass, 16 chains, 15,475 scan flops, 278 s
   * - ``make revc-clock-tree``
     - pass, 3.568 ns and 0.495 ns at ss
     - pass, insertion 3.559 ns and skew 0.495 ns at ss, 1.421 ns and 0.175 ns at ff, in both modes

The flat check's worst functional path at ss is now the base's own (``u_sequencer.refine_nco_step[4]`` into the
partition). Every pin over the slew limit lies on a net that ``make revc-map`` prints as over its limit with no
repeater near, so the estimate and the sign-off agree on which nets fail::

    fail slew/func/ss_100C_1v60: 54 pins over; worst spare_c069_mux2_0/A1 2.168 ns (at most 0.75), ...
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst rebuffer28868/X 283.5 fF (at most 198.7), ...
    eco_map: net27483 stays over its limit, 224 fF against 94 fF, no repeater near

``make revc-frozen`` was not run on its own, because the sign-off run above made the same frozen, routing and
antenna checks against revision B's DEF with met5 and via4 held as well. ``make revc-eco-case``, DRC, LVS, power
and the full sign-off were not run on C55.

These nets are left:

- the reset selection's pin copy ``net27483`` (1,448 um to the synchronizer's mux in the port band), whose driver
  stands in channel 1 with no free buffer near;
- the address, strobe and data registers' outputs (``araddr_pin[3]``, ``[4]``, ``awaddr_pin[2]`` to ``[4]``,
  ``wstrb_pin[0]``, ``wdata_pin[1]``), which stand about 150 um below the port band's row of clusters;
- the reused partial decodes ``_01133_`` and ``_01134_`` and the decode gates of the port band
  (``eco_status_write_11``, ``eco_status_write_14``, ``eco_enable_write_23``, ``eco_enable_write_27``,
  ``eco_status_read_37``), whose clusters' one buffer and one inverter are already taken;
- ``eco_full_hold_n_18``, ``eco_irq_full_on_33`` and ``eco_data_next_n_50`` beside the read-data registers, and
  the set term's first buffered segment (``spare_c103_buf_0``, 1,093 um), where the next buffer would not bring
  the load 50 um nearer.

The port band's clusters hold one buffer and one inverter each, and the decodes that the mapping builds there
from the registers' outputs take most of them. Building those decodes inside the large cluster beside the
read-data registers, so that only the registers' outputs run far, is the next step; it was not tried.

Revision C on the head's own base (C56, C57)
--------------------------------------------

Since the head keeps T55's tree, revision C must also route on revision B of T55 (B13). ``make revc`` with C51's
mapping (before the repeaters of C55) took 54 spares there and left 12 router markers and 15 antenna violations;
no marker stood over a taken spare, so the stage stopped after its first round and refused the layout. C55's
mapping with its repeaters left 15 markers and 19 antenna violations there (C57), again with no spare under a
marker. The held wires of T55's revision B differ from T59's, and the stage's remedies (spares left out under
markers) do not reach markers that lie on wires between spares; revision C has no clean layout on this base.

What was not run
----------------

A CI rehearsal of commit 1ec10a8 (the same flow settings) built the same layout: the flat clock figures equal T55's to the picosecond, and the scan shift of all 16 chains, flat timing, both equivalence checks and the flow gates passed. No full sign-off ran on this base, and no release build. Revision C's sign-off configuration is written but was
never run; its bench and mutants ran on the RTL only.
