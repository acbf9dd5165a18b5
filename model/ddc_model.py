import json
import pathlib
from dataclasses import dataclass, field

import numpy as np

LANES = 4
SLOTS = 2
SAMPLES_PER_CYCLE = 8
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# cycles after its read at which a word meets each correction
OFFSET_STAGE = 1
GAIN_STAGE = 2
SKEW_STAGE = 12
NCO_LOAD_LAG = 13

# The first gated accumulator edge ends cycle a+2 for ctl_acc_run high from cycle a,
# and it takes the stage-21 products, which belong to the word read in cycle a-19.
ACCUMULATOR_LAG = 19

# correction registers written in cycle b+63 for a burst whose last ctl_acc_run is in b
UPDATE_LAG = 63

OUTPUT_SPAN = (-6, 5)
PAD_CYCLES = 8

OFFSET_LIMIT = 2047
GAIN_LIMIT = 65535
SKEW_LIMIT = 32767
RESET_OFFSET = 0
RESET_GAIN = 0x8000
RESET_SKEW = 0

with open(pathlib.Path(__file__).resolve().parent / "coefficients.json") as handle:
    COEFFICIENTS = json.load(handle)

QUARTER_SINE = np.array(COEFFICIENTS["quarter_sine"], dtype=np.int64)
HB1 = dict(zip(COEFFICIENTS["halfband"]["hb1"]["offsets"], COEFFICIENTS["halfband"]["hb1"]["taps"]))
HB2 = dict(zip(COEFFICIENTS["halfband"]["hb2"]["offsets"], COEFFICIENTS["halfband"]["hb2"]["taps"]))


def derivative_coefficients(taps):
    """c_1..c_H of the derivative filter for an odd TAPS from 5 to 13."""
    return list(COEFFICIENTS["derivative"]["taps"][str(taps)]["coefficients"])


def derivative_band(taps):
    """Upper edge (fs) of the band over which the derivative filter of TAPS is within its limit."""
    return COEFFICIENTS["derivative"]["taps"][str(taps)]["band"]


# arithmetic primitives

def sat16(value):
    return np.clip(value, -32767, 32767)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap48(value):
    return to_signed(int(value), 48)


def sign(value):
    return (value > 0) - (value < 0)


def clamp(value, low, high):
    return max(low, min(high, value))


# sample order

def stream_index(cycle, lane, slot):
    return SAMPLES_PER_CYCLE * cycle + lane + 4 * slot


def relative_source(lane, relative, slot):
    """(source lane, source slot, cycle delta) of relative lane 1..3, slot s, seen by lane."""
    target = lane + relative
    if target < LANES:
        return target, slot, 0
    if slot == 0:
        return target - LANES, 1, 0
    return target - LANES, 0, 1


def exchange(words):
    """Relative vectors from per-lane (slot 0, slot 1) words.

    words[lane][cycle][slot] -> relative[lane][cycle][position], where position 2*(r-1)+s
    holds relative lane r slot s (the order of xi_data from bit 0). The last cycle's
    wrapped entries, which need the next cycle, read as 0.
    """
    words = np.asarray(words, dtype=np.int64)
    cycles = words.shape[1]
    relative = np.zeros((LANES, cycles, 6), dtype=np.int64)
    for lane in range(LANES):
        for r in range(1, 4):
            for slot in range(SLOTS):
                source, source_slot, delta = relative_source(lane, r, slot)
                position = 2 * (r - 1) + slot
                if delta:
                    relative[lane, :cycles - 1, position] = words[source, 1:, source_slot]
                else:
                    relative[lane, :, position] = words[source, :, source_slot]
    return relative


def lane_window(own, relative, cycle):
    """Samples 8m+k-8 .. 8m+k+15 as seen by lane k, from its own words and relative vectors."""
    window = []
    for m in (cycle - 1, cycle, cycle + 1):
        part = [0] * SAMPLES_PER_CYCLE
        part[0] = own[m][0]
        part[4] = own[m][1]
        for r in range(1, 4):
            part[r] = relative[m][2 * (r - 1)]
            part[r + 4] = relative[m][2 * (r - 1) + 1]
        window.extend(int(v) for v in part)
    return window


