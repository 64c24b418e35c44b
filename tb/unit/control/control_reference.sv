package control_reference;
  import npu_pkg::*;

  typedef struct {
    bit                      input_valid;
    logic [ADDRESS_BITS-1:0] in_base, in_pitch;
    int                      width, height, in_channels;
    bit                      weights_valid;
    logic [ADDRESS_BITS-1:0] weight_base, param_base;
    int                      weight_in_channels, out_channels;
    bit                      weights_f23;
  } record_t;

  typedef struct {
    int in_pairs, in_pixel_bytes, out_pixel_bytes;
    int out_width, out_height, tiles_x, tiles_y;
    int block_tiles, blocks, groups, passes, slots;
    int pair_words, row_words, row_slots;
    bit input_fits;
  } shape_t;

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic shape_t shape(descriptor_t d);
    shape_t s;
    int top, bottom, left, right, block_width, tile_side;
    bit single;
    tile_side = d.f23 ? 2 : 4;
    top    = d.pad[0];
    bottom = d.pad[1];
    left   = d.pad[2];
    right  = d.pad[3];
    s.in_pairs        = ceil_div(int'(d.in_channels), 2);
    s.in_pixel_bytes  = int'(d.in_channels) + int'(d.in_channels) % 2;
    s.out_pixel_bytes = int'(d.out_channels) + int'(d.out_channels) % 2;
    s.out_height      = int'(d.height) + top + bottom - 2;
    s.out_width       = int'(d.width) + left + right - 2;
    s.tiles_x         = s.out_width > 0 ? ceil_div(s.out_width, tile_side) : 0;
    s.tiles_y         = s.out_height > 0 ? ceil_div(s.out_height, tile_side) : 0;
    s.groups          = ceil_div(int'(d.out_channels), d.f23 ? 6 : 3);
    s.slots           = d.in_channels == 0 ? 0 : min2(64, 512 / int'(d.in_channels));
    s.passes          = d.groups_per_pass == 0 ? 0 : ceil_div(s.groups, int'(d.groups_per_pass));
    single            = d.block_width == 0 || int'(d.block_width) >= s.out_width;
    block_width       = int'(d.block_width);
    s.block_tiles     = single ? s.tiles_x : block_width / tile_side;
    s.blocks          = single ? 1 : ceil_div(s.out_width, block_width);
    s.pair_words      = ceil_div(s.in_pairs, 16);
    s.row_words       = 4 * ceil_div(single ? int'(d.width) : min2(int'(d.width), block_width + 2), 4)
                        * s.pair_words;
    s.row_slots       = s.row_words == 0 ? 256 : min2(256, 2048 / s.row_words);
    s.input_fits      = s.blocks == 1 && int'(d.height) <= s.row_slots;
    return s;
  endfunction

  function automatic logic [7:0] check_code(descriptor_t d, record_t r, bit busy);
    shape_t s;
    int     size_limit;
    size_limit = d.f23 ? 2046 : 4092;
    if (d.width == 0 || d.height == 0 || d.in_channels == 0 || d.out_channels == 0
        || d.width > size_limit || d.height > size_limit)
      return ERROR_SIZE;
    if (d.in_channels > 512 || d.out_channels > 512)
      return ERROR_CHANNELS;
    s = shape(d);
    if (d.groups_per_pass == 0 || int'(d.groups_per_pass) > s.slots)
      return ERROR_GROUPS;
    if (s.out_height < 1 || s.out_width < 1)
      return ERROR_OUTPUT_EMPTY;
    if (d.block_width % 4 != 0)
      return ERROR_BLOCK;
    if (s.row_slots < (d.f23 ? 4 : 6))
      return ERROR_STRIP;
    if (d.in_base % 8 != 0 || d.in_pitch % 8 != 0 || d.out_base % 8 != 0
        || d.weight_base % 8 != 0 || d.param_base % 8 != 0)
      return ERROR_ALIGNMENT;
    if (d.input_resident && !(r.input_valid && r.in_base == d.in_base && r.in_pitch == d.in_pitch
        && r.width == int'(d.width) && r.height == int'(d.height)
        && r.in_channels == int'(d.in_channels) && s.input_fits))
      return ERROR_RESIDENCY;
    if (d.weights_resident && !(r.weights_valid && r.weight_base == d.weight_base
        && r.param_base == d.param_base && r.weight_in_channels == int'(d.in_channels)
        && r.out_channels == int'(d.out_channels) && r.weights_f23 == d.f23))
      return ERROR_RESIDENCY;
    if (busy)
      return ERROR_BUSY;
    return ERROR_NONE;
  endfunction

  // A start is judged in its outcome cycle, against the layer that runs in
  // that cycle and the record as it stands then. A layer that ends in the
  // cycle before has set the record and no longer runs, and one that ends in
  // the outcome cycle itself still runs.
  function automatic logic [7:0] outcome_code(descriptor_t d, record_t before_end, record_t after_end,
                                              int unsigned outcome, int unsigned layer_end);
    if (layer_end < outcome)
      return check_code(d, after_end, 1'b0);
    return check_code(d, before_end, 1'b1);
  endfunction

  // STATUS busy, done and code in core cycle `cycle`, after the outcome of a
  // start that met a layer ending with code 0 in `layer_end`. A taken start
  // launches in its outcome cycle and clears done there, and its own layer
  // ends in `second_end`. A refusal stands until the running layer's own end
  // replaces it, and one for BUSY leaves done clear.
  function automatic logic [9:0] status_after_start(logic [7:0] code, int unsigned cycle,
                                                    int unsigned layer_end, int unsigned second_end);
    if (code == ERROR_NONE)
      return {8'd0, cycle > second_end, cycle <= second_end};
    if (cycle > layer_end)
      return {8'd0, 1'b1, 1'b0};
    return {code, code != ERROR_BUSY, 1'b1};
  endfunction

  function automatic record_t record_after(descriptor_t d);
    record_t r;
    shape_t  s;
    s = shape(d);
    r.input_valid        = s.input_fits;
    r.in_base            = d.in_base;
    r.in_pitch           = d.in_pitch;
    r.width              = d.width;
    r.height             = d.height;
    r.in_channels        = d.in_channels;
    r.weights_valid      = s.groups <= s.slots;
    r.weight_base        = d.weight_base;
    r.param_base         = d.param_base;
    r.weight_in_channels = d.in_channels;
    r.out_channels       = d.out_channels;
    r.weights_f23        = d.f23;
    return r;
  endfunction

  // compares every derived field that the layer_config_t widths can hold
  function automatic string config_mismatch(layer_config_t c, descriptor_t d);
    shape_t s;
    s = shape(d);
    if (c.desc != d)                                    return "desc";
    if (int'(c.in_pairs) != s.in_pairs)                 return "in_pairs";
    if (int'(c.in_pixel_bytes) != s.in_pixel_bytes)     return "in_pixel_bytes";
    if (int'(c.out_pixel_bytes) != s.out_pixel_bytes)   return "out_pixel_bytes";
    if (int'(c.out_width) != s.out_width)               return "out_width";
    if (int'(c.out_height) != s.out_height)             return "out_height";
    if (int'(c.tiles_x) != s.tiles_x)                   return "tiles_x";
    if (int'(c.tiles_y) != s.tiles_y)                   return "tiles_y";
    if (int'(c.block_tiles) != s.block_tiles)           return "block_tiles";
    if (int'(c.blocks) != s.blocks)                     return "blocks";
    if (int'(c.groups) != s.groups)                     return "groups";
    if (int'(c.passes) != s.passes)                     return "passes";
    if (int'(c.slots) != s.slots)                       return "slots";
    if (int'(c.pair_words) != s.pair_words)             return "pair_words";
    if (int'(c.row_words) != s.row_words)               return "row_words";
    if (int'(c.row_slots) != s.row_slots)               return "row_slots";
    if (c.input_fits != s.input_fits)                   return "input_fits";
    return "";
  endfunction

endpackage
