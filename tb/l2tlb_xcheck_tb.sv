// ============================================================================
// l2tlb_xcheck_tb.sv
// Four-state check for unknown outputs after reset
// ============================================================================

module l2tlb_xcheck_tb;

  // ==========================================================================
  // Design
  // ==========================================================================

  // The port variables and the lists of inputs and outputs are written from
  // the top level's declarations by scripts/port_checks.tcl, so a new port
  // is driven and checked without an edit here.
  `include "xcheck_ports.svh"

  l2tlb dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core period on the picosecond grid, so that the half periods add up
  localparam real PERIOD_NS = 0.870;

  initial begin
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_axi  = ~clk_axi;
      clk_core = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  int unsigned cycle;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Every input changes at a falling edge of clk_core, and every output is
  // read there. At a falling edge with clk_axi low, the next clk_core edge
  // is also a clk_axi edge.
  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  task automatic next_axi_cycle();
    do begin
      @(negedge clk_core);
    end while (clk_axi !== 1'b0);
  endtask

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  string       phase;
  bit          checking;
  int unsigned failures;
  int unsigned checked_cycles;

  int unsigned unknown_cycles [string];
  int unsigned unknown_first  [string];
  int unsigned unknown_last   [string];
  string       unknown_phases [string];
  bit          phase_seen     [string];
  int unsigned note_cycles    [string];
  int unsigned note_first     [string];
  int unsigned note_last      [string];
  string       note_phases    [string];

  // The first unknown cycle of each signal is printed at once, and its
  // phases and count in the summary.
  function automatic void record_unknown(string name, string value, bit is_failure);
    if (is_failure) begin
      if (!unknown_cycles.exists(name)) begin
        $display("UNKNOWN  cycle %0d (%s): %s = %s", cycle, phase, name, value);
        unknown_cycles[name] = 0;
        unknown_first[name]  = cycle;
        unknown_phases[name] = phase;
      end else if (!phase_seen.exists({name, ":", phase})) begin
        unknown_phases[name] = {unknown_phases[name], ", ", phase};
      end
      unknown_cycles[name]++;
      unknown_last[name] = cycle;
      failures++;
    end else begin
      if (!note_cycles.exists(name)) begin
        note_cycles[name] = 0;
        note_first[name]  = cycle;
        note_phases[name] = phase;
      end else if (!phase_seen.exists({name, ":", phase})) begin
        note_phases[name] = {note_phases[name], ", ", phase};
      end
      note_cycles[name]++;
      note_last[name] = cycle;
    end
    phase_seen[{name, ":", phase}] = 1'b1;
  endfunction

  // A control output must be 0 or 1. A data output may be unknown only while
  // its valid is low, and is then counted as a note.
  `define XCHECK_CONTROL(name) \
    if ($isunknown(name)) record_unknown(`"name`", $sformatf("%b", name), 1'b1);
  `define XCHECK_DATA(name, valid) \
    if ($isunknown(name)) record_unknown(`"name`", $sformatf("%b", name), valid !== 1'b0);

  function automatic void check_outputs();
    `include "xcheck_outputs.svh"
  endfunction

  `undef XCHECK_CONTROL
  `undef XCHECK_DATA

  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs();
      checked_cycles++;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  `define XCHECK_INPUT(name) name = '0;

  task automatic drive_known();
    `include "xcheck_inputs.svh"
  endtask

  `undef XCHECK_INPUT

  // A wait that runs out ends the run as a failure, because the check has
  // then not seen the traffic it was meant to see.
  task automatic wait_failed(string what);
    $display("TIMEOUT  cycle %0d (%s): %s", cycle, phase, what);
    failures++;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins are asserted a quarter period after a falling edge and held
  // for exactly the minimum low time, so that neither edge meets a clock
  // edge: 4 clk_core cycles for the core and 4 clk_axi cycles for the AXI
  // domain.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 4;

  task automatic pulse_resets(bit core, bit axi);
    @(negedge clk_core);
    #(PERIOD_NS / 4.0);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (axi) begin
      rst_axi_n = 1'b0;
      axi_idle();
    end
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * PERIOD_NS);
        rst_core_n = 1'b1;
      end
      if (axi) begin
        #(2 * AXI_RESET_CYCLES * PERIOD_NS);
        rst_axi_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Walker
  // ==========================================================================

  // Accepts every walk and answers it three cycles later. The flush is
  // acknowledged after ten cycles, so that it ends after a short reset.
  localparam int WALK_DELAY  = 3;
  localparam int FLUSH_DELAY = 10;

  int unsigned walk_due [$];
  logic [5:0]  walk_id  [$];
  logic [35:0] walk_vpn [$];
  int unsigned flush_cycles;
  int unsigned walks_answered;

  always @(negedge clk_core) begin
    ptw_rsp_valid = 1'b0;
    ptw_rsp_id    = '0;
    ptw_rsp_ppn   = '0;
    ptw_rsp_size  = '0;
    ptw_rsp_perm  = '0;
    ptw_rsp_attr  = '0;
    ptw_rsp_fault = 1'b0;
    ptw_flush_ack = 1'b0;

    if (ptw_flush_req === 1'b1) begin
      walk_due.delete();
      walk_id.delete();
      walk_vpn.delete();
      flush_cycles++;
      ptw_flush_ack = flush_cycles >= FLUSH_DELAY;
    end else begin
      flush_cycles = 0;
      if (walk_due.size() > 0 && walk_due[0] <= cycle) begin
        ptw_rsp_valid = 1'b1;
        ptw_rsp_id    = walk_id.pop_front();
        ptw_rsp_ppn   = {4'h5, walk_vpn.pop_front()};
        ptw_rsp_perm  = 4'b0011;
        ptw_rsp_attr  = 8'h40;
        void'(walk_due.pop_front());
        walks_answered++;
      end
      if (ptw_req_valid === 1'b1 && ptw_req_ready === 1'b1) begin
        walk_due.push_back(cycle + WALK_DELAY);
        walk_id.push_back(ptw_req_id);
        walk_vpn.push_back(ptw_req_vpn);
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  bit [511:0]  answered;
  int unsigned responses;
  int unsigned invalidations;
  int unsigned axi_responses;

  always @(negedge clk_core) begin
    if (ilk_rsp_valid === 1'b1) begin
      answered[ilk_rsp_rob] = 1'b1;
      responses++;
    end
    if (dlk_rsp_valid === 1'b1) begin
      answered[dlk_rsp_rob] = 1'b1;
      responses++;
    end
    if (inv_done === 1'b1) begin
      invalidations++;
    end
    if (clk_axi === 1'b0) begin
      axi_responses += (axi_bvalid === 1'b1 && axi_bready === 1'b1) + (axi_rvalid === 1'b1 && axi_rready === 1'b1);
    end
  end

  // ==========================================================================
  // Lookups, retire and squash
  // ==========================================================================

  localparam int WAIT_CYCLES = 1000;

  task automatic lookup_start(bit data_port, logic [35:0] vpn, logic [1:0] domain, logic [8:0] rob);
    int unsigned waited;

    answered[rob] = 1'b0;
    next_cycle();
    if (data_port) begin
      dlk_req_valid  = 1'b1;
      dlk_req_vpn    = vpn;
      dlk_req_asid   = 16'h0042;
      dlk_req_domain = domain;
      dlk_req_rob    = rob;
    end else begin
      ilk_req_valid  = 1'b1;
      ilk_req_vpn    = vpn;
      ilk_req_asid   = 16'h0042;
      ilk_req_domain = domain;
      ilk_req_rob    = rob;
    end

    waited = 0;
    while ((data_port ? dlk_req_ready : ilk_req_ready) !== 1'b1 && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_CYCLES) begin
      wait_failed($sformatf("%s request ready", data_port ? "dlk" : "ilk"));
    end

    next_cycle();
    if (data_port) begin
      dlk_req_valid = 1'b0;
    end else begin
      ilk_req_valid = 1'b0;
    end
  endtask

  task automatic lookup_wait(logic [8:0] rob);
    int unsigned waited;

    waited = 0;
    while (!answered[rob] && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_CYCLES) begin
      wait_failed($sformatf("response to ROB tag %0d", rob));
    end
  endtask

  task automatic lookup(bit data_port, logic [35:0] vpn, logic [1:0] domain, logic [8:0] rob);
    lookup_start(data_port, vpn, domain, rob);
    lookup_wait(rob);
  endtask

  task automatic retire(logic [8:0] rob);
    next_cycle();
    rob_retire_valid = 1'b1;
    rob_retire_tag   = rob;
    next_cycle();
    rob_retire_valid = 1'b0;
  endtask

  task automatic squash(logic [8:0] rob);
    next_cycle();
    rob_squash_valid = 1'b1;
    rob_squash_tag   = rob;
    next_cycle();
    rob_squash_valid = 1'b0;
  endtask

  task automatic wait_ready();
    int unsigned waited;

    waited = 0;
    while (!(ilk_req_ready === 1'b1 && dlk_req_ready === 1'b1 && inv_req_ready === 1'b1) && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_CYCLES) begin
      wait_failed("ports ready after init");
    end
  endtask

  // ==========================================================================
  // Invalidation
  // ==========================================================================

  task automatic invalidate(logic [1:0] kind, logic [35:0] vpn, logic [1:0] domain);
    int unsigned waited;

    next_cycle();
    inv_req_valid  = 1'b1;
    inv_req_kind   = kind;
    inv_req_vpn    = vpn;
    inv_req_asid   = 16'h0042;
    inv_req_domain = domain;

    waited = 0;
    while (inv_req_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    next_cycle();
    inv_req_valid = 1'b0;

    while (inv_done !== 1'b1 && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_CYCLES) begin
      wait_failed($sformatf("invalidation of kind %0d", kind));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam logic [11:0] STATUS       = 12'h000;
  localparam logic [11:0] REKEY        = 12'h004;
  localparam logic [11:0] WAYMASK      = 12'h008;
  localparam logic [11:0] EPOCH        = 12'h00C;
  localparam logic [11:0] KEY_NEXT1_LO = 12'h018;
  localparam logic [11:0] KEY_NEXT1_HI = 12'h01C;
  localparam logic [11:0] LOOKUPS      = 12'h040;
  localparam logic [11:0] ARRAY_HITS   = 12'h044;
  localparam logic [11:0] BUFFER_HITS  = 12'h048;
  localparam logic [11:0] WALKS        = 12'h04C;
  localparam logic [11:0] INSTALLS     = 12'h054;
  localparam logic [11:0] UNMAPPED     = 12'h7F0;

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit          address_sent;
    bit          data_sent;
    int unsigned waited;

    next_axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;

    address_sent = 1'b0;
    data_sent    = 1'b0;
    waited       = 0;
    while (!(address_sent && data_sent) && waited < WAIT_CYCLES) begin
      address_sent |= axi_awvalid && axi_awready === 1'b1;
      data_sent    |= axi_wvalid && axi_wready === 1'b1;
      next_axi_cycle();
      waited++;
      if (address_sent) begin
        axi_awvalid = 1'b0;
      end
      if (data_sent) begin
        axi_wvalid = 1'b0;
      end
    end

    axi_bready = 1'b1;
    while (axi_bvalid !== 1'b1 && waited < WAIT_CYCLES) begin
      next_axi_cycle();
      waited++;
    end
    response = axi_bresp;
    next_axi_cycle();
    axi_bready = 1'b0;
    if (waited >= WAIT_CYCLES) begin
      wait_failed($sformatf("AXI write to 0x%03h", address));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int unsigned waited;

    next_axi_cycle();
    axi_arvalid = 1'b1;
    axi_araddr  = address;

    waited = 0;
    while (axi_arready !== 1'b1 && waited < WAIT_CYCLES) begin
      next_axi_cycle();
      waited++;
    end
    next_axi_cycle();
    axi_arvalid = 1'b0;

    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1 && waited < WAIT_CYCLES) begin
      next_axi_cycle();
      waited++;
    end
    data = axi_rdata;
    next_axi_cycle();
    axi_rready = 1'b0;
    if (waited >= WAIT_CYCLES) begin
      wait_failed($sformatf("AXI read of 0x%03h", address));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [35:0] PAGE_A = 36'h0_1234_5670;
  localparam logic [35:0] PAGE_B = 36'h0_1234_5671;
  localparam logic [35:0] PAGE_C = 36'h0_0ABC_DEF0;

  logic [1:0]  response;
  logic [31:0] value;

  task automatic traffic(logic [8:0] first_rob);
    // Miss, walk, fill answer and install
    phase = "first lookup";
    lookup(1'b0, PAGE_A, 2'd0, first_rob);
    retire(first_rob);

    // Same page on the data port, then both ports at once
    phase = "later lookups";
    lookup(1'b1, PAGE_A, 2'd0, first_rob + 1);
    retire(first_rob + 1);
    fork
      lookup(1'b0, PAGE_B, 2'd0, first_rob + 2);
      lookup(1'b1, PAGE_C, 2'd1, first_rob + 3);
    join
    retire(first_rob + 3);

    // Squash of a lookup in flight
    phase = "squash";
    lookup_start(1'b1, PAGE_B, 2'd0, first_rob + 4);
    squash(first_rob + 4);
    repeat (20) next_cycle();

    // Configuration
    phase = "axi";
    axi_write(KEY_NEXT1_LO, 32'h1357_9BDF, response);
    axi_write(KEY_NEXT1_HI, 32'h2468_ACE0, response);
    axi_read(STATUS, value);
    axi_read(WAYMASK, value);
    axi_write(UNMAPPED, 32'h0, response);
    axi_read(UNMAPPED, value);

    // Rekey of domain 1 with lookups beside its sweep
    phase = "rekey";
    axi_write(REKEY, 32'h2, response);
    fork
      lookup(1'b0, PAGE_C, 2'd1, first_rob + 4);
      lookup(1'b1, PAGE_A, 2'd0, first_rob + 5);
    join
    retire(first_rob + 5);
    for (int poll = 0; poll < 100; poll++) begin
      axi_read(STATUS, value);
      if (value[1] === 1'b0) begin
        break;
      end
    end
    axi_read(EPOCH, value);
    axi_read(LOOKUPS, value);

    // Invalidations
    phase = "invalidation";
    invalidate(2'd0, PAGE_A, 2'd0);
    invalidate(2'd1, PAGE_A, 2'd0);
    invalidate(2'd3, '0, '0);
    lookup(1'b0, PAGE_A, 2'd0, first_rob + 6);
    retire(first_rob + 6);

    // Counters since the last core reset
    phase = "counters";
    axi_read(LOOKUPS, value);
    $write("Counters at cycle %0d: %0d lookups", cycle, value);
    axi_read(ARRAY_HITS, value);
    $write(", %0d array hits", value);
    axi_read(BUFFER_HITS, value);
    $write(", %0d buffer hits", value);
    axi_read(WALKS, value);
    $write(", %0d walks", value);
    axi_read(INSTALLS, value);
    $display(", %0d installs", value);
  endtask

  initial begin
    drive_known();
    axi_idle();
    ptw_req_ready = 1'b1;

    // Both resets from the unknown start state, low from time zero
    phase      = "power-on reset";
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    fork
      #(CORE_RESET_CYCLES * PERIOD_NS) rst_core_n = 1'b1;
      #(2 * AXI_RESET_CYCLES * PERIOD_NS) rst_axi_n = 1'b1;
    join
    checking = 1'b1;
    phase = "init";
    wait_ready();
    traffic(9'd0);

    // Core reset alone with a walk outstanding and a read in the slave
    phase = "core reset";
    lookup_start(1'b0, PAGE_C, 2'd2, 9'd20);
    fork
      axi_read(STATUS, value);
      begin
        next_axi_cycle();
        pulse_resets(1'b1, 1'b0);
      end
    join
    phase = "init after core reset";
    wait_ready();
    traffic(9'd0);

    // AXI reset alone in the middle of a write
    phase = "axi reset";
    next_axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = KEY_NEXT1_LO;
    repeat (2) next_axi_cycle();
    lookup_start(1'b1, PAGE_B, 2'd0, 9'd30);
    pulse_resets(1'b0, 1'b1);
    phase = "after axi reset";
    repeat (8) next_axi_cycle();
    lookup_wait(9'd30);
    retire(9'd30);
    traffic(9'd40);

    repeat (20) next_cycle();
    report();
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic report();
    $display("");
    $display("Checked %0d cycles with %0d lookup responses, %0d walks, %0d AXI responses and %0d invalidations",
             checked_cycles, responses, walks_answered, axi_responses, invalidations);
    foreach (note_cycles[name]) begin
      $display("note     %s unknown with its valid low in %0d cycles (%0d to %0d: %s)",
               name, note_cycles[name], note_first[name], note_last[name], note_phases[name]);
    end
    foreach (unknown_cycles[name]) begin
      $display("FAIL     %s unknown in %0d cycles (%0d to %0d: %s)",
               name, unknown_cycles[name], unknown_first[name], unknown_last[name], unknown_phases[name]);
    end
    if (failures == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $fatal(1, "XCHECK FAIL: %0d failures", failures);
    end
  endtask

  initial begin
    #(200000 * PERIOD_NS);
    wait_failed("whole run");
    report();
  end

endmodule
