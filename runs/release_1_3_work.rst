Release 1.3 work: register file fixes and the top laid out again
================================================================

Release 1.3 changes the register file's arbitration, carries the core's completion flag across a core reset,
and restores seven unit assertions (commit fcc4410). The assertions are kept out of synthesis and the partition's
RTL is unchanged, so the partition's netlist and layout are those of release 1.2 (P24). The top's netlist differs
in the register file and the sequencer, so the top was laid out again, and revision B and revision C were
rebuilt on it.

The first layout of the new RTL (T66)
-------------------------------------

The flow of release 1.2 on commit fcc4410 gave the same database at every stage in two builds (a working copy and
a clean clone, equal sha1 sums from synthesis to ``5_3_fillcell``). Global routing ended with channel 1 over its
tracks::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 139% near (1600.8, 662.4) um.

Twelve nets were routed around the channel, 2.0 to 4.9 mm of wire for 0.3 to 0.7 mm between their cells. The
antenna repair after detailed routing then put diodes and gates with an open output on the detours, some of them
700 um from the net's own cells. The routed repair began at -0.683 ns of setup and 1,877 pins over its 0.5 ns
slew aim, and ended at -0.619 ns with 1,271, leaving four router markers. The final report stopped on them
(``RCX-0577 4 faults of the layout``).

Every failing path but one ran through one net::

    rebuffer20347/Y (inv_6)   0.758 pF  slew 2.271  delay 1.484   net19911, 4.78 mm
    _25389_/B1                           slew 2.450  wire 0.516
    u_fft.u_butterfly1.sum_re[0][15]/D                          slack -0.619 (VIOLATED)

net19911 joins a repeater in channel 1 at (1873, 788) um to a gate in channel 2 at (1753, 1292) um. Its global
route already ran from y 138 to 1,897 um, so the detour came from global routing, and the two SRAM data nets of
``u_fft2`` with 3.5 ns of slew (``din0[8]``, ``din0[9]``) had been routed off their guides by the detailed
router. The other failing endpoint, the partition's ``scan_en`` pin from the port, is held constant in every
sign-off mode.

Routing the detours again (T67, T68)
------------------------------------

Routed again on the finished route, with the rest held, the same twelve nets took 0.5 to 1.7 mm, and the worst
setup path was the untimed ``scan_en`` alone. The top's first routed repair round now finds such nets itself (more
than three times the span of their cells plus 300 um of wire), removes the antenna cells on them that are no
spares, and routes them again before it measures anything (``flow/eco.tcl``, commit 11c4073).

.. list-table::
   :header-rows: 1

   * - Figure, by the repair's own reading
     - T66, release 1.2 flow
     - T67, span of the cells
     - T68, span of the pins
   * - nets routed again, antenna cells removed
     -
     - 10, 7
     - 12, 13
   * - setup before the repair
     - -0.683 ns
     - -0.135 ns
     - -0.088 ns
   * - after round 1: setup, hold, pins over 0.5 ns, router markers
     - -0.619 ns, +0.082 ns, 1,271, 4
     - +0.222 ns, +0.083 ns, 770, 3
     - +0.349 ns, +0.089 ns, 477, 5
   * - after round 2
     - (final report stopped)
     - +0.211 ns, +0.083 ns, 0, 0
     - stopped, markers left

Counted by the cells' outlines, a net into an SRAM spans the macro, so T67 left the two ``u_fft2`` data nets as
they were, and the repair's second round mended their slew. T68 took those nets too, but its first round left five
router markers at the corner of ``u_fft1`` and the gap to ``u_fft2`` (1921, 805) um, and its second round had not
cleared them when it was stopped, so the flow counts the cells. T67 was run on T66's routed database with the
flow's own settings, and the flow of commit 11c4073 repeats it byte for byte (T69).

