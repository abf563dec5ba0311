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

STATUS.BUSY, cut transfers and the output before a reset
--------------------------------------------------------

Four of the gaps listed under "Not checked" are closed. Each new check
failed on a bad input in a scratch copy of the RTL, never in ``rtl/``,
and passes on the RTL.

The model now predicts STATUS.BUSY from the cycles that
``doc/interface.rst`` gives under "STATUS.BUSY covers two steps". It
counts a read in the cycle in which the register file takes it, three
cycles before the model's own read cycle, places each strobe where the
last realignment's shift puts it, and takes the length of a run from the
engine's steps for each carrier. A read within three cycles of a change
of BUSY is reported as a race, and the generator refuses it. On the RTL
the predicted edges matched the simulated ones to the cycle: the
conversion from S + 1 to S + 23, and runs of 8, 24, 81 and 184 cycles.
``reset_traffic`` reads STATUS 13 cycles after a strobe that takes no
load, in a run of 24 cycles, 12 cycles after a strobe that takes a load,
in its conversion, and 60 cycles after another, in the run after the
conversion. A second read after each run must give 0.
``model/test_model.py`` checks a loading strobe, a run with RUN at 0 and a
run of one hopping carrier, with the races at their edges.

A segment before a reset now ends with the last sample that the DAC takes
in the cycle in which ``rst_n`` falls, at the segment's latest timing
(``Case.shown_before_reset`` in ``tests/gen_cases.py``), in place of 256
samples before the reset. The rule is exact: with one sample more in each
segment before a reset, ``reset_traffic`` fails at its first reset
(``rst_n asserted in segment 0 after 2843 of 2844 samples``).

``spi_access`` cuts transfers with ``spi_cs_n`` alone in write address
bit 9, write data bits 30 and 55, GAIN data bit 55, read address bit 7,
read turnaround bit 20 and read data bits 24, 40 and 55, and reads a word
after each cut. The cut reads are of words of all ones, so ``spi_miso`` is
high when ``spi_cs_n`` rises. A probe in a scratch bench found the bit
counter at the planned bit in all nine cuts. The generator now starts the
transfer after a cut one slot after the cut transfer, as the bench does.
Before, a stimulus with several cuts named cycles that the bench could not
keep, so a later cut landed at bit 0 of the next transfer.

=========================  ==============================================  ===============  ==========================================
check                      bad input                                       old cases        new cases
=========================  ==============================================  ===============  ==========================================
BUSY read at 1             BUSY stuck at 0                                 pass             ``reset_traffic`` fails at all three reads
BUSY in a conversion       BUSY without the time base's conversion         pass             ``reset_traffic`` fails (line 161)
BUSY in a run              BUSY without the engine's busy flag             pass             ``reset_traffic`` fails (lines 151, 174)
BUSY read at 0             BUSY stuck at 1                                 ``spi_access``   ``reset_traffic`` fails as well (lines
                                                                           fails            152, 162, 175)
output up to a reset       DAC I bit 0 inverted in nonzero samples at      pass             ``reset_traffic`` fails (segment 0,
                           slot cycles 5,700 to 5,899                                       sample 2697)
``spi_miso`` at a cut      ``spi_miso`` reset by ``rst_n`` only            pass             ``spi_access`` fails (``spi_miso`` 1 with
                                                                                            ``spi_cs_n`` high)
cut write                  write taken when ``spi_cs_n`` rises in its      pass             ``spi_access`` fails (0x1201, 0x1202 and
                           data bits, with the bits received                                GAIN keep the partial word)
cut transfer               bit counter not cleared by ``spi_cs_n``         fails            fails
=========================  ==============================================  ===============  ==========================================

=================  =============  ============  ==============  =============
case               cycles before  cycles after  samples before  samples after
=================  =============  ============  ==============  =============
``spi_access``     44,981         53,255        0               0
``reset_traffic``  48,422         48,638        7,737           8,538
``reset_sweep``    817,025        817,025       184,213         236,451
=================  =============  ============  ==============  =============

