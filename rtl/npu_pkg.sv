package npu_pkg;

  // sizes
  localparam int BANK_COUNT       = 16;
  localparam int TILE_WORD_BITS   = 576;
  localparam int WEIGHT_WORD_BITS = 648;
  localparam int LANE_COUNT       = 3;
  localparam int SUM_BITS         = 40;
  localparam int ADDRESS_BITS     = 26;

  // register map, byte offsets
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_SCRATCH        = 16'h0004;
  localparam logic [15:0] REG_CONTROL        = 16'h0008;
  localparam logic [15:0] REG_STATUS         = 16'h000C;
  localparam logic [15:0] REG_LIMITER        = 16'h0010;
  localparam logic [15:0] REG_RESIDENCY      = 16'h0014;
  localparam logic [15:0] REG_TRACE_STATUS   = 16'h0018;
  localparam logic [15:0] REG_IN_BASE        = 16'h0040;
  localparam logic [15:0] REG_IN_PITCH       = 16'h0044;
  localparam logic [15:0] REG_OUT_BASE       = 16'h0048;
  localparam logic [15:0] REG_OUT_PITCH      = 16'h004C;
  localparam logic [15:0] REG_WEIGHT_BASE    = 16'h0050;
  localparam logic [15:0] REG_PARAM_BASE     = 16'h0054;
  localparam logic [15:0] REG_SIZE           = 16'h0058;
  localparam logic [15:0] REG_CHANNELS       = 16'h005C;
  localparam logic [15:0] REG_MODE           = 16'h0060;
  localparam logic [15:0] REG_BLOCK          = 16'h0064;
  localparam logic [15:0] REG_COUNTER_BASE   = 16'h0100;
  localparam logic [15:0] REG_TRACE_BASE     = 16'h2000;

  localparam logic [31:0] DEVICE_ID          = 32'h4154_4E31;
  localparam logic [7:0]  LIMITER_RESET      = 8'h50;

  // control register bits
  localparam int CONTROL_START          = 0;
  localparam int CONTROL_ABORT          = 1;
  localparam int CONTROL_CLEAR_COUNTERS = 2;
  localparam int CONTROL_CLEAR_TRACE    = 3;
  localparam int CONTROL_CORE_RESET     = 8;
  localparam int CONTROL_SDRAM_RESET    = 9;

  // counters, index = (offset - REG_COUNTER_BASE) / 4
  typedef enum logic [3:0] {
    COUNTER_CYCLES          = 4'd0,
    COUNTER_LANE0_BUSY      = 4'd1,
    COUNTER_LANE1_BUSY      = 4'd2,
    COUNTER_LANE2_BUSY      = 4'd3,
    COUNTER_TRANSFORM0_BUSY = 4'd4,
    COUNTER_TRANSFORM1_BUSY = 4'd5,
    COUNTER_TILES           = 4'd6,
    COUNTER_STALL_BANK      = 4'd7,
    COUNTER_STALL_WEIGHT    = 4'd8,
    COUNTER_STALL_TILE      = 4'd9,
    COUNTER_STALL_OUTPUT    = 4'd10,
    COUNTER_STALL_DMA       = 4'd11,
    COUNTER_STALL_LIMITER   = 4'd12
  } counter_t;

  // layer error codes
  typedef enum logic [7:0] {
    ERROR_NONE         = 8'h00,
    ERROR_SIZE         = 8'h01,
    ERROR_CHANNELS     = 8'h02,
    ERROR_GROUPS       = 8'h03,
    ERROR_OUTPUT_EMPTY = 8'h04,
    ERROR_BLOCK        = 8'h05,
    ERROR_STRIP        = 8'h06,
    ERROR_ALIGNMENT    = 8'h07,
    ERROR_RESIDENCY    = 8'h08,
    ERROR_BUSY         = 8'h09,
    ERROR_MEMORY       = 8'h0A,
    ERROR_ABORTED      = 8'h0B
  } layer_error_t;

  // descriptor as written by the host
  typedef struct packed {
    logic [ADDRESS_BITS-1:0] in_base;
    logic [ADDRESS_BITS-1:0] in_pitch;
    logic [ADDRESS_BITS-1:0] out_base;
    logic [ADDRESS_BITS-1:0] out_pitch;
    logic [ADDRESS_BITS-1:0] weight_base;
    logic [ADDRESS_BITS-1:0] param_base;
    logic [11:0] width;
    logic [11:0] height;
    logic [9:0]  in_channels;
    logic [9:0]  out_channels;
    logic [3:0]  pad;               // {right, left, bottom, top}
    logic [6:0]  groups_per_pass;
    logic        input_resident;
    logic        weights_resident;
    logic [11:0] block_width;       // output columns, 0 = whole width
    logic        f23;               // winograd F(2,3) in place of F(4,3)
  } descriptor_t;

  // derived at start, held for the layer
  typedef struct packed {
    descriptor_t desc;
    logic [9:0]  in_pairs;          // ceil(in_channels / 2)
    logic [10:0] in_pixel_bytes;    // in_channels rounded up to even
    logic [10:0] out_pixel_bytes;
    logic [11:0] out_width;
    logic [11:0] out_height;
    logic [9:0]  tiles_x;           // ceil(out_width / 4), or / 2 in F(2,3)
    logic [9:0]  tiles_y;
    logic [9:0]  block_tiles;       // tiles per column block
    logic [9:0]  blocks;
    logic [7:0]  groups;            // ceil(out_channels / 3), or / 6 in F(2,3)
    logic [7:0]  passes;
    logic [6:0]  slots;             // min(floor(512 / in_channels), 64)
    logic [4:0]  pair_words;        // ceil(in_pairs / 16)
    logic [11:0] row_words;         // words per bank per input row
    logic [8:0]  row_slots;         // min(floor(2048 / row_words), 256)
    logic        input_fits;        // rows loaded once for all passes
  } layer_config_t;

  // one bridge channel request
  typedef struct packed {
    logic                    write;
    logic [ADDRESS_BITS-1:0] address;   // multiple of 8
    logic [4:0]              beats;     // beats minus one, 64 bits each
    logic [8:0]              bytes;     // bytes charged to the limiter, 1 to 256
  } bridge_request_t;

  localparam int CHANNEL_INPUT  = 0;
  localparam int CHANNEL_WEIGHT = 1;
  localparam int CHANNEL_OUTPUT = 2;
  localparam int CHANNEL_HOST   = 3;

endpackage
