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
