==================
Harz-TSP interface
==================

Harz-TSP sits in an 80-pad QFN with the pinout of the previous part, 20 pads a
side. The host writes burst bits on the burst port and configures the chip
through SPI, and the chip drives a dual 16-bit DAC. Inside, the chip top
``harz_tsp`` talks to four placements of the partition ``modulator`` through
the ports given at the end of this page. Core cycles are at 130 MHz
(7.692 ns). Resets and the waits after them are given in the section
"Resets" of ``doc/plan.rst``.


Pads
====

Positions count from the left on the bottom and top sides and from the bottom
on the left and right sides, so position 1 of the bottom and left sides lies
at the lower-left corner. Signal pads use sg13g2_IOPadIn (inputs) and
sg13g2_IOPadOut16mA (outputs), and the supply pads sg13g2_IOPadVdd,
sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, each behind a
wrapper in ``rtl/top/``. The supply pads have no port in the RTL. There are
six core supply pairs (``vdd``, ``vss``) and five I/O supply pairs
(``iovdd``, ``iovss``).

==========  ================  ================  ================  ================
position    bottom            right             left              top
==========  ================  ================  ================  ================
1           ``core_clk``      ``dac_i[15]``     ``vdd``           ``vdd``
2           ``dac_q[15]``     ``dac_i[14]``     ``vss``           ``vss``
3           ``dac_q[14]``     ``dac_i[13]``     ``iovdd``         ``iovdd``
4           ``dac_q[13]``     ``dac_i[12]``     ``iovss``         ``iovss``
5           ``dac_q[12]``     ``dac_i[11]``     ``rst_n``         ``spi_sclk``
6           ``dac_q[11]``     ``dac_i[10]``     ``bst_clk``       ``spi_cs_n``
7           ``dac_q[10]``     ``dac_i[9]``      ``bst_valid``     ``spi_mosi``
8           ``dac_q[9]``      ``dac_i[8]``      ``bst_frame``     ``spi_miso``
9           ``dac_q[8]``      ``vdd``           ``bst_data[7]``   ``test_mode``
10          ``iovdd``         ``vss``           ``bst_data[6]``   ``scan_en``
11          ``dac_clk``       ``iovdd``         ``bst_data[5]``   ``scan_in[2]``
12          ``iovss``         ``iovss``         ``bst_data[4]``   ``scan_in[1]``
13          ``dac_q[7]``      ``dac_i[7]``      ``bst_data[3]``   ``scan_in[0]``
14          ``dac_q[6]``      ``dac_i[6]``      ``bst_data[2]``   ``scan_out[2]``
15          ``dac_q[5]``      ``dac_i[5]``      ``bst_data[1]``   ``scan_out[1]``
16          ``dac_q[4]``      ``dac_i[4]``      ``bst_data[0]``   ``scan_out[0]``
17          ``dac_q[3]``      ``dac_i[3]``      ``vdd``           ``vdd``
18          ``dac_q[2]``      ``dac_i[2]``      ``vss``           ``vss``
19          ``dac_q[1]``      ``dac_i[1]``      ``vdd``           ``iovdd``
20          ``dac_q[0]``      ``dac_i[0]``      ``vss``           ``iovss``
==========  ================  ================  ================  ================

The signal pads are grouped in the middle of their sides, where the floorplan
in ``doc/plan.rst`` places them.


Chip ports
==========

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 20 44

   * - port
     - dir
     - width
     - timed by
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 130 MHz (20 MHz in shift mode)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, active low
   * - ``bst_clk``
     - in
     - 1
     -
     - burst port clock, 26 MHz, asynchronous to ``core_clk``
   * - ``bst_valid``
     - in
     - 1
     - ``bst_clk`` rising
     - byte on ``bst_data`` is valid
   * - ``bst_data[7:0]``
     - in
     - 8
     - ``bst_clk`` rising
     - burst byte
   * - ``bst_frame``
     - in
     - 1
     - ``bst_clk`` rising
     - start of a TDMA frame, one-cycle pulse
   * - ``spi_sclk``
     - in
     - 1
     -
     - SPI clock, up to 20 MHz, runs only during a transfer
   * - ``spi_cs_n``
     - in
     - 1
     - asynchronous
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk`` rising
     - SPI data from the host
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk`` falling
     - SPI data to the host, 0 outside read data
   * - ``dac_clk``
     - out
     - 1
     - ``core_clk`` / 2
     - DAC clock, 65 MHz, the DAC captures on its rising edge
   * - ``dac_i[15:0]``
     - out
     - 16
     - ``core_clk``
     - I code, offset binary or two's complement (OUTFMT)
   * - ``dac_q[15:0]``
     - out
     - 16
     - ``core_clk``
     - Q code, in the format of ``dac_i``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 1 to shift, 0 to capture and in functional operation
   * - ``scan_in[2:0]``
     - in
     - 3
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[2:0]``
     - out
     - 3
     - ``core_clk``
     - scan chain outputs


