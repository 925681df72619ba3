`timescale 1ns / 1ps
`include "nerine_config.vh"

// the case folder, relative to the folder that the bench runs in
`ifndef NERINE_CASES
`define NERINE_CASES "tests/cases"
`endif

module nerine_tb;

  localparam int LANES = `NERINE_LANES;
  localparam int UNIT_BYTES = 32;
  localparam int POINT_BYTES = LANES * UNIT_BYTES;
  localparam int TABLE_POINTS = 24;
  localparam int RX_BYTES = 1 << 18;
  localparam int EXPECT_WORDS = 40000;
  localparam int ADC_FILE_WORDS = 16384;
  localparam int REG_WORDS = 64;
  localparam int RUN_WORDS = 64;
  localparam int DL_GAP = 6;

  // a BIST run with both clocks at 100 MHz, and the accepted error of its measurement
  localparam int BIST_CYCLES = 21145;
  localparam int BIST_WINDOW = 100;

  // the two port-B clock switches take about 7 cycles each, one more or less with the link phase
  localparam int BIST_SPREAD = 2;

  // arms are refused until about 22,160 cycles after a BIST start with 10-cycle frames
  localparam int SETTLE_CYCLES = 22160;

  // a stream started this many core cycles before the end of a BIST run, counted from the first
  // nibble of its start, brings element 0 of frame 32 to the comb in the middle of the comb clear
  localparam int CLEAR_STREAM_LEAD = 283;

  // a stream started this many core cycles before the end of a BIST run, counted the same way,
  // has lane 0's decimation of frame 32 leave the comb about 100 cycles after the comb clear, so
  // the comb settles about 130 cycles before the 96 frames of the settling are over
  localparam int SETTLED_STREAM_LEAD = 160;

  // an arm sent this many core cycles after the adc word of slot 0 of a frame reaches the core
  // about 24 cycles after the next frame starts
  localparam int SETTLE_ARM_CYCLES = 21;

  // with the adc clock stopped ahead of element 0, an arm whose first nibble leads the adc restart
  // on a falling link edge by this many link cycles reaches the core 4 core cycles after element 0
  // enters the comb and 2 before it leaves. The restart puts the adc clock in phase with the link
  // clock, so both crossings round alike and the spacing holds at every drawn clock phase.
  localparam int COMB_ARM_RESTART = 2;

  // core cycles that the adc FIFO absorbs at any phase
  localparam int FIFO_PAUSE = 6;

  // link cycles that a line packet may wait for its last unit, above the longest adc stop of a test
  localparam int UL_HOLD_CYCLES = 2000;

  // after the adc clock restarts, the domain leaves reset at edge 2 and core_ready is through
  // its two-flop synchronizer at edge 4, so the word sampled at edge 4 is the first written
  localparam int ADC_FIRST_EDGE = 4;

  // a CONTROL write whose first nibble leads a packet's first byte by this many core cycles acts
  // in the cycle of that packet's status snapshot, and clears are swept over this many cycles
  localparam int SNAPSHOT_LEAD = 27;
  localparam int SNAPSHOT_SWEEP = 8;

  // register map
  localparam bit [7:0] REG_LINE_LENGTH = 8'h10;
  localparam bit [7:0] REG_CONTROL = 8'h11;
  localparam bit [7:0] REG_BIAS_EN = 8'h12;
  localparam bit [7:0] REG_STATUS_REQUEST = 8'h13;
  localparam bit [31:0] CMD_ARM = 32'h1;
  localparam bit [31:0] CMD_BIST_START = 32'h2;
  localparam bit [31:0] CMD_STATUS_CLEAR = 32'h4;

  // header flag bits
  localparam bit [7:0] FLAG_OVERFLOW = 8'h01;
  localparam bit [7:0] FLAG_REALIGN = 8'h02;
  localparam bit [7:0] FLAG_OVERTAKE = 8'h04;
  localparam bit [7:0] FLAG_ARM_REFUSED = 8'h08;
  localparam bit [7:0] FLAG_BIST_REFUSED = 8'h10;
  localparam bit [7:0] FLAG_BIST_BUSY = 8'h20;
  localparam bit [7:0] FLAG_BIST_DONE = 8'h40;

  localparam bit [7:0] TYPE_LINE = 8'h4C;
  localparam bit [7:0] TYPE_STATUS = 8'h53;

  // downlink packet kinds
  localparam int GOOD = 0;
  localparam int BAD_CRC = 1;
  localparam int SHORT = 2;
  localparam int LONG = 3;

  // clocks that a test can stop
  localparam int CORE = 0;
  localparam int ADC = 1;
  localparam int LINK = 2;

  // adc word sources
  localparam int ADC_IDLE = 0;
  localparam int ADC_NOISE = 1;
  localparam int ADC_FILE = 2;
  localparam int ADC_GARBAGE = 3;
  localparam int ADC_PATTERN = 4;

  logic [15:0] adc_data = 16'h0;
  logic adc_frame = 1'b0;
  logic adc_clk = 1'b0;
  logic [3:0] dl_data = 4'h0;
  logic dl_strobe = 1'b0;
  logic dl_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] strap = 4'h5;
  wire [7:0] ul_data;
  wire ul_valid;
  wire ul_clk;

  nerine dut (
    .adc_data (adc_data),
    .adc_frame(adc_frame),
    .adc_clk  (adc_clk),
    .dl_data  (dl_data),
    .dl_strobe(dl_strobe),
    .dl_clk   (dl_clk),
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .strap    (strap),
    .ul_data  (ul_data),
    .ul_valid (ul_valid),
    .ul_clk   (ul_clk)
  );

  string test_name = "workload";
  realtime watchdog_ns = 1.0e6;

  // clocks

  real core_period = 10.0;
  real adc_period = 10.0;
  real link_period = 10.0;
  real adc_offset = 0.0;
  real link_offset = 0.0;
  real adc_drift = 0.0;
  bit core_run = 1'b1;
  bit adc_run = 1'b1;
  bit link_run = 1'b1;
  bit clocks_go = 1'b0;
  longint core_cycles = 0;
  longint adc_edges = 0;
  longint link_edges = 0;

  initial begin
    wait (clocks_go);
    forever begin
      if (!core_run) wait (core_run);
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // adc_drift lengthens (or shortens) every adc cycle to slide its phase against core_clk
  initial begin
    wait (clocks_go);
    #(adc_offset);
    forever begin
      if (!adc_run) wait (adc_run);
      #(adc_period / 2.0) adc_clk = 1'b1;
      #(adc_period / 2.0 + adc_drift) adc_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_go);
    #(link_offset);
    forever begin
      if (!link_run) wait (link_run);
      #(link_period / 2.0) dl_clk = 1'b1;
      #(link_period / 2.0) dl_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycles = core_cycles + 1;
  always @(posedge adc_clk) adc_edges = adc_edges + 1;
  always @(posedge dl_clk) link_edges = link_edges + 1;

  longint ul_clk_edges = 0;
  always @(posedge ul_clk) ul_clk_edges = ul_clk_edges + 1;

  task automatic ul_clk_count(input int cycles, output int edges);
    longint first = ul_clk_edges;
    wait_core(cycles);
    edges = int'(ul_clk_edges - first);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge dl_clk);
  endtask

  // core_clk misses the given number of rising edges
  task automatic pause_core(input int edges);
    @(posedge core_clk);
    core_run = 1'b0;
    #(core_period / 2.0 + edges * core_period);
    core_run = 1'b1;
  endtask

  task automatic stop_clock(input int which);
    case (which)
      CORE: core_run = 1'b0;
      ADC: adc_run = 1'b0;
      default: link_run = 1'b0;
    endcase
    #(2.0 * link_period + 2.0 * core_period);
  endtask

  // failure and pass

  task automatic fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  initial begin
    wait (clocks_go);
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog time-out, test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // adc source

  int adc_mode = ADC_IDLE;
  int start_mode = ADC_IDLE;
  bit start_pending = 1'b0;
  longint start_edge = 0;
  longint stream_word = 0;
  int stream_slot = 0;
  bit [31:0] noise_seed = 32'h1;
  bit [31:0] noise_state = 32'h1;
  bit [17:0] adc_file [0:ADC_FILE_WORDS-1];
  int adc_file_words = 0;
  longint garbage_last_edge = 0;
  int force_marker_slot = -1;
  bit drop_next_marker = 1'b0;

  // one frame repeated, every element with its own value
  localparam int PATTERN_POINTS = 10;
  bit signed [15:0] frame_pattern [10] = '{16'sd12000, -16'sd9000, 16'sd3100, -16'sd5300, 16'sd7700,
                                           -16'sd9900, 16'sd12100, -16'sd14300, 16'sd16500, -16'sd18700};

  function automatic bit [15:0] next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state[31:16];
  endfunction

  // words change on the falling edge so that each is centred on the rising edge that samples it
  always @(negedge adc_clk) begin
    bit marker;
    bit [15:0] sample;
    if (start_pending && adc_edges + 1 >= start_edge) begin
      adc_mode = start_mode;
      start_pending = 1'b0;
      stream_word = 0;
      stream_slot = 0;
      noise_state = noise_seed;
    end
    case (adc_mode)
      ADC_IDLE: begin
        adc_frame = 1'b0;
        adc_data = 16'h0;
      end
      ADC_GARBAGE: begin
        if (garbage_last_edge == 0 || adc_edges < garbage_last_edge) begin
          adc_frame = ($urandom % 4) == 0;
          adc_data = 16'($urandom);
        end else begin
          adc_frame = 1'b0;
          adc_data = 16'h0;
        end
      end
      default: begin
        if (force_marker_slot > 0 && stream_slot == force_marker_slot) begin
          stream_slot = 0;
          force_marker_slot = -1;
        end
        marker = stream_slot == 0;
        sample = 16'h0;
        if (adc_mode == ADC_NOISE) begin
          sample = next_noise();
        end else if (adc_mode == ADC_PATTERN) begin
          sample = frame_pattern[stream_slot];
        end else if (stream_word < adc_file_words) begin
          marker = adc_file[stream_word][16];
          sample = adc_file[stream_word][15:0];
        end
        if (marker && drop_next_marker) begin
          marker = 1'b0;
          drop_next_marker = 1'b0;
        end
        adc_frame = marker;
        adc_data = sample;
        stream_word = stream_word + 1;
        stream_slot = (stream_slot + 1) % 10;
      end
    endcase
  end

  // frame 0 goes out on the next falling edge
  task automatic start_stream(input int mode, input bit [31:0] seed);
    noise_seed = seed;
    start_mode = mode;
    start_edge = 0;
    start_pending = 1'b1;
    wait (!start_pending);
  endtask

  task automatic wait_frame(input longint frame);
    while (stream_word < 10 * frame + 1) @(posedge adc_clk);
  endtask

  task automatic load_adc_file(input string name);
    for (int i = 0; i < ADC_FILE_WORDS; i++) adc_file[i] = 18'h20000;
    $readmemh($sformatf("%s/%s_adc.hex", `NERINE_CASES, name), adc_file);
    adc_file_words = 0;
    while (adc_file_words < ADC_FILE_WORDS && !adc_file[adc_file_words][17]) adc_file_words++;
    if (adc_file_words == 0) fail($sformatf("no words in %s/%s_adc.hex", `NERINE_CASES, name));
  endtask

  // downlink

  bit dl_busy = 1'b0;

  function automatic bit [7:0] crc8(input bit [43:0] bits);
    bit [7:0] crc = 8'h00;
    for (int i = 43; i >= 0; i--) begin
      bit feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [51:0] dl_word(input bit [3:0] device, input bit [7:0] address,
                                        input bit [31:0] data, input int kind);
    bit [7:0] crc = crc8({device, address, data});
    if (kind == BAD_CRC) crc = crc ^ (8'h01 << ($urandom % 8));
    return {device, address, data, crc};
  endfunction

  function automatic int dl_count(input int kind);
    return kind == SHORT ? 12 : kind == LONG ? 14 : 13;
  endfunction

  // the first nibble goes out at once, the rest on the following falling edges
  task automatic dl_shift(input bit [51:0] word, input int count);
    for (int i = 0; i < count; i++) begin
      if (i > 0) @(negedge dl_clk);
      dl_strobe = 1'b1;
      dl_data = (i < 13) ? word[51 - 4 * i -: 4] : 4'($urandom);
    end
    @(negedge dl_clk);
    dl_strobe = 1'b0;
    dl_data = 4'h0;
  endtask

  task automatic dl_packet(input bit [3:0] device, input bit [7:0] address, input bit [31:0] data,
                           input int kind = GOOD);
    while (dl_busy) @(negedge dl_clk);
    dl_busy = 1'b1;
    @(negedge dl_clk);
    dl_shift(dl_word(device, address, data, kind), dl_count(kind));
    repeat (DL_GAP) @(negedge dl_clk);
    dl_busy = 1'b0;
  endtask

  task automatic write_reg(input bit [7:0] address, input bit [31:0] data);
    dl_packet(strap, address, data, GOOD);
  endtask

  // restarts a stopped link clock so that its edge number first samples the first nibble
  task automatic dl_packet_at_edge(input int sample_edge, input bit [7:0] address, input bit [31:0] data);
    longint base = link_edges;
    dl_busy = 1'b1;
    link_run = 1'b1;
    if (sample_edge > 1) begin
      while (link_edges < base + sample_edge - 1) @(posedge dl_clk);
      @(negedge dl_clk);
    end
    dl_shift(dl_word(strap, address, data, GOOD), 13);
    repeat (DL_GAP) @(negedge dl_clk);
    dl_busy = 1'b0;
  endtask

  // the first nibble goes out on the falling edge after the given rising link edge
  task automatic write_reg_at_edge(input longint link_edge, input bit [7:0] address, input bit [31:0] data);
    while (dl_busy) @(negedge dl_clk);
    dl_busy = 1'b1;
    @(negedge dl_clk);
    if (link_edges > link_edge) fail($sformatf("downlink busy past link edge %0d", link_edge));
    while (link_edges < link_edge) @(negedge dl_clk);
    dl_shift(dl_word(strap, address, data, GOOD), 13);
    repeat (DL_GAP) @(negedge dl_clk);
    dl_busy = 1'b0;
  endtask

  // the first nibble goes out on the first falling link edge after the given core cycle
  task automatic write_reg_at_cycle(input longint cycle, input bit [7:0] address, input bit [31:0] data);
    while (dl_busy) @(negedge dl_clk);
    dl_busy = 1'b1;
    if (core_cycles >= cycle) fail($sformatf("downlink busy past core cycle %0d", cycle));
    while (core_cycles < cycle) @(posedge core_clk);
    @(negedge dl_clk);
    dl_shift(dl_word(strap, address, data, GOOD), 13);
    repeat (DL_GAP) @(negedge dl_clk);
    dl_busy = 1'b0;
  endtask

  task automatic arm(input int length);
    write_reg(REG_LINE_LENGTH, length - 1);
    write_reg(REG_CONTROL, CMD_ARM);
  endtask

  task automatic command(input bit [31:0] bits);
    write_reg(REG_CONTROL, bits);
  endtask

  bit [39:0] reg_file [0:REG_WORDS-1];

  task automatic send_case_regs(input string name, input bit used_lanes_only = 1'b0);
    for (int i = 0; i < REG_WORDS; i++) reg_file[i] = 40'hFFFFFFFFFF;
    $readmemh($sformatf("%s/%s_regs.hex", `NERINE_CASES, name), reg_file);
    if (reg_file[0] == 40'hFFFFFFFFFF) fail($sformatf("no writes in %s/%s_regs.hex", `NERINE_CASES, name));
    for (int i = 0; i < REG_WORDS && reg_file[i] != 40'hFFFFFFFFFF; i++) begin
      if (!(used_lanes_only && reg_file[i][39:32] < 8'h10 && reg_file[i][39:34] >= LANES))
        write_reg(reg_file[i][39:32], reg_file[i][31:0]);
    end
  endtask

  // uplink receiver

  bit [7:0] rx_data [0:RX_BYTES-1];
  int rx_fill = 0;
  int rx_length = 0;
  longint rx_first_cycle = 0;
  int rx_paused = 0;
  bit checks_on = 1'b0;
  int packets = 0;
  int line_packets_started = 0;
  int aborted_packets = 0;
  int pkt_start [$];
  int pkt_length [$];
  longint pkt_cycle [$];
  int pkt_pause [$];
  int line_pkts [$];
  int status_pkts [$];
  int lines_used = 0;
  int status_used = 0;

  function automatic bit [31:0] crc32_byte(input bit [31:0] crc, input bit [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [7:0] pb(input int index, input int offset);
    return rx_data[pkt_start[index] + offset];
  endfunction

  task automatic finish_packet();
    int start = rx_fill - rx_length;
    int length = rx_length;
    int size;
    bit [31:0] crc = 32'hFFFFFFFF;
    bit [31:0] sent;
    rx_length = 0;
    if (length < 16)
      fail($sformatf("uplink packet %0d has only %0d bytes", packets, length));
    if (rx_data[start] != 8'hA5 || rx_data[start + 4] != LANES)
      fail($sformatf("uplink packet %0d starts %02h %02h %02h %02h %02h, not A5 .. .. .. %02h",
                     packets, rx_data[start], rx_data[start + 1], rx_data[start + 2],
                     rx_data[start + 3], rx_data[start + 4], LANES));
    if (rx_data[start + 1] == TYPE_LINE) size = 16 + (int'(rx_data[start + 3]) + 1) * POINT_BYTES;
    else if (rx_data[start + 1] == TYPE_STATUS) size = 16;
    else fail($sformatf("uplink packet %0d has type %02h", packets, rx_data[start + 1]));
    if (length != size)
      fail($sformatf("uplink packet %0d (type %02h, length byte %02h) has %0d bytes, should have %0d",
                     packets, rx_data[start + 1], rx_data[start + 3], length, size));
    if (rx_data[start + 1] == TYPE_STATUS && rx_data[start + 3] != 8'h00)
      fail($sformatf("status packet %0d has length byte %02h", packets, rx_data[start + 3]));
    if (rx_data[start + 6][6:2] != 0 || rx_data[start + 9][7:2] != 0 || rx_data[start + 10][7:4] != 0)
      fail($sformatf("uplink packet %0d has reserved header bits set (%02h %02h %02h)", packets,
                     rx_data[start + 6], rx_data[start + 9], rx_data[start + 10]));
    for (int i = 0; i < length - 4; i++) crc = crc32_byte(crc, rx_data[start + i]);
    crc = ~crc;
    sent = {rx_data[start + length - 1], rx_data[start + length - 2],
            rx_data[start + length - 3], rx_data[start + length - 4]};
    if (sent != crc)
      fail($sformatf("uplink packet %0d (type %02h) carries CRC-32 %08h, the bytes give %08h",
                     packets, rx_data[start + 1], sent, crc));
    pkt_start.push_back(start);
    pkt_length.push_back(length);
    pkt_cycle.push_back(rx_first_cycle);
    pkt_pause.push_back(rx_paused);
    rx_paused = 0;
    if (rx_data[start + 1] == TYPE_LINE) line_pkts.push_back(packets);
    else status_pkts.push_back(packets);
    packets = packets + 1;
  endtask

  // a line packet may hold ul_valid low before the last four bytes of the unit before its last
  // unit, until that unit is complete. Any other low cycle ends a packet, which must then have the
  // length that its header gives
  int rx_size = 0;
  int rx_held = 0;
  bit rx_ended = 1'b0;

  function automatic bit rx_hold_point();
    return rx_length > 4 && rx_data[rx_fill - rx_length + 1] == TYPE_LINE && rx_length == rx_size - UNIT_BYTES - 8;
  endfunction

  // the byte launched on a rising link edge is taken on the falling edge of the forwarded clock
  always @(negedge ul_clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      if (rx_length != 0) aborted_packets = aborted_packets + 1;
      rx_fill = rx_fill - rx_length;
      rx_length = 0;
      rx_held = 0;
      rx_paused = 0;
      rx_ended = 1'b0;
    end else if (ul_valid) begin
      if (rx_ended) fail($sformatf("ul_valid stays high after packet %0d of %0d bytes", packets - 1, rx_size));
      if (rx_fill >= RX_BYTES) fail("uplink byte store is full");
      if (rx_length == 0) begin
        rx_first_cycle = core_cycles;
      end
      rx_held = 0;
      rx_data[rx_fill] = ul_data;
      rx_fill = rx_fill + 1;
      rx_length = rx_length + 1;
      if (rx_length == 2 && ul_data == TYPE_LINE) line_packets_started = line_packets_started + 1;
      if (rx_length == 4)
        rx_size = rx_data[rx_fill - 3] == TYPE_LINE ? 16 + (int'(ul_data) + 1) * POINT_BYTES : 16;
      if (rx_length >= 4 && rx_length == rx_size) begin
        finish_packet();
        rx_ended = 1'b1;
      end
    end else begin
      rx_ended = 1'b0;
      if (ul_data != 8'h00) fail($sformatf("ul_data is %02h while ul_valid is low", ul_data));
      if (rx_hold_point()) begin
        rx_held = rx_held + 1;
        rx_paused = rx_paused + 1;
        if (rx_held > UL_HOLD_CYCLES)
          fail($sformatf("uplink packet %0d held with ul_valid low for over %0d cycles after %0d of %0d bytes",
                         packets, UL_HOLD_CYCLES, rx_length, rx_size));
      end else if (rx_length != 0) begin
        finish_packet();
      end
    end
  end

  task automatic wait_line(output int index, input int limit_cycles, input string what);
    realtime deadline = $realtime + limit_cycles * core_period;
    while (line_pkts.size() <= lines_used) begin
      if ($realtime > deadline) fail($sformatf("time-out after %0d core cycles waiting for %s", limit_cycles, what));
      #20;
    end
    index = line_pkts[lines_used];
    lines_used = lines_used + 1;
  endtask

  task automatic wait_status(output int index, input int limit_cycles, input string what);
    realtime deadline = $realtime + limit_cycles * core_period;
    while (status_pkts.size() <= status_used) begin
      if ($realtime > deadline) fail($sformatf("time-out after %0d core cycles waiting for %s", limit_cycles, what));
      #20;
    end
    index = status_pkts[status_used];
    status_used = status_used + 1;
  endtask

  task automatic wait_line_start(input int count, input int limit_cycles, input string what);
    realtime deadline = $realtime + limit_cycles * core_period;
    while (line_packets_started < count) begin
      if ($realtime > deadline) fail($sformatf("time-out after %0d core cycles waiting for %s", limit_cycles, what));
      #10;
    end
  endtask

  task automatic no_status_pending(input string what);
    if (status_pkts.size() != status_used)
      fail($sformatf("a status packet arrived that nothing asked for (%s)", what));
  endtask

  task automatic no_line_pending(input string what);
    if (line_pkts.size() != lines_used)
      fail($sformatf("%0d line packet(s) arrived that no arm asked for (%s)", line_pkts.size() - lines_used, what));
  endtask

  // nothing may leave the uplink for the given time
  task automatic quiet(input int cycles, input string what);
    int count_before = packets;
    realtime deadline = $realtime + cycles * core_period;
    while ($realtime < deadline) begin
      if (packets != count_before || rx_length != 0)
        fail($sformatf("an uplink packet appeared after %s", what));
      #20;
    end
  endtask

  task automatic forget_packets();
    lines_used = line_pkts.size();
    status_used = status_pkts.size();
  endtask

  // header fields that the tests set

  bit [7:0] want_temp_high = 8'h00;
  bit [7:0] want_temp_low = 8'h00;
  bit [7:0] want_crc_errors = 8'h00;

  function automatic bit [95:0] header(input bit [7:0] kind, input bit [7:0] number,
                                       input bit [7:0] length_m1, input bit [7:0] flags);
    // the memories pass BIST here, so both fail map bytes are 0
    return {8'hA5, kind, number, length_m1, 8'(LANES), flags, want_temp_high, want_temp_low,
            16'h0000, {4'h0, strap}, want_crc_errors};
  endfunction

  function automatic string byte_place(input int offset, input int length);
    int body = offset - 12;
    string part [4] = '{"I[15:8]", "I[7:0]", "Q[15:8]", "Q[7:0]"};
    if (offset < 12) return $sformatf("header byte %0d", offset);
    if (offset >= length - 4) return $sformatf("CRC byte %0d", offset - length + 4);
    return $sformatf("payload byte %0d (point %0d lane %0d element %0d %s)", offset,
                     body / POINT_BYTES, (body % POINT_BYTES) / UNIT_BYTES, (body % UNIT_BYTES) / 4,
                     part[body % 4]);
  endfunction

  task automatic check_header(input int index, input bit [95:0] want, input string what);
    for (int i = 0; i < 12; i++) begin
      if (pb(index, i) != want[95 - 8 * i -: 8])
        fail($sformatf("%s: header byte %0d is %02h, should be %02h", what, i, pb(index, i), want[95 - 8 * i -: 8]));
    end
  endtask

  task automatic check_status(input int index, input bit [7:0] number, input bit [7:0] flags, input string what);
    check_header(index, header(TYPE_STATUS, number, 8'h00, flags), what);
  endtask

  task automatic request_status(output int index, input string what);
    no_status_pending(what);
    write_reg(REG_STATUS_REQUEST, $urandom);
    wait_status(index, 40000, $sformatf("status packet (%s)", what));
  endtask

  task automatic status_is(input bit [7:0] number, input bit [7:0] flags, input string what);
    int index;
    request_status(index, what);
    check_status(index, number, flags, what);
  endtask

  // runs of dl_strobe from the downlink case, with the error count that the model gives after
  // each word: repeat[3] nibbles[2] gap[2] check[1] count[2] and 32 nibbles, the first on the left
  bit [167:0] run_file [0:RUN_WORDS-1];

  // dl_strobe stays low for gap rising edges after the run, also before a run that follows at once
  task automatic dl_run(input bit [127:0] nibbles, input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge dl_clk);
      dl_strobe = 1'b1;
      dl_data = nibbles[127 - 4 * i -: 4];
    end
    @(negedge dl_clk);
    dl_strobe = 1'b0;
    dl_data = 4'h0;
    repeat (gap - 1) @(negedge dl_clk);
  endtask

  task automatic replay_downlink(input bit [7:0] number, input bit [7:0] flags);
    string path = $sformatf("%s/downlink_runs.hex", `NERINE_CASES);
    int checks = 0;
    for (int i = 0; i < RUN_WORDS; i++) run_file[i] = '1;
    $readmemh(path, run_file);
    if (run_file[0] == '1) fail($sformatf("no runs in %s", path));
    for (int i = 0; i < RUN_WORDS && run_file[i] != '1; i++) begin
      int repeats = int'(run_file[i][167:156]);
      int count = int'(run_file[i][155:148]);
      int gap = int'(run_file[i][147:140]);
      if (count < 1 || count > 32 || gap < 1) fail($sformatf("%s: word %0d is not a run", path, i));
      while (dl_busy) @(negedge dl_clk);
      dl_busy = 1'b1;
      repeat (repeats) dl_run(run_file[i][127:0], count, gap);
      dl_busy = 1'b0;
      if (run_file[i][139:136] != 4'h0) begin
        want_crc_errors = run_file[i][135:128];
        status_is(number, flags, $sformatf("status after downlink run %0d (%0d nibbles, %0d times)", i, count, repeats));
        checks++;
      end
    end
    if (checks == 0) fail($sformatf("%s asks for no status", path));
    $display("registers: %0d error counts of the downlink case match the model", checks);
  endtask

  // model packets

  bit [8:0] model_mem [0:EXPECT_WORDS-1];
  int model_start [$];
  int model_length [$];
  bit [7:0] table_bytes [0:TABLE_POINTS*POINT_BYTES-1];

  task automatic load_model(input string name);
    string path = $sformatf("%s/%s_l%0d_expect.hex", `NERINE_CASES, name, LANES);
    int at = 0;
    for (int i = 0; i < EXPECT_WORDS; i++) model_mem[i] = 9'h1FF;
    $readmemh(path, model_mem);
    model_start.delete();
    model_length.delete();
    while (model_mem[at] != 9'h100) begin
      int size;
      if (model_mem[at] != 9'h0A5 || at + 16 > EXPECT_WORDS) fail($sformatf("%s is not a list of packets (word %0d)", path, at));
      size = 16 + (int'(model_mem[at + 3]) + 1) * POINT_BYTES;
      model_start.push_back(at);
      model_length.push_back(size);
      at += size;
      if (at >= EXPECT_WORDS) fail($sformatf("%s has no end marker", path));
    end
    if (model_start.size() == 0) fail($sformatf("%s holds no packet", path));
  endtask

  function automatic int model_points(input int k);
    return int'(model_mem[model_start[k] + 3]) + 1;
  endfunction

  task automatic check_model_packet(input int index, input int k, input string what);
    int start = model_start[k];
    int length = model_length[k];
    if (pkt_length[index] != length)
      fail($sformatf("%s: %0d bytes, the model sends %0d", what, pkt_length[index], length));
    for (int i = 0; i < length; i++) begin
      if (pb(index, i) != model_mem[start + i][7:0]) begin
        int total = 0;
        for (int j = i; j < length; j++) begin
          if (pb(index, j) != model_mem[start + j][7:0]) begin
            if (total < 8)
              $display("  %s: %02h, model %02h", byte_place(j, length), pb(index, j), model_mem[start + j][7:0]);
            total++;
          end
        end
        $display("  %0d of %0d bytes differ", total, length);
        fail($sformatf("%s: %s is %02h, the model gives %02h", what, byte_place(i, length),
                       pb(index, i), model_mem[start + i][7:0]));
      end
    end
  endtask

  // payload of the workload case by point: lines that start at another point of that case use it
  task automatic load_point_table();
    load_model("workload");
    if (model_start.size() != 3) fail("the workload case should hold three line packets");
    for (int k = 0; k < 3; k++) begin
      if (model_points(k) != 8) fail("the workload case should hold lines of 8 points");
      for (int i = 0; i < 8 * POINT_BYTES; i++)
        table_bytes[k * 8 * POINT_BYTES + i] = model_mem[model_start[k] + 12 + i][7:0];
    end
  endtask

  // lists the first few differing payload bytes before a failure
  task automatic report_differences(input int index, input int offset, input bit [7:0] want [],
                                    input int from, input int count);
    int shown = 0;
    int total = 0;
    for (int i = 0; i < count; i++) begin
      if (pb(index, offset + i) != want[from + i]) begin
        total++;
        if (shown < 8) begin
          $display("  %s: %02h, model %02h", byte_place(offset + i, pkt_length[index]), pb(index, offset + i), want[from + i]);
          shown++;
        end
      end
    end
    $display("  %0d of %0d bytes differ", total, count);
  endtask

  task automatic check_table_line(input int index, input int number, input int length,
                                  input int first_point, input bit [7:0] flags, input string what);
    check_header(index, header(TYPE_LINE, 8'(number), 8'(length - 1), flags), what);
    if (first_point + length > TABLE_POINTS) fail($sformatf("%s: points beyond the workload case", what));
    for (int i = 0; i < length * POINT_BYTES; i++) begin
      if (pb(index, 12 + i) != table_bytes[first_point * POINT_BYTES + i]) begin
        report_differences(index, 12, table_bytes, first_point * POINT_BYTES, length * POINT_BYTES);
        fail($sformatf("%s (from workload point %0d): %s is %02h, the model gives %02h", what, first_point,
                       byte_place(12 + i, pkt_length[index]), pb(index, 12 + i),
                       table_bytes[first_point * POINT_BYTES + i]));
      end
    end
  endtask

  // FREQ, KP and KI stay at 0, so every lane mixes with cosine 32767 and sine 0 and Q is 0. A line
  // from frame 0 starts with every integrator and comb delay at 0
  function automatic bit [31:0] pattern_word(input int element, input int lane, input int point);
    longint mixed = (longint'(frame_pattern[element + 2]) * 32767 + 8192) >>> 14;
    bit [31:0] delay [3] = '{32'h0, 32'h0, 32'h0};
    bit [31:0] comb [3];
    longint rounded;
    for (int decimation = 0; decimation <= point; decimation++) begin
      longint samples = 32 * decimation + 8 * lane + 1;
      bit [31:0] sum = 32'(mixed * (samples * (samples + 1) * (samples + 2) / 6));
      comb[0] = sum - delay[0];
      comb[1] = comb[0] - delay[1];
      comb[2] = comb[1] - delay[2];
      delay[0] = sum;
      delay[1] = comb[0];
      delay[2] = comb[1];
    end
    rounded = (longint'($signed(comb[2])) + 32768) >>> 16;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return {16'(rounded), 16'h0000};
  endfunction

  task automatic check_pattern_line(input int index, input int length, input bit [7:0] flags, input string what);
    bit [31:0] word;
    int offset;
    check_header(index, header(TYPE_LINE, 8'd0, 8'(length - 1), flags), what);
    for (int point = 0; point < length; point++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          word = pattern_word(element, lane, point);
          offset = 12 + point * POINT_BYTES + lane * UNIT_BYTES + element * 4;
          for (int i = 0; i < 4; i++) begin
            if (pb(index, offset + i) != word[31 - 8 * i -: 8])
              fail($sformatf("%s: %s is %02h, should be %02h", what, byte_place(offset + i, pkt_length[index]),
                             pb(index, offset + i), word[31 - 8 * i -: 8]));
          end
        end
      end
    end
  endtask

  // a line armed twelve frames after a lane-0 decimation starts with the next one
  task automatic arm_between_decimations(input int length, output int first_point);
    while (((stream_word / 10) % 32) != 12) @(posedge adc_clk);
    first_point = int'(stream_word / 320) + 1;
    arm(length);
  endtask

  // reset

  task automatic pulse_reset(input real width = 100.0);
    rst_n = 1'b0;
    #(width - 1.0);
    if (ul_valid !== 1'b0 || ul_data !== 8'h00)
      fail($sformatf("uplink not idle in reset (ul_valid %b, ul_data %02h)", ul_valid, ul_data));
    #(1.0);
    rst_n = 1'b1;
  endtask

  // cases from the model, lines back to back from frame 0

  task automatic start_case(input string name, input int mode, input bit [31:0] seed);
    send_case_regs(name);
    arm(model_points(0));
    if (model_start.size() > 1) arm(model_points(1));
    wait_link(40);
    start_stream(mode, seed);
  endtask

  // line k + 2 is armed when the packet of line k starts
  task automatic finish_case(input string name, input int limit_cycles, output longint first_cycle,
                             output longint last_cycle);
    int index;
    int base = line_packets_started;
    for (int k = 2; k < model_start.size(); k++) begin
      wait_line_start(base + k - 1, limit_cycles, $sformatf("%s line packet %0d", name, k - 2));
      arm(model_points(k));
    end
    for (int k = 0; k < model_start.size(); k++) begin
      wait_line(index, limit_cycles, $sformatf("%s line packet %0d", name, k));
      check_model_packet(index, k, $sformatf("%s line packet %0d", name, k));
      if (k == 0) first_cycle = pkt_cycle[index];
      last_cycle = pkt_cycle[index];
      $display("%s: line %0d of %0d points matches the model (%0d bytes)", name, k, model_points(k), pkt_length[index]);
    end
  endtask

  // tests

  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    int points = 0;
    int mean;
    load_model("workload");
    wait_core(200);
    start_case("workload", ADC_NOISE, 32'h01234567);
    finish_case("workload", 20000, first_cycle, last_cycle);

    // a line point is complete when its last lane's decimation is written. Each line packet
    // starts a fixed number of cycles after its line's last point, so the core cycles between
    // the first bytes of the first and the last line packets, divided by the points of the
    // lines completed in between, give the mean spacing of completed line points (rounded to
    // a whole cycle)
    for (int k = 1; k < model_start.size(); k++) points += model_points(k);
    mean = int'((last_cycle - first_cycle + points / 2) / points);
    $display("workload: %0d core cycles for %0d line points", last_cycle - first_cycle, points);
    $display("FIGURE line_point_cycles %0d", mean);
    if (mean > 320) fail($sformatf("mean line point spacing %0d core cycles is over 320", mean));
    status_is(8'(model_start.size() - 1), 8'h00, "status after the workload");
    no_line_pending("workload");
  endtask

  // the case runs with the link clock at 80 MHz, then again after a reset at 100 MHz
  task automatic test_lines();
    longint first_cycle;
    longint last_cycle;
    int index;
    load_model("lines");
    wait_core(200);
    start_case("lines", ADC_NOISE, 32'h0BADCAFE);
    finish_case("lines", 250000, first_cycle, last_cycle);

    // two lines of 100 points back to back: the drain count passes the line end
    arm(100);
    arm(100);
    for (int k = 0; k < 2; k++) begin
      wait_line(index, 80000, $sformatf("line of 100 points %0d", k));
      check_header(index, header(TYPE_LINE, 8'(3 + k), 8'd99, 8'h00), $sformatf("line of 100 points %0d", k));
      $display("lines: line %0d of 100 points, no overtake flag", 3 + k);
    end
    status_is(8'd4, 8'h00, "status after the lines");
    no_line_pending("lines");

    adc_mode = ADC_IDLE;
    stop_clock(LINK);
    link_period = core_period;
    link_run = 1'b1;
    pulse_reset(100.0);
    forget_packets();
    wait_core(200);
    start_case("lines", ADC_NOISE, 32'h0BADCAFE);
    finish_case("lines", 250000, first_cycle, last_cycle);
    status_is(8'd2, 8'h00, "status after the lines at 100 MHz");
    no_line_pending("lines at 100 MHz");
  endtask

  // once the loop has settled, every element of a lane sits at minus the phase of its
  // reference (1.0 rad for reference 0, -0.5 rad for reference 1) and at about half of
  // the element's tone amplitude
  task automatic check_loop_settled(input int index);
    real target;
    real angle;
    real amplitude;
    real tone;
    int i_value;
    int q_value;
    int offset;
    for (int point = 0; point < int'(pb(index, 3)) + 1; point++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        target = (lane % 2 == 0) ? -1.0 : 0.5;
        for (int element = 0; element < 8; element++) begin
          offset = 12 + point * POINT_BYTES + lane * UNIT_BYTES + element * 4;
          i_value = int'($signed({pb(index, offset), pb(index, offset + 1)}));
          q_value = int'($signed({pb(index, offset + 2), pb(index, offset + 3)}));
          angle = $atan2(real'(q_value), real'(i_value));
          amplitude = $sqrt(real'(i_value) * i_value + real'(q_value) * q_value);
          tone = 20000.0 * (element + 1) / 9.0;
          if ((angle - target) > 0.1 || (target - angle) > 0.1 || amplitude < 0.4 * tone || amplitude > 0.6 * tone)
            fail($sformatf("loop not settled: point %0d lane %0d element %0d at %0.3f rad, amplitude %0.0f",
                           point, lane, element, angle, amplitude));
        end
      end
    end
  endtask

  task automatic test_loop();
    longint first_cycle;
    longint last_cycle;
    load_model("loop");
    load_adc_file("loop");
    wait_core(200);
    start_case("loop", ADC_FILE, 32'h0);
    finish_case("loop", 30000, first_cycle, last_cycle);
    check_loop_settled(line_pkts[lines_used - 1]);
    $display("loop: lanes locked to their references in the second line");
    status_is(8'(model_start.size() - 1), 8'h00, "status after the loop");
    no_line_pending("loop");
  endtask

  // the adc clock slides one core period early and then back while the workload runs, and
  // core_clk pauses once. Reads only keep pace with writes, so the pause raises the FIFO level
  // for the rest of the sweep
  task automatic test_adc_phase();
    int index;
    longint first_cycle;
    longint last_cycle;
    load_model("workload");
    wait_core(200);
    adc_drift = -0.003;
    start_case("workload", ADC_NOISE, 32'h01234567);
    fork
      begin
        wait_frame(100);
        pause_core(FIFO_PAUSE);
      end
      begin
        wait_frame(400);
        adc_drift = 0.003;
      end
    join_none
    finish_case("workload", 20000, first_cycle, last_cycle);
    status_is(8'(model_start.size() - 1), 8'h00, "status after the phase sweep and a core pause");
    no_line_pending("adc_phase");

    // a longer pause fills the FIFO and the words that find it full are dropped
    pause_core(14);
    wait_core(100);
    request_status(index, "status after a pause of 14 core cycles");
    if ((pb(index, 5) & FLAG_OVERFLOW) == 0)
      fail($sformatf("status after a pause of 14 core cycles has flags %02h, no adc_overflow", pb(index, 5)));
    check_status(index, 8'(model_start.size() - 1), pb(index, 5) & (FLAG_OVERFLOW | FLAG_REALIGN),
                 "status after a pause of 14 core cycles");
    $display("adc_phase: a pause of %0d core cycles absorbed, one of 14 sets adc_overflow", FIFO_PAUSE);
  endtask

  task automatic test_registers();
    int index;
    int first_point;
    longint bias_cycle;
    int edges;
    bit [31:0] noise_bits;
    bit [7:0] unknown [12] = '{8'h14, 8'h15, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h30, 8'h50, 8'h90, 8'h91, 8'h93, 8'hFF};
    int number;
    int length;
    int packet_bytes;
    int status_index;
    longint frame_cycle;
    longint packet_cycle;
    longint header_offset;
    longint status_offset;

    // status after reset, strap A
    load_point_table();
    wait_core(200);
    status_is(8'd0, 8'h00, "status after reset");

    // foreign address, bad CRC, wrong nibble counts
    dl_packet(4'h5, REG_STATUS_REQUEST, 32'h0, GOOD);
    quiet(300, "a status request to a foreign address");
    dl_packet(strap, REG_STATUS_REQUEST, 32'h0, BAD_CRC);
    quiet(300, "a status request with a bad CRC");
    dl_packet(4'h3, REG_STATUS_REQUEST, 32'h0, BAD_CRC);
    quiet(300, "a bad CRC to a foreign address");
    want_crc_errors = 8'd2;
    status_is(8'd0, 8'h00, "status after two bad CRCs");
    dl_packet(strap, REG_STATUS_REQUEST, 32'h0, SHORT);
    quiet(300, "a status request of 12 nibbles");
    dl_packet(strap, REG_STATUS_REQUEST, 32'h0, LONG);
    quiet(300, "a status request of 14 nibbles");
    want_crc_errors = 8'd4;
    status_is(8'd0, 8'h00, "status after packets of the wrong length");

    // sense interface
    write_reg(REG_BIAS_EN, 32'hFFFFFFFE);
    wait_core(200);
    status_is(8'd0, 8'h00, "status with BIAS_EN written 0");
    // the analog model gives its first code 1000 cycles after the bias rises
    write_reg(REG_BIAS_EN, $urandom | 32'h1);
    bias_cycle = core_cycles;
    status_is(8'd0, 8'h00, "status right after the bias is set");
    while (core_cycles < bias_cycle + 1200) @(posedge core_clk);
    want_temp_high = 8'h82;
    want_temp_low = 8'hC3;
    status_is(8'd0, 8'h00, "status 1200 cycles after the bias is set");
    write_reg(REG_BIAS_EN, 32'h0);
    wait_core(50);

    // the code may keep its last value once the bias is off
    request_status(index, "status with the bias off");
    if (pb(index, 6)[7] != 1'b0) fail("temp_valid still set after BIAS_EN was cleared");
    want_temp_high = pb(index, 6);
    want_temp_low = pb(index, 7);
    check_status(index, 8'd0, 8'h00, "status with the bias off");

    // STATUS_CLEAR clears the downlink error count
    command(($urandom & ~32'h7) | CMD_STATUS_CLEAR);
    want_crc_errors = 8'd0;
    status_is(8'd0, 8'h00, "status after STATUS_CLEAR");

    // short, long and cut packets, saturation and clears, against the model
    replay_downlink(8'd0, 8'h00);

    // writes that must change nothing: unused bits, lanes not built, unknown addresses
    send_case_regs("workload");
    for (int i = 0; i < REG_WORDS && reg_file[i] != 40'hFFFFFFFFFF; i++) begin
      noise_bits = $urandom;
      case (reg_file[i][33:32])
        2'd1, 2'd2: write_reg(reg_file[i][39:32], {noise_bits[31:16], reg_file[i][15:0]});
        2'd3: write_reg(reg_file[i][39:32], {noise_bits[31:1], reg_file[i][0]});
        default: ;
      endcase
    end
    for (int lane = LANES; lane < 4; lane++) begin
      for (int i = 0; i < 4; i++) write_reg(8'(4 * lane + i), $urandom);
    end
    write_reg(REG_LINE_LENGTH, ($urandom & ~32'hFF) | 32'd1);
    foreach (unknown[i]) write_reg(unknown[i], 32'hFFFFFFF7 ^ (i << 4));
    command(($urandom & ~32'h7) | CMD_ARM);
    arm(1);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);
    wait_line(index, 5000, "line 0 of 2 points");
    check_table_line(index, 0, 2, 0, 8'h00, "line 0 of 2 points");
    wait_line(index, 5000, "line 1 of 1 point");
    check_table_line(index, 1, 1, 2, 8'h00, "line 1 of 1 point");
    status_is(8'd1, 8'h00, "status after two lines");

    // third arm refused, then STATUS_CLEAR
    arm_between_decimations(1, first_point);
    arm(1);
    arm(1);
    status_is(8'd1, FLAG_ARM_REFUSED, "status after a third arm");
    wait_line(index, 5000, "line 2");
    check_table_line(index, 2, 1, first_point, FLAG_ARM_REFUSED, "line 2");
    wait_line(index, 5000, "line 3");
    check_table_line(index, 3, 1, first_point + 1, FLAG_ARM_REFUSED, "line 3");
    dl_packet(strap, REG_STATUS_REQUEST, 32'h0, BAD_CRC);
    want_crc_errors = 8'd1;
    status_is(8'd3, FLAG_ARM_REFUSED, "status before STATUS_CLEAR");
    command(CMD_STATUS_CLEAR);
    want_crc_errors = 8'd0;
    status_is(8'd3, 8'h00, "status after STATUS_CLEAR");
    no_line_pending("registers");
    $display("registers: writes, error count, foreign and malformed packets, status and sense checked");

    // refused commands with STATUS_CLEAR, swept over the snapshot before a line's header and that of
    // a status packet waiting behind the line. The first trial sends no clear and gives the offsets
    number = 4;
    length = (LANES < 4) ? 2 : 1;
    packet_bytes = 16 + length * POINT_BYTES;
    for (int trial = 0; trial <= SNAPSHOT_SWEEP; trial++) begin
      int shift = trial - 1 - SNAPSHOT_SWEEP / 2;
      string what = (trial == 0) ? $sformatf("line %0d", number)
                                 : $sformatf("line %0d, clears %0d cycles from the snapshots", number, shift);
      arm_between_decimations(length, first_point);
      command(CMD_BIST_START);
      write_reg(REG_LINE_LENGTH, 32'd0);
      wait_frame(32 * (first_point + length - 1) + 8 * (LANES - 1) - 1);
      frame_cycle = core_cycles;
      if (trial > 0)
        write_reg_at_cycle(frame_cycle + header_offset - SNAPSHOT_LEAD + shift, REG_CONTROL,
                           CMD_BIST_START | CMD_STATUS_CLEAR);
      wait_line_start(line_packets_started + 1, 5000, what);
      packet_cycle = rx_first_cycle;
      command(CMD_ARM);
      command(CMD_ARM);
      command(CMD_ARM);
      write_reg(REG_STATUS_REQUEST, 32'h0);
      if (trial > 0)
        write_reg_at_cycle(packet_cycle + packet_bytes + status_offset - SNAPSHOT_LEAD + shift, REG_CONTROL,
                           CMD_ARM | CMD_BIST_START | CMD_STATUS_CLEAR);
      wait_line(index, 5000, what);
      check_header(index, header(TYPE_LINE, 8'(number), 8'(length - 1), FLAG_BIST_REFUSED), what);
      if (trial == 0) header_offset = pkt_cycle[index] - frame_cycle;
      wait_status(status_index, 2000, $sformatf("status behind %s", what));
      check_status(status_index, 8'(number), FLAG_ARM_REFUSED | FLAG_BIST_REFUSED, $sformatf("status behind %s", what));
      if (trial == 0) status_offset = pkt_cycle[status_index] - packet_cycle - packet_bytes;
      for (int later = 1; later <= 2; later++) begin
        wait_line(index, 5000, $sformatf("line %0d", number + later));
        check_header(index, header(TYPE_LINE, 8'(number + later), 8'd0, FLAG_ARM_REFUSED | FLAG_BIST_REFUSED),
                     $sformatf("line %0d", number + later));
      end
      command(CMD_STATUS_CLEAR);
      number += 3;
    end
    status_is(8'(number - 1), 8'h00, "status after the clears at the snapshots");
    no_line_pending("clears at the snapshots");
    $display("registers: refused commands with STATUS_CLEAR seen in %0d line and status snapshots",
             2 * SNAPSHOT_SWEEP);

    // packets while rst_n is low are ignored, also one that ends after the release
    fork
      begin
        #(20.0);
        dl_packet(strap, REG_STATUS_REQUEST, 32'h0, GOOD);
        dl_packet(strap, REG_STATUS_REQUEST, 32'h0, BAD_CRC);
      end
    join_none
    pulse_reset(500.0);
    wait (!dl_busy);
    wait_core(10);
    fork
      begin
        #(30.0);
        dl_packet(strap, REG_STATUS_REQUEST, 32'h0, BAD_CRC);
      end
    join_none
    pulse_reset(100.0);
    wait (!dl_busy);
    wait_core(10);
    fork
      begin
        #(30.0);
        dl_packet(strap, REG_STATUS_REQUEST, 32'h0, LONG);
      end
    join_none
    pulse_reset(100.0);
    wait (!dl_busy);
    quiet(300, "packets sent in reset");
    wait_core(200);
    want_crc_errors = 8'd0;
    want_temp_high = 8'h00;
    want_temp_low = 8'h00;
    status_is(8'd0, 8'h00, "status after packets in reset");
    $display("registers: packets in reset ignored");

    // test mode clocks the link domain, and so ul_clk, from core_clk
    stop_clock(LINK);
    checks_on = 1'b0;
    scan_en = 1'b0;
    ul_clk_count(20, edges);
    if (edges != 0) fail($sformatf("ul_clk rose %0d times in 20 core cycles with dl_clk stopped", edges));
    test_mode = 1'b1;
    wait_core(2);
    ul_clk_count(50, edges);
    if (edges < 49 || edges > 51)
      fail($sformatf("ul_clk rose %0d times in 50 core cycles in test mode", edges));
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (ul_clk !== 1'b1) fail("ul_clk low a quarter period after a core_clk rise in test mode");
      #(core_period / 2.0);
      if (ul_clk !== 1'b0) fail("ul_clk high a quarter period after a core_clk fall in test mode");
    end
    test_mode = 1'b0;
    wait_core(2);
    ul_clk_count(20, edges);
    if (edges != 0) fail($sformatf("ul_clk rose %0d times in 20 core cycles after test mode", edges));
    link_run = 1'b1;
    pulse_reset(100.0);
    checks_on = 1'b1;
    forget_packets();
    wait_core(200);
    status_is(8'd0, 8'h00, "status after test mode");
    $display("registers: ul_clk follows core_clk in test mode and stops with dl_clk after it");
  endtask

  task automatic test_arming();
    int index;
    int first_point;
    int number;
    longint packet_cycle;
    load_point_table();
    wait_core(200);
    send_case_regs("workload");
    arm(4);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);

    // while line 0 fills: pending arm, refused arm, new length
    wait_frame(40);
    arm(2);
    arm(10);
    write_reg(REG_LINE_LENGTH, 32'd199);

    // while line 0 drains: new length, then arm line 2 behind the running line 1
    wait_line_start(1, 5000, "line 0");
    write_reg(REG_LINE_LENGTH, 32'd5);
    command(CMD_STATUS_CLEAR);
    command(CMD_ARM);
    wait_line(index, 5000, "line 0 of 4 points");
    check_table_line(index, 0, 4, 0, FLAG_ARM_REFUSED, "line 0 of 4 points");
    wait_line(index, 5000, "line 1 of 2 points");
    check_table_line(index, 1, 2, 4, 8'h00, "line 1 of 2 points");
    wait_line(index, 5000, "line 2 of 6 points");
    check_table_line(index, 2, 6, 6, 8'h00, "line 2 of 6 points");
    $display("arming: pending arm, refused arm and lengths written in a fill and a drain checked");

    // idle arm starts at the next lane-0 decimation
    arm_between_decimations(1, first_point);
    wait_line(index, 5000, "line 3");
    check_table_line(index, 3, 1, first_point, 8'h00, "line 3");

    // the link clock stops in line 4's header while line 5 overwrites it
    arm_between_decimations(1, first_point);
    arm(1);
    wait_line_start(5, 5000, "line 4");
    stop_clock(LINK);
    wait_core(800);
    link_run = 1'b1;
    wait_line(index, 5000, "line 4");
    check_header(index, header(TYPE_LINE, 8'd4, 8'd0, 8'h00), "line 4, overwritten before its drain");
    wait_line(index, 5000, "line 5");
    check_table_line(index, 5, 1, first_point + 1, FLAG_OVERTAKE, "line 5, written over the undrained line 4");
    status_is(8'd5, FLAG_OVERTAKE, "status after an overtake");
    command(CMD_STATUS_CLEAR);
    status_is(8'd5, 8'h00, "status after STATUS_CLEAR");
    no_line_pending("arming");
    $display("arming: overtake flagged in the next line and in the status");

    // lines of one point complete 320 core cycles apart. The link clock stops in line n's
    // packet while line n+1 completes, runs 8 cycles so that n+1 is taken, and stops again a
    // few bytes before the end of line n while line n+2 completes and overwrites n+1. Once the
    // clock runs, n+1 goes out before n+2 or n+2 replaces it, each with its own number
    number = 6;
    for (int bytes_left = 1; bytes_left < 6; bytes_left++) begin
      arm_between_decimations(1, first_point);
      arm(1);
      wait_line_start(line_packets_started + 1, 5000, $sformatf("line %0d", number));
      packet_cycle = core_cycles;
      command(CMD_ARM);
      while (rx_length < 16 + POINT_BYTES - bytes_left - 8) @(posedge dl_clk);
      link_run = 1'b0;
      while (core_cycles < packet_cycle + 380) @(posedge core_clk);
      link_run = 1'b1;
      wait_link(8);
      link_run = 1'b0;
      while (core_cycles < packet_cycle + 700) @(posedge core_clk);
      link_run = 1'b1;
      wait_line(index, 2000, $sformatf("line %0d", number));
      check_header(index, header(TYPE_LINE, 8'(number), 8'd0, 8'h00), $sformatf("line %0d", number));
      wait_line(index, 2000, $sformatf("line %0d or %0d", number + 1, number + 2));
      if (pb(index, 2) == 8'(number + 1)) begin
        check_header(index, header(TYPE_LINE, 8'(number + 1), 8'd0, 8'h00), $sformatf("line %0d", number + 1));
        wait_line(index, 2000, $sformatf("line %0d", number + 2));
        $display("arming: line %0d held %0d bytes before its end, line %0d sent before line %0d", number,
                 bytes_left, number + 1, number + 2);
      end else begin
        $display("arming: line %0d held %0d bytes before its end, line %0d replaced by line %0d", number,
                 bytes_left, number + 1, number + 2);
      end
      check_header(index, header(TYPE_LINE, 8'(number + 2), 8'd0, FLAG_OVERTAKE),
                   $sformatf("line %0d, written over the waiting line %0d", number + 2, number + 1));
      quiet(400, $sformatf("line %0d", number + 2));
      number += 3;
    end
    command(CMD_STATUS_CLEAR);

    // a line that completes while the long line before is sent waits, and the next line
    // replaces it. The replaced line's units count as drained, so BIST may start
    arm_between_decimations(16, first_point);
    arm(1);
    wait_line_start(line_packets_started + 1, 8000, $sformatf("line %0d", number));
    arm(2);
    wait_line(index, 5000, $sformatf("line %0d", number));
    check_header(index, header(TYPE_LINE, 8'(number), 8'd15, 8'h00), $sformatf("line %0d of 16 points", number));
    wait_line(index, 5000, $sformatf("line %0d", number + 2));
    check_header(index, header(TYPE_LINE, 8'(number + 2), 8'd1, FLAG_OVERTAKE),
                 $sformatf("line %0d, replacing the waiting line %0d", number + 2, number + 1));
    no_line_pending("a replaced line");
    status_is(8'(number + 2), FLAG_OVERTAKE, "status after a replaced line");
    command(CMD_BIST_START);
    status_is(8'(number + 2), FLAG_OVERTAKE | FLAG_BIST_BUSY, "status after a BIST start once the lines are sent");
    $display("arming: waiting lines replaced by the next one, and their units counted as drained");

    // the adc clock stops after slot 7, 8 or 9 of the frame of a line's last unit. Line 0
    // leaves other data at the addresses of the later lines
    fresh_reset();
    wait_core(200);
    send_case_regs("workload");
    arm(2);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);
    wait_line(index, 5000, "line 0 before the adc stops");
    check_table_line(index, 0, 2, 0, 8'h00, "line 0 before the adc stops");
    for (int slot = 7; slot <= 9; slot++) begin
      int length = (slot == 8) ? 2 : 1;
      longint last_word;
      arm_between_decimations(length, first_point);
      last_word = 10 * (32 * (first_point + length - 1) + 8 * (LANES - 1)) + slot;
      while (stream_word < last_word + 1) @(posedge adc_clk);
      adc_run = 1'b0;
      #(2000.0 * (slot - 5));
      adc_run = 1'b1;
      wait_line(index, 5000, $sformatf("line %0d", slot - 6));
      check_table_line(index, slot - 6, length, first_point, 8'h00,
                       $sformatf("line %0d, adc clock stopped for %0d us after slot %0d of its last unit", slot - 6,
                                 2 * (slot - 5), slot));
    end
    status_is(8'd3, 8'h00, "status after the adc stops");
    no_line_pending("adc stops");
    $display("arming: adc clock stopped for 4 to 8 us in the last unit of three lines, every word sent as decimated");

    // a line whose last unit is long written must not pause when the ready event of the next line
    // is taken in the cycle that decides the pause. The next line is shorter, so that its last unit
    // does not overwrite the one still to be read. The link clock stops a few bytes before the
    // decision and the adc clock after element 1 of the next line's last unit, so the event waits at
    // the link domain while its last word is unwritten. The restart takes the event on the third
    // link edge, which meets the decision after a stop 4 bytes ahead, and the stops a byte to either
    // side cover a shift in the receiver's count
    fresh_reset();
    wait_core(200);
    send_case_regs("workload");
    arm(2);
    arm(1);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);
    number = 0;
    first_point = 0;
    for (int lead = 3; lead <= 5; lead++) begin
      int base = line_packets_started;
      int long_index;
      longint next_word = 10 * (32 * (first_point + 2) + 8 * (LANES - 1)) + 3;

      // stop both clocks
      wait_line_start(base + 1, 8000, $sformatf("line %0d", number));
      if (lead < 5) arm(2);
      while (rx_length < 16 + 2 * POINT_BYTES - UNIT_BYTES - 8 - lead) @(posedge dl_clk);
      link_run = 1'b0;
      if (stream_word > next_word)
        fail($sformatf("line %0d came to its last read only after the last unit of line %0d began", number, number + 1));
      while (stream_word < next_word + 1) @(posedge adc_clk);
      adc_run = 1'b0;
      wait_core(60);

      // restart, the adc clock once the next packet waits
      link_run = 1'b1;
      while (line_packets_started < base + 2 || !rx_hold_point()) @(posedge dl_clk);
      wait_link(8);
      adc_run = 1'b1;
      if (lead < 5) arm(1);

      wait_line(long_index, 5000, $sformatf("line %0d", number));
      if (pkt_pause[long_index] != 0)
        fail($sformatf("line %0d paused %0d link cycle(s) with its last unit written, link clock stopped %0d bytes ahead",
                       number, pkt_pause[long_index], lead));
      check_table_line(long_index, number, 2, first_point, 8'h00,
                       $sformatf("line %0d, link clock stopped %0d bytes before the pause decision", number, lead));
      wait_line(index, 5000, $sformatf("line %0d", number + 1));
      if (pkt_pause[index] == 0)
        fail($sformatf("line %0d did not pause although the adc clock stopped in its last unit", number + 1));
      check_table_line(index, number + 1, 1, first_point + 2, 8'h00,
                       $sformatf("line %0d, adc clock stopped after element 1 of its last unit", number + 1));
      number += 2;
      first_point += 3;
    end
    status_is(8'(number - 1), 8'h00, "status after the ready events at the pause decision");
    no_line_pending("ready events at the pause decision");
    $display("arming: lines of 2 points stopped 3 to 5 bytes before the pause decision as the next line became ready, none paused");
  endtask

  task automatic test_bist();
    int index;
    int first_point;
    longint started;
    longint frame_cycle;
    longint arm_edge;
    load_model("workload");
    wait_core(200);
    send_case_regs("workload");
    arm(8);
    arm(8);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);
    wait_line(index, 20000, "line 0");
    check_model_packet(index, 0, "line 0");

    // BIST start while line 1 drains, no line armed
    wait_line_start(2, 20000, "line 1");
    wait_link(64);
    if (line_pkts.size() != lines_used || rx_length < 40) fail("line 1 drain too short for the BIST start");
    command(CMD_BIST_START);
    wait_line(index, 20000, "line 1");
    check_model_packet(index, 1, "line 1 drained through a refused BIST start");
    status_is(8'd1, FLAG_BIST_REFUSED, "status after BIST start in a drain");
    command(CMD_STATUS_CLEAR);
    status_is(8'd1, 8'h00, "status after STATUS_CLEAR");

    // BIST run, with an arm and a second start refused
    command(CMD_BIST_START);
    started = core_cycles;
    status_is(8'd1, FLAG_BIST_BUSY, "status in BIST");
    arm(1);
    status_is(8'd1, FLAG_BIST_BUSY | FLAG_ARM_REFUSED, "status after an arm in BIST");
    command(CMD_BIST_START);
    status_is(8'd1, FLAG_BIST_BUSY | FLAG_ARM_REFUSED | FLAG_BIST_REFUSED, "status after a second BIST start");
    while (core_cycles < started + 18000) #100;
    status_is(8'd1, FLAG_BIST_BUSY | FLAG_ARM_REFUSED | FLAG_BIST_REFUSED, "status 18000 cycles into BIST");
    wait_bist_end(started, FLAG_ARM_REFUSED | FLAG_BIST_REFUSED, "first BIST run");

    // arms are refused while the comb settles
    command(CMD_STATUS_CLEAR);
    arm(1);
    status_is(8'd1, FLAG_BIST_DONE | FLAG_ARM_REFUSED, "status after an arm right after BIST");

    // a start in the settling begins a new run, whose settling again ends after the comb clear
    command(CMD_STATUS_CLEAR);
    command(CMD_BIST_START);
    started = core_cycles;
    status_is(8'd1, FLAG_BIST_BUSY, "status in the second BIST run");
    wait_bist_end(started, 8'h00, "second BIST run");
    write_reg(REG_LINE_LENGTH, 32'd0);
    while (core_cycles < started + SETTLE_CYCLES - 45) @(posedge core_clk);
    command(CMD_ARM);
    if (core_cycles + 3 > started + SETTLE_CYCLES - 20) fail("the arm before the end of the settling is late");
    status_is(8'd1, FLAG_BIST_DONE | FLAG_ARM_REFUSED,
              $sformatf("status after an arm %0d cycles after the BIST start", core_cycles - started));
    wait_core(1500);
    command(CMD_STATUS_CLEAR);
    arm(1);
    wait_line(index, 5000, "line 2 after BIST");
    check_header(index, header(TYPE_LINE, 8'd2, 8'd0, FLAG_BIST_DONE), "line 2 after BIST");
    status_is(8'd2, FLAG_BIST_DONE, "status after line 2");
    no_line_pending("bist");

    // arm at the end of the settling, before lane 0's third decimation since the clear. The adc
    // clock stops after slot 1 of frame 128 and the arm is sent in the pause
    load_point_table();
    bist_dropping_frame_32();
    wait_frame(127);
    frame_cycle = core_cycles;
    while (stream_word < 10 * 128 + 2) @(posedge adc_clk);
    adc_run = 1'b0;
    fork
      begin
        #(600.0);
        adc_run = 1'b1;
      end
    join_none
    write_reg_at_cycle(frame_cycle + SETTLE_ARM_CYCLES, REG_CONTROL, CMD_ARM);
    check_settling_arm("at the end of the settling");

    // arm while lane 0's third decimation since the clear is in the comb
    bist_dropping_frame_32();
    while (stream_word < 10 * 128 + 2) @(posedge adc_clk);
    adc_run = 1'b0;
    arm_edge = link_edges + 4;
    fork
      write_reg_at_edge(arm_edge, REG_CONTROL, CMD_ARM);
      begin
        while (link_edges < arm_edge + COMB_ARM_RESTART) @(negedge dl_clk);
        adc_run = 1'b1;
      end
    join
    check_settling_arm("while frame 128 is in the comb");

    // arm near the end of a settling in which the comb settled early. The arm reaches the core
    // about 30 cycles before the 96 frames after the clear are over, and would be accepted by a
    // settling counted from the clear request instead
    fresh_reset();
    wait_core(200);
    send_case_regs("workload");
    started = core_cycles + 40;
    write_reg_at_cycle(started, REG_CONTROL, CMD_BIST_START);
    while (core_cycles < started + BIST_CYCLES - SETTLED_STREAM_LEAD) @(posedge core_clk);
    start_stream(ADC_NOISE, 32'h01234567);
    write_reg(REG_LINE_LENGTH, 32'd0);
    write_reg_at_cycle(started + SETTLE_CYCLES - 25, REG_CONTROL, CMD_ARM);
    status_is(8'd0, FLAG_BIST_DONE | FLAG_ARM_REFUSED, "status after an arm late in a settling with the comb settled");
    wait_core(200);
    command(CMD_STATUS_CLEAR);
    arm_between_decimations(1, first_point);
    wait_line(index, 5000, "line 0 after a settling with the comb settled");
    check_table_line(index, 0, 1, first_point, FLAG_BIST_DONE, "line 0 after a settling with the comb settled");
    no_line_pending("settling with the comb settled");
  endtask

  // BIST run whose comb clear drops lane 0's decimation in frame 32. The adc clock stops after
  // element 0 of frame 32, so that the clear ends before frame 33
  task automatic bist_dropping_frame_32();
    longint started;
    fresh_reset();
    wait_core(200);
    send_case_regs("workload");
    started = core_cycles + 40;
    write_reg_at_cycle(started, REG_CONTROL, CMD_BIST_START);
    while (core_cycles < started + BIST_CYCLES - CLEAR_STREAM_LEAD) @(posedge core_clk);
    start_stream(ADC_NOISE, 32'h01234567);
    while (stream_word < 10 * 32 + 4) @(posedge adc_clk);
    adc_run = 1'b0;
    #(1000.0);
    adc_run = 1'b1;
    write_reg(REG_LINE_LENGTH, 32'd0);
  endtask

  // an arm near frame 128 is refused or starts line 0 there, and the line armed after it is valid
  task automatic check_settling_arm(input string what);
    int index;
    int number;
    int first_point;
    wait_frame(168);
    wait_core(200);
    if (line_pkts.size() > lines_used) begin
      wait_line(index, 10, $sformatf("line 0 armed %s", what));
      check_table_line(index, 0, 1, 4, FLAG_BIST_DONE, $sformatf("line 0 armed %s", what));
      number = 1;
    end else begin
      status_is(8'd0, FLAG_BIST_DONE | FLAG_ARM_REFUSED, $sformatf("status after an arm %s", what));
      number = 0;
    end
    command(CMD_STATUS_CLEAR);
    arm_between_decimations(1, first_point);
    wait_line(index, 5000, $sformatf("line %0d after the arm %s", number, what));
    check_table_line(index, number, 1, first_point, FLAG_BIST_DONE,
                     $sformatf("line %0d after the arm %s", number, what));
    no_line_pending($sformatf("arm %s", what));
    if (number == 0) $display("bist: arm %s refused, the next line valid", what);
    else $display("bist: arm %s accepted, its line and the next valid", what);
  endtask

  // a write takes effect between 6 cycles before its downlink packet task returns and 3 after
  // it, and a status snapshot is taken after its request takes effect and before the packet's
  // first byte, so the polls bracket the run length to within one poll
  task automatic wait_bist_end(input longint started, input bit [7:0] sticky, input string what);
    int index;
    longint asked;
    longint busy_polls = 0;
    longint more_than = 0;
    longint at_most;
    while (core_cycles < started + BIST_CYCLES - 150) @(posedge core_clk);
    forever begin
      if (core_cycles > started + BIST_CYCLES + 1000)
        fail($sformatf("%s still busy %0d cycles after its start", what, core_cycles - started));
      no_status_pending(what);
      write_reg(REG_STATUS_REQUEST, 32'h0);
      asked = core_cycles;
      wait_status(index, 2000, $sformatf("status polled in the %s", what));
      if ((pb(index, 5) & FLAG_BIST_BUSY) == 0) break;
      check_status(index, 8'd1, FLAG_BIST_BUSY | sticky, $sformatf("status polled in the %s", what));
      busy_polls++;
      more_than = asked - 6 - (started + 3);
    end
    check_status(index, 8'd1, FLAG_BIST_DONE | sticky, $sformatf("status at the end of the %s", what));
    at_most = pkt_cycle[index] - (started - 6);
    if (busy_polls == 0)
      fail($sformatf("%s over at the first poll, at most %0d core cycles after its start", what, at_most));
    $display("bist: %s passed, it lasts more than %0d and at most %0d core cycles", what, more_than, at_most);
    if (more_than < BIST_CYCLES - BIST_WINDOW || at_most > BIST_CYCLES + BIST_WINDOW)
      fail($sformatf("%s lasts more than %0d and at most %0d core cycles, not %0d +- %0d", what, more_than,
                     at_most, BIST_CYCLES, BIST_WINDOW));
  endtask

  task automatic test_realign();
    int index;
    wait_core(200);
    start_stream(ADC_NOISE, 32'h5EED1234);
    wait_frame(40);
    status_is(8'd0, 8'h00, "status with a clean stream");

    // marker in a wrong slot
    force_marker_slot = 1 + $urandom % 9;
    wait (force_marker_slot < 0);
    wait_frame(stream_word / 10 + 20);
    status_is(8'd0, FLAG_REALIGN, "status after a marker in a wrong slot");
    command(CMD_STATUS_CLEAR);
    wait_frame(stream_word / 10 + 20);
    status_is(8'd0, 8'h00, "status after STATUS_CLEAR once relocked");

    // missing marker, seen in a line header too
    drop_next_marker = 1'b1;
    wait (!drop_next_marker);
    wait_frame(stream_word / 10 + 20);
    status_is(8'd0, FLAG_REALIGN, "status after a missing marker");
    arm(1);
    wait_line(index, 5000, "line 0 after a missing marker");
    check_header(index, header(TYPE_LINE, 8'd0, 8'd0, FLAG_REALIGN), "line 0 after a missing marker");
    command(CMD_STATUS_CLEAR);
    wait_frame(stream_word / 10 + 20);
    status_is(8'd0, 8'h00, "status after the second STATUS_CLEAR");
    no_line_pending("realign");
  endtask

  // idle words overflow the FIFO before any marker, so that it stands at its highest level. A pause
  // of one frame then drops exactly one frame of words, and the repeated frame leaves every
  // decimation as it was. Each pause fills the last two free entries, and pauses 18 core cycles
  // apart step the read pointer by 2, so in 16 pauses they fall twice on every entry
  task automatic test_overflow();
    int index;
    wait_core(200);
    pause_core(20);
    wait_core(50);
    status_is(8'd0, FLAG_OVERFLOW, "status after idle words overflowed the FIFO");
    command(CMD_STATUS_CLEAR);
    status_is(8'd0, 8'h00, "status after STATUS_CLEAR");

    arm(PATTERN_POINTS);
    wait_link(40);
    start_stream(ADC_PATTERN, 32'h0);
    wait_frame(100);
    for (int pause = 0; pause < 16; pause++) begin
      wait_core(17);
      pause_core(10);
    end
    wait_core(50);
    status_is(8'd0, FLAG_OVERFLOW, "status after pauses of one frame at a full FIFO");
    wait_line(index, 5000, "line of the repeated frame");
    check_pattern_line(index, PATTERN_POINTS, FLAG_OVERFLOW, "line of the repeated frame");
    no_line_pending("overflow");
    $display("overflow: 16 pauses of one frame at a full FIFO dropped whole frames, line intact");
  endtask

  // a start is refused while a run is in progress and accepted once it has ended, so starts sent a
  // set number of link cycles after an accepted one bracket the run to the cycle. Both clocks run
  // at 100 MHz, so every write reaches the core equally long after its packet
  task automatic test_bist_length();
    longint first_edge;
    longint second_edge;
    wait_core(200);
    first_edge = link_edges + 20;
    write_reg_at_edge(first_edge, REG_CONTROL, CMD_BIST_START);
    status_is(8'd0, FLAG_BIST_BUSY, "status in the first run");

    second_edge = first_edge + BIST_CYCLES + BIST_SPREAD + 1;
    write_reg_at_edge(second_edge, REG_CONTROL, CMD_BIST_START);
    status_is(8'd0, FLAG_BIST_BUSY,
              $sformatf("status after a start %0d core cycles after the first", second_edge - first_edge));

    write_reg_at_edge(second_edge + BIST_CYCLES - BIST_SPREAD, REG_CONTROL, CMD_BIST_START);
    status_is(8'd0, FLAG_BIST_DONE | FLAG_BIST_REFUSED,
              $sformatf("status after a start %0d core cycles into the second run", BIST_CYCLES - BIST_SPREAD));
    $display("bist_length: a run lasts %0d to %0d core cycles", BIST_CYCLES - BIST_SPREAD,
             BIST_CYCLES + BIST_SPREAD);
  endtask

  // resets

  // two lines of one point from the workload case, line 0 at point 0
  task automatic short_case_start();
    send_case_regs("workload", 1'b1);
    arm(1);
    arm(1);
    wait_link(40);
    start_stream(ADC_NOISE, 32'h01234567);
  endtask

  task automatic short_case_check(input string what);
    int index;
    wait_line(index, 5000, $sformatf("line 0 %s", what));
    check_table_line(index, 0, 1, 0, 8'h00, $sformatf("line 0 %s", what));
    wait_line(index, 5000, $sformatf("line 1 %s", what));
    check_table_line(index, 1, 1, 1, 8'h00, $sformatf("line 1 %s", what));
    no_line_pending(what);
  endtask

  task automatic fresh_reset();
    adc_mode = ADC_IDLE;
    pulse_reset(100.0);
    forget_packets();
  endtask

  // random adc words and downlink packets, left in the middle of a packet
  task automatic random_traffic(input int cycles);
    bit stop = 1'b0;
    adc_mode = ADC_GARBAGE;
    fork
      begin
        wait_core(cycles);
        stop = 1'b1;
      end
    join_none
    while (!stop) random_packet();
    fork
      random_packet();
    join_none
    #(20.0 + $urandom % 10000 / 100.0);
  endtask

  task automatic random_packet();
    bit [7:0] address = 8'($urandom % 20);
    int kind = ($urandom % 8 == 0) ? BAD_CRC : GOOD;
    dl_packet(($urandom % 4 == 0) ? 4'($urandom) : strap, address, $urandom, kind);
  endtask

  task automatic test_resets();
    int index;
    longint stream_cycle;
    longint line_delay;
    longint restart_edge;
    int accepted_first;
    int delays [10] = '{20, 40, 60, 66, 72, 78, 84, 90, 100, 140};

    load_point_table();

    // from a random state, rst_n low for the minimum time
    for (int trial = 0; trial < 2; trial++) begin
      random_traffic(400 + $urandom % 1200);
      fresh_reset();
      wait (!dl_busy);
      wait_core(200);
      no_status_pending("random traffic");
      short_case_start();
      short_case_check($sformatf("after reset %0d from random traffic", trial));
    end
    $display("resets: minimum reset from random traffic");

    // rst_n in every link cycle after a status request or a BIAS_EN write
    for (int trial = 0; trial < 28; trial++) begin
      int delay = (trial < 20) ? trial : trial - 20;
      fresh_reset();
      wait_core(200);
      while (dl_busy) @(negedge dl_clk);
      dl_busy = 1'b1;
      @(negedge dl_clk);
      if (trial < 20) dl_shift(dl_word(strap, REG_STATUS_REQUEST, 32'h0, GOOD), 13);
      else dl_shift(dl_word(strap, REG_BIAS_EN, 32'h1, GOOD), 13);
      dl_busy = 1'b0;
      wait_link(delay);
      fresh_reset();
      quiet(200, $sformatf("reset %0d link cycles after a downlink packet", delay));
      status_is(8'd0, 8'h00, $sformatf("status after reset %0d link cycles into a crossing", delay));
    end
    $display("resets: reset in each cycle of the downlink and status crossings");

    // rst_n in every core cycle before a line packet
    fresh_reset();
    wait_core(200);
    short_case_start();
    stream_cycle = core_cycles;
    short_case_check("before the line crossing sweep");
    line_delay = pkt_cycle[line_pkts[lines_used - 2]] - stream_cycle;
    for (int early = 1; early <= 24; early++) begin
      fresh_reset();
      wait_core(200);
      short_case_start();
      stream_cycle = core_cycles;
      while (core_cycles < stream_cycle + line_delay - early) @(posedge core_clk);
    end
    fresh_reset();
    wait_core(200);
    short_case_start();
    short_case_check("after the line crossing sweep");
    $display("resets: reset in each cycle of the line crossing");

    // rst_n in every link cycle of the first unit's read, which steps the drained count that
    // crosses to the core: no unit may count as drained after the reset, so BIST must start
    for (int offset = 0; offset < 24; offset++) begin
      fresh_reset();
      wait_core(200);
      short_case_start();
      wait_line_start(line_packets_started + 1, 5000, "line 0 before a reset in its drain");
      wait_link(offset);
      #(link_period / 2.0);
      fresh_reset();
      wait_core(200);
      command(CMD_BIST_START);
      status_is(8'd0, FLAG_BIST_BUSY, $sformatf("status after a reset %0d link cycles into a line packet", offset));
    end
    $display("resets: reset in each cycle of the drained count crossing");

    // adc domain alone: its clock stops in mid-line
    fresh_reset();
    wait_core(200);
    short_case_start();
    wait_frame(4);
    stop_clock(ADC);
    pulse_reset(100.0);
    forget_packets();
    wait_core(300);
    status_is(8'd0, 8'h00, "status with the adc domain in reset");
    short_case_start_held();
    quiet(500, "arms with the adc domain in reset");

    // edges 1 and 2 find the adc domain in reset and get words with random markers
    adc_mode = ADC_GARBAGE;
    start_mode = ADC_NOISE;
    noise_seed = 32'h01234567;
    restart_edge = adc_edges;
    garbage_last_edge = restart_edge + 2;
    start_edge = restart_edge + ADC_FIRST_EDGE;
    start_pending = 1'b1;
    adc_run = 1'b1;
    wait (!start_pending);
    garbage_last_edge = 0;
    short_case_check("after the adc domain reset alone");
    $display("resets: adc domain alone");

    // link domain alone: its clock stops in a line packet
    fresh_reset();
    wait_core(200);
    short_case_start();
    wait_line_start(line_packets_started + 1, 5000, "line 0 before the link reset");
    stop_clock(LINK);
    pulse_reset(100.0);
    forget_packets();
    for (int check = 0; check < 300; check++) begin
      @(posedge core_clk);
      if (ul_valid !== 1'b0) fail("ul_valid high with the link domain in reset");
    end
    accepted_first = 0;
    for (int sample_edge = 1; sample_edge <= 8; sample_edge++) begin
      if (sample_edge > 1) begin
        stop_clock(LINK);
        pulse_reset(100.0);
        forget_packets();
        wait_core(300);
      end
      dl_packet_at_edge(sample_edge, REG_STATUS_REQUEST, 32'h0);
      wait_core(200);
      if (status_pkts.size() > status_used) begin
        wait_status(index, 10, "status");
        check_status(index, 8'd0, 8'h00, $sformatf("status for a request at link edge %0d", sample_edge));
        if (accepted_first == 0) accepted_first = sample_edge;
      end else begin
        if (accepted_first != 0)
          fail($sformatf("request at link edge %0d ignored, one at edge %0d was taken", sample_edge, accepted_first));
        status_is(8'd0, 8'h00, $sformatf("status after a request at link edge %0d", sample_edge));
      end
    end
    if (accepted_first == 0 || accepted_first <= 2)
      fail($sformatf("first request taken at link edge %0d after the link clock restarts", accepted_first));
    $display("resets: link domain alone, first request taken at link edge %0d", accepted_first);
    fresh_reset();
    wait_core(200);
    short_case_start();
    short_case_check("after the link domain sweep");

    // core domain alone: adc words and downlink packets before core_ready are dropped
    accepted_first = 0;
    foreach (delays[trial]) begin
      int delay = delays[trial];
      fresh_reset();
      wait_core(200);
      if (trial == 0) begin
        short_case_start();
        wait_frame(4);
      end
      stop_clock(CORE);
      adc_mode = ADC_GARBAGE;
      pulse_reset(100.0);
      forget_packets();

      // a wrong length before the core is ready. It waits until the link domain has left reset,
      // because one that starts earlier is a packet running at the release
      fork
        begin
          #(100.0);
          dl_packet(strap, REG_STATUS_REQUEST, 32'h0, (trial % 2 == 0) ? SHORT : LONG);
        end
      join_none
      #(500.0);
      adc_mode = ADC_IDLE;
      core_run = 1'b1;
      wait_core(delay);
      write_reg(REG_STATUS_REQUEST, 32'h0);
      wait_core(200);
      if (status_pkts.size() > status_used) begin
        wait_status(index, 10, "status");
        check_status(index, 8'd0, 8'h00, $sformatf("status for a request %0d core cycles after restart", delay));
        if (accepted_first == 0) accepted_first = delay;
      end else begin
        if (accepted_first != 0)
          fail($sformatf("request %0d core cycles after restart ignored, one at %0d was taken", delay, accepted_first));
        status_is(8'd0, 8'h00, $sformatf("status after a request %0d core cycles after restart", delay));
      end
    end
    if (accepted_first < 66 || accepted_first > 140)
      fail($sformatf("first request taken %0d core cycles after the core clock restarts", accepted_first));
    $display("resets: core domain alone, first request taken %0d core cycles after restart, wrong lengths before it not counted",
             accepted_first);
    fresh_reset();
    wait_core(200);
    short_case_start();
    short_case_check("after the core domain reset alone");
  endtask

  // arms sent while the adc clock is stopped
  task automatic short_case_start_held();
    send_case_regs("workload", 1'b1);
    arm(1);
    arm(1);
    wait_link(40);
  endtask

  // test-mode reset

  localparam real SHIFT_PERIOD = 40.0;
  localparam int TEST_MODE_CYCLES = 100;

  // each clock finishes its cycle and stops low
  task automatic stop_all_clocks();
    core_run = 1'b0;
    adc_run = 1'b0;
    link_run = 1'b0;
    #(2.0 * SHIFT_PERIOD);
    adc_mode = ADC_IDLE;
    adc_frame = 1'b0;
    adc_data = 16'h0;
  endtask

  task automatic uplink_reset_state(input string what);
    if (ul_valid !== 1'b0 || ul_data !== 8'h00 || ul_clk !== 1'b0)
      fail($sformatf("%s: ul_valid %b, ul_data %02h, ul_clk %b", what, ul_valid, ul_data, ul_clk));
  endtask

  // the clocks stop in each link cycle from the second byte of a line packet, which covers the
  // first unit's read, with line 1 armed behind it and BIAS_EN and LINE_LENGTH written after the arms
  task automatic test_test_mode_reset();
    real func_period = core_period;
    longint edges_before;
    int cut;
    load_point_table();
    for (int offset = 0; offset < 16; offset++) begin
      string what = $sformatf("test-mode reset %0d link cycles into a line packet", offset);
      fresh_reset();
      wait_core(200);
      short_case_start();
      write_reg(REG_BIAS_EN, 32'h1);
      write_reg(REG_LINE_LENGTH, 32'd7);
      wait_line_start(line_packets_started + 1, 5000, "line 0 before a test-mode reset");
      wait_link(offset);
      stop_all_clocks();

      // rst_n with every clock stopped
      checks_on = 1'b0;
      cut = aborted_packets;
      edges_before = ul_clk_edges;
      scan_en = 1'b1;
      test_mode = 1'b1;
      #(10.0);
      rst_n = 1'b0;
      #(1.0);
      uplink_reset_state($sformatf("%s, 1 ns after rst_n fell", what));
      #(99.0);
      rst_n = 1'b1;
      #(200.0);
      uplink_reset_state($sformatf("%s, 200 ns after rst_n rose", what));
      if (ul_clk_edges != edges_before) fail($sformatf("%s: ul_clk rose with every clock stopped", what));
      if (aborted_packets != cut + 1) fail($sformatf("%s: the line packet was not cut off", what));

      // capture with every domain on core_clk
      scan_en = 1'b0;
      core_period = SHIFT_PERIOD;
      core_run = 1'b1;
      for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
        @(posedge core_clk);
        #(core_period / 4.0);
        if (ul_clk !== 1'b1) fail($sformatf("%s: ul_clk low a quarter period after a core_clk rise", what));
        if (ul_valid !== 1'b0) fail($sformatf("%s: ul_valid high in test mode", what));
        #(core_period / 2.0);
        if (ul_clk !== 1'b0) fail($sformatf("%s: ul_clk high a quarter period after a core_clk fall", what));
      end
      if (ul_clk_edges != edges_before + TEST_MODE_CYCLES)
        fail($sformatf("%s: ul_clk rose %0d times in %0d core cycles", what, ul_clk_edges - edges_before,
                       TEST_MODE_CYCLES));

      // back to operation without a reset
      @(posedge core_clk);
      core_run = 1'b0;
      #(core_period);
      test_mode = 1'b0;
      core_period = func_period;
      core_run = 1'b1;
      adc_run = 1'b1;
      link_run = 1'b1;
      checks_on = 1'b1;
      forget_packets();

      // registers, flags, counts and line numbers as after rst_n
      want_temp_high = 8'h00;
      want_temp_low = 8'h00;
      want_crc_errors = 8'h00;
      status_is(8'd0, 8'h00, $sformatf("status after the %s", what));
      send_case_regs("workload", 1'b1);
      command(CMD_ARM);
      command(CMD_ARM);
      wait_link(40);
      start_stream(ADC_NOISE, 32'h01234567);
      short_case_check($sformatf("after the %s", what));
      command(CMD_BIST_START);
      status_is(8'd1, FLAG_BIST_BUSY, $sformatf("status after a BIST start, %s", what));
    end
    $display("test_mode_reset: stopped-clock reset in test mode in each of 16 link cycles of a line packet");
  endtask

  // run

  initial begin
    static real period_ns = 10.0;
    static int seed = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
      adc_period = period_ns;
      link_period = period_ns;
    end
    if (test_name == "lines") link_period = 12.5;
    if (test_name == "registers") strap = 4'hA;
    adc_offset = ($urandom % 1000) * core_period / 1000.0;
    link_offset = ($urandom % 1000) * link_period / 1000.0;
    case (test_name)
      "workload": watchdog_ns = 200.0e3;
      "registers": watchdog_ns = 500.0e3;
      "loop": watchdog_ns = 300.0e3;
      "lines": watchdog_ns = 5.0e6;
      "resets": watchdog_ns = 2.0e6;
      "bist": watchdog_ns = 1.5e6;
      "adc_phase": watchdog_ns = 200.0e3;
      "arming": watchdog_ns = 400.0e3;
      "realign": watchdog_ns = 200.0e3;
      "overflow": watchdog_ns = 200.0e3;
      "bist_length": watchdog_ns = 1.0e6;
      "test_mode_reset": watchdog_ns = 2.0e6;
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("nerine_tb: test %s, LANES %0d, adc clock %0.3f ns late, link clock %0.3f ns late, period %0.2f ns",
             test_name, LANES, adc_offset, link_offset, link_period);

    rst_n = 1'b0;
    clocks_go = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    checks_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "loop": test_loop();
      "lines": test_lines();
      "resets": test_resets();
      "bist": test_bist();
      "adc_phase": test_adc_phase();
      "arming": test_arming();
      "realign": test_realign();
      "overflow": test_overflow();
      "bist_length": test_bist_length();
      "test_mode_reset": test_test_mode_reset();
      default: ;
    endcase
    if (aborted_packets != 0 && test_name != "resets" && test_name != "test_mode_reset")
      fail($sformatf("%0d uplink packet(s) cut short", aborted_packets));
    if (rx_length != 0) fail($sformatf("uplink packet %0d unfinished after %0d bytes", packets, rx_length));
    $display("BENCH PASS");
    $finish;
  end

endmodule
