Integration notes
=================

Kimono-ACQ is delivered as one hard block, ``kimono_acq``, that contains the hardened refine bank ``acq_refine`` and 13 SRAM macros. This page tells you what the chip top must provide and what it receives. The ports, registers and records are in the interface document, and the arithmetic and plan in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - What the chip must provide
   * - ``clk_core``
     - 100 MHz. Its rising edges must coincide with those of ``clk_axi`` every other cycle.
   * - ``clk_axi``
     - 50 MHz from the same source as ``clk_core``, edge-aligned. Paths between the two clocks are timed as related clocks and need no synchronizer, so the chip must keep both clocks' insertion delays balanced to the block's pins.
   * - ``rst_core_n``, ``rst_axi_n``
     - Active low, asynchronous. Each is synchronized inside the block on its own clock for both edges. You may reset either domain alone.

The block's clock trees are built to an insertion delay of at most 4.0 ns and a skew of at most 0.6 ns over every register of both levels, as the chip's clock budget assumes.

Port timing
-----------

Every functional input is registered at the pin and every output comes from a register. The ready inputs ``result_ready``, ``axi_bready`` and ``axi_rready`` also drive the load enable of their output register directly, because the sender must know at the handshake's own edge whether to hold or advance. The budgets below count from the mean clock arrival at the block's port registers, at ss, 1.60 V, 100 C with 5% on-chip variation and 0.3 ns of setup uncertainty. Drive each input with the equivalent of ``sky130_fd_sc_hd__buf_4`` and expect 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - AXI4-Lite (``axi_*``)
     - ``clk_axi``
     - 9.0 ns
     - 9.0 ns
   * - code link (``code_*``)
     - ``clk_core``
     - 4.5 ns
     - 4.5 ns
   * - sample link (``sample_*``)
     - ``clk_core``
     - 4.0 ns
     -
   * - result link (``result_*``)
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns

Revision B tightens the sample and result budgets to 5.0 ns.

Pins and layers
---------------

Every pin is on the south edge. From west to east they are the AXI4-Lite port with ``clk_axi`` and ``rst_axi_n``, 66 free pin positions that revision B gives to the result link, the code link, ``clk_core``, ``rst_core_n`` and the test pins, the sample link, and the result link. Signals use met1 to met4. The power grid uses met4 and met5 and is meant to be joined by the chip's grid at the east and west ends of the block's met5 straps.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The static IR-drop limit of 3% per rail is shared out as 2% for the top level and 1% for the refine bank, measured with 6 mW for each active SRAM. The chip's own drop comes on top of these.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` and ``test_mode``. Shift runs at 25 MHz on both clock pins. ``test_mode`` holds every clock gate open and bypasses the reset synchronizers. Tie the four test inputs low in functional use.

Hand-off views
--------------

Each revision is handed over as its GDS, LEF abstract, Liberty for the slow, typical and fast corners, gate-level netlist, SPEF and the SDC of each mode. They are built from the committed sources and are not committed. The make target that collects them is not written yet, so take them from the flow's results folder of each level for now.
