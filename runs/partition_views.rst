Partition views
===============

The top reads the partition ``acq_refine`` through its LEF and one Liberty view a corner, and the clock tree
path arcs of those views carry the partition's own insertion delay. The views of release 1.1 were written from
the router's own extraction, and ``make view-insertion`` found their registers 32 to 50 ps earlier than flat
timing on the sign-off's parasitics (ss -0.050 and -0.048 ns, tt -0.041 and -0.045, ff -0.032 and -0.032,
against 20 ps). Views written from OpenROAD's extraction with the kit's resistance per cut
(``flow/view_parasitics.tcl``) agree to 1 ps, but the top of run T42, built on them from synthesis, read
4.052 ns of insertion flat at ss. The runs below separate the two things that T42 changed together, the views
and the synthesized netlist, and build the top with OpenROAD's extraction as the default.

Every run starts from a copy of a build of commit ae3bffe (called *base* below), whose layouts are those of
release 1.1, and keeps its partition. T47's netlist is the RTL of that commit synthesized by this branch's
flow. The new views are later than the router's by 0.050 and 0.048 ns at ss, 0.041 and 0.045 at tt and 0.032 at
ff, for the earliest and latest register, and the LEF is the same byte for byte.

Cause
-----

The tree was first read at the clock tree stage, on the tree builder's own wire estimates (the kit's rules of
the slow corner, ``make tree-report``). The partition's registers are its pin's latency plus the view's arcs at
the pin's slew, by the new views in every column but the first.

.. list-table::
   :header-rows: 1

   * - Tree (ns at ss, estimated)
     - base
     - T44
     - T44, cells named
     - T45
     - T45, cells named
   * - netlist
     - release, router views
     - release, held
     - release, held
     - synthesized on new views
     - synthesized on new views
   * - top registers: min, mean, max
     - 3.284, 3.354, 3.465
     - 3.353, 3.496, 3.619
     - 3.233, 3.346, 3.466
     - 3.249, 3.357, 3.476
     - 3.215, 3.322, 3.416
   * - SRAM pins up to
     - 3.456
     - 3.635
     - 3.519
     - 3.605
     - 3.517
   * - partition pin
     - 1.104
     - 1.340
     - 1.166
     - 1.042
     - 1.029
   * - partition registers
     - 3.200 to 3.329 (router view)
     - 3.494 to 3.621
     - 3.301 to 3.427
     - 3.207 to 3.334
     - 3.191 to 3.318
   * - tree cells, leaf buffers
     - 708, 556
     - 1,079, 870
     - 1,024, 831
     - 1,403, 1,215
     - 931, 740

With the release netlist held and only the views changed (T44), placement moved a little and the tree builder
kept its cells to two families, clock buffers and inverters, where the base tree had mixed the buffer, clock
buffer and inverter families. The whole tree came 0.14 ns later on the registers' mean, and the partition's pin
0.24 ns later, since the builder balances the partition's registers to the rest. On the same placement, the
tree built with those families named (``-buf_list``) came back to the base tree's figures. The partition's
later view costs the tree nothing by itself: its registers lie inside the top's range in every tree that was
read, so its pin is fed early enough and its feed was left as it is.

