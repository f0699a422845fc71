Release 1.3: RTL and reference model of the first-iteration syndrome weight.
Applied with patch -p1 to a copy of the release 1.2 tree (make eco-tree).

diff --git a/model/decoder.py b/model/decoder.py
index 36a7664..061499e 100644
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -141,9 +141,21 @@ class Decoder:
 
     def iterate(self, posterior, slots, states, iteration, observer=None):
         """One iteration in place; returns (syndromes zero, no decision changed)."""
+        syndrome_clear, unchanged, _ = self.iterate_weighed(posterior, slots, states,
+                                                            iteration, observer)
+        return syndrome_clear, unchanged
+
+    def iterate_weighed(self, posterior, slots, states, iteration, observer=None):
+        """One iteration in place; returns (syndromes zero, no decision changed, weight).
+
+        The weight is the number of check rows whose row syndrome (section 3.3, item 8)
+        is nonzero, each taken on the posteriors as its row reads them, so that a row of a
+        later layer sees the write-backs of the earlier layers of the same iteration.
+        """
         first = iteration == 0
         syndrome_clear = True
         unchanged = True
+        weight = 0
         for row_number, edges in enumerate(self.rows):
             old_state = states[row_number]
             old_generator = None if first else MessageGenerator(old_state)
@@ -174,7 +186,8 @@ class Decoder:
             states[row_number] = state
             if syndrome:
                 syndrome_clear = False
-        return syndrome_clear, unchanged
+                weight += 1
+        return syndrome_clear, unchanged, weight
 
     def decode_budgets(self, posterior_in, budgets=range(1, 9), observer=None):
         """Results for every budget from one run to the largest budget."""
@@ -183,9 +196,12 @@ class Decoder:
         states = [RowState() for _ in range(ROWS)]
         snapshots = []
         converged_at = None
+        first_weight = 0
         for iteration in range(max(budgets)):
-            syndrome_clear, unchanged = self.iterate(posterior, slots, states, iteration,
-                                                     observer)
+            syndrome_clear, unchanged, weight = self.iterate_weighed(posterior, slots, states,
+                                                                     iteration, observer)
+            if iteration == 0:
+                first_weight = weight
             decisions = [hard_decision(values) for values in posterior]
             converged = syndrome_clear and unchanged
             snapshots.append((decisions, converged))
@@ -197,7 +213,8 @@ class Decoder:
             performed = min(budget, len(snapshots))
             decisions, converged = snapshots[performed - 1]
             failing = self.syndrome_failures(decisions)
-            results[budget] = DecodeResult(decisions, converged, performed, budget, failing)
+            results[budget] = DecodeResult(decisions, converged, performed, budget, failing,
+                                           first_weight)
         return results
 
     def decode(self, posterior_in, budget=RESET_BUDGET):
@@ -205,12 +222,17 @@ class Decoder:
 
 
 class DecodeResult:
-    def __init__(self, decisions, converged, iterations, budget, failing):
+    """first_weight is the syndrome weight of iteration 0 (release 1.3, status [31:24]):
+    the number of the 192 check rows whose row syndrome on the posteriors as read was
+    nonzero in the codeword's first iteration. It is the same for every budget."""
+
+    def __init__(self, decisions, converged, iterations, budget, failing, first_weight=0):
         self.decisions = decisions
         self.converged = converged
         self.iterations = iterations
         self.budget = budget
         self.failing = failing
+        self.first_weight = first_weight
 
     def status_word(self):
         word = int(self.converged)
@@ -218,6 +240,7 @@ class DecodeResult:
         word |= self.iterations << 4
         word |= self.budget << 8
         word |= self.failing << 16
+        word |= self.first_weight << 24
         return word
 
     def output_beats(self):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4ee6852..aba30ae 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -132,7 +132,15 @@ def check_expectation(case, run):
         raise ValueError("%s: expected a failed decode at B = 8" % case.name)
     if case.tie and not run.ties.hits:
         raise ValueError("%s: no tie of symbols 1 and 2 at a read" % case.name)
