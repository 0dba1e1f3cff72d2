diff --git a/model/float_model.py b/model/float_model.py
index e62d5a4..d2efb00 100644
--- a/model/float_model.py
+++ b/model/float_model.py
@@ -5,7 +5,7 @@ BINS = 128
 
 class Config:
     def __init__(self, threshold=128, alpha_shift=4, lambda_shift=10, eta=51,
-                 ref_left=0, ref_right=2, load_shift=8):
+                 ref_left=0, ref_right=2, load_shift=8, omni=0):
         self.threshold = threshold
         self.alpha_shift = alpha_shift
         self.lambda_shift = lambda_shift
@@ -13,6 +13,7 @@ class Config:
         self.ref_left = ref_left
         self.ref_right = ref_right
         self.load_shift = load_shift
+        self.omni = omni
 
 
 class BinState:
@@ -66,7 +67,7 @@ class FloatMvdr:
         # weights and filter
         g = state.p @ state.h
         r = 1 / np.real(state.h.conj() @ g)
-        eta = config.eta / 256
+        eta = 1.0 if config.omni else config.eta / 256
         outputs = []
         for ref in (config.ref_left, config.ref_right):
             w = (1 - eta) * np.conj(state.h[ref]) * r * g
diff --git a/model/gen_cases.py b/model/gen_cases.py
index afdf0f6..fef639d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,9 +13,9 @@ BIN_WIDTH_HZ = 12000.0 / 128
 MIC_POSITIONS = np.array([(0.006, 0.075), (-0.006, 0.075), (0.006, -0.075), (-0.006, -0.075)])
 
 
-def config0(threshold=128, alpha_shift=4, lambda_shift=10, eta=51, ref_left=0, ref_right=2):
+def config0(threshold=128, alpha_shift=4, lambda_shift=10, eta=51, ref_left=0, ref_right=2, omni=0):
     return (threshold | alpha_shift << 8 | lambda_shift << 12 | eta << 16
-            | ref_left << 24 | ref_right << 26)
+            | ref_left << 24 | ref_right << 26 | omni << 28)
 
 
 # signals
@@ -269,6 +269,36 @@ def case_cuemix():
     return words, writes
 
 
+# Only ETA, OMNI and the references change between these sets, and none of them reaches Ry, Rn, P, v, h or the
+# LFSR, so a bin's output depends only on the set that it starts with. Set 0 is the reset value, and set 3
+# (OMNI 0 with the ETA of set 2) is never written by the bench, so a core that uses it has mixed two sets.
+# The other sets have references of their own, so that a bin which takes OMNI from one set and the other
+# fields from the next gives an output of neither.
+OMNI_SETS = (
+    config0(),
+    config0(eta=10, ref_left=1, ref_right=3, omni=1),
+    config0(eta=200, omni=1),
+    config0(eta=200),
+    config0(eta=0, ref_left=2, ref_right=1, omni=1),
+    config0(eta=128, ref_left=3, ref_right=0),
+    config0(eta=255, ref_left=1, ref_right=0, omni=1),
+    config0(eta=255, ref_left=2, ref_right=3),
+)
+OMNI_BINS = 272
+
+
+def case_omni():
+    rng = np.random.default_rng(117)
+    words = frame_bins(rng, 3, 0.5)[:OMNI_BINS]
+    # full-scale samples on the reference microphones, which pass unchanged in OMNI
+    for number in range(5, OMNI_BINS, 37):
+        samples, index, presence = M.unpack_in(words[number])
+        extreme = (-32768, 32767) if number % 2 else (32767, -32768)
+        samples = [extreme if mic in (0, 3) else sample for mic, sample in enumerate(samples)]
+        words[number] = M.pack_in(samples, index, presence)
+    return words, []
+
+
 def case_silence():
     rng = np.random.default_rng(115)
     index = 5
@@ -301,6 +331,7 @@ CASES = {
     "range": case_range,
     "silence": case_silence,
     "cuemix": case_cuemix,
+    "omni": case_omni,
 }
 
 
@@ -335,6 +366,15 @@ def stream_outputs(words, writes):
     return results, branch.events
 
 
