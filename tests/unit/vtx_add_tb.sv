`timescale 1ns/1ps

module vtx_add_tb;

  localparam int Cycles = 250000;
  // longer than the generator's own pipeline, so that a flush finds bytes in flight
  localparam int GenDelay = 40;
  localparam int StallSts = 5;
  localparam int MoveSts = 3;
  localparam int PhaseSts = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic sweep_active = 1'b0;
  logic add_en = 1'b0;
  logic add_pl = 1'b0;
  logic add_c1j1v1 = 1'b0;

  logic start_valid;
  logic [3:0] start_sts;
  logic [3:0] start_row;
  logic [6:0] start_col;
  logic [1:0] start_phase;
  logic [11:0] sts_active;
  logic flush_valid;
  logic [3:0] flush_sts;
  logic out_valid;
  logic out_pop;
  logic [3:0] out_sts;
  logic [7:0] out_fill;
  logic [11:0] align_event;
  logic issue_valid = 1'b0;
  logic [3:0] issue_sts = '0;
  logic push_valid = 1'b0;
  logic [3:0] push_sts = '0;
  logic push_epoch = 1'b0;
  logic [7:0] push_data = '0;
  logic [11:0] queue_room;
  logic [11:0] queue_epoch;
  logic [7:0] add_data;
  logic underrun_event;

  vtx_add_timing u_timing (
    .clk, .rst_n, .scan_en, .sweep_active, .add_en, .add_pl, .add_c1j1v1,
    .start_valid, .start_sts, .start_row, .start_col, .start_phase, .sts_active,
    .flush_valid, .flush_sts, .out_valid, .out_pop, .out_sts, .out_fill, .align_event
  );

  vtx_add_queue u_queue (
    .clk, .rst_n, .scan_en, .issue_valid, .issue_sts, .push_valid, .push_sts, .push_epoch,
    .push_data, .flush_valid, .flush_sts, .out_valid, .out_pop, .out_sts, .out_fill,
    .queue_room, .queue_epoch, .add_data, .underrun_event
  );

  always #4.1665 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  function automatic logic [7:0] code(input int sts, input int row, input int col, input int phase);
    return 8'((sts * 37 + row * 87 + col + phase * 91) * 29 + 7);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endtask

  // add-side frame source
  // every sts-1 has its own spe position, so j1 sits at a different place in each
  int frame_row = 0;
  int frame_col = 0;
  int frame_sts = 0;
  int spe_row [12];
  int spe_col [12];
  int spe_phase [12];

  typedef struct {
    bit en;
    bit pl;
    bit marker;
    int sts;
    int row;
    int col;
    int phase;
  } byte_info_t;

  byte_info_t history [Cycles + 16];
  logic [7:0] expected [Cycles + 16];
  bit unchecked [Cycles + 16];
  bit unsettled [12];

  task automatic advance_spe(input int s);
    spe_col[s]++;
    if (spe_col[s] == 87) begin
      spe_col[s] = 0;
      spe_row[s]++;
      if (spe_row[s] == 9) begin
        spe_row[s] = 0;
        spe_phase[s] = (spe_phase[s] + 1) % 4;
      end
    end
  endtask

  // one enabled byte of the frame
  task automatic next_byte(output bit pl, output bit marker, output int sts, output int row, output int col, output int phase);
    sts = frame_sts;
    pl = frame_col >= 3;
    marker = 1'b0;
    row = 0;
    col = 0;
    phase = 0;
    if (!pl) begin
      marker = frame_row == 0 && frame_col == 0 && frame_sts == 0;
    end else begin
      row = spe_row[sts];
      col = spe_col[sts];
      phase = spe_phase[sts];
      marker = (row == 0 && col == 0) || (row == 0 && col >= 1 && col <= 28 && phase == 0);
      advance_spe(sts);
    end
    frame_sts++;
    if (frame_sts == 12) begin
      frame_sts = 0;
      frame_col++;
      if (frame_col == 90) begin
        frame_col = 0;
        frame_row = (frame_row + 1) % 9;
      end
    end
  endtask

  // generator stand-in: one position per cycle in rotation, pushed GenDelay cycles later
  int gen_row [12];
  int gen_col [12];
  int gen_phase [12];
  int last_issued = 0;
  bit stall = 1'b0;
  bit push_pipe_valid [GenDelay];
  int push_pipe_sts [GenDelay];
  bit push_pipe_epoch [GenDelay];
  logic [7:0] push_pipe_data [GenDelay];

  always @(posedge clk) begin
    int chosen;
    bit found;
    if (start_valid) begin
      gen_row[start_sts] = int'(start_row);
      gen_col[start_sts] = int'(start_col);
      gen_phase[start_sts] = int'(start_phase);
    end
    found = 1'b0;
    chosen = 0;
    for (int step = 1; step <= 12; step++) begin
      int s;
      s = (last_issued + step) % 12;
      if (!found && sts_active[s] && queue_room[s] && !(issue_valid && issue_sts == 4'(s))
          && !(start_valid && start_sts == 4'(s)) && !(stall && s == StallSts)) begin
        found = 1'b1;
        chosen = s;
      end
    end
    for (int i = GenDelay - 1; i > 0; i--) begin
      push_pipe_valid[i] = push_pipe_valid[i - 1];
      push_pipe_sts[i] = push_pipe_sts[i - 1];
      push_pipe_epoch[i] = push_pipe_epoch[i - 1];
      push_pipe_data[i] = push_pipe_data[i - 1];
    end
    push_pipe_valid[0] = found;
    push_pipe_sts[0] = chosen;
    push_pipe_epoch[0] = queue_epoch[chosen];
    push_pipe_data[0] = code(chosen, gen_row[chosen], gen_col[chosen], gen_phase[chosen]);
    if (found) begin
      last_issued = chosen;
      gen_col[chosen]++;
      if (gen_col[chosen] == 87) begin
        gen_col[chosen] = 0;
        gen_row[chosen]++;
        if (gen_row[chosen] == 9) begin
          gen_row[chosen] = 0;
          gen_phase[chosen] = (gen_phase[chosen] + 1) % 4;
        end
      end
    end
    issue_valid <= found;
    issue_sts <= 4'(chosen);
    push_valid <= push_pipe_valid[GenDelay - 1];
    push_sts <= 4'(push_pipe_sts[GenDelay - 1]);
    push_epoch <= push_pipe_epoch[GenDelay - 1];
    push_data <= push_pipe_data[GenDelay - 1];
  end

  // expected add bus, built from the byte history and the start events
  int wait_count [12];
  bit started [12];
  int starts = 0;
  int underruns = 0;
  int lenient_until = 0;
  int lenient_ff = 0;
  int popped_codes = 0;
  int skipped = 0;
  logic [7:0] last_add_data = 8'hFF;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cycle >= 4) begin
      int n;
      n = cycle - 2;
      if (history[n].en && out_pop && out_sts !== 4'(history[n].sts)) begin
        fail($sformatf("out_sts %0d for byte of sts %0d", out_sts, history[n].sts));
      end
    end
  end

  // a J1 marker that disagrees drops the alignment of an aligned sts-1 and flushes its queue,
  // and only an agreeing V1 marker starts it again
  int drops = 0;
  bit dropped [12];
  int active_again [12];
  bit ever_started [12];
  int phase_restarts = 0;
  int move_restarts = 0;

  function automatic bit v1_marker_byte(input int n);
    return history[n].marker && history[n].pl && history[n].row == 0 && history[n].col >= 1 && history[n].col <= 28;
  endfunction

  // start and flush come a cycle after the stage 2 outputs of their byte
  always @(posedge clk) begin
    if (rst_n && cycle >= 4) begin
      int n;
      n = cycle - 3;
      if (start_valid && (!flush_valid || flush_sts !== start_sts)) begin
        fail("flush does not match start");
      end
      if (flush_valid && !start_valid) begin
        drops++;
        dropped[flush_sts] = 1'b1;
        if (int'(flush_sts) != MoveSts || !unsettled[MoveSts]) begin
          fail($sformatf("flush without a start for sts %0d", flush_sts));
        end
      end
      if (sts_active !== (u_timing.j1_seen_q & u_timing.v1_seen_q)) begin
        fail("sts_active");
      end
      // sts_active rises two cycles ahead of the start
      for (int s = 0; s < 12; s++) begin
        if (dropped[s] && sts_active[s] && active_again[s] == 0) begin
          active_again[s] = cycle;
        end
        if (dropped[s] && active_again[s] != 0 && cycle - active_again[s] > 2) begin
          fail($sformatf("sts %0d active again after its J1 moved, with no restart", s));
        end
        if (s == PhaseSts && ever_started[s] && !sts_active[s]) begin
          fail("a V1 marker that disagrees took the alignment away");
        end
      end
      if (history[n].en) begin
        int s;
        s = history[n].sts;
        unchecked[n] = unsettled[s];
        if (start_valid && unsettled[s]) begin
          if (!v1_marker_byte(n)) begin
            fail($sformatf("sts %0d restarted by a byte that is no V1 marker (row %0d col %0d)", s, history[n].row, history[n].col));
          end
          if (s == MoveSts && dropped[s]) begin
            move_restarts++;
          end
          if (s == PhaseSts) begin
            phase_restarts++;
          end
          dropped[s] = 1'b0;
          active_again[s] = 0;
        end
        if (start_valid) begin
          int want_col;
          int want_row;
          int want_phase;
          starts++;
          want_col = history[n].col + 9;
          want_row = history[n].row;
          want_phase = history[n].phase;
          if (want_col >= 87) begin
            want_col -= 87;
            want_row++;
            if (want_row == 9) begin
              want_row = 0;
              want_phase = (want_phase + 1) % 4;
            end
          end
          if (start_sts !== 4'(s) || !history[n].pl) begin
            fail("start on the wrong byte");
          end
          if (start_row !== 4'(want_row) || start_col !== 7'(want_col) || start_phase !== 2'(want_phase)) begin
            fail($sformatf("start position %0d/%0d/%0d, expected %0d/%0d/%0d", start_row, start_col, start_phase, want_row, want_col, want_phase));
          end
          started[s] = 1'b1;
          ever_started[s] = 1'b1;
          wait_count[s] = 8;
          unsettled[s] = 1'b0;
          expected[n] = 8'hFF;
        end else if (!history[n].pl) begin
          expected[n] = 8'h00;
        end else if (started[s] && wait_count[s] == 0) begin
          expected[n] = code(s, history[n].row, history[n].col, history[n].phase);
        end else begin
          if (started[s]) begin
            wait_count[s]--;
          end
          expected[n] = 8'hFF;
        end
      end
    end
  end

  // latency check: every add_en byte is on add_data exactly four cycles later
  always @(posedge clk) begin
    if (rst_n && cycle >= 6) begin
      int n;
      n = cycle - 4;
      if (underrun_event) begin
        underruns++;
      end
      if (history[n].en && unchecked[n]) begin
        skipped++;
      end else if (history[n].en) begin
        if (add_data !== expected[n]) begin
          if (cycle < lenient_until && history[n].sts == StallSts && add_data === 8'hFF) begin
            lenient_ff++;
          end else begin
            fail($sformatf("add_data %h, expected %h (sts %0d row %0d col %0d)", add_data, expected[n], history[n].sts, history[n].row, history[n].col));
          end
        end else if (history[n].pl && expected[n] != 8'hFF) begin
          popped_codes++;
        end
      end else if (add_data !== last_add_data) begin
        fail("add_data changed without a byte");
      end
      last_add_data = add_data;
    end
  end

  // stimulus
  initial begin
    int unsigned gap_seed;
    bit pl;
    bit marker;
    int sts;
    int row;
    int col;
    int phase;
    int phase_offset;
    gap_seed = 11;
    for (int s = 0; s < 12; s++) begin
      phase_offset = s * 61;
      spe_row[s] = (phase_offset / 87) % 9;
      spe_col[s] = phase_offset % 87;
      spe_phase[s] = s % 4;
    end
    for (int i = 0; i < Cycles + 16; i++) begin
      history[i].en = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    sweep_active = 1'b1;
    for (int t = 0; t < Cycles; t++) begin
      int index;
      @(posedge clk);
      #1;
      index = cycle;
      if (t == 300) begin
        sweep_active = 1'b0;
      end

      // j1 of one sts-1 moves by 20 columns, a pointer change at the transmit framer
      if (t == 100000) begin
        spe_col[MoveSts] = (spe_col[MoveSts] + 20) % 87;
        unsettled[MoveSts] = 1'b1;
      end

      // the multiframe phase of another sts-1 moves on by one frame while its J1 stays
      if (t == 180000) begin
        spe_phase[PhaseSts] = (spe_phase[PhaseSts] + 1) % 4;
        unsettled[PhaseSts] = 1'b1;
      end

      // the generator stops serving one sts-1 for a while
      stall = t >= 130000 && t < 130400;
      if (t == 130000) begin
        lenient_until = index + 700;
      end

      gap_seed = gap_seed * 1103515245 + 12345;
      add_en = ((gap_seed >>> 8) % 1000) < 700 || (t >= 110000 && t < 110648);
      if (add_en) begin
        next_byte(pl, marker, sts, row, col, phase);
        add_pl = pl;
        add_c1j1v1 = marker;
        history[index].en = 1'b1;
        history[index].pl = pl;
        history[index].marker = marker;
        history[index].sts = sts;
        history[index].row = row;
        history[index].col = col;
        history[index].phase = phase;
      end else begin
        add_pl = 1'b0;
        add_c1j1v1 = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    add_en = 1'b0;
    repeat (10) @(posedge clk);

    $display("starts %0d, bytes from the queue %0d, underruns %0d, tolerated fills %0d, unchecked after the marker moves %0d", starts, popped_codes, underruns, lenient_ff, skipped);
    $display("drops %0d, restarts after the J1 move %0d, restarts after the phase move %0d", drops, move_restarts, phase_restarts);
    if (starts < 14) begin
      fail("too few starts");
    end
    if (drops != 1 || move_restarts != 1 || phase_restarts != 1) begin
      fail("the J1 move must drop and restart its sts-1 once, and the phase move restart its own once");
    end
    for (int s = 0; s < 12; s++) begin
      if (unsettled[s]) begin
        fail($sformatf("sts %0d never restarted after its marker moved", s));
      end
    end
    if (underruns == 0 || underruns != lenient_ff) begin
      fail($sformatf("underrun events %0d against %0d fill bytes", underruns, lenient_ff));
    end
    if (popped_codes < 50000) begin
      fail("too few queued bytes reached the add bus");
    end
    for (int s = 0; s < 12; s++) begin
      if (!started[s]) begin
        fail($sformatf("sts %0d never started", s));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
