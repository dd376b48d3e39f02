diff -ruN a/model/aoa_model.py b/model/aoa_model.py
--- a/model/aoa_model.py
+++ b/model/aoa_model.py
@@ -13,12 +13,20 @@
 BANDS = 8
 STEPS = 8
 SQRT_HALF = 23170
+ALL_STAVES = (1 << STAVES) - 1
+
+# register addresses
+CONTROL = 0x00
+STEP0 = 0x08
+STAVE_ENABLE = 0x20
+STEP_MASK = 0xffff0f07
 
 Step = namedtuple('Step', 'band ratio threshold')
 Record = namedtuple('Record', 'baseline sine weight residual')
 Scaled = namedtuple('Scaled', 'weight candidates mid_low mid_high shift high low')
 Sums = namedtuple('Sums', 'weight phase error start estimate')
 Trace = namedtuple('Trace', 'baseline step band phase weight accepted choice estimate')
+Table = namedtuple('Table', 'steps enable')
 
 
 # integer primitives
@@ -186,14 +194,15 @@
     return estimate - (estimate >> shift) + (primed >> shift) - borrow
 
 
-def fit_baseline(steps, thresholds, start, trace=None):
-    """Run the 8 steps of one baseline from its start estimate and return its sums."""
+def fit_baseline(steps, thresholds, start, trace=None, used=True):
+    """Run the 8 steps of one baseline from its start estimate and return its sums. A baseline
+    that is not used accepts no step, as if each were below its threshold."""
     estimate = start
     weight_sum = 0
     phase_sum = 0
     error_sum = 0
     for index, (scaled, threshold) in enumerate(zip(steps, thresholds)):
-        accepted = scaled.weight >= threshold
+        accepted = used and scaled.weight >= threshold
         choice = None
         if accepted:
             choice = choose(estimate, scaled)
@@ -226,6 +235,76 @@
     return 3 * seed if valid else 0
 
 
+def baseline_used(enable, baseline):
+    """Baseline b is used only when staves b and b + 1 are both enabled."""
+    return bool((enable >> baseline) & (enable >> (baseline + 1)) & 1)
+
+
+# register port
+
+class Registers:
+    """The clk_cfg side of the band table: staging steps, stave enables and the commit.
+
+    The steps and the enables take no reset. A clk_cfg reset loads the enables with every
+    stave on and leaves the steps as they were. Writes to the staging table are ignored
+    while a commit is busy, and a commit hands the idle table copy the whole staging table.
+    The model does not time the transfer: busy lasts from COMMIT to done().
+    """
+
+    def __init__(self):
+        self.steps = [0] * STEPS
+        self.enable = ALL_STAVES
+        self.busy = False
+        self.committed = None
+
+    def reset(self):
+        """clk_cfg reset: the enables return to every stave on, the steps hold and a commit
+        in progress is dropped."""
+        self.enable = ALL_STAVES
+        self.busy = False
+        self.committed = None
+
+    def write(self, address, data):
+        data &= 0xffffffff
+        if address == CONTROL:
+            if data & 1 and not self.busy:
+                self.busy = True
+                self.committed = self.table()
+            return
+        if self.busy:
+            return
+        if STEP0 <= address < STEP0 + STEPS:
+            self.steps[address - STEP0] = data & STEP_MASK
+        elif address == STAVE_ENABLE:
+            self.enable = data & ALL_STAVES
+
+    def read(self, address):
+        if STEP0 <= address < STEP0 + STEPS:
+            return self.steps[address - STEP0]
+        if address == STAVE_ENABLE:
+            return self.enable
+        return 0
+
+    def table(self):
+        """The staging table as a commit copies it."""
+        steps = [Step(word & 7, word >> 16, (word >> 8) & 15) for word in self.steps]
+        return Table(steps, self.enable)
+
+    def done(self):
+        """End of the commit: the copy that the idle table copy received."""
+        copy = self.committed
+        self.busy = False
+        self.committed = None
+        return copy
+
+
+def split_table(table):
+    """The steps and stave enables of a table, which may be a plain list of 8 Step."""
+    if isinstance(table, Table):
+        return list(table.steps), table.enable
+    return list(table), ALL_STAVES
+
+
 # the block
 
 class Block:
