#!/usr/bin/env python3
"""Writes the testbench case files tests/cases/*.hex from the reference model."""

import argparse
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import aoa_model as model  # noqa: E402

TAPS = 8
CASES = os.path.join(HERE, '..', 'tests', 'cases')

NO_TABLE = 0xff
CHECKPOINT = 0x01
ERROR_EXPECTED = 0x02

# ratio of band k for a head whose band k sits at (32 + k') / 32 of the reference frequency,
# k' being the signed band offset (-4 .. 3), so that c = ph x r is the same for every band
BAND_OFFSET = [0, 1, 2, 3, -4, -3, -2, -1]
BAND_RATIO = [int(round(32768 * 32 / (32 + offset))) for offset in BAND_OFFSET]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def step_word(step):
    return (step.ratio << 16) | (step.threshold << 8) | step.band


def record_word(record):
    return ((record.sine & 0xffff) << 16) | ((record.weight & 0xff) << 8) | (record.residual & 0xff)



def dft_short_limit(values, band, component):
    """The DFT with a positive limit of 32766 on one band output, to find stimulus that shows
    the limit's LSB there."""
    bands = []
    for k in range(8):
        sum_i = 0
        sum_q = 0
        for p, v in enumerate(values):
            ri, rq = model.rot(v, k * p)
            sum_i += ri
            sum_q += rq
        totals = [sum_i, sum_q]
        limited = [model.sat(total, 16) for total in totals]
        if k == band and totals[component] > 32767:
            limited[component] = 32766
        bands.append(tuple(limited))
    return bands


