--- a/model/sbs_model.py
+++ b/model/sbs_model.py
@@ -37,6 +37,63 @@
     return sorted(timestamps, key=functools.cmp_to_key(compare_age))
 
 
+def ranks_ahead(a, b):
+    """Class first, then age, for entries with priority and timestamp."""
+    if a["priority"] != b["priority"]:
+        return a["priority"] > b["priority"]
+    return older(a["timestamp"], b["timestamp"])
+
+
+def knock_out(nodes):
+    """Winner of a tree that reduces groups of four nodes, None for an invalid node.
+    Nodes 0 and 1 and nodes 2 and 3 meet first, then the two winners, and the
+    higher node wins only when it ranks strictly ahead of a valid lower node."""
+    def meet(lower, higher):
+        if higher is not None and (lower is None or ranks_ahead(higher[1], lower[1])):
+            return higher
+        return lower
+
+    while len(nodes) > 1:
+        nodes = nodes + [None] * (-len(nodes) % 4)
+        nodes = [meet(meet(nodes[index], nodes[index + 1]), meet(nodes[index + 2], nodes[index + 3]))
+                 for index in range(0, len(nodes), 4)]
+    return nodes[0]
+
+
+def merge(candidates):
+    """Bank whose candidate the merge takes, from one candidate or None per bank."""
+    valid = [bank for bank, candidate in enumerate(candidates) if candidate is not None]
+    if not valid:
+        return None
+
+    # A lower bank goes before a higher one unless the higher one ranks strictly ahead
+    for bank in valid:
+        if all(ranks_ahead(candidates[bank], candidates[other]) if other < bank
+               else not ranks_ahead(candidates[other], candidates[bank]) for other in valid if other != bank):
+            return bank
+
+    # Timestamps 2048 or more ticks apart can leave no such candidate
+    class_1 = [bank for bank in valid if candidates[bank]["priority"]]
+    return (class_1 or valid)[0]
+
+
+def drain_order(cells, slots_per_bank):
+    """Order in which the merge takes the cells of one egress link once all are
+    eligible. Each cell is a dict with slot, priority and timestamp."""
+    banks = [Bank(bank_index, slots_per_bank) for bank_index in range(BANKS)]
+    table = [[None] * slots_per_bank for _ in range(BANKS)]
+    for cell in cells:
+        table[cell["slot"] % BANKS][cell["slot"] // BANKS] = \
+            {"timestamp": cell["timestamp"], "link": 0, "priority": cell["priority"], "eligible": True}
+    order = []
+    while len(order) < len(cells):
+        candidates = [bank.candidate(table[bank.bank_index], 0) for bank in banks]
+        winner = candidates[merge(candidates)]
+        order.append(next(cell for cell in cells if cell["slot"] == winner["slot"]))
+        table[winner["slot"] % BANKS][winner["slot"] // BANKS] = None
+    return order
+
+
 def fill_level(occupancy, slots_per_bank):
     slots = BANKS * slots_per_bank
     if occupancy >= slots - STOP_RESERVE:
@@ -86,20 +143,13 @@
         return entry is not None and entry["eligible"]
 
     def candidate(self, snapshot, link):
-        best = None
-        for local, entry in enumerate(snapshot):
-            if entry is None or not entry["eligible"] or entry["link"] != link:
-                continue
-            if best is None or older(entry["timestamp"], snapshot[best]["timestamp"]):
-                best = local
-        if best is None:
+        nodes = [(local, entry) if entry is not None and entry["eligible"] and entry["link"] == link else None
+                 for local, entry in enumerate(snapshot)]
+        winner = knock_out(nodes)
+        if winner is None:
             return None
-        entry = snapshot[best]
-        for other in snapshot:
-            if other is not None and other["eligible"] and other["link"] == link \
-                    and older(other["timestamp"], entry["timestamp"]):
-                raise ValueError(f"link {link}: eligible timestamps lie 2048 or more ticks apart")
-        return {"slot": best * BANKS + self.bank_index,
+        local, entry = winner
+        return {"slot": local * BANKS + self.bank_index,
                 "timestamp": entry["timestamp"],
                 "priority": entry["priority"]}
 
