Stepping B0 reference model: a stepping switch, the wait answers of B0 (WAIT:<index>) and their tests.

diff --git a/model/store_queue_model.py b/model/store_queue_model.py
index 902088c..8c51952 100644
--- a/model/store_queue_model.py
+++ b/model/store_queue_model.py
@@ -20,10 +20,15 @@ EARLY_FREES = 8
 MISS = "MISS"
 HIT = "HIT"
 REPLAY = "REPLAY"
+WAIT = "WAIT"
 PROBE = "PROBE"
 NONE = "NONE"
 ANY = "ANY"
 
+# Stepping B0 drives the wait pins, and takes a store's entry from its age
+STEPPINGS = ("A0", "B0")
+WAIT_DEPTHS = (16, 32)
+
 
 def is_older(store_age, load_age):
     """True when the store comes before the load in program order."""
@@ -55,12 +60,19 @@ def hit_token(data, probe=False):
     return f"{PROBE}>{token}" if probe else token
 
 
+def wait_token(index):
+    """REPLAY with fwN_wait at 1 and fwN_wait_index at index."""
+    return f"{WAIT}:{index}"
+
+
 def normalize_token(token):
-    """Write a HIT token with a 16-digit data word so that tokens compare as strings."""
+    """Write HIT data as 16 hex digits and a wait index in decimal, so that tokens compare as strings."""
     parts = token.split(">")
     last = parts[-1]
     if last.startswith(HIT + ":"):
         parts[-1] = f"{HIT}:0x{int(last.split(':', 1)[1], 16):016x}"
+    elif last.startswith(WAIT + ":"):
+        parts[-1] = wait_token(int(last.split(":", 1)[1], 0))
     return ">".join(parts)
 
 
@@ -130,9 +142,17 @@ class StoreQueueModel:
 
     rst_n is registered at the port, so the clk domain is reset at each edge whose preceding
     edge sampled rst_n low (a reset edge). Edges must then be given without gaps.
+
+    In stepping B0 a level-one REPLAY whose deciding store covers the load and has no data yet
+    carries a wait on that store's entry, its age modulo l1_depth, and is given as WAIT:<index>.
     """
 
-    def __init__(self, l1_depth=24):
+    def __init__(self, l1_depth=24, stepping="A0"):
+        if stepping not in STEPPINGS:
+            raise ValueError(f"stepping {stepping}, expected one of {', '.join(STEPPINGS)}")
+        if stepping == "B0" and l1_depth not in WAIT_DEPTHS:
+            raise ValueError(f"stepping B0 is defined at depths 16 and 32, not at {l1_depth}")
+        self.stepping = stepping
         self.l1_depth = l1_depth
         self.reset_watermark = (2 * l1_depth) // 3
         self.errors = []
@@ -494,6 +514,8 @@ class StoreQueueModel:
         has_data = store.data_edge is not None and store.data_edge <= load.edge - 1
         if has_data and store.covers(load):
             answers.add(hit_token(store.data))
+        elif not has_data and store.covers(load) and self.stepping == "B0":
+            answers.add(wait_token(store.age % self.l1_depth))
         else:
             answers.add(REPLAY)
         if self._may_be_in_level_two(store, load.edge):
@@ -578,11 +600,13 @@ def run_trace(text):
     (age), dc (addr, mask, data), watermark (value, or unknown) and end. The
     st, sd and dc events are handshakes. A load may carry expect=, the exact set of allowed
     answers joined by '|', and observed=, one answer to check. An answer is MISS, REPLAY,
-    HIT:<data>, PROBE><level-two answer>, NONE (cut by rst_n) or ANY (the core squashes the
-    load). The end event may give undrained= (ages), errors= and input_errors= (counts).
+    HIT:<data>, WAIT:<index> (stepping B0), PROBE><level-two answer>, NONE (cut by rst_n) or
+    ANY (the core squashes the load). The end event may give undrained= (ages), errors= and
+    input_errors= (counts). The options are depth= (default 24) and stepping= (A0, the
+    default, or B0).
     """
     options, events = parse_trace(text)
-    model = StoreQueueModel(l1_depth=int(options.get("depth", "24")))
+    model = StoreQueueModel(l1_depth=int(options.get("depth", "24")), stepping=options.get("stepping", "A0"))
     problems = []
     expectations = []
     end_fields = None
