ECO revision of the model and the testbench, written by make eco-diff from build/eco/tree and applied by make eco-tree
diff -ruN -x __pycache__ base/model/gen_cases.py tree/model/gen_cases.py
--- base/model/gen_cases.py
+++ tree/model/gen_cases.py
@@ -21,6 +21,8 @@
 CASES = ROOT / "tests" / "cases"
 
 CLOCK_PERIOD = 952
+# The ECO revision's withhold, which --base-revision turns off
+WITHHOLD = True
 RUNS = ["workload", "latency", "depths", "hot_bank", "drain", "apb_reset", "core_reset",
         "table_reset", "apb_errors", "mixed"]
 
@@ -301,7 +303,7 @@
         self.name = name
         self.contexts = contexts
         self.rng = random.Random(seed)
-        self.top = lpm.LpmTop(contexts)
+        self.top = lpm.LpmTop(contexts, WITHHOLD)
         self.bench = lpm.Bench(self.top, CLOCK_PERIOD, clock_start, pclk_period, pclk_start)
         self.book = RouteBook()
         self.allocator = LineAllocator(self.rng)
@@ -823,6 +825,27 @@
     return max(grants)
 
 
+def check_withheld(scenario, line, after_line):
+    """Fails unless the first line grant after the given core line came in a
+    cycle that withheld the line's bank from the slices"""
+    grants = [edge for kind, edge in scenario.top.core.events if kind == "line_grant" and edge > after_line]
+    if not grants:
+        fail(f"{scenario.name}: line {line} was not written after core line {after_line}")
+    if (grants[0], line_bank(line)) not in scenario.top.core.withholds:
+        fail(f"{scenario.name}: line {line} was written at core line {grants[0]} without a withhold "
+             f"of bank {line_bank(line)}")
+    return grants[0]
+
+
+def rewrite_table(scenario, word, entries):
+    """Writes a table word again with the entries it holds, so that the command
+    stays busy for the drain of the lookups in flight and no route changes"""
+    for lane in range(4):
+        yield from stage(scenario, ADDR_DATA + 4 * lane, entries[lane])
+    yield from stage(scenario, ADDR_TABLE_WORD, word)
+    yield from command(scenario, OP_TABLE)
+
+
 # Pair lines, bank sweeps and the free-context walk
 
 PAIR_FIELD_HOP = 0xFEE
@@ -1106,6 +1129,20 @@
                                        for bank in range(lpm.BANKS) for pair in range(8)])
     sweep_cycles = 300
 
+    # Two lines of every bank for the write storm, each with a depth-1 chunk
+    storm_rng = random.Random(16)
+    storm_allocator = LineAllocator(storm_rng)
+    storm_allocator.used = allocator.used
+    storm_lines = [storm_allocator.anywhere(bank) for bank in range(lpm.BANKS) for _ in range(2)]
+    storm_hops = storm_rng.sample([hop for hop in range(1, 4096) if hop != PAIR_FIELD_HOP], len(storm_lines))
+    storm_data = {line: make_line([(0, hop)] + [(KEY_MASK, PAIR_FIELD_HOP)] * 7)
+                  for line, hop in zip(storm_lines, storm_hops)}
+    storm_prefixes = [0x3C0 + number for number in range(len(storm_lines))]
+    storm_words = {}
+    spread_entries(storm_words, storm_prefixes[0], [chunk_entry(line, 1) for line in storm_lines])
+    storm_cycles = 400
+    storm_grants = []
+
     def apb(sc):
         yield from apb_reset_start(sc)
         yield from load(sc, lines, words)
@@ -1116,12 +1153,19 @@
             yield from stage(sc, ADDR_DATA + 4 * index, (target_data >> (32 * index)) & 0xFFFFFFFF)
         yield from stage(sc, ADDR_LINE_ADDR, target)
         sc.marks["command"] = yield from command(sc, OP_LINE)
-        while "paused" not in sc.marks:
-            status, _error, _accept = yield from read(sc, ADDR_STATUS)
-            if not status & STATUS_BUSY:
-                fail("hot_bank: line write finished while the bank was hammered")
-        yield from poll_busy(sc)
-        check_line_written(sc, target, sc.marks["paused"])
+        if WITHHOLD:
+            yield from poll_busy(sc)
+            check_withheld(sc, target, sc.marks["command"])
+            if "paused" in sc.marks:
+                fail("hot_bank: line write outlasted the hammer")
+            yield from wait_until(lambda: "paused" in sc.marks)
+        else:
+            while "paused" not in sc.marks:
+                status, _error, _accept = yield from read(sc, ADDR_STATUS)
+                if not status & STATUS_BUSY:
+                    fail("hot_bank: line write finished while the bank was hammered")
+            yield from poll_busy(sc)
+            check_line_written(sc, target, sc.marks["paused"])
         yield from table_write(sc, 0x304 >> 2, check_word)
         sc.marks["checkable"] = True
 