def saturation_partner(band, level, phase, offset, start, tone, table):
    """Lowest partner level from start on at which a range of samples of this pair alone gives other
    records when the positive limit of the band's I or Q output is 32766 instead of 32767.
    Returns the level and the components that it shows."""
    for partner in range(start, 40000, 100):
        samples = []
        for n in range(3 * TAPS // 2):
            pair = [tone(band, level, phase, n), tone(band, partner, phase + offset, n)]
            samples.append(pair + [(0, 0)] * (model.STAVES - 2))
        shown = {component for component in (0, 1)
                 if saturation_records(samples, table, band, component) > 0}
        if shown:
            return partner, shown
    raise AssertionError(f"no partner level shows the band limit in band {band}")


def saturation_records(samples, table, band, component):
    """Records that differ between the model and the model with a positive limit of 32766 on
    one band output."""
    records = []
    for transform in (model.dft, lambda v: dft_short_limit(v, band, component)):
        saved = model.dft
        model.dft = transform
        try:
            block = model.Block(TAPS)
            records.append([r for sample in samples for r in block.range_sample(sample, table)])
        finally:
            model.dft = saved
    return sum(1 for a, b in zip(*records) if a != b)


class CaseFile:
    """One run's tables, stave segments and expected records, in the bench's tagged words.

    Every word is 64 bits, read with $readmemh, with its tag in bits 63:56:

    ====  ==========================================================================
    a5    header, bits 31:0 the number of words including this one and the end word
    01    table step, bits 47:40 table, 34:32 step, 31:0 the STEP register value
    02    a new segment, which starts after power-up or a clk_dsp reset
    03    stave transfer, bits 55:48 flags, 47:40 table to commit first (ff for none),
          36:32 index, 31:16 I, 15:0 Q
    04    a new range sample of the segment, in the order of the stave 0 transfers
    05    a set of 19 records for that sample under the table in bits 47:40
    06    record, bits 36:32 baseline, 31:0 {sine, weight, residual}
    ee    end
    ====  ==========================================================================

    Flags: bit 0 asks for a checkpoint before the transfer (the link is drained and
    STATUS read), bit 1 is the STAVE_ERROR value expected there.
    """

    def __init__(self, name, comment):
        self.name = name
        self.comment = comment
        self.tables = []
        self.words = []
        self.segments = 0
        self.samples = 0
        self.differing = 0
        self.judged = 0

    def table(self, steps):
        steps = [model.Step(*step) for step in steps]
        assert len(steps) == 8
        for step in steps:
            assert 0 <= step.band < 8 and 0 <= step.ratio < 1 << 16 and 0 <= step.threshold < 16
        identity = len(self.tables)
        self.tables.append(steps)
        for k, step in enumerate(steps):
            self.words.append((0x01 << 56) | (identity << 40) | (k << 32) | step_word(step))
        return identity

    def segment(self, staves, tables=None):
        """staves: (index, i, q, table to commit before it or None, flags).

        With tables=None every sample uses the table of the last mark. Otherwise every sample
        gets records for each of the listed tables, whose sines and weights must agree so that
        the seed chain does not depend on the table.
        """
        block = model.Block(TAPS)
        block.reset()
        current = None
        expected = []
        opened = 0
        words = [0x02 << 56 | self.segments << 40]
        for index, i, q, mark, flags in staves:
            if mark is not None:
                assert block.open is None, "a commit mark inside an open range sample"
                current = mark
            if flags & CHECKPOINT:
                assert block.open is None, "a checkpoint inside an open range sample"
                assert bool(flags & ERROR_EXPECTED) == block.stave_error
            if index == 0:
                opened += 1
            table = NO_TABLE if mark is None else mark
            words.append((0x03 << 56) | (flags << 48) | (table << 40) | ((index & 0x1f) << 32)
                         | ((i & 0xffff) << 16) | (q & 0xffff))
            for closed in block.accept(index, i, q):
                expected.append(self.judge(block, closed, current, tables))
        assert block.open is None, "a segment must end with its last range sample closed"
        assert opened == len(expected)

        for sets in expected:
            words.append(0x04 << 56)
            for identity, records in sets:
                words.append((0x05 << 56) | (identity << 40))
                for record in records:
                    words.append((0x06 << 56) | (record.baseline << 32) | record_word(record))
        self.words += words
        self.segments += 1
        self.samples += len(expected)
        return block

    def judge(self, block, closed, current, tables):
        if tables is None:
            assert current is not None, "staves before the first commit mark"
            return [(current, block.range_sample(closed, self.tables[current]))]

        sets = []
        for identity in tables:
            trial = copy.deepcopy(block)
            sets.append((identity, trial.range_sample(closed, self.tables[identity])))
        first = sets[0][1]
        for identity, records in sets[1:]:
            for a, b in zip(first, records):
                assert (a.sine, a.weight) == (b.sine, b.weight), \
                    "%s: tables %d and %d give different sines; the stimulus is ambiguous" % (
                        self.name, tables[0], identity)
        self.judged += 1
        if any(records != first for _, records in sets[1:]):
            self.differing += 1
        block.range_sample(closed, self.tables[tables[0]])
        return sets

    def write(self):
        words = [(0xa5 << 56) | (len(self.words) + 2)] + self.words + [0xee << 56]
        path = os.path.join(CASES, self.name + '.hex')
        with open(path, 'w') as handle:
            handle.write('// generated by model/write_cases.py: %s\n' % self.comment)
            for word in words:
                handle.write('%016x\n' % word)
        note = ''
        if self.judged:
            note = ', %d of %d samples tell the tables apart' % (self.differing, self.judged)
        print('%s: %d tables, %d segments, %d range samples, %d words%s' % (
            self.name, len(self.tables), self.segments, self.samples, len(words), note))


# stimulus

class Scene:
    """Stave samples of echoes that reach the head as plane waves, one tone per band."""

    def __init__(self, rng):
        self.rng = rng
        self.n = 0
        self.start = [rng.random() for _ in range(8)]

    def sample(self, sine=0.0, amplitude=0.0, bands=range(8), noise=2.0, spread=0.0, second=None, scatter=0.0):
        """20 (i, q) of range sample n with the echo at the given sine of the arrival angle."""
        reference = 1.5 * sine
        staves = []
        gains = {band: amplitude * (1.0 + spread * (self.rng.random() - 0.5)) for band in bands}
        errors = {band: scatter * (self.rng.random() - 0.5) for band in bands}
        for stave in range(model.STAVES):
            re = self.rng.gauss(0.0, noise)
            im = self.rng.gauss(0.0, noise)
            for band, gain in gains.items():
                delta = (reference + errors[band]) * 32768.0 / BAND_RATIO[band]
                angle = 2.0 * math.pi * (band * self.n / 8.0 + self.start[band] - stave * delta)
                re += gain * math.cos(angle)
                im += gain * math.sin(angle)
            if second is not None:
                other_sine, other_amplitude = second
                for band in bands:
                    delta = 1.5 * other_sine * 32768.0 / BAND_RATIO[band]
                    angle = 2.0 * math.pi * (band * self.n / 8.0 - stave * delta + 0.25)
                    re += other_amplitude * math.cos(angle)
                    im += other_amplitude * math.sin(angle)
            staves.append((clip16(re), clip16(im)))
        self.n += 1
        return staves


def good(samples, mark=None, flags=0):
    """Stave transfers 0 .. 19 of each sample, the mark and flags on the first one."""
    staves = []
    for number, sample in enumerate(samples):
        for index, (i, q) in enumerate(sample):
            first = number == 0 and index == 0
            staves.append((index, i, q, mark if first else None, flags if first else 0))
    return staves


def physical_table(order, thresholds):
    return [(band, BAND_RATIO[band], threshold) for band, threshold in zip(order, thresholds)]


def permuted(steps, rng):
    steps = list(steps)
    while True:
        shuffled = steps[:]
        rng.shuffle(shuffled)
        if shuffled[0] != steps[0]:
            return shuffled


def echo_train(scene, rng, count, sine_from, sine_to, quiet_every=0, strong=False):
    """A run of range samples with the echo angle sweeping and its level varying."""
    samples = []
    for k in range(count):
        sine = sine_from + (sine_to - sine_from) * k / max(1, count - 1)
        level = rng.choice([300, 900, 2500, 3800]) if not strong else rng.choice([2500, 3800])
        if quiet_every and k % quiet_every == quiet_every - 1:
            samples.append(scene.sample(noise=2.0))
            continue
        bands = range(8)
        if rng.random() < 0.25:
            bands = sorted(rng.sample(range(8), rng.randint(3, 7)))
        second = None
        if rng.random() < 0.15:
            second = (rng.uniform(-0.8, 0.8), level * 0.5)
        samples.append(scene.sample(sine + rng.gauss(0, 0.01), level, bands, noise=rng.choice([2, 40, 200]),
                                    spread=0.6, second=second))
    return samples


# runs

def workload():
    rng = random.Random(101)
    scene = Scene(rng)
    case = CaseFile('workload', 'sustained line-rate traffic')
    first = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [3, 4, 4, 5, 5, 6, 6, 7]))
    second = case.table([(0, BAND_RATIO[0], 2), (4, BAND_RATIO[4], 1), (1, 0x6000, 8), (7, BAND_RATIO[7], 0),
                         (3, 0x9000, 4), (5, BAND_RATIO[5], 9), (2, BAND_RATIO[2], 3), (6, 0xc000, 6)])
    samples = [scene.sample(noise=2.0) for _ in range(2)]
    samples += echo_train(scene, rng, 12, -0.9, -0.2, quiet_every=5)
    samples += echo_train(scene, rng, 14, -0.2, 0.95, quiet_every=7)
    samples += echo_train(scene, rng, 8, 0.6, -0.6)
    later = echo_train(scene, rng, 12, -0.95, 0.5, quiet_every=6)
    later += echo_train(scene, rng, 8, 0.3, 0.9)
    case.segment(good(samples, first) + good(later, second))
    case.write()