The sign-off's checks of T67 that the routing could move passed before the release build: slack (setup
+0.312 ns, hold +0.064 ns), electrical, clocks, antenna and routing. The flow's own antenna check leaves one
net, ``net12553`` into the partition's input ``word[1]``, over the side-area ratio (452 against 400 on met2) with
the abstract's stand-in gate area of 0.06 um2. Neither bridges nor diodes reach it, because its wire leads into
the block, and the sign-off's antenna check on the merged GDS passes. The flow gate now judges the repair's last
route and antenna check, where the repair routed again, and lists that net in ``tests/flow_gate_pending``.

Revisions B and C on the new base (B16, C71)
--------------------------------------------

Revision B's scripted ECO ran once on T67 and ended at +0.303 ns of setup and +0.074 ns of hold by its own
reading, with the clock tree held (largest leaf load change 6.41 fF over 502 leaves).

Revision C's mapping and metal-only route ran on B16. The patched layout had 0 router markers and 0 wiring faults
in its first full round, and one antenna violation, on ``net12553``, which revision C does not route. The stage's
check now counts antenna violations on the nets that it routes alone. Its first round then left out
``spare_c077_buf_0``, whose output had no access point, and the second passed::

    revc: antenna violation on net12553, which the stage left as revision B has it
    revc: patched layout: 0 router markers, 0 antenna violations on routed nets, 0 wiring faults

Release build (P25, T69, B17, C72)
----------------------------------

A clean clone beside the project, with an empty build folder, ran ``make flow``, ``make revb`` and ``make revc`` at
commit 11c4073 (fast-forwarded during the flow to commits that change no input of it), and then the sign-off of
the partition, and of the three top-level configurations side by side with ``--release``, and the own checks of
``make signoff``, some beside the sign-off runs. The top and revisions B and C equal T67, B16 and C71 byte for byte
(DEF md5 sums); the partition is built from the same sources and settings as P24, and its figures repeat P24's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off with ``--release``
     - Setup, hold
   * - ``acq_refine`` (P25)
     - SIGNOFF PASS, 28 checks
     - +0.554 ns, +0.082 ns
   * - ``kimono_acq`` (T69)
     - SIGNOFF PASS, 31 checks; power 250.29 mW, of which the partition 71.77
     - +0.312 ns, +0.064 ns
   * - ``kimono_acq_revb`` (B17)
     - SIGNOFF PASS, 32 checks, in the second run; power 250.32 mW
     - +0.312 ns, +0.064 ns
   * - ``kimono_acq_revc`` (C72)
     - SIGNOFF FAIL: electrical (80 slew pins at ss up to 1.99 ns, 5 load pins) and record (no row); 30 checks pass
     - +0.312 ns, +0.064 ns

The three top-level sign-off runs first ran side by side with the own checks' flat timing sessions. The machine's
memory filled (46 of 47 GB), and the kernel stopped revision B's run after its sdc check, with no verdict line::

    Out of memory: Killed process 17833 (python3) total-vm:15621000kB, anon-rss:10181200kB

Revision B's sign-off was then run again alone (B17's verdict above is that run's). Three sign-off runs of the top
at once take about 30 GB; with flat timing beside them they do not fit.

The own checks passed but three: the flat clock trees of revisions A, B and C (4.187/0.628, 4.219/0.629 and
4.223/0.632 ns at ss; listed in ``signoff/pending``), and the partition's views against flat at ss, +21 ps
against the tolerance of 20 ps (+12 ps at tt, +7 ps at ff; listed). Revision B's ECO report: 412 cells added,
44 moved, the clock tree the same (608 cells, 447 leaves). ``make clock-offset`` on revision A: setup and hold of
the crossings at ss 3.962/0.937 ns (core to register domain) and 3.723/1.307 ns (back), at ff 7.987/0.279 ns and
7.804/0.332 ns, so ``clk_axi``'s pin may come 0.279 ns later or 0.332 ns earlier than ``clk_core``'s at ff; on revision B
0.973 and 1.269 ns at ss, 0.295 and 0.315 ns at ff. The hand-off views of the partition and of revisions A, B and C
were written (61 files each), revision C's with its FAIL verdict.


