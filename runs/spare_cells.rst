Spare cells
===========

Both levels now carry spare cells for a change made with metal and via masks alone, and the top's eight metal revision tie cells are held in place through the flow (specification, section *Spare cells*). The runs below built the RTL of the metal revision field (ID bits 15:8 from eight tie cells), the partition first from its synthesized netlist and the top from synthesis on the partition's new views, on 8 threads. Release 1.1's build (runs P20 and T43) is the reference. Run P21's synthesis, floorplan and the partition's views before it were taken from a copy of the release build's folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clusters
     - Spare cells (share)
     - Farthest row point
     - Outcome
   * - P21
     - partition with spares on a 200 um grid, clusters dropped where others reach their points
     - 39
     - 663 (1.71%)
     - 149.8 um
     - routed and views written; every spare check passed; 0.2 um inside the reach, so a margin was added
   * - T50
     - top on P21's views, metal revision tie cells moved beside their loads
     - 120
     - 1,648
     - not measured
     - stopped at placement by the spare check: a tie cell 656 um from its read-data register
   * - T51
     - tie cells moved beside their read-data registers
     - 120
     - 1,648 (3.98%)
     - 154.8 um
     - stopped at placement by the spare report: a point of the west strip at (421, 405) um out of reach
   * - P22
     - clusters laid out to reach 135 um on a 190 um grid
     - 48
     - 816 (2.10%)
     - 125.4 um
     - routed and views written; every spare check passed
   * - T52
     - top on P22's views, the same margin
     - 157
     - 2,136 (5.07%)
     - 135.3 um
     - global routing failed (GRT-0232) at 150% near (1,476.6, 731.4) um in channel 1
   * - T53
     - top's clusters centred in the row points nearest to them
     - 148
     - 1,991 (4.74%)
     - 133.1 um
     - routed with no DRC violation; the clock tree 0.8 to 1.0 ns late, as was P22's; stopped in the balance step
   * - P22b
     - P22's placement, clock tree built from named buffers and inverters
     - 48
     - 816 (2.10%)
     - 125.4 um
     - routed and views written; tree 2.165 to 2.195 ns from the clock pin by the tree builder's estimate; every spare check passed
   * - T53b
     - T53 on P22b's views, with the same tree cells
     - 148
     - 1,991 (4.77%)
     - 133.1 um
     - tree up to 3.640 ns by the tree builder's estimate (T53 4.366, release 3.518); global routing failed (GRT-0116) at 155% near (1,587.0, 607.2) um

Run T50
-------

The spare script moved each metal revision tie cell beside its one load, and the check after placement stopped the flow::

    spares: FAULT a metal revision tie cell lies 656 um from its read-data register, over 100 um

The load is a gate of the read multiplexer, which placement had put in channel 1 with the register file's control registers, while the read-data registers stand at the top of the port band, about 470 um further south. The script now follows the load through the multiplexer to the register and places the tie cell there. In run T51 the eight cells lay at most 19 um from their registers.

Run T51
-------

The clusters were built to reach exactly 150 um from sampled row points, and the legaliser then moved their cells. The spare report of the placed top failed::

    spares: every row point within 154.8 um of a cluster's centre (farthest at (421, 405), limit 150); cells at most 41 um from their centre
    spares: FAIL, a row point lies 155 um from the nearest cluster

Run P21 had passed with 149.8 um. The clusters are now laid out to reach 135 um (``SPARE_MARGIN`` in ``flow/spares.mk``) on a grid of 190 um, and the partition was built again (P22, 125.4 um).

Run T52
-------

Global routing stopped::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 150% near (1518.0, 731.4) um. With 9253 tracks over 115% and 308 gcell edges short of free tracks
    [WARNING GRT-1285] 1103 nets must cross the edge of the area from (1242.0, 213.9) to (1911.3, 807.3) um, but at these settings the router counts 906 tracks across it
    [ERROR GRT-0232] Routing congestion too high.

The release build's top reached 144% at (1,504, 718) um in the same spot with 4 gcell edges short of tracks. The grid lines did not follow the bands: the squares that fall mostly in a burst or FFT bank had put their clusters on the bank's edge, so channel 1 held two lines of clusters, at y 646 and 797 um, beside the banks' pins, where one line in its middle reaches every point of the 176 um channel. The script now moves each cluster of the top three times to the row point nearest the middle of the row points that lie nearest to it, and adds and drops clusters again after each move. The partition's core is rows alone, and the same script without the moves gives run P22's spares again, cell for cell.