Burst port
==========

A burst word is four consecutive bytes sampled with ``bst_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - content
   * - B0
     - [7:5] carrier (0 to 7), [4] frame parity, [3] reserved, [2:0] timeslot
   * - B1
     - [7:5] reserved, [4:0] word (0 to 31)
   * - B2
     - data[15:8]
   * - B3
     - data[7:0]

The receiver counts valid bytes modulo 4 and resets the count whenever
``bst_valid`` is sampled low, so a word cut short is dropped. Words may follow
each other with ``bst_valid`` held high. Reserved bits are ignored, and you
should send them as 0. The word is written to the burst SRAM of partition
carrier / 2, lane carrier % 2, at address {parity, timeslot, word}. Bit 15 of
word 0 is the first bit of the burst.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - parameter
     - value
   * - ``bst_clk`` frequency
     - 26 MHz (38.46 ns) at most, each phase at least 19.2 ns. Slower and
       uneven periods are allowed, and the clock may stop in either level
       once the edge after the one that samples the last byte or
       ``bst_frame`` pulse has passed.
   * - ``bst_valid``, ``bst_data``, ``bst_frame`` valid at the pins
     - from 8 ns before to 4 ns after each rising ``bst_clk`` edge
   * - ``bst_frame`` pulse
     - high for one ``bst_clk`` cycle, low for at least one cycle between
       pulses, independent of ``bst_valid``
   * - word in the burst SRAM
     - not before the cycle that starts at the sixth rising ``core_clk``
       edge after the ``bst_clk`` edge that writes it into the FIFO (the
       seventh if the synchronizer's first register misses it), and at most
       16 core cycles after the ``bst_clk`` edge that samples B3
   * - words of a slot
     - in the burst SRAM before the slot's ``ctx_load``, unchanged until the
       next ``ctx_load``

The FIFO to the core holds 8 words. A word is written into it at the
``bst_clk`` edge after the one that samples B3. The core takes each word at
most four core cycles (30.8 ns) after it is written, one word a cycle, and
the write side sees it gone at most three ``bst_clk`` edges (115.4 ns) after
the write. The next word needs four ``bst_clk`` periods (153.8 ns, 20 core
cycles) on the port, so within the port timing the FIFO never holds more than
one word.

A word that finds the FIFO full is dropped and sets STATUS.OVERFLOW. No host
within the port timing can set the bit. The FIFO fills only if the write side
still counts a word when eight more have arrived, 32 ``bst_clk`` periods after
it. With ``core_clk`` at 130 MHz that takes ``bst_clk`` above about 940 MHz,
and with ``bst_clk`` at 26 MHz it takes ``core_clk`` below about 3.6 MHz, or
stopped, while bytes arrive.

Overflow
--------

``core_clk`` may stop, low, while the host keeps sending burst words. The
write side counts a word from its write into the FIFO until it sees the core
take it, and a word that finds eight counted words is dropped. With the FIFO
empty when the clock stops, the first eight words written during the stop are
kept and every later one is dropped, in any number. The FIFO stays full until
the clock runs again, so a word is dropped even if others were dropped before
it. With ``core_clk`` running below the rate above, the same rule decides:
the core takes a word at most four of its cycles after the word's write, and
the write side stops counting it at most three ``bst_clk`` edges after the
take, so a word is dropped whenever eight words arrive within that time.

Cycles below count from the rising ``core_clk`` edge that ends the stop,
which starts cycle R. The core sees the kept words in cycle R + 1 and takes
them one a cycle from there, in the order of arrival. Kept word k (k = 0 to
7) is in its burst SRAM from cycle R + 5 + k, so a read that reaches the SRAM
in that cycle or later returns it. All eight are there by cycle R + 12, and a
slot that reads their addresses after that sends the new data. The
address of a dropped word keeps what was written there before. A word that
arrives once the write side has seen words taken is kept again. The write
side sees a take at most three ``bst_clk`` edges after it.

Each dropped word reports the overflow to the core, which sets STATUS.OVERFLOW
(see `Registers`_). The report crosses on a toggle, and the core's copy comes
back as its acknowledge. A word dropped while an earlier report has not come
back is part of that report, so that the bit sets for any number of drops.
After a stop the bit reads 1 from cycle R + 3, counted in the cycle in which a
read reaches the register file. With ``core_clk`` running, a drop sets the
bit at the fourth rising ``core_clk`` edge after the ``bst_clk`` edge that
drops the word, or at the fifth if the synchronizer's first register misses
the change. The bit stays 1 until the host writes 1 to it, and an overflow in
the cycle of that write keeps it 1 (see `Requests that meet`_).

An SPI transfer and a ``bst_frame`` pulse need a running ``core_clk``. Start
no transfer while the clock is stopped, and send no ``bst_frame`` pulse
during the stop or in the 8 ``bst_clk`` periods before it. A write may end
while the clock is stopped, with its last SCLK edge at least 100 ns before
the restart. A write that is under way when the clock stops must end so. It
then reaches the register file in cycle R + 2 (H under
`Requests that meet`_), the cycle in which the report of words dropped
during the stop arrives. A write of 1 to STATUS.OVERFLOW there meets the
overflow, and the bit stays 1. A read must end before the stop. ``rst_n`` may fall
and rise while ``core_clk`` is stopped. Every register takes its reset value
when ``rst_n`` falls. The first rising ``core_clk`` edge after the stop then
starts cycle 0, and the chip leaves reset as described under `Slot timing at
the DAC pins`_.


SPI
===

A transfer is exactly 56 SCLK cycles with ``spi_cs_n`` low, in mode 0 (SCLK
idles low), MSB first. Bit k of the transfer is sampled on rising SCLK edge k,
counting the first edge as 0, and the MISO value for bit k is launched on the
falling edge before it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - MOSI
     - MISO
   * - 0
     - 1 for a read, 0 for a write
     - 0
   * - 1 to 15
     - word address A[14:0], A[14] first
     - 0
   * - 16 to 23
     - turnaround, ignored
     - 0
   * - 24 to 55
     - write data D[31:0], D[31] first, ignored for a read
     - read data D[31:0], D[31] first, 0 for a write

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - parameter
     - value
   * - SCLK frequency
     - up to 20 MHz
   * - MOSI valid at the pins
     - from 10 ns before to 10 ns after each rising SCLK edge
   * - MISO
     - launched on the falling SCLK edge, valid at the pin at most 20 ns
       after it
   * - ``spi_cs_n`` falling to the first rising SCLK edge
     - at least 25 ns
   * - last rising SCLK edge to ``spi_cs_n`` rising
     - at least 25 ns, with SCLK low
   * - ``spi_cs_n`` high between transfers
     - at least 200 ns
   * - write done in the core, register or SRAM
     - at most 8 core cycles after ``spi_cs_n`` rises

A read is carried out in the core once the address is complete, and its data
is returned in bits 24 to 55. A write is carried out only after all 56
bits. A transfer that ``spi_cs_n`` ends early writes nothing. Because
``spi_cs_n`` stays high for at least 26 core cycles, every transfer sees the
effect of the one before it. Reads have no side effects.

Address map
-----------

================  ============================================================
address           content
================  ============================================================
0x0000 - 0x00FF   registers
0x1000 - 0x13FF   hop lists, 0x1000 + 64 L + i for list L, index i
0x2000 - 0x207F   context entries, 0x2000 + 2e for bits [31:0] of entry e,
                  0x2001 + 2e for bits [63:32]
other             writes are ignored, reads return 0
================  ============================================================


Registers
=========

Unused register bits read 0, and unused addresses up to 0x00FF read 0 and
ignore writes.

The chip is shipped in two revisions. Revision A0 has the frozen partition,
so every burst ramps up with the table of its own modulation. Revision A1 is
a metal-only change of the A0 top over the changed partition, which ramps as
given under `Ramp after a modulation change`_. A1 adds OUTFMT and changes
nothing else in the register map. In A0 the address 0x08 is unused, so it
reads 0 and ignores writes, and the DAC codes are always in offset binary.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 8 12 48

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ID
     - [31:0]
     - RO
     - 0x48545350
     - chip identity ("HTSP")
   * - 0x01
     - CTRL
     - [0] TB_LOAD
     - W1S
     - 0
     - Writing 1 requests a time base load, and the bit reads 1 until a
       strobe takes it. Writing 0 has no effect.
   * -
     -
     - [1] RUN
     - RW
     - 0
     - Enables the hop engine. While RUN is 0 every engine run writes an
       all-zero context for each carrier and reads neither SRAM. Each CTRL
       write sets RUN to its bit 1, and the engine samples it when a run
       starts. Set it only after the context entries and hop-list words
       are written (see `Context entries`_).
   * - 0x02
     - TB_FN
     - [21:0]
     - RW
     - 0
     - frame number to load, below 2,715,648
   * - 0x03
     - TB_TN
     - [2:0]
     - RW
     - 0
     - timeslot to load
   * - 0x04
     - TB_NOW
     - [21:0] FN, [24:22] TN
     - RO
     - 0
     - frame number and timeslot of the current slot
   * - 0x05
     - GAIN
     - [11:0]
     - RW
     - 128
     - output gain, o = (v GAIN + 512) >> 10
   * - 0x06
     - STATUS
     - [0] OVERFLOW
     - W1C
     - 0
     - a burst word was dropped at a full FIFO, sticky, cleared by writing 1.
       Only a host outside the burst port timing, or a stopped
       ``core_clk``, can set it (see `Overflow`_).
   * -
     -
     - [1] BUSY
     - RO
     - 0
     - the time base is converting a loaded frame number, or the hop engine
       is computing the next slot's contexts (cycles below)
   * - 0x08
     - OUTFMT
     - [0] FORMAT
     - RW
     - 0
     - DAC code format, 0 for offset binary and 1 for two's complement (see
       `Output format`_). Revision A1 only.

