--- a/model/NOTES.rst
+++ b/model/NOTES.rst
@@ -18,8 +18,10 @@
 - The output claim follows the tile. It is decided on the state at the start
   of the cycle and binds the output from the next cycle, so a younger header
   can still take the output in the cycle in which the claim is set. A held
-  output takes no new claim, an input inside a packet makes none, and a claim
-  can be set in the cycle in which another packet starts on the output.
+  output takes no new claim, and a claim can be set in the cycle in which
+  another packet starts on the output. An input inside a packet claims too
+  (release 1.2); ``--claim between`` gives release 1.1's claim, in which it
+  makes none.
 - Least-recently-granted order starts, after reset, with the lower-numbered
   port first, as in the tile. The model reorders on header grants only, which
   gives the same order, because an input inside a packet is granted nothing
@@ -93,19 +95,36 @@
 - Headers from input 0 arrive fresh. The re-aging of a saturated header at the
   tile output, the register unit, the error flags and reset are not modelled.
 - The claim is decided as in the tile, on the state at the start of the
-  cycle, and binds from the next cycle. With this timing the packets size
-  finds a starved header with every fix on (run record "Protocol models with
-  the tile's claim timing").
-  An input inside a packet is no claim candidate, so a younger header of
-  another input can take the claim, and the older header then finds the
-  output claimed each time its own input is between packets.
+  cycle, and binds from the next cycle. A header whose input is inside a
+  packet is a claim candidate too (``CLAIM_INSIDE_PACKET``, the fix of G6), and
+  its claim waits for that packet to end. Without the fix the packets size
+  finds a starved header: a younger header of another input takes the claim
+  whenever the older one's input is inside a packet (run record "Protocol
+  models with the tile's claim timing"). ``CLAIM_AFTER_ARRIVAL`` gives the
+  narrower rule, in which an input inside a packet claims only once the
+  packet's last flit is in its buffer (with ``ARRIVAL_COMPLETES`` also when it
+  arrives in the claim cycle).
 - Order between packets of one source is given by the FIFO queues and is not
   checked with sequence numbers.
 - Starvation is a count of packets that pass a waiting header, either on its
   output while its input is between packets or on its own input while it is
-  eligible. Gaps inside a packet are the sender's choice and are not counted.
-  The limit is 3 at every size. It is the smallest value that the packets and
-  three-input sizes meet, and the deep size needs only 1.
+  eligible. The limit is 3 at every size. It is the smallest value that the
+  packets and three-input sizes meet, and the deep size needs only 1.
+- A second count takes the cycles that a waiting header loses while its
+  output has the credits for it and for the header that claims the output.
+  A cycle in which a sender's gap holds the header back is counted apart and
+  not against the limit: a gap in the packet that holds the output, in the
+  open packet of the input that claims it, or at the header's own input. Every
+  sender may hold back a data flit of an open packet for any number of cycles,
+  and the packets size must reach each of the three kinds (covers). The limit
+  (``LOST_LIMIT``) is 4, the smallest that the packets size meets.
+- Only input 0 sends packets of more than one flit. ``SECOND_PACKETS`` lets
+  input 1 send 2-flit packets to output 0: that size finds a header that loses
+  cycles without limit, with no claim and no gap (run record "Choice of the
+  claim rule"), and is not in ``make model``.
+- ``FIND_CLAIM_GAP`` makes it an error when a claimed output idles for a gap in
+  the claiming input's open packet while another header could use it (the
+  case that a claim inside a packet widens). Every rule finds it.
 - Without sticky saturation the model finds no starvation at these sizes. A
   wrapped header reads young for one tick in four here, against 512 ticks in
   1024 in the tile, and the claim and the LRG order then still let it through.
--- a/model/allocator_pipeline.m
+++ b/model/allocator_pipeline.m
@@ -9,13 +9,23 @@
   TICK_GAP: 1;                     -- most cycles in a row without an age tick
   BYPASS_LIMIT: 3;
   SINGLES_ONLY: false;             -- every input sends one-flit packets to output 0
