ECO 2, sticky loss of TC multiframe. STATUS bit 4 (LTC_LOST) is set when a
row 9 walk takes any TC sink of the port out of multiframe alignment, and
is cleared by writing one to it. Applies after eco1.patch.

--- a/model/README.rst
+++ b/model/README.rst
@@ -102,8 +102,14 @@
 
 This copy of the model belongs to the eco revision. It models incoming-AIS
 transparency, so an N1 that arrives with IEC ``1110`` keeps that IEC and
-writes the slot's compensation to zero. The sticky loss of TC multiframe is
-not modelled in it, and STATUS bit 4 reads 0.
+writes the slot's compensation to zero. It also models the sticky loss of TC
+multiframe, so a row 9 walk that takes a sink out of alignment sets STATUS
+bit 4.
+
+A STATUS write that clears bit 4 while the row 9 walk that sets it is
+running should be given to the model before that walk when it lands no later
+than the loss, since a loss wins over a clear in the same cycle, and after
+the walk when it lands later.
 
 Not modelled
 ------------
--- a/model/tcm_model_pkg.sv
+++ b/model/tcm_model_pkg.sv
@@ -184,6 +184,7 @@
         bit frame_error;
         bit frame_missing;
         bit acc_refused;
+        bit ltc_lost;
 
         function new(int acc_paths = 48);
             if (models_made == MAX_MODELS)
@@ -225,6 +226,7 @@
             frame_error = 1'b0;
             frame_missing = 1'b0;
             acc_refused = 1'b0;
+            ltc_lost = 1'b0;
 
             // The trace memories are cleared by the top's own initialization walk.
             for (s = 0; s < SLOTS; s++) begin
@@ -926,9 +928,11 @@
             slot_tc_uneq_count[port][s] = filter[4:1];
             put_status_bit(s, STATUS_TC_UNEQ, filter[0]);
 
-            if (slot_tc_aligned[port][s])
+            if (slot_tc_aligned[port][s]) begin
                 tc_aligned_frame(s, n1[1:0]);
-            else
+                if (!slot_tc_aligned[port][s])
+                    ltc_lost = 1'b1;
+            end else
                 tc_hunt_frame(s, n1[1:0]);
             put_status_bit(s, STATUS_LTC, !slot_tc_aligned[port][s]);
 
@@ -1056,9 +1060,10 @@
                             frame_error = frame_error && !data[1];
                             frame_missing = frame_missing && !data[2];
                             acc_refused = acc_refused && !data[3];
+                            ltc_lost = ltc_lost && !data[4];
                             return {1'b0, 32'd0};
                         end