def lane_derivative(window, taps):
    """d of slot 0 and slot 1 computed from a lane window (own slot 0 at index 8)."""
    result = []
    for centre in (8, 12):
        total = 0
        for i, c in enumerate(derivative_coefficients(taps), start=1):
            total += c * (window[centre + i] - window[centre - i])
        result.append(int(sat16(round_shift(total, 14))))
    return result


# packing

def pack(values, width=16):
    word = 0
    for i, v in enumerate(values):
        word |= (int(v) & ((1 << width) - 1)) << (width * i)
    return word


def unpack(word, count, width=16):
    return [to_signed(word >> (width * i), width) for i in range(count)]


# NCO

def nco_sin_cos(phase):
    phase = np.asarray(phase, dtype=np.int64)
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 255
    rising = QUARTER_SINE[index]
    falling = QUARTER_SINE[255 - index]
    sine = np.choose(quadrant, [rising, falling, -rising, -falling])
    cosine = np.choose(quadrant, [falling, -rising, -falling, rising])
    return sine, cosine


def mix(y, phase):
    sine, cosine = nco_sin_cos(phase)
    i = sat16(round_shift(y * cosine, 15))
    q = sat16(round_shift(-(y * sine), 15))
    return i, q


# elastic buffer

def write_addresses(valid):
    """Buffer address written by each captured clk_sub word (None: not written)."""
    addresses = []
    pointer = 0
    started = False
    low = 0
    for v in valid:
        if started:
            addresses.append(pointer)
            pointer = (pointer + 1) % 16
            low = 0 if v else low + 1
            if low == 16:
                started = False
        elif pointer != 0:
            addresses.append(None)
            pointer = (pointer + 1) % 16
        elif v:
            addresses.append(pointer)
            pointer = 1
            started = True
            low = 0
        else:
            addresses.append(None)
    return addresses


def occupancy_error(level):
    return not 1 <= level <= 12


def start_address(write_pointer_seen, decision_to_first_read):
    return (write_pointer_seen + decision_to_first_read - 6) % 16


class LaneTies:
    """Tie between read address and sample index of each lane, as the top records it.

    A lane whose sts_ready falls, or that is not ready at a start, has lost its tie. It
    runs as if disabled until all four lanes show sts_ready low in one cycle (a common
    stop of the streams), which clears every record.
    """

    def __init__(self):
        self.lost = [False] * LANES

    def step(self, ready_before, ready, start=False):
        if not any(ready):
            self.lost = [False] * LANES
            return
        self.lost = [lost or (before and not now) or (start and not now)
                     for lost, before, now in zip(self.lost, ready_before, ready)]

    def lane_on(self, lane_enable):
        return [bool(lane_enable >> lane & 1) and not self.lost[lane] for lane in range(LANES)]

    def unaligned(self):
        return sum(1 << lane for lane in range(LANES) if self.lost[lane])


def read_words(stream, stream_valid, first_word, cycles):
    """Words read in cycles 0..cycles-1 when the first read gets word first_word.

    stream[lane][word][slot] and stream_valid[lane][word] are indexed by word (sample
    pair) index since each stream's first valid word. Words outside the stream read as
    invalid.
    """
    samples = np.zeros((LANES, cycles, SLOTS), dtype=np.int64)
    valid = np.zeros((LANES, cycles), dtype=bool)
    for lane in range(LANES):
        for r in range(cycles):
            word = first_word + r
            if 0 <= word < len(stream[lane]):
                samples[lane, r] = stream[lane][word]
                valid[lane, r] = bool(stream_valid[lane][word])
    return samples, valid


# settings and commands

@dataclass
class Corrections:
    offset: list = field(default_factory=lambda: [RESET_OFFSET] * LANES)
    gain: list = field(default_factory=lambda: [RESET_GAIN] * LANES)
    skew: list = field(default_factory=lambda: [RESET_SKEW] * LANES)
    # estimator state, not registers: lane that takes the next rounding LSB of each common step
    offset_pointer: int = 0
    gain_pointer: int = 0

    def copy(self):
        return Corrections(list(self.offset), list(self.gain), list(self.skew),
                           self.offset_pointer, self.gain_pointer)


