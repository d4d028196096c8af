--- a/tb/pathein_xbar_tb.sv
+++ b/tb/pathein_xbar_tb.sv
@@ -2259,15 +2259,58 @@
         check_in_blocked(NET_RSP);
     endtask
 
-    // Clusters 0 and 2 are inputs 0 and 1 of u_req_s1_0. Cluster 2 streams single flits to slice 0,
-    // which takes one every period cycles, and cluster 0 sends a 2-flit packet to slice 1 once a
-    // period and, once, a single flit to slice 0. At one phase of the credit return, cluster 0 is
-    // inside a packet in every cycle in which output 0 is open and short of credits, so cluster 2's
-    // younger head claims the output each time. Every phase is run against the waiting bound.
-    // The period is 5 and not the model's 2, because cluster 0 keeps only two credits beside the
-    // waiting head and output 1 of the tile gets each credit back five cycles after its grant.
-    task automatic test_starve();
-        int period;
+    // STARVED HEADER
+    // Two inputs of one tile, A and B, contend for output X. B streams single flits to X's endpoint,
+    // which takes one every period cycles, and A sends a 2-flit packet to another output Y once a
+    // period and, once, a single flit to X. At one phase of the credit return, A is inside a packet
+    // in every cycle in which X is open and short of credits, and with release 1.1's claim B's
+    // younger head claims X each time. Every phase is run against the waiting bound.
+    // The period is 5 and not the model's 2, because A keeps only two credits beside the waiting
+    // head and output Y gets each credit back five cycles after its grant. At the second stage
+    // it is 6, the shortest at which release 1.1's claim starves the head there (of 3 to 10,
+    // where 3 and 4 are shorter than the credit loops that A's packets cross).
+    // At the first stage A and B are endpoints 0 and 2, inputs 0 and 1 of the first-stage tile 0
+    // (u_req_s1_0 or u_rsp_s1_0), X leads to endpoint 0 and Y to endpoint 1. At the second stage A
+    // and B are endpoints 0 and 1, which reach the second-stage tile 0 (u_req_s2_0 or u_rsp_s2_0) on
+    // its inputs 0 and 1 through output 0 of each first-stage tile, X is its output 0 (endpoint 0)
+    // and Y its output 4 (endpoint 8). A and B meet nowhere else.
+    int starve_cases;
+    int starve_passed;
+    int starve_longest;
+
+    // Names by if, since a conditional of two string literals pads the shorter one
+    function automatic string net_name(int net);
+        if (net == NET_REQ)
+            return "request";
+        return "reply";
+    endfunction
+
+    function automatic string source_kind(int net);
+        if (net == NET_REQ)
+            return "cluster";
+        return "slice";
+    endfunction
+
+    function automatic string sink_kind(int net);
+        if (net == NET_REQ)
+            return "slice";
+        return "cluster";
+    endfunction
+
+    function automatic string starve_tile(int net, int stage);
+        if (net == NET_REQ)
+            return $sformatf("u_req_s%0d_0", stage);
+        return $sformatf("u_rsp_s%0d_0", stage);
+    endfunction
+
+    task automatic starve_case(int net, int stage, int phase, int period);
+        string source_name;
+        string sink_name;
+        string where;
+        int a_port;
+        int b_port;
+        int x_dest;
+        int y_dest;
         int bound;
         int start;
         int tick;
@@ -2276,62 +2319,311 @@
         int probe;
         bit starved;
 
-        period = 5;
+        source_name = source_kind(net);
+        sink_name = sink_kind(net);
+        a_port = 0;
+        b_port = stage == 1 ? 2 : 1;
+        x_dest = 0;
+        y_dest = stage == 1 ? 1 : 8;
+        where = $sformatf("%s %0d (%s input 0) waited", source_name, a_port, starve_tile(net, stage));
         bound = 512 + 2 * period + 16;
+        starve_cases += 1;
         watch_on = 1'b1;
