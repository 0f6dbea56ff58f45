Strict antenna deck on the top's GDS
====================================

Sign-off's antenna check reads the top's database, in which a partition is an abstract without antenna values, so a net that crosses a partition's edge is not judged there. The kit's ``antenna.drc`` sees the whole GDS but passes most such nets, because it counts a driver that only a higher metal joins. The strict copy of the deck from the sign-off notes (section ihp-sg13g2) counts a layer's area as protected only where a diode already joins the net at that layer, and holds every net to the limit without a diode (200 for Ant.b). The notes allow a ratio up to 220 to stand.

The deck is written at run time from the kit's copy and run on the base's filled top GDS (release 1.4) and on the patched one (release 1.5). ``scripts/antenna_compare.py`` lists every finding of both reports with its rule, ratio and gate location, and fails on a finding that the base lacks or a base finding whose ratio rose. Both are done by::

    make antenna-strict LEVEL=bpm_chip

which runs, for each GDS::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=bpm_chip -rd report=antenna.lyrdb -rd threads=4

The deck runs in deep mode and reuses a finished run whose GDS and deck have the same checksums.

Runs
----

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256
     - run time
     - findings
   * - base, ``build/base/src/build/bpm_chip/final/bpm_chip.gds``
     - 92b0cd57c4a0...
     - 1 h 15 min 50 s
     - none in 31 rules
   * - patched, ``build/bpm_chip/final/bpm_chip.gds``
     - bc042ad85d97...
     - 1 h 12 min 16 s
     - none in 31 rules
   * - released, ``build/bpm_chip/final/bpm_chip.gds`` of 062c0f9
     - cebdae2ac4d1...
     - 1 h 7 min 45 s
     - none in 31 rules

Both top runs were started by hand with the same deck and command before the make target existed, and their checksum records were written afterwards in the target's format. The target then reused them. Run times are wall clock on a machine shared with other jobs. The deck spends about six minutes on each layer of the cumulative ratios, and the peak memory was 3.3 GB in the base run and 3.4 GB in the patched one.

Both reports hold the 31 rules and no item, and the comparison passes::

    antenna-strict: PASS no finding that the base lacks (0 findings, 0 of the base's gone)

No finding was reported at all, so the 220 allowance was not needed. The patched GDS of these runs is the one before the route kept 0.42 um from the top's database fill (``runs/release15_eco.rst``), whose 7 patch nets run differently in the released GDS (sha256 cebdae2a...). The target runs the deck again whenever the checksum differs. In the release run of 062c0f9 the deck on release 1.4's top GDS found nothing again (4,664 s beside the top's sign-off run), and its run on the released GDS was stopped in favour of the same run in the main build, on the byte-identical GDS, which found nothing (``make antenna-strict LEVEL=bpm_chip``: ``antenna-strict: PASS no finding that the base lacks (0 findings, 0 of the base's gone)``). In the clean-checkout run of 70ff1d9 (``make signoff SIGNOFF_ARGS=--release``, ``runs/release15_corrections.txt``), the deck ran on both GDS again beside the top's sign-off run, 4,059 s on release 1.4's and 3,548 s on the released one (sha256 cebdae2a...), and found nothing in either.

Checks of the comparison
------------------------

``make antenna-strict-bad LEVEL=bpm_chip`` adds one Ant.b_Metal2 finding (ratio 205) to a copy of the base report, and the comparison fails with ``antenna-strict: FAIL 1 finding that the base lacks``. On a one-gate test layout (a 0.4 um² gate under a 100 um² Metal1 plate, no diode), the deck reports Ant.b_Metal1 to Ant.b_TopMetal2 at ratio 250, and the comparison reads that ratio for each rule and fails on all seven. The same target on the partition (``LEVEL=electrode``) ran both decks in 471 and 448 s and found nothing in either GDS.
