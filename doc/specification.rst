Kimono-ACQ specification
========================

Kimono-ACQ captures a 0.4 ms burst of 2-bit complex samples at 40.92 Msps and searches it for a BOC(10,5) signal over code phase and Doppler. It then refines the best candidate to 1/8 chip. Each sideband of the signal is shifted to baseband and searched on its own with an FFT correlator, and the two sidebands' magnitudes are added, so the search cannot lock onto a subcarrier side peak. It is one block of sky130hd logic and 13 SRAM macros at 100 MHz, built as a top level, ``kimono_acq``, with one hardened partition, ``acq_refine``, that holds the refine bank.

The pins, registers and records are given in the interface document. This document gives the arithmetic that sets every value in the records, the architecture, and the floorplan, clocking and power plan.

Operation
---------

You use the engine in four steps. Load the code through the code link (a CODE command sets where the words go). Write CAPTURE and wait for DONE: the burst store then holds 2,048 words, 16,384 samples or 0.4004 ms. Write the search settings and SEARCH: the engine builds the replica spectrum once and searches ``BINS + 1`` Doppler bins, giving a BIN record per bin and then the PEAK and RUNNER records. Write the refine settings, usually the peak's chip and Doppler, and REFINE: each pass replays the whole burst against the full BOC replica through ``TAPS`` taps spaced 1/8 chip apart, reports every tap, and centres the next pass on its best tap.

Sizing parameter
~~~~~~~~~~~~~~~~

``TAPS`` is a multiple of 8 from 8 to 80 and is set in ``acq_pkg``. The taps form ``G = TAPS / 8`` groups of eight. The first synthesis, at the planned 64, gave about 55,600 cells for both levels together (runs P1 and T1), so ``TAPS`` is set to 80, the largest value accepted, which comes nearest the first estimate of 88,000 cells. With every unit at its full function the design then has about 62,300 cells (27,728 at the top and 34,536 in the partition at the RTL freeze), and that is its planned size. The design is neither padded nor cut to reach another figure. The limit on each level's cell count is twice its size at the freeze. Synthesis of the top later counted the sign-off's on-chip variation in its estimate, which gives 27,886 cells (run T24).

Carrier wipe
------------

Sample ``m`` of the burst (``m`` = 0 to 16,383, word ``m / 8``, position ``m mod 8`` in the word) has the complex value ``s = I + jQ`` decoded as the interface document says. The carrier NCO gives it the phase ``theta_m = m * step mod 2**32``, where ``step`` is the 32-bit NCO step of the bin or of the refine run. Only ``p = theta_m[31:29]`` is used. The wipe multiplies the sample by ``C - jS`` from this table, which approximates ``2.2 * exp(-j * (p + 0.5) * 45 deg)``:

===  ===  ===  ===  ===  ===  ===  ===  ===
p     0    1    2    3    4    5    6    7
C     2    1   -1   -2   -2   -1    1    2
S     1    2    2    1   -1   -2   -2   -1
===  ===  ===  ===  ===  ===  ===  ===  ===

The wiped sample is ``w = (I*C + Q*S) + j(Q*C - I*S)``, each part in -9 to +9.

Sideband averager
-----------------

Each sideband is shifted to baseband by a rotation that depends only on the sample's position ``i = m mod 8``, because the 10.23 MHz subcarrier is a quarter of the sample rate. The upper sideband multiplies ``w`` by ``(-j)**i`` and the lower sideband by ``j**i``. The eight rotated samples of word ``n`` are added to give point ``P_n`` of that sideband, with each part in -72 to +72. The FFT input is ``x_n = 256 * P_n``.

Search
------

Fixed-point rules
~~~~~~~~~~~~~~~~~

Working words are complex with 16-bit two's complement parts. ``sat(v)`` clamps ``v`` to -32,768 to 32,767 and ``v >> k`` is an arithmetic shift (rounding down). The twiddle ``W_k`` for ``k`` = 0 to 1,023 is ``C_k - j S_k`` with ``C_k = floor(16384 cos(2 pi k / 2048) + 0.5)`` and ``S_k = floor(16384 sin(2 pi k / 2048) + 0.5)``. ``brev(a)`` reverses the 11 bits of ``a``.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a radix-2 decimation in frequency on the array ``x[0..2047]`` in natural order. For ``s`` = 10 down to 0, with ``h = 2**s``, every ``a`` with bit ``s`` clear is a butterfly on ``u = x[a]`` and ``v = x[a+h]`` with ``k = (a mod h) * 2**(10-s)``::

    x[a]   = sat((u + v + 1) >> 1)                   each part
    d      = u - v
    y.re   = d.re * C_k + d.im * S_k
    y.im   = d.im * C_k - d.re * S_k
    x[a+h] = sat((y + 2**14) >> 15)                  each part

Afterwards ``x[a]`` holds bin ``brev(a)`` of the spectrum divided by 2,048.

Replica spectrum
~~~~~~~~~~~~~~~~

Once a search, point ``a`` is set to ``+16384`` when chip ``SRCH_OFFSET + a`` (mod 8,192) is 0 and to ``-16384`` when it is 1, with a zero imaginary part, and the forward transform runs. Bins 0 to 1,024 are kept as ``R_k``, except that the imaginary parts of ``R_0`` and ``R_1024`` are set to 0. For ``k`` above 1,024, ``R_k`` is taken as the conjugate of ``R_(2048-k)``. The rounding makes the computed upper half differ from this in the last bit, and the rule above is the one that holds.

Correlation of a sideband
~~~~~~~~~~~~~~~~~~~~~~~~~

The sideband's points go through the forward transform. Each ``x[a]``, which holds bin ``k = brev(a)``, is then multiplied by the conjugate of ``R_k``::

    z.re = x.re * R.re + x.im * R.im
    z.im = x.im * R.re - x.re * R.im
    x[a] = sat((z + 8) >> 4)

The inverse transform is a radix-2 decimation in time on the bit-reversed array. For ``s`` = 0 to 10, with ``h = 2**s``, every ``a`` with bit ``s`` clear is a butterfly on ``u = x[a]`` and ``v = x[a+h]`` with ``k = (a mod h) * 2**(10-s)``::

    t.re   = v.re * C_k - v.im * S_k
    t.im   = v.im * C_k + v.re * S_k
    x[a]   = sat((16384 * u + t + 2**14) >> 15)      each part
    x[a+h] = sat((16384 * u - t + 2**14) >> 15)

Afterwards ``x[tau]`` is the circular correlation at code phase ``tau``. A burst that starts at chip ``c0`` peaks at ``tau = (SRCH_OFFSET - c0) mod 2048``.

Word widths of a sideband's first stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first forward stage of a sideband is fused with the averager, and ``acq_butterfly`` passes both of its outputs on a cycle early without saturation. The table follows one part of a point from the sample to those outputs. Each bound is the largest magnitude that any burst and NCO step can give, and it is reached unless noted.

.. list-table::
   :header-rows: 1

   * - Value
     - Register and width
     - Largest magnitude
     - Register limit
   * - sample part ``I`` or ``Q``
     - burst word, 2 bits
     - 3
     - 3
   * - wiped part ``I*C + Q*S`` or ``Q*C - I*S``
     - wipe table entry, 5 bits
     - 9
     - 15
   * - halved pair, half the sum of two wiped parts
     - ``pair``, 5 bits
     - 9
     - 15
   * - ``(P_u + P_v) / 2`` and ``(P_u - P_v) / 2`` over eight pairs
     - carry-save halves, 8 bits modulo 256
     - 72
     - 127
   * - ``u + v`` and ``d = u - v``, at 512 times the above
     - ``sum_re``, ``multiplicand_re``, 17 bits
     - 36,864 (144 * 256)
     - 65,535
   * - first output ``(u + v + 1) >> 1``
     - ``sum_re[16:1]``, 16 bits
     - 18,432
     - 32,767
   * - ``d.re * C_k + d.im * S_k + 2**14``
     - ``product_re``, 34 bits
     - 854,192,128
     - 2**30 for the output slice
   * - second output, the product ``>> 15``
     - ``product_re[30:15]``, 16 bits
     - 26,067
     - 32,767

The NCO keeps only the top three bits of its 32-bit phase, so one of ``C`` and ``S`` is 1 or -1 and the other is 2 or -2. A wiped part is therefore at most 3 * 2 + 3 * 1 = 9. The sideband rotation turns the phase index by two steps, which maps the wipe table onto itself and leaves the bound as it is. Both wiped parts of a pair are odd, so the averager halves their sum exactly. A point ``P_n`` is twice the sum of its word's four halved pairs, at most 72, and ``x_n = 256 * P_n`` is at most 18,432 in each part.

The butterfly adds the four pairs of word ``f`` and plus or minus the four pairs of word ``f + 2`` modulo 256. The true result lies within 72, so the modulo never wraps, and placing it at bit 9 gives ``u + v`` and ``u - v`` exactly. The largest ``|C_k| + |S_k|`` of the twiddle table is 23,171 (``k`` = 255 and 257), which bounds the product at 36,864 * 23,171 + 16,384. This figure takes both parts of ``d`` at 36,864 together, which the wipe does not allow (a wiped part of 9 leaves 3 for the other part), so the last two rows are safe bounds rather than reached values. The 16-bit slice of the second output holds any product below 2**30, which allows a difference of up to 46,339 (181 * 256) in each part. The margin over 144 * 256 is 26%.

The bound is an upper bound that is reached, not a strict one. In the upper sideband of the FFT unit testbench's extreme case, every point is ``72 + 24j``, so ``u + v`` is exactly 36,864. That case has equal words ``f`` and ``f + 2``, so its difference is 0, and no unit case drives the difference to its bound of 36,864. The product figures above rest on the derivation and on the simulation checks below.

From the second forward stage on, the butterfly reads its operands from the banks and saturates its second output as the forward transform states. Its first output ``(u + v + 1) >> 1`` of two 16-bit parts cannot overflow. For sideband data, the saturation is never reached. A point's complex magnitude is at most 8 * sqrt(90) * 256, about 19,430, because a wiped sample is at most sqrt(90) in magnitude. A stage raises the larger magnitude of its two inputs by no more than the twiddle's 1.00004 and one rounding step, so every part stays below 19,500 through all eleven stages.

``acq_butterfly`` checks the two figures it relies on in every simulation. Each halved pair of the stage must lie within +-9, and bits 33 to 30 of each product must be equal while the stage's second output is passed on. The checks start on the fourth edge after reset is released, because a random power-up state holds any mode and pair until reset has acted. Unknown values are left to the testbench, because a four-state simulator reads unknown burst words on the first and last edges of a pass. A copy of the FFT unit testbench that forces one halved pair of butterfly 0 to +12 stops on the pair check, and one that forces the pairs of words ``f`` and ``f + 2`` to +15 and -16 also trips the product check.

Sideband combiner
~~~~~~~~~~~~~~~~~

The magnitude of a point is ``|x.re| + |x.im|``, 17 bits. The upper sideband runs first and keeps ``U[tau] = mag_upper >> 1`` (16 bits). The lower sideband then gives the metric ``M[tau] = 2 * U[tau] + mag_lower`` (18 bits) of code phase ``tau`` in the bin.

The last inverse stage delivers the metrics in 512 cycles, cycle ``a`` = 0 to 511 giving phases ``a``, ``a + 512``, ``a + 1024`` and ``a + 1536``. Of these four, the first two in order of metric, larger first and of equal metrics the lower phase first, are passed on in that order. They then enter the peak tracker, the first before the second.

Peak tracker
~~~~~~~~~~~~

The tracker holds a peak ``P`` and a runner-up ``R``, each a metric, phase and bin, all 0 at the start of a search. A candidate ``c`` lies in the neighbourhood of ``P`` when its phase is within 2 of ``P``'s, counted circularly over 2,048 phases, and its bin within 1 of ``P``'s. Each candidate is judged against the peak that is current when it arrives::

    if c.metric > P.metric:
        if c is not in the neighbourhood of P: R = P
        P = c
    elif c.metric > R.metric and c is not in the neighbourhood of P:
        R = c