+  SECOND_PACKETS: false;           -- input 1 sends 2-flit packets to output 0 as well
 
   -- FIXES, SWITCHED OFF ONE AT A TIME BY MAKE MODEL-FAULTS
   OUTPUT_CLAIM: true;              -- R5
+  CLAIM_INSIDE_PACKET: true;       -- G6, a header whose input is inside a packet claims too
   LRG_TIES: true;                  -- C2
   STICKY_SATURATION: true;         -- C2
   OPEN_PACKET_HOLDS_INPUT: true;   -- C6
 
+  -- SETTINGS OF THE CLAIM
+  CLAIM_AFTER_ARRIVAL: false;      -- the narrower rule: an input inside a packet claims only
+                                   -- once that packet's last flit is in its buffer
+  ARRIVAL_COMPLETES: false;        -- with it, a last flit arriving in the claim cycle counts
+  FIND_CLAIM_GAP: false;           -- report a claimed output that idles for a gap in the
+                                   -- claiming input's open packet
+  LOST_LIMIT: 4;                   -- waiting cycles of a header, less credits and gaps
+
 type
   Input: 0..INPUTS - 1;
   Output: 0..OUTPUTS - 1;
@@ -25,7 +35,8 @@
   Slot: 0..DEPTH - 1;
   Count: 0..DEPTH;
   Arrival: 0..OUTPUTS * MAX_LENGTH + 2;   -- none, data flit, a header per output and length, a saturated one-flit header
-  Single: 0..2;                           -- none, a one-flit packet to output 0, the same arriving saturated
+  Single: 0..4;                           -- none, a one-flit packet to output 0, the same arriving saturated,
+                                          -- a data flit, a 2-flit packet to output 0
 
   Entry: record
     length: Length;
@@ -77,6 +88,7 @@
   end;
 
   bypassed: array [Input] of array [Output] of 0..BYPASS_LIMIT;
+  lost: array [Input] of array [Output] of 0..LOST_LIMIT;
   since_tick: 0..TICK_GAP;
 
 -- TABLE LOOKUPS
@@ -154,6 +166,13 @@
          & available[o] >= queue[i][o].entries[0].length;
 end;
 
+-- An input inside a packet whose next flit has not arrived: the sender's gap. A packet that
+-- has started on an output had the credits for all its flits, so it waits for nothing else.
+function in_gap(i: Input): boolean;
+begin
+  return open[i].left > 0 & queue[i][open[i].output].count = 0;
+end;
+
 -- ENVIRONMENT
 
 function arrival_output(a: Arrival): Output;
@@ -176,6 +195,10 @@
 begin
   if s = 2 then
     return OUTPUTS * MAX_LENGTH + 2;
+  elsif s = 3 then
+    return 1;
+  elsif s = 4 then
+    return 3;
   end;
   return s * 2;
 end;
@@ -296,6 +319,7 @@
   grant[o].input := i;
   grant[o].length := length;
   bypassed[i][o] := 0;
+  lost[i][o] := 0;
 
   if length > 0 then
     make_most_recent_output(i, o);
@@ -327,6 +351,7 @@
   winner: Winners;
   claiming: Winners;
   was_head: array [Input] of array [Output] of boolean;
+  candidate: array [Input] of boolean;
   oldest: Input;
   grants: 0..OUTPUTS;
 begin
@@ -355,9 +380,17 @@
     for o: Output do
       was_head[i][o] := queue[i][o].count > 0;
     end;
+    -- Claim candidates on the state at the start of the cycle: between packets, or, with the
+    -- fix, inside one, and with the narrower rule only once its last flit is in the buffer.
+    candidate[i] := open[i].left = 0
+                    | (CLAIM_INSIDE_PACKET
+                       & (!CLAIM_AFTER_ARRIVAL | queue[i][open[i].output].count >= open[i].left));
   end;
   for i: Input do
     arrive(i, arrival[i]);