Synthesis also reads the partition's slow view, and on the new views it gives another netlist: 27,559 cells in
its own count from the release RTL (T42's), 27,490 from the RTL of this branch, against 27,527 for the release
netlist. Those counts are close, and T42's 27,559 was not the change that the release record took it for. On the
branch's netlist (T45) the builder kept to two families again (buffers and inverters), with twice the leaf
buffers of the base tree and SRAM pins 0.15 ns later; with the cells named it gave the lowest tree of all.

The balance step of the routed top had counted the partition by measuring it alone from its own constraints, with
the port's driving cell at its clock pin: 2.201 to 2.324 ns from the pin on the base build, where the release
views give 2.098 to 2.227 ns and the flat check 2.149 to 2.275 ns (run record *Release 1.1 closure*). It now
counts the partition by the clock tree arcs of its slow view at the slew that reaches the pin, as the tree
builder and the sign-off read it.

Fix
---

- ``ABSTRACT_EXTRACTOR ?= openroad`` in ``flow/flow.mk``. The extractor is written beside the views
  (``acq_refine_extractor.txt``), and ``make handoff`` stops on partition views of another extractor than the one
  that it is given. The top's hand-off views were already written from the sign-off's parasitics.
- The top's ``CTS_ARGS`` named the buffer, clock buffer and inverter families for run T47, and were set back
  after it (see below).
- ``flow/clock_balance.tcl`` counts the partition by its view, through ``checks/view_arcs.tcl``, which the view
  check now shares.
- ``flow/tree_report.tcl`` (``make tree-report``) reads a tree at the clock tree stage as above.

Routed builds
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Outcome
   * - T46
     - T45's, with the named cells
     - global route failed: 151% near (1490.4, 731.4) um, 1,100 nets across the edge between ``u_bst1`` and
       ``u_fft1`` where 918 tracks cross it; T45's own tree failed the same way (152% near (2042.4, 814.2) um,
       where T40 failed)
   * - T47
     - release RTL synthesized on the new views (T42's netlist), with the named cells
     - routed; see below

T47 is the top from synthesis on the new default views, with the release RTL, the named cells and the new
balance step. The balance step read its routed tree so::

    balance: 5902 clock pins; registers 3.448 to 4.211 ns (skew 0.763), SRAM pins up to 4.240 ns
    balance: partition pin at 1.284 ns, slew 0.178 ns; its registers at 3.448 to 3.575 ns
    balance: no stronger cell brings u_cmb0.macro_addr0[5]$_DFF_P_/CLK (4.158 ns) earlier
    balance: planned 2 cells on 3 branches: registers 3.603 to 4.128 ns (skew 0.525), SRAM pins up to 4.136 ns

The partition's registers were the earliest of the tree, and one of the two delay cells went in front of its
pin. The latest register, ``u_cmb0.macro_addr0[5]`` at (2038.7, 1651.0) um beside the combiner bank, hangs ten
cells below the root on a branch that runs west to (1225.0, 905.8) um and back east to (2136.7, 1368.2) um before
it reaches its leaf. Global routing took the non-default rule off 66 upper nets of ``clk_core``, against 22 in
the base build, and the routed repair left 181 slew or load misses after both rounds (none in the base build).
On the same placement the tree builder's own choice of cells gave a tree 0.1 ns later on the SRAM pins at the
clock tree stage. With the same netlist and scripts that tree is T42's, whose balance step took 61 sizes and
which read 4.052 ns flat. The named cells were therefore set back.

The sign-off's ``slack``, ``electrical`` and ``clocks`` on T47 (its own output folder) gave SIGNOFF FAIL::

    PASS  slack        36 of 36 items passed, 236 s
    FAIL  clocks       14 of 16 items passed, 374 s
            fail slew/func/tt_025C_1v80: 154.2 ps (at most 150), u_fft.bank_data[64]$_DFF_P_/CLK; 6 of 5875 pins over
    FAIL  electrical   11 of 19 items passed, 236 s
            fail slew/func/ss_100C_1v60: 52 pins over; worst rebuffer2217/A 2.166 ns (at most 0.75), rebuffer13373/A 2.125 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew35269/X 456.1 fF (at most 353.4)

Figures
-------

Flat figures are ``make clock-tree`` and ``make view-insertion`` on the sign-off's parasitics, slack is the
sign-off's ``slack`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - T43 (release views)
     - T42
     - T47
   * - views against flat at ss: earliest, latest (ns)
     - -0.050, -0.048
     - within 0.001 (on T41's top)
     - +0.000, +0.001
   * - at tt
     - -0.041, -0.045
     -
     - +0.001, +0.000
   * - at ff
     - -0.032, -0.032
     -
     - +0.000, +0.000
   * - flat insertion and skew at ss (limits 4.0 and 0.6, aim 3.90 and 0.50)
     - 3.807, 0.430
     - 4.052, 0.479
     - 4.234, 0.571
   * - at ff
     - 1.422, 0.183
     -
     - 1.581, 0.239
   * - partition's registers at ss, flat
     - 3.531 to 3.658
     -
     - 3.687 to 3.813
   * - setup and hold slack, sign-off
     - +0.278, +0.074
     - +0.105, +0.075
     - +0.070, +0.049

What was not run
----------------

T44 and T45 were judged at the clock tree stage and not routed. No top built from the RTL of this branch reached
detailed routing: its netlist on the new views fails global route in the gap between ``u_bst1`` and ``u_fft1``
with either tree, and whether it does so on the router's views was not tried. T47's netlist is the release RTL's,
so its own checks (``rtl``, equivalence, scan shift) were not run, nor ``make flat-timing``, the full sign-off,
revision B or the hand-off. After the view check took its Liberty reader from ``checks/view_arcs.tcl``,
``make view-insertion-case`` on T47 still rejected the slow view at tt and ff (+0.934 and +1.309 ns for the
earliest register) and passed it at ss. The top with the release netlist held, the new views and the new balance
step, which would tell whether the balance step alone keeps the release tree within its aim, was not built.
The flat insertion and skew of T47 miss the limits, and its sign-off fails on slew, so the top's tree is not
yet built for the new views.