@dataclass
class Load:
    cycle: int
    corrections: Corrections


@dataclass
class NcoCommand:
    cycle: int
    kind: str
    freq: int
    phases: list = None

    def lane_phase(self, lane):
        if self.phases is not None:
            return self.phases[lane] & MASK32
        return (lane * self.freq) & MASK32

    def first_read(self):
        if self.kind == "start":
            return self.cycle + 1
        if self.kind == "load":
            return self.cycle - NCO_LOAD_LAG
        raise ValueError(f"unknown NCO command {self.kind}")


@dataclass
class Settings:
    """Lane and top settings for one run; cycle numbers are core cycles at the lane pins.

    The run's first read is cycle 0, so its ctl_start is at cycle -1. corrections are
    the values the lanes hold before the first load in loads.
    """
    taps: int = 9
    corrections: Corrections = field(default_factory=Corrections)
    loads: list = field(default_factory=list)
    nco_freq: int = 0
    nco_commands: list = field(default_factory=list)


def correction_per_word(settings, cycles, stage):
    """Per word (padded range) and lane: offset, gain and skew as used by each stage."""
    first = -PAD_CYCLES
    reads = np.arange(first, cycles + PAD_CYCLES)
    values = {name: np.zeros((LANES, reads.size), dtype=np.int64)
              for name in ("offset", "gain", "skew")}
    for name in values:
        for lane in range(LANES):
            values[name][lane, :] = getattr(settings.corrections, name)[lane]
    for load in sorted(settings.loads, key=lambda item: item.cycle):
        for name, lag in stage.items():
            applies = reads + lag >= load.cycle + 1
            for lane in range(LANES):
                values[name][lane, applies] = getattr(load.corrections, name)[lane]
    return values


def nco_phases(settings, cycles):
    """Slot-0 phase per lane and word over the padded range, and the frequency in force."""
    commands = [NcoCommand(-1, "start", settings.nco_freq)] + list(settings.nco_commands)
    commands.sort(key=lambda command: (command.first_read(), command.cycle))
    reads = np.arange(-PAD_CYCLES, cycles + PAD_CYCLES, dtype=np.int64)
    phase = np.zeros((LANES, reads.size), dtype=np.int64)
    freq = np.zeros(reads.size, dtype=np.int64)
    for command in commands:
        applies = reads >= command.first_read()
        steps = reads[applies] - command.first_read()
        freq[applies] = command.freq & MASK32
        for lane in range(LANES):
            start = command.lane_phase(lane)
            phase[lane, applies] = (start + steps * 8 * (command.freq & MASK32)) & MASK32
    return phase, freq


# the run