+    if ARRIVAL_COMPLETES & open[i].left > 0 & CLAIM_INSIDE_PACKET then
+      candidate[i] := queue[i][open[i].output].count >= open[i].left;
+    end;
   end;
 
   -- INPUT STAGE
@@ -405,13 +438,14 @@
   -- OUTPUT CLAIM
   -- The claim is decided on the state at the start of the cycle, as in the
   -- tile, and set only after this cycle's grants, so that it binds from the
-  -- next cycle. Arrivals and inputs inside a packet take no part.
+  -- next cycle. Arrivals take no part, and inputs inside a packet only with
+  -- CLAIM_INSIDE_PACKET.
   undefine claiming;
   for o: Output do
     if OUTPUT_CLAIM & isundefined(held[o]) & isundefined(claim[o]) then
       undefine oldest;
       for i: Input do
-        if was_head[i][o] & open[i].left = 0 & is_header(i, o) then
+        if was_head[i][o] & candidate[i] & is_header(i, o) then
           if isundefined(oldest) then
             oldest := i;
           elsif output_beats(o, i, oldest) then
@@ -447,6 +481,47 @@
     end;
   end;
 
+  -- WAITING CYCLES
+  -- A waiting header loses a cycle when it is not granted although its output has the credits
+  -- for it and for the header that claims it. Cycles lost to a sender's gap are counted
+  -- apart: in the packet that holds the output, in the open packet of the input that claims
+  -- it, and at the header's own input. The rest must stay within LOST_LIMIT.
+  for i: Input do
+    for o: Output do
+      if is_header(i, o) & (isundefined(winner[o]) | winner[o] != i)
+         & available[o] >= queue[i][o].entries[0].length
+         & (isundefined(claim[o]) | claim[o] = i
+            | (is_header(claim[o], o) & available[o] >= queue[claim[o]][o].entries[0].length)) then
+        if !isundefined(held[o]) & in_gap(held[o]) then
+          cover "gap in the packet that holds the output" true;
+        elsif !isundefined(claim[o]) & claim[o] != i & in_gap(claim[o]) then
+          cover "gap in the open packet of the claiming input" true;
+        elsif in_gap(i) then
+          cover "gap at the header's own input" true;
+        else
+          if lost[i][o] = LOST_LIMIT then
+            error "header lost too many cycles";
+          end;
+          lost[i][o] := lost[i][o] + 1;
+        end;
+      end;
+    end;
+  end;
+
+  -- F1: a claimed output idles while the claiming input waits for its sender, and another
+  -- input's header waits for it with the credits it needs.
+  if FIND_CLAIM_GAP then
+    for o: Output do
+      if !isundefined(claim[o]) & isundefined(winner[o]) & in_gap(claim[o]) then
+        if exists x: Input do
+             x != claim[o] & is_header(x, o) & available[o] >= queue[x][o].entries[0].length
+           end then
+          error "claimed output idles for a gap in the claiming input's packet";
+        end;
+      end;
+    end;
+  end;
+
   -- PROGRESS
   -- With every credit home and no packet waiting for a flit from its sender,
   -- nothing outside the tile can hold a flit back.
@@ -540,6 +615,7 @@
       queue[i][o].count := 0;
       registered[i][o] := false;
       bypassed[i][o] := 0;
+      lost[i][o] := 0;
     end;
     for a: Output do
       for b: Output do
@@ -571,7 +647,9 @@
 
 -- Unless SINGLES_ONLY, input 0 sends packets of 1 to 3 flits to either output,
 -- fresh only. Inputs 1 and 2 send one-flit packets to output 0 only, fresh or
--- saturated, as from an upstream tile. This keeps the state count down.
+-- saturated, as from an upstream tile. This keeps the state count down. With
+-- SECOND_PACKETS input 1 sends fresh 2-flit packets to output 0 too. Every
+-- sender may hold back a data flit of its open packet for any number of cycles.
 ruleset first: Arrival; second: Single; third: Single; returned_first: boolean;
         returned_second: boolean; tick: boolean do
   rule "clock"
