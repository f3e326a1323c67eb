Revision B
==========

Revision B moves the result link's 66 pins into the slot between the AXI4-Lite port and the code link, and times the sample and result links at 5.0 ns. ``make revb`` builds it from a copy of the routed top (``flow/revb_eco.tcl``), and the runs below were made on the routed revision A of run T18's layout files. Each run took about two minutes for the ECO and one for the final views and the GDS merge, on 8 threads.

Moved ports
-----------

The slot is found from the pin order, between ``axi_irq`` (x 1,125.85 um) and ``code_data[0]`` (x 1,814.93 um), and the 66 pins take its positions in their order on met2, at a pitch of 10.285 um before snapping to the track.

.. list-table::
   :header-rows: 1

   * - Pins
     - Revision A x (um)
     - Revision B x (um)
     - Driven from or to
   * - ``result_data[0]`` to ``result_data[63]``
     - 2,873.85 to 3,521.99
     - 1,135.97 to 1,784.11
     - the Q net of ``u_result_link.result_data[i]``, through a new chain
   * - ``result_valid``
     - 3,532.11
     - 1,794.23
     - the Q net of ``u_result_link.result_valid``, through a new chain
   * - ``result_ready``
     - 3,542.23
     - 1,804.81
     - a new chain of 1,705 um to the load-term gate, which moved beside the logic that it feeds

The output routes from flop to pin are up to 2,426 um long. The ECO removed 171 cells that served only these ports (the output buffers, the input buffer of ``result_ready``, its diodes at the old pin and the inverter pair behind its load-term gate), and placed 226 ``buf_8`` cells at most 650 um apart before the repair.

Runs
----

Run B1 repaired the ``result_ready`` cones on global routes with the whole design free. That first try sized 12,072 cells and added 4,543 buffers, so it was stopped, and every later run holds all cells outside the cones behind the 72 registers of ``result_ready``. Run B1 then met timing in the router (+0.041 ns) but missed the sign-off by 0.166 ns, because the sign-off's extraction reads the result link's paths about 0.2 ns slower than the router's own.

Run B2 aimed the repair on global routes at 0.4 ns and the routed repair at 0.3 ns, and met the sign-off's slack, but the repair had resized and moved some result link flops. Their leaves' nets then counted as touched and lost their wires, so one port-band leaf (``clknet_leaf_329_clk_core``) was routed again and lost 7.4 fF. The frozen logic check also failed on two registers whose cones the repair had rebuilt (``result_data[59]`` and ``[63]``). Its sign-off folder was moved while the constrained check still ran, so that check has no result.

Run B3 held every register and never destroys a clock net's wires. Its leaf loads changed by at most 3.2 fF. The sign-off's slack failed by 0.009 ns on ``count[3]``, because the routed repair could not reach its aim while the held cells outside the result link stayed below it, and undid its rounds.

