// ============================================================================
// l2tlb_fill_walk_queue.sv
// Walk ids waiting for the walker, in allocation order
// ============================================================================

module l2tlb_fill_walk_queue
  import l2tlb_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic            clk,
  input  logic            reset,

  input  logic            push_first,
  input  logic            push_second,
  input  logic [ID_W-1:0] first_index,
  input  logic [ID_W-1:0] second_index,

  input  logic            pop,
  output logic            head_valid,
  output logic [ID_W-1:0] head_index
);

  localparam logic [ID_W-1:0] LAST = ID_W'(ENTRIES - 1);

  logic [ID_W-1:0] slot [ENTRIES];
  logic [ID_W-1:0] write_pointer;
  logic [ID_W-1:0] read_pointer;
  logic [ID_W-1:0] count;

  logic [ID_W-1:0] write_after;
  logic [ID_W-1:0] write_after_two;
  logic [ID_W-1:0] read_after;
  logic [ID_W-1:0] push_count;
  logic [ID_W-1:0] pop_count;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign write_after     = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign write_after_two = (write_after == LAST) ? '0 : write_after + 1'b1;
  assign read_after      = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;

  assign push_count = ID_W'(push_first) + ID_W'(push_second);
  assign pop_count  = ID_W'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= write_after_two;
      end else if (push_first) begin
        write_pointer <= write_after;
      end

      if (pop) begin
        read_pointer <= read_after;
      end

      count <= count + push_count - pop_count;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
    logic load_first;
    logic load_second;

    assign load_first  = push_first & (write_pointer == ID_W'(s));
    assign load_second = push_second & (write_after == ID_W'(s));

    always_ff @(posedge clk) begin
      if (load_first) begin
        slot[s] <= first_index;
      end else if (load_second) begin
        slot[s] <= second_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid = count != '0;

  always_comb begin
    head_index = '0;
    for (int s = 0; s < ENTRIES; s++) begin
      head_index = head_index | ({ID_W{read_pointer == ID_W'(s)}} & slot[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid);
      assert (!push_second || push_first);
      assert (7'(count) + 7'(push_count) <= 7'(ENTRIES) + 7'(pop_count));
    end
  end

endmodule