A displaced peak that lies in the new peak's neighbourhood is dropped, and a runner-up that was accepted stays even if a later peak lands next to it. PEAK and RUNNER report ``P`` and ``R`` after the last bin. A RUNNER record whose fields are all 0 means that none was found.

Doppler bins
~~~~~~~~~~~~

Bin ``b`` = 0 to ``BINS`` uses ``step = DOPP_START + b * DOPP_STEP mod 2**32``. Each bin runs the upper and then the lower sideband and gives its BIN record.

Refine bank
-----------

A refine run replays the full-rate burst, wiped at ``REF_NCO``, against the full BOC replica. The replica sample at code sample position ``q`` (8 samples a chip) is ``r(q) = +1`` when ``code[floor(q/8) mod 8192] XOR B[q mod 8]`` is 0 and ``-1`` when it is 1, with the subcarrier pattern ``B = 0, 0, 1, 1, 0, 0, 1, 1``.

Pass ``p`` has centre chip ``c_p``, with ``c_0 = REF_CENTRE``. With ``H = floor(G / 2)``, tap ``k`` = 0 to ``TAPS - 1`` sums::

    I_k + j Q_k = sum over m = 0..16383 of  w_m * r(8 * (c_p + H) + m - k)

Each sum is a 20-bit signed value. The tap metric is ``|I_k| + |Q_k|`` (21 bits) and the best tap ``k*`` is the one with the largest metric, the lowest index among equals. A burst that starts at chip ``c0`` peaks at tap ``8 * (c_p + H - c0)``, which is ``TAPS / 2`` when ``c_p = c0`` and ``G`` is even. The next pass is centred on::

    c_(p+1) = (c_p + H - floor((k* + 4) / 8)) mod 8192

Code phase from the search
~~~~~~~~~~~~~~~~~~~~~~~~~~

The search phase fixes the burst's start chip only modulo 2,048: ``c0 = SRCH_OFFSET - tau`` or that value plus or minus a multiple of 2,048. For a code that repeats every 2,048 chips any choice works. For a longer code, run one single-pass refine at each candidate that the code store can hold and continue from the one with the largest best-tap metric. The engine addresses the code store linearly and does not choose for you.

Throughput
----------

``bin_cycles`` is the longest spacing between consecutive BIN records of one search, and ``pass_cycles`` the longest spacing between consecutive PASS records of one refine run, both with ``result_ready`` held high. Neither includes a capture, the replica spectrum or the start of a command.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - one FFT stage: 1,024 butterflies, two a cycle, then the pipeline's turnaround
     - 512 + L
   * - multiply pass: 2,048 points, two a cycle
     - 1,024 + L
   * - one sideband: 11 forward stages, multiply, 11 inverse stages
     - 22 (512 + L) + 1,024 + L
   * - one bin: two sidebands, NCO set-up, BIN record
     - 24,898 + about 30 for L = 7, limit 28,000
   * - one refine pass: G priming chips, 2,048 words, group chain, copy and re-centring
     - 2,048 + 2G + about 20, limit 2,100

``L`` is the FFT pipeline from bank read to bank write, at most 7 cycles.

Architecture
------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - reset synchronizers
     - ``acq_reset_sync``
     - two synchronizing flops and a reset register on each domain's clock, bypassed in test mode
   * - clock gates
     - ``acq_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4`` with its test enable on ``test_mode``
   * - AXI4-Lite slave and registers
     - ``acq_axi_regs``
     - the register file of the interface document, on ``clk_axi``
   * - sequencer
     - ``acq_sequencer``
     - takes commands, copies settings, runs capture, search and refine, makes BIN, PEAK, RUNNER and PASS records
   * - capture
     - ``acq_capture``
     - sample port, drop counter, burst store writes
   * - code load
     - ``acq_code_load``
     - code port, write pointer, code store writes and the chip reads of search and refine
   * - FFT correlator
     - ``acq_fft`` with ``acq_fft_ctrl``, ``acq_butterfly``, ``acq_twiddle_rom``, ``acq_averager``, ``acq_nco``
     - replica spectrum, averager fused with the first forward stage, forward and inverse stages, multiply pass, last inverse stage streamed to the combiner
   * - sideband combiner
     - ``acq_combiner``, ``acq_peak_tracker``
     - magnitudes, combiner banks, tournament of two, peak tracker
   * - result link
     - ``acq_result_link``
     - record FIFO and the output register stage
   * - refine bank
     - ``acq_refine`` (hardened)
     - carrier wipe, BOC replica, ``TAPS`` taps in groups of eight, shadow registers, best tap
   * - memories
     - ``acq_sram_512x32``, ``acq_sram_256x32``
     - wrappers with registered inputs around the kit's macros

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_bst0`` to ``u_bst3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - burst store, word ``n`` in bank ``n[10:9]`` at row ``n[8:0]``; port 0 only
   * - ``u_fft0`` to ``u_fft3``
     - same
     - FFT working store; port 1 reads and port 0 writes every cycle
   * - ``u_rep0``, ``u_rep1``
     - same
     - replica spectrum, port 0 only
   * - ``u_cmb0``, ``u_cmb1``
     - same
     - upper-sideband magnitudes, two to a word, port 0 only
   * - ``u_code_store``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - code chips, port 0 only

Each interface unit registers its input pins in its own port stage and drives its outputs from registers. Each wrapper registers address, data, mask and enables in front of the macro, so the macro's pins are driven by flops placed beside them. Read data come after the falling edge and go straight to a flop. Unused port 1 pins are tied off.

FFT bank mapping
~~~~~~~~~~~~~~~~

Working word ``a`` lies in FFT bank ``2 * parity(a) + parity(a & 0x555)`` at row ``a[10:2]``. A stage of span ``2**s`` handles in each cycle two butterflies whose four words ``a``, ``a + 2**s``, ``a + 2**t`` and ``a + 2**s + 2**t`` fall in four different banks, with ``t = s + 1`` below ``s = 10`` and ``t = 9`` at ``s = 10``. Each bank then does one read on port 1 and one write on port 0 in every cycle. The multiply pass handles words ``2i`` and ``2i + 1``, which lie in different banks, and reads replica words ``k`` and ``1024 - k`` for ``k = brev(2i)``, which lie in different replica banks (bank by word bit 9) except where they are the same word.

The averager is fused with the first forward stage: its two butterflies in cycle ``a`` need points ``a``, ``a + 512``, ``a + 1024`` and ``a + 1536``, one from each burst bank, and the NCO runs four phase streams 4,096 samples apart. The combiner is fused with the last inverse stage, so its outputs go to the combiner banks or the peak tracker and not back to the FFT banks.

Refine partition ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - the top's clock and its synchronized reset, used as a synchronous reset
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out
     - the partition's share of the scan chains
   * - ``pass_start``
     - in
     - one-cycle pulse: clear the accumulators and take ``nco_step``
   * - ``nco_step[31:0]``
     - in
     - NCO step of the pass
   * - ``chip_valid``, ``chip``
     - in
     - replica chips, ``G`` alone, then one with each word
   * - ``word_valid``, ``word[31:0]``
     - in
     - burst words 0 to 2,047, one a cycle
   * - ``pass_done``
     - out
     - one-cycle pulse: the sums are in the shadow registers, ``best_tap`` and ``best_metric`` are valid
   * - ``best_tap[6:0]``, ``best_metric[20:0]``
     - out
     - the pass's best tap
   * - ``tap_valid``, ``tap_ready``, ``tap_index[6:0]``, ``tap_i[19:0]``, ``tap_q[19:0]``
     - out, in, out
     - the shadow registers, read out in tap order after each ``pass_done``

For pass ``p`` the top sends chips ``c_p + H - G`` to ``c_p + H + 2047``: the first ``G`` alone, the rest one a cycle beside burst words 0 to 2,047. Words and chips of a pass come without gaps. The partition copies the sums to the shadow registers only once the previous pass's last tap has been read out, holding the accumulators meanwhile, so no tap of a pass is overwritten by the next one however long ``result_ready`` stays low.

Floorplan
---------

The block is one rectangle with every pin on its south edge. The twelve 512x32 banks stand in three rows of four, flush with the east core edge. The port band lies south of them, the code store and the refine partition along the north edge. Sizes and positions below are measured on run T24, the layout of both levels that the release is built from. Coordinates are in um from the south-west corner of the top's core. Add 10.12 um to x and 10.88 um to y for die coordinates.

Outline
~~~~~~~

The outline is set at the RTL freeze from the placed area of both levels: the cells, taps included, and the SRAMs, at 55% utilization of a 3:2 core. The partition counts with its cells, not its outline. Runs T16 and P16, the last full build before the freeze, placed 4,588,900 um2: 488,100 of top cells and taps, 495,600 of partition cells and taps and 3,605,175 of SRAMs. At 55% that asks for 8.344 mm2, so the core is 7,690 sites of 0.46 um wide and 867 rows of 2.72 um high, 3,537.40 by 2,358.24 um or 8.342 mm2, which is 3:2 within 0.01%. A margin of 22 sites east and west and 4 rows north and south makes the die 3,557.64 by 2,380.00 um. The partition's outline is 2,997.36 by 435.20 um (160 rows).

In run T24 the placed area came out 1.4% smaller than in run T16, because placement and repair on the new outline differ slightly, so the core holds 54.2%:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - 12 macros ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um
     - 3,414,462
     - kit LEF
   * - 1 macro ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.50 um
     - 190,713
     - kit LEF
   * - top cells, with 45,192 taps of 56,544 um2
     - 451,424
     - run T24, placed
   * - partition cells, with 17,280 taps of 21,621 um2
     - 468,860
     - run T24, placed
   * - total, over a core of 8,342,038 um2
     - 4,525,458 (54.2%)
     -

The 46% left over is for the clock trees, the hold buffers and the repairs after the tree and after routing, and for routing between the SRAMs. The floorplan check holds the count to 55 +- 5%.

Bands and gaps
~~~~~~~~~~~~~~

The floorplan as built in run T24, with y in um and south at the bottom::

     2358.24 +----------+-+-------------------------------------------------------------+
             |  code    | |                 u_refine, 2,997.36 x 435.20                 |
             |  store   | |                            clk          feed | records      |
     1960.74 +----------+ |                                                             |
     1923.04 |            +-----------------------------o-------------------------------+
     1879.90 |          +------------+///+------------+/:/+------------+///+------------+
             |          |   u_rep0   |///|   u_rep1   |/:/|   u_cmb0   |///|   u_cmb1   |
     1463.36 |          +------------+///+------------+/:/+------------+///+------------+
             |             channel 2, 252.58            :                               |
     1210.78 |   west   +------------+reg+------------+r:r+------------+reg+------------+
             |   strip  |   u_fft0   |reg|   u_fft1   |r:r|   u_fft2   |reg|   u_fft3   |
      794.24 |   414.46 +------------+reg+------------+r:r+------------+reg+------------+
             |             channel 1, 176.42            :                               |
      617.82 |          +------------+///+------------+/:/+------------+///+------------+
             |          | u_bst0 MX  |///| u_bst1 MX  |/:/| u_bst2 MX  |///| u_bst3 MX  |
      201.28 |          +------------+///+------------+/:/+------------+///+------------+
             |   port band, 201.28                      :                               |
           0 +---------------------------------------------C----------------------------+
                     AXI4-Lite       |   free, 66   | code |  test |sample|    result

