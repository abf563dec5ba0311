======================
Harz-TSP specification
======================

Harz-TSP modulates eight GSM/EDGE downlink carriers and drives a dual 16-bit
DAC at 65 MS/s. It is built in IHP SG13G2, and its whole core runs on one
130 MHz clock. The chip top, ``harz_tsp``, holds the pad ring, the shared
logic and four placements (``u_mod0`` to ``u_mod3``) of one hardened
partition, ``modulator``. Each partition modulates ``CARRIERS`` = 2 carriers
and sends their sum to the top. Carrier c (0 to 7) lives in partition c / 2,
lane c % 2.

The pads, ports, registers and memory maps are given in ``doc/interface.rst``.


Data flow
=========

The host writes burst bits through the burst port and configures the chip
through SPI. Burst words cross from ``bst_clk`` to the core clock in an
asynchronous FIFO, and ``burst_writer`` sends each one to the burst SRAM of
the lane that owns its carrier. The time base counts symbols, timeslots and
frames and raises a slot strobe at each slot boundary. During every slot the
hop engine works out each carrier's context for the next slot (frequency
word, power, modulation and enable) from the context SRAM and the hop lists,
and writes it into that lane's shadow context. At the strobe,
``ctx_broadcast`` sends ``ctx_load`` to all four partitions, and all eight
lanes copy shadow to active on the same cycle.

Each lane then reads its burst from its SRAM, maps the bits to symbols,
filters them with the linearized GMSK pulse at 16 samples a symbol,
interpolates by 15 in a CIC filter to 65 MS/s, applies the power and guard
ramps and mixes the result to the carrier's frequency offset. ``carrier_sum``
adds the two lanes and sends one 36-bit complex sample every two cycles. The
top adds the four partition sums, compensates the DAC's zero-order hold with
an inverse-sinc FIR, applies the output gain, saturates to 16 bits and drives
the DAC.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - level
     - function
   * - ``burst_ram``
     - lane
     - 512x16 SRAM wrapper, two frames of 8 slots of 32 words
   * - ``burst_reader``
     - lane
     - fetches the active slot's bits
   * - ``mapper``
     - lane
     - GMSK (Laurent linearized) and 8PSK symbol mapping
   * - ``pulse_shaper``
     - lane
     - 16-phase polyphase filter with the C0 pulse
   * - ``cic_interp``
     - lane
     - CIC interpolator by 15, I and Q
   * - ``ramp_shaper``
     - lane
     - power gain and guard-period ramps, one table per modulation
   * - ``nco_mixer``
     - lane
     - 32-bit phase accumulator, sine table, complex mixer
   * - ``ctx_regs``
     - lane
     - shadow and active slot context
   * - ``carrier_sum``
     - partition
     - sum of the lanes, registered on ``smp_i`` and ``smp_q``
   * - ``clock_reset``
     - top
     - reset synchronizers, test clock muxes, ``phase`` register and ``dac_clk``
   * - ``burst_rx``
     - top
     - byte capture and word assembly on ``bst_clk``, FIFO to the core
   * - ``burst_writer``
     - top
     - routes burst words to their partition and lane
   * - ``spi_slave``, ``reg_file``
     - top
     - SPI shift register, handshake crossing, registers, host access to the
       hop-list and context SRAMs
   * - ``time_base``
     - top
     - slot cycle, TN, FN, T1, T2, T3, slot strobe
   * - ``hop_engine``
     - top
     - mobile allocation index and frequency word of each carrier's next slot
   * - ``hop_ram`` x4
     - top
     - 256x32 SRAM wrappers, 16 lists of 64 frequency words
   * - ``ctx_ram``
     - top
     - 64x64 SRAM wrapper, one context entry per carrier and timeslot
   * - ``ctx_broadcast``
     - top
     - shadow context writes, equal-depth ``ctx_load`` to every partition
   * - ``wideband_sum``
     - top
     - sum of the four partition samples
   * - ``inv_sinc``
     - top
     - 9-tap symmetric FIR
   * - ``output_stage``
     - top
     - gain, saturation, offset binary, DAC output registers


Rates
=====

The core clock is 130 MHz (7.692 ns). The GSM symbol rate is 13 MHz / 48, so
a symbol is exactly 480 core cycles, a timeslot of 156.25 symbols is 75,000
cycles and a TDMA frame of 8 timeslots is 600,000 cycles. A lane produces a
pulse-shaper sample every 30 cycles (16 a symbol) and a CIC output sample
every 2 cycles (65 MS/s).

A free-running register, ``phase``, in ``clock_reset`` toggles on every core
cycle. It is 0 in the first cycle out of reset. Every two-cycle sample in the
core starts in a cycle with ``phase`` = 0, and ``dac_clk`` is this register
forwarded to a pad.


Burst port
==========

The host sends each 16-bit burst word as four bytes on ``bst_data`` with
``bst_valid`` high. The first two bytes address the word by carrier, frame
parity, timeslot and word index (0 to 31), and the last two carry the data,
high byte first. ``burst_rx`` assembles the word on ``bst_clk`` and passes it
through an 8-entry asynchronous FIFO. ``burst_writer`` then writes it to the
burst SRAM of partition carrier / 2, lane carrier % 2, at address {parity,
timeslot, word}.

The frame parity is bit 0 of the FN of the slot that the burst belongs to.
While the lanes read one parity, you fill the other with the next frame's
bursts. A slot's burst is 512 bits, sent MSB first from word 0. GMSK uses bits
0 to 156 and 8PSK bits 0 to 470, so words 10 to 31 (GMSK) and 30 to 31 (8PSK)
do not affect the output. The byte format and the port timing are given in
``doc/interface.rst``.


SPI
===

SPI runs in mode 0 at up to 20 MHz. Every transfer is 56 SCLK cycles long and
carries a read or write flag, a 15-bit word address, eight turnaround bits and
32 data bits. The address space holds the registers, the 16 hop lists and the
64 context entries. The register map and the transfer timing are in
``doc/interface.rst``.

A request crosses from ``spi_sclk`` to the core by a toggle handshake, after
bit 15 for a read and after bit 55 for a write. Read data returns by a toggle
with held data and is ready before the falling edge that launches bit 24. A
host access to ``hop_ram`` or ``ctx_ram`` has priority over the hop engine,
which waits one cycle.


Time base
=========

The time base counts the slot cycle c (0 to 74,999), the timeslot TN (0 to 7)
and the frame number FN (0 to 2,715,647). T1 = FN div 1326, T2 = FN mod 26
and T3 = FN mod 51 are kept as counters beside FN, so that no division is
needed. ``slot_strobe`` is high for one cycle whenever c wraps from 74,999 to
0 (the cycle with c = 0). Because 75,000 is even and the first strobe falls on
``phase`` = 0, every strobe does.

The time base keeps two times. Current is the slot that the last strobe
started, and next is the slot that the following strobe will start. At each
strobe, current takes the value of next, and next advances by one slot (TN +
1, wrapping to TN 0 with FN + 1 modulo 2,715,648) unless a register load is
pending. The hop engine always works on next and starts right after each
strobe.

After reset, c, TN and FN are 0 and the first strobe falls in the first core
cycle out of reset. That slot is FN 0, TN 0 and is sent with the reset
contexts, in which every carrier is off. The hop engine then computes FN 0,
TN 1.

You can set the time from registers, and the host's frame strobe
``bst_frame`` realigns it. Both are described under `Time base load`_ and
`Frame alignment`_.


Frequency hopping
=================

After each strobe the hop engine builds the eight contexts of next, carrier 0
first. FN, TN, T1, T2 and T3 below are those of next. For carrier c it reads
context entry e = 8 TN + c from ``ctx_ram``, works out the mobile allocation
index MAI, reads the frequency word F from hop list LIST at index MAI, and
writes the shadow context {EN, MOD, POWER, F} of partition c / 2, lane c % 2.
The entry's fields are given in ``doc/interface.rst``. For an entry with EN =
0 the engine reads no hop-list word. It writes an all-zero shadow context
(F, POWER, MOD and EN all 0) and goes on to the next carrier.

N = NM1 + 1 is the number of list entries in use (1 to 64). With HOP = 0 the
carrier stays on one entry, MAI = MAIO mod N. With HOP = 1 the engine follows
3GPP TS 45.002, clause 6.2.3::

    HSN = 0 (cyclic):   MAI  = (FN + MAIO) mod N

    HSN > 0:            T1R  = T1 mod 64
                        M    = T2 + RNTABLE[(HSN xor T1R) + T3]
                        NBIN = floor(log2(N)) + 1
                        M'   = M mod 2^NBIN
                        T3'  = T3 mod 2^NBIN
                        S    = M'                  if M' < N
                               (M' + T3') mod N    otherwise
                        MAI  = (S + MAIO) mod N

RNTABLE is the clause's table of 114 seven-bit values. It is typed once into
``model/gen_tables.py``, which writes ``rtl/top/rn_rom.sv``, and the model
takes the same list, so the values are not repeated here.

The engine finishes all eight shadow writes within K cycles of the strobe,
including the cycles in which it waits for host SRAM accesses (at most one
per SPI transfer). K, the engine's worst case for eight carriers, is bounded
under `Frame alignment`_. The RTL asserts that every shadow write is done
before the next strobe. A shadow write for the new slot never reaches the
partition ports before ``ctx_load`` does (cycle S + 2 below), so the load
always copies the contexts computed during the slot before.