+def set_outputs(words):
+    results = []
+    for value in OMNI_SETS:
+        outputs, events = run_case(words, [(0, M.CONFIG0, value)])
+        results.append((outputs, events))
+    assert len({events for _, events in results}) == 1
+    return [outputs for outputs, _ in results], results[0][1]
+
+
 def generate(directory):
     directory = pathlib.Path(directory)
     directory.mkdir(parents=True, exist_ok=True)
@@ -347,6 +387,11 @@ def generate(directory):
             candidates, events = stream_outputs(words, writes)
             for first, outputs in candidates.items():
                 files[f"{name}.out.{first}.hex"] = hex_lines(outputs, 18)
+        elif name == "omni":
+            outputs_by_set, events = set_outputs(words)
+            files[f"{name}.sets.hex"] = hex_lines(OMNI_SETS, 8)
+            for number, outputs in enumerate(outputs_by_set):
+                files[f"{name}.out.{number}.hex"] = hex_lines(outputs, 18)
         else:
             outputs, events = run_case(words, writes)
             files[f"{name}.out.hex"] = hex_lines(outputs, 18)
diff --git a/model/mvdr_model.py b/model/mvdr_model.py
index 1ac5bb3..9156a75 100644
--- a/model/mvdr_model.py
+++ b/model/mvdr_model.py
@@ -16,7 +16,7 @@ STATUS = 0x08
 EVENTS = 0x0C
 BINS_DONE = 0x10
 ID = 0x14
-ID_VALUE = 0x4D560002
+ID_VALUE = 0x4D560003
 
 ONE16 = 1 << 14
 INIT_DIAG_R = 1 << 14
@@ -95,6 +95,7 @@ class Config:
         self.eta = 51
         self.ref_left = 0
         self.ref_right = 2
+        self.omni = 0
         self.load_shift = 8
 
     def write(self, offset, data):
@@ -105,17 +106,21 @@ class Config:
             self.eta = data >> 16 & 0xFF
             self.ref_left = data >> 24 & 3
             self.ref_right = data >> 26 & 3
+            self.omni = data >> 28 & 1
         elif offset == CONFIG1:
             self.load_shift = min(data & 0x1F, 24)
 
     def read(self, offset):
         if offset == CONFIG0:
             return (self.threshold | self.alpha_shift << 8 | self.lambda_shift << 12
-                    | self.eta << 16 | self.ref_left << 24 | self.ref_right << 26)
+                    | self.eta << 16 | self.ref_left << 24 | self.ref_right << 26 | self.omni << 28)
         if offset == CONFIG1:
             return self.load_shift
         return 0
 
+    def eta_scaled(self):
+        return 256 if self.omni else self.eta
+
     def copy(self):
         other = Config()
         other.__dict__.update(self.__dict__)
@@ -267,8 +272,8 @@ class Mvdr:
             "LAMBDA": real_scalar(2**b - 1, -b),
             "D_BIAS": real_scalar(2**b - 1, 0),
             "C_BIAS": real_scalar(2**b - 1, -load),
-            "ETA": real_scalar(config.eta, -8),
-            "ONE_MINUS_ETA": real_scalar(256 - config.eta, -8),
+            "ETA": real_scalar(config.eta_scaled(), -8),
+            "ONE_MINUS_ETA": real_scalar(256 - config.eta_scaled(), -8),
         }
 
     def index(self, ctx, name):
diff --git a/model/scenarios.py b/model/scenarios.py
index 55b4312..1f3365a 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -330,7 +330,7 @@ def scenario_cases():
                 fixed.ahb_write(address, data)
             config = fixed.config
             floating.config = F.Config(config.threshold, config.alpha_shift, config.lambda_shift, config.eta,
-                                       config.ref_left, config.ref_right, config.load_shift)
+                                       config.ref_left, config.ref_right, config.load_shift, config.omni)
             samples, index, presence = M.unpack_in(word)
             left, right, _ = M.unpack_out(fixed.process(word))
             fixed_out.append((complex(*left), complex(*right)))
