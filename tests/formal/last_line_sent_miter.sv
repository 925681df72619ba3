module last_line_sent_miter (
  input wire         clk,
  input wire         rst_n,
  input wire         ready_toggle,
  input wire         written_toggle,
  input wire [7:0]   ready_line,
  input wire [7:0]   ready_length,
  input wire         ready_overtake,
  input wire         status_request,
  input wire         status_ack_toggle,
  input wire [28:0]  status_bundle,
  input wire [7:0]   crc_errors,
  input wire [3:0]   strap,
  input wire [255:0] rd_data
);

  wire        original_status_req_toggle;
  wire        original_rd_men_south;
  wire [9:0]  original_rd_addr_south;
  wire        original_rd_men_north;
  wire [9:0]  original_rd_addr_north;
  wire [11:0] original_drained_gray;
  wire        original_ul_valid;
  wire [7:0]  original_ul_data;
  wire        mutant_status_req_toggle;
  wire        mutant_rd_men_south;
  wire [9:0]  mutant_rd_addr_south;
  wire        mutant_rd_men_north;
  wire [9:0]  mutant_rd_addr_north;
  wire [11:0] mutant_drained_gray;
  wire        mutant_ul_valid;
  wire [7:0]  mutant_ul_data;

  uplink_framer original (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_toggle     (ready_toggle),
    .written_toggle   (written_toggle),
    .ready_line       (ready_line),
    .ready_length     (ready_length),
    .ready_overtake   (ready_overtake),
    .status_request   (status_request),
    .status_req_toggle(original_status_req_toggle),
    .status_ack_toggle(status_ack_toggle),
    .status_bundle    (status_bundle),
    .crc_errors       (crc_errors),
    .strap            (strap),
    .rd_men_south     (original_rd_men_south),
    .rd_addr_south    (original_rd_addr_south),
    .rd_men_north     (original_rd_men_north),
    .rd_addr_north    (original_rd_addr_north),
    .rd_data          (rd_data),
    .drained_gray     (original_drained_gray),
    .ul_valid         (original_ul_valid),
    .ul_data          (original_ul_data)
  );

  uplink_framer_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_toggle     (ready_toggle),
    .written_toggle   (written_toggle),
    .ready_line       (ready_line),
    .ready_length     (ready_length),
    .ready_overtake   (ready_overtake),
    .status_request   (status_request),
    .status_req_toggle(mutant_status_req_toggle),
    .status_ack_toggle(status_ack_toggle),
    .status_bundle    (status_bundle),
    .crc_errors       (crc_errors),
    .strap            (strap),
    .rd_men_south     (mutant_rd_men_south),
    .rd_addr_south    (mutant_rd_addr_south),
    .rd_men_north     (mutant_rd_men_north),
    .rd_addr_north    (mutant_rd_addr_north),
    .rd_data          (rd_data),
    .drained_gray     (mutant_drained_gray),
    .ul_valid         (mutant_ul_valid),
    .ul_data          (mutant_ul_data)
  );

  reset_rule rule (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_last()
  );

  always_comb begin
    outputs: assert (original_status_req_toggle == mutant_status_req_toggle
                     && original_rd_men_south == mutant_rd_men_south
                     && original_rd_addr_south == mutant_rd_addr_south
                     && original_rd_men_north == mutant_rd_men_north
                     && original_rd_addr_north == mutant_rd_addr_north
                     && original_drained_gray == mutant_drained_gray
                     && original_ul_valid == mutant_ul_valid
                     && original_ul_data == mutant_ul_data);
  end

  // internal state, for the induction
  // last_line_sent is only read in a status header. The mutant reloads it from waiting_line in every
  // idle cycle, so the copies can differ in idle, and the original's matches waiting_line whenever
  // no line waits
  always_comb begin
    state: assert (original.u_ready_sync.sync_meta == mutant.u_ready_sync.sync_meta
                   && original.u_ready_sync.sync_out == mutant.u_ready_sync.sync_out
                   && original.u_written_sync.sync_meta == mutant.u_written_sync.sync_meta
                   && original.u_written_sync.sync_out == mutant.u_written_sync.sync_out
                   && original.u_ack_sync.sync_meta == mutant.u_ack_sync.sync_meta
                   && original.u_ack_sync.sync_out == mutant.u_ack_sync.sync_out
                   && original.ready_seen == mutant.ready_seen
                   && original.ready_take == mutant.ready_take
                   && original.written_seen == mutant.written_seen
                   && original.line_waiting == mutant.line_waiting
                   && original.waiting_line == mutant.waiting_line
                   && original.waiting_length == mutant.waiting_length
                   && original.waiting_overtake == mutant.waiting_overtake
                   && original.skip_units == mutant.skip_units
                   && original.status_waiting == mutant.status_waiting
                   && original.state == mutant.state
                   && original.packet_line == mutant.packet_line
                   && original.packet_number == mutant.packet_number
                   && original.packet_length == mutant.packet_length
                   && original.packet_overtake == mutant.packet_overtake
                   && original.snapshot == mutant.snapshot
                   && original.byte_count == mutant.byte_count
                   && original.unit_point == mutant.unit_point
                   && original.unit_lane == mutant.unit_lane
                   && original.crc == mutant.crc
                   && original.crc_feed == mutant.crc_feed
                   && original.read_wait == mutant.read_wait
                   && original.read_done == mutant.read_done
                   && original.unit_words == mutant.unit_words
                   && original.payload_word == mutant.payload_word
                   && original.drained_count == mutant.drained_count);
    if (original.state != 3'd0) begin
      busy: assert (original.last_line_sent == mutant.last_line_sent);
    end
    if (!original.line_waiting) begin
      sent: assert (original.last_line_sent == original.waiting_line);
    end
  end

endmodule
