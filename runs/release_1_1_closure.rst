Release 1.1 closure
===================

The first release build of 1.1 (runs T39, P19b and B8, run record *Power recovery*) met the power goal with
248.8 mW, but the top and revision B did not sign off: the sign-off's RTL reader took the result link's entries
for a memory, one net of ``test_mode``'s tree broke the slew limit, and revision B's repair rebuilt three cones
that the frozen comparison flags. The clock tree kept only 0.086 ns of insertion and 0.048 ns of skew, and the
partition's views were not compared with the flat check. The runs below mended each at its cause, and the
release build T43, P20 and B10 signed off all three configurations with ``--release``.

The RTL reader
--------------

The reader maps an unpacked array that is only read by index to a memory, and a memory takes one write clock;
each entry of the result link has its own gated clock, so the memory stayed unmapped (``$mem_v2``) and the
``rtl`` check stopped before it compared. Three forms were synthesized and read again before any layout:

.. list-table::
   :header-rows: 1

   * - Form of the read
     - Netlist of the top
     - Sign-off's reader
   * - ``mem2reg`` attribute on the array
     - the same, byte for byte
     - still a memory
   * - read through a loop or a case of constant indices
     - the same, byte for byte
     - still a memory
   * - read through a copy of the whole array (``assign entry_view = entry``)
     - the same, byte for byte (md5 ``be009dc3...`` of the T39 build)
     - eight registers; ``rtl`` passes 6 of 6 on the T39 netlist

The last form is the RTL freeze of release 1.1 (commit a686141). The bench passed 11 of 11 runs, ``make unit``
passed, and the T39 netlist was proved equal to it by ``make equivalence-kimono_acq``. Since the netlist is
unchanged, the layout is too. The packed array of run T40 had changed the registers' names, and with them the
placement.

Slew on ``test_mode``'s tree
----------------------------

The pin that read 0.790 ns at the sign-off (``rebuffer717/A``, 0.816 ns in revision B, with two more pins of the
same net) lies on ``test_mode``'s buffer tree, on the net into the SRAM port gates' test enables (0.40 pF of
wire). The routed repair held ``test_mode`` at 0, as every sign-off mode does, and then the router reports none of
that tree's slews: on the T39 layout at the repair's 0.5 ns aim it listed 10 pins over with the port free, and
none with it held. The sign-off judges the limit on constant nets too. The top's routed repair and revision B
now leave ``test_mode``'s paths out (``set_false_path -from``) and keep the port a signal, as they already did
for ``scan_en``. The partition keeps the port held (``ECO_HOLD_TEST_MODE_acq_refine``), since its nets meet the
limit and its views feed the top's synthesis. The earlier aim of 0.5 ns had been set on the same pin, whose cause
was not seen then; it stays.

Revision B's rebuilt cones
--------------------------

The repair on global routes of B8 rebuilt two cones of logic (step ``r`` of its table), which cut its total
negative slack from -13.4 to -13.0 ns in its own reading and left its worst end where it was. Both repairs of
revision B now keep the logic of every cone and work by sizes and buffers alone. In B9 and B10 the frozen
comparison passes with the logic kept whole, and ``result_ready`` meets its 5.0 ns budget by 0.498 ns in the
router's reading.

Clock margins
-------------

T39's balance plan read registers up to 3.864 ns and SRAM pins up to 3.784 ns, and the sign-off's parasitics
after the routed repair read 3.914 ns of insertion and 0.552 ns of skew: the repair adds about 0.05 ns and
0.035 ns. The balance aim went from 3.88 to 3.80 ns. On T39's routed top the plan then sized up three tree cells
(``clkbuf_3_0_0_clk_core``, ``clkbuf_3_2_0_clk_core`` and ``clkbuf_6_23__f__00932_``) and read registers at 3.361
to 3.768 ns, SRAM pins up to 3.784 ns (run T41). Flat over both levels at ss the release build reads 3.807 ns and
0.430 ns, 0.193 ns and 0.170 ns inside the limits.

The partition's views
---------------------

