`timescale 1ns/1ps

module vtx_ptr_gen_tb;

  import vtx_pkg::*;

  localparam int VtGroups = 80;
  localparam int Cycles = 460000;
  localparam int SoloStart = 310000;
  localparam int RoundTrips = 6;
  localparam int PopInterval = 4;

  // slots and tributaries used by the test
  localparam int SlotMain = 2 * 4 + 1;
  localparam int SlotVt2 = 15 * 4 + 2;
  localparam int SlotAis = 3 * 4 + 0;
  localparam int SlotSourceAis = 4 * 4 + 3;
  localparam int GroupResized = 5;
  localparam int SlotResizedFirst = GroupResized * 4 + 0;
  localparam int SlotResizedLast = GroupResized * 4 + 3;
  localparam int TribFirst = 10 * 4 + 0;
  localparam int TribSecond = 12 * 4 + 1;
  localparam int TribVt2 = 30 * 4 + 2;
  localparam int TribInAis = 11 * 4 + 0;
  localparam int GapSlotFirst = 25 * 4 + 0;
  localparam int GapSlotSecond = 50 * 4 + 1;
  localparam int GapTribFirst = 32 * 4 + 2;
  localparam int GapTribSecond = 32 * 4 + 3;
  localparam int GapTribThird = 65 * 4 + 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic sweep_active = 1'b0;
  logic [8:0] sweep_addr = '0;
  logic [83:0] size_add = '0;

  // size write strobe, as the register file gives it: high in the first cycle of a new size
  logic [83:0] size_add_last = '0;
  logic        size_written;

  always @(posedge clk) begin
    size_add_last <= size_add;
  end

  assign size_written = size_add != size_add_last;
  logic start_valid = 1'b0;
  logic [3:0] start_sts = '0;
  logic [3:0] start_row = '0;
  logic [6:0] start_col = '0;
  logic [1:0] start_phase = '0;
  logic [11:0] sts_active = '0;
  logic [11:0] queue_room;
  logic [11:0] queue_epoch = '0;

  // a start flushes its sts-1, and a loss of alignment flushes it alone
  logic drop_valid = 1'b0;
  logic [3:0] drop_sts = '0;
  logic flush_valid;
  logic [3:0] flush_sts;
  logic [11:0] a_sts_aligned = '1;
  logic [11:0] b_sts_aligned = '1;

  assign flush_valid = start_valid || drop_valid;
  assign flush_sts = start_valid ? start_sts : drop_sts;
  int dropped = 0;
  int start_collisions = 0;

  always @(posedge clk) begin
    if (start_valid && (dut.grant & dut.starting) != '0) begin
      start_collisions++;
    end
  end
  logic issue_valid;
  logic [3:0] issue_sts;
  logic push_valid;
  logic [3:0] push_sts;
  logic push_epoch;
  logic [7:0] push_data;
  logic cfg_rd_en;
  logic [8:0] cfg_rd_addr;
  logic [31:0] cfg_rd_data;
  logic state_rd_en;
  logic [8:0] state_rd_addr;
  logic [31:0] state_rd_data;
  logic state_wr_en;
  logic [8:0] state_wr_addr;
  logic [31:0] state_wr_data;
  logic a_rd_en;
  logic [8:0] a_rd_addr;
  logic [15:0] a_stat_rd_data;
  logic [31:0] a_es_lo_rd_data;
  logic [31:0] a_es_hi_rd_data;
  logic b_rd_en;
  logic [8:0] b_rd_addr;
  logic [15:0] b_stat_rd_data;
  logic [31:0] b_es_lo_rd_data;
  logic [31:0] b_es_hi_rd_data;
  logic mem_rd_req = 1'b0;
  logic [1:0] mem_rd_sel = '0;
  logic [8:0] mem_rd_addr = '0;
  logic mem_rd_done;
  logic [31:0] mem_rd_data;

  vtx_ptr_gen #(.VT_GROUPS(VtGroups)) dut (.*);

  // memories, written by the bench in the role of the register port and the interpreters
  logic cfg_wr_en = 1'b0;
  logic [8:0] cfg_wr_addr = '0;
  logic [31:0] cfg_wr_data = '0;
  logic [1:0] port_wr_en = '0;
  logic [8:0] port_wr_addr [2];
  logic [15:0] port_stat_data [2];
  logic [63:0] port_store_data [2];
  logic [63:0] port_store_mask [2];

  vtx_sram_512x32 u_cfg (.clk, .wr_en(cfg_wr_en), .wr_addr(cfg_wr_addr), .wr_data(cfg_wr_data), .wr_mask('1),
    .rd_en(cfg_rd_en), .rd_addr(cfg_rd_addr), .rd_data(cfg_rd_data));
  vtx_sram_512x32 u_state (.clk, .wr_en(state_wr_en), .wr_addr(state_wr_addr), .wr_data(state_wr_data), .wr_mask('1),
    .rd_en(state_rd_en), .rd_addr(state_rd_addr), .rd_data(state_rd_data));
  vtx_sram_512x16 u_stat_a (.clk, .wr_en(port_wr_en[0]), .wr_addr(port_wr_addr[0]), .wr_data(port_stat_data[0]), .wr_mask('1),
    .rd_en(a_rd_en), .rd_addr(a_rd_addr), .rd_data(a_stat_rd_data));
  vtx_sram_512x32 u_es_lo_a (.clk, .wr_en(port_wr_en[0]), .wr_addr(port_wr_addr[0]), .wr_data(port_store_data[0][31:0]),
    .wr_mask(port_store_mask[0][31:0]), .rd_en(a_rd_en), .rd_addr(a_rd_addr), .rd_data(a_es_lo_rd_data));
  vtx_sram_512x32 u_es_hi_a (.clk, .wr_en(port_wr_en[0]), .wr_addr(port_wr_addr[0]), .wr_data(port_store_data[0][63:32]),
    .wr_mask(port_store_mask[0][63:32]), .rd_en(a_rd_en), .rd_addr(a_rd_addr), .rd_data(a_es_hi_rd_data));
  vtx_sram_512x16 u_stat_b (.clk, .wr_en(port_wr_en[1]), .wr_addr(port_wr_addr[1]), .wr_data(port_stat_data[1]), .wr_mask('1),
    .rd_en(b_rd_en), .rd_addr(b_rd_addr), .rd_data(b_stat_rd_data));
  vtx_sram_512x32 u_es_lo_b (.clk, .wr_en(port_wr_en[1]), .wr_addr(port_wr_addr[1]), .wr_data(port_store_data[1][31:0]),
    .wr_mask(port_store_mask[1][31:0]), .rd_en(b_rd_en), .rd_addr(b_rd_addr), .rd_data(b_es_lo_rd_data));
  vtx_sram_512x32 u_es_hi_b (.clk, .wr_en(port_wr_en[1]), .wr_addr(port_wr_addr[1]), .wr_data(port_store_data[1][63:32]),
    .wr_mask(port_store_mask[1][63:32]), .rd_en(b_rd_en), .rd_addr(b_rd_addr), .rd_data(b_es_hi_rd_data));

  always #4.1665 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endtask

  // the first error of a case is shown even past the limit, so that earlier errors cannot hide it
  int case_errors = 0;

  task automatic case_fail(input string text);
    if (case_errors == 0 && errors >= 29) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
    case_errors++;
    fail(text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sources: one byte value per store write, 0 on the V5 byte
  typedef struct {
    int port;
    int trib;
    bit size;
    bit ais;
    int value;
    logic [2:0] write_pointer;
    logic [7:0] v5_map;
  } source_t;

  source_t sources [4];

  typedef struct {
    int port;
    int trib;
    logic [15:0] status;
    logic [63:0] store;
    logic [63:0] mask;
  } write_t;

  write_t pending [2][$];
  logic [15:0] status_now [2][512];
  logic [15:0] status_before [2][512];

  function automatic logic [15:0] status_word(input source_t source);
    return {1'b0, source.size, 1'b1, 1'b0, source.ais, source.v5_map, source.write_pointer};
  endfunction

  task automatic source_write(input int index);
    write_t entry;
    int address;
    int period;
    address = sources[index].write_pointer;
    period = sources[index].size ? 140 : 104;
    entry.port = sources[index].port;
    entry.trib = sources[index].trib;
    entry.store = 64'(sources[index].value) << (8 * address);
    entry.mask = 64'hFF << (8 * address);
    sources[index].v5_map[address] = sources[index].value == 0;
    sources[index].write_pointer = sources[index].write_pointer + 3'd1;
    sources[index].value = (sources[index].value + 1) % period;
    entry.status = status_word(sources[index]);
    pending[entry.port].push_back(entry);
  endtask

  // interpreter write ports: never the address that the generator reads at this edge
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic read_en;
      logic [8:0] read_addr;
      read_en = port == 0 ? a_rd_en : b_rd_en;
      read_addr = port == 0 ? a_rd_addr : b_rd_addr;
      port_wr_en[port] = 1'b0;
      if (pending[port].size() != 0) begin
        if (!(read_en && read_addr == 9'(pending[port][0].trib))) begin
          write_t entry;
          entry = pending[port].pop_front();
          port_wr_en[port] = 1'b1;
          port_wr_addr[port] = 9'(entry.trib);
          port_stat_data[port] = entry.status;
          port_store_data[port] = entry.store;
          port_store_mask[port] = entry.mask;
          status_before[port][entry.trib] = status_now[port][entry.trib];
          status_now[port][entry.trib] = entry.status;
        end
      end
    end
  end

  // connections
  logic [31:0] connection [512];

  task automatic connect(input int slot, input logic [31:0] word);
    @(negedge clk);
    cfg_wr_en = 1'b1;
    cfg_wr_addr = 9'(slot);
    cfg_wr_data = word;
    @(negedge clk);
    cfg_wr_en = 1'b0;
    connection[slot] = word;
  endtask

  function automatic logic [31:0] entry_word(input bit valid, input int port, input int trib, input bit fill_ais);
    return {20'd0, fill_ais, 9'(trib), 1'(port), valid};
  endfunction

  // queue stand-in: reservations, and a pop of every active sts-1 at a steady rate
  int reserved [12];
  bit solo = 1'b0;
  logic [11:0] room_q = '0;

  always @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      if (issue_valid && issue_sts == 4'(s)) begin
        reserved[s]++;
      end
      if (flush_valid && flush_sts == 4'(s)) begin
        reserved[s] = 0;
        queue_epoch[s] <= ~queue_epoch[s];
      end
      if (sts_active[s] && (solo || (cycle % PopInterval) == (s % PopInterval)) && reserved[s] > 0) begin
        reserved[s]--;
      end
      room_q[s] <= reserved[s] < 8;
    end
  end

  assign queue_room = room_q;

  // output positions: the bench follows each sts-1 from its start position
  int out_row [12];
  int out_col [12];
  int out_phase [12];

  typedef struct {
    int kind;
    int slot;
    int index;
    int phase;
    int offset;
    int row;
    bit size;
  } position_t;

  localparam int KindPoh = 0;
  localparam int KindStuff = 1;
  localparam int KindTrib = 2;

  function automatic position_t decode(input int sts, input int row, input int col, input int phase, input logic [83:0] sizes);
    position_t p;
    int k;
    int group_index;
    int group_column;
    int group;
    int vt;
    int vt_column;
    int columns;
    int per_frame;
    p.row = row;
    p.phase = phase;
    p.slot = 0;
    p.index = 0;
    p.offset = 0;
    p.size = 1'b0;
    if (col == 0) begin
      p.kind = KindPoh;
    end else if (col == 29 || col == 58) begin
      p.kind = KindStuff;
    end else begin
      p.kind = KindTrib;
      k = col - 1 - (col > 29 ? 1 : 0) - (col > 58 ? 1 : 0);
      group_index = k % 7;
      group_column = k / 7;
      group = 7 * sts + group_index;
      p.size = sizes[group];
      if (p.size) begin
        vt = group_column % 3;
        vt_column = group_column / 3;
        columns = 4;
        per_frame = 35;
      end else begin
        vt = group_column % 4;
        vt_column = group_column / 4;
        columns = 3;
        per_frame = 26;
      end
      p.slot = group * 4 + vt;
      p.index = row * columns + vt_column;
      p.offset = ((phase + 3) % 4) * per_frame + p.index - 1;
    end
    return p;
  endfunction

  // receiver model per slot
  int mode [512];
  bit seen_v1 [512];
  logic [7:0] v1_byte [512];
  int pointer [512];
  int pending_just [512];
  int previous [512];
  bit have_previous [512];
  int ndf_count [512];
  int inc_count [512];
  int dec_count [512];
  int v5_good [512];
  int v5_bad [512];
  int breaks [512];
  int ais_bytes [512];
  int data_bytes [512];
  int first_ndf_cycle [512];
  int moved_v5 [512];
  bit moved_v5_armed [512];
  int resize_watch [512];
  int resize_restarts [512];
  int checked_bytes = 0;

  task automatic receive(input position_t p, input logic [7:0] data);
    int slot;
    int period;
    int per_frame;
    bit unequipped;
    bit fill_ais;
    logic [15:0] word;
    logic [9:0] value;
    slot = p.slot;
    per_frame = p.size ? 35 : 26;
    period = 4 * per_frame;
    unequipped = (slot / 4) >= VtGroups || (!connection[slot][0] && !connection[slot][11]);
    fill_ais = (slot / 4) < VtGroups && !connection[slot][0] && connection[slot][11];
    checked_bytes++;

    if (unequipped) begin
      if (p.index == 0 && p.phase == 0) begin
        if (data !== {4'b0110, p.size ? 2'b10 : 2'b11, 2'b00}) begin
          fail($sformatf("unequipped slot %0d V1 %h", slot, data));
        end
      end else if (data !== 8'h00) begin
        fail($sformatf("unequipped slot %0d byte %0d phase %0d is %h", slot, p.index, p.phase, data));
      end
      return;
    end
    if (fill_ais) begin
      if (data !== 8'hFF) begin
        fail($sformatf("ais slot %0d byte %h", slot, data));
      end
      return;
    end

    // after its group's size has changed, a slot sends AIS until a V1 with the new data flag
    if (resize_watch[slot] == 1) begin
      if (p.index == 0 && p.phase == 0 && data[7:4] == 4'b1001) begin
        resize_watch[slot] = 2;
      end else if (p.index == 0 && p.phase == 0 && data !== 8'hFF) begin
        fail($sformatf("slot %0d: V1 %h after the size change, before the restart", slot, data));
      end else if (p.index != 0 && data !== 8'hFF) begin
        fail($sformatf("slot %0d: byte %h after the size change, before the restart", slot, data));
      end
    end else if (resize_watch[slot] == 2 && p.index == 0 && p.phase == 1) begin
      resize_watch[slot] = 0;
      resize_restarts[slot]++;
    end

    // connected slot
    if (p.index == 0) begin
      case (p.phase)
        0: begin
          v1_byte[slot] = data;
          seen_v1[slot] = 1'b1;
          moved_v5_armed[slot] = moved_v5[slot] >= 0;
        end
        1: begin
          if (seen_v1[slot]) begin
            word = {v1_byte[slot], data};
            value = word[9:0];
            if (word == 16'hFFFF) begin
              mode[slot] = 0;
              have_previous[slot] = 1'b0;
            end else if (word[11:10] != (p.size ? 2'b10 : 2'b11)) begin
              fail($sformatf("slot %0d size bits in %h", slot, word));
            end else if (moved_v5_armed[slot] && (word[15:12] != 4'b1001 || int'(value) != moved_v5[slot])) begin
              fail($sformatf("slot %0d: V5 moved to offset %0d, then pointer word %h", slot, moved_v5[slot], word));
            end else if (word[15:12] == 4'b1001) begin
              if (slot == SlotMain) begin
                $display("cycle %0d: main slot NDF to %0d", cycle, value);
              end
              ndf_count[slot]++;
              moved_v5[slot] = -1;
              if (first_ndf_cycle[slot] == 0) begin
                first_ndf_cycle[slot] = cycle;
              end
              pointer[slot] = int'(value);
              mode[slot] = 1;
              have_previous[slot] = 1'b0;
              if (int'(value) >= period) begin
                fail($sformatf("slot %0d pointer %0d out of range", slot, value));
              end
            end else if (word[15:12] == 4'b0110 && mode[slot] == 1) begin
              if (int'(value) == pointer[slot]) begin
                pending_just[slot] = 0;
              end else if ((value ^ 10'h2AA) == 10'(pointer[slot])) begin
                pending_just[slot] = 1;
                inc_count[slot]++;
              end else if ((value ^ 10'h155) == 10'(pointer[slot])) begin
                pending_just[slot] = 2;
                dec_count[slot]++;
              end else begin
                fail($sformatf("slot %0d pointer word %h against pointer %0d", slot, word, pointer[slot]));
              end
            end else begin
              fail($sformatf("slot %0d pointer word %h in mode %0d", slot, word, mode[slot]));
            end
          end
        end
        2: begin
          if (mode[slot] == 1 && data === 8'hFF) begin
            ais_bytes[slot]++;
            have_previous[slot] = 1'b0;
          end else if (mode[slot] == 1 && pending_just[slot] == 2) begin
            pointer[slot] = (pointer[slot] + period - 1) % period;
            pending_just[slot] = 0;
            if (have_previous[slot] && int'(data) != (previous[slot] + 1) % period) begin
              breaks[slot]++;
            end
            previous[slot] = int'(data);
            have_previous[slot] = 1'b1;
          end else if (mode[slot] == 1 && data !== 8'h00) begin
            fail($sformatf("slot %0d V3 %h", slot, data));
          end else if (mode[slot] == 0 && seen_v1[slot] && data !== 8'hFF) begin
            fail($sformatf("slot %0d V3 %h during ais", slot, data));
          end
        end
        default: begin
          pending_just[slot] = 0;
          if (mode[slot] == 1 && data !== 8'h00 && data !== 8'hFF) begin
            fail($sformatf("slot %0d V4 %h", slot, data));
          end
        end
      endcase
      return;
    end

    if (!seen_v1[slot]) begin
      return;
    end
    // bytes between a V1 that announces a pointer and its V2 belong to no container yet
    if (mode[slot] == 0 && v1_byte[slot] !== 8'hFF) begin
      return;
    end
    if (mode[slot] == 0) begin
      ais_bytes[slot]++;
      if (data !== 8'hFF) begin
        fail($sformatf("slot %0d byte %h before the pointer", slot, data));
      end
      return;
    end
    if (data === 8'hFF) begin
      ais_bytes[slot]++;
      have_previous[slot] = 1'b0;
      return;
    end
    if (pending_just[slot] == 1 && p.offset == per_frame) begin
      pointer[slot] = (pointer[slot] + 1) % period;
      pending_just[slot] = 0;
      if (data !== 8'h00) begin
        fail($sformatf("slot %0d positive stuff byte %h", slot, data));
      end
      return;
    end
    data_bytes[slot]++;
    if (have_previous[slot] && int'(data) != (previous[slot] + 1) % period) begin
      breaks[slot]++;
    end
    previous[slot] = int'(data);
    have_previous[slot] = 1'b1;
    if (data == 8'h00) begin
      if (p.offset == pointer[slot]) begin
        v5_good[slot]++;
      end else begin
        v5_bad[slot]++;
        moved_v5[slot] = p.offset;
        if (slot == SlotMain) begin
          $display("cycle %0d: main slot V5 at offset %0d, pointer %0d", cycle, p.offset, pointer[slot]);
        end
      end
    end
  endtask

  // source pacing: one source byte for every spe position of the slot that is served
  int pace_skip [4];
  int pace_extra [4];
  event main_paced;

  task automatic pace(input int index);
    if (pace_skip[index] > 0) begin
      pace_skip[index]--;
    end else begin
      source_write(index);
    end
    while (pace_extra[index] > 0) begin
      pace_extra[index]--;
      source_write(index);
    end
  endtask

  // the V1 row of every group, in which an empty slot shows its size: VT1.5 sends V1 in all four
  // group columns and VT2 in the first three, with a data byte in the fourth
  bit v1_row_watch = 1'b0;
  int v1_row_bytes [84];
  int v1_row_wrong [84];
  logic [7:0] v1_row_seen [84];

  task automatic observe_v1_row(input int sts, input int row, input int col, input int phase, input logic [7:0] data);
    int group;
    int column;
    logic [7:0] expected;
    if (!v1_row_watch || phase != 0 || row != 0 || col < 1 || col > 28) begin
      return;
    end
    group = 7 * sts + (col - 1) % 7;
    column = (col - 1) / 7;
    if (size_add[group]) begin
      expected = column < 3 ? 8'h68 : 8'h00;
    end else begin
      expected = 8'h6C;
    end
    v1_row_bytes[group]++;
    if (data !== expected) begin
      v1_row_wrong[group]++;
      v1_row_seen[group] = data;
    end
  endtask

  // bytes of the main slot while it must send ais
  bit ais_watch = 1'b0;
  int watched_bytes = 0;
  int watched_data = 0;

  // group sizes that each position was decoded with, from issue to push
  logic [83:0] issued_sizes [$];
  logic [83:0] pushed_sizes;

  always @(posedge clk) begin
    if (rst_n && issue_valid) begin
      issued_sizes.push_back(dut.size_used_q);
    end
  end

  // pushed bytes
  always @(posedge clk) begin
    if (rst_n && push_valid) begin
      pushed_sizes = issued_sizes.pop_front();
    end
    if (rst_n && push_valid && push_epoch !== queue_epoch[push_sts]) begin
      dropped++;
    end else if (rst_n && push_valid) begin
      int s;
      position_t p;
      s = int'(push_sts);
      p = decode(s, out_row[s], out_col[s], out_phase[s], pushed_sizes);
      observe_v1_row(s, out_row[s], out_col[s], out_phase[s], push_data);
      if (p.kind == KindPoh) begin
        if (p.row == 2 && push_data !== 8'h02) begin
          fail($sformatf("C2 %h", push_data));
        end else if (p.row == 5 && push_data !== {6'b111111, 2'(p.phase + 1)}) begin
          fail($sformatf("H4 %h in phase %0d", push_data, p.phase));
        end else if (p.row != 2 && p.row != 5 && push_data !== 8'h00) begin
          fail($sformatf("path overhead row %0d byte %h", p.row, push_data));
        end
      end else if (p.kind == KindStuff) begin
        if (push_data !== 8'h00) begin
          fail("fixed stuff");
        end
      end else begin
        receive(p, push_data);
        if (ais_watch && p.slot == SlotMain) begin
          watched_bytes++;
          if (push_data !== 8'hFF) begin
            watched_data++;
          end
        end
        if (p.index != 0 && p.slot == SlotMain) begin
          pace(0);
          pace(1);
          -> main_paced;
        end
        if (p.index != 0 && p.slot == SlotVt2) begin
          pace(2);
        end
      end
      out_col[s]++;
      if (out_col[s] == 87) begin
        out_col[s] = 0;
        out_row[s]++;
        if (out_row[s] == 9) begin
          out_row[s] = 0;
          out_phase[s] = (out_phase[s] + 1) % 4;
        end
      end
    end
    if (start_valid) begin
      out_row[start_sts] = int'(start_row);
      out_col[start_sts] = int'(start_col);
      out_phase[start_sts] = int'(start_phase);
    end
  end

  // a slot's state is written back before the slot is read again. After a restart the
  // positions of that sts-1 still in flight write back in the next cycle or not at all.
  int outstanding [512];
  int last_read [512];
  int void_until [512];
  int shortest_recurrence = 1000000;
  int longest_turnaround = 0;

  always @(posedge clk) begin
    if (rst_n && !sweep_active) begin
      if (state_wr_en && outstanding[state_wr_addr] == 1) begin
        outstanding[state_wr_addr] = 0;
        if (cycle - last_read[state_wr_addr] > longest_turnaround) begin
          longest_turnaround = cycle - last_read[state_wr_addr];
        end
      end else if (state_wr_en && outstanding[state_wr_addr] == 2) begin
        outstanding[state_wr_addr] = 0;
        if (cycle > void_until[state_wr_addr]) begin
          fail($sformatf("slot %0d written back for a position dropped by the restart", state_wr_addr));
        end
      end
      if (state_rd_en) begin
        if (outstanding[state_rd_addr] == 1) begin
          fail($sformatf("state of slot %0d read again before its write-back", state_rd_addr));
        end
        if (last_read[state_rd_addr] != 0 && cycle - last_read[state_rd_addr] < shortest_recurrence) begin
          shortest_recurrence = cycle - last_read[state_rd_addr];
        end
        outstanding[state_rd_addr] = 1;
        last_read[state_rd_addr] = cycle;

        // a position issued before a restart can still read after it, and never writes back
        if (dut.epoch_s2 !== queue_epoch[state_rd_addr / 28]) begin
          outstanding[state_rd_addr] = 2;
          void_until[state_rd_addr] = cycle;
        end
      end
      if (flush_valid) begin
        for (int slot = 0; slot < 512; slot++) begin
          if (outstanding[slot] == 1 && slot / 28 == int'(flush_sts)) begin
            outstanding[slot] = 2;
            void_until[slot] = cycle + 1;
          end
        end
      end
    end
  end

  // unequipped groups are never read
  always @(posedge clk) begin
    if (rst_n && cfg_rd_en && int'(cfg_rd_addr[8:2]) >= VtGroups && !dut.token_s2) begin
      fail("connection read of an unequipped group");
    end
  end

  // register reads
  int reads_done = 0;
  int done_count = 0;

  always @(posedge clk) begin
    if (rst_n && mem_rd_done) begin
      done_count++;
    end
  end

  task automatic register_read(input int select, input int address, input logic [31:0] expected, input logic [31:0] expected_other);
    int waited;
    int done_before;
    @(negedge clk);
    mem_rd_req = 1'b1;
    mem_rd_sel = 2'(select);
    mem_rd_addr = 9'(address);
    done_before = done_count;
    @(negedge clk);
    if (issue_valid !== 1'b0) begin
      fail("a position was issued in the cycle after the read request");
    end
    waited = 0;
    while (mem_rd_done !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (mem_rd_done !== 1'b1) begin
      fail("register read not answered");
    end else if (mem_rd_data !== expected && mem_rd_data !== expected_other) begin
      fail($sformatf("register read %0d/%0d returned %h, expected %h", select, address, mem_rd_data, expected));
    end
    repeat (3) @(negedge clk);
    mem_rd_req = 1'b0;
    repeat (20) @(negedge clk);
    if (done_count != done_before + 1) begin
      fail($sformatf("%0d completions for one register read", done_count - done_before));
    end
    reads_done++;
  endtask

  // register read in a gap of traffic, checked against the word written
  task automatic gap_read(input int select, input int address, input logic [31:0] expected);
    int waited;
    int done_before;
    string memory;
    memory = select == 0 ? "connection" : select == 1 ? "port A status" : "port B status";

    waited = 0;
    while (waited < 16) begin
      @(negedge clk);
      waited = (issue_valid || push_valid) ? 0 : waited + 1;
    end
    mem_rd_req = 1'b1;
    mem_rd_sel = 2'(select);
    mem_rd_addr = 9'(address);
    done_before = done_count;
    waited = 0;
    while (mem_rd_done !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (mem_rd_done !== 1'b1) begin
      case_fail($sformatf("read in a gap: %s word %0d not answered", memory, address));
    end else if (mem_rd_data !== expected) begin
      case_fail($sformatf("read in a gap: %s word %0d returned %h, expected %h", memory, address, mem_rd_data, expected));
    end
    repeat (3) @(negedge clk);
    mem_rd_req = 1'b0;
    repeat (20) @(negedge clk);
    if (done_count != done_before + 1) begin
      case_fail($sformatf("read in a gap: %0d completions for one read", done_count - done_before));
    end
  endtask

  // a few positions of one sts-1, so that the data stages hold another slot's words
  task automatic burst(input int s);
    start(s, 3, 10, 1);
    repeat (60) @(negedge clk);
    sts_active[s] = 1'b0;
  endtask

  task automatic status_write(input int port, input int trib, input logic [15:0] word);
    write_t entry;
    entry.port = port;
    entry.trib = trib;
    entry.status = word;
    entry.store = '0;
    entry.mask = '0;
    pending[port].push_back(entry);
  endtask

  // slot clears seen at the state write port while no position is in flight
  bit clear_watch = 1'b0;
  int slot_clears [512];

  always @(posedge clk) begin
    if (rst_n && clear_watch && state_wr_en) begin
      if (state_wr_data === 32'd0) begin
        slot_clears[state_wr_addr]++;
      end else begin
        case_fail($sformatf("state word %h written to slot %0d with no position in flight", state_wr_data, state_wr_addr));
      end
    end
  end

  // one write of size_add that flips the groups in changed, with no traffic, then every group's
  // V1 row with all twelve sts-1s started at it
  task automatic size_write_case(input string name, input logic [83:0] changed, input logic [83:0] checked_first);
    bit cleared_once;
    case_errors = 0;
    for (int slot = 0; slot < 512; slot++) begin
      slot_clears[slot] = 0;
    end
    for (int group = 0; group < 84; group++) begin
      v1_row_bytes[group] = 0;
      v1_row_wrong[group] = 0;
    end
    clear_watch = 1'b1;
    size_add = size_add ^ changed;
    repeat (300) @(negedge clk);
    clear_watch = 1'b0;

    v1_row_watch = 1'b1;
    for (int s = 0; s < 12; s++) begin
      start(s, 0, 1, 0);
    end
    repeat (800) @(negedge clk);
    sts_active = '0;
    repeat (40) @(negedge clk);
    v1_row_watch = 1'b0;

    // the groups that the case is about come first, so that its first error names its fault
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < 84; group++) begin
        if (checked_first[group] != (pass == 0)) begin
          continue;
        end
        if (v1_row_bytes[group] != 4) begin
          case_fail($sformatf("%s: %0d bytes of the V1 row of group %0d came out", name, v1_row_bytes[group], group));
        end else if (v1_row_wrong[group] != 0) begin
          case_fail($sformatf("%s: V1 row of group %0d carries %h, which is not size %0d", name, group,
            v1_row_seen[group], size_add[group]));
        end
        cleared_once = 1'b1;
        for (int vt = 0; vt < 4; vt++) begin
          if (slot_clears[4 * group + vt] != ((changed[group] && group < VtGroups) ? 1 : 0)) begin
            cleared_once = 1'b0;
          end
        end
        if (!cleared_once) begin
          case_fail($sformatf("%s: slots of group %0d cleared %0d, %0d, %0d and %0d times", name, group,
            slot_clears[4 * group], slot_clears[4 * group + 1], slot_clears[4 * group + 2], slot_clears[4 * group + 3]));
        end
      end
    end
    $display("%s: %0d errors", name, case_errors);
  endtask

  // a size change of the add side switches the group's decode only after its slot states are cleared
  int size_switches = 0;
  logic resized_size_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dut.size_used_q[GroupResized] !== resized_size_q) begin
      resized_size_q <= dut.size_used_q[GroupResized];
      size_switches++;
      if (!dut.size_used_q[GroupResized]) begin
        resize_watch[SlotResizedFirst] = 1;
        resize_watch[SlotResizedLast] = 1;
      end
    end
  end

  task automatic wait_size_switch();
    int waited;
    waited = 0;
    while (dut.size_used_q[GroupResized] !== size_add[GroupResized] && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 300) begin
      fail("size change not applied within 300 cycles");
    end
    repeat (2) @(negedge clk);
  endtask

  // the main slot goes through ais to a new data flag, then stays on its pointer
  task automatic expect_restart(input string name, input int ais_before, input int ndf_before);
    int waited;
    int ndf_after;
    int breaks_after;
    int v5_bad_after;
    waited = 0;
    while (ndf_count[SlotMain] == ndf_before && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (ais_bytes[SlotMain] == ais_before) begin
      case_fail($sformatf("%s: main slot sent no ais, so it did not restart", name));
    end else if (ndf_count[SlotMain] == ndf_before) begin
      case_fail($sformatf("%s: main slot sent ais but no new data flag", name));
    end
    ndf_after = ndf_count[SlotMain];
    breaks_after = breaks[SlotMain];
    v5_bad_after = v5_bad[SlotMain];
    repeat (30000) @(negedge clk);
    if (ndf_count[SlotMain] != ndf_after || breaks[SlotMain] != breaks_after || v5_bad[SlotMain] != v5_bad_after) begin
      case_fail($sformatf("%s: after the restart %0d more NDFs, %0d breaks, %0d V5s away from the pointer", name,
        ndf_count[SlotMain] - ndf_after, breaks[SlotMain] - breaks_after, v5_bad[SlotMain] - v5_bad_after));
    end
  endtask

  // fill of the main slot's store, from the state memory and the source's write pointer
  function automatic int main_fill();
    state_word_t word;
    word = state_word_t'(u_state.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[SlotMain]);
    return int'(3'(sources[0].write_pointer - word.read_pointer));
  endfunction

  task automatic start(input int s, input int row, input int col, input int phase);
    @(negedge clk);
    start_valid = 1'b1;
    start_sts = 4'(s);
    start_row = 4'(row);
    start_col = 7'(col);
    start_phase = 2'(phase);
    @(negedge clk);
    start_valid = 1'b0;
    sts_active[s] = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < 512; i++) begin
      moved_v5[i] = -1;
      connection[i] = '0;
      status_now[0][i] = '0;
      status_now[1][i] = '0;
      status_before[0][i] = '0;
      status_before[1][i] = '0;
    end
    for (int s = 0; s < 12; s++) begin
      reserved[s] = 0;
    end
    sources[0] = '{port: 0, trib: TribFirst, size: 1'b0, ais: 1'b0, value: 17, write_pointer: 3'd0, v5_map: 8'd0};
    sources[1] = '{port: 0, trib: TribSecond, size: 1'b0, ais: 1'b0, value: 60, write_pointer: 3'd5, v5_map: 8'd0};
    sources[2] = '{port: 1, trib: TribVt2, size: 1'b1, ais: 1'b0, value: 100, write_pointer: 3'd2, v5_map: 8'd0};
    sources[3] = '{port: 0, trib: TribInAis, size: 1'b0, ais: 1'b1, value: 0, write_pointer: 3'd0, v5_map: 8'd0};
    size_add[15] = 1'b1;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // sweep of the state memory
    sweep_active = 1'b1;
    for (int a = 0; a < 512; a++) begin
      sweep_addr = 9'(a);
      @(negedge clk);
      if (state_rd_en || cfg_rd_en || a_rd_en || b_rd_en || issue_valid) begin
        fail("activity during the sweep");
      end
    end
    sweep_active = 1'b0;
    repeat (4) @(negedge clk);
    if (u_state.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[SlotMain] !== 32'd0 || u_state.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[511] !== 32'd0) begin
      fail("state memory not swept");
    end

    // sources running before their slots are connected
    for (int i = 0; i < 8; i++) begin
      source_write(0);
      source_write(1);
      source_write(2);
    end
    source_write(3);
    connect(SlotMain, entry_word(1'b1, 0, TribFirst, 1'b0));
    connect(SlotVt2, entry_word(1'b1, 1, TribVt2, 1'b0));
    connect(SlotAis, entry_word(1'b0, 0, 0, 1'b1));
    connect(SlotSourceAis, entry_word(1'b1, 0, TribInAis, 1'b0));
    connect(SlotResizedFirst, entry_word(1'b1, 0, TribSecond, 1'b0));
    connect(SlotResizedLast, entry_word(1'b1, 0, TribSecond, 1'b0));
    repeat (20) @(negedge clk);

    // three sts-1s at different multiframe phases, with groups 80 and up in sts-1 11
    start(0, 0, 5, 3);
    start(2, 4, 60, 1);
    start(11, 8, 80, 2);

    // restart, in service, then both justifications
    wait (cycle > 60000);
    register_read(0, SlotMain, entry_word(1'b1, 0, TribFirst, 1'b0), entry_word(1'b1, 0, TribFirst, 1'b0));
    register_read(1, TribFirst, {16'd0, status_now[0][TribFirst]}, {16'd0, status_before[0][TribFirst]});
    register_read(2, TribVt2, {16'd0, status_now[1][TribVt2]}, {16'd0, status_before[1][TribVt2]});
    pace_skip[0] = 2;

    // a connected VT1.5 group becomes VT2 and returns, so its last slot disappears and comes back
    wait (cycle > 100000);
    size_add[GroupResized] = 1'b1;
    wait_size_switch();
    wait (cycle > 125000);
    size_add[GroupResized] = 1'b0;
    wait_size_switch();

    // the same, started while a position of the last slot is in flight and set back as soon as
    // the group has switched
    wait (cycle > 150000);
    while (!(dut.valid_s2 && dut.slot_s2 == 9'(SlotResizedLast)) && cycle < 160000) begin
      @(negedge clk);
    end
    if (cycle >= 160000) begin
      fail("no position of the last resized slot");
    end
    size_add[GroupResized] = 1'b1;
    wait_size_switch();
    size_add[GroupResized] = 1'b0;
    wait_size_switch();

    wait (cycle > 170000);
    pace_extra[0] = 3;

    // sts-1 11 restarts at other positions while its positions are in flight, some of
    // them in the cycle in which the rotation chooses it
    wait (cycle > 200000);
    for (int k = 0; k < 8; k++) begin
      while (!(issue_valid && issue_sts == 4'd11)) begin
        @(negedge clk);
      end
      repeat (k % 4) @(negedge clk);
      start(11, k, 40 + k, k % 4);
      repeat (2000) @(negedge clk);
    end

    // a V5 that moves at the source to offset 90, which lies between V1 and V2
    wait (cycle > 215000);
    sources[0].value = (sources[0].value + (pointer[SlotMain] + 104 - 90) % 104) % 104;

    // and one that moves by 30 bytes
    wait (cycle > 250000);
    sources[0].value = (sources[0].value + 30) % 104;

    // a new connection restarts the slot
    wait (cycle > 285000);
    connect(SlotMain, entry_word(1'b1, 0, TribSecond, 1'b0));
    first_ndf_cycle[SlotMain] = 0;
    ais_bytes[SlotMain] = 0;

    // sts-1 0 alone, issuing as fast as the generator allows
    wait (cycle > SoloStart);
    sts_active[2] = 1'b0;
    sts_active[11] = 1'b0;
    solo = 1'b1;

    // round trips of the resized group, each set back as soon as the first switch is seen and
    // started a few positions ahead of the last slot
    for (int k = 0; k < RoundTrips; k++) begin
      int waited;
      waited = 0;
      while ((resize_watch[SlotResizedFirst] != 0 || resize_watch[SlotResizedLast] != 0) && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
      while (dut.table_col[0] != 7'(27 - k)) begin
        @(negedge clk);
      end
      size_add[GroupResized] = 1'b1;
      wait_size_switch();
      size_add[GroupResized] = 1'b0;
      wait_size_switch();
    end

    // an unconnected group of that sts-1 changes size many times, so that clears meet reads
    // of the group
    wait (cycle > Cycles - 18000);
    for (int k = 0; k < 50; k++) begin
      size_add[GroupResized + 1] = !size_add[GroupResized + 1];
      repeat (280 + 7 * (k % 5)) @(negedge clk);
      if (dut.size_used_q[GroupResized + 1] !== size_add[GroupResized + 1]) begin
        fail("size change of the unconnected group not applied");
      end
    end
    wait (cycle > Cycles);

    $display("bytes checked %0d, register reads %0d, bytes dropped after the restart %0d", checked_bytes, reads_done, dropped);
    $display("state read to write-back %0d cycles, shortest gap between reads of one slot %0d cycles", longest_turnaround, shortest_recurrence);
    $display("main slot: ndf %0d, increments %0d, decrements %0d, V5 at the pointer %0d, elsewhere %0d, breaks %0d, data %0d",
      ndf_count[SlotMain], inc_count[SlotMain], dec_count[SlotMain], v5_good[SlotMain], v5_bad[SlotMain], breaks[SlotMain], data_bytes[SlotMain]);
    $display("vt2 slot: ndf %0d, increments %0d, decrements %0d, V5 at the pointer %0d, elsewhere %0d, breaks %0d, data %0d",
      ndf_count[SlotVt2], inc_count[SlotVt2], dec_count[SlotVt2], v5_good[SlotVt2], v5_bad[SlotVt2], breaks[SlotVt2], data_bytes[SlotVt2]);
    $display("source in ais: ais bytes %0d, data %0d; main slot after the new connection: ais bytes %0d, first ndf at %0d",
      ais_bytes[SlotSourceAis], data_bytes[SlotSourceAis], ais_bytes[SlotMain], first_ndf_cycle[SlotMain]);

    // expected outcome
    if (ndf_count[SlotMain] != 4) begin
      fail("main slot: expected four NDFs (first pointer, two moved V5s, new connection)");
    end
    if (inc_count[SlotMain] < 1 || dec_count[SlotMain] < 1) begin
      fail("main slot: a justification each way was expected");
    end
    // the V5 at offset 90 is read twice under the old pointer, because the NDF that announces it
    // goes out in the next V1
    if (v5_bad[SlotMain] != 3) begin
      fail("main slot: three V5s away from the pointer were expected");
    end
    if (breaks[SlotMain] != 2) begin
      fail("main slot: exactly two breaks in the byte sequence were expected");
    end
    if (ais_bytes[SlotMain] == 0 || first_ndf_cycle[SlotMain] == 0) begin
      fail("main slot: the new connection did not restart through ais");
    end
    if (ndf_count[SlotVt2] != 1 || v5_bad[SlotVt2] != 0 || breaks[SlotVt2] != 0 || v5_good[SlotVt2] < 3) begin
      fail("vt2 slot: one NDF and then V5 at the pointer every multiframe were expected");
    end
    if (data_bytes[SlotSourceAis] != 0 || ais_bytes[SlotSourceAis] == 0) begin
      fail("a source in ais must give ais");
    end
    if (dropped == 0 || start_collisions == 0) begin
      fail($sformatf("restarts: %0d bytes in flight dropped, %0d starts in a cycle choosing the sts-1", dropped, start_collisions));
    end
    $display("resized group: %0d switches, restarts of its first slot %0d and last slot %0d",
      size_switches, resize_restarts[SlotResizedFirst], resize_restarts[SlotResizedLast]);
    if (size_switches < 4 + 2 * RoundTrips || resize_restarts[SlotResizedFirst] != 2 + RoundTrips
        || resize_restarts[SlotResizedLast] != 2 + RoundTrips
        || resize_watch[SlotResizedFirst] != 0 || resize_watch[SlotResizedLast] != 0) begin
      fail("each return of the resized group to VT1.5 must restart its slots");
    end
    if (reads_done != 3) begin
      fail("register reads");
    end

    // every slot empty from here on, so each sends unequipped fill
    sts_active = '0;
    repeat (40) @(negedge clk);
    for (int slot = 0; slot < 512; slot++) begin
      if (connection[slot] != '0) begin
        connect(slot, '0);
      end
    end

    // register reads with no position in the pipeline, each after positions of other slots
    case_errors = 0;
    connect(GapSlotFirst, entry_word(1'b1, 1, 9'h0A7, 1'b1));
    connect(GapSlotSecond, entry_word(1'b0, 0, 9'h152, 1'b1));
    status_write(0, GapTribFirst, 16'h4A9E);
    status_write(0, GapTribSecond, 16'h2D31);
    status_write(1, GapTribThird, 16'h6C5B);
    burst(4);
    gap_read(0, GapSlotFirst, entry_word(1'b1, 1, 9'h0A7, 1'b1));
    burst(7);
    gap_read(0, GapSlotSecond, entry_word(1'b0, 0, 9'h152, 1'b1));
    burst(4);
    gap_read(1, GapTribFirst, 32'h4A9E);
    burst(7);
    gap_read(1, GapTribSecond, 32'h2D31);
    burst(4);
    gap_read(2, GapTribThird, 32'h6C5B);
    connect(GapSlotFirst, '0);
    connect(GapSlotSecond, '0);
    $display("read in a gap: %0d errors", case_errors);

    // groups 1 and 4 of sts-1 3 in one write, then group 3 of sts-1 6 alone
    size_write_case("two groups in one write", (84'(1) << 22) | (84'(1) << 25), (84'(1) << 22) | (84'(1) << 25));
    size_write_case("one group", 84'(1) << 45, ~(84'(1) << 45));

    // the main slot on its first source (port A sts-1 1), added in sts-1 0 alone
    case_errors = 0;
    connect(SlotMain, entry_word(1'b1, 0, TribFirst, 1'b0));
    start(0, 0, 5, 3);
    repeat (20000) @(negedge clk);
    if (ndf_count[SlotMain] == 0 || breaks[SlotMain] != 2 || mode[SlotMain] != 1) begin
      case_fail("directed restarts: main slot not in service before the checks");
    end

    // the alignment of other sts-1s, and of the same sts-1 on port B, leaves the slot alone
    begin
      int ais_before;
      int ndf_before;
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      a_sts_aligned[0] = 1'b0;
      a_sts_aligned[2] = 1'b0;
      b_sts_aligned[1] = 1'b0;
      repeat (4000) @(negedge clk);
      a_sts_aligned = '1;
      b_sts_aligned = '1;
      repeat (2000) @(negedge clk);
      if (ais_bytes[SlotMain] != ais_before || ndf_count[SlotMain] != ndf_before) begin
        case_fail("source sts-1 aligned: main slot restarted on the alignment of another sts-1");
      end
    end

    // source sts-1 unaligned: ais, then a restart once it is aligned again
    begin
      int ais_before;
      int ndf_before;
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      a_sts_aligned[TribFirst / 28] = 1'b0;
      repeat (40) @(negedge clk);
      watched_bytes = 0;
      watched_data = 0;
      ais_watch = 1'b1;
      repeat (12000) @(negedge clk);
      ais_watch = 1'b0;
      if (watched_bytes < 100 || watched_data != 0) begin
        case_fail($sformatf("source sts-1 unaligned: %0d of %0d bytes of the main slot were not ais",
          watched_data, watched_bytes));
      end
      a_sts_aligned = '1;
      expect_restart("source sts-1 aligned again", ais_before, ndf_before);
    end

    // a flush of the add sts-1 (a start elsewhere in its multiframe) restarts the slot
    begin
      int ais_before;
      int ndf_before;
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      start(0, 3, 40, 2);
      expect_restart("add sts-1 flushed", ais_before, ndf_before);
    end

    // a store run empty restarts the slot: the source stops until the fill has reached 0
    begin
      int ais_before;
      int ndf_before;
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      pace_skip[0] = main_fill() + 2;
      expect_restart("store run empty", ais_before, ndf_before);
    end

    // a store filled to eight bytes is read on, and one more byte restarts the slot
    begin
      int ais_before;
      int ndf_before;
      int fill;
      int positions;
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      @(main_paced);
      fill = main_fill();
      positions = 0;
      while (fill != 8 && positions < 40) begin
        pace_extra[0] = (fill < 8) ? 1 : 0;
        @(main_paced);
        fill = (fill >= 4 && main_fill() <= 2) ? main_fill() + 8 : main_fill();
        positions++;
      end
      if (fill != 8) begin
        case_fail($sformatf("store filled to eight bytes: fill %0d after %0d positions", fill, positions));
      end
      repeat (4) @(main_paced);
      if (ais_bytes[SlotMain] != ais_before || ndf_count[SlotMain] != ndf_before) begin
        case_fail("store filled to eight bytes: main slot restarted");
      end
      ais_before = ais_bytes[SlotMain];
      ndf_before = ndf_count[SlotMain];
      pace_extra[0] = 1;
      @(main_paced);
      pace_extra[0] = 1;
      expect_restart("store run over", ais_before, ndf_before);
    end
    $display("directed restarts: %0d errors", case_errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