-    for results in run.results.values():
+    for number, results in run.results.items():
+        weights = {result.first_weight for result in results.values()}
+        if len(weights) != 1 or not 0 <= min(weights) <= decoder.ROWS:
+            raise ValueError("%s: table %d first-iteration weights %s, expected one value "
+                             "in 0..%d for every budget" % (case.name, number, sorted(weights),
+                                                            decoder.ROWS))
+        if results[1].converged and results[1].first_weight:
+            raise ValueError("%s: table %d converged in the first iteration with weight %d"
+                             % (case.name, number, results[1].first_weight))
         for result in results.values():
             if result.converged and result.failing:
                 raise ValueError("%s: convergence declared with %d failing checks"
@@ -226,6 +234,9 @@ def write_header(runs, timing_results):
         "    " + nested("converged", 1) + ";",
         "localparam logic [7:0] CASE_FAILING    [1:%d][0:%d][1:8] =" % (count, len(tables) - 1),
         "    " + nested("failing", 8) + ";",
+        "// first-iteration syndrome weight, status [31:24] from release 1.3",
+        "localparam logic [7:0] CASE_WEIGHT     [1:%d][0:%d][1:8] =" % (count, len(tables) - 1),
+        "    " + nested("first_weight", 8) + ";",
         "",
         "// " + "-" * 16 + " back-to-back workload at WORKLOAD_BUDGET",
         "localparam int WORKLOAD_CASES [0:%d] = '{%s};"
@@ -242,6 +253,9 @@ def write_index(runs):
                                         "c" if run.results[0][b].converged else "")
                               for b in BUDGETS)
         lines.append("%s  %s (reset table, B = 1..8: %s)" % (case.name, case.purpose, iterations))
+        lines.append("      first-iteration syndrome weight, tables 0..%d: %s"
+                     % (len(ALTERNATE_TABLES), " ".join("%d" % run.results[t][1].first_weight
+                                                        for t in sorted(run.results))))
         if case.tie:
             for hit in run.ties.hits:
                 iteration, row, j, symbol, coef, sent, posterior = hit
@@ -282,7 +296,8 @@ def main():
         runs[case.name] = run
         summary = " ".join("%d%s" % (run.results[0][b].iterations,
                                      "c" if run.results[0][b].converged else "") for b in BUDGETS)
-        print("%s  %s" % (case.name, summary), flush=True)
+        weights = " ".join("%d" % run.results[t][1].first_weight for t in sorted(run.results))
+        print("%s  %s  weight %s" % (case.name, summary, weights), flush=True)
     remove_stale({case.name for case in CASES})
     for case in CASES:
         write_case(case, runs[case.name])
diff --git a/model/selftest.py b/model/selftest.py
index fa6354b..a86dbb6 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -232,6 +232,49 @@ def noiseless_decode():
     return "converged in iteration 1, status %04x" % result.status_word()
 
 
+class FirstIterationRows:
+    """Row syndromes of iteration 0 rebuilt from the reads that the decoder reports."""
+
+    def __init__(self):
+        self.syndrome = collections.defaultdict(int)
+
+    def __call__(self, iteration, row, j, symbol, coef, posterior):
+        if iteration == 0:
+            self.syndrome[row] ^= gf8.mul(coef, decoder.hard_decision(posterior))
+
+    def weight(self):
+        return sum(1 for value in self.syndrome.values() if value)
+
+
+@check
+def first_iteration_weight():
+    case = next(case for case in gen_cases.CASES if case.name == "cw03")
+    design = code_design.chosen()
+    decoding = decoder.Decoder(design)
+    run = gen_cases.CaseRun(case, encoder.Encoder(design), decoding)
+    posteriors = channel.posteriors(run.patterns)
+    rows = FirstIterationRows()
+    results = decoding.decode_budgets(posteriors, range(1, 9), rows)
+    assert len(rows.syndrome) == 192, "%d rows read in iteration 0" % len(rows.syndrome)
+    weight = rows.weight()
+    assert 0 < weight <= 192
+    for budget, result in results.items():
+        assert result.first_weight == weight, "budget %d: weight %d, rows give %d" % (
+            budget, result.first_weight, weight)
+        assert (result.status_word() >> 24) & 0xFF == weight
+        assert result.status_word() >> 32 == 0
+    single = decoding.decode(posteriors, 1)
+    assert single.first_weight == weight and single.iterations == 1
+    # the weight is taken on the posteriors as read, not on the channel's decisions
+    channel_weight = decoding.syndrome_failures([decoder.hard_decision(values)
+                                                 for values in posteriors])
+    assert channel_weight != weight, "case no longer tells the two weights apart"
+    clean = decoder.Decoder(design).decode(channel.posteriors(channel.clean_reads(run.codeword)), 8)
+    assert clean.converged and clean.iterations == 1 and clean.first_weight == 0
+    return ("%s: weight %d at every budget (channel decisions fail %d), noiseless 0"
+            % (case.name, weight, channel_weight))
+
+
 # ---------------------------------------------------------------- tie and cases
 @check
 def tie_case():
