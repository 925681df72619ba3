`timescale 1ns/10ps

module scan_flush_tb;

  localparam PERIOD = 40;
  localparam CHAINS = 8;
  localparam MAX_FLOPS = 4096;
  localparam RESET_NS = 100;

  reg         core_clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg  [15:0] adc_data;
  reg         adc_frame = 1'b0;
  reg         adc_clk = 1'b0;
  reg  [3:0]  dl_data = 4'd0;
  reg         dl_strobe = 1'b0;
  reg         dl_clk = 1'b0;
  reg  [3:0]  strap = 4'd0;
  wire [7:0]  ul_data;
  wire        ul_valid;
  wire        ul_clk;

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

  integer    length         [0:CHAINS-1];
  integer    errors         [0:CHAINS-1];
  reg [31:0] sent_state     [0:CHAINS-1];
  reg [31:0] received_state [0:CHAINS-1];
  integer    longest;
  integer    cycles;
  integer    cycle;
  integer    chain;
  integer    total_errors;
  integer    checked;
  integer    reported;
  integer    flop;
  integer    reset_checked;
  integer    reset_errors;
  integer    total_flops;
  reg        expected;
  reg        clock_run;
  reg [8*1024-1:0] reset_file;
  reg [31:0] load_state     [0:CHAINS-1];
  reg        loaded         [0:CHAINS*MAX_FLOPS-1];
  reg [1:0]  after_reset    [0:CHAINS*MAX_FLOPS-1];

  // xorshift32, one stream a chain
  function [31:0] next_state;
    input [31:0] state;
    reg   [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_state = value ^ (value << 5);
    end
  endfunction

  // falls on multiples of the period, and rises only while clock_run is set
  initial begin
    core_clk = 1'b0;
    clock_run = 1'b1;
    forever begin
      #(PERIOD / 2);
      if (clock_run) core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      errors[chain] = 0;
      sent_state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
      received_state[chain] = sent_state[chain];
      load_state[chain] = 32'h85EBCA6B ^ (32'h01000193 * (chain + 1));
    end
    if (!$value$plusargs("reset_values=%s", reset_file)) begin
      $display("FAIL: no +reset_values file");
      $fatal(1);
    end
    for (flop = 0; flop < CHAINS * MAX_FLOPS; flop = flop + 1) begin
      after_reset[flop] = 2'd3;
    end
    $readmemh(reset_file, after_reset);
    if (!$value$plusargs("chain0=%d", length[0])) length[0] = 0;
    if (!$value$plusargs("chain1=%d", length[1])) length[1] = 0;
    if (!$value$plusargs("chain2=%d", length[2])) length[2] = 0;
    if (!$value$plusargs("chain3=%d", length[3])) length[3] = 0;
    if (!$value$plusargs("chain4=%d", length[4])) length[4] = 0;
    if (!$value$plusargs("chain5=%d", length[5])) length[5] = 0;
    if (!$value$plusargs("chain6=%d", length[6])) length[6] = 0;
    if (!$value$plusargs("chain7=%d", length[7])) length[7] = 0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (flop = 0; flop < length[chain]; flop = flop + 1) begin
        if (after_reset[chain * MAX_FLOPS + flop] > 2'd2) begin
          $display("FAIL: no reset value for chain %0d flop %0d", chain, flop);
          $fatal(1);
        end
      end
    end

    // every chain takes in a longest chain's worth of its stream and gives it all back
    cycles = 2 * longest;

    // reset in test mode, where rst_n reaches every flop directly
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    adc_data = 16'd0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // shift
    scan_en = 1'b1;
    checked = 0;
    reported = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        adc_data[chain] = sent_state[chain][31];
        sent_state[chain] = next_state(sent_state[chain]);
      end
      #(PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + longest) begin
          checked = checked + 1;
          if (ul_data[chain] !== received_state[chain][31]) begin
            errors[chain] = errors[chain] + 1;
            if (reported < 10) begin
              reported = reported + 1;
              $display("chain %0d bit %0d: ul_data %b, expected %b", chain,
                       cycle - length[chain], ul_data[chain], received_state[chain][31]);
            end
          end
          received_state[chain] = next_state(received_state[chain]);
        end
      end
      @(negedge core_clk);
    end

    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d cycles, %0d bits compared, %0d errors", chain, length[chain],
               longest, errors[chain]);
      total_errors = total_errors + errors[chain];
    end
    $display("scan flush: %0d chains, %0d shift cycles, %0d bits compared, %0d errors", CHAINS,
             cycles, checked, total_errors);

    // load a pattern, flop k of each chain taking the bit sent in cycle longest - 1 - k
    for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        adc_data[chain] = load_state[chain][31];
        if (longest - 1 - cycle < length[chain]) begin
          loaded[chain * MAX_FLOPS + longest - 1 - cycle] = load_state[chain][31];
        end
        load_state[chain] = next_state(load_state[chain]);
      end
      @(negedge core_clk);
    end

    // reset in test mode with core_clk stopped low and scan_en held high
    clock_run = 1'b0;
    adc_data = 16'd0;
    rst_n = 1'b0;
    #(RESET_NS - 1);
    reset_checked = 0;
    reset_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (after_reset[chain * MAX_FLOPS + length[chain] - 1] == 2'd0 && ul_data[chain] !== 1'b0) begin
        reset_errors = reset_errors + 1;
        $display("chain %0d: ul_data %b with rst_n low", chain, ul_data[chain]);
      end
    end
    #(1);
    rst_n = 1'b1;
    #(3 * PERIOD - RESET_NS);
    clock_run = 1'b1;

    // unload, the last flop first, each against its reset value
    for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
      #(PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < length[chain]) begin
          flop = length[chain] - 1 - cycle;
          case (after_reset[chain * MAX_FLOPS + flop])
            2'd0: expected = 1'b0;
            2'd1: expected = 1'b1;
            default: expected = loaded[chain * MAX_FLOPS + flop];
          endcase
          reset_checked = reset_checked + 1;
          if (ul_data[chain] !== expected) begin
            reset_errors = reset_errors + 1;
            if (reported < 20) begin
              reported = reported + 1;
              $display("after reset, chain %0d flop %0d: ul_data %b, expected %b", chain, flop,
                       ul_data[chain], expected);
            end
          end
        end
      end
      @(negedge core_clk);
    end
    $display("reset flush: %0d bits compared with their reset values, %0d errors", reset_checked,
             reset_errors);

    total_flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      total_flops = total_flops + length[chain];
    end
    if (total_errors == 0 && checked == CHAINS * longest && reset_errors == 0 &&
        reset_checked == total_flops) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
