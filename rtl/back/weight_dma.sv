module weight_dma
  import npu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        layer_start,
  input  logic                        layer_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  layer_config_t               config_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        idle,

  // slot ring
  output logic [7:0]                  groups_loaded,
  input  logic [7:0]                  groups_released,

  // bridge channel 1
  output logic                        request_valid,
  input  logic                        request_ready,
  output bridge_request_t             request,
  input  logic                        read_valid,
  input  logic [63:0]                 read_data,
  input  logic                        done_valid,
  input  logic                        done_error,
  input  logic                        link_clear,
  output logic                        bursts_lost,

  // weight buffer and parameter store writes
  output logic [LANE_COUNT-1:0]       write_enable,
  output logic [8:0]                  write_address,
  output logic [WEIGHT_WORD_BITS-1:0] write_data,
  output logic [LANE_COUNT-1:0]       parameter_write_enable,
  output logic [6:0]                  parameter_write_address,
  output logic [53:0]                 parameter_write_data,

  // tap
  output logic                        tap_v_valid,
  output logic [7:0]                  tap_v_group,
  output logic [1:0]                  tap_v_lane,
  output logic [9:0]                  tap_v_channel
);

  localparam int BUFFER_LOG2 = 6;

  logic                    running;
  logic [16:0]             group_stride;
  logic [15:0]             record_bytes;
  logic [9:0]              lanes;
  logic                    single_last;

  // records of a group are one per lane, and an F(2,3) lane holds two
  // channels, so the group geometry counts channel pairs there
  assign lanes = config_in.desc.f23 ? 10'((11'(config_in.desc.out_channels) + 11'd1) >> 1) :
                                      config_in.desc.out_channels;

  // with an odd C_out the last lane of an F(2,3) layer has one channel
  assign single_last = config_in.desc.f23 && config_in.desc.out_channels[0];

  // 81 bytes per record, 243 per channel of a full group
  logic [15:0] records_per_channel;
  assign records_per_channel = {config_in.desc.in_channels, 6'b0} + 16'({config_in.desc.in_channels, 4'b0}) +
                               16'(config_in.desc.in_channels);

  // group geometry
  function automatic logic [16:0] stream_bytes(input logic [9:0] remaining, input logic [15:0] records);
    if (remaining >= 10'd3) return 17'(records) + 17'({records, 1'b0});
    if (remaining == 10'd2) return {records, 1'b0};
    return 17'(records);
  endfunction

  function automatic logic [1:0] active_lanes(input logic [9:0] remaining);
    return (remaining >= 10'd3) ? 2'd3 : remaining[1:0];
  endfunction

  function automatic logic [2:0] parameter_beats(input logic [9:0] remaining);
    if (!config_in.desc.f23) return 3'(active_lanes(remaining));
    if (remaining > 10'd3) return 3'd6;
    return 3'({active_lanes(remaining), 1'b0}) - 3'(single_last);
  endfunction

  function automatic logic [4:0] weight_burst(input logic [13:0] beats_left);
    return (beats_left > 14'd32) ? 5'd31 : 5'(beats_left - 14'd1);
  endfunction

  // request side
  typedef enum logic [1:0] {REQUEST_IDLE, REQUEST_SETUP, REQUEST_WEIGHTS, REQUEST_PARAMETERS} request_state_t;

  request_state_t          request_state;
  logic [7:0]              request_group;
  logic [9:0]              request_remaining;
  logic [ADDRESS_BITS-1:0] request_stream, request_address, request_parameters;
  logic [13:0]             request_beats_left;
  logic [4:0]              burst_beats;
  logic [BUFFER_LOG2:0]    reserved;
  logic [9:0]              outstanding;
  logic                    slot_free, room;
  logic [17:0]             stream_end;

  // The burst length is a flop, loaded wherever the state or the beats left
  // change, so the room check and the request fields start from flops. It is
  // meaningful only in the two requesting states.
  assign slot_free   = (request_group - groups_released) < 8'(config_in.slots);
  assign room        = (8'(reserved) + 8'(burst_beats) + 8'd1) <= 8'(1 << BUFFER_LOG2);
  assign stream_end  = 18'(request_stream[2:0]) + 18'(stream_bytes(request_remaining, record_bytes)) + 18'd7;

  // link clear
  // A clear drops the requests in the link. No request is offered until the
  // bridge's flush is over, and the bursts still open then are written off as
  // ended in error. A channel that had a burst open at the clear offers no
  // more until the layer is aborted.
  logic cleared, lost, written_off;

  assign written_off = cleared && !link_clear && !done_error;
  assign bursts_lost = written_off && outstanding != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cleared <= 1'b0;
      lost    <= 1'b0;
    end else begin
      if (link_clear) cleared <= 1'b1;
      else if (written_off) cleared <= 1'b0;
      if (layer_start || layer_abort) lost <= 1'b0;
      else if (link_clear && outstanding != '0) lost <= 1'b1;
    end

  assign request_valid   = running && slot_free && room && !cleared && !lost &&
                           (request_state == REQUEST_WEIGHTS || request_state == REQUEST_PARAMETERS);
  assign request.write   = 1'b0;
  assign request.address = (request_state == REQUEST_PARAMETERS) ? request_parameters : request_address;
  assign request.beats   = burst_beats;
  assign request.bytes   = {6'(burst_beats) + 6'd1, 3'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running            <= 1'b0;
      group_stride       <= '0;
      record_bytes       <= '0;
      request_state      <= REQUEST_IDLE;
      request_group      <= '0;
      request_remaining  <= '0;
      request_stream     <= '0;
      request_address    <= '0;
      request_parameters <= '0;
      request_beats_left <= '0;
      burst_beats        <= '0;
    end else if (layer_abort) begin
      running       <= 1'b0;
      request_state <= REQUEST_IDLE;
    end else if (layer_start) begin
      running            <= !config_in.desc.weights_resident;
      request_state      <= REQUEST_SETUP;
      if (config_in.desc.weights_resident) request_state <= REQUEST_IDLE;
      group_stride       <= 17'(records_per_channel) + 17'({records_per_channel, 1'b0});
      record_bytes       <= records_per_channel;
      request_group      <= '0;
      request_remaining  <= lanes;
      request_stream     <= config_in.desc.weight_base;
      request_parameters <= config_in.desc.param_base;
    end else begin
      case (request_state)
        REQUEST_SETUP: begin
          if (request_group == config_in.groups) begin
            request_state <= REQUEST_IDLE;
          end else begin
            request_state      <= REQUEST_WEIGHTS;
            request_address    <= {request_stream[ADDRESS_BITS-1:3], 3'b0};
            request_beats_left <= 14'(stream_end >> 3);
            burst_beats        <= weight_burst(14'(stream_end >> 3));
          end
        end
        REQUEST_WEIGHTS: begin
          if (request_valid && request_ready) begin
            request_address    <= request_address + ADDRESS_BITS'({6'(burst_beats) + 6'd1, 3'b0});
            request_beats_left <= request_beats_left - 14'(burst_beats) - 14'd1;
            burst_beats        <= weight_burst(request_beats_left - 14'(burst_beats) - 14'd1);
            if (request_beats_left == 14'(burst_beats) + 14'd1) begin
              request_state <= REQUEST_PARAMETERS;
              burst_beats   <= 5'(parameter_beats(request_remaining) - 3'd1);
            end
          end
        end
        REQUEST_PARAMETERS: begin
          if (request_valid && request_ready) begin
            request_state      <= REQUEST_SETUP;
            request_group      <= request_group + 8'd1;
            request_remaining  <= request_remaining - 10'd3;
            request_stream     <= request_stream + ADDRESS_BITS'(group_stride);
            request_parameters <= request_parameters + ADDRESS_BITS'(config_in.desc.f23 ? 48 : 24);
          end
        end
        default: ;
      endcase
    end
  end

  // burst buffer, with room reserved at request time because read data has no back-pressure
  logic [BUFFER_LOG2:0]   buffer_write_pointer, buffer_read_pointer;
  logic                   buffer_read, buffer_pending;
  logic [63:0]            buffer_data;
  logic                   buffer_write;

  assign buffer_write = read_valid && running;

  sram_two_port #(.WIDTH(64), .DEPTH_LOG2(BUFFER_LOG2)) burst_buffer (
    .clk,
    .write_enable  (buffer_write),
    .write_address (buffer_write_pointer[BUFFER_LOG2-1:0]),
    .write_data    (read_data),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_pointer[BUFFER_LOG2-1:0]),
    .read_data     (buffer_data)
  );

  // consumer side
  typedef enum logic [1:0] {CONSUME_IDLE, CONSUME_SETUP, CONSUME_WEIGHTS, CONSUME_PARAMETERS} consume_state_t;

  consume_state_t          consume_state;
  logic [7:0]              consume_group;
  logic [9:0]              consume_remaining;
  logic [ADDRESS_BITS-1:0] consume_stream;
  logic [5:0]              consume_slot;
  logic [8:0]              consume_base;
  logic [2:0]              offset;
  logic [3:0]              word;
  logic [1:0]              lane;
  logic                    parameter_half;
  logic [9:0]              channel;
  logic                    last_record, last_lane;

  logic [63:0]             queue [4];
  logic [1:0]              queue_head;
  logic [2:0]              queue_count;
  logic [63:0]             current, following;
  logic [127:0]            window;
  logic [63:0]             aligned;
  logic                    take_word, take_byte, take_parameter, zero_parameter, pop;

  logic [WEIGHT_WORD_BITS-1:0] record;
  logic                    record_done;
  logic [1:0]              record_lane;
  logic [8:0]              record_address;
  logic [9:0]              record_channel;
  logic [7:0]              record_group;

  assign current   = queue[queue_head];
  assign following = queue[queue_head + 2'd1];
  assign window    = {following, current};
  always_comb begin
    aligned = '0;
    for (int n = 0; n < 8; n++) begin
      if (offset == 3'(n)) aligned = window[8*n +: 64];
    end
  end

  assign last_lane   = (lane == active_lanes(consume_remaining) - 2'd1);
  assign last_record = last_lane && (channel == config_in.desc.in_channels - 10'd1);

  assign take_word      = (consume_state == CONSUME_WEIGHTS) && word != 4'd10 &&
                          queue_count != '0 && (offset == '0 || queue_count >= 3'd2);
  assign take_byte      = (consume_state == CONSUME_WEIGHTS) && word == 4'd10 && queue_count != '0;
  assign take_parameter = (consume_state == CONSUME_PARAMETERS) && queue_count != '0 && !zero_parameter;
  assign pop            = take_word || take_parameter || (take_byte && (offset == 3'd7 || last_record));

  // a pop needs a held word, so the sum cannot wrap
  assign buffer_read = running && (buffer_read_pointer != buffer_write_pointer) &&
                       (4'(queue_count) + 4'(buffer_pending) - 4'(pop) < 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_pending       <= 1'b0;
      reserved             <= '0;
      outstanding          <= '0;
      queue_head           <= '0;
      queue_count          <= '0;
    end else begin
      outstanding <= written_off ? '0 : outstanding + 10'(request_valid && request_ready) - 10'(done_valid);
      if (layer_start || layer_abort) begin
        buffer_write_pointer <= '0;
        buffer_read_pointer  <= '0;
        buffer_pending       <= 1'b0;
        reserved             <= '0;
        queue_head           <= '0;
        queue_count          <= '0;
      end else begin
        if (buffer_write) buffer_write_pointer <= buffer_write_pointer + 1'b1;
        if (buffer_read) buffer_read_pointer <= buffer_read_pointer + 1'b1;
        buffer_pending <= buffer_read;
        reserved <= reserved + ((request_valid && request_ready) ? (BUFFER_LOG2+1)'(burst_beats) + 1'b1 : '0) -
                    (BUFFER_LOG2+1)'(buffer_read);
        if (pop) queue_head <= queue_head + 2'd1;
        queue_count <= queue_count + 3'(buffer_pending) - 3'(pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pending) queue[queue_head + 2'(queue_count)] <= buffer_data;
  end

  // records and parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_state     <= CONSUME_IDLE;
      consume_group     <= '0;
      consume_remaining <= '0;
      consume_stream    <= '0;
      consume_slot      <= '0;
      consume_base      <= '0;
      offset            <= '0;
      word              <= '0;
      lane              <= '0;
      parameter_half    <= 1'b0;
      zero_parameter    <= 1'b0;
      channel           <= '0;
      groups_loaded     <= '0;
      record_done       <= 1'b0;
      record_lane       <= '0;
      record_address    <= '0;
      record_channel    <= '0;
      record_group      <= '0;
    end else if (layer_abort) begin
      consume_state  <= CONSUME_IDLE;
      record_done    <= 1'b0;
      zero_parameter <= 1'b0;
    end else if (layer_start) begin
      consume_state     <= CONSUME_SETUP;
      zero_parameter    <= 1'b0;
      if (config_in.desc.weights_resident) consume_state <= CONSUME_IDLE;
      groups_loaded     <= config_in.desc.weights_resident ? config_in.groups : '0;
      consume_group     <= '0;
      consume_remaining <= lanes;
      consume_stream    <= config_in.desc.weight_base;
      consume_slot      <= '0;
      consume_base      <= '0;
      record_done       <= 1'b0;
    end else begin
      record_done <= take_byte;
      if (take_byte) begin
        record_lane    <= lane;
        record_address <= consume_base + channel[8:0];
        record_channel <= channel;
        record_group   <= consume_group;
      end

      case (consume_state)
        CONSUME_SETUP: begin
          if (consume_group == config_in.groups) begin
            consume_state <= CONSUME_IDLE;
          end else begin
            consume_state  <= CONSUME_WEIGHTS;
            offset         <= consume_stream[2:0];
            word           <= '0;
            lane           <= '0;
            parameter_half <= 1'b0;
            channel        <= '0;
          end
        end
        CONSUME_WEIGHTS: begin
          if (take_word) word <= word + 4'd1;
          if (take_byte) begin
            word   <= '0;
            offset <= offset + 3'd1;
            if (lane == active_lanes(consume_remaining) - 2'd1) begin
              lane    <= '0;
              channel <= channel + 10'd1;
            end else begin
              lane <= lane + 2'd1;
            end
            if (last_record) begin
              consume_state <= CONSUME_PARAMETERS;
              offset        <= '0;
            end
          end
        end
        CONSUME_PARAMETERS: begin
          // a lane's missing second channel gets zero parameters, with no word taken
          if (config_in.desc.f23 && !parameter_half && take_parameter) begin
            parameter_half <= 1'b1;
            zero_parameter <= last_lane && single_last && consume_remaining <= 10'd3;
          end else if (take_parameter || zero_parameter) begin
            lane           <= lane + 2'd1;
            parameter_half <= 1'b0;
            zero_parameter <= 1'b0;
            if (last_lane) begin
              consume_state     <= CONSUME_SETUP;
              groups_loaded     <= groups_loaded + 8'd1;
              consume_group     <= consume_group + 8'd1;
              consume_remaining <= consume_remaining - 10'd3;
              consume_stream    <= consume_stream + ADDRESS_BITS'(group_stride);
              if (7'(consume_slot) + 7'd1 == config_in.slots) begin
                consume_slot <= '0;
                consume_base <= '0;
              end else begin
                consume_slot <= consume_slot + 6'd1;
                consume_base <= consume_base + config_in.desc.in_channels[8:0];
              end
            end
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 10; w++) begin
      if (take_word && word == 4'(w)) record[64*w +: 64] <= aligned;
    end
    if (take_byte) record[640 +: 8] <= aligned[7:0];
  end

  assign write_enable  = record_done ? (LANE_COUNT'(1) << record_lane) : '0;
  assign write_address = record_address;
  assign write_data    = record;

  assign parameter_write_enable  = (take_parameter || zero_parameter) ? (LANE_COUNT'(1) << lane) : '0;
  assign parameter_write_address = {consume_slot, parameter_half};
  assign parameter_write_data    = zero_parameter ? '0 : current[53:0];

  assign tap_v_valid   = record_done;
  assign tap_v_group   = record_group;
  assign tap_v_lane    = record_lane;
  assign tap_v_channel = record_channel;

  assign idle = (outstanding == '0);

endmodule