@@ -1132,6 +1176,18 @@
             yield from table_write(sc, word, pair_words[word])
         sc.marks["pairs"] = True
 
+        # Write each bank's storm lines while its hammer runs, then their entries
+        for bank in range(lpm.BANKS):
+            yield from wait_until(lambda: ("hammer", bank) in sc.marks)
+            for line in storm_lines[2 * bank:2 * bank + 2]:
+                before = sc.core_line
+                yield from line_write(sc, line, storm_data[line])
+                storm_grants.append((line, before))
+            sc.marks[("written", bank)] = True
+        for word in sorted(storm_words):
+            yield from table_write(sc, word, storm_words[word])
+        sc.marks["storm"] = True
+
     def core(sc):
         yield from reset_start(sc)
         yield from wait_mark(sc, "loaded")
@@ -1177,15 +1233,60 @@
         yield from idle_core(10)
         sc.figures["pair lines checked"] = check_pairs(sc, pair_order, sc.result_log[mark:], first)
 
+        # Hammer each bank from all pipelines while two of its lines are written
+        # The hammer stops after storm_cycles, so that the base revision's
+        # writes, which wait for a free cycle, still end.
+        for bank in range(lpm.BANKS):
+            for pipeline, master in enumerate(sc.masters):
+                master.source = rotating_source(storm_rng, bank_prefixes[bank], pipeline)
+            yield from idle_core(60)
+            sc.marks[("hammer", bank)] = sc.core_line
+            start = sc.core_line
+            while ("written", bank) not in sc.marks and sc.core_line < start + storm_cycles:
+                yield
+            for master in sc.masters:
+                master.source = None
+            sc.marks[("paused", bank)] = sc.core_line
+            yield from wait_mark(sc, ("written", bank))
+            yield from wait_idle(sc)
+
+        # Look up every storm line
+        yield from wait_mark(sc, "storm")
+        keys = [0, KEY_MASK - 1]
+        for number, prefix in enumerate(storm_prefixes):
+            sc.masters[number % 8].source = sequence_source([prefix << 20 | key for key in keys])
+            if number % 8 == 7:
+                yield from wait_idle(sc)
+        yield from wait_idle(sc)
+        yield from idle_core(10)
+
     pick_watch = PickWatch(scenario)
     free_watch = FreeWatch(scenario)
     scenario.figures = {}
     scenario.run(core, apb)
     scenario.figures["fewest changed picks"] = pick_watch.check(scenario.name)
     scenario.figures["fewest free pairs"] = free_watch.check(scenario.name)
+    if WITHHOLD:
+        scenario.figures["storm withholds"] = check_storm(scenario, storm_grants)
     return scenario
 
 
+def check_storm(scenario, writes):
+    """Fails unless every storm write was granted in a withhold of its bank
+    while that bank was hammered, and the withhold reached every bank"""
+    banks = set()
+    for line, before in writes:
+        bank = line_bank(line)
+        grant = check_withheld(scenario, line, before)
+        if not scenario.marks[("hammer", bank)] <= grant < scenario.marks[("paused", bank)]:
+            fail(f"{scenario.name}: storm line {line} was written at core line {grant}, "
+                 f"outside the hammer of bank {bank}")
+        banks.add(bank)
+    if len(banks) != lpm.BANKS:
+        fail(f"{scenario.name}: the storm withheld only banks {sorted(banks)}")
+    return len(writes)
+
+
 def apb_irq(scenario):
     outputs = scenario.apb_master.last_outputs
     return bool(outputs and outputs[3])
@@ -1303,11 +1404,18 @@
         for index in range(8):
             yield from stage(sc, ADDR_DATA + 4 * index, (first_data >> (32 * index)) & 0xFFFFFFFF)
         yield from stage(sc, ADDR_LINE_ADDR, first_target)