``checks/view_insertion.sh`` (``make view-insertion``) compares, for each corner, the partition's earliest and
latest register as the top sees them through the view's clock tree arcs with the flat clock tree check, both
without derates. The views of the release flow fail it (runs T41 and T43, the same layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest: view, flat (ns)
     - Latest: view, flat (ns)
   * - ss_100C_1v60
     - 3.481, 3.531 (-0.050)
     - 3.610, 3.658 (-0.048)
   * - tt_025C_1v80
     - 1.912, 1.952 (-0.041)
     - 2.014, 2.059 (-0.045)
   * - ff_n40C_1v95
     - 1.284, 1.316 (-0.032)
     - 1.350, 1.382 (-0.032)

The cause is the extraction. Timed in OpenSTA from the views' own parasitics, the partition alone reads 2.098 to
2.227 ns from its pin at ss, as the view does; from the sign-off's parasitics of the same layout it reads 2.149
to 2.275 ns. The router's extraction gives the cuts no resistance (the technology LEF has none), which accounts for
5 to 7 ps, and reads the wires lighter than OpenROAD's extraction with the same rules for the rest. With the
kit's resistances per cut and OpenROAD's extraction (``ABSTRACT_EXTRACTOR = openroad``, ``flow/view_parasitics.tcl``)
the views agree with the flat check to 1 ps at every corner on T41's top, and the bad case of the check (the slow
view given for every corner, ``make view-insertion-case``) passes at ss and fails at tt and ff, by +0.933 and
+1.308 ns for the earliest register.

Those views were not taken into the release. Run T42 built the top on them from synthesis: the netlist came out
different (27,559 cells in synthesis' own count), the tree builder placed the top's sinks 0.15 ns later to meet
the partition's later latency, the balance step sized up 61 tree cells and still planned 3.955 ns, and flat over
both levels the insertion read 4.052 ns at ss against the limit of 4.0 ns, though the sign-off's slack (+0.105 ns),
electrical and clock checks passed. The tree has to be built for the partition's true latency before these views
can be the default; the release keeps the router's extraction, and finding 1 of the release 1.0 review stays open
with the figures above.

Release build
-------------

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 236e6fb placed beside the
project, with an empty ``build/``, in 5,671 s on 15 cores. The record it compared with holds T39's figures and
T41's and B9's slacks (commit 236e6fb). The verdict lines::

    signoff: SIGNOFF PASS acq_refine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    signoff: SIGNOFF PASS kimono_acq: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: SIGNOFF PASS kimono_acq_revb: 32 passed; not applicable: rebuilt, faults
    signoff: every level and every own check passed

The top's DEF equals T41's byte for byte. Figures of the build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (P20)
     - Top (T43)
     - Revision B (B10)
   * - setup slack at ss
     - +0.564 ns
     - +0.278 ns
     - +0.278 ns
   * - hold slack at ff
     - +0.109 ns
     - +0.074 ns
     - +0.075 ns
   * - workload power at tt
     - 70.96 mW over its refine passes
     - 249.1 mW
     - 249.1 mW
   * - flat clock at ss (insertion, skew)
     -
     - 3.807 ns, 0.430 ns
     - 3.809 ns, 0.433 ns
   * - flat clock at ff
     -
     - 1.422 ns, 0.183 ns
     - 1.423 ns, 0.183 ns
   * - flat timing, functional mode
     -
     - setup +0.278 ns at ss, hold +0.074 ns at ff
     - setup +0.278 ns at ss, hold +0.075 ns at ff, with its 5.0 ns budgets
   * - static IR drop
     - 0.0096%
     - 0.737%
     - 0.738%
   * - ECO
     -
     -
     - 371 added, 58 moved (429 of 1,200); clock tree the same, 865 cells and 591 leaves
   * - mutants caught
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - as the top

Power by part (``flow/power_parts.py`` on the sign-off's ``power/instances.tsv``): SRAMs by their Liberty
21.5 mW, the 6 mW budget 78.0, the partition 71.0, flops 23.6, clock tree and gates 20.8, logic 34.3; total
249.1 mW, against 248.8 in T39. The test_mode buffers and the three larger tree cells add the 0.3 mW.

After the build, ``signoff run --record`` with ``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions``
renewed the top's and revision B's figures in ``runs/signoff.csv`` from it (cell area 446,795 and 450,232 um2,
power 249.117 and 249.147 mW, wire length 4.417 and 4.509 m); the partition's record is P19b's, of the same layout.
The hand-off views of the partition are the flow's views, copied, and fail the view check by the same figures.

``make view-insertion`` ran on this build afterwards, at commit 2366f90's scripts, and failed as in the table
above. Nothing else was run or measured for it.