``///`` marks a soft blockage, ``reg`` the register stage in front of the FFT write ports, ``:`` the clock trunk, ``o`` the partition's clock pin and ``C`` the ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
     - Contents
     - Cells in run T24
   * - port band
     - 201.28
     - port registers in pin order
     - 1.7%
   * - burst row
     - 416.54
     - ``u_bst0`` to ``u_bst3``, mirrored (MX) so that port 0 faces channel 1
     -
   * - channel 1
     - 176.42
     - averager, NCO, FFT write side, refine feed
     - 24.0%
   * - FFT row
     - 416.54
     - ``u_fft0`` to ``u_fft3``, upright, writes on port 0 from the south, reads on port 1 to the north
     - 18% to 31% in the gaps
   * - channel 2
     - 252.58
     - butterflies, twiddles, multiply, magnitudes, combiner
     - 25.7%
   * - replica row
     - 416.54
     - ``u_rep0``, ``u_rep1``, ``u_cmb0``, ``u_cmb1``, upright, port 0 facing channel 2
     -
   * - strip
     - 43.14
     - the tied port 1 pins of the replica row, wires up to the partition
     - 1.8%
   * - north row
     - 435.20
     - ``u_code_store`` at the west end, ``u_refine`` east of it
     - 34.8% of the partition's core

The last column is the area of cells other than taps as a share of the band over the bank columns, counted on the placed DEF. The flow asks for a port band of 201.28 um and channels of 174.08 and 250.24 um, and puts each bank row on the next row boundary, which adds 2.34 um to each channel. The strip is what remains under the partition. If you make a band taller, the strip or the partition must give up the same height.

Across the block, four banks and three gaps of 130.18 um (283 sites) take 3,122.94 um, which leaves a west strip of 414.46 um beside the bank rows. It was left for the sequencer and the register file, but in run T24 the placer put almost nothing there (0.2% of its area). Channel 1 grew from 130.56 to 174.08 um after run T1, whose estimate peaked at 480% of routing capacity there. The gaps grew from 80.04 um (T1) over 100.05 um (T5) to 130.18 um (T11), because the SRAMs block met1 to met4 over their whole area and every wire between the channels passes through a gap. In run T24 the global route estimate overflows by 23,068 tracks on 14,497 gcell edges, with 6.2% of the die above capacity and the tightest spot at 139% in channel 2, on the port 0 read pins of ``u_rep0`` at (804, 1,424). After the repairs of the same stage the tightest spot is 144% in channel 1 between ``u_bst1`` and ``u_fft1``, at (1,522, 721).

Each macro has a halo of 2.0 um east and west and 2.72 um north and south. Six soft blockages cover the gaps of the burst row and the replica row, so that their tracks are left to wires. The three gaps of the FFT row stay open, because the butterfly results from channel 2 are registered there on their way to the write pins in channel 1. In run T24 these gaps hold 154 to 307 flops each, while cells other than taps cover 0.4% to 1.6% of each blocked gap.

Channel 1 is the most crowded part of the top. Its nets are mostly short ones between closely packed cells: in the worst window of 80 by 120 um on the 1.3 layout, 813 of the 1,044 nets that crossed it were shorter than 300 um. Placed at a density of 0.40 alone, global routing there ran at up to 140% of what detailed routing can fill, with 15,274 tracks over on the die (run T69), and detailed routing took 22 minutes. Global placement therefore pads every cell of the top by two sites on each side (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), which spreads the cells within the channels: global routing then peaks at 129%, with 4.2% of the die above 100%, and detailed routing takes about a minute (run record *Release 1.4 work*, runs T71 to T82). Three sites brought the peak down to 118%, but with 16% more wire than release 1.3 the workload drew 257.8 mW, over the goal of 255 mW (section *Power*); two sites draw 254.7 mW. A few nets are still routed round a bank, millimetres longer than the span of their cells, and the antenna repair after detailed routing may hang diodes and open-output gates on those detours. The first round of the top's routed repair therefore takes each net whose wires run more than three times the span of its cells plus 300 um, removes the diodes and open-output gates on it that are no spares, and routes it again on the finished route before it measures anything. In run T67 this took ten nets from 2.0 to 4.9 mm down to 0.5 to 1.0 mm and brought setup before the repair from -0.683 to -0.135 ns; on the padded placement it takes seven nets of 2.0 to 3.5 mm down to 0.5 to 1.0 mm (run T82).

The 867 rows are cut round the macros into 2,271 pieces (run T24), and a tap is placed every 14 um. Tap insertion drops any row piece shorter than 14 um, so a macro is placed flush with a core edge wherever it would leave less than that. The banks are flush with the east edge, the code store with the north and west edges, and the partition with the north and east edges. Every other space between a macro and an edge or a neighbour is at least 43.14 um.

Pins
~~~~

The 278 pins lie on met2 along the south edge. They take 278 of 344 positions spread over the core's width, at a pitch of 3,537.40 / 344 = 10.28 um. The 66 positions between the AXI4-Lite group and the code link are left free for revision B.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - Positions
     - First pin x (um)
   * - ``clk_axi``, ``rst_axi_n``, AXI4-Lite
     - 109
     - 0 to 108
     - 5.29
   * - free
     - 66
     - 109 to 174
     -
   * - code link
     - 34
     - 175 to 208
     - 1,804.81
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36
     - 209 to 244
     - 2,154.41
   * - sample link
     - 33
     - 245 to 277
     - 2,524.71
   * - result link
     - 66
     - 278 to 343
     - 2,863.73

The router's track grid moves some pins by a fraction of a track, so the narrowest spacing in run T24 is 10.12 um, and the floorplan check, which counts in that spacing, finds 67 free positions between ``axi_irq`` (x 1,115.73) and ``code_data[0]``.

Refine partition
~~~~~~~~~~~~~~~~

``u_refine`` is 2,997.36 by 435.20 um and stands at (540.04, 1,923.04). Its width, 3,537.40 - 479.78 - 60.26 = 2,997.36 um, is what the north row leaves beside the code store and a gap of 60.26 um (131 sites). Its core is 6,504 sites by 158 rows, inside margins of 2.76 and 2.72 um.

The height is set by routing, not by area. The taps, the group chain and the shadow ring all run east to west, and with signals kept to met4 only met1 and met3 carry horizontal wires. The height was raised until the global route estimate fitted:

.. list-table::
   :header-rows: 1

   * - Run
     - Height (um)
     - ``TAPS``
     - Overflow (tracks)
     - Area over capacity
   * - P1
     - 217.60
     - 64
     - 59,106
     - 75%
   * - P2
     - 304.64
     - 64
     - 8,852
     - 27%
   * - P5
     - 397.12
     - 64
     - 814
     - 3.7%
   * - P6
     - 397.12
     - 80
     - 8,222
     - 30%
   * - P10
     - 473.28
     - 80
     - 836
     - 3.5%
   * - P13
     - 473.28
     - 80
     - 35
     - 0.3%
   * - T24
     - 435.20
     - 80
     - 100
     - 1.3%

At 473.28 um the partition took all the height that the top's bands left on the earlier outline of 3,589.84 by 2,390.88 um. The last 76.16 um came from the port band (48.96 um) and channel 2 (27.20 um) in run T10. The frozen outline gives it 435.20 um, 38.08 um less, and the estimate of run T24 still overflows by only 100 tracks, with the tightest spot at 111% within 41 um of its south edge. Its 37,927 cells other than taps cover 447,239 um2, 34.8% of its core, and this low density is the price of its horizontal tracks.

The partition's 170 pins lie on met2 along its south edge at a pitch of 2.76 um. The clock pin is at x 1,975.93, on the centre line of the middle gap, and the 23 reset and test pins lie west of it (x 1,906.93 to 1,967.65). The 68 feed pins (x 2,598.77 to 2,783.69) end just west of the centre line of the east gap (x 2,789.21) and the 78 record pins (x 2,791.97 to 3,004.49) start just east of it.

Crossings
~~~~~~~~~

Two wide buses cross the block between channel 1 and the partition. The refine feed (68 signals for burst words, chips and the NCO step) starts in channel 1, where burst port 0 is read. In run T24, 55 of its 68 registers sit in channel 1 and 37 lie west of the middle gap, so the feed climbs about 1.21 mm to the partition's feed pins over routes of 2.54 mm at the median (0.34 to 5.02 mm). Its wires cross the replica row in all three gaps, about 29 in the east gap, 27 in the middle gap and 10 in the west gap. The tap records (78 signals) come back down about 1.02 mm through the east gap between bank columns 2 and 3 to registers of the sequencer, 72 of 90 in the FFT row's east gap and the rest in channel 1, over routes of 1.11 mm at the median and 1.72 mm at most. The result link's registers are placed at the east end of channel 1 (543 of 587) and the port band (20). The east gap offers 283 met2 tracks and 141 met4 tracks, less the grid's 10 met4 straps, for the records and about 29 feed signals.

Clock tree
----------

``clk_core`` enters at x 2,154.41 um on the south edge, 178.48 um east of the centre line of the middle gap, between bank columns 1 and 2. The trunk crosses the port band to the gap and climbs it through both channels to the partition's clock pin at (1,975.93, 1,923.04). In run T24 its root stands in the port band at x 2,134, the next two levels in the middle gap (x 2,028) of the burst row and the FFT row, two more in channel 2, and the leaf that feeds the partition in the strip below it. Branches feed the port band, channel 1, channel 2 with the FFT row's gaps, and the 26 SRAM clock pins. The partition builds its own tree from its clock pin, and the top sees it as one sink with a known insertion delay. ``clk_axi`` enters at the west end (x 5.29 um) and clocks only the AXI4-Lite slave and its register file. It is balanced to ``clk_core``, because the paths between the two clocks are timed as related clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Other sinks
     - Clock gates
     - Run
   * - ``clk_core`` at the top
     - 5,664
     - ``clk0`` and ``clk1`` of the 13 SRAMs, the partition's clock pin
     - 2
     - T12
   * - ``clk_core`` in the partition
     - 9,348
     -
     - 30
     - P13
   * - ``clk_axi``
     - 253
     -
     -
     - T12

The SRAM clock pins are balanced to the flops' latency with no early offset. The wrapper registers that drive each macro and the flops that take its read data sit beside it, and placement closed their paths with ideal clocks.

Over every register of both levels, the insertion delay must be at most 4.0 ns and the skew at most 0.6 ns. Both are measured flat, in one timing run of the top with the partition's own netlist and parasitics in place of its timing views. Each net that crosses the partition's boundary is merged from both levels' parasitics into one net, with every coupling capacitance grounded on the net's own node (``checks/README.rst``). Until release 1.4 the merge put a capacitance listed with the neighbouring net's node first on that node, where it was dropped, and on the 1.3 layout the flat check read the partition's registers 21 ps early.

The top allows for the partition's own tree. The partition's timing views carry its tree as the insertion delay of its clock pin, and the top's tree is balanced against it. The views are written from parasitics that OpenROAD extracts with the kit's rules and resistance per cut, as the sign-off does, and they agree with the flat check within 1 ps at every corner (run T47). The balance step of the routed top counts the partition's registers as its pin's latency plus the clock tree arcs of the slow view at the pin's slew. Revision B moves no cell of either tree.

The top's tree is built with a skew limit of 0.52 ns, which the tree builder needs beside its reserve for routing, buffers at most 1,500 um apart, a slew aim of 0.18 ns at the registers at the slow corner, and a non-default rule on every level above the registers (``CTS_ARGS`` in ``flow/kimono_acq/config.mk``). The partition's tree is built with a skew limit of 0.15 ns.

The tree builder estimates the top's clock wires by the platform's values, and the kit's extraction rules, which the sign-off uses, read its long branches 0.3 to 0.4 ns slower than the short ones near the clock ports. Built so, the tree measured 3.998 ns of insertion and 0.874 ns of skew at the slow corner (run T28). The top's first route is therefore balanced on the sign-off's extraction (``flow/clock_balance.tcl``): every clock pin is measured at the slow corner, and each branch whose earliest register lies more than 0.45 ns before the latest register of all is delayed, as high in the tree as that latest register and the SRAM pins allow. A branch is delayed either by a weaker size of its own cell, read at the cell's output with the extracted wires in place, or by up to three delay cells in front of it, each read across itself; whichever comes nearer the wanted delay is kept. No clock buffer adds less than about 0.3 ns at the slow corner, so the weaker size serves the small delays, such as the 0.07 ns that the partition's clock pin takes in run T80 (its driver from ``clkinv_4`` to ``clkinv_2``). No resized or added cell may leave more than 0.40 ns of slew at a clock pin that it drives. The plan goes into the database of the clock tree stage (``flow/clock_plan.tcl``), and the top is routed again from there before its repair (``make balance-kimono_acq``): applied on the routed top with the touched nets routed again incrementally, the other wires held the tracks where the first route had run the clock, and a leaf net over ``u_bst3``'s registers went 1.3 mm round the bank (runs T78 and T79). In run T30 the plan took four delay cells: one at the root of ``clk_axi``, and three in front of trunk branches of ``clk_core`` that feed the south-east of channel 1 and the port band, the partition's clock pin, and the middle of channel 2. The ECO of revision B holds the plan's cells like every other tree cell.

