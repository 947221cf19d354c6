module vtx_ptr_interp
  import vtx_pkg::*;
#(
  parameter int VT_GROUPS = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_addr,
  input  logic        in_valid,
  input  logic        in_reinit,
  input  logic [2:0]  in_kind,
  input  logic [8:0]  in_trib,
  input  logic [1:0]  in_phase,
  input  logic [5:0]  in_index,
  input  logic        in_size,
  input  logic        in_present,
  input  logic [7:0]  in_data,
  input  logic        in_v1_aligned,
  output logic        ctx_rd_en,
  output logic [8:0]  ctx_rd_addr,
  input  logic [31:0] ctx_rd_data,
  output logic        ctx_wr_en,
  output logic [8:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,
  output logic [31:0] ctx_wr_mask,
  output logic        stat_wr_en,
  output logic [8:0]  stat_wr_addr,
  output logic [15:0] stat_wr_data,
  output logic [15:0] stat_wr_mask,
  output logic        es_lo_wr_en,
  output logic [8:0]  es_lo_wr_addr,
  output logic [31:0] es_lo_wr_data,
  output logic [31:0] es_lo_wr_mask,
  output logic        es_hi_wr_en,
  output logic [8:0]  es_hi_wr_addr,
  output logic [31:0] es_hi_wr_data,
  output logic [31:0] es_hi_wr_mask,
  input  logic        peer_rd_en,
  input  logic [8:0]  peer_rd_addr,
  output logic        lop_event
);

  // every gate also opens while the unit is in reset, so that an asynchronous reset acts on
  // its flip-flops in simulation when the reset is held from time zero and has no edge
  logic gate_open;

  assign gate_open = scan_en || !rst_n;

  // pointer indications
  localparam logic [2:0] IND_INVALID = 3'd0;
  localparam logic [2:0] IND_AIS = 3'd1;
  localparam logic [2:0] IND_NDF = 3'd2;
  localparam logic [2:0] IND_INC = 3'd3;
  localparam logic [2:0] IND_DEC = 3'd4;
  localparam logic [2:0] IND_NORMAL = 3'd5;
  localparam logic [2:0] IND_NEW = 3'd6;
  localparam logic [2:0] IND_NONE = 3'd7;

  // an all-ones V1 always saves value bits 11, so the all-ones class with other bits never comes
  // from a V1, and it marks a saved field with no V1 and the pending justification in bits 1:0
  localparam logic [3:0] SAVED_NONE = {FLAG_ONES, JUST_NONE};
  localparam logic [3:0] SAVED_INC = {FLAG_ONES, JUST_INC};
  localparam logic [3:0] SAVED_DEC = {FLAG_ONES, JUST_DEC};

  localparam context_word_t INITIAL_CONTEXT = {3'd0, SAVED_NONE, 23'd0, STATE_LOP};

  // fetch: context read address
  logic       in_byte;
  logic       reinit_item;

  assign in_byte = in_valid && !in_reinit && !sweep_active && (in_kind == KIND_VBYTE || in_kind == KIND_SPE);
  assign reinit_item = in_valid && in_reinit && !sweep_active;

  logic       fetch_byte_q;
  logic       fetch_reinit_q;
  logic [8:0] fetch_trib_q;
  logic [1:0] fetch_phase_q;
  logic [5:0] fetch_index_q;
  logic       fetch_vbyte_q;
  logic       fetch_size_q;
  logic       fetch_present_q;
  logic [7:0] fetch_data_q;
  logic       fetch_v1_aligned_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_byte_q <= 1'b0;
      fetch_reinit_q <= 1'b0;
    end else begin
      fetch_byte_q <= in_byte;
      fetch_reinit_q <= reinit_item;
    end
  end

  // the gate takes in_valid, a receiver flop, rather than the decoded item
  logic fetch_clock;

  vtx_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (gate_open),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_trib_q <= in_trib;
    fetch_phase_q <= in_phase;
    fetch_index_q <= in_index;
    fetch_vbyte_q <= in_kind == KIND_VBYTE;
    fetch_size_q <= in_size;
    fetch_present_q <= in_present;
    fetch_data_q <= in_data;
    fetch_v1_aligned_q <= in_v1_aligned;
  end

  // a byte close behind a re-initialization of its own tributary takes the initial word and
  // skips the read, because the memory may not hold that word yet
  logic       wait_reinit_q;
  logic       decode_reinit_q;
  logic       update_reinit_q;
  logic       write_reinit_q;
  logic [8:0] wait_trib_q;
  logic [8:0] decode_trib_q;
  logic [8:0] update_trib_q;
  logic [8:0] write_trib_q;
  logic       fetch_init;

  assign fetch_init = (wait_reinit_q && wait_trib_q == fetch_trib_q)
    || (decode_reinit_q && decode_trib_q == fetch_trib_q)
    || (update_reinit_q && update_trib_q == fetch_trib_q)
    || (write_reinit_q && write_trib_q == fetch_trib_q);

  assign ctx_rd_en = fetch_byte_q && !fetch_init;
  assign ctx_rd_addr = fetch_trib_q;

  // wait: byte position within the multiframe
  logic       wait_byte_q;
  logic       wait_init_q;
  logic       wait_size_q;
  logic       wait_present_q;
  logic [7:0] wait_data_q;
  logic [7:0] wait_offset_q;
  logic       wait_v1_q;
  logic       wait_v1_aligned_q;
  logic       wait_v2_q;
  logic       wait_v3_q;
  logic       wait_v4_q;
  logic       wait_spe_q;
  logic       wait_opportunity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_byte_q <= 1'b0;
      wait_reinit_q <= 1'b0;
    end else begin
      wait_byte_q <= fetch_byte_q;
      wait_reinit_q <= fetch_reinit_q;
    end
  end

  logic wait_clock;

  vtx_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (fetch_byte_q || fetch_reinit_q),
    .test_enable (gate_open),
    .gated_clk   (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    wait_init_q <= fetch_init;
    wait_trib_q <= fetch_trib_q;
    wait_size_q <= fetch_size_q;
    wait_present_q <= fetch_present_q;
    wait_data_q <= fetch_data_q;
    wait_offset_q <= spe_offset(fetch_phase_q, fetch_index_q, fetch_size_q);
    wait_v1_q <= fetch_vbyte_q && fetch_phase_q == 2'd0;
    wait_v1_aligned_q <= fetch_v1_aligned_q;
    wait_v2_q <= fetch_vbyte_q && fetch_phase_q == 2'd1;
    wait_v3_q <= fetch_vbyte_q && fetch_phase_q == 2'd2;
    wait_v4_q <= fetch_vbyte_q && fetch_phase_q == 2'd3;
    wait_spe_q <= !fetch_vbyte_q;
    wait_opportunity_q <= !fetch_vbyte_q && fetch_phase_q == 2'd2 && fetch_index_q == 6'd1;
  end

  logic       decode_byte_q;
  logic       decode_init_q;
  logic       decode_size_q;
  logic       decode_present_q;
  logic [7:0] decode_data_q;
  logic [7:0] decode_offset_q;
  logic       decode_v1_q;
  logic       decode_v1_aligned_q;
  logic       decode_v2_q;
  logic       decode_v3_q;
  logic       decode_v4_q;
  logic       decode_spe_q;
  logic       decode_opportunity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_byte_q <= 1'b0;
      decode_reinit_q <= 1'b0;
    end else begin
      decode_byte_q <= wait_byte_q;
      decode_reinit_q <= wait_reinit_q;
    end
  end

  logic decode_clock;

  vtx_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (wait_byte_q || wait_reinit_q),
    .test_enable (gate_open),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_init_q <= wait_init_q;
    decode_trib_q <= wait_trib_q;
    decode_size_q <= wait_size_q;
    decode_present_q <= wait_present_q;
    decode_data_q <= wait_data_q;
    decode_offset_q <= wait_offset_q;
    decode_v1_q <= wait_v1_q;
    decode_v1_aligned_q <= wait_v1_aligned_q;
    decode_v2_q <= wait_v2_q;
    decode_v3_q <= wait_v3_q;
    decode_v4_q <= wait_v4_q;
    decode_spe_q <= wait_spe_q;
    decode_opportunity_q <= wait_opportunity_q;
  end

  // decode: context word is here
  context_word_t context_word;

  assign context_word = decode_init_q ? INITIAL_CONTEXT : context_word_t'(ctx_rd_data);

  // V1 flag class
  logic [3:0] flag_errors;
  logic [2:0] flag_error_count;
  logic [1:0] expected_size_bits;
  logic [1:0] v1_class;

  assign flag_errors = decode_data_q[7:4] ^ 4'b1001;
  assign flag_error_count = 3'(flag_errors[0]) + 3'(flag_errors[1]) + 3'(flag_errors[2]) + 3'(flag_errors[3]);
  assign expected_size_bits = decode_size_q ? 2'b10 : 2'b11;

  always_comb begin
    if (decode_data_q == 8'hFF) begin
      v1_class = FLAG_ONES;
    end else if (decode_data_q[3:2] != expected_size_bits) begin
      v1_class = FLAG_INVALID;
    end else if (flag_error_count <= 3'd1) begin
      v1_class = FLAG_NDF;
    end else if (flag_error_count >= 3'd3) begin
      v1_class = FLAG_NORMAL;
    end else begin
      v1_class = FLAG_INVALID;
    end
  end

  // V2 pointer decode
  logic [1:0] saved_class;
  logic       v1_saved;
  logic [9:0] pointer_value;
  logic [9:0] pointer_change;
  logic [2:0] i_changes;
  logic [2:0] d_changes;
  logic       value_valid;
  logic       in_norm;
  logic       equal_active;
  logic       equal_candidate;
  logic       increment;
  logic       decrement;
  logic [2:0] indication;

  assign saved_class = context_word.saved[3:2];
  assign v1_saved = saved_class != FLAG_ONES || context_word.saved[1:0] == 2'b11;
  assign pointer_value = {context_word.saved[1:0], decode_data_q};
  assign pointer_change = pointer_value ^ {2'b00, context_word.active_pointer};
  assign i_changes = 3'(pointer_change[9]) + 3'(pointer_change[7]) + 3'(pointer_change[5]) + 3'(pointer_change[3]) + 3'(pointer_change[1]);
  assign d_changes = 3'(pointer_change[8]) + 3'(pointer_change[6]) + 3'(pointer_change[4]) + 3'(pointer_change[2]) + 3'(pointer_change[0]);
  assign value_valid = pointer_value <= {2'b00, pointer_max(decode_size_q)};
  assign in_norm = context_word.state == STATE_NORM;
  assign equal_active = pointer_change == 10'd0;
  assign equal_candidate = pointer_value == {2'b00, context_word.candidate_pointer};
  assign increment = in_norm && saved_class == FLAG_NORMAL && i_changes >= 3'd3 && d_changes <= 3'd2;
  assign decrement = in_norm && saved_class == FLAG_NORMAL && d_changes >= 3'd3 && i_changes <= 3'd2;

  // a V2 whose V1 was not seen since alignment is not decoded, nor one whose sts-1 has not been
  // aligned without a break since the first V1 byte of its frame 0 (the receiver's field, from a
  // flop of this stage)
  always_comb begin
    if (!v1_saved || !decode_v1_aligned_q) begin
      indication = IND_NONE;
    end else if (saved_class == FLAG_ONES && decode_data_q == 8'hFF) begin
      indication = IND_AIS;
    end else if (saved_class == FLAG_NDF && value_valid) begin
      indication = IND_NDF;
    end else if (increment) begin
      indication = IND_INC;
    end else if (decrement) begin
      indication = IND_DEC;
    end else if (saved_class == FLAG_NORMAL && value_valid && in_norm && equal_active) begin
      indication = IND_NORMAL;
    end else if (saved_class == FLAG_NORMAL && value_valid) begin
      indication = IND_NEW;
    end else begin
      indication = IND_INVALID;
    end
  end

  // justification steps and the V5 comparisons
  logic [7:0] spe_bytes;
  logic [7:0] pointer_top;
  logic [7:0] active_plus;
  logic [7:0] active_minus;

  assign spe_bytes = decode_size_q ? 8'(SPE_BYTES_VT2) : 8'(SPE_BYTES_VT15);
  assign pointer_top = pointer_max(decode_size_q);
  assign active_plus = (context_word.active_pointer == pointer_top) ? 8'd0 : context_word.active_pointer + 8'd1;
  assign active_minus = (context_word.active_pointer == 8'd0) ? pointer_top : context_word.active_pointer - 8'd1;

  logic          update_byte_q;
  logic          update_size_q;
  logic          update_present_q;
  logic [7:0]    update_data_q;
  logic          update_v1_q;
  logic          update_v2_q;
  logic          update_v3_q;
  logic          update_v4_q;
  logic          update_spe_q;
  logic          update_opportunity_q;
  context_word_t update_context_q;
  logic [1:0]    update_v1_class_q;
  logic [2:0]    update_indication_q;
  logic [7:0]    update_value_q;
  logic          update_equal_candidate_q;
  logic          update_v5_q;
  logic          update_v3_v5_q;
  logic [7:0]    update_active_plus_q;
  logic [7:0]    update_active_minus_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_byte_q <= 1'b0;
      update_reinit_q <= 1'b0;
    end else begin
      update_byte_q <= decode_byte_q;
      update_reinit_q <= decode_reinit_q;
    end
  end

  // update stage on two gated clocks
  logic update_load;
  logic update_fields_clock;
  logic update_pointer_clock;

  assign update_load = decode_byte_q || decode_reinit_q;

  vtx_clock_gate u_update_fields_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (gate_open),
    .gated_clk   (update_fields_clock)
  );

  vtx_clock_gate u_update_pointer_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (gate_open),
    .gated_clk   (update_pointer_clock)
  );

  always_ff @(posedge update_fields_clock) begin
    update_trib_q <= decode_trib_q;
    update_size_q <= decode_size_q;
    update_present_q <= decode_present_q;
    update_data_q <= decode_data_q;
    update_v1_q <= decode_v1_q;
    update_v2_q <= decode_v2_q;
    update_v3_q <= decode_v3_q;
    update_v4_q <= decode_v4_q;
    update_spe_q <= decode_spe_q;
    update_opportunity_q <= decode_opportunity_q;
    update_v1_class_q <= v1_class;
    update_indication_q <= indication;
    update_value_q <= pointer_value[7:0];
  end

  always_ff @(posedge update_pointer_clock) begin
    update_context_q <= context_word;
    update_equal_candidate_q <= equal_candidate;
    update_v5_q <= decode_offset_q == context_word.active_pointer;
    // V3 counts as offset N - 1 under the decremented pointer, which matches when the old pointer is N
    update_v3_v5_q <= context_word.active_pointer == spe_bytes;
    update_active_plus_q <= active_plus;
    update_active_minus_q <= active_minus;
  end

  // update: state machine at V2
  context_word_t current;
  context_word_t next_context;
  logic          event_same;
  logic [1:0]    event_kind;
  logic          third_event;
  logic          eighth_event;
  logic          candidate_same;
  logic          third_candidate;

  assign current = update_context_q;

  always_comb begin
    case (update_indication_q)
      IND_INVALID: event_kind = EVENT_INVALID;
      IND_NDF: event_kind = EVENT_NDF;
      IND_AIS: event_kind = EVENT_AIS;
      default: event_kind = EVENT_NONE;
    endcase
  end

  assign event_same = current.event_count != 3'd0 && current.event_kind == event_kind;
  assign third_event = event_same && current.event_count == 3'd2;
  assign eighth_event = event_same && current.event_count == 3'd7;
  assign candidate_same = current.candidate_count != 2'd0 && update_equal_candidate_q;
  assign third_candidate = candidate_same && current.candidate_count == 2'd2;

  context_word_t pointer_context;

  always_comb begin
    pointer_context = current;
    pointer_context.saved = SAVED_NONE;

    if (event_kind != EVENT_NONE) begin
      pointer_context.event_kind = event_kind;
      pointer_context.event_count = !event_same ? 3'd1 : (current.event_count == 3'd7) ? 3'd7 : current.event_count + 3'd1;
    end else begin
      pointer_context.event_kind = EVENT_NONE;
      pointer_context.event_count = 3'd0;
    end

    if (update_indication_q != IND_NEW) begin
      pointer_context.candidate_count = 2'd0;
    end

    case (update_indication_q)
      IND_INC: begin
        pointer_context.saved = SAVED_INC;
      end
      IND_DEC: begin
        pointer_context.saved = SAVED_DEC;
      end
      IND_NDF: begin
        if (current.state == STATE_NORM) begin
          pointer_context.active_pointer = update_value_q;
          if (eighth_event) begin
            pointer_context.state = STATE_LOP;
          end
        end else if (current.state == STATE_AIS) begin
          pointer_context.active_pointer = update_value_q;
          pointer_context.state = STATE_NORM;
        end
      end
      IND_NEW: begin
        if (third_candidate) begin
          pointer_context.active_pointer = update_value_q;
          pointer_context.state = STATE_NORM;
          pointer_context.candidate_count = 2'd0;
        end else begin
          pointer_context.candidate_pointer = update_value_q;
          pointer_context.candidate_count = candidate_same ? current.candidate_count + 2'd1 : 2'd1;
        end
      end
      IND_INVALID: begin
        if (current.state != STATE_LOP && eighth_event) begin
          pointer_context.state = STATE_LOP;
        end
      end
      IND_AIS: begin
        if (current.state == STATE_AIS) begin
          pointer_context.event_kind = EVENT_NONE;
          pointer_context.event_count = 3'd0;
        end else if (third_event) begin
          pointer_context.state = STATE_AIS;
        end
      end
      default: begin
      end
    endcase
  end

  // update: store write and justification opportunities
  logic store_write;
  logic v5_written;

  always_comb begin
    next_context = current;
    store_write = 1'b0;
    v5_written = 1'b0;

    if (update_reinit_q) begin
      next_context = INITIAL_CONTEXT;
    end else if (update_v1_q) begin
      next_context.saved = {update_v1_class_q, update_data_q[1:0]};
    end else if (update_v2_q && update_indication_q == IND_NONE) begin
      next_context.saved = SAVED_NONE;
    end else if (update_v2_q) begin
      next_context = pointer_context;
    end else if (update_v3_q) begin
      if (current.saved == SAVED_DEC) begin
        store_write = 1'b1;
        v5_written = current.state == STATE_NORM && update_v3_v5_q;
        next_context.active_pointer = update_active_minus_q;
      end
    end else if (update_v4_q) begin
      next_context.saved = SAVED_NONE;
    end else if (update_spe_q) begin
      if (update_opportunity_q && current.saved == SAVED_INC) begin
        next_context.active_pointer = update_active_plus_q;
      end else begin
        store_write = 1'b1;
        v5_written = current.state == STATE_NORM && update_v5_q;
      end
    end

    if (store_write) begin
      next_context.write_pointer = current.write_pointer + 3'd1;
    end
  end

  // update: status word and store lanes
  status_word_t status_word;
  status_word_t status_mask;
  logic [7:0]   lane_select;

  assign lane_select = 8'(1) << current.write_pointer;

  always_comb begin
    status_word = '0;
    status_word.size = update_size_q;
    status_word.present = update_present_q;
    status_word.lop = next_context.state == STATE_LOP;
    status_word.ais = next_context.state == STATE_AIS;
    status_word.write_pointer = next_context.write_pointer;
    status_word.v5_map = v5_written ? lane_select : 8'd0;
    status_mask = '1;
    status_mask.v5_map = update_reinit_q ? 8'hFF : store_write ? lane_select : 8'd0;
  end

  logic          write_ctx_q;
  logic          write_unit_q;
  context_word_t write_context_q;
  logic [15:0]   write_status_q;
  logic [15:0]   write_status_mask_q;
  logic [7:0]    write_byte_q;
  logic [7:0]    write_lanes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctx_q <= 1'b0;
      write_unit_q <= 1'b0;
      write_reinit_q <= 1'b0;
      lop_event <= 1'b0;
    end else begin
      write_ctx_q <= update_byte_q || update_reinit_q;
      write_unit_q <= update_byte_q || update_reinit_q;
      write_reinit_q <= update_reinit_q;
      lop_event <= update_byte_q && current.state != STATE_LOP && next_context.state == STATE_LOP;
    end
  end

  // write stage on two gated clocks
  logic write_load;
  logic write_word_clock;
  logic write_store_clock;

  assign write_load = update_byte_q || update_reinit_q;

  vtx_clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (gate_open),
    .gated_clk   (write_word_clock)
  );

  vtx_clock_gate u_write_store_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (gate_open),
    .gated_clk   (write_store_clock)
  );

  always_ff @(posedge write_word_clock) begin
    write_trib_q <= update_trib_q;
    write_context_q <= next_context;
    write_status_q <= status_word;
  end

  always_ff @(posedge write_store_clock) begin
    write_status_mask_q <= status_mask;
    write_byte_q <= update_data_q;
    write_lanes_q <= store_write ? lane_select : 8'd0;
  end

  // context write and sweep
  logic [8:0]   sweep_group;
  status_word_t sweep_status;

  assign sweep_group = {2'b00, sweep_addr[8:2]};

  always_comb begin
    sweep_status = '0;
    sweep_status.lop = 1'b1;
    sweep_status.present = sweep_group < 9'(VT_GROUPS);
  end

  assign ctx_wr_en = sweep_active || write_ctx_q;
  assign ctx_wr_addr = sweep_active ? sweep_addr : write_trib_q;
  assign ctx_wr_data = sweep_active ? INITIAL_CONTEXT : write_context_q;
  assign ctx_wr_mask = '1;

  // held write unit
  // a write never goes to the address that the generator reads at this edge
  // it waits in the one held unit, and a newer write of that address is merged into it
  logic        held_valid_q;
  logic [8:0]  held_addr_q;
  logic [15:0] held_status_q;
  logic [15:0] held_status_mask_q;
  logic [63:0] held_store_q;
  logic [7:0]  held_lanes_q;
  logic [63:0] new_store;
  logic [63:0] new_lane_bits;
  logic [15:0] merged_status;
  logic [15:0] merged_status_mask;
  logic [63:0] merged_store;
  logic [7:0]  merged_lanes;
  logic        held_meets_read;
  logic        new_meets_read;
  logic        same_address;

  assign new_store = {8{write_byte_q}};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      new_lane_bits[8 * lane +: 8] = {8{write_lanes_q[lane]}};
    end
  end

  assign merged_status = (held_status_q & ~write_status_mask_q) | (write_status_q & write_status_mask_q);
  assign merged_status_mask = held_status_mask_q | write_status_mask_q;
  assign merged_store = (held_store_q & ~new_lane_bits) | (new_store & new_lane_bits);
  assign merged_lanes = held_lanes_q | write_lanes_q;

  assign held_meets_read = peer_rd_en && held_addr_q == peer_rd_addr;
  assign new_meets_read = peer_rd_en && write_trib_q == peer_rd_addr;
  assign same_address = held_addr_q == write_trib_q;

  logic        merge;
  logic        held_goes;
  logic        drive_valid;
  logic [8:0]  drive_addr;
  logic [15:0] drive_status;
  logic [15:0] drive_status_mask;
  logic [63:0] drive_store;
  logic [7:0]  drive_lanes;
  logic        hold_next;
  logic [8:0]  hold_addr;
  logic [15:0] hold_status;
  logic [15:0] hold_status_mask;
  logic [63:0] hold_store;
  logic [7:0]  hold_lanes;

  // only the choice between the held and the new unit waits for the read address
  assign merge = held_valid_q && write_unit_q && same_address;
  assign held_goes = held_valid_q && !held_meets_read;

  always_comb begin
    if (merge) begin
      drive_valid = !held_meets_read;
      hold_next = held_meets_read;
    end else if (held_valid_q) begin
      drive_valid = !held_meets_read || write_unit_q;
      hold_next = held_meets_read || write_unit_q;
    end else begin
      drive_valid = write_unit_q && !new_meets_read;
      hold_next = write_unit_q && new_meets_read;
    end
  end

  always_comb begin
    if (merge) begin
      drive_addr = held_addr_q;
      drive_status = merged_status;
      drive_status_mask = merged_status_mask;
      drive_store = merged_store;
      drive_lanes = merged_lanes;
    end else if (held_goes) begin
      drive_addr = held_addr_q;
      drive_status = held_status_q;
      drive_status_mask = held_status_mask_q;
      drive_store = held_store_q;
      drive_lanes = held_lanes_q;
    end else begin
      drive_addr = write_trib_q;
      drive_status = write_status_q;
      drive_status_mask = write_status_mask_q;
      drive_store = new_store;
      drive_lanes = write_lanes_q;
    end
  end

  always_comb begin
    if (merge) begin
      hold_addr = held_addr_q;
      hold_status = merged_status;
      hold_status_mask = merged_status_mask;
      hold_store = merged_store;
      hold_lanes = merged_lanes;
    end else if (held_valid_q && held_meets_read) begin
      hold_addr = held_addr_q;
      hold_status = held_status_q;
      hold_status_mask = held_status_mask_q;
      hold_store = held_store_q;
      hold_lanes = held_lanes_q;
    end else begin
      hold_addr = write_trib_q;
      hold_status = write_status_q & write_status_mask_q;
      hold_status_mask = write_status_mask_q;
      hold_store = new_store & new_lane_bits;
      hold_lanes = write_lanes_q;
    end
  end

  // the sweep owns the status port, and no byte is in flight while it runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (!sweep_active) begin
      held_valid_q <= hold_next;
    end
  end

  // held unit on two gated clocks
  logic held_load;
  logic held_status_clock;
  logic held_store_clock;

  assign held_load = (write_unit_q || held_valid_q) && !sweep_active;

  vtx_clock_gate u_held_status_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (gate_open),
    .gated_clk   (held_status_clock)
  );

  vtx_clock_gate u_held_store_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (gate_open),
    .gated_clk   (held_store_clock)
  );

  always_ff @(posedge held_status_clock) begin
    held_addr_q <= hold_addr;
    held_status_q <= hold_status;
    held_status_mask_q <= hold_status_mask;
    held_lanes_q <= hold_lanes;
  end

  always_ff @(posedge held_store_clock) begin
    held_store_q <= hold_store;
  end

  // memory write ports
  logic [63:0] drive_lane_bits;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      drive_lane_bits[8 * lane +: 8] = {8{drive_lanes[lane]}};
    end
  end

  assign stat_wr_en = sweep_active || drive_valid;
  assign stat_wr_addr = sweep_active ? sweep_addr : drive_addr;
  assign stat_wr_data = sweep_active ? sweep_status : drive_status;
  assign stat_wr_mask = sweep_active ? 16'hFFFF : drive_status_mask;

  assign es_lo_wr_en = !sweep_active && drive_valid && drive_lanes[3:0] != 4'd0;
  assign es_lo_wr_addr = drive_addr;
  assign es_lo_wr_data = drive_store[31:0];
  assign es_lo_wr_mask = drive_lane_bits[31:0];

  assign es_hi_wr_en = !sweep_active && drive_valid && drive_lanes[7:4] != 4'd0;
  assign es_hi_wr_addr = drive_addr;
  assign es_hi_wr_data = drive_store[63:32];
  assign es_hi_wr_mask = drive_lane_bits[63:32];

  // the status and store macros have no defined read data when both ports meet on one word
  no_write_on_peer_read: assert property (@(posedge clk)
    !(peer_rd_en && (stat_wr_en || es_lo_wr_en || es_hi_wr_en) && stat_wr_addr == peer_rd_addr));

endmodule