@@ -291,9 +370,16 @@
     # data path
 
     def range_sample(self, samples, table):
-        """Process 20 staves with a band table of 8 Step and return 19 Record."""
+        """Process 20 staves with one band table copy and return 19 Record.
+
+        The table is a list of 8 Step with every stave enabled, or a Table. The copy is read
+        once, so its steps and enables hold for the whole range sample.
+        """
+        table, enable = split_table(table)
         if len(samples) != STAVES or len(table) != STEPS:
             raise ValueError("a range sample has 20 staves and a table 8 steps")
+        if not 0 <= enable <= ALL_STAVES:
+            raise ValueError("the stave enables are 20 bits")
 
         # filter bank and ring
         bands = []
@@ -318,7 +404,7 @@
                 phases.append((phase, weight))
                 scaled_steps.append(scale(phase, weight, step.ratio))
             loop_trace = []
-            sums = fit_baseline(scaled_steps, thresholds, estimate, loop_trace)
+            sums = fit_baseline(scaled_steps, thresholds, estimate, loop_trace, baseline_used(enable, baseline))
             for (index, accepted, choice, after), (phase, weight) in zip(loop_trace, phases):
                 self.trace.append(Trace(baseline, index, table[index].band, phase, weight,
                                         accepted, None if choice is None else choice - 1, after))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -179,6 +179,117 @@
             assert record.residual == 0
 
 
