diff -ruN a/model/kse_model.py b/model/kse_model.py
--- a/model/kse_model.py
+++ b/model/kse_model.py
@@ -158,3 +158,61 @@
     """Return the ciphertext as the digit unit reads it and whether its result is flagged."""
     read = [ecc_read(word, ecc_test) for word in ciphertext]
     return [word for word, _ in read], any(outcome == ECC_UNCORRECTABLE for _, outcome in read)
+
+
+# Top node reads
+
+ADDRESS_STATUS = 0x01
+ADDRESS_ECC_UNCORRECTABLE = 0x0A
+ADDRESS_ID = 0x0F
+COUNTER_ADDRESSES = (0x08, 0x09, 0x0A, 0x0B, 0x0C)
+COUNTER_LIMIT = 255
+STATUS_RUN = 0x01
+STATUS_CFG_ERR = 0x02
+STATUS_BUSY = 0x04
+STATUS_ECC_ERR = 0x08
+TOP_ID = 0x4C
+BASE_TOP_ID = 0x4B
+
+
+def status_copy(flags, counters):
+    """Return the status word that the core sends to the ring, STATUS bits 2:0 first, then a byte a counter."""
+    if flags & ~(STATUS_RUN | STATUS_CFG_ERR | STATUS_BUSY) or len(counters) != len(COUNTER_ADDRESSES):
+        raise ValueError(f"no status word holds flags {flags:#x} and {len(counters)} counters")
+    word = flags
+    for place, count in enumerate(counters):
+        if not 0 <= count <= COUNTER_LIMIT:
+            raise ValueError(f"counter {place} is {count}, outside 0 to {COUNTER_LIMIT}")
+        word |= count << 3 + 8 * place
+    return word
+
+
+def top_read(copy, address, eco2=True):
+    """Return a read of the top node's register at address, given the ring's status copy."""
+    if address in COUNTER_ADDRESSES:
+        return copy >> 3 + 8 * COUNTER_ADDRESSES.index(address) & 0xFF
+    if address == ADDRESS_STATUS:
+        # Take ECC_ERR from the same copy as ECC_UNCORRECTABLE, so that the two reads agree
+        status = copy & (STATUS_RUN | STATUS_CFG_ERR | STATUS_BUSY)
+        if eco2 and top_read(copy, ADDRESS_ECC_UNCORRECTABLE):
+            status |= STATUS_ECC_ERR
+        return status
+    if address == ADDRESS_ID:
+        return TOP_ID if eco2 else BASE_TOP_ID
+    raise ValueError(f"register {address:#04x} is not modelled")
+
+
+def counted(count, words):
+    return min(count + words, COUNTER_LIMIT)
+
+
+def ecc_counters(ecc_test, ciphertexts, counts=(0, 0)):
+    """Return ECC_CORRECTED and ECC_UNCORRECTABLE once the ciphertexts have been switched under ECC_TEST."""
+    _, outcome, _ = ecc_test_effect(ecc_test)
+    words = sum(len(ciphertext) for ciphertext in ciphertexts)
+    corrected, uncorrectable = counts
+    if outcome == ECC_CORRECTED:
+        corrected = counted(corrected, words)
+    elif outcome == ECC_UNCORRECTABLE:
+        uncorrectable = counted(uncorrectable, words)
+    return corrected, uncorrectable
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -245,6 +245,91 @@
     assert model.ecc_ciphertext(ciphertext, 0xC)[1]
 
 
