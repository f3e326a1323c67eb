Clock tree of the top
=====================

The specification limits the clock insertion delay to 4.0 ns and the skew to 0.6 ns over every register of
both levels. Run T15 missed both, at about 5.0 ns and 0.63 ns. The runs below build the top's tree again on
the frozen outline and the partition of run P17, and differ only in the tree builder's settings
(``CTS_ARGS`` in ``flow/kimono_acq/config.mk``). Each was routed and repaired, then measured flat across both
levels by ``checks/clock_tree.sh`` in the functional mode at the slow corner (``ss_100C_1v60``).

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Insertion (ns)
     - Skew (ns)
     - Registers' mean (ns)
     - Latest register
   * - T17-0
     - ``-max_skew 0.15 -distance_between_buffers 1500 -max_slew 0.20``
     - 4.624
     - 0.734
     - 4.076
     - ``u_refine_feed.burst_data_q[104]``
   * - T17a
     - as T17-0, with ``-max_skew 0.52``
     - 4.041
     - 0.661
     - 3.585
     - ``u_refine_feed.burst_data_q[104]``
   * - T17b
     - as T17-0, with ``-apply_ndr full``
     - 4.428
     - 0.537
     - 4.036
     - ``u_combiner.input_lower``
   * - T17
     - ``-max_skew 0.52``, ``-apply_ndr full``, buffers 1,500 um apart, slew aim 0.20 ns
     - 3.728
     - 0.365
     - 3.542
     - ``u_fft.u_ctrl.out_valid``
   * - T18
     - as T17, with a slew aim of 0.18 ns
     - 3.561
     - 0.499
     - 3.323
     -

A third trial, T17-0 with ``-sink_buffer_max_cap_derate 0.5``, built the same tree as T17-0 and was not measured
further.

What the paths showed
---------------------

In run T17-0 the latest top register was reached through 12 levels of buffers of 0.3 to 0.5 ns each. The
partition's clock pin was reached after 1.0 ns through the first four levels of the trunk, and then through two
``bufbuf_16`` cells with almost no load, 0.9 ns of padding, before the partition's own 2.2 ns tree. The tree
builder had balanced the partition to the top's registers, and not the other way round. Its report said that a
skew limit of 0.15 ns left it no room beside its reserve for routing and asked for about 0.52 ns. With that
limit (run T17a) every branch came 0.5 ns earlier, but routing spread the top's registers over 0.66 ns.
A non-default rule on every level of the tree (run T17b) kept routing from spreading them (0.47 ns over the
top's own registers in place of 0.64 ns). Together (run T17) both limits were met.

Run T17's full sign-off then failed only on clock slew: 24 register clock pins reached 158 ps at the typical
corner, against the sign-off's 150 ps. The slew aim of the tree is set at the slow corner, where 0.20 ns
gives about 158 ps at the typical one; run T18 aims at 0.18 ns.

The SRAM clock pins sit -0.18 to +0.06 ns from the registers' mean in run T17, and -0.22 to +0.21 ns in run T18.
At the fast corner (``ff_n40C_1v95``) run T17 reads 1.52 ns of insertion and 0.19 ns of skew, run T18 1.43 ns
and 0.23 ns.

Measured on the sign-off's parasitics (runs T18 to T29)
-------------------------------------------------------

The figures above were measured on the flow's own extraction (``6_final.spef``), which uses the platform's pattern
rules. The sign-off extracts the slow corner with the kit's rules (``rules.openrcx.sky130A.max.calibre``), and
``checks/clock_tree.sh`` now reads the sign-off's parasitics. On them the top's tree misses both limits at the slow
corner, run T18's as well:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's extraction: insertion, skew (ns)
     - Sign-off's extraction: insertion, skew (ns)
   * - T18
     - as signed off
     - 3.561, 0.499
     - 3.996, 0.780
   * - T24
     - synthesis counts on-chip variation; routed repair changed
     - 3.569, 0.674
     - 4.001, 0.878
   * - T28
     - T24, routed repair on the kit's rules
     - same tree as T24
     - 3.998, 0.874
   * - T25
     - every stage's estimates follow the platform's extraction rules
     - 3.935, 0.288
     - not measured
   * - T27
     - T26 with ``-max_skew 0.35``
     - 3.566, 0.671
     - not measured
   * - T29
     - every stage's estimates and the flow's extraction on the kit's rules
     - 4.827, 0.517 (the flow's extraction is the kit's here)
     - not measured

On T24's sign-off parasitics the partition's registers sit at 3.32 to 3.45 ns, ``clk_axi``'s at 3.09 to 3.22 ns
and the top's own ``clk_core`` registers at 3.25 to 3.97 ns, most of them at 3.5 to 3.8 ns. The latest are the
refine feed's registers by the east gap, the NCO, the averager and the FFT banks' clock pins. The tree builder
balances with the platform's wire values, so the top's long branches come out 0.3 to 0.4 ns later than it
expected, while the partition's own tree and the delay chain at the root of ``clk_axi`` are made of short wires
and do not. A tighter skew limit (T27) leaves the tree as it was, because the builder already meets 0.35 ns by its
own estimate. With estimates that follow the extraction rules the builder sees the branches as they will be and
balances them (T25, T29), but on the kit's rules the tree then takes 4.827 ns. No run meets both limits, and
``signoff/pending`` listed the miss under ``clock_tree`` with run T28's figures, until run T30 below. At the fast corner every run passes
(T28: 1.476 ns and 0.323 ns). The sign-off's own clock checks (clock slew at the registers, and setup and hold with
the real latencies) passed in the full sign-off of T24, whose tree T28 keeps.