+# stave enables
+
+def echo_samples(count):
+    """Range samples of a strong plane wave in band 1, which every step of ECHO_TABLE reads."""
+    return [plane_wave(0.15, 12000, 1, n) for n in range(count)]
+
+
+ECHO_TABLE = [model.Step(1, 1 << 15, 1) for _ in range(8)]
+
+
+def run_enables(enables, samples):
+    """Records of each range sample, sample n under enables[n]."""
+    block = model.Block(8)
+    return block, [block.range_sample(sample, model.Table(ECHO_TABLE, enable))
+                   for sample, enable in zip(samples, enables)]
+
+
+def test_registers_stave_enable():
+    registers = model.Registers()
+    assert registers.read(model.STAVE_ENABLE) == model.ALL_STAVES
+    registers.write(model.STAVE_ENABLE, 0xfff5a5a5)
+    assert registers.read(model.STAVE_ENABLE) == 0x5a5a5
+    for k in range(8):
+        registers.write(model.STEP0 + k, 0x8000_0301 + k)
+    assert registers.read(model.STAVE_ENABLE) == 0x5a5a5
+    assert registers.read(model.STEP0 + 2) == 0x8000_0303
+
+    # a write during a commit is ignored, and the commit copies the whole staging table
+    registers.write(model.CONTROL, 1)
+    registers.write(model.STAVE_ENABLE, 0x12345)
+    registers.write(model.STEP0, 0)
+    assert registers.read(model.STAVE_ENABLE) == 0x5a5a5 and registers.read(model.STEP0) == 0x8000_0301
+    copy = registers.done()
+    assert copy.enable == 0x5a5a5 and copy.steps[3] == model.Step(4, 0x8000, 3)
+
+    # a clk_cfg reset loads every stave and holds the steps, so a repeated commit installs them
+    registers.write(model.STAVE_ENABLE, 0x00001)
+    registers.reset()
+    assert registers.read(model.STAVE_ENABLE) == model.ALL_STAVES
+    registers.write(model.CONTROL, 1)
+    assert registers.done() == model.Table(copy.steps, model.ALL_STAVES)
+
+
+def test_every_stave_enabled_is_the_plain_table():
+    samples = echo_samples(12)
+    block = model.Block(8)
+    plain = [block.range_sample(sample, ECHO_TABLE) for sample in samples]
+    _, enabled = run_enables([model.ALL_STAVES] * 12, samples)
+    assert plain == enabled
+    assert all(model.baseline_used(model.ALL_STAVES, b) for b in range(model.BASELINES))
+
+
+def test_interior_stave_disabled():
+    samples = echo_samples(12)
+    _, full = run_enables([model.ALL_STAVES] * 12, samples)
+    block, records = run_enables([model.ALL_STAVES & ~(1 << 7)] * 12, samples)
+    last = records[-1]
+    assert all(record.weight > 0 for record in full[-1])
+    for b in range(model.BASELINES):
+        if b in (6, 7):
+            assert last[b].weight == 0 and last[b].residual == 0
+        else:
+            assert last[b].weight > 0
+    assert last[:6] == full[-1][:6]
+
+    # no step of baselines 6 and 7 moves the estimate, so both report the estimate that
+    # baseline 5 ended with and baseline 8 starts from it
+    steps = [entry for entry in block.trace if entry.baseline in (6, 7)]
+    assert not any(entry.accepted for entry in steps)
+    end_of_5 = [entry for entry in block.trace if entry.baseline == 5][-1].estimate
+    assert all(entry.estimate == end_of_5 for entry in steps)
+    assert last[6].sine == last[7].sine == model.divide(0, 0, 0, end_of_5)[0]
+
+
+def test_stave_0_disabled_never_seeds():
+    samples = echo_samples(12)
+    block, records = run_enables([model.ALL_STAVES & ~1] * 12, samples)
+    assert not block.seed_valid
+    assert all(sample[0] == model.Record(0, 0, 0, 0) for sample in records)
+    assert all(sample[1].weight > 0 for sample in records[8:])
+
+    # the seed passes unchanged through a baseline 0 that is not used
+    enables = [model.ALL_STAVES] * 8 + [model.ALL_STAVES & ~2] * 4
+    block, records = run_enables(enables, samples)
+    seed = records[7][0].sine
+    assert block.seed_valid and seed != 0
+    assert all(sample[0] == model.Record(0, seed, 0, 0) for sample in records[8:])
+
+
+def test_stave_19_and_no_stave():
+    samples = echo_samples(12)
+    _, full = run_enables([model.ALL_STAVES] * 12, samples)
+    _, last = run_enables([model.ALL_STAVES >> 1] * 12, samples)
+    assert last[-1][:18] == full[-1][:18]
+    assert last[-1][18].weight == 0 and full[-1][18].weight > 0
+
+    # with no stave every record is the seed, here never valid
+    block, records = run_enables([0] * 12, samples)
+    assert not block.seed_valid
+    assert all(record == model.Record(record.baseline, 0, 0, 0) for sample in records for record in sample)
+
+
+def test_enables_follow_the_copy_of_each_sample():
+    samples = echo_samples(20)
+    enables = [model.ALL_STAVES] * 8 + [model.ALL_STAVES, 0xaaaaa, 0x55555, model.ALL_STAVES & ~(3 << 12)] * 3
+    _, records = run_enables(enables, samples)
+    for enable, sample in zip(enables[8:], records[8:]):
+        for record in sample:
+            assert (record.weight > 0) == model.baseline_used(enable, record.baseline)
+
+
 # framer
 
 def full_sample(offset=0):
diff -ruN a/model/write_cases.py b/model/write_cases.py
--- a/model/write_cases.py
+++ b/model/write_cases.py
@@ -20,6 +20,11 @@
 CHECKPOINT = 0x01
 ERROR_EXPECTED = 0x02
 
+# range samples of the stave_enable run's commit sweep and of each of its reset segments
+SWEEP_SAMPLES = 50
+TRIAL_SEGMENTS = 11
+TRIAL_SAMPLES = 10
+
 # ratio of band k for a head whose band k sits at (32 + k') / 32 of the reference frequency,
 # k' being the signed band offset (-4 .. 3), so that c = ph x r is the same for every band
 BAND_OFFSET = [0, 1, 2, 3, -4, -3, -2, -1]
@@ -103,6 +108,8 @@
     04    a new range sample of the segment, in the order of the stave 0 transfers
     05    a set of 19 records for that sample under the table in bits 47:40
     06    record, bits 36:32 baseline, 31:0 {sine, weight, residual}
+    07    stave enables of a table, bits 47:40 table, 19:0 the STAVE_ENABLE value; a table
+          without this word is committed with STAVE_ENABLE left at its reset value
     ee    end
     ====  ==========================================================================
 
@@ -114,29 +121,39 @@
         self.name = name
         self.comment = comment
         self.tables = []