A load is taken by the first strobe at which TB_LOAD is pending, with TB_FN
and TB_TN as they are in that strobe's cycle, and sets the time of the slot
that starts at the strobe after it. The rule and its reasons are given in
``doc/plan.rst`` under "Time base load". The cycles in which a CTRL, TB_FN or
TB_TN write takes effect are given under `Requests that meet`_.

STATUS.BUSY covers two steps. A strobe that takes a load first converts the
loaded frame number in 23 cycles, and the hop engine then computes the
contexts of next. A run of the engine starts in cycle E, which is the strobe
cycle S for a strobe that takes no load, S + 23 for a strobe that takes a
load, and f for a realignment. Counted in the cycle in which a read reaches
the register file, BUSY reads 1 in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - BUSY is 1 in cycles
   * - strobe in S that takes no load
     - S + 2 to the end of the run
   * - strobe in S that takes a load
     - S + 1 to S + 23 during the conversion, and S + 25 to the end of the
       run. BUSY reads 0 in cycle S + 24.
   * - realignment in f
     - f + 2 to the end of the run. A run in progress restarts without a
       break in BUSY. A conversion in progress is dropped at f, and BUSY
       then reads 0 in cycle f + 1.

A run ends with the shadow write of carrier 7, and BUSY reads 0 from the
cycle before that write's ``ctx_valid`` pulse reaches the partition ports.
BUSY reads 1 in at least cycles E + 2 to E + 9, whatever RUN holds. With RUN
at 0 a run takes 8 cycles, so BUSY reads 0 again from cycle E + 10. With RUN
at 1 the run ends within K cycles of the strobe or realignment that starts
it, as bounded in ``doc/plan.rst``. Note that a 0 read in cycle
S + 24 does not mean that the run for a loaded time is over.