Run B4 aims the repair on global routes at 0.5 ns with area priced low, and the routed repair at 0.1 ns. The frozen configuration excepts ``u_result_link.*`` from the logic kind, since which cones are rebuilt changes from run to run. It passed every check that was run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``result_ready``, router (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Added
     - Moved
     - Removed
     - Resized
     - Largest leaf change (fF)
     - Frozen
   * - B1
     - +0.041
     - -0.166
     - +0.087
     - 312
     - 63
     - 185
     - 129
     - -7.1
     - pass
   * - B2
     - +0.252
     - pass
     - pass
     - 337
     - 65
     - 190
     - 129
     - -7.4
     - fail (logic)
   * - B3
     - +0.177
     - -0.009
     - pass
     - 336
     - 53
     - 195
     - 99
     - +3.2
     - fail (except names)
   * - B4
     - +0.552
     - +0.045
     - +0.087
     - 322
     - 57
     - 187
     - 104
     - +1.7
     - pass

The counts are those of the ECO report, without fill, tap and decap cells. The sign-off's setup figure of run B4 is that of revision A's own worst path (``u_fft.u_butterfly1.sum_re[0][15]``, +0.049 ns in run T18), and no result link path is among its five worst.

Timing before and after
-----------------------

In the router, at the slow corner with the revision-B budgets:

.. list-table::
   :header-rows: 1

   * - Stage of run B4
     - Worst setup (ns)
     - ``result_ready`` (ns)
     - Result outputs (ns)
   * - revision A as routed
     - -0.564
     - -0.564
     - +1.526
   * - pins moved, new chains, global routes
     - -3.446
     - -3.446
     - +1.090
   * - repaired on global routes
     - +0.111
     - +0.630
     - +1.057
   * - routed in detail
     - +0.174
     - +0.552
     - +1.141
   * - final, after fill
     - +0.173
     - +0.552
     - +1.141

Before the repair, the load-term gate (a ``nand2b_1``) drove 130 fF to its four loads and took 1.8 ns. The repair rebuilt the cones of the pop term, and the path from ``result_ready`` to ``count[3]`` now takes 3.75 ns from the pin where revision A took 4.6 ns.

ECO report
----------

``make eco-report`` on run B4::

    cells: 322 added, 187 removed, 57 moved, 104 resized without fill/tap/decap (1659, 1781, 57, 400 with them); PASS: 379 cells added or moved, within the limit of 1200
    clock tree: 869 cells and 645 leaves in A, 869 and 645 in B; PASS: the clock tree is the same in both revisions

No register is moved or resized. The 57 moved cells are gates of the result link's cones, repeaters that the routed repair moved to their wires, and tie cells pushed one site aside by their padding.

Clock leaves
------------

The ECO extracts every leaf before and after, with the router's extraction at the slow corner. The leaves of the result link's registers:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Revision A (pF)
     - Run B4 (pF)
     - Largest change (fF)
   * - ``clknet_leaf_291`` to ``_312`` (channel 1)
     - 0.0193 to 0.0379
     - 0.0196 to 0.0383
     - +1.04 (``_302``)
   * - ``clknet_leaf_323`` to ``_328`` (port band)
     - 0.0248 to 0.0275
     - 0.0254 to 0.0278
     - +0.81 (``_324``)
   * - ``clknet_leaf_329`` (port band)
     - 0.0623
     - 0.0623
     - +0.02

Five of the 650 leaf and tree nets changed by more than 1 fF, and none by more than 1.67 fF, within the 10 fF allowed. The flat clock check (``make revb-clock-tree``) reads 3.564 ns of insertion and 0.500 ns of skew at ss, and 1.435 ns and 0.235 ns at ff, against 3.561 ns and 0.499 ns in run T18.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist to the RTL (``make equivalence-revb``)
     - PASS on runs B1, B3 and B4, about 15 s each
   * - Scan shift (``make revb-scan-shift``)
     - PASS on runs B3 and B4: 16 chains of 934 to 979 flops (4.8% apart), every scan flop on a traced chain
   * - Clock trees, flat (``make revb-clock-tree``)
     - PASS on run B4, figures above
   * - Timing, flat (``make revb-timing``)
     - PASS on run B4, table below

Flat timing of run B4 over both levels, in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Boundary setup
     - Boundary hold
   * - ``func``, ``ss_100C_1v60``
     - +0.173
     - +0.355
     - +0.740
     - +1.230
   * - ``func``, ``ff_n40C_1v95``
     - +2.838
     - +0.095
     - +3.839
     - +0.362
   * - ``shift``, ``ss_100C_1v60``
     - +16.492
     - +0.355
     - +24.851
     - +1.230
   * - ``shift``, ``ff_n40C_1v95``
     - +17.838
     - +0.095
     - +27.839
     - +0.362

Port band
---------

Revision A of run T30, with the result pins at the east end:

.. image:: ../doc/images/kimono_acq_revb_port_band_a.png

Run B7, with the pins in the slot and the east end cleared:

.. image:: ../doc/images/kimono_acq_revb_port_band_b.png

Sign-off
--------

Runs B1 to B4 were signed off with ``--only lock,constrained,slack,frozen``. The lock check is not applicable in this tree. Run B4 then went through the full sign-off once (44 minutes, DRC 2,655 s of it)::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  frozen       6 of 6 items passed, 373 s
    PASS  ir           2 of 2 items passed, 575 s
    ERROR lvs          12 of 13 items passed, 1099 s
            error inside/acq_refine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  drc          3 of 3 items passed, 2655 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail acq_refine: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=236.1 period_ns=10 setup_slack_ns=0.044798 hold_slack_ns=0.087076 ...
    SIGNOFF FAIL kimono_acq_revb (not signed off): 28 passed; failed: lvs, levels, record; not applicable: lock, rebuilt, faults

Run B4 was therefore not signed off. The three misses had one cause besides the layout. The partition of revision A was taken from its build without a sign-off of its own in the same tree, so neither LVS nor the levels check could find a run that had judged its GDS. ``make signoff`` signs the partition off first, and the record check needs a row in ``runs/signoff.csv``, written by a passing full run with ``--record``. DRC, antennas, routing, IR drop, every timing check, equivalence, gate simulation and the frozen comparison passed. The three misses stood in ``signoff/pending`` until the release build, in which run B7 passed all three.

Runs on the balanced top (B5 to B7)
-----------------------------------

Run B5 was the ECO of run B4 on run T28's routed top: 292 cells added, 40 moved, 197 removed and 73 resized (332
against 1,200), the clock tree the same, and the sign-off's slack, electrical and frozen checks passed (+0.220 ns).

