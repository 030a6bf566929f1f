--- a/model/dunajec_model.py
+++ b/model/dunajec_model.py
@@ -10,6 +10,7 @@
 FULL_SCALE = (1 << 32) - 1
 MASK32 = 0xFFFFFFFF
 EPOCH_WORDS_PER_BEAM = 40
+VERSION = 0x02
 
 # OPCODES
 WRITE = 0x01
@@ -50,6 +51,7 @@
 CTRL_MAP_MODE = 0x04
 CTRL_IRQ_EN = 0x08
 CTRL_NH_SHIFT = 4
+CTRL_FAULT_IRQ_EN = 0x40
 
 FLAG_OVERFLOW = 0x1
 FLAG_UNDERFLOW = 0x2
@@ -400,10 +402,11 @@
 class DunajecModel:
     """Word-level model of the core: words and host commands in, maps and register values out."""
 
-    def __init__(self, beams=8, strict=True):
+    def __init__(self, beams=8, strict=True, version=VERSION):
         if beams not in (4, 8, 12):
             raise ValueError("BEAMS must be 4, 8 or 12")
         self.beams = beams
+        self.version = version
         self.beam_mask = (1 << beams) - 1
         self.addresses = beams * LAGS
         self.min_epoch_words = EPOCH_WORDS_PER_BEAM * beams
@@ -722,6 +725,7 @@
                     self.hold_remaining = None
                     self.publications[-1] = self.publications[-1][:2] + (index,)
             return
+        # The fault term of irq does not follow MAP_READY, so only IRQ_EN signals a map.
         if not self.ctrl & CTRL_IRQ_EN:
             raise ModelError(f"strobe {number}: map published with IRQ_EN clear")
         keep = np.zeros_like(values, dtype=np.int64)
@@ -821,7 +825,7 @@
             self.memory[word][(address >> 2) & 1] = data
             return
         if address == REG_CTRL:
-            self._write_ctrl(data & 0x3F, index)
+            self._write_ctrl(data & 0x7F, index)
         elif address == REG_EPOCH_WORDS:
             self.epoch_words = max(self.min_epoch_words, data & 0xFFFF)
         elif address == REG_MAP_CFG:
@@ -876,7 +880,7 @@
             return (0, 0)
         running = STATUS_RUNNING if self.state == "run" else 0
         registers = {
-            REG_ID: 0x44420000 | self.beams << 8 | 0x01,
+            REG_ID: 0x44420000 | self.beams << 8 | self.version,
             REG_CTRL: self.ctrl,
             REG_EPOCH_WORDS: self.epoch_words,
             REG_MAP_CFG: self.map_blocks | self.map_shift << 16,
@@ -902,8 +906,8 @@
     return READOUT_BASE + READOUT_STRIDE * macro + 4 * address
 
 
-def run(stream, commands, beams=8, first_rate=RATE_W, strict=True):
-    model = DunajecModel(beams, strict)
+def run(stream, commands, beams=8, first_rate=RATE_W, strict=True, version=VERSION):
+    model = DunajecModel(beams, strict, version)
     model.stream_rate = first_rate
     return model.run(stream, commands)
 
@@ -992,14 +996,14 @@
     return problems
 
 
-def check_case(folder):
+def check_case(folder, version=VERSION):
     """Run the model on a case folder and list every difference from its expected files."""
     meta, stream, commands, maps = read_case(folder)
     words, count, map_count, beams, first_rate = meta
     problems = []
     if words != len(stream) or count != len(commands):
         problems.append("meta.hex does not match words.hex or commands.hex")
-    result = run(stream, commands, beams, first_rate)
+    result = run(stream, commands, beams, first_rate, version=version)
     if len(result.maps) != map_count:
         problems.append(f"{len(result.maps)} maps modelled, {map_count} expected")
     modelled = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,6 +12,7 @@
 import make_cases as mc  # noqa: E402
 
 CA_PHASE_TAPS = {1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10)}
+CASE_VERSION = 0x01     # ID version of the model that wrote tests/cases
 
 
 @functools.cache
@@ -19,6 +20,14 @@
     return mc.build(mc.DEFINITIONS[name])
 
 
+@functools.cache
+def built_as_cases(name):
+    # make_cases runs the model with dm.run, so that call is given the older version.
+    with pytest.MonkeyPatch.context() as patch:
+        patch.setattr(dm, "run", functools.partial(dm.run, version=CASE_VERSION))
+        return mc.build(mc.DEFINITIONS[name])
+
+
 @pytest.fixture(scope="module")
 def workload():
     return built("workload")
@@ -403,10 +412,10 @@
 @pytest.mark.parametrize("name", sorted(mc.DEFINITIONS))
 def test_case_files_are_current(name):
     folder = mc.CASES / name
-    case, stream, result = built(name)
+    case, stream, result = built_as_cases(name)
     for file_name, text in mc.case_files(case, stream, result).items():
         assert (folder / file_name).read_text() == text, f"{name}/{file_name} is stale"
-    assert dm.check_case(folder) == []
+    assert dm.check_case(folder, CASE_VERSION) == []
 
 
 # CONTROL
@@ -619,12 +628,29 @@
     model.sticky = dm.STICKY_MASK
     model._write(dm.REG_STATUS, 0xFFFFFFE0, 0)
     assert model._read(dm.REG_MAP_CFG) == (0x00050002, dm.MASK32)
-    assert model._read(dm.REG_CTRL) == (dm.CTRL_IRQ_EN, dm.MASK32)
+    assert model._read(dm.REG_CTRL) == (dm.CTRL_FAULT_IRQ_EN | dm.CTRL_IRQ_EN, dm.MASK32)
     assert model._read(dm.REG_BEAM_UPDATE) == (0, dm.MASK32)
     assert model._read(dm.REG_STATUS)[0] == dm.STICKY_MASK
     assert model._read(dm.REG_STATUS)[1] & dm.STATUS_TIMING == 0
 
 
+def test_id_gives_version_2():
+    for beams in (4, 8, 12):
+        assert dm.DunajecModel(beams)._read(dm.REG_ID) == (0x44420002 | beams << 8, dm.MASK32)
+
+
+def test_fault_irq_enable_holds_until_a_core_reset():
+    ctrl = dm.CTRL_ENABLE | dm.CTRL_IRQ_EN | dm.CTRL_FAULT_IRQ_EN
+    host = Host()
+    host.write(STROBES[2] + 50, dm.REG_CTRL, ctrl)
+    host.read(STROBES[2] + 60, dm.REG_CTRL, "set")
+    host.event(STROBES[3] + 50, dm.RESET_CORE, argument=40)
+    host.read(STROBES[3] + 60, dm.REG_CTRL, "after reset")
+    result, values = host.run()
+    assert values == {"set": ctrl, "after reset": 0}
+    assert not result.faults
+
+
 def test_single_block_map_clamps_and_sets_map_sat():
     model = dm.DunajecModel(8)
     model.ctrl = dm.CTRL_IRQ_EN