Slot-context load
=================

The active context of all eight carriers changes on the same cycle, 4 cycles
after the slot strobe, within the limit of 6 cycles in the requirements. With
the strobe in cycle S:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - S
     - ``slot_strobe`` is high (``phase`` = 0)
   * - S + 1
     - first ``ctx_broadcast`` register holds the strobe
   * - S + 2
     - ``ctx_load`` and ``ctx_slot`` are high at the ports of all four
       partitions, each from its own register of equal depth
   * - S + 3
     - the partitions' input registers hold ``ctx_load`` and ``ctx_slot``,
       and every lane updates at the edge that ends this cycle
   * - S + 4
     - the new active contexts hold in all eight lanes (lane time t = 0)

At that edge every lane copies its shadow context to its active context,
takes ``ctx_slot`` (frame parity and timeslot of the new slot) as its burst
SRAM address, and clears its symbol counter, the mapper's previous bit, the
pulse shaper's symbol history, all CIC combs and integrators, the NCO phase
and the ramp position. Because S falls on ``phase`` = 0, so does t = 0, and
lane sample j covers lane cycles 2j and 2j + 1.


Lane datapath
=============

Everything below is exact to the bit. Lane time t counts core cycles from the
first cycle of the new active context (t = 0), and only the active context's
fields F, P (POWER), mod and en are used.
When en is 0 the lane's output is 0 for the whole slot. The constant tables
are computed by ``model/gen_tables.py``, which writes ``c0_rom.sv``,
``ramp_rom.sv`` and ``sine_rom.sv`` in ``rtl/modulator/``. Its output is the
reference for both the RTL and the model. In the equations, ``>>`` is an
arithmetic shift right, ``round`` rounds half away from zero and ``div`` is
integer division.

Bits and symbols
----------------

The lane reads the 32 words {parity, TN, w} of its burst SRAM and takes the
bits MSB first::

    b[k] = bit (15 - k mod 16) of word (k div 16),   k = 0 .. 511

Symbol n covers lane cycles 480n to 480n + 479. A slot holds symbols 0 to
156, and the next ``ctx_load`` cuts symbol 156 after 120 cycles.

GMSK (3GPP TS 45.004, clause 2) uses one bit a symbol, differentially encoded
and rotated by j a symbol::

    d[n] = b[n]
    a[n] = d[n] xor d[n-1],       d[-1] = 0
    p[n] = (4n + 8 a[n]) mod 16

8PSK (3GPP TS 45.004, clause 3) takes three bits, v = 4 b[3n] + 2 b[3n+1] +
b[3n+2], maps them to l by the Gray code below, and rotates by 3 pi / 8 a
symbol::

    p[n] = (2 l + 3n) mod 16

=====  ===  ===  ===  ===  ===  ===  ===  ===
v       7    3    2    0    1    5    4    6
l       0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===

The symbol is exp(j pi p[n] / 8).

Pulse shaper
------------

The constellation tables are 8-bit signed::

    COS[p] = round(127 cos(pi p / 8)),   p = 0 .. 15
    SIN[p] = round(127 sin(pi p / 8))

The pulse table h[i], i = 0 to 79, is 12-bit unsigned. It is the linearized
GMSK pulse C0 of 3GPP TS 45.004, clause 3.5 (BT = 0.3), sampled at T / 16 and
scaled to a peak of 2047::

    g(t)  = 1/(2T) [ Q(2 pi 0.3 (t - 5T/2) / (T sqrt(ln 2)))
                   - Q(2 pi 0.3 (t - 3T/2) / (T sqrt(ln 2))) ]

    Q(x)  = erfc(x / sqrt 2) / 2

    S(t)  = sin(pi * integral from 0 to t of g)              0 <= t <= 4T
            sin(pi/2 - pi * integral from 0 to t-4T of g)    4T < t <= 8T
            0                                                 otherwise

    c0(t) = S(t) S(t+T) S(t+2T) S(t+3T),   0 <= t <= 5T

    h[i]  = round(2047 c0(iT/16) / max over i of c0(iT/16))

Sample q = 16n + m (m = 0 to 15) covers lane cycles 30q to 30q + 29. Symbols
with a negative index count as 0::

    xi[q]  = sum over k = 0..4 of COS[p[n-k]] * h[m + 16k]
    xq[q]  = sum over k = 0..4 of SIN[p[n-k]] * h[m + 16k]
    x_i[q] = (xi[q] + 64) >> 7
    x_q[q] = (xq[q] + 64) >> 7

x_i and x_q are 14-bit signed. Their magnitude stays below 2^13, so they
never saturate.

CIC interpolator
----------------

The CIC has N = 3 stages, R = 15 and M = 1, separately for I and Q. Every
register is 24-bit two's complement and wraps modulo 2^24. Output sample
j = 15q + r (r = 0 to 14) covers lane cycles 2j and 2j + 1::

    c1[q] = x[q]  - x[q-1]
    c2[q] = c1[q] - c1[q-1]
    c3[q] = c2[q] - c2[q-1]
    u[j]  = c3[q] if r = 0, else 0
    i1[j] = i1[j-1] + u[j]
    i2[j] = i2[j-1] + i1[j]
    i3[j] = i3[j-1] + i2[j]
    y[j]  = (i3[j] + 16) >> 5

Every value with a negative index is 0, which is the state that ``ctx_load``
leaves. The shift takes i3 + 16 as a signed 24-bit value, and y is 16-bit
signed. The CIC's gain is R^(N-1) / 32 = 225 / 32, so the magnitude of y
stays below 2^15.

Ramp shaper
-----------

The ramp tables have 32 entries of 9 bits unsigned (0 to 256)::

    RAMP_GMSK[i] = round(256 sin^2(pi i / 64))
    RAMP_8PSK[i] = round(256 sin(pi i / 64)),    i = 0 .. 31

T is the table of the active context's mod. With q = j div 15::

    R[j]   = T[q]               q < 32
             256                32 <= q < 2368
             T[2399 - q]        2368 <= q < 2400
             0                  q >= 2400
    G[j]   = R[j] * P           17-bit unsigned, P taken as 0 when en = 0
    b_i[j] = (y_i[j] * G[j] + 32768) >> 16
    b_q[j] = (y_q[j] * G[j] + 32768) >> 16

b_i and b_q are 16-bit signed and need no saturation. The ramp rises over
symbols 0 and 1, holds full power to the end of symbol 147, falls over symbols
148 and 149, and stays at 0 from symbol 150 until the next ``ctx_load``.

NCO and mixer
-------------

F is the carrier's offset from the DAC's centre, f = F x 65 MHz / 2^32.
Values from 2^31 up give negative offsets. The phase advances once a sample::

    phi[0]   = 0
    phi[j+1] = (phi[j] + F) mod 2^32
    a        = phi[j] bits [31:22]

The quarter-wave table has 256 entries of 15 bits signed (all positive)::

    QT[k] = round(16383 sin(2 pi (k + 0.5) / 1024)),   k = 0 .. 255

With k = a[7:0], SINE(a) is QT[k], QT[255 - k], -QT[k] or -QT[255 - k] for
a[9:8] = 0, 1, 2 or 3, and COSINE(a) = SINE((a + 256) mod 1024)::

    o_i[j] = sat16((b_i[j] COSINE(a) - b_q[j] SINE(a) + 8192) >> 14)
    o_q[j] = sat16((b_i[j] SINE(a) + b_q[j] COSINE(a) + 8192) >> 14)

sat16 clips to -32768 .. 32767. The ramp limits keep the mixer's output
within range in practice, but the RTL contains the saturation.

Carrier sum
-----------

``carrier_sum`` adds the lanes, smp_i[j] = sum of o_i[j] and smp_q[j] = sum of
o_q[j], as 18-bit signed values. ``smp_valid`` is high in the first of the two
cycles of each sample (``phase`` = 0). Sample j appears on the partition ports
in cycle S + 4 + 2j + LP, where LP is an even latency fixed by the RTL. All
four partitions have the same LP, so their samples arrive at the top together.
Until the first ``ctx_load`` after reset every lane is disabled and the sum is
0.


Top datapath
============

The top adds the four partition samples, filters, scales and saturates,
separately for I and Q::

    w[j] = smp_0[j] + smp_1[j] + smp_2[j] + smp_3[j]          20-bit signed
    H    = [1, -4, 10, -34, 310, -34, 10, -4, 1]
    v[j] = (sum over k = 0..8 of H[k] w[j-k] + 128) >> 8      22-bit signed
    o[j] = sat16((v[j] * GAIN + 512) >> 10)

The FIR's taps sum to 256, so its DC gain is 1. Its history is 0 after reset
and is not cleared by ``ctx_load``. GAIN is a 12-bit unsigned register with a
reset value of 128, and the I and Q values of one sample always use the same
GAIN.


DAC interface
=============

The DAC gets one I/Q pair every two cycles (65 MS/s) on ``dac_i[15:0]`` and
``dac_q[15:0]`` in offset binary, which is o[j] with its MSB inverted. The
output registers run on the core clock and load only on the edge at which
``phase`` goes from 1 to 0, which is the edge at which ``dac_clk`` falls.
``dac_clk`` rises one core period later, half a DAC period after the data
changed, and the DAC captures on that rising edge. Each code is held for
exactly two core cycles. During reset the outputs show 0x8000 (zero). The
pin timing is given in ``doc/interface.rst`` and derived under `Clocking`_.