-        yield from command(sc, OP_LINE)
+        first_command = yield from command(sc, OP_LINE)
+
+        # Hold a table write's drain across the APB reset instead
+        # A withhold grants the line write within a few pclk cycles.
+        if WITHHOLD:
+            yield from poll_busy(sc)
+            check_withheld(sc, first_target, first_command)
+            yield from rewrite_table(sc, 0x500 >> 2, words[0x500 >> 2])
         yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
         yield from idle(3)
         if sc.top.core.busy != 1:
-            fail("apb_reset: the core side has not taken the line write")
+            fail("apb_reset: the core side has not taken the command")
 
         # APB reset alone, with a write held across its end
         yield from apb_reset(sc, 5)
@@ -1571,7 +1679,13 @@
 
 
 def run_apb_errors(contexts):
-    scenario = Scenario("apb_errors", contexts, 10000, 5002, seed=9)
+    # A faster pclk keeps the busy errors inside the drain that holds BUSY
+    # in the ECO revision.
+    if WITHHOLD:
+        scenario = Scenario("apb_errors", contexts, 2856, 1714, seed=9)
+        scenario.apb_reset_lines = 24
+    else:
+        scenario = Scenario("apb_errors", contexts, 10000, 5002, seed=9)
     rng = scenario.rng
     allocator = scenario.allocator
     hot = 6
@@ -1652,8 +1766,14 @@
         yield from wait_mark_apb(sc, "saturated")
 
         # Errors while BUSY, with a line write held by the hot bank
+        # A withhold grants the line write within a few pclk cycles, so a
+        # table write's drain holds BUSY instead.
         yield from stage_line(sc, targets[0], target_data[0])
-        yield from command(sc, OP_LINE)
+        target_command = yield from command(sc, OP_LINE)
+        if WITHHOLD:
+            yield from poll_busy(sc)
+            check_withheld(sc, targets[0], target_command)
+            yield from rewrite_table(sc, 0x700 >> 2, words[0x700 >> 2])
         values = {address: sc.shadow.get(address, 0) for address in staging}
         yield from busy_errors(sc, values)
         yield from write(sc, ADDR_IRQ_ENABLE, 1)
@@ -1691,14 +1811,18 @@
         # Core reset while a line write waits on the hot bank
         sc.marks["hammer"] = True
         yield from wait_mark_apb(sc, "saturated_again")
-        yield from stage_line(sc, targets[1], target_data[1])
-        yield from command(sc, OP_LINE)
+        if WITHHOLD:
+            yield from rewrite_table(sc, 0x700 >> 2, words[0x700 >> 2])
+        else:
+            yield from stage_line(sc, targets[1], target_data[1])
+            yield from command(sc, OP_LINE)
         yield from read(sc, ADDR_STATUS, expect=STATUS_BUSY)
         sc.marks["abort"] = True
         status, _accept = yield from poll_busy(sc)
         if not status & STATUS_ABORTED:
-            fail(f"apb_errors: STATUS {status:#x} after a core reset cut the line write")
-        del sc.book.lines[targets[1]]
+            fail(f"apb_errors: STATUS {status:#x} after a core reset cut the command")
+        if not WITHHOLD:
+            del sc.book.lines[targets[1]]
         yield from read(sc, ADDR_IRQ_STATUS, expect=1)
         yield from write(sc, ADDR_IRQ_STATUS, 1)
         status = STATUS_CORE_RESET
@@ -2161,6 +2285,9 @@
         lpm.write_case(Path(folder) / name, bench, routes, scenario.flags, scenario.window,
                        scenario.latency_probe)
         figures = "".join(f", {key} {value}" for key, value in getattr(scenario, "figures", {}).items())
+        if WITHHOLD:
+            withholds = scenario.top.core.withholds
+            figures += f", withholds {len(withholds)}, withheld banks {len({bank for _edge, bank in withholds})}"
         print(f"{name}: {len(bench.core_lines)} core cycles, {len(bench.apb_lines)} pclk cycles, "
               f"{scenario.transfers} lookups, {len(scenario.results)} results, "
               f"{len(routes)} routes, edges at least {bench.closest} ps apart{figures}", flush=True)
@@ -2174,10 +2301,14 @@
                         help="regenerate into a temporary folder and fail if tests/cases differs")
     parser.add_argument("--runs", nargs="+", choices=RUNS, default=RUNS, help="runs to generate")
     parser.add_argument("--out", default=str(CASES), help="output folder")
+    parser.add_argument("--base-revision", action="store_true",
+                        help="model the base revision, whose line writes wait for a free cycle")
     parser.add_argument("--figures", action="store_true",
                         help="print the workload figure at CONTEXTS 16, 32, 64 and 96 and exit")
     args = parser.parse_args()
     contexts = lpm.read_contexts(ROOT)
