module bse #(
  parameter int ENGINES = 4
) (
  input  logic clk_core,
  input  logic clk_axi,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  output logic [63:0] lane_data,
  output logic [63:0] lane_enable,
  output logic [127:0] lane_vernier,
  input  logic [63:0] reply_high,
  input  logic [63:0] reply_low,
  input  logic desc_valid,
  input  logic desc_first,
  input  logic [63:0] desc_data,
  output logic desc_ready,
  output logic [ENGINES-1:0] desc_room,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  localparam int REGION_WORDS = bse_pkg::region_words(ENGINES);
  localparam int TRANSMIT_WORDS = bse_pkg::transmit_words(ENGINES);
  localparam int QUEUE_ENTRIES = bse_pkg::queue_entries(ENGINES);
  localparam int REGION_BITS = $clog2(REGION_WORDS);
  localparam int LANES = 8 * ENGINES;

  logic core_rst_n;
  logic axi_rst_n;
  logic axi_synchronized_n;

  // configuration per engine
  logic [ENGINES-1:0] engine_run;
  logic [ENGINES-1:0][7:0] start_addr;
  logic [ENGINES-1:0][1:0] line_code;
  logic [ENGINES-1:0] line_stuff;
  logic [ENGINES-1:0][1:0] line_width;
  logic [ENGINES-1:0][31:0] crc_poly;
  logic [ENGINES-1:0][31:0] crc_init;
  logic [ENGINES-1:0][31:0] crc_xor;
  logic [ENGINES-1:0][4:0] crc_width;
  logic [ENGINES-1:0][31:0] rx_pattern;
  logic [ENGINES-1:0][31:0] rx_mask;
  logic [ENGINES-1:0][2:0] rx_ack_lane;
  logic [ENGINES-1:0] rx_ack_level;
  logic [ENGINES-1:0][31:0] rx_residue;
  logic [ENGINES-1:0][15:0] vernier;

  // status per engine
  logic [ENGINES-1:0][7:0] status_pc;
  logic [ENGINES-1:0] status_halted;
  logic [ENGINES-1:0] status_bad_op;
  logic [ENGINES-1:0] status_capture_lost;
  logic [ENGINES-1:0] status_clear;
  logic [ENGINES-1:0] status_frame_held;
  logic [ENGINES-1:0][4:0] status_flags;
  logic [ENGINES-1:0][7:0] event_set;
  logic [ENGINES-1:0] engine_active;
  logic [ENGINES-1:0][15:0] capture_count;

  // microcode access
  logic [ENGINES-1:0] ucode_req;
  logic ucode_write;
  logic [7:0] ucode_addr;
  logic [47:0] ucode_wdata;
  logic [ENGINES-1:0] ucode_ack;
  logic [ENGINES-1:0][47:0] ucode_rdata;

  // headers and transmit ring
  logic [ENGINES-1:0] header_valid;
  logic [ENGINES-1:0][63:0] header_data;
  logic [ENGINES-1:0] header_take;
  logic [ENGINES-1:0] release_valid;
  logic [ENGINES-1:0][6:0] release_words;

  // payload store
  logic [ENGINES-1:0] read_req;
  logic [ENGINES-1:0][REGION_BITS-1:0] read_addr;
  logic [ENGINES-1:0] read_grant;
  logic [ENGINES-1:0] read_valid;
  logic [ENGINES-1:0][63:0] read_data;
  logic [ENGINES-1:0] capture_valid;
  logic [ENGINES-1:0][REGION_BITS-1:0] capture_addr;
  logic [ENGINES-1:0][63:0] capture_data;
  logic [ENGINES-1:0] capture_grant;
  logic pw_valid;
  logic [10:0] pw_addr;
  logic [63:0] pw_data;
  logic pw_ready;
  logic [3:0] pw_written;
  logic axi_read_req;
  logic [10:0] axi_read_addr;
  logic axi_read_ack;
  logic [63:0] axi_read_data;

  // queue status
  logic [15:0] frame_errors;
  logic frame_errors_clear;
  logic [ENGINES-1:0][7:0] headers_queued;
  logic [ENGINES-1:0][8:0] tx_free_words;

  // lanes
  logic [63:0][7:0] lane_map;
  logic [LANES-1:0][5:0] reply_map;
  logic [LANES-1:0] engine_lane_data;
  logic [LANES-1:0] engine_lane_enable;
  logic [LANES-1:0][1:0] engine_lane_vernier;
  logic [LANES-1:0] engine_reply_high;
  logic [LANES-1:0] engine_reply_low;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  reset_sync u_core_reset (
    .clk(clk_core),
    .reset_pin_n(rst_core_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n),
    .synchronized_n()
  );

  reset_sync u_axi_reset (
    .clk(clk_axi),
    .reset_pin_n(rst_axi_n),
    .test_mode(test_mode),
    .reset_n(axi_rst_n),
    .synchronized_n(axi_synchronized_n)
  );

  host_interface #(
    .ENGINES(ENGINES)
  ) u_host (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_synchronized_n(axi_synchronized_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .engine_run(engine_run),
    .start_addr(start_addr),
    .line_code(line_code),
    .line_stuff(line_stuff),
    .line_width(line_width),
    .crc_poly(crc_poly),
    .crc_init(crc_init),
    .crc_xor(crc_xor),
    .crc_width(crc_width),
    .rx_pattern(rx_pattern),
    .rx_mask(rx_mask),
    .rx_ack_lane(rx_ack_lane),
    .rx_ack_level(rx_ack_level),
    .rx_residue(rx_residue),
    .vernier(vernier),
    .status_pc(status_pc),
    .status_halted(status_halted),
    .status_bad_op(status_bad_op),
    .status_capture_lost(status_capture_lost),
    .status_clear(status_clear),
    .status_frame_held(status_frame_held),
    .status_flags(status_flags),
    .event_set(event_set),
    .engine_active(engine_active),
    .capture_count(capture_count),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_addr(ucode_addr),
    .ucode_wdata(ucode_wdata),
    .ucode_ack(ucode_ack),
    .ucode_rdata(ucode_rdata),
    .axi_read_req(axi_read_req),
    .axi_read_addr(axi_read_addr),
    .axi_read_ack(axi_read_ack),
    .axi_read_data(axi_read_data),
    .frame_errors(frame_errors),
    .frame_errors_clear(frame_errors_clear),
    .headers_queued(headers_queued),
    .tx_free_words(tx_free_words),
    .lane_map(lane_map),
    .reply_map(reply_map)
  );

  descriptor_queue #(
    .ENGINES(ENGINES),
    .REGION_WORDS(REGION_WORDS),
    .TRANSMIT_WORDS(TRANSMIT_WORDS),
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_queue (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_first(desc_first),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .desc_room(desc_room),
    .pw_valid(pw_valid),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .pw_ready(pw_ready),
    .pw_written(pw_written),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_take(header_take),
    .release_valid(release_valid),
    .release_words(release_words),
    .frame_errors(frame_errors),
    .frame_errors_clear(frame_errors_clear),
    .headers_queued(headers_queued),
    .tx_free_words(tx_free_words)
  );

  payload_store #(
    .ENGINES(ENGINES),
    .REGION_WORDS(REGION_WORDS)
  ) u_payload (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .capture_valid(capture_valid),
    .capture_addr(capture_addr),
    .capture_data(capture_data),
    .capture_grant(capture_grant),
    .pw_valid(pw_valid),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .pw_ready(pw_ready),
    .pw_written(pw_written),
    .axi_read_req(axi_read_req),
    .axi_read_addr(axi_read_addr),
    .axi_read_ack(axi_read_ack),
    .axi_read_data(axi_read_data),
    .scan_en(scan_en)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    engine #(
      .ENGINES(ENGINES),
      .REGION_WORDS(REGION_WORDS),
      .TRANSMIT_WORDS(TRANSMIT_WORDS)
    ) u_engine (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .run(engine_run[e]),
      .start_addr(start_addr[e]),
      .line_code(line_code[e]),
      .line_stuff(line_stuff[e]),
      .line_width(line_width[e]),
      .crc_poly(crc_poly[e]),
      .crc_init(crc_init[e]),
      .crc_xor(crc_xor[e]),
      .crc_width(crc_width[e]),
      .rx_pattern(rx_pattern[e]),
      .rx_mask(rx_mask[e]),
      .rx_ack_lane(rx_ack_lane[e]),
      .rx_ack_level(rx_ack_level[e]),
      .rx_residue(rx_residue[e]),
      .vernier(vernier[e]),
      .status_pc(status_pc[e]),
      .status_halted(status_halted[e]),
      .status_bad_op(status_bad_op[e]),
      .status_capture_lost(status_capture_lost[e]),
      .status_clear(status_clear[e]),
      .status_frame_held(status_frame_held[e]),
      .status_flags(status_flags[e]),
      .event_set(event_set[e]),
      .active(engine_active[e]),
      .capture_count(capture_count[e]),
      .ucode_req(ucode_req[e]),
      .ucode_write(ucode_write),
      .ucode_addr(ucode_addr),
      .ucode_wdata(ucode_wdata),
      .ucode_ack(ucode_ack[e]),
      .ucode_rdata(ucode_rdata[e]),
      .header_valid(header_valid[e]),
      .header_data(header_data[e]),
      .header_take(header_take[e]),
      .release_valid(release_valid[e]),
      .release_words(release_words[e]),
      .read_req(read_req[e]),
      .read_addr(read_addr[e]),
      .read_grant(read_grant[e]),
      .read_valid(read_valid[e]),
      .read_data(read_data[e]),
      .capture_valid(capture_valid[e]),
      .capture_addr(capture_addr[e]),
      .capture_data(capture_data[e]),
      .capture_grant(capture_grant[e]),
      .lane_data(engine_lane_data[8*e +: 8]),
      .lane_enable(engine_lane_enable[8*e +: 8]),
      .lane_vernier(engine_lane_vernier[8*e +: 8]),
      .reply_high(engine_reply_high[8*e +: 8]),
      .reply_low(engine_reply_low[8*e +: 8])
    );
  end

  lane_crossbar #(
    .ENGINES(ENGINES)
  ) u_lane_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .lane_map(lane_map),
    .engine_data(engine_lane_data),
    .engine_enable(engine_lane_enable),
    .engine_vernier(engine_lane_vernier),
    .lane_data(lane_data),
    .lane_enable(lane_enable),
    .lane_vernier(lane_vernier)
  );

  reply_crossbar #(
    .ENGINES(ENGINES)
  ) u_reply_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reply_high(reply_high),
    .reply_low(reply_low),
    .reply_map(reply_map),
    .engine_high(engine_reply_high),
    .engine_low(engine_reply_low)
  );

endmodule
