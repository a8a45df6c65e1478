module axi_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic synchronized_n,
  input  logic core_rst_n,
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
  output logic [1:0] s_axi_rresp,
  output logic toggle,
  output logic write_request,
  output logic [15:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  input  logic write_response,
  input  logic [1:0] write_status,
  input  logic write_busy,
  output logic read_request,
  output logic [15:2] read_address,
  input  logic read_response,
  input  logic [1:0] read_status,
  input  logic [31:0] read_result,
  input  logic read_busy
);

  localparam logic [1:0] SLVERR = 2'd2;

  logic address_full_q;
  logic data_full_q;
  logic write_wait_q;
  logic write_stale_q;
  logic read_full_q;
  logic read_wait_q;

  logic address_take;
  logic data_take;
  logic address_full;
  logic data_full;
  logic write_start;
  logic write_refuse;
  logic write_done;
  logic write_slot_free;
  logic read_take;
  logic read_full;
  logic read_start;
  logic read_refuse;
  logic read_done;
  logic read_slot_free;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  // Handshakes are masked with the reset of this domain, because the registers behind them
  // are only cleared at the edge after the internal reset asserts. The mask takes the
  // synchronizer's last stage without the scan bypass, so the raw pin has no path to the ports
  // within the 7.8 ns that the bus leaves outside the block.
  assign s_axi_awready = awready_q && synchronized_n;
  assign s_axi_wready = wready_q && synchronized_n;
  assign s_axi_bvalid = bvalid_q && synchronized_n;
  assign s_axi_arready = arready_q && synchronized_n;
  assign s_axi_rvalid = rvalid_q && synchronized_n;

  // phase reference for the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // write: address and data in either order, then one request to the core
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign address_full = address_full_q || address_take;
  assign data_full = data_full_q || data_take;
  assign write_start = address_full && data_full && !write_wait_q && !s_axi_bvalid && core_rst_n && !write_stale_q;
  assign write_refuse = address_full && data_full && !s_axi_bvalid && (!core_rst_n || write_stale_q);
  assign write_done = write_wait_q && core_rst_n && write_response;
  assign write_slot_free = !(write_start || write_wait_q || write_refuse || write_done)
                           && !(s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_full_q <= 1'b0;
      data_full_q <= 1'b0;
      write_wait_q <= 1'b0;
      write_stale_q <= 1'b0;
      write_request <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      s_axi_bresp <= 2'd0;
    end else begin
      write_request <= write_start;

      // A write whose address or data was taken before a core reset is refused when it is
      // complete, so that no half of it lands in the freshly reset core.
      if (write_refuse || write_done) begin
        write_stale_q <= 1'b0;
      end else if ((address_full_q || data_full_q) && !core_rst_n) begin
        write_stale_q <= 1'b1;
      end

      if (write_start) begin
        write_wait_q <= 1'b1;
      end else if (write_refuse || write_done) begin
        write_wait_q <= 1'b0;
      end

      if (write_refuse || write_done) begin
        address_full_q <= 1'b0;
        data_full_q <= 1'b0;
      end else begin
        address_full_q <= address_full;
        data_full_q <= data_full;
      end

      // A transfer that the core can no longer answer, because its reset is asserted, is
      // refused here, also while its request is on its way.
      if (write_refuse) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= SLVERR;
      end else if (write_done) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= write_status;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end

      awready_q <= core_rst_n && !write_busy && write_slot_free && !address_full;
      wready_q <= core_rst_n && !write_busy && write_slot_free && !data_full;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // read
  assign read_take = s_axi_arvalid && s_axi_arready;
  assign read_full = read_full_q || read_take;
  assign read_start = read_full && !read_wait_q && !s_axi_rvalid && core_rst_n;
  assign read_refuse = read_full && !s_axi_rvalid && !core_rst_n;
  assign read_done = read_wait_q && core_rst_n && read_response;
  assign read_slot_free = !(read_start || read_wait_q || read_refuse || read_done)
                          && !(s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_full_q <= 1'b0;
      read_wait_q <= 1'b0;
      read_request <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_rresp <= 2'd0;
      s_axi_rdata <= '0;
    end else begin
      read_request <= read_start;

      if (read_start) begin
        read_wait_q <= 1'b1;
      end else if (read_refuse || read_done) begin
        read_wait_q <= 1'b0;
      end

      if (read_refuse || read_done) begin
        read_full_q <= 1'b0;
      end else begin
        read_full_q <= read_full;
      end

      if (read_refuse) begin
        rvalid_q <= 1'b1;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end else if (read_done) begin
        rvalid_q <= 1'b1;
        s_axi_rresp <= read_status;
        s_axi_rdata <= read_result;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end

      arready_q <= core_rst_n && !read_busy && read_slot_free && !read_full;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  request_write_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_request |=> !write_request);

  request_read_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_request |=> !read_request);

endmodule
