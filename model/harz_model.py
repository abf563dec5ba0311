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
               core_start + 2g and core_start + 2g + 1
    segments   sample indices at which the bench must re-align (row 0 first)
    reads      (event index, address, value) for every R event, so that a
               generator can fill in the expected read data
    warnings   stimulus that races a crossing the bench cannot fix to the
               cycle (the outcome is then not defined by the model)
    output     the same samples as signed output-stage values
    partitions numpy array (4, count, 2) of the partition sums smp_i, smp_q
               on the same rows, for benches of one partition
    slots      one record a slot: strobe cycle, FN, TN, the eight contexts
               (Context.ctx_data() gives the 48-bit shadow context word) and
               the 32 burst words each carrier sends

write_exp() writes the samples of each segment from its first nonzero row,
with a line S between segments, and leaves out the last tail_margin rows so
that the chip's pipeline delay cannot run past the end of the simulation. It
refuses a stimulus whose output is not zero next to a segment boundary,
because the bench could not re-align there.

The core side is cycle-exact. The datapath has no pipeline delay in the
model: sample j of a slot whose strobe is in cycle S is row
(S + 4 + 2j - core_start) / 2. The bench aligns on the first nonzero sample,
so the constant latency of the chip does not matter.

Host-side timing is held in BenchTiming and must match the bench. Events are
taken one at a time in file order, and each starts at its cycle or when the
one before has finished, whichever is later. An SPI transfer runs at 8 core
cycles an SCLK period; CS falls at its start and rises 452 cycles later,
followed by 32 cycles with CS high. A register or SRAM write takes effect in
the core 6 cycles after CS rises. A read is sampled in the core 6 cycles
after the rising SCLK edge of bit 15. A burst word takes 20 cycles (4 bytes
at 26 MHz) and reaches the burst SRAM 12 cycles after its last byte. A
bst_frame pulse is seen by the time base 8 cycles after its start, and ends
a segment because its crossing latency is not fixed to the cycle.