+        self.enables = []
         self.words = []
         self.segments = 0
         self.samples = 0
         self.differing = 0
         self.judged = 0
 
-    def table(self, steps):
+    def table(self, steps, enable=None):
         steps = [model.Step(*step) for step in steps]
         assert len(steps) == 8
         for step in steps:
             assert 0 <= step.band < 8 and 0 <= step.ratio < 1 << 16 and 0 <= step.threshold < 16
         identity = len(self.tables)
         self.tables.append(steps)
+        self.enables.append(model.ALL_STAVES if enable is None else enable)
         for k, step in enumerate(steps):
             self.words.append((0x01 << 56) | (identity << 40) | (k << 32) | step_word(step))
+        if enable is not None:
+            assert 0 <= enable <= model.ALL_STAVES
+            self.words.append((0x07 << 56) | (identity << 40) | enable)
         return identity
 
-    def segment(self, staves, tables=None):
+    def copy(self, identity):
+        """The table copy that a commit of this table installs."""
+        return model.Table(self.tables[identity], self.enables[identity])
+
+    def segment(self, staves, tables=None, agree='all'):
         """staves: (index, i, q, table to commit before it or None, flags).
 
         With tables=None every sample uses the table of the last mark. Otherwise every sample
-        gets records for each of the listed tables, whose sines and weights must agree so that
-        the seed chain does not depend on the table.
+        gets records for each of the listed tables, which must agree so that the seed chain
+        does not depend on the table: in the sines and weights of every baseline with
+        agree='all', or in those of baseline 0 alone with agree='seed'.
         """
         block = model.Block(TAPS)
         block.reset()
@@ -157,7 +174,7 @@
             words.append((0x03 << 56) | (flags << 48) | (table << 40) | ((index & 0x1f) << 32)
                          | ((i & 0xffff) << 16) | (q & 0xffff))
             for closed in block.accept(index, i, q):
-                expected.append(self.judge(block, closed, current, tables))
+                expected.append(self.judge(block, closed, current, tables, agree))
         assert block.open is None, "a segment must end with its last range sample closed"
         assert opened == len(expected)
 
@@ -172,25 +189,26 @@
         self.samples += len(expected)
         return block
 
-    def judge(self, block, closed, current, tables):
+    def judge(self, block, closed, current, tables, agree):
         if tables is None:
             assert current is not None, "staves before the first commit mark"
-            return [(current, block.range_sample(closed, self.tables[current]))]
+            return [(current, block.range_sample(closed, self.copy(current)))]
 
         sets = []
         for identity in tables:
             trial = copy.deepcopy(block)
-            sets.append((identity, trial.range_sample(closed, self.tables[identity])))
+            sets.append((identity, trial.range_sample(closed, self.copy(identity))))
         first = sets[0][1]
+        compared = model.BASELINES if agree == 'all' else 1
         for identity, records in sets[1:]:
-            for a, b in zip(first, records):
+            for a, b in zip(first[:compared], records[:compared]):
                 assert (a.sine, a.weight) == (b.sine, b.weight), \
                     "%s: tables %d and %d give different sines; the stimulus is ambiguous" % (
                         self.name, tables[0], identity)
         self.judged += 1
         if any(records != first for _, records in sets[1:]):
             self.differing += 1
-        block.range_sample(closed, self.tables[tables[0]])
+        block.range_sample(closed, self.copy(tables[0]))
         return sets
 
     def write(self):
@@ -680,6 +698,94 @@
     case.write()
 
 
