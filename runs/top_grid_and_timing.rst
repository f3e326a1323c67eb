Top grid under the code store, and the top's routed timing (runs T20 to T24)
============================================================================

Run T18 signed off with five met4 straps under the code store that cross a met5 strap without a via, and with
+0.049 ns of setup. Run T19 removed the five overlaps by keeping the straps 5.06 um from the code store, and the
top then missed setup by 0.230 ns after the routed repair undid both of its rounds. These runs fix the grid and
find why so small a change of the grid moved the top's timing that far.

Grid
----

The code store's south edge lies 0.14 um above the top edge of a met5 strap. With the 2 um halo of every macro,
the met4 straps below it ended 1.34 um into that 3.2 um strap, too short for a via4 with its met5 enclosure.
The flow gate, which reports such overlaps as failures again, rejects the grid of run T18::

    FAIL kimono_acq:grid:PDN-0110  logs/sky130hd/kimono_acq/base/2_4_floorplan_pdn.log:40: [WARNING PDN-0110]
         No via inserted between met4 and met5 at (145.0200, 1967.6800) - (146.6200, 1969.0200) on VDD
    ... four more, at x 199.30, 226.44, 253.58 and 280.72 um
    9 passed, 1 failed

The code store now has a grid of its own with a 1 um halo at the bottom, so the straps end 2.34 um into the
met5 strap and take their via. Every other macro keeps 2 um, in a grid listed by instance. Runs T20 to T24 have
no PDN-0110 left, and the gate passes. The gate's bad case carries one planted PDN-0110 line and fails on it.

What the paths showed
---------------------

