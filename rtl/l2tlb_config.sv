// ============================================================================
// l2tlb_config.sv
// Configuration registers, rekey and way mask control
// ============================================================================

module l2tlb_config
  import l2tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // Requests from the AXI domain
  input  logic                            write_request,
  // Bits 1:0 select a byte lane, which the strobes already do
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     write_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                     write_data,
  input  logic [3:0]                      write_strobe,
  input  logic                            read_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     read_address,
  /* verilator lint_on UNUSEDSIGNAL */

  // Answers to the AXI domain
  output logic                            write_ack,
  output logic                            write_error,
  output logic                            read_ack,
  output logic                            read_error,
  output logic [31:0]                     read_data,
  output logic                            core_ready,

  // Status
  input  logic                            init_done,
  input  logic                            sweep_busy,
  input  logic [DOMAINS-1:0]              domain_sweeping,
  input  logic [DOMAINS-1:0]              rekey_sweeping,
  input  logic                            mask_sweep_busy,
  input  logic                            invalidation_busy,
  input  logic                            flush_pending,

  // Counted events
  input  logic [1:0]                      lookup_event,
  input  logic [1:0]                      array_hit_event,
  input  logic [1:0]                      buffer_hit_event,
  input  logic                            walk_event,
  input  logic [1:0]                      log_dropped_event,
  input  logic [1:0]                      install_event,

  // Configuration
  output logic [DOMAINS-1:0][KEY_W-1:0]   key,
  output logic [DOMAINS-1:0][VPN_W-1:0]   bank_key,
  output logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,
  output logic [DOMAINS-1:0][WAYS-1:0]    waymask,
  output logic [DOMAINS-1:0]              mask_empty,
  output logic [DOMAINS-1:0]              rekey_start,
  output logic [DOMAINS-1:0][WAYS-1:0]    mask_removed,
  output logic                            mask_sweep_start
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_STATUS       = 12'h000;
  localparam logic [11:0] ADDRESS_REKEY        = 12'h004;
  localparam logic [11:0] ADDRESS_WAYMASK      = 12'h008;
  localparam logic [11:0] ADDRESS_EPOCH        = 12'h00C;
  localparam logic [11:0] ADDRESS_KEY_NEXT     = 12'h010;
  localparam logic [11:0] ADDRESS_LOOKUPS      = 12'h040;
  localparam logic [11:0] ADDRESS_ARRAY_HITS   = 12'h044;
  localparam logic [11:0] ADDRESS_BUFFER_HITS  = 12'h048;
  localparam logic [11:0] ADDRESS_WALKS        = 12'h04C;
  localparam logic [11:0] ADDRESS_LOG_DROPPED  = 12'h050;
  localparam logic [11:0] ADDRESS_INSTALLS     = 12'h054;

  localparam logic [31:0] WAYMASK_RESET        = 32'hC030_0C03;
  localparam int          COUNTERS             = 6;

  logic [11:0]                          write_word;
  logic [11:0]                          read_word;
  logic                                 act_write;
  logic                                 act_read;
  logic [31:0]                          byte_mask;
  logic [DOMAINS-1:0][WAYS-1:0]         merged_mask;
  logic                                 masks_overlap;
  logic                                 mask_taken;
  logic                                 masks_overlap_q;
  logic                                 mask_taken_q;
  logic                                 write_rekey;
  logic                                 write_waymask;
  logic [7:0]                           write_key_next;
  logic                                 write_read_only;
  logic                                 write_mapped;
  logic [DOMAINS-1:0]                   rekey_request;
  logic                                 rekey_error;
  logic                                 waymask_error;
  logic                                 next_write_error;
  logic                                 waymask_load;
  logic [7:0][31:0]                     key_next;
  logic [COUNTERS-1:0][31:0]            counter;
  logic [COUNTERS-1:0][1:0]             increment;
  logic                                 walk_event_q;
  logic [1:0]                           lookup_event_q;
  logic [1:0]                           log_dropped_event_q;
  logic [1:0]                           install_event_q;
  logic [31:0]                          next_read_data;
  logic                                 next_read_error;

  // --------------------------------------------------------------------------
  // Core readiness
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes with the AXI domain
  // --------------------------------------------------------------------------

  // A request is held for two core cycles at least, and the acknowledge
  // rises in the cycle it is acted on, so each request acts exactly once.
  assign act_write = write_request & ~write_ack & core_ready;
  assign act_read  = read_request & ~read_ack & core_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ack   <= 1'b0;
      write_error <= 1'b0;
      read_ack    <= 1'b0;
      read_error  <= 1'b0;
    end else begin
      write_ack <= write_request & (write_ack | act_write);
      read_ack  <= read_request & (read_ack | act_read);
      if (act_write) begin
        write_error <= next_write_error;
      end
      if (act_read) begin
        read_error <= next_read_error;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Byte lanes of a word share its offset
  assign write_word = {write_address[11:2], 2'b00};
  assign read_word  = {read_address[11:2], 2'b00};

  assign write_rekey     = write_word == ADDRESS_REKEY;
  assign write_waymask   = write_word == ADDRESS_WAYMASK;
  assign write_read_only = (write_word == ADDRESS_STATUS) | (write_word == ADDRESS_EPOCH)
                         | (write_word == ADDRESS_LOOKUPS) | (write_word == ADDRESS_ARRAY_HITS)
                         | (write_word == ADDRESS_BUFFER_HITS) | (write_word == ADDRESS_WALKS)
                         | (write_word == ADDRESS_LOG_DROPPED) | (write_word == ADDRESS_INSTALLS);

  for (genvar index = 0; index < 8; index++) begin : g_key_next_decode
    assign write_key_next[index] = write_word == ADDRESS_KEY_NEXT + 12'(4 * index);
  end

  assign write_mapped = write_rekey | write_waymask | (|write_key_next) | write_read_only;

  // --------------------------------------------------------------------------
  // Rekey
  // --------------------------------------------------------------------------

  // A domain with a rekey or invalidation sweep running is refused, and then
  // no requested domain changes
  assign rekey_request = write_data[DOMAINS-1:0] & {DOMAINS{write_strobe[0]}};
  assign rekey_error   = |(rekey_request & domain_sweeping);
  assign rekey_start   = {DOMAINS{act_write & write_rekey & ~rekey_error}} & rekey_request;

  // --------------------------------------------------------------------------
  // Way masks
  // --------------------------------------------------------------------------

  assign merged_mask = (waymask & ~byte_mask) | (write_data & byte_mask);

  always_comb begin
    masks_overlap = 1'b0;
    mask_taken    = 1'b0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int other = 0; other < DOMAINS; other++) begin
        if (other != domain) begin
          masks_overlap = masks_overlap | (|(merged_mask[domain] & merged_mask[other]));
          mask_taken    = mask_taken | (|(merged_mask[domain] & ~waymask[domain] & waymask[other]));
        end
      end
    end
  end

  // The address and data of a write settle at least one AXI cycle before its
  // request rises, and the masks change only by a write, so the mask checks
  // are registered ahead and the crossing path ends at these flops.
  always_ff @(posedge clk) begin
    masks_overlap_q <= masks_overlap;
    mask_taken_q    <= mask_taken;
  end

  assign waymask_error    = masks_overlap_q | mask_taken_q | sweep_busy;
  assign waymask_load     = act_write & write_waymask & ~waymask_error;
  assign mask_removed     = waymask & ~merged_mask;
  assign mask_sweep_start = waymask_load & (|mask_removed);

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_mask_empty
    assign mask_empty[domain] = ~|waymask[domain];
  end

  assign next_write_error = ~write_mapped | write_read_only
                          | (write_rekey & rekey_error)
                          | (write_waymask & waymask_error);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic waymask_clk;

  l2tlb_clock_gate u_waymask_gate (
    .clk         (clk),
    .enable      (waymask_load | reset),
    .test_enable (test_enable),
    .gated_clk   (waymask_clk)
  );

  always_ff @(posedge waymask_clk) begin
    if (reset) begin
      waymask <= WAYMASK_RESET;
    end else begin
      waymask <= merged_mask;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_key_next
    logic        key_next_clk;
    logic [31:0] key_half;

    l2tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((act_write & write_key_next[index]) | reset),
      .test_enable (test_enable),
      .gated_clk   (key_next_clk)
    );

    always_ff @(posedge key_next_clk) begin
      if (reset) begin
        key_half <= '0;
      end else begin
        key_half <= (key_half & ~byte_mask) | (write_data & byte_mask);
      end
    end

    assign key_next[index] = key_half;
  end

  // Key and epoch switch at the rekey edge
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_key
    logic                key_clk;
    logic [KEY_W-1:0]    key_register;
    logic [VPN_W-1:0]    bank_key_register;
    logic [EPOCH_W-1:0]  epoch_register;

    l2tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rekey_start[domain] | reset),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (reset) begin
        key_register   <= '0;
        epoch_register <= '0;
      end else begin
        key_register   <= {key_next[2 * domain + 1], key_next[2 * domain]};
        epoch_register <= epoch_register + 1'b1;
      end
    end

    // The ports' bank parity reads its own copy of the low key bits, so that
    // these flops can be placed at the lookup pins, away from the key's
    // other readers.
    always_ff @(posedge key_clk) begin
      if (reset) begin
        bank_key_register <= '0;
      end else begin
        bank_key_register <= {key_next[2 * domain + 1][VPN_W-33:0], key_next[2 * domain]};
      end
    end

    assign key[domain]      = key_register;
    assign bank_key[domain] = bank_key_register;
    assign epoch[domain]    = epoch_register;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Events from outside the response path are registered first
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_event_q      <= '0;
      walk_event_q        <= 1'b0;
      log_dropped_event_q <= '0;
      install_event_q     <= '0;
    end else begin
      lookup_event_q      <= lookup_event;
      walk_event_q        <= walk_event;
      log_dropped_event_q <= log_dropped_event;
      install_event_q     <= install_event;
    end
  end

  assign increment[0] = 2'(lookup_event_q[0])      + 2'(lookup_event_q[1]);
  assign increment[1] = 2'(array_hit_event[0])     + 2'(array_hit_event[1]);
  assign increment[2] = 2'(buffer_hit_event[0])    + 2'(buffer_hit_event[1]);
  assign increment[3] = 2'(walk_event_q);
  assign increment[4] = 2'(log_dropped_event_q[0]) + 2'(log_dropped_event_q[1]);
  assign increment[5] = 2'(install_event_q[0])     + 2'(install_event_q[1]);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    l2tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|increment[index]) | reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    next_read_data  = '0;
    next_read_error = 1'b0;
    case (read_word)
      ADDRESS_STATUS:      next_read_data = {23'd0, flush_pending, invalidation_busy, mask_sweep_busy,
                                             rekey_sweeping, sweep_busy, core_ready};
      ADDRESS_REKEY:       next_read_data = {28'd0, rekey_sweeping};
      ADDRESS_WAYMASK:     next_read_data = waymask;
      ADDRESS_EPOCH:       next_read_data = {24'd0, epoch};
      ADDRESS_LOOKUPS:     next_read_data = counter[0];
      ADDRESS_ARRAY_HITS:  next_read_data = counter[1];
      ADDRESS_BUFFER_HITS: next_read_data = counter[2];
      ADDRESS_WALKS:       next_read_data = counter[3];
      ADDRESS_LOG_DROPPED: next_read_data = counter[4];
      ADDRESS_INSTALLS:    next_read_data = counter[5];
      // Write-only keys read as zero without error
      ADDRESS_KEY_NEXT,          ADDRESS_KEY_NEXT + 12'h004,
      ADDRESS_KEY_NEXT + 12'h008, ADDRESS_KEY_NEXT + 12'h00C,
      ADDRESS_KEY_NEXT + 12'h010, ADDRESS_KEY_NEXT + 12'h014,
      ADDRESS_KEY_NEXT + 12'h018, ADDRESS_KEY_NEXT + 12'h01C: next_read_data = '0;
      default:             next_read_error = 1'b1;
    endcase
  end

  logic read_clk;

  l2tlb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (act_read | reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= next_read_data;
    end
  end

endmodule