Release 1.1 puts a clock gate in front of each SRAM clock pin (section *SRAM clock gates*). The tree builder balances a gate's clock pin like a register's, and the gate's own delay of 0.29 to 0.37 ns comes behind it, so the gated SRAM pins reached 4.2 ns at the slow corner (run T35). Since release 1.1 the tree builder estimates the top's wires by the kit's extraction rules of the slow corner, and the balance step first speeds up the late branches: for the latest sink it tries each tree cell above it at every stronger size of its own kind, keeps the size that brings that sink earliest, and repeats until every sink lies within 3.80 ns; the routed repair after it adds about 0.05 ns of insertion and 0.035 ns of skew (run T39), so this keeps at least 0.1 ns of both limits. Only then does it delay the early branches as before. The sized cells are legalised like the delay cells and routed with the rest of the top. No stronger size may leave more than 0.40 ns of slew at its own input. The trials are in the run record *Power recovery*.

Measured flat by ``checks/clock_tree.sh`` on the sign-off's own parasitics of run T30 (the kit's extraction rules of each corner), the tree meets both limits:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Registers' mean
     - SRAM clock pins against the mean
   * - ``ss_100C_1v60``
     - 3.980 ns
     - 0.456 ns
     - 3.624 ns
     - -0.148 to +0.356 ns
   * - ``ff_n40C_1v95``
     - 1.465 ns
     - 0.185 ns
     - 1.379 ns
     - -0.102 to +0.067 ns

In the release 1.4 build (run T85), at the slow corner, the partition's registers arrive at 3.64 to 3.83 ns, ``clk_axi``'s at 3.74 to 3.86 ns and the top's own at 3.74 to 4.15 ns, and the SRAM clock pins lie 0.051 to 0.316 ns after the registers' mean. The release 1.1 build with its gated SRAM clocks (run T43) measured 3.807 ns of insertion and 0.430 ns of skew at the slow corner, 0.193 ns and 0.170 ns within the limits, and 1.422 ns and 0.183 ns at the fast one; the SRAM clock pins lie 0.053 ns before to 0.246 ns after the registers' mean at the slow corner. The first build of release 1.1 (run T39), balanced to 3.88 ns, had kept only 0.086 ns and 0.048 ns. The integration build of release 1.2 (run T55), with the spare flops on the clock roots, the tree's cells named and the partition's views from OpenROAD's extraction, reads 4.187 ns of insertion and 0.572 ns of skew at the slow corner, over the limit of 4.0 ns. The latest registers lie behind the combiner's and the FFT datapath's clock gates, each of which clocks hundreds of registers over most of a millimetre, so their subtrees set the insertion of the whole tree. Copies of these gates, one for every 300 registers that lie together, and a balance step that also takes padding buffers out of late branches brought the tree to 3.827 ns and 0.504 ns from a clean build, but that build missed setup on the scan ports into the partition, so they are not in the flow (run record *Release 1.2 work*, runs T58 to T62). Release 1.2 aims at 3.90 ns of insertion and 0.50 ns of skew. Release 1.3's layout (run T69) read 4.187 ns and 0.628 ns, and its balance step planned no delay cell at all. The release 1.4 build (run T85), with its padded placement and the balance step's plan routed with the whole top, reads 4.154 ns of insertion and 0.515 ns of skew at the slow corner, and 1.572 ns and 0.202 ns at the fast one; revision B reads 4.165 ns and 0.515 ns. The skew is within its limit, and the insertion is 0.154 ns over it and open. The latest registers are the address registers of ``u_cmb0``'s SRAM port. The balance step sized their branch up five times on the first route and stopped at 4.051 ns, where no stronger cell brought the latest sink earlier; the second route and the repair added 0.10 ns. A placement padded by three sites met both limits (3.997 ns and 0.564 ns, run T80), but its extra wire put the workload over its power goal.

The runs that led to these settings are recorded in *Clock tree of the top*, among the run records.

Power grid
----------

Kimono-ACQ has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The static drop limit of 3% per rail is shared
out as 2% (36 mV) for the top level and 1% (18 mV) for the refine bank, because the drops of the two levels
add. Every SRAM is counted at 6 mW when it is active, and all 13 are taken as active at once.

Straps
~~~~~~

The grid is built by ``flow/kimono_acq/pdn.tcl`` and ``flow/acq_refine/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch of one net
     - Role
   * - both
     - met1
     - east to west
     - 0.48 um
     - 5.44 um (every other row)
     - cell rails
   * - both
     - met4
     - north to south
     - 1.6 um
     - 27.14 um (59 sites)
     - collect the rails. In the partition they are also its supply pins.
   * - top
     - met5
     - east to west
     - 3.2 um
     - 54.4 um (20 rows)
     - carry the current to the east and west edges of the die

The met5 straps are the top's supply pins. The chip's grid joins them at both ends, and nowhere else, so the
whole current of a strap flows along it to the die edges. The met5 straps also cross the SRAMs and the
partition and join their met4 supply pins through a macro grid.

Top level
~~~~~~~~~

The met5 straps carry most of the drop. A strap is 3,610 um long and 3.2 um wide, so at 0.0285 ohm per square
it has 32.2 ohm from end to end. A strap that is fed at both ends and loaded evenly with a current ``I`` drops
``I * R / 8`` in its middle. ``VDD`` has 43 straps, the fewer of the two nets, so a logic power ``P`` gives

.. math::

   \Delta V = \frac{P}{1.8\,\mathrm{V} \cdot 43} \cdot \frac{32.2\,\Omega}{8} = 0.052\,\mathrm{V/W} \cdot P

Each SRAM is 416.54 um high, so it is crossed by 7.7 straps of each net and draws 0.44 mA from each of them.
The worst strap runs over a row of four SRAMs. A resistive model of that strap, fed at both ends with the four
SRAMs at their floorplan positions, gives these drops:

.. list-table::
   :header-rows: 1

   * - Load on the worst met5 strap
     - Drop in the middle
   * - four SRAMs at 6 mW, no logic
     - 7.6 mV
   * - four SRAMs and 100 mW of logic over the die
     - 12.8 mV (0.7%)
   * - four SRAMs and 200 mW of logic over the die
     - 18.0 mV (1.0%)

That leaves at least half of the 36 mV for the met4 straps, the via stacks and the met1 rails. A met4 strap
between two met5 straps of its net is 54.4 um long and has 1.6 ohm, and it carries the current of one strip of
cells 27.14 um wide, so it adds well under 1 mV. A strap carries a few milliamperes at most, far below the
current limit of met5 (10.2 mA per um of width). The straps of both nets cover 12% of met5, which carries no
signals, so they can be widened if the power grows. Straps of half the width would double the drop.

Refine bank
~~~~~~~~~~~

The partition has no met5. Its met4 straps are its supply pins, 110 of each net. The top's met5 straps of
one net cross the partition every 54.4 um of its 435.2 um height, and a via joins strap and pin at each
crossing, so each net is fed at 880 points and nowhere else. Between two of these points a met4 strap is
54.4 um long and has 1.6 ohm, and it is fed from both ends with the current of a strip of cells 27.14 um
wide, so it adds microvolts. The drop inside the partition is then set by the met1 rails and the via stacks
between neighbouring met4 straps. A rail segment is 27.14 um long and has 7.1 ohm, and with 158 rows and
about 110 segments a rail, it carries only microamperes.

The partition is busiest in a refine pass, when every tap group runs. Its power is therefore taken over the
refine passes of the testbench's workload run, from the refine command to the last PASS record, which the
run marks with ``FIGURE refine_start_ns`` and ``FIGURE refine_end_ns``. Over those 62.9 us it draws 71 mW,
against 9.3 mW averaged over the whole run, most of which is spent in searches with the tap groups gated.
The drop grows at most in proportion to the power, so the 0.17 mV that the sign-off finds at 71 mW would
still be about 1 mV at 400 mW, far inside the 18 mV.

Checking the drop
~~~~~~~~~~~~~~~~~

The sign-off computes the static drop of each level at the power of its workload, the partition's over its
refine passes. The top is fed at the west and east ends of every met5 strap, and the partition at the
crossings described above. Both feed blocks (``[power]`` in ``signoff/kimono_acq.toml`` and
``signoff/acq_refine.toml``) are generated from the top's routed DEF and the partition's LEF by
``make power-sources``, which you must run again after a change of either layout. Each level takes its feed
points as ideal supplies, so the drops of the two levels add, and their sum is held to 3% per rail. The top's
sign-off counts the partition at the power of the partition's own run under ``build/signoff/acq_refine``, so
the partition is signed off first. The resistive model of the top above leaves out the partition's current.

Up to run P17 the partition was fed along the whole length of its met4 pins at the power of the whole
workload run, which gave too low a drop. The first routed layouts (runs P14 and T14) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
     - Limit
   * - ``kimono_acq``
     - 243 mW
     - 14.9 mV (0.83%)
     - 12.1 mV (0.67%)
     - 36 mV (2%)
   * - ``acq_refine``
     - 9.2 mW
     - 0.13 mV (0.01%)
     - 0.12 mV (0.01%)
     - 18 mV (1%)

On the frozen outline the met5 straps are 3,557.64 um long, 1.5% shorter than in the model above, which
changes its figures by as much. The frozen build (runs T18 and P17) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
     - Limit
   * - ``kimono_acq``
     - 245 mW
     - 14.8 mV (0.82%)
     - 13.8 mV (0.76%)
     - 36 mV (2%)
   * - ``acq_refine``
     - 9.3 mW
     - 0.126 mV (0.007%)
     - 0.122 mV (0.007%)
     - 18 mV (1%)

Run P18 judged the revision A build with the sign-off configurations of commit a6aadc3, the partition fed at
its crossings and taken over its refine passes. Fed as before, this partition gives the figures of run P17.
The top's figures rest on the SRAMs' typical Liberty and are estimates. That run's top sign-off found no
partition run under ``build/signoff/acq_refine`` and counted the partition at 0 mW, so the top was run again
with the partition's 71.0 mW added (``power.macro_mw``), which gives the second row.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
     - Limit
   * - ``kimono_acq``, partition at 0 mW
     - 236.1 mW
     - 14.8 mV (0.822%)
     - 13.7 mV (0.764%)
     - 36 mV (2%)
   * - ``kimono_acq``, partition at 71.0 mW
     - 307.0 mW
     - 14.9 mV (0.827%)
     - 13.8 mV (0.768%)
     - 36 mV (2%)
   * - ``acq_refine``, refine passes
     - 71.0 mW
     - 0.172 mV (0.0096%)
     - 0.148 mV (0.0082%)
     - 18 mV (1%)
   * - sum, partition counted at the top
     -
     - 0.836%
     - 0.777%
     - 3%

The top's worst points lie in channel 2, about 460 um south of the partition, and at the partition's own
supply node the top's drop is 5.0 mV on ``VDD`` and 5.1 mV on ``VSS``.


Power
-----

