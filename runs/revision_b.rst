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

Revision A, with the result pins at the east end:

.. image:: ../doc/images/kimono_acq_revb_port_band_a.png

Run B4, with the pins in the slot and the east end cleared:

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

Revision B is therefore not signed off. The three misses have one cause besides the layout. The partition of revision A was taken from its build without a sign-off of its own in the same tree, so neither LVS nor the levels check could find a run that had judged its GDS. ``make signoff`` signs the partition off first and should clear both. The record check needs a row in ``runs/signoff.csv``, written by a passing full run with ``--record``. DRC, antennas, routing, IR drop, every timing check, equivalence, gate simulation and the frozen comparison passed. The three misses stand in ``signoff/pending``.
