Revision C
==========

Revision C is a metal-only change of revision B. ID bits 15:8 read the metal revision 1, and bit 1 (FULL) of
IRQ_STATUS and IRQ_ENABLE reports that the eight-entry result FIFO has filled. The interface document, section
"Revision C", gives the rules. The change is kept as patches of a copy, so the RTL and the locked testbench of
revisions A and B stay as they are.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the RTL change
   * - ``tb.patch``
     - the testbench changes for revision C
   * - ``mutants/*.patch``
     - small faults in the RTL change, each applied on top of the patched copy

Running
-------

You make the copy in ``build/revc`` and run the bench on it with::

    make revc-sources
    make revc-bench
    make revc-mutants

``make revc-sources`` copies ``rtl/``, ``tb/`` and ``tests/models`` and applies every ``*.patch`` of this folder.
``make revc-bench`` then runs every entry of ``designs/kimono_acq_revc.json`` through ``tb/run_bench.sh`` and fails
unless all of them end with ``BENCH PASS``. ``make revc-mutants`` runs the bench once without a mutant, then once
for each mutant, and fails if a mutant does not build or leaves every run as it was without it. A run that
already fails without a mutant is kept as a listed miss, and a mutant then counts as caught only by an error
line or a verdict that the run without it does not print.

Bench changes
-------------

Every run of the revision A bench is kept, with these changes:

- ID must read ``0x4B41_01tt``, in power-on, in the register file run and after a register-domain reset.
- IRQ_ENABLE has two writable bits in the register file run.
- Polling for DONE looks at bit 0 alone. After DONE is cleared, bit 0 must read 0 and FULL is left as it was.
- FULL must read 0 in every read of IRQ_STATUS unless the result FIFO may have filled since the last core
  reset. The result receiver counts the edges at which a record was offered and not taken since
  ``result_valid`` was last low. The FIFO gains at most one record at each of them, so it can only be full
  once the count reaches 6. In the runs that hold ``result_ready`` high the count never gets there, so FULL is
  checked at every read.
- The backpressure run reads IRQ_STATUS at the end of its stall of 5,000 to 7,000 cycles, which must read
  FULL alone.

The full run
~~~~~~~~~~~~

``+test=full +seed=6`` loads the ``chain`` case, which has one refine pass of 81 records, and refines it again
and again with ``result_ready`` held to a plan. The steps are listed below.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - power-on
     - ID reads ``0x4B41_0150`` at 80 taps
   * - transfer timing
     - the clk_axi edges from a call to the handshake, and the edge at which a write takes effect, from
       ``axi_irq`` after IRQ_ENABLE.DONE is set with DONE set
   * - reference
     - a refine with ``result_ready`` high, whose record edges give the push edges. FULL must stay 0.
   * - fill
     - ``result_ready`` low until the FIFO fills and 600 edges more. A read taken one clk_axi edge after the
       set must return FULL. A clear while the FIFO is full leaves FULL set.
   * - separate clears and each enable
     - writes of 0 and writes without lane 0 change nothing. DONE and FULL are cleared by their own bits.
       ``axi_irq`` is compared with each enable alone, both and neither, with DONE and FULL in every
       combination.
   * - one full edge
     - six refines whose FIFO is full at a single clk_core edge. It coincides with a clk_axi edge in three
       and falls between two in the other three. The first two have a read taken at the set edge, which
       must return 0. The next two clear FULL at the set edge, which must leave it set. The last two clear it
       one clk_axi edge after the set, which must clear it.
   * - register-domain reset, FIFO full
     - ``rst_axi_n`` with the FIFO full throughout. The first read, offered from edge 2 after the release, must
       return FULL. IRQ_ENABLE must read 0.
   * - register-domain reset, FIFO drained
     - ``rst_axi_n`` with FULL set and the FIFO no longer full. The first read must return 0.
   * - core reset, FIFO full
     - ``rst_core_n`` with FULL set and enabled. FULL must fall after edge 2 and a clear in the reset changes
       nothing. A read taken at the first clk_axi edge after edge 4 of the release must return 0.
   * - refill
     - no record for 3,000 cycles after the core reset and FULL at 0 all that time. A new capture and refine
       with ``result_ready`` low must set FULL again. Its first record is the new PASS record, which shows that
       the FIFO was emptied.
   * - short core reset
     - four pulses of ``rst_core_n`` that the synchronizer sees at one clk_core edge alone, with FULL set.
       The pulse edge coincides with a clk_axi edge in two and falls between two in the other two. The FIFO
       has drained in the first pair and is held full through the pulse in the second. IRQ_STATUS must read 0
       at the first clk_axi edge after edge 4 of the release, the first access after the pulse, and again 200
       cycles later.

Every IRQ_STATUS read and ``axi_irq`` after every clk_axi edge of the run is then compared with a replay of
FULL, DONE and both enables. The replay is built from the access log, the reset windows and the FIFO's full
edges, with the rules of the interface document. A core reset clears FULL at the clk_axi edges after its
edge 2 and up to edge 3 after its release, and full edges from its edge 3 to edge 3 after the release set
nothing. After a register-domain reset, a FIFO that is still full sets FULL at edge 4 after the release.

The pin is asynchronous and the document sets no shortest pulse, so a pulse seen at one edge is legal. The
testbench drives ``rst_core_n`` low from just after edge E - 1 to just after edge E, which the first flop sees
at edge E alone. Edge 2 is then E + 1 and edge 3 after the release is E + 3, so the clearing window holds the
clk_axi edge at E + 2 when E is itself a clk_axi edge, and the one at E + 3 otherwise.

FIFO reconstruction
~~~~~~~~~~~~~~~~~~~

The FIFO cannot be seen at the pins, so the bench rebuilds it. A record is taken at the earliest two edges
after its push, because it enters the output register at the next edge. The push edges of a refine are
therefore the reference run's record edges less 2, counted from the command's edge. The engine waits one edge
for every edge at which a record is due and the FIFO is full. Every record edge of every planned refine must
match the reconstruction, so a wrong plan cannot pass unseen.

The refine records are due every other clk_core edge, and the command is always taken at a clk_axi edge. A
plain fill therefore always lands at a clk_axi edge. For a fill between two clk_axi edges, the plan holds a
first fill until the engine has waited an odd number of edges, drains the FIFO, clears FULL and fills it
again.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``set_below_clear``
     - a clearing write wins over a full FIFO
     - full run, clear at the set edge
   * - ``full_seen_dropped``
     - only the full flag at the clk_axi edge sets FULL
     - full run, single full edge between clk_axi edges
   * - ``full_only_seen``
     - only the flag held from the edge before sets FULL
     - full run, read one edge after the set
   * - ``core_reset_keeps_full``
     - a core reset leaves FULL as it is
     - full run and core reset run
   * - ``core_reset_register_only``
     - only the core's reset register clears FULL, not the synchronizer output
     - full run, short pulse at a clk_axi edge with the FIFO drained
   * - ``full_enable_not_reset``
     - IRQ_ENABLE.FULL keeps its value through a register-domain reset
     - full run, IRQ_ENABLE after the reset
   * - ``full_not_reset``
     - FULL keeps its value through a register-domain reset
     - full run, first read after the drained reset
   * - ``irq_without_full``
     - ``axi_irq`` ignores the FULL term
     - full run, ``axi_irq`` replay
   * - ``clear_without_lane``
     - the clear of FULL ignores lane 0
     - full run, writes without lane 0
   * - ``clear_by_done_bit``
     - bit 0 of the write clears FULL
     - full run, separate clears
   * - ``metal_revision_wrong``
     - ID bits 15:8 read 0
     - every run, power-on

Results
-------

``make revc-bench`` on the current RTL patch passes all 12 runs in Verilator, in 19.2 s of run time, of which
the full run takes 0.9 s. ``make revc-mutants`` catches 11 of 11 mutants, each by at least one run that fails
with it and passes without it. The register file bench (``tests/regfile``) passes all eight tests on the patched
copy at TAPS 80 and 8 (``make regfile-bench-revc``).

Known limits
------------

- The FIFO reconstruction rests on the two-edge latency from push to take, which the interface document does
  not state. The full run's reads at and after the set edge and its ``axi_irq`` replay agree with it.
- The register file acts on a write at the edge at which it raises ``axi_awready``, one clk_axi edge before
  the handshake. The bench measures this edge from ``axi_irq`` and uses it for every clear of FULL. A read
  returns the bits as they stood at its handshake edge.
- The bench does not require the first transfer after a register-domain reset to be taken at edge 5. In the
  full run it was taken at edge 5 both times.
- ``code_ready`` is not checked in the full run.
- The short pulses are one clk_core period wide, from just after edge E - 1 to just after edge E. Narrower
  pulses, and pulse edges close to a clk_core edge, are not run.
- Only the four-state simulator can show unknown values, and the full run has not been run in it.