The sign-off measures the top's power on the testbench's workload run at the typical corner, with the activity of the final netlist and the sign-off's parasitics. The refine bank counts with its own power over its refine passes, and every SRAM with 6 mW on top of its Liberty power, as the power assumption of the requirements sets. The top's total must be at most 255 mW. Release 1.0 measured 305.1 mW (runs T30 and P18).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are read from the sign-off's table of instance power of the release 1.0 build (runs T30 and P18). The top's cells are sorted by kind: flops, cells of the clock tree (buffers, inverters and gates named by the tree builder or of a clock cell type), and the rest as logic.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Note
   * - 13 SRAMs by their Liberty
     - 70.7 mW
     - 5.57 mW for each 512x32 and 3.88 mW for the code store, the same for every bank
   * - 13 SRAMs at 6 mW each
     - 78.0 mW
     - fixed by the power assumption
   * - refine bank over its refine passes
     - 71.0 mW
     - flops 34.6, clock tree 21.7, logic 14.2 and clock gates 0.4 mW
   * - top's flops
     - 26.6 mW
     - 5,874 flops, about 4.5 uW each
   * - top's clock tree
     - 20.5 mW
     - 3,051 cells
   * - top's logic
     - 38.3 mW
     - the FFT datapath most of it
   * - total
     - 305.1 mW
     -

The SRAM views charge 13.8 pJ (9.6 pJ for the code store) on every edge of each port's clock pin, whatever the chip select, so each port draws half of a bank's Liberty power as long as its clock runs. The views are typical only and charge a deselected edge like an access, so every SRAM figure here, and the saving from stopping their clocks, is an estimate of those views and not of the silicon. At the top, the largest groups of flops are the two butterflies (553 flops each, 3.5 mW each), the FFT control (422, 2.1 mW), the result link's eight entries (512, 2.0 mW), the averager (288, 1.6 mW) and the NCO (332, 1.3 mW). The 13 wrappers hold 713 request flops (4.1 mW together) that are clocked in every cycle.

The workload run takes 273,284 cycles: the code load (336 cycles), the capture (2,128), a search of five bins after the replica spectrum (131,700), a refine run of three passes (6,492) and the same search again (131,700). A bin's transforms keep the FFT banks busy, and the other banks are read or written only in short stretches. The share of cycles in which each port is selected, over the whole run, is:

.. list-table::
   :header-rows: 1

   * - Banks
     - Port 0
     - Port 1
     - Accessed in
   * - burst store, 4
     - 4.5%
     - never
     - the capture (writes), the averager in the first stage of each sideband, the refine passes
   * - FFT banks, 4
     - 86.9%
     - 86.7%
     - every stage of the transforms
   * - replica spectrum, 2
     - 7.9%
     - never
     - the replica's transform once a search, and the multiply pass of each sideband
   * - upper-sideband magnitudes, 2
     - 3.7%
     - never
     - the last inverse stage of each sideband
   * - code store
     - 0.2%
     - never
     - the code load, the replica's setup and the refine passes

Plan
~~~~

Each measure stops a clock where nothing uses it. The expected savings are computed from the figures above.

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected saving
   * - Each SRAM port's clock through its own clock gate, enabled in the cycles in which the port's registered chip select is active, and port 0's also while port 1 reads
     - 49.5 mW: 47.3 mW of the nine banks that are idle most of the time and 2.2 mW of the FFT banks, whose port 0 runs in the 93.8% of cycles in which either port is selected
   * - Each of the result link's eight entries on its own clock gate, enabled by a write to that entry
     - about 3 mW
   * - The refine bank unchanged
     - none: its power is counted over its refine passes, in which every tap group accumulates in every cycle, and its 9,348 flops already sit behind 30 gates that stop them outside passes

The savings add to about 52 mW, less about 0.2 mW for the gate cells themselves, which gives about 253 mW against the goal of 255 mW. A clock gate on the wrappers' request registers as well (about 3 mW more) was tried and dropped: behind 13 more gates the tree's latency grew by 0.6 ns at the slow corner (runs T31 to T34 in the run record *Power recovery*).

SRAM clock gates
~~~~~~~~~~~~~~~~

Each wrapper has two clock gates of the kind that every other gate of the design uses (``acq_clock_gate``), all with ``test_mode`` as their test enable, so that shift and capture see running clocks as before.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock of
     - Enabled in the cycle before the edge when
   * - ``u_port_gate0``
     - the macro's ``clk0``
     - ``macro_csb0`` or ``macro_csb1`` is low
   * - ``u_port_gate1``
     - the macro's ``clk1``
     - ``macro_csb1`` is low

The chip select registers stay on the free clock, so that each returns to its idle value after a request. The port gates take their enables from these registers, which stand beside them, so the gates add no logic to the request paths and the macro sees an edge in exactly the cycles in which a port is selected. Port 0 also runs while port 1 reads, because the macro's model compares a port 1 read with the request that port 0 last sampled on its own clock, and would otherwise give X for a read of the row that port 0 last wrote, however long ago. The other banks never use port 1, and on the FFT banks the rule costs 0.77 mW, since port 1 alone is selected in 6.9% of the cycles (the last inverse stage, the replica reads and the read lead of each stage). The rule serves the simulation model only, which is locked with the testbench; the macro itself needs no edge on port 0 for a port 1 read. The request registers stay on the free clock. The read data of a port stay on the macro's output until the port's clock next runs, where the model of a free-running clock gives X after the next edge. A port 1 read alone also clocks port 0 and so ends port 0's read data. No unit reads data later than the cycle after its access.

The wrappers assert in every simulation that each gate passes exactly the edges that its enable allows and that every gate is open in test mode. With the gates closed, no port is selected while its clock is stopped. The gates are the first gates in the design that are not open during reset: nothing behind them is reset, and a chip select register returns to idle in the first cycle of a reset, because every unit holds its requests low in reset.

Result link entries
~~~~~~~~~~~~~~~~~~~

Each of the result link's eight 64-bit entries is clocked through its own gate (``g_entry[i].u_gate``), enabled in the cycle in which a record is written to that entry (``push`` with the link not full and the write pointer at ``i``). The entries have no reset, and their gates are open in test mode. A reset sets the write pointer to entry 0. The link asserts in every simulation, outside reset, that each entry's gate passes exactly the edges of the writes to it.


Clocks, resets and test
-----------------------

``clk_core`` clocks everything but the AXI4-Lite slave and its register file, which run on ``clk_axi``. The two clocks are timed together as related clocks, so the crossings between them need no synchronizer. Each reset is asserted and released through a two-flop synchronizer on its own clock, followed by one register, and then acts as a synchronous reset, so every register that crosses between the domains and every port output changes only on a clock edge, on paths that timing analysis checks. Clock gates are open while their domain is in reset, except those of the SRAM wrappers and the result link's entries, behind which nothing is reset.

A command written on ``clk_axi`` reaches the core as a pulse one ``clk_axi`` cycle long that the core detects on its rising edge. The register domain holds BUSY from the accepting write until the core reports completion, so two commands never meet in the core, and a command written while the core is in reset gets SLVERR. The core ignores the command lines while the register domain is in reset.

The core reports each completion by flipping ``core_done_toggle``, a register that only the register domain's reset clears, and the register file sets DONE at the first ``clk_axi`` edge at which the flag differs from its copy of the edge before. A core reset therefore neither cancels a completion that came before its edge 4 nor reads as one. While the register domain is in reset the flag is held at 0 and its copy follows it, so a completion during that reset sets no DONE after the release.

Clock gates stop the FFT datapath, the averager, the combiner and each tap group when they are idle, and the SRAM ports and the result link's entries in every cycle without an access. In shift mode, ``test_mode`` holds every gate open and bypasses the reset synchronizers. The 16 scan chains are balanced within 10% and shared between the levels by flop count. A chain never ends on a synchronizer's first flop.

The partition takes ``REFINE_CHAINS`` = 10 of the chains and the top the other six. Chain ``i`` of the partition runs from ``scan_in[6 + i]`` to ``scan_out[6 + i]``, and the top's own chains use ports 0 to 5. With 9,348 scan flops in the partition and 5,917 at the top, ten and six chains give the closest lengths:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Chains
     - Scan flops
     - Flops a chain
     - Run
   * - ``kimono_acq``
     - 0 to 5
     - 6
     - 5,917 (5,664 on ``clk_core``, 253 on ``clk_axi``)
     - 986 or 987
     - T12
   * - ``acq_refine``
     - 6 to 15
     - 10
     - 9,348
     - 934 or 935
     - P13

The longest chain is 5.7% longer than the shortest. With nine partition chains the lengths would be 1,039 and 845, 23% apart. The chains are stitched after global placement in strips by location, ``clk_core`` flops first. The top's chains pass once from ``clk_core`` to ``clk_axi`` flops, through one lockup latch (``sky130_fd_sc_hd__dlxtn_1``), and each synchronizer's second flop follows its first in the chain.

Spare cells
-----------

Both levels carry spare cells, so that a later functional change can be made with new metal and via masks alone. They are created after global placement and before the scan chains are stitched, by ``flow/spares.tcl`` in the hook ``flow/global_place_hook.tcl``, which then runs the stitch. They stand in clusters spread over every standard-cell row of the level, with larger clusters beside the logic that the planned revision C joins. Figures in this section are from runs P23 and T55 unless marked.

Mix
~~~

Each cluster holds the kinds of cell that the level's own logic uses most, in the level's drive strengths, and one or two antenna diodes (``sky130_fd_sc_hd__diode_2``) for a long new net. The flops are the level's scan flop, ``sky130_fd_sc_hd__sdfxtp_1``, which has no reset pin. Wider functions are built from several spares, and an inverter turns an ``xor2`` into an ``xnor2``. The use of each kind was counted on the placed levels of runs T51 and P21, spares left out:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Top, a cluster
     - Partition, a cluster
     - Used at the top (of 39,510)
     - Used in the partition (of 38,128)
   * - inverter
     - ``inv_2``
     - 1
     - 2
     - 8,114
     - 2,978
   * - buffer
     - ``buf_4``
     - 1
     - 2
     - 5,650
     - 1,412
   * - NAND
     - ``nand2_1``
     - 1
     - 1
     - 2,632
     - 2,371
   * - NOR
     - ``nor2_1``
     - 1
     - 2
     - 1,370
     - 2,867
   * - AND-OR-invert
     - ``a21oi_1``
     - 1
     - 2
     - 1,166
     - 2,587
   * - OR-AND-invert
     - ``o21ai_1``
     - 0
     - 2
     - 2,287
     - 2,638
   * - exclusive OR
     - ``xor2_1``
     - 0
     - 2
     - 1,392 (and 809 ``xnor2``)
     - 3,021 (and 2,197 ``xnor2``)
   * - multiplexer
     - ``mux2_1``
     - 1
     - 1
     - 7
     - 2
   * - scan flop
     - ``sdfxtp_1``
     - 1 (``clk_core``)
     - 2 (``clk_core``)
     - 5,874
     - 9,348
   * - antenna diode
     - ``diode_2``
     - 1
     - 1
     -
     -
   * - total
     -
     - 8
     - 17
     -
     -

Inverters and buffers lead at the top because the repairs add them. The top's clusters hold one cell of each kind but the OR-AND-invert and the exclusive OR, which stand in its larger clusters: with twelve cells and a flop in each of 148 clusters, the 2,292 cells that come after global placement made global routing fail at 155% on ``u_bst1``'s north edge in channel 1 (run T53b), where the release 1.1 build read 144%. Synthesis maps almost no multiplexer, but one ``mux2`` stands for a ``nand2`` pair and an inverter, which a change of a read or select path needs. The partition's share of flops (27% of its cells) gives it two flops a cluster.

Each cluster also holds its tie cells (``sky130_fd_sc_hd__conb_1``), one for every 16 tied inputs or fewer, which makes one at the top and two in the partition.

Placement
~~~~~~~~~

Every point of a standard-cell row of a level must lie within 150 um of the centre of a cluster. This covers the port band and the register file, the channels, the west strip, the gaps between the bank columns and the strip under the partition at the top, and the tap groups of the partition. The script places the clusters so:

1. Sample the rows every 10 um on every fourth row.
2. Take the row point nearest the middle of each square of a 190 um grid over the core.
3. Add a cluster at every row point that lies farther than 135 um from all clusters.
4. Drop each cluster whose row points all lie within 135 um of another, those that reach the fewest points first.

