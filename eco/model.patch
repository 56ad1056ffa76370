diff --git a/model/fretsaw_model.py b/model/fretsaw_model.py
index 437fe18..c22cf74 100644
--- a/model/fretsaw_model.py
+++ b/model/fretsaw_model.py
@@ -46,6 +46,7 @@ REGISTERS = {
     "WINDOW_OFFSET": 0x00C,
     "WINDOW_WIDTH": 0x010,
     "STATUS": 0x014,
+    "CHIP_ID": 0x018,
     "HITS_DROPPED_STAGING": 0x020,
     "TRAILING_UNPAIRED": 0x024,
     "TRIGGERS_ACCEPTED": 0x028,
@@ -62,6 +63,7 @@ REGISTER_MASKS = {
     "LATENCY": 0x7FF,
     "WINDOW_OFFSET": 0xFF,
     "WINDOW_WIDTH": 0x3FF,
+    "CHIP_ID": 0x3F,
 }
 
 
@@ -117,8 +119,8 @@ def hit_word(channel, lead_time, width):
     return (channel << 26) | (lead_time << 7) | width
 
 
-def header_word(number, bunch_id):
-    return (0b10 << 30) | (number << 12) | bunch_id
+def header_word(chip_id, number, bunch_id):
+    return (0b10 << 30) | (chip_id << 24) | (number << 12) | bunch_id
 
 
 def trailer_word(flags, number, count):
@@ -132,6 +134,7 @@ class Settings:
     latency: int = 0
     window_offset: int = 0
     window_width: int = 0
+    chip_id: int = 0
 
     def window(self, trigger_time):
         start = trigger_time - 4 * self.latency + signed(self.window_offset, 8)
@@ -147,13 +150,15 @@ class Event:
     care: int = FLAGS_ALL
     mode: int = 0
     alternative: "Event" = None
+    chip_id: int = 0
 
     def words(self):
         mask = 0
         for word in self.hits:
             mask |= 1 << ((word >> 26) & 0x1F)
         count = len(self.hits) + 3
-        return [header_word(self.number, self.bunch_id), *self.hits, mask, trailer_word(self.flags, self.number, count)]
+        header = header_word(self.chip_id, self.number, self.bunch_id)
+        return [header, *self.hits, mask, trailer_word(self.flags, self.number, count)]
 
 
 class TimeBase:
@@ -300,6 +305,7 @@ class Trigger:
     sent_max: int = 0
     blocked_by: list = field(default_factory=list)
     collecting_at_reset: bool = False
+    chip_id: int = 0
 
 
 STAGING_DEPTH = 4
@@ -384,6 +390,7 @@ WRITE_LATENCY = (2, 14)
 NOW_LAG = 12
 SETTLE_CYCLES = 64
 CORE_SETTINGS = ("latency", "window_offset", "window_width")
+HEADER_SETTINGS = ("chip_id",)
 
 # derandomizer space, in hit words
 DERANDOMIZER_WORDS = 256
@@ -595,10 +602,22 @@ def schedule(phase, triggers, staged, reset_q=None):
                 trigger.done_max = max(trigger.done_max, stall_to + 800)
         previous_start_min, previous_end_max, previous_done_max = trigger.search_min, trigger.end_max, trigger.done_max
 
+        # The header carries the identifier that clk_core holds when it is sent, and an over-age event can be
+        # sent as soon as its trigger arrives.
+        identifiers = phase.settings_span(trigger.q, trigger.done_max, HEADER_SETTINGS)
+        if len(identifiers) > 1:
+            raise Ambiguous(f"trigger {trigger.number} may carry either of {len(identifiers)} chip identifiers")
+        trigger.chip_id = identifiers[0].chip_id
+
+        # A window that starts less than the trigger queue's delay before its trigger may start after now while
+        # the trigger arrives, and the age difference then wraps.
+        arriving = phase.settings_span(trigger.q + TRIGGER_ARRIVAL[0], trigger.q + TRIGGER_ARRIVAL[1] + NOW_LAG,
+                                       CORE_SETTINGS)
+        latest = max(settings.window(trigger.q)[0] for settings in arriving)
         if trigger.search_min - NOW_LAG - 4 - low >= OVER_AGE:
             trigger.certainly_over_age = True
             trigger.sent_min = trigger.sent_max = 0
-        elif trigger.search_max - low >= OVER_AGE - 8:
+        elif trigger.search_max - low >= OVER_AGE - 8 or latest > trigger.q - REFERENCE_MARGIN:
             trigger.mode |= MODE_OVER_AGE
             trigger.sent_min = 0
 
@@ -700,7 +719,7 @@ def overflow_flags(triggers, events, dropped):
 def event_for(trigger, settings, staged):
     care = FLAGS_ALL & ~FLAG_TRIGGER_LOST if trigger.mode & MODE_QUEUE_DROP else FLAGS_ALL
     if trigger.certainly_over_age:
-        return Event(trigger.number, trigger.bunch_id, [], FLAG_OVER_AGE, care, trigger.mode)
+        return Event(trigger.number, trigger.bunch_id, [], FLAG_OVER_AGE, care, trigger.mode, chip_id=trigger.chip_id)
     start, end = settings.window(trigger.q)
     words, flags, mode = [], 0, trigger.mode
     if trigger.collecting_at_reset:
@@ -720,4 +739,4 @@ def event_for(trigger, settings, staged):
         if len(found) > HIT_LIMIT:
             flags |= FLAG_HIT_LIMIT
         words += [hit.word for hit in found[:HIT_LIMIT]]
-    return Event(trigger.number, trigger.bunch_id, sorted(words), flags, care, mode)
+    return Event(trigger.number, trigger.bunch_id, sorted(words), flags, care, mode, chip_id=trigger.chip_id)
diff --git a/model/make_cases.py b/model/make_cases.py
index 7341e94..63a3210 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -35,6 +35,7 @@ FIELDS = {
     "latency": "LATENCY",
     "window_offset": "WINDOW_OFFSET",
     "window_width": "WINDOW_WIDTH",
+    "chip_id": "CHIP_ID",
 }
 
 # The first exchange after a hit reset lands within 110 ns, never in the first cycle.
@@ -113,6 +114,10 @@ class Case:
         """Stops clk_core just after a rising edge, or starts it again; clk_hit keeps running."""
         self.word((0x22 << 24) | int(running))
 
+    def register_clock(self, running):
+        """Stops hclk just after a rising edge, or starts it again."""
+        self.word((0x23 << 24) | int(running))
+
     def link(self, mode, ready_per_256=256):
         self.word((0x30 << 24) | (min(ready_per_256, 255) << 8) | mode)
 
@@ -304,15 +309,18 @@ def hit_reset_cycle(cycle):
     return cycle + 1
 
 
-def start(case, settings, channel_enable=0xFFFFFFFF):
+def start(case, settings, channel_enable=0xFFFFFFFF, chip_id=None):
     """Releases the power-on resets and programs the block."""
     case.wait_ns(150)
     case.reset_release(RESET_HCLK, "hclk", 5000)
     case.reset_release(RESET_CORE, "core", 3000)
     case.reset_release(RESET_HIT, "hit", 3000)
     phase = case.begin_phase()
-    case.write(8, channel_enable=channel_enable, latency=settings[0], window_offset=settings[1] & 0xFF,
-               window_width=settings[2], enable=1)
+    fields = {"channel_enable": channel_enable, "latency": settings[0], "window_offset": settings[1] & 0xFF,
+              "window_width": settings[2]}
+    if chip_id is not None:
+        fields["chip_id"] = chip_id
+    case.write(8, **fields, enable=1)
     case.align()
     return phase
 
@@ -337,7 +345,8 @@ def workload():
     case = Case("workload")
     rng = random.Random(11)
     latency, offset, width = 30, -8, 48
-    phase = start(case, (latency, offset, width))
+    chip_id = 0x35
+    phase = start(case, (latency, offset, width), chip_id=chip_id)
     phase.event_cycles = 32
 
     # Triggers 32 quarters apart, with a 48-quarter step where one bank pair hands over to the next
@@ -374,6 +383,8 @@ def workload():
         channels = {(word >> 26) & 0x1F for word in event.hits}
         if len(event.hits) != 24 or len({channel // 4 for channel in channels}) != 2 or event.flags:
             raise model.Ambiguous(f"workload event {event.number} holds {len(event.hits)} hits in channels {sorted(channels)}")
+        if event.chip_id != chip_id:
+            raise model.Ambiguous(f"workload event {event.number} carries chip identifier {event.chip_id:#04x}")
     return case
 
 
@@ -626,7 +637,8 @@ def overflow():
 
 
 def settings_run():
-    """Zero-wait settings writes, resets of each fast domain alone, and writes during a hit reset."""
+    """Zero-wait settings writes, resets of each fast domain alone, writes during a hit reset, and a core reset
+    with hclk stopped."""
     case = Case("settings")
     rng = random.Random(15)
     first = (20, -4, 40)
@@ -634,9 +646,10 @@ def settings_run():
     third = (16, -10, 60)
     case.alternatives = True
     phase = start(case, first)
+    case.write(40, chip_id=0x2A)
 
     case.wait_cycle(60)
-    case.read_back(["channel_enable", "latency", "window_offset", "window_width", "enable"])
+    case.read_back(["channel_enable", "latency", "window_offset", "window_width", "enable", "chip_id"])
     register_checks(case)
 
     # Dense hits show the window start in their first three, and hits in another bank show the window end.
@@ -648,6 +661,12 @@ def settings_run():
     probe(700, 2, 7)
     probe(900, 6, 3)
 
+    # New chip identifier while the block is disabled and the link idle, carried by the next event
+    case.wait_events()
+    case.write(1100, enable=0)
+    case.write(1150, chip_id=0x15)
+    case.write(1200, enable=1)
+
     # Window settings back to back, then triggers at once: each event uses all old or all new settings.
     write_at = 1400
     case.write(write_at, latency=second[0], window_offset=second[1] & 0xFF, window_width=second[2])
@@ -655,7 +674,7 @@ def settings_run():
         probe(write_at + 16 + 10 * index, *channels)
     probe(2000, 22, 19)
     case.wait_cycle(2400)
-    case.read_back(["latency", "window_offset", "window_width"])
+    case.read_back(["latency", "window_offset", "window_width", "chip_id"])
 
     # Core reset alone, then events with the written window.
     case.wait_events()
@@ -674,12 +693,14 @@ def settings_run():
     case.ahb([(1, model.REGISTERS["LATENCY"], third[0], 0, 0, 0, 0),
               (1, model.REGISTERS["WINDOW_OFFSET"], third[1] & 0xFF, 0, 0, 0, 0),
               (1, model.REGISTERS["WINDOW_WIDTH"], third[2], 0, 0, 0, 0),
+              (1, model.REGISTERS["CHIP_ID"], 0x3F, 0, 0, 0, 0),
               (0, model.REGISTERS["EVENTS_SENT"], 0, 1, 0, 0, 0)])
     case.wait_ns(200)
     case.ahb([(0, model.REGISTERS["STATUS"], 0x6, 1, 0, 0, 0)])
     case.reset_release(RESET_CORE, "core", 3000)
     case.registers.latency, case.registers.window_offset, case.registers.window_width = third[0], third[1] & 0xFF, third[2]
-    phase.write(reset_cycle, latency=third[0], window_offset=third[1] & 0xFF, window_width=third[2])
+    case.registers.chip_id = 0x3F
+    phase.write(reset_cycle, latency=third[0], window_offset=third[1] & 0xFF, window_width=third[2], chip_id=0x3F)
     phase.core_resets.append((reset_cycle, reset_cycle + ns_cycles(400) + 4))
     probe(4000, 1, 5)
     case.wait_cycle(4200)
@@ -715,7 +736,25 @@ def settings_run():
     case.align()
     probe(600, 8, 24)
     probe(800, 28, 9)
-    common_end(case, TRIGGERS_ACCEPTED=2, TRIGGERS_DROPPED=0, EVENTS_SENT="events", STATUS=0xC)
+
+    # Core reset with hclk stopped: no exchange reloads the core settings, so the next header carries chip
+    # identifier 0, and the cleared window starts at its trigger, which may send the event over age. The first
+    # exchange after hclk starts again restores both.
+    case.wait_events()
+    stop, restart = 1200, 1800
+    case.wait_cycle(stop)
+    case.register_clock(False)
+    reset_pulse(case, RESET_CORE, None, "core", 2000, 300)
+    case.phase.core_resets.append((stop, stop + ns_cycles(300) + 8))
+    case.phase.write(stop, 4, latency=0, window_offset=0, window_width=0, chip_id=0)
+    case.phase.accept(case.cycle(1400))
+    case.wait_events()
+    case.wait_cycle(restart)
+    case.register_clock(True)
+    core_settings = ("latency", "window_offset", "window_width", "chip_id")
+    case.phase.write(restart, **{name: getattr(case.registers, name) for name in core_settings})
+    probe(2000, 4, 11)
+    common_end(case, TRIGGERS_ACCEPTED=4, TRIGGERS_DROPPED=0, EVENTS_SENT="events", STATUS=0xC)
     return case
 
 
@@ -724,8 +763,8 @@ def register_checks(case):
     registers = model.REGISTERS
     case.ahb([
         (1, registers["TRIGGERS_ACCEPTED"], 0x1234, 0, 0, 0, 0),
-        (1, 0x018, 0xFFFFFFFF, 0, 0, 0, 0),
-        (0, 0x018, 0, 1, 0, 0, 0),
+        (1, 0x01C, 0xFFFFFFFF, 0, 0, 0, 0),
+        (0, 0x01C, 0, 1, 0, 0, 0),
         (0, 0x040, 0, 1, 0, 0, 0),
         (0, 0xFFC, 0, 1, 0, 0, 0),
         (0, registers["TRIGGERS_ACCEPTED"], 0, 1, 0, 0, 0),
@@ -735,6 +774,8 @@ def register_checks(case):
         (0, registers["LATENCY"], 0x1A5, 1, 0, 1, 0),
         (1, registers["WINDOW_OFFSET"], 0xFFFFFF00 | case.registers.window_offset, 0, 0, 0, 0),
         (0, registers["WINDOW_OFFSET"], case.registers.window_offset, 1, 0, 0, 0),
+        (1, registers["CHIP_ID"], 0xFFFFFFC0 | case.registers.chip_id, 0, 0, 0, 0),
+        (0, registers["CHIP_ID"], case.registers.chip_id, 1, 0, 0, 0),
         (1, registers["LATENCY"], case.registers.latency, 0, 0, 0, 0),
         (0, registers["LATENCY"], case.registers.latency, 1, 0, 0, 0),
         (0, registers["STATUS"], 0xC, 1, 0, 0, 0),
@@ -747,7 +788,7 @@ def reset_sweep():
     rng = random.Random(16)
     settings = (4, -32, 64)
     latency, offset, width = settings
-    phase = start(case, settings)
+    phase = start(case, settings, chip_id=0x1B)
 
     def checked_event(trigger, channels):
         low = trigger - 4 * latency + offset
@@ -793,6 +834,7 @@ def reset_sweep():
         case.wait_events()
 
     # Register reset at each clk_hit cycle of an exchange, a transfer in its first cycle, then programming again.
+    # The first reset clears the chip identifier programmed at the start, and the programming leaves it at 0.
     cycle = 10800
     for step in range(8):
         case.write(cycle, window_width=width + 1 + step)
@@ -806,6 +848,7 @@ def reset_sweep():
         case.ahb([(1, model.REGISTERS["CHANNEL_ENABLE"], 0xA5A5A5A5, 0, 0, 0, 0),
                   (0, model.REGISTERS["WINDOW_WIDTH"], 0, 1, 0, 0, 0),
                   (0, model.REGISTERS["CONTROL"], 0, 1, 0, 0, 0),
+                  (0, model.REGISTERS["CHIP_ID"], 0, 1, 0, 0, 0),
                   (0, model.REGISTERS["CHANNEL_ENABLE"], 0xA5A5A5A5, 1, 0, 0, 0)])
         case.registers = Settings(channel_enable=0xA5A5A5A5)
         phase.write(cycle + ns_cycles(HIT_PERIOD_NS * step + 5 + 2 * HCLK_PERIOD_NS + 20), **case.registers.__dict__)
diff --git a/model/test_model.py b/model/test_model.py
index 1148c71..d881af9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,9 +13,9 @@ import make_cases
 from fretsaw_model import Phase, Settings
 
 
-def enabled_phase(latency=10, offset=0, width=40, channel_enable=0xFFFFFFFF):
+def enabled_phase(latency=10, offset=0, width=40, channel_enable=0xFFFFFFFF, chip_id=0):
     return Phase(Settings(enable=1, channel_enable=channel_enable, latency=latency,
-                          window_offset=offset & 0xFF, window_width=width))
+                          window_offset=offset & 0xFF, window_width=width, chip_id=chip_id))
 
 
 def words_of(event):
@@ -233,6 +233,21 @@ def test_trigger_behind_two_full_events_in_a_stall_is_sent_empty():
     assert not events[2].mode & model.MODE_OVER_AGE
 
 
+def test_window_starting_near_its_trigger_may_go_over_age():
+    # Latency 10 and offset k start the window 40 - k quarters before the trigger.
+    for offset, over_age in ((40, True), (33, True), (32, False), (0, False)):
+        phase = enabled_phase(latency=10, offset=offset, width=40)
+        phase.accept(300)
+        event = model.evaluate(phase).events[0]
+        assert bool(event.mode & model.MODE_OVER_AGE) == over_age
+        assert event.flags == 0
+
+    # Core settings cleared by a core reset, with no exchange since
+    phase = Phase(Settings(enable=1, channel_enable=0xFFFFFFFF))
+    phase.accept(300)
+    assert model.evaluate(phase).events[0].mode & model.MODE_OVER_AGE
+
+
 def test_staging_collision_is_ambiguous_unless_stress_is_declared():
     phase = enabled_phase()
     for lane in range(4):
@@ -277,6 +292,89 @@ def test_event_collected_at_a_hit_reset_carries_the_flag():
     assert event.mode & model.MODE_LOST_TO_RESET
 
 
+# chip identifier
+
+def test_chip_identifier_register():
+    assert model.REGISTERS["CHIP_ID"] == 0x018
+    assert model.REGISTER_MASKS["CHIP_ID"] == 0x3F
+    assert Settings().chip_id == 0
+    assert make_cases.FIELDS["chip_id"] == "CHIP_ID"
+
+
+def test_header_carries_the_chip_identifier_in_bits_29_to_24():
+    assert model.header_word(0x3F, 0xABC, 0x123) == 0xBFABC123
+    assert model.header_word(0, 0xABC, 0x123) == 0x80ABC123
+    words = model.Event(5, 77, [], model.FLAG_OVER_AGE, chip_id=0x2A).words()
+    assert words[0] >> 30 == 0b10
+    assert (words[0] >> 24) & 0x3F == 0x2A
+    assert words[0] & 0xFFFFFF == (5 << 12) | 77
+    assert words[1:] == [0, model.trailer_word(model.FLAG_OVER_AGE, 5, 3)]
+
+
+def test_searched_over_age_and_hit_reset_events_carry_the_identifier():
+    searched = enabled_phase(chip_id=0x15)
+    searched.hit(4, 480, 0, 2, 0)
+    searched.accept(505)
+    event = model.evaluate(searched).events[0]
+    assert len(event.hits) == 1
+    assert event.words()[0] >> 24 == 0x80 | 0x15
+
+    stalled = enabled_phase(latency=40, offset=0, width=48, chip_id=0x2A)
+    stalled.link_stalls.append((100, 9400))
+    for channel in range(32):
+        for index in range(3):
+            stalled.hit(channel, 1044 + 3 * (channel % 4) + 12 * index, 0, 1, 0)
+    for cycle in (1200, 1204, 1300):
+        stalled.accept(cycle)
+    events = model.evaluate(stalled).events
+    assert events[2].flags == model.FLAG_OVER_AGE
+    assert [event.words()[0] >> 24 for event in events] == [0x80 | 0x2A] * 3
+
+    collected = enabled_phase(latency=10, offset=-8, width=400, chip_id=0x3F)
+    for index in range(60):
+        collected.hit(2, 860 + 5 * index, 0, 1, 0)
+    collected.accept(900)
+    collected.hit_reset = 1340
+    event = model.evaluate(collected).events[0]
+    assert event.flags & model.FLAG_HIT_RESET
+    assert event.words()[0] >> 24 == 0x80 | 0x3F
+
+
+def test_identifier_written_between_events_reaches_the_next_one():
+    phase = enabled_phase(chip_id=0x15)
+    phase.accept(300)
+    phase.write(600, enable=0)
+    phase.write(640, chip_id=0x2A)
+    phase.write(700, enable=1)
+    phase.accept(900)
+    outcome = model.evaluate(phase)
+    assert outcome.triggers[0].done_max < 600
+    assert [event.chip_id for event in outcome.events] == [0x15, 0x2A]
+
+
+def test_identifier_change_while_an_event_is_pending_is_ambiguous():
+    for written in (250, 300, 340):
+        phase = enabled_phase(chip_id=0x15)
+        phase.accept(300)
+        phase.write(written, chip_id=0x2A)
+        with pytest.raises(model.Ambiguous):
+            model.evaluate(phase)
+
+    # A write that leaves the identifier as it was changes nothing.
+    phase = enabled_phase(chip_id=0x15)
+    phase.accept(300)
+    phase.write(340, chip_id=0x15)
+    assert model.evaluate(phase).events[0].chip_id == 0x15
+
+
+def test_hit_reset_keeps_the_chip_identifier():
+    case = make_cases.Case("probe")
+    case.registers = Settings(enable=1, channel_enable=0xFFFFFFFF, chip_id=0x2A)
+    phase = case.begin_phase()
+    assert phase.settings_at(0, ("chip_id",)).chip_id == 0x2A
+    assert phase.settings_at(make_cases.FIRST_EXCHANGE + 1, ("chip_id",)).chip_id == 0x2A
+
+
 def test_hit_settings_return_after_a_hit_reset():
     case = make_cases.Case("probe")
     case.registers = Settings(enable=1, channel_enable=0xFFFFFFFF)
@@ -295,6 +393,7 @@ def test_workload_events_hold_24_hits_in_two_banks():
     for event in case.expected:
         banks = {(word >> 26) // 4 for word in event.hits}
         assert len(event.hits) == 24 and len(banks) == 2 and event.flags == 0
+        assert (event.words()[0] >> 24) & 0x3F != 0
 
 
 def test_every_run_generates(tmp_path):