Run T30 then balanced revision A's clock tree on the sign-off's extraction (see *Clock tree of the top*). Run B6
was the same ECO on that layout, in the full ``make signoff`` of commit 7dce279. Its sign-off failed one slack
item:

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.39664 ns (at least 0), sample_valid to u_capture.valid_pin$_SDFF_PP0_/D; 1 of 12433 endpoints miss, by 0.3966 ns in all

Revision B tightens the sample inputs' budget to 5.0 ns as well as the result link's, but the ECO repaired only
the cones behind ``result_ready``. Revision A's repair had no reason to keep ``sample_valid`` short under its own
budget, and on T30 it had left 4.6 ns of buffers between the pin and its register, where T28 had 2.5 ns. In the
router the ECO also timed ``scan_en``'s setup at 100 MHz, which read about -4 ns and weighed on the total slack by
which every repair round is kept or undone (rounds 2 and 3 of B6 were undone). Run B7 frees the cells of the
sample inputs' cones for repair beside those of ``result_ready`` (1,031 cells, 106 endpoints), and leaves
``scan_en``'s setup out, as revision A's repair does. The ECO report's clock tracing also passes through delay
cells now: in B6 it stopped at the delay cell that T30 put at the root of ``clk_axi`` and compared 377 tree
cells; it now compares all 421.

In the router, at the slow corner with the revision-B budgets:

.. list-table::
   :header-rows: 1

   * - Stage of run B7
     - Worst setup (ns)
     - ``result_ready`` (ns)
     - Result outputs (ns)
     - Sample inputs (ns)
   * - revision A as routed
     - -0.500
     - +0.246
     - +1.282
     - -0.500
   * - pins moved, new chains, global routes
     - -2.136
     - -2.136
     - +1.295
     - -0.535
   * - repaired on global routes
     - -0.140
     - +0.861
     - +0.758
     - +1.816
   * - routed in detail
     - +0.204
     - +0.823
     - +0.656
     - +2.015
   * - final, after fill
     - +0.203
     - +0.817
     - +0.653
     - +2.016

The output routes are up to 2,534 um long and ``result_ready``'s chain has four buffers over 1,733 um. The ECO
removed 192 cells that served only the result ports and placed 232 buffers before the repair.

``make eco-report`` on run B7::

    cells: 358 added, 203 removed, 43 moved, 80 resized without fill/tap/decap (1809, 1896, 43, 386 with them); PASS: 401 cells added or moved, within the limit of 1200
    clock tree: 421 cells and 299 leaves in A, 421 and 299 in B; PASS: the clock tree is the same in both revisions

