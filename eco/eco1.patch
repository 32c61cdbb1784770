ECO 1, incoming-AIS transparency. A slot whose N1 arrives with IEC 1110
keeps IEC 1110 in the outgoing N1, in every TC mode, and its compensation
byte is written to zero at that N1, so the next frame's B3 leaves as
received. Applies to the base sources.

--- a/model/README.rst
+++ b/model/README.rst
@@ -97,6 +97,14 @@
 - Every slot of an STS-Nc path with an entry in the bank, the head included,
   takes the decision kept for that entry. A refused head takes its own.
 
+Eco revision
+------------
+
+This copy of the model belongs to the eco revision. It models incoming-AIS
+transparency, so an N1 that arrives with IEC ``1110`` keeps that IEC and
+writes the slot's compensation to zero. The sticky loss of TC multiframe is
+not modelled in it, and STATUS bit 4 reads 0.
+
 Not modelled
 ------------
 
@@ -106,8 +114,7 @@
 traffic. Defect counts are given as totals, not as the ``dfc_up`` and
 ``dfc_down`` reports that build them in the top. A register access during a
 walk, a snapshot walk that overlaps counter updates, and the deferred AIS
-copy are not modelled. The two ECOs are not modelled, and STATUS bit 4 reads
-0.
+copy are not modelled.
 
 Self-test
 ---------
--- a/model/tcm_model_pkg.sv
+++ b/model/tcm_model_pkg.sv
@@ -602,11 +602,17 @@
                 end
                 4: if (slot_g1_insert[port][s])
                        sent = {slot_g1_rei[port][s], slot_g1_rdi[port][s], received[2:0]};
