diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 19:32:11.533044072 +0000
+++ b/design.json	2026-12-22 19:40:19.809832905 +0000
@@ -81,7 +81,8 @@
       "+test=size_change",
       "+test=bursts",
       "+test=registers",
-      "+test=first_pointer"
+      "+test=first_pointer",
+      "+test=realign"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/khamsin_vtx.sv b/rtl/khamsin_vtx.sv
--- a/rtl/khamsin_vtx.sv	2026-12-22 19:32:11.527631000 +0000
+++ b/rtl/khamsin_vtx.sv	2026-12-22 19:33:35.340920820 +0000
@@ -207,6 +207,7 @@
   logic rx_a_size;
   logic rx_a_present;
   logic [7:0] rx_a_data;
+  logic rx_a_v1_aligned;
 
   vtx_rx #(
     .VT_GROUPS(VT_GROUPS)
@@ -230,6 +231,7 @@
     .out_size(rx_a_size),
     .out_present(rx_a_present),
     .out_data(rx_a_data),
+    .out_v1_aligned(rx_a_v1_aligned),
     .align_event(align_event_a)
   );
 
@@ -275,6 +277,7 @@
     .in_size(rx_a_size),
     .in_present(rx_a_present),
     .in_data(rx_a_data),
+    .in_v1_aligned(rx_a_v1_aligned),
     .ctx_rd_en(ctx_a_rd_en),
     .ctx_rd_addr(ctx_a_rd_addr),
     .ctx_rd_data(ctx_a_rd_data),
@@ -353,6 +356,7 @@
   logic rx_b_size;
   logic rx_b_present;
   logic [7:0] rx_b_data;
+  logic rx_b_v1_aligned;
 
   vtx_rx #(
     .VT_GROUPS(VT_GROUPS)
@@ -376,6 +380,7 @@
     .out_size(rx_b_size),
     .out_present(rx_b_present),
     .out_data(rx_b_data),
+    .out_v1_aligned(rx_b_v1_aligned),
     .align_event(align_event_b)
   );
 
@@ -421,6 +426,7 @@
     .in_size(rx_b_size),
     .in_present(rx_b_present),
     .in_data(rx_b_data),
+    .in_v1_aligned(rx_b_v1_aligned),
     .ctx_rd_en(ctx_b_rd_en),
     .ctx_rd_addr(ctx_b_rd_addr),
     .ctx_rd_data(ctx_b_rd_data),
diff -ruN a/rtl/vtx_ptr_interp.sv b/rtl/vtx_ptr_interp.sv
--- a/rtl/vtx_ptr_interp.sv	2026-12-22 19:32:11.528342193 +0000
+++ b/rtl/vtx_ptr_interp.sv	2026-12-22 19:33:35.340587084 +0000
@@ -17,6 +17,7 @@
   input  logic        in_size,
   input  logic        in_present,
   input  logic [7:0]  in_data,
+  input  logic        in_v1_aligned,
   output logic        ctx_rd_en,
   output logic [8:0]  ctx_rd_addr,
   input  logic [31:0] ctx_rd_data,
@@ -81,6 +82,7 @@
   logic       fetch_size_q;
   logic       fetch_present_q;
   logic [7:0] fetch_data_q;
+  logic       fetch_v1_aligned_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -110,6 +112,7 @@
     fetch_size_q <= in_size;
     fetch_present_q <= in_present;
     fetch_data_q <= in_data;
+    fetch_v1_aligned_q <= in_v1_aligned;
   end
 
   // a byte close behind a re-initialization of its own tributary takes the initial word and
@@ -140,6 +143,7 @@
   logic [7:0] wait_data_q;
   logic [7:0] wait_offset_q;
   logic       wait_v1_q;
+  logic       wait_v1_aligned_q;
   logic       wait_v2_q;
   logic       wait_v3_q;
   logic       wait_v4_q;
@@ -173,6 +177,7 @@
     wait_data_q <= fetch_data_q;
     wait_offset_q <= spe_offset(fetch_phase_q, fetch_index_q, fetch_size_q);
     wait_v1_q <= fetch_vbyte_q && fetch_phase_q == 2'd0;
+    wait_v1_aligned_q <= fetch_v1_aligned_q;
     wait_v2_q <= fetch_vbyte_q && fetch_phase_q == 2'd1;
     wait_v3_q <= fetch_vbyte_q && fetch_phase_q == 2'd2;
     wait_v4_q <= fetch_vbyte_q && fetch_phase_q == 2'd3;
@@ -187,6 +192,7 @@
   logic [7:0] decode_data_q;
   logic [7:0] decode_offset_q;
   logic       decode_v1_q;
+  logic       decode_v1_aligned_q;
   logic       decode_v2_q;
   logic       decode_v3_q;
   logic       decode_v4_q;
@@ -220,6 +226,7 @@
     decode_data_q <= wait_data_q;
     decode_offset_q <= wait_offset_q;
     decode_v1_q <= wait_v1_q;
+    decode_v1_aligned_q <= wait_v1_aligned_q;
     decode_v2_q <= wait_v2_q;
     decode_v3_q <= wait_v3_q;
     decode_v4_q <= wait_v4_q;
@@ -284,9 +291,11 @@
   assign increment = in_norm && saved_class == FLAG_NORMAL && i_changes >= 3'd3 && d_changes <= 3'd2;
   assign decrement = in_norm && saved_class == FLAG_NORMAL && d_changes >= 3'd3 && i_changes <= 3'd2;
 
-  // a V2 whose V1 was not seen since alignment is not decoded
+  // a V2 whose V1 was not seen since alignment is not decoded, nor one whose sts-1 has not been
+  // aligned without a break since the first V1 byte of its frame 0 (the receiver's field, from a
+  // flop of this stage)
   always_comb begin
-    if (!v1_saved) begin
+    if (!v1_saved || !decode_v1_aligned_q) begin
       indication = IND_NONE;
     end else if (saved_class == FLAG_ONES && decode_data_q == 8'hFF) begin
       indication = IND_AIS;
diff -ruN a/rtl/vtx_rx.sv b/rtl/vtx_rx.sv
--- a/rtl/vtx_rx.sv	2026-12-22 19:32:11.528462629 +0000
+++ b/rtl/vtx_rx.sv	2026-12-22 19:33:35.340144804 +0000
@@ -22,6 +22,7 @@
   output logic        out_size,
   output logic        out_present,
   output logic [7:0]  out_data,
+  output logic        out_v1_aligned,
   output logic [11:0] align_event
 );
 
