ADC restart through the read side's clears
==========================================

In the functional mode the top's CORE_CLK register ``u_core.adc_enable[K]`` drives partition K's ``adc_rst_n``. Its fall clears the read side's reset synchronizer ``u_read_reset`` at once, and its output clears the read pointer, READING and the write pointer's synchronizer. These feed, through the FIFO level and ``take_pair``, the registers that only ``rst_n`` clears and that load at the strobe: ``pair``, ``pair_valid``, ``level``, the UNDERFLOW and OVERFLOW flags and the register read data. The path is a CORE_CLK path, but the timer follows clear arcs only when told to, so neither level's sign-off nor the flat functional timing timed it.

The flat checks now run a fifth session on the released layouts of both levels (``make flat-timing LEVEL=bpm_chip``, session ``restart``). It reads the functional constraints, enables paths through clears, and times every path from the four ``adc_enable`` registers through the outputs of the four read reset synchronizers. The other clears of the functional mode come from ``rst_n``, which asserts the whole chip at once, so they stay out of this session. The figures below are from that session on the layouts of commit 062c0f9, rebuilt at 7754b77 with the checksums of ``runs/release15_checksums.txt``. The clean-checkout run of 70ff1d9 gave the same figures (``runs/release15_corrections.txt``).

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - endpoints (setup)
     - hold WNS
     - endpoints (hold)
   * - slow
     - −3.508 ns
     - 272
     - +2.730 ns
     - 256
   * - fast
     - +2.369 ns
     - 272
     - +1.033 ns
     - 256

The worst path at the slow corner, partition 3, shortened::

    3.934 ^ u_core.adc_enable[3]$_DFF_PP0_/CLK
    4.697 v u_core.adc_enable[3]$_DFF_PP0_/Q
    6.495 v rebuffer4678/X                                   top wire to the partition
    7.795 v u_electrode3/_30257_/X                           rst_n AND adc_rst_n
    8.052 v u_electrode3/u_read_reset.stage2$_DFF_PN0_/Q      first clear arc
    8.972 v u_electrode3/rebuffer2309/X                      read_rst_n
    9.324 v u_electrode3/u_fifo_read.g_write_sync[2].u_write_sync.q$_DFF_PP0_/Q   second clear arc
   11.953 ^ u_electrode3/_16174_/Y                           take_pair
   13.331 v u_electrode3/u_fifo_read.pair[9]$_DFFE_PN0P_/D
    9.823   data required time
   -3.508   slack (VIOLATED)

At the slow corner 41 endpoints of partitions 0, 1 and 3 miss, and 38 of partition 2 (two ``level`` bits and the read data bit meet there). In partition 3 they are ``pair`` (−3.51 to −3.22 ns), ``pair_valid`` (−3.09), the read pointer, its Gray copy and READING (−2.84 to −2.53, registers that the same restart holds in reset), OVERFLOW and UNDERFLOW (−1.58 and −1.31), ``level`` (−1.50 to −1.03) and bit 6 of the register read data, READING (−0.75). The write pointer's synchronizer inputs meet with +0.058 ns.

Consequence
-----------

When partition K's strobe is the first CORE_CLK edge after the fall reaches it, one restart in six, the strobe can take a half-cleared state: a pair marked present that mixes old and cleared bits, which enters the filter history and, where its slot adapts or updates a baseline, one adaptation step or baseline update, and a false STATUS.UNDERFLOW or OVERFLOW with the top's FIFO_FAULT. LEVEL and a READING read in that cycle can take any value. Software avoids the first by holding ADAPT_U, ADAPT_D and BASE_UPDATE of the partition at 0 from before it sets ADC_RESTART bit K until the release, and clears UNDERFLOW and OVERFLOW after the release (integration notes, section Known weaknesses and open items). The item is open in ``signoff/pending`` (``flat-bpm_chip:restart:slow``).

Metal-only repairs tried
------------------------

Both were tried on the release's patch flow and rejected.

- The read side's reset taken from the status synchronizer ``u_adc_running.q`` (one row: ``load_slew8275/A`` from ``u_read_reset.stage2`` to ``u_adc_running.q``). The clear then leaves a CORE_CLK register two edges after the fall, and its path met with +0.055 ns at the slow corner. But the write side still clears the FIFO's words and write pointer at once, and the read side kept reading for those two edges, so a strobe there could take a cleared word as a present pair. The flat session still timed ``adc_enable`` into ``pair`` at −1.97 ns, a path that could then pass only through the write side's clear.
- A gate that blocks the strobe, or forces ``take_pair``, the events and ``level`` to 0, while ``adc_rst_n`` is low and the status synchronizer still reads it high. Blocking the strobe leaves ``pair_valid`` set and repeats the last pair. Forcing the values needs the strobe (``_01061_``), RUN (``slot_run_held``) or a buffered copy of ``adc_rst_n`` (``net1162``, ``net8283``, ``net8043``), and every one of them is routed on Metal4 in the base, which the release keeps.

A repair needs the read side to take the restart synchronously, with the FIFO's words and write pointer cleared only after the read side has stopped, which is an RTL change for a new run.
