module vtx_add_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic        add_en,
  input  logic        add_pl,
  input  logic        add_c1j1v1,
  output logic        start_valid,
  output logic [3:0]  start_sts,
  output logic [3:0]  start_row,
  output logic [6:0]  start_col,
  output logic [1:0]  start_phase,
  output logic [11:0] sts_active,
  output logic        flush_valid,
  output logic [3:0]  flush_sts,
  output logic        out_valid,
  output logic        out_pop,
  output logic [3:0]  out_sts,
  output logic [7:0]  out_fill,
  output logic [11:0] align_event
);

  // every gate also opens while the unit is in reset, so that an asynchronous reset acts on
  // its flip-flops in simulation when the reset is held from time zero and has no edge
  logic gate_open;

  assign gate_open = scan_en || !rst_n;

  localparam int StsCount = 12;
  localparam logic [3:0] LastSts = 4'd11;
  localparam logic [3:0] LastRow = 4'd8;
  localparam logic [6:0] LastColumn = 7'd86;
  localparam logic [6:0] LastVColumn = 7'd28;
  localparam logic [3:0] StartDelay = 4'd8;
  localparam logic [6:0] StartDistance = 7'd9;

  // port registers
  logic en_q;
  logic pl_q;
  logic marker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      pl_q <= 1'b0;
      marker_q <= 1'b0;
    end else begin
      en_q <= add_en;
      pl_q <= add_pl;
      marker_q <= add_c1j1v1;
    end
  end

  // byte count and position table
  // spe bytes are ignored until the first frame marker has set the count
  logic [3:0] count_q;
  logic framed_q;
  logic [3:0] entry_row [StsCount];
  logic [6:0] entry_col [StsCount];
  logic [1:0] entry_phase [StsCount];
  logic [3:0] entry_wait [StsCount];
  logic [11:0] j1_seen_q;
  logic [11:0] v1_seen_q;
  logic [11:0] j1_frame_q;

  logic frame_marker;
  logic frame_slip;
  logic spe_byte;
  logic [3:0] sts;
  logic [3:0] row;
  logic [6:0] col;
  logic [1:0] phase;
  logic [3:0] wait_count;
  logic aligned;
  logic at_origin;
  logic v_column;
  logic j1_marker;
  logic v1_marker;
  logic mismatch;
  logic j1_lost;
  logic drop;
  logic j1_next;
  logic v1_next;
  logic restart;
  logic pop;
  logic [3:0] current_row;
  logic [6:0] current_col;
  logic [1:0] current_phase;
  logic [3:0] next_row;
  logic [6:0] next_col;
  logic [1:0] next_phase;
  logic update_q;
  logic restart_q;
  logic drop_q;
  logic [3:0] sts_q;
  logic [3:0] row_held_q;
  logic [6:0] col_held_q;
  logic [1:0] phase_held_q;
  logic [3:0] wait_held_q;
  logic [3:0] next_wait;
  logic [7:0] start_col_sum;
  logic [3:0] begin_row;
  logic [6:0] begin_col;
  logic [1:0] begin_phase;

  assign frame_marker = en_q & ~pl_q & marker_q & ~sweep_active;
  assign frame_slip = frame_marker & (count_q != 4'd0);
  assign spe_byte = en_q & pl_q & framed_q & ~sweep_active;
  assign sts = frame_marker ? 4'd0 : count_q;

  assign row = entry_row[sts];
  assign col = entry_col[sts];
  assign phase = entry_phase[sts];
  assign wait_count = entry_wait[sts];
  assign aligned = j1_seen_q[sts] & v1_seen_q[sts];

  // marker classification
  // the add side has no group sizes, so every row 0 column up to 28 counts as a V-byte column,
  // and only once this frame's j1 has been seen
  assign at_origin = (row == 4'd0) && (col == 7'd0);
  assign v_column = (row == 4'd0) && (col != 7'd0) && (col <= LastVColumn) && j1_frame_q[sts];
  assign j1_marker = spe_byte & marker_q & ~v_column;
  assign v1_marker = spe_byte & marker_q & v_column;
  assign mismatch = (j1_marker & ~at_origin) | (v1_marker & (phase != 2'd0));

  // a J1 marker that disagrees drops both agreements, aligned or not
  // a V1 marker that disagrees clears its own agreement only before alignment
  assign j1_next = j1_marker ? at_origin : j1_seen_q[sts];
  assign j1_lost = j1_marker & ~at_origin;
  assign v1_next = j1_lost ? 1'b0 : v1_marker ? (aligned | (phase == 2'd0)) : v1_seen_q[sts];
  assign restart = aligned ? (v1_marker & mismatch) : (spe_byte & j1_next & v1_next);
  assign drop = aligned & j1_lost;
  assign pop = spe_byte & aligned & ~mismatch & (wait_count == 4'd0);

  // position of this byte after correction, and of the next one
  assign current_row = j1_marker ? 4'd0 : row;
  assign current_col = j1_marker ? 7'd0 : col;
  assign current_phase = v1_marker ? 2'd0 : phase;

  always_comb begin
    next_row = row_held_q;
    next_col = col_held_q + 7'd1;
    next_phase = phase_held_q;
    if (col_held_q == LastColumn) begin
      next_col = 7'd0;
      next_row = row_held_q + 4'd1;
      if (row_held_q == LastRow) begin
        next_row = 4'd0;
        next_phase = phase_held_q + 2'd1;
      end
    end
  end

  always_comb begin
    next_wait = wait_count;
    if (restart) begin
      next_wait = StartDelay;
    end else if (spe_byte && aligned && wait_count != 4'd0) begin
      next_wait = wait_count - 4'd1;
    end
  end

  // start position, nine spe bytes after this one
  always_comb begin
    start_col_sum = {1'b0, col_held_q} + {1'b0, StartDistance};
    begin_row = row_held_q;
    begin_col = start_col_sum[6:0];
    begin_phase = phase_held_q;
    if (start_col_sum > {1'b0, LastColumn}) begin
      begin_col = 7'(start_col_sum - 8'd87);
      begin_row = row_held_q + 4'd1;
      if (row_held_q == LastRow) begin
        begin_row = 4'd0;
        begin_phase = phase_held_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      framed_q <= 1'b0;
      j1_seen_q <= '0;
      v1_seen_q <= '0;
      j1_frame_q <= '0;
    end else begin
      if (en_q && !sweep_active) begin
        count_q <= (sts == LastSts) ? 4'd0 : sts + 4'd1;
      end
      if (frame_marker) begin
        framed_q <= 1'b1;
      end
      if (frame_slip) begin
        j1_seen_q <= '0;
        v1_seen_q <= '0;
        j1_frame_q <= '0;
      end else if (spe_byte) begin
        j1_seen_q[sts] <= j1_next;
        v1_seen_q[sts] <= v1_next;
        if (j1_marker) begin
          j1_frame_q[sts] <= 1'b1;
        end else if (row != 4'd0 || at_origin) begin
          j1_frame_q[sts] <= 1'b0;
        end
      end
    end
  end

  // position and wait count are written back a cycle later, which is safe because an
  // entry recurs only every 12 enabled bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      restart_q <= 1'b0;
      drop_q <= 1'b0;
      sts_q <= 4'd0;
      row_held_q <= 4'd0;
      col_held_q <= 7'd0;
      phase_held_q <= 2'd0;
      wait_held_q <= 4'd0;
    end else begin
      update_q <= spe_byte;
      restart_q <= restart;
      drop_q <= drop;
      sts_q <= sts;
      row_held_q <= current_row;
      col_held_q <= current_col;
      phase_held_q <= current_phase;
      wait_held_q <= next_wait;
    end
  end

  // table entries, one gated clock each
  for (genvar s = 0; s < StsCount; s++) begin : g_entry
    logic entry_clk;
    logic [3:0] row_q;
    logic [6:0] col_q;
    logic [1:0] phase_q;
    logic [3:0] wait_q;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_q && sts_q == 4'(s)),
      .test_enable (gate_open),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= 4'd0;
        col_q <= 7'd0;
        phase_q <= 2'd0;
        wait_q <= 4'd0;
      end else begin
        row_q <= next_row;
        col_q <= next_col;
        phase_q <= next_phase;
        wait_q <= wait_held_q;
      end
    end

    assign entry_row[s] = row_q;
    assign entry_col[s] = col_q;
    assign entry_phase[s] = phase_q;
    assign entry_wait[s] = wait_q;
  end

  assign sts_active = j1_seen_q & v1_seen_q;

  // stage 2 outputs, start and flush a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pop <= 1'b0;
      out_sts <= 4'd0;
      out_fill <= 8'h00;
      start_valid <= 1'b0;
      start_sts <= 4'd0;
      start_row <= 4'd0;
      start_col <= 7'd0;
      start_phase <= 2'd0;
      flush_valid <= 1'b0;
      flush_sts <= 4'd0;
      align_event <= '0;
    end else begin
      out_valid <= en_q;
      out_pop <= pop;
      out_sts <= sts;
      out_fill <= pl_q ? 8'hFF : 8'h00;
      start_valid <= restart_q;
      start_sts <= sts_q;
      start_row <= begin_row;
      start_col <= begin_col;
      start_phase <= begin_phase;
      flush_valid <= restart_q | drop_q;
      flush_sts <= sts_q;
      if (frame_slip) begin
        align_event <= '1;
      end else if (mismatch) begin
        align_event <= 12'(1) << sts;
      end else begin
        align_event <= '0;
      end
    end
  end

endmodule
