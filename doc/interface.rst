Kimono-ACQ interface
====================

Kimono-ACQ is seen from outside through six groups of pins on its south edge, an AXI4-Lite register file and a stream of 64-bit result records. This page gives everything that you can observe at those pins. A behaviour that is not stated here is not guaranteed. Arithmetic that sets the values in the records is defined in the specification, sections "Sideband averager" to "Refine bank".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 100 MHz. Every port but the AXI4-Lite group is sampled and driven on its rising edge.
   * - ``clk_axi``
     - in
     - Register clock, 50 MHz, derived from the same source as ``clk_core``. Its rising edges coincide with every other rising edge of ``clk_core``.
   * - ``rst_core_n``
     - in
     - Reset of the core domain, active low, asynchronous at the pin.
   * - ``rst_axi_n``
     - in
     - Reset of the register domain, active low, asynchronous at the pin.

Each reset pin passes through a two-flop synchronizer on its own clock, for assertion and release alike, and then through one more register that resets the domain's logic. Number the rising edges of the domain's clock from the first one (edge 1) at which the synchronizer's first flop sees the new pin level. The domain's logic takes the new state at edge 4, and the outputs that the logic drives change just after edge 4. When the reset is asserted, the ready outputs follow the synchronizer's output and fall one edge earlier, just after edge 3, so no transfer is accepted at an edge where the logic behind the port is being reset, and a transfer that completed before that is carried out in full.

After release, the first edge at which the logic runs is edge 4. A sample word presented before edge 4 is lost without being counted. ``code_ready`` and the AXI4-Lite ready outputs rise after edge 4, so the first transfer that a port can accept is at edge 5.

While ``test_mode`` is 1 the synchronizers are bypassed and the reset pins act on the logic directly. This is for scan test only.

Sample link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sample_data[31:0]``
     - in
     - Eight complex samples. Sample 0 is in bits 3:0, sample 7 in bits 31:28.
   * - ``sample_valid``
     - in
     - The word is valid at this edge. There is no ready: the engine takes a word at every edge on which ``sample_valid`` is 1.

Each 4-bit sample holds, from its most significant bit, the I sign, the I magnitude, the Q sign and the Q magnitude. A sign bit of 1 means negative, a magnitude bit of 1 means 3 and 0 means 1, so each component is one of -3, -1, +1 and +3.

A word is stored when a capture is armed, counted in ``DROPPED`` when the core is out of reset with no capture armed, and lost uncounted while the core domain is in reset.

Code link
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``code_data[31:0]``
     - in
     - 32 code chips, chip 0 in bit 0. A chip of 0 stands for +1 and a chip of 1 for -1.
   * - ``code_valid``
     - in
     - The sender offers a word.
   * - ``code_ready``
     - out
     - The engine accepts a word at an edge where ``code_valid`` and ``code_ready`` are both 1.

``code_ready`` is 1 while the core domain is out of reset and no search or refine command is running. A word that is accepted is written to the code store at the word address of the write pointer, which then advances by one and wraps from 255 to 0. The pointer is 0 after a core reset, and a CODE command sets it to ``CODE_START``. A word taken up to the ``clk_core`` edge before a CODE command's handshake goes to the old pointer. From the handshake edge on, words go from ``CODE_START`` and are counted in ``CODE_COUNT``. ``CODE_COUNT`` counts the words stored since the last CODE command or core reset. The store keeps its contents through a reset, but no word is guaranteed to be stored unless it was accepted.

Result link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``result_data[63:0]``
     - out
     - One record.
   * - ``result_valid``
     - out
     - A record is offered. Once raised it stays high, with the same data, until the record is taken or the core domain is reset.
   * - ``result_ready``
     - in
     - The receiver takes the record at an edge where ``result_valid`` and ``result_ready`` are both 1.

Records leave in the order in which the engine makes them. An eight-entry FIFO lies behind the output register. When the FIFO is full the engine waits, so no record is ever dropped, but the search and refine figures in the specification hold only while ``result_ready`` is mostly high. A core reset empties the FIFO and drops ``result_valid``.

Record formats
~~~~~~~~~~~~~~

Bits 63:60 give the record type. Unlisted bits are 0. Metrics are unsigned, tap sums are two's complement.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - When
     - Fields
   * - 1
     - BIN
     - after both sidebands of a Doppler bin
     - 59:52 bin index; 51:34 peak metric so far in this search; 31:0 NCO step of the bin
   * - 2
     - PEAK
     - after the last bin
     - 59:52 bin; 51:34 metric; 33:23 code phase
   * - 3
     - RUNNER
     - after PEAK
     - as PEAK; all fields 0 when the search found no runner-up
   * - 4
     - TAP
     - after each PASS record, one per tap in tap order
     - 59:56 pass index; 55:49 tap index; 39:20 I sum; 19:0 Q sum
   * - 5
     - PASS
     - when a refine pass ends
     - 59:56 pass index; 55:49 best tap; 48:36 centre chip of the pass; 20:0 best tap metric