class Result:
    """Everything the model computes for one run, indexed by read cycle.

    Arrays with a last axis of 8 are in stream order within a cycle: column j holds lane
    j & 3, slot j >> 2, so row r column j is stream sample 8r + j.
    """

    def __init__(self, cycles, taps, padded):
        self.cycles = cycles
        self.taps = taps
        self._padded = padded
        for name, array in padded.items():
            if array.ndim >= 1 and array.shape[0] == cycles + 2 * PAD_CYCLES:
                setattr(self, name, array[PAD_CYCLES:PAD_CYCLES + cycles])

    def _row(self, name, cycle):
        return self._padded[name][cycle + PAD_CYCLES]

    def lane_values(self, name, lane, cycle):
        row = self._row(name, cycle)
        return int(row[lane]), int(row[lane + 4])

    def xo_data(self, lane, cycle):
        return pack(self.lane_values("x", lane, cycle))

    def yo_data(self, lane, cycle):
        return pack(self.lane_values("y", lane, cycle))

    def bb_data(self, lane, cycle):
        i0, i1 = self.lane_values("i", lane, cycle)
        q0, q1 = self.lane_values("q", lane, cycle)
        return pack([i0, q0, i1, q1])

    def relative(self, name, lane, cycle):
        values = []
        for r in range(1, 4):
            for slot in range(SLOTS):
                source, source_slot, delta = relative_source(lane, r, slot)
                values.append(int(self._row(name, cycle + delta)[source + 4 * source_slot]))
        return values

    def xi_data(self, lane, cycle):
        return pack(self.relative("x", lane, cycle))

    def yi_data(self, lane, cycle):
        values = self.relative("y", lane, cycle)
        return pack(values[0:2] + values[4:6])

    def vector(self, cycle):
        return pack(self._row("y", cycle))

    def out_data(self, m):
        i0, i1 = (int(v) for v in self._padded["out_i"][m + PAD_CYCLES])
        q0, q1 = (int(v) for v in self._padded["out_q"][m + PAD_CYCLES])
        return pack([i0, q0, i1, q1])

    def accumulate(self, first, length):
        """Accumulators [lane][acc_sel] over the words read in first .. first+length-1."""
        y = self._padded["y"].reshape(-1)
        base = (first + PAD_CYCLES) * SAMPLES_PER_CYCLE
        if first < -PAD_CYCLES + 1 or first + length > self.cycles + PAD_CYCLES - 1:
            raise ValueError("accumulator window outside the run")
        result = []
        for lane in range(LANES):
            sums = [0, 0, 0, 0]
            for slot in range(SLOTS):
                n = base + lane + 4 * slot + SAMPLES_PER_CYCLE * np.arange(length)
                own = y[n]
                sums[0] += int(own.sum())
                sums[1] += int((own * own).sum())
                sums[2] += int((own * y[n - 1]).sum())
                sums[3] += int((own * y[n + 1]).sum())
            result.append([wrap48(v) for v in sums])
        return result

    def burst_accumulators(self, run_cycle, length):
        """Accumulators for a burst whose ctl_acc_run is high at the pins from run_cycle."""
        return self.accumulate(run_cycle - ACCUMULATOR_LAG, length)

    def snapshot_vectors(self, first):
        return [self.vector(first + v) for v in range(1024)]