At the top, where a grid square that falls mostly in a bank puts its cluster on the bank's edge beside its pins, each cluster is then moved three times to the row point nearest the middle of the row points that lie nearest to it, and steps 3 and 4 follow each move. Channel 1 then holds one line of clusters in its middle instead of two on its edges, whose extra cells had made global routing fail there at 150% (run T52). Note that channel 1 stays the tightest spot. With the smaller mix the top routed (run T55), but a netlist synthesized on the partition's older views failed global routing there (run T56), so the spares leave channel 1 little margin (run record *Release 1.2 work*). The partition's core is rows alone, so its clusters stay where the grid puts them.

Steps 3 and 4 count with 135 um and not 150 um, because the legaliser moves the cells of a cluster and the samples miss the points between them. Without that margin a point of the top's west strip lay 154.8 um from its nearest cluster once placed (run T51). Every cluster stands on rows, so none lies in a macro's area. A cluster in a gap of the burst or replica row, where a soft blockage keeps the tracks for wires, holds two inverters, two buffers and two diodes and nothing else. The floorplan check does not count cells in these gaps.

Three larger clusters are added at the top, each at the row point nearest the median of the cells that it serves:

.. list-table::
   :header-rows: 1

   * - Beside
     - Flops
     - Gates and diodes
   * - the register file, ``u_axi_regs.*``
     - 8 on ``clk_axi``, 4 on ``clk_core``
     - ``nand2`` 18, ``nor2`` 14, ``inv`` 8, ``buf`` 8, ``mux2`` 8, ``a21oi`` 8, ``o21ai`` 8, ``xor2`` 4, diodes 2
   * - the register file's read-data registers, ``u_axi_regs.axi_rdata*``
     - 8 on ``clk_axi``, 4 on ``clk_core``
     - as above
   * - the result link, ``u_result_link.*``
     - 4 on ``clk_core``
     - 4 of each gate kind, diodes 2

These counts were set at twice a first estimate of revision C's change (two ``clk_axi`` flops and 27 gates at the register file, one ``clk_core`` flop and two gates at the result link). The trial mapping then needed 12 ``nand2``, 12 ``nor2``, 10 inverters and 4 other gates at the register file and three gates at the result link. Within 150 um of the register file's control registers run T55 holds 20 ``nand2``, 16 ``nor2`` and 10 inverters, and with the cluster beside its read-data registers 41, 33 and 23, so twice the trial's count is met over both ends of the register file, not beside its control registers alone, and at least 8 flops on ``clk_axi``, 4 on ``clk_core`` and 8 of each gate kind beside the register file. The register file has two clusters, because its placement splits: its control registers stand in channel 1 and its read-data registers at the top of the port band, some 470 um apart. A change there needs gates at both ends, and the ``clk_core`` flops beside it hold a core flag between two ``clk_axi`` edges.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Flops on
   * - the two beside the register file
     - ``clk_axi`` and ``clk_core``
   * - every other cluster of the top and every cluster of the partition
     - ``clk_core``
   * - clusters in the soft-blocked gaps
     - none

Connections
~~~~~~~~~~~

Every input of a spare gate is tied to the low output of a tie cell of its own cluster, and every output is left open. The sign-off's constraints and the cells' Liberty set no fanout limit, and 16 inputs with their short wires load a tie cell with about 0.05 pF, against its limit of 1.79 pF. Tie cells keep a free site on each side, as every tie cell does (``flow/tie_padding.tcl``). The gates, the diodes, the tie cells and the tie nets are ``dont_touch``, so that no repair sizes, buffers or removes them.

A spare flop has its D input tied low, its scan enable on ``scan_en`` and its clock on the root net of its clock (``clk_core``, or ``clk_axi`` beside the register file) before the tree is built. The tree builder therefore takes it as a sink of an ungated branch, and a flop taken later adds no clock sink. The stitch puts the spare flops on the chains like every other flop. With the spare flops on the roots, the tree builder left to itself kept to the buffer family alone, which put the partition's registers 3.28 to 3.32 ns from its clock pin against 2.16 to 2.18 ns without spares (run P22), and the top's registers 0.8 to 1.0 ns later. Both levels therefore name the tree's cells, the kit's buffers and inverters of every size (``CTS_CELLS`` in ``flow/spares.mk``). Where a cluster stands away from every other register (in the west strip, the gaps and the strip under the partition), its flops get a clock leaf of their own: 19 leaves at the top and 8 in the partition hold spare flops alone (runs T53b and P22b). The flops are not ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop (ODB-0370). A check (``flow/spare_check.tcl``) guards every spare instead. It runs after the placement repair, after the tree, after routing, after the routed repair, on the final database and after revision B's ECO, and it stops the flow unless, for every spare in the list that the spare script wrote:

- the cell is there under its name and of its kind (a flop may change its drive);
- a gate, diode or tie cell is still ``dont_touch``, and a gate's inputs are on a spare tie cell's low output and its output drives nothing;
- a flop's D input is on a spare tie cell, its scan enable reaches ``scan_en``, its scan input is driven, its output drives the chain, and its clock reaches its clock's port through repeaters alone, with an even number of inversions.

``make check-spares-case`` gives the check a list that names a missing cell and a flop on the wrong clock, and the check must fail on both.

Taking spares in an ECO
~~~~~~~~~~~~~~~~~~~~~~~

A change is mapped onto the routed netlist by hand as a list of new cells and their connections to named nets. For each new cell the ECO takes the nearest spare of that kind, and for a flop of that clock, disconnects the inputs from their tie cell and connects them, and routes only the changed nets with every other wire held. A taken flop keeps its clock wire, its scan enable and its place on its chain, so that no clock sink is added and the chains keep their lengths. The spare flops have no reset pin, so a taken flop gets its synchronous reset through spare gates on its D input. A new net longer than about 600 um is buffered through spare buffers of the clusters along its way. Where a new net breaks an antenna rule that a change of layer cannot mend, the spare diode of a cluster near its gate is connected to it.

Metal revision field
~~~~~~~~~~~~~~~~~~~~

ID bits 15:8 come from eight tie cells, ``u_axi_regs.u_metal_revision.g_bit[N].u_tie`` (``sky130_fd_sc_hd__conb_1``), each with one load on its low output in revisions A and B. To change bit ``N`` you move that load to the cell's high output, one wire and via change at the cell.

The floorplan step repairs tie fan-out after the footprint step. It replaces every tie cell that is not ``dont_touch`` by new cells under other names beside each load, even a cell with one load, and keeps a ``dont_touch`` cell as it is. The top's footprint step (``flow/kimono_acq/footprint.tcl``) therefore sets the eight cells ``dont_touch`` and stops the flow unless it finds all eight. After global placement the spare script moves each cell beside the read-data register (``u_axi_regs.axi_rdata[8+N]``) that its load feeds through the read multiplexer. The spare check verifies after every stage that each of the eight is there under its name with exactly one load, that this load leads through the multiplexer to ``axi_rdata[8+N]`` and to no other flop, and that the cell lies within 100 um of that register. Antenna diodes on a tie net are not counted as loads, since they carry no logic.

Note that placement puts the read multiplexer in channel 1 with the register file's control registers, so each tie net runs 500 to 558 um from the port band to its load (run T53), and the antenna repair after global routing puts a diode on seven of the eight. A via change at the tie cell leaves the diode on the load's side of the net.

Counts
~~~~~~

The counts of runs P22 and T53, taken from the placed levels by ``flow/spare_report.py``, which ``make place-LEVEL`` runs and which fails if a row point lies more than 150 um from a cluster:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kimono_acq`` (T53)
     - ``acq_refine`` (P22)
   * - clusters
     - 148: 129 of 13 spares, 16 in soft-blocked gaps of 6, three larger ones of 90, 90 and 38
     - 48 of 17 spares
   * - spare cells, without tie cells
     - 1,991
     - 816
   * - share of the level's cells other than tap, fill and decap
     - 4.74% of 42,007
     - 2.10% of 38,917
   * - tie cells
     - 301
     - 96
   * - spare flops
     - 157 (141 on ``clk_core``, 16 on ``clk_axi``)
     - 96
   * - farthest row point from a cluster's centre
     - 133.1 um
     - 125.4 um
   * - farthest cell from its cluster's centre
     - 38 um
     - 19 um
   * - scan flops and chains
     - 6,031 on 6 chains of 1,005 or 1,006
     - 9,444 on 10 chains of 944 or 945

Both levels hold more than the 1.5% of their cells that the specification asks. The count follows from the reach of 150 um, which needs a cluster for every 0.03 to 0.04 mm2 of rows, and the top's bands are narrow, so its clusters serve fewer rows each. The longest chain is 6.6% longer than the shortest, within the 10% of section *Clocks, resets and test*.

Beside the units that revision C joins, the placed top holds these spares within 150 um of the median of the unit's cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - ``nand2``
     - ``nor2``
     - ``inv``
     - ``buf``
     - ``mux2``
     - ``a21oi``
     - ``o21ai``
     - ``xor2``
     - diodes
   * - register file, (1,080, 664) um
     - 8 ``clk_axi``, 6 ``clk_core``
     - 20
     - 16
     - 12
     - 12
     - 10
     - 10
     - 10
     - 6
     - 6
   * - read-data registers, (1,107, 189) um
     - 8 ``clk_axi``, 7 ``clk_core``
     - 20
     - 17
     - 16
     - 14
     - 10
     - 10
     - 11
     - 6
     - 9
   * - result link, (2,939, 718) um
     - 7 ``clk_core``
     - 7
     - 7
     - 10
     - 9
     - 6
     - 7
     - 7
     - 7
     - 7

The eight metal revision tie cells lie at most 18 um from their read-data registers in the placed top.

Revision B
----------

Revision B moves the result link's 66 pins from the east end of the south edge into the 66 free positions between the AXI4-Lite group and the code link, and tightens the sample and result budgets from 4.0 to 5.0 ns. It is an ECO script on the routed revision-A database. The RTL does not change, and the routed netlist must stay equivalent to it. The ECO must stay within these limits:

- Every clock-tree cell keeps its place and size.
- The SRAMs, the partition and every other pin stay where they are.
- At most 1,200 cells are added or moved.
- A new flop joins an existing clock leaf and an existing scan chain.

The figures in this section were measured on the routed revision A of run T18, on which the plan was made. The released revision A is that of run T30, whose clock tree was balanced after routing; the run record *Revision B* gives revision B's figures on it (run B7). Where a figure is an estimate, the text says so and names its source. Coordinates in this section are die coordinates, as in the DEF.

Pins
~~~~

The pins keep the pitch and the placement rule of revision A: position ``k`` lies at x = 10.12 + (``k`` + 0.5) x 3,537.40 / 344 um in die coordinates, snapped to the nearest met2 track. Every result pin keeps its met2 shape (0.14 by 0.49 um on the die edge) and its order.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Revision A positions
     - Revision A x (um)
     - Revision B positions
     - Revision B x (um)
   * - ``result_data[0]`` to ``result_data[63]``
     - 278 to 341
     - 2,873.85 to 3,521.99
     - 109 to 172
     - 1,135.97 to 1,784.11
   * - ``result_valid``
     - 342
     - 3,532.11
     - 173
     - 1,794.23
   * - ``result_ready``
     - 343
     - 3,542.23
     - 174
     - 1,804.35

Each pin moves 1,737.88 um west. The slot lies between ``axi_irq`` (x 1,125.85) and ``code_data[0]`` (x 1,814.93). After the move, positions 278 to 343 are free. ``result_ready`` takes the east end of the slot, which is the position nearest its logic.

Registers at the pins
~~~~~~~~~~~~~~~~~~~~~

Every output comes straight from a flop of ``u_result_link``, and ``result_ready`` feeds the load and pop logic of the same unit without a register. No register moves, changes its clock leaf or leaves its scan chain.