def top_rate():
    rng = random.Random(202)
    scene = Scene(rng)
    case = CaseFile('top_rate', 'stave_valid held high')
    first = case.table(physical_table([0, 7, 1, 6, 2, 5, 3, 4], [2, 2, 3, 3, 4, 4, 5, 5]))
    samples = echo_train(scene, rng, 30, 0.7, -0.7, quiet_every=9)
    case.segment(good(samples, first))
    case.write()


def backpressure():
    rng = random.Random(303)
    scene = Scene(rng)
    case = CaseFile('backpressure', 'long angle_ready stops')
    first = case.table(physical_table([1, 0, 7, 2, 6, 3, 5, 4], [4, 3, 3, 5, 5, 6, 6, 6]))
    samples = echo_train(scene, rng, 46, -0.5, 0.8, quiet_every=8)
    case.segment(good(samples, first))
    case.write()


def small_angle_samples(rng, tables, count):
    """Echoes near broadside that every step order reads alike.

    Each band is a noise-free plane wave, so every baseline sees the same band weights and
    either all baselines of a sample accept a band or none does. A baseline without weight
    reports the estimate that it inherits, which depends on the step order, so a mix would
    make the sine depend on the table. Candidates stay at t = 0, and a small direction error
    per band gives the residual, which does depend on the order. A draw that still mixes (a
    weight right at a power of two) is replaced by the next one.
    """
    for attempt in range(50):
        scene = Scene(rng)
        block = model.Block(TAPS)
        samples = []
        for k in range(count):
            sine = 0.08 * math.sin((k + attempt) / 7.0) + rng.gauss(0, 0.01)
            samples.append(scene.sample(sine, rng.choice([1500, 2500, 3500]), noise=0.0, spread=0.8,
                                        scatter=0.06))
            results = [copy.deepcopy(block).range_sample(samples[-1], steps) for steps in tables]
            if any((a.sine, a.weight) != (b.sine, b.weight) for other in results[1:]
                   for a, b in zip(results[0], other)):
                break
            block.range_sample(samples[-1], tables[0])
        else:
            return samples
    raise RuntimeError('no unambiguous stimulus found')