On the RTL, sign-off's ``bench`` check passed at both levels (12 of 12
and 10 of 10 items), its ``gatesim`` check at the chip (56 runs on the
synthesized and the final netlist from three random starts and all ones),
``coverage`` (6 of 6) and ``mutants`` with 27 of 30 caught, one proved
equivalent, and 20 of 20 in control logic. The three survivors are the
ones listed in ``tests/cases/README.rst`` (``hop_engine.sv`` line 145, ``burst_reader.sv``
line 67, ``burst_rx.sv`` line 92). ``model/test_model.py`` passed, and so
did the change's model checks and its bench at both levels (13 of 13 and
11 of 11) on the patched sources, after ``eco/01_tables_model.patch`` and
``eco/03_bench.patch`` were written again for the new line numbers.

Output up to the end of a run
-----------------------------

The expected files stopped 256 model rows short of the end of each run, so
the last 256 samples that the pins show before the bench stops were never
compared. The end of a run now follows the rule that already holds before a
reset. A row is compared when the DAC takes it, at the latest timing of its
segment, in or before the last cycle that the bench samples
(``Case.shown_before_end`` in ``tests/gen_cases.py``). The bench steps 0.3
of a cycle into the cycle of the ``E`` line, waits for its SPI transfer,
burst word or ``bst_frame`` pulse in progress, and then ends the run. The
model replays that wait from the bench's own edges (``sampled_end``), so the
last sampled cycle is the ``E`` cycle unless the host is still busy there.
``tail_margin`` is gone from the model and the generator.

After a ``bst_frame`` crossing the chip's rows may reach the pins 0 or 2
cycles late, and one row before a reset or the end can then be on the pins
at the earlier timing only. Such rows used to be left out (13 in the cases,
10 of them before resets). They now follow a new ``D`` line in the expected
file, and the bench compares them when the segment started in the first of
its ``T`` cycles and drops them otherwise. On the RTL all 13 segments start
at the earlier timing, so every sample that the pins show before a reset or
the end of a run is compared. The later timing was run on a scratch copy of
the RTL whose frame synchronizer takes one cycle more.

``model/test_model.py`` checks the rule with its own arithmetic: before a
reset, at the end of a run, at the later timing of a realigned segment, and
for an ``E`` line that comes in the middle of an SPI transfer (last sampled
cycle 1367 for a write started in cycle 1000). Scratch copies of the model
with a wrong rule fail those checks: one row more, one row fewer, the
earlier timing, the old 256-row margin, and no wait for the host.

==========================  ==========================================  ==============  ====================================
check                       bad input                                   old cases       new cases
==========================  ==========================================  ==============  ====================================
output up to the end        DAC I bit 0 inverted in nonzero samples     ``workload``    ``workload`` fails (segment 0,
                            from core cycle 413,200 of ``workload``,    passes          sample 189703, cycle 413204)
                            the last 138 samples before the end
end of the run is exact     one sample more at the end of each run      not run         ``workload``, ``hopping``, ``frame``,
                                                                                        ``ramp_cut`` and ``reset_sweep`` fail
                                                                                        (``run ended in segment 12 after 1848
                                                                                        of 1849 samples`` in ``hopping``)
samples after ``D`` at the  frame synchronizer one cycle slower         not run         all seven pass, 13 segments drop their
later timing                                                                            ``D`` sample, and one sample more at
                                                                                        the end fails the same five cases
reset rule with ``D``       one sample more before each reset, on the   not run         ``reset_traffic`` and ``reset_sweep``
                            RTL and on the slower synchronizer                          fail at the first reset after output
end rule in the model       five wrong rules in ``write_exp`` and       not run         ``test_model.py`` fails each
                            ``sampled_end``
==========================  ==========================================  ==============  ====================================

