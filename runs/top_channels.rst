Top channels and gaps
=====================

The top's logic lives in the two channels between the bank rows and in the gaps between the banks. Channel 1
holds the averager, the NCO, the FFT write side and the refine feed, channel 2 the butterflies, the multiply
and the combiner. The SRAMs block met1 to met4 over their whole area, so every wire between the channels
passes through a macro gap. Each run below is the top placed and repaired at 100 MHz, with the global route
estimate of ``make route-estimate-kimono_acq``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - Overflow (tracks)
     - Area over capacity
     - Tightest spot
   * - T1
     - channel 1 130.56 um, gaps 80.04 um, density 0.60
     - +0.161 ns
     - 22,142
     - 5.1%
     - 480%, channel 1 at the FFT banks
   * - T5
     - channel 1 174.08 um, gaps 100.05 um
     - +0.517 ns
     - 13,098
     - 3.7%
     - 168%, write pins of ``u_fft1``
   * - T8
     - ``TAPS`` = 80, partition 397.12 um high
     - +0.489 ns
     - 12,797
     - 3.5%
     - 202%, middle FFT gap
   * - T9
     - density 0.40
     - -0.029 ns
     - 6,029
     - 2.9%
     - 128%, channel 1
   * - T10
     - port band 201.28 um, channel 2 250.24 um, partition 473.28 um high
     - +0.105 ns
     - 13,201
     - 4.7%
     - 135%, middle FFT gap
   * - T11
     - gaps 130.18 um
     - +0.269 ns
     - 10,166
     - 3.8%
     - 136%, write pins of ``u_fft1``
   * - T12
     - both levels built again from a clean folder, the top against the final partition views
     - +0.321 ns
     - 7,427
     - 3.2%
     - 137%, read pins of ``u_bst1``

At a density of 0.60 the placer packed the FFT correlator into the middle of both channels and the middle
gap. A density of 0.40 spread it along the channels and halved the overflow. The two paths that then missed
by 29 ps both start at ``test_mode``, which the flow's constraints leave free so that placement also closes
the shift paths. They run through the test bypass of the core's reset synchronizer into the reset tree, and
both functional and shift sign-off hold ``test_mode`` constant.

T10 gave channel 2 and the port band to the partition (``partition_outline.rst``), and the top lost part of
what T9 had won. Wider gaps in T11 took some of it back. T12 rebuilt both levels from a clean folder with the
committed files alone. The partition's DEF came out identical to P13's, and the top, now synthesized against
the partition's final views, is the top as it stands::

    Layer         Resource        Demand        Usage (%)
    met1            896575        188591           21.03%
    met3            547925        168688           30.79%
    [INFO GRT-9038] Overflow: 7427 tracks on 4924 gcell edges, 60 edges short of tracks.
    [INFO GRT-9011] Tightest area (1669.8, 621.0) (1697.4, 648.6) um: 137% of what detailed routing can fill;
    3.2% of the die is above 100%.

The worst paths of T12 by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
     - Start
     - End
   * - ``u_refine`` (partition pin)
     - +0.321 ns
     - ``test_mode``
     - ``u_refine/rst_core_n``
   * - ``u_fft``
     - +0.395 ns
     - ``u_fft.u_butterfly0.u_product_im.g_row[2].g_bit[3].g_stored.stored``
     - ``u_fft.u_butterfly0.u_product_im.result[33]``
   * - ``u_sequencer``
     - +0.479 ns
     - ``test_mode``
     - ``u_sequencer.record_data[40]``
   * - ``u_combiner``
     - +0.490 ns
     - ``test_mode``
     - ``u_combiner.u_tracker.runner[23]``
   * - ``u_code_load``
     - +0.584 ns
     - ``test_mode``
     - ``u_code_load.pointer[5]``

Most of these start at ``test_mode`` and run through the reset tree, which neither sign-off mode times. The
worst functional path is the FFT product's last stage, at +0.395 ns.

Open: the remaining hot spots sit on the rows of SRAM pins that face the channels and in the middle FFT
gap. Whether they close is for detailed routing to show, which has not been run. The clock tree is not
built, so slack figures use ideal clocks.
