--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -219,25 +219,25 @@
 
 
 def factor(normalized):
-    """LDL^H: V = L D by columns, D, reciprocals and L (Q12)."""
+    """LDL^H: V = L D by columns, D, reciprocals and L (Q11)."""
     v = {}
     lower = {}
     diagonal = [0] * ANTENNAS
     recips = [None] * ANTENNAS
     for j in range(ANTENNAS):
         for i in range(j, ANTENNAS):
-            acc_i = normalized[i, j][0] << 12
-            acc_q = normalized[i, j][1] << 12
+            acc_i = normalized[i, j][0] << 11
+            acc_q = normalized[i, j][1] << 11
             for k in range(j):
                 term = cmul(v[i, k], conj(lower[j, k]))
                 acc_i = sat(acc_i - term[0], 32)
                 acc_q = sat(acc_q - term[1], 32)
-            v[i, j] = csat(crnd((acc_i, acc_q), 12), 16)
+            v[i, j] = csat(crnd((acc_i, acc_q), 11), 16)
         diagonal[j] = v[j, j][0]
         recips[j] = reciprocal(diagonal[j])
         mant, lz = recips[j]
         for i in range(j + 1, ANTENNAS):
-            lower[i, j] = csat(crnd((v[i, j][0] * mant, v[i, j][1] * mant), 17 - lz), 16)
+            lower[i, j] = csat(crnd((v[i, j][0] * mant, v[i, j][1] * mant), 18 - lz), 16)
     return lower, diagonal, recips
 
 
@@ -248,7 +248,7 @@
 
 def solve(channel, lower, recips, shift_count):
     """X = G^-1 H^H at accumulator width, column by column; returns (xacc[t][r], lzmax)."""
-    load_shift = 10 + channel_shift(shift_count)
+    load_shift = 9 + channel_shift(shift_count)
     lzmax = max(lz for _, lz in recips)
     scale = [rnd(mant, lzmax - lz) for mant, lz in recips]
     xacc = [[None] * ANTENNAS for _ in range(ANTENNAS)]
@@ -262,25 +262,25 @@
                 term = cmul(lower[i, k], y[k])
                 acc_i = sat(acc_i - term[0], 32)
                 acc_q = sat(acc_q - term[1], 32)
-            y[i] = csat(crnd((acc_i, acc_q), 12), 16)
+            y[i] = csat(crnd((acc_i, acc_q), 11), 16)
         z = [csat(crnd((y[i][0] * scale[i], y[i][1] * scale[i]), 16), 16) for i in range(ANTENNAS)]
         x = [None] * ANTENNAS
         for i in reversed(range(ANTENNAS)):
-            acc_i = z[i][0] << 12
-            acc_q = z[i][1] << 12
+            acc_i = z[i][0] << 11
+            acc_q = z[i][1] << 11
             for k in range(i + 1, ANTENNAS):
                 term = cmul(conj(lower[k, i]), x[k])
                 acc_i = sat(acc_i - term[0], 32)
                 acc_q = sat(acc_q - term[1], 32)
             xacc[i][r] = (acc_i, acc_q)
-            x[i] = csat(crnd((acc_i, acc_q), 12), 16)
+            x[i] = csat(crnd((acc_i, acc_q), 11), 16)
     return xacc, lzmax
 
 
 def normalize_weights(xacc, lzmax, shift_count):
     widest = max(bits(part) for row in xacc for value in row for part in value)
     shift_min = max(0, widest - 16)
-    offset = lzmax + shift_count - channel_shift(shift_count) - 12
+    offset = lzmax + shift_count - channel_shift(shift_count) - 11
     exponent = min(max(shift_min + offset, 0), 15)
     shift = exponent - offset
     weights = [[csat(crnd(value, shift), 16) for value in row] for row in xacc]
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -2,6 +2,7 @@
 """Weight error of the fixed-point model against floating point"""
 
 import argparse
+import importlib.util
 import random
 import sys
 from pathlib import Path
@@ -37,14 +38,15 @@
     return np.linalg.norm(fixed - exact) / np.linalg.norm(exact), exponent
 
 
-def main():
-    parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--trials", type=int, default=200)
-    parser.add_argument("--seed", type=int, default=1)
-    arguments = parser.parse_args()
-    generator = random.Random(arguments.seed)
+def load_model(path):
+    spec = importlib.util.spec_from_file_location("chest_model", path)
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
 
-    cases = [
+
+def make_cases(generator):
+    return [
         ("typical, |H| about 8000, sigma2 64", lambda: random_channel(generator, 8000), 64),
         ("faded bin 24 dB down, sigma2 64", lambda: random_channel(generator, 500), 64),
         ("faded bin 38 dB down, sigma2 0", lambda: random_channel(generator, 100), 0),
@@ -53,18 +55,37 @@
         ("one transmit antenna 20 dB down", lambda: random_channel(generator, 8000, [1, 0.1, 1, 1]), 64),
     ]
 
+
+def main():
+    global model
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--trials", type=int, default=200, help="bins of each case for each seed")
+    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
+    parser.add_argument("--model", help="another model file to measure, such as an older release's")
+    arguments = parser.parse_args()
+    if arguments.model:
+        model = load_model(arguments.model)
+
+    # Run every case from a fresh generator for each seed
+    errors = {}
+    exponents = {}
+    for seed in arguments.seeds:
+        print(f"accuracy: seed {seed}, {arguments.trials} bins a case", file=sys.stderr)
+        generator = random.Random(seed)
+        for name, make, sigma2 in make_cases(generator):
+            for _ in range(arguments.trials):
+                error, exponent = relative_error(make(), sigma2)
+                errors.setdefault(name, []).append(error)
+                exponents.setdefault(name, set()).add(exponent)
+
     # Print one row per case
-    print(f"{'case':40} {'median':>9} {'p95':>9} {'max':>9}  exponents")
-    for name, make, sigma2 in cases:
-        errors = []
-        exponents = set()
-        for _ in range(arguments.trials):
-            error, exponent = relative_error(make(), sigma2)
-            errors.append(error)
-            exponents.add(exponent)
-        errors = np.array(errors)
-        print(f"{name:40} {np.median(errors):9.2e} {np.percentile(errors, 95):9.2e} {errors.max():9.2e}  "
-              f"{min(exponents)}..{max(exponents)}")
+    print(f"{model.__file__}, seeds {' '.join(map(str, arguments.seeds))}, "
+          f"{arguments.trials * len(arguments.seeds)} bins a case")
+    print(f"{'case':40} {'median':>9} {'p95':>9} {'max':>9} {'>0.5':>6}  exponents")
+    for name, values in errors.items():
+        values = np.array(values)
+        print(f"{name:40} {np.median(values):9.2e} {np.percentile(values, 95):9.2e} {values.max():9.2e} "
+              f"{100 * np.mean(values > 0.5):5.1f}%  {min(exponents[name])}..{max(exponents[name])}")
 
 
 if __name__ == "__main__":