A search gives one BIN record per Doppler bin in bin order, then PEAK and RUNNER. A refine run gives, for each pass, one PASS record followed by ``TAPS`` TAP records of that pass.

AXI4-Lite register file
-----------------------

The AXI4-Lite slave runs on ``clk_axi`` with 12-bit addresses and 32-bit data. Address bits 1:0 are ignored. It takes a write only when the address and the data are both offered, and raises ``axi_awready`` and ``axi_wready`` together for one cycle. A write takes effect at the ``clk_axi`` edge at which they rise, one edge before its handshake. It serves one transaction at a time. Because the inputs are registered at the pins, a request waits from the ``clk_axi`` edge after the first edge at which its valid is sampled high, and a write from the edge after both ``axi_awvalid`` and ``axi_wvalid`` have been sampled high. Of a read and a write that both wait, the one that began to wait first is served first, and of two that began at the same edge, the read. A master that offers its next read before it takes the previous read's response therefore holds a waiting write off for at most the read that is being served, and the same holds for a waiting read beside a stream of writes. The response of a write comes after its effect, so that a read issued after ``axi_bvalid`` sees the new value. ``axi_wstrb`` selects the byte lanes that a write changes. A write to a read-write register with no lane set changes nothing and is answered OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B41_00tt
     - 7:0 the tap count ``TAPS``
   * - 0x004
     - CMD
     - WO
     - 0
     - 0 CAPTURE; 1 CODE; 2 SEARCH; 3 REFINE. Reads as 0.
   * - 0x008
     - STATUS
     - RO
     - 0x2 during a core reset
     - 0 BUSY; 1 CORE_RESET; 2 BURST_VALID; 3 CAPTURE_ARMED
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 0 DONE
   * - 0x014
     - DROPPED
     - RO
     - 0
     - 15:0 sample words dropped, saturating at 0xFFFF
   * - 0x018
     - CODE_COUNT
     - RO
     - 0
     - 15:0 code words stored, saturating at 0xFFFF
   * - 0x020
     - CODE_START
     - RW
     - 0
     - 7:0 first word address of a code load
   * - 0x024
     - SRCH_OFFSET
     - RW
     - 0
     - 12:0 first chip of the search replica
   * - 0x028
     - DOPP_START
     - RW
     - 0
     - 31:0 NCO step of bin 0
   * - 0x02C
     - DOPP_STEP
     - RW
     - 0
     - 31:0 NCO step added for each further bin
   * - 0x030
     - BINS
     - RW
     - 0
     - 7:0 number of bins less one
   * - 0x034
     - REF_CENTRE
     - RW
     - 0
     - 12:0 centre chip of the first refine pass
   * - 0x038
     - REF_NCO
     - RW
     - 0
     - 31:0 NCO step of a refine run
   * - 0x03C
     - REF_PASSES
     - RW
     - 0
     - 3:0 number of passes less one

Bits not listed read as 0 and ignore writes. ``axi_rresp`` and ``axi_bresp`` are OKAY (0) or SLVERR (2). SLVERR is returned, with no effect and read data 0, for:

- a read or write of an offset that is not in the table,
- a write to a register marked RO,
- a write to CMD while STATUS.BUSY or STATUS.CORE_RESET is 1,
- a write to CMD without lane 0, or whose lane 0 does not hold exactly one set bit among bits 3:0.

``axi_irq`` is 1 while IRQ_STATUS.DONE and IRQ_ENABLE.DONE are both 1. It is driven from a register.

Commands
~~~~~~~~