.. list-table::
   :header-rows: 1

   * - Pins
     - Registers (RTL, routed)
     - Place in revision A
     - Clock leaves
     - Scan chain
   * - ``result_data[63:0]``
     - ``result_data``, ``u_result_link.result_data[i]$_DFFE_PP_`` (57 ``sdfxtp_1``, 7 ``sdfxtp_2``)
     - 34 in the port band (y 176.80 to 206.72 um), 30 in channel 1 (y 636.48 to 658.24 um), all at x 2,843.26 to 3,063.14 um
     - ``clkbuf_leaf_291`` to ``_312`` in channel 1, ``_323`` to ``_329`` in the port band
     - 5 (``scan_in[5]``)
   * - ``result_valid``
     - ``result_valid``, ``u_result_link.result_valid$_DFFE_PP_`` (``sdfxtp_2``)
     - port band, (3,026.80, 182.24)
     - ``clkbuf_leaf_328``
     - 5
   * - ``result_ready`` (loads)
     - ``result_valid``, ``result_data`` (enable), ``count``, ``read_pointer``: 72 flops
     - port band and channel 1 beside the east gap
     - unchanged
     - 5

``result_ready`` reaches those flops through ``_26032_`` (``nand2b_1``, the load term ``!result_valid || result_ready``), ``_26033_`` (``and2_4``, the pop term) and a buffer tree of 71 loads.

Route along the port band
~~~~~~~~~~~~~~~~~~~~~~~~~

The port band is 201.28 um high. Cells other than taps, fill and decap cover 0.1% to 7.0% of it in every 250 um of its width, so the new buffers and their met3 tracks fit anywhere along it. From each output flop to its new pin, the route is 1,321 to 2,421 um long (1,870 um on average, measured as the Manhattan distance in the routed DEF). The 30 flops in channel 1 reach the band through the east gap, as in revision A.

Revision A drives the 65 outputs through 211 buffers and inverters. Of these, 166 serve only a port and are removed, and the other 45 also drive a scan input and stay as they are. Each output is traced back from its pin through buffers and inverters to the flop of the same name in ``u_result_link``, and its new chain starts at that flop's Q net, never at the output of a kept inverter. The chain is a row of ``sky130_fd_sc_hd__buf_8`` cells spaced evenly along an L-shaped route from the flop down to the middle of the port band, along the band and down to the pin, with one beside the flop and at most 650 um between two (``REVB_SEGMENT`` in ``flow/revb.mk``). The router then sizes or replaces them as timing needs.

``result_ready`` loses its input buffer and the diodes at its old pin, and gets a chain of its own from the new pin. Its load-term gate (``_26032_`` in revision A, found as the first gate behind the pin) moves to the centre of the logic that it feeds, and the inverter pair that carried its output back from the east end is taken out.

Timing budget
~~~~~~~~~~~~~

Of the 10.0 ns period, the 5.0 ns budget and 0.3 ns of uncertainty leave 4.7 ns, counted from the mean clock arrival at the port registers. The buffer chain figures are estimates: a static timing run at ss_100C_1v60 of a flop, the chain and a 20 fF load, with the platform's met3 resistance and capacitance and the 5% late derate. The clock and slack figures are measured on the revision-A layout at ss with the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Output path, longest route (2,421 um)
     - ns
     - Source
   * - budget after uncertainty
     - 4.70
     -
   * - latest output flop's clock against the early mean arrival (3.605 against 3.219)
     - 0.39
     - revision A, measured
   * - clock to output of ``sdfxtp_1`` and four ``buf_8`` over 2,421 um
     - 2.84 to 3.02
     - chain estimate
   * - margin
     - 1.29 to 1.47
     -

The routed outputs of revision B meet 5.0 ns with the margin given in its run record.

``result_ready`` is the critical path of revision B. In revision A its worst path, through the pop term to ``count[3]``, meets 4.0 ns by only 0.415 ns. In revision B the pin lies about 1,150 um further from that logic.

.. list-table::
   :header-rows: 1

   * - Endpoint of ``result_ready``
     - Slack at 4.0 ns (revision A, measured)
     - Slack at 5.0 ns (estimate)
   * - ``u_result_link.count[3]``
     - 0.415
     - -0.97
   * - ``u_result_link.result_data[26]``
     - 0.527
     - -0.85
   * - ``u_result_link.count[2]``
     - 0.989
     - -0.39
   * - ``u_result_link.result_data[63]``
     - 1.211
     - -0.17
   * - every other endpoint
     - 1.593 or more
     - 0.21 or more

The path to ``result_data[26]`` crosses from channel 1 to the port band through four inverters in series (1.2 ns). The path to ``count[3]`` passes through ``xor2_1``, ``a221o_1``, ``a221oi_1`` and a ``clkbuf_1`` (1.9 ns). The repair needs at least 1.0 ns on these paths, and sizing alone gains only about 0.5 ns. The cone is therefore timed on global routes after the pins move, and repaired there with sizes and buffers. The repair rebuilds no logic: a rebuilt cone keeps every register and is proved equivalent to the RTL, but the sign-off's comparison of the logic with revision A flags it (run B8 rebuilt the cones of ``u_result_link.count[1]`` to ``count[3]``). With sizes and buffers alone ``result_ready`` meets its budget by 0.498 ns (run B10).

A retiming flop cannot serve here. A register on ``result_ready`` or on the outputs would add a cycle to the handshake, so the netlist would no longer match the frozen RTL. The outputs do not need one, so revision B adds no flop.

The sample link's registers sit at its pins. Its worst path met 4.0 ns by 3.254 ns in revision A of run T18, so it kept 2.25 ns at 5.0 ns without any change to the layout. That margin is not a property of the RTL but of revision A's repair, which has no reason to keep these paths short under their own 4.0 ns: on the top balanced after routing (run T30) it left ``sample_valid`` 4.6 ns of buffers to its register, 0.397 ns over 5.0 ns (run B6). The ECO therefore repairs the paths from the sample inputs together with those from ``result_ready``.

Port budgets by mode
~~~~~~~~~~~~~~~~~~~~

The shift mode is timed exactly as in revision A. In the functional mode only the sample and result budgets change.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, revision A (ns)
     - ``func``, revision B (ns)
     - ``shift`` (ns)
   * - ``axi_*``
     - 9.0
     - 9.0
     - 9.0
   * - ``code_*``
     - 4.5
     - 4.5
     - 4.5
   * - ``sample_*``
     - 4.0
     - 5.0
     - 4.0
   * - ``result_*``
     - 4.0
     - 5.0
     - 4.0
   * - ``scan_in``, ``scan_out``
     - 4.0 (left free in the flow, tied off in sign-off)
     - 4.0
     - 10.0

Every minimum delay stays at 0.0 ns.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

No flop is added, removed or moved, so every leaf keeps its sinks. The leaves of the 65 output flops carry these loads in revision A (pins and wire at ss):

.. list-table::
   :header-rows: 1

   * - Leaves
     - Cell
     - Sinks
     - Load (pF)
   * - ``clkbuf_leaf_291``, ``_299``, ``_302``, ``_303``, ``_306``, ``_308``, ``_310``, ``_312`` (channel 1)
     - ``clkbuf_4``
     - 8 to 10
     - 0.029 to 0.038
   * - ``clkbuf_leaf_323`` to ``_328`` (port band)
     - ``clkbuf_4``
     - 7 or 8
     - 0.024 to 0.027
   * - ``clkbuf_leaf_329`` (port band)
     - ``clkbuf_16``
     - 2
     - 0.062

The ECO holds every register and every clock-tree cell and net, so no flop is moved or resized and no clock wire is routed again. A leaf load can still change through the coupling of new or removed wires beside it. It may change by at most 10 fF, which moves a ``clkbuf_4`` leaf by about 15 ps at ss. The run record compares every clock-tree cell and every leaf load before and after. The scan chains keep their order, and no scan input is rewired. The 72 result link flops stay on chain 5.

Frozen layout
~~~~~~~~~~~~~

The sign-off configuration of revision B compares its layout with the routed revision-A DEF. It keeps the outline, the ports, the pin shapes, the logic and the clock tree. The 66 result pins are excepted, because they are the pins that revision B moves. The logic kind is kept whole, with no register excepted, since the repairs rebuild no logic. The removal of the port buffers and the added buffers are allowed by the logic kind (buffers and sizes may differ). The placement kind is not kept, because the cells that the repair sizes or removes change from run to run. The ECO report counts them against the limit on the same DEF.

Cell budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Added
     - Moved
     - Removed
   * - output chains
     - 182
     -
     - 166
   * - ``result_ready`` path
     - 2
     - 1 (``_26032_``)
     - 3
   * - sizing in the ``result_ready`` cone, neighbours pushed aside
     -
     - up to 50
     -
   * - repair after routing (reserve)
     - up to 200
     - up to 50
     -
   * - total
     - up to 384
     - up to 101
     - 169

The total of 485 leaves more than half of the 1,200 cells unused. The sign-off configuration holds it as two goals: at most 900 cells added and 300 moved. Fill, tap and decap cells are not counted against the limit. The ECO report gives the counts without them and with them. The script takes out every fill cell and inserts fill again at the end, and fill names follow row and site, so only the gaps that changed get new fill.

ECO steps
~~~~~~~~~

The script (``flow/revb_eco.tcl``, run by ``make revb``) works in one session of the router on a copy of the routed revision-A database:

1. Read the database, the slow and fast views and the revision-B constraints, and extract revision A's leaf loads.
2. Hold every clock-tree cell and net, and take out the fill.
3. Find the slot from the pin order, and move the 66 result pins into it on the same layer, in the same order.
4. Remove the port buffers that serve only the outputs, and the input buffer and diodes of ``result_ready``. Move the load-term gate.
5. Insert the output chains from each flop's Q net, and the ``result_ready`` chain.
6. Legalize the new and moved cells with every other cell locked.
7. Destroy the wires of every net whose pins, cells or places changed, and route globally.
8. Hold every register and every cell that lies on no path from ``result_ready`` or the sample inputs, the side gates of their cones included. Repair these paths on global routes, legalize, and route the touched nets globally and in detail. The setup of ``scan_en``'s paths is left out, as in revision A's repair, because no sign-off mode times them at 100 MHz. A side gate set free is resized for register paths that read late only on global routes, and on the spared base such a change at the crowded south-east corner of ``u_fft1`` left the router with markers that it never cleared (run B12).
9. Repair setup, hold, slew and load on extracted wires in rounds that route again, each round with its own antenna repair.
10. Repair any antenna violation left, then fill the gaps, connect the supplies and write the database.
11. Write the DEF, netlist and GDS by the flow's finish steps.

Revision C
----------

Revision C is a functional change made on revision B's routed layout with new metal and via masks only. It reads the metal revision 1 in ID bits 15:8 and adds FULL to IRQ_STATUS and IRQ_ENABLE (bit 1), which tells software that the channel array held ``result_ready`` low until the result FIFO filled. The interface document gives its registers, edges and resets. Revisions A and B keep their RTL, bench and scripts. Revision C's RTL and bench changes are patches in ``eco/revc/``, which ``make revc-sources`` applies to a copy of the sources in ``build/revc``.

Function
~~~~~~~~

The result link holds its full flag for one ``clk_core`` cycle in a new register ``full_seen``. Because ``clk_axi`` runs at half the rate, each of its edges sees the flag of the core edge that coincides with it directly and that of the core edge between through ``full_seen``. ``full_seen`` is reset with the core. Without that reset, a core reset that the synchronizer sees at one edge would end before the flag of the FIFO's last full edge reached the register file, and that stale flag would set FULL again with the FIFO empty. The register file clears FULL while the core's synchronizer output or its reset register is low. The two are low in consecutive core cycles, so a reset that the synchronizer sees at a single core edge still spans a ``clk_axi`` edge.

Metal revision field
~~~~~~~~~~~~~~~~~~~~

ID bits 15:8 come from eight tie cells ``u_axi_regs.u_metal_revision.g_bit[N].u_tie`` (``sky130_fd_sc_hd__conb_1``), one a bit, each with one load on its LO output in revisions A and B. A bit is changed by moving its load from the LO to the HI output of its own cell, which changes one wire and its contacts. Revision C changes bit 8.

Trial mapping
~~~~~~~~~~~~~