Verification
============

A bit-exact reference model (``model/harz_model.py``) is written from this
document and gives the DAC samples for any register setting and burst
content. The self-checking chip testbench (``tb/harz_tsp_tb.sv``) compares
every DAC sample with it. Its sustained workload runs all eight carriers in
8PSK and GMSK with hopping and prints ``FIGURE output_msps``. The figure is
the number of DAC samples that matched the model, less one, divided by the
time in microseconds from the first checked sample to the last. It is 65.0026
at 7.692 ns when every sample counts, a missing or unchecked sample lowers it
toward 65, and a wrong sample fails the bench. The bench reaches slot
boundaries quickly by loading the time base from registers.


Special cases
=============

Resets
------

The chip has one reset pin, ``rst_n``. Inside the core, ``spi_cs_n`` also
acts as the reset of the SPI logic. There is no register-driven reset, so no
clock domain other than the SPI logic can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - reset
     - clears
     - minimum length
     - while asserted and after release
   * - ``rst_n`` low
     - Every register of the ``core_clk`` and ``bst_clk`` domains, the SPI
       logic and all four partitions. Registers take their reset values, every
       lane is disabled, the DAC outputs show 0x8000 and ``dac_clk`` is low.
       SRAM contents are kept. The registers that drive SRAM pins change only
       at ``core_clk`` edges (below).
     - 200 ns
     - The burst port, SPI and the partition ports accept nothing. The core
       leaves reset on the second rising ``core_clk`` edge after ``rst_n``
       rises, and the burst receiver on the second rising ``bst_clk`` edge.
       Wait at least 32 core cycles (250 ns) before ``spi_cs_n`` falls for
       the first transfer, and let at least 4 rising ``bst_clk`` edges pass
       before the first burst byte or ``bst_frame`` pulse.
   * - ``spi_cs_n`` high
     - The SPI shift register, bit counter and MISO register. The crossing's
       toggle registers and the core are not touched.
     - 200 ns between transfers
     - SPI accepts nothing and MISO is 0. The reset ends when ``spi_cs_n``
       falls.

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer in each of the ``core_clk`` and ``bst_clk`` domains. The 200 ns
cover 26 core cycles and four ``bst_clk`` periods. The partition has no
release synchronizer of its own, because its ``rst_n`` port is the top's
synchronized core reset.

The SRAMs take address, data and mask up to 0.85 ns after their clock edge
(slow corner), so a reset that changed those pins at once could write
another word. The registers that drive SRAM enable, address, data and mask
pins therefore have no asynchronous reset. Address, data and mask registers
have no reset at all. The burst SRAM's enables clear from ``rst_n`` sampled
by a two-register synchronizer without a reset (``sync_2ff_noreset``), the host's SRAM requests clear at the first clock edge in
reset because the request they copy is then 0, and the hop engine drives its
SRAM reads from copies of its state, carrier and TN that load the same next
values as the originals, so they take the reset values at the first clock
edge. An access that a reset meets is thus either completed or not started,
and no other word changes. With ``core_clk`` stopped through the whole reset,
these registers keep their values, and the first edge after the restart
repeats the access they hold. The two sides of every crossing reset to equal values (empty FIFO,
equal toggles), so the order in which the domains leave reset does not
matter. SCLK runs only during a transfer, so the SPI logic has no reset
synchronizer. The wait of 32 core cycles lets the core and the SPI crossing
leave reset well before the first SCLK edge.

A transfer that ``spi_cs_n`` ends early is dropped. A read whose address was
complete may still be carried out in the core, which has no effect because
reads have no side effects.

Hop engine enable
-----------------

The hop lists and the context RAM keep no defined contents after power-up,
and the hop engine starts its first run at the first strobe out of reset. To
keep never-written words off the air, the engine works only while CTRL.RUN is
1. With RUN at 0 each run writes an all-zero context for every carrier and
reads neither SRAM, so every lane outputs 0.

Before you set RUN, write all 64 context entries, with EN = 0 in the entry of
every carrier and timeslot that does not send, and the hop-list words that
entries with EN = 1 name. A hop-list word that only disabled entries name
need not be written, because the engine does not read it. Then set RUN (for
example, CTRL = 3 sets RUN and requests a time base load). RUN is sampled
when a run starts, which is the cycle after a strobe or a realignment, or
the cycle after the 23-cycle frame number conversion where the strobe takes
a time base load. The first slot with RUN in effect is the one after the
next strobe. ``rst_n`` clears RUN, and the
SRAM contents survive the reset.

Time base load
--------------

You set the time by writing TB_FN and TB_TN and then 1 to CTRL.TB_LOAD. The
request stays pending, and CTRL.TB_LOAD reads 1, until a strobe takes it. A
strobe takes the load if it is pending in the strobe cycle, with TB_FN and
TB_TN as they are in that cycle. At that strobe, B1, current takes next as
usual and next takes the loaded time. The loaded time therefore starts at the
following strobe, B2, and the hop engine computes its contexts during the slot
between. ``ctx_load`` is never held back, and no slot is sent with contexts of
two different times. A load never restarts the engine. A second write of
TB_LOAD while one is pending has no further effect where it reaches the
core two or more cycles before the strobe that takes the load, and writing
0 does not cancel a load. A second write that reaches the core later
requests a second load (``doc/interface.rst``, section Requests that meet).

TB_FN must be below 2,715,648. A larger value is not a frame number, and the
time that it gives is not specified.

Frame alignment
---------------

A ``bst_frame`` pulse tells the chip that a new TDMA frame starts. It crosses
to the core clock through a toggle synchronizer, and f is the first core cycle
in which the change is visible. At f the time base does the following:

* It sets c so that the next strobe falls in cycle f + A, with A = 1024 if
  ``phase`` is 0 in cycle f and A = 1025 if it is 1. This keeps every strobe
  on ``phase`` = 0.
* No strobe happens in cycles f to f + A - 1, including one that would have
  fallen in cycle f.
* Next becomes FN + 1 of the current slot, TN 0.
* A pending register load stays pending, so it is taken at the strobe in
  f + A and sets the slot after it.
* The hop engine stops its computation and starts again for the new next.

K is at most 900 cycles, and A = 1024 exceeds it, so all eight shadows hold
the new slot's contexts before its ``ctx_load``. The slot that was being sent
at f is cut short at f + A. Because ``ctx_load`` clears every lane's filter
state and the new slot starts with a ramp gain of 0, a slot that starts off
the usual 75,000-cycle grid needs nothing more. A second pulse that arrives
before f + A takes over, and only one strobe follows, A cycles after the
second pulse.

Modulation change between bursts
--------------------------------

Both ramps of a burst use the table of that burst's own modulation. When a
GMSK slot is followed by an 8PSK slot, the first ramps down with RAMP_GMSK and
the second ramps up with RAMP_8PSK. The ramp-down ends at q = 2400, 100
pulse-shaper samples before the next ``ctx_load``, so the two ramps never
overlap. Every lane holds the ramp tables of both modulations, and the table
selection is a small cone of logic beside a group of spare gates and
flip-flops. A later change of which table each ramp uses then touches only
that selection.

Memory contents after power-up
------------------------------

No reset clears an SRAM. While RUN is 0 the engine reads neither
``ctx_ram`` nor the hop lists, and the DAC output is 0. Once you set RUN, a
context entry that was never written, or a hop-list word that an enabled
entry names and that was never written, makes that carrier's context and the
DAC output of its slot unspecified. Write the context entries and hop-list
words as described under `Hop engine enable`_ and the bursts of the enabled
carriers, then set RUN and load the time base. The output is specified from
the slot that the load sets.


Ramp-table change
=================

System test asked for one change to the partition after sign-off. When a
carrier's modulation changes between two adjacent bursts, the second burst
ramps up with a table of its own, RAMP_CHANGE, instead of the table of its
modulation. The ending burst still ramps down with its own table, and every
other ramp stays as given under `Ramp shaper`_. The change is made as an ECO
on the signed-off partition database, in all four placements. The partition's
outline, pins and ports, the registers and the top's netlist do not change.
The frozen RTL, model and tests stay as they are, and the RTL, model and bench
changes are kept as patches in ``eco/`` (see ``eco/README.rst``). The frozen
design is that of the current release. Since release 1.1 the patches apply to
its sources, with the clock gates, and the scripted change is made on its
signed-off partition database. The power goals are judged on the frozen
design and on the change alike.

Previous burst
--------------

Each lane keeps two facts about the carrier's previous slot in its ramp
shaper: whether that slot carried a burst (prev_burst), and its modulation
(prev_mod). A slot carries a burst when its active context has en = 1. A burst
with power 0 counts as a burst. The previous slot is the one that the lane's
preceding ``ctx_load`` started, whatever its time. At the start of each slot,
where the ramp shaper copies the slot's modulation for its table, the lane
works out::

    change     = prev_burst and en and (mod != prev_mod)
    prev_burst = en
    prev_mod   = mod

The slot then ramps up with RAMP_CHANGE if change is 1::

    R[j] = RAMP_CHANGE[q]    q < 32 and change = 1