def run(samples, valid=None, settings=None, lane_on=None, error=None, aligned=None,
        decimate=True):
    """Bit-accurate run of the sample path over the words read in cycles 0..R-1.

    samples[lane][cycle][slot]: 12-bit words read from the elastic buffers.
    valid[lane][cycle]: stored valid bits (a word with valid low is read as zero).
    lane_on[lane][cycle]: lane enabled for this word (else its x, y and bb are zero).
    error[lane][cycle]: sts_error seen for the word; aligned[cycle]: top aligned state.
    """
    settings = settings or Settings()
    samples = np.asarray(samples, dtype=np.int64)
    cycles = samples.shape[1]
    if valid is None:
        valid = np.ones((LANES, cycles), dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    lane_on = np.ones((LANES, cycles), dtype=bool) if lane_on is None else np.asarray(lane_on, dtype=bool)
    error = np.zeros((LANES, cycles), dtype=bool) if error is None else np.asarray(error, dtype=bool)
    aligned = np.ones(cycles, dtype=bool) if aligned is None else np.asarray(aligned, dtype=bool)
    if np.any(samples < -2048) or np.any(samples > 2047):
        raise ValueError("samples must be 12-bit signed")

    padded_cycles = cycles + 2 * PAD_CYCLES
    body = slice(PAD_CYCLES, PAD_CYCLES + cycles)

    # words as read, padded with zero words that are not good
    s = np.zeros((padded_cycles, SAMPLES_PER_CYCLE), dtype=np.int64)
    on = np.ones((padded_cycles, SAMPLES_PER_CYCLE), dtype=bool)
    word_valid = np.zeros((LANES, padded_cycles), dtype=bool)
    word_valid[:, body] = valid
    for lane in range(LANES):
        for slot in range(SLOTS):
            column = lane + 4 * slot
            s[body, column] = np.where(valid[lane], samples[lane, :, slot], 0)
            on[body, column] = lane_on[lane]

    good = np.zeros(padded_cycles, dtype=bool)
    enabled = np.ones((LANES, padded_cycles), dtype=bool)
    enabled[:, body] = lane_on
    bad = np.zeros((LANES, padded_cycles), dtype=bool)
    bad[:, body] = ~valid | error
    good[body] = aligned
    good &= ~np.any(enabled & bad, axis=0)
    good[:PAD_CYCLES] = False
    good[PAD_CYCLES + cycles:] = False

    # corrections per word as each stage sees them
    stage = {"offset": OFFSET_STAGE, "gain": GAIN_STAGE, "skew": SKEW_STAGE}
    values = correction_per_word(settings, cycles, stage)
    offset = np.zeros_like(s)
    gain = np.zeros_like(s)
    skew = np.zeros_like(s)
    for lane in range(LANES):
        for slot in range(SLOTS):
            column = lane + 4 * slot
            offset[:, column] = values["offset"][lane]
            gain[:, column] = values["gain"][lane]
            skew[:, column] = values["skew"][lane]

    # offset and gain
    o = s - offset
    x = sat16(round_shift(o * gain, 12))
    x = np.where(on, x, 0)

    # derivative filter
    stream = x.reshape(-1)
    total = np.zeros_like(stream)
    for i, c in enumerate(derivative_coefficients(settings.taps), start=1):
        ahead = np.zeros_like(stream)
        behind = np.zeros_like(stream)
        ahead[:-i] = stream[i:]
        behind[i:] = stream[:-i]
        total += c * (ahead - behind)
    # d is a quarter of the filter output, so a full-scale tone fits 16 bits up to fs/2
    d = sat16(round_shift(total, 14)).reshape(padded_cycles, SAMPLES_PER_CYCLE)

    # skew
    p = round_shift(skew * d, 13)
    y = sat16(x - p)
    y = np.where(on, y, 0)

    # mixer
    phase_words, freq_words = nco_phases(settings, cycles)
    phase = np.zeros_like(s)
    for lane in range(LANES):
        phase[:, lane] = phase_words[lane]
        phase[:, lane + 4] = (phase_words[lane] + 4 * freq_words) & MASK32
    i, q = mix(y, phase)
    i = np.where(on, i, 0)
    q = np.where(on, q, 0)

    padded = {"s": s, "o": o, "x": x, "d": d, "y": y, "i": i, "q": q, "phase": phase,
              "good": good, "offset": offset, "gain": gain, "skew": skew}

    if decimate:
        out_i, out_q = decimator(i.reshape(-1), q.reshape(-1))
        padded["out_i"] = out_i
        padded["out_q"] = out_q
        reach = np.zeros(padded_cycles, dtype=bool)
        for m in range(padded_cycles):
            low = m + OUTPUT_SPAN[0]
            high = m + OUTPUT_SPAN[1]
            reach[m] = low >= 0 and high < padded_cycles and bool(np.all(good[low:high + 1]))
        padded["out_valid"] = reach

    return Result(cycles, settings.taps, padded)


def halfband(stream, taps, step):
    """Outputs at every input index of the stream: sum over taps of h[j] * stream[n - step*j]."""
    total = np.zeros_like(stream)
    for offset, tap in taps.items():
        if tap == 0:
            continue
        shift = step * offset
        moved = np.zeros_like(stream)
        if shift > 0:
            moved[shift:] = stream[:-shift]
        elif shift < 0:
            moved[:shift] = stream[-shift:]
        else:
            moved[:] = stream
        total += tap * moved
    return sat16(round_shift(total, 16))


def decimator(i_stream, q_stream):
    """out_i[m], out_q[m] = (pair at input 8m, pair at input 8m+4)."""
    results = []
    for stream in (i_stream, q_stream):
        z = halfband(stream, HB1, 1)
        z[1::2] = 0
        w = halfband(z, HB2, 2)
        cycles = stream.size // SAMPLES_PER_CYCLE
        rows = w.reshape(cycles, SAMPLES_PER_CYCLE)
        results.append(np.stack([rows[:, 0], rows[:, 4]], axis=1))
    return results


# estimator

@dataclass
class Steps:
    offset: int = 1
    gain: int = 4
    skew: int = 16


def common_step(lane_steps, pointer):
    """Take the mean step out of the lanes' steps, so that they sum to zero.

    The mean is rounded down and the remainder goes as one more LSB to that many lanes,
    in turn from the pointer, which then advances by the remainder. With fewer than two
    lanes nothing can move without moving the common level, so the steps are dropped.
    """
    if len(lane_steps) < 2:
        for k in lane_steps:
            lane_steps[k] = 0
        return pointer
    common, remainder = divmod(sum(lane_steps.values()), len(lane_steps))
    order = sorted(lane_steps, key=lambda k: (k - pointer) % LANES)
    for k in lane_steps:
        lane_steps[k] -= common + (order.index(k) < remainder)
    return (pointer + remainder) % LANES


def decide(accumulators, enabled, corrections, steps=None):
    """One estimator decision: new corrections from accumulators[lane][acc_sel]."""
    steps = steps or Steps()
    result = corrections.copy()
    lanes = [k for k in range(LANES) if enabled[k]]
    count = len(lanes)
    if count == 0:
        return result

    # Hold the gain and skew of a disabled lane's stream neighbours. Its zeros enter
    # their derivative windows on one side and their correlations directly.
    usable = [k for k in lanes if enabled[(k - 1) % LANES] and enabled[(k + 1) % LANES]]

    # offset and gain, each with the mean step of its adjusted lanes removed
    mean_total = sum(accumulators[k][0] for k in lanes)
    power_total = sum(accumulators[k][1] for k in lanes)
    offset_steps = {k: sign(count * accumulators[k][0] - mean_total) * steps.offset for k in lanes}
    gain_steps = {k: -sign(count * accumulators[k][1] - power_total) * steps.gain for k in usable}
    result.offset_pointer = common_step(offset_steps, corrections.offset_pointer)
    for k in offset_steps:
        result.offset[k] = clamp(corrections.offset[k] + offset_steps[k], -OFFSET_LIMIT, OFFSET_LIMIT)
    result.gain_pointer = common_step(gain_steps, corrections.gain_pointer)
    for k in gain_steps:
        result.gain[k] = clamp(corrections.gain[k] + gain_steps[k], 0, GAIN_LIMIT)

    # skew
    balance = {k: accumulators[k][2] - accumulators[k][3] for k in range(LANES)}
    if usable:
        balance_total = sum(balance[k] for k in usable)
        direction = {k: sign(balance_total - len(usable) * balance[k]) for k in usable}
        direction_total = sum(direction.values())
        for k in usable:
            change = (len(usable) * direction[k] - direction_total) * steps.skew
            result.skew[k] = clamp(corrections.skew[k] + change, -SKEW_LIMIT, SKEW_LIMIT)
    return result


def decision_lanes(lane_on, run_cycle, length):
    """Lane set of a burst's decision, or None when a change of the set skips it.

    lane_on[lane][cycle] is the enable of the word read in cycle, as in run(), for a
    burst with ctl_acc_run high at the pins from run_cycle for length cycles. The sums
    take the words read from a-20 (a neighbour of the first word) to b-19, and the
    decision holds its set until b+63. A change of ctl_enable at the pins in any cycle
    from a-20 to b+63, seen as two different words between a-20 and b+64, skips it.
    """
    lane_on = np.asarray(lane_on, dtype=bool)
    first = run_cycle - ACCUMULATOR_LAG - 1
    last = run_cycle + length + UPDATE_LAG
    if first < 0 or last >= lane_on.shape[1]:
        raise ValueError("decision span outside the run")
    span = lane_on[:, first:last + 1]
    if np.any(span != span[:, :1]):
        return None
    return [bool(value) for value in span[:, 0]]


# register map

ID_VALUE = 0x46440001
OKAY = 0
SLVERR = 2


def status_value(ready, aligned, out_valid, error_sticky, gap_sticky, snapshot_state, busy,
                 unaligned):
    """STATUS from its fields, each lane field a four-bit mask."""
    return (ready | aligned << 4 | out_valid << 5 | error_sticky << 8 | gap_sticky << 12
            | snapshot_state << 16 | busy << 18 | unaligned << 20)


class RegisterMap:
    """Register map as seen over AXI; status, accumulators and snapshot come from outside."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lane_enable = 0xF
        self.out_enable = 1
        self.loop_run = 0
        self.nco_freq = 0
        self.burst_log2 = 12
        self.burst_gap = 64
        self.step = Steps()
        self.snap_mode = 0
        self.decisions = 0
        self.corrections = Corrections()
        self.status = 0
        self.accumulators = [[0] * 4 for _ in range(LANES)]
        self.snapshot = [0] * 1024
        self.snapshot_state = 0
        self.commands = []
        self.cleared = 0

    def write(self, address, data, strobe=0xF):
        data &= MASK32
        if strobe != 0xF or address & 3:
            return SLVERR
        if address == 0x0004:
            self.lane_enable = data & 0xF
            self.out_enable = (data >> 4) & 1
            self.loop_run = (data >> 5) & 1
        elif address == 0x000C:
            self.cleared |= data & 0xFF
        elif address == 0x0010:
            self.nco_freq = data
        elif address == 0x0014:
            names = ["load", "nco_load", "arm", "trigger", "realign"]
            self.commands.extend(name for bit, name in enumerate(names) if data >> bit & 1)
        elif address == 0x0018:
            self.burst_log2 = clamp(data & 0x1F, 4, 16)
            self.burst_gap = data >> 16
        elif address == 0x001C:
            self.step.offset = data & 0xFFF
        elif address == 0x0020:
            self.step.gain = data & 0xFFFF
        elif address == 0x0024:
            self.step.skew = data & 0xFFFF
        elif address == 0x0028:
            self.snap_mode = data & 1
        elif 0x0100 <= address < 0x0140 and address & 0xF in (0, 4, 8):
            lane = (address - 0x0100) >> 4
            register = address & 0xF
            if register == 0:
                self.corrections.offset[lane] = to_signed(data, 12)
            elif register == 4:
                self.corrections.gain[lane] = data & 0xFFFF
            else:
                self.corrections.skew[lane] = to_signed(data, 16)
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        if address & 3:
            return 0, SLVERR
        if address == 0x0000:
            return ID_VALUE, OKAY
        if address == 0x0004:
            return self.lane_enable | self.out_enable << 4 | self.loop_run << 5, OKAY
        if address == 0x0008:
            return self.status, OKAY
        if address in (0x000C, 0x0014):
            return 0, OKAY
        if address == 0x0010:
            return self.nco_freq, OKAY
        if address == 0x0018:
            return self.burst_log2 | self.burst_gap << 16, OKAY
        if address == 0x001C:
            return self.step.offset, OKAY
        if address == 0x0020:
            return self.step.gain, OKAY
        if address == 0x0024:
            return self.step.skew, OKAY
        if address == 0x0028:
            return self.snap_mode, OKAY
        if address == 0x002C:
            return self.decisions & 0xFFFF, OKAY
        if 0x0100 <= address < 0x0140 and address & 0xF in (0, 4, 8):
            lane = (address - 0x0100) >> 4
            register = address & 0xF
            if register == 0:
                return self.corrections.offset[lane] & 0xFFF, OKAY
            if register == 4:
                return self.corrections.gain[lane] & 0xFFFF, OKAY
            return self.corrections.skew[lane] & 0xFFFF, OKAY
        if 0x0200 <= address < 0x0280:
            lane = (address - 0x0200) >> 5
            select = (address >> 3) & 3
            value = self.accumulators[lane][select] & MASK48
            if address & 4:
                return to_signed(value >> 32, 16) & MASK32, OKAY
            return value & MASK32, OKAY
        if 0x4000 <= address <= 0x7FFC:
            if self.snapshot_state in (1, 2):
                return 0, SLVERR
            return snapshot_word(self.snapshot, (address - 0x4000) >> 2), OKAY
        return 0, SLVERR


def snapshot_location(vector):
    """(macro, address) of snapshot vector 0..1023."""
    return vector >> 8, vector & 255


def snapshot_word(vectors, index):
    """32-bit snapshot word index 0..4095 from the 1024 captured 128-bit vectors."""
    return (vectors[index >> 2] >> (32 * (index & 3))) & MASK32


def snapshot_macros(vectors):
    macros = [[0] * 256 for _ in range(4)]
    for v, value in enumerate(vectors):
        macro, address = snapshot_location(v)
        macros[macro][address] = value
    return macros
