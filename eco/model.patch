--- a/model/brookite_model.py
+++ b/model/brookite_model.py
@@ -19,8 +19,8 @@
 
 Register writes go either through the named methods or through write_register(address, value), which
 applies the register map of the interface document (CONTROL bits in the order CLEAR, FILL_START, SWAP,
-BIST_START). Every method returns True when the request was accepted and False when it was refused,
-and a refusal sets the sticky WRITE_REFUSED or BIST_REFUSED bit as the hardware does.
+BIST_START, SWAP_CANCEL). Every method returns True when the request was accepted and False when it was
+refused, and a refusal sets the sticky WRITE_REFUSED or BIST_REFUSED bit as the hardware does.
 
 The model acts on a request at once, between two step() calls. The hardware takes the engine frame
 boundary a few CLK cycles after edge 7 and finishes a fill about FILL_EDGES edges after it starts, so a
@@ -56,11 +56,12 @@
 FILL_DATA = 0x22
 FILL_MODE = 0x23
 
-ID_VALUE = 0x7510
+ID_VALUE = 0x7511                # release 1.2: 0x7510
 
 CONTROL_SWAP = 1 << 0
 CONTROL_BIST_START = 1 << 1
 CONTROL_FILL_START = 1 << 2
+CONTROL_SWAP_CANCEL = 1 << 3
 CONTROL_CLEAR = 1 << 8
 
 STATUS_SWAP_PENDING = 1 << 0
@@ -236,6 +237,11 @@
         self.swap_pending = True
         return True
 
+    def cancel_swap(self):
+        """Withdraws a pending swap. Never refused, and with nothing pending it does nothing."""
+        self.swap_pending = False
+        return True
+
     def streams_active(self):
         return bool(self.applied_rx | self.applied_tx | self.c16i_active[0] | self.c16i_active[1])
 
@@ -329,6 +335,8 @@
                 self.request_swap()
             if value & CONTROL_BIST_START:
                 self.start_bist()
+            if value & CONTROL_SWAP_CANCEL:
+                self.cancel_swap()
         elif address == BIST_CONFIG:
             self.bist_config = value & 0xF
         elif address in (RX_ENABLE_L, RX_ENABLE_H):
--- a/model/test_brookite_model.py
+++ b/model/test_brookite_model.py
@@ -5,8 +5,8 @@
 
 from model.brookite_model import (
     BIT_DELAY_0, BIST_CONFIG, BIST_RESULT, CONN_ADDR, CONN_DATA, CONTROL, CONTROL_BIST_START, CONTROL_CLEAR,
-    CONTROL_FILL_START, CONTROL_SWAP, ENTRY_MESSAGE, ENTRY_OE, FILL_DATA, FILL_EDGES, FILL_MODE, FRAME_EDGES, ID,
-    ID_VALUE, RX_ENABLE_L, SLOTS, STATUS, STATUS_ACTIVE_PAGE, STATUS_BIST_BUSY, STATUS_BIST_DONE,
+    CONTROL_FILL_START, CONTROL_SWAP, CONTROL_SWAP_CANCEL, ENTRY_MESSAGE, ENTRY_OE, FILL_DATA, FILL_EDGES,
+    FILL_MODE, FRAME_EDGES, ID, ID_VALUE, RX_ENABLE_L, SLOTS, STATUS, STATUS_ACTIVE_PAGE, STATUS_BIST_BUSY, STATUS_BIST_DONE,
     STATUS_BIST_REFUSED, STATUS_FILL_BUSY, STATUS_SWAP_PENDING, STATUS_WRITE_REFUSED, STREAMS, TX_ENABLE_L,
     BrookiteModel, fill_entry, make_entry, source_frame, sti_word)
 
@@ -263,6 +263,151 @@
     assert model.read_register(STATUS) & (STATUS_SWAP_PENDING | STATUS_ACTIVE_PAGE) == STATUS_ACTIVE_PAGE
 
 