``spi_access`` and ``reset_traffic`` end in a phase without output and
pass with one sample more, because there is none to add.

=================  =======  ==============  =============
case               cycles   samples before  samples after
=================  =======  ==============  =============
``workload``       413,479  189,609         189,841
``hopping``        72,979   11,741          11,972
``frame``          137,227  40,509          40,740
``ramp_cut``       116,897  37,305          37,537
``spi_access``     53,255   0               0
``reset_traffic``  48,638   8,538           8,539
``reset_sweep``    817,025  236,451         236,691
=================  =======  ==============  =============

The stimulus files are unchanged. ``FIGURE output_msps`` of ``workload``
is 65.0026 before and after, since the samples at both ends of the range
grow together. On the RTL, sign-off's ``bench`` check passed at the chip
(12 of 12 items), its ``gatesim`` check at the chip (14 of 14 items, 56
runs on the synthesized and the final netlist from three random starts and
all ones), ``coverage`` (6 of 6) and ``mutants`` at the chip, with 27 of
30 caught, one proved equivalent, 20 of 20 in control logic and the same
three survivors as before (``hop_engine.sv`` line 145, ``burst_reader.sv``
line 67, ``burst_rx.sv`` line 92). ``model/test_model.py`` passed all 121
checks. ``eco/01_tables_model.patch``
and ``eco/03_bench.patch`` were written again for the new line numbers,
with the same change. The change's model checks passed (145 checks), and
its bench passed at both levels on the patched sources (11 of 11 and 13 of
13 items).

Overflow and a stopped core clock
---------------------------------

Two cases stop ``core_clk`` with ``K`` lines and send burst words during the
stop with ``Q`` lines. ``overflow`` stops the clock twice while ten words
arrive each time. The FIFO keeps eight and drops two, and the realigned slot
sends every kept and every dropped address, so a word that is lost, or
written where it should be dropped, shows at the DAC pins. STATUS.OVERFLOW
is read after each stop and cleared, the second time by a write of 1 that
reaches the register file in cycle R + 2 together with the overflow report.
``stop_reset`` pulses ``rst_n`` inside a stop, reads STATUS.BUSY at 1 in the
hop engine's run after a realignment, and ends its run in the data bits of a
read, so the bench has to wait for that read at the ``E`` line.

Each bad input was made in scratch copies of the RTL, the cases and the
bench at commit 0c16d3f, never in ``rtl/``, and built and run with the
sign-off's own Verilator command lines. On the unchanged copies all nine
cases pass. Stimulus line numbers below are those of the case files.

=========================  ==============================================  ==========================================
check                      bad input                                       result
=========================  ==============================================  ==========================================
word into a full FIFO      ``push = word_done``, so a full FIFO is         ``overflow`` fails (segment 0, sample
                           written                                         6236), the other eight pass
FIFO full at eight words   full seen one word late, so the ninth word      ``overflow`` fails (segment 0, sample
                           is kept                                         12707)
OVERFLOW set by a drop     overflow input of ``reg_file`` tied to 0        ``overflow`` fails at its read after the
                                                                           first stop (line 161, 0 for 1)
set wins over a clear      ``reg_file`` takes the clear before the set     ``overflow`` fails at its read after the
                                                                           second stop (line 177, 0 for 1)
any number of drops        ``burst_rx.sv`` of release 1.1, which loses     ``overflow`` fails (line 161, 0 for 1)
                           an even number of drops
held entry                 ``held_load`` tied to 0                         ``workload``, ``hopping``, ``ramp_cut``
                                                                           and ``overflow`` fail (``workload`` at
                                                                           segment 0, sample 3826)
held entry                 ``held_valid`` stuck at 1 in ``held_load``      ``overflow`` fails (segment 0, sample
                           (``burst_ram.sv`` line 59)                      15589), the other eight pass