def permuted_tables(case, rng, count):
    base = physical_table([0, 1, 7, 2, 6, 3, 5, 4], [2, 3, 4, 5, 6, 4, 3, 5])
    tables = [case.table(base)]
    while len(tables) < count:
        tables.append(case.table(permuted(base, rng)))
    return tables


def commit_phase():
    rng = random.Random(404)
    scene = Scene(rng)
    case = CaseFile('commit_phase', 'commits in every phase of a range sample')
    tables = permuted_tables(case, rng, 3)
    samples = small_angle_samples(rng, [case.tables[t] for t in tables], 430)
    case.segment(good(samples, tables[0]), tables)
    case.write()


def stave_errors():
    rng = random.Random(505)
    scene = Scene(rng)
    case = CaseFile('stave_errors', 'framing errors on the stave link')
    first = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [3, 3, 4, 4, 5, 5, 6, 6]))

    def block(count):
        return good(echo_train(scene, rng, count, rng.uniform(-0.7, 0), rng.uniform(0, 0.7)))

    def sample_staves(indices):
        sample = scene.sample(rng.uniform(-0.5, 0.5), 2500, noise=20)
        return [(index, sample[index % 20][0], sample[index % 20][1], None, 0) for index in indices]

    def marked(staves, mark, flags):
        index, i, q, _, _ = staves[0]
        return [(index, i, q, mark, flags)] + staves[1:]

    # Each kind of error gets a segment of its own, since the status bit is sticky: the
    # bit reads 0 before the error and 1 after it.
    kinds = [
        sample_staves(range(19)),
        sample_staves(list(range(8)) + [7] + list(range(8, 20))),
        sample_staves(list(range(10)) + [25] + list(range(10, 20))),
        sample_staves(list(range(12)) + [20, 12, 13]),
        sample_staves(list(range(15)) + [31, 15, 16]),
        sample_staves([5, 6, 19]),
        sample_staves([0]),
        sample_staves(list(range(6)) + list(range(7, 20))),
        sample_staves(range(19)) + sample_staves(range(19)) + sample_staves(list(range(10)) + [30, 30, 4]),
    ]
    for errors in kinds:
        staves = marked(block(2), first, 0) + marked(errors + block(2), None, CHECKPOINT)
        staves += marked(block(1), None, CHECKPOINT | ERROR_EXPECTED)
        case.segment(staves)

    # a segment that ends while the framer drops staves, so that the reset must clear that state
    staves = marked(block(2), first, 0)
    staves += marked(sample_staves(list(range(10)) + [30, 5, 6]), None, CHECKPOINT)
    case.segment(staves)

    # a stray index as the first transfer after the reset
    staves = marked(sample_staves([3, 4]) + block(2), first, CHECKPOINT)
    staves += marked(block(1), None, CHECKPOINT | ERROR_EXPECTED)
    case.segment(staves)

    # A wrong index as the last transfer before the link pauses, so that the framer feeds the
    # zero samples with its buffer empty. The link stays idle until the sample has left.
    staves = marked(block(2), first, 0)
    staves += marked(sample_staves(list(range(8)) + [25]), None, CHECKPOINT)
    staves += marked(sample_staves([9, 10]) + block(1), None, CHECKPOINT | ERROR_EXPECTED)
    case.segment(staves)

    # A wrong index at the line rate, so that the buffer runs empty behind it and the next
    # range sample's stave 0 arrives while the zeros are still fed. The first chunk of a
    # segment goes at the line rate.
    for error in ([7], [20]):
        staves = marked(block(2) + sample_staves(list(range(8)) + error) + block(2), first, 0)
        staves += marked(block(1), None, CHECKPOINT | ERROR_EXPECTED)
        case.segment(staves)
    case.write()