-                9: if (slot_n1_insert[port][s])
-                       sent = slot_n1_value[port][s];
+                9: begin
+                    if (slot_n1_insert[port][s])
+                        sent = slot_n1_value[port][s];
+                    if (received[7:4] == 4'b1110)
+                        sent[7:4] = 4'b1110;
+                end
                 default: ;
             endcase
-            if ((row == 4 || row == 9) && slot_head[port][s])
+            if (row == 9 && received[7:4] == 4'b1110)
+                slot_compensation[port][s] = 8'd0;
+            else if ((row == 4 || row == 9) && slot_head[port][s])
                 slot_compensation[port][s] = slot_compensation[port][s] ^ received ^ sent;
             return sent;
         endfunction
--- a/rtl/port/b3_parity.sv
+++ b/rtl/port/b3_parity.sv
@@ -2,9 +2,9 @@
 // The lane reads both macros in stage 3, this unit forms the new words in
 // stage 4 from the read data (partial XOR data, or a restart from the J1 bytes,
 // and compensation XOR the lane's delta, which is a G1 or N1 change, or the
-// old word itself to clear it at B3), and writes them from registers
-// in stage 5. The initialization walk zeroes both macros through the same
-// write registers.
+// old word itself to clear it at B3 or at an N1 with incoming AIS), and
+// writes them from registers in stage 5. The initialization walk zeroes both
+// macros through the same write registers.
 module b3_parity #(
     parameter int ACC_PATHS = 48
 ) (
--- a/rtl/port/lane_path.sv
+++ b/rtl/port/lane_path.sv
@@ -338,7 +338,9 @@
     // Page I data arrive from the macro in this cycle, so the select is
     // kept to a mux and an XOR ahead of the stage 5 registers. In a frame
     // that restarts the compensation, B3 goes out as received and the old
-    // compensation is XORed back into itself, which writes zero. A slot
+    // compensation is XORed back into itself, which writes zero. An N1 that
+    // arrives with IEC 1110 (incoming AIS) keeps that IEC and clears the
+    // compensation the same way, so the next B3 leaves as received. A slot
     // that is no path head has its compensation zeroed in the same way at
     // G1 and N1, with or without AIS, because its row 2 byte carries no B3.
     logic [63:0] s4_out;
@@ -349,13 +351,17 @@
             logic [7:0]  received;
             logic [7:0]  inserted;
             logic        insert;
+            logic        incoming_ais;
             logic        head;
-            field    = lane_ctx_rdata[16 * l +: 16];
-            received = s4_data[8 * l +: 8];
-            insert   = (s4_g1 & field[G1_INS]) | (s4_n1 & field[N1_INS]);
-            head     = field[G1_INS] | field[G1_RDI];
+            field        = lane_ctx_rdata[16 * l +: 16];
+            received     = s4_data[8 * l +: 8];
+            insert       = (s4_g1 & field[G1_INS]) | (s4_n1 & field[N1_INS]);
+            incoming_ais = s4_n1 & (received[7:4] == 4'b1110);
+            head         = field[G1_INS] | field[G1_RDI];
             if (s4_g1) begin
                 inserted = {field[G1_REI +: 4], field[G1_RDI], received[2:0]};
+            end else if (incoming_ais) begin
+                inserted = {received[7:4], field[3:0]};
             end else begin
                 inserted = field[7:0];
             end
@@ -366,7 +372,7 @@
             end else begin
                 s4_out[8 * l +: 8] = received;
             end
-            if ((s4_b3_clear && !s4_ais[l]) || (s4_insert_word && !head)) begin
+            if (((s4_b3_clear || incoming_ais) && !s4_ais[l]) || (s4_insert_word && !head)) begin
                 compensation_delta[8 * l +: 8] = compensation_old[8 * l +: 8];
             end else if (insert && !s4_ais[l]) begin
                 compensation_delta[8 * l +: 8] = received ^ inserted;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -40,6 +40,7 @@
     "+test=init +verilator+rand+reset+2 +seed=7"
     "+test=accumulators"
     "+test=ais_paths"
+    "+test=incoming_ais"
 )
 
 # Named runs alone, when given (tb/run.sh ais_paths frames)
--- a/tb/tcm_bench_pkg.sv
+++ b/tb/tcm_bench_pkg.sv
@@ -605,6 +605,9 @@
         endfunction
     endclass
 
+    // POH rows that the lane rewrites
+    localparam int REWRITTEN_ROWS [3] = '{2, 4, 9};
+
     // Follows the egress markers of one port and keeps, per frame, the
     // overhead bytes and the BIP-8 of the SPE that left before it.
     class EgressParser;
@@ -700,6 +703,9 @@
 
         // Egress checks that need no reference model. Every upstream B3 error
         // must still be visible downstream, and AIS slots must carry all ones.
+        // After a head's N1 arrived with IEC 1110 its compensation is zero, so
+        // the next B3 leaves as received and the bytes that the port changed
+        // in that SPE show downstream as well.
         local function void check_frame(EgressFrame frame);
             FrameInfo info = frame.info;
             if (!frame.well_formed) begin
@@ -722,9 +728,11 @@
             end
             begin
                 bit [7:0] bip [SLOTS];
+                bit [7:0] changed [SLOTS];
                 bit skip [SLOTS];
                 foreach (bip[s]) begin
                     bip[s] = '0;
+                    changed[s] = '0;
                     skip[s] = 0;
                 end
                 for (int m = 0; m < SLOTS; m++) begin
@@ -738,18 +746,25 @@
                         if (earlier_plan != null && earlier_plan.head_of[m] != head) begin
                             skip[head] = 1;
                         end
+                        foreach (REWRITTEN_ROWS[r]) begin
+                            changed[head] ^= previous.poh[REWRITTEN_ROWS[r]][m] ^ previous.info.poh[REWRITTEN_ROWS[r]][m];
+                        end
                     end
                 end
                 foreach (info.plan.heads[i]) begin
                     int head = info.plan.heads[i];
+                    bit [7:0] expected;
                     if (skip[head]) begin
                         continue;
                     end
                     b3_paths_checked++;
-                    if ((frame.poh[2][head] ^ bip[head]) != info.b3_error[head]) begin
-                        Reporter::error($sformatf("port %0d frame %0d slot %0d: downstream B3 differs by %02h, upstream error was %02h",
-                                                  port, info.number, head, frame.poh[2][head] ^ bip[head],
-                                                  info.b3_error[head]));
+                    expected = info.b3_error[head];
+                    if (previous.info.poh[9][head][7:4] == 4'b1110) begin
+                        expected ^= changed[head];
+                    end
+                    if ((frame.poh[2][head] ^ bip[head]) != expected) begin
+                        Reporter::error($sformatf("port %0d frame %0d slot %0d: downstream B3 differs by %02h, expected %02h",
+                                                  port, info.number, head, frame.poh[2][head] ^ bip[head], expected));
                     end else if (info.b3_error[head] != 0) begin
                         b3_errors_seen++;
                     end
--- a/tb/tcm_tb.sv
+++ b/tb/tcm_tb.sv
@@ -631,6 +631,7 @@
             "init": test_init();
             "accumulators": test_accumulators();
             "ais_paths": test_ais_paths();
+            "incoming_ais": test_incoming_ais();
             default: fail($sformatf("unknown test %s", test));
         endcase
         finish_bench();
--- a/tb/tcm_tb_tests.svh
+++ b/tb/tcm_tb_tests.svh
@@ -1958,3 +1958,104 @@
         port_expect(0, REG_STATUS, 32'h1, 32'h1F, "ACC_REFUSED cleared");
         check_summary();
     endtask
+
+    // Incoming AIS on every lane. Slots 40 to 47 sit in one group, one per
+    // lane, in every TC mode. N1 carries 8'h3C in frame 3, so the terminating
+    // slots hold a compensation of 8'h3C, and IEC 1110 in frames 5 and 6.
+    // Slots 48 to 55, the next group, terminate on every lane, so that each
+    // lane's compensation write meets an incoming AIS with a compensation
+    // to clear.
+    task automatic test_incoming_ais();
+        bit [31:0] words [SLOTS];
+        int first = 40;
+        int frames = 9;
+        int terminating [$] = '{42, 48, 49, 50, 51, 52, 53, 54, 55};
+        watchdog_ns = 400_000.0;
+        start_run();
+
+        foreach (words[s]) begin
+            words[s] = '0;
+        end
+        words[first] = sts1_config(8'h02);
+        words[first + 1] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
+        words[first + 2] = sts1_config(8'h02) | cfg_tc(TC_TERMINATE);
+        words[first + 3] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE);
+        words[first + 4] = sts1_config(8'h02) | cfg_tc(TC_TERMINATE) | CFG_G1_INS;
+        words[first + 5] = sts1_config(8'h02) | cfg_tc(TC_ORIGINATE) | CFG_G1_INS;
+        words[first + 6] = sts1_config(8'h02) | CFG_G1_INS;
+        for (int l = 0; l < 8; l++) begin
+            words[first + 8 + l] = sts1_config(8'h02) | cfg_tc(TC_TERMINATE);
+        end
+        for (int l = 0; l < 16; l++) begin
+            source[0].n1_source[first + l] = N1_FIXED;
+            source[0].g1[first + l] = 8'hF0;
+        end
+        configure(0, words);
+
+        for (int f = 0; f < frames; f++) begin
+            bit [7:0] n1 = 8'h00;
+            case (f)
+                3: n1 = 8'h3C;
+                5, 6: n1 = 8'hE5;
+                default: ;
+            endcase
+            for (int l = 0; l < 16; l++) begin
+                source[0].n1_fixed[first + l] = n1;
+            end
+            // an upstream error that must still show downstream
+            if (f == 6) begin
+                source[0].b3_error[first + 2] = 8'h41;
+            end
+            run_frames(4'b0001, 1);
+        end
+        settle();
+
+        for (int l = 0; l < 16; l++) begin
+            int s = first + l;
+            bit terminate = (l == 2 || l == 4 || l >= 8);
+            for (int f = 1; f < frames; f++) begin
+                EgressFrame frame = need_frame(0, f);
+                if (frame == null) begin
+                    continue;
+                end
+
+                // N1 keeps IEC 1110, terminating slots send 8'hE0
+                if (f == 5 || f == 6) begin
+                    if (frame.poh[9][s][7:4] != 4'b1110) begin
+                        fail($sformatf("frame %0d slot %0d: egress N1 %02h does not carry IEC 1110", f, s,
+                                       frame.poh[9][s]));
+                    end
+                    if (terminate) begin
+                        expect_n1(0, f, s, 8'hE0);
+                    end else if (l < 2 || l >= 6) begin
+                        expect_n1(0, f, s, 8'hE5);
+                    end
+                end
+
+                // B3 leaves as received after an N1 with IEC 1110
+                if ((f == 6 || f == 7) && frame.poh[2][s] != frame.info.poh[2][s]) begin
+                    fail($sformatf("frame %0d slot %0d: egress B3 %02h, received %02h", f, s, frame.poh[2][s],
+                                   frame.info.poh[2][s]));
+                end
+            end
+        end
+
+        // before the incoming AIS the terminating slots without G1 insertion
+        // send B3 XOR 8'h3C
+        for (int f = 4; f <= 5; f++) begin
+            EgressFrame frame = need_frame(0, f);
+            foreach (terminating[i]) begin
+                int s = terminating[i];
+                if (frame != null && frame.poh[2][s] != (frame.info.poh[2][s] ^ 8'h3C)) begin
+                    fail($sformatf("frame %0d slot %0d: egress B3 %02h, expected received %02h XOR 3C", f, s,
+                                   frame.poh[2][s], frame.info.poh[2][s]));
+                end
+            end
+        end
+
+        check_slots(0, '{40, 41, 42, 43, 44, 45, 46, 48, 49, 50, 51, 52, 53, 54, 55});
+        check_summary();
+        if (parser[0].b3_paths_checked < 15 * (frames - 2)) begin
+            fail($sformatf("downstream B3 check ran on %0d paths", parser[0].b3_paths_checked));
+        end
+    endtask
--- a/tests/cases/verif/b3_head_clear_with_ais.patch
+++ b/tests/cases/verif/b3_head_clear_with_ais.patch
@@ -6,12 +6,12 @@
 
 --- a/rtl/port/lane_path.sv
 +++ b/rtl/port/lane_path.sv
-@@ -357,7 +357,7 @@
+@@ -363,7 +363,7 @@
              end else begin
                  s4_out[8 * l +: 8] = received;
              end
--            if ((s4_b3_clear && !s4_ais[l]) || (s4_insert_word && !head)) begin
-+            if ((s4_b3_clear || (s4_insert_word && !head)) && !s4_ais[l]) begin
+-            if (((s4_b3_clear || incoming_ais) && !s4_ais[l]) || (s4_insert_word && !head)) begin
++            if ((s4_b3_clear || incoming_ais || (s4_insert_word && !head)) && !s4_ais[l]) begin
                  compensation_delta[8 * l +: 8] = compensation_old[8 * l +: 8];
              end else if (insert && !s4_ais[l]) begin
                  compensation_delta[8 * l +: 8] = received ^ inserted;
--- a/tests/cases/verif/eco_compensation_kept.patch
+++ b/tests/cases/verif/eco_compensation_kept.patch
@@ -0,0 +1,19 @@
+An N1 with incoming AIS only skips the compensation update, so a slot whose
+compensation held 8'h3C keeps sending B3 XOR 8'h3C after it.
+
+Run: incoming_ais
+
+--- a/rtl/port/lane_path.sv
++++ b/rtl/port/lane_path.sv
+@@ -363,9 +363,9 @@
+             end else begin
+                 s4_out[8 * l +: 8] = received;
+             end
+-            if (((s4_b3_clear || incoming_ais) && !s4_ais[l]) || (s4_insert_word && !head)) begin
++            if ((s4_b3_clear && !s4_ais[l]) || (s4_insert_word && !head)) begin
+                 compensation_delta[8 * l +: 8] = compensation_old[8 * l +: 8];
+-            end else if (insert && !s4_ais[l]) begin
++            end else if (insert && !s4_ais[l] && !incoming_ais) begin
+                 compensation_delta[8 * l +: 8] = received ^ inserted;
+             end else begin
+                 compensation_delta[8 * l +: 8] = 8'd0;
--- a/tests/cases/verif/eco_iec_replaced.patch
+++ b/tests/cases/verif/eco_iec_replaced.patch
@@ -0,0 +1,16 @@
+A slot that inserts N1 sends its own IEC over an incoming 1110, so a
+terminating slot sends 8'h00 where 8'hE0 is due.
+
+Run: incoming_ais
+
+--- a/rtl/port/lane_path.sv
++++ b/rtl/port/lane_path.sv
+@@ -351,8 +351,6 @@
+             head         = field[G1_INS] | field[G1_RDI];
+             if (s4_g1) begin
+                 inserted = {field[G1_REI +: 4], field[G1_RDI], received[2:0]};
+-            end else if (incoming_ais) begin
+-                inserted = {received[7:4], field[3:0]};
+             end else begin
+                 inserted = field[7:0];
+             end
--- a/tests/unit/lane/lane_tb.sv
+++ b/tests/unit/lane/lane_tb.sv
@@ -255,6 +255,8 @@
     int seen_b3_changed = 0;
     int seen_b3_cleared = 0;
     int seen_head_cleared = 0;
+    int seen_incoming_ais = 0;
+    int seen_incoming_cleared = 0;
     int seen_ais_kept = 0;
     int seen_copies_deferred = 0;
     int seen_run_ends = 0;
@@ -337,6 +339,7 @@
         logic [7:0]  received;
         logic [7:0]  inserted;
         logic        insert;
+        logic        incoming_ais;
         logic        ais;
         logic [15:0] field;
         @(negedge clk);
@@ -456,6 +459,7 @@
                 ais = ais_active[slot] && (!toh || word_row == 4);
                 insert = poh && ((word_row == 4 && field[14]) || (word_row == 9 && field[8]));
                 inserted = (word_row == 4) ? {field[12:9], field[13], received[2:0]} : field[7:0];
+                incoming_ais = poh && word_row == 9 && received[7:4] == 4'b1110;
                 if (ais) begin
                     out[8 * l +: 8] = 8'hFF;
                     seen_ais_spe += int'(!toh);
@@ -467,6 +471,13 @@
                 end else if (poh && word_row == 2) begin
                     out[8 * l +: 8] = received ^ compensation[slot];
                     seen_b3_changed += int'(compensation[slot] != 8'd0);
+                end else if (incoming_ais) begin
+                    if (insert) begin
+                        out[8 * l +: 8] = {received[7:4], inserted[3:0]};
+                    end
+                    seen_incoming_ais++;
+                    seen_incoming_cleared += int'(compensation[slot] != 8'd0);
+                    compensation[slot] = 8'd0;
                 end else if (insert) begin
                     out[8 * l +: 8] = inserted;
                     seen_g1 += int'(word_row == 4);
@@ -1209,6 +1220,8 @@
         $display("stimulus: %0d compensation bytes cleared, %0d kept under AIS, %0d AIS copies deferred",
                  seen_b3_cleared, seen_ais_kept, seen_copies_deferred);
         $display("stimulus: %0d compensation bytes cleared at slots that are no path head", seen_head_cleared);
+        $display("stimulus: %0d N1 bytes with incoming AIS, %0d compensation bytes cleared by them",
+                 seen_incoming_ais, seen_incoming_cleared);
         begin
             int passed;
             int failed;
