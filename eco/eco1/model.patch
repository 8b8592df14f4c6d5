diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -30,6 +30,7 @@
     levels: int
     count: int
     ciphertexts: tuple = ()
+    ecc: bool = False
 
 
 # Each pair is (a_0, b). The a_0 words give a rounding tie that turns the top
@@ -43,13 +44,13 @@
 
 CASES = (
     Case("smoke", 0x5eed0101, 16, 2, 2),
-    Case("edge", 0x5eed0102, 1, 4, 3, EDGE_CIPHERTEXTS),
+    Case("edge", 0x5eed0102, 1, 4, 3, EDGE_CIPHERTEXTS, ecc=True),
     Case("rand_a", 0x5eed0103, 37, 3, 3),
     Case("rand_b", 0x5eed0104, 200, 1, 2),
     Case("rand_c", 0x5eed0105, 73, 4, 2),
     Case("sustained", 0x5eed0106, 256, 4, 5),
     Case("n2048", 0x5eed0107, 2048, 1, 1),
-    Case("errors", 0x5eed0108, 24, 3, 6),
+    Case("errors", 0x5eed0108, 24, 3, 6, ecc=True),
     Case("cfg_a", 0x5eed0109, 32, 2, 3),
     Case("cfg_b", 0x5eed010a, 32, 2, 3),
 )
@@ -82,7 +83,7 @@
     path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
 
 
-def write_case(directory, switching_key, ciphertexts, results):
+def write_case(directory, switching_key, ciphertexts, results, ecc_results):
     directory.mkdir(parents=True, exist_ok=True)
 
     config = [switching_key.n, switching_key.levels, switching_key.group_rows, len(ciphertexts)]
@@ -101,6 +102,33 @@
     write_words(directory / "ct.hex", beats, 16)
 
     write_words(directory / "res.hex", [beat for result in results for beat in result], 16)
+    if ecc_results:
+        write_words(directory / "res_ecc.hex", [beat for result in ecc_results for beat in result], 16)
+
+
+def ecc_test_words():
+    words = []
+    for ecc_test in range(model.ECC_TEST_VALUES):
+        wrong, outcome, syndrome = model.ecc_test_effect(ecc_test)
+        words.append(outcome << 40 | syndrome << 32 | wrong)
+    return words
+
+
+def ecc_wrong_values():
+    # Values whose results are not flagged but differ from the right ones
+    values = []
+    for ecc_test in range(model.ECC_TEST_VALUES):
+        wrong, outcome, _ = model.ecc_test_effect(ecc_test)
+        if wrong and outcome != model.ECC_UNCORRECTABLE:
+            values.append(ecc_test)
+    return values
+
+
+def switch_checked(case, switching_key, ciphertext, group_rows):
+    a_out, b_out = model.key_switch(ciphertext, case.levels, switching_key.masks,
+                                    switching_key.bodies, group_rows)
+    error, bound = keygen.decrypt_check(switching_key, ciphertext, a_out, b_out)
+    return model.result_beats(a_out, b_out), (abs(error), bound)
 
 
 def build_case(case, material, rng, group_rows, keystreams):
@@ -112,12 +140,22 @@
     results = []
     worst = (0, 0)
     for ciphertext in ciphertexts:
-        a_out, b_out = model.key_switch(ciphertext, case.levels, switching_key.masks,
-                                        switching_key.bodies, group_rows)
-        error, bound = keygen.decrypt_check(switching_key, ciphertext, a_out, b_out)
-        worst = max(worst, (abs(error), bound))
-        results.append(model.result_beats(a_out, b_out))
-    return switching_key, ciphertexts, results, worst
+        beats, phase_error = switch_checked(case, switching_key, ciphertext, group_rows)
+        worst = max(worst, phase_error)
+        results.append(beats)
+
+    # Switch the ciphertexts as read back under each ECC_TEST value that gives a wrong result
+    ecc_results = []
+    if case.ecc:
+        for ecc_test in ecc_wrong_values():
+            for ciphertext in ciphertexts:
+                read, flagged = model.ecc_ciphertext(ciphertext, ecc_test)
+                if flagged or read == ciphertext:
+                    raise ValueError(f"{case.name}: ECC_TEST {ecc_test:#x} gives no wrong result")
+                beats, phase_error = switch_checked(case, switching_key, read, group_rows)
+                worst = max(worst, phase_error)
+                ecc_results.append(beats)
+    return switching_key, ciphertexts, results, ecc_results, worst
 
 
 def generate(cases, group_rows, output, jobs):
@@ -154,9 +192,9 @@
         keystream_seconds = sum(seconds for _, seconds in timed)
 
         switch_start = time.perf_counter()