SRAM contents are 0 in the model; reading a word that was never written is
reported in the warnings, because the chip returns undefined data there.
"""

import dataclasses
import heapq
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables as tables  # noqa: E402

SLOT_CYCLES = 75000
FN_MODULUS = 2715648
CARRIER_COUNT = 8
ENGINE_WORST_CYCLES = 900
REALIGN_CYCLES = 1024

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


@dataclasses.dataclass
class BenchTiming:
    core_start: int = 1
    spi_sclk_cycles: int = 8
    spi_lead_cycles: int = 4
    spi_transfer_cycles: int = 452
    spi_gap_cycles: int = 32
    spi_write_latency: int = 6
    spi_read_latency: int = 6
    burst_word_cycles: int = 20
    burst_latency: int = 12
    frame_cycles: int = 5
    frame_latency: int = 8
    tail_margin: int = 256
    race_margin: int = 16
    pipeline_allowance: int = 256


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
        elif kind == "F":
            events.append(Event(kind, int(fields[1]), (), number))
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


# Core-domain control

class Chip:
    def __init__(self, timing):
        self.timing = timing
        self.tb_fn = 0
        self.tb_tn = 0
        self.gain = GAIN_RESET
        self.pending = False
        self.overflow = False
        self.hop_ram = [[0] * 64 for _ in range(16)]
        self.hop_written = [[False] * 64 for _ in range(16)]
        self.ctx_ram = [0] * 64
        self.ctx_written = [[False, False] for _ in range(64)]
        self.burst_ram = [[0] * 512 for _ in range(CARRIER_COUNT)]
        self.burst_written = [[False] * 512 for _ in range(CARRIER_COUNT)]
        self.current = (0, 0)
        self.next = (0, 0)
        self.shadow = [Context() for _ in range(CARRIER_COUNT)]
        self.engine_start = None
        self.engine_reads = set()
        self.last_strobe = None
        self.strobe_at = None
        self.strobe_generation = 0
        self.active_region = None
        self.loading_region = None
        self.gain_changes = [(0, GAIN_RESET)]
        self.loads = []
        self.frames = []
        self.reads = []
        self.warnings = []
        self.queue = []
        self.sequence = 0

    def warn(self, cycle, text):
        self.warnings.append(f"cycle {cycle}: {text}")

    def phase(self, cycle):
        return (cycle - self.timing.core_start) & 1

    def push(self, cycle, order, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.queue, (cycle, order, self.sequence, kind, payload))

    def schedule_strobe(self, cycle):
        self.strobe_generation += 1
        self.strobe_at = cycle
        self.push(cycle, ORDER_STROBE, "strobe", self.strobe_generation)

    def near_strobe(self, cycle):
        margin = self.timing.race_margin
        if self.last_strobe is not None and 0 <= cycle - self.last_strobe <= margin:
            return True
        return self.strobe_at is not None and 0 <= self.strobe_at - cycle <= margin

    # hop engine

    def run_engine(self, cycle):
        fn, tn = self.next
        reads = set()
        contexts = []
        for carrier in range(CARRIER_COUNT):
            entry = 8 * tn + carrier
            reads.add(("ctx", entry))
            if not all(self.ctx_written[entry]):
                self.warn(cycle, f"hop engine reads context entry {entry}, which was never written")
            fields = decode_ctx_entry(self.ctx_ram[entry])
            mai = mobile_allocation_index(fields["hsn"], fields["maio"], fields["count"], fn, fields["hop"])
            reads.add(("hop", fields["list"], mai))
            if fields["en"] and not self.hop_written[fields["list"]][mai]:
                self.warn(cycle, f"carrier {carrier} uses hop list {fields['list']} index {mai}, which was never written")
            freq = self.hop_ram[fields["list"]][mai]
            contexts.append(Context(freq, fields["power"], fields["mod"], fields["en"], mai))
        self.shadow = contexts
        self.engine_start = cycle
        self.engine_reads = reads

    def check_engine_race(self, cycle, key):
        start = self.engine_start
        if start is None or key not in self.engine_reads:
            return
        if start - self.timing.race_margin <= cycle <= start + ENGINE_WORST_CYCLES:
            self.warn(cycle, f"SRAM write {key} races the hop engine run started in cycle {start}")

    # time base

    def strobe(self, cycle):
        self.current = self.next
        if self.pending:
            if self.tb_fn >= FN_MODULUS:
                self.warn(cycle, f"TB_FN {self.tb_fn} is out of range and is taken modulo {FN_MODULUS}")
            self.next = (self.tb_fn % FN_MODULUS, self.tb_tn)
            self.pending = False
        else:
            self.next = advance(self.current)
        self.last_strobe = cycle
        self.loading_region = (self.current[0] & 1, self.current[1])
        self.push(cycle + 4, ORDER_LOAD, "load", (cycle, self.current, list(self.shadow)))
        self.run_engine(cycle)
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
        self.loading_region = None
        self.loads.append({"cycle": cycle, "strobe": strobe_cycle, "fn": fn, "tn": tn,
                           "contexts": contexts, "words": words})

    def realign(self, cycle):
        if self.near_strobe(cycle):
            self.warn(cycle, "bst_frame is seen next to a slot strobe")
        self.next = ((self.current[0] + 1) % FN_MODULUS, 0)
        strobe_cycle = cycle + REALIGN_CYCLES + self.phase(cycle)
        self.schedule_strobe(strobe_cycle)
        self.frames.append((cycle, strobe_cycle))
        self.run_engine(cycle)

    # host access

    def write(self, cycle, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            if data & 1:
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
        elif 0x1000 <= address < 0x1400:
            index = address - 0x1000
            self.hop_ram[index // 64][index % 64] = data
            self.hop_written[index // 64][index % 64] = True
            self.check_engine_race(cycle, ("hop", index // 64, index % 64))
        elif 0x2000 <= address < 0x2080:
            entry = (address - 0x2000) // 2
            if address & 1:
                self.ctx_ram[entry] = (self.ctx_ram[entry] & 0xFFFFFFFF) | (data << 32)
            else:
                self.ctx_ram[entry] = (self.ctx_ram[entry] & ~0xFFFFFFFF) | data
            self.ctx_written[entry][address & 1] = True
            self.check_engine_race(cycle, ("ctx", entry))

    def read(self, cycle, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            if self.near_strobe(cycle):
                self.warn(cycle, "CTRL read next to a slot strobe")
            return int(self.pending)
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
            if self.engine_start is not None and cycle - self.engine_start <= ENGINE_WORST_CYCLES:
                self.warn(cycle, "STATUS read while the hop engine may be busy, so bit 1 is undefined")
            return int(self.overflow)
        if 0x1000 <= address < 0x1400:
            index = address - 0x1000
            return self.hop_ram[index // 64][index % 64]
        if 0x2000 <= address < 0x2080:
            entry = (address - 0x2000) // 2
            return (self.ctx_ram[entry] >> (32 * (address & 1))) & 0xFFFFFFFF
        return 0

    def burst_write(self, cycle, carrier, parity, tn, word, data):
        address = (parity << 8) | (tn << 5) | word
        self.burst_ram[carrier][address] = data & 0xFFFF
        self.burst_written[carrier][address] = True

        # The burst reader fetches words at times of its own choosing, so a
        # write into the slot being sent is not defined to the cycle.
        region = (parity, tn)
        margin = self.timing.race_margin
        upcoming = self.strobe_at is not None and 0 <= self.strobe_at - cycle <= margin
        if region in (self.active_region, self.loading_region) or (upcoming and region == (self.next[0] & 1, self.next[1])):
            self.warn(cycle, f"burst word for carrier {carrier} parity {parity} TN {tn} lands while that slot is sent")


def advance(slot):
    fn, tn = slot
    if tn == 7:
        return (fn + 1) % FN_MODULUS, 0
    return fn, tn + 1


ORDER_WRITE = 0
ORDER_READ = 1
ORDER_LOAD = 2
ORDER_STROBE = 3
ORDER_FRAME = 4


def schedule(events, timing):
    """Turn bench events into core-domain actions (cycle, order, kind, payload)."""
    actions = []
    busy = 0
    for index, event in enumerate(events):
        start = max(event.cycle, busy)
        if event.kind == "W":
            cs_rise = start + timing.spi_transfer_cycles
            actions.append((cs_rise + timing.spi_write_latency, ORDER_WRITE, "write", event.args))
            busy = cs_rise + timing.spi_gap_cycles
        elif event.kind == "R":
            bit15 = start + timing.spi_lead_cycles + 15 * timing.spi_sclk_cycles
            actions.append((bit15 + timing.spi_read_latency, ORDER_READ, "read", (index, event.args[0])))
            busy = start + timing.spi_transfer_cycles + timing.spi_gap_cycles
        elif event.kind == "B":
            done = start + timing.burst_word_cycles
            actions.append((done + timing.burst_latency, ORDER_WRITE, "burst", event.args))
            busy = done
        elif event.kind == "F":
            actions.append((start + timing.frame_latency, ORDER_FRAME, "frame", None))
            busy = start + timing.frame_cycles
    return actions


def run_control(events, end_cycle, timing):
    chip = Chip(timing)
    for action in schedule(events, timing):
        chip.push(*action)
    chip.schedule_strobe(timing.core_start)

    while chip.queue and chip.queue[0][0] < end_cycle:
        cycle, _order, _sequence, kind, payload = heapq.heappop(chip.queue)
        if kind == "strobe":
            if payload == chip.strobe_generation:
                chip.strobe(cycle)
        elif kind == "load":
            chip.ctx_load(cycle, *payload)
        elif kind == "write":
            chip.write(cycle, *payload)
        elif kind == "read":
            index, address = payload
            chip.reads.append((index, address, chip.read(cycle, address)))
        elif kind == "burst":
            chip.burst_write(cycle, *payload)
        elif kind == "frame":
            chip.realign(cycle)
    return chip


# Whole chip

def run(events, end_cycle, timing=None):
    timing = timing or BenchTiming()
    chip = run_control(events, end_cycle, timing)
    count = max(0, (end_cycle - timing.core_start) // 2)

    partitions = np.zeros((CARRIER_COUNT // 2, count, 2), dtype=np.int64)
    slots = []
    for index, load in enumerate(chip.loads):
        first = (load["cycle"] - timing.core_start) // 2
        if index + 1 < len(chip.loads):
            last = (chip.loads[index + 1]["cycle"] - timing.core_start) // 2
        else:
            last = count
        last = min(last, count)
        for carrier in range(CARRIER_COUNT):
            o_i, o_q = lane_output(load["contexts"][carrier], load["words"][carrier], last - first)
            partitions[carrier // 2, first:last, 0] += o_i
            partitions[carrier // 2, first:last, 1] += o_q
        slots.append({"strobe": load["strobe"], "fn": load["fn"], "tn": load["tn"],
                      "contexts": load["contexts"], "words": load["words"]})

    # Sum partitions and filter
    partitions = wrap_signed(partitions, 18)
    wideband = wrap_signed(partitions.sum(axis=0), 20)
    filtered_i = wrap_signed(inv_sinc(wideband[:, 0]), 22)
    filtered_q = wrap_signed(inv_sinc(wideband[:, 1]), 22)

    # Apply gain per sample
    # The chip's output stage sees a sample some pipeline cycles after the
    # model does, so a GAIN change is only defined while the output is zero.
    gain = np.full(count, GAIN_RESET, dtype=np.int64)
    sample_cycles = timing.core_start + 2 * np.arange(count)
    for cycle, value in chip.gain_changes[1:]:
        gain[sample_cycles >= cycle] = value
        low = cycle - timing.pipeline_allowance - timing.race_margin
        window = (sample_cycles >= low) & (sample_cycles <= cycle + timing.race_margin)
        if np.any(filtered_i[window]) or np.any(filtered_q[window]):
            chip.warn(cycle, "GAIN changes while the output is not zero")

    out_i = output_stage(filtered_i, gain)
    out_q = output_stage(filtered_q, gain)
    output = np.stack((out_i, out_q), axis=1)

    segments = [0]
    for _seen, strobe_cycle in chip.frames:
        boundary = (strobe_cycle + 4 - timing.core_start) // 2
        if boundary < count:
            segments.append(boundary)

    return ModelResult(dac_code(output), output, partitions, segments, chip.reads, chip.warnings, slots, end_cycle, timing)


def write_exp(path, result):
    """Write NAME.exp; returns the number of sample lines."""
    samples = result.samples
    count = len(samples)
    margin = result.timing.race_margin
    limit = count - result.timing.tail_margin
    idle = (samples[:, 0] == 0x8000) & (samples[:, 1] == 0x8000)

    for boundary in result.segments[1:]:
        low = max(0, boundary - margin)
        high = min(count, boundary + margin)
        if not np.all(idle[low:high]):
            raise ValueError(f"output is not zero around the segment boundary at sample {boundary}")

    lines = []
    total = 0
    edges = result.segments + [count]
    for index, start in enumerate(result.segments):
        stop = min(edges[index + 1], limit)
        busy = np.nonzero(~idle[start:stop])[0]
        if len(busy) == 0:
            continue
        first = start + busy[0]
        if lines:
            lines.append("S")
        for code_i, code_q in samples[first:stop]:
            lines.append(f"{code_i:04x} {code_q:04x}")
        total += stop - first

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
    print(f"model: wrote {expected}, {lines} samples in {len(result.segments)} segments")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
