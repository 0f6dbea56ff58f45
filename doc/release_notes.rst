Release notes
=============

Each release of the bunch separator is one commit, rebuilt by ``make signoff`` in a clean checkout and judged by the runs given in its section below, newest first. Up to release 1.4 that rebuild runs from the RTL to GDS. Release 1.5 rebuilds release 1.4 from its commit and makes its change on those layouts.

Since release 1.5
-----------------

The build after release 1.5 is not a release. The kit's decks, run on the part of the chip outside the core, found three faults in the top of releases 1.4 and 1.5 that sign-off's drc check does not see: Cont spacing where each ADC group's IOVDD pad abuts the group's first input pad (Cnt.b), a VSS pad strap of 32.74 um on TopMetal1 without a slit (Slt.c.TM1), and the core ring's TopMetal2 sides 3 um apart along the north and the south (TM2.bR). Release 1.5's silicon keeps them (integration notes, section Known weaknesses and open items).

``make final LEVEL=bpm_chip`` now corrects them on the top's database after release 1.5's patch (integration notes, section Pad ring and core ring corrections): the four IOVDD pads of the ADC groups and their bond pads stand 10 um further west with an I/O filler beside each, the VSS ring sides along the north and the south stand 2 um nearer the core, and the strap is 30 um wide. The function, the partition, the signal pads and every signal net are release 1.5's. The chip it builds is no longer release 1.4's silicon with new metal masks: every mask differs at the four pad places, and TopVia2, TopMetal1 and TopMetal2 differ on the ring. The own check ``make drc-cut`` runs the kit's main and maximal decks and a deck of the project's own for TM2.bR on the part of the chip outside the core.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff SIGNOFF_ARGS=--release`` with the files of commit 79165fb, in a build folder that held the base and layouts of the builds before it
     - the partition's four final files equal ``runs/release15_checksums.txt``; ``electrode`` SIGNOFF FAIL with 31 checks passed and only ``mutants`` failed (25 of 30); ``bpm_chip`` SIGNOFF FAIL with 32 passed, drc, lvs and frozen among them, and only ``levels`` failed; setup +0.489 and +0.508 ns, hold +0.111 and +0.072 ns, as in the release run; every own check passes, the ADC restart listed open; ``make drc-cut`` passes, and the strict antenna deck finds nothing on either top GDS
     - ``runs/ring_corrections_signoff.txt``, ``runs/ring_corrections.rst``
   * - CI's test command in a clean clone of 79165fb with an empty HOME
     - 30 steps passed, 0 failed; the eight final files equal the main build's
     - ``runs/ring_corrections_ci.txt``, ``runs/ring_corrections_checksums.txt``
   * - ``make drc-cut-bad LEVEL=bpm_chip`` on release 1.4's top GDS, rebuilt from b22db25
     - fails, as it must: 164 Cnt.b markers at the four IOVDD pads, 1 Slt.c.TM1 and 2 TM2.bR
     - ``runs/ring_corrections.rst``

Release 1.5
-----------

Release 1.5 is commit 062c0f9 and is not signed off at either level. It is release 1.4's silicon with new metal masks. Its base layers are those of release 1.4 (commit b22db25), and its function changes only through spare cells that release 1.4 placed, rewired on release 1.4's routed databases at both levels (integration notes, section Metal-only changes). Ports, clocks, memories, resets, scan chains and clock trees are those of release 1.4. It changes release 1.4 in these ways:

- Partition: a CTRL write changes PAIR_SHIFT and STROBE_PHASE only while the partition's ADC domain is held in restart, with the top's CTRL.ADC_RESTART bit set. A write while the domain runs writes CTRL's other fields and leaves these two at their old values, and a read of CTRL shows the values in force. This closes the weakness of a change while the FIFO is read, which could lose or repeat one pair and move the partition's delay from its pins by one slot (specification, section Register writes that change the data path).
- Restart boundary: the guard and the ADC domain leave the restart through different synchronizers, so the specification now gives a minimum spacing at the partition's ports between a change of ``adc_rst_n`` and a CTRL write. The top's register bus keeps it, since the two are always written by different SPI frames, and a testbench assertion at the partition's ports checks it.
- Top: a read-only register REVISION at 0x00D, whose bits 7:0 (METAL_REVISION) read 1 and whose other bits read 0 (interface manual, section Top registers).
- Start-up: the strobe phase search sets the partition's restart, writes its CTRL, clears the restart, waits for STATUS.READING and reads STATUS.LEVEL at each of the six steps, and the pairing step inverts PAIR_SHIFT the same way (integration notes, section Start-up after reset). The search of release 1.4 stepped STROBE_PHASE with the ADCs running. On this silicon those writes are ignored, so it would measure phase 0 six times and choose a wrong phase, and holding the restart through the search does not help, because LEVEL reads 0 while the domain is held.
- Flow: a flow variant for metal-only changes. It rebuilds release 1.4's final layouts from b22db25 as its base and checks them against release 1.4's checksum record, wires each level's patch table (``flow/eco/electrode_patch.csv``, ``flow/eco/bpm_chip_patch.csv``), routes the touched nets again on Metal2 and Metal3 alone with every other wire held, draws the top's fill again for the changed metal layers only, and compares the base and the patched GDS layer by layer.