Hop lists
=========

The four ``hop_ram`` macros hold 16 lists of 64 frequency words of 32 bits.
A frequency word F sets the carrier's offset f = F x 65 MHz / 2^32 from the
DAC's centre, with values from 2^31 up giving negative offsets.

================  ========================  ===========================
SPI address       list L, index i           ``hop_ram`` macro, row
================  ========================  ===========================
0x1000 + A        L = A[9:6], i = A[5:0]    macro A[9:8], row A[7:0]
================  ========================  ===========================

The macro is L div 4, and the row is (L mod 4) x 64 + i. No reset clears the
lists.


Context entries
===============

``ctx_ram`` holds one 64-bit entry for each timeslot and carrier, e = 8 TN +
carrier (0 to 63). The host reads and writes each entry as two 32-bit words,
bits [31:0] at 0x2000 + 2e and bits [63:32] at 0x2001 + 2e. No reset clears
the entries.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - [5:0]
     - MAIO
     - mobile allocation index offset
   * - [11:6]
     - HSN
     - hopping sequence number, 0 for cyclic hopping
   * - [17:12]
     - NM1
     - number of list entries in use, less one (N = 1 to 64)
   * - [21:18]
     - LIST
     - hop list, 0 to 15
   * - [22]
     - HOP
     - 1 to hop, 0 to stay on entry MAIO mod N
   * - [23]
     - MOD
     - 0 for GMSK, 1 for 8PSK
   * - [24]
     - EN
     - 1 if the carrier sends in this timeslot
   * - [32:25]
     - POWER
     - gain P, 8 bits unsigned, 255 for full scale
   * - [63:33]
     - spare
     - stored and read back, not used

