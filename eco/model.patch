diff -ruN a/model/sarod_model.py b/model/sarod_model.py
--- a/model/sarod_model.py
+++ b/model/sarod_model.py
@@ -21,9 +21,15 @@
 RESET_GHOST = (128, 128, 128, 128, 128, 112, 96, 80, 64, 48, 32, 16, 0, 0, 0, 0)
 
 HOLD_ADDRESS = 0x0008
+IRQ_ADDRESS = 0x0010
+IRQ_EN_ADDRESS = 0x0014
+IRQ_MASK = 0xFFF
 CHANNELS = 4
 COPY_CYCLES = 6
 
+CLK_PERIOD_PS = 9800
+REG_CLK_PERIOD_PS = 20000
+
 
 # Configuration
 
@@ -367,38 +373,58 @@
 
 class ShadowLoader:
     def __init__(self):
+        self.reset()
+
+    def reset(self):
         self.pending = [Config().words() for _ in range(CHANNELS)]
         self.active = [Config().words() for _ in range(CHANNELS)]
         self.hold = 0
 
-    def run(self, frame_starts, writes):
+    def run(self, frame_starts, writes, resets=()):
         starts = {}
         for cycle, channel in frame_starts:
             starts.setdefault(cycle, []).append(channel)
         waiting = list(writes)
+        reset_cycles = set(resets)
         frames = []
         completions = []
         queued = set()
         running = None
         running_end = -1
+        running_frame = None
         snapshot = None
         copy_frame = {}
-        cycle = min([c for c in starts] + [w.cycle for w in waiting], default=0)
+        cycle = min([c for c in starts] + [w.cycle for w in waiting] + list(reset_cycles), default=0)
 
-        while starts or waiting or queued or running is not None:
+        while starts or waiting or queued or running is not None or reset_cycles:
             # finish the running copy
             if running is not None and cycle > running_end:
                 running = None
 
+            # A core reset stops every queued or running copy, and its frame keeps the reset set.
+            # Frame starts of the reset cycle are lost and writes wait for its end.
+            if cycle in reset_cycles:
+                reset_cycles.remove(cycle)
+                stopped = list(copy_frame.values()) + ([running_frame] if running is not None else [])
+                for frame in stopped:
+                    frames[frame] = FrameConfig(frames[frame].channel, frames[frame].cycle, False, Config())
+                self.reset()
+                queued.clear()
+                copy_frame.clear()
+                running = None
+                starts.pop(cycle, None)
+                cycle += 1
+                continue
+
             # start the lowest queued copy
             if running is None and queued:
                 running = min(queued)
                 queued.remove(running)
                 running_end = cycle + COPY_CYCLES - 1
                 snapshot = list(self.pending[running])
-                frame = copy_frame.pop(running)
-                frames[frame] = FrameConfig(running, frames[frame].cycle, True,
-                                            Config.from_words(snapshot), running_end)
+                running_frame = copy_frame.pop(running)
+                frames[running_frame] = FrameConfig(running, frames[running_frame].cycle, True,
+                                                    Config.from_words(snapshot), running_end)
 
             # Frame starts see the hold bits from before this cycle's write
             new_copies = set()
@@ -430,7 +456,7 @@
             if queued or running is not None or (waiting and waiting[0].cycle <= cycle):
                 cycle += 1
             else:
-                upcoming = list(starts) + ([waiting[0].cycle] if waiting else [])
+                upcoming = list(starts) + list(reset_cycles) + ([waiting[0].cycle] if waiting else [])
                 cycle = min(upcoming, default=cycle + 1)
         return frames, completions
 
@@ -449,6 +475,98 @@
         return True
 
 
