Revision C stage
================

Revision C's layout stage (``make revc-eco``, then ``make revc-finish``) was proved before the spared base existed, on the routed revision B of a release 1.1 build, with a test list that does on existing cells what revision C will do on spares. The list comes from ``make revc-test-edits`` and changes function, which a test of the mechanism allows. Every run used 4 threads.

Test list
---------

.. list-table::
   :header-rows: 1

   * - Edit
     - Pins
     - Place (um)
   * - ``u_bst0.macro_addr1[0]`` D moves from the LO net of tie cell ``u_bst0.macro_addr1[1]$_DFF_P__10`` to a new net on the HI pin of tie cell ``kimono_acq_1``
     - load (1,029.0, 204.0), tie (569.9, 10.9)
     - port band
   * - ``rebuffer17989`` A joins ``_03541_``
     - load (414.5, 204.0), driver (2,900.8, 641.9)
     - east end of channel 1 to the west end of the port band, 2,924 um apart
   * - ``rebuffer12515`` A joins ``_13288_`` (run C2 on), ``_07756_`` (run C1)
     - load (981.6, 73.4), driver (2,302.3, 704.5) or (1,497.3, 699.0)
     - channel 1 to the port band, 1,952 or 1,141 um apart
   * - ``_40745_`` A1 joins ``net18269``
     - load (920.9, 130.6), driver (1,300.0, 1,327.4)
     - channel 2 through a gap of the bank rows to the port band, 1,576 um apart

The tie cells are the eight ``conb_1`` nearest the west end of the port band. Each reconnection also touches the net that the input leaves, so the list touches eight nets.

Runs
----

Run C1 kept four router markers near ``_07756_``, which is driven at (1,497, 699) um, the tightest spot of channel 1. The route log named the walled-in pins, and the check of the patched DEF failed:

::

    Violations left: 2 Metal Spacing on met1, 1 Metal Spacing on met2, 1 Short on met1.
      2 at ( 1271.53 696.90 ) - ( 1271.82 697.39 ): pins or wires hemmed in by obstructions or supply wires
    revc: patched layout: 4 router markers, 3 antenna violations, 0 wiring faults

Both pins of the old net, ``_30625_/X`` and ``_33890_/B2``, sat among held wires that the base had routed close round their old access. Trials with the same list on revision A's DEF, whose channel 1 is the same, gave the same four markers with a global route that counted every held wire (the tightest gcell then read 22% of capacity, where it had read 5%). Keeping the net's old wires as fixed boxes of its own left the router without access points there. With the one edit on revision B's DEF, wires off the tracks left 4 markers, and met2 or met3 as the lowest layer left 6 and 14. The three antenna violations, on ``net13070``, ``net18269`` and ``revc_test_hi``, stayed because the router cures antennas only once its route is clean. With ``_07756_`` left out, the same nets were cured. A net like ``_07756_`` therefore cannot take a new load in this stage, which the specification's section on revision C lists as a limit. Run C2 joined the same input to ``_13288_`` in the east half of channel 1 instead.

Run C2 routed the eight nets clean, and run C3 repeated it with the same patched DEF, byte for byte (md5 ``639e7c50...``). ``make revc-finish`` wrote the DEF, netlist and GDS. Its DEF differs from the patched one only in its first line and in the place of the new net, which the writer sorts. ``make revc-frozen`` then ran the sign-off's frozen, routing and antenna checks against revision B's DEF:

::

    PASS  antenna      1 of 1 items passed, 235 s
    PASS  frozen       5 of 5 items passed, 270 s
    PASS  routing      5 of 5 items passed, 724 s

The frozen check found 0 changes in ``base_layers``, ``pins``, ``ports``, ``outline`` and ``clock_tree``, with 0 cells added, removed, resized or moved and 8 nets rerouted. The routing check found 0 of 48,034 signal nets open, no short and no rule violation.

Run C4 is ``make revc-eco-case``, the edit of run C1 alone. The stage refused it with 4 router markers. The edit list reader was also given three bad lists, and stopped on each before routing:

::

    revc: /tmp/bad1.txt:1: no instance no_such_cell
    revc: /tmp/bad2.txt:1: rebuffer12515/A is on net12505; disconnect it first
    revc: /tmp/bad3.txt:1: cannot read 'connect rebuffer12515/A _13288_'

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Wire (um)
     - Vias
     - Router markers
     - Antenna violations
     - Stage time (s)
     - Result
   * - C1
     - 8
     - 7,863
     - 298
     - 4
     - 3
     - 102
     - refused
   * - C2
     - 8
     - 9,428
     - 272
     - 0
     - 0
     - 27
     - frozen, routing and antenna pass
   * - C3
     - 8
     - 9,428
     - 272
     - 0
     - 0
     - 27
     - the same patched DEF as C2
   * - C4
     - 2
     - 1,347
     - 67
     - 4
     - 0
     - 114
     - refused, as the case expects

Each touched net of run C2:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
     - Vias
   * - ``_03541_``
     - 3
     - 3,066.30
     - 63
   * - ``_13288_``
     - 3
     - 2,943.14
     - 39
   * - ``net18269``
     - 3
     - 1,843.43
     - 113
   * - ``revc_test_hi``
     - 2
     - 667.88
     - 26
   * - ``net13070``
     - 3
     - 596.75
     - 13
   * - ``net663``
     - 2
     - 306.75
     - 16
   * - ``net2``
     - 2
     - 3.65
     - 2
   * - ``net12505``
     - 1
     - 0.00
     - 0

The instances taken were one each of ``conb_1``, ``sdfxtp_1``, ``inv_16``, ``inv_8`` and ``a21oi_1``. The stage itself took 27 s, of which the detailed route took 16 s and the marker count over the whole patched layout 2 s. The rest went to reading and writing the DEF. ``make revc-finish`` took 63 s and ``make revc-frozen`` 12 minutes, most of it in the routing check.

Not run
-------

The full sign-off of revision C was not run, so timing, the DRC deck, LVS and power are unchecked, and equivalence cannot pass on a test list that changes function. No spare cell or spare diode was connected, because the spared base was not yet built, and the diode path of the edit list is untested.