frame synchronizer reset   ``u_frame_sync`` reset tied high                all nine pass
wait for a read at ``E``   bench ends at the ``E`` cycle without waiting   ``stop_reset`` fails (``run ended in
                           for the host                                    segment 1 after 945 of 1029 samples``),
                                                                           the other eight pass
read compared after ``E``  last read of ``stop_reset`` expects 2 where     fails in cycle 4918, 167 cycles after the
                           TB_NOW gives 1                                  ``E`` cycle (line 179)
BUSY after a realignment   BUSY stuck at 0                                 ``stop_reset`` fails (line 173), and
                                                                           ``reset_traffic`` (line 151)
BUSY after a realignment   BUSY without the engine's busy flag             ``stop_reset`` fails (line 173), and
                                                                           ``reset_traffic`` (line 151)
``K`` and ``Q`` lines      12 malformed or mistimed stimuli                each fails with its own message
=========================  ==============================================  ==========================================

With the acknowledge left out of the new receiver, so that the toggle flips
at every drop, every case gives the same result as with release 1.1, because
the logic is then that of release 1.1 with one unused synchronizer. The
bench without the wait checks 3 of the 4 reads of ``stop_reset`` and stops
before the wrong value is read, so only the waiting bench reports it.

The malformed stimuli are refused as the bench reads them (``a K line takes
a cycle and periods, and may add the reset's start and length``): one
number, a stop of 0 periods, a reset of 0 ns, three or five numbers, a
fraction and a letter. A ``Q`` line with four fields is refused in the same
way. The mistimed ones fail in the run. A stop too short for its ten words
gives ``burst word of line 9 ends while core_clk runs``, words without a
stop give the same for line 3, a reset that ends less than 100 ns before the
restart gives ``rst_n rises less than 100 ns before core_clk runs again``,
and a stop named for the cycle of the read on the line before it gives
``core_clk stop for cycle 40 taken in cycle 41``.

At the chip, sign-off's ``coverage`` check on the nine cases reaches four
lines and two branches that no case reached before, all in ``overflow``:
the toggle of a dropped word's report in ``rtl/top/burst_rx.sv`` (lines 127
and 128, and the taken arm of ``if (overflow_report)``) and the set of the
sticky bit in ``rtl/top/reg_file.sv`` (lines 95 and 96, and the arm of
``if (overflow)``). Lines rise from 1,835 to 1,839 of 1,840 (99.9%) and
branches from 996 to 998 of 1,055 (94.6%). The one line left is
``rtl/top/rn_rom.sv`` line 125, the ROM's default entry.

The partition's bench is the chip bench with the mutants in ``u_mod0``. A
sign-off run of its bench and mutants with ``overflow`` and ``stop_reset``
added (in a scratch copy of ``designs/modulator.json``) caught 26 of 30
and 19 of 20 and left the same five survivors as its seven cases, so the
new stimulus reaches none of them and the partition's bench keeps its
seven cases.

The reset of the ``bst_frame`` synchronizer still escapes, for a reason that
no stimulus can change. In ``stop_reset`` both flops of the synchronizer
hold 1 when ``rst_n`` falls inside the stop, while ``frame_toggle`` resets
to 0. The core's reset synchronizer keeps ``frame_seen`` and
``frame_align`` in reset through the first two ``core_clk`` edges after the
stop, and those two edges load the synchronizer with the reset toggle, so no
``frame_align`` pulse follows. A probe in a scratch bench showed this in
``stop_reset``. In ``reset_sweep`` 11 resets find the synchronizer at 1,
and there ``core_clk`` runs through the 200 ns reset and reloads it before
the release.

Not checked
-----------

- BUSY is not read in the one cycle at 0 between a conversion and its
  run, within three cycles of any edge, or where a realignment drops a
  conversion.
- The model takes the length of a run from the engine's steps in the RTL
  (``ENGINE_*_STEPS``), so a change of the engine's timing needs those
  numbers changed, like ``BenchTiming.dac_latency``.
