#!/usr/bin/env python3
import math
import pathlib
import sys
import traceback

import numpy as np

import ddc_model as model
import gen_coefficients
import loop_study

ROOT = pathlib.Path(__file__).resolve().parent.parent


def impulse_words(cycles):
    """Words whose every sample is distinct, so a value names its stream index."""
    samples = np.zeros((model.LANES, cycles, model.SLOTS), dtype=np.int64)
    for n in range(cycles * model.SAMPLES_PER_CYCLE):
        cycle, position = divmod(n, model.SAMPLES_PER_CYCLE)
        samples[position % 4, cycle, position // 4] = (n % 2000) + 1
    return samples


def test_sample_order_and_exchange():
    cycles = 12
    samples = impulse_words(cycles)
    for taps in (5, 9, 13):
        result = model.run(samples, settings=model.Settings(taps=taps), decimate=False)
        stream = result.x.reshape(-1)
        for n in range(stream.size):
            assert stream[n] == 8 * ((n % 2000) + 1), f"x of stream sample {n}"

        own = np.stack([result.x[:, [k, k + 4]] for k in range(model.LANES)])
        relative = model.exchange(own)
        for k in range(model.LANES):
            for m in range(1, cycles - 2):
                window = model.lane_window(own[k], relative[k], m)
                for position, value in enumerate(window):
                    n = 8 * m + k - 8 + position
                    assert value == stream[n], f"lane {k} cycle {m} window position {position}"
                assert model.lane_derivative(window, taps) == list(result.lane_values("d", k, m)), \
                    f"lane {k} cycle {m} derivative at TAPS {taps}"

                xi = model.unpack(result.xi_data(k, m), 6)
                yi = model.unpack(result.yi_data(k, m), 4)
                for r in range(1, 4):
                    for s in range(2):
                        n = 8 * m + k + r + 4 * s
                        assert xi[2 * (r - 1) + s] == stream[n], f"xi lane {k} rel {r} slot {s}"
                assert yi == [result.y.reshape(-1)[8 * m + k + delta] for delta in (1, 5, 3, 7)]


def test_full_scale_negative_dc():
    length = 1 << 16
    margin = 4
    cycles = length + 2 * margin
    samples = np.full((model.LANES, cycles, model.SLOTS), -2048, dtype=np.int64)
    corrections = model.Corrections(offset=[2047] * 4, gain=[65535] * 4, skew=[-32768] * 4)
    settings = model.Settings(corrections=corrections)
    result = model.run(samples, settings=settings, decimate=False)

    assert np.all(result.x == -32767)
    assert np.all(result.y[margin:-margin] == -32767)
    expected_power = 2 * length * 32767 ** 2
    assert expected_power < 2 ** 47
    for lane in result.accumulate(margin, length):
        assert lane == [-2 * length * 32767, expected_power, expected_power, expected_power], lane


def test_symmetric_saturation():
    assert model.sat16(np.int64(-40000)) == -32767
    assert model.sat16(np.int64(40000)) == 32767
    assert model.sat16(np.int64(-32768)) == -32767

    corrections = model.Corrections(offset=[-2048, 2047, 0, 0], gain=[65535] * 4,
                                    skew=[-32768, 32767, 32767, -32768])
    samples = np.zeros((model.LANES, 16, model.SLOTS), dtype=np.int64)
    samples[:, ::2, :] = 2047
    samples[:, 1::2, :] = -2048
    settings = model.Settings(corrections=corrections, nco_freq=0x12345678)
    result = model.run(samples, settings=settings)
    for name in ("x", "d", "y", "i", "q"):
        values = getattr(result, name)
        assert values.min() >= -32767 and values.max() <= 32767, name
    assert result.out_i.min() >= -32767 and result.out_q.min() >= -32767


def test_full_scale_tone_derivative():
    cycles = 64
    margin = 4
    skew = -4096
    n = np.arange(cycles * model.SAMPLES_PER_CYCLE)
    tone = np.rint(2047 * np.sin(math.pi / 2 * n)).astype(np.int64)
    samples = np.zeros((model.LANES, cycles, model.SLOTS), dtype=np.int64)
    for lane in range(model.LANES):
        for slot in range(model.SLOTS):
            samples[lane, :, slot] = tone[lane + 4 * slot::8]
    corrections = model.Corrections(offset=[0] * 4, gain=[65535] * 4, skew=[skew] * 4)

    for taps in (5, 9, 13):
        result = model.run(samples, settings=model.Settings(taps=taps, corrections=corrections),
                           decimate=False)
        x = result.x.reshape(-1)
        y = result.y.reshape(-1)
        assert np.abs(x).max() == 32752, "x must be at full scale"

        # skew product against the unrounded, unsaturated filter output
        exact = np.zeros(x.size)
        for i, c in enumerate(model.derivative_coefficients(taps), start=1):
            exact[i:-i] += c * (x[2 * i:] - x[:-2 * i]) / 4096
        body = slice(8 * margin, -8 * margin)
        measured = (x - y)[body]
        reference = exact[body] * skew / 32768
        assert np.abs(reference).max() > 32767 * abs(skew) / 32768, "d must exceed 16 bits"
        assert np.abs(measured - reference).max() <= 1, \
            f"TAPS {taps}: skew product off by {np.abs(measured - reference).max():.1f} LSB"

        carrier = np.exp(-0.5j * math.pi * n[body])
        gain = abs(np.sum(measured * carrier)) / abs(np.sum(reference * carrier))
        assert abs(gain - 1) <= 0.01, f"TAPS {taps}: fundamental of the skew product {100 * (gain - 1):+.1f}%"


def test_halfband_centre_and_folding_band():
    for name in ("hb1", "hb2"):
        design = model.COEFFICIENTS["halfband"][name]
        taps = dict(zip(design["offsets"], design["taps"]))
        assert taps[0] == 32768, f"{name} centre tap"
        for offset, tap in taps.items():
            assert tap == taps[-offset], f"{name} symmetry at {offset}"
            if offset != 0 and offset % 2 == 0:
                assert tap == 0, f"{name} tap at even offset {offset}"
        assert abs(20 * math.log10(sum(taps.values()) / 65536)) < 0.05, f"{name} gain at zero frequency"

    cycles = 64
    amplitude = 10000
    stream = np.full(cycles * 8, amplitude, dtype=np.int64)
    out_i, _ = model.decimator(stream, np.zeros_like(stream))
    assert np.all(np.abs(out_i[8:-8] - amplitude) <= 0.005 * amplitude), "DC through both stages"

    stream[1::2] = -amplitude
    out_i, _ = model.decimator(stream, np.zeros_like(stream))
    leak = amplitude * 10 ** (-68 / 20) + 1
    assert np.all(np.abs(out_i[8:-8]) <= leak), "half the input rate must not fold to DC"


def test_loop_sign():
    for raw, signs in (((2, -2, 2, -2), (1, -1, 1, -1)), ((0, 4, 0, 0), (-1, 1, -1, -1))):
        history, _ = loop_study.run_loop(raw, bursts=16, log2len=11)
        first = history[1][1].skew
        assert all(model.sign(v) == s for v, s in zip(first, signs)), (raw, first)
        tail = np.mean([loop_study.spread(entry[2]) for entry in history[-4:]])
        assert tail < 0.5, (raw, tail)


def test_correction_timing():
    cycles = 40
    load_cycle = 20
    rng = np.random.default_rng(3)
    samples = rng.integers(-1500, 1500, (model.LANES, cycles, model.SLOTS))
    new = model.Corrections(offset=[5, -7, 9, -11], gain=[30000, 34000, 31000, 36000],
                            skew=[300, -400, 500, -600])
    settings = model.Settings(loads=[model.Load(load_cycle, new)])
    result = model.run(samples, settings=settings, decimate=False)
    for r in range(cycles):
        for k in range(model.LANES):
            offset = new.offset[k] if r >= load_cycle else 0
            gain = new.gain[k] if r >= load_cycle - 1 else 32768
            skew = new.skew[k] if r >= load_cycle - 11 else 0
            assert result.offset[r, k] == offset, (r, k)
            assert result.gain[r, k] == gain, (r, k)
            assert result.skew[r, k] == skew, (r, k)
            for slot in range(2):
                s = samples[k, r, slot]
                o = s - offset
                x = min(max((o * gain + 2048) >> 12, -32767), 32767)
                assert result.x[r, k + 4 * slot] == x, (r, k, slot)


def test_nco():
    phases = np.arange(1024, dtype=np.int64) << 22
    sine, cosine = model.nco_sin_cos(phases)
    angle = 2 * np.pi * (np.arange(1024) + 0.5) / 1024
    assert np.max(np.abs(sine - 32767 * np.sin(angle))) <= 0.5 + 1e-9
    assert np.max(np.abs(cosine - 32767 * np.cos(angle))) <= 0.5 + 1e-9

    cycles = 60
    freq = 0x0FEDCBA9
    samples = np.zeros((model.LANES, cycles, model.SLOTS), dtype=np.int64)
    result = model.run(samples, settings=model.Settings(nco_freq=freq), decimate=False)
    n = np.arange(cycles * 8)
    assert np.array_equal(result.phase.reshape(-1), (n * freq) & model.MASK32)

    load = model.NcoCommand(cycle=40, kind="load", freq=0x01000000)
    settings = model.Settings(nco_freq=freq, nco_commands=[load])
    result = model.run(samples, settings=settings, decimate=False)
    first = 40 - 13
    assert result.phase[first - 1, 0] == ((first - 1) * 8 * freq) & model.MASK32
    for k in range(model.LANES):
        assert result.phase[first, k] == (k * 0x01000000) & model.MASK32
        assert result.phase[first + 1, k + 4] == ((k + 12) * 0x01000000) & model.MASK32

    y = np.full(8, 20000, dtype=np.int64)
    i, q = model.mix(y, np.full(8, 1 << 30, dtype=np.int64))
    assert np.all(i == (20000 * -101 + 16384) >> 15) and np.all(q == (-20000 * 32767 + 16384) >> 15)


def test_out_valid_rule():
    cycles = 60
    gap = 30
    samples = np.zeros((model.LANES, cycles, model.SLOTS), dtype=np.int64)
    valid = np.ones((model.LANES, cycles), dtype=bool)
    valid[2, gap] = False
    result = model.run(samples, valid)
    for m in range(cycles):
        expected = 6 <= m <= cycles - 6 and not gap - 5 <= m <= gap + 6
        assert bool(result.out_valid[m]) == expected, m
    assert not result.good[gap]

    lane_on = np.ones((model.LANES, cycles), dtype=bool)
    lane_on[2, :] = False
    result = model.run(samples, valid, lane_on=lane_on)
    assert result.good[gap] and result.out_valid[gap]
    assert np.all(result.y[:, [2, 6]] == 0)


def test_common_nco_phase_across_disable():
    # f = 2^26 turns the phase by 1/8 per word, so a lane that kept its phase through
    # 8N+4 disabled words would mix half a turn out
    cycles = 140
    rng = np.random.default_rng(5)
    samples = rng.integers(-2000, 2000, size=(model.LANES, cycles, model.SLOTS))
    settings = model.Settings(taps=5, nco_freq=1 << 26)
    lane_on = np.ones((model.LANES, cycles), dtype=bool)
    lane_on[2, 20:20 + 8 * 9 + 4] = False
    reference = model.run(samples, settings=settings, decimate=False)
    result = model.run(samples, settings=settings, lane_on=lane_on, decimate=False)
    f = settings.nco_freq
    for column in range(model.SAMPLES_PER_CYCLE):
        expected = (column * f + 8 * f * np.arange(cycles)) & model.MASK32
        assert np.array_equal(result.phase[:, column], expected), column
    after = slice(20 + 8 * 9 + 4 + 2, cycles)
    for name in ("i", "q"):
        assert np.array_equal(getattr(result, name)[after], getattr(reference, name)[after])
    assert np.all(result.i[21:96, [2, 6]] == 0)


def test_lane_ties():
    ties = model.LaneTies()
    running = [True] * 4
    ties.step(running, running, start=True)
    assert ties.lost == [False] * 4 and ties.lane_on(0xF) == [True] * 4

    # stream 2 stops while lane 2 is disabled and restarts alone
    ties.step(running, [True, True, False, True])
    ties.step([True, True, False, True], running)
    assert ties.unaligned() == 0b0100
    assert ties.lane_on(0xF) == [True, True, False, True]
    assert model.status_value(0xF, 1, 1, 0, 0, 0, 0, ties.unaligned()) == 0x40003F

    # a realign start does not restore the tie, a common stop does
    ties.step(running, running, start=True)
    assert ties.unaligned() == 0b0100
    ties.step(running, [False] * 4)
    assert ties.unaligned() == 0

    # a lane not ready at a start has no stream on the common index
    ties.step([False] * 4, [True, True, True, False], start=True)
    assert ties.unaligned() == 0b1000 and ties.lane_on(0x7) == [True, True, True, False]


def test_snapshot_and_registers():
    vectors = [(v << 100) | (v * 0x0102030405060708090A0B0C0D) for v in range(1024)]
    for index in (0, 1, 2, 3, 4, 1023, 4095):
        vector, part = index >> 2, index & 3
        assert model.snapshot_word(vectors, index) == (vectors[vector] >> (32 * part)) & 0xFFFFFFFF
    assert model.snapshot_location(0x2A5) == (2, 0xA5)
    macros = model.snapshot_macros(vectors)
    assert macros[3][255] == vectors[1023] and macros[1][0] == vectors[256]

    registers = model.RegisterMap()
    expected = {0x0000: 0x46440001, 0x0004: 0x1F, 0x0010: 0, 0x0018: 0x0040000C,
                0x001C: 1, 0x0020: 4, 0x0024: 16, 0x0028: 0, 0x002C: 0,
                0x0100: 0, 0x0104: 0x8000, 0x0108: 0, 0x0134: 0x8000}
    for address, value in expected.items():
        assert registers.read(address) == (value, model.OKAY), hex(address)

    assert registers.write(0x0004, 0x3, strobe=0x7) == model.SLVERR
    assert registers.read(0x0004) == (0x1F, model.OKAY)
    assert registers.read(0x0030) == (0, model.SLVERR)
    assert registers.write(0x0018, 0x00100002) == model.OKAY
    assert registers.read(0x0018) == (0x00100004, model.OKAY)
    assert registers.write(0x0118, 0xFFFF8000) == model.OKAY
    assert registers.corrections.skew[1] == -32768 and registers.read(0x0118)[0] == 0x8000

    registers.accumulators[2][3] = -5
    assert registers.read(0x0200 + 0x40 + 0x18) == (0xFFFFFFFB, model.OKAY)
    assert registers.read(0x0204 + 0x40 + 0x18) == (0xFFFFFFFF, model.OKAY)
    registers.snapshot = vectors
    assert registers.read(0x4000 + 4 * 4093) == (model.snapshot_word(vectors, 4093), model.OKAY)
    registers.snapshot_state = 2
    assert registers.read(0x4000) == (0, model.SLVERR)


def test_estimator_rules():
    accumulators = [[100, 1000, 50, 80], [-40, 1100, 20, 90], [0, 900, 10, 10], [20, 950, 60, 60]]
    start = model.Corrections(offset=[0, 2047, 0, -2047], gain=[32768, 65535, 0, 32768],
                              skew=[0, 32767, 100, -100])
    # offset steps +1, -1, -1, 0 less their mean: -1 from every lane, and the remainder
    # of 3 back to lanes 0 to 2 from the pointer
    result = model.decide(accumulators, [1, 1, 1, 1], start, model.Steps(1, 4, 16))
    assert result.offset == [1, 2046, -1, -2046] and result.offset_pointer == 3
    assert result.gain == [32764, 65531, 4, 32772] and result.gain_pointer == 0
    changes = [result.skew[k] - start.skew[k] for k in range(4)]
    assert changes == [64, 0, -64, -64] and result.skew[1] == 32767

    # one lane in U cannot move its gain without moving the common gain
    result = model.decide(accumulators, [1, 1, 0, 1], start, model.Steps(1, 4, 16))
    assert result.skew == start.skew
    assert result.offset == [1, 2046, 0, -2047] and result.offset_pointer == 2
    assert result.gain == start.gain

    result = model.decide(accumulators, [0, 1, 1, 1], start, model.Steps(1, 4, 16))
    assert result.skew == start.skew
    assert result.offset == [0, 2045, 1, -2046] and result.offset_pointer == 1
    assert result.gain == start.gain

    result = model.decide(accumulators, [1, 0, 1, 0], start, model.Steps(1, 4, 16))
    assert result.skew == start.skew and result.gain == start.gain
    assert result.offset == [1, 2047, -1, -2047]


def test_lane_set_change_skips_decision():
    run_cycle, length = 40, 64
    last = run_cycle + length - 1
    cycles = last + model.UPDATE_LAG + 12
    rng = np.random.default_rng(11)
    samples = rng.integers(-1500, 1500, size=(model.LANES, cycles, model.SLOTS))
    start = model.Corrections(skew=[3000, -2000, 1500, -1000])
    for taps in (5, 13):
        settings = model.Settings(taps=taps, corrections=start)

        def sums(first_on=None, last_on=None):
            lane_on = np.ones((model.LANES, cycles), dtype=bool)
            if first_on is not None:
                lane_on[2, :first_on] = False
            if last_on is not None:
                lane_on[2, last_on + 1:] = False
            result = model.run(samples, settings=settings, lane_on=lane_on, decimate=False)
            return result.burst_accumulators(run_cycle, length), model.decision_lanes(lane_on, run_cycle, length)

        full, lanes = sums()
        assert lanes == [True] * 4

        # lane 2 enabled in mid-burst sums half its power, which would step its gain up
        partial, lanes = sums(first_on=run_cycle + length // 2)
        assert lanes is None
        stepped = model.decide(partial, [1, 1, 1, 1], start, model.Steps(1, 4, 16))
        assert stepped.gain[2] > start.gain[2], taps

        # ctl_enable rising at the pins in a-21 gives the sums of a lane on throughout, and
        # in a-20 it does not, so the span starts at a-20
        early, lanes = sums(first_on=run_cycle - 20)
        assert early == full and lanes == [True] * 4, taps
        late, lanes = sums(first_on=run_cycle - 19)
        assert late != full and lanes is None, taps

        # a fall at the pins in b+63 is still inside the span, one in b+64 is not
        _, lanes = sums(last_on=last + 63)
        assert lanes is None
        after, lanes = sums(last_on=last + 64)
        assert after == full and lanes == [True] * 4


def settle_common(raw, name, steps, decisions=24):
    """Decisions on burst sums of lanes whose analog offset or gain moves in phases.

    raw holds one tuple per phase, offsets in LSB or gains in units of 2^-15. Returns
    the common correction error (mean over the lanes of the corrected level less the
    mean raw level) after each phase, and checks that the sum of the corrections
    never moves.
    """
    corrections = model.Corrections()
    errors = []
    for levels in raw:
        for _ in range(decisions):
            sums = []
            for k in range(model.LANES):
                if name == "offset":
                    mean = (levels[k] - corrections.offset[k]) << 12
                    sums.append([mean, 1 << 40, 0, 0])
                else:
                    scale = (32768 + levels[k]) * corrections.gain[k] / 2.0 ** 30
                    sums.append([0, round(2.0 ** 40 * scale * scale), 0, 0])
            corrections = model.decide(sums, [1, 1, 1, 1], corrections, steps)
            total = sum(getattr(corrections, name))
            assert total == sum(getattr(model.Corrections(), name)), (name, levels, total)
        if name == "offset":
            corrected = [levels[k] - corrections.offset[k] for k in range(model.LANES)]
        else:
            corrected = [(32768 + levels[k]) * corrections.gain[k] / 32768 - 32768
                         for k in range(model.LANES)]
        errors.append(float(np.mean(corrected) - np.mean(levels)))
    return errors


def test_common_offset_and_gain_hold():
    # one lane's analog level rises, then a second one's, then both return
    steps = model.Steps(offset=1, gain=4, skew=16)
    offset = settle_common([(8, 0, 0, 0), (8, 8, 0, 0), (0, 0, 0, 0)], "offset", steps)
    gain = settle_common([(64, 0, 0, 0), (64, 64, 0, 0), (0, 0, 0, 0)], "gain", steps)
    print("  common offset error after each phase (LSB): "
          + ", ".join(f"{value:.2f}" for value in offset))
    print("  common gain error after each phase (LSB of gain): "
          + ", ".join(f"{value:.2f}" for value in gain))
    assert all(abs(value) < 1 for value in offset), offset
    assert all(abs(value) < 1 for value in gain), gain


def test_write_addresses():
    valid = [0] * 3 + [1] * 40 + [0] * 40 + [1] * 5
    addresses = model.write_addresses(valid)
    assert addresses[:3] == [None] * 3
    assert addresses[3:59] == [i % 16 for i in range(56)]
    assert addresses[59:83] == [None] * 24
    assert addresses[83:] == [0, 1, 2, 3, 4]
    assert model.occupancy_error(0) and model.occupancy_error(13)
    assert not model.occupancy_error(1) and not model.occupancy_error(12)


def test_derivative_sets():
    scale = 2 ** model.COEFFICIENTS["derivative"]["fraction_bits"]
    include = (ROOT / "rtl" / "ddc_derivative_taps.vh").read_text().splitlines()
    assert include[0].startswith("// generated by model/gen_coefficients.py")
    widest = 0.0
    for taps in (5, 7, 9, 11, 13):
        coefficients = model.derivative_coefficients(taps)
        band = model.derivative_band(taps)
        assert len(coefficients) == (taps - 1) // 2, taps
        assert band >= widest, f"band of TAPS {taps} narrower than a shorter set"
        widest = band

        dc = 2 * sum(i * c for i, c in enumerate(coefficients, start=1)) / scale - 1
        assert abs(dc) <= 0.05, f"TAPS {taps} is {100 * dc:.1f}% off at zero frequency"
        for f in np.linspace(band / 2000, band, 2000):
            response = sum(2 * c * math.sin(2 * math.pi * i * f)
                           for i, c in enumerate(coefficients, start=1))
            error = response / scale / (2 * math.pi * f) - 1
            assert abs(error) <= 0.05, f"TAPS {taps} is {100 * error:.2f}% off at {f:.4f} fs"

        stated = [line for line in include if line.startswith(f"// taps {taps}:")]
        assert len(stated) == 1 and f"from 0 to {band:.3f} fs" in stated[0], stated


def test_generated_files_current():
    for name, text in gen_coefficients.generate().items():
        assert (ROOT / name).read_text() == text, f"{name} differs from its generator"


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = []
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed.append(name)
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