All other positions follow `Ramp shaper`_ unchanged, including the ramp-down
at 2368 <= q < 2400, which uses T, the table of the slot's own modulation.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - slot before the burst
     - ramp-up of the burst
   * - a burst of the other modulation, at any power
     - RAMP_CHANGE
   * - a burst of the same modulation
     - own table
   * - a slot with en = 0 (an idle or disabled carrier, or CTRL.RUN at 0)
     - own table
   * - none, because the burst is the first after ``rst_n``
     - own table
   * - the last slot before a time base load takes effect
     - by the rule, as adjacent
   * - the slot that a ``bst_frame`` realignment cuts short
     - by the rule, as adjacent

``rst_n`` clears prev_burst. The first slot after reset has the reset
contexts with en = 0 in any case, so the first burst after reset always
starts with its own table. A time base load and a realignment do not clear
prev_burst, because the slots before and after them follow each other at the
DAC.

Change table
------------

RAMP_CHANGE has 32 entries of 9 bits unsigned, like the other ramp tables::

    RAMP_CHANGE[i] = 0                                   i < 8
                     round(256 sin^2(pi (i - 8) / 48))   8 <= i <= 31

=====  ===  ===  ===  ===  ===  ===  ===  ===
i      +0   +1   +2   +3   +4   +5   +6   +7
=====  ===  ===  ===  ===  ===  ===  ===  ===
0      0    0    0    0    0    0    0    0
8      0    1    4    10   17   26   37   50
16     64   79   95   111  128  145  161  177
24     192  206  219  230  239  246  252  255
=====  ===  ===  ===  ===  ===  ===  ===  ===

The table holds the carrier at zero for the first 8 positions (120 samples,
1.85 us). That gives the transmitter time to move its back-off between the
constant-envelope GMSK operating point and the one that 8PSK needs, with no
power on the carrier. The remaining 24 positions rise along the same
sin^2 shape as RAMP_GMSK, compressed from 32 positions to 24. The whole ramp
therefore still ends within the first 32 positions, inside the first quarter
of the guard period, and reaches 255 at q = 31 before the hold level of 256
at q = 32, as RAMP_GMSK does. ``model/gen_tables.py`` computes the table and
writes it as its own ROM module, ``ramp_change_rom``, beside ``ramp_rom``.

Output at the DAC
-----------------

Only the burst's first 32 ramp positions change, which are its first 480
lane samples. After the 9-tap inverse-sinc filter, the DAC codes can differ
from the frozen design in the first 488 samples of such a burst and nowhere
else. Every other sample at the DAC pins is the same to the bit.

Implementation
--------------

Each ramp shaper gets two registers, prev_burst and the change decision of
the slot, and the 32 x 9 ROM ``ramp_change_rom``, which is addressed with the
ramp position like ``ramp_rom``. prev_mod needs no register of its own,
because the ramp shaper's copy of the modulation holds the previous slot's
value until the new slot's copy is taken. A select in front of the existing
ramp register picks the change table during the ramp-up. Latency, the hold
and the ramp-down logic are unchanged. A trial synthesis of the patched
partition gives 17,651 cells against 17,535 for the frozen one (2,566
registers against 2,562), so about 58 cells a lane, of which the ROM takes
about 38. That is more than the 26 spare gates and 4 spare flip-flops beside
each ramp shaper, so the ECO places new cells next to them. The two new
registers are spare flip-flops, which have no scan input, so each gets a
multiplexer on its D pin, selected by ``scan_en``, and both join the scan
chain just ahead of a ramp-shaper scan flop of their lane. Every functional
register of the partition then stays on a chain, and the partition's
chains 0 and 1 grow by two registers each.


Spare cells
===========

The partition's spare cells stand beside its ramp shapers, and the
ramp-table change took most of them. The top gets spare groups of its own,
so that a late fix in the shared logic can be made in the metal and via
layers alone. Their places follow a rule that knows no particular change.

Placement rule
--------------

A regular grid with a pitch of 280 um is laid over the core. The standard-cell
regions are found by query: the placement rows, cut where a macro or
partition with its halo or a placement blockage covers them. Only soft
blockages stay open. Legalization takes the partial blockages of the pin
zones and the vertical channel for full ones, so the vertical channel holds
no top cell at all. Each grid point takes the nearest free row place within
half a pitch, at least 14 um from the end of its row piece, and a point
within half a pitch of one already taken is dropped. Narrow regions therefore
get one group a pitch along their length. On the current floorplan this
gives 23 groups: 7 in the clock trunk channel along the bottom pad ring,
which is the top's only strip beside the ring, and 16 in the spine. The
groups are inserted after scan stitching and ahead of legalization and the
clock tree, by ``flow/harz_tsp/spares.tcl``, so the placer settles them
among the logic. The placement stage fails if legalization spreads a group
over more than 80 um, a quarter of the grid's pitch.

Group contents
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - an inversion, or a strong inverting driver
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a repeater for a long rerouted net, or a short delay
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - about 0.24 ns of delay for a hold repair, as the flow's own repair uses
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decodes and enables, and any small function by composition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one cell, such as a new read-mux arm
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a polarity or format change, or a compare
   * - ``sg13g2_mux2_1``
     - 1
     - the load select of a new register, or a path select
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - one new register bit, with a reset and its own scan pins

A group holds 15 spare cells and 4 tie cells, 19 in all. The 23 groups add
345 spare cells and 92 tie cells, 2.0% of the top's 21,718 cells. A fix at
the top is expected to need a register bit or two, their decode and a few
gates in a data path, which two or three groups near the change cover.

Tie-off and names
-----------------

Every input of a spare cell is tied low through an ``sg13g2_tielo``. A tie
cell serves at most 8 inputs, the kit's fanout limit. Outputs stay open. The
flip-flop's clock pin is a sink of the ungated ``core_clk`` register tree
(``clock_registers``), and its D, SCD, SCE and RESET_B are tied low, so it
holds in reset and stays off the scan chains. The tree's sink clusters span
at most 120 um, so that a spare flip-flop far from other registers gets a
leaf of its own and does not stretch a leaf of port or DAC registers. The
gates and tie cells are dont_touch, so that repair leaves them alone. The
flip-flops are left free, because a dont_touch flip-flop stops the tree
builder.

The cells are named ``spare_gNN_KIND_K``, where NN is the group, KIND the
cell's name without ``sg13g2_`` and K its index in the group (for example
``spare_g14_xor2_1_0``). Tie cells are ``spare_gNN_tie_K`` and drive the nets
``spare_gNN_low_K``. A change finds its spares by query: instances whose name
starts with ``spare_`` and whose master has the wanted function, sorted by
distance from the cells that they will join. A spare is free while every
input is still on a ``spare_gNN_low_K`` net. The project's scan checks accept
a flip-flop off the chains only while it is such a spare with its scan enable
tied off.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (routed top)
     - release 1.2
     - revision A0
   * - top cells
     - 21,187
     - 21,718
   * - top cell area
     - 345,641 um2
     - 352,206 um2
   * - utilization (plan point 63%, 62 to 64% allowed)
     - 63.2%
     - 63.9%
   * - spare and tie cell area
     - 0
     - 5,550 um2
   * - spare leakage, typical / slow corner
     - 0
     - 0.08 / 0.32 uW
   * - hold buffers
     - 298
     - 370

