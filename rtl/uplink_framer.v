module uplink_framer #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_toggle,
  input  wire         written_toggle,
  input  wire [7:0]   ready_line,
  input  wire [7:0]   ready_length,
  input  wire         ready_overtake,
  input  wire         status_request,
  output reg          status_req_toggle,
  input  wire         status_ack_toggle,
  input  wire [28:0]  status_bundle,
  input  wire [7:0]   crc_errors,
  input  wire [3:0]   strap,
  output reg          rd_men_south,
  output reg  [9:0]   rd_addr_south,
  output reg          rd_men_north,
  output reg  [9:0]   rd_addr_north,
  input  wire [255:0] rd_data,
  output reg  [11:0]  drained_gray,
  output reg          ul_valid,
  output reg  [7:0]   ul_data
);

  localparam [1:0]  LAST_LANE = LANES[1:0] - 2'd1;
  localparam [11:0] LANE_COUNT = LANES[11:0];
  localparam [7:0]  LANES_BYTE = LANES[7:0];

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_HANDSHAKE = 3'd1;
  localparam [2:0] STATE_CAPTURE = 3'd2;
  localparam [2:0] STATE_HEADER = 3'd3;
  localparam [2:0] STATE_PAYLOAD = 3'd4;
  localparam [2:0] STATE_CHECK = 3'd5;

  localparam [7:0] SYNC_BYTE = 8'ha5;
  localparam [7:0] TYPE_LINE = 8'h4c;
  localparam [7:0] TYPE_STATUS = 8'h53;

  wire ready_sync;
  wire written_sync;
  wire ack_sync;

  // line ready crossing
  reg         ready_seen;
  reg         ready_take;
  reg         written_seen;
  reg         line_waiting;
  reg  [7:0]  waiting_line;
  reg  [7:0]  waiting_length;
  reg         waiting_overtake;
  reg  [11:0] skip_units;
  reg         status_waiting;

  // packet in progress
  reg  [2:0]  state;
  reg         packet_line;
  reg  [7:0]  packet_number;
  reg  [7:0]  packet_length;
  reg         packet_overtake;
  reg  [7:0]  last_line_sent;
  reg  [28:0] snapshot;
  reg  [4:0]  byte_count;
  reg  [7:0]  unit_point;
  reg  [1:0]  unit_lane;

  // port b read pipeline
  reg         read_wait;
  reg         read_done;
  reg [223:0] unit_words;
  reg  [11:0] drained_count;

  // crc
  reg  [31:0] crc;
  reg         crc_feed;

  function [31:0] crc32_byte;
    input [31:0] crc_in;
    input [7:0]  data;
    integer bit_index;
    begin
      crc32_byte = crc_in ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        crc32_byte = {1'b0, crc32_byte[31:1]} ^ (crc32_byte[0] ? 32'hedb88320 : 32'd0);
      end
    end
  endfunction

  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ready_toggle),
    .q     (ready_sync)
  );

  sync_bit u_written_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (written_toggle),
    .q     (written_sync)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_toggle),
    .q     (ack_sync)
  );

  wire idle = state == STATE_IDLE;
  wire skip_step = idle & (skip_units != 12'd0);
  wire line_start = idle & ~skip_step & line_waiting;
  wire status_start = idle & ~skip_step & ~line_waiting & status_waiting;

  wire [11:0] waiting_units = ({4'd0, waiting_length} + 12'd1) * LANE_COUNT;
  wire        line_replace = ready_take & line_waiting & ~line_start;

  // waiting line and status request
  // a line that completes while another one still waits replaces it, and
  // the replaced line's units are counted as drained without being sent.
  // the replacing line inherits the replaced line's overtake bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      ready_take <= 1'b0;
      written_seen <= 1'b0;
      line_waiting <= 1'b0;
      waiting_line <= 8'd0;
      waiting_length <= 8'd0;
      waiting_overtake <= 1'b0;
      skip_units <= 12'd0;
      status_waiting <= 1'b0;
    end else begin
      ready_seen <= ready_sync;
      ready_take <= ready_sync ^ ready_seen;
      written_seen <= written_sync;
      line_waiting <= (line_waiting & ~line_start) | ready_take;
      status_waiting <= (status_waiting & ~status_start) | status_request;

      if (ready_take) begin
        waiting_line <= ready_line;
        waiting_length <= ready_length;
        waiting_overtake <= ready_overtake | (line_replace & waiting_overtake);
      end

      skip_units <= skip_units + (line_replace ? waiting_units : 12'd0) - {11'd0, skip_step};
    end
  end

  wire last_unit = (unit_lane == LAST_LANE) & (unit_point == packet_length);
  wire [1:0] next_lane = (unit_lane == LAST_LANE) ? 2'd0 : unit_lane + 2'd1;
  wire [7:0] next_point = (unit_lane == LAST_LANE) ? unit_point + 8'd1 : unit_point;
  wire next_last = (next_lane == LAST_LANE) & (next_point == packet_length);

  // The line-ready event comes with the first word of the last unit, and the other seven follow
  // only as fast as the samples arrive. The read of the last unit therefore waits, with ul_valid
  // low, until the last word is written. Each line flips both toggles once and in turn, so they
  // differ only while the newest ready line still lacks its last word. A later line's ready event,
  // in the cycle it is taken (ready_take) or while it waits, means the packet's own line is complete.
  wire last_written = (written_seen == ready_seen) | ready_take | line_waiting;
  wire last_wait = (state == STATE_PAYLOAD) & (byte_count == 5'd28) & next_last & ~last_written;
  wire [31:0] crc_next = crc32_byte(crc, ul_data);

  // header bytes
  wire      overtake_flag = packet_line ? packet_overtake : snapshot[23];
  reg [7:0] header_byte;

  always @(*) begin
    case (byte_count[3:0])
      4'd0: header_byte = SYNC_BYTE;
      4'd1: header_byte = packet_line ? TYPE_LINE : TYPE_STATUS;
      4'd2: header_byte = packet_line ? packet_number : last_line_sent;
      4'd3: header_byte = packet_line ? packet_length : 8'd0;
      4'd4: header_byte = LANES_BYTE;
      4'd5: header_byte = {snapshot[28:24], overtake_flag, snapshot[22:21]};
      4'd6: header_byte = {snapshot[20], 5'd0, snapshot[19:18]};
      4'd7: header_byte = snapshot[17:10];
      4'd8: header_byte = snapshot[7:0];
      4'd9: header_byte = {6'd0, snapshot[9:8]};
      4'd10: header_byte = {4'd0, strap};
      default: header_byte = crc_errors;
    endcase
  end

  // payload bytes, element by element, i then q, high byte first
  reg  [31:0] payload_word;
  reg  [7:0]  payload_byte;

  always @(*) begin
    case (byte_count[1:0])
      2'd0: payload_byte = payload_word[31:24];
      2'd1: payload_byte = payload_word[23:16];
      2'd2: payload_byte = payload_word[15:8];
      default: payload_byte = payload_word[7:0];
    endcase
  end

  // crc, low byte first
  reg [7:0] check_byte;

  always @(*) begin
    case (byte_count[1:0])
      2'd0: check_byte = ~crc_next[7:0];
      2'd1: check_byte = ~crc[15:8];
      2'd2: check_byte = ~crc[23:16];
      default: check_byte = ~crc[31:24];
    endcase
  end

  // packet sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      status_req_toggle <= 1'b0;
      packet_line <= 1'b0;
      packet_number <= 8'd0;
      packet_length <= 8'd0;
      packet_overtake <= 1'b0;
      last_line_sent <= 8'd0;
      snapshot <= 29'd0;
      byte_count <= 5'd0;
      unit_point <= 8'd0;
      unit_lane <= 2'd0;
      ul_valid <= 1'b0;
      ul_data <= 8'd0;
      crc <= 32'd0;
      crc_feed <= 1'b0;
    end else begin
      ul_valid <= 1'b0;
      ul_data <= 8'd0;
      crc_feed <= 1'b0;
      if (crc_feed) begin
        crc <= crc_next;
      end

      case (state)
        STATE_IDLE: begin
          if (line_start) begin
            packet_line <= 1'b1;
            packet_number <= waiting_line;
            packet_length <= waiting_length;
            packet_overtake <= waiting_overtake;
            last_line_sent <= waiting_line;
          end else begin
            packet_line <= 1'b0;
          end
          if (line_start || status_start) begin
            status_req_toggle <= ~status_req_toggle;
            state <= STATE_HANDSHAKE;
          end
        end

        STATE_HANDSHAKE: begin
          if (ack_sync == status_req_toggle) begin
            state <= STATE_CAPTURE;
          end
        end

        STATE_CAPTURE: begin
          snapshot <= status_bundle;
          byte_count <= 5'd0;
          unit_point <= 8'd0;
          unit_lane <= 2'd0;
          crc <= 32'hffffffff;
          state <= STATE_HEADER;
        end

        STATE_HEADER: begin
          ul_valid <= 1'b1;
          ul_data <= header_byte;
          crc_feed <= 1'b1;
          byte_count <= byte_count + 5'd1;
          if (byte_count == 5'd11) begin
            byte_count <= 5'd0;
            if (packet_line) begin
              state <= STATE_PAYLOAD;
            end else begin
              state <= STATE_CHECK;
            end
          end
        end

        STATE_PAYLOAD: begin
          if (!last_wait) begin
            ul_valid <= 1'b1;
            ul_data <= payload_byte;
            crc_feed <= 1'b1;
            byte_count <= byte_count + 5'd1;
          end
          if (byte_count == 5'd31) begin
            unit_lane <= next_lane;
            unit_point <= next_point;
            if (last_unit) begin
              state <= STATE_CHECK;
            end
          end
        end

        STATE_CHECK: begin
          ul_valid <= 1'b1;
          ul_data <= check_byte;
          byte_count <= byte_count + 5'd1;
          if (byte_count == 5'd3) begin
            byte_count <= 5'd0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // line memory reads, the first during the header and each next one four bytes before a unit ends
  wire       read_first = (state == STATE_HEADER) && packet_line && (byte_count == 5'd8);
  wire       read_next = (state == STATE_PAYLOAD) && (byte_count == 5'd28) && !last_unit && !last_wait;
  wire       read_issue = read_first | read_next;
  wire [9:0] read_addr = read_first ? 10'd0 : {next_lane, next_point};

  // One copy of the read request for each memory block, placed at the block's channel. The copies
  // are kept apart because synthesis merges equal registers into one set that drives both blocks.
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_men_south <= 1'b0;
      rd_addr_south <= 10'd0;
    end else begin
      rd_men_south <= read_issue;
      if (read_issue) begin
        rd_addr_south <= read_addr;
      end
    end
  end

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_men_north <= 1'b0;
      rd_addr_north <= 10'd0;
    end else begin
      rd_men_north <= read_issue;
      if (read_issue) begin
        rd_addr_north <= read_addr;
      end
    end
  end

  // read data lands in the wrapper flop two edges after the read is issued
  // and is taken here one edge later, as the last byte of the previous unit
  // goes out
  wire [11:0] drained_next = drained_count + 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_done <= 1'b0;
      unit_words <= 224'd0;
      payload_word <= 32'd0;
      drained_count <= 12'd0;
      drained_gray <= 12'd0;
    end else begin
      read_wait <= rd_men_south;
      read_done <= read_wait;

      // the word being sent is taken a byte ahead, off the path to ul_data;
      // element 0 goes straight to it and elements 1 to 7 wait
      if (read_done) begin
        payload_word <= rd_data[31:0];
        unit_words <= rd_data[255:32];
      end else if ((state == STATE_PAYLOAD) && (byte_count[1:0] == 2'd3) && (byte_count[4:2] != 3'd7)) begin
        payload_word <= unit_words[{byte_count[4:2], 5'd0} +: 32];
      end

      if (read_done || skip_step) begin
        drained_count <= drained_next;
        drained_gray <= drained_next ^ {1'b0, drained_next[11:1]};
      end
    end
  end

endmodule
