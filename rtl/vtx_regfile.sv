module vtx_regfile #(
  parameter int VT_GROUPS = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_raw_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        hold_we,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] core_rdata,
  output logic        int_level,
  output logic        sweep_active,
  output logic [8:0]  sweep_addr,
  output logic [83:0] size_a,
  output logic [83:0] size_b,
  output logic [83:0] size_add,
  output logic [2:0]  size_written,
  input  logic [11:0] align_event_a,
  input  logic [11:0] align_event_b,
  input  logic [11:0] align_event_add,
  input  logic        lop_event_a,
  input  logic        lop_event_b,
  input  logic        underrun_event,
  output logic        cfg_wr_en,
  output logic [8:0]  cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  input  logic        cfg_rd_en_gen,
  input  logic [8:0]  cfg_rd_addr_gen,
  output logic        mem_rd_req,
  output logic [1:0]  mem_rd_sel,
  output logic [8:0]  mem_rd_addr,
  input  logic        mem_rd_done,
  input  logic [31:0] mem_rd_data
);

  // every gate also opens while the unit is in reset, so that an asynchronous reset acts on
  // its flip-flops in simulation when the reset is held from time zero and has no edge
  logic gate_open;

  assign gate_open = scan_en || !rst_n;

  localparam logic [31:0] IdValue = 32'h4B56_5458;

  localparam logic [8:0] AddrId = 9'h000;
  localparam logic [8:0] AddrStatus = 9'h001;
  localparam logic [8:0] AddrIntStatus = 9'h002;
  localparam logic [8:0] AddrIntEnable = 9'h003;
  localparam logic [8:0] AddrAlignA = 9'h004;
  localparam logic [8:0] AddrAlignB = 9'h005;
  localparam logic [8:0] AddrAlignAdd = 9'h006;
  localparam logic [8:0] AddrSizeA = 9'h008;
  localparam logic [8:0] AddrSizeB = 9'h00C;
  localparam logic [8:0] AddrSizeAdd = 9'h010;

  localparam logic [2:0] RegionRegisters = 3'd0;
  localparam logic [2:0] RegionConn = 3'd1;
  localparam logic [2:0] RegionStatA = 3'd2;
  localparam logic [2:0] RegionStatB = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    CFG_WRITE,
    MEM_READ,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        ack_level_q;
  logic        abandoned_q;
  logic        access_we_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] core_rdata_q;
  logic        req_synced;
  logic        reg_rst_synced_n;
  logic        reg_clear;
  logic        abandon;
  logic        start;
  logic        completion;
  logic [2:0]  region;
  logic [8:0]  offset;
  logic        register_write;
  logic        conn_write;
  logic        mem_read;
  logic [31:0] register_rdata;
  logic        cfg_collision;
  logic        cfg_write_now;

  logic        sweep_pending_q;
  logic        sweep_active_q;
  logic        sweep_done_q;
  logic [8:0]  sweep_addr_q;

  logic [5:0]  int_status_q;
  logic [5:0]  int_enable_q;
  logic [11:0] align_a_q;
  logic [11:0] align_b_q;
  logic [11:0] align_add_q;
  logic        int_level_q;
  logic [5:0]  int_events;
  logic [5:0]  int_clear;
  logic [11:0] align_a_clear;
  logic [11:0] align_b_clear;
  logic [11:0] align_add_clear;
  logic        int_enable_write;
  logic        int_enable_clk;
  logic [8:0]  size_write;
  logic [31:0] size_word [9];

  // request and reg reset pin from reg_clk
  vtx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_synced)
  );

  vtx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reg_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_raw_n),
    .q     (reg_rst_synced_n)
  );

  assign reg_clear = !(test_mode | reg_rst_synced_n);

  // sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending_q <= 1'b1;
      sweep_active_q <= 1'b0;
      sweep_done_q <= 1'b0;
      sweep_addr_q <= '0;
    end else if (sweep_pending_q) begin
      sweep_pending_q <= 1'b0;
      sweep_active_q <= 1'b1;
    end else if (sweep_active_q) begin
      sweep_addr_q <= sweep_addr_q + 9'd1;
      if (sweep_addr_q == 9'd511) begin
        sweep_active_q <= 1'b0;
        sweep_done_q <= 1'b1;
      end
    end
  end

  assign sweep_active = sweep_active_q;
  assign sweep_addr = sweep_addr_q;

  // access decode
  assign region = access_addr_q[11:9];
  assign offset = access_addr_q[8:0];
  assign register_write = state_q == EXECUTE && access_we_q && region == RegionRegisters;
  assign conn_write = access_we_q && region == RegionConn;
  assign mem_read = !access_we_q && (region == RegionConn || region == RegionStatA || region == RegionStatB);

  // access sequence
  // an access that has started always runs to its end, so a reg reset never cuts a
  // write in half, but its acknowledge is dropped once either side has been reset
  assign abandon = reg_clear || !req_synced;
  assign start = state_q == IDLE && req_synced && !reg_clear && sweep_done_q;
  assign cfg_collision = cfg_rd_en_gen && cfg_rd_addr_gen == offset;
  assign cfg_write_now = state_q == CFG_WRITE && !cfg_collision;
  assign completion = (state_q == EXECUTE && !conn_write && !mem_read)
                   || cfg_write_now
                   || (state_q == MEM_READ && mem_rd_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_level_q <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          abandoned_q <= 1'b0;
          if (start) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (conn_write) begin
            state_q <= CFG_WRITE;
          end else if (mem_read) begin
            state_q <= MEM_READ;
          end
        end
        RELEASE: begin
          if (!req_synced) begin
            state_q <= IDLE;
            ack_level_q <= 1'b0;
          end else if (reg_clear) begin
            ack_level_q <= 1'b0;
          end
        end
        default: begin
        end
      endcase

      if (state_q != IDLE && state_q != RELEASE && abandon) begin
        abandoned_q <= 1'b1;
      end

      if (completion) begin
        if (abandoned_q || abandon) begin
          state_q <= IDLE;
        end else begin
          state_q <= RELEASE;
          ack_level_q <= 1'b1;
        end
      end
    end
  end

  assign ack_level = ack_level_q;

  // held request copied on start, stable while the access runs
  logic access_clock;

  vtx_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (gate_open),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_we_q <= hold_we;
    access_addr_q <= hold_addr;
    access_wdata_q <= hold_wdata;
  end

  // read data
  always_comb begin
    register_rdata = '0;
    if (region == RegionRegisters) begin
      case (offset)
        AddrId: register_rdata = IdValue;
        AddrStatus: register_rdata = {31'd0, sweep_done_q};
        AddrIntStatus: register_rdata = {26'd0, int_status_q};
        AddrIntEnable: register_rdata = {26'd0, int_enable_q};
        AddrAlignA: register_rdata = {20'd0, align_a_q};
        AddrAlignB: register_rdata = {20'd0, align_b_q};
        AddrAlignAdd: register_rdata = {20'd0, align_add_q};
        AddrSizeA: register_rdata = size_word[0];
        AddrSizeA + 9'd1: register_rdata = size_word[1];
        AddrSizeA + 9'd2: register_rdata = size_word[2];
        AddrSizeB: register_rdata = size_word[3];
        AddrSizeB + 9'd1: register_rdata = size_word[4];
        AddrSizeB + 9'd2: register_rdata = size_word[5];
        AddrSizeAdd: register_rdata = size_word[6];
        AddrSizeAdd + 9'd1: register_rdata = size_word[7];
        AddrSizeAdd + 9'd2: register_rdata = size_word[8];
        default: register_rdata = '0;
      endcase
    end
  end

  // the gate opens in both states that can end a read, and each bit keeps its hold behind it,
  // because the exact load condition is too deep for a gate enable
  logic read_state;
  logic read_clock;

  assign read_state = state_q == EXECUTE || state_q == MEM_READ;

  vtx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_state),
    .test_enable (gate_open),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (state_q == EXECUTE && !access_we_q && !mem_read) begin
      core_rdata_q <= register_rdata;
    end else if (state_q == MEM_READ && mem_rd_done) begin
      core_rdata_q <= mem_rd_data;
    end
  end

  assign core_rdata = core_rdata_q;

  // memory reads through the generator
  assign mem_rd_req = state_q == MEM_READ;
  assign mem_rd_sel = region[1:0] - 2'd1;
  assign mem_rd_addr = offset;

  // connection writes, the sweep clears every entry
  assign cfg_wr_en = sweep_active_q || cfg_write_now;
  assign cfg_wr_addr = sweep_active_q ? sweep_addr_q : offset;
  assign cfg_wr_data = sweep_active_q ? 32'd0 : {20'd0, access_wdata_q[11:0]};

  // interrupt and alignment status
  assign int_events = {
    underrun_event,
    lop_event_b,
    lop_event_a,
    |align_event_add,
    |align_event_b,
    |align_event_a
  };

  assign int_clear = register_write && offset == AddrIntStatus ? access_wdata_q[5:0] : 6'd0;
  assign align_a_clear = register_write && offset == AddrAlignA ? access_wdata_q[11:0] : 12'd0;
  assign align_b_clear = register_write && offset == AddrAlignB ? access_wdata_q[11:0] : 12'd0;
  assign align_add_clear = register_write && offset == AddrAlignAdd ? access_wdata_q[11:0] : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status_q <= '0;
      align_a_q <= '0;
      align_b_q <= '0;
      align_add_q <= '0;
      int_level_q <= 1'b0;
    end else begin
      int_status_q <= int_events | (int_status_q & ~int_clear);
      align_a_q <= align_event_a | (align_a_q & ~align_a_clear);
      align_b_q <= align_event_b | (align_b_q & ~align_b_clear);
      align_add_q <= align_event_add | (align_add_q & ~align_add_clear);
      int_level_q <= |(int_status_q & int_enable_q);
    end
  end

  assign int_level = int_level_q;

  // interrupt enables on a gated clock
  assign int_enable_write = register_write && offset == AddrIntEnable;

  vtx_clock_gate u_int_enable_gate (
    .clk         (clk),
    .enable      (int_enable_write),
    .test_enable (gate_open),
    .gated_clk   (int_enable_clk)
  );

  always_ff @(posedge int_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      int_enable_q <= '0;
    end else begin
      int_enable_q <= access_wdata_q[5:0];
    end
  end

  // group sizes on gated clocks, one gate per word
  // groups at and above VT_GROUPS have no flip-flops and read as zero
  for (genvar bank = 0; bank < 3; bank++) begin : g_size_bank
    for (genvar word = 0; word < 3; word++) begin : g_size_word
      localparam int Index = bank * 3 + word;
      localparam int Low = word * 32;
      localparam int Width = VT_GROUPS - Low >= 32 ? 32 : (VT_GROUPS > Low ? VT_GROUPS - Low : 0);
      localparam logic [8:0] Address = (bank == 0 ? AddrSizeA : (bank == 1 ? AddrSizeB : AddrSizeAdd)) + 9'(word);

      assign size_write[Index] = register_write && offset == Address;

      if (Width > 0) begin : g_flops
        logic             size_clk;
        logic [Width-1:0] size_q;

        vtx_clock_gate u_size_gate (
          .clk         (clk),
          .enable      (size_write[Index]),
          .test_enable (gate_open),
          .gated_clk   (size_clk)
        );

        always_ff @(posedge size_clk or negedge rst_n) begin
          if (!rst_n) begin
            size_q <= '0;
          end else begin
            size_q <= access_wdata_q[Width-1:0];
          end
        end

        assign size_word[Index] = 32'(size_q);
      end else begin : g_empty
        assign size_word[Index] = '0;
      end
    end
  end

  // size write strobes, high in the first cycle of a new size word
  // they open the size-copy gates of the receivers and the generator
  logic [2:0] size_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_written_q <= '0;
    end else begin
      size_written_q <= {|size_write[8:6], |size_write[5:3], |size_write[2:0]};
    end
  end

  assign size_written = size_written_q;

  assign size_a = {size_word[2][19:0], size_word[1], size_word[0]};
  assign size_b = {size_word[5][19:0], size_word[4], size_word[3]};
  assign size_add = {size_word[8][19:0], size_word[7], size_word[6]};

endmodule
