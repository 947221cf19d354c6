module vtx_ptr_gen
  import vtx_pkg::*;
#(
  parameter int VT_GROUPS = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_addr,
  input  logic [83:0] size_add,
  input  logic        size_written,
  input  logic        start_valid,
  input  logic [3:0]  start_sts,
  input  logic [3:0]  start_row,
  input  logic [6:0]  start_col,
  input  logic [1:0]  start_phase,
  input  logic [11:0] sts_active,
  input  logic [11:0] queue_room,
  input  logic [11:0] queue_epoch,
  input  logic        flush_valid,
  input  logic [3:0]  flush_sts,
  input  logic [11:0] a_sts_aligned,
  input  logic [11:0] b_sts_aligned,
  output logic        issue_valid,
  output logic [3:0]  issue_sts,
  output logic        push_valid,
  output logic [3:0]  push_sts,
  output logic        push_epoch,
  output logic [7:0]  push_data,
  output logic        cfg_rd_en,
  output logic [8:0]  cfg_rd_addr,
  input  logic [31:0] cfg_rd_data,
  output logic        state_rd_en,
  output logic [8:0]  state_rd_addr,
  input  logic [31:0] state_rd_data,
  output logic        state_wr_en,
  output logic [8:0]  state_wr_addr,
  output logic [31:0] state_wr_data,
  output logic        a_rd_en,
  output logic [8:0]  a_rd_addr,
  input  logic [15:0] a_stat_rd_data,
  input  logic [31:0] a_es_lo_rd_data,
  input  logic [31:0] a_es_hi_rd_data,
  output logic        b_rd_en,
  output logic [8:0]  b_rd_addr,
  input  logic [15:0] b_stat_rd_data,
  input  logic [31:0] b_es_lo_rd_data,
  input  logic [31:0] b_es_hi_rd_data,
  input  logic        mem_rd_req,
  input  logic [1:0]  mem_rd_sel,
  input  logic [8:0]  mem_rd_addr,
  output logic        mem_rd_done,
  output logic [31:0] mem_rd_data
);

  // every gate also opens while the unit is in reset, so that an asynchronous reset acts on
  // its flip-flops in simulation when the reset is held from time zero and has no edge
  logic gate_open;

  assign gate_open = scan_en || !rst_n;

  localparam int StsCount = 12;
  localparam logic [3:0] LastRow = 4'd8;
  localparam logic [6:0] LastColumn = 7'd86;

  // position classes from the column decode
  localparam logic [1:0] ColumnTrib = 2'd0;
  localparam logic [1:0] ColumnPoh = 2'd1;
  localparam logic [1:0] ColumnStuff = 2'd2;

  // pointer word fields
  localparam logic [3:0] FlagNormal = 4'b0110;
  localparam logic [3:0] FlagNew = 4'b1001;

  // the justification field keeps code 3 for a new data flag sent in this multiframe's V1
  localparam logic [1:0] JustNew = 2'd3;

  // cycles after a group's size switch before the same group can be cleared again
  localparam logic [3:0] ClearGap = 4'd10;

  // spe column to {class, group column, group}
  function automatic logic [8:0] column_decode(input logic [6:0] column);
    logic [8:0] result;
    result = {ColumnPoh, 4'd0, 3'd0};
    for (int c = 1; c <= 86; c++) begin
      if (column == 7'(c)) begin
        if (c == 29 || c == 58) begin
          result = {ColumnStuff, 4'd0, 3'd0};
        end else begin
          result = {ColumnTrib, 4'((c - 1 - c / 29) / 7), 3'((c - 1 - c / 29) % 7)};
        end
      end
    end
    return result;
  endfunction

  // groups that read and write slot state
  function automatic logic [83:0] handled_groups();
    logic [83:0] result;
    for (int g = 0; g < 84; g++) begin
      result[g] = g < VT_GROUPS;
    end
    return result;
  endfunction

  localparam logic [83:0] Handled = handled_groups();

  // equipped groups of an sts-1
  function automatic logic [3:0] equipped_groups(input logic [3:0] sts);
    logic [3:0] result;
    result = 4'd0;
    for (int s = 0; s < StsCount; s++) begin
      if (sts == 4'(s)) begin
        if (VT_GROUPS >= 7 * s + 7) begin
          result = 4'd7;
        end else if (VT_GROUPS > 7 * s) begin
          result = 4'(VT_GROUPS - 7 * s);
        end
      end
    end
    return result;
  endfunction

  // stage 0: rotation among sts-1s and register read requests
  logic [3:0] table_row [StsCount];
  logic [6:0] table_col [StsCount];
  logic [1:0] table_phase [StsCount];
  logic read_served_q;
  logic read_pending_q;
  logic read_stale_q;
  logic [1:0] read_sel_q;
  logic [8:0] read_addr_q;

  logic [11:0] eligible_q;
  logic [11:0] above_q;
  logic [11:0] issued_q;
  logic [11:0] starting;
  logic [11:0] ready;
  logic [11:0] upper;
  logic [11:0] candidates;
  logic [11:0] below;
  logic [11:0] grant;
  logic [3:0] chosen;
  logic read_accept;
  logic issue_next;
  logic [3:0] pick_row;
  logic [6:0] pick_col;
  logic [1:0] pick_phase;
  logic pick_epoch;

  assign read_accept = mem_rd_req & ~read_served_q & ~read_pending_q & ~sweep_active;

  // eligibility is registered a cycle ahead, so queue_room misses the last two issues
  // and both are masked here
  always_comb begin
    for (int s = 0; s < StsCount; s++) begin
      starting[s] = start_valid && start_sts == 4'(s);
    end
  end

  assign ready = eligible_q & ~issued_q;
  assign upper = ready & above_q;
  assign candidates = (upper != '0) ? upper : ready;

  always_comb begin
    for (int s = 0; s < StsCount; s++) begin
      below[s] = (candidates & ((12'd1 << s) - 12'd1)) != '0;
    end
  end

  assign grant = candidates & ~below;
  assign issue_next = (candidates != '0) & ~read_accept & ~sweep_active;

  always_comb begin
    chosen = 4'd0;
    pick_row = 4'd0;
    pick_col = 7'd0;
    pick_phase = 2'd0;
    pick_epoch = 1'b0;
    for (int s = 0; s < StsCount; s++) begin
      chosen = chosen | (grant[s] ? 4'(s) : 4'd0);
      pick_row = pick_row | (table_row[s] & {4{grant[s]}});
      pick_col = pick_col | (table_col[s] & {7{grant[s]}});
      pick_phase = pick_phase | (table_phase[s] & {2{grant[s]}});
      pick_epoch = pick_epoch | (queue_epoch[s] & grant[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= '0;
      above_q <= '0;
      issued_q <= '0;
    end else begin
      eligible_q <= sts_active & queue_room & ~issued_q;
      issued_q <= issue_next ? (grant & ~starting) : 12'd0;
      if (issue_next) begin
        above_q <= below;
      end
    end
  end

  // position table, one gated clock per entry
  // an entry advances in the cycle after its issue, when the rotation already skips it
  for (genvar s = 0; s < StsCount; s++) begin : g_table
    logic entry_clk;
    logic [3:0] table_row_q;
    logic [6:0] table_col_q;
    logic [1:0] table_phase_q;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (starting[s] | issued_q[s]),
      .test_enable (gate_open),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_row_q <= 4'd0;
        table_col_q <= 7'd0;
        table_phase_q <= 2'd0;
      end else if (starting[s]) begin
        table_row_q <= start_row;
        table_col_q <= start_col;
        table_phase_q <= start_phase;
      end else if (table_col_q != LastColumn) begin
        table_col_q <= table_col_q + 7'd1;
      end else begin
        table_col_q <= 7'd0;
        if (table_row_q != LastRow) begin
          table_row_q <= table_row_q + 4'd1;
        end else begin
          table_row_q <= 4'd0;
          table_phase_q <= table_phase_q + 2'd1;
        end
      end
    end

    assign table_row[s] = table_row_q;
    assign table_col[s] = table_col_q;
    assign table_phase[s] = table_phase_q;
  end

  logic [3:0] row_s0;
  logic [6:0] col_s0;
  logic [1:0] phase_s0;
  logic epoch_s0;
  logic token_s0;

  // a position chosen for an sts-1 that is being started is not issued, so that no
  // reservation outlives the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_sts <= 4'd0;
      row_s0 <= 4'd0;
      col_s0 <= 7'd0;
      phase_s0 <= 2'd0;
      epoch_s0 <= 1'b0;
      token_s0 <= 1'b0;
    end else begin
      issue_valid <= issue_next & ~((grant & starting) != '0);
      issue_sts <= chosen;
      row_s0 <= pick_row;
      col_s0 <= pick_col;
      phase_s0 <= pick_phase;
      epoch_s0 <= pick_epoch;
      token_s0 <= read_accept;
    end
  end

  // stage 1: column decode and the sts-1's group sizes
  // size_used_q follows size_add group by group, once each group's slot states are cleared
  logic [83:0] size_used_q;
  logic [8:0] decoded;
  logic [6:0] sizes;
  logic [6:0] sts_base;

  assign decoded = column_decode(col_s0);

  always_comb begin
    sizes = 7'd0;
    sts_base = 7'd0;
    for (int s = 0; s < StsCount; s++) begin
      if (issue_sts == 4'(s)) begin
        sizes = size_used_q[7 * s +: 7];
        sts_base = 7'(7 * s);
      end
    end
  end

  logic valid_s1;
  logic token_s1;
  logic [3:0] sts_s1;
  logic epoch_s1;
  logic [3:0] row_s1;
  logic [1:0] phase_s1;
  logic [1:0] class_s1;
  logic [3:0] gcol_s1;
  logic [2:0] group_s1;
  logic [6:0] sizes_s1;
  logic [6:0] base_s1;
  logic [3:0] equipped_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      token_s1 <= 1'b0;
      sts_s1 <= 4'd0;
      epoch_s1 <= 1'b0;
      row_s1 <= 4'd0;
      phase_s1 <= 2'd0;
      class_s1 <= ColumnPoh;
      gcol_s1 <= 4'd0;
      group_s1 <= 3'd0;
      sizes_s1 <= 7'd0;
      base_s1 <= 7'd0;
      equipped_s1 <= 4'd0;
    end else begin
      valid_s1 <= issue_valid;
      token_s1 <= token_s0;
      sts_s1 <= issue_sts;
      epoch_s1 <= epoch_s0;
      row_s1 <= row_s0;
      phase_s1 <= phase_s0;
      class_s1 <= decoded[8:7];
      gcol_s1 <= decoded[6:3];
      group_s1 <= decoded[2:0];
      sizes_s1 <= sizes;
      base_s1 <= sts_base;
      equipped_s1 <= equipped_groups(issue_sts);
    end
  end

  // stage 2: slot address, presented to the connection and state memories
  logic size_sel;
  logic [1:0] vt_sel;
  logic [1:0] vt_col_sel;
  logic unequipped_sel;
  logic [6:0] group_number;

  assign size_sel = sizes_s1[group_s1];
  assign group_number = base_s1 + 7'(group_s1);
  assign unequipped_sel = {1'b0, group_s1} >= equipped_s1;

  always_comb begin
    if (size_sel) begin
      vt_sel = 2'(gcol_s1 % 4'd3);
      vt_col_sel = 2'(gcol_s1 / 4'd3);
    end else begin
      vt_sel = gcol_s1[1:0];
      vt_col_sel = gcol_s1[3:2];
    end
  end

  logic valid_s2;
  logic token_s2;
  logic read_s2;
  logic [3:0] sts_s2;
  logic epoch_s2;
  logic [3:0] row_s2;
  logic [1:0] phase_s2;
  logic [1:0] class_s2;
  logic size_s2;
  logic unequipped_s2;
  logic [1:0] vt_col_s2;
  logic [8:0] slot_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      token_s2 <= 1'b0;
      read_s2 <= 1'b0;
      sts_s2 <= 4'd0;
      epoch_s2 <= 1'b0;
      row_s2 <= 4'd0;
      phase_s2 <= 2'd0;
      class_s2 <= ColumnPoh;
      size_s2 <= 1'b0;
      unequipped_s2 <= 1'b0;
      vt_col_s2 <= 2'd0;
      slot_s2 <= 9'd0;
      cfg_rd_en <= 1'b0;
      cfg_rd_addr <= 9'd0;
      state_rd_en <= 1'b0;
      state_rd_addr <= 9'd0;
    end else begin
      valid_s2 <= valid_s1;
      token_s2 <= token_s1;
      read_s2 <= valid_s1 && class_s1 == ColumnTrib && !unequipped_sel;
      sts_s2 <= sts_s1;
      epoch_s2 <= epoch_s1;
      row_s2 <= row_s1;
      phase_s2 <= phase_s1;
      class_s2 <= class_s1;
      size_s2 <= size_sel;
      unequipped_s2 <= unequipped_sel;
      vt_col_s2 <= vt_col_sel;
      slot_s2 <= {group_number, vt_sel};
      cfg_rd_en <= (valid_s1 && class_s1 == ColumnTrib && !unequipped_sel) || (token_s1 && read_sel_q == 2'd0);
      cfg_rd_addr <= token_s1 ? read_addr_q : {group_number, vt_sel};
      state_rd_en <= valid_s1 && class_s1 == ColumnTrib && !unequipped_sel;
      state_rd_addr <= {group_number, vt_sel};
    end
  end

  // stage 3: byte number of the tributary
  logic [5:0] row_bytes;

  assign row_bytes = size_s2 ? {row_s2, 2'b00} : 6'({row_s2, 1'b0}) + 6'(row_s2);

  logic valid_s3;
  logic token_s3;
  logic read_s3;
  logic [3:0] sts_s3;
  logic epoch_s3;
  logic [3:0] row_s3;
  logic [1:0] phase_s3;
  logic [1:0] class_s3;
  logic size_s3;
  logic unequipped_s3;
  logic [5:0] index_s3;
  logic [8:0] slot_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
      token_s3 <= 1'b0;
      read_s3 <= 1'b0;
      sts_s3 <= 4'd0;
      epoch_s3 <= 1'b0;
      row_s3 <= 4'd0;
      phase_s3 <= 2'd0;
      class_s3 <= ColumnPoh;
      size_s3 <= 1'b0;
      unequipped_s3 <= 1'b0;
      index_s3 <= 6'd0;
      slot_s3 <= 9'd0;
    end else begin
      valid_s3 <= valid_s2;
      token_s3 <= token_s2;
      read_s3 <= read_s2;
      sts_s3 <= sts_s2;
      epoch_s3 <= epoch_s2;
      row_s3 <= row_s2;
      phase_s3 <= phase_s2;
      class_s3 <= class_s2;
      size_s3 <= size_s2;
      unequipped_s3 <= unequipped_s2;
      index_s3 <= row_bytes + 6'(vt_col_s2);
      slot_s3 <= slot_s2;
    end
  end

  // stage 4: pointer offset of the byte, connection and state words arrive
  logic [7:0] frame_base;
  logic [7:0] offset_sum;

  always_comb begin
    case (phase_s3)
      2'd0: frame_base = size_s3 ? 8'd105 : 8'd78;
      2'd1: frame_base = 8'd0;
      2'd2: frame_base = size_s3 ? 8'd35 : 8'd26;
      default: frame_base = size_s3 ? 8'd70 : 8'd52;
    endcase
  end

  assign offset_sum = frame_base + 8'(index_s3) - 8'd1;

  logic valid_s4;
  logic token_s4;
  logic read_s4;
  logic [3:0] sts_s4;
  logic epoch_s4;
  logic [3:0] row_s4;
  logic [1:0] phase_s4;
  logic [1:0] class_s4;
  logic size_s4;
  logic unequipped_s4;
  logic vbyte_s4;
  logic opportunity_s4;
  logic [7:0] offset_s4;
  logic [8:0] slot_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
      token_s4 <= 1'b0;
      read_s4 <= 1'b0;
      sts_s4 <= 4'd0;
      epoch_s4 <= 1'b0;
      row_s4 <= 4'd0;
      phase_s4 <= 2'd0;
      class_s4 <= ColumnPoh;
      size_s4 <= 1'b0;
      unequipped_s4 <= 1'b0;
      vbyte_s4 <= 1'b0;
      opportunity_s4 <= 1'b0;
      offset_s4 <= 8'd0;
      slot_s4 <= 9'd0;
    end else begin
      valid_s4 <= valid_s3;
      token_s4 <= token_s3;
      read_s4 <= read_s3;
      sts_s4 <= sts_s3;
      epoch_s4 <= epoch_s3;
      row_s4 <= row_s3;
      phase_s4 <= phase_s3;
      class_s4 <= class_s3;
      size_s4 <= size_s3;
      unequipped_s4 <= unequipped_s3;
      vbyte_s4 <= index_s3 == 6'd0;
      opportunity_s4 <= phase_s3 == 2'd2 && index_s3 == 6'd1;
      offset_s4 <= offset_sum;
      slot_s4 <= slot_s3;
    end
  end

  // stage 5: source read, presented to the status and store memories of one port
  // connection entry fields, taken before the word is registered
  logic entry_valid;
  logic entry_port;
  logic [8:0] entry_trib;

  assign entry_valid = cfg_rd_data[0];
  assign entry_port = cfg_rd_data[1];
  assign entry_trib = cfg_rd_data[10:2];

  logic valid_s5;
  logic token_s5;
  logic read_s5;
  logic [3:0] sts_s5;
  logic epoch_s5;
  logic [3:0] row_s5;
  logic [1:0] phase_s5;
  logic [1:0] class_s5;
  logic size_s5;
  logic unequipped_s5;
  logic vbyte_s5;
  logic opportunity_s5;
  logic [7:0] offset_s5;
  logic [8:0] slot_s5;
  connection_word_t connection_s5;
  state_word_t state_s5;

  // these enables and addresses drive the interpreters' collision compare, so they
  // stay plain flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
      token_s5 <= 1'b0;
      read_s5 <= 1'b0;
      a_rd_en <= 1'b0;
      a_rd_addr <= 9'd0;
      b_rd_en <= 1'b0;
      b_rd_addr <= 9'd0;
    end else begin
      valid_s5 <= valid_s4;
      token_s5 <= token_s4;
      read_s5 <= read_s4;
      a_rd_en <= (read_s4 && entry_valid && !entry_port) || (token_s4 && read_sel_q == 2'd1);
      a_rd_addr <= token_s4 ? read_addr_q : entry_trib;
      b_rd_en <= (read_s4 && entry_valid && entry_port) || (token_s4 && read_sel_q == 2'd2);
      b_rd_addr <= token_s4 ? read_addr_q : entry_trib;
    end
  end

  // stage 5 data, clocked by a position or a register read token
  logic stage5_clk;
  logic stage5_word_clk;

  vtx_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid_s4 | token_s4),
    .test_enable (gate_open),
    .gated_clk   (stage5_clk)
  );

  vtx_clock_gate u_stage5_word_gate (
    .clk         (clk),
    .enable      (valid_s4 | token_s4),
    .test_enable (gate_open),
    .gated_clk   (stage5_word_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_s5 <= 4'd0;
      epoch_s5 <= 1'b0;
      row_s5 <= 4'd0;
      phase_s5 <= 2'd0;
      class_s5 <= ColumnPoh;
      size_s5 <= 1'b0;
      unequipped_s5 <= 1'b0;
      vbyte_s5 <= 1'b0;
      opportunity_s5 <= 1'b0;
      offset_s5 <= 8'd0;
      slot_s5 <= 9'd0;
    end else begin
      sts_s5 <= sts_s4;
      epoch_s5 <= epoch_s4;
      row_s5 <= row_s4;
      phase_s5 <= phase_s4;
      class_s5 <= class_s4;
      size_s5 <= size_s4;
      unequipped_s5 <= unequipped_s4;
      vbyte_s5 <= vbyte_s4;
      opportunity_s5 <= opportunity_s4;
      offset_s5 <= offset_s4;
      slot_s5 <= slot_s4;
    end
  end

  always_ff @(posedge stage5_word_clk) begin
    connection_s5 <= connection_word_t'(cfg_rd_data);
    state_s5 <= state_word_t'(state_rd_data);
  end

  // source alignment and add-side restart counts
  logic [11:0] a_aligned_q;
  logic [11:0] b_aligned_q;
  logic [1:0] restart_count_q [StsCount];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_aligned_q <= '0;
      b_aligned_q <= '0;
      for (int s = 0; s < StsCount; s++) begin
        restart_count_q[s] <= 2'd0;
      end
    end else begin
      a_aligned_q <= a_sts_aligned;
      b_aligned_q <= b_sts_aligned;
      for (int s = 0; s < StsCount; s++) begin
        if (flush_valid && flush_sts == 4'(s)) begin
          restart_count_q[s] <= restart_count_q[s] + 2'd1;
        end
      end
    end
  end

  // service checks of the slot state, ahead of stage 9
  logic [4:0] source_sts;
  logic [11:0] port_aligned;
  logic source_aligned;
  logic [1:0] add_count;
  logic continuing;

  assign source_sts = 5'(connection_s5.source_trib / 9'd28);
  assign port_aligned = connection_s5.source_port ? b_aligned_q : a_aligned_q;

  always_comb begin
    source_aligned = 1'b0;
    add_count = 2'd0;
    for (int s = 0; s < StsCount; s++) begin
      if (source_sts == 5'(s)) begin
        source_aligned = port_aligned[s];
      end
      if (sts_s5 == 4'(s)) begin
        add_count = restart_count_q[s];
      end
    end
  end

  assign continuing = state_s5.in_service && (state_s5.source_port == connection_s5.source_port)
    && (state_s5.source_trib == connection_s5.source_trib) && (state_s5.size == size_s5)
    && (state_s5.restart_count == add_count);

  // stages 6 and 7: source memories read, words captured at the macros
  logic valid_s6;
  logic token_s6;
  logic read_s6;
  logic [3:0] sts_s6;
  logic epoch_s6;
  logic [3:0] row_s6;
  logic [1:0] phase_s6;
  logic [1:0] class_s6;
  logic size_s6;
  logic unequipped_s6;
  logic vbyte_s6;
  logic opportunity_s6;
  logic [7:0] offset_s6;
  logic [8:0] slot_s6;
  connection_word_t connection_s6;
  state_word_t state_s6;
  logic aligned_s6;
  logic continuing_s6;

  logic valid_s7;
  logic token_s7;
  logic read_s7;
  logic [3:0] sts_s7;
  logic epoch_s7;
  logic [3:0] row_s7;
  logic [1:0] phase_s7;
  logic [1:0] class_s7;
  logic size_s7;
  logic unequipped_s7;
  logic vbyte_s7;
  logic opportunity_s7;
  logic [7:0] offset_s7;
  logic [8:0] slot_s7;
  connection_word_t connection_s7;
  state_word_t state_s7;
  logic aligned_s7;
  logic continuing_s7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
      token_s6 <= 1'b0;
      read_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      token_s7 <= 1'b0;
      read_s7 <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
      token_s6 <= token_s5;
      read_s6 <= read_s5;
      valid_s7 <= valid_s6;
      token_s7 <= token_s6;
      read_s7 <= read_s6;
    end
  end

  // stage 6 and 7 data, clocked by a position or a register read token
  logic stage6_clk;
  logic stage6_word_clk;
  logic stage7_clk;
  logic stage7_word_clk;

  vtx_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid_s5 | token_s5),
    .test_enable (gate_open),
    .gated_clk   (stage6_clk)
  );

  vtx_clock_gate u_stage6_word_gate (
    .clk         (clk),
    .enable      (valid_s5 | token_s5),
    .test_enable (gate_open),
    .gated_clk   (stage6_word_clk)
  );

  vtx_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (valid_s6 | token_s6),
    .test_enable (gate_open),
    .gated_clk   (stage7_clk)
  );

  vtx_clock_gate u_stage7_word_gate (
    .clk         (clk),
    .enable      (valid_s6 | token_s6),
    .test_enable (gate_open),
    .gated_clk   (stage7_word_clk)
  );

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_s6 <= 4'd0;
      epoch_s6 <= 1'b0;
      row_s6 <= 4'd0;
      phase_s6 <= 2'd0;
      class_s6 <= ColumnPoh;
      size_s6 <= 1'b0;
      unequipped_s6 <= 1'b0;
      vbyte_s6 <= 1'b0;
      opportunity_s6 <= 1'b0;
      offset_s6 <= 8'd0;
      slot_s6 <= 9'd0;
    end else begin
      sts_s6 <= sts_s5;
      epoch_s6 <= epoch_s5;
      row_s6 <= row_s5;
      phase_s6 <= phase_s5;
      class_s6 <= class_s5;
      size_s6 <= size_s5;
      unequipped_s6 <= unequipped_s5;
      vbyte_s6 <= vbyte_s5;
      opportunity_s6 <= opportunity_s5;
      offset_s6 <= offset_s5;
      slot_s6 <= slot_s5;
    end
  end

  // the state carries on the count that was compared, and the write-back stores that count,
  // because a flush after the compare voids the write-back through the epoch
  always_ff @(posedge stage6_word_clk) begin
    connection_s6 <= connection_s5;
    state_s6 <= state_s5;
    state_s6.restart_count <= add_count;
    aligned_s6 <= source_aligned;
    continuing_s6 <= continuing;
  end

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_s7 <= 4'd0;
      epoch_s7 <= 1'b0;
      row_s7 <= 4'd0;
      phase_s7 <= 2'd0;
      class_s7 <= ColumnPoh;
      size_s7 <= 1'b0;
      unequipped_s7 <= 1'b0;
      vbyte_s7 <= 1'b0;
      opportunity_s7 <= 1'b0;
      offset_s7 <= 8'd0;
      slot_s7 <= 9'd0;
    end else begin
      sts_s7 <= sts_s6;
      epoch_s7 <= epoch_s6;
      row_s7 <= row_s6;
      phase_s7 <= phase_s6;
      class_s7 <= class_s6;
      size_s7 <= size_s6;
      unequipped_s7 <= unequipped_s6;
      vbyte_s7 <= vbyte_s6;
      opportunity_s7 <= opportunity_s6;
      offset_s7 <= offset_s6;
      slot_s7 <= slot_s6;
    end
  end

  always_ff @(posedge stage7_word_clk) begin
    connection_s7 <= connection_s6;
    state_s7 <= state_s6;
    aligned_s7 <= aligned_s6;
    continuing_s7 <= continuing_s6;
  end

  // stage 8: return register from the source port
  logic source_b;

  assign source_b = token_s7 ? read_sel_q[1] : connection_s7.source_port;

  logic valid_s8;
  logic token_s8;
  logic read_s8;
  logic [3:0] sts_s8;
  logic epoch_s8;
  logic [3:0] row_s8;
  logic [1:0] phase_s8;
  logic [1:0] class_s8;
  logic size_s8;
  logic unequipped_s8;
  logic vbyte_s8;
  logic opportunity_s8;
  logic [7:0] offset_s8;
  logic [8:0] slot_s8;
  connection_word_t connection_s8;
  state_word_t state_s8;
  logic aligned_s8;
  logic continuing_s8;
  status_word_t status_s8;
  logic [63:0] store_s8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s8 <= 1'b0;
      token_s8 <= 1'b0;
      read_s8 <= 1'b0;
    end else begin
      valid_s8 <= valid_s7;
      token_s8 <= token_s7;
      read_s8 <= read_s7;
    end
  end

  // stage 8 data, clocked by a position or a register read token
  logic stage8_clk;
  logic stage8_word_clk;
  logic stage8_store_clk;

  vtx_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid_s7 | token_s7),
    .test_enable (gate_open),
    .gated_clk   (stage8_clk)
  );

  vtx_clock_gate u_stage8_word_gate (
    .clk         (clk),
    .enable      (valid_s7 | token_s7),
    .test_enable (gate_open),
    .gated_clk   (stage8_word_clk)
  );

  vtx_clock_gate u_stage8_store_gate (
    .clk         (clk),
    .enable      (valid_s7 | token_s7),
    .test_enable (gate_open),
    .gated_clk   (stage8_store_clk)
  );

  always_ff @(posedge stage8_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_s8 <= 4'd0;
      epoch_s8 <= 1'b0;
      row_s8 <= 4'd0;
      phase_s8 <= 2'd0;
      class_s8 <= ColumnPoh;
      size_s8 <= 1'b0;
      unequipped_s8 <= 1'b0;
      vbyte_s8 <= 1'b0;
      opportunity_s8 <= 1'b0;
      offset_s8 <= 8'd0;
      slot_s8 <= 9'd0;
    end else begin
      sts_s8 <= sts_s7;
      epoch_s8 <= epoch_s7;
      row_s8 <= row_s7;
      phase_s8 <= phase_s7;
      class_s8 <= class_s7;
      size_s8 <= size_s7;
      unequipped_s8 <= unequipped_s7;
      vbyte_s8 <= vbyte_s7;
      opportunity_s8 <= opportunity_s7;
      offset_s8 <= offset_s7;
      slot_s8 <= slot_s7;
    end
  end

  always_ff @(posedge stage8_clk) begin
    status_s8 <= source_b ? b_stat_rd_data : a_stat_rd_data;
  end

  always_ff @(posedge stage8_word_clk) begin
    connection_s8 <= connection_s7;
    state_s8 <= state_s7;
    aligned_s8 <= aligned_s7;
    continuing_s8 <= continuing_s7;
  end

  always_ff @(posedge stage8_store_clk) begin
    store_s8 <= source_b ? {b_es_hi_rd_data, b_es_lo_rd_data} : {a_es_hi_rd_data, a_es_lo_rd_data};
  end

  // register read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_served_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_stale_q <= 1'b0;
      mem_rd_done <= 1'b0;
    end else begin
      if (read_accept) begin
        read_served_q <= 1'b1;
      end else if (!mem_rd_req) begin
        read_served_q <= 1'b0;
      end
      if (read_accept) begin
        read_pending_q <= 1'b1;
      end else if (token_s8) begin
        read_pending_q <= 1'b0;
      end
      if (read_accept) begin
        read_stale_q <= 1'b0;
      end else if (!mem_rd_req) begin
        read_stale_q <= 1'b1;
      end
      mem_rd_done <= token_s8 & mem_rd_req & ~read_stale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_sel_q <= mem_rd_sel;
      read_addr_q <= mem_rd_addr;
    end
    if (token_s8) begin
      mem_rd_data <= (read_sel_q == 2'd0) ? 32'(connection_s8) : {16'd0, status_s8};
    end
  end

  // stage 9: service state of the slot, byte at the read pointer
  logic served;
  logic [2:0] pointer_difference;
  logic store_wrapped;
  logic slipped;
  logic restart;
  logic [2:0] start_pointer;
  logic [2:0] read_pointer;
  logic [7:0] read_byte;
  logic [7:0] v5_map;

  assign served = connection_s8.valid && aligned_s8 && status_s8.present && !status_s8.ais && !status_s8.lop
    && (status_s8.size == size_s8);

  // the three-bit pointers count the fill modulo 8, so the fill seen at the slot's last position
  // tells 8 to 10 from 0 to 2: one position's read lowers the fill by one at most, and a fill of
  // 4 or more can only come down to 3
  assign pointer_difference = status_s8.write_pointer - state_s8.read_pointer;
  assign store_wrapped = state_s8.fill_upper && pointer_difference <= 3'd2;

  // an empty store would repeat a byte and one filled past 8 has lost one
  assign slipped = !vbyte_s8 && (store_wrapped ? pointer_difference != 3'd0 : pointer_difference == 3'd0);
  assign restart = served && (!continuing_s8 || slipped);
  assign start_pointer = status_s8.write_pointer - 3'd4;
  assign read_pointer = restart ? start_pointer : state_s8.read_pointer;
  assign read_byte = store_s8[8 * read_pointer +: 8];
  assign v5_map = status_s8.v5_map;

  logic valid_s9;
  logic read_s9;
  logic [3:0] sts_s9;
  logic epoch_s9;
  logic [3:0] row_s9;
  logic [1:0] phase_s9;
  logic [1:0] class_s9;
  logic size_s9;
  logic unequipped_s9;
  logic vbyte_s9;
  logic opportunity_s9;
  logic [7:0] offset_s9;
  logic [8:0] slot_s9;
  logic connected_s9;
  logic fill_ais_s9;
  logic served_s9;
  logic source_port_s9;
  logic [8:0] source_trib_s9;
  logic [2:0] read_pointer_s9;
  logic found_s9;
  logic pending_s9;
  logic [1:0] just_s9;
  logic [1:0] spacing_s9;
  logic [7:0] outgoing_s9;
  logic [7:0] byte_s9;
  logic v5_s9;
  logic fill_upper_s9;
  logic [1:0] restart_count_s9;
  logic fill_high_s9;
  logic fill_low_s9;
  logic [3:0] fill;

  always_comb begin
    if (restart) begin
      fill = 4'd4;
    end else if (store_wrapped) begin
      fill = {1'b1, pointer_difference};
    end else begin
      fill = {1'b0, pointer_difference};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s9 <= 1'b0;
      read_s9 <= 1'b0;
      sts_s9 <= 4'd0;
      epoch_s9 <= 1'b0;
      row_s9 <= 4'd0;
      phase_s9 <= 2'd0;
      class_s9 <= ColumnPoh;
      size_s9 <= 1'b0;
      unequipped_s9 <= 1'b0;
      vbyte_s9 <= 1'b0;
      opportunity_s9 <= 1'b0;
      offset_s9 <= 8'd0;
      slot_s9 <= 9'd0;
    end else begin
      valid_s9 <= valid_s8;
      read_s9 <= read_s8;
      sts_s9 <= sts_s8;
      epoch_s9 <= epoch_s8;
      row_s9 <= row_s8;
      phase_s9 <= phase_s8;
      class_s9 <= class_s8;
      size_s9 <= size_s8;
      unequipped_s9 <= unequipped_s8;
      vbyte_s9 <= vbyte_s8;
      opportunity_s9 <= opportunity_s8;
      offset_s9 <= offset_s8;
      slot_s9 <= slot_s8;
    end
  end

  always_ff @(posedge clk) begin
    connected_s9 <= connection_s8.valid;
    fill_ais_s9 <= connection_s8.fill_ais;
    served_s9 <= served;
    source_port_s9 <= connection_s8.source_port;
    source_trib_s9 <= connection_s8.source_trib;
    read_pointer_s9 <= read_pointer;
    found_s9 <= state_s8.found && !restart;
    pending_s9 <= state_s8.ndf_pending && !restart;
    just_s9 <= restart ? JUST_NONE : state_s8.justification;
    spacing_s9 <= restart ? 2'd0 : state_s8.spacing;
    outgoing_s9 <= state_s8.outgoing_pointer;
    byte_s9 <= read_byte;
    v5_s9 <= v5_map[read_pointer];
    fill_upper_s9 <= fill >= 4'd4;
    restart_count_s9 <= state_s8.restart_count;
    fill_high_s9 <= fill >= 4'd6;
    fill_low_s9 <= fill <= 4'd2;
  end

  // stage 10: byte assembly and state write-back
  logic [1:0] size_bits;
  logic [7:0] pointer_top;
  logic [7:0] unequipped_byte;
  logic [7:0] path_byte;
  logic [7:0] data;
  state_word_t next_state;
  logic write_state;

  assign size_bits = size_s9 ? 2'b10 : 2'b11;
  assign pointer_top = pointer_max(size_s9);
  assign unequipped_byte = (vbyte_s9 && phase_s9 == 2'd0) ? {FlagNormal, size_bits, 2'b00} : 8'h00;

  always_comb begin
    case (row_s9)
      4'd2: path_byte = 8'h02;
      4'd5: path_byte = {6'b111111, phase_s9 + 2'd1};
      default: path_byte = 8'h00;
    endcase
  end

  always_comb begin
    data = 8'h00;
    next_state.fill_upper = fill_upper_s9;
    next_state.restart_count = restart_count_s9;
    next_state.in_service = 1'b0;
    next_state.source_port = source_port_s9;
    next_state.source_trib = source_trib_s9;
    next_state.size = size_s9;
    next_state.read_pointer = read_pointer_s9;
    next_state.outgoing_pointer = outgoing_s9;
    next_state.found = found_s9;
    next_state.justification = just_s9;
    next_state.spacing = spacing_s9;
    next_state.ndf_pending = pending_s9;

    if (class_s9 == ColumnPoh) begin
      data = path_byte;
    end else if (class_s9 == ColumnStuff) begin
      data = 8'h00;
    end else if (unequipped_s9 || (!connected_s9 && !fill_ais_s9)) begin
      data = unequipped_byte;
    end else if (!served_s9) begin
      data = 8'hFF;
    end else begin
      next_state.in_service = 1'b1;
      if (vbyte_s9) begin
        case (phase_s9)

          // V1: justification decision, or the new data flag
          2'd0: begin
            if (pending_s9) begin
              data = {FlagNew, size_bits, 2'b00};
              next_state.found = 1'b1;
              next_state.justification = JustNew;
              next_state.spacing = 2'd0;
            end else if (!found_s9) begin
              data = 8'hFF;
            end else if (spacing_s9 == 2'd3 && fill_high_s9) begin
              data = {FlagNormal, size_bits, 2'b01};
              next_state.justification = JUST_DEC;
              next_state.spacing = 2'd0;
            end else if (spacing_s9 == 2'd3 && fill_low_s9) begin
              data = {FlagNormal, size_bits, 2'b10};
              next_state.justification = JUST_INC;
              next_state.spacing = 2'd0;
            end else begin
              data = {FlagNormal, size_bits, 2'b00};
              next_state.justification = JUST_NONE;
              if (spacing_s9 != 2'd3) begin
                next_state.spacing = spacing_s9 + 2'd1;
              end
            end
          end

          // V2
          2'd1: begin
            if (!found_s9) begin
              data = 8'hFF;
            end else begin
              data = outgoing_s9;
              if (just_s9 == JUST_INC) begin
                data = outgoing_s9 ^ 8'hAA;
              end else if (just_s9 == JUST_DEC) begin
                data = outgoing_s9 ^ 8'h55;
              end else if (just_s9 == JustNew) begin
                next_state.ndf_pending = 1'b0;
                next_state.justification = JUST_NONE;
              end
            end
          end

          // V3: data in a negative justification
          2'd2: begin
            if (!found_s9) begin
              data = 8'hFF;
            end else if (just_s9 == JUST_DEC) begin
              data = byte_s9;
              next_state.read_pointer = read_pointer_s9 + 3'd1;
              next_state.justification = JUST_NONE;
              next_state.outgoing_pointer = (outgoing_s9 == 8'd0) ? pointer_top : outgoing_s9 - 8'd1;
              if (v5_s9 && next_state.outgoing_pointer != offset_s9) begin
                next_state.outgoing_pointer = offset_s9;
                next_state.ndf_pending = 1'b1;
              end
            end
          end

          // V4
          default: begin
            data = found_s9 ? 8'h00 : 8'hFF;
          end
        endcase
      end else if (found_s9 && just_s9 == JUST_INC && opportunity_s9) begin
        data = 8'h00;
        next_state.justification = JUST_NONE;
        next_state.outgoing_pointer = (outgoing_s9 == pointer_top) ? 8'd0 : outgoing_s9 + 8'd1;
      end else begin
        data = found_s9 ? byte_s9 : 8'hFF;
        next_state.read_pointer = read_pointer_s9 + 3'd1;

        // a new V5 offset between a normal V1 and its V2 keeps the old pointer for that V2,
        // because the V1 already went out without the new data flag
        if (v5_s9 && (!found_s9 || offset_s9 != outgoing_s9)) begin
          next_state.ndf_pending = 1'b1;
          if (!found_s9 || phase_s9 != 2'd0 || just_s9 == JustNew) begin
            next_state.outgoing_pointer = offset_s9;
          end
          if (phase_s9 != 2'd0 && just_s9 == JustNew) begin
            next_state.justification = JUST_NONE;
          end
        end
      end
    end
  end

  assign write_state = read_s9 && (epoch_s9 == queue_epoch[sts_s9]);

  // group size changes, lowest differing group first
  logic [83:0] size_difference;
  logic [83:0] size_difference_q;
  logic [11:0] sts_difference;
  logic [11:0] sts_difference_q;

  assign size_difference = (size_used_q ^ size_add) & Handled;

  always_comb begin
    for (int s = 0; s < StsCount; s++) begin
      sts_difference[s] = |size_difference[7 * s +: 7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_difference_q <= '0;
    end else begin
      sts_difference_q <= sts_difference;
    end
  end

  // a difference changes only after a size write or a group's size switch at clear_last, and
  // both halves of the copy are clocked in the cycle after either
  logic cleared_q;

  for (genvar half = 0; half < 2; half++) begin : g_size_difference
    logic difference_clk;
    logic [41:0] difference_q;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (size_written || cleared_q),
      .test_enable (gate_open),
      .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_q <= '0;
      end else begin
        difference_q <= size_difference[42 * half +: 42];
      end
    end

    assign size_difference_q[42 * half +: 42] = difference_q;
  end

  logic [3:0] first_sts;
  logic [6:0] first_sts_differences;
  logic [2:0] first_group;

  always_comb begin
    first_sts = 4'd0;
    for (int s = StsCount - 1; s >= 0; s--) begin
      if (sts_difference_q[s]) begin
        first_sts = 4'(s);
      end
    end
  end

  assign first_sts_differences = size_difference_q[7 * first_sts +: 7];

  always_comb begin
    first_group = 3'd0;
    for (int g = 6; g >= 0; g--) begin
      if (first_sts_differences[g]) begin
        first_group = 3'(g);
      end
    end
  end

  logic change_found_q;
  logic [3:0] change_sts_q;
  logic [2:0] change_group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_found_q <= 1'b0;
      change_sts_q <= 4'd0;
      change_group_q <= 3'd0;
    end else begin
      change_found_q <= |sts_difference_q;
      change_sts_q <= first_sts;
      change_group_q <= first_group;
    end
  end

  // slot state clearing
  // a clear takes a cycle with no state write-back and no state read of the same group
  logic clearing_q;
  logic [3:0] clear_sts_q;
  logic [2:0] clear_index_q;
  logic [6:0] clear_group_q;
  logic [1:0] clear_vt_q;
  logic [3:0] clear_gap_q;
  logic clear_read_hit;
  logic clear_slot;
  logic clear_last;
  logic clear_blocked;

  assign clear_read_hit = valid_s1 && class_s1 == ColumnTrib && sts_s1 == clear_sts_q && group_s1 == clear_index_q;
  assign clear_slot = clearing_q && !write_state && !clear_read_hit;
  assign clear_last = clear_slot && clear_vt_q == 2'd3;

  // the search still shows a switched group for two cycles, and positions decoded with its
  // old size write back up to eight cycles after the switch, so the same group is not
  // cleared again until ClearGap has run out
  assign clear_blocked = clear_gap_q != 4'd0 && change_sts_q == clear_sts_q && change_group_q == clear_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      clear_sts_q <= 4'd0;
      clear_index_q <= 3'd0;
      clear_group_q <= 7'd0;
      clear_vt_q <= 2'd0;
      clear_gap_q <= 4'd0;
    end else begin
      if (!clearing_q) begin
        if (change_found_q && !clear_blocked && !sweep_active) begin
          clearing_q <= 1'b1;
          clear_sts_q <= change_sts_q;
          clear_index_q <= change_group_q;
          clear_group_q <= 7'(change_sts_q) * 7'd7 + 7'(change_group_q);
          clear_vt_q <= 2'd0;
        end
      end else if (clear_slot) begin
        clear_vt_q <= clear_vt_q + 2'd1;
        if (clear_vt_q == 2'd3) begin
          clearing_q <= 1'b0;
        end
      end
      if (clear_last) begin
        clear_gap_q <= ClearGap;
      end else if (clear_gap_q != 4'd0) begin
        clear_gap_q <= clear_gap_q - 4'd1;
      end
    end
  end

  // size switch seen by the difference copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_q <= 1'b0;
    end else begin
      cleared_q <= clear_last;
    end
  end

  // size copy of the served groups in two halves, each bit with its own select
  // the gates open while the last slot of a group waits for its clear, a superset of
  // clear_last that comes straight from flops
  logic clearing_last_slot;
  logic [83:0] served_size;
  logic [83:0] unserved_size_q;

  assign clearing_last_slot = clearing_q && clear_vt_q == 2'd3;

  for (genvar half = 0; half < 2; half++) begin : g_size_used
    logic used_clk;
    logic [41:0] used_q;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (clearing_last_slot),
      .test_enable (gate_open),
      .gated_clk   (used_clk)
    );

    always_ff @(posedge used_clk or negedge rst_n) begin
      if (!rst_n) begin
        used_q <= '0;
      end else begin
        for (int g = 0; g < 42; g++) begin
          if (Handled[42 * half + g] && clear_last && clear_group_q == 7'(42 * half + g)) begin
            used_q[g] <= !used_q[g];
          end
        end
      end
    end

    assign served_size[42 * half +: 42] = used_q;
  end

  // groups that are never served take the register's size at once, on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unserved_size_q <= '0;
    end else begin
      unserved_size_q <= size_add & ~Handled;
    end
  end

  assign size_used_q = (served_size & Handled) | unserved_size_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_sts <= 4'd0;
      push_epoch <= 1'b0;
      push_data <= 8'h00;
      state_wr_en <= 1'b0;
      state_wr_addr <= 9'd0;
      state_wr_data <= 32'd0;
    end else begin
      push_valid <= valid_s9;
      push_sts <= sts_s9;
      push_epoch <= epoch_s9;
      push_data <= data;
      if (sweep_active) begin
        state_wr_en <= 1'b1;
        state_wr_addr <= sweep_addr;
        state_wr_data <= 32'd0;
      end else if (clear_slot) begin
        state_wr_en <= 1'b1;
        state_wr_addr <= {clear_group_q, clear_vt_q};
        state_wr_data <= 32'd0;
      end else begin
        state_wr_en <= write_state;
        state_wr_addr <= slot_s9;
        state_wr_data <= 32'(next_state);
      end
    end
  end

endmodule