The largest change of a leaf's load is 2.71 fF over 433 leaf and tree nets, within the 10 fF allowed.

Run B7 was built and judged by the release build's ``make signoff`` (commit 061a557). Its full sign-off passed
(30 checks, and 31 with ``--release``; excerpts in *Full sign-off of both levels*), the frozen comparison with
revision A included, with +0.237 ns of setup and +0.048 ns of hold. Its own checks passed: the ECO report above,
equivalence of its final netlist to the RTL (20 s), the scan shift of all 16 chains, the clock trees flat (3.984 ns
and 0.457 ns at ss, 1.466 ns and 0.185 ns at ff, against 3.980 ns and 0.456 ns in revision A), and flat timing with
its budgets (+0.237 ns setup at ss, +0.051 ns hold at ff, and the shift mode).


Runs on the spared base (B12, B13)
----------------------------------

Run B12 was the ECO on the spared base of run T55 (release 1.2). Its first detailed route ran for 39 minutes and
ended with one marker, and the detailed routes of the routed repair kept 1 to 14 more near the same place until
the run was stopped after 70 minutes::

    Violations left: 1 Short on met2.
      1 at ( 1922.04 803.46 ) - ( 1922.18 805.70 ): more nets than tracks
    [WARNING DRT-9910] 1 violations are left after 9 rounds; this call does not close the route.