Run T53
-------

Channel 1 holds one line of clusters at y 721 um, and 9 fewer clusters than run T52 stand at the top. Global routing passed at 148% near (1,531.8, 731.4) um with 73 gcell edges short of tracks, against 4 in the release build.

Detailed routing ended with no violation. The spare check then stopped the flow at ``5_route``::

    spares: FAULT u_axi_regs.u_metal_revision.g_bit[0].u_tie has 2 loads

The antenna repair after global routing had put a diode on seven of the eight tie nets, which run 500 to 558 um from the tie cells beside the read-data registers to the read multiplexer in channel 1. A diode carries no logic, so the check now counts diodes apart from loads, and the flow went on from the routed database.

The clock balance step then measured the top's registers at 4.174 to 4.999 ns at ss (skew 0.825 ns) and the partition's at 3.303 to 3.483 ns from its clock pin, where the release build had 3.374 to 4.024 ns and 2.201 to 2.324 ns. Its rounds brought the latest sink down by 0.15 to 0.24 ns each, so the run was stopped. Both trees were built of buffers alone:

.. list-table::
   :header-rows: 1

   * - Partition's tree (``4_1_cts.log``)
     - Release build
     - P21
     - P22
   * - latency from the clock pin, tree builder's estimate
     - 2,160 to 2,184 ps
     - 2,270 to 2,307 ps
     - 3,277 to 3,320 ps
   * - cells
     - 903, mostly ``clkinv_16``, ``inv_12``, ``inv_16``
     - mixed buffers and inverters
     - 999, all ``buf_*``

In P22 and T53 the tree builder reported::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sky130_fd_sc_hd__buf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 26 % to the latency of the tree.

It had not done so in the release build nor in run P21, which also carried spare flops on the root, so the choice follows the spares' places, not their presence alone. A trial on P22's placement with the kit's buffers and inverters named gave 2,167 to 2,198 ps, so both levels now name them (``CTS_CELLS`` in ``flow/spares.mk``). P22b rebuilds the partition from its placement with that list, and T53b the top from synthesis on P22b's views.

Run T53b
--------

With the named cells the partition's tree came back to 2.165 to 2.195 ns from its clock pin (P22b), and the top's tree builder estimated its latest register at 3.640 ns, against 3.518 ns in the release build. Global routing of the top then failed in the same channel::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 155% near (1587.0, 607.2) um. With 8079 tracks over 115% and 1018 gcell edges short of free tracks
    [WARNING GRT-1285] 1121 nets must cross the edge of the area from (1242.0, 213.9) to (1911.3, 807.3) um, but at these settings the router counts 908 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lies on the north edge of ``u_bst1``, where port 0's pins face channel 1, about 115 um south of the nearest spare cluster (1,591, 721). The release build reached 144% in the same channel and run T53 148%, so the spares' 2,292 cells at the top (the 1,991 spares and 301 tie cells, 5.5% of its cells) take the channel from just routable to just not. The spares are created after global placement, so the placer's routability step never sees them, and the legaliser packs them into the channel beside cells that were placed for its wires alone.

Checks on the first base
------------------------

The partition of run P22b is the first base whose spares are on the chains with a tree as fast as the release build's. On it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/acq_refine.toml --only lock,equiv,rtl,structure`` (own ``--out``)
     - lock, structure, equiv and rtl passed (SIGNOFF PARTIAL, 4 passed); equiv and rtl compared with ``scan_en`` at 0, scan outputs left out
   * - spare check after each stage (``4_cts``, ``5_route`` before and after the routed repair, ``6_final``)
     - passed, 912 listed cells (816 spares and 96 tie cells)
   * - ``make check-spares-case``
     - the check rejected its bad case: ``spare_c000_sdfxtp_core_0: CLK does not reach clk_axi`` and ``spare_c000_inv_9 is gone``
   * - scan shift of the partition's 10 chains (``checks/scan_shift/run.sh acq_refine``)
     - passed: 9,444 scan flops on 10 chains of 944 or 945, as the stitch log gives (SCAN SHIFT PASS, 116 s)
   * - timing of the partition (``make timing-acq_refine``)
     - lock, slack and constrained passed: setup +0.554 ns, hold +0.082 ns at the sign-off (release build +0.564 and +0.109 ns)

