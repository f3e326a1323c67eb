Static drop of the partition where the top feeds it
===================================================

Run P18 judges the partition's power and static drop again on the revision A build of both levels, with the
sign-off configurations of commit a6aadc3. Fed and timed as before, this build gives the same 9.281 mW and
the same drops as run P17.

Cause
-----

Up to run P17 the partition's sign-off had no ``[power]`` sources, so it fed both supplies along the whole
length of its 110 met4 pins of each net, and it took the power of the whole workload run. Neither matches the
partition in the chip. The top joins each met4 pin only where one of its met5 straps of the same net crosses
it, eight times over the partition's height, and the workload run spends most of its 2.73 ms in searches,
during which the tap groups are gated. The 0.007% of run P17 was therefore measured with too many feed points
at too little power.

Fix
---

``flow/power_sources.py --partition`` reads the top's routed DEF and the partition's LEF, finds every crossing
of a met5 strap and a met4 pin of the same net that a met4-met5 via joins, and writes it in the partition's own
coordinates as the generated ``[power]`` sources of ``signoff/acq_refine.toml`` (``make power-sources``). On
this build it finds 880 crossings of each net, each with its via::

    power_sources: u_refine (acq_refine, 2997.36 x 435.2 um) at (550.16, 1933.92) N
    power_sources: VDD fed at 880 crossings of 110 met4 pins and 8 met5 straps
    power_sources: VSS fed at 880 crossings of 110 met4 pins and 8 met5 straps

The testbench now prints ``FIGURE refine_start_ns`` and ``FIGURE refine_end_ns`` in its workload run, from the
refine command to the last PASS record, and ``power.from_ns`` and ``power.to_ns`` name them. All 11 testbench
runs pass with the change. The script's two bad cases (``make check-power-sources-case``) were both rejected,
one for a line that it could not parse and one for zero crossings.

Results
-------

Each row is ``signoff run ... --only lock,power,ir`` on the revision A build. The first two rows used copies of
the configuration that were not committed, to separate the two changes.

.. list-table::
   :header-rows: 1

   * - Partition feed
     - Window
     - Power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
   * - along the 110 met4 pins of each net (before)
     - whole workload run, 2,733 us
     - 9.281 mW
     - 0.126 mV (0.0070%)
     - 0.122 mV (0.0068%)
   * - 880 crossings of each net
     - whole workload run, 2,733 us
     - 9.281 mW
     - 0.135 mV (0.0075%)
     - 0.137 mV (0.0076%)
   * - 880 crossings of each net (after)
     - refine passes, 62.9 us
     - 70.962 mW
     - 0.172 mV (0.0096%)
     - 0.148 mV (0.0082%)

From the report of the last row::

    PASS  power        3 of 3 items passed, 180 s
            note: activity is counted from 1.34647e+06 to 1.4094e+06 ns of the run's 2.73299e+06
    PASS  ir           2 of 2 items passed, 230 s
            note: static, with ideal supplies: VDD at the 880 points of power.sources; VSS at the 880 points of power.sources
      pass drop/VDD: 0.0095556 % (at most 1), 0.172 mV at clkbuf_3_2__f__00024_ (2162.92, 342.72)
      pass drop/VSS: 0.0082222 % (at most 1), 0.148 mV at clkbuf_2_0__f__00002_ (1966.5, 149.6)

The power over the refine passes is 7.6 times the whole run's average, and the average drop over the
partition's cells rises by as much (2.4 uV to 17.9 uV on ``VDD``). The worst drop rises far less, because it
lies at clock buffers whose own current is much the same in both windows. Fewer feed points add 7% to the
worst drop at equal power.

The top was run the same way on the same build:

.. list-table::
   :header-rows: 1

   * - Top run
     - Power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
   * - committed configuration, partition counted at 0 mW
     - 236.06 mW
     - 14.8 mV (0.822%)
     - 13.7 mV (0.764%)
   * - with ``power.macro_mw.acq_refine = 70.962``
     - 307.02 mW
     - 14.9 mV (0.827%)
     - 13.8 mV (0.768%)

The top's sign-off takes the partition's power from the partition's own run under ``build/signoff/acq_refine``.
These runs wrote to folders of their own, so the top found none and counted ``u_refine`` at 0 mW, since its
Liberty carries no power. The second row adds the partition's refine power from a copy of the configuration
that was not committed. Both rows rest on the SRAMs' typical Liberty and are estimates.

The worst points of the top lie in channel 2 (1591.83, 1471.52), about 460 um south of the partition, so its
71 mW moves them little. At the partition's own supply node the top's drop is 5.0 mV on ``VDD`` and 5.1 mV on
``VSS`` in the second run.

Both levels' drops add, and the specification holds their sum to 3% per rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, partition at 0 mW
     - Top, partition at 70.962 mW
     - Partition, refine passes
     - Sum with the partition counted
     - Limit
   * - ``VDD``
     - 0.822%
     - 0.827%
     - 0.0096%
     - 0.836%
     - 3%
   * - ``VSS``
     - 0.764%
     - 0.768%
     - 0.0082%
     - 0.777%
     - 3%

Not run
-------

Only the lock, power and ir groups ran, at the typical corner. The full sign-off of either level was not run
on this change. ``runs/signoff.csv`` still holds the partition's ``power_mw`` of the whole run (9.281 mW), so
the next full sign-off of the partition must record its figures again. The top's feed block is unchanged,
since the script writes it again from the same DEF with only its comment changed. The partition is placed with
orientation N in this build, and the other seven orientations were tried only on small DEFs made for the
purpose.