Software written for release 1.4 keeps working on release 1.5 except where it changes STROBE_PHASE or PAIR_SHIFT with the ADC domain running. Those writes now have no effect, and such software must hold the partition's restart around them. The procedure of release 1.5 also works on release 1.4's silicon, which takes these writes at any time. Software tells the two apart by reading 0x00D: release 1.4's silicon, where the address is unmapped, returns 0, and release 1.5's returns 1. The address 0x00E stays unmapped and reads 0 on both.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``signoff run signoff/LEVEL.toml --record`` at both levels, the partition on the release's layout and the top on the layout before the route kept the fill's spacing (commit 5ba5185)
     - partition SIGNOFF OPEN (mutants); top SIGNOFF FAIL on two ``M2Fil.c`` markers beside a new Metal2 wire, the cause of the fix in 062c0f9 (``runs/release15_eco.rst``)
     - ``runs/signoff.csv``
   * - ``signoff run signoff/bpm_chip.toml --record`` on the released top layout, after the release run
     - SIGNOFF OPEN (levels), drc passed; every recorded figure equal to the earlier run's, so ``runs/signoff.csv`` is unchanged
     - ``runs/signoff.csv``
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 062c0f9 with an empty build folder, at ``electrode``
     - 31 checks passed, frozen among them, mutants failed (25 of 30, 83.3%, against 85%; control 18 of 20); SIGNOFF FAIL
     - ``runs/release15_signoff.txt``
   * - the same run at ``bpm_chip``
     - 32 checks passed, frozen and drc among them, levels failed because the partition's run fails; SIGNOFF FAIL
     - ``runs/release15_signoff.txt``
   * - the project's own checks and the change's checks in the same run
     - all pass: equivalence in the functional mode and in capture at both levels, reset X-propagation, scan shift and capture, hold buffers (no spare used for hold), channels, utilization, spare cells with the patch tables, flat timing in three modes, clock tree, skew schedule, IR drop; the GDS comparison (Via1, Metal2, Via2, Metal3 changed at both levels), the held-wire check, the slack comparison with release 1.4, and the bad inputs of the patch table, held-wire, GDS and slack checks. The strict antenna deck is recorded in ``runs/antenna_strict.rst``
     - ``runs/release15_signoff.txt``
   * - the hand-off folder of the same run
     - 38 files with their checksums, commit 062c0f9 and a clean work tree; the spare lists mark each spare used, with its function, or free, and each level has its ECO report
     - ``runs/release15_handoff.txt``
   * - each level's final database, DEF, netlist and GDS in the same run, against the main build and the CI run of the same commit
     - equal, byte for byte, at both levels
     - ``runs/release15_checksums.txt``
   * - ``.ci/run`` (``make ci``) in a clean clone of 062c0f9, empty HOME
     - 26 passed, 0 failed
     - CI

The change moved no cell and no slack item by more than 0.006 ns against release 1.4 (``make slack-compare``), so no setup item needs a cause. The thinnest margin stays the chip's hold slack of +0.072 ns at the fast corner. The partition's mutant check stays open with the same five survivors, and with it the chip's ``levels`` check (test plan, section Surviving mutants).

Corrections
~~~~~~~~~~~

The commits after 7754b77 up to 70ff1d9 correct release 1.5's checks and documents and leave its silicon as it is: its final databases, DEFs, netlists and GDS equal ``runs/release15_checksums.txt``.

