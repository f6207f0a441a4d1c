diff --git a/rtl/can_bittime.sv b/rtl/can_bittime.sv
index 222cb47..34c7867 100644
--- a/rtl/can_bittime.sv
+++ b/rtl/can_bittime.sv
@@ -87,12 +87,14 @@ module can_bittime (
   logic [7:0] sjw;
   logic [7:0] nom_tseg2;
   logic [7:0] dat_tseg2;
+  logic [7:0] dat_tseg1;
 
   assign seg_sel   = data_q ? dat_sel : nom_sel;
   assign tseg1     = cfg_prof[40*seg_sel + 16 +: 8];
   assign sjw       = cfg_prof[40*seg_sel + 32 +: 8];
   assign nom_tseg2 = cfg_prof[40*nom_sel + 24 +: 8];
   assign dat_tseg2 = cfg_prof[40*dat_sel + 24 +: 8];
+  assign dat_tseg1 = cfg_prof[40*dat_sel + 16 +: 8];
 
   // the nominal prescaler also times phase segment 2 after a data sample point
   logic nom_last;
@@ -384,17 +386,38 @@ module can_bittime (
   // transmit entries
   always_ff @(posedge clk_bit or negedge rst_n) begin
     if (!rst_n) begin
-      tx_q    <= 1'b1;
+      tx_q <= 1'b1;
+    end else if (!enable) begin
+      tx_q <= 1'b1;
+    end else begin
+      tx_q <= cur_d[0] | lost_d;
+    end
+  end
+
+  // The entries move only on an engine write or a bit start, and a bit start needs
+  // phase segment 2 and a quantum end or a falling edge, so the gate opens on that.
+  logic load_entry;
+  logic clk_entry;
+
+  assign load_entry = enable ? (eng_wr | (ps2_q & (qlast | fall))) : running_q;
+
+  cell_clock_gate u_gate_entry (
+    .clk     (clk),
+    .en      (load_entry | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (clk_entry)
+  );
+
+  always_ff @(posedge clk_entry or negedge rst_n) begin
+    if (!rst_n) begin
       cur_q   <= ENTRY_IDLE;
       next_q  <= ENTRY_IDLE;
       after_q <= ENTRY_IDLE;
     end else if (!enable) begin
-      tx_q    <= 1'b1;
       cur_q   <= ENTRY_IDLE;
       next_q  <= ENTRY_IDLE;
       after_q <= ENTRY_IDLE;
     end else begin
-      tx_q    <= cur_d[0] | lost_d;
       cur_q   <= cur_d;
       next_q  <= next_d;
       after_q <= after_d;
@@ -402,7 +425,21 @@ module can_bittime (
   end
 
   // remaining nominal quanta of phase segment 2 since the last data sample point
-  always_ff @(posedge clk_bit or negedge rst_n) begin
+  // A data sample point needs a data quantum end at tseg1 outside phase segment 2, so
+  // the gate opens on that and leaves the synchronization terms in the data select.
+  logic load_shadow;
+  logic clk_shadow;
+
+  assign load_shadow = (data_q & dat_last & !ps2_q & (seg_q == tseg1)) | (nom_last & (shadow_q != 8'd0));
+
+  cell_clock_gate u_gate_shadow (
+    .clk     (clk),
+    .en      (load_shadow | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (clk_shadow)
+  );
+
+  always_ff @(posedge clk_shadow or negedge rst_n) begin
     if (!rst_n) begin
       shadow_q <= 8'd0;
     end else if (enable) begin
@@ -493,21 +530,10 @@ module can_bittime (
     .gclk    (clk_ssp)
   );
 
-  // The bit length is read only at a due check, and the gate stays open from the push
-  // of the checked bit up to that check, so it may skip the data-phase cycles between.
-  always_ff @(posedge clk_ssp or negedge rst_n) begin
-    if (!rst_n) begin
-      bit_quanta_q <= 8'd0;
-    end else if (data_q & !ssp_clear) begin
-      bit_quanta_q <= tseg1 + dat_tseg2 + 8'd1;
-    end
-  end
-
   always_ff @(posedge clk_ssp or negedge rst_n) begin
     if (!rst_n) begin
       ssp_st_q    <= SSP_OFF;
       ssp_count_q <= 8'd0;
-      offset_q    <= 8'd0;
       sent_q      <= 4'd0;
       sent_fill_q <= 3'd0;
       ssp_go_q    <= 1'b0;
@@ -527,7 +553,6 @@ module can_bittime (
           end
           if (fall) begin
             ssp_st_q <= SSP_OFFSET;
-            offset_q <= tdc_offset;
           end
         end
         SSP_OFFSET: begin
@@ -536,8 +561,6 @@ module can_bittime (
           end
           if (offset_q <= 8'd1) begin
             ssp_st_q <= SSP_RUN;
-          end else begin
-            offset_q <= offset_q - 8'd1;
           end
         end
         // counting starts with the first data bit and then runs on the data quantum grid
@@ -583,6 +606,56 @@ module can_bittime (
     end
   end
 
+  // bit length
+  // The value follows the timing profile alone, so its gate opens only where the
+  // register differs from it, and a load that would change nothing is skipped.
+  logic [7:0] bit_length;
+  logic       load_quanta;
+  logic       clk_quanta;
+
+  assign bit_length  = dat_tseg1 + dat_tseg2 + 8'd1;
+  assign load_quanta = load_ssp & data_q & (bit_quanta_q != bit_length);
+
+  cell_clock_gate u_gate_quanta (
+    .clk     (clk),
+    .en      (load_quanta | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (clk_quanta)
+  );
+
+  always_ff @(posedge clk_quanta or negedge rst_n) begin
+    if (!rst_n) begin
+      bit_quanta_q <= 8'd0;
+    end else if (data_q & !ssp_clear) begin
+      bit_quanta_q <= bit_length;
+    end
+  end
+
+  // offset count
+  logic load_offset;
+  logic clk_offset;
+
+  assign load_offset = ((ssp_st_q == SSP_MEASURE) & fall) | (ssp_st_q == SSP_OFFSET);
+
+  cell_clock_gate u_gate_offset (
+    .clk     (clk),
+    .en      (load_offset | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (clk_offset)
+  );
+
+  always_ff @(posedge clk_offset or negedge rst_n) begin
+    if (!rst_n) begin
+      offset_q <= 8'd0;
+    end else if (!ssp_clear) begin
+      if ((ssp_st_q == SSP_MEASURE) & fall) begin
+        offset_q <= tdc_offset;
+      end else if ((ssp_st_q == SSP_OFFSET) & (offset_q > 8'd1)) begin
+        offset_q <= offset_q - 8'd1;
+      end
+    end
+  end
+
   assign can_tx = tx_q;
 
 endmodule
diff --git a/rtl/can_engine.sv b/rtl/can_engine.sv
index 7affcb5..69fbc1a 100644
--- a/rtl/can_engine.sv
+++ b/rtl/can_engine.sv
@@ -260,7 +260,9 @@ module can_engine #(
   logic [CW-1:0]   s1_ctx_next;
   logic [CW-1:0]   s2_ctx;
   logic [CW-1:0]   s3_ctx;
-  logic [NCTX-1:0] turn_q;
+  logic [NCTX-1:0] s1_turn_q;
+  logic [NCTX-1:0] s2_turn_q;
+  logic [NCTX-1:0] s3_turn_q;
 
   assign s1_ctx_next = (s1_ctx == CW'(NCTX - 1)) ? '0 : s1_ctx + 1'b1;
 
@@ -276,15 +278,20 @@ module can_engine #(
     end
   end
 
-  // A context's turn in any of the three stages is kept one-hot in its own register, so
-  // the context clock gates see a flop and not the shared stage decoders.
+  // Each stage's turn is also kept one-hot in registers of its own, so that the context
+  // and request clock gates see a flop and not the shared stage decoders, whose outputs
+  // carry the select trees of the context multiplexers.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      turn_q <= NCTX'(1);
+      s1_turn_q <= NCTX'(1);
+      s2_turn_q <= NCTX'(1);
+      s3_turn_q <= NCTX'(1);
     end else begin
       for (int k = 0; k < NCTX; k++) begin
-        turn_q[k] <= (s1_ctx_next == CW'(k)) | (s1_ctx == CW'(k)) | (s2_ctx == CW'(k));
+        s1_turn_q[k] <= (s1_ctx_next == CW'(k));
       end
+      s2_turn_q <= s1_turn_q;
+      s3_turn_q <= s2_turn_q;
     end
   end
 
@@ -1444,54 +1451,63 @@ module can_engine #(
   end
 
   // request payloads
-  // Each gate opens while any context has a request of its kind pending, and the take
-  // condition selects the load. The take itself waits on the other unit's ready, which
-  // settles too late for a gate enable.
-  logic clk_filter;
-  logic clk_write;
-  logic clk_read;
-  logic clk_done;
-  logic clk_sort;
-  logic clk_result;
+  // A request is taken only at its context's stage 2 turn while it is pending, so each
+  // gate opens on the turn and the pending flags alone, and the take condition selects
+  // the load. The take itself also waits on the other unit's ready, which settles too
+  // late for a gate enable.
+  logic            clk_filter;
+  logic            clk_write;
+  logic            clk_read;
+  logic            clk_done;
+  logic            clk_sort;
+  logic            clk_result;
+  logic [NCTX-1:0] write_turn;
+  logic [NCTX-1:0] read_turn;
+
+  for (genvar k = 0; k < NCTX; k++) begin : g_turn
+    assign write_turn[k] = s2_turn_q[k] & buf_valid_q[k] & !rx_q[k].txing
+                           & (slot_st_q[k] == SL_HAVE);
+    assign read_turn[k]  = s2_turn_q[k] & rd_want_q[k] & !buf_valid_q[k];
+  end
 
   cell_clock_gate u_gate_filter (
     .clk     (clk),
-    .en      ((|flt_want_q) | ~rst_n),
+    .en      ((|(s2_turn_q & flt_want_q)) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_filter)
   );
 
   cell_clock_gate u_gate_write (
     .clk     (clk),
-    .en      ((|buf_valid_q) | ~rst_n),
+    .en      ((|write_turn) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_write)
   );
 
   cell_clock_gate u_gate_read (
     .clk     (clk),
-    .en      ((|rd_want_q) | ~rst_n),
+    .en      ((|read_turn) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_read)
   );
 
   cell_clock_gate u_gate_done (
     .clk     (clk),
-    .en      ((|done_want_q) | ~rst_n),
+    .en      ((|(s2_turn_q & done_want_q)) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_done)
   );
 
   cell_clock_gate u_gate_sort (
     .clk     (clk),
-    .en      ((|sort_want_q) | ~rst_n),
+    .en      ((|(s2_turn_q & sort_want_q)) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_sort)
   );
 
   cell_clock_gate u_gate_result (
     .clk     (clk),
-    .en      ((|txd_want_q) | ~rst_n),
+    .en      ((|(s2_turn_q & txd_want_q)) | ~rst_n),
     .test_en (scan_en),
     .gclk    (clk_result)
   );
@@ -1579,10 +1595,10 @@ module can_engine #(
   end
 
   // per-context registers
-  // One gate serves a whole context. It opens on the context's turn in any stage and on a
-  // response or head addressed to it, and each register below holds unless its own load
-  // condition is true. The gate also opens during reset, so the registers clear in a
-  // simulator that starts with the reset already low.
+  // Each group of registers has its own gate, which opens in every cycle that can load
+  // the group, and each register below holds unless its own load condition is true.
+  // Every gate also opens during reset, so the registers clear in a simulator that starts
+  // with the reset already low.
 
   for (genvar k = 0; k < NCTX; k++) begin : g_ctx
     if (ENGINE + k * ENGINES < 16) begin : g_on
@@ -1599,7 +1615,13 @@ module can_engine #(
       logic       abort;
       logic       commit;
       logic       attempt_end;
-      logic       clk_context;
+      logic       desc_field;
+      logic       request_want;
+      logic       clk_stage1;
+      logic       clk_stage2;
+      logic       clk_stage3;
+      logic       clk_control;
+      logic       clk_frame;
       s1_t        s1_r;
       rx_t        rx_r;
       desc_t      desc_r;
@@ -1640,15 +1662,58 @@ module can_engine #(
       assign commit      = s3_here & s3_eof6;
       assign attempt_end = s3_here & (s3_tx_ok | s3_arb_lost | s3_error | s3_off);
 
-      cell_clock_gate u_gate_context (
+      // The decoder writes the identifier and control bits only in these fields and only on
+      // a data bit, so the frame gate opens on them and s2_desc_we still selects the load.
+      assign desc_field = (rx_r.field == F_BASE_ID) | (rx_r.field == F_IDE)
+                          | (rx_r.field == F_EXT_ID) | (rx_r.field == F_RTR_RRS)
+                          | (rx_r.field == F_FDF_R1) | (rx_r.field == F_BRS)
+                          | (rx_r.field == F_DLC);
+
+      // A take at the issue turn needs its request pending, and the take itself waits on
+      // the other unit's ready, so the control gate opens on the pending flags alone.
+      assign request_want = sort_want_r | result_want_r | (slot_state_r == SL_WANT)
+                            | filter_want_r | done_want_r | buffer_valid_r | read_want_r;
+
+      // context clock gates
+      cell_clock_gate u_gate_stage1 (
+        .clk     (clk),
+        .en      (s1_turn_q[k] | ~rst_n),
+        .test_en (scan_en),
+        .gclk    (clk_stage1)
+      );
+
+      cell_clock_gate u_gate_stage2 (
+        .clk     (clk),
+        .en      (s2_turn_q[k] | ~rst_n),
+        .test_en (scan_en),
+        .gclk    (clk_stage2)
+      );
+
+      cell_clock_gate u_gate_stage3 (
+        .clk     (clk),
+        .en      (s3_turn_q[k] | ~rst_n),
+        .test_en (scan_en),
+        .gclk    (clk_stage3)
+      );
+
+      cell_clock_gate u_gate_control (
+        .clk     (clk),
+        .en      ((s2_turn_q[k] & request_want) | s3_turn_q[k] | slot_rsp_here | rd_rsp_here
+                  | head_take | ~rst_n),
+        .test_en (scan_en),
+        .gclk    (clk_control)
+      );
+
+      cell_clock_gate u_gate_frame (
         .clk     (clk),
-        .en      (turn_q[k] | slot_rsp_here | rd_rsp_here | head_take | ~rst_n),
+        .en      ((s2_turn_q[k] & s2_data_bit & desc_field) | head_load | slot_granted
+                  | (s3_turn_q[k] & s3_byte) | rd_rsp_here | ~rst_n),
         .test_en (scan_en),
-        .gclk    (clk_context)
+        .gclk    (clk_frame)
       );
 
       // stage state
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_stage1 or negedge rst_n) begin
         if (!rst_n) begin
           s1_r <= S1_RESET;
         end else if (s1_here) begin
@@ -1656,7 +1721,7 @@ module can_engine #(
         end
       end
 
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_stage2 or negedge rst_n) begin
         if (!rst_n) begin
           rx_r <= RX_RESET;
         end else if (s2_here) begin
@@ -1664,7 +1729,7 @@ module can_engine #(
         end
       end
 
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_stage3 or negedge rst_n) begin
         if (!rst_n) begin
           fc_r <= FC_RESET;
         end else if (s3_here) begin
@@ -1673,7 +1738,7 @@ module can_engine #(
       end
 
       // identifier and control bits from the decoder or from a new head
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_frame or negedge rst_n) begin
         if (!rst_n) begin
           desc_r <= DESC_RESET;
         end else if (s2_here & s2_desc_we) begin
@@ -1689,7 +1754,7 @@ module can_engine #(
       end
 
       // transmit head and attempt results
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_control or negedge rst_n) begin
         if (!rst_n) begin
           head_have_r <= 1'b0;
           sort_want_r <= 1'b0;
@@ -1720,7 +1785,7 @@ module can_engine #(
         end
       end
 
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_control or negedge rst_n) begin
         if (!rst_n) begin
           result_want_r <= 1'b0;
           result_code_r <= 2'd0;
@@ -1733,7 +1798,7 @@ module can_engine #(
       end
 
       // payload slot of a received frame
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_frame or negedge rst_n) begin
         if (!rst_n) begin
           slot_r <= 8'd0;
         end else if (slot_granted) begin
@@ -1743,7 +1808,7 @@ module can_engine #(
         end
       end
 
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_control or negedge rst_n) begin
         if (!rst_n) begin
           slot_state_r  <= SL_NONE;
           slot_drop_r   <= 1'b0;
@@ -1832,7 +1897,7 @@ module can_engine #(
                                           !(head_load & done_want_r));
 
       // byte buffer, the byte to write when receiving and the next byte when sending
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_frame or negedge rst_n) begin
         if (!rst_n) begin
           buffer_r <= 8'd0;
         end else if (store_byte) begin
@@ -1842,7 +1907,7 @@ module can_engine #(
         end
       end
 
-      always_ff @(posedge clk_context or negedge rst_n) begin
+      always_ff @(posedge clk_control or negedge rst_n) begin
         if (!rst_n) begin
           buffer_valid_r <= 1'b0;
           buffer_index_r <= 6'd0;
diff --git a/rtl/can_host_in.sv b/rtl/can_host_in.sv
index ffc74e7..5c1b8ec 100644
--- a/rtl/can_host_in.sv
+++ b/rtl/can_host_in.sv
@@ -319,6 +319,20 @@ module can_host_in (
       words_q <= payload_words(host_in_data[36:33], host_in_data[31], host_in_data[30]);
       header_last_q <= host_in_last;
     end
+  end
+
+  // A payload word is taken only in PAYLOAD with a slot, so its gate opens on that
+  // and on the registered ready, and the word's own checks stay in the data select.
+  logic clk_word;
+
+  cell_clock_gate u_gate_word (
+    .clk(clk),
+    .en((ready_q & has_slot_q & (state_q == PAYLOAD)) | ~rst_n),
+    .test_en(scan_en),
+    .gclk(clk_word)
+  );
+
+  always_ff @(posedge clk_word) begin
     if (load_word || !rst_n) begin
       data_q <= host_in_data;
     end
diff --git a/rtl/can_regs.sv b/rtl/can_regs.sv
index 2498a78..8c635d0 100644
--- a/rtl/can_regs.sv
+++ b/rtl/can_regs.sv
@@ -420,12 +420,31 @@ module can_regs #(
     else counting <= events != '0;
   end
 
+  // an increment changes only while an event is registered or one is held
+  logic load_increment;
+  logic held_increment;
+  logic clk_increment;
+
+  always_comb begin
+    held_increment = 1'b0;
+    for (int n = 0; n < COUNTERS; n++) held_increment = held_increment || increment_q[n] != '0;
+  end
+
+  assign load_increment = events != '0 || held_increment;
+
+  cell_clock_gate u_gate_increment (
+    .clk     (clk),
+    .en      (load_increment | ~rst_n),
+    .test_en (scan_en),
+    .gclk    (clk_increment)
+  );
+
   logic [COUNTERS-1:0] clear;
 
   for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
     assign clear[n] = writing && counter_space && counter == n;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge clk_increment or negedge rst_n) begin
       if (!rst_n) increment_q[n] <= 5'd0;
       else increment_q[n] <= increment[n];
     end
