#!/usr/bin/env python3
"""Harz-TSP reference model

Bit-exact model of the chip's DAC output for a bench stimulus file.

    import harz_model
    events, end_cycle = harz_model.parse_stim("tests/cases/NAME.stim")
    result = harz_model.run(events, end_cycle)
    harz_model.write_exp("tests/cases/NAME.exp", result)

or from the shell: python3 model/harz_model.py tests/cases/NAME.stim

run() returns a ModelResult:

    samples    numpy array (count, 2) of DAC codes (I, Q), offset binary, one
               row per 2 core cycles; row g covers bench cycles
               core_start + 2g and core_start + 2g + 1 until the first reset
    segments   sample indices at which the bench must re-align (row 0 first)
    segment_kinds
               one letter for each entry of segments: "" for the first, "S"
               after a bst_frame realignment, "R" after a reset
    reads      (event index, address, value) for every R event, so that a
               generator can fill in the expected read data
    warnings   stimulus that races a crossing the bench cannot fix to the
               cycle (the outcome is then not defined by the model)
    output     the same samples as signed output-stage values
    partitions numpy array (4, count, 2) of the partition sums smp_i, smp_q
               on the same rows, for benches of one partition
    slots      one record a slot: strobe cycle in the bench's count, FN,
               TN, the eight contexts (Context.ctx_data() gives the 48-bit
               shadow context word), the 32 burst words each carrier sends,
               and the number of resets before it (epoch)
    resets     one record a reset: the cycle of its X event, the stimulus
               line, the new cycle 0 in the count before it (release), and
               the first row after it
    cut        event indices of the SPI transfers that a C or X event cut;
               the bench checks no read data among them
    pin_offsets
               one entry for each entry of segments: the segment's first row
               after its last reset, and the earliest and latest shift of the
               chip's rows from the model's, in cycles (nonzero only after a
               bst_frame realignment); pin_cycles(row) turns them into the
               cycles in which the DAC can capture a row
    raced      stimulus lines of the SPI writes and burst words that race
               rst_n; run(..., flip=lines) models the other outcome of those
    sampled_end
               the last cycle, counted from the last reset, whose rising
               dac_clk edge the bench samples before it ends the run

write_exp() writes the samples of each segment from its first nonzero row,
with a line S or R between segments and a line T with the cycles of its
first sample. A segment before a reset or the end of the run stops after
the last row that the DAC takes, at the segment's latest timing, in the
cycle in which rst_n falls or the last cycle that the bench samples. It
refuses a stimulus whose output is not zero next to an S boundary, because
the bench could not re-align there.

The core side is cycle-exact. The datapath has no pipeline delay in the
model: sample j of a slot whose strobe is in cycle S is row
(S + 4 + 2j - core_start) / 2. The chip's DAC captures that sample
dac_latency (45) cycles later, at the rising dac_clk edge of cycle
S + 49 + 2j.

Host-side timing is held in BenchTiming and follows tb/harz_tsp_tb.sv at
7.692 ns. The bench drives every input 0.3 cycle after a rising core_clk
edge, and an event whose cycle has passed starts in the next cycle. Events
are taken one at a time in file order, and W, R, B and F each start at
their cycle or when the one before has finished, whichever is later.

An SPI transfer is counted in cycles from the rising edge of its start
cycle. At 20 MHz, rising SCLK edge k comes spi_lead_cycles +
k spi_sclk_cycles later (3.55 + 6.5k), CS rises after spi_transfer_cycles
(368), and the next event starts spi_gap_cycles (26) after that. A transfer
that has to wait until CS has been high for 200 ns, or until 250 ns after
rst_n rose, is counted from where it starts, off the cycle grid. A read is
sampled in the core 6 cycles after the cycle of SCLK edge 15, and a write
takes effect 6 cycles after CS rises. A burst word takes 20 cycles and
reaches the burst SRAM 12 cycles after its last byte. The first byte after
a reset is sent no earlier than cycle 20, once four bst_clk edges have
passed. A bst_frame pulse is seen by the time base 8 cycles after its
start, and ends a segment. For the pin timing alone, the cycle f in which the
chip sees the pulse is worked out from the bench's bst_clk edges: the pulse
is driven at the first falling edge after its start (once four rising edges
have passed after rst_n), sampled at the next rising edge, toggled across at
the one after, and seen frame_sync_edges core edges later. A synchronizer
may take one cycle more, so the realigned slot starts at the strobe of f or
of f + 1, which are 0 or 2 cycles apart.

N arms burst bytes that the bench sends through the next reset, which the
chip ignores, so the model skips the line.

K stops core_clk. The bench holds it low after the falling edge in the K
cycle, and the rising edge that would start the next cycle comes the given
number of whole periods late. The cycle count runs on, so the model keeps
counting core cycles and moves every later clock edge by the stop
(edge_time, cycle_at). With two more fields rst_n falls that many ns after
the stop's falling edge and stays low for the last field's ns, and the
restart starts cycle 0 as after any reset. Q sends a burst word as soon as
the port is free, so that Q words follow each other with bst_valid held
high. The bench fails a run in which a Q word's last byte is sampled while
core_clk runs, and the model refuses it. SPI transfers and bst_frame
pulses next to a stop are reported, with one exception. A write whose last
SCLK edge falls in the stop, stop_write_guard_ps or more before the restart,
reaches the register file in cycle R + stop_write_edges, where R is the
cycle that the restart starts. That is the cycle of the overflow report of
the words dropped in the stop, and a W1C write of STATUS there is exact, so
the set wins without a race.

Every burst word is written into the FIFO at the bst_clk edge after the one
that samples its last byte, and the write side counts it until it sees the
take, fifo_seen_edges bst_clk edges later. A word that finds FIFO_DEPTH
counted words is dropped. The core takes one word a cycle, fifo_take_edges
cycles after the write, and the word is in its burst SRAM burst_ram_edges
cycles after the take. These exact cycles replace the 12-cycle bound above
only for words that a stop or a full FIFO delays. A drop reports an
overflow unless the report before it has not been acknowledged yet, in
which case it joins that report. STATUS.OVERFLOW then reads 1 from
overflow_set_edges cycles after the drop, counted like BUSY in the cycles
of the register file. After a stop that cycle is exact, and otherwise it
has one cycle of doubt. A read next to it and a clear within race_margin
of it are reported. A clear in the cycle of a set leaves the bit at 1.

C and X start at their own cycle without waiting for the event before.
C raises spi_cs_n in the middle of the transfer in progress, and a C
without one is an error. The transfer is dropped unless SCLK edge 55 came
before the cut, in which case its write is taken, and the bench does not
check the read data of a cut transfer. A second field keeps CS high for
that many ns before the next transfer.

X drives rst_n low for the given length in ns and cuts the SPI transfer and
the burst word in progress (a third field of 1 lets the SPI transfer run
on, and the chip ignores it). Every register returns to its reset value, so
the time base, a pending load, RUN, GAIN, STATUS, the shadow and active
contexts, the lanes and the FIR history are cleared, while the burst, hop
list and context SRAMs keep their contents. A host write, burst word or
bst_frame pulse that would reach the core at or after the X cycle is lost,
and one within race_margin cycles of it is reported. After rst_n rises the
bench restarts its cycle count at the first rising edge, so every later
event, the E line included, counts from that cycle 0. The core leaves reset
in cycle 1, which has phase 0 and the first strobe, and the model starts a
new row grid and an R segment there. In the count before the reset, cycle 0
falls floor(0.3 + length / 7.692) + 1 cycles after the X cycle (27 cycles
for 200 ns), unless rst_n rises within 0.5 ns of a clock edge, where the
bench moves it 0.5 ns past that edge.

With RUN (CTRL[1]) at 0 the hop engine reads neither SRAM and writes a
disabled context for every carrier. It samples RUN when it starts after a
strobe or a realignment. Note that CTRL is a whole word, so a time base
load that keeps the carriers on writes 3.

STATUS.BUSY is modelled in the chip's own cycles. The register file takes
a read register_read_lead cycles before the model's read cycle, a strobe
lies where the last realignment's shift puts it, and a run lasts as many
cycles as the RTL's engine steps through its carriers. A read within
busy_margin cycles of a change of BUSY is reported, and a host access to
either SRAM during a run widens the end of that run by one cycle.

SRAM contents are 0 in the model; reading a word that was never written is
reported in the warnings, because the chip returns undefined data there.
"""