The placed levels of runs T53b and P22b also pass CI's floorplan and scan check (``make check-floorplan``: 13 passed, utilization 54.4%, 16 chains of 944 to 1,006 flops, 6.6% apart) and the early sign-off on their placed DEFs (``make early-LEVEL``: lock, sdc, constrained, exceptions and placement passed at both levels).

The structure check, which fails on a constant output, an unread input or a badly driven net, passed with every spare gate's output open and every spare flop's D input tied.

The top has no routed base with the named tree cells, because run T53b failed global routing. Its sign-off groups (lock, equiv, rtl and structure, and slack, electrical, clocks and placement), its scan shift and the flat clock tree check were therefore not run, and neither was the flat check over both levels.

The trees built after placement show where the spare flops add sinks to sparse branches. Counted on the clock leaf nets of ``4_cts``:

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf nets with spare flops
     - Of them with spare flops alone
     - Fewest sinks on such a leaf
     - Mean sinks on these leaves
   * - ``kimono_acq`` (T53b)
     - 94
     - 19
     - 1 (four leaves, such as ``clknet_leaf_225_clk_core``)
     - 6.5
   * - ``acq_refine`` (P22b)
     - 35
     - 8
     - 4
     - 12.0

A leaf of spare flops alone is a branch that the tree builds and balances only for them, in the west strip, the gaps and the strip under the partition, where no other register stands. Taking such a flop later adds no sink, as planned, but the 27 branches cost clock power and tree cells now. Giving the clusters in regions without registers no flop, and more flops to the clusters among registers, would remove them.

Revision B was not built on the new base. ``flow/revb_eco.tcl`` now holds again what revision A held (the spare gates, diodes, tie cells and tie nets) after its repairs, and ``make revb-eco`` runs the spare check on its database, but neither has run.

Pictures
--------

.. image:: ../doc/images/kimono_acq_spares.png

The spare clusters of the placed top in run T55, with the smaller mix of the run record *Release 1.2 work* (``make picture-spares-kimono_acq``): spare gates, diodes and tie cells in green, spare flops in yellow, the banks, the code store and the partition as outlines. The partition's own spares lie inside its outline and are not drawn here.

.. image:: ../doc/images/acq_refine_spares.png

The partition's 48 clusters in run P22 (``make picture-spares-acq_refine``).

Open
----

- The top's global routing. Channel 1 between ``u_bst1`` and ``u_fft1`` was 144% full in the release build, and the top's 2,292 spare and tie cells took it to 148% (T53, routed with no violation) or 155% (T53b, failed). With 1,518 spare and tie cells in run T55 the top routed; run T56 failed again on a slightly different netlist (run record *Release 1.2 work*). A placement that counts the spares is the next step: an incremental global placement around the held clusters, tried on T53b's placement, raised the placer's wire estimate from 3.47 to 4.24 m and its top 1% routing estimate from 1.259 to 1.287, so it was not adopted. Creating the clusters before global placement, as held cells on rows alone, would let the placer's routability step see them; the larger clusters beside the units need the placed units and would still follow.
- The top holds 4.7% spares and the partition 2.1%, against at least 1.5%. The top's count follows from the 150 um reach over narrow bands; a tie cell's high output is unused, so using both outputs would halve the 301 tie cells.
- The tree builder chose the buffer family (CTS-0934) in P22 and T53 but not in P21, whose spare flops were also on the root. The named cell list avoids it without explaining it.
- The metal revision tie nets run 500 to 558 um to the read multiplexer in channel 1, and seven of eight carry an antenna diode. Placing the read multiplexer beside the read-data registers would shorten them.
- The spare coverage is measured from sampled row points (every 5 um along each row) on the placed DEF, not on the routed one. The spare cells are ``dont_touch`` or guarded, so later stages move none of them, but the check after each stage does not measure their places.
- Figures of the partition's timing are the router's own after routing, not the sign-off's.