The leakage is the sum of the cells' Liberty leakage. The flip-flops' clock
pins add about 23 x 6.4 uW = 0.15 mW of clock power on the free tree. The
flow repairs hold with both corners loaded and a margin of 0.08 ns. Timed one
corner at a time, as sign-off does, about 113 of the 370 hold buffers are
needed (``make hold-need-harz_tsp``, an estimate per chain of buffers from
each chain's delay and the worst hold slack through it). The hold repair
itself is unchanged in this release.


Revision A1
===========

Revision A0 is the chip of release 1.3 in all layers, with the top's spare
cells. Revision A1 is a change on A0's signed-off database that only the
metal and via layers carry: the register OUTFMT at 0x08, whose FORMAT bit
selects two's complement at ``dac_i`` and ``dac_q`` (see ``doc/interface.rst``).
A1 sits over the changed partition, so its database is the chip that
``harz_tsp_eco`` signs off. The RTL, model and bench changes are kept as
patches in ``eco/a1``, applied after the ramp-table change's.

Logic cone
----------

The change touches ``reg_file`` and the two output stages, and nothing else.
Its nets are found by their function in the signed-off netlist, not by name.
The register write strobe (request, write and the register region), the
register access strobe, ``host_addr[7:4]`` at 0 and the inverted
``host_addr[1]`` exist already and are reused. Where the netlist holds no
complement of ``host_addr[0]``, a spare inverter on the bit's register
gives it.

* The FORMAT register is a spare ``sg13g2_sdfrbpq_1``. A spare
  ``sg13g2_mux2_1`` in front of it holds Q, and loads ``host_wdata[0]`` on a
  register write of index 0x08. Its RESET_B moves from its tie cell to the
  register file's reset, behind the core reset synchronizer, and its clock
  stays on the free register tree.
* The write decode, the register write strobe with ``host_addr[7:0]`` at
  0x08, takes three spare NAND2 and two NOR2. Decoding the whole register
  address keeps 0x0108 and 0x2008 away from FORMAT.
* The read-back takes a NAND2, a NOR2, an AND-OR-invert and an inverter,
  which put FORMAT into the D pin of ``access_register_value[0]`` on a
  register access of index 0x08, and leave the old function otherwise.
* One spare XOR2 in each output stage takes ``saturated[15]`` and FORMAT, and
  replaces ``saturated[15]`` at the pin of the DAC register's load select
  alone. Synthesis stores ``dac_code[15]`` inverted, in a flip-flop that
  resets to 1 with an inverter to the pad, and builds the select from an
  AND-OR and a NOR with an inverted input. The other loads of
  ``saturated[15]`` (its own bank's hold and the scan chain) keep the net. A
  gate after the select would flip the held code when FORMAT changes between
  loads, and the reset code 0x8000 would no longer show at the pins.
* FORMAT drives each output stage through its own spare ``sg13g2_buf_4``.
  From the register beside ``reg_file`` the wires run about 0.8 mm to
  ``u_output_stage_i`` at the spine's right end and about 1.8 mm to
  ``u_output_stage_q`` in the trunk channel. Without the buffers the
  register's net had a slew of 2.70 ns against a limit of 2.51 ns.

On the current layout the change takes 16 spares from five groups, each
the nearest unused one of its kind, the inverter included. The report of the spares taken and the nets routed again is in
``doc/integration.rst``.

Scripted stage
--------------

``flow/a1`` copies A0's signed-off database of the chip over the changed
partition, connects the spares by a script, reroutes only the changed nets,
refills the metal and writes the GDS. Hold and setup are repaired with spare
buffers and rerouting alone, and antenna violations with jumpers to a higher
metal alone, because a diode is a base-layer change. The FORMAT flip-flop
joins a scan chain through its own SCD and SCE pins, just ahead of the
nearest chained flip-flop on the same clock leaf, and the chain list for the
scan checks follows. The changed RTL is synthesized for equivalence only.
The GDS keeps A0's device fill as it is and gets new metal fill, since the
fill script drops device fill where metal fill crowds it, and an XOR of
every base layer against A0's GDS must be empty.

Frozen
------

No cell is added, removed, moved or resized, the fill cells included. The
ports, pins and their order, the outline, the clock tree and every base layer
stay as in A0, and sign-off's frozen check compares them with the database
that ``harz_tsp_eco`` read. Only Metal1 to TopMetal2 and their vias change.
A fix that needs a cell where no spare stands, a diode, a cell of another
drive strength or a new clock branch cannot be made this way and needs new
base masks.


Floorplan
=========

The die is square with 20 pads a side. The core holds the four partitions as
a 2x2 array split by a horizontal spine of top logic::

                     top pads: spi_*, test_mode, scan_*
            +---------------------+----+---------------------+
            |  u_mod2 (MX)        |    |  u_mod3 (R180)      |
            |               pins  |    |  pins               |
            +---------------------+----+---------------------+
     left   | hop_ram1             hop_engine,     hop_ram3  |  right
     pads   |                      time_base,     hop_ram2   |  pads
     bst_*  | hop_ram0     burst_rx, wideband_sum  ctx_ram   |  dac_i
            +---------------------+----+---------------------+
            |               pins  |    |  pins               |
            |  u_mod0 (R0)        |    |  u_mod1 (MY)        |
            +---------------------+----+---------------------+
            |========== 30 um clock trunk channel ===========|
            +------------------------------------------------+
      core_clk (lower left)        bottom pads: dac_q, dac_clk

Each partition's pins lie on its top edge within 110 um of its right end,
alternating on Metal2 and Metal4, with the clock pin nearest that end. The
orientations R0, MY, MX and R180 turn every pin edge toward the spine and
bring all four clock pins to the spine's centre, where the vertical channels
meet it. The channels between neighbouring partitions are 49.92 um wide. A
30 um channel along the core's bottom edge carries the clock trunk from the
pad to the lower vertical channel and up it to the spine's centre.

The core is two partition widths and one channel wide, so nothing of the top
lies beside the partitions but the channels. The spine's height follows from
the top's own area at 63%. The pin zones are the last 110 um of each
partition's spine-facing edge at its inner end, on both edges of the spine,
and 50 um into the spine. The five top SRAMs lie in the spine at least 40 um
apart, with their halos clear of the pin zones and of the trunk's entry into
the spine, where the lower vertical channel meets it. An SRAM's halo is 20 um
on its pin edge and 5 um on its other edges, and an SRAM at the core's side
edge sits flush with it. Placement density is held to 30% over the whole
length of the vertical channels and to 50% in the pin zones, where the
partitions' pins, their antenna diodes and the port registers meet.

Two SRAM arrangements were placed and routed globally on the same netlist
(``runs/harz_tsp_sram_arrangement.rst``):

- centre: ``ctx_ram`` across the middle of the spine with its pins down, and
  a ``hop_ram`` pair at each end, stacked with their pins facing each other.
  ``ctx_ram`` then covers the spine's centre, so the clock's root moves to the
  macro's lower halo edge and the upper partitions' branch crosses the macro
  on a tap of its own.
- end: the left pair as before; ``ctx_ram`` along the spine's lower edge at
  the right end with its pins up, under the right end's upper ``hop_ram``;
  the fourth ``hop_ram`` left of that one at mid height, pins up. The spine's
  centre stays free for the clock's root.

The end arrangement is used. It needs 9% less wire (1.67 against 1.84 m) and
leaves no global-routing overflow, with the same SRAM read slack, and it
keeps the clock's root and both partition pairs on one tap at the spine's
centre. The flow still moves the root under an SRAM's halo if one covers the
centre. Each SRAM wrapper registers its read data at the macro, so the
distance between the two ends costs only wire between two registers, and the
``ctx_load`` copies are one register a partition, placed by its pins.

A partition has 129 signal pins (89 inputs and 40 outputs). Spread over
110 um on two layers, that is 65 pins a layer at 1.7 um, or 3.5 tracks of
0.48 um, which the router can reach without detours.

The macro sizes are those of the kit's LEF:

==================================  ================  ======  =======
macro                               size (um)          um2     number
==================================  ================  ======  =======
RM_IHPSG13_1P_512x16_c2_bm_bist     236.8 x 191.3     45,309  8
RM_IHPSG13_1P_256x32_c2_bm_bist     416.6 x 118.8     49,488  4
RM_IHPSG13_1P_64x64_c2_bm_bist      784.5 x 64.4      50,489  1
==================================  ================  ======  =======

Utilization in a partition is cells and macros over the partition's core. In
the top it is top cells and top SRAMs over the core less the four partition
outlines, channels included. The outlines follow from the first synthesis
and the first routed layouts. Because the outline is fixed before the clock
tree and repair, which move the cell area by up to half a point from one
run to the next, a routed layout meets its target when it lies within one
point of it (61% to 63% in the partition, 62% to 64% in the top), and
``make check-floorplan-routed`` holds it to that band. The release 1.1
layouts are at 62.4% and 63.6% (61.5% and 62.7% in release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - partition outline
     - 937.44 x 740.88 um, routed at 61.7% in its first run
       (``runs/modulator_outline_62.rst``) and at 61.5% in the release
   * - core width
     - 2 x 937.44 + 49.92 = 1924.80 um
   * - top cells
     - 309,147 um2 synthesized with scan flip-flops, times 1.101 for the
       tree and repair (the routed top of this floorplan grew from 309,147
       to 340,429 um2), is 340,400 um2
   * - top area at 63%
     - (340,400 + 4 x 49,488 + 50,489) / 0.63 = 934,600 um2
   * - channels
     - 1924.80 x 30.24 + 2 x 740.88 x 49.92 = 132,200 um2
   * - spine
     - (934,600 - 132,200) / 1924.80 = 416.9, so 419.58 um (111 rows)
   * - core height
     - 30.24 + 2 x 740.88 + 419.58 = 1931.58 um
   * - pad ring depth
     - core ring 30 um (two 10 um rings 5 um apart, 5 um from the core),
       25 um to the pads, 180 um pad cell, 140 um for the 70 um bond pads
       and the seal ring, 375 um a side
   * - die
     - 1931.58 + 2 x 375 = 2681.6, so 2690 um square (7.24 mm2, goal at
       most 7.30 mm2)
   * - pad pitch
     - the widest at which every side's group, centred on its channel or
       the spine, fits between the 180 um corners: 98.4 um, set by the
       bottom side, whose group of 19 pads is centred on ``dac_clk``

The spine height leaves room for the SRAM stacks. Each SRAM stands 5 um
off the spine's edge. At the left end the two ``hop_ram`` rows
(2 x 118.8 um) leave 172.0 um between them for the read registers and
``hop_engine``'s wiring, and at the right end ``ctx_ram`` (64.4 um) and the
upper ``hop_ram`` keep 226.4 um between their pins.

The 63% counts the channels, so the spine itself is denser. The spine is
807,600 um2, of which the SRAMs and their halos take 313,700 um2, so the
top's 340,400 um2 of cells fill 69% of what is left if no cell goes into the
channels. The vertical channels take about 22,000 um2 of cells at 30%
density, which brings the spine to about 64%, close to the partition's own
figure at which it routes clean.

The pad order is given in ``doc/interface.rst``. The ``dac_q`` and
``dac_clk`` pads sit in the middle of the bottom side under the lower
vertical channel, the ``dac_i`` pads in the middle of the right side level
with the spine, the burst pads in the middle of the left side level with the
spine, and the SPI and test pads in the middle of the top side over the upper
vertical channel. The core clock pad is the first pad of the bottom side at
the lower-left corner. At a pitch of 98.4 um the 420 um spine spans about
four pad slots a side, so most ``dac_i`` and burst pads lie beside the
partitions, and their wires run in the 55 um between the core and the pads
(25 um beyond the 30 um core ring), which is kept free of cells for them.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - pad at the lower-left corner (``clk`` at the partition)
     - 7.692 ns, 50 ns in shift
     - the core, both levels
   * - ``dac_clk``
     - ``phase`` register, ``core_clk`` divided by 2, forwarded on pad
       ``dac_clk``
     - 15.384 ns
     - none inside, it only leaves the chip
   * - ``bst_clk``
     - pad, asynchronous
     - 38.46 ns (26 MHz)
     - ``burst_rx`` up to the FIFO
   * - ``spi_sclk``
     - pad, asynchronous, runs only during a transfer
     - 50 ns (20 MHz)
     - ``spi_slave`` shift side

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - scheme
   * - ``bst_clk`` to ``core_clk``
     - asynchronous FIFO of 8 words, Gray pointers through two-register
       synchronizers, words qualified by the pointers
   * - ``bst_frame``
     - toggle on ``bst_clk``, two-register synchronizer into ``core_clk``
   * - burst FIFO overflow
     - toggle on ``bst_clk`` into ``core_clk``, whose copy in the core
       returns through a two-register synchronizer as the acknowledge. The
       toggle flips only while it equals the acknowledge, so a drop while a
       report is crossing joins that report.
   * - ``spi_sclk`` to ``core_clk`` and back
     - toggle handshake through synchronizers, held data qualified by the
       toggle
   * - ``spi_cs_n``
     - asynchronous reset of the SPI shift register, bit counter and MISO
       register while high
   * - ``rst_n``
     - asynchronous assertion, synchronized release in ``core_clk`` and
       ``bst_clk``

The core clock is the known risk. It enters at a corner, far from three
partitions and most SRAMs, and late arrival there shows up as setup and hold
on the sample buses and ``ctx_load``. The trunk therefore runs in its own
30 um channel along the core's bottom edge to the lower vertical channel and
up it to the spine's centre, about 1.9 mm in all, with no other cells on the
way. At the spine's centre it splits into the four partition clock pins, which
all lie there, and into the top's own tree. The top's tree is balanced to the
partitions' insertion delay, so that the sample buses and ``ctx_load`` see the
same clock at both ends.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - insertion budget, slow corner
     - ns
     - basis
   * - input pad cell
     - 1.0
     - kit Liberty, 0.7 to 1.1 ns
   * - trunk to the spine's centre
     - 1.5
     - about 1.9 mm of buffered wire
   * - partition tree below its clock pin
     - 2.0
     - 937 x 741 um, balanced to 0.3 ns
   * - reserve
     - 1.5
     -
   * - total, limit
     - 6.0
     -

The skew limit of 0.7 ns holds across both levels. The partition's own tree
is built to 0.3 ns (the local skew of the stage budget), the top's tree ends
are matched to the partitions' insertion within 0.2 ns, and 0.2 ns remains
for variation between the two levels' branches.

Skew is measured by the flat timing of both levels (``make check-flat``) on
the routed netlists with the sign-off parasitics of both levels, in
functional and shift mode at the slow and the fast corner, with the
derates at 1.0, since the limit is for the tree itself. Each clock pin
counts with the arrival that a rising edge of ``core_clk`` at its pad
causes. The judged skew is the spread of these arrivals over every
flip-flop on ``core_clk`` in both levels, gated or not, in functional and in
shift mode. In shift the test muxes move the SPI and burst registers onto
``core_clk``, and they count too. The SRAM clock pins are left out of it,
because every SRAM is clocked ahead of its read data flip-flops on purpose
(about 0.2 ns in the partitions), and so are the lockup latches, which
bridge branches of the tree in shift, and the clock gates' own clock pins,
which sit above their banks. The check also reports, without judging them,
the spread over the flip-flops and the 13 SRAM clock pins, over those and
the lockup latches, and the clock gates' arrivals. In the release 1.1 layout
the judged skew is 0.45 ns (slow) and 0.25 ns (fast) in functional mode and
0.63 ns and 0.29 ns in shift, and the insertion is 3.31 ns and 1.45 ns.

``dac_clk`` is a generated clock at the ``phase`` register divided by 2 from
``core_clk``, with a second generated clock at the pad for the output
constraints. The DAC data registers load one core period before ``dac_clk``
rises and change again one core period after it. With t_data and t_clock as
the delays from the core clock's pad to the data and clock pins, the data is
valid 3.0 ns before the rising edge when t_data - t_clock <= 7.692 - 3.0 =
4.69 ns and held 1.5 ns after it when t_data - t_clock >= -(7.692 - 1.5) =
-6.19 ns. Data and clock leave through the same pad type into the same 10 pF,
so the pad delay cancels to first order. The DAC data registers load only
on the core clock edge at which ``dac_clk`` falls, which an RTL assertion
in the output stage checks. The output constraints therefore move the hold
check's launch edge from ``core_clk`` to the DAC ports one core period
later (a hold-only multicycle), and paths into the DAC registers stay
single-cycle.


Timing budget
=============

At the slow corner (1.08 V, 125 C) with OCV, one register-to-register stage
has the following:

==========================================  ======
item                                         ns
==========================================  ======
period                                       7.692
setup uncertainty                            -0.23
setup with the scan mux                      -0.33
clock to output                              -0.40
local skew                                   -0.30
derate, 5%                                   -0.38
left for logic and wires                     6.05
logic planned per stage, at most             5.5
==========================================  ======

The 0.55 ns between the last two lines is left for wires and repair. Every
multiplier is pipelined over at least two stages, and adders wider than
24 bits are split or use a fast structure.

An SRAM read takes 6.3 ns (512x16) or 5.2 ns (256x32 and 64x64) from the
macro's clock at the slow corner. With 5% derate and a capturing register's
setup, the 512x16 needs 6.3 x 1.05 + 0.33 = 6.95 ns of the 7.16 ns left after
uncertainty and skew, which leaves no room for logic. Every SRAM wrapper
therefore registers read data in flip-flops placed at the macro's pins with
no logic in front, and the SRAM's clock arrives no later than theirs. The
smaller macros need 5.79 ns and keep 1.4 ns.

Partition ports use at most 30% of the period (2.31 ns) inside the partition
on each side. Every input goes straight to a flip-flop and every output comes
straight from one. The partition's constraints give each port 70% of the
period (5.38 ns) outside. Of that, 40% (3.08 ns) is the route between the
partition pin and the top register, and 30% is the top register's own side.
The budget holds for the worst of the four placements. From the spine's
centre, where the top registers that face the ports sit, the farthest pin of
any placement lies within 135 um along the spine and 212 um across it, so the
longest route is about 340 um. The four placements mirror each other about
that centre, so they differ only by the top's own placement. The flat timing
across both levels, with extracted parasitics, is the final check.

Hold across the partition boundary has no separate budget, because both ends
of every port path are flip-flops with only wire between them. The
partition's constraints give each port a minimum external delay of 0, so the
partition holds its own inputs with nothing from outside. The top repairs
hold on its side against the partitions' timing views at both corners, one
corner a session, and places the hold buffers by the paths. Flat timing
across both levels at both corners checks the result. The scan enable is the
one input where the partition's view holds looser than the flat path, which
runs through fast buffers inside the partition, so the top puts a delay cell
in front of each partition's ``scan_en`` in its shift repair.

Metal fill
----------

The GDS carries metal fill that the routed databases do not hold: the
partition's own on Metal1 to TopMetal1, the chip's on the same layers
outside the partitions, and the chip's TopMetal2 over the whole die.
Sign-off extracts the databases, so its timing sees no fill.
``make check-fill-timing`` reads the fill of each configuration's GDS, adds
it to the signed-off database, extracts with the kit's rules as sign-off
does and times setup at the slow corner and hold at the fast corner in both
modes, with sign-off's constraints, 5% OCV and uncertainties. Extracted
without the fill, the same setup must give sign-off's own parasitics line
for line, and at the partition sign-off's own slacks. At the chip, the partition is extracted once for each placement,
with the chip's TopMetal2 over that placement carried into the partition's
coordinates, and both levels are timed flat.

The fill is floating, and the extractor has no floating conductor, so the
fill is added as the wires of a grounded net. Grounded fill bounds floating
fill from above, net by net. With every other conductor at 0 V, a net's
capacitance follows from the least field energy over the potentials that
are constant on each conductor. A floating shape may take any constant, a
grounded one only 0. Grounding therefore narrows the set over which the
least energy is taken and can only raise the capacitance, while removing
the fill widens it and can only lower it. Each net's capacitance with the
real fill lies between sign-off's and the check's, and the timer, which
counts coupling capacitance as capacitance to ground, gives each net its
longest delay with the grounded fill.

A slack depends on the clock as well as the data, and fill on a clock
branch can credit a check: a later capture credits setup, a later launch
credits hold. The check therefore times the fill on every net, on the data
nets alone with the clock nets as sign-off extracts them, and on the clock
nets alone. For every endpoint within 0.5 ns of failing it then takes the
slack with the capturing clock at the end that hurts and moves the
launching register's clock by its own delay from the fill. Counting that
delay whole, on branches that launch and capture share too, leaves the
result on the safe side. The least of these slacks counts. Since each net's
capacitance lies between the two ends, each endpoint's slack with the real
fill lies above it. The extractor rounds small couplings to ground, which
takes a little off a few nets with the fill, and the check fails if a net
loses more than its coupling threshold of 0.1 fF, because the bound then
does not hold for that net.

At the partition, the ports keep the reference latency that their budgets
were set against, the mean clock arrival without the fill, because the fill
inside the partition does not move the top's registers beyond its ports.
Held so without the fill, the reference gives sign-off's slacks exactly,
which the check asserts. The chip's ports count from their clocks at the
pads.

The fill costs the partition's worst paths about 0.12 ns and delays the
chip's clock branches into a partition by up to 0.22 ns. The partition
therefore repairs setup to a margin of 0.25 ns, with ``scan_en`` held at 0
as the functional constraints hold it, so that the enable's tree keeps the
buffers that ``repair_design`` gave it, and a 4x buffer drives the wire from
each scan chain's last register to its ``scan_out`` port. The fill keeps
0.45 um from the layer's own shapes on Metal1 to Metal4, 0.8 um on Metal5
and 3.1 um on TopMetal1 and TopMetal2. Metal5 keeps the larger space because
the extraction rules give a Metal5 wire less capacitance with a grounded
neighbour 0.45 to 0.55 um away than with none, which would leave the bound
unproven for that wire. With the fill, the chip keeps 0.170 ns of setup in
func, 2.1 ns in shift and 7 ps of hold, at a scan enable pin in shift, and
the partition 0.195 ns of setup and 54 ps of hold. The figures of each
configuration are in ``runs/harz_tsp_fill_timing.rst``.


Power
=====

There is one core supply (VDD, VSS) and one I/O supply (IOVDD, IOVSS). Six
core and five I/O supply pairs sit around the die. The bottom side, which the
DAC Q bus fills, has no core pair. The right side has one, the left three and
the top two.

The partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps, and its supply pins
are on TopMetal1. The Metal5 straps cross the SRAMs' Metal4 supply pins. The
top has a core ring with horizontal sides on TopMetal2 and vertical sides on
TopMetal1, horizontal 4 um straps on TopMetal2 at a 60 um pitch, vertical
2.2 um TopMetal1 straps at a 75.6 um pitch down to the Metal1 rails, and a
grid of 1.8 um Metal5 straps at a 10 um pitch over each top SRAM, joined to
its Metal4 pins and to TopMetal1. Every SRAM's VDD! and VDDARRAY! pins are
on VDD and its VSS! pins on VSS. The TopMetal2 straps reach the partitions'
TopMetal1 pins by TopVia2, and top signals stay at or below TopMetal1.
Nothing of the top but its TopMetal2 and those vias lies over a partition:
the partition's abstract blocks Metal1 to TopMetal1, so the top's
TopMetal1 straps stop at the partitions and no top wire crosses them, since
each level is extracted without the other's metal.

Rule TM2.bR of the SG13G2 layout rules asks for 5 um between TopMetal2
lines that run side by side for more than 50 um where one is wider than
5 um. The two 10 um ring lines are therefore 5 um apart. The 4 um straps are
narrower than 5 um and keep the normal spacing among themselves, but the
straps nearest the ring's horizontal sides stay 5 um from them. The rule is
measured on the final layout.

Static IR drop is at most 3% of the supply on each rail. Because the drops of
the two levels add, the top takes 2.0% (24 mV at 1.2 V) and the partition 1.0%
(12 mV). DC current density is held to the limits of the technology LEF.


Dynamic power
=============

Release 1.0 has no clock gate. On the sign-off workload (``test=workload``,
typical corner, activity from the gate-level run) the chip takes 189.3 mW:
63.7 mW in the pads, which drive the DAC buses into 10 pF, 23.5 mW in the
top's own cells and 25.53 mW in each partition. In a partition 15.79 mW goes
to the 2,570 flip-flops, 4.58 mW to the clock tree and 5.16 mW to logic
(``runs/power_release_1_0.rst``). A flip-flop takes about 4.6 uW at its clock
pin in every cycle, whether it loads or holds, and its share of the tree
about 1.8 uW, so most of the power is the clock's.

Release 1.1 must take at most 22.0 mW a partition and 175.0 mW for the chip
on the same workload, with the function, the floorplans and every other
target unchanged. The pads give nothing, because their power is the DAC data
into the specified load. The recovery comes from clock gates, from a tree
that spends less in its leaf buffers, and from smaller cells where the
timing allows.

Clock gates
-----------

A gate is the kit's latch-based integrated clock gate with a test enable
(``sg13g2_slgcp_1``), placed only through ``rtl/common/clock_gate.sv``.
Synthesis infers none. The gate passes a rising edge of the clock when its
enable was high at that edge, so the bank behind it is clocked only in the
cycles in which it loads.

A bank is gated when it has at least 8 flip-flops that share one load enable
and that enable is high in at most half the cycles of the workload. Any
other bank keeps its enable multiplexer alone, because the gate's own clock
pin, which switches in every cycle, would cost about as much as it saves.
``mem_din`` of the burst SRAM wrapper, for example, loads in 479 cycles of
480. Synchronizers, the time base's cycle counter, ``phase``, the DAC output
registers and the SRAM read-data registers stay on the free clock, and the
SRAMs keep their chip selects.

The enable of a gate is the bank's existing load enable, a flip-flop or a few
gates behind one, and it covers every cycle in which release 1.0 loaded any
register of the bank, the clears at a slot's load included. Where release 1.0
had an expression or a chain of branches, it is now a named signal that
drives both the gate and the bank. The bank
keeps its ``if`` on that enable, so its next-state logic, reset and timing
are those of release 1.0, and the gate only removes the edges in which the
bank holds. No register changes its cycle and no multicycle path arises.
Keeping the multiplexers also keeps the cell area of the fixed outlines
within the utilization band. Removing them from the 3,000 or so gated
flip-flops would take out roughly 9 um2 each, more than a point at both
levels.

The gate's test enable is ``scan_en`` or the bank's own reset (``rst_n`` in
the core, the ``bst_clk`` domain's reset in the burst receiver and the SPI
reset on the ``spi_sclk`` side). With ``scan_en``
high every gated flip-flop is clocked, so it shifts, and capture runs on the
functional enable. While the reset is asserted the gate is open, so every
gated register sees the same clock edges in reset as in release 1.0. The
registers' reset is asynchronous, but a simulator acts on its falling edge,
and from random start states the gated registers otherwise kept their start
values until their first load, which the bench showed at the DAC pins.

Each changed unit is proved equal to its release 1.0 source
(``tests/cases/release_1_0/``) by ``make gate-equiv``, twice: with the gate
passing the clock, so that the bank's own enable decides, and with each kit
gate turned into a load enable on the flip-flops that it clocks. The first
proof shows that every bank loads exactly when it did in release 1.0, in
every case (time base loads and ``bst_frame`` realignments at any offset
included), and the second that no gate shuts in a cycle in which its bank
loads.

Gated banks
~~~~~~~~~~~

The rates are those of ``make gate-rates`` on the workload, the share of the
clock's rising edges in which the gate's enable is high. Bits are per lane in
the partition, except for ``carrier_sum``. The enables are the named signals
of the RTL. ``ctx_valid`` and ``restart`` of a lane come from the partition's
registered copies of its ports (``ctx_valid_q`` with the lane's carrier, and
``ctx_load_q``).

=====================  =================================  ====  ===================  ===========
gate                   registers                          bits  enable               rate
=====================  =================================  ====  ===================  ===========
``sample_index``       ``sample_index``                   12    ``sample_load``      1/30
``u_ctx`` shadow       shadow context                     42    ``ctx_valid``        once a slot
``u_ctx`` active       active context                     42    ``restart``          once a slot
``u_ram`` held         held write                         26    ``held_load``        under 1/480
``u_shaper`` history   ``history``                        20    ``symbol_in_valid``  1/480
``u_shaper`` setup     ``branch``, ``depth``, ``enable``  8     ``start``            1/30
``u_shaper`` acc       ``acc_newest``, ``acc_older``      44    ``prod_valid``       1/3
``u_cic`` x_delay      ``x_newest``, ``x_older``          30    ``x_valid``          1/15
``u_cic`` c1_delay     ``c1_newest``, ``c1_older``        32    ``c1_valid``         1/15
``u_cic`` c2_delay     ``c2_newest``, ``c2_older``        34    ``c2_valid``         1/15
``u_ramp`` position    ``position``                       12    ``mark``             1/30
``u_ramp`` slot_power  ``slot_power``                     8     ``power_load``       once a slot
``u_nco`` slot_freq    ``slot_freq``                      32    ``freq_load``        once a slot
``u_nco`` phase_low    ``phase_low``, ``phase_carry``     17    ``phase_zero``       1/2
``u_nco`` phase_high   ``phase_high``                     16    ``phase``            1/2
``u_nco`` even         ``cos_mag``, ``cos_neg``, ``b_i``  32    ``phase_zero``       1/2
``u_nco`` pair         ``b_i_pair``, ``b_q_pair``         32    ``phase``            1/2
``u_sum`` total_i      ``total_i``                        18    ``phase_zero``       1/2
``u_sum`` sample       ``smp_i``, ``smp_q``               36    ``phase``            1/2
=====================  =================================  ====  ===================  ===========

That is 36 gates in front of 932 of the partition's 2,562 flip-flops. The
phase accumulator halves, the mixer's operand banks and the carrier sum load
on one value of ``phase`` only, at a rate of exactly one half. The CIC
integrators and the mixer's multiplier pipeline load in every cycle, I and Q
in turn, and their values change in 53% to 92% of the cycles, so no enable
can reach one half there. The partition's port registers (``ctx_data_q``,
``bw_data_q``, ``bw_addr_q``) load in every cycle with no enable, and an
enable from the ``ctx_valid`` and ``bw_valid`` ports would arrive late in the
cycle, not from a flip-flop of the partition.

The top's 53 gates sit in front of 2,094 of its 2,812 flip-flops:

============================  ======  =======  ========================================  =============
unit                          gates   bits     enables                                   rate
============================  ======  =======  ========================================  =============
``u_wideband_sum_i``, ``_q``  3 each  2 x 91   valid of the stage before                 1/2
``u_inv_sinc_i``, ``_q``      4 each  2 x 305  valid of the stage before                 1/2
``u_output_stage_i``, ``_q``  5 each  2 x 191  valid of the stage before                 1/2
``u_time_base``               3       136      conversion step, slot strobe, frame load  under 1/4,000
``u_hop_engine``              6       194      one engine state each                     under 1/700
``u_ctx_broadcast``           1       49       ``shadow_valid``                          under 1/6,000
``u_reg_file``                3       138      register write, host request              under 1/2,000
``u_burst_writer``            1       26       ``word_valid``                            1/300
``u_spi_slave``               4       129      request, answer, address, write data      under 1/50
``u_burst_rx``                11      248      pointers, FIFO entries, high byte         under 1/50
============================  ======  =======  ========================================  =============

The top's summers, filters and output stages are separate for I and Q, and
each loads on the valid of the partitions' samples, every second cycle. The
rates of the ``u_burst_rx`` banks on ``bst_clk`` and of the address and data
banks of ``u_spi_slave`` on ``spi_sclk`` are of their own clocks' edges. The
registers that reset to a value other than zero (``gain``,
``now_step_fn``, ``now_step_t2``, ``now_step_t3``, ``count_n``, 45 flip-flops)
stay on the free clock. The frame step of the time base and the summers'
input registers load in every cycle.

Gate timing
~~~~~~~~~~~

A gate sits one or two levels above its bank in the tree, so its clock
arrives earlier than the bank's by the delay of the branch below it, 0.2 to
0.5 ns at the slow corner, and the kit's setup at the enable pin is about
0.1 ns. An enable launched by a flip-flop and passed through a few gates
arrives within about 2 ns of the clock, so the setup holds with several
nanoseconds in hand. The enables that pass through most logic are ``start``
and ``held_load`` in a lane, and ``phase`` and ``phase_zero``, which reach
four gates a lane and two in the carrier sum from one flip-flop. The reset
term of the test enable comes from the partition's ``rst_n`` port, which
already reaches every flip-flop's reset pin within the port budget, and at
the top from the reset synchronizers; at the ``spi_sclk`` gates it is the SPI
reset, which the top's bound on ``spi_cs_n`` already covers. Hold at the gate gains by the same
offset, because the enable is launched by a flip-flop clocked at a leaf,
after the gate's clock. The timer checks the gate's setup and hold arcs on
the enable and the test enable at both corners and in both modes, with no
exception.

Clock tree
----------

The gates are nodes of the tree. The tree builder builds a branch below each
gate and balances it against the free branches. The kit's Liberty limits
every pin to a fanout of 8, clock pins too, so each gate drives a small tree
of its own. A gate whose bank spreads over more than 300 um is copied, and
each copy is placed in the middle of its part of the bank.

The leaf buffers drive clusters of at most 8 clock pins. Release 1.0 drove
them with the same ``sg13g2_buf_4`` as the levels above, which spends a
large share of a cluster's clock power in the buffer itself. Sign-off
allows 150 ps of slew at a clock pin at the typical corner. With
``sg13g2_buf_1`` at every leaf the release 1.0 partition would have saved
1.38 mW, but its leaf slew reached 0.33 ns at the slow corner, about twice
that limit. The partition's tree is therefore built with ``sg13g2_buf_2``
at the leaves and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` above them, to a
slew aim of 0.15 ns at the slow corner, which gives about 90 ps at the
typical corner. A gate drives at most 8 pins, like any buffer of the tree,
and its output slew is checked with the rest.

At the top the gated branches are built first and held while the main tree
is built. Built together, the tree builder sized about 360 buffers of the
gated branches up to ``sg13g2_buf_16`` to balance them, which cost power and
took the top's utilization to 65.3%.

Insertion stays at most 6.0 ns and skew at most 0.7 ns across both levels,
with every gated flip-flop counted, at both corners and in both modes
(``make check-flat``). The skew is judged over the flip-flops, gated or not,
in functional and in shift mode. The gates' own clock pins arrive early on
purpose, like the SRAMs', and are reported apart. Release 1.0's insertion
was 2.50 ns at the slow corner, so the gate's stage and the slower leaves
fit in the reserve of the insertion budget.

Scan
----

A gated branch belongs to the balanced tree of the clock that feeds its
gate, so a chain may pass between gated and free flip-flops without a lockup
latch, and hold in shift is repaired like any other path. Every gated
flip-flop stays on its chain, which is ordered by location as before.

Expected saving
---------------

A gated flip-flop saves about 6.4 uW times the share of cycles in which its
gate is shut, and a gate costs about 3.6 uW. The partition's gates remove
about 764 clock edges a cycle, about 4.8 mW, and the smaller leaf buffers
about 0.8 mW more, which puts a partition near 21 mW. The top's gates remove
about 1,130 edges of ``core_clk`` a cycle and some 250 of the slower clocks,
about 7.5 mW. With the pads unchanged the chip comes to about 160 mW. With
every partition at its goal of 22.0 mW the top's own cells would have to
stay at or below 23.3 mW, so the chip's goal rests on the partitions' gates
more than on the top's.

Area
----

The outlines are fixed, so each level's utilization follows its cells. The
gates add about 31 um2 each (0.2 point in the partition), the multiplexers
stay, and the smaller leaf buffers take about 4 um2 each off. A
cell is made smaller only where the level stays within its band (61% to 63%
in the partition, 62% to 64% in the top), which ``make
check-floorplan-routed`` holds.


Size
====

The partition is planned at about 24,000 cells with ``CARRIERS`` = 2 (about
11,500 a lane and 1,000 shared) and the top at about 20,000 cells, 116,000 in
all, with 13 SRAMs. Each level's limits allow its synthesis up to 1.5 times
twice its estimate, 72,000 cells for the partition and 60,000 for the top.

The first synthesis gave 16,973 logic cells for the partition with
``CARRIERS`` = 2 and 8,620 with ``CARRIERS`` = 1, and 16,153 for the top. The
chip then holds 4 x 16,973 + 16,153 = 84,045 logic cells and 13 SRAMs, 28%
below the plan's estimate, because the lanes share one multiplier in the
pulse shaper and one adder between I and Q in every CIC stage. ``CARRIERS``
stays at 2, and the partition's outline is 937.44 x 740.88 um in place of
the planned 1150 x 900 um (``runs/first_synthesis.rst``).

The first synthesis counts logic cells, buffers and ties aside, for both
values of ``CARRIERS``. Only ``CARRIERS`` = 2 gives 13 SRAMs, so it stands
unless its count passes a level's ceiling or what sign-off can run. A count
that differs from the estimate corrects the planned size and the outlines.


Scan
====

There are three chip scan chains. Chain k runs from ``scan_in[k]`` through a
top segment and through chain k of each partition to ``scan_out[k]``. The
chains are stitched after placement, by location. The partition's
``scan_out`` ports are tied to 0 in the RTL until then. A lockup latch sits
wherever a chain crosses between branches of the clock tree, and no chain
ends on the first register of a synchronizer.

In shift mode ``test_mode`` and ``scan_en`` are 1 and ``core_clk`` runs at
20 MHz. The test clock muxes (``rtl/common/clock_mux.sv``) put the
``bst_clk`` and ``spi_sclk`` registers on ``core_clk`` whenever ``test_mode``
is 1, so in capture (``scan_en`` = 0) every register runs on ``core_clk`` too.
The shift constraints set ``test_mode`` to 1 and leave ``scan_en`` free.
Shift and capture paths are then timed under ``core_clk`` at 50 ns with
0.05 ns hold and 0.23 ns setup uncertainty, with no asynchronous exceptions
between the former domains. Clock gates, synchronizers, clock muxes and SRAMs
are instantiated only through wrappers. The SRAMs' BIST inputs are tied off,
A_DLY is tied to 1, and the bit masks are all ones except for the host's
32-bit half writes of ``ctx_ram``.


References
==========

* 3GPP TS 45.002, Multiplexing and multiple access on the radio path,
  clause 6.2.3 (hopping sequence generation).
* 3GPP TS 45.004, Modulation, clause 2 (GMSK), clause 3 (8PSK) and
  clause 3.5 (pulse shaping).
* IHP SG13G2 layout rules, rule TM2.bR.
* IHP SG13G2 SRAM and I/O cell libraries, Liberty and LEF views.