A command is accepted only when the engine is idle. BUSY is 1 from the accepting write's response until the command completes, and DONE is set when it completes. A command that completed before the core domain's edge 4 sets DONE, and one that the reset ends does not. A command whose write takes effect one ``clk_core`` cycle before a core reset's edge 4 may be ended or carried out in full after the reset. BUSY and DONE show which. The settings that a command uses are copied into the core domain when it is accepted, so you can write the next settings at once.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
     - Completes
   * - CAPTURE
     - Arms a capture. The next 2,048 sample words are stored in the burst store, word 0 first. Word 0 is the word taken at the ``clk_core`` edge just before the CMD write's handshake. Clears DROPPED and BURST_VALID.
     - when word 2,047 is stored, at the second ``clk_core`` edge after the one at which it is taken; BURST_VALID is then 1
   * - CODE
     - Sets the code write pointer to CODE_START and clears CODE_COUNT.
     - at once
   * - SEARCH
     - Builds the replica spectrum from chips SRCH_OFFSET to SRCH_OFFSET + 2,047 of the code store, then searches bins 0 to BINS.
     - when the RUNNER record is in the FIFO
   * - REFINE
     - Runs REF_PASSES + 1 refine passes at REF_NCO, the first centred on REF_CENTRE.
     - when the last TAP record is in the FIFO

A search or refine works on whatever the burst store holds, so capture first. Chip addresses wrap from 8,191 to 0.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Register domain
   * - ``rst_core_n`` alone
     - Aborts a capture, search or refine. Empties the result FIFO and drops ``result_valid``. Holds ``code_ready`` low. Sample words are lost uncounted. DROPPED, CODE_COUNT, BURST_VALID and the code pointer are cleared. The burst store's contents are then undefined.
     - Keeps answering. STATUS reads CORE_RESET = 1 and BUSY = 0. A CMD write gets SLVERR. Settings keep their values.
   * - ``rst_axi_n`` alone
     - A running command goes on with its copied settings and completes normally. No new command can arrive.
     - All registers take their reset values. The ready and valid outputs and ``axi_irq`` are 0. A completion during the reset sets no DONE. After release STATUS.BUSY shows whether the core is still busy.

Revision C
----------

Revision C is a metal-only change of revision B. Everything on this page holds for it, except the rows below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B41_01tt
     - 7:0 the tap count ``TAPS``; 15:8 the metal revision, 1
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 DONE; 1 FULL
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 0 DONE; 1 FULL

In revisions A and B, bits 15:8 of ID read 0 and bit 1 of IRQ_STATUS and IRQ_ENABLE reads 0 and ignores writes.

FULL tells software that the channel array has held ``result_ready`` low long enough for the eight-entry result FIFO to fill, which stalls the engine. The FIFO is full at a ``clk_core`` edge when it holds eight records just before that edge, so that no record can be pushed at it. Such an edge sets FULL at the first ``clk_axi`` edge at or after it: at that edge itself when the two coincide, or 10 ns later when the core edge falls between two ``clk_axi`` edges. A FIFO that is full for a single ``clk_core`` cycle therefore sets FULL. A read of IRQ_STATUS returns FULL as it stood at the edge at which the read was taken, so a read taken at the edge that sets FULL still returns 0.

A write of 1 to IRQ_STATUS bit 1, with lane 0 set, clears FULL at the edge at which the write takes effect, unless the FIFO was full at that edge or at the ``clk_core`` edge 10 ns before it; FULL then stays 1. A write of 0 to bit 1 leaves FULL as it is. DONE and FULL are cleared independently by their own bits.

``axi_irq`` is 1 while IRQ_STATUS.DONE and IRQ_ENABLE.DONE are both 1, or IRQ_STATUS.FULL and IRQ_ENABLE.FULL are both 1. It is driven from a register, so it follows FULL and its enable one ``clk_axi`` edge later.

Resets in revision C:

- ``rst_axi_n``: FULL and IRQ_ENABLE.FULL take 0 at the register domain's edge 4 and stay 0 while its logic is in reset. At the first ``clk_axi`` edge at which the logic runs (edge 4 after release), FULL is set if the FIFO is full then or was full at the ``clk_core`` edge 10 ns before.
- ``rst_core_n``: the core domain's logic is reset from its edge 4, which empties the FIFO. FULL is cleared at every ``clk_axi`` edge that comes after the core domain's edge 2 and up to its edge 3 after release, whatever the FIFO held. A pin pulse that the synchronizer sees at a single ``clk_core`` edge therefore still clears FULL, in either phase of the two clocks. From the core domain's edge 4 after release, FULL is set again only when the FIFO fills again.
- FULL acts as a level, not an event: after a reset of the register domain alone, a FIFO that stayed full sets it again at the first edge at which the logic runs, and the first read returns 1.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains, used only in shift mode.
   * - ``scan_en``
     - in
     - 1 selects the scan path of every scan flop.
   * - ``test_mode``
     - in
     - 1 holds every clock gate open and bypasses the reset synchronizers.

In functional use tie ``scan_en``, ``test_mode`` and ``scan_in`` to 0. The RTL drives ``scan_out`` low; the chains are stitched in the layout.
