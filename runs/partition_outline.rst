Partition outline
=================

The refine bank sits in the north row of the top beside the code store, so its width is fixed at 3,049.80 um
and only its height can change. Run P1 showed that a strip 217.60 um high overflows the horizontal layers,
because the tap groups, the group chain and the shadow ring all run east to west, and only met1 and met3
carry horizontal signals when routing stops at met4.

Changes and results
-------------------

Each run kept the netlist of P1 and changed one thing. Overflow is that of the global route estimate on the
placed and repaired partition (``make route-estimate-acq_refine``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - met1 / met3 use
     - Overflow (tracks)
     - Area over capacity
   * - P1
     - 217.60 um high, density 0.62, pins 1.84 um apart
     - +0.580 ns
     - 104% / 123%
     - 59,106
     - 75%
   * - P2
     - 304.64 um high, density 0.50, pins 3.68 um apart
     - +0.601 ns
     - 63% / 80%
     - 8,852
     - 27%
   * - P3
     - density just above the uniform bound
     - +0.591 ns
     - 72% / 87%
     - 6,857
     - 29%
   * - P4
     - 397.12 um high, as tall as the code store
     - +0.650 ns
     - 56% / 71%
     - 889
     - 4.3%
   * - P5
     - pins 2.76 um apart
     - +0.644 ns
     - 57% / 72%
     - 814
     - 3.7%

P4 and P5 made the outline 3,049.80 by 397.12 um, as tall as the code store. To make room, channel
2 of the top went from 304.64 to 277.44 um and the strip between the replica row and the partition shrank to
about 38 um, which carries only the tied port-1 pins of the replica and combiner banks and the wires that
climb through the east gap to the partition's pins.

Taps raised to 80
-----------------

``TAPS`` then went from 64 to 80 (run P6). The partition grew to 34,507 cells and 9,348 registers and still
met timing (+0.677 ns, hold +0.260 ns), but the horizontal layers filled again::

    met1            271178        195208           71.99%
    met3            163684        137966           84.29%
    [INFO GRT-9011] Tightest area (703.8, 69.0) (731.4, 96.6) um: 124% of what detailed routing can fill;
    30.0% of the die is above 100%.

A wire count on the placed DEF gave 2,290 mm of horizontal and 419 mm of vertical half-perimeter. Most of it
belongs to the taps (895 mm) and to the group chain's sums (283 mm). The registers of one group spread over
up to 1.6 mm of the strip.

Run P7 tried to hold each tap group in a region of its own, laid out as a U so that both ends of the chain
and the ring's wrap sit at the east end beside the pins. The placer closes a region to every cell that is
not a member, so the scan enable's buffers and most logic cells found no room, the enable stayed
unbuffered (slack -728.8 ns) and the estimate overflowed by 932,647 tracks. The regions were dropped.

Taller again
------------

The strip could only grow if the top's bands gave way. The port band holds a few hundred port registers and
stood nearly empty in every top run, so it went from 250.24 to 201.28 um, and channel 2 from 277.44 to
250.24 um. The partition then became 473.28 um high. Placement without timing weights (P9) also took 26% off
the overflow, and timing keeps half a nanosecond in hand, so the partition places for wire length alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - met1 / met3 use
     - Overflow (tracks)
     - Area over capacity
   * - P6
     - ``TAPS`` = 80, 397.12 um high
     - +0.677 ns
     - 72% / 84%
     - 8,222
     - 30%
   * - P9
     - placement without timing weights
     - +0.740 ns
     - 69% / 82%
     - 6,116
     - 27%
   * - P10
     - 473.28 um high
     - +0.430 ns
     - 56% / 70%
     - 836
     - 3.5%
   * - P12
     - ``REFINE_CHAINS`` = 10 in the RTL, synthesized again
     - +0.641 ns
     - 46% / 64%
     - 29
     - 0.2%

The drop from P10 to P12 comes with a new netlist and shows how much one global placement can differ from
the next on this strip, so the margin is smaller than the last figure suggests. P13 moved the pins with the
top's wider macro gaps (overflow of 35 tracks, 0.3% of the area over capacity, +0.643 ns, hold +0.379 ns)
and is the partition as it stands: 34,536 cells, 9,348 registers in 10 chains of 934 or 935 flops, 471,662
um2 placed, 33% of its core. A clean rebuild gave the same DEF, byte for byte.

Not checked: detailed routing has not been run, so it is open whether the remaining hot spots (105% near
the clock and test pins) close.
