package vtx_pkg;

  // receiver byte kinds
  localparam logic [2:0] KIND_UNUSED = 3'd0;
  localparam logic [2:0] KIND_TOH = 3'd1;
  localparam logic [2:0] KIND_POH = 3'd2;
  localparam logic [2:0] KIND_STUFF = 3'd3;
  localparam logic [2:0] KIND_VBYTE = 3'd4;
  localparam logic [2:0] KIND_SPE = 3'd5;

  // interpreter states
  localparam logic [1:0] STATE_NORM = 2'd0;
  localparam logic [1:0] STATE_AIS = 2'd1;
  localparam logic [1:0] STATE_LOP = 2'd2;

  // event kinds
  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_INVALID = 2'd1;
  localparam logic [1:0] EVENT_NDF = 2'd2;
  localparam logic [1:0] EVENT_AIS = 2'd3;

  // justification codes
  localparam logic [1:0] JUST_NONE = 2'd0;
  localparam logic [1:0] JUST_INC = 2'd1;
  localparam logic [1:0] JUST_DEC = 2'd2;

  // flag classes saved from V1
  localparam logic [1:0] FLAG_NORMAL = 2'd0;
  localparam logic [1:0] FLAG_NDF = 2'd1;
  localparam logic [1:0] FLAG_INVALID = 2'd2;
  localparam logic [1:0] FLAG_ONES = 2'd3;

  // spe positions per frame of a tributary
  localparam int SPE_BYTES_VT15 = 26;
  localparam int SPE_BYTES_VT2 = 35;

  typedef struct packed {
    logic [2:0] write_pointer;
    logic [3:0] saved;
    logic [1:0] event_kind;
    logic [2:0] event_count;
    logic [1:0] candidate_count;
    logic [7:0] candidate_pointer;
    logic [7:0] active_pointer;
    logic [1:0] state;
  } context_word_t;

  typedef struct packed {
    logic spare;
    logic size;
    logic present;
    logic lop;
    logic ais;
    logic [7:0] v5_map;
    logic [2:0] write_pointer;
  } status_word_t;

  typedef struct packed {
    logic [19:0] spare;
    logic fill_ais;
    logic [8:0] source_trib;
    logic source_port;
    logic valid;
  } connection_word_t;

  typedef struct packed {
    logic fill_upper;
    logic [1:0] restart_count;
    logic ndf_pending;
    logic [1:0] spacing;
    logic [1:0] justification;
    logic found;
    logic [7:0] outgoing_pointer;
    logic [2:0] read_pointer;
    logic size;
    logic [8:0] source_trib;
    logic source_port;
    logic in_service;
  } state_word_t;

  // vt spe offset of byte index (1 and up) in frame phase
  function automatic logic [7:0] spe_offset(input logic [1:0] phase, input logic [5:0] index, input logic size);
    logic [7:0] per_frame;
    logic [1:0] frame;
    per_frame = size ? 8'(SPE_BYTES_VT2) : 8'(SPE_BYTES_VT15);
    frame = phase + 2'd3;
    return 8'(frame) * per_frame + 8'(index) - 8'd1;
  endfunction

  // largest valid pointer
  function automatic logic [7:0] pointer_max(input logic size);
    return size ? 8'd139 : 8'd103;
  endfunction

endpackage
