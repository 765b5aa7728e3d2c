// ============================================================================
// l2tlb_axi_slave.sv
// AXI4-Lite slave on the half-rate clock
// ============================================================================

module l2tlb_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core domain state
  input  logic        core_reset,
  input  logic        core_ready,

  // Requests to the core domain
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_request,
  output logic [11:0] read_address,

  // Answers from the core domain
  input  logic        write_ack,
  input  logic        write_error,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic core_busy;
  logic address_fire;
  logic data_fire;
  logic response_fire;
  logic have_address;
  logic have_data;
  logic next_have_address;
  logic next_have_data;
  logic write_start;
  logic write_finish;
  logic write_failed;
  logic read_fire;
  logic read_done;
  logic have_read;
  logic next_have_read;
  logic read_start;
  logic read_finish;
  logic read_failed;

  // Core registers are sampled directly, because both clocks come from one
  // source and every crossing path is timed.
  assign core_busy = core_reset | ~core_ready;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  assign address_fire  = axi_awvalid & axi_awready;
  assign data_fire     = axi_wvalid & axi_wready;
  assign response_fire = axi_bvalid & axi_bready;

  assign next_have_address = (have_address | address_fire) & ~response_fire;
  assign next_have_data    = (have_data | data_fire) & ~response_fire;

  // A request rises only after the previous acknowledge has fallen. A core
  // in reset or init ends the write with an error instead.
  assign write_start  = have_address & have_data & ~write_request & ~axi_bvalid & ~core_busy & ~write_ack;
  assign write_failed = have_address & have_data & ~axi_bvalid & core_busy;
  assign write_finish = write_request & write_ack & ~core_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_address  <= 1'b0;
      have_data     <= 1'b0;
      write_request <= 1'b0;
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_bresp     <= RESPONSE_OKAY;
    end else begin
      have_address  <= next_have_address;
      have_data     <= next_have_data;
      write_request <= (write_request | write_start) & ~write_finish & ~write_failed;
      axi_awready   <= ~next_have_address & ~core_busy;
      axi_wready    <= next_have_address & ~next_have_data;
      if (write_finish | write_failed) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= (write_failed | write_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (response_fire) begin
        axi_bvalid <= 1'b0;
        axi_bresp  <= RESPONSE_OKAY;
      end
    end
  end

  logic address_clk;
  logic data_clk;

  l2tlb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_fire),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  l2tlb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_fire),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= axi_awaddr;
  end

  always_ff @(posedge data_clk) begin
    write_data   <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  assign read_fire      = axi_arvalid & axi_arready;
  assign read_done      = axi_rvalid & axi_rready;
  assign next_have_read = (have_read | read_fire) & ~read_done;

  assign read_start  = have_read & ~read_request & ~axi_rvalid & ~core_busy & ~read_ack;
  assign read_failed = have_read & ~axi_rvalid & core_busy;
  assign read_finish = read_request & read_ack & ~core_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_read    <= 1'b0;
      read_request <= 1'b0;
      axi_arready  <= 1'b0;
      axi_rvalid   <= 1'b0;
      axi_rresp    <= RESPONSE_OKAY;
    end else begin
      have_read    <= next_have_read;
      read_request <= (read_request | read_start) & ~read_finish & ~read_failed;
      axi_arready  <= ~next_have_read & ~core_busy;
      if (read_finish | read_failed) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= (read_failed | read_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (read_done) begin
        axi_rvalid <= 1'b0;
        axi_rresp  <= RESPONSE_OKAY;
      end
    end
  end

  logic read_address_clk;
  logic read_data_clk;

  l2tlb_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (test_enable),
    .gated_clk   (read_address_clk)
  );

  // Read data is zero outside a response, and after a failed read
  l2tlb_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_finish | read_failed | read_done | reset),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= axi_araddr;
  end

  always_ff @(posedge read_data_clk) begin
    if (reset | read_failed | read_done) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_data;
    end
  end

endmodule