+    global WITHHOLD
+    WITHHOLD = not args.base_revision
     try:
         if args.figures:
             for count in (16, 32, 64, 96):
diff -ruN -x __pycache__ base/model/lpm_model.py tree/model/lpm_model.py
--- base/model/lpm_model.py
+++ tree/model/lpm_model.py
@@ -35,6 +35,8 @@
 TABLE_WRITE_DELAY = 4
 # Drain register first reflects the old flags of S(W) at W+3
 DRAIN_DELAY = 3
+# Waiting cycles of a line write before its bank is withheld for one cycle
+WITHHOLD_WAIT = 16
 
 
 class ModelError(Exception):
@@ -287,8 +289,9 @@
 class Core:
     """Top-level core domain: reset pipeline, allocators, crossbars, update engine core side"""
 
-    def __init__(self, contexts):
+    def __init__(self, contexts, withhold=True):
         self.contexts = contexts
+        self.withhold_enabled = withhold
         self.slices = [Slice(index, contexts) for index in range(SLICES)]
         self.banks = [[None] * ROWS for _ in range(BANKS)]
         self.reset_pipeline = [None] * CORE_RESET_DEPTH
@@ -304,6 +307,7 @@
         self.copy_data = None
         self.xbar = [None] * SLICES
         self.events = []
+        self.withholds = []
 
     def reset(self):
         self.pointer = [SLICES - 1] * BANKS
@@ -317,6 +321,8 @@
         self.copy_address = 0
         self.line_request = None
         self.line_done_edge = None
+        self.wait_count = 0
+        self.withhold = False
         self.table_register = None
         self.table_spine = None
         self.table_edge = None
@@ -370,15 +376,19 @@
         update_data = self.update_data
         table_spine = self.table_spine
 
-        # Bank allocation
+        # Bank allocation, with the withheld bank's slices left out
+        withheld = self.line_request[0] if self.withhold else None
+        line_waiting = self.line_request is not None
         requests = [[] for _ in range(BANKS)]
         for index, slice_ in enumerate(slices):
-            if slice_.request is not None:
+            if slice_.request is not None and slice_.request[1] != withheld:
                 requests[slice_.request[1]].append(index)
         grants = [False] * SLICES
         new_bank_register = [None] * BANKS
         for bank in range(BANKS):
             requesters = requests[bank]
+            if bank == withheld:
+                self.withholds.append((edge, bank))
             if requesters:
                 pointer = self.pointer[bank]
                 winner = min(requesters, key=lambda index: (index - pointer - 1) & 7)
@@ -390,6 +400,14 @@
                 self.line_request = None
                 self.line_done_edge = edge + 1
                 self.events.append(("line_grant", edge))
+                line_waiting = False
+        if withheld is not None and line_waiting:
+            raise ModelError(f"core edge {edge}: line write not granted while bank {withheld} is withheld")
+
+        # Wait count and the withhold for the next cycle
+        if self.withhold_enabled:
+            self.withhold = line_waiting and self.wait_count == WITHHOLD_WAIT - 1
+            self.wait_count = (self.wait_count + 1) % WITHHOLD_WAIT if line_waiting else 0
 
         # Slices
         table_we = table_spine is not None
@@ -660,9 +678,9 @@
 class LpmTop:
     """lpm_top at its ports"""
 
-    def __init__(self, contexts):
+    def __init__(self, contexts, withhold=True):
         self.contexts = contexts
-        self.core = Core(contexts)
+        self.core = Core(contexts, withhold)
         self.apb = Apb()
         self.rst_n = 0
         self.presetn = 0
diff -ruN -x __pycache__ base/tb/lpm_top_tb.sv tree/tb/lpm_top_tb.sv
--- base/tb/lpm_top_tb.sv
+++ tree/tb/lpm_top_tb.sv
@@ -217,9 +217,15 @@
 
   // Case loading
   task automatic load_case();
+    string cases;
     string folder;
     string names [5] = '{"header.mem", "core_in.mem", "core_out.mem", "apb.mem", "route.mem"};
-    folder = {"tests/cases/", run, "/"};
+
+    // Take the case folder from +cases, else tests/cases
+    if (!$value$plusargs("cases=%s", cases) || cases == "") begin
+      cases = "tests/cases";
+    end
+    folder = {cases, "/", run, "/"};
 
     // Every file must be there
     foreach (names[i]) begin