- No bad input fails the write cut in address bit 9 or the read cuts in
  bits 7 and 20. A write taken on a cut before bit 16 can only repeat the
  previous request, which passed. The MISO shift register and the read
  flag are loaded again in every transfer (at bits 23 and 15), and the
  cases passed with either of them left out of the ``spi_cs_n`` reset.
- A reset left out of the two flops of the ``bst_frame`` synchronizer
  escapes every case. The core's reset synchronizer holds ``frame_seen``
  in reset through the two ``core_clk`` edges that load the synchronizer
  with the reset toggle, also after a reset inside a stop, so nothing at
  the pins can show it.
- The bench relies on the RTL's latency of 45 cycles from the model's row
  to the pins (``BenchTiming.dac_latency``).
- The MISO check at the pins covers ``spi_miso`` while ``spi_cs_n`` is
  high. A MISO register that ``spi_cs_n`` fails to clear is loaded again
  before its next read data bit, so it shows at no checked pin.
- ``stop_reset`` ends in the data bits of a read, so the bench's wait for
  an SPI transfer at the ``E`` line is run. No case ends in a burst word or
  a ``bst_frame`` pulse. Those two waits are modelled from the bench's
  ``bst_clk`` edges and have not been run.
- STATUS.OVERFLOW is set only by drops while ``core_clk`` is stopped. No
  case runs ``core_clk`` slowly enough for the FIFO to fill while it runs,
  so the set at the fourth or fifth ``core_clk`` edge after a drop is not
  checked.
- The model's own ``write_exp`` writes no ``D`` lines and stops at the
  later timing. Only ``tests/gen_cases.py`` writes the cases.

Output format register (revision A1)
====================================

The case ``dac_format`` drives OUTFMT at 0x08. Carrier 3 sends FN 1 TN 0
after each of two realignments. The first phase sets FORMAT in mid-traffic
and ends in an ``rst_n`` pulse with FORMAT at 1. The second reads OUTFMT
in the first allowed cycle after the reset, sets FORMAT while CTRL.RUN is
0, so that the pins show 0x0000, starts the slot in two's complement and
clears FORMAT in mid-traffic. Every FORMAT write is placed so that the
register file takes it in a cycle with ``phase`` at 1, where the crossing's
extra cycle moves no sample. The case has 25,144 cycles and 3,153 samples.

Revision A0 ignores the writes and reads 0x08 as 0, and its expected file
is the stored one. Revision A1 writes its own in ``build/a1/src``. The
nine older cases come out byte-identical in both, and identical to those of
the ramp-table change in the A1 copy.