-                        return {1'b0, 28'd0, acc_refused, frame_missing, frame_error, 1'b1};
+                        return {1'b0, 27'd0, ltc_lost, acc_refused, frame_missing, frame_error, 1'b1};
                     end
                     16'h0002: begin
                         if (write) begin
--- a/rtl/port/oh_engine.sv
+++ b/rtl/port/oh_engine.sv
@@ -81,6 +81,9 @@
     output logic [15:0]  dfc_up,
     output logic [15:0]  dfc_down,
 
+    // a sink left multiframe alignment
+    output logic         ltc_lost,
+
     output logic         busy
 );
 
@@ -1031,6 +1034,7 @@
     logic [2:0]  label_ais_cause;
 
     logic [47:0] tc_frame_next;
+    logic [2:0]  tc_lost;
     logic [2:0]  tc_request;
     logic [11:0] tc_request_index;
     logic [23:0] tc_request_byte;
@@ -1090,6 +1094,7 @@
             .frame_gap        (walk_frame_gap),
             .frame_lost       (frames_since_loss != 2'd0),
             .frame_state_next (tc_frame_next[16 * k +: 16]),
+            .lost             (tc_lost[k]),
             .request          (tc_request[k]),
             .request_index    (tc_request_index[4 * k +: 4]),
             .request_byte     (tc_request_byte[8 * k +: 8]),
@@ -1515,6 +1520,17 @@
         end
     end
 
+    // Loss of multiframe alignment, taken at the early stage of the row 9
+    // walk. The last pulse leaves several steps before the walk ends, so the
+    // walk keeps the clock running until the register port has taken it.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            ltc_lost <= 1'b0;
+        end else begin
+            ltc_lost <= advance & walk_kind[N1] & stage_valid[EARLY] & (|tc_lost);
+        end
+    end
+
     // ------------------------------------------------------------------
     // configuration register access
 
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -21,6 +21,7 @@
     input  logic        init_done,
     input  logic        ev_malformed,
     input  logic        ev_missing,
+    input  logic        ev_ltc_lost,
 
     output logic        cfg_req,
     output logic        cfg_write,
@@ -96,6 +97,7 @@
     logic        frame_err;
     logic        frame_missing;
     logic        acc_refused;
+    logic        ltc_lost;
     logic [15:0] malformed_count;
     logic [15:0] missing_count;
     logic        status_clear;
@@ -112,10 +114,12 @@
             frame_err <= 1'b0;
             frame_missing <= 1'b0;
             acc_refused <= 1'b0;
+            ltc_lost <= 1'b0;
         end else begin
             frame_err <= ev_malformed || (frame_err && !(status_clear && request_wdata[1]));
             frame_missing <= ev_missing || (frame_missing && !(status_clear && request_wdata[2]));
             acc_refused <= acc_refused_set || (acc_refused && !(status_clear && request_wdata[3]));
+            ltc_lost <= ev_ltc_lost || (ltc_lost && !(status_clear && request_wdata[4]));
         end
     end
 
@@ -204,7 +208,7 @@
         end else if (is_id) begin
             answer_now_data = {ID_CODE, 8'd0, 8'(ACC_PATHS)};
         end else if (is_status) begin
-            answer_now_data = {27'd0, 1'b0, acc_refused, frame_missing, frame_err, init_done};
+            answer_now_data = {27'd0, ltc_lost, acc_refused, frame_missing, frame_err, init_done};
         end else begin
             answer_now_data = {missing_count, malformed_count};
         end
--- a/rtl/port/tc_unit.sv
+++ b/rtl/port/tc_unit.sv
@@ -20,6 +20,7 @@
     input  logic [6:0]  frame_gap,
     input  logic        frame_lost,
     output logic [15:0] frame_state_next,
+    output logic        lost,
     output logic        request,
     output logic [3:0]  request_index,
     output logic [7:0]  request_byte,
@@ -192,6 +193,7 @@
 
     assign ltc_old = (number != 7'd0) & (number <= 7'd8);
     assign ltc_new = (number_next != 7'd0) & (number_next <= 7'd8);
+    assign lost    = sink & aligned & lose;
 
     // ------------------------------------------------------------------
     // trace requests and the bits to send
--- a/rtl/port/tcm_port.sv
+++ b/rtl/port/tcm_port.sv
@@ -216,6 +216,7 @@
     logic [9:0]  sts_slot;
     logic        sts_ack;
     logic [31:0] sts_rdata;
+    logic        ltc_lost;
 
     oh_engine #(
         .ACC_PATHS (ACC_PATHS)
@@ -274,6 +275,7 @@
         .dfc_valid          (dfc_valid),
         .dfc_up             (dfc_up),
         .dfc_down           (dfc_down),
+        .ltc_lost           (ltc_lost),
         .busy               (engine_busy)
     );
 
@@ -318,6 +320,7 @@
         .init_done       (init_done),
         .ev_malformed    (ev_malformed),
         .ev_missing      (ev_missing),
+        .ev_ltc_lost     (ltc_lost),
         .cfg_req         (cfg_req),
         .cfg_write       (cfg_write),
         .cfg_slot        (cfg_slot),
--- a/tb/tcm_tb.sv
+++ b/tb/tcm_tb.sv
@@ -227,6 +227,10 @@
     int defect_seen [PORTS][8];
     bit defect_sticky [PORTS][8];
 
+    // first payload word of row 9, the word that starts the row 9 walk
+    int row9_payload_cycle [PORTS];
+    int row9_payload_frame [PORTS];
+
     // pulses placed at a word of a frame of the reference port
     int tick_frame = -1;
     int tick_word = 0;
@@ -250,6 +254,8 @@
             end
             frame_position[q] = 0;
             frame_number[q] = -1;
+            row9_payload_cycle[q] = -1;
+            row9_payload_frame[q] = -1;
             frames_pending[q] = 0;
             gap_before[q] = 0;
             previous_poh[q] = 0;
@@ -437,6 +443,10 @@
             end
 
             word = next_word(q, frame, position);
+            if (word.valid && position == 8 * ROW_WORDS + TOH_WORDS + POH_WORDS) begin
+                row9_payload_cycle[q] = cycle;
+                row9_payload_frame[q] = frame;
+            end
             if (model[q] != null) begin
                 model[q].word(word.valid, word.sof, word.toh, word.poh, word.data, expected_data);
             end else begin
--- a/tb/tcm_tb_tests.svh
+++ b/tb/tcm_tb_tests.svh
@@ -663,6 +663,8 @@
         int b3_expected = 0;
         int frames = 225;
         int origin_frames = 77;
+        int burst_phase = 20;
+        int burst_frame = burst_phase + 159;
         watchdog_ns = 2_500_000.0;
         start_run();
 
@@ -717,6 +719,16 @@
         sink_words[26] |= CFG_AIS_AUTO;
         source[0].trace_index[29] = 5;
 
+        // Sticky loss of TC multiframe. Slots 287 to 414 (positions 31 to
+        // 158 of third 1) start their multiframe in frame 20, have an error
+        // in frame 1 of the next two, and lose alignment together in frame
+        // 179, one position a cycle. A clearing write lands among them.
+        for (int s = 287; s <= 414; s++) begin
+            sink_words[s] = sts1_config(8'h02) | cfg_tc(TC_MONITOR);
+            source[0].n1_source[s] = N1_TC_SOURCE;
+            source[0].tc_frame[s] = (76 - burst_phase) % 76 + 1;
+        end
+
         // Path traces in thirds 1 and 2 of ports 0 and 1. Slots 286 and 542
         // send one stray byte ahead of each of their first three traces, so
         // each of those traces starts with the unfinished one dropped. Slot
@@ -798,6 +810,10 @@
             source[0].tc_fas_error[6] = (f >= 76 && f < 84) || (f >= 152 && f < 160);
             source[0].tc_fas_error[7] = (f >= 76 && f < 84);
 
+            for (int s = 287; s <= 414; s++) begin
+                source[0].tc_fas_error[s] = f == burst_phase + 76 || f == burst_phase + 152;
+            end
+
             // TC-REI and OEI on slot 8 in frames 40 and 41
             source[0].tc_rei[8] = (f == 40 || f == 41);
             source[0].tc_oei[8] = (f == 41);
@@ -834,7 +850,11 @@
                 source[1].b3_error[3] = error_mask(1 + (f + 3) % 8);
             end
 
-            run_frames((f < origin_frames) ? 4'b0011 : 4'b0001, 1);
+            if (f == burst_frame) begin
+                clear_among_losses(f);
+            end else begin
+                run_frames((f < origin_frames) ? 4'b0011 : 4'b0001, 1);
+            end
 
             case (f)
                 6, 7: begin
@@ -844,6 +864,7 @@
                         status[ST_LTC] = (f == 6) && s != 9;
                         slot_expect(0, s, status, 13'h1FFF, $sformatf("alignment after frame %0d", f));
                     end
+                    port_expect(0, REG_STATUS, 32'h01, 32'h1F, "LTC_LOST while sinks hunt");
                     check_summary();
                 end
                 13: begin
@@ -897,6 +918,25 @@
                     slot_expect(0, 6, 13'(f == 159) << ST_LTC, 13'h1 << ST_LTC, "loss of multiframe");
                     slot_expect(0, 7, 13'h0, 13'h1 << ST_LTC, "one bad multiframe");
                     slot_expect(0, 10, 13'h0, 13'h1FFF, "matching TC trace");
+                    port_expect(0, REG_STATUS, (f == 159) ? 32'h11 : 32'h01, 32'h1F, "LTC_LOST at the loss");
+                    check_summary();
+                    if (f == 159) begin
+                        // the ring reset alone and a write of zero to the bit leave it
+                        pulse_resets(1'b0, 1'b1);
+                        wait_init_done();
+                        port_expect(0, REG_STATUS, 32'h11, 32'h1F, "LTC_LOST after ring_rst_n");
+                        port_write(0, REG_STATUS, 32'h0E);
+                        port_expect(0, REG_STATUS, 32'h11, 32'h1F, "LTC_LOST after a write of zero to it");
+                    end
+                end
+                161: begin
+                    settle();
+                    port_expect(0, REG_STATUS, 32'h11, 32'h1F, "LTC_LOST two frames after the loss");
+                    port_write(0, REG_STATUS, 32'h10);
+                    port_expect(0, REG_STATUS, 32'h01, 32'h1F, "LTC_LOST cleared");
+                end
+                179: begin
+                    port_expect(0, REG_STATUS, 32'h11, 32'h1F, "LTC_LOST after a clear among losses");
                     check_summary();
                 end
                 222, 223: begin
@@ -970,6 +1010,48 @@
             end
         end
         check_summary();
+
+        // rst_n clears LTC_LOST
+        port_expect(0, REG_STATUS, 32'h11, 32'h1F, "LTC_LOST before rst_n");
+        pulse_resets(1'b1, 1'b0);
+        wait_init_done();
+        port_expect(0, REG_STATUS, 32'h01, 32'h1F, "LTC_LOST after rst_n");
+    endtask
+
+    // Runs frame f on port 0, in whose row 9 walk positions 31 to 158 of
+    // third 1 lose alignment in consecutive cycles. The walk takes one
+    // position a cycle and ends within 271 cycles of its POH run, so position
+    // p loses between p and p + 20 cycles after the first payload word of
+    // row 9 reaches the pins, five of them being the lane stages ahead of the
+    // engine. A write that clears LTC_LOST and is sent and answered between
+    // 51 and 158 cycles after that word therefore lands in a cycle with a
+    // loss. The model takes the clear before the frame, since a loss in its
+    // cycle and those after it leave the bit set.
+    task automatic clear_among_losses(int f);
+        int sent = -1;
+        int answered = -1;
+        void'(model[0].write_reg(REG_STATUS, 32'h10));
+        fork
+            run_frames(4'b0001, 1);
+            begin
+                int result;
+                wait (row9_payload_frame[0] == f);
+                wait_cycles(60);
+                sent = cycle - row9_payload_cycle[0];
+                ring_write(port_address(0, REG_STATUS), 32'h10, result);
+                answered = cycle - row9_payload_cycle[0];
+                if (result != RESULT_OK) begin
+                    fail($sformatf("frame %0d: clearing write %s", f, result_text(result)));
+                end
+            end
+        join
+        $display("frame %0d: clearing write sent %0d and answered %0d cycles after row 9 payload", f, sent,
+                 answered);
+        if (sent < 51 || answered > 158) begin
+            fail($sformatf("frame %0d: clearing write from cycle %0d to %0d, not among the losses", f, sent,
+                           answered));
+        end
+        settle();
     endtask
 
     // Ring accesses with each reset alone and both together in every ring
@@ -1511,7 +1593,7 @@
                 expect_ltc(Q, 0, 32'h0, "no loss of TC multiframe");
             end
             if (f == LOSS) begin
-                expect_ltc(Q, 1, 32'h0, "loss of TC multiframe in slot 3");
+                expect_ltc(Q, 1, 32'h10, "loss of TC multiframe in slot 3");
             end
         end
 
--- a/tests/cases/verif/eco_ltc_no_reset.patch
+++ b/tests/cases/verif/eco_ltc_no_reset.patch
@@ -0,0 +1,14 @@
+rst_n leaves LTC_LOST as it was.
+
+Run: traces_tandem
+
+--- a/rtl/port/port_regs.sv
++++ b/rtl/port/port_regs.sv
+@@ -114,7 +114,6 @@
+             frame_err <= 1'b0;
+             frame_missing <= 1'b0;
+             acc_refused <= 1'b0;
+-            ltc_lost <= 1'b0;
+         end else begin
+             frame_err <= ev_malformed || (frame_err && !(status_clear && request_wdata[1]));
+             frame_missing <= ev_missing || (frame_missing && !(status_clear && request_wdata[2]));
--- a/tests/cases/verif/eco_ltc_state.patch
+++ b/tests/cases/verif/eco_ltc_state.patch
@@ -0,0 +1,15 @@
+LTC_LOST follows the out-of-alignment state of any sink, not the loss.
+
+Run: traces_tandem
+
+--- a/rtl/port/tc_unit.sv
++++ b/rtl/port/tc_unit.sv
+@@ -153,7 +153,7 @@
+ 
+     assign ltc_old = (number != 7'd0) & (number <= 7'd8);
+     assign ltc_new = (number_next != 7'd0) & (number_next <= 7'd8);
+-    assign lost    = sink & aligned & lose;
++    assign lost    = sink & ltc_new;
+ 
+     // ------------------------------------------------------------------
+     // trace requests and the bits to send
--- a/tests/unit/port/port_regs_tb.sv
+++ b/tests/unit/port/port_regs_tb.sv
@@ -18,6 +18,7 @@
     logic        init_done = 1'b0;
     logic        ev_malformed = 1'b0;
     logic        ev_missing = 1'b0;
+    logic        ev_ltc_lost = 1'b0;
     logic        cfg_req;
     logic        cfg_write;
     logic [9:0]  cfg_slot;
@@ -50,6 +51,7 @@
         .init_done       (init_done),
         .ev_malformed    (ev_malformed),
         .ev_missing      (ev_missing),
+        .ev_ltc_lost     (ev_ltc_lost),
         .cfg_req         (cfg_req),
         .cfg_write       (cfg_write),
         .cfg_slot        (cfg_slot),
@@ -236,6 +238,28 @@
         while (!reg_ack) @(negedge clk);
     endtask
 
+    // A clearing write of STATUS with a loss pulse in the cycle before its
+    // decode cycle (-1), in it (0) or after it (1). The answer comes in the
+    // cycle after the decode, while the last pulse is driven.
+    task automatic clear_with_loss(input int offset);
+        @(negedge clk);
+        reg_req = 1'b1;
+        reg_write = 1'b1;
+        reg_addr = 16'h0001;
+        reg_wdata = 32'h0000_0010;
+        ev_ltc_lost = (offset == -1);
+        @(negedge clk);
+        reg_req = 1'b0;
+        ev_ltc_lost = (offset == 0);
+        @(negedge clk);
+        ev_ltc_lost = (offset == 1);
+        if (!reg_ack) begin
+            note("no answer to the clearing write");
+        end
+        @(negedge clk);
+        ev_ltc_lost = 1'b0;
+    endtask
+
     localparam logic [31:0] ID_VALUE = 32'h7C30_0030;
 
     logic [15:0] undefined_addresses [14] = '{16'h0003, 16'h0FFF, 16'h0100, 16'h1300, 16'h13FF, 16'h1FFF,
@@ -300,6 +324,28 @@
         expect_access(1'b1, 16'h0001, 32'h0000_0006, 1'b0, 32'd0);
         close_group("STATUS sticky bits, W1C, set and clear in one cycle stays set");
 
+        // STATUS bit 4, loss of TC multiframe
+        @(negedge clk);
+        ev_ltc_lost = 1'b1;
+        @(negedge clk);
+        ev_ltc_lost = 1'b0;
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0011);
+        expect_access(1'b1, 16'h0001, 32'h0000_000E, 1'b0, 32'd0);
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0011);
+        expect_access(1'b1, 16'h0001, 32'h0000_0010, 1'b0, 32'd0);
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
+        clear_with_loss(-1);
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
+        clear_with_loss(0);
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0011);
+        clear_with_loss(1);
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0011);
+        rst = 1'b1;
+        repeat (2) @(negedge clk);
+        rst = 1'b0;
+        expect_access(1'b0, 16'h0001, 32'd0, 1'b0, 32'h0000_0001);
+        close_group("LTC_LOST, W1C, a loss in the cycle of the clear wins, reset clears");
+
         // FRAME_EVENTS: counts, clear, event during the clearing write, saturation
         expect_access(1'b1, 16'h0002, 32'd0, 1'b0, 32'd0);
         expect_access(1'b0, 16'h0002, 32'd0, 1'b0, 32'd0);
