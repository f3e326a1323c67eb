First placement at full size
============================

Runs P1 and T1 took the first complete RTL of both levels (``TAPS`` = 64) through synthesis, floorplan, scan
swap, global placement, scan stitching, detailed placement and timing repair at 100 MHz. Timing is read at
ss 1.60 V 100 C with 5% OCV, 0.3 ns of setup uncertainty and ideal clocks. SRAM path figures rest on the
typical-only SRAM views with a late derate of 1.9, so they are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Worst setup slack
     - Worst hold slack
     - Global route estimate
   * - ``acq_refine``
     - 28,084
     - 7,449
     - +0.580 ns
     - +0.203 ns
     - overflow of 59,106 tracks, 75% of the area over capacity
   * - ``kimono_acq``
     - 27,531
     - 6,073
     - +0.161 ns
     - +0.272 ns
     - overflow of 22,142 tracks, hot spot of 480% in channel 1

Both levels met timing at placement, with no failing endpoint. The worst paths by unit were:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Slack
     - Start
     - End
   * - top
     - ``u_fft``
     - +0.161 ns
     - ``u_fft.u_butterfly1.u_product_re.held[0][2]``
     - ``u_fft.u_butterfly1.u_product_re.result[33]``
   * - top
     - ``u_combiner``
     - +0.200 ns
     - ``u_combiner.read_word[0]``
     - ``u_combiner.metric[17]``
   * - top
     - ``u_sequencer``
     - +0.265 ns
     - ``u_refine`` (partition output)
     - ``u_sequencer.refine_centre[11]``
   * - partition
     - ``g_group``
     - +0.580 ns
     - ``g_group[7].u_group.chip_current``
     - ``g_group[7].u_group.g_tap[0].u_tap.accumulator[17]``
   * - partition
     - ``u_wipe``
     - +0.588 ns
     - ``step[1]``
     - ``u_wipe.phase[255]``

Findings
--------

Congestion, not timing, limited both levels. The partition was a strip of 3,049.80 by 217.60 um at 58% of
its core, and its wires ran almost all east to west: met3 was asked for 123% of its tracks and met1 for 104%,
while met2 stood at 67% and met4 at 24%. The top's hot spots lay in channel 1, between the burst banks and
the FFT banks, where the averager, the NCO phases and the refine feed's burst words meet at the banks' pins::

    [INFO GRT-9011] Tightest area (2152.8, 814.2) (2180.4, 841.8) um: 480% of what detailed routing can fill;
    5.1% of the die is above 100%.

The floorplan check failed on the scan balance. The partition's 7 chains held 1,064 flops each and the top's
9 chains 675, 58% apart against a limit of 10%, so ``REFINE_CHAINS`` in ``acq_pkg`` must follow the flop
count. At ``TAPS`` = 80 the RTL now sets it to 10, and the chains hold 934 to 987 flops, 5.7% apart. The flow
takes its chain count from the scan ports that the RTL leaves free, so it needed no change.

The first early sign-off of the top found four faults in the constraints, all fixed in ``constraints/`` and
``signoff/``:

- ``derate``: the early derate of 0.9 on the SRAMs' timing checks made hold easier. It was removed, and the
  SRAM arcs keep their early derate of 0.9.
- ``driver``: the clock ports had no driving cell. Both clock ports now get ``buf_4`` like every other input.
- ``driver``: the reset ports' driver was not named by any port entry. The top's configuration now names it.
- ``lock``: port entries of the top's configuration set ``against``, which moves the locked budgets. The key
  was dropped, so the default (the mean clock arrival) holds.

The partition's early run asked for drivers and loads on every port, which its views must not carry. The
partition's SDC now sets both, and the views are written from a copy of it without the driving cells.

What followed
-------------

The partition was made taller (``partition_outline.rst``), channel 1 was widened from 130.56 to 174.08 um and
the macro gaps from 80.04 to 100.05 um (``top_channels.rst``).

Not checked here: clock tree, routing, DRC, IR drop and the shift mode's slack, which the early sign-off does
not time.