import bisect
import dataclasses
import heapq
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables as tables  # noqa: E402

SLOT_CYCLES = 75000
FN_MODULUS = 2715648
CARRIER_COUNT = 8
ENGINE_WORST_CYCLES = 900
LOAD_CONVERSION_CYCLES = 23
REALIGN_CYCLES = 1024
SPI_BITS = 56
FIFO_DEPTH = 8

INV_SINC = np.array([1, -4, 10, -34, 310, -34, 10, -4, 1], dtype=np.int64)

C0 = np.array(tables.C0, dtype=np.int64)
COS = np.array(tables.COS, dtype=np.int64)
SIN = np.array(tables.SIN, dtype=np.int64)
RAMP = {0: np.array(tables.RAMP_GMSK, dtype=np.int64), 1: np.array(tables.RAMP_8PSK, dtype=np.int64)}
QT = np.array(tables.QT, dtype=np.int64)
RNTABLE = tables.RNTABLE

# 8PSK Gray map, indexed by the 3-bit value v
GRAY_8PSK = np.array([3, 4, 2, 1, 6, 5, 7, 0], dtype=np.int64)

REG_ID = 0x00
REG_CTRL = 0x01
REG_TB_FN = 0x02
REG_TB_TN = 0x03
REG_TB_NOW = 0x04
REG_GAIN = 0x05
REG_STATUS = 0x06
ID_VALUE = 0x48545350
GAIN_RESET = 128
CTRL_TB_LOAD = 0x1
CTRL_RUN = 0x2


@dataclasses.dataclass
class BenchTiming:
    core_start: int = 1
    period_ps: int = 7692
    drive_ps: int = 2308
    edge_guard_ps: int = 500
    power_up_rise_ps: int = -2838
    spi_sclk_cycles: float = 6.5
    spi_lead_cycles: float = 3.55
    spi_transfer_cycles: int = 368
    spi_gap_cycles: int = 26
    spi_cs_high_ps: int = 200000
    spi_half_ps: int = 25000
    spi_reset_wait_ps: int = 250000
    spi_write_latency: int = 6
    spi_read_latency: int = 6
    burst_word_cycles: int = 20
    burst_last_byte_cycles: int = 15
    burst_latency: int = 12
    burst_reset_cycles: int = 20
    frame_cycles: int = 5
    frame_latency: int = 8
    reset_min_ps: int = 200000
    race_margin: int = 16
    register_read_lead: int = 3
    busy_margin: int = 3
    pipeline_allowance: int = 256
    first_zero_ps: int = 203838
    bst_first_edge_ns: float = 11.1
    bst_half_ns: float = 500.0 / 26.0
    bst_reset_edges: int = 4
    frame_sync_edges: int = 3
    fifo_take_edges: int = 3
    fifo_seen_edges: int = 2
    burst_ram_edges: int = 3
    overflow_set_edges: int = 4
    stop_guard_cycles: int = 16
    stop_write_guard_ps: int = 100000
    stop_write_edges: int = 2
    dac_latency: int = 45


@dataclasses.dataclass
class Event:
    kind: str
    cycle: int
    args: tuple = ()
    line: int = 0


@dataclasses.dataclass
class Context:
    freq: int = 0
    power: int = 0
    mod: int = 0
    en: int = 0
    mai: int = -1

    def ctx_data(self):
        return self.freq | (self.power << 32) | (self.mod << 40) | (self.en << 41)


@dataclasses.dataclass
class ModelResult:
    samples: np.ndarray
    output: np.ndarray
    partitions: np.ndarray
    segments: list
    reads: list
    warnings: list
    slots: list
    end_cycle: int
    timing: BenchTiming
    segment_kinds: list = dataclasses.field(default_factory=list)
    resets: list = dataclasses.field(default_factory=list)
    cut: list = dataclasses.field(default_factory=list)
    pin_offsets: list = dataclasses.field(default_factory=list)
    raced: list = dataclasses.field(default_factory=list)
    sampled_end: int = 0
    fifo: list = dataclasses.field(default_factory=list)
    stops: list = dataclasses.field(default_factory=list)

    def pin_cycles(self, row):
        """First and last bench cycle in which the DAC can capture row, counted from the row's last reset."""
        segment = bisect.bisect_right(self.segments, row) - 1
        epoch_row, early, late = self.pin_offsets[segment]
        cycle = self.timing.core_start + 2 * (row - epoch_row) + self.timing.dac_latency
        return cycle + early, cycle + late


# Stimulus parser