+# SWAP CANCEL
+
+def swap_state(model):
+    return model.read_register(STATUS) & (STATUS_SWAP_PENDING | STATUS_ACTIVE_PAGE)
+
+
+def sticky_bits(model):
+    return model.read_register(STATUS) & (STATUS_WRITE_REFUSED | STATUS_BIST_REFUSED)
+
+
+def test_revision_id():
+    model = BrookiteModel()
+    assert ID_VALUE == 0x7511
+    assert model.read_register(ID) == 0x7511
+    model.write_register(ID, 0x7510)
+    assert model.read_register(ID) == 0x7511
+
+
+def test_cancel_withdraws_pending_swap():
+    model = BrookiteModel()
+    model.set_tx_enables(1)
+    assert model.fill(ENTRY_OE | ENTRY_MESSAGE | 0x33, 0)
+    actions = {
+        (0, 100 + FILL_EDGES): lambda m: m.write_register(CONTROL, CONTROL_SWAP),
+        (0, 200 + FILL_EDGES): lambda m: m.write_register(CONTROL, CONTROL_SWAP_CANCEL),
+    }
+    # every frame is a multiframe, so a swap left pending would be applied at frame 1
+    sampled = run(model, 4, watch=[0], actions=actions, mfi_frames=range(4))
+    assert all(sampled[(frame, slot, 0)] == 'x' for frame in (1, 2, 3) for slot in (0, 128, 255))
+    assert swap_state(model) == 0
+    assert sticky_bits(model) == 0
+
+    # the shadow page is still the shadow page and takes the next entry
+    model.write_register(CONN_ADDR, 0)
+    model.write_register(CONN_DATA, ENTRY_OE | ENTRY_MESSAGE | 0x44)
+    assert model.read_register(CONN_ADDR) == 1
+    assert model.pages[1][0] == ENTRY_OE | ENTRY_MESSAGE | 0x44
+    assert model.pages[0][0] is None
+    assert sticky_bits(model) == 0
+
+
+def test_cancel_with_nothing_pending_does_nothing():
+    model = BrookiteModel()
+    assert model.request_swap()
+    run(model, 1, watch=[])
+    assert swap_state(model) == STATUS_ACTIVE_PAGE
+    before = model.read_register(STATUS)
+    assert model.cancel_swap()
+    model.write_register(CONTROL, CONTROL_SWAP_CANCEL)
+    assert model.read_register(STATUS) == before
+    assert sticky_bits(model) == 0
+
+
+@pytest.mark.parametrize('pending', [False, True])
+def test_swap_and_cancel_in_one_write(pending):
+    model = BrookiteModel()
+    if pending:
+        model.write_register(CONTROL, CONTROL_SWAP)
+    model.write_register(CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL)
+    assert swap_state(model) == 0
+    assert sticky_bits(model) == 0
+    run(model, 2, watch=[], mfi_frames=(0, 1))
+    assert swap_state(model) == 0
+
+
+def test_cancel_with_bist_start_in_one_write():
+    model = BrookiteModel()
+    model.write_register(CONTROL, CONTROL_SWAP)
+    model.write_register(CONTROL, CONTROL_BIST_START | CONTROL_SWAP_CANCEL)
+    assert not model.bist_busy
+    assert sticky_bits(model) == STATUS_BIST_REFUSED
+    assert swap_state(model) == 0
+    model.write_register(CONTROL, CONTROL_CLEAR | CONTROL_BIST_START)
+    assert model.bist_busy
+    assert sticky_bits(model) == 0
+
+
+@pytest.mark.parametrize('pending', [False, True])
+def test_cancel_with_fill_start_in_one_write(pending):
+    model = BrookiteModel()
+    model.write_register(FILL_DATA, 0x8123)
+    if pending:
+        model.write_register(CONTROL, CONTROL_SWAP)
+    model.write_register(CONTROL, CONTROL_FILL_START | CONTROL_SWAP_CANCEL)
+    assert swap_state(model) == 0
+    if pending:
+        assert sticky_bits(model) == STATUS_WRITE_REFUSED
+        assert not model.fill_busy
+        assert model.pages[1][0] is None
+    else:
+        assert sticky_bits(model) == 0
+        assert model.fill_busy
+        assert model.pages[1][0] == 0x8123
+
+
+def test_cancel_during_fill_with_swap_pending():
+    model = BrookiteModel()
+    model.write_register(CONTROL, CONTROL_FILL_START)
+    model.write_register(CONTROL, CONTROL_SWAP)
+    model.write_register(CONTROL, CONTROL_SWAP_CANCEL)
+    assert model.read_register(STATUS) & (STATUS_SWAP_PENDING | STATUS_FILL_BUSY) == STATUS_FILL_BUSY
+    model.write_register(CONN_DATA, 0x1111)
+    model.write_register(CONTROL, CONTROL_FILL_START)
+    assert sticky_bits(model) == STATUS_WRITE_REFUSED
+    assert model.read_register(CONN_ADDR) == 0
+    for _ in range(FILL_EDGES):
+        model.step(0)
+    assert not model.fill_busy
+    model.write_register(CONTROL, CONTROL_CLEAR)
+    model.write_register(CONN_DATA, 0x2222)
+    assert model.read_register(CONN_ADDR) == 1
+    assert model.pages[1][0] == 0x2222
+    model.write_register(CONTROL, CONTROL_FILL_START)
+    assert model.fill_busy
+    assert sticky_bits(model) == 0
+    assert model.active_page == 0
+
+
+def test_cancel_during_bist():
+    model = BrookiteModel()
+    model.write_register(CONTROL, CONTROL_BIST_START)
+    assert model.bist_busy
+    model.write_register(CONTROL, CONTROL_SWAP_CANCEL)
+    assert sticky_bits(model) == 0
+    assert swap_state(model) == 0
+    model.write_register(CONTROL, CONTROL_SWAP | CONTROL_SWAP_CANCEL)
+    assert sticky_bits(model) == STATUS_WRITE_REFUSED
+    assert swap_state(model) == 0
+    assert model.bist_busy
+    model.finish_bist()
+    assert model.read_register(BIST_RESULT) == 0xFF
+
+
+def test_reset_clears_pending_swap():
+    model = BrookiteModel()
+    model.write_register(CONTROL, CONTROL_SWAP)
+    model.reset()
+    assert swap_state(model) == 0
+    model.write_register(CONTROL, CONTROL_SWAP_CANCEL)
+    assert model.read_register(STATUS) == 0
+    model.write_register(CONTROL, CONTROL_SWAP)
+    model.write_register(CONTROL, CONTROL_SWAP_CANCEL)
+    assert model.read_register(STATUS) == 0
+
+
 # REGISTERS, REFUSALS AND BIST
 
 def test_connection_address_increments_and_wraps():
