Power
=====

Release 1.1 gates the clocks of every register group that holds 16 or more flip-flops and loads in at most half of the cycles (implementation plan, section Clock gating). All figures are sign-off's power check: the testbench's workload (``+test=workload``, 881.7 us) run on the final netlist, typical corner, extracted parasitics, glitches left out. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - 1.0
     - ``signoff run --release`` at commit 98fda5d, release 1.0 (``runs/release_bars.txt``)
   * - 1.1
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 49bb8e8, release 1.1 (``runs/release11_signoff.txt``)

.. list-table::
   :header-rows: 1

   * - level
     - 1.0 (mW)
     - plan (mW)
     - 1.1 (mW)
     - change
     - target
   * - ``electrode``
     - 65.24
     - 44
     - 41.80
     - −35.9%
     - ≤ 55.4
   * - ``bpm_chip``, the top's own cells with pads
     - 29.86
     -
     - 26.38
     - −11.7%
     -
   * - ``bpm_chip``, the chip (top and four partitions)
     - 290.82
     -
     - 193.59
     - −33.4%
     - ≤ 247

The chip's figure is the top's own cells plus each partition's own run, as sign-off adds them. The 28 gates of the partition cover 3,267 of its 4,816 flip-flops and the 18 gates of the top 599 of its 1,815. The gates themselves draw 0.10 mW in the partition.

Partition
---------

The flip-flops fell from 34.41 to 16.24 mW and the clock tree from 10.86 to 6.21 mW. The SRAMs (16.18 mW) did not change, since gating moves no read or write. The delay lines carry the largest saving, 13.23 mW before and 4.01 mW after, against the plan's 4.14 mW at load rates of a quarter (FIR U) and three eighths (FIR D). The tree below the gates did better than the plan's 8.1 mW, because more of the tree than its leaf level follows the gated groups.

.. include:: power_electrode.rst

Top
---

The top's flip-flops fell from 10.38 to 7.64 mW and its clock tree from 4.98 to 4.50 mW. The pads (13.24 mW) dominate what is left, and the every-cycle pipelines of the divider (3.47 mW) and combiner (2.25 mW) stay ungated. The plan's column for the top is the release figure times the load rate.

.. include:: power_bpm_chip.rst

The tables are written by ``scripts/power_breakdown.py`` from the power folders of the two runs (``power/instances.tsv``). A register counts in the first group whose pattern matches its name with indices removed, and ``other registers`` holds the rest.