def parse_stim(source):
    if isinstance(source, str) and os.path.exists(source):
        with open(source) as handle:
            lines = handle.read().splitlines()
    elif isinstance(source, str):
        lines = source.splitlines()
    else:
        lines = list(source)

    events = []
    end_cycle = None
    for number, text in enumerate(lines, 1):
        fields = text.split("#", 1)[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "W" or kind == "R":
            events.append(Event(kind, int(fields[1]), (int(fields[2], 16), int(fields[3], 16)), number))
        elif kind == "B":
            carrier, parity, tn, word = (int(value) for value in fields[2:6])
            events.append(Event(kind, int(fields[1]), (carrier, parity, tn, word, int(fields[6], 16)), number))
        elif kind == "Q":
            carrier, parity, tn, word = (int(value) for value in fields[1:5])
            events.append(Event(kind, 0, (carrier, parity, tn, word, int(fields[5], 16)), number))
        elif kind == "K":
            values = [int(value) for value in fields[1:]]
            if len(values) not in (2, 4):
                raise ValueError(f"line {number}: a K line takes a cycle and periods, and may add a reset")
            events.append(Event(kind, values[0], tuple(values[1:]), number))
        elif kind == "F":
            events.append(Event(kind, int(fields[1]), (), number))
        elif kind == "X":
            keep = int(fields[3]) if len(fields) > 3 else 0
            events.append(Event(kind, int(fields[1]), (int(fields[2]), keep), number))
        elif kind == "C":
            high_ns = int(fields[2]) if len(fields) > 2 else 0
            events.append(Event(kind, int(fields[1]), (high_ns,), number))
        elif kind == "N":
            continue
        elif kind == "E":
            end_cycle = int(fields[1])
        else:
            raise ValueError(f"line {number}: unknown event '{text}'")
    if end_cycle is None:
        raise ValueError("stimulus has no E line")
    return events, end_cycle


# Lane arithmetic

def wrap_signed(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def burst_bits(words):
    words = np.asarray(words, dtype=np.int64)
    return ((words[:, None] >> (15 - np.arange(16))) & 1).reshape(-1)


def gmsk_phases(bits, count):
    data = np.zeros(count, dtype=np.int64)
    used = min(count, len(bits))
    data[:used] = bits[:used]
    previous = np.concatenate(([0], data[:-1]))
    diff = data ^ previous
    return (4 * np.arange(count) + 8 * diff) % 16


def psk8_phases(bits, count):
    data = np.zeros(3 * count, dtype=np.int64)
    used = min(3 * count, len(bits))
    data[:used] = bits[:used]
    triples = data.reshape(count, 3)
    value = 4 * triples[:, 0] + 2 * triples[:, 1] + triples[:, 2]
    return (2 * GRAY_8PSK[value] + 3 * np.arange(count)) % 16


def pulse_shaper(phases, count_q):
    q = np.arange(count_q)
    n = q // 16
    m = q % 16
    cos_symbols = np.concatenate((np.zeros(4, dtype=np.int64), COS[phases]))
    sin_symbols = np.concatenate((np.zeros(4, dtype=np.int64), SIN[phases]))
    acc_i = np.zeros(count_q, dtype=np.int64)
    acc_q = np.zeros(count_q, dtype=np.int64)
    for k in range(5):
        tap = C0[m + 16 * k]
        acc_i += cos_symbols[n - k + 4] * tap
        acc_q += sin_symbols[n - k + 4] * tap
    return (acc_i + 64) >> 7, (acc_q + 64) >> 7


def cic_interpolate(x, count_j):
    padded = np.concatenate((np.zeros(3, dtype=np.int64), np.asarray(x, dtype=np.int64)))
    comb = padded[3:] - 3 * padded[2:-1] + 3 * padded[1:-2] - padded[:-3]
    stuffed = np.zeros(15 * len(x), dtype=np.int64)
    stuffed[::15] = comb
    integrated = np.cumsum(np.cumsum(np.cumsum(stuffed)))[:count_j]
    return (wrap_signed(integrated, 24) + 16) >> 5


def ramp_values(mod, count_j):
    q = np.arange(count_j) // 15
    table = RAMP[mod]
    ramp = np.zeros(count_j, dtype=np.int64)
    ramp[q < 32] = table[q[q < 32]]
    ramp[(q >= 32) & (q < 2368)] = 256
    down = (q >= 2368) & (q < 2400)
    ramp[down] = table[2399 - q[down]]
    return ramp


def sine_lookup(angle):
    quadrant = angle >> 8
    k = angle & 255
    magnitude = np.where(quadrant & 1, QT[255 - k], QT[k])
    return np.where(quadrant >= 2, -magnitude, magnitude)


def cosine_lookup(angle):
    return sine_lookup((angle + 256) & 1023)


def nco_mix(b_i, b_q, freq):
    phase = (np.arange(len(b_i), dtype=np.int64) * freq) & 0xFFFFFFFF
    angle = phase >> 22
    sine = sine_lookup(angle)
    cosine = cosine_lookup(angle)
    o_i = (b_i * cosine - b_q * sine + 8192) >> 14
    o_q = (b_i * sine + b_q * cosine + 8192) >> 14
    return saturate(o_i, 16), saturate(o_q, 16)


def lane_output(context, words, count_j):
    """Lane samples 0..count_j-1 after a ctx_load with this context and burst."""
    zeros = np.zeros(count_j, dtype=np.int64)
    if not context.en or count_j == 0:
        return zeros, zeros.copy()

    count_q = (count_j + 14) // 15
    symbol_count = (count_q - 1) // 16 + 1
    bits = burst_bits(words)
    if context.mod:
        phases = psk8_phases(bits, symbol_count)
    else:
        phases = gmsk_phases(bits, symbol_count)

    x_i, x_q = pulse_shaper(phases, count_q)
    y_i = cic_interpolate(x_i, count_j)
    y_q = cic_interpolate(x_q, count_j)

    gain = ramp_values(context.mod, count_j) * context.power
    b_i = (y_i * gain + 32768) >> 16
    b_q = (y_q * gain + 32768) >> 16
    return nco_mix(b_i, b_q, context.freq)


# Top datapath

def inv_sinc(wideband):
    filtered = np.convolve(np.asarray(wideband, dtype=np.int64), INV_SINC)[:len(wideband)]
    return (filtered + 128) >> 8


def output_stage(filtered, gain):
    return saturate((filtered * gain + 512) >> 10, 16)


def dac_code(values):
    return (np.asarray(values, dtype=np.int64) & 0xFFFF) ^ 0x8000


# Hop sequence

def frame_counters(fn):
    return fn // 1326, fn % 26, fn % 51


def mobile_allocation_index(hsn, maio, count, fn, hop=1):
    if not hop:
        return maio % count
    if hsn == 0:
        return (fn + maio) % count
    t1, t2, t3 = frame_counters(fn)
    m = t2 + RNTABLE[(hsn ^ (t1 % 64)) + t3]
    nbin = count.bit_length()
    m_reduced = m % (1 << nbin)
    t3_reduced = t3 % (1 << nbin)
    if m_reduced < count:
        s = m_reduced
    else:
        s = (m_reduced + t3_reduced) % count
    return (s + maio) % count


def decode_ctx_entry(value):
    return {
        "maio": value & 0x3F,
        "hsn": (value >> 6) & 0x3F,
        "count": ((value >> 12) & 0x3F) + 1,
        "list": (value >> 18) & 0xF,
        "hop": (value >> 22) & 1,
        "mod": (value >> 23) & 1,
        "en": (value >> 24) & 1,
        "power": (value >> 25) & 0xFF,
    }


# Hop engine steps for one carrier, as the RTL takes them: three to read
# the context entry, and for an enabled carrier four to form M, the steps of
# its division by N and three to read the frequency word. With RUN at 0 a
# run writes the eight disabled contexts in eight cycles.
ENGINE_ENTRY_STEPS = 3
ENGINE_FORM_STEPS = 4
ENGINE_WORD_STEPS = 3
ENGINE_SMALL_DIVIDE_STEPS = 7
ENGINE_FN_DIVIDE_STEPS = 22
ENGINE_S_DIVIDE_STEPS = 16
ENGINE_DISABLED_STEPS = 8


def engine_steps(fields, fn):
    """Cycles that the hop engine spends on one carrier without host stalls."""
    if not fields["en"]:
        return ENGINE_ENTRY_STEPS
    divide = ENGINE_SMALL_DIVIDE_STEPS
    if fields["hop"] and fields["hsn"] == 0:
        divide = ENGINE_FN_DIVIDE_STEPS
    elif fields["hop"]:
        t1, t2, t3 = frame_counters(fn)
        m = t2 + RNTABLE[(fields["hsn"] ^ (t1 % 64)) + t3]
        if m % (1 << fields["count"].bit_length()) >= fields["count"]:
            divide = ENGINE_S_DIVIDE_STEPS
    return ENGINE_ENTRY_STEPS + ENGINE_FORM_STEPS + divide + ENGINE_WORD_STEPS


@dataclasses.dataclass
class BusySpan:
    """Cycles in which STATUS.BUSY reads 1, counted as the register file takes a read: surely from rise_late to
    fall_early, and never before rise_early or after fall_late."""
    rise_early: int
    rise_late: int
    fall_early: int
    fall_late: int
    run: bool
    stalls: bool = False


# Core-domain control

class Chip:
    def __init__(self, timing):
        self.timing = timing
        self.hop_ram = [[0] * 64 for _ in range(16)]
        self.hop_written = [[False] * 64 for _ in range(16)]
        self.ctx_ram = [0] * 64
        self.ctx_written = [[False, False] for _ in range(64)]
        self.burst_ram = [[0] * 512 for _ in range(CARRIER_COUNT)]
        self.burst_written = [[False] * 512 for _ in range(CARRIER_COUNT)]
        self.epoch = 0
        self.epoch_start = timing.core_start
        self.strobe_generation = 0
        self.gain_changes = [(0, GAIN_RESET)]
        self.reset_cycles = []
        self.bases = [0]
        self.loads = []
        self.realigned = []
        self.reads = []
        self.warnings = []
        self.queue = []
        self.sequence = 0
        self.overflow_sets = []
        self.overflow_clears = []
        self.clear_registers()

    def clear_registers(self):
        self.tb_fn = 0
        self.tb_tn = 0
        self.gain = GAIN_RESET
        self.pending = False
        self.run_enabled = False
        self.overflow = False
        self.current = (0, 0)
        self.next = (0, 0)
        self.shadow = [Context() for _ in range(CARRIER_COUNT)]
        self.engine_start = None
        self.engine_delay = 0
        self.engine_reads = set()
        self.last_strobe = None
        self.strobe_at = None
        self.active_region = None
        self.active_contexts = None
        self.loading_region = None
        self.loading_contexts = None
        self.busy_spans = []
        self.run_span = None
        self.strobe_shift = (0, 0)

    def warn(self, cycle, text):
        epoch = bisect.bisect_right(self.reset_cycles, cycle)
        after = f" after reset {epoch}" if epoch else ""
        self.warnings.append(f"cycle {cycle - self.bases[epoch]}{after}: {text}")

    def phase(self, cycle):
        return (cycle - self.epoch_start) & 1

    def push(self, cycle, order, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.queue, (cycle, order, self.sequence, kind, payload))

    def schedule_strobe(self, cycle, realigned=False):
        self.strobe_generation += 1
        self.strobe_at = cycle
        self.push(cycle, ORDER_STROBE, "strobe", (self.strobe_generation, realigned))

    def near_strobe(self, cycle):
        margin = self.timing.race_margin
        if self.last_strobe is not None and 0 <= cycle - self.last_strobe <= margin:
            return True
        return self.strobe_at is not None and 0 <= self.strobe_at - cycle <= margin

    def near_engine_start(self, cycle):
        margin = self.timing.race_margin
        if self.near_strobe(cycle):
            return True
        if self.engine_start is not None and abs(cycle - self.engine_start - self.engine_delay) <= margin:
            return True
        frames = [entry[0] for entry in self.queue if entry[3] == "frame"]
        return any(0 <= when - cycle <= margin for when in frames)

    # hop engine

    def run_engine(self, cycle, start, delay=0):
        # A strobe that takes a load starts the chip's run only after the
        # frame number conversion, which is when RUN is sampled and the SRAMs
        # are read. The model computes the run at the strobe and widens the
        # race windows by the delay instead. start gives the chip's first
        # and last possible cycle E of the run, for STATUS.BUSY.
        self.engine_start = cycle
        self.engine_delay = delay
        if not self.run_enabled:
            self.shadow = [Context() for _ in range(CARRIER_COUNT)]
            self.engine_reads = set()
            self.add_run_span(start, ENGINE_DISABLED_STEPS, stalls=False)
            return

        fn, tn = self.next
        reads = set()
        contexts = []
        steps = 0
        for carrier in range(CARRIER_COUNT):
            entry = 8 * tn + carrier
            reads.add(("ctx", entry))
            if not all(self.ctx_written[entry]):
                self.warn(cycle, f"hop engine reads context entry {entry}, which was never written")
            fields = decode_ctx_entry(self.ctx_ram[entry])
            steps += engine_steps(fields, fn)
            mai = mobile_allocation_index(fields["hsn"], fields["maio"], fields["count"], fn, fields["hop"])
            reads.add(("hop", fields["list"], mai))
            if fields["en"] and not self.hop_written[fields["list"]][mai]:
                self.warn(cycle, f"carrier {carrier} uses hop list {fields['list']} index {mai}, which was never written")
            freq = self.hop_ram[fields["list"]][mai]
            contexts.append(Context(freq, fields["power"], fields["mod"], fields["en"], mai))
        self.shadow = contexts
        self.engine_reads = reads
        self.add_run_span(start, steps, stalls=True)

    # STATUS.BUSY

    def add_run_span(self, start, steps, stalls):
        """BUSY of a run that starts in cycle E: from E + 2 until its last step, E + 1 + steps."""
        early, late = start
        self.run_span = BusySpan(early + 2, late + 2, early + 1 + steps, late + 1 + steps, run=True, stalls=stalls)
        self.busy_spans.append(self.run_span)

    def cut_busy(self, seen):
        """A realignment in cycle f drops a conversion after f and restarts a run from f + 2 without a gap."""
        kept = []
        for span in self.busy_spans:
            if span.rise_early > seen:
                continue
            extra = 1 if span.run else 0
            span.fall_early = min(span.fall_early, seen + extra)
            span.fall_late = min(span.fall_late, seen + 1 + extra)
            kept.append(span)
        self.busy_spans = kept

    def note_sram_access(self, cycle):
        """A host access to a hop list or context entry can stall the engine's read by one cycle."""
        span = self.run_span
        margin = self.timing.race_margin
        if span is not None and span.stalls and span.rise_early - margin <= cycle <= span.fall_late + margin:
            span.fall_late += 1

    def busy_bit(self, cycle):
        # The register file takes a read register_read_lead cycles before
        # the model's read cycle. Within busy_margin of a change of BUSY the
        # value depends on where the pins place the read, so it is a race.
        taken = cycle - self.timing.register_read_lead
        margin = self.timing.busy_margin
        busy = 0
        near = False
        for span in self.busy_spans:
            if span.rise_late + margin <= taken <= span.fall_early - margin:
                busy = 1
            elif span.rise_early - margin <= taken <= span.fall_late + margin:
                near = True
        frames = [entry[4] for entry in self.queue if entry[3] == "frame"]
        if any(-margin <= seen + 2 - taken <= margin + 1 for seen in frames):
            near = True
        if near:
            self.warn(cycle, "STATUS read next to a change of BUSY")
        return busy

    # STATUS.OVERFLOW

    def set_overflow(self, cycle, late):
        """A drop reported across the crossing sets the bit; cycle and late are in the model's read cycles."""
        self.overflow = True
        self.overflow_sets.append((cycle, late))
        if any(self.clear_races(clear, exact, cycle, late) for clear, exact in self.overflow_clears):
            self.warn(cycle, "STATUS.OVERFLOW is cleared next to an overflow")

    def clear_races(self, clear, exact, early, late):
        # A clear and a set that both reach the register file in one known
        # cycle meet exactly, and the set wins. Any other clear near a set is
        # a race, because the pins place neither to the cycle.
        if exact and early == late == clear:
            return False
        margin = self.timing.race_margin
        return early - margin <= clear <= late + margin

    def overflow_bit(self, cycle):
        # A set reaches the register file in a cycle that the model knows
        # only to the crossing's doubt, like a change of BUSY.
        margin = self.timing.busy_margin
        if any(early - margin <= cycle <= late + margin for early, late in self.overflow_sets):
            self.warn(cycle, "STATUS read next to a change of OVERFLOW")
        return int(self.overflow)

    def check_engine_race(self, cycle, key):
        start = self.engine_start
        if start is None or key not in self.engine_reads:
            return
        if start - self.timing.race_margin <= cycle <= start + self.engine_delay + ENGINE_WORST_CYCLES:
            self.warn(cycle, f"SRAM write {key} races the hop engine run started in cycle {start - self.bases[-1]}")

    # time base

    def strobe(self, cycle, realigned=False):
        self.current = self.next
        delay = LOAD_CONVERSION_CYCLES if self.pending else 0
        if self.pending:
            if self.tb_fn >= FN_MODULUS:
                self.warn(cycle, f"TB_FN {self.tb_fn} is out of range and is taken modulo {FN_MODULUS}")
            self.next = (self.tb_fn % FN_MODULUS, self.tb_tn)
            self.pending = False
        else:
            self.next = advance(self.current)
        self.last_strobe = cycle
        self.loading_region = (self.current[0] & 1, self.current[1])
        self.loading_contexts = list(self.shadow)
        if realigned:
            self.realigned.append((self.epoch, cycle, realigned))
            self.strobe_shift = realigned
        self.push(cycle + 4, ORDER_LOAD, "load", (self.epoch, cycle, self.current, list(self.shadow)))

        # BUSY in the chip's cycles, which follow the model's strobe by the
        # shift of the last realignment
        early, late = (cycle + shift for shift in self.strobe_shift)
        if delay:
            self.busy_spans.append(BusySpan(early + 1, late + 1, early + delay, late + delay, run=False))
        self.run_engine(cycle, (early + delay, late + delay), delay)
        self.schedule_strobe(cycle + SLOT_CYCLES)

    def ctx_load(self, cycle, strobe_cycle, slot, contexts):
        fn, tn = slot
        parity = fn & 1
        base = (parity << 8) | (tn << 5)
        words = []
        for carrier in range(CARRIER_COUNT):
            words.append(self.burst_ram[carrier][base:base + 32])
            if contexts[carrier].en and not all(self.burst_written[carrier][base:base + 32]):
                self.warn(cycle, f"carrier {carrier} sends burst words of parity {parity} TN {tn} that were never written")
        self.active_region = (parity, tn)
        self.active_contexts = contexts
        self.loading_region = None
        self.loading_contexts = None
        self.loads.append({"cycle": cycle, "strobe": strobe_cycle, "fn": fn, "tn": tn, "epoch": self.epoch,
                           "contexts": contexts, "words": words})

    def realign(self, cycle, seen):
        if self.near_strobe(cycle):
            self.warn(cycle, "bst_frame is seen next to a slot strobe")
        self.next = ((self.current[0] + 1) % FN_MODULUS, 0)
        strobe = cycle + REALIGN_CYCLES + self.phase(cycle)

        # The chip's strobe, from the cycle in which the synchronizer passes
        # the pulse on or from the cycle after it
        shifts = tuple(late + REALIGN_CYCLES + self.phase(late) - strobe for late in (seen, seen + 1))
        self.schedule_strobe(strobe, realigned=shifts)
        self.cut_busy(seen)
        self.run_engine(cycle, (seen, seen + 1))

    def reset(self, cycle, base):
        self.epoch += 1
        self.epoch_start = base + self.timing.core_start
        self.clear_registers()
        self.gain_changes.append((cycle, GAIN_RESET))
        self.reset_cycles.append(cycle)
        self.bases.append(base)
        self.schedule_strobe(self.epoch_start)

    # host access

    def write(self, cycle, address, data, exact=False):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            running = bool(data & CTRL_RUN)
            if running != self.run_enabled and self.near_engine_start(cycle):
                self.warn(cycle, "RUN changes next to the start of a hop engine run")
            self.run_enabled = running
            if data & CTRL_TB_LOAD:
                self.pending = True
                if self.near_strobe(cycle):
                    self.warn(cycle, "time base load request next to a slot strobe")
        elif address == REG_TB_FN:
            self.tb_fn = data & 0x3FFFFF
            if self.pending and self.near_strobe(cycle):
                self.warn(cycle, "TB_FN changes next to the strobe that takes a pending load")
        elif address == REG_TB_TN:
            self.tb_tn = data & 0x7
            if self.pending and self.near_strobe(cycle):
                self.warn(cycle, "TB_TN changes next to the strobe that takes a pending load")
        elif address == REG_GAIN:
            self.gain = data & 0xFFF
            self.gain_changes.append((cycle, self.gain))
        elif address == REG_STATUS:
            if data & 1:
                self.overflow = False
                self.overflow_clears.append((cycle, exact))
                if any(self.clear_races(cycle, exact, early, late) for early, late in self.overflow_sets):
                    self.warn(cycle, "STATUS.OVERFLOW is cleared next to an overflow")
        elif 0x1000 <= address < 0x1400:
            index = address - 0x1000
            self.hop_ram[index // 64][index % 64] = data
            self.hop_written[index // 64][index % 64] = True
            self.check_engine_race(cycle, ("hop", index // 64, index % 64))
            self.note_sram_access(cycle)
        elif 0x2000 <= address < 0x2080:
            entry = (address - 0x2000) // 2
            if address & 1:
                self.ctx_ram[entry] = (self.ctx_ram[entry] & 0xFFFFFFFF) | (data << 32)
            else:
                self.ctx_ram[entry] = (self.ctx_ram[entry] & ~0xFFFFFFFF) | data
            self.ctx_written[entry][address & 1] = True
            self.check_engine_race(cycle, ("ctx", entry))
            self.note_sram_access(cycle)

    def read(self, cycle, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            if self.near_strobe(cycle):
                self.warn(cycle, "CTRL read next to a slot strobe")
            return int(self.pending) | (int(self.run_enabled) << 1)
        if address == REG_TB_FN:
            return self.tb_fn
        if address == REG_TB_TN:
            return self.tb_tn
        if address == REG_TB_NOW:
            if self.near_strobe(cycle):
                self.warn(cycle, "TB_NOW read next to a slot strobe")
            return self.current[0] | (self.current[1] << 22)
        if address == REG_GAIN:
            return self.gain
        if address == REG_STATUS:
            return self.overflow_bit(cycle) | self.busy_bit(cycle) << 1
        if 0x1000 <= address < 0x1400:
            index = address - 0x1000
            self.note_sram_access(cycle)
            return self.hop_ram[index // 64][index % 64]
        if 0x2000 <= address < 0x2080:
            entry = (address - 0x2000) // 2
            self.note_sram_access(cycle)
            return (self.ctx_ram[entry] >> (32 * (address & 1))) & 0xFFFFFFFF
        return 0

    def process(self, end_cycle):
        """Take the queued events in cycle order up to end_cycle."""
        while self.queue and self.queue[0][0] < end_cycle:
            cycle, _order, _sequence, kind, payload = heapq.heappop(self.queue)
            if kind == "strobe":
                generation, realigned = payload
                if generation == self.strobe_generation:
                    self.strobe(cycle, realigned)
            elif kind == "load":
                epoch, strobe_cycle, slot, contexts = payload
                if epoch == self.epoch:
                    self.ctx_load(cycle, strobe_cycle, slot, contexts)
            elif kind == "write":
                self.write(cycle, *payload)
            elif kind == "read":
                index, address = payload
                self.reads.append((index, address, self.read(cycle, address)))
            elif kind == "burst":
                self.burst_write(cycle, *payload)
            elif kind == "overflow":
                self.set_overflow(cycle, payload)
            elif kind == "frame":
                self.realign(cycle, payload)
            elif kind == "reset":
                self.reset(cycle, payload)

    def burst_write(self, cycle, carrier, parity, tn, word, data):
        address = (parity << 8) | (tn << 5) | word
        self.burst_ram[carrier][address] = data & 0xFFFF
        self.burst_written[carrier][address] = True

        # The burst reader fetches words at times of its own choosing, so a
        # write into the slot that an enabled carrier sends is not defined to
        # the cycle.
        region = (parity, tn)
        sending = []
        if region == self.active_region:
            sending.append(self.active_contexts[carrier])
        if region == self.loading_region:
            sending.append(self.loading_contexts[carrier])
        margin = self.timing.race_margin
        upcoming = self.strobe_at is not None and 0 <= self.strobe_at - cycle <= margin
        if upcoming and region == (self.next[0] & 1, self.next[1]):
            sending.append(self.shadow[carrier])
        if any(context.en for context in sending):
            self.warn(cycle, f"burst word for carrier {carrier} parity {parity} TN {tn} lands while that slot is sent")


def advance(slot):
    fn, tn = slot
    if tn == 7:
        return (fn + 1) % FN_MODULUS, 0
    return fn, tn + 1


ORDER_WRITE = 0
ORDER_OVERFLOW = 1
ORDER_READ = 2
ORDER_LOAD = 3
ORDER_STROBE = 4
ORDER_FRAME = 5
ORDER_RESET = 6


# Bench replay

@dataclasses.dataclass
class HostAction:
    cycle: int
    order: int
    kind: str
    payload: object
    index: int
    line: int
    lost_before: int
    dropped: bool = False


ACTION_NAMES = {"write": "SPI write", "burst": "burst word", "frame": "bst_frame pulse"}


class HostReplay:
    """Replays the stimulus as the bench drives it; times in ps from the first cycle 0."""

    def __init__(self, timing, flip=()):
        self.timing = timing
        self.flip = set(flip)
        self.raced = []
        self.period = timing.period_ps
        self.actions = []
        self.lost_reads = []
        self.cut = []
        self.resets = []
        self.row_starts = [timing.core_start]
        self.reset_cycles = []
        self.warnings = []
        self.base = 0
        self.now = 0
        self.next_free = 0
        self.worker_free = 0
        self.worker_end = 0
        self.spi_free = 0
        self.cs_rise = None
        self.reset_rise = timing.power_up_rise_ps
        self.burst_free = None
        self.transfer = None
        self.bst_times = []
        self.bst_ideal = timing.bst_first_edge_ns
        self.stops = []
        self.words = []
        self.fifo = []
        self.port_free = None
        self.frame_times = []
        self.reset_points = []

    def warn(self, cycle, text):
        after = f" after reset {len(self.resets)}" if self.resets else ""
        self.warnings.append(f"cycle {cycle - self.base}{after}: {text}")

    # Core clock edges
    # A K line holds core_clk low for whole periods, so every later edge
    # moves by those periods while the cycle count runs on.
    def edge_time(self, cycle):
        """Time of the rising core_clk edge that starts absolute cycle cycle."""
        shift = sum(stop["periods"] for stop in self.stops if stop["cycle"] < cycle)
        return (cycle + shift) * self.period

    def cycle_at(self, time):
        """Absolute cycle in progress at time, which stays the stop's own cycle until core_clk runs again."""
        shift = 0
        for stop in self.stops:
            if time < stop["restart"]:
                if time >= stop["fall"]:
                    return stop["cycle"]
                break
            shift += stop["periods"]
        return time // self.period - shift

    def in_stop(self, time):
        return any(stop["fall"] <= time < stop["restart"] for stop in self.stops)

    # Move a time off the core clock edges, as the bench does to every
    # asynchronous edge that it drives.
    def off_edge(self, time):
        half = self.period // 2
        guard = self.timing.edge_guard_ps
        phase = time % half
        if phase < guard:
            return time + guard - phase
        if half - phase < guard:
            return time + half - phase + guard
        return time

    # bst_clk runs free from the start of the simulation, each edge moved
    # off the core clock's edges. Rising edges are the even ones.
    def bst_edge(self, number):
        timing = self.timing
        while len(self.bst_times) <= number:
            ideal = self.bst_ideal
            absolute = math.floor(ideal * 1000.0 + 0.5)
            self.bst_times.append(self.off_edge(absolute) - timing.first_zero_ps)
            self.bst_ideal = ideal + timing.bst_half_ns
        return self.bst_times[number]

    def bst_after(self, time):
        """Number of the first bst_clk edge after time."""
        while self.bst_edge(len(self.bst_times) - 1 if self.bst_times else 0) <= time:
            self.bst_edge(2 * len(self.bst_times) + 64)
        return bisect.bisect_right(self.bst_times, time)

    def bst_rising_after(self, time):
        number = self.bst_after(time)
        return number + number % 2

    def port_edge(self, time):
        """Number of the first falling bst_clk edge after time at which the bench drives the burst port."""
        first = self.bst_rising_after(self.reset_rise) + 2 * (self.timing.bst_reset_edges - 1) + 1
        number = self.bst_after(time)
        return max(first, number + 1 - number % 2)

    def frame_seen(self, time):
        """First cycle in which the core can see a bst_frame pulse that the bench starts at time."""
        toggled = self.bst_edge(self.port_edge(time) + 3)
        return self.cycle_at(toggled) + self.timing.frame_sync_edges

    def sampled_end(self, end_cycle):
        """Last cycle, counted from the last reset, whose rising dac_clk edge the bench samples.

        The bench steps 0.3 of a cycle into cycle end_cycle, or into the next
        cycle if the last event has passed it, and then waits for its SPI
        transfer, burst word or bst_frame pulse in progress to end.
        """
        _edge, time = self.wait_cycle(self.now, end_cycle)
        finish = max(time, self.worker_end)
        return self.cycle_at(finish - 1) - self.base

    def wait_cycle(self, after, cycle):
        edge = max(self.cycle_at(after) + 1, self.base + cycle)
        return edge, self.edge_time(edge) + self.timing.drive_ps

    def add(self, cycle, order, kind, payload, index, event, lost_before):
        action = HostAction(cycle, order, kind, payload, index, event.line, lost_before)
        self.actions.append(action)
        return action

    def drop(self, action):
        action.dropped = True
        if action.kind == "read":
            self.lost_reads.append(action.payload)

    def replay(self, events):
        handlers = {"W": self.spi, "R": self.spi, "B": self.burst, "F": self.frame,
                    "C": self.cut_event, "X": self.reset, "K": self.stop, "Q": self.queued_burst}
        for index, event in enumerate(events):
            handlers[event.kind](index, event)
        self.settle_fifo()

    def spi(self, index, event):
        timing = self.timing
        start = max(event.cycle, self.next_free)
        edge, time = self.wait_cycle(max(self.now, self.worker_free), start)
        ready = max(self.spi_free, self.reset_rise + timing.spi_reset_wait_ps)
        if time < ready:
            time = self.off_edge(ready)
        if self.in_stop(time):
            self.warn(edge, f"SPI transfer at line {event.line} starts while core_clk is stopped")
        cs_fall = self.off_edge(time)
        if self.cs_rise is not None and cs_fall - self.cs_rise < timing.spi_cs_high_ps:
            high_ns = (cs_fall - self.cs_rise) / 1000
            self.warn(edge, f"spi_cs_n is high for only {high_ns:.1f} ns before line {event.line}")

        # Count the transfer from the clock edge before CS falls, which is
        # off the grid when the transfer had to wait.
        origin = cs_fall - timing.drive_ps

        def after_origin(cycles):
            return origin + round(cycles * self.period)

        cs_rise = after_origin(timing.spi_transfer_cycles)
        address, data = event.args

        # take the bench's own CS rise, 56 bits and half a bit after CS falls
        done = self.off_edge(cs_fall + (2 * SPI_BITS + 1) * timing.spi_half_ps)
        if event.kind == "W":
            last = after_origin(timing.spi_lead_cycles + (SPI_BITS - 1) * timing.spi_sclk_cycles)
            action = self.add(self.cycle_at(cs_rise) + timing.spi_write_latency, ORDER_WRITE, "write",
                              (address, data), index, event, last)
        else:
            last = after_origin(timing.spi_lead_cycles + 15 * timing.spi_sclk_cycles)
            action = self.add(self.cycle_at(last) + timing.spi_read_latency, ORDER_READ, "read", (index, address),
                              index, event, last)

        self.transfer = {"index": index, "line": event.line, "start": time, "end": cs_rise, "action": action,
                         "cut": False, "done": done, "kind": event.kind, "last": last}
        self.next_free = start + timing.spi_transfer_cycles + timing.spi_gap_cycles
        self.now = time
        self.worker_free = cs_rise
        self.worker_end = done
        self.spi_free = cs_rise + timing.spi_cs_high_ps
        self.cs_rise = cs_rise

    def burst(self, index, event):
        timing = self.timing
        start = max(event.cycle, self.next_free)
        edge, time = self.wait_cycle(max(self.now, self.worker_free), start)
        packet = max(edge, self.base + timing.burst_reset_cycles)
        if self.burst_free is not None:
            packet = max(packet, self.burst_free)
        done = packet + timing.burst_word_cycles
        last_byte = self.edge_time(packet + timing.burst_last_byte_cycles) + timing.drive_ps
        action = self.add(done + timing.burst_latency, ORDER_WRITE, "burst", event.args, index, event, last_byte)
        self.burst_free = done
        self.next_free = start + timing.burst_word_cycles
        self.now = time
        self.worker_free = self.edge_time(done) - 1

        # The bench drives the four bytes on falling bst_clk edges and is
        # free at the rising edge after the last.
        first = self.port_edge(time if self.port_free is None else max(time, self.port_free))
        self.worker_end = self.bst_edge(first + 7)
        self.send_word(action, event, first)

    def queued_burst(self, index, event):
        """A Q word goes out as soon as the port is free, without waiting for a core cycle."""
        time = max(self.now, self.worker_end)
        first = self.port_edge(time)
        sampled = self.bst_edge(first + 7)
        written = self.bst_edge(first + 9)
        stop = self.stops[-1] if self.stops else None
        if stop is None or not stop["fall"] < sampled < stop["restart"]:
            raise ValueError(f"line {event.line}: the last byte of a Q word is sampled while core_clk runs")
        cycle = self.cycle_at(written) + self.timing.fifo_take_edges + self.timing.burst_ram_edges
        action = self.add(cycle, ORDER_WRITE, "burst", event.args, index, event, written)
        self.now = time
        self.worker_free = sampled
        self.worker_end = sampled
        self.send_word(action, event, first)

    def send_word(self, action, event, first):
        # The receiver writes the FIFO at the bst_clk edge after the one that
        # samples the last byte.
        self.port_free = self.bst_edge(first + 7)
        self.words.append({"action": action, "line": event.line, "written": self.bst_edge(first + 9),
                           "epoch": len(self.reset_points)})

    def frame(self, index, event):
        timing = self.timing
        start = max(event.cycle, self.next_free)
        edge, time = self.wait_cycle(max(self.now, self.worker_free), start)
        if edge < self.base + timing.burst_reset_cycles:
            self.warn(edge, "bst_frame pulse before four bst_clk edges have passed after reset")
        seen = self.frame_seen(time)
        self.add(edge + timing.frame_latency, ORDER_FRAME, "frame", seen, index, event, time)
        self.next_free = start + timing.frame_cycles
        self.now = time
        self.worker_free = self.edge_time(edge + timing.frame_cycles) - 1
        self.frame_times.append(time)
        if any(stop["fall"] - self.frame_guard() <= time < stop["restart"] for stop in self.stops):
            self.warn(edge, f"bst_frame pulse at line {event.line} meets a stop of core_clk")
        self.worker_end = self.bst_edge(self.port_edge(time) + 2)

    def active_transfer(self, time):
        transfer = self.transfer
        if transfer is None or transfer["cut"]:
            return None
        if transfer["start"] <= time < transfer["end"]:
            return transfer
        return None

    def cut_transfer(self, transfer, time):
        transfer["cut"] = True
        transfer["end"] = time
        self.cut.append(transfer["index"])
        self.cs_rise = time
        if time < transfer["action"].lost_before:
            self.drop(transfer["action"])

    def cut_event(self, index, event):
        edge, time = self.wait_cycle(self.now, event.cycle)
        self.now = time
        transfer = self.active_transfer(time)
        if transfer is None:
            raise ValueError(f"line {event.line}: no SPI transfer to cut in cycle {edge - self.base}")
        self.cut_transfer(transfer, time)
        self.worker_free = time
        self.worker_end = time
        high_ns = event.args[0] if event.args else 0
        self.spi_free = time + high_ns * 1000

    def reset(self, index, event):
        length_ns = event.args[0]
        keep = event.args[1] if len(event.args) > 1 else 0
        edge, fall = self.wait_cycle(self.now, event.cycle)
        self.apply_reset(index, event, edge, fall, length_ns, keep)

    def apply_reset(self, index, event, edge, fall, length_ns, keep):
        timing = self.timing
        if length_ns * 1000 < timing.reset_min_ps:
            self.warn(edge, f"rst_n is low for {length_ns} ns, less than the {timing.reset_min_ps // 1000} ns minimum")

        # Cut the host's SPI transfer unless it is kept running
        transfer = self.active_transfer(fall)
        kept = transfer is not None and bool(keep)
        if kept:
            self.warn(edge, f"SPI transfer at line {transfer['line']} runs on through the reset, "
                            "and the chip's view of it is not modelled")
        elif transfer is not None:
            self.cut_transfer(transfer, fall)
            self.spi_free = fall + timing.spi_cs_high_ps

        # Lose every host action that has not reached the core
        for action in self.actions:
            if action.dropped or action.kind == "reset" or action.cycle < edge - timing.race_margin:
                continue
            if fall < action.lost_before:
                self.drop(action)
                continue
            lost = action.cycle >= edge
            if action.kind != "read":
                self.warn(edge, f"{ACTION_NAMES[action.kind]} at line {action.line} races rst_n")
                self.raced.append(action.line)
                if action.line in self.flip:
                    lost = not lost
                    action.cycle = min(action.cycle, edge - 1)
            if lost:
                self.drop(action)

        # Restart the count at the first rising edge after rst_n rises
        rise = self.off_edge(fall + length_ns * 1000)
        release = self.cycle_at(rise) + 1
        self.add(edge, ORDER_RESET, "reset", release, index, event, 0)
        self.resets.append({"cycle": edge - self.base, "line": event.line, "release": release - self.base})
        self.reset_cycles.append(edge)
        self.reset_points.append((fall, edge))
        self.row_starts.append(release + timing.core_start)
        self.base = release
        self.now = self.edge_time(release)
        self.next_free = 0
        self.reset_rise = rise
        self.burst_free = None
        self.port_free = None
        self.worker_free = transfer["end"] if kept else fall
        self.worker_end = transfer["done"] if kept else fall

    def frame_guard(self):
        """No bst_frame pulse may start this long before a stop of core_clk."""
        return round(8 * 2 * self.timing.bst_half_ns * 1000)

    def stop(self, index, event):
        """Hold core_clk low after the falling edge of the K cycle, with rst_n pulsed meanwhile if asked."""
        timing = self.timing
        periods = event.args[0]
        edge, time = self.wait_cycle(self.now, event.cycle)
        if edge - self.base != event.cycle:
            raise ValueError(f"line {event.line}: core_clk stop planned for cycle {event.cycle} cannot come before "
                             f"cycle {edge - self.base}")
        self.now = time
        fall = self.edge_time(edge) + self.period // 2
        restart = self.edge_time(edge + 1) + periods * self.period

        # Check the host's SPI transfer and bst_frame pulses
        transfer = self.transfer
        guard = timing.stop_guard_cycles * self.period
        if transfer is not None and not transfer["cut"] and transfer["kind"] == "W" and transfer["last"] >= fall \
                and len(event.args) == 1:
            self.write_in_stop(transfer, edge, restart)
        elif transfer is not None and not transfer["cut"] and fall < transfer["end"] + guard:
            self.warn(edge, f"SPI transfer at line {transfer['line']} meets the stop of core_clk")
        if any(fall - self.frame_guard() <= pulse for pulse in self.frame_times):
            self.warn(edge, "bst_frame pulse less than 8 bst_clk periods before the stop of core_clk")
        self.stops.append({"cycle": edge, "fall": fall, "restart": restart, "periods": periods, "line": event.line})

        if len(event.args) > 1:
            reset_at, length_ns = event.args[1:3]
            reset_fall = fall + reset_at * 1000
            if reset_fall + length_ns * 1000 > restart - 100000:
                raise ValueError(f"line {event.line}: rst_n rises less than 100 ns before core_clk runs again")
            self.apply_reset(index, event, edge, reset_fall, length_ns, 0)

    def write_in_stop(self, transfer, edge, restart):
        """Place a write that ends while core_clk is stopped in the cycle R + stop_write_edges of the restart."""
        timing = self.timing
        if transfer["last"] > restart - timing.stop_write_guard_ps:
            self.warn(edge, f"SPI write at line {transfer['line']} does not end "
                            f"{timing.stop_write_guard_ps // 1000} ns before core_clk runs again")
            return

        # Both synchronizer stages take the request toggle at the first two
        # edges after the restart, and the request is registered at the third.
        action = transfer["action"]
        register = edge + 1 + timing.stop_write_edges
        action.cycle = register + 1 + timing.register_read_lead
        action.payload = action.payload + (True,)

    # Burst FIFO
    # Replayed once every event is known, because a later K line can stop
    # the core before it takes a word that was sent earlier.
    def settle_fifo(self):
        """Keep or drop every burst word at its FIFO write, and report the drops to STATUS.OVERFLOW."""
        timing = self.timing
        kept = []
        last_take = None
        report_until = None
        epoch = 0
        for word in self.words:
            action = word["action"]
            written = word["written"]
            if word["epoch"] < len(self.reset_points) and written >= self.reset_points[word["epoch"]][0]:
                continue
            if word["epoch"] != epoch:
                epoch = word["epoch"]
                kept = []
                last_take = None
                report_until = None

            # The write side counts a word until it sees the take, two
            # bst_clk edges after it or three if the synchronizer misses.
            count = sum(1 for seen, _late in kept if seen >= written)
            if count != sum(1 for _seen, late in kept if late >= written) and count + 1 >= FIFO_DEPTH:
                self.warnings.append(f"line {word['line']}: burst word races the FIFO's full flag")
            base = self.cycle_at(written)
            if count >= FIFO_DEPTH:
                action.dropped = True
                self.fifo.append({"line": word["line"], "kept": False, "written": written})

                # A drop joins the report in flight until the core's
                # acknowledge is back, two bst_clk edges after the core took
                # the toggle.
                if report_until is not None and written <= report_until:
                    continue
                if report_until is not None and written <= self.bst_edge(self.bst_rising_after(report_until)):
                    self.warnings.append(f"line {word['line']}: dropped word races the overflow acknowledge")
                seen = base + timing.fifo_take_edges
                report_until = self.bst_edge(self.bst_rising_after(self.edge_time(seen)) + 2)
                register = base + timing.overflow_set_edges
                if not any(written < fall and register >= cycle for fall, cycle in self.reset_points):
                    early = register + timing.register_read_lead
                    late = early + (0 if self.in_stop(written) else 1)
                    self.add(early, ORDER_OVERFLOW, "overflow", late, None, self.event_at(word), written)
                continue

            # The core takes one word a cycle, and a stop delays the take.
            take = base + timing.fifo_take_edges
            if last_take is not None:
                take = max(take, last_take + 1)
            last_take = take
            seen = self.bst_edge(self.bst_rising_after(self.edge_time(take)) + 2 * (timing.fifo_seen_edges - 1))
            late = self.bst_edge(self.bst_rising_after(self.edge_time(take + 1)) + 2 * timing.fifo_seen_edges)
            kept.append((seen, late))
            sram = take + timing.burst_ram_edges
            delayed = take > base + timing.fifo_take_edges or any(base <= stop["cycle"] < sram for stop in self.stops)
            self.fifo.append({"line": word["line"], "kept": True, "written": written, "take": take, "sram": sram})
            if delayed and not action.dropped:
                action.cycle = sram
                if any(written < fall and sram >= cycle for fall, cycle in self.reset_points):
                    action.dropped = True

    @staticmethod
    def event_at(word):
        return Event("Q", 0, (), word["line"])


def run_control(events, end_cycle, timing, flip=()):
    host = HostReplay(timing, flip)
    host.replay(events)

    # Model the chip up to the last cycle that the bench samples if the
    # bench waits past cycle E for its last transfer.
    host.sampled = host.sampled_end(end_cycle)
    host.stop = host.base + max(end_cycle, host.sampled)
    end_cycle = host.stop
    chip = Chip(timing)
    chip.host = host
    for action in host.actions:
        if not action.dropped:
            chip.push(action.cycle, action.order, action.kind, action.payload)
    chip.schedule_strobe(timing.core_start)

    chip.process(end_cycle)

    # A read that never reached the core is not checked by the bench
    for index, address in host.lost_reads:
        chip.reads.append((index, address, 0))
    chip.reads.sort()
    return chip


# Whole chip

def run(events, end_cycle, timing=None, flip=()):
    """Model the stimulus. A host action that races rst_n and whose line is in flip takes the other outcome."""
    timing = timing or BenchTiming()
    chip = run_control(events, end_cycle, timing, flip)
    host = chip.host
    end = host.stop

    # Lay out one row grid for each stretch between resets
    stops = host.reset_cycles + [end]
    firsts = []
    counts = []
    for start, stop in zip(host.row_starts, stops):
        firsts.append(sum(counts))
        counts.append(max(0, (stop - start) // 2))
    count = sum(counts)
    grids = [start + 2 * np.arange(rows, dtype=np.int64) for start, rows in zip(host.row_starts, counts)]
    row_cycles = np.concatenate(grids)

    partitions = np.zeros((CARRIER_COUNT // 2, count, 2), dtype=np.int64)
    slots = []
    for index, load in enumerate(chip.loads):
        epoch = load["epoch"]
        epoch_end = firsts[epoch] + counts[epoch]
        first = firsts[epoch] + (load["cycle"] - host.row_starts[epoch]) // 2
        last = epoch_end
        if index + 1 < len(chip.loads) and chip.loads[index + 1]["epoch"] == epoch:
            last = min(last, firsts[epoch] + (chip.loads[index + 1]["cycle"] - host.row_starts[epoch]) // 2)
        strobe = load["strobe"] - host.row_starts[epoch] + timing.core_start
        slots.append({"strobe": strobe, "fn": load["fn"], "tn": load["tn"], "epoch": epoch,
                      "contexts": load["contexts"], "words": load["words"]})
        if last <= first:
            continue
        for carrier in range(CARRIER_COUNT):
            o_i, o_q = lane_output(load["contexts"][carrier], load["words"][carrier], last - first)
            partitions[carrier // 2, first:last, 0] += o_i
            partitions[carrier // 2, first:last, 1] += o_q

    # Sum partitions and filter, from a clear FIR after each reset
    partitions = wrap_signed(partitions, 18)
    wideband = wrap_signed(partitions.sum(axis=0), 20)
    filtered_i = np.zeros(count, dtype=np.int64)
    filtered_q = np.zeros(count, dtype=np.int64)
    for first, rows in zip(firsts, counts):
        if rows:
            stretch = slice(first, first + rows)
            filtered_i[stretch] = wrap_signed(inv_sinc(wideband[stretch, 0]), 22)
            filtered_q[stretch] = wrap_signed(inv_sinc(wideband[stretch, 1]), 22)

    # Apply gain per sample
    # The chip's output stage sees a sample some pipeline cycles after the
    # model does, so a GAIN change is only defined while the output is zero.
    gain = np.full(count, GAIN_RESET, dtype=np.int64)
    for cycle, value in chip.gain_changes[1:]:
        gain[row_cycles >= cycle] = value
        if cycle in chip.reset_cycles:
            continue
        low = cycle - timing.pipeline_allowance - timing.race_margin
        window = (row_cycles >= low) & (row_cycles <= cycle + timing.race_margin)
        if np.any(filtered_i[window]) or np.any(filtered_q[window]):
            chip.warn(cycle, "GAIN changes while the output is not zero")

    out_i = output_stage(filtered_i, gain)
    out_q = output_stage(filtered_q, gain)
    output = np.stack((out_i, out_q), axis=1)

    # Mark realignments and resets for the bench
    # with the chip's own timing of each segment's rows at the DAC pins
    boundaries = []
    for epoch, strobe_cycle, shifts in chip.realigned:
        row = firsts[epoch] + (strobe_cycle + 4 - host.row_starts[epoch]) // 2
        if row < firsts[epoch] + counts[epoch]:
            boundaries.append((row, "S", (firsts[epoch],) + shifts))
    boundaries += [(first, "R", (first, 0, 0)) for first in firsts[1:]]
    boundaries.sort(key=lambda boundary: boundary[0])
    segments = [0] + [row for row, _kind, _offsets in boundaries]
    kinds = [""] + [kind for _row, kind, _offsets in boundaries]
    offsets = [(0, 0, 0)] + [offsets for _row, _kind, offsets in boundaries]

    resets = [dict(record, row=first) for record, first in zip(host.resets, firsts[1:])]
    warnings = host.warnings + chip.warnings
    return ModelResult(dac_code(output), output, partitions, segments, chip.reads, warnings, slots, end_cycle, timing,
                       kinds, resets, sorted(host.cut), offsets, host.raced, host.sampled, host.fifo, host.stops)


def write_exp(path, result):
    """Write NAME.exp; returns the number of sample lines."""
    samples = result.samples
    count = len(samples)
    margin = result.timing.race_margin
    idle = (samples[:, 0] == 0x8000) & (samples[:, 1] == 0x8000)
    segments = result.segments
    kinds = result.segment_kinds or [""] + ["S"] * (len(segments) - 1)

    for boundary, kind in zip(segments[1:], kinds[1:]):
        low = max(0, boundary - margin)
        high = min(count, boundary + margin)
        if kind == "S" and not np.all(idle[low:high]):
            raise ValueError(f"output is not zero around the segment boundary at sample {boundary}")

    # Last cycle at the pins for each stretch between resets: the cycle in
    # which rst_n falls, or the last cycle that the bench samples
    limits = [reset["cycle"] for reset in result.resets] + [result.sampled_end]

    lines = []
    total = 0
    open_has_data = False
    epoch = 0
    edges = segments + [count]
    for index, start in enumerate(segments):
        if index > 0 and kinds[index] == "R":
            lines.append("R")
            open_has_data = False
            epoch += 1

        # Stop at the last row that reaches the pins by the limit at the
        # segment's latest timing, since the chip's output lags the model's
        # rows.
        end = edges[index + 1]
        stop = end
        while stop > start and result.pin_cycles(stop - 1)[1] > limits[epoch]:
            stop -= 1
        shown = [row for row in range(stop, end) if not idle[row] and result.pin_cycles(row)[0] <= limits[epoch]]
        if shown and not open_has_data and np.all(idle[start:stop]):
            raise ValueError(f"sample {shown[0]} may reach the pins before the end of its stretch, outside a checked "
                             "segment")
        busy = np.nonzero(~idle[start:stop])[0]
        if len(busy) == 0:
            continue

        first = start + busy[0]
        if open_has_data:
            lines.append("S")
        lines.append("T {} {}".format(*result.pin_cycles(first)))
        for code_i, code_q in samples[first:stop]:
            lines.append(f"{code_i:04x} {code_q:04x}")
        total += stop - first
        open_has_data = True

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    return total


def main(arguments):
    if len(arguments) != 1:
        print("usage: harz_model.py NAME.stim", file=sys.stderr)
        return 2
    stim = arguments[0]
    events, end_cycle = parse_stim(stim)
    print(f"model: {stim}, {len(events)} events, {end_cycle} cycles")
    result = run(events, end_cycle)
    for text in result.warnings:
        print(f"warning: {text}")
    expected = os.path.splitext(stim)[0] + ".exp"
    lines = write_exp(expected, result)
    print(f"model: wrote {expected}, {lines} samples in {len(result.segments)} segments, {len(result.resets)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
