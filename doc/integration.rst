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
     - 50 MHz from the same source as ``clk_core``, edge-aligned. Paths between the two clocks are timed as related clocks and need no synchronizer, and they lie inside the block, where the hand-off timing models do not carry them, so the chip must keep the two clocks' arrivals at the block's pins within the offsets below.
   * - ``rst_core_n``, ``rst_axi_n``
     - Active low, asynchronous. Each is synchronized inside the block on its own clock for both edges. You may reset either domain alone.

The chip's clock budget assumes an insertion delay of at most 4.0 ns and a skew of at most 0.6 ns over every register of both levels. The delivered layout meets the skew limit and misses the insertion limit at the slow corner: flat over both levels, from the clock pins, 4.154 ns of insertion and 0.515 ns of skew in revision A, and 4.165 ns and 0.515 ns in revision B (at ff 1.572 and 0.202 ns, and 1.577 and 0.202 ns; release 1.4 build, runs T85 and B18). Budget the chip's clock tree with these figures for as long as the insertion limit is missed.

The crossings between the two clocks (such as the core's completion flag into the register file, and the command and settings into the core) tolerate the offsets below between the arrivals of ``clk_axi`` and ``clk_core`` at the block's pins. They are the worst setup and hold slack of those paths in the delivered layout, flat over both levels with the sign-off's parasitics (``make clock-offset`` on the release 1.4 build, runs T85 and B18). Each figure is the smaller of revisions A and B, and counts the sign-off's clock uncertainty and derates as spent.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_axi`` later than ``clk_core`` by at most
     - ``clk_axi`` earlier than ``clk_core`` by at most
   * - ss, 100 C, 1.60 V
     - 1.081 ns
     - 0.894 ns
   * - ff, -40 C, 1.95 V
     - 0.324 ns
     - 0.225 ns

The fast corner binds both ways, on hold: later, the core's burst status into the register file's read data (``u_sequencer.burst_valid`` to ``u_axi_regs.axi_rdata[2]``); earlier, a search setting copied into the core (``u_axi_regs.srch_offset[1]`` to ``u_sequencer.fft_srch_offset[1]``).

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

Revision B at the pins
----------------------

Revision B changes only the result link's 66 pins and the budgets of two links. Every other pin, the block's
outline, its SRAMs and its clock tree are those of revision A, so a chip floorplan built for one revision takes
the other once the result link's route is moved.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``result_data[63:0]``, ``result_valid``, ``result_ready``
     - positions 278 to 343, x 2,873.85 to 3,542.23 um, the east end of the south edge
     - positions 109 to 174, x 1,135.97 to 1,804.35 um, between ``axi_irq`` and ``code_data[0]``
   * - layer, shape and order of those pins
     - met2, 0.14 by 0.49 um on the die edge, ``result_data[0]`` westmost
     - the same
   * - positions 109 to 174
     - free
     - the result link
   * - positions 278 to 343
     - the result link
     - free
   * - sample link budget (input delay) and result link budget (input and output delay)
     - 4.0 ns
     - 5.0 ns
   * - every other budget, the clocks and the test pins
     - as in the table above
     - the same

The x figures are die coordinates of the pins' centres, as the specification's section on revision B gives them.
The views of both revisions are built side by side (section *Hand-off views*), and revision B's file names carry
``kimono_acq_revb``. Its Liberty and LEF keep the cell name ``kimono_acq``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The static IR-drop limit of 3% per rail is shared out as 2% for the top level and 1% for the refine bank, measured with 6 mW for each active SRAM. The chip's own drop comes on top of these.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` and ``test_mode``. Shift runs at 25 MHz on both clock pins. ``test_mode`` holds every clock gate open and bypasses the reset synchronizers. Tie the four test inputs low in functional use.

Hand-off views
--------------

Each level is handed over as a set of views that ``make handoff`` builds from the level's routed database and its sign-off run. The views are build outputs and are not committed. Run the full sign-off first, then collect the views:

.. code-block:: sh

   make signoff
   make handoff

Each level gets its own folder, ``build/handoff/acq_refine/`` and ``build/handoff/kimono_acq/``, and revision B of the top gets ``build/handoff/kimono_acq_revb/``, built from its own routed database and sign-off run. Every file in a folder is named after it (``LEVEL`` below):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
     - Use
   * - Layout
     - ``LEVEL.gds``
     - the final GDS of the flow, with the SRAMs and, at the top, the partition merged in
     - chip assembly, DRC and LVS
   * - Abstract
     - ``LEVEL.lef``
     - the abstract of the routed database, with a gate area of 0.06 um2 on every input pin
     - placement and routing of the block in its parent, and antenna repair of the nets into it
   * - Timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the routed database, one corner a session, in functional mode without the ``set_driving_cell`` lines
     - timing of the block in its parent
   * - Netlist
     - ``LEVEL.v``
     - the final database, without taps, fill, decap or antenna diodes
     - gate-level simulation, equivalence and flat timing
   * - Netlist with supplies
     - ``LEVEL_power.v``
     - the final database, every cell with its supply pins
     - LVS and power analysis
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the sign-off's extraction of the final layout
     - flat timing of the netlist at each corner
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the files that the level's sign-off configuration lists for the mode, in their order
     - timing of the block in each mode
   * - Timing reports
     - ``timing/MODE/CORNER/*.rpt`` and ``timing/signoff_report.json``
     - the sign-off run, with its verdict and figures in the JSON file
     - the record of the slack that was signed off
   * - Manifest
     - ``MANIFEST.txt``
     - every other file of the folder with its size in bytes and its sha256 sum
     - checking a copy of the set

The three corners are those of the sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, temperature, supply
     - Extraction rules
   * - ``slow``
     - ss, 100 C, 1.60 V
     - maximum
   * - ``typ``
     - tt, 25 C, 1.80 V
     - nominal
   * - ``fast``
     - ff, -40 C, 1.95 V
     - minimum

The partition's LEF and Liberty files are the views that the top was built with, copied unchanged. The top's netlist instantiates ``acq_refine`` as a cell, so read the partition's netlist and SPEF beside the top's for a flat analysis. The timing models carry no source latency, and their clock tree path arcs hold the block's own insertion delay, which the chip's clock tree must allow for. They are written from parasitics that OpenROAD extracts with the kit's rules of each corner and its resistance per cut, as the sign-off extracts them, and they put the partition's registers within 1 ps of flat timing at every corner (``make view-insertion`` on the release 1.4 build, run T85). ``make handoff`` takes only views written from that extraction (``ABSTRACT_EXTRACTOR``, default ``openroad``). The views of release 1.1 were written from the router's own extraction and put the registers 32 to 50 ps early (ss: 48 ps, tt: 45 ps, ff: 32 ps at the latest register): if you hold those, allow for that bias. Paths through the SRAMs are estimates, because the SRAM views are typical only.

Note that the constraints source ``/opt/signoff/sdc.tcl``, the sign-off's helper that counts each port budget from the mean clock arrival at the port registers. Read them where that file is installed, or replace those lines with your own reference.

``make handoff`` checks every input before it writes anything and stops with a message that names the first missing file: the sign-off folder, a corner's parasitics, a setup or hold report, the routed database or GDS, or a library that the views need. A level's set is written to ``build/handoff/LEVEL.partial/`` and renamed only when every view is in place, so a folder without that suffix is always complete. The logs of the router's sessions are kept in ``build/handoff/logs/LEVEL/``.

The make variables below select the inputs, so you can collect the views of another build:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLOW_BUILD``
     - ``build/flow``
     - flow folder that holds each level's routed results
   * - ``SIGNOFF_OUT``
     - ``build/signoff``
     - folder that holds one sign-off output folder for each level, named after the level
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - where the views are written
   * - ``TOOL_THREADS``
     - 8
     - threads of each session of the router
