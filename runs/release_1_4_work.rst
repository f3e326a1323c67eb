Release 1.4 work: the layout of release 1.3 mended
==================================================

Release 1.3 laid the top out again for its register file repair, and four figures came out worse than release 1.2
had them: the flat clock skew at ss (0.628 ns against the limit of 0.6 ns, and 0.572 ns in 1.2), revision B's
insertion (4.219 against 4.195 ns), the partition's views against the flat clock check (+21 ps at ss against the
tolerance of 20 ps, 0 ps in 1.2), and the time of CI (151 minutes alone on a clean clone, 49 minutes in 1.2).
Release 1.4 keeps the RTL of release 1.3 (commit fcc4410) and the partition's layout, and mends the causes in the
top's layout scripts and in one own check. The runs below were made on copies of the 1.3 build with the top's
synthesized netlist and the partition of release 1.3 (P25) and 8 threads, unless said otherwise.

The partition's views against the flat check
--------------------------------------------

On the 1.3 layout, the clock pin of ``u_refine`` read 1.459 ns flat at ss and 1.472 ns with the partition's slow
view in place, with the same top parasitics; the 21 ps came from there, not from inside the partition. The net from
``clkbuf_leaf_0_clk_core`` (``clkinv_4``) to the pin loads the driver with 0.0438 pF with the view, and with
0.0378 pF in the flat check's merged net. The flat checks merge each net that crosses the partition's boundary from
both levels' parasitics (``checks/flat_timing.tcl``). The merge grounded each capacitance on the first node that
the SPEF lists, and a coupling capacitance listed with the neighbouring net's node first was put on that node::

    *CAP                                            (top's SPEF, net clknet_leaf_0_clk_core)
    8 *24123:107 *509580:clk_core 0.00606468        (*24123 is clknet_3_2__f_clk_core)

    8 clknet_3_2__f_clk_core:107 0.00606468         (merged net, written as a node of another net)
    Warning 1653: ... boundary.spef line 14856, net677:40 not connected to net net699.

OpenSTA drops such a capacitance with a warning; one session of the 1.3 build printed 2,499 of them. The merge now
grounds every capacitance on the node that lies on the net, as ``read_spef`` does, and stops on a capacitance with
no node on the net. Net names with brackets were also matched as glob patterns; they are compared as plain
prefixes. With the merge mended, the same 1.3 layout reads the pin at 1.4724 ns and the earliest register of the
partition at 3.579 ns flat, against 3.580 ns in the view, and no warning. ``make stitch-case`` merges a small net
with capacitances in both orders; the merge of release 1.3 fails it.

The partition's views were right, and they are unchanged.

Channel 1 and the length of the top's flow
------------------------------------------

The top's flow of release 1.3 took about 95 minutes after synthesis: 22 minutes of detailed routing from 62,000
violations in its first iteration, and an hour of routed repair, which began at 1,627 pins over its slew aim and
rerouted after every round. Global routing had ended with 15,274 tracks over and up to 140% of what detailed
routing can fill in channel 1. In the worst window of the channel (80 by 120 um at (1,530, 650) um), 1,044 nets
had global routes, and 813 of them were shorter than 300 um each way: the overflow is the local density of the
cells, not the traffic through the channel. Trials on the 1.3 netlist, judged at global route (the peak after the global route stage's repairs; the share
above 100% as the first global route reads it):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Peak, share of the die above 100%
     - Tracks over
     - Wire (global route)
   * - T69 (release 1.3)
     - density 0.40
     - 140%, 5.4%
     - 15,274
     - 5.58 m
   * - T70
     - density 0.40, slew margin of 33% in every repair before routing
     - 152%, 6.2%
     - 21,056
     - 5.65 m
   * - T71
     - density 0.32
     - 135%, 5.5%
     - 15,908
     - 5.95 m
   * - T72
     - density 0.36
     - 136%, 6.1%
     - 19,750
     - 5.83 m
   * - T73
     - density 0.40, cells padded by two sites
     - 129%, 4.2%
     - 10,465
     - 5.82 m
   * - T74
     - density 0.40, cells padded by three sites
     - 118%, 2.1%
     - 3,440
     - 6.19 m
   * - T75
     - density 0.36, cells padded by two sites
     - 128%, 3.5%
     - 5,809
     - 6.10 m

T70's margin moved buffers into placement (3,415 against 2,538) but its detailed route still took 13 minutes from
70,600 violations; it was stopped in the routed repair. Padding spreads the cells within the channels, where a
lower density only moves them along: with two sites detailed routing took one minute from 7,500 to 8,800
violations (T76, T82), with three 15 seconds from 5,500 (T77). The flow pads by two sites, because three drew too
much power (below). The routed repair of the padded top begins at 250 to 340 pins over its slew aim, and its first
round meets every limit. The detour step still finds a few nets of 2 to 3.5 mm for 0.4 to 0.6 mm between their
cells, and routes them again to 0.5 to 1.0 mm.

The clock balance
-----------------

On the padded placement the first route read, at the balance step, registers from 3.346 to 4.201 ns at ss (skew
0.855 ns): the partition's registers early (its pin at 1.229 ns) and ``u_bst3``'s wrapper registers late, behind
leaf nets that run round the bank. Since the spares came in, the balance step had planned no delay cell at all:
inserted in OpenSTA, a delay cell takes the extracted parasitics off the net that it splits, so the wire delay that
the router keeps was lost from the reading, and every candidate read about 0 ns (release 1.3: "planned 0 cells on
2 branches"). Read across the cell itself, a clock buffer adds 0.29 ns or more at ss, where the partition's pin
wanted 0.09 ns on the 1.3 layout. The step now also tries the branch's own cell at each weaker size of its kind.

.. list-table::
   :header-rows: 1

   * - Run
     - Balance and its application
     - Flat at ss: insertion, skew
     - Setup, hold (sign-off timing of the top)
   * - T77
     - weaker sizes, no slew limit: the partition's driver to ``clkinv_1`` (+0.174 ns), 22 sizes up; applied on the
       routed top
     - 4.529 ns, 1.000 ns
     - +0.170 ns, +0.083 ns
   * - T78
     - slew limit 0.40 ns: driver to ``clkinv_2`` (+0.070 ns), 9 sizes up, one ``clkbuf_2`` at ``clk_axi``'s root
       (+0.150 ns); applied on the routed top, the detours routed in the same session
     - 4.604 ns, 1.138 ns
     - +0.219 ns, +0.083 ns
   * - T79
     - as T78, the plan's nets routed first and the detours after them
     - 4.639 ns, 1.172 ns
     - +0.272 ns, +0.082 ns
   * - T80
     - as T78, the plan put into the clock tree stage's database and the top routed again
     - 3.997 ns, 0.564 ns (ff 1.518 ns, 0.229 ns)
     - +0.240 ns, +0.074 ns

In T77 the partition's pin took 0.61 ns of slew and a parent sized up to ``buf_16`` 0.65 ns at its input, hence
the slew limit. In T78 and T79 the late registers were ``u_bst3``'s, behind ``clknet_leaf_27_clk_core``: the plan
sized its driver up, the net was routed again incrementally, and it went from 0.66 mm on the first route (up the
strip east of ``u_bst3``) to 2.2 mm round the bank, 0.13 to 0.32 pF; ``clknet_3_1__f_clk_core`` grew from 1.6 to
2.1 mm. In T78 the three detoured signal nets had taken the strip; routed first, in T79, the clock nets still did
not get it back, since the incremental router keeps every other wire. Routed whole again from the clock tree stage
(T80), every net found its tracks, and the flat check read the balance step's plan within 0.02 ns (plan 3.979 ns
at the latest register, flat 3.997 ns). The second route takes 20 seconds. The partition's views agreed with the
flat check of T80 to 0 ps at ss, tt and ff.

On the placement padded by two sites (T82, equal to the release build T85) the balance step sized 23 tree cells
up, the latest of them on the branch of ``u_cmb0``'s SRAM address registers, weakened the partition's clock pin
driver to ``clkinv_2``, and read 4.051 ns at the latest register on the first route; the flat check read 4.154 ns
and 0.515 ns at ss after the second route and the repair.

Power
-----

The clean build of commit 246fe5b with three sites of padding (T81) repeated T80 byte for byte, and its sign-off
read the workload at 257.78 mW, over the specification's goal of 255 mW (release 1.3: 250.29 mW). The partition is
unchanged (71.77 mW); the top's own cells drew more, by the table of instance power (``flow/power_parts.py``):

.. list-table::
   :header-rows: 1

   * - Part
     - T69 (release 1.3)
     - T81 (three sites)
     - T82 (two sites)
   * - top's logic
     - 33.0 mW
     - 38.2 mW
     - 35.8 mW
   * - top's clock tree and gates
     - 22.0 mW
     - 25.0 mW
     - 24.0 mW
   * - top's flops
     - 24.0 mW
     - 23.4 mW
     - 23.6 mW
   * - workload power (sign-off)
     - 250.29 mW
     - 257.78 mW
     - 254.73 mW
   * - routed wire (sign-off)
     - 4.44 m
     - 5.15 m
     -

The extra power follows the wire. The router's power recovery after global routing (``repair_timing
-recover_power 100``, with ``test_mode``'s and ``scan_en``'s paths left out, as no sign-off mode times them, and
0.1 or 0.3 ns of setup kept) resized no cell on either placement (T83, T84); the flow's own power recovery step
stopped on a power report that needs one corner (T83's first attempt). Two sites of padding (T82) put the workload
at 254.73 mW, 0.27 mW within the goal, at a flat insertion of 4.154 ns (over the limit of 4.0 ns, within release
1.3's 4.187 ns) and a skew of 0.515 ns at ss. The flow pads by two sites.

CI
--

CI now starts the checks that need only the sources in the background beside the partition's flow (model and
unit checks, both function sign-offs, four-state simulation, register file bench, assertion faults), runs the
partition's early sign-off, flow gate, sign-off timing, last netlist and equivalence beside the top's flow, and
the top's early sign-off, scan shift, last netlist and equivalence beside its flow gate and sign-off timing. It
also runs ``make stitch-case`` and ``make view-insertion``. The CI run of the release 1.3 landing, and rehearsals on a clean clone with the system's PATH and an empty HOME
(those of 246fe5b and eb76e49 beside a release candidate's flows):

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Result
     - The top's flow
   * - release 1.3 (96957cf), the landing's CI run
     - 99 minutes
     - passed, the flat clock tree listed
     - about 95 minutes after synthesis
   * - 246fe5b (three sites)
     - 18 minutes
     - 25 passed
     - 8 minutes with synthesis
   * - eb76e49 (two sites)
     - 23 minutes
     - 24 passed, 1 failed and listed (the flat clock tree's insertion)
     - 13 minutes with synthesis
   * - 466037c (two sites, the release's documents), alone on the machine
     - 19 minutes
     - 24 passed, 1 failed and listed
     - 10 minutes with synthesis

Release build (P26, T85, B18, C73)
----------------------------------

A clean clone beside the project, with an empty build folder, ran the partition's and the top's flows, revision B
and revision C at commit eb76e49, then ``signoff run --record`` on the top and revision B over size, placement,
routing, slack, sdc, constrained, exceptions, levels and power (commit 598a424), and the sign-off with
``--release`` of the partition, the top and revision B, and the own checks of ``make signoff``, some of them side
by side. The partition's DEF and views equal P25's; the top equals T82 byte for byte (DEF md5 sums).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off with ``--release``
     - Setup, hold
   * - ``acq_refine`` (P26)
     - SIGNOFF PASS, 28 checks
     - +0.554 ns, +0.082 ns
   * - ``kimono_acq`` (T85)
     - SIGNOFF PASS, 31 checks; power 254.73 mW, of which the partition 71.77; IR drop 0.668%
     - +0.343 ns, +0.075 ns
   * - ``kimono_acq_revb`` (B18)
     - SIGNOFF PASS, 32 checks; power 254.79 mW; ECO 285 cells added and 37 moved, the clock tree the same
     - +0.343 ns, +0.075 ns
   * - ``kimono_acq_revc`` (C73)
     - no layout, not run
     -

The two top-level sign-off runs took 27 minutes each side by side, and memory stayed below 35 GB; the flat checks
ran after them.

Revision C's stage ran on B18 and did not route clean in four rounds::

    revc: patched layout: 1 router markers, 8 antenna violations on routed nets, 0 wiring faults

Its eight gate pins over the antenna rule had each been given the nearest free spare diode in earlier rounds, and
the stage stopped, so revision C has no layout in this build, and its sign-off and own checks did not run.

The own checks passed but the flat clock trees, which fail on the insertion limit alone: 4.154 ns and 0.515 ns
in revision A and 4.165 ns and 0.515 ns in revision B at ss (1.572/0.202 and 1.577/0.202 ns at ff; listed in
``signoff/pending``). The partition's views agree with the flat check to 0 ps at ss, tt and ff, and its bad case
is rejected. Flat timing: setup +0.343 ns at ss, hold +0.075 ns at ff, shift mode met, in both revisions.
``make clock-offset``: at ss ``clk_axi``'s pin may come 1.081 ns later or 0.894 ns earlier than ``clk_core``'s, at ff
0.324 ns later or 0.225 ns earlier (the smaller of revisions A and B); both fast-corner limits are hold paths,
``u_sequencer.burst_valid`` into the register file's read data and ``u_axi_regs.srch_offset[1]`` into the core.
The hand-off step wrote the views of the partition and of revisions A and B, 61 files each, and stopped at
revision C. Revision C's equivalence and scan shift failed for want of a netlist.

The first candidate of this build (T81, three sites of padding) was built the same way and stopped when the disk
filled during revision C's sign-off, after the record runs had shown its power over the goal.