diff --git a/tests/cases/model_b0_level_one.txt b/tests/cases/model_b0_level_one.txt
new file mode 100644
index 0000000..6619063
--- /dev/null
+++ b/tests/cases/model_b0_level_one.txt
@@ -0,0 +1,58 @@
+# Stepping B0 at depth 16: the wait of each level-one case, with no store in level two
+option stepping=B0 depth=16
+0 reset
+3 st addr=0x100 mask=0xff age=0
+4 st addr=0x100 mask=0x0f age=1
+5 st addr=0x200 mask=0xff age=2
+
+# Covering store without data, partial overlap, and a store past the load or elsewhere
+6 ld0 addr=0x100 mask=0x03 age=3 expect=WAIT:1
+6 ld1 addr=0x100 mask=0x3c age=3 expect=REPLAY
+7 ld0 addr=0x100 mask=0xf0 age=3 expect=WAIT:0
+7 ld1 addr=0x100 mask=0x0f age=1 expect=WAIT:0
+8 ld0 addr=0x200 mask=0xff age=2 expect=MISS
+8 ld1 addr=0x108 mask=0xff age=3 expect=MISS
+
+# Data handshake at L keeps the wait of both pipes, one at L-1 gives HIT
+9 sd age=2 data=0x2222
+9 ld0 addr=0x200 mask=0xff age=3 expect=WAIT:2
+9 ld1 addr=0x200 mask=0x80 age=4 expect=WAIT:2
+10 ld0 addr=0x200 mask=0xff age=3 expect=HIT:0x2222
+10 ld1 addr=0x200 mask=0x80 age=4 expect=HIT:0x2222
+
+# Younger store with data in front of an older one without
+11 sd age=1 data=0x1111
+12 ld0 addr=0x100 mask=0x03 age=3 expect=HIT:0x1111
+12 ld1 addr=0x100 mask=0xff age=3 expect=REPLAY
+13 ld0 addr=0x100 mask=0xf0 age=3 expect=WAIT:0
+
+# Younger store without data in front of an older one with data
+14 st addr=0x300 mask=0xff age=3
+15 sd age=3 data=0x3333
+16 st addr=0x300 mask=0xff age=4
+17 ld0 addr=0x300 mask=0xff age=5 expect=WAIT:4
+17 ld1 addr=0x300 mask=0xff age=4 expect=HIT:0x3333
+
+# Squash at L-1 hides the removed store. At L the younger load is removed with it, so its
+# answer is free.
+18 st addr=0x300 mask=0x0f age=5
+20 squash age=5
+21 ld0 addr=0x300 mask=0x0f age=6 expect=WAIT:4
+28 st addr=0x300 mask=0x0f age=5
+30 squash age=5
+30 ld0 addr=0x300 mask=0x0f age=6 expect=ANY
+30 ld1 addr=0x300 mask=0x0f age=5 expect=WAIT:4
+
+# A draining store has its data
+31 sd age=0 data=0x1000
+32 retire age=0
+35 ld0 addr=0x100 mask=0xf0 age=3 expect=HIT:0x1000
+36 dc addr=0x100 mask=0xff data=0x1000
+36 ld0 addr=0x100 mask=0xf0 age=3 expect=HIT:0x1000
+37 ld0 addr=0x100 mask=0xf0 age=3 expect=HIT:0x1000|MISS
+
+# Wrong answers are found
+38 ld0 addr=0x300 mask=0x0f age=5 observed=WAIT:3
+38 ld1 addr=0x300 mask=0x0f age=5 observed=REPLAY
+39 ld0 addr=0x300 mask=0x0f age=5 observed=WAIT:0x4
+45 end errors=2
diff --git a/tests/cases/model_b0_squash.txt b/tests/cases/model_b0_squash.txt
new file mode 100644
index 0000000..b7bf043
--- /dev/null
+++ b/tests/cases/model_b0_squash.txt
@@ -0,0 +1,65 @@
+# Stepping B0 at depth 16: stores allocated after a squash wait in the entry of their age
+option stepping=B0 depth=16
+0 reset
+
+# Stores 100 to 113 with data, of which the oldest spill past the reset WATERMARK of 10
+3 st addr=0x1000 mask=0xff age=100
+4 st addr=0x1001 mask=0xff age=101
+5 st addr=0x1002 mask=0xff age=102
+6 st addr=0x1003 mask=0xff age=103
+7 st addr=0x1004 mask=0xff age=104
+8 st addr=0x1005 mask=0xff age=105
+9 st addr=0x1006 mask=0xff age=106
+10 st addr=0x1007 mask=0xff age=107
+11 st addr=0x1008 mask=0xff age=108
+12 st addr=0x1009 mask=0xff age=109
+13 st addr=0x100a mask=0xff age=110
+14 st addr=0x100b mask=0xff age=111
+15 st addr=0x100c mask=0xff age=112
+16 st addr=0x100d mask=0xff age=113
+4 sd age=100 data=0x100
+5 sd age=101 data=0x101
+6 sd age=102 data=0x102
+7 sd age=103 data=0x103
+8 sd age=104 data=0x104
+9 sd age=105 data=0x105
+10 sd age=106 data=0x106
+11 sd age=107 data=0x107
+12 sd age=108 data=0x108
+13 sd age=109 data=0x109
+14 sd age=110 data=0x10a
+15 sd age=111 data=0x10b
+16 sd age=112 data=0x10c
+17 sd age=113 data=0x10d
+
+# The squash at 101 reaches level two, and stores 101 and 102 come again without data
+30 squash age=101
+31 st addr=0x2000 mask=0xff age=101
+32 st addr=0x2001 mask=0x0f age=102
+33 ld0 addr=0x2000 mask=0xff age=103 expect=WAIT:5
+34 ld1 addr=0x2001 mask=0x03 age=103 expect=WAIT:6
+34 ld0 addr=0x1000 mask=0xff age=103 expect=HIT:0x100|PROBE>HIT:0x100|PROBE>REPLAY
+
+# After a reset, every store spills at WATERMARK 0, and the squash at 203 finds level one empty
+50 reset
+52 watermark value=0
+53 st addr=0x3000 mask=0xff age=200
+54 st addr=0x3001 mask=0xff age=201
+55 st addr=0x3002 mask=0xff age=202
+56 st addr=0x3003 mask=0xff age=203
+57 st addr=0x3004 mask=0xff age=204
+58 st addr=0x3005 mask=0xff age=205
+54 sd age=200 data=0x200
+55 sd age=201 data=0x201
+56 sd age=202 data=0x202
+57 sd age=203 data=0x203
+58 sd age=204 data=0x204
+59 sd age=205 data=0x205
+70 squash age=203
+71 st addr=0x3003 mask=0xff age=203
+73 ld0 addr=0x3003 mask=0xff age=205 expect=WAIT:11
+73 ld1 addr=0x3002 mask=0xff age=205 expect=HIT:0x202|PROBE>HIT:0x202|PROBE>REPLAY
+74 sd age=203 data=0x2003
+74 ld0 addr=0x3003 mask=0x3c age=204 expect=WAIT:11
+75 ld0 addr=0x3003 mask=0xff age=204 expect=HIT:0x2003|PROBE>HIT:0x2003|PROBE>REPLAY
+80 end
diff --git a/tests/test_model.py b/tests/test_model.py
index 4efbbef..5b651df 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -49,10 +49,10 @@ def test_scenario(path):
     assert not problems, "\n".join(problems)
 
 
