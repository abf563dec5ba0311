Bench checks at the DAC pins and around resets
==============================================

A read of the chip bench against the specification found four checks
missing, each of which let a wrong design pass every case:

- The bench aligned each segment on its first DAC sample that differs from
  0x8000, so the slot timing at the pins was never checked. With the
  realignment constants of ``time_base.sv`` moved by 32 cycles in a scratch
  copy of the RTL (73945 and 73944 for 73977 and 73976), all seven cases
  passed, each segment aligned 32 cycles later.
- The burst-word part of ``reset_sweep`` cut the write of word 31, which no
  modulation reads. With the swept data changed and the expected file kept,
  the case still passed. No case sent burst bytes while ``rst_n`` was low.
- Nothing checked the pins during reset (0x8000 on both DAC buses and
  ``dac_clk`` low) or ``spi_miso`` while ``spi_cs_n`` is high.
- The model's race window for a CTRL.RUN write lay around the strobe, but
  after a strobe that takes a time base load the chip starts the hop engine
  run, and samples RUN, after the 23-cycle frame number conversion. A RUN
  write that reached the core 15 cycles after such a strobe drew no warning,
  and the model predicted the old RUN where the chip used the new one
  (``BENCH FAIL`` at segment 0, sample 37500, on that stimulus).

Fix
---

- The model gives the pin cycle of the first sample of every segment, and
  the expected files carry it in ``T`` lines. The bench checks it exactly
  after a reset and with 0 or 2 cycles of slack after a ``bst_frame``
  realignment, whose crossing the model follows edge by edge. The latency
  is stated in ``doc/interface.rst`` (Slot timing at the DAC pins).
- ``reset_sweep`` cuts the write of word 0 of carrier 0 in FN 1 TN 0, which
  the next slot sends, at 71 offsets, with new data that differs from the
  old each time, and accepts either outcome only where the model reports a
  race with ``rst_n``. New ``N`` events send burst bytes from the first
  falling ``bst_clk`` edge with ``rst_n`` low through the fourth rising edge
  after its release, and a later slot reads the word that they would write.
- The bench checks both DAC buses and ``dac_clk`` on every ``core_clk``
  edge while ``rst_n`` is low, from the first reset on, and ``spi_miso``
  while ``spi_cs_n`` is high.
- The model widens its RUN race window to the run that starts after a
  loaded strobe's conversion, and ``model/test_model.py`` checks that the
  stimulus above warns.

Results
-------

Each new check fails on a bad input and passes on the RTL. Bad inputs were
made in scratch copies of the RTL or the cases, never in ``rtl/``.

================================  ==============================  ==================================
check                             bad input                       result on the bad input
================================  ==============================  ==================================
slot start cycle at the pins      realignment 32 cycles late      fails in every case with output
                                                                  (frame: starts in cycle 55470,
                                                                  expected 55438 to 55440)
swept burst word                  new data changed, expected      fails at segment 33
                                  file kept
swept burst word                  old data changed                fails at segment 2
bytes during and after reset      burst receiver reset without    fails in ``reset_sweep``, and
                                  its synchronizer                passes without the ``N`` events
pins during reset                 DAC reset value 0x0000          fails in all seven cases
pins during reset                 ``dac_clk`` reset to 1          fails in all seven cases
MISO while ``spi_cs_n`` is high   ``spi_miso`` forced to 1        fails in all seven cases
RUN race window                   conversion delay set to 0       ``test_model.py`` fails
================================  ==============================  ==================================

On the RTL, sign-off's ``bench`` check passed at both levels (12 of 12 and
10 of 10 items), its ``gatesim`` check at the chip (28 runs on each netlist
from three random starts and all ones), ``coverage`` and ``mutants`` at
the chip with the same three survivors as before, and the change's bench
on the patched sources. ``model/test_model.py`` passed all checks.
``output_msps`` of ``workload`` stays 65.003, since that case keeps its
stimulus and samples and only gains its ``T`` lines. ``reset_sweep`` grew
to 684,496 cycles and 184,213 samples.

Reset across the frame crossing
-------------------------------

A later read found that no reset was swept across the ``bst_frame``
crossing, although every transfer between clocks must see a reset in each
of its cycles. ``reset_sweep`` now adds 18 phases. Each one sends a
realignment to FN 1 TN 0, watches 4,800 cycles of that slot, and then sends
a second ``bst_frame`` pulse, placed so that the core takes it in cycle
f = pulse + 12, with a 200 ns ``rst_n`` falling at pulse + 1 to
pulse + 18 (f - 11 to f + 6). The next phase writes RUN and reads TB_NOW
only after a realignment that outlived the reset would have moved the time
base, so such a pulse reads FN 1 where 0 is due and moves the slot at the
DAC. The model reports all 18 pulses as racing ``rst_n`` and gives both
outcomes the same output, because the reset always comes first.
``reset_sweep`` grew from 684,496 to 817,025 cycles.

====================================  ===================  ===================
change in ``burst_rx.sv``             old ``reset_sweep``  new ``reset_sweep``
====================================  ===================  ===================
``frame_align`` out of the reset      passes               fails (TB_NOW)
``frame_seen`` out of the reset       passes               fails (TB_NOW)
``frame_toggle`` reset to 1           fails                fails
synchronizer reset tied high          passes               passes
====================================  ===================  ===================

The bench, the chip's gate-level runs and the change's bench passed on the
new case.

Not checked
-----------

- The MISO check fires on a pin-level fault only. No case raises
  ``spi_cs_n`` during a read's data bits, so a MISO register that
  ``spi_cs_n`` fails to clear would still pass.
- Each segment still ends 128 samples before a reset, so the output's
  response in the cycles before a mid-traffic reset is not compared.
- ``spi_cs_n`` alone cuts a transfer only once.
- A reset left out of the two flops of the ``bst_frame`` synchronizer
  escapes every case, since the core clock reloads them with the held
  toggle within two cycles of the 200 ns reset, so nothing at the pins
  shows it.
- The bench relies on the RTL's latency of 45 cycles from the model's row
  to the pins (``BenchTiming.dac_latency``), so a change of pipeline depth
  needs that one number changed.
- STATUS.BUSY is never read at 1 by a case.
