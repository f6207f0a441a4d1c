diff -ruN a/rtl/aon_ring_node.sv b/rtl/aon_ring_node.sv
--- a/rtl/aon_ring_node.sv
+++ b/rtl/aon_ring_node.sv
@@ -183,12 +183,14 @@
           end
         end
         SW_REQ: begin
-          if (ack_sync) begin
-            status <= reg_err ? NO_REGISTER : DONE;
-            access <= RESPOND;
-          end else if (gave_up) begin
+          // a give-up goes first, because the acknowledge synchronizer can still show an
+          // acknowledge that the clamps or a switched-domain reset have already removed
+          if (gave_up) begin
             status <= NO_ANSWER;
             access <= RESPOND;
+          end else if (ack_sync) begin
+            status <= reg_err ? NO_REGISTER : DONE;
+            access <= RESPOND;
           end
         end
         RESPOND: begin
@@ -229,9 +231,11 @@
 
   assign accessing = access == AON_DATA || access == SW_LOW || access == SW_REQ;
 
+  logic reset_seen;
+
   cell_clock_gate u_gate_access (
     .clk     (clk),
-    .en      ((access == IDLE && capture) | accessing | ~rst_n),
+    .en      ((access == IDLE && capture) | accessing | sent | reset_seen | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_access)
   );
@@ -241,7 +245,7 @@
 
   assign load_rdata = (access == IDLE && start) ||
                       (access == AON_DATA && !acc_err && !write) ||
-                      (access == SW_REQ && ack_sync && !reg_err && !write);
+                      (access == SW_REQ && ack_sync && !gave_up && !reg_err && !write);
 
   always_ff @(posedge clk_access or negedge rst_n) begin
     if (!rst_n) rdata <= 32'd0;
@@ -251,17 +255,25 @@
   end
 
   // request toward the switched domain
-  // the fields return to zero with the request, so that nothing stays high in sleep
+  // the switched side can load the fields up to two clk cycles and the crossing delay after
+  // reg_req falls, so they return to zero only when the response has been sent, or on the
+  // second edge of a ring reset, and have no asynchronous reset
   logic request_start;
 
   assign request_start = access == IDLE && start && address[15:12] == 4'h1 && available;
 
-  always_ff @(posedge clk_access or negedge rst_n) begin
+  always_ff @(posedge clk_access) begin
+    reset_seen <= ~rst_n;
+  end
+
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
-      reg_write <= 1'b0;
-      reg_addr  <= 12'd0;
-      reg_wdata <= 32'd0;
-    end else if (request_end) begin
+      if (reset_seen) begin
+        reg_write <= 1'b0;
+        reg_addr  <= 12'd0;
+        reg_wdata <= 32'd0;
+      end
+    end else if (sent) begin
       reg_write <= 1'b0;
       reg_addr  <= 12'd0;
       reg_wdata <= 32'd0;
diff -ruN a/rtl/can_bittime.sv b/rtl/can_bittime.sv
--- a/rtl/can_bittime.sv
+++ b/rtl/can_bittime.sv
@@ -23,6 +23,7 @@
   localparam logic [2:0] ROLE_RES   = 3'd4;
   localparam logic [2:0] ROLE_DATA  = 3'd5;
   localparam logic [2:0] ROLE_DELIM = 3'd6;
+  localparam logic [2:0] ROLE_STUFF = 3'd7;
 
   localparam logic [4:0] ENTRY_IDLE = {1'b0, ROLE_IDLE, 1'b1};
 
@@ -297,10 +298,11 @@
       end
     end
 
+    // a stuff bit of arbitration keeps a loss but makes none
     lost_d = lost_q;
     if (arb_lost) begin
       lost_d = 1'b1;
-    end else if ((bstart | err_now) & (cur_d[3:1] != ROLE_ARB)) begin
+    end else if ((bstart | err_now) & (cur_d[3:1] != ROLE_ARB) & (cur_d[3:1] != ROLE_STUFF)) begin
       lost_d = 1'b0;
     end
   end