A first A1 run failed at the format changes. The model placed each row at
its model cycle, but after a realignment the chip sends the row 4 or 6
cycles later (the segment's ``T`` shift), so FORMAT reached the pins 2 and 3
samples before the model's change::

    [17372] error: segment 0 sample 762: dac_i fe7a dac_q fcc0, expected 7e7a 7cc0
    [4510] error: segment 1 sample 761: dac_i 7ed1 dac_q 7c9f, expected fed1 fc9f

The model now applies FORMAT in the chip's cycles, at the segment's earlier
timing, and marks each change with an ``F`` line. The bench expects the
sample before the line in the new format where a segment starts at its
later ``T`` cycle. While it waits for a segment it takes the zero code of
the FORMAT that the host wrote, and both zero codes from SCLK edge 55 of the
write until 8 cycles later.

Each new check failed on a bad input in a scratch copy and passes on the
sources of its revision. The RTL copies are the A1 copy with one change,
and the last row of the RTL group is the frozen RTL with the A1 RTL patch
alone, run against the stored A0 files.

====================================  ======================================  ============================================
check                                 bad input                               result on the bad input
====================================  ======================================  ============================================
samples in the new format             ``dac_format`` left out of the MSB      ``dac_format`` fails from segment 0 sample
                                      (FORMAT never takes effect)             762 (42 errors)
first sample of each format           FORMAT through a register loaded on     fails at segment 0 sample 762 and segment 1
                                      ``phase``, one sample late              sample 761
I and Q in one format                 Q's output stage fed through that       fails at segment 0 sample 762
                                      register                                (``fe7a 7cc0``, expected ``fe7a fcc0``)
FORMAT reset                          ``dac_format`` left out of the reset    segment 1 starts in cycle 4, expected 2988
                                                                              to 2990, with 0x0000 on both buses
read-back of 0x08                     FORMAT read back in bit 1               both reads of 1 give 0x00000002
revision A0 ignores 0x08              the A1 RTL patch on the frozen RTL      fails from segment 0 sample 762 against the
                                                                              A0 expected file
zero code with FORMAT at 1            bench zero fixed at 0x8000              segment 1 starts in cycle 794, where RUN is 0
                                                                              and FORMAT has reached the pins
late segment start                    ``T 15846 15848`` in a copy of the      fails at segment 0 sample 761, the sample
                                      A1 expected file                        before the ``F`` line
model: register file cycle            ``write_register_lead`` 9, not 10       3 checks fail: the write with H = 464 is
                                                                              reported as a race, and the one with H = 465
                                                                              is not and lands in cycle 470
model: FORMAT reset                   reset leaves FORMAT of the pins         "rst_n clears FORMAT" fails
model: race at phase 0                warning left out                        "H = 465 ... reported as a race" fails
model: read-back                      FORMAT keeps bits [1:0]                 "OUTFMT reads 0 after reset..." fails
model: I and Q                        format applied to I alone               7 checks fail
model: ``F`` line                     no ``F`` line written                   "one F line ..." fails
model: zero rows                      ``write_exp`` zero taken from 0x8000    "zero output in two's complement writes no
                                                                              sample" fails
model: A0 ignores 0x08                the A1 model given as FROZEN_MODEL      both revision A0 checks fail
====================================  ======================================  ============================================

Sign-off ran from the worktree root, each run with its own out folder under
the build. A1 ran on a scratch copy of ``signoff/harz_tsp_eco.toml`` whose
design is ``build/a1/designs/harz_tsp.json``.

=================================  ==============================  ======================================
configuration                      checks                          result
=================================  ==============================  ======================================
``signoff/harz_tsp.toml`` (A0)     bench                           15 of 15, 10 runs, 25 s
A1 scratch configuration           bench                           16 of 16, 11 runs, 25 s
A1 scratch configuration           bench, coverage, mutants        lines 99.95% (1,883 of 1,884), branches
                                                                   94.78% (1,034 of 1,091), mutants 27 of
                                                                   30 and 19 of 20, 7 min 48 s
=================================  ==============================  ======================================

The bench runs of A1 take 38.5 s together (``dac_format`` 0.6 s,
``reset_sweep`` 13.3 s, ``ramp_change`` 7.3 s, ``workload`` 6.7 s), and those
of A0 31.4 s. The mutant draw of A1 leaves the four survivors listed in
``tests/cases/README.rst`` (hop engine line 146, burst reader line 67, ramp
shaper line 88 and, in the control draw, ``ctx_regs`` line 38). No mutant of
the draw lies in the new logic, and coverage reaches every new line and
branch.

Not checked
-----------

- No simulation starts a segment at its later ``T`` cycle, so the bench's
  handling of an ``F`` line there has run only on the edited expected file
  above, where it fails as it should.
- The zero-code window of 8 cycles after SCLK edge 55 is not exercised at
  its end by a bad input.
- A FORMAT write in a cycle with ``phase`` at 0 is refused by the model, so
  no case runs one.
- A write to 0x08 that ``spi_cs_n`` cuts after SCLK edge 55 is not in the
  case. The bench follows FORMAT from that edge, as the chip does.