def echo_free():
    rng = random.Random(606)
    scene = Scene(rng)
    case = CaseFile('echo_free', 'range samples without echo and the first samples after reset')
    first = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [1, 2, 2, 3, 3, 4, 4, 5]))
    quiet = lambda count: [scene.sample(noise=3.0) for _ in range(count)]

    def check_quiet(records, seed):
        for record in records:
            assert record.weight == 0 and record.residual == 0 and record.sine == seed

    # the prototype spans TAPS range samples, so an echo leaves a tail that long
    samples = quiet(3) + echo_train(scene, rng, 4, 0.4, 0.5, strong=True) + quiet(TAPS + 3)
    samples += echo_train(scene, rng, 2, -0.6, -0.5, strong=True) + quiet(2)
    case.segment(good(samples, first))
    check = model.Block(TAPS)
    seed = 0
    for n, sample in enumerate(samples):
        records = check.range_sample(sample, case.tables[first])
        if n < 3 or 7 + TAPS <= n < 7 + TAPS + 3:
            check_quiet(records, seed)
        seed = records[0].sine
    assert seed != 0

    scene_after = Scene(rng)
    samples = [scene_after.sample(noise=3.0) for _ in range(2)]
    samples += echo_train(scene_after, rng, 2, 0.2, 0.3, strong=True) + [scene_after.sample(noise=3.0)]
    case.segment(good(samples, first))
    samples = echo_train(Scene(rng), rng, 3, -0.3, -0.2, strong=True) + quiet(2)
    case.segment(good(samples, first))
    case.write()


def reset_dsp():
    rng = random.Random(707)
    scene = Scene(rng)
    case = CaseFile('reset_dsp', 'clk_dsp resets in mid-traffic')
    first = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [3, 3, 4, 4, 5, 5, 6, 6]))
    second = case.table(physical_table([1, 0, 2, 7, 3, 6, 4, 5], [2, 4, 2, 4, 2, 4, 2, 4]))

    samples = echo_train(scene, rng, 20, -0.6, 0.6, quiet_every=6)
    staves = good(samples[:2], first)
    broken = good(samples[2:3])
    staves += broken[:12] + broken[13:]
    staves += good(samples[3:])
    case.segment(staves)
    case.segment(good(echo_train(Scene(rng), rng, 12, 0.5, -0.5, quiet_every=5), second))
    case.segment(good(echo_train(Scene(rng), rng, 40, -0.3, 0.3), first))
    case.segment(good(echo_train(Scene(rng), rng, 8, 0.1, 0.8), second))
    case.write()


def reset_cfg():
    rng = random.Random(808)
    scene = Scene(rng)
    case = CaseFile('reset_cfg', 'clk_cfg resets in mid-traffic')
    tables = permuted_tables(case, rng, 3)
    samples = small_angle_samples(rng, [case.tables[t] for t in tables], 44)
    case.segment(good(samples, tables[0]), tables)
    case.write()


def reset_min():
    rng = random.Random(909)
    case = CaseFile('reset_min', 'resets of minimum length')
    tables = permuted_tables(case, rng, 2)
    for _ in range(50):
        samples = small_angle_samples(rng, [case.tables[t] for t in tables], 8)
        case.segment(good(samples, tables[0]), tables)
    case.write()