diff --git a/rtl/alcester_ldpc.sv b/rtl/alcester_ldpc.sv
index a7c0f1a..944e131 100644
--- a/rtl/alcester_ldpc.sv
+++ b/rtl/alcester_ldpc.sv
@@ -154,6 +154,7 @@ module alcester_ldpc (
   logic [3:0]  iterations;
   logic        converged;
   logic [15:0] slot_number;
+  logic [7:0]  first_weight;
 
   slot_controller slot_control (
     .clk             (clk),
@@ -196,6 +197,7 @@ module alcester_ldpc (
     .decode_enable   (decode_enable),
     .iteration_end   (iteration_end),
     .iteration_clean (iteration_clean),
+    .first_weight    (first_weight),
     .load_write      (load_write),
     .load_address    (load_address),
     .load_half0      (load_half0),
@@ -234,6 +236,7 @@ module alcester_ldpc (
     .slot_last         (slot_last),
     .converged         (converged),
     .iterations        (iterations),
+    .first_weight      (first_weight),
     .budget            (budget),
     .slot_number       (slot_number),
     .discard_count     (discard_count),
diff --git a/rtl/decode_core.sv b/rtl/decode_core.sv
index bf143be..d0b7cef 100644
--- a/rtl/decode_core.sv
+++ b/rtl/decode_core.sv
@@ -14,6 +14,7 @@ module decode_core
   input  logic         decode_enable,
   output logic         iteration_end,
   output logic         iteration_clean,
+  output logic [7:0]   first_weight,
 
   input  logic         load_write,
   input  logic [7:0]   load_address,
@@ -484,6 +485,24 @@ module decode_core
     end
   end
 
+  // ==========================================================================
+  // First-iteration syndrome weight
+  // ==========================================================================
+
+  logic [2:0] rows_failed;
+
+  assign rows_failed = ({2'd0, !row_syndrome_zero[0]} + {2'd0, !row_syndrome_zero[1]})
+                     + ({2'd0, !row_syndrome_zero[2]} + {2'd0, !row_syndrome_zero[3]});
+
+  always_ff @(posedge decode_clk) begin
+    if (clear) begin
+      first_weight <= 8'd0;
+    end
+    else if (row_done[0] && !finish_after_first) begin
+      first_weight <= first_weight + {5'd0, rows_failed};
+    end
+  end
+
 `ifndef SYNTHESIS
   // ==========================================================================
   // Assertions
diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index 390f022..8557fcd 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -15,6 +15,7 @@ module output_stage
   input  logic         slot_last,
   input  logic         converged,
   input  logic [3:0]   iterations,
+  input  logic [7:0]   first_weight,
   input  logic [3:0]   budget,
   input  logic [15:0]  slot_number,
   input  logic [7:0]   discard_count,
@@ -394,7 +395,7 @@ module output_stage
   logic [7:0]  captured_discards;
   logic [15:0] status_slot;
   logic [7:0]  status_discards;
-  logic [23:0] status_checks;
+  logic [31:0] status_checks;
 
   always_ff @(posedge clk) begin
     if (discard_capture) begin
@@ -406,7 +407,7 @@ module output_stage
     if (count_step[2]) begin
       status_slot     <= slot_number;
       status_discards <= captured_discards;
-      status_checks <= {failing, 4'd0, budget, iterations, 2'd0, failing == 8'd0, converged};
+      status_checks <= {first_weight, failing, 4'd0, budget, iterations, 2'd0, failing == 8'd0, converged};
     end
   end
 
@@ -565,7 +566,7 @@ module output_stage
   assign head  = entry[read_pointer];
   assign pop   = (count != 2'd0) && m_axis_tready;
 
-  assign incoming = inflight_status ? {status_slot, 8'd0, status_discards, 8'd0, status_checks}
+  assign incoming = inflight_status ? {status_slot, 8'd0, status_discards, status_checks}
                                    : buffer_read_data;
 
   always_ff @(posedge clk) begin