The marker lies 1.1 um east of the south-east corner of ``u_fft1`` (1,920.96, 805.12), at the mouth of the gap
between ``u_fft1`` and ``u_fft2``, where the wires of the macro's port 1 pins leave its east edge. The ECO's
database before the detailed route was written again (the ECO repeats B12's figures to the picosecond), and B12's
route was run on it with a marker report after each iteration. The first iterations also left markers among the
result link's resized gates at about (2,950, 750) um, which cleared within a minute. After that every marker lay
within 17 um of the corner, between nets that pass it (repeater nets and the nets into ``u_fft1``'s port 1
address pins), and the route was stopped after 8 minutes at 4 to 11 markers. Neither B12's reports nor this run
showed a marker in the port band.

No spare or tie cell stands near the corner: the nearest spare is ``spare_c086_sdfxtp_core_0``, 51.6 um away.
No new cell stands there either. The cells that the ECO changed at the corner are six gates that the repair on
global routes resized: ``_24236_`` (``nand2_8`` to ``nand2_2``), ``_24234_`` (``nand2_2`` to ``nand2_1``, and
moved 5.5 um west to the macro's east edge), ``_24235_``, ``_24229_``, ``_28508_`` and ``rebuffer26477``. Their
nets (``_00988_`` to ``_00990_``) lost their wires, and the router had to find room for them among the held
wires of the corner. These gates lie in the fan-in cones of the 106 endpoints behind ``result_ready`` and the
sample inputs, but on no path from those ports: 774 of the 936 cells that B12 set free were such side gates. The
repair worked on register paths that read late only on global routes, such as
``u_fft.u_averager.pair[11]`` to ``u_fft.u_butterfly0.multiplicand_re[15]`` (-1.375 ns on global routes,
+0.243 ns once routed in detail).

The ECO's legalization keeps the tie cells' padding: no ``conb_1`` abuts another cell after the ECO. Three
changed cells abut spare gates (``revb_result_data_11__1`` beside ``spare_c124_mux2_0`` in the port band,
``revb_result_data_35__0`` beside ``spare_c123_nand2_0`` and a resized repeater beside ``spare_c147_xor2_0`` in
channel 1), and all three routed clean.

Run B13 holds the side gates. Only the gates on paths from ``result_ready`` and the sample inputs stay free,
with the new chains and the moved load-term gate. The base was not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - B12
     - B13
   * - cells free for repair
     - 936
     - 395 (541 side gates held)
   * - repair on global routes: buffers added, cells resized, buffers removed
     - 80, 153, 8
     - 126, 120, 27
   * - ``result_ready`` on global routes (ns)
     - +0.628
     - +0.748
   * - first detailed route
     - 2,335 s, 1 marker left
     - 16 s, 0 markers
   * - routed repair
     - stopped at 70 minutes with 1 to 14 markers
     - 2 rounds kept, 0 markers
   * - antenna violations
     - not reached
     - 0
   * - setup and hold in the router, final (ns)
     - not reached
     - +0.256 and +0.086
   * - ``result_ready`` in the router, final (ns)
     - not reached
     - +0.768
   * - largest change of a leaf's load
     - not reached
     - +7.66 fF (``clknet_leaf_277_clk_core``)
   * - ``make revb-eco`` and ``make revb-finish``
     - stopped
     - 1.3 to 2.3 minutes and about 1 minute

Two runs of B13 wrote the same DEF and netlist byte for byte. The spare check after the ECO passed::

    spares: PASS at 6_1_fill.odb, 1518 listed cells present and connected (tie 172, flop 157, gate 1022, diode 167)
    spares: PASS at 6_1_fill.odb, 8 metal revision tie cells with one load each, at most 65 um from their read-data registers, 8 antenna diodes on their nets

``make eco-report`` on run B13::

    cells: 381 added, 241 removed, 36 moved, 32 resized without fill/tap/decap (1742, 1878, 36, 376 with them); PASS: 417 cells added or moved, within the limit of 1200
    clock tree: 1002 cells and 772 leaves in A, 1002 and 772 in B; PASS: the clock tree is the same in both revisions

The sign-off's groups for the layout's timing and logic, run with their own ``--out``
(``--only slack,electrical,clocks,logic,routing,antenna``, 12 minutes)::

    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  frozen       6 of 6 items passed, 299 s
    PASS  antenna      1 of 1 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 358 s
    PASS  routing      5 of 5 items passed, 724 s
    figures: synth_cells=27689 wire_length_um=4.5117e+06 period_ns=10 setup_slack_ns=0.10073 hold_slack_ns=0.073134
    SIGNOFF PARTIAL kimono_acq_revb (not signed off): 11 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Size, structure, equivalence, the RTL comparison and crossings passed as well. The worst setup path is revision
A's own (``u_bst3.u_macro/dout0[3]`` to ``u_refine_feed.burst_data_q[99]``, +0.106 ns in T55), and the worst
output at ss is ``scan_out[0]`` (+0.435 ns), so every result output keeps more than that.

Own checks of run B13:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist to the RTL (``make equivalence-revb``)
     - PASS, 41 s
   * - Scan shift (``make revb-scan-shift``)
     - PASS: 16 chains, 15,475 scan flops
   * - Clock trees flat, on the sign-off's parasitics of both levels
     - FAIL as revision A does: 4.195 ns and 0.575 ns at ss (T55 4.187 ns and 0.572 ns), 1.575 ns and 0.229 ns at ff
   * - Clock trees flat, on the router's parasitics (``make revb-clock-tree``)
     - 3.768 ns and 0.467 ns at ss, 1.539 ns and 0.236 ns at ff
   * - Timing flat with revision B's budgets, on the sign-off's parasitics
     - PASS: setup +0.101 ns at ss, hold +0.073 ns at ff, the shift mode met

The flat checks on the sign-off's parasitics read the partition's sign-off folder of the CI build of T55 and the
top's folder of the run above. The tree's miss is the open item of the spared base, and revision B adds 8 ps to it
through its leaf loads.

The routed repair mends slew on the first segment of some output chains with up to five buffers, because the
repair on global routes sized the chain's first buffer down (``result_data[63]``: ``clkbuf_1`` behind its flop).
That leaves the result outputs +0.256 ns in the router, against +1.007 ns before the routed repair. The
sign-off reads them above +0.435 ns at ss. The full sign-off of B13 (DRC, LVS, IR drop, power and the goals) has
not run, and revision C has not been built on it.