Revision C's RTL was synthesized, and its difference was mapped by hand onto revision B's routed netlist (``flow/eco_map.py`` with the change in ``eco/revc/change.py``). The mapping reuses nets that already compute what the change needs: it finds them by their function over register outputs and ports, not by name, because names change with every synthesis. On the release 1.1 layout it reused the register domain's reset and its complement, the core's reset, four partial decodes of the write address and two of the read address, the D nets of ``axi_irq`` and ``axi_rdata[1]``, and the write strobe ``axi_awready``'s D net. The core's synchronizer output is not found as a net of its own, so it is selected again from the synchronizer and the pin.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beside the register file
     - Beside the result link
   * - scan flop, ``clk_axi``
     - 2
     - 0
   * - scan flop, ``clk_core``
     - 0
     - 1
   * - nand2
     - 12
     - 0
   * - nor2
     - 12
     - 2
   * - inv
     - 10
     - 1
   * - mux2
     - 2
     - 0
   * - a21oi, o21ai
     - 1, 1
     - 0

The 44 cells do not count the buffers of the one net that carries the set term from the result link to the register file. The taken flops have no reset pin, so the three registers' resets are gates of the mapping: an a21oi and two nor2 take the resets into their D inputs. The netlist with these cells added as new instances was proved equal to revision C's RTL by the equivalence checker, both on the synthesized top and on revision B's routed netlist.

Spares for the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the mapping has a layout (``--def``), it places the new cells and takes spares so that each new branch is short and leaves a cluster with free tracks. The rules below were found on the spared base (run record *Release 1.2 work*, runs C15 to C28).

- A reused net keeps its wires, so a new cell joins it by one branch. The cell is placed at the mean of the nearest pin of each net that it joins and of its neighbours among the new cells, however many pins a net has.
- A partial address decode is reused only where its driver stands within 600 um of the address registers (``DECODE_REACH``). The address, strobe and data registers stand in the port band, and the register file's own decodes in channel 1 have walled-in pins, so the write and read decodes are built from the registers' outputs in the port band. This takes 54 new cells where reuse took 43.
- The core's synchronizer output is selected again from copies of test_mode and of the reset selection found beside ``u_core_reset.stage2``.
- A spare counts as farther from its cell's place by 100 um for every um of held met1 to met3 wire per square um over its cluster (``REVC_DENSITY_WEIGHT``). The clusters of channel 1 carry 3.5 to 6.5 um/um2, and those of the port band 0.04 to 0.4.
- After the spares are taken, each cell is placed again beside the spares that its neighbours took, and the spares are taken anew, twice.
- Each taken spare is then joined to the copy of each reused net, of the same function and polarity, whose nearest pin lies closest to the spare.

Repeaters on long nets
~~~~~~~~~~~~~~~~~~~~~~

The sign-off holds every pin to a slew of 0.75 ns at the slow corner (``ss_100C_1v60``), and the spares are small cells. The mapping reads each cell's output transition from that corner's Liberty with 0.75 ns at its input, adds the distributed delay of the load taken as met2 wire (0.893 ohm and 0.22 fF per um), and takes the largest load that stays within the limit. The 0.22 fF per um is the sign-off's extraction of run C51 (238.8 fF on the 1,087 um of ``eco_full_set_n_5``). A route runs up to 1.5 times the half perimeter of its pins (the same net), so the reach in half perimeter is the routed length divided by 1.5.

.. list-table::
   :header-rows: 1

   * - Spare or driver
     - Load limit (fF)
     - Routed length (um)
     - Half perimeter (um)
   * - ``a21oi_1``
     - 20.6
     - 94
     - 62
   * - ``o21ai_1``
     - 21.9
     - 99
     - 66
   * - ``nor2_1``
     - 24.2
     - 110
     - 73
   * - ``nand2_1``
     - 44.8
     - 204
     - 136
   * - ``sdfxtp_1``
     - 49.9
     - 227
     - 151
   * - ``mux2_1``
     - 52.8
     - 240
     - 160
   * - ``inv_2``
     - 95.3
     - 433
     - 289
   * - ``sdfxtp_4``
     - 149.1
     - 678
     - 452
   * - ``buf_4``
     - 153.0
     - 696
     - 464

The clusters stand 190 um apart, so a spare gate's net that leaves its cluster is always over its limit. After the spares are taken, the mapping estimates the load of every new net and of every reused net that gains pins. A new net counts its half perimeter times 1.5. A reused net counts its wire in revision B's DEF and, for each new pin, the distance from its nearest kept pin, or from its driver where that is more than 100 um, because the stage routes such a branch from the driver. A net over its driver's limit gets a repeater, and its nets are checked again:

- A spare buffer is taken beside a new gate, beside the kept pin of a reused net that lies nearest the new loads, or, from a repeater, at 80% of its reach toward the loads. The held wire over the cluster counts as for the gates.
- Where no free buffer lies within the driver's reach (at least 100 um), a pair of spare inverters is taken, the second toward the loads.
- A repeater of a chain must bring the loads at least 50 um nearer.
- A net for which no repeater is found is printed by ``make revc-map`` as over its limit and left as it is.

The nets are taken in order of how far they are over, because the port band's clusters hold one buffer each and the decodes built there use most of them.

Layout
~~~~~~

Revision C is a metal-only change of revision B's routed layout. The spared base places spare cells (``spare_*``) with their inputs tied to tie cells and their outputs open. Revision C joins them to new and existing nets and moves one tie cell's load from its LO to its HI pin. Every cell stays where it is, fill included, and only the wires and vias of the nets whose connections change may change.

You build it in three steps from revision B of the same build. ``make revc-map`` maps the change onto revision B's netlist, takes the nearest spares and writes the edit list ``build/flow/kimono_acq_revc/map/edits.txt``. ``make revc-eco`` reads ``build/flow/kimono_acq_revb/results/6_final.def`` and that edit list (or the file that ``REVC_EDITS`` names), and writes the patched DEF to ``build/flow/kimono_acq_revc/eco/patched.def``. ``make revc-finish`` then writes the final DEF, netlist and GDS into ``build/flow/kimono_acq_revc/results/`` by the flow's finish steps, as revision B's finish does. ``make revc`` synthesizes revision C's RTL and runs the three steps, with the first two in up to eight rounds: a spare that the router finds no access point for, that stands under a marker of the patched layout, or that has a marker within 5 um of its cell on a net that it joins, is left out, and the mapping takes the next one; and each gate pin that the patched layout leaves over an antenna rule gets the nearest free spare diode of the base, within 150 um, on its net in the next round's edit list. ``make revc-frozen`` runs the sign-off's frozen, routing and antenna checks of the result against revision B's DEF, with ``base_layers``, ``pins``, ``ports``, ``outline`` and ``clock_tree`` kept.

Edit list
^^^^^^^^^

The edit list is a text file with one edit a line. A line that starts with ``#`` is a comment. Names are written as the DEF writes them, backslashes included.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``create NET``
     - adds a signal net with no pins
   * - ``connect INSTANCE/PIN to NET``
     - joins a pin that is on no net to ``NET``
   * - ``disconnect INSTANCE/PIN``
     - takes a pin off its net

A pin that is on a net must be disconnected before it is connected to another. The stage stops with the file and line number on a name that it cannot find, a supply or clock net, a supply pin or a line that it cannot read. To move a load of tie cell ``T`` from its LO to its HI pin, you write::

    create revc_tie_hi
    connect T/HI to revc_tie_hi
    disconnect LOAD/A
    connect LOAD/A to revc_tie_hi

A long new wire can break the antenna rules. The router cures that by jumps to another layer where it can. Where it cannot, connect a spare diode of the base (``sky130_fd_sc_hd__diode_2``) to the net in the edit list, beside the gate that it protects; ``make revc`` does so from the antenna report of the round before. The mapping takes the diodes from the DEF, since the netlist leaves out cells without a function. A diode protects a gate at a layer only if the net joins them below that layer: a diode more than 100 um away, or one that the router joined over a met4 jog, left the bar at met3 where it was (run C66). The stage adds no cell, and it stops if the router leaves a cell count other than the start's.

Steps
^^^^^

The stage runs on 4 threads whatever ``TOOL_THREADS`` says, so that its wires repeat exactly.

1. Prune revision B's DEF (``flow/revc_prune.py``). For every pin that the edit list disconnects, the wires and vias that stand on the pin are removed from its net, and then each branch that ends where they stood is cut back to the point where it joins the rest of the net. Where the net moves to another pin of the same cell, as a tie cell's load does from LO to HI, the branch is kept up to the old pin, and a short stub joins the new one. A patch of metal that neither overlaps nor abuts a kept wire or a kept via's pad is dropped. The pin shapes come from the cell LEF files. The script stops on a wire line that it cannot read, and on a disconnected pin that no wire of its net reaches.
2. Read the technology, cell, SRAM and partition LEF files and the pruned DEF, apply the edits, and note every net that gains or loses a pin. These are the touched nets. They keep their pruned wires.
3. Route the touched nets globally on met1 to met4 with every layer derated by half, while every other net's wires still count. The router then adds only the branches that reach new pins. The global route skips a net that already has wires, so each new pin of such a net that lies more than 100 um from the net's nearest kept pin is first moved, together with the net's driver, onto a scratch net. After the global route the scratch net's guides are given to the net and the pins go back, so that each far branch is routed in detail along a guide from the driver. Nearer pins are joined without a guide.
4. Make every other signal net special, with its wires and vias as fixed boxes of the same shapes. The router would otherwise move their wires to make way, whatever their wire type or dont_touch.
5. Route the touched nets in detail without timing, so that the antenna cure adds no repeater, and with bridges for antenna violations.
6. Write the touched nets and replace their entries in revision B's DEF (``flow/revc_splice.py``). A new net is added at the end of the nets, with the count of nets raised to match, and a via that the new wires use and revision B does not define is added to the vias. Every other line of the DEF stays as it was, byte for byte.
7. Read the patched DEF in a new session and count the router's markers and the wiring faults over the whole layout, and the antenna violations on the touched nets. Any one of them fails the stage. An antenna violation on another net keeps revision B's wires and gates, so it is revision B's, judged by its sign-off, and the stage only names it.

The stage prints its figures as lines that start with ``revc:`` and leaves its files in ``build/flow/kimono_acq_revc/eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``route.log``, ``nets.csv``
     - each touched net with its pins, length and vias, and the totals
   * - ``route_drc.rpt``, ``check_drc.rpt``
     - the router's markers after the route and over the patched layout
   * - ``antennas.rpt``, ``check.log``
     - antenna violations and wiring faults of the patched layout, and the instances taken by kind
   * - ``touched.txt``, ``edited.txt``
     - the touched nets, and every instance that the edit list names
   * - ``pruned.def``
     - revision B's DEF with the wires of the disconnected pins pruned, which the routing session reads

The instances taken are counted by kind from ``REVC_TAKEN``, a file with one instance name a line, which is ``edited.txt`` unless you name another.

Limits
^^^^^^

A pin that the held wires wall in can be left without a clean way out. Where the base's neighbours ran close round the old access of a pin, the router finds no other when it has to reach that pin again. On release 1.1's revision B, a net driven at (1,497, 699) um in channel 1, the tightest spot of the layout, kept four markers and three antenna violations when a load in the port band was joined to it (run record *Revision C stage*, run C1). Such a net cannot take a new load in this stage. That net routes clean on T59's revision B, so ``make revc-eco-case`` now takes the synchronizer's mux from the spare ``spare_c066_mux2_0`` among channel 1's held wires, which the stage refuses with 57 markers (run C52). Take the signal from a net whose pins lie in a less crowded place, and read ``route_drc.rpt`` for the place of each marker.

The router cures antenna violations only once its route is clean, so a route that keeps markers also leaves its antenna violations. On a clean route it cures them by jumps to another layer, which add no cell.

A far branch routed without a guide can cross an SRAM on met4 or squeeze past it, and its join can fall on a pin that the held wires wall in. The guides from the driver in step 3 avoid both, at the cost of some wire.