-def random_trace(seed, edges=3000, wrong_answers=0):
+def random_trace(seed, edges=3000, wrong_answers=0, stepping="A0", depth=24, wrong_waits=0):
     """Legal random traffic with one rst_n pulse, answered from the model's own allowed sets."""
     generator = random.Random(seed)
-    queue = model.StoreQueueModel()
+    queue = model.StoreQueueModel(l1_depth=depth, stepping=stepping)
     queue.start_edge(0, rst_low=True)
     queue.end_edge()
     addresses = [0x40, 0x48, 0x100, 0x108, 0x8040]
@@ -93,6 +93,10 @@ def random_trace(seed, edges=3000, wrong_answers=0):
                 if wrong_left and load.observed.startswith(model.HIT):
                     load.observed = model.hit_token(0xdead)
                     wrong_left -= 1
+                if wrong_waits and load.observed.startswith(model.WAIT):
+                    index = int(load.observed.split(":")[1])
+                    load.observed = model.wait_token((index + 1) % depth)
+                    wrong_waits -= 1
         if without_data and generator.random() < 0.6:
             queue.store_data(without_data.pop(0), generator.getrandbits(64))
         if edge != queue.first_edge and len(accepted) - committed < 40 and generator.random() < 0.6:
@@ -203,5 +207,44 @@ def test_random_wrong_answers_found():
     assert len(queue.errors) == 3, queue.errors
 
 
+def test_stepping_checked():
+    with pytest.raises(ValueError):
+        model.StoreQueueModel(l1_depth=24, stepping="B0")
+    with pytest.raises(ValueError):
+        model.StoreQueueModel(l1_depth=16, stepping="C0")
+    model.StoreQueueModel(l1_depth=32, stepping="B0")
+
+
+def test_wait_token():
+    assert model.normalize_token("WAIT:0x0b") == "WAIT:11"
+    assert model.normalize_token(model.wait_token(4)) == "WAIT:4"
+
+
+@pytest.mark.parametrize("stepping, answer, wrong", [("A0", "REPLAY", "WAIT:1"), ("B0", "WAIT:1", "REPLAY")])
+def test_wait_by_stepping(stepping, answer, wrong):
+    """A0 answers REPLAY where B0 waits, and each rejects the other's answer."""
+    trace = (f"option stepping={stepping} depth=16\n0 reset\n3 st addr=0x40 mask=0xff age=17\n"
+             f"5 ld0 addr=0x40 mask=0x0f age=18 expect={answer}\n6 ld1 addr=0x40 mask=0xf0 age=18 observed={wrong}\n"
+             "9 end errors=1\n")
+    assert model.run_trace(trace) == []
+
+
+@pytest.mark.parametrize("seed, depth", [(1, 16), (2, 32)])
+def test_random_b0_consistent(seed, depth):
+    queue = random_trace(seed, stepping="B0", depth=depth)
+    assert not queue.input_errors, queue.input_errors[:5]
+    assert not queue.errors, queue.errors[:5]
+    waits = [load for load in queue.finished_loads if any(token.startswith(model.WAIT) for token in load.allowed)]
+    assert len(waits) > 50
+    for load in waits:
+        assert len(load.allowed) == 1, load.allowed
+        assert 0 <= int(next(iter(load.allowed)).split(":")[1]) < depth
+
+
+def test_random_b0_wrong_index_found():
+    queue = random_trace(1, stepping="B0", depth=16, wrong_waits=3)
+    assert len(queue.errors) == 3, queue.errors
+
+
 if __name__ == "__main__":
     sys.exit(pytest.main([__file__, "-v"]))