+# Interrupts
+
+def stats_ready_bit(channel):
+    return 1 << channel
+
+
+def framing_error_bit(channel):
+    return 1 << (4 + channel)
+
+
+def copy_done_bit(channel):
+    return 1 << (8 + channel)
+
+
+def copy_done_events(frames):
+    # The copy ends in copy_end, the cycle of its last word, and the bit is set at the end of it
+    # with STATUS bit 8+n falling, so a pending-set write that waited goes through one cycle later
+    return [(frame.copy_end, copy_done_bit(frame.channel)) for frame in frames if frame.copied]
+
+
+@dataclass(frozen=True)
+class InterruptState:
+    irq: int
+    enable: int
+    level: bool
+
+
+class InterruptRegisters:
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.irq = 0
+        self.enable = 0
+
+    def cycle(self, events=0, write=None):
+        # Clear before setting, so that an event wins over a write of 1 in its cycle
+        if write is not None and write.address == IRQ_ADDRESS:
+            self.irq &= ~write.data
+        if write is not None and write.address == IRQ_EN_ADDRESS:
+            self.enable = write.data & IRQ_MASK
+        self.irq |= events & IRQ_MASK
+        return self.level()
+
+    def level(self):
+        return self.irq & self.enable != 0
+
+    def read(self, address):
+        return {IRQ_ADDRESS: self.irq, IRQ_EN_ADDRESS: self.enable}[address]
+
+
+class InterruptModel:
+    def __init__(self):
+        self.loader = ShadowLoader()
+        self.registers = InterruptRegisters()
+
+    def run(self, frame_starts, writes, events=(), resets=(), until=0):
+        frames, completions = self.loader.run(frame_starts, writes, resets)
+
+        # gather the set bits and the writes of each cycle
+        sets = {}
+        for cycle, bits in list(events) + copy_done_events(frames):
+            sets[cycle] = sets.get(cycle, 0) | bits
+        carried = dict(zip(completions, writes))
+
+        # Each entry holds the values at the end of its cycle, which a read in that cycle
+        # returns and from which the core registers its interrupt level
+        last = max(list(sets) + list(carried) + list(resets) + [until])
+        trace = []
+        for cycle in range(last + 1):
+            if cycle in resets:
+                self.registers.reset()
+            else:
+                self.registers.cycle(sets.get(cycle, 0), carried.get(cycle))
+            trace.append(InterruptState(self.registers.irq, self.registers.enable, self.registers.level()))
+        return frames, trace
+
+
+def reg_irq(levels, reg_cycles, reg_resets=()):
+    # The synchronizer has no reset, so reg_irq returns on the first reg_clk edge after reg_rst_n.
+    # The core registers the level of cycle c at the end of that cycle.
+    stages = [False, False]
+    output = []
+    for edge in range(reg_cycles):
+        registered = (edge * REG_CLK_PERIOD_PS - 1) // CLK_PERIOD_PS - 1
+        sample = levels[min(registered, len(levels) - 1)] if registered >= 0 else False
+        value = stages[1] and edge not in reg_resets
+        stages = [sample, stages[0]]
+        output.append(value)
+    return output
+
+
 # Hex files
 
 def read_hex(path):
diff -ruN a/model/test_sarod_model.py b/model/test_sarod_model.py
--- a/model/test_sarod_model.py
+++ b/model/test_sarod_model.py
@@ -406,6 +406,179 @@
                          [20, 21, 22, 23])
 
 
