--- a/model/nerine_model.py
+++ b/model/nerine_model.py
@@ -234,6 +234,49 @@
     return nibbles + [crc >> 4, crc & 0xF]
 
 
+# downlink receiver
+
+PACKET_NIBBLES = 13
+ERROR_COUNT_LIMIT = 255
+REG_CONTROL = 0x11
+REG_STATUS_REQUEST = 0x13
+STATUS_CLEAR = 0x4
+
+
+def strobe_runs(nibbles, cuts):
+    runs = []
+    start = 0
+    for cut in sorted(cuts) + [len(nibbles)]:
+        runs.append(nibbles[start:cut])
+        start = cut
+    return runs
+
+
+class DownlinkReceiver:
+    def __init__(self, strap):
+        self.strap = strap
+        self.errors = 0
+
+    # a run of dl_strobe high is one packet. Runs that start before readiness are ignored whole,
+    # and every other run counts as an error unless it has 13 nibbles and a good CRC.
+    def receive(self, nibbles, ready=True):
+        if not ready:
+            return None
+        whole = len(nibbles) == PACKET_NIBBLES
+        if not whole or crc8(nibbles[:11]) != (nibbles[11] << 4 | nibbles[12]):
+            self.errors = min(self.errors + 1, ERROR_COUNT_LIMIT)
+            return None
+        if nibbles[0] != self.strap:
+            return None
+        address = nibbles[1] << 4 | nibbles[2]
+        data = 0
+        for nibble in nibbles[3:11]:
+            data = data << 4 | nibble
+        if address == REG_CONTROL and data & STATUS_CLEAR:
+            self.errors = 0
+        return address, data
+
+
 # uplink
 
 def line_packet(number, length, lanes, units, flags=0, strap=0x5):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -55,6 +55,59 @@
     assert model.crc8(packet) == 0
 
 
+def check_downlink():
+    assert model.downlink_packet(0x5, 0x10, 7) == [5, 1, 0, 0, 0, 0, 0, 0, 0, 0, 7, 0xA, 0xA]
+    assert model.downlink_packet(0x5, 0x11, 1) == [5, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 0xD, 0xA]
+    assert model.downlink_packet(0x5, 0x11, 2) == [5, 1, 1, 0, 0, 0, 0, 0, 0, 0, 2, 0xD, 3]
+    assert model.downlink_packet(0x5, 0x13, 0) == [5, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 1, 9]
+
+    receiver = model.DownlinkReceiver(0x5)
+    request = model.downlink_packet(0x5, model.REG_STATUS_REQUEST, 0)
+    clear = model.downlink_packet(0x5, model.REG_CONTROL, model.STATUS_CLEAR)
+    assert receiver.receive(request) == (model.REG_STATUS_REQUEST, 0)
+    assert receiver.receive(model.downlink_packet(0x3, model.REG_STATUS_REQUEST, 0)) is None
+    assert receiver.errors == 0
+
+    # a CRC error and each wrong length count once
+    assert receiver.receive(request[:12] + [request[12] ^ 1]) is None
+    assert receiver.errors == 1
+    assert receiver.receive(request[:12]) is None
+    assert receiver.receive(request + [0]) is None
+    assert receiver.receive([0] + request) is None
+    assert receiver.receive(request[:1]) is None
+    assert receiver.errors == 5
+
+    # a packet cut by a one-cycle drop counts once for each part
+    for cut in (1, 2, 11, 12):
+        before = receiver.errors
+        for part in model.strobe_runs(request, [cut]):
+            assert receiver.receive(part) is None
+        assert receiver.errors == before + 2
+    assert receiver.errors == 13
+
+    # runs before readiness are never counted
+    assert receiver.receive(request[:12], ready=False) is None
+    assert receiver.receive(request, ready=False) is None
+    assert receiver.errors == 13
+
+    # saturation, and clears that only a whole packet to this device makes
+    for _ in range(300):
+        receiver.receive(request[:1])
+    assert receiver.errors == 255
+    receiver.receive(request[:12])
+    assert receiver.errors == 255
+    assert receiver.receive(model.downlink_packet(0x3, model.REG_CONTROL, model.STATUS_CLEAR)) is None
+    assert receiver.errors == 255
+    for part in model.strobe_runs(clear, [1]):
+        receiver.receive(part)
+    assert receiver.errors == 255
+    assert receiver.receive(clear) == (model.REG_CONTROL, model.STATUS_CLEAR)
+    assert receiver.errors == 0
+    receiver.receive(request[:12])
+    assert receiver.receive(model.downlink_packet(0x5, model.REG_CONTROL, 0xFFFFFFFB)) == (model.REG_CONTROL, 0xFFFFFFFB)
+    assert receiver.errors == 1
+
+
 def check_table_and_lo():
     table = model.SINE_TABLE
     assert len(table) == 257
@@ -176,6 +229,7 @@
     check_noise()
     check_crc32()
     check_crc8()
+    check_downlink()
     check_table_and_lo()
     check_mixer_and_loop()
     check_cic()
