Kimono-ACQ specification
========================

Kimono-ACQ captures a 0.4 ms burst of 2-bit complex samples at 40.92 Msps and searches it for a BOC(10,5) signal over code phase and Doppler. It then refines the best candidate to 1/8 chip. Each sideband of the signal is shifted to baseband and searched on its own with an FFT correlator, and the two sidebands' magnitudes are added, so the search cannot lock onto a subcarrier side peak. It is one block of sky130hd logic and 13 SRAM macros at 100 MHz, built as a top level, ``kimono_acq``, with one hardened partition, ``acq_refine``, that holds the refine bank.

The pins, registers and records are given in the interface document. This document gives the arithmetic that sets every value in the records, the architecture, and the floorplan, clocking and power plan.

Operation
---------

You use the engine in four steps. Load the code through the code link (a CODE command sets where the words go). Write CAPTURE and wait for DONE: the burst store then holds 2,048 words, 16,384 samples or 0.4004 ms. Write the search settings and SEARCH: the engine builds the replica spectrum once and searches ``BINS + 1`` Doppler bins, giving a BIN record per bin and then the PEAK and RUNNER records. Write the refine settings, usually the peak's chip and Doppler, and REFINE: each pass replays the whole burst against the full BOC replica through ``TAPS`` taps spaced 1/8 chip apart, reports every tap, and centres the next pass on its best tap.

Sizing parameter
~~~~~~~~~~~~~~~~

``TAPS`` is a multiple of 8 from 8 to 80 and is set in ``acq_pkg``. The taps form ``G = TAPS / 8`` groups of eight. It is 64 as planned until the first synthesis sets it.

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

Sideband combiner
~~~~~~~~~~~~~~~~~

The magnitude of a point is ``|x.re| + |x.im|``, 17 bits. The upper sideband runs first and keeps ``U[tau] = mag_upper >> 1`` (16 bits). The lower sideband then gives the metric ``M[tau] = 2 * U[tau] + mag_lower`` (18 bits) of code phase ``tau`` in the bin.

The last inverse stage delivers the metrics in 512 cycles, cycle ``a`` = 0 to 511 giving phases ``a``, ``a + 512``, ``a + 1024`` and ``a + 1536``. Of these four, the two largest are passed on in order: first the larger, and of two equal metrics the lower phase. They then enter the peak tracker, the first before the second.

Peak tracker
~~~~~~~~~~~~

The tracker holds a peak ``P`` and a runner-up ``R``, each a metric, phase and bin, all 0 at the start of a search. A candidate ``c`` lies in the neighbourhood of ``P`` when its phase is within 2 of ``P``'s, counted circularly over 2,048 phases, and its bin within 1 of ``P``'s. Each candidate is judged against the peak that is current when it arrives::

    if c.metric > P.metric:
        if c is not in the neighbourhood of P: R = P
        P = c
    elif c.metric > R.metric and c is not in the neighbourhood of P:
        R = c

A displaced peak that lies in the new peak's neighbourhood is dropped, and a runner-up that was accepted stays even if a later peak lands next to it. PEAK and RUNNER report ``P`` and ``R`` after the last bin. A RUNNER record of all zeros means that none was found.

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
     - two flops on each domain's clock, bypassed in test mode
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

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` clocks everything but the AXI4-Lite slave and its register file, which run on ``clk_axi``. The two clocks are timed together as related clocks, so the crossings between them need no synchronizer. Each reset is asserted and released through a two-flop synchronizer on its own clock and then acts as a synchronous reset, so every register that crosses between the domains and every port output changes only on a clock edge, on paths that timing analysis checks. Clock gates are open while their domain is in reset.

A command written on ``clk_axi`` reaches the core as a pulse one ``clk_axi`` cycle long that the core detects on its rising edge. The register domain holds BUSY from the accepting write until the core reports completion, so two commands never meet in the core, and a command written while the core is in reset gets SLVERR. The core ignores the command lines while the register domain is in reset.

Clock gates stop the FFT datapath, the averager, the combiner and each tap group when they are idle. In shift mode, ``test_mode`` holds every gate open and bypasses the reset synchronizers. The 16 scan chains are balanced within 10% and shared between the levels by flop count. A chain never ends on a synchronizer's first flop.