-        switching_key, ciphertexts, results, worst = build_case(
+        switching_key, ciphertexts, results, ecc_results, worst = build_case(
             case, material, rng, group_rows, keystreams)
-        write_case(output / case.name, switching_key, ciphertexts, results)
+        write_case(output / case.name, switching_key, ciphertexts, results, ecc_results)
         switch_seconds = time.perf_counter() - switch_start
 
         rows = case.n * case.levels
@@ -169,6 +207,11 @@
 
     if executor is not None:
         executor.shutdown()
+
+    output.mkdir(parents=True, exist_ok=True)
+    write_words(output / "ecc_test.hex", ecc_test_words(), 16)
+    print(f"  ecc_test.hex: outcome of ECC_TEST 0x0 to 0x{model.ECC_TEST_VALUES - 1:x}, wrong results "
+          f"for {', '.join(f'0x{value:x}' for value in ecc_wrong_values())}", flush=True)
     print(f"generated {len(cases)} cases in {time.perf_counter() - start:.1f} s", flush=True)
 
 
diff -ruN a/model/kse_model.py b/model/kse_model.py
--- a/model/kse_model.py
+++ b/model/kse_model.py
@@ -10,6 +10,21 @@
 CYCLES_PER_GROUP = 96
 RESULT_BEATS = 385
 
+# Hsiao columns of the (39,32) code, data bits 0 to 31
+ECC_COLUMNS = (
+    0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C,
+    0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32,
+    0x34, 0x38, 0x43, 0x45, 0x46, 0x49, 0x4A, 0x4C,
+    0x51, 0x52, 0x54, 0x58, 0x61, 0x62, 0x64, 0x68,
+)
+
+# Stored bit inverted by each ECC_TEST bit: data bits 0 and 1, check bits 0 and 6
+ECC_TEST_BITS = (0, 1, 32, 38)
+ECC_TEST_VALUES = 1 << len(ECC_TEST_BITS)
+ECC_NONE = 0
+ECC_CORRECTED = 1
+ECC_UNCORRECTABLE = 2
+
 
 def digits(coefficient, levels):
     # Round to 4l bits, then split from the least significant level up
@@ -96,3 +111,50 @@
     beats = [a_out[2 * m] | a_out[2 * m + 1] << 32 for m in range(OUTPUT_DIMENSION // 2)]
     beats.append(b_out)
     return beats
+
+
+# Input buffer code and ECC_TEST
+
+def check_bits(data):
+    check = 0
+    for bit, column in enumerate(ECC_COLUMNS):
+        if data >> bit & 1:
+            check ^= column
+    return check
+
+
+def ecc_test_mask(ecc_test):
+    return sum(1 << bit for place, bit in enumerate(ECC_TEST_BITS) if ecc_test >> place & 1)
+
+
+def stored_word(data, ecc_test):
+    return (data | check_bits(data) << 32) ^ ecc_test_mask(ecc_test)
+
+
+def decode(code):
+    # A data column or a syndrome of weight one is taken for a single error, any other for a double
+    syndrome = (code >> 32) ^ check_bits(code & WORD_MASK)
+    flip = sum(1 << bit for bit, column in enumerate(ECC_COLUMNS) if column == syndrome)
+    if syndrome == 0:
+        outcome = ECC_NONE
+    elif flip or syndrome & (syndrome - 1) == 0:
+        outcome = ECC_CORRECTED
+    else:
+        outcome = ECC_UNCORRECTABLE
+    return (code & WORD_MASK) ^ flip, outcome, syndrome
+
+
+def ecc_read(data, ecc_test):
+    word, outcome, _ = decode(stored_word(data, ecc_test))
+    return word, outcome
+
+
+def ecc_test_effect(ecc_test):
+    # Give the data bits wrong after decoding, the outcome and the syndrome, which are the same for every word
+    return decode(stored_word(0, ecc_test))
+
+
+def ecc_ciphertext(ciphertext, ecc_test):
+    """Return the ciphertext as the digit unit reads it and whether its result is flagged."""
+    read = [ecc_read(word, ecc_test) for word in ciphertext]
+    return [word for word, _ in read], any(outcome == ECC_UNCORRECTABLE for _, outcome in read)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -177,6 +177,74 @@
     assert beats[384] == 0xdeadbeef
 
 
+# Input buffer code and ECC_TEST
+
+def test_ecc_columns():
+    # Distinct weight-3 columns, so that single errors are told apart and doubles are seen
+    assert len(set(model.ECC_COLUMNS)) == 32
+    assert all(bin(column).count("1") == 3 for column in model.ECC_COLUMNS)
+
+
+def test_ecc_single_and_double_errors():
+    rng = random.Random(11)
+    for data in [0, model.WORD_MASK] + [rng.getrandbits(32) for _ in range(20)]:
+        code = model.stored_word(data, 0)
+        assert model.decode(code)[:2] == (data, model.ECC_NONE)
+        for first in range(39):
+            assert model.decode(code ^ 1 << first)[:2] == (data, model.ECC_CORRECTED), (hex(data), first)
+            for second in range(first + 1, 39):
+                outcome = model.decode(code ^ 1 << first ^ 1 << second)[1]
+                assert outcome == model.ECC_UNCORRECTABLE, (hex(data), first, second)
+
+
+def test_ecc_test_table():
+    # (ECC_TEST, syndrome, outcome, data bits wrong after decoding)
+    none, corrected, uncorrectable = model.ECC_NONE, model.ECC_CORRECTED, model.ECC_UNCORRECTABLE
+    table = [
+        (0x0, 0x00, none, 0),
+        (0x1, 0x0D, corrected, 0),
+        (0x2, 0x0E, corrected, 0),
+        (0x3, 0x03, uncorrectable, 0x3),
+        (0x4, 0x01, corrected, 0),
+        (0x5, 0x0C, uncorrectable, 0x1),
+        (0x6, 0x0F, uncorrectable, 0x2),
+        (0x7, 0x02, corrected, 0x3),
+        (0x8, 0x40, corrected, 0),
+        (0x9, 0x4D, uncorrectable, 0x1),
+        (0xA, 0x4E, uncorrectable, 0x2),
+        (0xB, 0x43, corrected, 1 << 18 | 0x3),
+        (0xC, 0x41, uncorrectable, 0),
+        (0xD, 0x4C, corrected, 1 << 23 | 0x1),
+        (0xE, 0x4F, uncorrectable, 0x2),
+        (0xF, 0x42, uncorrectable, 0x3),
+    ]
+    assert len(table) == model.ECC_TEST_VALUES
+    rng = random.Random(12)
+    for ecc_test, syndrome, outcome, wrong in table:
+        assert model.ecc_test_effect(ecc_test) == (wrong, outcome, syndrome), hex(ecc_test)
+        for data in (0, model.WORD_MASK, rng.getrandbits(32)):
+            assert model.ecc_read(data, ecc_test) == (data ^ wrong, outcome), (hex(ecc_test), hex(data))
+    assert gen_cases.ecc_wrong_values() == [0x7, 0xB, 0xD]
+
+
+def test_ecc_test_stored_bits():
+    data = 0x12345678
+    right = model.stored_word(data, 0)
+    assert right >> 32 == model.check_bits(data)
+    for place, bit in enumerate((0, 1, 32, 38)):
+        assert model.stored_word(data, 1 << place) ^ right == 1 << bit
+    assert model.stored_word(data, 0xF0) == right
+
+
+def test_ecc_ciphertext():
+    ciphertext = small_ciphertexts(13, 5, 1)[0]
+    read, flagged = model.ecc_ciphertext(ciphertext, 0xB)
+    assert read == [word ^ (1 << 18 | 0x3) for word in ciphertext] and not flagged
+    read, flagged = model.ecc_ciphertext(ciphertext, 0x4)
+    assert read == ciphertext and not flagged
+    assert model.ecc_ciphertext(ciphertext, 0xC)[1]
+
+
 # Kreyvium
 
 def test_kreyvium_zero_vector():
@@ -261,7 +329,14 @@
         assert len(case_lines(directory, "body.hex", 32)) == -(-rows // 4), case.name
         assert len(case_lines(directory, "ct.hex", 16)) == case.count * ((case.n + 2) // 2)
         assert len(case_lines(directory, "res.hex", 16)) == case.count * model.RESULT_BEATS
+        wrong_results = len(gen_cases.ecc_wrong_values()) * case.count * model.RESULT_BEATS
+        if case.ecc:
+            assert len(case_lines(directory, "res_ecc.hex", 16)) == wrong_results, case.name
+        else:
+            assert not (directory / "res_ecc.hex").exists(), case.name
     assert len(set(keys.values())) == len(keys)
+    table = case_lines(gen_cases.ROOT / "tests" / "cases", "ecc_test.hex", 16)
+    assert table == gen_cases.ecc_test_words()
 
 
 def regenerate(name):
@@ -269,10 +344,12 @@
     committed = gen_cases.ROOT / "tests" / "cases" / name
     with tempfile.TemporaryDirectory() as scratch:
         gen_cases.generate([case], gen_cases.package_group_rows(), Path(scratch), jobs=1)
-        for file_name in CASE_FILES:
+        for file_name in CASE_FILES + (("res_ecc.hex",) if case.ecc else ()):
             assert (committed / file_name).is_file(), f"{name}/{file_name} is not committed"
             assert filecmp.cmp(Path(scratch) / name / file_name, committed / file_name,
                                shallow=False), f"{name}/{file_name} differs from the generator"
+        assert filecmp.cmp(Path(scratch) / "ecc_test.hex", committed.parent / "ecc_test.hex",
+                           shallow=False), "ecc_test.hex differs from the generator"
 
 
 def test_regenerate_smoke():
@@ -283,6 +360,10 @@
     regenerate("edge")
 
 
+def test_regenerate_errors():
+    regenerate("errors")
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     failures = 0
