--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,10 +11,10 @@
 
 import numpy as np
 
-from che_model import (CONTINUAL, LARGEST_LEVEL, PILOT_VALUES, STATUS_MASK, W_SEQUENCE, CheModel,
-                       Config, Sample, constellation_of, decide, gap_energy, grid_sums,
-                       idle_cycles, p2_interpolate, p2_window, pair_cycles, pilot_map, predict,
-                       rnd, symbol_kind, update_data)
+from che_model import (CONTINUAL, LARGEST_LEVEL, PILOT_VALUES, RESERVED_BITS, STATUS_MASK,
+                       W_SEQUENCE, WRITE_CYCLE, CheModel, Config, Sample, constellation_of, decide,
+                       erasure_distance, gap_energy, grid_sums, idle_cycles, p2_interpolate,
+                       p2_window, pair_cycles, pilot_map, predict, rnd, symbol_kind, update_data)
 from channel import BPSK, ChannelSettings, FrameFormat, Stream
 
 TAPS = 1
@@ -301,6 +301,72 @@
         return p2_interpolate(filled, k, kmax)
 
 
+class Erasures(CheModel):
+    """Records the skipped carriers of every symbol with their distances."""
+
+    def erased_carriers(self, symbol, pilots, count, soft, final):
+        skipped = super().erased_carriers(symbol, pilots, count, soft, final)
+        self.__dict__.setdefault("erased", {})[symbol.sequence] = {
+            k: erasure_distance(soft[k], final[k]) for k in skipped}
+        return skipped
+
+
+class SkippedForward(Erasures):
+    """A memory bypass that forwards the word of a skipped write to a read of
+    its carrier in the cycle of that write, as if the write were made."""
+
+    def data_write(self, y0, y1, pilots, count, words, final, config, constellation,
+                   skipped=()):
+        if skipped:
+            whole = super().data_write(y0, y1, pilots, count, words, final, config,
+                                       constellation)
+            self.__dict__["unwritten"] = {k: whole[k] for k in skipped}
+        return super().data_write(y0, y1, pilots, count, words, final, config, constellation,
+                                  skipped)
+
+    def post_writes(self, symbol, written):
+        super().post_writes(symbol, written)
+        for k, words in self.__dict__.pop("unwritten", {}).items():
+            self.__dict__.setdefault("ghosts", {})[k] = (symbol.cycles[k] + WRITE_CYCLE, words)
+
+    def read_words(self, k, cycle):
+        write_cycle, words = self.__dict__.get("ghosts", {}).get(k, (None, None))
+        if cycle == write_cycle:
+            self.__dict__.setdefault("met", []).append(k)
+            return words
+        return super().read_words(k, cycle)
+
+
+class LastFlagLost(Erasures):
+    """Writes the last carrier of a cut symbol whatever its distance, as a
+    flag lost once the burst's clock gate closed would."""
+
+    def erased_carriers(self, symbol, pilots, count, soft, final):
+        return super().erased_carriers(symbol, pilots, count, soft, final) - {count - 1}
+
+
+def played(model, bursts, variant=Erasures, threshold=None):
+    """Cells of bursts played on a copy of model, by symbol and carrier, and
+    the copy. threshold replaces the active one."""
+    trial = copy.deepcopy(model)
+    trial.__class__ = variant
+    if threshold is not None:
+        trial.active = dataclasses.replace(trial.active, reserved=threshold)
+    cells = {}
+    for samples in bursts:
+        for cell in trial.run_cycles(samples):
+            cells[cell.sequence, cell.index] = cell
+    return cells, trial
+
+
+def faded(symbol, k, factor):
+    """The symbol with carrier k of both branches scaled by factor."""
+    samples = [list(symbol.y0), list(symbol.y1)]
+    for branch in samples:
+        branch[k] = tuple(round(factor * part) for part in branch[k])
+    return dataclasses.replace(symbol, y0=samples[0], y1=samples[1])
+
+
 def replay(model, bursts, variant=None, received=None):
     """Cells of bursts played on a copy of model, by symbol and carrier.
 
@@ -340,7 +406,7 @@
 class Run:
     def __init__(self, name, fmt=None, seed=None, settings=CHANNEL):
         self.name = name
-        self.model = CheModel(TAPS)
+        self.model = CheModel(TAPS, erasure=True)
         self.stream = None if fmt is None else Stream(fmt, settings, seed)
         self.stim = []
         self.cells = []
@@ -602,6 +668,40 @@
     run.capture()
     run.until(fmt.p2_count + 2)
     run.capture()
+
+    # a core reset alone in mid-burst clears the threshold with the rest of
+    # the active configuration
+    old = 2
+    run.update(config_for(fmt, reserved=old))
+    run.until(fmt.p2_count)
+    run.send()
+    held = run.capture()
+    run.send(reset_pair=400)
+    cleared = run.capture()
+    read = [(capture.expected & RESERVED_BITS) >> 32 for capture in (held, cleared)]
+    if read != [old, 0] or ~cleared.mask & RESERVED_BITS:
+        raise ValueError("core_reset: the capture after the reset does not read threshold 0")
+
+    # enabled again with threshold 0, a carrier beyond the old one is written
+    start_at_last_p2(run, fmt, config_for(fmt))
+    run.until(fmt.p2_count)
+    symbols = [run.stream.next_symbol() for _ in range(2)]
+    bursts = [symbol_pairs(symbol) + idle_cycles(GAP) for symbol in symbols]
+    expected, _ = played(run.model, bursts)
+    other, trial = played(run.model, bursts, threshold=old)
+    erased = getattr(trial, "erased", {}).get(run.model.symbols_started + 1, {})
+    changed = [k for sequence, k in changed_cells(expected, other)
+               if sequence == run.model.symbols_started + 2]
+    if run.model.active.reserved or not erased or not changed:
+        raise ValueError(f"core_reset: no carrier beyond threshold {old} written after the reset")
+    k = min(erased)
+    print(f"core_reset: threshold {old} reads 0 after a reset at carrier 400 of symbol "
+          f"{symbols[0].l + 1}, then carrier {k} of symbol {symbols[0].l} at {erased[k]}/8 "
+          f"is written, {len(changed)} cells of symbol {symbols[1].l} differ from threshold "
+          f"{old}")
+    for symbol in symbols:
+        run.send(symbol=symbol)
+    run.capture()
     return run
 
 
@@ -668,6 +768,32 @@
     run.ring("Z 85 30", 16)
     run.model.receive(sixth.word())
     disabled_then_relock()
+
+    # a ring reset alone in mid-burst leaves the active threshold. The carriers
+    # checked come 16 pairs after the insert, past the end of the reset, and
+    # the reload of the same word applies only at the next start.
+    run.until(fmt.p2_count)
+    threshold = run.model.active.reserved
+    symbols = [run.stream.next_symbol() for _ in range(2)]
+    at, clear = 300, 316
+    inserts = {2 * at: [f"q 3 {hex52(second.word())}"]}
+    bursts = [symbol_pairs(symbol) + idle_cycles(GAP) for symbol in symbols]
+    expected, trial = played(run.model, bursts)
+    other, _ = played(run.model, bursts, threshold=0)
+    erased = getattr(trial, "erased", {}).get(run.model.symbols_started + 1, {})
+    erased = {k: d for k, d in erased.items() if k >= clear}
+    changed = [k for sequence, k in changed_cells(expected, other)
+               if sequence == run.model.symbols_started + 2 and k > clear]
+    if not threshold or not erased or not changed:
+        raise ValueError(f"ring_reset: no carrier skipped after the reset at threshold {threshold}")
+    k = min(erased)
+    print(f"ring_reset: reset at carrier {at} of symbol {symbols[0].l}, carrier {k} at "
+          f"{erased[k]}/8 still skipped at threshold {threshold}, {len(changed)} cells of "
+          f"symbol {symbols[1].l} beyond carrier {clear} differ from threshold 0")
+    run.send(symbol=symbols[0], inserts=inserts, received=[second.word()])
+    run.ring_cycles += 70
+    run.send(symbol=symbols[1])
+    run.capture()
     return run
 
 
@@ -723,11 +849,131 @@
     run.capture()
     for fmt in (first, second, third):
         start_at_last_p2(run, fmt, config_for(fmt))
+        if fmt == first:
+            # erasure threshold on a distance boundary, lowered in mid-burst
+            run.until(fmt.p2_count)
+            threshold, met = boundary_threshold(run)
+            run.update(config_for(fmt, reserved=threshold))
+            lower = config_for(fmt, reserved=threshold - 1)
+            if max(met) < 400:
+                raise ValueError("size_change: no carrier after the mid-burst update")
+            print(f"size_change: update to threshold {threshold - 1} at carrier 100, "
+                  f"carrier {max(met)} still written")
+            run.send(inserts={200: [f"u {hex52(lower.word())}"]}, received=[lower.word()])
+            run.ring_cycles += 66
+        if fmt == second:
+            # a cell two to three grid units beyond the top level
+            run.until(fmt.p2_count)
+            run.update(config_for(fmt, reserved=15))
+            run.send(symbol=beyond_outer_level(run, 15))
         run.until(0)
         run.capture()
     return run
 
 
+def boundary_threshold(run):
+    """A threshold that one data carrier of the next symbol meets exactly and
+    another exceeds by one step, each seen in the cells of the symbol after.
+    Also returns the carriers that meet it and would be skipped at one less."""
+
+    def trial(threshold):
+        model, stream = copy.deepcopy(run.model), copy.deepcopy(run.stream)
+        model.receive(dataclasses.replace(model.received or model.active,
+                                          reserved=threshold).word())
+        cells = []
+        for _ in range(2):
+            cells.append({cell.index: cell for cell in
+                          model.run_cycles(symbol_pairs(stream.next_symbol())
+                                           + idle_cycles(GAP))})
+        return cells
+
+    first, _ = trial(0)
+    config = run.model.received or run.model.active
+    largest = LARGEST_LEVEL[constellation_of(config.constellation)]
+    distance = {}
+    for index, cell in first.items():
+        point = decide((cell.re, cell.im), largest)
+        distance[index] = abs(cell.re - 64 * point[0]) + abs(cell.im - 64 * point[1])
+    for threshold in range(2, 15):
+        met = [k for k, d in distance.items() if d == 8 * threshold + 7]
+        over = [k for k, d in distance.items() if d == 8 * threshold + 8]
+        if not met or not over:
+            continue
+        _, seen = trial(threshold)
+        _, lower = trial(threshold - 1)
+        _, higher = trial(threshold + 1)
+        met = [k for k in met if k in seen and lower[k] != seen[k]]
+        over = [k for k in over if k in seen and higher[k] != seen[k]]
+        if met and over:
+            print(f"{run.name}: threshold {threshold}, carrier {met[0]} at "
+                  f"{8 * threshold + 7}/64 written, carrier {over[0]} at "
+                  f"{8 * threshold + 8}/64 skipped")
+            return threshold, [k for k, d in distance.items()
+                               if d >> 3 == threshold and k in seen and lower[k] != seen[k]]
+    raise ValueError(f"{run.name}: no carrier pair on a threshold boundary")
+
+
+def beyond_outer_level(run, threshold):
+    """The next symbol with two data carriers scaled so that one axis of each
+    cell lies two to three grid units above the top level, the real axis of
+    one and the imaginary axis of the other. That axis counts as two whole
+    grid units, which alone makes the carrier skipped."""
+    symbol = run.stream.next_symbol()
+    config = run.model.received or run.model.active
+    largest = LARGEST_LEVEL[constellation_of(config.constellation)]
+
+    def trial(candidate, value):
+        model, stream = copy.deepcopy(run.model), copy.deepcopy(run.stream)
+        model.receive(dataclasses.replace(config, reserved=value).word())
+        cells = []
+        for burst in (candidate, stream.next_symbol()):
+            cells.append({cell.index: cell for cell in
+                          model.run_cycles(symbol_pairs(burst) + idle_cycles(GAP))})
+        return cells
+
+    def scaled(base, k, factor):
+        samples = [list(base.y0), list(base.y1)]
+        for branch in samples:
+            branch[k] = tuple(min(max(round(factor * part), -512), 511) for part in branch[k])
+        return dataclasses.replace(base, y0=samples[0], y1=samples[1])
+
+    def beyond(cell, axis):
+        parts = (cell.re, cell.im)
+        if not 128 <= parts[axis] - 64 * largest < 192:
+            return False
+        point = decide(parts, largest)
+        other = abs(parts[1 - axis] - 64 * point[1 - axis])
+        # measured to a level above the top one, the carrier would be written
+        folded = 256 - (parts[axis] - 64 * largest)
+        return (folded + other) >> 3 <= threshold < (128 + other) >> 3
+
+    chosen = []
+    for axis in (0, 1):
+        plain, _ = trial(symbol, 0)
+        for k, cell in sorted(plain.items()):
+            part = (cell.re, cell.im)[axis]
+            if decide((cell.re, cell.im), largest)[axis] != largest or part <= 0:
+                continue
+            if any(abs(k - j) <= 2 * TAPS + 1 for j, _ in chosen):
+                continue
+            candidate = scaled(symbol, k, 608 / part)
+            written, after_written = trial(candidate, 0)
+            _, after_skipped = trial(candidate, threshold)
+            placed = chosen + [(k, axis)]
+            if all(j in written and beyond(written[j], a) and j in after_written
+                   and after_written[j] != after_skipped[j] for j, a in placed):
+                symbol, chosen = candidate, placed
+                break
+        else:
+            raise ValueError(f"{run.name}: no carrier can be placed beyond the top level")
+    for k, axis in chosen:
+        cell = written[k]
+        name = ("real", "imaginary")[axis]
+        print(f"{run.name}: carrier {k} at ({cell.re}, {cell.im}), {name} part beyond the "
+              f"top level, skipped at threshold {threshold}")
+    return symbol
+
+
 def run_config_update():
     fmt = FrameFormat(fft_size=0, pilot_pattern=3, l_data=2, closing=1, constellation=QPSK)
     base = config_for(fmt)
@@ -923,9 +1169,43 @@
     cut_p2_symbols(run, fmt, [(2, 100, "valid_low_after_branch0"), (4, 427, None),
                               (7, 30, None), (9, 20, None), (11, 845, None),
                               (13, 850, "short"), (15, 600, "skip")])
+
+    # a data symbol that ends on a skipped carrier, whose flag reaches the
+    # gain stage after the last sample
+    run.update(config_for(fmt, reserved=8))
+    run.until(fmt.p2_count)
+    cut_on_skipped(run, 500)
+    run.send()
+    run.capture()
     return run
 
 
+def cut_on_skipped(run, first):
+    """Sends the next data symbol ended by a stream error after its first data
+    carrier from first on, faded so that its write is skipped, and then the
+    symbol after."""
+    symbol, following = run.stream.next_symbol(), run.stream.next_symbol()
+    threshold = run.model.active.reserved
+    sequence = run.model.symbols_started + 1
+    if symbol.kind != "data":
+        raise ValueError(f"{run.name}: symbol {symbol.l} to cut is not a data symbol")
+    k = next(j for j in range(first, symbol.fmt.kmax) if not symbol.is_pilot[j])
+    symbol = faded(symbol, k, 0.25)
+    samples = malformed(symbol, "short", k + 1)
+    bursts = [samples + idle_cycles(GAP), symbol_pairs(following) + idle_cycles(GAP)]
+    expected, trial = played(run.model, bursts)
+    other, _ = played(run.model, bursts, LastFlagLost)
+    erased = getattr(trial, "erased", {}).get(sequence, {})
+    changed = [key for key in changed_cells(expected, other) if key[0] == sequence + 1]
+    if not threshold or k not in erased or not changed:
+        raise ValueError(f"{run.name}: last carrier {k} of a cut symbol not skipped, or unseen")
+    print(f"{run.name}: symbol {symbol.l} ends on a stream error after carrier {k}, skipped at "
+          f"threshold {threshold} ({erased[k]}/8) by a flag due in cycle {16 + 2 * TAPS}, "
+          f"{len(changed)} cells of symbol {following.l} differ if it is written")
+    run.send(samples=samples, symbol=symbol)
+    run.send(symbol=following)
+
+
 def lost_starts_part(run):
     fmt = FrameFormat(fft_size=0, pilot_pattern=3, l_data=4, closing=0, constellation=QAM16)
     run.begin(fmt, seed=101, settings=FLAT)
@@ -1574,9 +1854,49 @@
         send_read(run, samples, first, OtherWord, range(pairs),
                   f"symbol {second.l} starts {2 * pairs + idle} cycles after symbol {first.l}")
     run.capture()
+
+    # a skipped write of a cut data symbol met by the next symbol's read
+    run.update(config_for(wide, reserved=8))
+    run.until(wide.p2_count)
+    skipped_bypass(run, 25)
+    run.send()
+    run.capture()
     return run
 
 
+def skipped_bypass(run, pairs):
+    """Sends the next data symbol cut after pairs carriers by the start of the
+    symbol after it, with one carrier faded so that its write is skipped.
+
+    With D = 2 * pairs = 50 the next symbol reads every carrier in the cycle
+    of the cut symbol's write, so the memory's bypass decides the word it
+    reads. The cut ends on a pilot, as the other cuts of this run do."""
+    first, second = run.stream.next_symbol(), run.stream.next_symbol()
+    threshold = run.model.active.reserved
+    sequence = run.model.symbols_started + 1
+    if first.kind != "data" or not first.is_pilot[pairs - 1]:
+        raise ValueError(f"{run.name}: symbol {first.l} cut after {pairs} pairs ends on data")
+    for k in range(1, pairs - 1):
+        if first.is_pilot[k]:
+            continue
+        cut = faded(first, k, 0.25)
+        samples = symbol_pairs(cut, 0, pairs - 1) + symbol_pairs(second)
+        burst = [samples + idle_cycles(GAP)]
+        expected, trial = played(run.model, burst)
+        other, bypass = played(run.model, burst, SkippedForward)
+        erased = getattr(trial, "erased", {}).get(sequence, {})
+        changed = [key for key in changed_cells(expected, other) if key[0] == sequence + 1]
+        if k in erased and k in getattr(bypass, "met", ()) and changed:
+            break
+    else:
+        raise ValueError(f"{run.name}: no skipped write of symbol {first.l} meets a read")
+    print(f"{run.name}: symbol {second.l} starts {2 * pairs} cycles after symbol {first.l}, "
+          f"its read of carrier {k} meets the write skipped at threshold {threshold} "
+          f"({erased[k]}/8) in cycle {WRITE_CYCLE} of the carrier, {len(changed)} cells "
+          f"differ if the bypass forwards it")
+    run.send(samples=samples, symbol=cut)
+
+
 RUNS = {
     "workload": run_workload,
     "patterns": run_patterns,