- The restart-spacing assertion's after-side check ran to distance 16, which covered a change up to 17 cycles before a CTRL write. It now ends at 15, so it rejects exactly the specification's 16 cycles on either side (test plan, section Assertions). A bench of the partition alone tests the rule's edges at TAPS 8 and 24.
- The flat timing adds a functional session with paths through clears for the ADC restart. Its path from the top's ``adc_enable`` through the read side's clears into the strobe's registers misses by 3.508 ns at the slow corner, which a metal-only change cannot repair. It is open, with a software rule that avoids its effects (integration notes, section Known weaknesses and open items).
- CI's flow check fails on every endpoint of the timer's setup check that ``signoff/pending`` does not name with its mode.
- Documents: the conditions of the pairing step and the electrode alignment, the baselines' and taps' start values, and rules at the partition's ports and registers that were not stated (which slot a pending tap access cancels, the strobe against ``slot_start``, LEVEL with RUN = 0, the first pair after a restart, which RUN decides adaptation).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 70ff1d9 with an empty build folder
     - the eight final files of both levels equal ``runs/release15_checksums.txt``; ``electrode`` SIGNOFF FAIL with 31 checks passed and only ``mutants`` failed (25 of 30); ``bpm_chip`` SIGNOFF FAIL with 32 passed, drc and frozen among them, and only ``levels`` failed; setup +0.489 and +0.508 ns, hold +0.111 and +0.072 ns; every own check and every check of the change passes, the restart spacing bench at TAPS 8 and 24 among them, and the flat ADC restart session reads −3.508 ns at the slow corner (listed open) and +2.369 ns at the fast one; the strict antenna deck finds nothing on either top GDS
     - ``runs/release15_corrections.txt``

Release 1.4
-----------

Release 1.4 is commit b22db25 and is not signed off at either level. ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of it rebuilds it. It places spare cells at both levels, ready for a metal-only change on its routed databases, and reconciles the partition's own IR analysis with sign-off's. The RTL is release 1.3's, so the partition's mutant score and its five survivors stay as they were. It changes release 1.3 in these ways:

