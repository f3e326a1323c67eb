Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below is a concrete case that broke the plan, with the fix that the plan and the specification took. A second set of cases (S1 to S4) was found later by reading the plan and the requirements, and was handled the same way. The plan of revision B got the same review, and its cases are E1 to E9; E10 was found later, by the sign-off of a run. The power plan of release 1.1 (the specification's section *Power*) got the same review before its layout, and its cases are W1 to W6. The plan of release 1.2 (spare cells, the metal revision field, the partition's views and revision C) got the same review before its RTL changes, and its cases are C1 to C10; C11 and C12 were found later, by revision C's bench. The last column names the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last inverse stage gives phases a, a + 512, a + 1,024 and a + 1,536 in one cycle. With a peak at phase 100 and a second signal at 612 in the same bin, a tournament that passes only the best of four drops the second signal, and the runner-up is noise.
     - high
     - The tournament passes the best two of each cycle, larger first, and the tracker takes both in one cycle.
     - bench run ``twin``; combiner unit test; peak tracker assertion
   * - R2
     - Metrics 900 at phase 10, 950 at 12 and 1,000 at 14 in three bins leave no valid runner-up under a neighbourhood rule, although 900 lies outside the final peak's neighbourhood. A running pair cannot give the exact best cell outside the final peak's neighbourhood.
     - medium
     - The runner-up follows a stated streaming rule, judged against the peak current when the candidate arrives. The reference model uses the same rule.
     - bench run ``chain``; combiner unit test; model self-test
   * - R3
     - With asynchronous reset assertion, ``rst_axi_n`` can clear a command register between ``clk_core`` edges, so the core sees a command on an untimed edge, and a core reset alone can replay the last command after release.
     - high
     - Both resets are asserted and released on their own clock. Commands are one ``clk_axi`` cycle pulses, ignored while the register domain is in reset. A command written while the core is in reset gets SLVERR.
     - bench runs ``core_reset`` and ``axi_reset``
   * - R4
     - With asynchronous assertion at the code port, a reset late in a cycle leaves ``code_ready`` high at the sender's edge while the port register is already cleared, so an accepted word is lost.
     - high
     - Synchronous assertion, with ``code_ready`` falling one cycle before the logic is reset. Every ready and valid output changes on a clock edge.
     - bench run ``core_reset``; code load unit test
   * - R5
     - Moving the 131 result-link flops onto the code link's clock leaves in revision B raises a leaf's load from about 0.15 to 0.55 pF, which slows it by about 0.8 ns at ss and breaks the 0.6 ns skew limit. The ECO may not resize leaf buffers.
     - high
     - The result registers stay on their revision-A leaves, and no flop is added. The ECO moves the pins and rebuffers the 66 nets along the port band, which revision A keeps routable. Because ``result_ready`` cannot take a register, its cone is repaired by sizing and buffering only.
     - runs B4 and B7 in *Revision B*, among the run records: every leaf keeps its sinks, and the clock-tree comparison of the ECO report passes
   * - R6
     - Sample words that arrive during a core reset cannot be counted, because the counter is held in reset.
     - medium
     - Only words that arrive with the core out of reset and no capture armed are counted. Words during a core reset are lost uncounted, as the interface document states.
     - bench runs ``core_reset`` and ``drops``
   * - R7
     - The SRAM views are typical only. Their 0.04 ns slew limit on address and mask pins is met by no cell at ss, and no view supports the read data time at ss.
     - high
     - A run-time view without the slew limit, a maximum transition in the constraints, a strong buffer at each pin, and the pins listed with that reason. SRAM arcs get a late derate of about 1.9, no SRAM gets an early clock offset, and SRAM path figures are marked as estimates.
     - placed timing runs; the first full sign-off timing run (not yet run)
   * - R8
     - If the workload runs two searches, the next replica spectrum falls between two bin records, and ``bin_cycles`` reads about 31,800 against 28,000 although each bin takes about 25,100.
     - medium
     - Both figures are measured only between records of one search or one refine run.
     - bench run ``workload``, which runs a second search and checks that the figures do not change
   * - S1
     - The code store holds 8,192 chips and the search uses 2,048 from an offset. With offset 1,000 and a burst that starts at chip 1,248, the search peaks at phase 1,800, which also fits a burst that starts at chip -800. The plan gave no rule for the chips that a refine pass replays, and wrapping inside the 2,048-chip window replays wrong chips for any code longer than 2,048.
     - high
     - The refine centre is a register, the store is addressed linearly modulo 8,192, and the specification gives the candidates for the start chip and how to choose between them with single-pass refine runs.
     - bench runs ``workload`` (offset 1,000, start 1,248) and the ``wrap`` case
   * - S2
     - The plan stated both asynchronous and synchronous reset assertion. With the asynchronous version, a core reset during a status read clears core registers inside the setup window of ``clk_axi`` flops, and clear-to-output paths are often not timed.
     - high
     - Both reset edges are synchronized, and every register takes its reset through its D input, so ordinary setup and hold checks cover every crossing and port output. Clock gates are open during reset.
     - bench runs ``core_reset`` and ``axi_reset``; clock gate assertions; placed timing
   * - S3
     - With 64 taps and an 8-entry FIFO, a long ``result_ready`` stall lets the copy at the end of the next pass overwrite taps that are still only in the shadow registers.
     - high
     - The copy to the shadow registers waits until the previous pass's last tap has been read out, with the accumulators held meanwhile. With ``result_ready`` high this adds no cycles.
     - bench run ``backpressure``; refine unit test
   * - S4
     - A capture command written during a search could start and overwrite the burst that later bins search, and two command writes on consecutive ``clk_axi`` edges merge into one pulse that the core sees once, although both got OKAY.
     - high
     - The register domain holds BUSY from an accepted command until the core reports completion, and answers a command written while BUSY with SLVERR and no effect.
     - bench run ``errors``; register unit test
   * - E1
     - The ECO steps repaired timing after detailed routing and fill, and nothing routed after that repair. Antenna diodes were to be inserted while the rows were still full of fill.
     - high
     - The steps now size on global routes, legalize, route, extract and repair in rounds that route again, then repair antennas, and fill last.
     - runs B4 and B7
   * - E2
     - Fill that is taken out and put back around every new buffer could bring the cells added plus moved to about 1,380 if fill counted.
     - high
     - The limit counts cells without fill, tap and decap cells, and the ECO report gives both counts. Fill is inserted again only in the gaps that changed, because fill names follow row and site.
     - ``make eco-report`` on runs B4 and B7
   * - E3
     - Sizing alone gains about 0.49 ns on the path from ``result_ready`` to ``count[3]``, which needs about 0.97 ns, and the plan sized against revision A's parasitics.
     - medium
     - The cone is timed on global routes after the pins move, and the load-term gate moves beside the logic that it feeds. Since release 1.1 the repair sizes and buffers but rebuilds no logic, which the frozen comparison flagged in run B8. The netlist is proved equivalent to the RTL.
     - runs B4 and B7, equivalence of their final netlists
   * - E4
     - Destroying only the wires of nets whose pins were added or moved misses the nets of removed and resized cells.
     - medium
     - Every net whose pins, masters or cell places differ from revision A loses its wires before the incremental route.
     - runs B4 and B7 (no open net in the routing check)
   * - E5
     - The frozen comparison of the logic would flag the removed buffers and the rebuilt cones.
     - medium
     - The sign-off's frozen check is run on the final layout. It passes with only the 66 pins excepted, and the ECO report checks the 1,200 limit on the same DEF.
     - runs B1 to B4 and B7, sign-off frozen check
   * - E6
     - New met3 wires beside port-band leaves change their loads by a few fF through coupling.
     - low
     - Clock nets keep their wires during the ECO, and a leaf may change by at most 10 fF, which moves its delay by under 10 ps.
     - leaf loads of runs B4 and B7
   * - E7
     - The output margin was stated as 1.58 ns, but the longest chain takes 2.84 to 3.02 ns, which leaves 1.29 to 1.47 ns.
     - low
     - Repeaters are spaced evenly along each route, and the margin is taken from the routed run.
     - runs B4 and B7
   * - E8
     - Revision A's ``result_ready`` wire was given as about 500 um, but it cannot be shorter than 789 um.
     - low
     - The figure is dropped, and the routed paths of revision B are reported instead.
     - runs B4 and B7
   * - E9
     - The plan did not say where each new output chain starts.
     - low
     - Each chain starts at the Q net of its flop, found by tracing back from the pin, never at the output of a kept inverter.
     - runs B4 and B7
   * - E10
     - The plan took the sample inputs' 5.0 ns budget as met by revision A's layout and repaired only the cones behind ``result_ready``. On the top whose tree was balanced after routing (run T30), revision A's repair had left ``sample_valid`` 4.6 ns of buffers to its register, and run B6's sign-off missed setup there by 0.397 ns. Found by the sign-off of run B6, not by the review.
     - high
     - The ECO frees the sample inputs' cones for repair beside those of ``result_ready``, and leaves ``scan_en``'s setup out of the repair as revision A does.
     - run B7: sample inputs +2.016 ns in the router, and the sign-off's slack check
   * - W1
     - The plan gave the gates no place in the clock tree. On a routed top with the first gates, the SRAM clock pins arrived at 4.072 to 4.571 ns and the registers at up to 4.559 ns at ss, against 4.0 ns. The gate stage adds 0.29 to 0.37 ns, and the balance step could only add delay.
     - high
     - The request registers' gates were dropped, since behind them the tree's latency rose by 0.6 ns. The balance step first sizes up the tree cells above every sink beyond 3.80 ns (3.88 ns in run T39), and the tree builder estimates its wires on the kit's rules.
     - runs T31 to T38 in the run record *Power recovery*; ``make clock-tree`` at ss and ff
   * - W2
     - The gates change revision A after release 1.0: a new netlist and a new tree. Revision B may not move or resize tree cells, so a miss of revision A's tree cannot be mended there, and every figure of revision B belongs to the old revision A.
     - medium
     - Revision A's tree is closed before the ECO, and revision B is built again by ``make signoff`` on the new revision A and measured again.
     - revision B of the release 1.1 build, with its ECO report, frozen comparison and clock-tree comparison
   * - W3
     - The FFT banks' port 0 runs whenever either port is selected, 93.8% of the cycles, not 86.9%, so their saving is 2.2 mW, not 2.9 mW, and the rule that clocks port 0 for a port 1 read costs 0.77 mW. The workload's searches have five bins, not six, and the gate cells' own 0.25 mW was not counted.
     - low
     - The plan's table and text were corrected.
     - the sign-off's power figure of the release 1.1 build
   * - W4
     - The kit's typical-only views charge 13.8 pJ for every clock edge whatever the chip select, so 47.3 mW of the saving exists only in those views.
     - medium
     - Every SRAM power figure and saving is marked as an estimate of the typical views. No circuit simulation of the macro was run.
     - the specification's section *Where the power goes*
   * - W5
     - The rule that port 0 runs while port 1 reads serves only the project's SRAM model, which otherwise gives X for a port 1 read of the row that port 0 last wrote; the kit's macro needs no such edge.
     - low
     - The rule stays, because the model is locked with the testbench, and the specification states it as a simulation rule with its cost.
     - the clock gating unit bench (40 port 1 reads of the row that port 0 wrote last) and its bad case without the rule
   * - W6
     - Every new gate takes ``test_mode`` as its test enable, so in shift and capture a fault on a gate's enable logic cannot be seen by scan. A stuck-at-0 enable of ``g_entry[3]`` would pass every scan pattern and return entry 3's stale contents for every eighth record after a reset.
     - low
     - No change: the gates follow the design's rule that test mode holds every gate open. The enables are covered by the testbench, the gates' assertions and the clock gating unit bench, and the weakness is listed in the README.
     - clock gating unit bench; the RTL assertions in every simulation
   * - C1
     - A core reset that the synchronizer sees at one ``clk_core`` edge holds the core's reset register low for one core cycle only. When that cycle falls between two ``clk_axi`` edges, the register file never sees the reset, the FIFO empties, and FULL stays 1 with an empty FIFO.
     - high
     - FULL is also cleared while the core's synchronizer output is low. The two are low in consecutive core cycles, so one of them spans a ``clk_axi`` edge.
     - revision C's bench, reset runs; the equivalence of revision C's layout with its RTL
   * - C2
     - An OR of the new read term into the read-data register's D net, which already holds the register's hold path, changes the data under a pending response; an OR of FULL and its enable into the interrupt's D net without the reset keeps ``axi_irq`` at 1 for a cycle into a register reset.
     - medium
     - The read term is gated by ``axi_arready`` and the register domain's reset, and the interrupt term by the reset.
     - equivalence of the trial mapping with revision C's RTL; revision C's bench
   * - C3
     - The plan's cluster regions leave the middle of the bank-row gaps about 208 um from a cluster, beyond the 150 um rule, and the strip below the partition 417 um away.
     - medium
     - Clusters also stand in the gaps and the strip, with buffers, inverters and diodes where the gap is kept free of logic.
     - the spare cells' placement check
   * - C4
     - The new FULL net must cross from channel 1 to the register file. A segment without a spare buffer is over 400 um long, and met5 is frozen, so an antenna can be mended only by a diode.
     - medium
     - The full flag and its held copy are joined at the result link, so one net crosses. Clusters along the route hold two buffers and two diodes each.
     - revision C's routing, antenna and slew checks
   * - C5
     - The plan asked clusters beside the register file to hold flops of both domains, but clocked every spare there on ``clk_axi``. A taken flop of the wrong domain passes a comparison that ignores clock pins.
     - medium
     - A spare's kind is its cell and, for a flop, its clock domain, traced from its clock pin to the clock port. Clusters beside the register file hold both.
     - the mapping's spare assignment; revision C's equivalence (clocks are compared)
   * - C6
     - Taken spare flops keep their spare names, so a check that pairs registers by name finds three registers without partner.
     - medium
     - The trial netlist names them after the RTL; the layout's netlist is compared by the sign-off, which handles renamed registers, and by the RTL check.
     - equivalence of the trial mapping (the equivalence checker) and the sign-off's equiv and rtl checks of revision C
   * - C7
     - Equivalence and the bench of revisions A and B cannot tell which tie cell feeds which ID bit, since all eight read 0. In the release 1.1 flow the floorplan's tie fan-out repair even replaces the cells by new ones.
     - medium
     - The tie cells are kept through that repair under their names, and a check of the routed base traces each one's load to the read-data flop of its own bit.
     - the revision field check on the routed base; revision C's bench reading ID 0x4B41_0150
   * - C8
     - Cell pins are on li1 and reached through mcon. The HI pin of bit 8's tie cell and the spare outputs have no mcon in revision B, so a check that holds every layer below met1 flags each new contact.
     - low
     - The frozen check keeps the base layers (cells, places and fill) and holds only the layers that the change does not need.
     - revision C's frozen check
   * - C9
     - The plan did not state what a register reset does to FULL while the FIFO stays full. FULL is set again at the first edge at which the logic runs.
     - low
     - The interface states that FULL acts as a level.
     - revision C's bench, register reset while full
   * - C10
     - The revision field changes the RTL of revisions A and B, which the requirements keep frozen for an ECO.
     - low
     - The new RTL differs only in ID bits 15:8, which read 0, and revisions A and B are rebuilt and signed off on it as release 1.2.
     - the bench and equivalence of release 1.2
   * - C11
     - The mapping took ``full_seen``'s reset out to save a gate. With the FIFO held full and a core reset pin pulse that the synchronizer sees at one core edge coinciding with a ``clk_axi`` edge, the clear ends at core edge 3, the FIFO empties at edge 4, and ``full_seen``, loaded at edge 4 with the last full flag, sets FULL again at edge 5 with the FIFO empty. Found by revision C's bench, not by the review.
     - high
     - ``full_seen`` is reset with the core again, and the mapping gates its D input with the core's reset.
     - revision C's bench, the ``full`` run's short reset pulses
   * - C12
     - The same short core reset pulse, seen at a core edge that coincides with a ``clk_axi`` edge, holds the core's reset register low between two ``clk_axi`` edges. The register file never samples it, so the reset of the core's completion toggle from 1 to 0 reads as a completion and sets DONE, which the interface forbids. This is in revisions A and B as released. Found by revision C's bench, not by the review.
     - medium
     - In every revision the core's completion flag is a register that only the register domain's reset clears, and the register file no longer masks it with the core's reset, so a core reset can neither make up a completion nor cancel one that came before its edge 4 (release 1.3, a new RTL freeze of revisions A and B).
     - revision C's bench, the ``full`` run's short reset pulses; the register file bench's reset runs at TAPS 80 and 8 in revisions A and C