@@ -580,6 +658,8 @@
     & (!SINGLES_ONLY -> first != OUTPUTS * MAX_LENGTH + 2)
     & (INPUTS > 1 -> legal(1, single(second)))
     & (INPUTS > 2 -> legal(2, single(third)))
+    & (!SECOND_PACKETS -> second < 3)
+    & third < 3
     & (INPUTS < 2 -> second = 0)
     & (INPUTS < 3 -> third = 0)
     & (returned_first -> sink[0].count > 0)
--- a/model/check.py
+++ b/model/check.py
@@ -45,11 +45,12 @@
     parser.add_argument("--without", help="switch a fix off and expect the model to fail")
     parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
     parser.add_argument("--read", metavar="LOG", help="judge a saved run output instead of running")
+    parser.add_argument("--covers", action="store_true", help="fail unless every cover is hit")
     arguments = parser.parse_args()
 
     if arguments.read:
         return judge(pathlib.Path(arguments.read).stem, pathlib.Path(arguments.read).read_text(),
-                     0, arguments.without, 0.0, "")
+                     0, arguments.without, 0.0, "", covers=arguments.covers)
 
     if shutil.which("rumur") is None:
         print("rumur is not installed (Debian package rumur)")
@@ -91,19 +92,27 @@
     seconds = time.monotonic() - start
     log = run.stdout + run.stderr
     (build / f"{name}.log").write_text(log)
-    return judge(name, log, run.returncode, arguments.without, seconds, text, build)
+    return judge(name, log, run.returncode, arguments.without, seconds, text, build, arguments.covers)
 
 
-def judge(name, log, code, without, seconds, text, build=None):
-    # A run counts only with its state count and one of the two verdicts
+def judge(name, log, code, without, seconds, text, build=None, covers=False):
+    # A run counts only with its state count and one of the two verdicts. Rumur counts a cover
+    # that was never hit as an error without a trace: that alone is no error of the model here,
+    # and it fails the run only where every cover must be hit.
     counts = re.search(r"(\d+) states, (\d+) rules fired", log)
-    clean = "No error found" in log
+    hit = re.findall(r'cover "([^"]+)" hit (\d+) times', log)
+    missed = re.findall(r'cover "([^"]+)" not hit', log)
+    errors = re.search(r"(\d+) error\(s\) found", log)
+    clean = "No error found" in log or (bool(missed) and errors is not None and int(errors.group(1)) == len(missed))
     traced = "error trace for the error" in log or re.search(r'liveness property "[^"]+" violated', log)
     if not counts or clean == bool(traced):
         print(f"{name}: FAIL, the run's output can't be read")
         return 1
     size = f"{counts.group(1)} states, {counts.group(2)} rules, {seconds:.0f} s"
-    passed = code == 0 and clean
+    passed = (code == 0 or missed) and clean
+    if passed and covers and missed:
+        print(f"{name}: FAIL, cover not hit: {', '.join(missed)} ({size})")
+        return 1
 
     # REPORT
     if without:
@@ -118,6 +127,10 @@
     print(f"{name}: no error ({size})")
     for checked in properties(text):
         print(f"  checked {checked}")
+    for cover, times in hit:
+        print(f"  covered {cover}: {times} times")
+    for cover in missed:
+        print(f"  not covered {cover}")
     return 0
 
 if __name__ == "__main__":
--- a/model/cycle_model.py
+++ b/model/cycle_model.py
@@ -28,9 +28,12 @@
 
 
 class Tile:
-    def __init__(self, depth, route_stage):
+    def __init__(self, depth, route_stage, claim_inside=True):
         self.depth = depth
         self.route_stage = route_stage
+        # Release 1.2: a header whose input is inside a packet claims too (claim_inside).
+        # Release 1.1: only inputs between packets claim.
+        self.claim_inside = claim_inside
         self.queues = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
         self.occupancy = [0] * PORTS
         self.credits = [depth] * PORTS