+def stave_enable():
+    rng = random.Random(1212)
+    scene = Scene(rng)
+    case = CaseFile('stave_enable', 'stave enables, their commits and resets')
+    steps = physical_table([0, 1, 7, 2, 6, 3, 5, 4], [2, 2, 3, 3, 4, 4, 5, 5])
+    every = model.ALL_STAVES
+
+    def without(*staves):
+        return every & ~sum(1 << stave for stave in staves)
+
+    def echoes(count):
+        return echo_train(scene, rng, count, rng.uniform(-0.8, 0), rng.uniform(0, 0.8), strong=True)
+
+    # Fixed tables, each committed at a quiet point. Stave 0 is off from the reset on, so
+    # baseline 0 never seeds. Every other stave off, each pattern in both table copies,
+    # leaves no baseline in use. A stave that comes back on brings the history that its
+    # samples kept building while it was off.
+    interior = case.table(steps, without(7))
+    first = case.table(steps, without(0))
+    last = case.table(steps, without(19))
+    full = case.table(steps, every)
+    none = case.table(steps, 0)
+    even = case.table(steps, 0xaaaaa)
+    odd = case.table(steps, 0x55555)
+    pair = case.table(steps, without(12, 13))
+    plan = [(first, 3), (first, 2), (full, 3), (interior, 3), (full, 2), (last, 3), (none, 3), (first, 2),
+            (even, 2), (even, 2), (odd, 2), (odd, 2), (pair, 2), (full, 1)]
+    staves = []
+    chunks = []
+    for table, count in plan:
+        chunk = echoes(count)
+        chunks.append((table, chunk))
+        staves += good(chunk, table)
+    case.segment(staves)
+
+    # used baselines see the echo
+    check = model.Block(TAPS)
+    seen = 0
+    used_count = 0
+    for number, (table, chunk) in enumerate(chunks):
+        for sample in chunk:
+            records = check.range_sample(sample, case.copy(table))
+            for record in records:
+                used = model.baseline_used(case.enables[table], record.baseline)
+                assert used or (record.weight, record.residual) == (0, 0)
+                used_count += used
+                seen += used and record.weight > 0
+        if number < 2:
+            assert not check.seed_valid and records[0].sine == 0
+    assert check.seed_valid and seen > 0.9 * used_count
+
+    # framing error on a stave that is off
+    def sample_staves(indices):
+        sample = scene.sample(rng.uniform(-0.5, 0.5), 2500, noise=20)
+        return [(index, sample[index][0], sample[index][1], None, 0) for index in indices]
+
+    def marked(staves, mark, flags):
+        index, i, q, _, _ = staves[0]
+        return [(index, i, q, mark, flags)] + staves[1:]
+
+    staves = marked(good(echoes(2)), interior, CHECKPOINT)
+    staves += marked(sample_staves(list(range(7)) + list(range(8, 20))) + good(echoes(1)), None, CHECKPOINT)
+    staves += marked(good(echoes(1)), None, CHECKPOINT | ERROR_EXPECTED)
+    case.segment(staves)
+
+    # Commits in every phase of a range sample, clk_cfg resets and then resets in each cycle
+    # of a commit. These tables share their steps and keep staves 0 and 1 on, so baseline 0
+    # and the seed chain are the same under each of them.
+    default = case.table(steps, every)
+    some = case.table(steps, without(5, 14))
+    other = case.table(steps, without(10, 19))
+    case.segment(good(echoes(SWEEP_SAMPLES), default), [default, some, other], agree='seed')
+    for _ in range(TRIAL_SEGMENTS):
+        case.segment(good(echoes(TRIAL_SAMPLES), some), [some, other], agree='seed')
+
+    # The bench's clk_cfg reset alone, on the register model. The steps hold and a COMMIT
+    # with no write to STAVE_ENABLE installs every stave, the table named default.
+    registers = model.Registers()
+    for k, step in enumerate(case.tables[other]):
+        registers.write(model.STEP0 + k, step_word(model.Step(*step)))
+    registers.write(model.STAVE_ENABLE, case.enables[some])
+    registers.reset()
+    registers.write(model.CONTROL, 1)
+    registers.write(model.STAVE_ENABLE, case.enables[other])
+    assert registers.done() == case.copy(default)
+    case.write()
+
+
 def replay(case, staves):
     """The model after the stave transfers of one segment, as CaseFile.segment runs them."""
     block = model.Block(TAPS)
@@ -688,7 +794,7 @@
         if mark is not None:
             current = mark
         for closed in block.accept(index, i, q):
-            block.range_sample(closed, case.tables[current])
+            block.range_sample(closed, case.copy(current))
     return block
 
 
@@ -713,7 +819,7 @@
 
 
 RUNS = [workload, top_rate, backpressure, commit_phase, stave_errors, echo_free, reset_dsp, reset_cfg,
-        reset_min, bus_reset, extremes]
+        reset_min, bus_reset, extremes, stave_enable]
 
 
 def main():