def bus_reset():
    rng = random.Random(1010)
    scene = Scene(rng)
    case = CaseFile('bus_reset', 'imaging bus across clk_dsp resets')
    first = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [3, 3, 4, 4, 5, 5, 6, 6]))
    case.segment(good(echo_train(scene, rng, 6, -0.4, 0.4), first))
    case.write()


def extremes():
    rng = random.Random(1111)
    scene = Scene(rng)
    case = CaseFile('extremes', 'extreme phases, ratios and sample values')

    def full_scale_noise():
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.STAVES)]

    def constant(i, q):
        return [(i, q)] * model.STAVES

    def alternating(band, level, turns):
        out = []
        for stave in range(model.STAVES):
            angle = 2.0 * math.pi * (band * scene.n / 8.0 - stave * turns)
            out.append((clip16(level * math.cos(angle)), clip16(level * math.sin(angle))))
        scene.n += 1
        return out

    def mixture():
        kinds = [
            full_scale_noise,
            lambda: constant(-32768, -32768),
            lambda: constant(32767, -32768),
            lambda: alternating(rng.randrange(8), 32767, 0.5),
            lambda: alternating(rng.randrange(8), 32767, -0.499),
            lambda: alternating(rng.randrange(8), 32767, 0.4995),
            lambda: scene.sample(rng.choice([-0.999, 0.999]), 4095, noise=0.0),
            lambda: scene.sample(rng.choice([-0.98, 0.98]), 9000, noise=500.0),
            lambda: scene.sample(0.33, 4000, noise=0.0),
            lambda: scene.sample(-0.333, 4000, noise=0.0),
            lambda: constant(0, 0),
        ]
        return [kind() for kind in kinds]

    odd = case.table([(0, 0, 0), (1, 0x8000, 15), (2, 0xffff, 1), (7, 0x4000, 5),
                      (6, 0xc000, 0), (3, 0x0001, 3), (2, 0x7fff, 2), (5, 0x8001, 8)])
    wide = case.table([(band, 0xffff, 0) for band in (0, 1, 7, 2, 6, 3, 5, 4)])
    zero = case.table([(band, 0, 1) for band in (4, 5, 6, 7, 4, 5, 6, 7)])
    strict = case.table([(band, 0x8000, 15) for band in (3, 4, 5, 0, 1, 2, 6, 7)])
    single = case.table([(1, 0x8000 + 0x1000 * k, k) for k in range(8)])
    loose = case.table([(band, BAND_RATIO[band], 0) for band in (0, 1, 7, 2, 6, 3, 5, 4)])

    def held(kind, count):
        return [kind() for _ in range(count)]

    # A full history of full-scale samples gives weight 15. An echo in the low bands that
    # moves to end-fire sets the seed near a sine of 1, and a weak echo in the high bands then
    # meets the zero ratios far from that estimate, so the residual saturates.
    tails = {
        strict: held(lambda: constant(-32768, -32768), TAPS + 2) + held(lambda: alternating(3, 32767, 0.21), TAPS + 2),
        loose: [scene.sample(min(0.05 * k, 0.85), 6000, bands=range(4), noise=0.0) for k in range(2 * TAPS + 4)],
    }
    heads = {
        zero: [scene.sample(0.0, 500, bands=range(4, 8), noise=0.0)],
    }
    staves = []
    for table in (odd, wide, loose, zero, strict, single, odd):
        samples = mixture()
        rng.shuffle(samples)
        staves += good(heads.get(table, []) + samples + tails.get(table, []), table)

    # Band outputs that saturate at +32767. Each stave pair carries a tone of one band, the
    # first clipped so that its I or Q saturates, the second at a level found by search so
    # that the cross product's weight or phase changes when the limit loses its LSB. The table
    # accepts weight 14 and up. Some tones saturate only I or only Q, so those bands get a
    # second tone a quarter turn on.
    edge = case.table([(band, BAND_RATIO[band], 14) for band in (0, 1, 7, 2, 6, 3, 5, 4)])
    # (band, level, phase, partner's phase offset, partner level where the search starts)
    tones = [(0, 40000, 1 / 16, -0.003, 30100), (0, 40000, 3 / 16, 0.003, 33600), (1, 10 ** 6, 1 / 16, 0.01, 31400),
             (2, 40000, 1 / 16, -0.003, 30100), (3, 10 ** 6, 1 / 16, 0.01, 33800), (4, 40000, 1 / 16, -0.003, 39200),
             (4, 40000, 3 / 16, 0.003, 39200), (5, 10 ** 6, 1 / 16, 0.01, 31400), (6, 40000, 1 / 16, -0.003, 32200),
             (7, 10 ** 6, 1 / 16, 0.01, 29900), (3, 10 ** 6, 3 / 16, 0.01, 35100), (7, 10 ** 6, 3 / 16, 0.01, 31400)]

    def tone(band, level, phase, n):
        angle = 2.0 * math.pi * (band * n / 8.0 + phase)
        return (clip16(level * math.cos(angle)), clip16(level * math.sin(angle)))

    # Search a partner level for each tone until every band output, I and Q, shows.
    pairs = []
    missing = {(band, component) for band in range(8) for component in (0, 1)}
    for band, level, phase, offset, start in tones:
        partner, shown = saturation_partner(band, level, phase, offset, start, tone, case.tables[edge])
        pairs.append((band, level, phase, offset, partner))
        missing -= {(band, component) for component in shown}
    assert not missing, f"band outputs whose limit LSB no tone shows: {sorted(missing)}"
    # ten pairs fill the 20 staves, so the pairs come in groups of ten
    saturating = []
    for first in range(0, len(pairs), model.STAVES // 2):
        for n in range(3 * TAPS // 2):
            sample = []
            for band, level, phase, offset, partner in pairs[first:first + model.STAVES // 2]:
                sample += [tone(band, level, phase, n), tone(band, partner, phase + offset, n)]
            saturating.append(sample + [(0, 0)] * (model.STAVES - len(sample)))
    for band in range(8):
        for component in (0, 1):
            shown = saturation_records(saturating, case.tables[edge], band, component)
            assert shown > 0, f"no record shows the positive limit LSB of band {band} {'IQ'[component]}"
    staves += good(saturating, edge)

    # A target that moves from broadside to a sine of 0.8, which is 1.2 turns at the
    # reference wavelength, and stays there, with only the coarse band accepted. Baseline 0
    # follows it through the wrap of the band phase only because each sample is seeded with
    # 3 x the last sine; a seed that lost its turn would unwrap the next sample one turn off.
    coarse_only = case.table(physical_table([0, 1, 7, 2, 6, 3, 5, 4], [0, 15, 15, 15, 15, 15, 15, 15]))
    path = [0.8 * min(1.0, k / 24) for k in range(24 + 2 * TAPS)]
    held = [scene.sample(sine, 3800, noise=2.0) for sine in path]
    check = model.Block(TAPS)
    sines = [check.range_sample(sample, case.tables[coarse_only])[0].sine for sample in held]
    settled = sines[24 + TAPS:]
    assert all(abs(sine - 26214) < 3000 for sine in settled), f"the seed at 1.2 turns was lost: {settled}"
    staves += good(held, coarse_only)

    # A strong echo on staves 0 and 1 alone, wandering near broadside. Only baseline 0 has
    # weight, so every other baseline reports the estimate after the seeded step 0 of
    # baseline 0 over 3, and an LSB lost in that step shows in a third of the samples.
    seeded = case.table([(0, 0x8000, 4)] + [(band, 0x8000, 15) for band in (1, 7, 2, 6, 3, 5, 4)])
    walk = []
    sine = 0.0
    for _ in range(60):
        sine = max(-0.25, min(0.25, sine + rng.gauss(0, 0.03)))
        sample = [(0, 0)] * model.STAVES
        for stave in (0, 1):
            sample[stave] = tone(0, 46000, 0.1 - 1.5 * stave * sine, 0)
        walk.append(sample)
    staves += good(walk, seeded)

    # The seeded start of baseline 0 at and next to a midpoint of its step 0. A steady echo on
    # staves 0 and 1 settles the seed under the seeded table, and the next sample runs under a
    # table whose step-0 ratio puts the midpoint where the search asks: one above the start,
    # at it, or one below. The step must pick t = -1 only while the start lies below m_lo, and
    # t = +1 only while it lies above m_hi. The echo moves between trials in small steps, so
    # that the estimate keeps its turn.
    def steady(sine):
        sample = [(0, 0)] * model.STAVES
        for stave in (0, 1):
            sample[stave] = tone(0, 46000, 0.1 - 1.5 * stave * sine, 0)
        return sample

    base = replay(case, staves)
    level = sine
    for target, side, offset in ((0.19, 'high', 1), (0.23, 'high', 0), (-0.21, 'low', -1), (-0.17, 'low', 0)):
        for step in range(100):
            aim = target + 0.0005 * step
            count = int(math.ceil(abs(aim - level) / 0.02))
            samples = [steady(level + (aim - level) * k / count) for k in range(1, count + 1)]
            samples += [steady(aim)] * (TAPS + 2)
            block = copy.deepcopy(base)
            for sample in samples:
                block.range_sample(sample, case.tables[seeded])
            found = midpoint_ratio(block, samples[-1], side, offset)
            if found:
                break
        assert found, f"no step-0 ratio puts the seeded start at {offset} from m_{side}"
        ratio, choice = found
        edge_table = case.table([(0, ratio, 0)] + [(band, 0x8000, 15) for band in (1, 7, 2, 6, 3, 5, 4)])
        staves += good(samples, seeded) + good(samples[-1:], edge_table)
        block.range_sample(samples[-1], case.tables[edge_table])
        assert block.trace[0].accepted and block.trace[0].choice == choice, \
            f"step 0 of baseline 0 chose {block.trace[0].choice}, expected {choice}"
        base = block
        level = aim
    case.segment(staves)
    case.write()


def replay(case, staves):
    """The model after the stave transfers of one segment, as CaseFile.segment runs them."""
    block = model.Block(TAPS)
    current = None
    for index, i, q, mark, _ in staves:
        if mark is not None:
            current = mark
        for closed in block.accept(index, i, q):
            block.range_sample(closed, case.tables[current])
    return block


def midpoint_ratio(block, sample, side, offset):
    """Step-0 ratio that puts the seeded start of baseline 0 at offset from a midpoint of the
    next sample's step 0 (start - midpoint = offset), and the candidate the step must pick, or
    None when no ratio does."""
    start = model.seed_start(block.seed, block.seed_valid)
    trial = copy.deepcopy(block)
    trial.range_sample(sample, [model.Step(0, 0x8000, 0)] * model.STEPS)
    zi, zq = model.cross_product(trial.bands[0][0], trial.bands[1][0])
    x0, y0, weight = model.normalize(zi, zq)
    phase = model.cordic(x0, y0)
    for ratio in range(1, 1 << 16):
        scaled = model.scale(phase, weight, ratio)
        midpoint = scaled.mid_low if side == 'low' else scaled.mid_high
        if start - midpoint == offset:
            if side == 'low':
                return ratio, -1 if offset < 0 else 0
            return ratio, 1 if offset > 0 else 0
    return None


RUNS = [workload, top_rate, backpressure, commit_phase, stave_errors, echo_free, reset_dsp, reset_cfg,
        reset_min, bus_reset, extremes]


def main():
    global TAPS, CASES

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='*', help='runs to write, all by default')
    parser.add_argument('--taps', type=int, default=TAPS, choices=[8, 16, 24],
                        help='prototype length of the block under test (%(default)s)')
    parser.add_argument('--out', default=CASES, help='folder of the case files (tests/cases)')
    arguments = parser.parse_args()
    names = [run.__name__ for run in RUNS]
    unknown = [name for name in arguments.runs if name not in names]
    if unknown:
        parser.error('unknown runs: %s' % ', '.join(unknown))

    TAPS = arguments.taps
    CASES = arguments.out
    os.makedirs(CASES, exist_ok=True)
    for run in RUNS:
        if not arguments.runs or run.__name__ in arguments.runs:
            run()


if __name__ == '__main__':
    main()