Note that POWER[7] lies in the upper word, so a power change may need both
words.

You must write all 64 entries before you set CTRL.RUN, with EN = 0 in the
entry of every carrier and timeslot that does not send. The hop engine reads
the hop-list word that an entry names only if its EN is 1, so you need to
write only the hop-list words of enabled entries. For an entry with EN = 0 it
sends the carrier an all-zero shadow context, whatever the other fields hold.


DAC output
==========

``dac_i`` and ``dac_q`` carry one I/Q pair every two core cycles (65 MS/s).
After reset the codes are in offset binary, the saturated sample with its
MSB inverted (0x8000 for 0). They change on the core clock edge at which
``dac_clk`` falls, and the DAC captures them on the next rising edge of
``dac_clk``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - parameter
     - value
   * - ``dac_clk``
     - 65 MHz (15.384 ns), low during reset
   * - data valid at the pins
     - from 3.0 ns before to 1.5 ns after each rising ``dac_clk`` edge
   * - load on every output pin
     - 10 pF
   * - output during reset
     - 0x8000 on both buses, in either format

Output format
-------------

In revision A1, OUTFMT.FORMAT selects the code format of both buses:

=======  ===================  ===========  ===========  ===========
FORMAT   code                 zero         +32767       -32768
=======  ===================  ===========  ===========  ===========
0        offset binary        0x8000       0xFFFF       0x0000
1        two's complement     0x0000       0x7FFF       0x8000
=======  ===================  ===========  ===========  ===========

The register sits ahead of the DAC output registers, which take it with the
MSB whenever they load. A write that reaches the register file in cycle H
(see `Requests that meet`_) holds the new FORMAT from cycle H + 1. The
output registers load at the end of every cycle with ``phase`` at 1, the
cycle that ends with the falling edge of ``dac_clk``. The first code in the
new format is loaded at the end of H + 1 if ``phase`` is 1 there, and at the
end of H + 2 otherwise, so the DAC captures it at the start of cycle H + 3 or
H + 4. Every earlier code is in the old format. One register feeds both
buses, so I and Q of one sample always share one format.

The pins place H only to within one cycle. Where the earlier choice of H is
a cycle with ``phase`` at 1, the later choice gives the same first sample.
Otherwise the new format starts with one of two adjacent samples.

FORMAT changes the code alone, never the sample value, the gain or the
saturation. While CTRL.RUN is 0 every lane outputs 0, so the buses show
0x8000 with FORMAT at 0 and 0x0000 with FORMAT at 1. ``rst_n`` clears
FORMAT, and ``spi_cs_n`` does not. While ``rst_n`` is low both buses show
0x8000 whatever FORMAT held, and the first code after the release is in
offset binary. A DAC set for two's complement reads 0x8000 as negative full
scale, so after every ``rst_n`` you must write OUTFMT before the DAC
converts, or keep the DAC asleep until then.

Slot timing at the DAC pins
---------------------------

The delay from a slot strobe to the DAC pins is fixed. If the strobe of a
slot falls in core cycle S, sample 0 of that slot appears on ``dac_i`` and
``dac_q`` at the falling ``dac_clk`` edge that starts cycle S + 48, and the
DAC captures it at the rising edge that starts cycle S + 49. Sample j
follows 2j cycles later. After reset, the first rising ``core_clk`` edge
after ``rst_n`` rises starts cycle 0 and the first strobe falls in cycle 1,
so sample 0 of the first slot is captured at the start of cycle 50. If
``rst_n`` rises close to a ``core_clk`` edge, the reset synchronizer can
take one cycle more.