@@ -491,6 +492,8 @@
   logic [11:0] j1_frame_q;
   logic        placed;
   logic        aligned;
+  logic [11:0] v1_frame_aligned_q;
+  logic        first_v1_byte;
 
   assign spe_byte = sized_valid_q && sized_live_q && sized_pl_q;
   assign v1_marker = spe_byte && sized_marker_q && sized_v_column_q && j1_frame_q[sized_sts_q];
@@ -579,6 +582,27 @@
 
   assign aligned = !realign && (j1_seen_q[sized_sts_q] || j1_marker) && (v1_seen_q[sized_sts_q] || (v1_marker && placed));
 
+  // aligned without a break since the first V1 byte of frame 0 (row 0, spe column 1), per sts-1
+  // Column 1 is the only V column byte whose next position is the second group of group column
+  // 0. The flag takes the alignment of that byte, the V1 marker that completes it included, and
+  // a re-alignment or a slip clears it. Every V1 byte carries a marker and alignment returns only
+  // at one, so alignment is constant over the V1 columns and a V2 may be decoded exactly when its
+  // tributary's V1 was received while aligned with no loss since.
+  assign first_v1_byte = spe_byte && sized_v_column_q && sized_group_column_q == 4'd0 && sized_next_q.sts_group == 3'd1
+    && sized_phase_q == 2'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      v1_frame_aligned_q <= '0;
+    end else if (sized_valid_q && sized_slip_q) begin
+      v1_frame_aligned_q <= '0;
+    end else if (realign) begin
+      v1_frame_aligned_q[sized_sts_q] <= 1'b0;
+    end else if (first_v1_byte) begin
+      v1_frame_aligned_q[sized_sts_q] <= aligned;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       align_event <= '0;
@@ -597,6 +621,7 @@
   logic       mapped_reinit_q;
   logic       mapped_pl_q;
   logic       mapped_aligned_q;
+  logic       mapped_v1_aligned_q;
   logic       mapped_in_range_q;
   logic [7:0] mapped_data_q;
   logic [1:0] mapped_region_q;
@@ -653,6 +678,7 @@
   always_ff @(posedge mapped_clock) begin
     mapped_pl_q <= sized_pl_q;
     mapped_aligned_q <= aligned;
+    mapped_v1_aligned_q <= v1_frame_aligned_q[sized_sts_q];
     mapped_in_range_q <= sized_group_q < 7'(VT_GROUPS);
     mapped_data_q <= sized_data_q;
     mapped_region_q <= sized_region_q;
@@ -727,6 +753,7 @@
     out_phase <= mapped_reinit_q ? 2'd0 : mapped_phase_q;
     out_index <= mapped_reinit_q ? 6'd0 : byte_number;
     out_data <= mapped_reinit_q ? 8'd0 : mapped_data_q;
+    out_v1_aligned <= mapped_v1_aligned_q;
   end
 
 endmodule
diff -ruN a/tb/khamsin_vtx_tb.sv b/tb/khamsin_vtx_tb.sv
--- a/tb/khamsin_vtx_tb.sv	2026-12-22 19:32:11.528794943 +0000
+++ b/tb/khamsin_vtx_tb.sv	2026-12-22 21:54:52.706892053 +0000
@@ -1764,6 +1764,255 @@
     finish_run();
   endtask
 