+# Top node registers
+
+UNCORRECTABLE_VALUES = [0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0xE, 0xF]
+
+
+def random_copy(rng, uncorrectable):
+    counters = [rng.randrange(256) for _ in model.COUNTER_ADDRESSES]
+    counters[model.COUNTER_ADDRESSES.index(model.ADDRESS_ECC_UNCORRECTABLE)] = uncorrectable
+    return model.status_copy(rng.randrange(8), counters)
+
+
+def test_status_copy_fields():
+    # ECC_UNCORRECTABLE sits in bits 26:19 of the word
+    assert model.status_copy(0, [0, 0, 1, 0, 0]) == 1 << 19
+    assert model.status_copy(0, [0, 0, 255, 0, 0]) == 0xFF << 19
+    word = model.status_copy(model.STATUS_BUSY, [1, 2, 3, 4, 5])
+    assert word < 1 << 43
+    reads = [model.top_read(word, address) for address in model.COUNTER_ADDRESSES]
+    assert reads == [1, 2, 3, 4, 5]
+    for flags, counters in ((0x8, [0] * 5), (0, [0] * 4), (0, [0, 0, 256, 0, 0]), (0, [-1, 0, 0, 0, 0])):
+        try:
+            model.status_copy(flags, counters)
+        except ValueError:
+            continue
+        raise AssertionError(f"status word taken with flags {flags:#x} and counters {counters}")
+
+
+def test_status_ecc_err():
+    rng = random.Random(21)
+    for uncorrectable in range(256):
+        for _ in range(4):
+            copy = random_copy(rng, uncorrectable)
+            status = model.top_read(copy, model.ADDRESS_STATUS)
+            count = model.top_read(copy, model.ADDRESS_ECC_UNCORRECTABLE)
+            assert count == uncorrectable
+            assert bool(status & model.STATUS_ECC_ERR) == (count != 0), (hex(copy), hex(status))
+            assert status & 0x07 == copy & 0x07 and status >> 4 == 0, hex(status)
+            assert model.top_read(copy, model.ADDRESS_STATUS, eco2=False) == copy & 0x07
+
+
+def test_top_id():
+    rng = random.Random(22)
+    for copy in (0, random_copy(rng, 0), random_copy(rng, 9)):
+        assert model.top_read(copy, model.ADDRESS_ID) == 0x4C
+        assert model.top_read(copy, model.ADDRESS_ID, eco2=False) == 0x4B
+
+
+def test_ecc_err_under_ecc_test():
+    ciphertexts = small_ciphertexts(23, 5, 2)
+    flagged = []
+    for ecc_test in range(model.ECC_TEST_VALUES):
+        corrected, uncorrectable = model.ecc_counters(ecc_test, ciphertexts)
+        copy = model.status_copy(model.STATUS_RUN, [0, corrected, uncorrectable, 0, 0])
+        if model.top_read(copy, model.ADDRESS_STATUS) & model.STATUS_ECC_ERR:
+            flagged.append(ecc_test)
+            assert uncorrectable == 12, hex(ecc_test)
+    assert flagged == UNCORRECTABLE_VALUES
+
+    # Saturation at 255 keeps the flag
+    counts = (0, 0)
+    for _ in range(30):
+        counts = model.ecc_counters(0xC, ciphertexts, counts)
+    assert counts == (0, 255)
+    copy = model.status_copy(0, [0, 0, counts[1], 0, 0])
+    assert model.top_read(copy, model.ADDRESS_STATUS) == model.STATUS_ECC_ERR
+
+
+def test_ecc_err_across_resets():
+    # Copies seen by the ring in turn: a ring reset clears the copy, a core reset the core's counters, and the
+    # copy then takes the core's value again
+    core = model.status_copy(model.STATUS_RUN, [0, 0, 7, 0, 0])
+    cleared_core = model.status_copy(model.STATUS_RUN, [0, 0, 0, 0, 0])
+    sequences = {
+        "ring reset": [core, 0, core],
+        "core reset": [core, cleared_core],
+        "both resets": [core, 0],
+    }
+    for name, copies in sequences.items():
+        for copy in copies:
+            flag = model.top_read(copy, model.ADDRESS_STATUS) >> 3 & 1
+            assert flag == (model.top_read(copy, model.ADDRESS_ECC_UNCORRECTABLE) != 0), (name, hex(copy))
+        last = copies[-1]
+        assert model.top_read(last, model.ADDRESS_STATUS) >> 3 == (name == "ring reset"), name
+
+
 # Kreyvium
 
 def test_kreyvium_zero_vector():
