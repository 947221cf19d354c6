`timescale 1ns/1ps

module vtx_ptr_interp_tb;
  import vtx_pkg::*;

  localparam int TRIBS = 7;
  localparam int A = 0;
  localparam int B = 4;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sweep_active = 1'b0;
  logic [8:0] sweep_addr = '0;
  logic       in_valid = 1'b0;
  logic       in_reinit = 1'b0;
  logic [2:0] in_kind = KIND_UNUSED;
  logic [8:0] in_trib = '0;
  logic [1:0] in_phase = '0;
  logic [5:0] in_index = '0;
  logic       in_size = 1'b0;
  logic       in_present = 1'b0;
  logic [7:0] in_data = '0;
  logic       in_v1_aligned = 1'b1;
  logic       peer_rd_en = 1'b0;
  logic [8:0] peer_rd_addr = '0;
  logic [1:0] lop_events;

  always #4.1665 clk = ~clk;

  // copy 0 sees no reads, copy 1 sees the generator's reads
  for (genvar copy = 0; copy < 2; copy++) begin : side
    logic        ctx_rd_en;
    logic [8:0]  ctx_rd_addr;
    logic [31:0] ctx_rd_data;
    logic        ctx_wr_en;
    logic [8:0]  ctx_wr_addr;
    logic [31:0] ctx_wr_data;
    logic [31:0] ctx_wr_mask;
    logic        stat_wr_en;
    logic [8:0]  stat_wr_addr;
    logic [15:0] stat_wr_data;
    logic [15:0] stat_wr_mask;
    logic        es_lo_wr_en;
    logic [8:0]  es_lo_wr_addr;
    logic [31:0] es_lo_wr_data;
    logic [31:0] es_lo_wr_mask;
    logic        es_hi_wr_en;
    logic [8:0]  es_hi_wr_addr;
    logic [31:0] es_hi_wr_data;
    logic [31:0] es_hi_wr_mask;
    logic        rd_en;
    logic [8:0]  rd_addr;
    logic [15:0] stat_rd_data;
    logic [31:0] es_lo_rd_data;
    logic [31:0] es_hi_rd_data;

    assign rd_en = (copy == 1) ? peer_rd_en : 1'b0;
    assign rd_addr = peer_rd_addr;

    vtx_ptr_interp dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .sweep_active(sweep_active),
      .sweep_addr(sweep_addr),
      .in_valid(in_valid),
      .in_reinit(in_reinit),
      .in_kind(in_kind),
      .in_trib(in_trib),
      .in_phase(in_phase),
      .in_index(in_index),
      .in_size(in_size),
      .in_present(in_present),
      .in_data(in_data),
      .in_v1_aligned(in_v1_aligned),
      .ctx_rd_en(ctx_rd_en),
      .ctx_rd_addr(ctx_rd_addr),
      .ctx_rd_data(ctx_rd_data),
      .ctx_wr_en(ctx_wr_en),
      .ctx_wr_addr(ctx_wr_addr),
      .ctx_wr_data(ctx_wr_data),
      .ctx_wr_mask(ctx_wr_mask),
      .stat_wr_en(stat_wr_en),
      .stat_wr_addr(stat_wr_addr),
      .stat_wr_data(stat_wr_data),
      .stat_wr_mask(stat_wr_mask),
      .es_lo_wr_en(es_lo_wr_en),
      .es_lo_wr_addr(es_lo_wr_addr),
      .es_lo_wr_data(es_lo_wr_data),
      .es_lo_wr_mask(es_lo_wr_mask),
      .es_hi_wr_en(es_hi_wr_en),
      .es_hi_wr_addr(es_hi_wr_addr),
      .es_hi_wr_data(es_hi_wr_data),
      .es_hi_wr_mask(es_hi_wr_mask),
      .peer_rd_en(rd_en),
      .peer_rd_addr(rd_addr),
      .lop_event(lop_events[copy])
    );

    vtx_sram_512x32 u_ctx (
      .clk(clk),
      .wr_en(ctx_wr_en),
      .wr_addr(ctx_wr_addr),
      .wr_data(ctx_wr_data),
      .wr_mask(ctx_wr_mask),
      .rd_en(ctx_rd_en),
      .rd_addr(ctx_rd_addr),
      .rd_data(ctx_rd_data)
    );

    vtx_sram_512x16 u_stat (
      .clk(clk),
      .wr_en(stat_wr_en),
      .wr_addr(stat_wr_addr),
      .wr_data(stat_wr_data),
      .wr_mask(stat_wr_mask),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(stat_rd_data)
    );

    vtx_sram_512x32 u_es_lo (
      .clk(clk),
      .wr_en(es_lo_wr_en),
      .wr_addr(es_lo_wr_addr),
      .wr_data(es_lo_wr_data),
      .wr_mask(es_lo_wr_mask),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(es_lo_rd_data)
    );

    vtx_sram_512x32 u_es_hi (
      .clk(clk),
      .wr_en(es_hi_wr_en),
      .wr_addr(es_hi_wr_addr),
      .wr_data(es_hi_wr_data),
      .wr_mask(es_hi_wr_mask),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(es_hi_rd_data)
    );
  end

  // memory views
  function automatic context_word_t context_of(input int copy, input int address);
    if (copy == 0) begin
      return context_word_t'(side[0].u_ctx.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
    end
    return context_word_t'(side[1].u_ctx.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
  endfunction

  function automatic status_word_t status_of(input int copy, input int address);
    if (copy == 0) begin
      return status_word_t'(side[0].u_stat.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
    end
    return status_word_t'(side[1].u_stat.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
  endfunction

  function automatic logic [63:0] store_of(input int copy, input int address);
    if (copy == 0) begin
      return {side[0].u_es_hi.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
        side[0].u_es_lo.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
    end
    return {side[1].u_es_hi.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
      side[1].u_es_lo.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
  endfunction

  // tributaries and their reference state
  int          trib_address [TRIBS] = '{8, 9, 10, 11, 20, 21, 22};
  logic        trib_size [TRIBS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
  logic [15:0] trib_word [TRIBS];
  logic [1:0]  expected_state [TRIBS];
  logic [7:0]  expected_active [TRIBS];
  logic [1:0]  expected_just [TRIBS];
  logic [2:0]  model_write_pointer [TRIBS];
  logic [7:0]  model_store [TRIBS][8];
  logic        model_written [TRIBS][8];
  logic        model_map [TRIBS][8];
  int          expected_lop_events = 0;
  int          lop_event_count [2] = '{0, 0};
  int          v5_count = 0;
  int          errors = 0;
  int          multiframe = 0;
  logic        random_reads = 1'b0;
  logic        reads_paused = 1'b0;
  int          hold_trib = -1;

  // alignment field of the next item, and tributaries whose sts-1 loses alignment after their V1
  logic        next_v1_aligned = 1'b1;
  logic        broken [TRIBS];

  task automatic fail(input string message);
    if (errors < 30) begin
      $display("error in multiframe %0d: %s", multiframe, message);
    end
    errors++;
  endtask

  // the first error of a case is shown even past the limit, so that earlier errors cannot hide it
  int          case_errors = 0;

  task automatic case_fail(input string message);
    if (case_errors == 0 && errors >= 30) begin
      $display("error in multiframe %0d: %s", multiframe, message);
    end
    case_errors++;
    fail(message);
  endtask

  function automatic logic [1:0] size_bits(input int trib);
    return trib_size[trib] ? 2'b10 : 2'b11;
  endfunction

  function automatic logic [15:0] normal_word(input int trib, input int pointer);
    return {4'b0110, size_bits(trib), 10'(pointer)};
  endfunction

  function automatic logic [15:0] ndf_word(input int trib, input int pointer);
    return {4'b1001, size_bits(trib), 10'(pointer)};
  endfunction

  function automatic logic [15:0] increment_word(input int trib, input int pointer);
    return normal_word(trib, pointer) ^ 16'b0000_0010_1010_1010;
  endfunction

  function automatic logic [15:0] decrement_word(input int trib, input int pointer);
    return normal_word(trib, pointer) ^ 16'b0000_0001_0101_0101;
  endfunction

  function automatic logic [15:0] invalid_word(input int trib, input int pointer);
    return {4'b0110, ~size_bits(trib), 10'(pointer)};
  endfunction

  // one multiframe word and the state expected after its V2
  task automatic plan(input int trib, input logic [15:0] word, input logic [1:0] state, input int active,
                      input logic [1:0] just);
    if (state == STATE_LOP && expected_state[trib] != STATE_LOP) begin
      expected_lop_events++;
    end
    trib_word[trib] = word;
    expected_state[trib] = state;
    expected_active[trib] = 8'(active);
    expected_just[trib] = just;
  endtask

  function automatic int spe_count(input int trib);
    return trib_size[trib] ? SPE_BYTES_VT2 : SPE_BYTES_VT15;
  endfunction

  function automatic int pointer_top(input int trib);
    return trib_size[trib] ? 139 : 103;
  endfunction

  // reference store writes
  logic [1:0] model_state [TRIBS];
  logic [7:0] model_active [TRIBS];
  logic [1:0] model_just [TRIBS];

  task automatic model_write(input int trib, input logic [7:0] data, input logic v5);
    model_store[trib][model_write_pointer[trib]] = data;
    model_written[trib][model_write_pointer[trib]] = 1'b1;
    model_map[trib][model_write_pointer[trib]] = v5;
    model_write_pointer[trib]++;
    if (v5) begin
      v5_count++;
    end
  endtask

  task automatic model_byte(input int trib, input int phase, input int index, input logic [7:0] data);
    int offset;
    int top;
    top = pointer_top(trib);
    if (index == 0) begin
      if (phase == 1) begin
        model_state[trib] = expected_state[trib];
        model_active[trib] = expected_active[trib];
        model_just[trib] = expected_just[trib];
      end else if (phase == 2 && model_just[trib] == JUST_DEC) begin
        model_active[trib] = (model_active[trib] == 0) ? 8'(top) : model_active[trib] - 8'd1;
        model_write(trib, data, model_state[trib] == STATE_NORM && int'(model_active[trib]) == spe_count(trib) - 1);
      end else if (phase == 3) begin
        model_just[trib] = JUST_NONE;
      end
      return;
    end
    offset = ((phase + 3) % 4) * spe_count(trib) + index - 1;
    if (phase == 2 && index == 1 && model_just[trib] == JUST_INC) begin
      model_active[trib] = (int'(model_active[trib]) == top) ? 8'd0 : model_active[trib] + 8'd1;
      return;
    end
    model_write(trib, data, model_state[trib] == STATE_NORM && offset == int'(model_active[trib]));
  endtask

  // bus items
  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_reinit = 1'b0;
    drive_reads();
  endtask

  task automatic drive_reads();
    if (reads_paused) begin
      peer_rd_en = 1'b0;
    end else if (hold_trib >= 0) begin
      peer_rd_en = 1'b1;
      peer_rd_addr = 9'(trib_address[hold_trib]);
    end else if (random_reads) begin
      peer_rd_en = ($urandom % 2) == 0;
      peer_rd_addr = 9'(trib_address[$urandom % TRIBS]);
    end else begin
      peer_rd_en = 1'b0;
    end
  endtask

  task automatic send_item(input logic reinit, input logic [2:0] kind, input int address, input int phase,
                           input int index, input logic size, input logic [7:0] data);
    while (($urandom % 100) < 25) begin
      idle_cycle();
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_reinit = reinit;
    in_kind = kind;
    in_trib = 9'(address);
    in_phase = 2'(phase);
    in_index = 6'(index);
    in_size = size;
    in_present = 1'b1;
    in_data = data;
    in_v1_aligned = next_v1_aligned;
    drive_reads();
  endtask

  task automatic send_byte(input int trib, input int phase, input int index);
    logic [7:0] data;
    if (index == 0 && phase == 0) begin
      data = trib_word[trib][15:8];
    end else if (index == 0 && phase == 1) begin
      data = trib_word[trib][7:0];
    end else begin
      data = 8'($urandom);
    end
    next_v1_aligned = !broken[trib] || (index == 0 && phase == 0);
    send_item(1'b0, index == 0 ? KIND_VBYTE : KIND_SPE, trib_address[trib], phase, index, trib_size[trib], data);
    next_v1_aligned = 1'b1;
    model_byte(trib, phase, index, data);
  endtask

  // A tributary recurs at least 12 items later, so seven tributaries share twelve slots.
  task automatic send_multiframe();
    int position [TRIBS];
    int length;
    logic busy;
    multiframe++;
    for (int trib = 0; trib < TRIBS; trib++) begin
      position[trib] = 0;
    end
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int slot = 0; slot < 12; slot++) begin
        length = trib_size[slot % TRIBS] ? 36 : 27;
        if (slot < TRIBS && position[slot] < 4 * length) begin
          send_byte(slot, position[slot] / length, position[slot] % length);
          position[slot]++;
          busy = 1'b1;
        end else begin
          send_item(1'b0, KIND_TOH, $urandom % 512, 0, 0, 1'b0, 8'($urandom));
        end
      end
    end
  endtask

  // the copies only agree once no write is held
  task automatic drain();
    hold_trib = -1;
    reads_paused = 1'b1;
    repeat (12) begin
      idle_cycle();
    end
    reads_paused = 1'b0;
  endtask

  // compare memories with the reference and copy 1 with copy 0
  task automatic check_trib(input int trib, input string stage);
    context_word_t context_word;
    status_word_t status_word;
    logic [63:0] store_word;
    int address;
    address = trib_address[trib];
    context_word = context_of(0, address);
    status_word = status_of(0, address);
    store_word = store_of(0, address);
    if (context_word.state != model_state[trib]) begin
      fail($sformatf("%s: tributary %0d state %0d expected %0d", stage, address, context_word.state, model_state[trib]));
    end
    if (model_state[trib] == STATE_NORM && context_word.active_pointer != model_active[trib]) begin
      fail($sformatf("%s: tributary %0d pointer %0d expected %0d", stage, address, context_word.active_pointer,
        model_active[trib]));
    end
    if (context_word.write_pointer != model_write_pointer[trib] || status_word.write_pointer != model_write_pointer[trib]) begin
      fail($sformatf("%s: tributary %0d write pointer %0d/%0d expected %0d", stage, address,
        context_word.write_pointer, status_word.write_pointer, model_write_pointer[trib]));
    end
    if (status_word.lop != (model_state[trib] == STATE_LOP) || status_word.ais != (model_state[trib] == STATE_AIS)
        || status_word.size != trib_size[trib] || !status_word.present || status_word.spare) begin
      fail($sformatf("%s: tributary %0d status %h", stage, address, status_word));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (model_written[trib][lane]) begin
        if (store_word[8 * lane +: 8] != model_store[trib][lane]) begin
          fail($sformatf("%s: tributary %0d store %0d holds %h expected %h", stage, address, lane,
            store_word[8 * lane +: 8], model_store[trib][lane]));
        end
        if (status_word[3 + lane] != model_map[trib][lane]) begin
          fail($sformatf("%s: tributary %0d V5 map bit %0d is %0d", stage, address, lane, status_word[3 + lane]));
        end
      end
    end
    if (context_of(1, address) != context_word || status_of(1, address) != status_word || store_of(1, address) != store_word) begin
      fail($sformatf("%s: tributary %0d differs in the copy with generator reads", stage, address));
    end
  endtask

  task automatic check_all(input string stage);
    for (int trib = 0; trib < TRIBS; trib++) begin
      check_trib(trib, stage);
    end
  endtask

  task automatic steady_others(input int pointer_base);
    for (int trib = 0; trib < TRIBS; trib++) begin
      if (trib != A && trib != B) begin
        plan(trib, normal_word(trib, pointer_base + trib), multiframe >= 2 ? STATE_NORM : STATE_LOP,
          pointer_base + trib, JUST_NONE);
      end
    end
  endtask

  task automatic run(input logic [15:0] word_a, input logic [1:0] state_a, input int active_a, input logic [1:0] just_a,
                     input logic [15:0] word_b, input logic [1:0] state_b, input int active_b, input logic [1:0] just_b);
    plan(A, word_a, state_a, active_a, just_a);
    plan(B, word_b, state_b, active_b, just_b);
    steady_others(30);
    send_multiframe();
    drain();
    check_all($sformatf("multiframe %0d", multiframe));
  endtask

  // the four re-initialization items of a size change, in consecutive cycles with no byte before
  // or after them in the pipeline
  task automatic reinit_in_gap(input int group, input logic size);
    context_word_t context_word;
    status_word_t status_word;
    status_word_t expected_status;
    int address;

    repeat (12) begin
      idle_cycle();
    end
    for (int vt = 0; vt < 4; vt++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_reinit = 1'b1;
      in_kind = KIND_UNUSED;
      in_trib = {7'(group), 2'(vt)};
      in_phase = '0;
      in_index = '0;
      in_size = size;
      in_present = !(size && vt == 3);
      in_data = '0;
      drive_reads();
    end
    repeat (12) begin
      idle_cycle();
    end
    drain();

    for (int vt = 0; vt < 4; vt++) begin
      address = 4 * group + vt;
      expected_status = '0;
      expected_status.size = size;
      expected_status.present = !(size && vt == 3);
      expected_status.lop = 1'b1;
      for (int copy = 0; copy < 2; copy++) begin
        context_word = context_of(copy, address);
        status_word = status_of(copy, address);
        if (context_word != context_word_t'({3'd0, FLAG_ONES, JUST_NONE, 23'd0, STATE_LOP}) || status_word != expected_status) begin
          case_fail($sformatf("re-initialization in a gap: tributary %0d has context %h and status %h, expected LOP with status %h",
            address, context_word, status_word, expected_status));
          break;
        end
      end
    end
  endtask

  // two V5s close together must show in one status word
  int double_v5 [TRIBS];

  always @(posedge clk) begin
    status_word_t status_word;
    for (int trib = 0; trib < TRIBS; trib++) begin
      status_word = status_of(0, trib_address[trib]);
      if (rst_n && $countones(status_word.v5_map) >= 2) begin
        double_v5[trib]++;
      end
    end
  end

  // the macros give no defined read data when a write meets a read of the same word
  int reads_beside_writes = 0;

  always @(posedge clk) begin
    if (rst_n && peer_rd_en) begin
      if ((side[1].stat_wr_en && side[1].stat_wr_addr == peer_rd_addr)
          || (side[1].es_lo_wr_en && side[1].es_lo_wr_addr == peer_rd_addr)
          || (side[1].es_hi_wr_en && side[1].es_hi_wr_addr == peer_rd_addr)) begin
        fail($sformatf("a write meets the generator's read of word %0d", peer_rd_addr));
      end
      if (side[1].stat_wr_en || side[1].es_lo_wr_en || side[1].es_hi_wr_en) begin
        reads_beside_writes++;
      end
    end
  end

  // write unit cases met in the copy with generator reads
  int held_writes = 0;
  int merges = 0;
  int new_writes_held = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      lop_event_count[0] += int'(lop_events[0]);
      lop_event_count[1] += int'(lop_events[1]);
      if (side[1].dut.held_valid_q && side[1].dut.write_unit_q && side[1].dut.same_address) begin
        merges++;
      end
      if (side[1].dut.held_valid_q && !side[1].dut.held_meets_read) begin
        held_writes++;
      end
      if (side[1].dut.write_unit_q && side[1].dut.hold_next && side[1].dut.hold_addr == side[1].dut.write_trib_q
          && !(side[1].dut.held_valid_q && side[1].dut.same_address)) begin
        new_writes_held++;
      end
    end
  end

  initial begin
    context_word_t context_word;
    status_word_t status_word;
    logic [63:0] held_store;

    for (int trib = 0; trib < TRIBS; trib++) begin
      broken[trib] = 1'b0;
      double_v5[trib] = 0;
      expected_state[trib] = STATE_LOP;
      model_state[trib] = STATE_LOP;
      model_active[trib] = '0;
      model_just[trib] = JUST_NONE;
      model_write_pointer[trib] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        model_written[trib][lane] = 1'b0;
        model_map[trib][lane] = 1'b0;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // sweep
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      sweep_active = 1'b1;
      sweep_addr = 9'(address);
    end
    @(negedge clk);
    sweep_active = 1'b0;
    @(negedge clk);
    for (int address = 0; address < 512; address++) begin
      context_word = context_of(0, address);
      status_word = status_of(0, address);
      if (context_word != context_word_t'({3'd0, FLAG_ONES, JUST_NONE, 23'd0, STATE_LOP}) || status_word != status_word_t'({2'b00, address < 336, 13'h1000})) begin
        fail($sformatf("sweep left %0d with %h %h", address, context_word, status_word));
      end
    end

    // entry into NORM, AIS and back, with justifications and wraps
    random_reads = 1'b1;
    run(normal_word(A, 50), STATE_LOP, 0, JUST_NONE, normal_word(B, 100), STATE_LOP, 0, JUST_NONE);
    run(normal_word(A, 50), STATE_LOP, 0, JUST_NONE, normal_word(B, 100), STATE_LOP, 0, JUST_NONE);
    run(normal_word(A, 50), STATE_NORM, 50, JUST_NONE, normal_word(B, 100), STATE_NORM, 100, JUST_NONE);
    run(normal_word(A, 50), STATE_NORM, 50, JUST_NONE, decrement_word(B, 100), STATE_NORM, 100, JUST_DEC);

    // one whole multiframe of writes to A meets a read of its address and is merged into one unit
    hold_trib = A;
    plan(A, 16'hFFFF, STATE_NORM, 50, JUST_NONE);
    plan(B, normal_word(B, 99), STATE_NORM, 99, JUST_NONE);
    steady_others(30);
    send_multiframe();
    repeat (12) begin
      idle_cycle();
    end
    if (!side[1].dut.held_valid_q || side[1].dut.held_addr_q != 9'(trib_address[A]) || side[1].dut.held_lanes_q != 8'hFF) begin
      fail("no merged unit held for the read address");
    end
    if (store_of(1, trib_address[A]) == store_of(0, trib_address[A])) begin
      fail("store written while its address was read");
    end
    held_store = side[1].dut.held_store_q;
    drain();
    if (store_of(1, trib_address[A]) != held_store) begin
      fail("held store lanes not written after the read");
    end
    check_all("held unit");

    run(16'hFFFF, STATE_NORM, 50, JUST_NONE, increment_word(B, 99), STATE_NORM, 99, JUST_INC);
    run(16'hFFFF, STATE_AIS, 50, JUST_NONE, normal_word(B, 100), STATE_NORM, 100, JUST_NONE);
    run(16'hFFFF, STATE_AIS, 50, JUST_NONE, normal_word(B, 139), STATE_NORM, 100, JUST_NONE);
    run(ndf_word(A, 20), STATE_NORM, 20, JUST_NONE, normal_word(B, 139), STATE_NORM, 100, JUST_NONE);
    run(increment_word(A, 20), STATE_NORM, 20, JUST_INC, normal_word(B, 139), STATE_NORM, 139, JUST_NONE);
    run(normal_word(A, 21), STATE_NORM, 21, JUST_NONE, ndf_word(B, 0), STATE_NORM, 0, JUST_NONE);
    run(decrement_word(A, 21), STATE_NORM, 21, JUST_DEC, normal_word(B, 0), STATE_NORM, 0, JUST_NONE);
    run(normal_word(A, 20), STATE_NORM, 20, JUST_NONE, ndf_word(B, 139), STATE_NORM, 139, JUST_NONE);
    run(decrement_word(A, 20), STATE_NORM, 20, JUST_DEC, increment_word(B, 139), STATE_NORM, 139, JUST_INC);

    // an NDF and an increment whose sts-1 lost alignment between V1 and V2 count for nothing
    broken[A] = 1'b1;
    broken[B] = 1'b1;
    plan(A, ndf_word(A, 70), STATE_NORM, 19, JUST_NONE);
    plan(B, increment_word(B, 0), STATE_NORM, 0, JUST_NONE);
    steady_others(30);
    send_multiframe();
    drain();
    broken[A] = 1'b0;
    broken[B] = 1'b0;
    check_all("V2 after a break in alignment");

    // eight invalid pointers
    for (int count = 1; count <= 8; count++) begin
        run(invalid_word(A, 19), count == 8 ? STATE_LOP : STATE_NORM, 19, JUST_NONE, normal_word(B, 0), STATE_NORM, 0, JUST_NONE);
    end

    // pointer 103 then NDF to 0 keeps both V5s
    run(normal_word(A, 103), STATE_LOP, 0, JUST_NONE, normal_word(B, 0), STATE_NORM, 0, JUST_NONE);
    run(normal_word(A, 103), STATE_LOP, 0, JUST_NONE, ndf_word(B, 70), STATE_NORM, 70, JUST_NONE);
    run(normal_word(A, 103), STATE_NORM, 103, JUST_NONE, normal_word(B, 70), STATE_NORM, 70, JUST_NONE);
    run(ndf_word(A, 0), STATE_NORM, 0, JUST_NONE, ndf_word(B, 139), STATE_NORM, 139, JUST_NONE);
    run(normal_word(A, 0), STATE_NORM, 0, JUST_NONE, ndf_word(B, 0), STATE_NORM, 0, JUST_NONE);

    if (double_v5[A] == 0 || double_v5[B] == 0) begin
      fail("the V5 of the old pointer was lost at the NDF");
    end

    // three AIS, then eight invalid from AIS, then three new pointers from LOP and from AIS
    for (int count = 1; count <= 3; count++) begin
      run(16'hFFFF, count == 3 ? STATE_AIS : STATE_NORM, 0, JUST_NONE, 16'hFFFF, count == 3 ? STATE_AIS : STATE_NORM, 0, JUST_NONE);
    end
    for (int count = 1; count <= 8; count++) begin
      run(invalid_word(A, 5), count == 8 ? STATE_LOP : STATE_AIS, 0, JUST_NONE, 16'hFFFF, STATE_AIS, 0, JUST_NONE);
    end
    for (int count = 1; count <= 3; count++) begin
      run(normal_word(A, 60), count == 3 ? STATE_NORM : STATE_LOP, 60, JUST_NONE,
        normal_word(B, 61), count == 3 ? STATE_NORM : STATE_AIS, 61, JUST_NONE);
    end

    // group 2 becomes VT2 and returns to VT1.5, each change re-initialized in a gap of traffic
    case_errors = 0;
    reinit_in_gap(2, 1'b1);
    reinit_in_gap(2, 1'b0);
    for (int trib = 0; trib < 4; trib++) begin
      expected_state[trib] = STATE_LOP;
      model_state[trib] = STATE_LOP;
      model_just[trib] = JUST_NONE;
      model_write_pointer[trib] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        model_written[trib][lane] = 1'b0;
        model_map[trib][lane] = 1'b0;
      end
    end
    check_all("re-initialization in a gap");
    $display("re-initialization in a gap: %0d errors", case_errors);

    // re-initialization followed closely by a byte of the same tributary
    for (int trib = 0; trib < TRIBS; trib++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_reinit = 1'b1;
      in_trib = 9'(trib_address[trib]);
      in_size = trib_size[trib];
      in_present = 1'b1;
      repeat (trib % 6) begin
        idle_cycle();
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_reinit = 1'b0;
      in_kind = KIND_SPE;
      in_phase = 2'd1;
      in_index = 6'd1;
      in_data = 8'(8'hA0 + trib);
      model_state[trib] = STATE_LOP;
      model_write_pointer[trib] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        model_written[trib][lane] = 1'b0;
      end
      model_write(trib, in_data, 1'b0);
    end
    drain();
    check_all("re-initialization");
    for (int trib = 0; trib < TRIBS; trib++) begin
      context_word = context_of(0, trib_address[trib]);
      if (context_word != context_word_t'({3'd1, FLAG_ONES, JUST_NONE, 23'd0, STATE_LOP})) begin
        fail($sformatf("tributary %0d context %h after re-initialization", trib_address[trib], context_word));
      end
    end

    if (lop_event_count[0] != expected_lop_events || lop_event_count[1] != expected_lop_events) begin
      fail($sformatf("%0d/%0d LOP events expected %0d", lop_event_count[0], lop_event_count[1], expected_lop_events));
    end
    $display("%0d multiframes, %0d V5 bytes, %0d LOP events", multiframe, v5_count, lop_event_count[0]);
    $display("write unit: %0d new writes held, %0d merges, %0d held units written", new_writes_held, merges, held_writes);
    $display("generator reads beside a write of another word: %0d", reads_beside_writes);
    if (new_writes_held == 0 || merges == 0 || held_writes == 0 || reads_beside_writes == 0) begin
      fail("a write unit case was never met");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