A ``bst_frame`` pulse is sampled on a rising ``bst_clk`` edge, and the burst
receiver passes it on at the next rising ``bst_clk`` edge. The core sees it
in cycle f, which starts at the third rising ``core_clk`` edge after that
second ``bst_clk`` edge, or at the fourth if the synchronizer's first
register misses the change. The realigned slot's strobe falls in cycle
f + A, so its sample 0 is captured at the start of cycle f + A + 49. Because
A keeps every strobe on phase 0, the one cycle of doubt in f moves the slot
by 0 or 2 core cycles, which is at most one DAC sample. The testbench
checks the first sample of every slot at these cycles.

Ramp after a modulation change
------------------------------

Revision A1 has the ramp-table change (section "Ramp-table change" of
``doc/plan.rst``), and revision A0 does not. The change alters no pin, port or
register. It changes the DAC output in one case only: a burst whose carrier
sent a burst of the other modulation in the slot just before it. Such a
burst ramps up with RAMP_CHANGE, so its carrier adds 0 to the output for the
first 120 samples of the slot and then rises over the next 360. Its
ramp-down, and every ramp of other bursts, is the same as in revision A0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - what you see
     - samples that can differ, counted from the slot's first
   * - the carrier's own contribution
     - 0 to 479
   * - the codes on ``dac_i`` and ``dac_q``, after the inverse-sinc filter
     - 0 to 487

The slot before counts whatever its power, as long as its context has
EN = 1. A slot with EN = 0, or with CTRL.RUN at 0, ends the sequence, and so
does ``rst_n``. A time base load or a ``bst_frame`` realignment between the
two slots does not, because the slots still follow each other at the DAC.


Partition ports
===============

``modulator`` has one clock, ``clk``, which is ``core_clk``. Every input goes
straight to a flip-flop, and every output comes straight from one. The port
budgets are derived in ``doc/plan.rst`` under "Timing budget".

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low, asynchronous assertion
       and release synchronous to ``clk``
   * - ``bw_valid``
     - in
     - 1
     - burst word write, high for one cycle
   * - ``bw_carrier``
     - in
     - 1
     - lane of the write
   * - ``bw_addr``
     - in
     - 9
     - {frame parity, timeslot[2:0], word[4:0]}
   * - ``bw_data``
     - in
     - 16
     - burst word
   * - ``ctx_valid``
     - in
     - 1
     - shadow context write, high for one cycle
   * - ``ctx_carrier``
     - in
     - 1
     - lane of the shadow write
   * - ``ctx_data``
     - in
     - 48
     - shadow context, format below
   * - ``ctx_load``
     - in
     - 1
     - copy shadow to active in every lane, high for one cycle a slot
   * - ``ctx_slot``
     - in
     - 4
     - {frame parity, timeslot[2:0]} of the slot that starts, valid with
       ``ctx_load``
   * - ``smp_valid``
     - out
     - 1
     - high in the first cycle of each sample
   * - ``smp_i``, ``smp_q``
     - out
     - 18 each
     - signed sum of the lanes, held for the two cycles of a sample
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls, 0 in functional operation
   * - ``scan_in``
     - in
     - 3
     - scan chain inputs
   * - ``scan_out``
     - out
     - 3
     - scan chain outputs, tied to 0 in the RTL and stitched in the layout

``CARRIERS`` (default 2) sets the number of lanes. ``bw_valid`` goes only to
the partition that owns the carrier, and the other burst fields may go to all
four. The top sends a partition at most one burst write in any 16 cycles. The
new active contexts hold from the second cycle after ``ctx_load`` is high at
the ports.

``ctx_data`` carries the shadow context:

=======  ======  ==================================
bits     field   meaning
=======  ======  ==================================
[31:0]   F       frequency word
[39:32]  P       power, 8 bits unsigned
[40]     mod     0 for GMSK, 1 for 8PSK
[41]     en      1 if the lane sends
[47:42]          0
=======  ======  ==================================

For an entry with EN = 1 the hop engine builds ``ctx_data`` as {6'b0, 1, MOD,
POWER, F}. For an entry with EN = 0, and for every carrier while CTRL.RUN is
0, it sends all 48 bits as 0. Until the first ``ctx_load`` after reset, and
in the slot that it starts, every lane is disabled.