@@ -58,7 +61,7 @@
         in_credit = [0] * PORTS
 
         # The claim is decided on the state at the start of the cycle: heads already queued,
-        # holds and claims as registered, and inputs between packets.
+        # holds and claims as registered, and the inputs inside a packet.
         start_heads = [[queue[0] if queue else None for queue in row] for row in self.queues]
         start_held = list(self.held)
         start_claim = list(self.claim)
@@ -115,7 +118,8 @@
         # OUTPUT CLAIM
         # A claim set in this cycle binds the output from the next one, so a younger head can
         # still be granted now. A held output takes no new claim, but a claim can be set in the
-        # cycle in which another packet starts, and then waits for that packet to end.
+        # cycle in which another packet starts, and then waits for that packet to end. A claim
+        # of an input inside a packet waits for that packet to end as well.
         for o in range(PORTS):
             if start_held[o] is not None or start_claim[o] is not None:
                 continue
@@ -123,7 +127,7 @@
             oldest = None
             for i in range(PORTS):
                 head = start_heads[i][o]
-                if head is not None and head.length and not start_locked[i]:
+                if head is not None and head.length and (self.claim_inside or not start_locked[i]):
                     key = (self.waited(head, cycle), -order.index(i))
                     if oldest is None or key > oldest[0]:
                         oldest = (key, i, head)
@@ -185,12 +189,12 @@
 
 
 class Network:
-    def __init__(self, depth, lengths, seed):
+    def __init__(self, depth, lengths, seed, claim_inside=True):
         rng = random.Random(seed)
         self.depth = depth
         self.sources = [Source(depth, lengths, rng) for _ in range(16)]
-        self.stage1 = [Tile(depth, 0), Tile(depth, 0)]
-        self.stage2 = [Tile(depth, 1), Tile(depth, 1)]
+        self.stage1 = [Tile(depth, 0, claim_inside), Tile(depth, 0, claim_inside)]
+        self.stage2 = [Tile(depth, 1, claim_inside), Tile(depth, 1, claim_inside)]
 
         # PIPELINES
         self.source_to_tile = Delay(2, 16, None)         # endpoint register, edge register
@@ -256,9 +260,9 @@
             self.stage2_credit_in[u] = [sink_returned[2 * k + u] for k in range(PORTS)]
 
 
-def measure(depth, lengths, seed, warm_up, cycles):
-    request = Network(depth, lengths, seed)
-    reply = Network(depth, lengths, seed + 1)
+def measure(depth, lengths, seed, warm_up, cycles, claim_inside=True):
+    request = Network(depth, lengths, seed, claim_inside)
+    reply = Network(depth, lengths, seed + 1, claim_inside)
     for cycle in range(warm_up + cycles):
         if cycle == warm_up:
             request.delivered = 0
@@ -274,13 +278,17 @@
     parser.add_argument("--warm-up", type=int, default=2000)
     parser.add_argument("--cycles", type=int, default=10000)
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--claim", choices=["inside", "between"], default="inside",
+                        help="inside: release 1.2, a header inside a packet claims too; "
+                             "between: release 1.1, only inputs between packets claim")
     arguments = parser.parse_args()
+    inside = arguments.claim == "inside"
 
     for depth in [int(d) for d in arguments.depths.split(",")]:
-        request, reply = measure(depth, [1], arguments.seed, arguments.warm_up, arguments.cycles)
+        request, reply = measure(depth, [1], arguments.seed, arguments.warm_up, arguments.cycles, inside)
         print(f"DEPTH {depth} request {request:.2f} reply {reply:.2f}", flush=True)
     for depth in [int(d) for d in arguments.depths.split(",")]:
-        request, reply = measure(depth, [1, 2, 3], arguments.seed, arguments.warm_up, arguments.cycles)
+        request, reply = measure(depth, [1, 2, 3], arguments.seed, arguments.warm_up, arguments.cycles, inside)
         print(f"DEPTH {depth} mixed request {request:.2f} reply {reply:.2f}", flush=True)
 
 