+class InterruptTest(unittest.TestCase):
+    def setUp(self):
+        self.model = model.InterruptModel()
+
+    def irq_write(self, cycle, bits):
+        return model.RegisterWrite(cycle, model.IRQ_ADDRESS, bits)
+
+    def enable_write(self, cycle, bits):
+        return model.RegisterWrite(cycle, model.IRQ_EN_ADDRESS, bits)
+
+    def ratio_write(self, cycle, channel, ratio):
+        return model.RegisterWrite(cycle, model.channel_address(channel, 0), ratio)
+
+    def first_set(self, trace, bits):
+        return next(cycle for cycle, state in enumerate(trace) if state.irq & bits)
+
+    def test_register_fields(self):
+        print("\nchecking IRQ and IRQ_EN fields", flush=True)
+        registers = model.InterruptRegisters()
+        registers.cycle(model.stats_ready_bit(3) | model.framing_error_bit(1) | model.copy_done_bit(2))
+        self.assertEqual(registers.read(model.IRQ_ADDRESS), 0x428)
+        registers.cycle(0, self.enable_write(0, 0xFFFFFFFF))
+        self.assertEqual(registers.read(model.IRQ_EN_ADDRESS), 0xFFF)
+        self.assertTrue(registers.level())
+
+        # clear with ones only
+        registers.cycle(0, self.irq_write(0, 0xFFFFF020))
+        self.assertEqual(registers.read(model.IRQ_ADDRESS), 0x408)
+        registers.cycle(0, self.enable_write(0, 0x0F0))
+        self.assertEqual(registers.read(model.IRQ_EN_ADDRESS), 0x0F0)
+        self.assertFalse(registers.level())
+
+    def test_event_wins_over_clear(self):
+        print("\nchecking a statistics event against a clear in its cycle", flush=True)
+        writes = [self.enable_write(10, 0x004), self.irq_write(50, 0x004)]
+        events = [(20, model.stats_ready_bit(2)), (50, model.stats_ready_bit(2))]
+        frames, trace = self.model.run([], writes, events, until=60)
+        self.assertEqual(trace[50].irq, 0x004)
+        self.assertTrue(trace[60].level)
+
+    def test_copy_done_after_last_word(self):
+        print("\nchecking the copy-done cycle against the copy's last word", flush=True)
+        frames, trace = self.model.run([(100, 2)], [self.ratio_write(102, 2, 40)], until=120)
+        self.assertEqual(frames[0].copy_end, 106)
+        self.assertEqual(self.first_set(trace, model.copy_done_bit(2)), 106)
+        self.assertEqual(trace[106].irq, model.copy_done_bit(2))
+
+        # The waiting write goes through in the cycle after the set, once STATUS bit 10 has fallen
+        self.assertEqual(self.model.loader.pending[2][0], 40)
+        loader = model.ShadowLoader()
+        frames, done = loader.run([(100, 2)], [self.ratio_write(102, 2, 40)])
+        self.assertEqual(done, [107])
+
+    def test_copy_done_with_irq_write(self):
+        print("\nchecking a copy end in the cycle of a write of 1 to its bit", flush=True)
+        writes = [self.enable_write(10, 0x101), self.irq_write(106, 0x101)]
+        events = [(20, model.stats_ready_bit(0))]
+        frames, trace = self.model.run([(100, 0)], writes, events, until=120)
+        self.assertEqual(frames[0].copy_end, 106)
+        self.assertEqual(trace[105].irq, 0x001)
+        self.assertEqual(trace[106].irq, 0x100)
+        self.assertTrue(trace[106].level)
+        self.assertEqual(trace[120].irq, 0x100)
+
+        # a write one cycle later clears it
+        frames, trace = model.InterruptModel().run([(100, 0)], [self.enable_write(10, 0x100),
+                                                                 self.irq_write(107, 0x100)], until=120)
+        self.assertTrue(trace[106].level)
+        self.assertEqual(trace[107].irq, 0)
+        self.assertFalse(trace[107].level)
+
+    def test_four_frame_starts(self):
+        print("\nchecking the copy-done order of four frame starts", flush=True)
+        frames, trace = self.model.run([(100, n) for n in (2, 0, 3, 1)], [self.enable_write(10, 0xF00)],
+                                       until=140)
+        sets = [self.first_set(trace, model.copy_done_bit(n)) for n in range(4)]
+        self.assertEqual(sets, [106, 112, 118, 124])
+        self.assertLessEqual(sets[-1] - 100, 28)
+        self.assertEqual(trace[117].irq, 0x300)
+        self.assertEqual(trace[124].irq, 0xF00)
+        self.assertEqual([cycle for cycle in range(140) if trace[cycle].level][0], 106)
+
+    def test_core_reset_during_copy(self):
+        print("\nchecking rst_n during a copy", flush=True)
+        writes = [self.ratio_write(10, 1, 200), self.enable_write(11, 0xFFF)]
+        events = [(50, model.stats_ready_bit(1))]
+        frames, trace = self.model.run([(100, 1), (100, 3)], writes, events, resets=[103], until=200)
+        self.assertEqual(trace[102].irq, 0x002)
+        self.assertTrue(trace[102].level)
+        self.assertTrue(all(state == model.InterruptState(0, 0, False) for state in trace[103:]))
+        self.assertFalse(any(frame.copied for frame in frames))
+        self.assertEqual(self.model.loader.active[1], model.Config().words())
+        self.assertEqual(self.model.loader.pending[1], model.Config().words())
+
+    def test_register_port_reset(self):
+        print("\nchecking reg_rst_n while a copy-done bit is pending and enabled", flush=True)
+        frames, trace = self.model.run([(100, 3)], [self.enable_write(10, 0x800)], until=400)
+        levels = [state.level for state in trace]
+        reg_resets = range(100, 110)
+        output = model.reg_irq(levels, 120, reg_resets)
+
+        # The core keeps IRQ and IRQ_EN, and reg_irq is low only during the port reset
+        self.assertEqual((trace[400].irq, trace[400].enable), (0x800, 0x800))
+        self.assertTrue(output[99])
+        self.assertFalse(any(output[edge] for edge in reg_resets))
+        self.assertTrue(all(output[110:113]))
+
+    def test_register_port_lag(self):
+        print("\nchecking the reg_irq lag behind the core level", flush=True)
+        frames, trace = self.model.run([(100, 0)], [self.enable_write(10, 0x100)], until=200)
+        output = model.reg_irq([state.level for state in trace], 100)
+        rise = output.index(True)
+
+        # The core level of cycle 106 is registered at 107 clk periods and passes three reg_clk flops
+        registered = 107 * model.CLK_PERIOD_PS
+        self.assertLessEqual((rise - 3) * model.REG_CLK_PERIOD_PS, registered)
+        self.assertGreater((rise - 2) * model.REG_CLK_PERIOD_PS, registered)
+        self.assertLessEqual(rise * model.REG_CLK_PERIOD_PS - registered, 3 * model.REG_CLK_PERIOD_PS)
+
+    def test_enable_write_with_copy_done(self):
+        print("\nchecking an IRQ_EN write in the cycle of a copy end", flush=True)
+        frames, trace = self.model.run([(100, 1)], [self.enable_write(106, 0x200)], until=120)
+        self.assertEqual(trace[106].irq, 0x200)
+        self.assertFalse(trace[105].level)
+        self.assertTrue(trace[106].level)
+
+        # A write that clears the enable keeps the bit out
+        frames, trace = model.InterruptModel().run([(100, 1)], [self.enable_write(10, 0x200),
+                                                                 self.enable_write(106, 0x000)], until=120)
+        self.assertEqual(trace[106].irq, 0x200)
+        self.assertFalse(any(state.level for state in trace))
+
+    def test_held_frame_start(self):
+        print("\nchecking a frame start held by HOLD", flush=True)
+        writes = [self.enable_write(10, 0x100), model.RegisterWrite(5000, model.HOLD_ADDRESS, 1)]
+        frames, trace = self.model.run([(100, 0), (40000, 0)], writes, until=40100)
+        self.assertEqual([frame.copied for frame in frames], [True, False])
+        self.assertEqual(trace[40100].irq, 0x100)
+        self.assertTrue(trace[40100].level)
+        self.assertEqual([cycle for cycle in range(1, 40101) if trace[cycle].irq != trace[cycle - 1].irq], [106])
+
+        # no bit at all when only the held frame start comes
+        frames, trace = model.InterruptModel().run([(40000, 0)], writes, until=40100)
+        self.assertEqual(trace[40100].irq, 0)
+
+    def test_release_1_1_driver(self):
+        print("\nchecking a release 1.1 driver that clears only bits 7:0", flush=True)
+        events = [(50, model.stats_ready_bit(0)), (30000, model.stats_ready_bit(0))]
+        handler = [self.irq_write(60, 0xFF), self.irq_write(30010, 0xFF)]
+        frames, trace = self.model.run([(100, 0)], [self.enable_write(10, 0xFFFFFFFF)] + handler, events,
+                                       until=30100)
+        self.assertFalse(trace[60].level)
+        self.assertEqual(self.first_set(trace, model.copy_done_bit(0)), 106)
+        self.assertTrue(all(state.level for state in trace[106:]))
+        self.assertEqual(trace[30100].irq, 0x100)
+
+        # with IRQ_EN written as bits 7:0 only, the handler's clears drop the level
+        frames, trace = model.InterruptModel().run([(100, 0)], [self.enable_write(10, 0xFF)] + handler, events,
+                                                   until=30100)
+        self.assertFalse(trace[106].level)
+        self.assertFalse(trace[30100].level)
+
+    def test_release_check(self):
+        print("\nchecking the release check through IRQ_EN bit 8", flush=True)
+        registers = model.InterruptRegisters()
+        registers.cycle(0, self.enable_write(0, 0x0F))
+        saved = registers.read(model.IRQ_EN_ADDRESS)
+        registers.cycle(0, self.enable_write(0, saved | 0x100))
+        self.assertEqual(registers.read(model.IRQ_EN_ADDRESS) >> 8 & 1, 1)
+        registers.cycle(0, self.enable_write(0, saved))
+        self.assertEqual(registers.read(model.IRQ_EN_ADDRESS), 0x0F)
+
+
 class CasesTest(unittest.TestCase):
     def test_cases_are_current(self):
         spec = importlib.util.spec_from_file_location("gen_cases", CASES / "gen_cases.py")