A lane whose active context has en = 0 outputs exactly 0 for the whole slot.
Neither its burst SRAM nor its frequency word F reaches the output, so this
holds in four-state simulation too, where SRAM words that were never written
or F are unknown.


Requests that meet
==================

Host accesses reach the core through the SPI crossing. A read reaches the
register file in the core cycle H that begins at the third or fourth rising
``core_clk`` edge after rising SCLK edge 15, and a write in the cycle H that
begins at the third or fourth such edge after SCLK edge 55. A read returns a
register as it is in cycle H, and a written register holds the new value from
cycle H + 1. The rows below count core cycles from H, from the strobe cycle
S, from the cycle f in which a ``bst_frame`` pulse is visible and from the
cycle E in which a hop engine run starts (see STATUS.BUSY under
`Registers`_). Where a row gives a boundary cycle for H, the outcome inside
the chip is fixed, but the pins place H only to within one cycle. For an
access that reaches the core next to the boundary the order is therefore
free, and either outcome can occur. Keep an access 16 cycles or more away from
the boundary to be sure of one outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - resource
     - requests
     - outcome
   * - ``hop_ram`` or ``ctx_ram`` word
     - a host write and a hop engine read in the same cycle
     - The host access goes first, and the engine waits one cycle and reads
       the new value.
   * - ``hop_ram`` or ``ctx_ram`` word
     - a host write in another cycle than the engine's read of that word
     - The engine uses the value that the word holds in the cycle of its
       read. The cycle is not visible at the pins, so change the entries of
       the next slot while STATUS.BUSY reads 0, or accept the change taking
       effect one slot later.
   * - ``ctx_ram`` entry
     - the two host writes of one entry and an engine read between them
     - The engine reads a mixed entry. Write both words while STATUS.BUSY
       reads 0, well before the next strobe.
   * - ``hop_ram`` or ``ctx_ram`` word
     - a host read and an engine read in the same cycle
     - The host read goes first and the engine waits one cycle. Both see the
       same value.
   * - burst SRAM word
     - a burst write and a ``burst_reader`` read in the same cycle
     - The read goes first and returns the old word. The write is held one
       cycle in a one-entry buffer.
   * - burst SRAM, slot being read
     - a burst write to a word of the active slot
     - The reader fetches the word that holds a symbol's last bit at the
       start of that symbol (lane cycle 480n, whose read reaches the SRAM in
       lane cycle 480n + 1), so a word is fetched again for every symbol that
       uses it. A symbol is sent with the word as it stood at its own fetch,
       so a write lands from the next symbol that fetches the word. An 8PSK
       symbol whose first bits lie in the word before takes them as the
       previous symbol's fetch returned them. The order of a write and the
       fetch in one cycle is the row above. Keep a slot's words unchanged
       while it is active, since the reference model does not model a change
       within a slot.
   * - shadow context of a lane
     - ``ctx_valid`` and ``ctx_load`` in the same cycle
     - The active context takes the shadow's value from before the write,
       and the write then lands in the shadow. The top never sends a shadow
       write for a new slot before that slot's ``ctx_load``.
   * - time base, next slot
     - a register load during a hop computation
     - The computation runs on to the end with the old next. The next strobe
       takes the load, which sets the slot after that strobe. The engine is
       never restarted by a load.
   * - time base, next slot
     - a pending register load and a ``bst_frame`` pulse
     - The load stays pending, is taken at the realignment strobe f + A and
       sets the slot after it.
   * - time base, slot counter
     - two ``bst_frame`` pulses less than A core cycles apart
     - The second one takes over. One strobe follows, A cycles after the
       second pulse is visible in the core.
   * - time base, slot counter
     - a ``bst_frame`` pulse visible in the cycle of a strobe
     - The realignment wins and that strobe does not happen.
   * - time base, next slot
     - a ``bst_frame`` pulse between the strobe that takes a load and the
       strobe after it
     - The realignment sets next to FN + 1 of the current slot, TN 0, so the
       loaded time is never sent, and the load does not become pending
       again. A conversion still in progress at f is dropped.
   * - CTRL.RUN
     - a CTRL write next to the start of a hop engine run
     - The engine samples RUN in cycle E + 1. A write with H by cycle E sets
       RUN for that run, and a later write from the next run. From the pins
       the order is free for H next to E, and the run computes all eight
       carriers with either the old or the new RUN, never a mix. Note that E
       is S + 23 after a strobe that takes a load, so a write that reaches
       the core up to 23 cycles after that strobe still sets RUN for the
       loaded time's first slot.
   * - CTRL.TB_LOAD
     - a write of 1 next to a strobe
     - The load is pending from cycle H + 2, so the strobe in S takes it if
       H is S - 2 or earlier, and the strobe after S takes it otherwise. If
       another load is pending already, the strobe in S takes that one, and
       a write with H in S - 1 or later requests a second load, which the
       next strobe takes with TB_FN and TB_TN as they are then. From the
       pins the order is free for H next to S - 2. The loaded time then
       starts at the strobe after S or one slot later, and with a load
       already pending there are one or two loads.
   * - CTRL.TB_LOAD
     - a write of 1 while a load is pending, with H by cycle S - 2 of the
       strobe that takes it
     - One load, with TB_FN and TB_TN as they are at the strobe that takes
       it.
   * - TB_FN, TB_TN
     - a write next to the strobe that takes a pending load
     - The strobe reads both registers in its own cycle S. A write with H by
       cycle S - 1 is part of the load, and one with H in S or later is not
       and stays in the register for a later load. From the pins the order
       is free for H next to S - 1, and the load uses the old or the new
       value of the register written. Writing TB_FN and TB_TN before the
       CTRL write that requests the load avoids this meeting.
   * - CTRL
     - a host read next to the strobe that takes a load
     - The strobe clears TB_LOAD at the end of cycle S, so a read with H by
       cycle S returns TB_LOAD = 1 and one with H in S + 1 or later returns
       0, unless a second load is pending. RUN does not change at a strobe.
       From the pins the order is free for H next to S, and TB_LOAD reads 1
       or 0.
   * - STATUS.OVERFLOW
     - an overflow and a write of 1 in the same cycle
     - The bit stays set. Only a host outside the burst port timing, or a
       stopped ``core_clk``, can cause the overflow.
   * - TB_NOW, STATUS.BUSY
     - a host read next to a strobe
     - TB_NOW takes the new slot at the end of cycle S, so a read with H by
       cycle S returns the old slot and one with H in S + 1 or later the new
       one. STATUS.BUSY changes in the cycles given under `Registers`_. From
       the pins the order is free, and the read returns the value from
       before or after the change.
   * - GAIN
     - a write while samples flow
     - GAIN is read as each sample enters the output stage, five register
       stages ahead of the DAC registers. The first code with the new gain
       is loaded into the DAC registers at the end of H + 6 if ``phase`` is
       1 there, and at the end of H + 7 otherwise, on both buses at once, so
       the DAC captures it at the start of cycle H + 8 or H + 9. The pins
       place H only to within one cycle, so the first sample with the new
       gain is one of two adjacent ones.
   * - OUTFMT
     - a write while samples flow
     - The new format applies from the sample given under `Output format`_,
       on both buses at once. From the pins the order is free for H next to
       a cycle with ``phase`` at 0, and the first sample in the new format is
       one of two adjacent ones.
   * - OUTFMT, GAIN
     - writes of both for the same sample
     - Two writes reach the register file at least 390 cycles apart (55
       SCLK periods, 200 ns of ``spi_cs_n`` high and the two 25 ns
       margins around it), so each write
       takes effect as its own row gives. FORMAT changes only the code of a
       sample and GAIN only its value, so the outcome does not depend on
       their order.
   * - OUTFMT
     - a write next to ``rst_n`` falling
     - A write with H before ``rst_n`` falls is cleared with the other
       registers, and a later one is lost. The pins show 0x8000 while
       ``rst_n`` is low and offset binary after the release in both cases.
   * - OUTFMT
     - a write during a ``bst_frame`` realignment
     - The write takes effect in the core cycles given under `Output
       format`_, independent of the slot timing. The realignment moves the
       slot's samples by 0 or 2 core cycles, so counted from the slot's
       sample 0 the first sample in the new format is one of two adjacent
       ones even where H is exact.
   * - OUTFMT
     - a read after a write
     - A read with H in the cycle after the write's H or later returns the
       new value. A read reaches the register file at least 130 cycles
       after the write before it, so it always returns that write's value.
