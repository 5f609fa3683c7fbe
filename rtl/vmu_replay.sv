module vmu_replay import vmu_pkg::*; (
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic                                 head_vector,
  input  logic                                 head_store,
  input  logic [TAG_BITS-1:0]                  head_tag,
  input  logic [ENTRY_BITS-1:0]                head_entry,
  input  logic [LANES-1:0][BANK_BITS-1:0]      head_bank,
  input  logic [LANES-1:0][ELEMENTS-1:0]       head_enable,
  output logic                                 enter,

  output logic                                 retire,
  output logic [ENTRY_BITS-1:0]                retire_entry,
  output logic                                 old_load,
  output logic [TAG_BITS-1:0]                  old_tag,
  output logic [ROB_BITS-1:0]                  old_rob,
  output logic [LANES-1:0]                     old_active,

  output logic [BANKS-1:0][LANES-1:0]          grant,
  output logic [LANES-1:0]                     lane_grant,
  output logic [LANES-1:0]                     present_request,
  output logic [LANES-1:0][ENTRY_BITS-1:0]     present_entry,
  output logic [LANES-1:0]                     present_store,
  output logic [LANES-1:0][BANK_BITS-1:0]      present_bank,
  output logic [LANES-1:0][ROB_BITS-1:0]       present_rob
);

  localparam int SLOTS = 2;

  // loop state
  logic [SLOTS-1:0]                           slot_valid;
  logic [SLOTS-1:0][LANES-1:0]                slot_pending;
  logic                                       age;
  logic [SLOTS-1:0][LANES-1:0]                select;
  logic [SLOTS-1:0][LANES-1:0]                select_old;
  logic [BANKS-1:0]                           reserved;
  logic [ROB_BITS-1:0]                        rob_count;

  // slot contents, written when a vector enters
  logic [SLOTS-1:0][LANES-1:0][BANKS-1:0]     slot_onehot;
  logic [SLOTS-1:0][LANES-1:0][BANK_BITS-1:0] slot_bank;
  logic [SLOTS-1:0][LANES-1:0]                slot_masked;
  logic [SLOTS-1:0][LANES-1:0]                slot_active;
  logic [SLOTS-1:0]                           slot_store;
  logic [SLOTS-1:0][TAG_BITS-1:0]             slot_tag;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]           slot_entry;
  logic [SLOTS-1:0][ROB_BITS-1:0]             slot_rob;

  // older and younger slot
  logic old_valid;
  logic young_valid;

  assign old_valid = slot_valid[age];
  assign young_valid = slot_valid[~age];

  // bank request vectors
  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] request_old;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign request[b][l] = ((select[0][l] & slot_onehot[0][l][b]) | (select[1][l] & slot_onehot[1][l][b])) & ~reserved[b];
      assign request_old[b][l] = ((select_old[0][l] & slot_onehot[0][l][b]) | (select_old[1][l] & slot_onehot[1][l][b])) & ~reserved[b];
    end
  end

  // store-order mask
  logic             store_order;
  logic [BANKS-1:0] old_only;

  assign store_order = |(slot_valid & slot_store);

  // bank arbiters
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign old_only[b] = store_order & (|request_old[b]);

    vmu_arbiter u_arbiter (
      .clk        (clk),
      .reset_n    (reset_n),
      .request    (request[b]),
      .request_old(request_old[b]),
      .old_only   (old_only[b]),
      .grant      (grant[b])
    );
  end

  // per-lane grant
  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++)
      lane_grant = lane_grant | grant[b];
  end

  // pending update and retirement
  logic [SLOTS-1:0][LANES-1:0] keep;

  assign keep[0] = slot_pending[0] & ~(lane_grant & select[0]);
  assign keep[1] = slot_pending[1] & ~(lane_grant & select[1]);
  assign retire = old_valid & ~(|((select_old[0] | select_old[1]) & ~lane_grant));

  // slot entry
  logic             target;
  logic [SLOTS-1:0] enter_slot;

  assign target = young_valid ? age : ~age;
  assign enter = head_vector & (~young_valid | retire);
  assign enter_slot[0] = enter & ~target;
  assign enter_slot[1] = enter & target;

  // new loop state from the hash
  logic [LANES-1:0] head_active;
  logic [LANES-1:0] head_masked;

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head_active[l] = |head_enable[l];
    assign head_masked[l] = head_store & (|head_enable[l]) & ~(&head_enable[l]);
  end

  // loop state update
  logic [SLOTS-1:0][LANES-1:0] pending_next;
  logic                        age_next;

  assign pending_next[0] = keep[0] | ({LANES{enter_slot[0]}} & head_active);
  assign pending_next[1] = keep[1] | ({LANES{enter_slot[1]}} & head_active);
  assign age_next = age ^ (retire | (enter & ~old_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_pending <= '0;
      age <= 1'b0;
      select <= '0;
      select_old <= '0;
      rob_count <= '0;
    end else begin
      slot_valid[0] <= (slot_valid[0] & ~(retire & ~age)) | enter_slot[0];
      slot_valid[1] <= (slot_valid[1] & ~(retire & age)) | enter_slot[1];
      slot_pending <= pending_next;
      age <= age_next;

      // the lane request select is registered beside the pending bits, so the
      // requests do not wait for the age bit to fan out to every lane
      select[0] <= pending_next[0] & ({LANES{~age_next}} | ~pending_next[1]);
      select[1] <= pending_next[1] & ({LANES{age_next}} | ~pending_next[0]);
      select_old[0] <= pending_next[0] & {LANES{~age_next}};
      select_old[1] <= pending_next[1] & {LANES{age_next}};

      rob_count <= rob_count + {{(ROB_BITS-1){1'b0}}, enter};
    end
  end

  // slot fields
  // enter_slot comes from the retire logic at the end of the loop, and a clock gate would check it ahead of the
  // edge by the depth of the gate's own subtree, so the fields load through an enable on the free-running clock
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  store_register;
    logic [TAG_BITS-1:0]   tag_register;
    logic [ENTRY_BITS-1:0] entry_register;
    logic [ROB_BITS-1:0]   rob_register;

    always_ff @(posedge clk) begin
      if (enter_slot[s]) begin
        store_register <= head_store;
        tag_register <= head_tag;
        entry_register <= head_entry;
        rob_register <= rob_count;
      end
    end

    assign slot_store[s] = store_register;
    assign slot_tag[s] = tag_register;
    assign slot_entry[s] = entry_register;
    assign slot_rob[s] = rob_register;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [BANKS-1:0]     onehot_register;
      logic [BANK_BITS-1:0] bank_register;
      logic                 masked_register;
      logic                 active_register;

      always_ff @(posedge clk) begin
        if (enter_slot[s]) begin
          onehot_register <= BANKS'(1) << head_bank[l];
          bank_register <= head_bank[l];
          masked_register <= head_masked[l];
          active_register <= head_active[l];
        end
      end

      assign slot_onehot[s][l] = onehot_register;
      assign slot_bank[s][l] = bank_register;
      assign slot_masked[s][l] = masked_register;
      assign slot_active[s][l] = active_register;
    end
  end

  // bank reservation after a masked store
  logic [LANES-1:0] select_masked;

  assign select_masked = (select[0] & slot_masked[0]) | (select[1] & slot_masked[1]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserved <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        reserved[b] <= |(grant[b] & select_masked);
  end

  // presented request of each lane
  assign present_request = slot_pending[0] | slot_pending[1];

  for (genvar l = 0; l < LANES; l++) begin : g_present
    assign present_entry[l] = select[1][l] ? slot_entry[1] : slot_entry[0];
    assign present_store[l] = select[1][l] ? slot_store[1] : slot_store[0];
    assign present_bank[l] = select[1][l] ? slot_bank[1][l] : slot_bank[0][l];
    assign present_rob[l] = select[1][l] ? slot_rob[1] : slot_rob[0];
  end

  // older vector for retirement and return
  assign retire_entry = slot_entry[age];
  assign old_load = old_valid & ~slot_store[age];
  assign old_tag = slot_tag[age];
  assign old_rob = slot_rob[age];
  assign old_active = slot_active[age];

endmodule