All figures before the repair are from the router's own extraction of the routed database at ss, with
``test_mode`` and ``scan_en`` held at 0 as the functional sign-off mode holds them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Before the routed repair
     - After it (repair's figure)
     - Sign-off setup, hold
   * - T18
     - as signed off
     - -0.785 ns, 74 ends, 517 slew misses
     - +0.176 ns, no miss
     - +0.049, +0.087 ns
   * - T19
     - straps 5.06 um from the code store
     - not kept
     - -0.230 ns, 529 misses, both rounds undone
     - not run
   * - T20
     - code store grid at 1 um
     - -0.110 ns, 7 ends, 421 misses
     - +0.011 ns
     - -0.124, +0.026 ns
   * - T21
     - T20, synthesis counts the 5% derate
     - -0.581 ns, 7 ends, 508 misses
     - -0.458 ns, 260 misses, rounds undone
     - not run
   * - T22
     - T21, slew and load margins of 30% in the flow, repair margins 0.2 and 0.08 ns
     - -0.410 ns, 10 ends, 506 misses
     - -0.896 ns, rounds undone
     - not run
   * - T23
     - T22, averaged points held in the FFT row's gaps
     - global route failed, 156% at the mouth of the middle gap
     -
     -
   * - T24
     - T21, repair holds ``scan_en`` at 0 and keeps 0.2 and 0.08 ns in hand
     - -0.583 ns, 7 ends, 504 misses
     - +0.213 ns, no miss
     - +0.042, +0.067 ns
   * - T25
     - T24, every flow stage's estimates follow the platform's extraction rules
     - -0.611 ns, 484 misses
     - +0.224 ns, no miss
     - +0.010, +0.088 ns
   * - T26
     - T24 layout, routed repair extracts with the kit's rules of the slow corner
     - -0.906 ns, 512 misses
     - +0.202 ns, no miss
     - +0.220, +0.067 ns; one net at 1.05 ns of slew
   * - T28
     - T26, ``scan_en`` out of the repair's setup by a false path, not held at 0
     - -0.906 ns, 516 misses
     - +0.222 ns, no miss
     - +0.220, +0.067 ns; slew, load and fanout pass

Three things made the top fragile.

Synthesis built to its own estimate with 0.02 ns to spare, and that estimate carried no on-chip variation.
At the slow corner the tree is 3.5 ns deep, so the sign-off's 5% costs a 9 ns path about 0.45 ns on the data and
0.35 ns on the branches. The worst path of T18 before the repair was the NCO's septuple, from
``u_fft.u_nco.unit[0]`` to ``u_fft.u_nco.septuple[31]``: 9.92 ns of cells in channel 1 near x 1,960 um, with
almost no wire, launched at 3.595 ns and captured at 3.243 ns. Synthesis now counts the 5% and a skew of 0.3 of
its estimated tree. In T21 and T24 the NCO and the sequencer no longer fail before the repair, for 144 more
cells (27,886 against 27,742).

The routed repair aimed at 0.02 ns by its own extraction, and the sign-off reads 0.13 ns worse (T18: +0.176
against +0.049; T20: +0.011 against -0.124). Its margins are now 0.2 ns for setup and 0.08 ns for hold.

The routed repair also timed ``scan_en`` as a free input. Its path to the partition's ``scan_en`` pin runs from
the south edge to the partition's pins, about 1.9 mm, and read -0.716 ns in T21 and -0.893 ns in T22. The repair
set that end apart, and every round that buffered the other nets then looked worse on total slack and was
undone. No sign-off mode times that path at 100 MHz: the functional mode holds ``scan_en`` at 0 and the shift
mode runs at 40 ns. T24 is the layout of T21 (its paths before the repair are the same to the picosecond), with
only the repair changed, and its repair kept its rounds.

The first forward stage stays the tightest logic. In T20 the sign-off's worst path ran from
``u_fft.u_averager.pair[107]`` in channel 1 to ``u_fft.u_butterfly0.sum_im[0][16]`` in channel 2, and spent
1.9 ns in five repair buffers along a detour of about 3.4 mm, from (1,690, 696) through a gap of the FFT row and
round the replica row to (1,785, 1,240). No wire can cross an SRAM on met1 to met4. Holding the averaged points
in the FFT row's gaps (T23) drew 1,090 nets through the mouths of two gaps, and the global route failed, so the
averager stays where the placer puts it.

The sign-off extracts the slow corner with the kit's own rules (``rules.openrcx.sky130A.max.calibre``), and the
routed repair extracted with the platform's pattern rules. On the layout of T24 the sign-off read setup 0.17 ns
worse than the repair (+0.042 against +0.213). With the kit's rules in the repair (T26) the two agree within
0.01 ns, and the sign-off reads +0.220 ns.

Holding ``scan_en`` at 0 in the repair hid its tree from the repair's slew check. In T24 and T26 one net of that
tree, a clkinv_16 in channel 1 driving three buffers 610 um north, was routed round the middle gap for 3.4 mm
(0.632 pF), and the sign-off read 1.05 ns of slew against 0.75. With a false path on ``scan_en``'s setup instead
(T28), the repair mends the tree's slew and still ignores its timing at 100 MHz.

Result
------

T28 passes the sign-off's slack, constrained and electrical checks in every mode and corner, at +0.220 ns of
setup and +0.067 ns of hold. On T24, before the repair's extraction changed, the worst path was from
``u_sequencer.refine_nco_step[14]`` to the partition's input pin, +0.042 ns. The flop stands in channel 1 at (1,202, 770), so the wire climbs at least 1.16 mm through a gap of
the FFT row and the replica row to the partition's south edge, through a chain of repair buffers. The next are ``u_fft.u_averager.word[116]`` to ``pair[133]`` at +0.186 ns and
``u_fft.u_averager.pair[78]`` to ``u_fft.u_butterfly1.sum_im[0][16]`` at +0.232 ns.

Open
----

Every routed layout still has about 500 nets above the repair's slew aim of 0.55 ns before the routed repair,
because the global route leaves 6% of the die above capacity (139% near (814, 1,435) in T24) and the detailed
routes come out longer than the estimates that placement repaired against. The repair mends them on this
layout, but the sign-off margin of the top is 0.042 ns. Slew and load margins of 30% in the flow (T22) did not
reduce the count, and estimates that follow the extraction rules in every stage (T25) took it only from 504 to
484 and left the sign-off at +0.010 ns, so neither was adopted.