Balanced on the sign-off's extraction (run T30)
-----------------------------------------------

Run T30 keeps the tree of T28 and balances it again after routing, on the extraction that the sign-off uses.
``flow/clock_balance.tcl`` reads the routed top as DEF in OpenROAD, extracts it with the kit's rules of the slow
corner, and measures every register and SRAM clock pin at ``ss_100C_1v60``. The partition counts as the latency
of its clock pin plus its own registers' range, measured the same way on its routed layout (2.201 to 2.324 ns).
Every tree cell gets the earliest and latest register below it. From the root down, a branch whose earliest
register lies more than 0.45 ns before the latest register of all gets a delay cell in front of it, at the
highest cell where the delay keeps its own latest register within that latest register and its SRAM pins within
3.97 ns. The cell is chosen among clock buffers and delay cells by its delay measured on that branch. The router
applies the plan in ``flow/eco.tcl`` before the routed repair: it places each cell where the cell that it feeds
stands, legalises the new cells alone, routes the split nets again and holds the new cells from the repair.

The router's own extraction could not serve for the plan. On run T28's routed top it put the ``clk_axi``
registers 0.07 ns after the top's earliest register, where the kit's rules in OpenROAD, as the sign-off extracts,
put them 0.16 ns before it.

The plan of T30 has four cells (the branches' registers counted on T28's routed top):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers under it
     - Wanted (ns)
     - Cell
     - Planned (ns)
   * - ``axi_clock_delay21387``, the root of ``clk_axi``
     - all 254 ``clk_axi`` registers (register file and its reset)
     - 0.404
     - ``clkdlybuf4s25_1``
     - 0.432
   * - ``clkbuf_4_3_0_clk_core``, south-east
     - 765: the result link (517), sequencer (104), sample capture (64), burst banks 2 and 3 (64) and a few FFT
       registers
     - 0.247
     - ``clkbuf_2``
     - 0.266
   * - ``clkbuf_3_1_0_clk_core``, channel 2
     - the partition's clock pin and 19 registers of combiner bank 1 and FFT bank 3
     - 0.247
     - ``clkbuf_16``
     - 0.289
   * - ``clkbuf_3_0_0_clk_core``, channel 2
     - 533: the refine feed (232), FFT control (163), replica banks (107), code store (22) and FFT bank wrappers
     - 0.145
     - ``clkbuf_16``
     - 0.285

The plan expected the registers at 3.448 to 3.903 ns (0.455 ns of skew) and the SRAM pins up to 3.934 ns, without
the new cells' own short wires. Before the repair the router read setup at -0.902 ns with 506 slew or load misses,
as in T28. Its first round left one net over the slew aim: an ``inv_4`` of the repair drove one gate 0.48 mm north
through a detour (0.24 pF), which the sign-off read at 1.07 ns against 0.75. A second round, in a session of its
own on the database that the first wrote, mended it (setup +0.207 ns, hold +0.083 ns, no miss).

Measured flat by ``checks/clock_tree.sh`` on the sign-off's parasitics of run T30:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Registers' mean (ns)
     - SRAM pins against the mean (ns)
   * - ``ss_100C_1v60``
     - 3.980 (limit 4.0)
     - 0.456 (limit 0.6)
     - 3.624
     - -0.148 to +0.356
   * - ``ff_n40C_1v95``
     - 1.465
     - 0.185
     - 1.379
     - -0.102 to +0.067

At the slow corner the ``clk_axi`` registers now arrive at 3.56 to 3.70 ns, the partition's at 3.56 to 3.68 ns and
the top's own at 3.49 to 3.94 ns. The latest register is still ``u_refine_feed.burst_data_q[100]`` by the east gap,
and the insertion delay is set by ``u_fft1.u_macro/clk1``. The sign-off's slack check read +0.247 ns of setup and
+0.050 ns of hold, and its electrical and clock checks pass. Both limits are met, and ``signoff/pending`` no longer
lists the tree.

