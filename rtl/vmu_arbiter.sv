module vmu_arbiter import vmu_pkg::*; (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0] request_old,
  input  logic             old_only,
  output logic [LANES-1:0] grant
);

  function automatic logic [LANES-1:0] prefix_or(input logic [LANES-1:0] value);
    logic [LANES-1:0] span;
    span = value;
    for (int step = 1; step < LANES; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  // the pointer is kept as a mask of the lanes at or above it, and a zero
  // mask behaves as pointer 0
  logic [LANES-1:0] pointer_mask;

  // round-robin pick of the full request set
  logic [LANES-1:0] all_masked;
  logic [LANES-1:0] all_masked_span;
  logic [LANES-1:0] all_span;
  logic [LANES-1:0] all_masked_below;
  logic [LANES-1:0] all_below;
  logic             all_masked_any;
  logic [LANES-1:0] all_pick;
  logic [LANES-1:0] all_next_mask;

  assign all_masked = request & pointer_mask;
  assign all_masked_span = prefix_or(all_masked);
  assign all_span = prefix_or(request);
  assign all_masked_below = all_masked_span << 1;
  assign all_below = all_span << 1;
  assign all_masked_any = all_masked_span[LANES-1];
  assign all_pick = all_masked_any ? (all_masked & ~all_masked_below) : (request & ~all_below);
  assign all_next_mask = all_masked_any ? all_masked_below : all_below;

  // round-robin pick of the older vector's requests
  logic [LANES-1:0] old_masked;
  logic [LANES-1:0] old_masked_span;
  logic [LANES-1:0] old_span;
  logic [LANES-1:0] old_masked_below;
  logic [LANES-1:0] old_below;
  logic             old_masked_any;
  logic [LANES-1:0] old_pick;
  logic [LANES-1:0] old_next_mask;

  assign old_masked = request_old & pointer_mask;
  assign old_masked_span = prefix_or(old_masked);
  assign old_span = prefix_or(request_old);
  assign old_masked_below = old_masked_span << 1;
  assign old_below = old_span << 1;
  assign old_masked_any = old_masked_span[LANES-1];
  assign old_pick = old_masked_any ? (old_masked & ~old_masked_below) : (request_old & ~old_below);
  assign old_next_mask = old_masked_any ? old_masked_below : old_below;

  // both sets are picked in parallel so that the store-order select only
  // steers the last mux of the loop
  assign grant = old_only ? old_pick : all_pick;

  // pointer update
  // The pointer loads through an enable multiplexer on the free-running clock rather than a clock gate, because
  // its enable comes from the request logic of the arbitration loop (specification, Clocks, modes and scan).
  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer_mask <= '0;
    else if (|request) begin
      if (old_only)
        pointer_mask <= old_next_mask;
      else
        pointer_mask <= all_next_mask;
    end
  end

endmodule
