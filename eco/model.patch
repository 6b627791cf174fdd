diff --git a/model/combiner.py b/model/combiner.py
index 5304593..d9b9a55 100644
--- a/model/combiner.py
+++ b/model/combiner.py
@@ -3,8 +3,9 @@
 # ---------------------------------------------------------------------------
 
 from model.fixed import (
-    ESTIMATE_WIDTH, ROTATION_SHIFT, ROTATION_SUM_WIDTH, SCALE_FACTORS,
-    SCALE_SHIFT, WINDOW_WIDTH, add_saturate, check_width, narrow,
+    ESTIMATE_WIDTH, ROTATION_SHIFT, ROTATION_SUM_WIDTH, SATURATION_DEROTATED,
+    SCALE_FACTORS, SCALE_SHIFT, WINDOW_WIDTH, add_saturate, check_width,
+    narrow, narrow_flag,
 )
 
 # ---------------------------------------------------------------------------
@@ -12,15 +13,18 @@ from model.fixed import (
 # ---------------------------------------------------------------------------
 
 
-def derotate(estimate, cosine, sine):
-    """estimate * (cos - j sin), rounded to 16 bits"""
+def derotate_flag(estimate, cosine, sine):
+    """estimate * (cos - j sin), rounded to 16 bits, and whether it saturated"""
     xr, xi = estimate
     real = check_width(xr * cosine + xi * sine, ROTATION_SUM_WIDTH)
     imag = check_width(xi * cosine - xr * sine, ROTATION_SUM_WIDTH)
-    return (
-        narrow(real, ROTATION_SHIFT, ESTIMATE_WIDTH),
-        narrow(imag, ROTATION_SHIFT, ESTIMATE_WIDTH),
-    )
+    real, real_clipped = narrow_flag(real, ROTATION_SHIFT, ESTIMATE_WIDTH)
+    imag, imag_clipped = narrow_flag(imag, ROTATION_SHIFT, ESTIMATE_WIDTH)
+    return (real, imag), real_clipped or imag_clipped
+
+
+def derotate(estimate, cosine, sine):
+    return derotate_flag(estimate, cosine, sine)[0]
 
 
 def scale(total, length):
@@ -36,13 +40,15 @@ class Combiner:
     """Words of the combining pass in read order, one per call
 
     cosine and sine hold the pair of each slot. Each lane keeps one window
-    accumulator per antenna of the pair.
+    accumulator per antenna of the pair. saturation collects the DEROTATED
+    bit of the tile.
     """
 
     def __init__(self, cosine, sine):
         self.cosine = list(cosine)
         self.sine = list(sine)
         self.totals = [None, None]
+        self.saturation = 0
 
     def word(self, lanes, slot, pair_select, first, last, length):
         """Returns the four joint estimates when last, else None"""
@@ -51,7 +57,9 @@ class Combiner:
 
         totals = self.totals[pair_select]
         for i, lane in enumerate(lanes):
-            real, imag = derotate(lane, self.cosine[slot], self.sine[slot])
+            (real, imag), clipped = derotate_flag(lane, self.cosine[slot], self.sine[slot])
+            if clipped:
+                self.saturation |= SATURATION_DEROTATED
             total_real, total_imag = totals[i]
             totals[i] = (
                 add_saturate(total_real, real, WINDOW_WIDTH),
diff --git a/model/correlator.py b/model/correlator.py
index b8b81af..09582b3 100644
--- a/model/correlator.py
+++ b/model/correlator.py
@@ -4,7 +4,8 @@
 
 from model.fixed import (
     ACCUMULATOR_WIDTH, CROSS_LANE_WIDTH, LAG_SHIFT, LAG_SUM_WIDTH, LAG_WIDTH,
-    LANES, add_saturate, check_width, narrow, sum_width,
+    LANES, SATURATION_LAG, SATURATION_POWER, add_saturate, check_width,
+    narrow_flag, sum_width,
 )
 
 SLOT_PAIRS = 3
@@ -15,19 +16,29 @@ SLOTS      = 4
 # ---------------------------------------------------------------------------
 
 
-def lag_product(current, previous):
-    """current * conj(previous), rounded to 12 bits"""
+def lag_product_flag(current, previous):
+    """current * conj(previous), rounded to 12 bits, and whether it saturated"""
     ar, ai = current
     br, bi = previous
     real = check_width(ar * br + ai * bi, LAG_SUM_WIDTH)
     imag = check_width(ai * br - ar * bi, LAG_SUM_WIDTH)
-    return narrow(real, LAG_SHIFT, LAG_WIDTH), narrow(imag, LAG_SHIFT, LAG_WIDTH)
+    real, real_clipped = narrow_flag(real, LAG_SHIFT, LAG_WIDTH)
+    imag, imag_clipped = narrow_flag(imag, LAG_SHIFT, LAG_WIDTH)
+    return (real, imag), real_clipped or imag_clipped
 
 
-def lane_power(current):
+def lag_product(current, previous):
+    return lag_product_flag(current, previous)[0]
+
+
+def lane_power_flag(current):
     ar, ai = current
     total = check_width(ar * ar + ai * ai, LAG_SUM_WIDTH)
-    return narrow(total, LAG_SHIFT, LAG_WIDTH)
+    return narrow_flag(total, LAG_SHIFT, LAG_WIDTH)
+
+
+def lane_power(current):
+    return lane_power_flag(current)[0]
 
 
 def cross_lane_sum(values, width=CROSS_LANE_WIDTH):
@@ -43,6 +54,7 @@ class Correlator:
 
     A word of four estimates passes the lanes in 4 / lanes steps, estimates
     0 and 1 first at two lanes, and each step adds its own cross-lane sums.
+    saturation collects the LAG and POWER bits of the tile.
     """
 
     def __init__(self, lanes=LANES):
@@ -54,6 +66,7 @@ class Correlator:
         self.corr = [(0, 0)] * SLOT_PAIRS
         self.power = [0] * SLOTS
         self.previous = [None, None]
+        self.saturation = 0
 
     def word(self, estimates, slot, pair_select):
         """estimates: four (I, Q) of one word; pair_select 0 = antenna a, 1 = a + 8"""
@@ -63,13 +76,20 @@ class Correlator:
         self.previous[pair_select] = list(estimates)
 
     def step(self, estimates, slot, pair_select, step):
-        power_sum = cross_lane_sum((lane_power(lane) for lane in estimates), self.sum_width)
+        powers = [lane_power_flag(lane) for lane in estimates]
+        if any(clipped for _, clipped in powers):
+            self.saturation |= SATURATION_POWER
+        power_sum = cross_lane_sum((power for power, _ in powers), self.sum_width)
         self.power[slot] = add_saturate(self.power[slot], power_sum, ACCUMULATOR_WIDTH)
 
+        # A slot 0 word enters no C(s), so its lag products are never formed
         if slot == 0:
             return
         previous = self.previous[pair_select][step]
-        products = [lag_product(current, last) for current, last in zip(estimates, previous)]
+        flagged = [lag_product_flag(current, last) for current, last in zip(estimates, previous)]
+        if any(clipped for _, clipped in flagged):
+            self.saturation |= SATURATION_LAG
+        products = [product for product, _ in flagged]
         real_sum = cross_lane_sum((real for real, _ in products), self.sum_width)
         imag_sum = cross_lane_sum((imag for _, imag in products), self.sum_width)
         real, imag = self.corr[slot - 1]
diff --git a/model/fixed.py b/model/fixed.py
index eaafd47..7e066aa 100644
--- a/model/fixed.py
+++ b/model/fixed.py
@@ -45,6 +45,28 @@ def sum_width(operands, width):
 CROSS_LANE_WIDTH = sum_width(LANES, LAG_WIDTH)
 WINDOW_WIDTH     = sum_width(2 * 4, ESTIMATE_WIDTH)
 
+# ---------------------------------------------------------------------------
+# Saturation status bits
+# ---------------------------------------------------------------------------
+
+SATURATION_LAG        = 1 << 0
+SATURATION_POWER      = 1 << 1
+SATURATION_RHO        = 1 << 2
+SATURATION_COVARIANCE = 1 << 3
+SATURATION_GAIN       = 1 << 4
+SATURATION_FILTER     = 1 << 5
+SATURATION_COS_SIN    = 1 << 6
+SATURATION_DEROTATED  = 1 << 7
+SATURATION_SMOOTHED   = 1 << 8
+SATURATION_BITS       = 0x1FF
+SATURATION_NAMES      = (
+    "LAG", "POWER", "RHO", "COVARIANCE", "GAIN", "FILTER", "COS_SIN", "DEROTATED", "SMOOTHED",
+)
+
+
+def saturation_names(mask):
+    return " ".join(name for bit, name in enumerate(SATURATION_NAMES) if mask >> bit & 1) or "none"
+
 # ---------------------------------------------------------------------------
 # Two's complement
 # ---------------------------------------------------------------------------
@@ -92,8 +114,14 @@ def saturate(value, width):
     return min(max(value, low), high)
 
 
+def narrow_flag(value, shift, width):
+    """narrow() and whether the rounded value lay outside width bits"""
+    rounded = round_shift(value, shift)
+    return saturate(rounded, width), not fits(rounded, width)
+
+
 def narrow(value, shift, width):
-    return saturate(round_shift(value, shift), width)
+    return narrow_flag(value, shift, width)[0]
 
 
 def add_saturate(total, term, width):
diff --git a/model/jce.py b/model/jce.py
index 0d2c9c1..58b8fa1 100644
--- a/model/jce.py
+++ b/model/jce.py
@@ -8,9 +8,9 @@ import numpy as np
 
 from model.combiner import Combiner
 from model.correlator import Correlator
-from model.fixed import WORD_ESTIMATES
+from model.fixed import SATURATION_SMOOTHED, WORD_ESTIMATES
 from model.registers import ERROR_BEAT_COUNT, ERROR_SUBCARRIER
-from model.smoother import band_known, emission_order, smooth_band
+from model.smoother import band_known, emission_order, smooth_band_flag
 from model.stream import (
     ANTENNAS, GROUPS, KIND_ESTIMATE, KIND_SLOT, SUBCARRIERS, SYMBOLS, Beat,
     decode_input_tuser, output_tuser, pack_estimates, pack_slot_information,
@@ -30,6 +30,7 @@ class TileResult(NamedTuple):
     error:   int                # ERROR register bits raised by the tile
     windows: Optional[list]     # (first slot, length) of each window
     track:   Optional[dict]     # tracker outputs
+    saturation: Optional[int] = None    # SATURATION register bits raised by the tile
 
 
 def word_address(half, slot, symbol, group):
@@ -144,13 +145,19 @@ class Block:
 
         # Smoother and output
         flag = error != 0
+        saturation = correlator.saturation | tracked["saturation"] | combiner.saturation
         output = []
         for window in range(len(windows)):
             for pair in range(PAIRS):
                 smoothed = {}
                 for antenna in (pair, pair + 8):
                     band = bands[window, antenna]
-                    values = [smooth_band(band[:, part], settings.coefficients) for part in (0, 1)]
+                    values = []
+                    for part in (0, 1):
+                        value, clipped = smooth_band_flag(band[:, part], settings.coefficients)
+                        values.append(value)
+                        if clipped:
+                            saturation |= SATURATION_SMOOTHED
                     smoothed[antenna] = (np.stack(values, axis=1), band_known(known[window, antenna]))
 
                 for antenna, group in emission_order(pair):
@@ -168,7 +175,7 @@ class Block:
             tuser = output_tuser(KIND_SLOT, slot=slot, error=flag)
             output.append(Beat(tdata, tuser, slot == slots - 1))
 
-        return TileResult(output, half, slots, error, windows, tracked)
+        return TileResult(output, half, slots, error, windows, tracked, saturation)
 
 
 def run(tiles, settings):
diff --git a/model/registers.py b/model/registers.py
index b37277f..e1c6c5c 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -5,7 +5,7 @@
 from dataclasses import dataclass, fields
 from typing import NamedTuple
 
-from model.fixed import COEFFICIENT_WIDTH, to_signed, to_unsigned
+from model.fixed import COEFFICIENT_WIDTH, SATURATION_BITS, to_signed, to_unsigned
 from model.tracker import TrackerSettings
 
 ERROR_BEAT_COUNT = 0x1
@@ -51,7 +51,7 @@ DEFAULTS = Settings()
 FULL     = 0xFFFFFFFF
 
 REGISTERS = (
-    Register(0x00, "ID",             "RO",  0x4A434501,  FULL),
+    Register(0x00, "ID",             "RO",  0x4A434502,  FULL),
     Register(0x01, "STATUS",         "RO",  0,           0x3),
     Register(0x02, "ERROR",          "W1C", 0,           0x3),
     Register(0x03, "TILES",          "RO",  0,           FULL),
@@ -61,6 +61,7 @@ REGISTERS = (
     Register(0x07, "KALMAN_Q_STEP",  "RW",  DEFAULTS.kalman_q_step,  FULL),
     Register(0x08, "KALMAN_R",       "RW",  DEFAULTS.kalman_r,       FULL),
     Register(0x09, "KALMAN_P_STEP",  "RW",  DEFAULTS.kalman_p_step,  FULL),
+    Register(0x0A, "SATURATION",     "W1C", 0,           SATURATION_BITS),
     Register(0x0F, "COMMIT",         "WO",  0,           0),
 )
 
@@ -109,6 +110,7 @@ class RegisterFile:
         self.active = dict(self.staged)
         self.status = 0
         self.error = 0
+        self.saturation = 0
         self.tiles = 0
 
     def read(self, address):
@@ -123,12 +125,15 @@ class RegisterFile:
             return self.status & register.mask
         if register.name == "ERROR":
             return self.error
+        if register.name == "SATURATION":
+            return self.saturation
         return self.tiles
 
-    def write(self, address, data, error_set=0):
-        """One register write; error_set holds error bits set in the same cycle
+    def write(self, address, data, error_set=0, saturation_set=0):
+        """One register write; error_set and saturation_set hold the bits set
+        in the same cycle
 
-        A set in the same cycle as a clear wins, so error_set is applied last.
+        A set in the same cycle as a clear wins, so the sets are applied last.
         """
         register = BY_ADDRESS.get(address)
         if register is not None and register.access == "RW":
@@ -137,7 +142,10 @@ class RegisterFile:
             self.active = dict(self.staged)
         elif register is not None and register.name == "ERROR":
             self.error &= ~data & register.mask
+        elif register is not None and register.name == "SATURATION":
+            self.saturation &= ~data & register.mask
         self.error |= error_set & BY_NAME["ERROR"].mask
+        self.saturation |= saturation_set & BY_NAME["SATURATION"].mask
 
     def settings(self):
         """Snapshot of the active set, as a tile takes it at tile_start"""
@@ -146,5 +154,8 @@ class RegisterFile:
     def set_error(self, bits):
         self.error |= bits & BY_NAME["ERROR"].mask
 
+    def set_saturation(self, bits):
+        self.saturation |= bits & BY_NAME["SATURATION"].mask
+
     def count_tile(self):
         self.tiles = (self.tiles + 1) & FULL
diff --git a/model/selftest.py b/model/selftest.py
index 05839b9..faf42fc 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,7 +6,12 @@ import sys
 
 import numpy as np
 
-from model import combiner, correlator, fixed, smoother, stream
+from model import combiner, correlator, fixed, smoother, stream, tracker
+from model.fixed import (
+    SATURATION_COS_SIN, SATURATION_COVARIANCE, SATURATION_DEROTATED,
+    SATURATION_FILTER, SATURATION_GAIN, SATURATION_LAG, SATURATION_POWER,
+    SATURATION_RHO, SATURATION_SMOOTHED,
+)
 from model.jce import Block, run
 from model.registers import BY_NAME, RegisterFile, Settings
 from model.stream import ANTENNAS, GROUPS, SUBCARRIERS, tile_beats
@@ -152,6 +157,124 @@ def test_saturation():
         expected = reference_smoother(band, coefficients)
         check(f"smoother saturation {coefficients}", np.array_equal(model, expected))
 
+# ---------------------------------------------------------------------------
+# Saturation status bits
+# ---------------------------------------------------------------------------
+
+
+def turn(degrees):
+    return tracker.wrap32(round(degrees / 360.0 * 2 ** 32))
+
+
+def test_saturation_bits():
+    # Correlator lanes: 2 x 32764^2 rounds to 2048, 2 x 32763^2 to 2047
+    check("power saturates at 2047.5 2^20", correlator.lane_power_flag((32764, 32764)) == (2047, True))
+    check("power below 2047.5 2^20", correlator.lane_power_flag((32763, 32763)) == (2047, False))
+    check("lag product saturates in re", correlator.lag_product_flag((32764, 32764), (32764, 32764))[1])
+    check("lag product below the bound", not correlator.lag_product_flag((32763, 32763), (32763, 32763))[1])
+    check("lag product saturates in im", correlator.lag_product_flag((-32768, 32767), (32767, 32767)) == ((0, 2047), True))
+    check("lag product of -2048 does not saturate",
+          correlator.lag_product_flag((32767, -32768), (32767, 32767)) == ((0, -2048), False))
+
+    unit = correlator.Correlator()
+    extreme = [(32767, 32767)] * 4
+    unit.word(extreme, 0, 0)
+    unit.word(extreme, 0, 0)
+    check("slot 0 words set POWER and never LAG", unit.saturation == SATURATION_POWER)
+    unit.word(extreme, 1, 0)
+    check("a slot 1 lag product sets LAG", unit.saturation == SATURATION_LAG | SATURATION_POWER)
+    unit.start()
+    unit.word([(9000, -4000)] * 4, 0, 1)
+    unit.word([(-7000, 3000)] * 4, 1, 1)
+    check("moderate estimates set no correlator bit", unit.saturation == 0)
+
+    # rho: 2^16 - 1/2 rounds up to 2^16, 2^16 - 1 stays
+    check("rho saturates by the rounding increment", tracker.divide_flag(128 * 1024 - 1, 1024, 9) == (0xFFFF, True))
+    check("rho of exactly 0xFFFF does not saturate", tracker.divide_flag(128 * 1024 - 2, 1024, 9) == (0xFFFF, False))
+    check("rho saturates on a zero denominator", tracker.divide_flag(0, 0, 9)[1] and tracker.divide_flag(5, 0, 9)[1])
+    check("rho saturates above twice the denominator", tracker.divide_flag(10 ** 6, 100, 9)[1])
+
+    settings = Settings()
+    silent = [(0, 0)] * 3
+    check("all-zero tile of 2 slots sets RHO", tracker.track(silent, [0] * 4, 2, settings)["saturation"] & SATURATION_RHO)
+    check("all-zero tile of 1 slot sets no bit", tracker.track(silent, [0] * 4, 1, settings)["saturation"] == 0)
+    corr = [(700000, 400000), (350000, 200000), (350000, 200000)]
+    power = [800000, 800000, 0, 0]
+    check("unused slot pair sets no RHO", not tracker.track(corr, power, 3, settings)["saturation"] & SATURATION_RHO)
+    check("slot pair 3 with D = 0 sets RHO", tracker.track(corr, power, 4, settings)["saturation"] & SATURATION_RHO)
+    check("moderate correlations set no tracker bit", tracker.track(corr, power, 3, settings)["saturation"] == 0)
+
+    # Gain recursion
+    def gain_bits(**changes):
+        return tracker.kalman_gains_flag(Settings(**changes))[1]
+
+    check("reset settings set no gain bit", gain_bits() == 0)
+    check("KALMAN_Q_PHASE = 2^32 - 1 sets COVARIANCE", gain_bits(kalman_q_phase=0xFFFFFFFF) == SATURATION_COVARIANCE)
+    check("a' + R above 2^32 - 1 sets COVARIANCE", gain_bits(kalman_r=0xFFFFFFFF) == SATURATION_COVARIANCE)
+    check("c + KALMAN_Q_STEP above 2^32 - 1 sets COVARIANCE",
+          gain_bits(kalman_q_step=0xFFFFFFF0, kalman_p_step=0x20) & SATURATION_COVARIANCE)
+    check("a' + R = 0 sets GAIN alone", gain_bits(kalman_r=0, kalman_q_phase=0, kalman_p_step=0) == SATURATION_GAIN)
+    reduced, clamped = tracker.reduce_covariance(100, 100, 100, 0xFFFF, 0)
+    check("a clamped difference is flagged", clamped and reduced == (0, 0, 100), str(reduced))
+    check("a difference of exactly 0 is not flagged", tracker.reduce_covariance(100, 100, 100, 32768, 32768) == ((0, 0, 0), False))
+
+    # Filter update: gain 0xFFFF on an innovation above a quarter turn
+    open_gain = Settings(kalman_r=0, kalman_q_phase=0, kalman_p_step=0)
+    power = [1 << 20] * 4
+
+    def filter_bits(degrees):
+        angle = np.radians(degrees)
+        corr = [(int(900000 * np.cos(angle)), int(900000 * np.sin(angle)))] * 3
+        return tracker.track(corr, power, 2, open_gain)["saturation"]
+
+    check("innovation of 108 degrees at gain 0xFFFF sets FILTER", filter_bits(108) == SATURATION_GAIN | SATURATION_FILTER,
+          fixed.saturation_names(filter_bits(108)))
+    check("innovation of 30 degrees at gain 0xFFFF leaves FILTER", filter_bits(30) == SATURATION_GAIN,
+          fixed.saturation_names(filter_bits(30)))
+
+    # cos and sin: +1 saturates, -1 is the end value of Q1.11
+    check("cos of phase 0 saturates", tracker.rotate_flag(0) == (2047, 0, True))
+    check("cos within 1.2 degrees saturates", tracker.rotate_flag(turn(1.2))[2])
+    check("cos at 1.3 degrees does not", not tracker.rotate_flag(turn(1.3))[2])
+    check("sin of 90 degrees saturates", tracker.rotate_flag(turn(90))[2])
+    check("cos of 180 and sin of -90 degrees do not",
+          tracker.rotate_flag(turn(180)) == (-2048, 0, False) and tracker.rotate_flag(turn(-90)) == (0, -2048, False))
+    check("slot 0 sets no COS_SIN", tracker.track(corr, [800000] * 4, 1, settings)["saturation"] == 0)
+    closed = tracker.track(corr, [800000] * 4, 2, Settings(threshold=0xFFFF))
+    check("window start at slot 1 sets COS_SIN", closed["saturation"] == SATURATION_COS_SIN and closed["window_start"][1])
+
+    # Combiner and smoother
+    check("derotation by cos 2047, sin 1 stays in range", combiner.derotate_flag((32767, 32767), 2047, 1)[1] is False)
+    check("derotation by cos 2047, sin 2 saturates", combiner.derotate_flag((32767, 32767), 2047, 2)[1] is True)
+    check("derotation to -32767 by cos -2048", combiner.derotate_flag((32767, 32767), -2048, 0) == ((-32767, -32767), False))
+    check("derotation of -32768 by cos -2048 saturates", combiner.derotate_flag((-32768, -32768), -2048, 0)[1])
+    window = combiner.Combiner([2047, 1448], [0, 1448])
+    window.word([(32767, 32767)] * 4, 0, 0, True, False, 2)
+    check("derotation by slot 0 sets no bit", window.saturation == 0)
+    window.word([(32767, 32767)] * 4, 1, 0, False, True, 2)
+    check("derotation by slot 1 sets DEROTATED", window.saturation == SATURATION_DEROTATED)
+
+    taps = (511, 0, 1)
+    check("smoothed 32767.875 saturates", smoother.smooth_band_flag(np.full(48, 32704), taps)[1])
+    check("smoothed 32766.9 does not", not smoother.smooth_band_flag(np.full(48, 32703), taps)[1])
+    check("smoothed -32767.9 rounds to -32768 without saturating", not smoother.smooth_band_flag(np.full(48, -32704), taps)[1])
+    check("smoothed -32768.9 saturates", smoother.smooth_band_flag(np.full(48, -32705), taps)[1])
+    check("reset taps never saturate", not smoother.smooth_band_flag(np.full(48, -32768), (205, 102, 51))[1])
+
+    # Whole tiles: the mask joins the units' bits
+    rng = np.random.default_rng(13)
+    channel = rng.uniform(4000, 12000, (ANTENNAS, SUBCARRIERS)) * np.exp(1j * rng.uniform(-np.pi, np.pi, (ANTENNAS, SUBCARRIERS)))
+    values = channel_tile(channel, 0.2 * np.arange(2))
+    quiet = run([tile_beats(values)], [settings])[0]
+    check("ramp of 2 slots sets no bit", quiet.saturation == 0, fixed.saturation_names(quiet.saturation))
+    values[3, 0, 1, 7] = (32767, 32767)
+    loud = run([tile_beats(values)], [Settings(c0=511, c1=511, c2=511)])[0]
+    check("extreme estimate and gain above one set POWER and SMOOTHED",
+          loud.saturation == SATURATION_POWER | SATURATION_SMOOTHED, fixed.saturation_names(loud.saturation))
+    flat = run([tile_beats(channel_tile(channel, [0, 0, 0]))], [settings])[0]
+    check("tile without rotation sets COS_SIN", flat.saturation == SATURATION_COS_SIN, fixed.saturation_names(flat.saturation))
+
+
 # ---------------------------------------------------------------------------
 # Smoother on a constant band
 # ---------------------------------------------------------------------------
@@ -356,7 +479,7 @@ def test_stream_and_registers():
     check("slot information round trip", stream.unpack_slot_information(word) == information and word >> 81 == 0)
 
     registers = RegisterFile()
-    check("ID", registers.read(0x00) == 0x4A434501)
+    check("ID", registers.read(0x00) == 0x4A434502)
     check("SMOOTHER reset value", registers.read(0x05) == 0x033198CD and registers.settings().coefficients == (205, 102, 51))
     registers.write(0x04, 0x12345678)
     registers.write(0x05, (0x3FF << 20) | (1 << 10) | 0x200)
@@ -370,13 +493,26 @@ def test_stream_and_registers():
     check("ERROR set wins over a same-cycle clear", registers.read(0x02) == 0x3)
     registers.write(0x02, 0x3)
     check("ERROR write one to clear", registers.read(0x02) == 0)
-    check("unmapped and write-only read 0", registers.read(0x0A) == 0 and registers.read(0x0F) == 0 and registers.read(0xFF) == 0)
+    check("unmapped and write-only read 0", registers.read(0x0B) == 0 and registers.read(0x0F) == 0 and registers.read(0xFF) == 0)
+
+    check("SATURATION resets to 0", registers.read(0x0A) == 0)
+    registers.set_saturation(0xFFFFFFFF)
+    check("SATURATION holds bits 8:0 only", registers.read(0x0A) == 0x1FF)
+    registers.write(0x0A, 0xFFFFFE05)
+    check("SATURATION write one to clear", registers.read(0x0A) == 0x1FA)
+    registers.write(0x0A, 0x1FA, saturation_set=0x008)
+    check("SATURATION set wins over a same-cycle clear", registers.read(0x0A) == 0x008)
+    registers.write(0x02, 0x3)
+    check("ERROR clear leaves SATURATION", registers.read(0x0A) == 0x008)
+    registers.reset()
+    check("reset clears SATURATION", registers.read(0x0A) == 0)
     check("Kalman reset values from the tracker", registers.read(BY_NAME["KALMAN_R"].address) == Settings().kalman_r)
 
 
 def main():
     test_rounding()
     test_saturation()
+    test_saturation_bits()
     test_smoother()
     test_joint()
     test_memory()
diff --git a/model/smoother.py b/model/smoother.py
index 2520aef..b08629e 100644
--- a/model/smoother.py
+++ b/model/smoother.py
@@ -6,7 +6,7 @@ import numpy as np
 
 from model.fixed import (
     ESTIMATE_WIDTH, FILTER_SHIFT, FILTER_SUM_WIDTH, PREADD_WIDTH,
-    PRODUCT_WIDTH, check_width, narrow,
+    PRODUCT_WIDTH, check_width, narrow_flag,
 )
 from model.stream import GROUPS, SUBCARRIERS
 
@@ -24,8 +24,11 @@ def _neighbour(offset):
 NEIGHBOURS = {offset: _neighbour(offset) for offset in (-2, -1, 1, 2)}
 
 
-def smooth_band(band, coefficients):
-    """One band of one antenna and window, 48 values of one component"""
+def smooth_band_flag(band, coefficients):
+    """One band of one antenna and window, 48 values of one component
+
+    Returns the smoothed values and whether any of them saturated.
+    """
     c0, c1, c2 = coefficients
     x = np.asarray(band, dtype=np.int64)
 
@@ -37,7 +40,11 @@ def smooth_band(band, coefficients):
         + check_width(c1 * inner, PRODUCT_WIDTH)
         + check_width(c2 * outer, PRODUCT_WIDTH)
     )
-    return narrow(check_width(total, FILTER_SUM_WIDTH), FILTER_SHIFT, ESTIMATE_WIDTH)
+    return narrow_flag(check_width(total, FILTER_SUM_WIDTH), FILTER_SHIFT, ESTIMATE_WIDTH)
+
+
+def smooth_band(band, coefficients):
+    return smooth_band_flag(band, coefficients)[0]
 
 
 def band_known(known):
diff --git a/model/tracker.py b/model/tracker.py
index 9ee68a1..a26dcac 100644
--- a/model/tracker.py
+++ b/model/tracker.py
@@ -4,6 +4,11 @@
 
 from dataclasses import dataclass
 
+from model.fixed import (
+    SATURATION_COS_SIN, SATURATION_COVARIANCE, SATURATION_FILTER,
+    SATURATION_GAIN, SATURATION_RHO,
+)
+
 # ---------------------------------------------------------------------------
 # Formats and constants
 # ---------------------------------------------------------------------------
@@ -82,18 +87,22 @@ def scale(value, factor):
     return round_shift(value * factor, 15)
 
 
-def divide(numerator, denominator, shift):
+def divide_flag(numerator, denominator, shift):
     """numerator * 2^shift / denominator rounded, saturated to 16 bits
 
     The divider forms floor(2 numerator 2^shift / denominator) on 17 bits,
     saturating, then rounds by one increment. A zero denominator saturates.
+    The flag is set when the quotient saturated, either way.
     """
     dividend = numerator << (shift + 1)
     if dividend >> 17 >= denominator:
-        twice = (1 << 17) - 1
-    else:
-        twice = dividend // denominator
-    return min((twice + 1) >> 1, QUOTIENT_MAX)
+        return QUOTIENT_MAX, True
+    rounded = ((dividend // denominator) + 1) >> 1
+    return min(rounded, QUOTIENT_MAX), rounded > QUOTIENT_MAX
+
+
+def divide(numerator, denominator, shift):
+    return divide_flag(numerator, denominator, shift)[0]
 
 
 # ---------------------------------------------------------------------------
@@ -124,8 +133,8 @@ def vector(real, imag):
     return x, wrap32(z)
 
 
-def rotate(phase):
-    """cos and sin of a binary angle, signed Q1.11"""
+def rotate_flag(phase):
+    """cos and sin of a binary angle, signed Q1.11, and whether either saturated"""
     x = ROTATION_START
     y = 0
     z = wrap32(phase)
@@ -139,8 +148,15 @@ def rotate(phase):
         else:
             x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
 
-    cosine = saturate(round_shift(x, SINE_SHIFT), 12)
-    sine = saturate(round_shift(y, SINE_SHIFT), 12)
+    cosine = round_shift(x, SINE_SHIFT)
+    sine = round_shift(y, SINE_SHIFT)
+    clipped = saturate(cosine, 12) != cosine or saturate(sine, 12) != sine
+    return saturate(cosine, 12), saturate(sine, 12), clipped
+
+
+def rotate(phase):
+    """cos and sin of a binary angle, signed Q1.11"""
+    cosine, sine, _ = rotate_flag(phase)
     return cosine, sine
 
 
@@ -149,11 +165,23 @@ def rotate(phase):
 # ---------------------------------------------------------------------------
 
 
-def kalman_gains(settings):
+def reduce_covariance(a_predicted, b_predicted, c_predicted, gain_phase, gain_step):
+    """Covariance after an update, each difference clamped at 0, and whether one was"""
+    differences = (
+        a_predicted - scale(a_predicted, gain_phase),
+        b_predicted - scale(b_predicted, gain_phase),
+        c_predicted - scale(b_predicted, gain_step),
+    )
+    return tuple(max(difference, 0) for difference in differences), min(differences) < 0
+
+
+def kalman_gains_flag(settings):
     """Gains (phase, step) for the first, second and third update of a window
 
     Covariance [[a, b], [b, c]] is unsigned UQ16.16 in the unit of the
     noise registers, saturating. A window starts from a = b = 0, c = p_step.
+    Every tile runs all three updates, so their COVARIANCE and GAIN bits
+    count whatever the tile's windows are.
     """
     q_phase = settings.kalman_q_phase & VARIANCE_MAX
     q_step = settings.kalman_q_step & VARIANCE_MAX
@@ -162,22 +190,30 @@ def kalman_gains(settings):
     b = 0
     c = settings.kalman_p_step & VARIANCE_MAX
     gains = []
+    saturation = 0
 
     for _ in range(UPDATES):
-        a_predicted = min(a + 2 * b + c + q_phase, VARIANCE_MAX)
-        b_predicted = min(b + c, VARIANCE_MAX)
-        c_predicted = min(c + q_step, VARIANCE_MAX)
+        sums = (a + 2 * b + c + q_phase, b + c, c + q_step)
+        a_predicted, b_predicted, c_predicted = (min(total, VARIANCE_MAX) for total in sums)
         innovation_variance = min(a_predicted + noise, VARIANCE_MAX)
+        if max(sums) > VARIANCE_MAX or a_predicted + noise > VARIANCE_MAX:
+            saturation |= SATURATION_COVARIANCE
 
-        gain_phase = divide(a_predicted, innovation_variance, 15)
-        gain_step = divide(b_predicted, innovation_variance, 15)
+        gain_phase, phase_clipped = divide_flag(a_predicted, innovation_variance, 15)
+        gain_step, step_clipped = divide_flag(b_predicted, innovation_variance, 15)
         gains.append((gain_phase, gain_step))
+        if phase_clipped or step_clipped:
+            saturation |= SATURATION_GAIN
+
+        (a, b, c), clamped = reduce_covariance(a_predicted, b_predicted, c_predicted, gain_phase, gain_step)
+        if clamped:
+            saturation |= SATURATION_COVARIANCE
 
-        a = max(a_predicted - scale(a_predicted, gain_phase), 0)
-        b = max(b_predicted - scale(b_predicted, gain_phase), 0)
-        c = max(c_predicted - scale(b_predicted, gain_step), 0)
+    return gains, saturation
 
-    return gains
+
+def kalman_gains(settings):
+    return kalman_gains_flag(settings)[0]
 
 
 # ---------------------------------------------------------------------------
@@ -193,10 +229,11 @@ def track(corr, power, slots, settings):
     """Windows, filtered phase, phase step, rho and cos/sin of one tile
 
     corr: 3 (re, im) 40-bit sums of slot pairs 1..3, power: 4 40-bit sums,
-    slots: 1..4. Lists in the result have one entry per slot.
+    slots: 1..4. Lists in the result have one entry per slot, and
+    "saturation" holds the tracker's bits of the SATURATION register.
     """
     assert 1 <= slots <= 4
-    gains = kalman_gains(settings)
+    gains, saturation = kalman_gains_flag(settings)
     narrowed = [narrow_power(value) for value in power]
 
     window_start = [True]
@@ -216,7 +253,9 @@ def track(corr, power, slots, settings):
 
         double_magnitude = scale(scaled, GAIN_INVERSE)
         denominator = narrowed[slot - 1] + narrowed[slot]
-        slot_rho = divide(double_magnitude, denominator, RHO_SHIFT)
+        slot_rho, rho_clipped = divide_flag(double_magnitude, denominator, RHO_SHIFT)
+        if rho_clipped:
+            saturation |= SATURATION_RHO
         opens = slot_rho < (settings.threshold & 0xFFFF)
 
         if opens:
@@ -230,8 +269,10 @@ def track(corr, power, slots, settings):
             measured = wrap32(measured + angle)
             predicted = wrap32(current_phase + current_step)
             innovation = wrap32(measured - predicted)
-            correction_phase = saturate(scale(innovation, gain_phase), 32)
-            correction_step = saturate(scale(innovation, gain_step), 32)
+            corrections = (scale(innovation, gain_phase), scale(innovation, gain_step))
+            correction_phase, correction_step = (saturate(value, 32) for value in corrections)
+            if (correction_phase, correction_step) != corrections:
+                saturation |= SATURATION_FILTER
             current_phase = wrap32(predicted + correction_phase)
             current_step = wrap32(current_step + correction_step)
 
@@ -240,7 +281,10 @@ def track(corr, power, slots, settings):
         step.append(current_step)
         rho.append(slot_rho)
 
-    pairs = [rotate(value) for value in phase]
+    # Slot 0 takes the constant pair (2047, 0), which no rotation narrows
+    pairs = [rotate_flag(value) for value in phase]
+    if any(clipped for _, _, clipped in pairs[1:]):
+        saturation |= SATURATION_COS_SIN
     return {
         "window_start": window_start,
         "phase":        phase,
@@ -248,4 +292,5 @@ def track(corr, power, slots, settings):
         "rho":          rho,
         "cos":          [pair[0] for pair in pairs],
         "sin":          [pair[1] for pair in pairs],
+        "saturation":   saturation,
     }