+  // J1 moves on STS-1s in NORM
+  // Port A STS-1s 8 and 11 lose alignment in frame 0 after the V1 bytes of all their tributaries,
+  // and their new frame 0 brings new pointers with NDF enabled. The move is made on two STS-1s
+  // because each STS-1 keeps its own flag. Port B STS-1 6 moves its J1 in frame 3 and is aligned
+  // again at the column 1 V1 marker of a frame 0 whose V1 bytes carry NDFs.
+  localparam int SpliceSts [2] = '{8, 11};
+  localparam int SpliceColumn = 45;
+  localparam int LateSts = 6;
+  localparam int LateRow = 2;
+  localparam int LateColumn = 10;
+
+  // polling paused per move: port A STS-1 8, port A STS-1 11, port B STS-1 6
+  bit realign_quiet [3];
+  int splice_tribs [2][$];
+  int splice_not_decoded [2];
+
+  function automatic bit increment_of(input int value, input int active);
+    logic [9:0] difference;
+    difference = 10'(value) ^ 10'(active);
+    return $countones(difference & IncrementBits) >= 3 && $countones(difference & DecrementBits) <= 2;
+  endfunction
+
+  function automatic bit decrement_of(input int value, input int active);
+    logic [9:0] difference;
+    difference = 10'(value) ^ 10'(active);
+    return $countones(difference & DecrementBits) >= 3 && $countones(difference & IncrementBits) <= 2;
+  endfunction
+
+  function automatic int increment_pointer(input int active, input int range);
+    for (int step = 1; step < range; step++)
+      if (increment_of((active + step) % range, active)) return (active + step) % range;
+    return -1;
+  endfunction
+
+  // a new pointer that is neither an increment nor a decrement of the active one
+  function automatic int moved_pointer(input int active, input int range);
+    for (int step = range / 2; step < range + range / 2; step++) begin
+      int value;
+      value = step % range;
+      if (value != active && !increment_of(value, active) && !decrement_of(value, active)) return value;
+    end
+    return -1;
+  endfunction
+
+  // indication of the word spliced from the old V1 and the new V2, for a tributary in NORM:
+  // 1 increment, 2 NDF enabled, 0 anything else
+  function automatic int spliced_indication(input bit vt2, input int active, input bit old_ndf, input int value);
+    logic [15:0] word;
+    int pointer;
+    bit size_ok;
+    word = {pointer_word(vt2, active, old_ndf)[15:8], pointer_word(vt2, value, 1'b1)[7:0]};
+    pointer = int'(word[9:0]);
+    size_ok = word[11:10] == (vt2 ? 2'b10 : 2'b11);
+    if (flag_matches(word[15:12], 4'b1001) >= 3 && size_ok && pointer < pointer_range(vt2)) return 2;
+    if (flag_matches(word[15:12], 4'b0110) >= 3 && size_ok && increment_of(pointer, active)) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit realign_moved(input int side, input int sts);
+    return side == 0 && (sts == SpliceSts[0] || sts == SpliceSts[1]) || side == 1 && sts == LateSts;
+  endfunction
+
+  function automatic bit realign_sources_norm();
+    for (int side = 0; side < 2; side++)
+      for (int trib = 0; trib < TribCount; trib++)
+        if (realign_moved(side, trib / 28) && trib_exists(side, trib) && model.source_state(side, trib) != StateNorm)
+          return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // J1 moved later within frame 0, after every V1 byte of a port A STS-1
+  task automatic splice_in_frame_0(input int which);
+    int sts;
+    int indications [3];
+    sts = SpliceSts[which];
+
+    // every other tributary sends NDF enabled with its own pointer in the old frame 0
+    while (gen_a.spe_phase[sts] != 2) core_cycles(100);
+    for (int i = 1; i < splice_tribs[which].size(); i += 2)
+      gen_a.request(splice_tribs[which][i], ActionNdf, gen_a.pointer[splice_tribs[which][i]]);
+    while (!(gen_a.spe_phase[sts] == 0 && gen_a.spe_row[sts] == 0)) core_cycles(20);
+    realign_quiet[which] = 1'b1;
+    do begin
+      @(posedge core_clk);
+      #0.5;
+    end while (gen_a.spe_column[sts] != SpliceColumn);
+    splice_not_decoded[which] = model.v2_not_decoded[0][sts];
+    gen_a.spe_column[sts] = 0;
+
+    // new pointers with NDF enabled in the new frame 0
+    for (int i = 0; i < 3; i++) indications[i] = 0;
+    for (int i = 0; i < splice_tribs[which].size(); i++) begin
+      int trib;
+      int range;
+      int active;
+      int value;
+      bit vt2;
+      trib = splice_tribs[which][i];
+      vt2 = plan_vt2[0][trib / 4];
+      range = pointer_range(vt2);
+      active = gen_a.pointer[trib];
+      value = i % 2 == 0 ? increment_pointer(active, range) : moved_pointer(active, range);
+      gen_a.request(trib, ActionNdf, value);
+      indications[spliced_indication(vt2, active, i % 2 == 1, value)]++;
+    end
+    $display("realign: port A STS-1 %0d J1 %0d bytes late in frame 0 at cycle %0d, spliced words: %0d increments, %0d NDFs, %0d others",
+             sts, SpliceColumn, model.cycle, indications[1], indications[2], indications[0]);
+    if (indications[1] == 0 || indications[2] == 0)
+      fail($sformatf("realign: bench plan: on STS-1 %0d no spliced word would be an increment or no spliced word an NDF", sts));
+    while (model.realignments[0][sts] == realignment_snapshot[0][sts]) core_cycles(10);
+    while (model.receiver_aligned[0][sts] > model.cycle) core_cycles(100);
+    core_cycles(Frame / 2);
+    realign_quiet[which] = 1'b0;
+  endtask
+
+  task automatic test_realign();
+    int late_tribs [$];
+    int late_pointer [$];
+    int poll_case [$];
+    int poll_trib [$];
+    int late_not_decoded;
+    bit polling;
+    logic [31:0] data;
+    watchdog_cycles = 9 * Multiframe;
+    plan_mixed();
+    connect_mixed();
+
+    // The first J1 of each moved STS-1 opens frame 0, which brings its tributaries into NORM
+    // soonest. Their stores miss the bytes of the unaligned frames, which the model keeps, so they
+    // feed no slot and their status words carry the check.
+    plan_phase[0][SpliceSts[0]] = 0;
+    plan_phase[0][SpliceSts[1]] = 0;
+    plan_phase[1][LateSts] = 0;
+    for (int slot = 0; slot < TribCount; slot++)
+      if (plan_conn[slot][0] && realign_moved(int'(plan_conn[slot][1]), int'(plan_conn[slot][10:2]) / 28))
+        plan_conn[slot] = '0;
+    gen_a.set_even_pattern(0);
+    gen_b.set_even_pattern(333);
+    gen_add.set_even_pattern(667);
+    bring_up(0);
+
+    for (int which = 0; which < 2; which++) begin
+      splice_tribs[which].delete();
+      for (int trib = 28 * SpliceSts[which]; trib < 28 * SpliceSts[which] + 28; trib++)
+        if (trib_exists(0, trib)) splice_tribs[which].push_back(trib);
+      for (int i = 0; i < 6; i++) begin
+        poll_case.push_back(which);
+        poll_trib.push_back(splice_tribs[which][i]);
+      end
+    end
+    for (int trib = 28 * LateSts; trib < 28 * LateSts + 28; trib += 7)
+      if (trib_exists(1, trib)) late_tribs.push_back(trib);
+    foreach (late_tribs[i]) begin
+      poll_case.push_back(2);
+      poll_trib.push_back(late_tribs[i]);
+    end
+
+    for (int waited = 0; waited < 6 * Multiframe && !realign_sources_norm(); waited += 1000) core_cycles(1000);
+    if (!realign_sources_norm()) fail("realign: the tributaries of port A STS-1s 8 and 11 and port B STS-1 6 are not all in NORM");
+    $display("realign: the three STS-1s in NORM at cycle %0d", model.cycle);
+    clear_interrupts();
+    take_snapshot();
+
+    // A status word stays as it was at the loss while its STS-1 is unaligned and keeps its V5 map
+    // bits until eight bytes have been written after the return, but the model keeps writing
+    // through the outage. Each STS-1 is therefore not polled from just before its move until
+    // half a frame after it is aligned again.
+    polling = 1'b1;
+    for (int i = 0; i < 3; i++) realign_quiet[i] = 1'b0;
+    fork
+      while (polling) begin
+        bit any;
+        any = 1'b0;
+        for (int i = 0; i < poll_case.size() && polling; i++)
+          if (!realign_quiet[poll_case[i]]) begin
+            reg_read(12'(12'h400 + 512 * int'(poll_case[i] == 2) + poll_trib[i]), data);
+            any = 1'b1;
+          end
+        if (!any) core_cycles(100);
+      end
+
+      begin
+        fork
+          splice_in_frame_0(0);
+          splice_in_frame_0(1);
+
+          // J1 moved later within frame 3 of port B STS-1 6, then NDFs in the next frame 0
+          begin
+            while (!(gen_b.spe_phase[LateSts] == 3 && gen_b.spe_row[LateSts] == LateRow)) core_cycles(20);
+            realign_quiet[2] = 1'b1;
+            do begin
+              @(posedge core_clk);
+              #0.5;
+            end while (gen_b.spe_column[LateSts] != LateColumn);
+            late_not_decoded = model.v2_not_decoded[1][LateSts];
+            gen_b.spe_row[LateSts] = 0;
+            gen_b.spe_column[LateSts] = 0;
+            foreach (late_tribs[i]) begin
+              late_pointer.push_back(moved_pointer(gen_b.pointer[late_tribs[i]], pointer_range(plan_vt2[1][late_tribs[i] / 4])));
+              gen_b.request(late_tribs[i], ActionNdf, late_pointer[i]);
+            end
+            $display("realign: port B STS-1 %0d J1 moved in frame 3 at cycle %0d, NDF on %0d tributaries", LateSts,
+                     model.cycle, late_tribs.size());
+            while (model.realignments[1][LateSts] == realignment_snapshot[1][LateSts]) core_cycles(10);
+            while (model.receiver_aligned[1][LateSts] > model.cycle) core_cycles(100);
+            core_cycles(Frame / 2);
+            realign_quiet[2] = 1'b0;
+          end
+        join
+        core_cycles(Multiframe + 2 * Frame);
+        polling = 1'b0;
+      end
+    join
+
+    // the model's view of the three moves
+    for (int side = 0; side < 3; side++)
+      for (int s = 0; s < StsCount; s++)
+        if (model.realignments[side][s] - realignment_snapshot[side][s] != int'(realign_moved(side, s)))
+          fail($sformatf("realign: side %0d STS-1 %0d re-aligned %0d times", side, s,
+                         model.realignments[side][s] - realignment_snapshot[side][s]));
+    for (int which = 0; which < 2; which++)
+      if (model.v2_not_decoded[0][SpliceSts[which]] - splice_not_decoded[which] != splice_tribs[which].size())
+        fail($sformatf("realign: %0d V2 bytes of port A STS-1 %0d not decoded after the move, expected %0d",
+                       model.v2_not_decoded[0][SpliceSts[which]] - splice_not_decoded[which], SpliceSts[which],
+                       splice_tribs[which].size()));
+    if (model.v2_not_decoded[1][LateSts] != late_not_decoded)
+      fail($sformatf("realign: %0d V2 bytes of port B STS-1 %0d not decoded after the move in frame 3",
+                     model.v2_not_decoded[1][LateSts] - late_not_decoded, LateSts));
+    foreach (late_tribs[i])
+      if (model.interp_active[1][late_tribs[i]] != late_pointer[i])
+        fail($sformatf("realign: port B trib %0d has pointer %0d in the model, not the NDF's %0d", late_tribs[i],
+                       model.interp_active[1][late_tribs[i]], late_pointer[i]));
+
+    // the design's alarms and states
+    expect_alignment("after the J1 moves");
+    for (int which = 0; which < 2; which++)
+      for (int i = 0; i < splice_tribs[which].size(); i++)
+        expect_read(12'(12'h400 + splice_tribs[which][i]), 32'h1800, 32'h0, "realign: port A status after the move in frame 0");
+    for (int trib = 28 * LateSts; trib < 28 * LateSts + 28; trib++)
+      if (trib_exists(1, trib))
+        expect_read(12'(12'h600 + trib), 32'h1800, 32'h0, "realign: port B status after the move in frame 3");
+    for (int which = 0; which < 2; which++)
+      $display("realign: %0d V2 bytes not decoded on port A STS-1 %0d", model.v2_not_decoded[0][SpliceSts[which]] -
+               splice_not_decoded[which], SpliceSts[which]);
+    $display("realign: %0d V2 bytes not decoded on port B STS-1 %0d", model.v2_not_decoded[1][LateSts] - late_not_decoded,
+             LateSts);
+    finish_run();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $display("test %s, core_clk period %0.3f ns", test_name, core_period);
@@ -1775,6 +2024,7 @@
       "bursts": test_bursts();
       "registers": test_registers();
       "first_pointer": test_first_pointer();
+      "realign": test_realign();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff -ruN a/tests/cases/rx_flag_at_j1/edit.py b/tests/cases/rx_flag_at_j1/edit.py
--- a/tests/cases/rx_flag_at_j1/edit.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/rx_flag_at_j1/edit.py	2026-12-22 19:52:59.202329956 +0000
@@ -0,0 +1,13 @@
+#!/usr/bin/env python3
+"""Copy of the receiver that loads the per-STS-1 V1 alignment flag at the J1 byte of frame 0
+instead of the column 1 V1 byte: usage edit.py RTL COPY"""
+import re
+import sys
+
+source, copy = sys.argv[1], sys.argv[2]
+text = open(source).read()
+statement = re.compile(r"assign first_v1_byte = [^;]*;")
+if len(statement.findall(text)) != 1:
+    sys.exit(f"{source}: the assignment of first_v1_byte is not there exactly once")
+at_j1 = "assign first_v1_byte = spe_byte && sized_at_origin_q && sized_phase_q == 2'd0;"
+open(copy, "w").write(statement.sub(at_j1, text))
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh	2026-12-22 19:32:11.532142231 +0000
+++ b/tests/run_bench.sh	2026-12-22 19:58:22.655508183 +0000
@@ -7,7 +7,7 @@
 out=${BENCH_OUT:-build/tb}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
-tests=${*:-"workload pointer_events connections size_change bursts registers first_pointer"}
+tests=${*:-"workload pointer_events connections size_change bursts registers first_pointer realign"}
 
 rtl="rtl/vtx_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vtx_pkg.sv$')"
 bench="tb/vtx_model_pkg.sv tb/vtx_port_gen.sv tb/vtx_model.sv tb/khamsin_vtx_tb.sv"
diff -ruN a/tests/unit/vtx_ptr_interp_tb.sv b/tests/unit/vtx_ptr_interp_tb.sv
--- a/tests/unit/vtx_ptr_interp_tb.sv	2026-12-22 19:32:11.532593708 +0000
+++ b/tests/unit/vtx_ptr_interp_tb.sv	2026-12-22 19:54:52.282534932 +0000
@@ -20,6 +20,7 @@
   logic       in_size = 1'b0;
   logic       in_present = 1'b0;
   logic [7:0] in_data = '0;
+  logic       in_v1_aligned = 1'b1;
   logic       peer_rd_en = 1'b0;
   logic [8:0] peer_rd_addr = '0;
   logic [1:0] lop_events;
@@ -71,6 +72,7 @@
       .in_size(in_size),
       .in_present(in_present),
       .in_data(in_data),
+      .in_v1_aligned(in_v1_aligned),
       .ctx_rd_en(ctx_rd_en),
       .ctx_rd_addr(ctx_rd_addr),
       .ctx_rd_data(ctx_rd_data),
@@ -184,6 +186,10 @@
   logic        reads_paused = 1'b0;
   int          hold_trib = -1;
 
+  // alignment field of the next item, and tributaries whose sts-1 loses alignment after their V1
+  logic        next_v1_aligned = 1'b1;
+  logic        broken [TRIBS];
+
   task automatic fail(input string message);
     if (errors < 30) begin
       $display("error in multiframe %0d: %s", multiframe, message);
@@ -323,6 +329,7 @@
     in_size = size;
     in_present = 1'b1;
     in_data = data;
+    in_v1_aligned = next_v1_aligned;
     drive_reads();
   endtask
 
@@ -335,7 +342,9 @@
     end else begin
       data = 8'($urandom);
     end
+    next_v1_aligned = !broken[trib] || (index == 0 && phase == 0);
     send_item(1'b0, index == 0 ? KIND_VBYTE : KIND_SPE, trib_address[trib], phase, index, trib_size[trib], data);
+    next_v1_aligned = 1'b1;
     model_byte(trib, phase, index, data);
   endtask
 
@@ -544,6 +553,7 @@
     logic [63:0] held_store;
 
     for (int trib = 0; trib < TRIBS; trib++) begin
+      broken[trib] = 1'b0;
       double_v5[trib] = 0;
       expected_state[trib] = STATE_LOP;
       model_state[trib] = STATE_LOP;
@@ -615,6 +625,18 @@
     run(normal_word(A, 20), STATE_NORM, 20, JUST_NONE, ndf_word(B, 139), STATE_NORM, 139, JUST_NONE);
     run(decrement_word(A, 20), STATE_NORM, 20, JUST_DEC, increment_word(B, 139), STATE_NORM, 139, JUST_INC);
 
+    // an NDF and an increment whose sts-1 lost alignment between V1 and V2 count for nothing
+    broken[A] = 1'b1;
+    broken[B] = 1'b1;
+    plan(A, ndf_word(A, 70), STATE_NORM, 19, JUST_NONE);
+    plan(B, increment_word(B, 0), STATE_NORM, 0, JUST_NONE);
+    steady_others(30);
+    send_multiframe();
+    drain();
+    broken[A] = 1'b0;
+    broken[B] = 1'b0;
+    check_all("V2 after a break in alignment");
+
     // eight invalid pointers
     for (int count = 1; count <= 8; count++) begin
         run(invalid_word(A, 19), count == 8 ? STATE_LOP : STATE_NORM, 19, JUST_NONE, normal_word(B, 0), STATE_NORM, 0, JUST_NONE);
diff -ruN a/tests/unit/vtx_rx_realign_tb.sv b/tests/unit/vtx_rx_realign_tb.sv
--- a/tests/unit/vtx_rx_realign_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/vtx_rx_realign_tb.sv	2026-12-22 20:32:06.278459750 +0000
@@ -0,0 +1,521 @@
+`timescale 1ns/1ps
+
+module vtx_rx_realign_tb;
+  import vtx_pkg::*;
+
+  localparam int ROW_BYTES = 1080;
+  localparam int SWEEP_END = 40;
+  localparam int FRAME_CYCLES = 15000;
+  localparam int MULTIFRAME_CYCLES = 60000;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
+  logic        sweep_active = 1'b1;
+  logic        in_en = 1'b0;
+  logic [7:0]  in_data = '0;
+  logic        in_pl = 1'b0;
+  logic        in_c1j1v1 = 1'b0;
+  logic [83:0] size_req = '0;
+  logic [83:0] size_req_last = '0;
+  logic        size_written;
+  logic        out_valid;
+  logic        out_reinit;
+  logic [2:0]  out_kind;
+  logic [8:0]  out_trib;
+  logic [1:0]  out_phase;
+  logic [5:0]  out_index;
+  logic        out_size;
+  logic        out_present;
+  logic [7:0]  out_data;
+  logic        out_v1_aligned;
+  logic [11:0] align_event;
+
+  always @(posedge clk) begin
+    size_req_last <= size_req;
+  end
+
+  assign size_written = size_req != size_req_last;
+
+  vtx_rx dut (.*);
+
+  always #4.1665 clk = ~clk;
+
+  // case names, one per sts-1 at a time
+  localparam int START = 0;
+  localparam int STEADY = 1;
+  localparam int SLIP = 2;
+  localparam int FIRST_ALIGNMENT = 3;
+  localparam int REALIGN_FRAME_0 = 4;
+  localparam int MOVE_FRAME_3 = 5;
+  localparam int CASES = 6;
+
+  string case_name [CASES] = '{"start", "steady", "frame-marker slip", "first alignment at column 1",
+    "re-alignment in frame 0", "J1 move in frame 3"};
+  int    sts_case [12];
+  int    case_errors [CASES];
+  int    v2_checked [CASES][2];
+  int    aligned_at_column_1 [CASES];
+  int    aligned_at_j1 [CASES];
+
+  // source traffic
+  int unsigned cycle = 0;
+  bit          sending = 1'b0;
+  int          frame_row = 0;
+  int          frame_byte = 0;
+  int          spe_row [12];
+  int          spe_col [12];
+  int          spe_phase [12];
+  logic [83:0] traffic_size = '0;
+
+  // J1 moves armed per sts-1: at the source position given, the J1 comes instead of that byte
+  bit          move_armed [12];
+  int          move_phase [12];
+  int          move_row [12];
+  int          move_col [12];
+  int          move_case [12];
+  int          moves_done = 0;
+
+  // reference position table, by the receivers' alignment rules
+  int          byte_count = 0;
+  int          entry_row [12];
+  int          entry_col [12];
+  int          entry_phase [12];
+  bit          entry_j1_flag [12];
+  bit          entry_placed [12];
+  bit          agree_j1 [12];
+  bit          agree_v1 [12];
+  bit          v1_aligned [12];
+
+  typedef struct packed {
+    logic [3:0] sts;
+    logic [2:0] case_index;
+    logic       pl;
+    logic       vt_column;
+    logic       aligned;
+    logic       vbyte;
+    logic       judged;
+    logic       flag;
+    logic [1:0] phase;
+    logic [6:0] column;
+  } expected_t;
+
+  logic [$bits(expected_t)-1:0] expected [$];
+  bit          checking = 1'b0;
+  int          errors = 0;
+  int          vbytes_judged = 0;
+
+  // the first errors of every case are shown, and its first error on each V byte, so that one
+  // case cannot hide another
+  int    vbyte_errors [CASES][4];
+
+  task automatic fail(input int index, input string message, input int vbyte = -1);
+    if (case_errors[index] < 5 || (vbyte >= 0 && vbyte_errors[index][vbyte] == 0)) begin
+      $display("error at cycle %0d: %s: %s", cycle, case_name[index], message);
+    end
+    case_errors[index]++;
+    if (vbyte >= 0) begin
+      vbyte_errors[index][vbyte]++;
+    end
+    errors++;
+  endtask
+
+  task automatic plan_fail(input string message);
+    $display("error at cycle %0d: bench plan: %s", cycle, message);
+    errors++;
+  endtask
+
+  function automatic bit is_vt_column(input int column);
+    return column != 0 && column != 29 && column != 58;
+  endfunction
+
+  // row 0 byte of a group column that holds a V byte at the group's size
+  function automatic bit is_vbyte(input int sts, input int row, input int column);
+    int k;
+    if (row != 0 || !is_vt_column(column)) begin
+      return 1'b0;
+    end
+    k = column - 1 - (column > 29 ? 1 : 0) - (column > 58 ? 1 : 0);
+    return (k / 7) < (traffic_size[7 * sts + k % 7] ? 3 : 4);
+  endfunction
+
+  // one enabled byte through the reference table
+  function automatic expected_t reference_byte(input logic pl, input logic marker);
+    expected_t item;
+    int sts;
+    bit realign;
+    bit v1_marker;
+    bit at_column_1;
+    bit was_aligned;
+    bit now_aligned;
+
+    sts = byte_count;
+    if (!pl && marker) begin
+      if (sts != 0) begin
+        for (int s = 0; s < 12; s++) begin
+          entry_placed[s] = 1'b0;
+          agree_j1[s] = 1'b0;
+          agree_v1[s] = 1'b0;
+          entry_j1_flag[s] = 1'b0;
+          v1_aligned[s] = 1'b0;
+        end
+      end
+      sts = 0;
+    end
+    byte_count = (sts + 1) % 12;
+
+    item = '0;
+    item.sts = 4'(sts);
+    item.case_index = 3'(sts_case[sts]);
+    item.pl = pl;
+    if (!pl) begin
+      return item;
+    end
+
+    was_aligned = agree_j1[sts] && agree_v1[sts];
+    at_column_1 = entry_row[sts] == 0 && entry_col[sts] == 1 && entry_phase[sts] == 0;
+    realign = 1'b0;
+    v1_marker = 1'b0;
+
+    // markers
+    if (marker) begin
+      v1_marker = entry_row[sts] == 0 && entry_col[sts] >= 1 && entry_col[sts] <= 28 && entry_j1_flag[sts];
+      if (v1_marker) begin
+        if (entry_phase[sts] != 0) begin
+          entry_phase[sts] = 0;
+          realign = 1'b1;
+        end else if (entry_placed[sts]) begin
+          agree_v1[sts] = 1'b1;
+        end
+      end else begin
+        if (!entry_placed[sts] || entry_row[sts] != 0 || entry_col[sts] != 0) begin
+          entry_row[sts] = 0;
+          entry_col[sts] = 0;
+          entry_placed[sts] = 1'b1;
+          realign = 1'b1;
+        end else begin
+          agree_j1[sts] = 1'b1;
+        end
+        entry_j1_flag[sts] = 1'b1;
+      end
+    end else if (entry_row[sts] != 0 || entry_col[sts] == 0) begin
+      entry_j1_flag[sts] = 1'b0;
+    end
+
+    // alignment and the flag
+    if (realign) begin
+      agree_j1[sts] = 1'b0;
+      agree_v1[sts] = 1'b0;
+      v1_aligned[sts] = 1'b0;
+    end
+    now_aligned = agree_j1[sts] && agree_v1[sts];
+    if (!realign && at_column_1) begin
+      v1_aligned[sts] = now_aligned;
+    end
+    if (now_aligned && !was_aligned) begin
+      if (at_column_1 && v1_marker) begin
+        aligned_at_column_1[sts_case[sts]]++;
+      end else if (!v1_marker) begin
+        aligned_at_j1[sts_case[sts]]++;
+      end
+    end
+
+    item.vt_column = is_vt_column(entry_col[sts]);
+    item.aligned = now_aligned;
+    item.vbyte = is_vbyte(sts, entry_row[sts], entry_col[sts]);
+    item.phase = 2'(entry_phase[sts]);
+    item.column = 7'(entry_col[sts]);
+    item.flag = v1_aligned[sts];
+    // the column 1 V1 byte loads the flag, so its own field is not judged
+    item.judged = now_aligned && item.vbyte && !at_column_1;
+
+    // next position
+    entry_col[sts]++;
+    if (entry_col[sts] == 87) begin
+      entry_col[sts] = 0;
+      entry_row[sts]++;
+      if (entry_row[sts] == 9) begin
+        entry_row[sts] = 0;
+        entry_phase[sts] = (entry_phase[sts] + 1) % 4;
+      end
+    end
+    return item;
+  endfunction
+
+  // one cycle of the telecom bus
+  task automatic drive_cycle();
+    int sts;
+    int column;
+    logic spe;
+    logic [7:0] data;
+
+    in_en = sending && ($urandom % 100) < 65;
+    in_pl = 1'b0;
+    in_c1j1v1 = 1'b0;
+    data = 8'($urandom);
+    in_data = data;
+    if (!in_en) begin
+      return;
+    end
+
+    sts = frame_byte % 12;
+    column = frame_byte / 12;
+    spe = column >= 3;
+    if (spe) begin
+      if (move_armed[sts] && spe_phase[sts] == move_phase[sts] && spe_row[sts] == move_row[sts]
+          && spe_col[sts] == move_col[sts]) begin
+        spe_row[sts] = 0;
+        spe_col[sts] = 0;
+        sts_case[sts] = move_case[sts];
+        move_armed[sts] = 1'b0;
+        moves_done++;
+      end
+      in_pl = 1'b1;
+      if (spe_row[sts] == 0 && spe_col[sts] == 0) begin
+        in_c1j1v1 = 1'b1;
+      end
+      if (spe_phase[sts] == 0 && is_vbyte(sts, spe_row[sts], spe_col[sts])) begin
+        in_c1j1v1 = 1'b1;
+      end
+      spe_col[sts]++;
+      if (spe_col[sts] == 87) begin
+        spe_col[sts] = 0;
+        spe_row[sts]++;
+        if (spe_row[sts] == 9) begin
+          spe_row[sts] = 0;
+          spe_phase[sts] = (spe_phase[sts] + 1) % 4;
+        end
+      end
+    end else begin
+      in_c1j1v1 = frame_row == 0 && frame_byte == 0;
+    end
+    expected.push_back(reference_byte(in_pl, in_c1j1v1));
+
+    frame_byte++;
+    if (frame_byte == ROW_BYTES) begin
+      frame_byte = 0;
+      frame_row = (frame_row + 1) % 9;
+    end
+  endtask
+
+  // output checks
+  task automatic check_outputs();
+    expected_t item;
+    bit out_vt;
+
+    if (!out_valid || out_reinit) begin
+      return;
+    end
+    if (expected.size() == 0) begin
+      plan_fail("byte out with none expected");
+      return;
+    end
+    item = expected_t'(expected.pop_front());
+    if (!checking || !item.pl || !item.vt_column || item.case_index == 3'(START)) begin
+      return;
+    end
+
+    out_vt = out_kind == KIND_VBYTE || out_kind == KIND_SPE;
+    if (out_vt != item.aligned) begin
+      fail(item.case_index, $sformatf("sts-1 %0d row 0 column %0d phase %0d came out as kind %0d, %s", item.sts,
+        item.column, item.phase, out_kind, item.aligned ? "aligned" : "not aligned"));
+      return;
+    end
+    if (out_vt && (out_kind == KIND_VBYTE) != item.vbyte) begin
+      fail(item.case_index, $sformatf("sts-1 %0d column %0d phase %0d came out as kind %0d", item.sts, item.column,
+        item.phase, out_kind));
+      return;
+    end
+    if (!item.judged) begin
+      return;
+    end
+
+    vbytes_judged++;
+    if (item.phase == 2'd1) begin
+      v2_checked[item.case_index][item.flag]++;
+    end
+    if (out_v1_aligned !== item.flag) begin
+      fail(item.case_index, $sformatf("sts-1 %0d V%0d byte of column %0d carries v1_aligned %0d, expected %0d",
+        item.sts, item.phase + 1, item.column, out_v1_aligned, item.flag), int'(item.phase));
+    end
+  endtask
+
+  task automatic run_cycles(input int count);
+    repeat (count) begin
+      @(negedge clk);
+      check_outputs();
+      cycle++;
+      sweep_active = cycle < SWEEP_END;
+      drive_cycle();
+    end
+  endtask
+
+  function automatic int aligned_count();
+    int count;
+    count = 0;
+    for (int sts = 0; sts < 12; sts++) begin
+      count += int'(agree_j1[sts] && agree_v1[sts] && v1_aligned[sts]);
+    end
+    return count;
+  endfunction
+
+  task automatic run_until_settled(input int limit);
+    int waited;
+    waited = 0;
+    while (aligned_count() < 12 && waited < limit) begin
+      run_cycles(1000);
+      waited += 1000;
+    end
+    if (aligned_count() < 12) begin
+      plan_fail($sformatf("%0d of 12 sts-1s aligned with the flag set after %0d cycles", aligned_count(), waited));
+    end
+  endtask
+
+  task automatic clear_counts();
+    for (int index = 0; index < CASES; index++) begin
+      v2_checked[index][0] = 0;
+      v2_checked[index][1] = 0;
+      aligned_at_column_1[index] = 0;
+      aligned_at_j1[index] = 0;
+    end
+  endtask
+
+  task automatic arm_move(input int sts, input int phase, input int row, input int column, input int index);
+    move_armed[sts] = 1'b1;
+    move_phase[sts] = phase;
+    move_row[sts] = row;
+    move_col[sts] = column;
+    move_case[sts] = index;
+  endtask
+
+  function automatic int next_j1_phase(input int sts);
+    if (spe_row[sts] == 0 && spe_col[sts] == 0) begin
+      return spe_phase[sts];
+    end
+    return (spe_phase[sts] + 1) % 4;
+  endfunction
+
+  initial begin
+    int slipped [2];
+
+    // every sts-1 starts in spe row 0, multiframe phases spread
+    for (int sts = 0; sts < 12; sts++) begin
+      spe_row[sts] = 0;
+      spe_col[sts] = (sts * 7 + 3) % 87;
+      spe_phase[sts] = sts % 4;
+      entry_row[sts] = 0;
+      entry_col[sts] = 0;
+      entry_phase[sts] = 0;
+      entry_j1_flag[sts] = 1'b0;
+      entry_placed[sts] = 1'b0;
+      agree_j1[sts] = 1'b0;
+      agree_v1[sts] = 1'b0;
+      v1_aligned[sts] = 1'b0;
+      sts_case[sts] = START;
+      move_armed[sts] = 1'b0;
+    end
+    for (int index = 0; index < CASES; index++) begin
+      case_errors[index] = 0;
+      for (int phase = 0; phase < 4; phase++) begin
+        vbyte_errors[index][phase] = 0;
+      end
+    end
+    for (int group = 0; group < 84; group++) begin
+      traffic_size[group] = (group % 3) == 1;
+    end
+    clear_counts();
+
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    run_cycles(SWEEP_END);
+    size_req = traffic_size;
+    run_cycles(200);
+
+    // start
+    // the entries' reset value is not given, so the outputs are judged only after each sts-1 has
+    // seen a V1 marker and a J1 marker
+    sending = 1'b1;
+    run_cycles(MULTIFRAME_CYCLES + 2 * FRAME_CYCLES);
+    for (int sts = 0; sts < 12; sts++) begin
+      sts_case[sts] = STEADY;
+    end
+    checking = 1'b1;
+    run_until_settled(MULTIFRAME_CYCLES);
+    $display("start: every sts-1 aligned with the flag set at cycle %0d", cycle);
+
+    // frame-marker slip
+    // The frame restarts in frame row 4, with every sts-1 in spe row 4 or 5, so that no V1 marker
+    // can be taken as a J1 before each sts-1 has seen its own J1 again.
+    clear_counts();
+    while (!(frame_row == 4 && frame_byte % 12 == 5 && frame_byte > 36)) begin
+      run_cycles(1);
+    end
+    slipped[0] = 0;
+    slipped[1] = 0;
+    for (int sts = 0; sts < 12; sts++) begin
+      sts_case[sts] = next_j1_phase(sts) == 0 ? SLIP : FIRST_ALIGNMENT;
+      slipped[next_j1_phase(sts) == 0 ? 0 : 1]++;
+    end
+    frame_byte = 0;
+    frame_row = 0;
+    run_cycles(MULTIFRAME_CYCLES + 2 * FRAME_CYCLES);
+    run_until_settled(MULTIFRAME_CYCLES);
+    run_cycles(MULTIFRAME_CYCLES);
+    $display("%s: %0d sts-1s aligned at the J1 of frame 1, V2 bytes judged %0d clear and %0d set", case_name[SLIP],
+      aligned_at_j1[SLIP], v2_checked[SLIP][0], v2_checked[SLIP][1]);
+    $display("%s: %0d sts-1s aligned at the column 1 V1, V2 bytes judged %0d clear and %0d set",
+      case_name[FIRST_ALIGNMENT], aligned_at_column_1[FIRST_ALIGNMENT], v2_checked[FIRST_ALIGNMENT][0],
+      v2_checked[FIRST_ALIGNMENT][1]);
+    if (aligned_at_j1[SLIP] != slipped[0] || v2_checked[SLIP][0] == 0 || v2_checked[SLIP][1] == 0) begin
+      plan_fail("the slip case did not align its sts-1s at the J1 of frame 1 and judge V2 bytes both ways");
+    end
+    if (aligned_at_column_1[FIRST_ALIGNMENT] != slipped[1] || v2_checked[FIRST_ALIGNMENT][1] == 0) begin
+      plan_fail("the first alignment case did not align its sts-1s at the column 1 V1");
+    end
+    for (int sts = 0; sts < 12; sts++) begin
+      sts_case[sts] = STEADY;
+    end
+
+    // J1 moves later within frame 0 after the V1 bytes, and later within frame 3
+    clear_counts();
+    arm_move(4, 0, 0, 45, REALIGN_FRAME_0);
+    arm_move(9, 0, 3, 20, REALIGN_FRAME_0);
+    arm_move(2, 3, 0, 50, MOVE_FRAME_3);
+    arm_move(7, 3, 5, 10, MOVE_FRAME_3);
+    while (moves_done < 4) begin
+      run_cycles(100);
+    end
+    run_cycles(MULTIFRAME_CYCLES + 2 * FRAME_CYCLES);
+    $display("%s: %0d sts-1s aligned at the J1 of frame 1, V2 bytes judged %0d clear and %0d set",
+      case_name[REALIGN_FRAME_0], aligned_at_j1[REALIGN_FRAME_0], v2_checked[REALIGN_FRAME_0][0],
+      v2_checked[REALIGN_FRAME_0][1]);
+    $display("%s: %0d sts-1s aligned at the column 1 V1, V2 bytes judged %0d clear and %0d set",
+      case_name[MOVE_FRAME_3], aligned_at_column_1[MOVE_FRAME_3], v2_checked[MOVE_FRAME_3][0],
+      v2_checked[MOVE_FRAME_3][1]);
+    if (aligned_at_j1[REALIGN_FRAME_0] != 2 || v2_checked[REALIGN_FRAME_0][0] == 0 || v2_checked[REALIGN_FRAME_0][1] == 0) begin
+      plan_fail("the frame 0 moves did not align at the J1 of frame 1 and judge V2 bytes both ways");
+    end
+    if (aligned_at_column_1[MOVE_FRAME_3] != 2 || v2_checked[MOVE_FRAME_3][1] == 0) begin
+      plan_fail("the frame 3 moves did not align at the column 1 V1");
+    end
+    for (int sts = 0; sts < 12; sts++) begin
+      sts_case[sts] = STEADY;
+    end
+    run_until_settled(MULTIFRAME_CYCLES);
+
+    if (expected.size() > 8) begin
+      plan_fail($sformatf("%0d bytes never came out", expected.size()));
+    end
+    for (int index = 0; index < CASES; index++) begin
+      $display("%s: %0d errors", case_name[index], case_errors[index]);
+    end
+    $display("%0d V bytes judged, %0d cycles", vbytes_judged, cycle);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL (%0d errors)", errors);
+    end
+    $finish(0);
+  end
+
+endmodule
diff -ruN a/tests/unit/vtx_rx_tb.sv b/tests/unit/vtx_rx_tb.sv
--- a/tests/unit/vtx_rx_tb.sv	2026-12-22 19:32:11.532846552 +0000
+++ b/tests/unit/vtx_rx_tb.sv	2026-12-22 19:55:04.387878391 +0000
@@ -36,6 +36,7 @@
   logic        out_size;
   logic        out_present;
   logic [7:0]  out_data;
+  logic        out_v1_aligned;
   logic [11:0] align_event;
 
   vtx_rx #(.VT_GROUPS(VT_GROUPS)) dut (.*);