@@ -551,8 +553,9 @@
           if (dat_last & (ssp_count_q != 8'hff)) begin
             ssp_count_q <= ssp_count_q + 8'd1;
           end
+          // offset 0 ends the count on the edge that sees the fall
           if (fall) begin
-            ssp_st_q <= SSP_OFFSET;
+            ssp_st_q <= (tdc_offset == 8'd0) ? SSP_RUN : SSP_OFFSET;
           end
         end
         SSP_OFFSET: begin
diff -ruN a/rtl/can_engine.sv b/rtl/can_engine.sv
--- a/rtl/can_engine.sv
+++ b/rtl/can_engine.sv
@@ -123,6 +123,7 @@
   localparam logic [2:0] ROLE_RES   = 3'd4;
   localparam logic [2:0] ROLE_DATA  = 3'd5;
   localparam logic [2:0] ROLE_DELIM = 3'd6;
+  localparam logic [2:0] ROLE_STUFF = 3'd7;
 
   localparam logic [14:0] POLY15 = 15'h4599;
   localparam logic [16:0] POLY17 = 17'h1685b;
@@ -146,6 +147,7 @@
     logic        crc_bad;
     logic        ack_seen;
     logic        flag_active;
+    logic        ack_passive;
   } rx_t;
 
   typedef struct packed {
@@ -316,6 +318,7 @@
   logic       s1_err_stuff;
   logic       s1_err_bit;
   logic       s1_arb_lost;
+  logic       s1_arb_stuff;
   logic       s1_arb;
   logic       s1_ctl;
   s1_t        s1_new;
@@ -367,7 +370,9 @@
     s1_stuff = s1_v & (s1_dyn | ((s1_field == F_CRC_DELIM) & !s1_fdf)) & (s1_cur.run == 3'd5);
 
     s1_err_stuff = (s1_fsb | s1_stuff) & (s1_b == s1_cur.last);
-    s1_arb_lost  = s1_v & s1_txing & s1_drv & !s1_b & s1_arb;
+    // a recessive stuff bit of arbitration read dominant is a stuff error, not a lost arbitration
+    s1_arb_lost  = s1_v & s1_txing & s1_drv & !s1_b & s1_arb & !s1_stuff;
+    s1_arb_stuff = s1_txing & s1_drv & !s1_b & s1_arb & s1_err_stuff;
     s1_err_bit   = s1_ssp | (s1_v & ((!s1_drv & s1_b) | (s1_txing & s1_drv & !s1_b & s1_ctl)));
 
     s1_new = s1_cur;
@@ -403,6 +408,7 @@
   logic s2_err_stuff;
   logic s2_err_bit;
   logic s2_arb_lost;
+  logic s2_arb_stuff;
   logic [2:0] s2_stuffed_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -418,6 +424,7 @@
       s2_err_stuff <= 1'b0;
       s2_err_bit   <= 1'b0;
       s2_arb_lost  <= 1'b0;
+      s2_arb_stuff <= 1'b0;
       s2_stuffed_q <= 3'd0;
     end else begin
       s2_v         <= s1_v;
@@ -431,6 +438,7 @@
       s2_err_stuff <= s1_err_stuff;
       s2_err_bit   <= s1_err_bit;
       s2_arb_lost  <= s1_arb_lost;
+      s2_arb_stuff <= s1_arb_stuff;
       s2_stuffed_q <= s1_new.stuffed;
     end
   end
@@ -474,7 +482,7 @@
   logic       e_rx_ack;
   logic       e_error;
   logic       e_error_tx;
-  logic       e_ack_err;
+  logic       e_keep_tec;
   logic       e_plus8;
   logic       e_plus8_tx;
   logic       e_arb_lost;
@@ -513,7 +521,7 @@
     e_rx_ack     = 1'b0;
     e_error      = 1'b0;
     e_error_tx   = 1'b0;
-    e_ack_err    = 1'b0;
+    e_keep_tec   = 1'b0;
     e_plus8      = 1'b0;
     e_plus8_tx   = s2_cur.was_tx;
     e_arb_lost   = 1'b0;
@@ -791,6 +799,12 @@
               end
             end
           end else begin
+            // dominant bit in a passive flag
+            if (!s2_b & s2_cur.ack_passive) begin
+              s2_new.ack_passive = 1'b0;
+              e_plus8            = 1'b1;
+            end
+
             // passive flag ends after six equal bits
             if ((s2_cur.count == 9'd0) | (s2_b != s2_prev)) begin
               s2_new.count = 9'd1;
@@ -809,15 +823,14 @@
             if (s2_b) begin
               s2_new.count = 9'd1;
             end else begin
-              s2_new.count = {1'b1, (s2_dominant == 8'd0) ? 8'hff : s2_dominant};
-              if (s2_cur.field == F_ERROR_DELIM) begin
-                if ((s2_cur.count[7:0] == 8'd0) & !s2_cur.was_tx) begin
-                  e_plus8 = 1'b1;
-                end
-                if (s2_cur.flag_active ? ((s2_dominant[2:0] == 3'd6) & (s2_dominant >= 8'd14))
-                                       : ((s2_dominant[2:0] == 3'd0) & (s2_dominant >= 8'd8))) begin
-                  e_plus8 = 1'b1;
-                end
+              // the count runs from 8 to 15 again after 16, since only every eighth matters
+              s2_new.count = {1'b1, s2_dominant[4] ? 8'd8 : s2_dominant};
+              if ((s2_cur.field == F_ERROR_DELIM) & (s2_cur.count[7:0] == 8'd0) & !s2_cur.was_tx) begin
+                e_plus8 = 1'b1;
+              end
+              // the six bits of an active flag make the eighth bit after it the fourteenth
+              if ((s2_dominant[2:0] == 3'd0) & (s2_dominant >= 8'd8)) begin
+                e_plus8 = 1'b1;
               end
             end
           end else if (s2_b) begin
@@ -902,7 +915,8 @@
       e_error      = 1'b1;
       e_error_tx   = s2_as_tx;
       e_fail       = s2_tx_before;
-      e_ack_err    = s2_ack_err;
+      // no +8 for a passive ACK error or for a recessive stuff bit of arbitration read dominant
+      e_keep_tec   = (s2_ack_err & (s2_fstate == S_PASSIVE)) | s2_arb_stuff;
       e_plus8      = e_flag_error;
       e_arb_lost   = 1'b0;
       e_sof        = 1'b0;
@@ -920,6 +934,8 @@
         s2_new.was_tx = 1'b0;
       end
       s2_new.flag_active = (s2_fstate == S_ACTIVE);
+      // the passive ACK error still counts if its flag meets a dominant bit
+      s2_new.ack_passive = s2_ack_err & (s2_fstate == S_PASSIVE);
     end
 
     // enable, bus-off and recovery
@@ -960,7 +976,7 @@
   logic       s3_ssp;
   logic       s3_error;
   logic       s3_error_tx;
-  logic       s3_ack_err;
+  logic       s3_keep_tec;
   logic       s3_plus8;
   logic       s3_plus8_tx;
   logic       s3_id_done;
@@ -989,7 +1005,7 @@
       s3_ssp        <= 1'b0;
       s3_error      <= 1'b0;
       s3_error_tx   <= 1'b0;
-      s3_ack_err    <= 1'b0;
+      s3_keep_tec   <= 1'b0;
       s3_plus8      <= 1'b0;
       s3_plus8_tx   <= 1'b0;
       s3_id_done    <= 1'b0;
@@ -1016,7 +1032,7 @@
       s3_ssp        <= s2_ssp;
       s3_error      <= e_error;
       s3_error_tx   <= e_error_tx;
-      s3_ack_err    <= e_ack_err;
+      s3_keep_tec   <= e_keep_tec;
       s3_plus8      <= e_plus8;
       s3_plus8_tx   <= e_plus8_tx;
       s3_id_done    <= e_id_done;
@@ -1074,8 +1090,7 @@
 
     if (s3_error) begin
       if (s3_error_tx) begin
-        // an error passive transmitter keeps its count on an ACK error
-        if (!(s3_ack_err & (s3_fc.fstate == S_PASSIVE))) begin
+        if (!s3_keep_tec) begin
           s3_tec_sum = s3_tec_sum + 10'd8;
         end
       end else if (s3_plus8) begin
@@ -1181,6 +1196,7 @@
   logic       s3_frame_next;
   logic [2:0] s3_role;
   logic [2:0] s3_role_next;
+  logic [2:0] s3_role_stuff;
   logic       s3_b1;
   logic       s3_b2;
   logic [2:0] s3_r1;
@@ -1260,6 +1276,9 @@
       default: s3_role_next = s3_role;
     endcase
 
+    // a stuff bit of arbitration cannot lose it
+    s3_role_stuff = (s3_role == ROLE_ARB) ? ROLE_STUFF : s3_role;
+
     // stuff bits ahead
     s3_fix    = s3_desc.fdf & ((s3_rx.field == F_STUFF_COUNT) | (s3_rx.field == F_CRC));
     case (s3_rx.field)
@@ -1284,13 +1303,14 @@
       if (s3_fsb1 | s3_stuff1) begin
         s3_b1 = !s3_s1.last;
         s3_b2 = s3_frame_bit;
+        s3_r1 = s3_role_stuff;
       end else begin
         s3_b1 = s3_frame_bit;
         s3_run2   = (s3_frame_bit == s3_s1.last) ? s3_s1.run + 3'd1 : 3'd1;
         s3_fsb2   = s3_fix ? (s3_s1.run == 3'd3) : (s3_data_end & s3_desc.fdf);
         s3_stuff2 = !s3_fsb2 & s3_dyn & (s3_run2 == 3'd5);
         s3_b2     = (s3_fsb2 | s3_stuff2) ? !s3_frame_bit : s3_frame_next;
-        s3_r2     = (s3_fsb2 | s3_stuff2) ? s3_role : s3_role_next;
+        s3_r2     = (s3_fsb2 | s3_stuff2) ? s3_role_stuff : s3_role_next;
       end
     end else begin
       // receivers look ahead over stuff bits too, or the last CRC bit after a fixed stuff bit
diff -ruN a/rtl/can_regs.sv b/rtl/can_regs.sv
--- a/rtl/can_regs.sv
+++ b/rtl/can_regs.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               sequencer_rst_n,
   input  logic               scan_en,
   input  logic               sw_iso,
   input  logic               sw_stop,
@@ -119,6 +120,7 @@
   localparam logic [1:0] ACK    = 2'd3;
 
   logic [1:0]  phase;
+  logic        load_request;
   logic        write;
   logic [11:0] addr;
   logic [31:0] wdata;
@@ -146,7 +148,7 @@
       case (phase)
         IDLE: begin
           dropped <= 1'b0;
-          if (req_sync) begin
+          if (load_request) begin
             phase <= ACCESS;
           end
         end
@@ -173,11 +175,12 @@
   end
 
   // request and response registers
-  logic load_request;
+  // a request is taken only once sw_ready is up, so that a request held over a reset is never
+  // run again while u_aon may still act on the acknowledge from before the reset
   logic clk_request;
   logic clk_response;
 
-  assign load_request = phase == IDLE && req_sync;
+  assign load_request = phase == IDLE && req_sync && sw_ready;
 
   cell_clock_gate u_gate_request (
     .clk     (clk),
@@ -188,7 +191,7 @@
 
   cell_clock_gate u_gate_response (
     .clk     (clk),
-    .en      ((phase == ACCESS) | ~rst_n),
+    .en      ((phase == ACCESS) | ~sequencer_rst_n),
     .test_en (scan_en),
     .gclk    (clk_response)
   );
@@ -213,8 +216,10 @@
     end
   end
 
-  always_ff @(posedge clk_response or negedge rst_n) begin
-    if (!rst_n) begin
+  // the response is cleared by the sequencer's reset alone, because u_aon can still take it
+  // on a stale acknowledge after core_rst_n, and is then left with the value that was read
+  always_ff @(posedge clk_response or negedge sequencer_rst_n) begin
+    if (!sequencer_rst_n) begin
       reg_err   <= 1'b0;
       reg_rdata <= 32'd0;
     end else begin
diff -ruN a/rtl/cangw.sv b/rtl/cangw.sv
--- a/rtl/cangw.sv
+++ b/rtl/cangw.sv
@@ -540,6 +540,7 @@
   ) u_regs (
     .clk               (clk),
     .rst_n             (rst_n),
+    .sequencer_rst_n   (sw_rst_n_sync),
     .scan_en           (scan_en),
     .sw_iso            (sw_iso),
     .sw_stop           (sw_stop),
diff -ruN a/tb/cangw_tb.sv b/tb/cangw_tb.sv
--- a/tb/cangw_tb.sv
+++ b/tb/cangw_tb.sv
@@ -341,6 +341,7 @@
   bit ring_busy = 0;
 
   `include "cangw_tb_tests.svh"
+  `include "cangw_tb_confinement.svh"
 
   // watchdog
   initial begin
@@ -353,6 +354,8 @@
     $finish;
   end
 
+  `include "cangw_tb_ring_resets.svh"
+
   initial begin
     bench run;
     void'($value$plusargs("test=%s", test_name));
@@ -371,6 +374,13 @@
         run.test_drops();
       "resets":
         run.test_resets();
+      "ring_resets":
+        ring_run.test_ring_resets();
+      "confinement": begin
+        confinement_bench extra;
+        extra = new();
+        extra.test_confinement();
+      end
       "sequencer":
         run.test_sequencer();
       "decoder":
diff -ruN a/tb/cangw_tb_confinement.svh b/tb/cangw_tb_confinement.svh
--- a/tb/cangw_tb_confinement.svh
+++ b/tb/cangw_tb_confinement.svh
@@ -0,0 +1,546 @@
+  // fault confinement and transmitter delay compensation
+  class confinement_bench extends bench;
+
+    longint rx_rises [16][$];
+    int     expected_drops = 0;
+
+    // can_rx rises as taken on clk edges
+    task watch_rx();
+      logic [15:0] previous;
+      previous = 16'hFFFF;
+      forever begin
+        @(posedge clk);
+        for (int c = 0; c < 16; c++)
+          if (can_rx[c] === 1'b1 && previous[c] === 1'b0)
+            rx_rises[c].push_back($time);
+        previous = can_rx;
+      end
+    endtask
+
+    function longint period_ps();
+      return 2 * clk_half_ps;
+    endfunction
+
+    function longint bit_ps(int nominal);
+      return (profile_tq_fs[nominal] * (1 + profile_tseg1[nominal] + profile_tseg2[nominal])) / 1000;
+    endfunction
+
+    function longint last_fall(int c, longint before_ps);
+      longint found;
+      found = -1;
+      for (int i = 0; i < tx_falls[c].size(); i++)
+        if (tx_falls[c][i] < before_ps)
+          found = tx_falls[c][i];
+      return found;
+    endfunction
+
+    function longint next_rise(int c, longint after_ps);
+      for (int i = 0; i < rx_rises[c].size(); i++)
+        if (rx_rises[c][i] > after_ps)
+          return rx_rises[c][i];
+      return -1;
+    endfunction
+
+    // The flag starts on the edge where can_tx fell and is first taken one cycle later.
+    function int dominant_after_flag(int c, longint flag_ps, longint length_ps);
+      longint rise;
+      rise = next_rise(c, flag_ps);
+      if (flag_ps < 0 || rise < 0)
+        return -1;
+      return int'((rise - flag_ps - period_ps() + length_ps / 2) / length_ps) - 6;
+    endfunction
+
+    function void stimulus(int c, int seen, int wanted, string what);
+      check(seen == wanted, $sformatf("%s: stimulus gave channel %0d %0d dominant bits, meant %0d", what, c, seen,
+                                      wanted));
+    endfunction
+
+    // ISO 11898-1 adds 8 at the 8th dominant bit after a flag and at every 8th after it.
+    // After an active or overload flag that is the 14th bit counted from the flag's start.
+    function int held_increment(int after);
+      return 8 * (after / 8);
+    endfunction
+
+    task set_channel(input int c, input int nominal, input int data, input int retry, input int offset);
+      can_node n;
+      ring_write(ch_ctrl(c), ctrl_word(nominal, data, retry, 1, offset));
+      model.enabled[c] = 1;
+      node_profile(c, nominal, data);
+      n = node(c);
+      n.data_tq_fs = (data == 3 ? 2 : 1) * period_ps() * 1000;
+      n.data_tseg1 = (data == 3) ? 5 : 10;
+      n.data_tseg2 = (data == 3) ? 1 : 2;
+      n.data_sjw = 1;
+      n.enabled = 1;
+    endtask
+
+    // disabling clears the error counts
+    task restart_channel(input int c, input int nominal, input int data, input int retry, input int offset);
+      ring_write(ch_ctrl(c), 0);
+      set_channel(c, nominal, data, retry, offset);
+      wait_us(int'((12 * bit_ps(nominal)) / 1_000_000) + 1);
+    endtask
+
+    // 30 recessive bits outlast every gap between attempts
+    task wait_quiet(input int c, input int nominal, input string what);
+      longint start;
+      int quiet;
+      start = $time;
+      quiet = 0;
+      while (quiet < 30) begin
+        #(bit_ps(nominal));
+        if (bus[c] === 1'b1 && !node(c).in_frame)
+          quiet++;
+        else
+          quiet = 0;
+        if ($time - start > 400_000_000) begin
+          fail($sformatf("%s: channel %0d bus still busy after 400 us", what, c));
+          return;
+        end
+      end
+    endtask
+
+    task wait_tx_fall(input int c, input int count, input string what);
+      longint start;
+      start = $time;
+      while (tx_falls[c].size() < count) begin
+        clk_cycles(4);
+        if ($time - start > 100_000_000) begin
+          fail($sformatf("%s: channel %0d never started its frame", what, c));
+          return;
+        end
+      end
+    endtask
+
+    function int dynamic_stuff(can_frame frame, int which);
+      coded_bit_t bits[$];
+      int seen;
+      encode(frame, bits);
+      seen = 0;
+      foreach (bits[i])
+        if (bits[i].kind == K_STUFF) begin
+          seen++;
+          if (seen == which)
+            return i;
+        end
+      return -1;
+    endfunction
+
+    function can_frame zero_frame(bit [10:0] id, bit [3:0] dlc);
+      can_frame frame;
+      frame = standard(id, 0, 0, dlc);
+      for (int i = 0; i < 8; i++)
+        frame.data[i] = 8'h00;
+      return frame;
+    endfunction
+
+    // The node sends a frame with its third dynamic stuff bit wrong and holds the bus
+    // dominant for `after` bits past the flags. Both flag the stuff error from the next bit.
+    task receiver_held(input int c, input int after, input string what);
+      can_frame frame;
+      can_node sender;
+      node_event item;
+      int tec;
+      int rec;
+      int state;
+      longint flag_ps;
+      longint start;
+
+      step(what);
+      sender = node(c);
+      channel_status(c, tec, rec, state);
+      frame = zero_frame(11'h123, 4'd8);
+      if (dynamic_stuff(frame, 3) < 0) begin
+        fail($sformatf("%s: frame has no third dynamic stuff bit", what));
+        return;
+      end
+      start = $time;
+      sender.flip_index = dynamic_stuff(frame, 3);
+      sender.hold_count = 1;
+      sender.hold_bits = after;
+      sender.send(frame);
+      wait_quiet(c, 2, what);
+      item = sender.find_event(NODE_ERROR, start);
+      flag_ps = (item == null) ? -1 : first_fall(c, item.time_ps);
+      stimulus(c, dominant_after_flag(c, flag_ps, bit_ps(2)), after, what);
+      check(sender.sent.size() > 0 && sender.sent[$].valid_ps > start, $sformatf("%s: repetition not taken", what));
+      expect_status(c, tec, rec + 1 + 8 + held_increment(after) - 1, 0, what);
+    endtask
+
+    // The node drives the block's CRC delimiter dominant and holds the bus for `after`
+    // bits past the flags. Both flag the form error from the next bit.
+    task transmitter_held(input int c, input int after, input bit passive, input string what);
+      can_frame frame;
+      can_node watcher;
+      node_event item;
+      int tec;
+      int rec;
+      int state;
+      longint start;
+      longint flag_ps;
+
+      step(what);
+      watcher = node(c);
+      channel_status(c, tec, rec, state);
+      check(state == int'(passive), $sformatf("%s: channel %0d in state %0d before the frame", what, c, state));
+      frame = zero_frame(11'h0C4, 4'd1);
+      start = $time;
+      watcher.corrupt_delims = 1;
+      watcher.hold_count = 1;
+      watcher.hold_bits = after;
+      host_send(frame, channels(c), 1);
+      wait_tx_fall(c, tx_falls[c].size() + 1, what);
+      wait_quiet(c, 2, what);
+      // the node logs its error at the end of the delimiter, where both flags start
+      item = watcher.find_event(NODE_ERROR, start);
+      flag_ps = (item == null) ? -1 : item.time_ps;
+      stimulus(c, dominant_after_flag(c, flag_ps, bit_ps(2)), after, what);
+      check(watcher.received.size() > 0 && watcher.received[$].valid_ps > start,
+            $sformatf("%s: repetition not taken", what));
+      expect_status(c, tec + 8 + held_increment(after) - 1, rec, int'(passive), what);
+    endtask
+
+    // The inversion follows the bus one picosecond after each falling clk edge, so every
+    // rising edge up to until_ps takes can_rx dominant whatever the bus does.
+    task automatic hold_rx_low(input int c, input longint from_ps, input longint until_ps);
+      if (from_ps > $time)
+        #(from_ps - $time);
+      while ($time < until_ps) begin
+        @(negedge clk);
+        #1;
+        rx_invert[c] = bus[c];
+      end
+      rx_invert[c] = 1'b0;
+    endtask
+
+    // a dominant intermission bit 1, then `after` dominant bits past the overload flag
+    task overload_held(input int c, input bit transmit, input int after, input string what);
+      can_frame frame;
+      can_node other;
+      node_event item;
+      int tec;
+      int rec;
+      int state;
+      int seen;
+      longint start;
+      longint flag_ps;
+
+      step(what);
+      other = node(c);
+      channel_status(c, tec, rec, state);
+      frame = zero_frame(transmit ? 11'h0D5 : 11'h155, 4'd2);
+      start = $time;
+      seen = other.overloads_seen;
+      other.glitch_place = AT_INTERMISSION;
+      other.glitch_index = 1;
+      if (transmit)
+        host_send(frame, channels(c), 1);
+      else
+        other.send(frame);
+      while (other.overloads_seen == seen && $time - start < 100_000_000)
+        clk_cycles(2);
+      item = other.find_event(NODE_OVERLOAD, start);
+      if (item == null) begin
+        fail($sformatf("%s: no overload frame on channel %0d", what, c));
+        return;
+      end
+      flag_ps = last_fall(c, item.time_ps);
+      hold_rx_low(c, flag_ps + 5 * bit_ps(2), flag_ps + (6 + after) * bit_ps(2));
+      wait_quiet(c, 2, what);
+      stimulus(c, dominant_after_flag(c, flag_ps, bit_ps(2)), after, what);
+      if (transmit)
+        expect_status(c, (tec > 0 ? tec - 1 : 0) + held_increment(after), rec, 0, what);
+      else
+        expect_status(c, tec, (rec > 0 ? rec - 1 : 0) + held_increment(after), 0, what);
+    endtask
+
+    // The first attempt holds 126 bits, which make the channel error passive at REC 129
+    // even if its eights end six bits late, so only the second attempt tests the passive
+    // rule. The node then gives the frame up, since a good frame sets REC to 119 to 127.
+    task receiver_passive(input int c, input string what);
+      can_frame frame;
+      can_node sender;
+      node_event item;
+      longint start;
+      longint flag_ps;
+      int errors_before;
+
+      step(what);
+      sender = node(c);
+      frame = zero_frame(11'h123, 4'd8);
+      start = $time;
+      errors_before = sender.errors_seen;
+      sender.attempt_limit = 2;
+      sender.flip_index = dynamic_stuff(frame, 3);
+      sender.hold_count = 1;
+      sender.hold_bits = 126;
+      sender.send(frame);
+      while (sender.errors_seen == errors_before && $time - start < 100_000_000)
+        clk_cycles(4);
+      sender.flip_index = dynamic_stuff(frame, 3);
+      sender.hold_count = 1;
+      sender.hold_bits = 16;
+      wait_quiet(c, 2, what);
+      item = sender.find_event(NODE_ERROR, start);
+      flag_ps = (item == null) ? -1 : first_fall(c, item.time_ps);
+      stimulus(c, dominant_after_flag(c, flag_ps, bit_ps(2)), 126, what);
+      check(sender.errors_seen - errors_before == 2 && sender.sent.size() == 0,
+            $sformatf("%s: node saw %0d errors and sent %0d frames, expected 2 and none", what,
+                      sender.errors_seen - errors_before, sender.sent.size()));
+      expect_status(c, 0, (1 + 8 + held_increment(126)) + (1 + 8 + held_increment(16)), 1, what);
+      sender.attempt_limit = 0;
+    endtask
+
+    // a recessive stuff bit of the block's arbitration field read dominant at the block
+    task arbitration_stuff(input int c, input can_frame frame, input string what);
+      coded_bit_t bits[$];
+      can_node other;
+      bit [31:0] word;
+      int index;
+      bit after_ide;
+      int errors_before;
+      int taken_before;
+
+      step(what);
+      other = node(c);
+      encode(frame, bits);
+      index = -1;
+      after_ide = !frame.ide;
+      foreach (bits[i]) begin
+        if (bits[i].kind == K_IDE)
+          after_ide = 1;
+        if (index < 0 && after_ide && bits[i].kind == K_STUFF && bits[i].value && bits[i].arbitration)
+          index = i;
+      end
+      if (index < 0) begin
+        fail($sformatf("%s: no recessive stuff bit in the arbitration field", what));
+        return;
+      end
+      errors_before = other.errors_seen;
+      taken_before = other.received.size();
+      other.glitch_place = AT_RAW;
+      other.glitch_index = index;
+      host_send(frame, channels(c), 1);
+      wait_tx_fall(c, tx_falls[c].size() + 1, what);
+      wait_quiet(c, 2, what);
+      check(other.errors_seen - errors_before == 1 && other.received.size() - taken_before == 1,
+            $sformatf("%s: node saw %0d errors and took %0d frames, expected 1 and 1", what,
+                      other.errors_seen - errors_before, other.received.size() - taken_before));
+      ring_read(ch_status(c), word);
+      check(word == 32'h0, $sformatf("%s: CH_STATUS(%0d) reads %h, expected 00000000", what, c, word));
+    endtask
+
+    // 18 form errors in the CRC delimiter and a success leave TEC at 143, error passive
+    task passive_transmitter(input int c, input string what);
+      can_frame frame;
+      can_node other;
+      int taken_before;
+
+      step(what);
+      other = node(c);
+      frame = zero_frame(11'h234, 4'd1);
+      frame.data[0] = 8'h3C;
+      taken_before = other.received.size();
+      other.corrupt_delims = 18;
+      host_send(frame, channels(c), 1);
+      wait_tx_fall(c, tx_falls[c].size() + 1, what);
+      wait_quiet(c, 2, what);
+      check(other.received.size() - taken_before == 1 && other.corrupt_delims == 0,
+            $sformatf("%s: node took %0d frames after %0d form errors, expected 1 after 18", what,
+                      other.received.size() - taken_before, 18 - other.corrupt_delims));
+      expect_status(c, 143, 0, 1, what);
+    endtask
+
+    // Bit 3 of the passive flag is EOF bit 2 for the node, which sees no error. The node
+    // takes that attempt and the repetition, so the model is told to owe the frame twice.
+    task passive_ack_error(input int c, input bit dominant, input string what);
+      can_frame frame;
+      can_node other;
+      int taken_before;
+      int tec;
+      int rec;
+      int state;
+
+      step(what);
+      other = node(c);
+      channel_status(c, tec, rec, state);
+      frame = zero_frame(11'h234, 4'd1);
+      taken_before = other.received.size();
+      other.ack_skip = 1;
+      if (dominant) begin
+        other.glitch_place = AT_EOF;
+        other.glitch_index = 2;
+      end
+      host_send(frame, channels(c), 1);
+      void'(model.host_received(frame, channels(c), 1, $time));
+      wait_tx_fall(c, tx_falls[c].size() + 1, what);
+      wait_quiet(c, 2, what);
+      check(other.received.size() - taken_before == 2,
+            $sformatf("%s: node took %0d frames, expected the unacknowledged one and its repetition", what,
+                      other.received.size() - taken_before));
+      expect_status(c, tec + (dominant ? 8 : 0) - 1, rec, 1, what);
+    endtask
+
+    // One cycle of can_rx is inverted `shift` cycles after the secondary sample point of
+    // the first data bit that starts with a rise. A point before the first edge that takes
+    // the delayed bit compares the bit before, so that frame fails undisturbed.
+    task automatic sample_point_case(input int c, input int data, input int offset, input longint delay_ps,
+                                     input bit disturb, input int shift);
+      can_frame frame;
+      string what;
+      bit error;
+      int taken_before;
+      int quantum;
+      int point;
+      int first_edge;
+      int errors_before;
+      bit previous;
+      longint fall_ps;
+      longint rise_ps;
+      longint start_ps;
+
+      quantum = (data == 3) ? 2 : 1;
+      point = int'(ssp_cycles(delay_ps, quantum, offset));
+      first_edge = int'(delay_ps / period_ps()) + 1;
+      error = (disturb && shift == 0) || (point < first_edge);
+      what = $sformatf("secondary sample point, quanta of %0d, tdc_offset %0d, %s", quantum, offset,
+                       disturb ? $sformatf("can_rx inverted on edge s + %0d", point + shift) : "no disturbance");
+      step($sformatf("%s, channel %0d", what, c));
+      line_delay_ps[c] = delay_ps;
+      errors_before = node(c).errors_seen;
+      taken_before = node(c).received.size();
+      frame = standard(11'h1A5, 1, 1, 4'd8);
+      for (int i = 0; i < 8; i++)
+        frame.data[i] = 8'h55;
+      host_send(frame, channels(c), 1);
+
+      // first data bit that starts with a rise
+      if (disturb) begin
+        previous = 1'b1;
+        fall_ps = -1;
+        rise_ps = -1;
+        start_ps = $time;
+        while (rise_ps < 0 && $time - start_ps < 200_000_000) begin
+          @(negedge clk);
+          if (can_tx[c] !== previous) begin
+            previous = can_tx[c];
+            if (!previous)
+              fall_ps = $time - clk_half_ps;
+            else if (fall_ps >= 0 && $time - clk_half_ps - fall_ps < bit_ps(0) / 2)
+              rise_ps = $time - clk_half_ps;
+          end
+        end
+        if (rise_ps < 0)
+          fail($sformatf("%s: channel %0d sent no data bit", what, c));
+        else begin
+          start_ps = rise_ps + longint'(point + shift) * period_ps() - clk_half_ps;
+          #(start_ps - $time);
+          rx_invert[c] = 1'b1;
+          #(period_ps());
+          rx_invert[c] = 1'b0;
+        end
+      end else
+        wait_tx_fall(c, 1, what);
+      wait_quiet(c, 0, what);
+      line_delay_ps[c] = 0;
+      check(node(c).errors_seen - errors_before == int'(error),
+            $sformatf("%s: node saw %0d error frames on channel %0d, expected %0d", what,
+                      node(c).errors_seen - errors_before, c, int'(error)));
+      check(node(c).received.size() - taken_before == int'(!error),
+            $sformatf("%s: node took %0d frames on channel %0d, expected %0d", what,
+                      node(c).received.size() - taken_before, c, int'(!error)));
+      expect_status(c, error ? 8 : 0, 0, 0, $sformatf("%s, channel %0d", what, c));
+      if (error) begin
+        score();
+        model.flush(c);
+        expected_drops++;
+      end
+    endtask
+
+    task test_confinement();
+      can_frame base;
+      can_frame extended;
+      longint delay_ps;
+      bit [31:0] word;
+
+      fork
+        watch_rx();
+      join_none
+      boot();
+
+      // sample point profiles 0, 1 and 3; one-cycle nominal profile 2
+      ring_write(prof_presc(0), 32'h1002);
+      ring_write(prof_seg(0), 32'h02_0C_1E);
+      profile_tq_fs[0] = 2 * period_ps() * 1000;
+      profile_tseg1[0] = 30;
+      profile_tseg2[0] = 12;
+      profile_sjw[0] = 2;
+      ring_write(prof_presc(1), 32'h1001);
+      ring_write(prof_seg(1), 32'h01_02_0A);
+      ring_write(prof_presc(3), 32'h1002);
+      ring_write(prof_seg(3), 32'h01_01_05);
+      one_cycle_profile(5, 12);
+
+      set_channel(1, 0, 1, 1, 0);
+      set_channel(2, 0, 1, 1, 0);
+      set_channel(3, 0, 1, 1, 1);
+      set_channel(4, 0, 1, 1, 1);
+      set_channel(5, 0, 3, 1, 0);
+      set_channel(6, 0, 3, 1, 1);
+      set_channel(7, 0, 3, 1, 1);
+      set_channel(0, 2, 1, 0, 8);
+      for (int c = 8; c < 16; c++)
+        set_channel(c, 2, 1, 0, 8);
+      wait_us(10);
+
+      base = standard(11'h012, 0, 0, 4'd1);
+      base.data[0] = 8'hA5;
+      extended = make_frame(1, {11'h555, 18'h00ABC}, 0, 0, 4'd1);
+      extended.data[0] = 8'hA5;
+
+      // The delay puts the fall of res on can_rx between edges 18 and 19, so it is first
+      // taken on edge m = 19.
+      delay_ps = 18 * period_ps() + clk_half_ps;
+      fork
+        begin
+          sample_point_case(1, 1, 0, delay_ps, 1, 0);
+          restart_channel(1, 2, 1, 0, 8);
+          arbitration_stuff(1, base, "stuff bit of a base identifier");
+          restart_channel(1, 2, 1, 0, 8);
+          passive_transmitter(1, "error passive by form errors");
+          passive_ack_error(1, 1, "passive ACK error, dominant bit 3 in the passive flag");
+          passive_ack_error(1, 0, "passive ACK error, recessive passive flag");
+          transmitter_held(1, 16, 1, "passive transmitter, 16 dominant bits after the flags");
+        end
+        sample_point_case(2, 1, 0, delay_ps, 1, 1);
+        sample_point_case(3, 1, 1, delay_ps, 1, 0);
+        sample_point_case(4, 1, 1, delay_ps, 1, -1);
+        sample_point_case(5, 3, 0, delay_ps, 0, 0);
+        sample_point_case(6, 3, 1, delay_ps, 1, 0);
+        sample_point_case(7, 3, 1, delay_ps, 1, -2);
+        begin
+          receiver_held(0, 8, "receiver, 8 dominant bits after the flags");
+          restart_channel(0, 2, 1, 0, 8);
+          overload_held(0, 0, 9, "receiver, 9 dominant bits after an overload flag");
+        end
+        receiver_held(8, 16, "receiver, 16 dominant bits after the flags");
+        receiver_held(9, 7, "receiver, 7 dominant bits after the flags");
+        begin
+          transmitter_held(10, 8, 0, "transmitter, 8 dominant bits after the flags");
+          overload_held(10, 1, 9, "transmitter, 9 dominant bits after an overload flag");
+        end
+        transmitter_held(11, 16, 0, "transmitter, 16 dominant bits after the flags");
+        receiver_passive(12, "receiver, error passive by dominant bits");
+        arbitration_stuff(13, extended, "stuff bit of an identifier extension");
+        overload_held(14, 0, 7, "receiver, 7 dominant bits after an overload flag");
+        overload_held(15, 0, 16, "receiver, 16 dominant bits after an overload flag");
+      join
+
+      ring_read(CNT_RETRY, word);
+      check(word[15:0] == 16'(expected_drops), $sformatf("sample point: CNT_RETRY is %0d, expected %0d", word[15:0],
+                                                         expected_drops));
+      wait_us(5);
+      score();
+    endtask
+
+  endclass
diff -ruN a/tb/cangw_tb_ring_resets.svh b/tb/cangw_tb_ring_resets.svh
--- a/tb/cangw_tb_ring_resets.svh
+++ b/tb/cangw_tb_ring_resets.svh
@@ -0,0 +1,327 @@
+  // register ring accesses met by core_rst_n
+  class ring_reset_bench extends bench;
+
+    bit [31:0] switched_id;
+    int        done_seen;
+    int        cut_seen;
+
+    function bit cut_status(bit [7:0] status);
+      return status == ST_UNAVAILABLE || status == ST_NO_ANSWER;
+    endfunction
+
+    function void count_outcome(bit [7:0] status);
+      if (status == ST_DONE)
+        done_seen++;
+      else if (cut_status(status))
+        cut_seen++;
+    endfunction
+
+    task expect_cleared(input bit [15:0] address, input string what);
+      bit [31:0] data;
+      ring_read(address, data);
+      check(data == 0, $sformatf("%s: register %h reads %h, which the access did not name", what, address, data));
+    endtask
+
+    // The low half of a filter entry tells an unused entry from one written with the
+    // table data that a write could find (zero after the reset, or the bench's entry).
+    task entry_low(input int index, output bit [31:0] low);
+      table_data_stale = 1;
+      ring_write(TBL_CMD, 32'(index));
+      ring_read(TBL_LO, low);
+    endtask
+
+    // Every swept access starts at the same phase of clk, so that one clk cycle more of
+    // offset moves the reset by exactly one clk cycle against the access.
+    longint phase_ps = -1;
+
+    task align_phase();
+      @(posedge ring_clk);
+      if (phase_ps < 0)
+        phase_ps = $time - clk_edge_ps;
+      for (int i = 0; i < 8 && $time - clk_edge_ps != phase_ps; i++)
+        @(posedge ring_clk);
+    endtask
+
+    // clk cycles from the first or last request byte of an undisturbed access to its response
+    task access_cycles(input bit write, input bit [15:0] address, input bit [31:0] value, input bit from_first,
+                       output int cycles);
+      bit [7:0] status;
+      bit [31:0] data;
+      longint first_ps;
+      longint response_ps;
+      align_phase();
+      fork
+        ring_access(write, address, value, status, data);
+        begin
+          @(posedge ring_in_frame);
+          first_ps = $time;
+          @(posedge ring_out_frame);
+          response_ps = $time;
+        end
+      join
+      check(status == ST_DONE, $sformatf("undisturbed access to %h ended with status %0d", address, status));
+      cycles = int'((response_ps - (from_first ? first_ps : u_ring.last_byte_ps)) / (2 * clk_half_ps));
+    endtask
+
+    // read of SW_ID with core_rst_n low for 3 clk cycles, from each clk cycle of the access
+    task read_sweep();
+      bit [7:0] status;
+      bit [31:0] data;
+      int steps;
+
+      access_cycles(0, SW_ID, 0, 1, steps);
+      steps += 2;
+      done_seen = 0;
+      cut_seen = 0;
+      for (int k = 0; k < steps; k++) begin
+        align_phase();
+        fork
+          ring_access(0, SW_ID, 0, status, data);
+          begin
+            @(posedge ring_in_frame);
+            clk_cycles(k);
+            core_reset(3);
+          end
+        join
+        forget_switched();
+        count_outcome(status);
+        check((status == ST_DONE && data == switched_id) || (cut_status(status) && data == 0),
+              $sformatf("SW_ID read with core_rst_n %0d clk cycles after the first byte: status %0d data %h", k,
+                        status, data));
+        wait_ready("read sweep");
+      end
+      check(done_seen > 0 && cut_seen > 0,
+            $sformatf("read sweep: %0d done and %0d cut over %0d steps", done_seen, cut_seen, steps));
+    endtask
+
+    // A write with core_rst_n low for 4 to 9 clk cycles, from each clk cycle between the
+    // last request byte and the response, the length turning with the offset. Every pulse
+    // clears the switched registers, so afterwards the named register holds zero or the
+    // written value, and every register that the access could reach by losing address
+    // bits still holds its reset value.
+    task write_sweep(input bit table_command);
+      bit [7:0] status;
+      bit [31:0] data;
+      bit [31:0] low;
+      bit [31:0] table_low;
+      bit [15:0] address;
+      bit [31:0] value;
+      longint sent;
+      int length;
+      int steps;
+      string what;
+
+      table_low = 32'(filter_entry(5, 0, {11'h2A5, 18'b0}, {11'h7FF, 18'b0}));
+      address = table_command ? TBL_CMD : ch_ctrl(7);
+      value = table_command ? 32'h0000_0240 : 32'h00FF_FF7D;
+      if (table_command)
+        ring_write(TBL_LO, table_low);
+      access_cycles(1, address, value, 0, steps);
+      steps += 2;
+      done_seen = 0;
+      cut_seen = 0;
+      for (int k = 0; k < steps; k++) begin
+        length = 4 + k % 6;
+        what = $sformatf("write of %h with core_rst_n %0d cycles long, %0d clk cycles after the last byte", address,
+                         length, k);
+        if (table_command)
+          ring_write(TBL_LO, table_low);
+        sent = u_ring.last_byte_ps;
+        align_phase();
+        fork
+          ring_access(1, address, value, status, data);
+          begin
+            while (u_ring.last_byte_ps == sent)
+              @(posedge clk);
+            clk_cycles(k);
+            core_reset(length);
+          end
+        join
+        forget_switched();
+        count_outcome(status);
+        check(status == ST_DONE || cut_status(status), $sformatf("%s: status %0d", what, status));
+        wait_ready(what);
+
+        // registers the write may have reached
+        if (table_command) begin
+          expect_cleared(TBL_LO, what);
+          entry_low('h40, low);
+          check(low == 32'hFFFF_FFFF || low == 0 || low == table_low,
+                $sformatf("%s: filter entry 64 reads %h in its low half", what, low));
+          entry_low(0, low);
+          check(low == 32'hFFFF_FFFF,
+                $sformatf("%s: filter entry 0 reads %h in its low half, which the access did not name", what, low));
+        end else begin
+          ring_read(address, data);
+          check(data == 0 || data == value, $sformatf("%s: the register reads %h", what, data));
+          for (int c = 0; c < 7; c++)
+            expect_cleared(ch_ctrl(c), what);
+        end
+      end
+      check(done_seen > 0 && cut_seen > 0,
+            $sformatf("write sweep of %h: %0d done and %0d cut over %0d steps", address, done_seen, cut_seen, steps));
+    endtask
+
+    task test_ring_resets();
+      boot();
+      ring_read(SW_ID, switched_id);
+      check(switched_id[31:16] == 0 && switched_id[15:8] == 8'h01 && switched_id[3:0] >= 2 && switched_id[3:0] <= 4,
+            $sformatf("SW_ID reads %h", switched_id));
+      u_ring.timeout_cycles = 150;
+
+      step("read sweep");
+      read_sweep();
+
+      step("channel control write sweep");
+      write_sweep(0);
+
+      step("table command write sweep");
+      write_sweep(1);
+
+      u_ring.timeout_cycles = 400;
+`ifdef RING_CROSSING_CHECK
+      crossing_summary();
+`endif
+    endtask
+
+  endclass
+
+  ring_reset_bench ring_run = new();
+
+`ifdef RING_CROSSING_CHECK
+
+  // The handshake's fields and read data cross between clk and ring_clk under a max delay
+  // of 7.5 ns from their launch, and each side sees the other's request or acknowledge
+  // through two synchronizer stages in its own clock. A value that changes within that
+  // delay and a setup allowance before an edge at which the other side can take it may be
+  // taken with some bits old and some new. These checks read the units' ports inside the
+  // design, which the sign-off's testbench builds must not do, so they are compiled only
+  // with RING_CROSSING_CHECK defined. They run in every test.
+  localparam longint crossing_ps = 7500;
+  localparam longint setup_ps = 250;
+
+  wire        crossing_request = dut.u_aon.u_ring.reg_req;
+  wire        crossing_write = dut.u_aon.u_ring.reg_write;
+  wire [11:0] crossing_address = dut.u_aon.u_ring.reg_addr;
+  wire [31:0] crossing_wdata = dut.u_aon.u_ring.reg_wdata;
+  wire        crossing_acknowledge = dut.u_regs.reg_ack;
+  wire        crossing_error = dut.u_regs.reg_err;
+  wire [31:0] crossing_rdata = dut.u_regs.reg_rdata;
+  wire        switched_clk = dut.u_regs.clk;
+  wire        switched_reset_n = dut.u_regs.rst_n;
+  wire        node_clk = dut.u_aon.u_ring.clk;
+  wire        node_reset_n = dut.u_aon.u_ring.rst_n;
+  wire        node_available = dut.u_aon.u_ring.available;
+
+  longint fields_changed_ps = 0;
+  longint request_fall_ps = 0;
+  longint response_changed_ps = 0;
+  longint acknowledge_fall_ps = 0;
+  int     switched_takes = 0;
+  int     node_takes = 0;
+  int     crossing_faults = 0;
+
+  // a level-sensitive always block that only stores $time is taken as logic and never rerun
+  initial
+    forever begin
+      @(crossing_write or crossing_address or crossing_wdata);
+      fields_changed_ps = $time;
+    end
+
+  initial
+    forever begin
+      @(crossing_error or crossing_rdata);
+      response_changed_ps = $time;
+    end
+
+  always @(negedge crossing_request)
+    request_fall_ps = $time;
+
+  always @(negedge crossing_acknowledge)
+    acknowledge_fall_ps = $time;
+
+  longint switched_reset_ps = 0;
+  longint switched_release_ps = 0;
+
+  always @(negedge switched_reset_n)
+    switched_reset_ps = $time;
+
+  always @(posedge switched_reset_n)
+    switched_release_ps = $time;
+
+  function automatic string switched_reset_times();
+    return $sformatf("the switched reset last took effect %0d ps and ended %0d ps before", $time - switched_reset_ps,
+                     $time - switched_release_ps);
+  endfunction
+
+  function automatic void crossing_fault(string text);
+    crossing_faults++;
+    if (crossing_faults <= 10)
+      fail(text);
+  endfunction
+
+  // The switched side can take the fields at a clk edge if its first stage, two edges
+  // earlier, may have caught the request high, that is if the request was high then or
+  // had fallen less than the max delay before. It can do so until it raises its
+  // acknowledge, and again after each of its resets, which clears the synchronizer.
+  bit request_first;
+  bit request_second;
+  bit acknowledged;
+
+  always @(posedge crossing_request)
+    acknowledged = 0;
+
+  always @(posedge crossing_acknowledge)
+    acknowledged = 1;
+
+  always @(posedge switched_clk) begin
+    if (switched_reset_n !== 1'b1) begin
+      request_first = 0;
+      request_second = 0;
+      acknowledged = 0;
+    end else begin
+      if (request_second && !acknowledged) begin
+        switched_takes++;
+        if ($time - fields_changed_ps < crossing_ps + setup_ps)
+          crossing_fault($sformatf("ring crossing: reg_write, reg_addr or reg_wdata changed %0d ps before a clk edge at which the switched side, not acknowledged, can still take the request (request %s, %s), within %0d ps",
+                                   $time - fields_changed_ps,
+                                   crossing_request ? "up" : $sformatf("fell %0d ps before", $time - request_fall_ps),
+                                   switched_reset_times(), crossing_ps + setup_ps));
+      end
+      request_second = request_first;
+      request_first = crossing_request === 1'b1 || $time - request_fall_ps < crossing_ps;
+    end
+  end
+
+  // The node can take the read data and error at a ring_clk edge if its request is up, the
+  // switched domain is reported available, and its first stage, two edges earlier, may
+  // have caught the acknowledge high.
+  bit acknowledge_first;
+  bit acknowledge_second;
+
+  always @(posedge node_clk) begin
+    if (node_reset_n !== 1'b1) begin
+      acknowledge_first = 0;
+      acknowledge_second = 0;
+    end else begin
+      if (acknowledge_second && crossing_request === 1'b1 && node_available === 1'b1) begin
+        node_takes++;
+        if ($time - response_changed_ps < crossing_ps + setup_ps)
+          crossing_fault($sformatf("ring crossing: reg_rdata or reg_err changed %0d ps before a ring_clk edge at which the node can take the acknowledge (acknowledge %s, %s), within %0d ps",
+                                   $time - response_changed_ps,
+                                   crossing_acknowledge ? "up" : $sformatf("fell %0d ps before", $time - acknowledge_fall_ps),
+                                   switched_reset_times(), crossing_ps + setup_ps));
+      end
+      acknowledge_second = acknowledge_first;
+      acknowledge_first = crossing_acknowledge === 1'b1 || $time - acknowledge_fall_ps < crossing_ps;
+    end
+  end
+
+  // a check that saw no edge has not run
+  function automatic void crossing_summary();
+    $display("ring crossing: %0d switched-side and %0d node-side take edges checked, %0d with changing values",
+             switched_takes, node_takes, crossing_faults);
+    check(switched_takes > 0 && node_takes > 0, "ring crossing: no take edge was checked");
+  endfunction
+
+`endif