-        watch_net = NET_REQ;
-        watch_port = 0;
-        for (int phase = 0; phase < period; phase++) begin
-            watch_log.delete();
-            set_consume(NET_REQ, 1000);
-            consume_period[NET_REQ][0] = period;
-            gen_len_min[NET_REQ] = 1;
-            gen_len_max[NET_REQ] = 1;
-            gen_permille[NET_REQ][2] = 1000;
-            gen_dest[NET_REQ][2] = 0;
-            start = int'(cycle) + 2 * period;
-            start -= (start - phase) % period;
-            probe_sent = start + 16 * period + 2;
-            probe = -1;
-            tick = start;
-
-            // Packets to slice 1, with the probe between two of them
-            while (probe < 0 && int'(cycle) - probe_sent <= bound) begin
-                script_packet(NET_REQ, 0, tick, 1, 2, 0);
-                if (tick + 2 == probe_sent)
-                    script_packet(NET_REQ, 0, probe_sent, 0, 1, 0);
-                tick += period;
-                wait_until(tick - 1);
-                foreach (watch_log[i]) begin
-                    if (watch_log[i].src == 4'd0)
-                        probe = i;
-                end
-            end
-            starved = probe < 0;
-            if (starved)
-                fail($sformatf("header starved: cluster 0 (u_req_s1_0 input 0) waited %0d cycles for slice 0 (output 0) at phase %0d, bound %0d",
-                               int'(cycle) - probe_sent, phase, bound));
-            stop_traffic();
-            drain_traffic(2000, "starve");
-
+        watch_net = net;
+        watch_port = x_dest;
+        watch_log.delete();
+        set_consume(net, 1000);
+        consume_period[net][x_dest] = period;
+        gen_len_min[net] = 1;
+        gen_len_max[net] = 1;
+        gen_permille[net][b_port] = 1000;
+        gen_dest[net][b_port] = x_dest;
+        start = int'(cycle) + 2 * period;
+        start -= (start - phase) % period;
+        probe_sent = start + 16 * period + 2;
+        probe = -1;
+        tick = start;
+
+        // Packets to Y, with the probe to X between two of them
+        while (probe < 0 && int'(cycle) - probe_sent <= bound) begin
+            script_packet(net, a_port, tick, y_dest, 2, 0);
+            if (tick + 2 == probe_sent)
+                script_packet(net, a_port, probe_sent, x_dest, 1, 0);
+            tick += period;
+            wait_until(tick - 1);
             foreach (watch_log[i]) begin
-                if (watch_log[i].src == 4'd0)
+                if (int'(watch_log[i].src) == a_port)
                     probe = i;
             end
-            if (probe < 0) begin
-                fail($sformatf("phase %0d: the header from cluster 0 never reached slice 0", phase));
-            end else begin
-                // The arrival is logged in the cycle after the flit was on the egress port
-                waited = int'(watch_log[probe].cycle) - 1 - probe_sent;
+        end
+        starved = probe < 0;
+        if (starved)
+            fail($sformatf("header starved: %s %0d cycles for %s %0d (output 0) at phase %0d, bound %0d",
+                           where, int'(cycle) - probe_sent, sink_name, x_dest, phase, bound));
+        stop_traffic();
+        drain_traffic(2000, "starve");
+
+        foreach (watch_log[i]) begin
+            if (int'(watch_log[i].src) == a_port)
+                probe = i;
+        end
+        if (probe < 0) begin
+            fail($sformatf("phase %0d: the header from %s %0d never reached %s %0d", phase, source_name, a_port,
+                           sink_name, x_dest));
+        end else begin
+            // The arrival is logged in the cycle after the flit was on the egress port
+            waited = int'(watch_log[probe].cycle) - 1 - probe_sent;
+            if (net == NET_REQ && stage == 1)
                 $display("starve: phase %0d, the header from cluster 0 reached slice 0 after %0d cycles", phase, waited);
-                if (waited > bound && !starved)
-                    fail($sformatf("header starved: cluster 0 (u_req_s1_0 input 0) waited %0d cycles for slice 0 (output 0) at phase %0d, bound %0d",
-                                   waited, phase, bound));
-            end
+            else
+                $display("starve: %s network, stage %0d (%s), phase %0d, the header from %s %0d reached %s %0d after %0d cycles",
+                         net_name(net), stage, starve_tile(net, stage), phase, source_name,
+                         a_port, sink_name, x_dest, waited);
+            if (waited > starve_longest)
+                starve_longest = waited;
+            if (waited > bound && !starved)
+                fail($sformatf("header starved: %s %0d cycles for %s %0d (output 0) at phase %0d, bound %0d",
+                               where, waited, sink_name, x_dest, phase, bound));
+            else if (!starved)
+                starve_passed += 1;
         end
         watch_on = 1'b0;
     endtask
 
+    // A claim binds until its own header is granted, even against an older header that reaches
+    // the tile later, as at the second stage, where a header arrives with the age it gathered at
+    // the first. At the second-stage tile 0, endpoint 0's 3-flit write claims output 0 (endpoint
+    // 0, holding its buffer full), while the older single flit from endpoint 1 waits at the first
+    // stage, whose output 0 has no credits because endpoint 3's flits for endpoint 8 (also
+    // holding) fill the second-stage input. Endpoint 8 then takes its flits, the single flit
+    // reaches the second stage behind the claim, and endpoint 0 takes its flits: the write must
+    // reach endpoint 0 first. A claim that moves to the older header lets the single flit go first.
+    task automatic starve_claim_binds(int net, output bit passed);
+        int write_index;
+        int single_index;
+        passed = 1'b0;
+        clear_arrivals();
+        log_on = 1'b1;
+        set_consume(net, 1000);
+        rx_hold[net][0] = 1'b1;
+        rx_hold[net][8] = 1'b1;
+        for (int k = 0; k < 6; k++)
+            queue_packet(net, 3, 8, 1, OP_READ, 0, 1'b0);
+        for (int k = 0; k < 3; k++)
+            queue_packet(net, 0, 0, 1, OP_READ, 0, 1'b0);
+        cycles(40);
+        queue_packet(net, 1, 0, 1, OP_READ, 0, 1'b0);
+        cycles(20);
+        queue_packet(net, 0, 0, 3, OP_WRITE, 0, 1'b0);
+        cycles(30);
+        rx_hold[net][8] = 1'b0;
+        cycles(40);
+        rx_hold[net][0] = 1'b0;
+        drain_traffic(1000, "starve, claim");
+        log_on = 1'b0;
+        write_index = -1;
+        single_index = -1;
+        foreach (arrivals[net][0][k]) begin
+            if (arrivals[net][0][k].src == 4'd0 && arrivals[net][0][k].flit[69:68] == 2'd3)
+                write_index = k;
+            if (arrivals[net][0][k].src == 4'd1)
+                single_index = k;
+        end
+        if (write_index < 0 || single_index < 0)
+            fail($sformatf("starve, claim: the write or the single flit never reached %s 0", sink_kind(net)));
+        else if (single_index < write_index)
+            fail($sformatf("starve, claim: the older single flit from %s 1 passed the write that claimed %s (output 0)",
+                           source_kind(net), starve_tile(net, 2)));
+        else
+            passed = 1'b1;
+    endtask
+
+    // Both networks, both stages, every phase of the credit return
+    task automatic test_starve();
+        bit bound_claims [2];
+        int period [3];
+        int only_stage;
+        period[1] = 5;
+        period[2] = 6;
+        only_stage = 0;
+        if ($value$plusargs("starve_period=%d", period[2]))
+            period[1] = period[2];
+        if ($value$plusargs("starve_stage=%d", only_stage))
+            ;
+        starve_cases = 0;
+        starve_passed = 0;
+        starve_longest = 0;
+        for (int phase = 0; phase < period[1] && only_stage != 2; phase++)
+            starve_case(NET_REQ, 1, phase, period[1]);
+        for (int stage = 1; stage <= 2; stage++) begin
+            for (int net = 0; net < 2; net++) begin
+                if ((net == NET_REQ && stage == 1) || (only_stage != 0 && stage != only_stage))
+                    continue;
+                for (int phase = 0; phase < period[stage]; phase++)
+                    starve_case(net, stage, phase, period[stage]);
+            end
+        end
+        for (int net = 0; net < 2; net++)
+            starve_claim_binds(net, bound_claims[net]);
+        $display("starve: %0d of %0d cases within the bound (%0d cycles at the first stage, %0d at the second, both networks, every phase), longest wait %0d cycles; a claim at the second stage held against a later, older header on %0d of 2 networks",
+                 starve_passed, starve_cases, 512 + 2 * period[1] + 16, 512 + 2 * period[2] + 16, starve_longest,
+                 int'(bound_claims[0]) + int'(bound_claims[1]));
+    endtask
+
+    // GAPS INSIDE A PACKET
+    // Endpoint 2 (input 1 of the first-stage tile 0) streams single flits to endpoint 0, which takes
+    // one every period cycles, so output 0 of the tile is short of credits. Endpoint 0 (input 0)
+    // then leaves a gap of gap cycles between the header and the data of one packet:
+    // - claim: a single flit to endpoint 0, then a 2-flit packet to endpoint 1 with the gap. The
+    //   single flit's header claims output 0 while its input is inside the packet, and the claim
+    //   waits for the gap (the gap of the claiming input's packet, and of the header's own input).
+    // - hold: a 3-flit packet to endpoint 0 with the gap, which holds output 0 through the gap.
+    // Every header that reaches endpoint 0 must do so within the bound of Interface plus the gap,
+    // and endpoint 2's stream must reach endpoint 0 again after the gap, within the bound.
+    int gap_longest_wait;
+    int gap_longest_idle;
+    int gap_longest_resume;
+    int gap_cases;
+    int gap_passed;
+
+    task automatic gap_case(int net, bit hold, int gap, int period);
+        string name;
+        string sink_name;
+        int bound;
+        int gap_end;
+        int resume;
+        int last;
+        int idle;
+        int waited;
+        int longest;
+        int errors;
+        int y_port;
+
+        if (hold)
+            name = {net_name(net), " network, hold"};
+        else
+            name = {net_name(net), " network, claim"};
+        sink_name = sink_kind(net);
+        bound = 512 + 2 * period + 16;
+        errors = error_count;
+        gap_cases += 1;
+        y_port = hold ? 0 : 1;
+        clear_arrivals();
+        log_on = 1'b1;
+        set_consume(net, 1000);
+        consume_period[net][0] = period;
+        gen_len_min[net] = 1;
+        gen_len_max[net] = 1;
+        gen_permille[net][2] = 1000;
+        gen_dest[net][2] = 0;
+        cycles(60);
+        if (hold) begin
+            queue_packet(net, 0, 0, 3, OP_WRITE, gap, 1'b0);
+        end else begin
+            queue_packet(net, 0, 0, 1, OP_READ, 0, 1'b0);
+            queue_packet(net, 0, 1, 2, OP_WRITE, gap, 1'b0);
+        end
+        cycles(gap + 200);
+        stop_traffic();
+        drain_traffic(2000, "gap");
+        log_on = 1'b0;
+
+        // The gap ends when endpoint 0 sends the first data flit of its packet
+        gap_end = -1;
+        foreach (arrivals[net][y_port][k]) begin
+            if (gap_end < 0 && arrivals[net][y_port][k].src == 4'd0 && arrivals[net][y_port][k].flit[69:68] == 2'd0)
+                gap_end = int'(arrivals[net][y_port][k].sent);
+        end
+        if (gap_end < 0) begin
+            fail($sformatf("gap, %s: the packet with the gap never arrived", name));
+            return;
+        end
+        resume = -1;
+        last = -1;
+        idle = 0;
+        longest = 0;
+        foreach (arrivals[net][0][k]) begin
+            if (last >= 0 && int'(arrivals[net][0][k].cycle) - last > idle)
+                idle = int'(arrivals[net][0][k].cycle) - last;
+            last = int'(arrivals[net][0][k].cycle);
+            if (arrivals[net][0][k].flit[69:68] != 2'd0) begin
+                waited = int'(arrivals[net][0][k].cycle) - 1 - int'(arrivals[net][0][k].sent);
+                if (waited > longest)
+                    longest = waited;
+                if (waited > bound + gap)
+                    fail($sformatf("gap, %s: a header from %0d waited %0d cycles for %s 0, bound %0d plus the gap of %0d",
+                                   name, arrivals[net][0][k].src, waited, sink_name, bound, gap));
+            end
+            if (resume < 0 && arrivals[net][0][k].src == 4'd2 && int'(arrivals[net][0][k].sent) > gap_end)
+                resume = int'(arrivals[net][0][k].cycle) - 1 - gap_end;
+        end
+        if (resume < 0)
+            fail($sformatf("gap, %s: the stream from 2 never reached %s 0 again after the gap", name, sink_name));
+        else if (resume > bound)
+            fail($sformatf("gap, %s: the stream from 2 reached %s 0 again %0d cycles after the gap ended, not within %0d",
+                           name, sink_name, resume, bound));
+        $display("gap: %s, a gap of %0d cycles; longest header wait %0d cycles (bound %0d + %0d), output idle up to %0d cycles, stream back %0d cycles after the gap",
+                 name, gap, longest, bound, gap, idle, resume);
+        if (longest > gap_longest_wait)
+            gap_longest_wait = longest;
+        if (idle > gap_longest_idle)
+            gap_longest_idle = idle;
+        if (resume > gap_longest_resume)
+            gap_longest_resume = resume;
+        if (error_count == errors)
+            gap_passed += 1;
+    endtask
+
+    task automatic test_gap();
+        int period;
+        int gap;
+        period = 5;
+        gap = 60;
+        gap_cases = 0;
+        gap_passed = 0;
+        gap_longest_wait = 0;
+        gap_longest_idle = 0;
+        gap_longest_resume = 0;
+        for (int net = 0; net < 2; net++) begin
+            gap_case(net, 1'b0, gap, period);
+            gap_case(net, 1'b1, gap, period);
+        end
+        $display("gap: %0d of %0d cases pass, gaps of %0d cycles: longest header wait %0d cycles (bound %0d + %0d), output idle up to %0d cycles, stream back within %0d cycles",
+                 gap_passed, gap_cases, gap, gap_longest_wait, 512 + 2 * period + 16, gap, gap_longest_idle,
+                 gap_longest_resume);
+    endtask
+
+    // Uniform packets of 1 to 3 flits at every input, random destinations, sinks always taking.
+    // One window of 1500 cycles moves by up to 3% from seed to seed with packets, so a throughput
+    // comparison takes +window=20000 (up to 1.3% over four seeds) and the mean of several seeds.
+    task automatic test_packets();
+        longint start_count [2];
+        int warm;
+        int window;
+        real request;
+        real reply;
+        warm = 300;
+        window = 1500;
+        if ($value$plusargs("window=%d", window))
+            ;
+        watchdog_cycles = int'(cycle) + warm + window + 3000;
+        set_traffic(NET_REQ, 1000, 1, 3);
+        set_traffic(NET_RSP, 1000, 1, 3);
+        set_consume(NET_REQ, 1000);
+        set_consume(NET_RSP, 1000);
+        cycles(warm);
+        start_count[NET_REQ] = delivered[NET_REQ];
+        start_count[NET_RSP] = delivered[NET_RSP];
+        cycles(window);
+        request = real'(delivered[NET_REQ] - start_count[NET_REQ]) / real'(window);
+        reply = real'(delivered[NET_RSP] - start_count[NET_RSP]) / real'(window);
+        // Figures of their own, so that the workload run's stay the bench's figures
+        $display("FIGURE packets_request_flits_per_cycle %0.3f", request);
+        $display("FIGURE packets_reply_flits_per_cycle %0.3f", reply);
+        $display("packets: request %0.3f, reply %0.3f flits a cycle with packets of 1 to 3 flits", request, reply);
+        drain_traffic(2000, "packets");
+    endtask
+
     task automatic test_power();
         // Reads outstanding at every slice, finite reply queues
         note("drain with reads outstanding");
@@ -2972,6 +3264,10 @@
 
         case (test_name)
             "workload": watchdog_cycles = 6000;
+            "packets": watchdog_cycles = 6000;
+            "starve": watchdog_cycles = 40000;
+            "gap": watchdog_cycles = 20000;
+            "claim": watchdog_cycles = 66000;
             "age": watchdog_cycles = 30000;
             "held": watchdog_cycles = 30000;
             "power": watchdog_cycles = 20000;
@@ -3009,6 +3305,14 @@
             "age": test_age();
             "held": test_held();
             "starve": test_starve();
+            "gap": test_gap();
+            "packets": test_packets();
+            // The three runs of the claim ECO as one, for a run list of at most twelve runs
+            "claim": begin
+                test_starve();
+                test_gap();
+                test_packets();
+            end
             "power": test_power();
             "rail_loss": test_rail_loss();
             "resets": test_resets();