- Flow: spare groups inserted after the first global placement and ahead of the chain, 57 at the partition and 42 at the top (9 of them in the channels, without a flip-flop), their flip-flops on the CORE_CLK root and stitched by place (implementation plan, section Spare cells). Gates, ties and diodes are dont_touch and fixed in place. The chains are now 4,872 flip-flops at each partition and 1,855 at the top. The partition's routed setup margin is 0.7 ns. The top's repair after the clock tree keeps 0.05 ns more hold at the partitions' clock pins, for the fast corner's minimum RC that sign-off reads on the register bus's paths into the nearest partition (``runs/spare_cells.rst``, section Hold into the partitions). The final GDS carries no dates, and the top's fill writes its shapes in sorted order, so a rebuild from the same inputs gives the same bytes (a first release run from 7efa06a gave a top GDS whose fill differed in order from the main build's, and was stopped).
- Checks: ``make spare-cells`` (coverage, group contents and connections, with two bad inputs), the hold buffer check without spares in its denominator (with a bad input that passes only if spares are counted), utilization with and without spares. The capture bench draws more fills of a load while an asked enable value is still missed, so that the top's register read gate, which no single flip-flop opens, is seen high (test plan, section Spare cells).
- IR: the project's own partition analysis takes the kit's resistances, feeds the partition at its TopMetal1 pins and draws typical power, and now agrees with sign-off's (integration notes, section Known weaknesses and open items).
- Records: every figure of ``runs/signoff.csv`` comes from sign-off's ``--record``, written by whole runs of both levels on the release's layouts, the chip's power among them.
- Hand-off: a spare list for each level (name, master, group, place). The integration notes gain a section on metal-only changes: what a patch may use and what it must not touch (base layers, chains, clock tree). Pictures of each level with the groups marked (``runs/layout_spares_electrode.png``, ``runs/layout_spares_bpm_chip.png``).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``signoff run signoff/LEVEL.toml --record`` at both levels on the layouts of 77c4082, whose flow is the release's
     - SIGNOFF OPEN at both levels (mutants at ``electrode``, levels at ``bpm_chip``); the figures written to ``runs/signoff.csv`` in commit 41cbce3, which the release commit holds. The release's later change to the top's fill only reorders GDS records
     - ``runs/signoff.csv``
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of b22db25 with an empty build folder, at ``electrode``
     - 30 checks passed, mutants failed (25 of 30, 83.3%, against 85%; control 18 of 20); SIGNOFF FAIL. The kit's extra DRC rules are not run on a release of over 10,000 cells
     - ``runs/release14_signoff.txt``
   * - the same run at ``bpm_chip``
     - 31 checks passed, levels failed because the partition's run fails; SIGNOFF FAIL
     - ``runs/release14_signoff.txt``
   * - the project's own checks in the same run
     - all pass: equivalence in the functional mode at the top (the partition's is sign-off's equiv check) and in capture at both levels, reset X-propagation, scan shift through five chains (4,872 and 1,855 flip-flops), scan capture (28 of 28 partition gates and 19 of 19 top gates seen with their enable low and high), hold buffers, channels, utilization, spare cells, flat timing in three modes, clock tree, skew schedule, IR drop
     - ``runs/release14_signoff.txt``
   * - the hand-off folder of the same run
     - 36 files with their checksums, commit b22db25 and a clean work tree; each level's spare list new
     - ``runs/release14_handoff.txt``
   * - each level's final database, DEF, netlist and GDS in the same run, against the main build of the same flow at eight threads
     - equal, byte for byte, at both levels; the CI run of b22db25 built the same eight files
     - ``runs/release14_checksums.txt``
   * - ``.ci/run`` (``make ci``) in a clean clone of b22db25, empty HOME
     - 20 passed, 0 failed
     - CI
   * - power in the workload, typical corner
     - electrode 43.24 mW, chip 199.4 mW (release 1.3: 41.74 and 192.5 mW); the spare cells' own share 0.38 mW a partition and 0.21 mW at the top
     - ``runs/release14_signoff.txt``, ``runs/spare_cells.rst``

The partition's mutant check stays open with the same five survivors as in releases 1.2 and 1.3, and with it the chip's ``levels`` check (test plan, section Surviving mutants). The functional setup slack rose at both levels (partition +0.406 to +0.489 ns, top +0.437 to +0.508 ns). Three setup items fell by more than 0.05 ns against release 1.3, each with its cause in ``runs/spare_cells.rst`` (section Setup against release 1.3): the partition's ADC inputs in shift and capture (+3.087 to +2.500 ns), the top's ``spi_miso`` output in shift and capture (+3.700 to +3.558 ns) and its ``res_frame`` output against the forwarded clock (+0.874 to +0.515 ns). The thinnest margin of the release is the chip's hold slack of +0.072 ns at the fast corner, the same in every mode. The top's spares take 3.50% of its other standard-cell area, above the plan's 2 to 3%, since its sparse rows need more groups to lie within 250 um of every cell (implementation plan, section Spare cells).

Release 1.3
-----------

Release 1.3 is commit 69d9ffa and is not signed off at either level. ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of it rebuilds it. It makes scan capture a third mode beside the functional mode and scan shift, specified, constrained and checked at both levels. It changes release 1.2 in these ways:

- RTL: each clock gate's test pin is ``test_mode`` AND ``scan_en``, formed once in the partition and once in ``bpm_core``. Scan shift still opens every gate, capture follows the enables as the functional mode does, and with ``test_mode`` low the pin stays 0, so functional timing and the partition's views keep their arcs (design review, section Test modes, finding P3, the reason for this change after the RTL freeze). The gate assertion allows an edge without its enable only in shift.
- Specification and interface manual: a test section with what ``test_mode`` and ``scan_en`` each select, the three modes, the tester's window (``scan_in`` 6 to 8 ns, ``scan_en`` 6 to 12 ns, ``rst_n`` 6 to 8 ns after the rising edge at the pin), CORE_CLK's 20 ns high time in test mode, the resets in test mode and every pin's state in each mode. The plan's new test section was reviewed by reviewers who had no part in it (design review, section Test modes, findings P1 to P5 and R1 to R12).
- Constraints: a capture SDC at each level (CORE_CLK 40.0 ns, ``test_mode`` by case analysis, ``scan_en`` and ``rst_n`` timed in the window), the mode in both sign-off configurations with its port budgets, reset crossings limited to the functional mode with entries of their own for the test modes. No exception was added for the paths that test mode puts on CORE_CLK.
- Flow: repair after the clock tree, after global routing and on the routed wires sees all three modes, the partition's repair on routed wires keeps 0.5 ns of setup, and the top's pad-driven partition inputs stay on Metal2 and Metal3 (``runs/capture_closure.rst``).
- Checks: capture proofs of each level's netlist beside the functional ones (``make equiv-capture``), capture cycles in the gate-level scan bench (``make scan-capture``), each with a bad input that ties one gate's test pin to ``test_mode`` as release 1.2 built it; the flat timing over both levels in capture at both corners, with paths through clears; the own checks read the database of the stage that ``CHECK_STAGE`` names (``6_final`` by default) instead of the newest file.
- Hand-off: each level's capture SDC and the chip's capture timing models; README, release notes and integration notes give the tester's view of the three modes.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 69d9ffa with an empty build folder, at ``electrode``
     - 30 checks passed, mutants failed (25 of 30, 83.3%, against 85%; control 18 of 20); SIGNOFF FAIL. The kit's extra DRC rules are not run on a release of over 10,000 cells
     - ``runs/release13_signoff.txt``
   * - the same run at ``bpm_chip``
     - 31 checks passed, levels failed because the partition's run fails; SIGNOFF FAIL
     - ``runs/release13_signoff.txt``
   * - the project's own checks in the same run
     - all pass: equivalence in the functional mode and in capture at both levels, reset X-propagation, scan shift through five chains, scan capture (28 of 28 partition gates and 15 of 19 top gates seen with their enable low and high), hold buffers, channels, utilization, flat timing in three modes, clock tree, skew schedule, IR drop
     - ``runs/release13_signoff.txt``
   * - the hand-off folder of the same run
     - 34 files with their checksums, commit 69d9ffa and a clean work tree; each level's capture SDC and the chip's capture timing models new
     - ``runs/release13_handoff.txt``
   * - ``.ci/run`` (``make ci``) in a clean clone of 69d9ffa, empty HOME
     - 20 passed, 0 failed
     - CI
   * - power in the workload, typical corner
     - electrode 41.74 mW, chip 192.5 mW (release 1.2: 41.80 and 193.0 mW)
     - ``runs/release13_signoff.txt``

The partition's mutant check stays open with the same five survivors as in release 1.2, and with it the chip's ``levels`` check (test plan, section Surviving mutants). The partition's functional setup slack fell from +0.461 to +0.406 ns, 0.055 ns, with its reason in the closure record (``runs/capture_closure.rst``). The thinnest margin of the release is the chip's hold slack of +0.090 ns at the fast corner, the same in every mode. In the scan capture bench of this release, four of the top's register-write and candidate gates are not seen with their enable high (test plan, section Scan).

Release 1.2
-----------

Release 1.2 is commit d072e01 and is not signed off at either level. ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of it rebuilds it. The commit records the figures of a first release run from edda569, one commit earlier, whose ``record`` check had failed against release 1.1's figures. Release 1.2 changes release 1.1 in these ways:

- New bench steps, each written from the specification and the interface manual and seen to fail on its mutant: the full bucket range with LAST_BUCKET = 255 (run ``partial``), PEAK read twice with and without new peaks between (``alignment``), GAIN and SLOT_CFG writes at the cycles that decide a slot's gain and its next bucket (``marker``), and every STATUS read with the partitions' status bits. The interface manual now gives the cycle in which a top register write lands, the deciding cycles and that a PEAK read leaves PEAK unchanged. The ``workload`` run's stimulus is unchanged, so its power stays comparable with releases 1.0 and 1.1.
- Assertions at every clock gate (no gated edge without its enable), at the partition's gates in reset and at the SRAM wrappers (a write leaves the read data), which fail every testbench run that meets a fault at a gate or write-through (test plan, section Assertions, review finding G2).
- RTL: the top shows each partition's ``smp_status`` in STATUS bits 15:8, and the combiner's products load once a slot so that a GAIN write can no longer give one slot two gains (section RTL freeze, review findings R3 and R7).
- The top's clock tree brings each gated group onto the free registers' mean, and its repairs keep 0.3 ns of setup in hand (``runs/top_margin.rst``). The top's setup at sign-off went from +0.036 to +0.276 ns and the flat CORE_CLK skew at the slow corner from 0.700 to 0.555 ns (0.491 ns in release 1.0).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of d072e01 with an empty build folder, at ``electrode``
     - 30 checks passed, mutants failed (25 of 30, 83.3%, against 85%; control 19 of 20); SIGNOFF FAIL. The kit's extra DRC rules are not run on a release of over 10,000 cells
     - ``runs/release12_signoff.txt``
   * - the same run at ``bpm_chip``
     - 31 checks passed, levels failed because the partition's run fails; SIGNOFF FAIL. The run from edda569 had also failed record against release 1.1's recorded figures
     - ``runs/release12_signoff.txt``
   * - the project's own checks in the same run
     - all pass: equivalence, reset X-propagation, scan shift through five chains, hold buffers, channels, utilization, flat timing, clock tree, skew schedule, IR drop
     - ``runs/release12_signoff.txt``
   * - the hand-off folder of the same run
     - 29 files with their checksums, commit d072e01 and a clean work tree; SPEF for each corner as in release 1.1
     - ``runs/release12_handoff.txt``
   * - ``.ci/run`` (``make ci``) in a clean clone of f467f6d, empty HOME
     - 20 passed, 0 failed
     - CI
   * - power in the workload, typical corner
     - electrode 41.80 mW, chip 193.0 mW (release 1.1: 41.80 and 193.6 mW)
     - ``runs/release12_signoff.txt``

The release's targets and its measured results are these. Every figure comes from the release run (``runs/release12_signoff.txt``) and its own checks unless the table names another, and every own check passes in it.

.. list-table:: Targets and measured results of release 1.2
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - setup at the slow corner, func, 150.0 MHz
     - ≥ 0 ns
     - electrode +0.461 ns, bpm_chip +0.276 ns (release 1.1: +0.036 ns); flat over both levels +0.601 ns
     - release 1.2 run; flat: its own checks
   * - setup at the slow corner, shift, 25 MHz
     - ≥ 0 ns
     - electrode +2.244 ns, bpm_chip +3.470 ns, flat +3.061 ns
     - release 1.2 run
   * - hold, every corner, both modes
     - ≥ 0 ns
     - electrode +0.113 ns, bpm_chip +0.053 ns, flat +0.107 ns (fast)
     - release 1.2 run
   * - uncertainty setup / hold, 5% OCV
     - 0.20 / 0.05 ns
     - in every mode's SDC; sign-off's sdc check passes at both levels
     - release 1.2 run
   * - CORE_CLK insertion from the pad
     - ≤ 6.0 ns
     - 4.291 ns slow, 1.988 ns fast (flat)
     - own checks of the release 1.2 run
   * - CORE_CLK skew, scheduled offsets aside
     - ≤ 0.8 ns
     - 0.555 ns slow, 0.292 ns fast (flat), gated and free registers alike (release 1.1: 0.700 and 0.207 ns)
     - own checks of the release 1.2 run
   * - scheduled clock offsets
     - ≤ 1.5 ns, within 0.3 ns of each pin's derived target and ceiling
     - 40 pins within tolerance at both corners, the furthest short 1.302 ns against 1.490 ns (slow)
     - own checks of the release 1.2 run (schedule regenerated from its layouts)
   * - hold buffers
     - ≤ 2% of cell area
     - electrode 1.49%, bpm_chip 1.72%
     - own checks of the release 1.2 run
   * - die area (goal)
     - electrode ≤ 1,306,400 um², bpm_chip ≤ 13,253,000 um²
     - 1,292,760 um² (900.00 x 1,436.40 um) and 13,252,800 um² (5,280 x 2,510 um)
     - release 1.2 run
   * - core area, aspect
     - ≤ 7.0 mm², 2.2 to 2.4
     - 6.91 mm², 2.27
     - release 1.2 run
   * - partition utilization
     - 65%
     - 64.6% of the rows left by macros and halos
     - own checks of the release 1.2 run
   * - channels between partitions
     - ≤ 30 um
     - 29.76 um each
     - own checks of the release 1.2 run
   * - routing layers
     - partition Metal1 to Metal5, top to TopMetal1
     - sign-off's routing check passes at both levels, no router violation
     - release 1.2 run
   * - static IR drop per rail
     - ≤ 1.0% partition, 2.0% top, 3% over both
     - VDD: partition 0.21%, top 1.02%, 1.23% at u_electrode0's supply pins; VSS: 0.16%, 0.74%, 0.89% at u_electrode2
     - release 1.2 run; sums: its own checks
   * - throughput
     - 6.0 cycles per slot
     - 6.0 (bench workload)
     - release 1.2 run
   * - mutants caught
     - ≥ 85%, control ≥ 70%
     - electrode 83.3% and 95%, missed (five survivors that no run at the pins reaches; 1.1: 80% and 85%); bpm_chip 96.7% and 85% (1.1: 93.3% and 80%)
     - release 1.2 run
   * - coverage, lines and branches
     - ≥ 90%, and not below release 1.1
     - electrode 99.65% and 99.01%, bpm_chip 99.82% and 99.52%
     - release 1.2 run
   * - power, testbench workload, typical corner
     - 15% below release 1.0: electrode ≤ 55.4 mW, bpm_chip ≤ 247 mW
     - electrode 41.80 mW, bpm_chip 193.0 mW (1.1: 41.80 and 193.6 mW; 1.0: 65.24 and 290.82 mW)
     - release 1.2 run; the breakdown by group of release 1.1 in ``runs/power.rst``
   * - cells
     - 23,000 partition, 22,000 top (estimates)
     - synthesis 19,837 and 10,523; placed 25,451 and 14,017, 115,821 in the chip with 23 SRAMs
     - release 1.2 run

The partition's mutant check is the one item of sign-off that stays open, and with it the chip's ``levels`` check. Its five survivors are the FIFO read side's first reset stage (it needs a DCO period under about 3.8 ns), ``address_word == 5`` stuck at 0 (the slot timer never skips the window that the branch waits for), the baseline bank's write-through (no register samples the read data in a write cycle), a delay stage's gate held open and the tap tags not reset (both load only words that no update reads). The last three fail the RTL's assertions in the testbench, but sign-off's mutant runs read the RTL without assertions. With 25 of 30 reachable, the bar of 26 cannot be met by a test at the pins, and the design and the draw stay as they are. ``signoff/pending`` holds that row. Its other rows belong to the project's own CI flow check, which sign-off does not read.

The thinnest margin of the release is the chip's hold slack of +0.053 ns at the fast corner, from the register bus's write data into partition 0's ``reg_wdata``. The bench now takes 43.3 s of simulator time at the partition and 39.4 s at the chip on an idle machine, over sign-off's guide of 40 s (test plan, section Run time).

Release 1.1
-----------

Release 1.1 is commit 49bb8e8, and ``git checkout 49bb8e8`` followed by ``make signoff SIGNOFF_ARGS=--release`` rebuilds it. It changes the frozen RTL for clock gating (section RTL freeze) and is otherwise release 1.0's design, with the partition's outline set again by the plan's rule, the partition's clock tree bounded at 0.1 ns of skew, the scan stitcher keeping each clock gate's group with its clock, and hand-off SPEF for each corner (``runs/clock_gating.rst``, integration notes, section Hand-off views).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder, at ``electrode``
     - 30 checks passed, mutants failed (24 of 30, 80%, against 85%); SIGNOFF FAIL. The kit's extra DRC rules are not run on a release of over 10,000 cells
     - ``runs/release11_signoff.txt``
   * - the same run at ``bpm_chip``
     - 31 checks passed, levels failed because the partition's run fails; SIGNOFF FAIL
     - ``runs/release11_signoff.txt``
   * - the project's own checks in the same run
     - all pass
     - ``runs/release11_signoff.txt``
   * - the hand-off folder of the same run
     - 29 files with their checksums, commit 49bb8e8 and a clean work tree; SPEF for each corner, the slow and fast files scaled from the typical extraction by 1.12 and 0.88
     - ``runs/release11_handoff.txt``
   * - ``.ci/run`` (``make ci``) in a clean clone of 22336c5, empty HOME
     - 20 passed, 0 failed
     - CI
   * - power in the workload, typical corner
     - electrode 41.80 mW (−35.9%), chip 193.6 mW (−33.4%), against 65.24 and 290.82 mW in release 1.0 and targets of 55.4 and 247 mW
     - ``runs/power.rst``

The partition's mutant check is the one item that keeps release 1.1 from sign-off at both levels. The testbench and its cases are those of release 1.0 and stay unchanged, so that the power is measured in the same workload and the change is judged by the same runs. The gating's edits moved sign-off's draw, and three new survivors are out of the testbench's reach: two change only what a gated group holds between loads, which no output reads, and one needs more than 64 buckets. The test plan (section Surviving mutants) lists each with the test that would catch it, and ``signoff/pending`` holds the row. The bar is met again once the testbench gains those runs.

The thinnest margin of the release is the top's setup slack of +0.036 ns at the slow corner, from the register bus's command registers into the intensity sums SRAM. This section first named the core reset's recovery check into the register bus's landing registers, which the flow's report prints first and which keeps more than 1.1 ns (``runs/top_margin.rst``).

Release 1.0
-----------

Release 1.0 is commit 98fda5d, and ``make signoff`` in a clean checkout of it rebuilds it. Its RTL is the frozen RTL of commit 149a400; its layouts carry the timing closure recorded in ``runs/timing_closure.rst`` (via resistance as sign-off extracts, bond pads from the kit's figures, the partition's SRAM clocks from its clock port, per-pin targets of the skew schedule).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff`` from a clean checkout with an empty build folder
     - both levels rebuilt from the RTL, SIGNOFF PASS at ``electrode`` (30 checks) and ``bpm_chip`` (31 checks), every own check passing; the hand-off folder built with a clean manifest
     - ``runs/release_signoff.txt``, ``runs/release_handoff.txt``
   * - ``signoff run --release`` at ``electrode``
     - SIGNOFF PASS, 31 checks; the kit's extra DRC rules are not run on a release of over 10,000 cells
     - ``runs/release_bars.txt``
   * - ``signoff run --release`` at ``bpm_chip``
     - SIGNOFF PASS, 32 checks; the kit's extra DRC rules are likewise not run
     - ``runs/release_bars.txt``
   * - ``make ci`` in a clean clone
     - 18 passed, 0 failed
     - CI

The clean run's output agrees with the figures of the release but for two points. Its ``lock`` check was not applicable, since the clean checkout had no locked limits beside it; the ``--release`` runs compared them and passed. Its record check passed against ``runs/signoff.csv`` as recorded before the closure, since ``make signoff`` does not record.

Open items and known weaknesses, with their figures, are listed in the integration notes (section Known weaknesses and open items). In short:

- The timer's own setup check counts a few endpoints as unconstrained that sign-off's constrained check passes (``signoff/pending``).
- Every output pad is timed into 5 pF, above the 16 mA pad's Liberty limit of 2.10 pF at the slow corner; the timing holds up to 12.2 pF and the edges at the board are 2.1 ns.
- Scan capture is not timed and no test patterns exist; timed flat with ``scan_en`` free, its path into the partitions' ADC capture registers misses by 0.22 ns.
- Nine of sign-off's drawn mutants survive, each with its reason in the test plan (section Surviving mutants).
- The partition's worst setup path is ADC data bit 0 into the capture (+0.148 ns), where hold repair at the fast corner placed six delay cells.

RTL freeze
----------

The RTL is frozen at commit 149a400, after the changes that the first full pass and the second review called for (electrode alignment, the armed turn marker, outputs only with a full filter history, the averager's partial flag, and a release register for each partition's reset). A later RTL change needs a reason from a report, a review finding or a failing test, and coverage is collected in CI on every landing. The figures below are from the layouts of that RTL (``make final`` at both levels).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - standard-cell area
     - macros
     - halos
     - outline
   * - ``electrode``
     - 21,865
     - 27,084
     - 0.519 mm²
     - 5 SRAMs, 0.435 mm²
     - 0.070 mm²
     - 900.00 x 1,451.52 um, 65.0% of the rows left by macros and halos (65% target)
   * - ``bpm_chip``
     - 11,741
     - 15,497
     - 0.245 mm²
     - 3 SRAMs, 0.171 mm², and 4 partitions, 5.225 mm²
     - 0.034 mm²
     - core 3,960 x 1,750 um (6.93 mm²), die 5,280 x 2,510 um

The release's layouts place 27,998 and 15,269 cells, after the timing closure (``runs/timing_closure.rst``) added repair and hold buffers. The partition's outline follows from its measured cell area A as (A / 0.65 + 0.505 mm²) / 900 um, rounded up to whole rows (implementation plan, section Partition outline). The chip holds 4 x 27,084 + 15,497 = 123,833 placed standard cells and 23 SRAMs.

Release 1.1 changes the frozen RTL for clock gating. The release 1.0 power run showed every register with a load condition clocked in every cycle through a hold multiplexer, 34.4 of the partition's 65.2 mW in flip-flops, and the specification's test mode names clock gates that release 1.0 did not build. Each register group that holds 16 or more flip-flops and loads in at most half of the cycles now has a clock gate in place of its load enable (implementation plan, section Clock gating): 28 gates in the partition and 18 in the top. Nothing else in the RTL changed, and the locked testbench judges the change. The partition's outline was set again by the same rule, since the gated RTL's cell area fell by more than a point of utilization: 900.00 x 1,436.40 um.

Release 1.2 changes the RTL in three places, each after a failing test. The top takes the partitions' ``smp_status`` with their samples and shows READING and FIFO_FAULT of each in STATUS bits 15:8 (seven runs failed on the STATUS reads that expect them). The combiner's products load once a slot, in phase 4, through a gate of their own, so that X and Y of a slot take the same gains (``marker`` failed with a GAIN2 write first held in chip cycle 6n + 29, which gave one slot two gains). Assertions at every clock gate and SRAM wrapper check what no output shows, and synthesis leaves them out: the partition's synthesized netlist is the same as release 1.1's.

Sizing
------

The partition's sizing parameter TAPS is 24, the top of its accepted range. Synthesis gives 21,865 cells at TAPS = 24 against the plan's estimate of 23,000; TAPS = 8 gives about 1,500 fewer, because the six-word filter schedule keeps the whole multiplier pipeline. The top gives 11,741 cells against its estimate of 22,000. No logic was added to reach either estimate.
