module vmu_ref_model (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          req_valid,
  input  logic          req_config,
  input  logic          req_store,
  input  logic [5:0]    req_tag,
  input  logic [207:0]  req_addr,
  input  logic [1023:0] req_data,
  input  logic [63:0]   req_enable,
  output logic          req_ready,
  output logic          ld_valid,
  output logic [5:0]    ld_tag,
  output logic [1023:0] ld_data,
  output logic          ready_known,
  output logic          tag_known,
  output logic          tag_either,
  output logic [5:0]    tag_held,
  output logic          data_known,
  output logic [63:0]   element_known,
  output logic          data_loaded,
  output logic          sync_reset,
  output logic          response_on_time,
  output logic          busy,
  output int            model_errors
);

  localparam int LANES = 16;
  localparam int BANKS = 32;
  localparam int ENTRIES = 4;
  localparam int ROWS = 256;
  localparam int EMIT_DEPTH = 5;

  // reset synchronizer and tree, active low
  logic sync_first;
  logic sync_second;
  logic tree;
  logic sync_first_known;
  logic sync_second_known;
  logic tree_known;
  logic state_known;
  logic reset_applied;

  // payload entries
  logic        entry_busy [ENTRIES];
  logic        entry_entered [ENTRIES];
  int unsigned entry_order [ENTRIES];
  logic        entry_config [ENTRIES];
  logic        entry_store [ENTRIES];
  logic [5:0]  entry_tag [ENTRIES];
  logic [12:0] entry_addr [ENTRIES][LANES];
  logic [63:0] entry_data [ENTRIES][LANES];
  logic [3:0]  entry_enable [ENTRIES][LANES];
  int          entry_accept [ENTRIES];
  int unsigned next_order;

  logic [39:0] matrix;
  logic        ready_register;
  logic [1:0]  rob_count;

  // replay slots, 0 is the older vector
  logic        slot_valid [2];
  logic [15:0] slot_pending [2];
  logic [15:0] slot_active [2];
  logic [15:0] slot_masked [2];
  logic [4:0]  slot_bank [2][LANES];
  logic        slot_store [2];
  logic [5:0]  slot_tag [2];
  int          slot_entry [2];
  logic [1:0]  slot_rob [2];
  int unsigned slot_id [2];
  logic        slot_prompt [2];

  logic [3:0] pointer [BANKS];

  // grant registers
  logic        grant_valid [BANKS];
  logic [3:0]  grant_lane [BANKS];
  logic [7:0]  grant_row [BANKS];
  logic [63:0] grant_data [BANKS];
  logic [3:0]  grant_enable [BANKS];
  logic        grant_store [BANKS];
  logic        grant_masked [BANKS];
  logic [1:0]  grant_rob [BANKS];
  int unsigned grant_id [BANKS];

  // bank request registers
  logic        request_valid [BANKS];
  logic [3:0]  request_lane [BANKS];
  logic [7:0]  request_row [BANKS];
  logic [63:0] request_data [BANKS];
  logic [3:0]  request_enable [BANKS];
  logic        request_store [BANKS];
  logic        request_masked [BANKS];
  logic [1:0]  request_rob [BANKS];
  int unsigned request_id [BANKS];

  // accesses performed, waiting for the read register or the merged write
  logic        access_valid [BANKS];
  logic        access_load [BANKS];
  logic [3:0]  access_lane [BANKS];
  logic [7:0]  access_row [BANKS];
  logic [63:0] access_data [BANKS];
  logic [3:0]  access_enable [BANKS];
  logic [63:0] access_word [BANKS];
  logic [3:0]  access_known [BANKS];
  logic [1:0]  access_rob [BANKS];
  int unsigned access_id [BANKS];

  // bank read registers
  logic        read_valid [BANKS];
  logic [3:0]  read_lane [BANKS];
  logic [63:0] read_word [BANKS];
  logic [3:0]  read_known [BANKS];
  logic [1:0]  read_rob [BANKS];
  int unsigned read_id [BANKS];

  // reorder buffers and emit pipeline
  logic [63:0] rob_word [LANES][4];
  logic [3:0]  rob_known [LANES][4];
  int unsigned awaiting [4][$];

  logic        emit_valid [EMIT_DEPTH];
  logic [5:0]  emit_tag [EMIT_DEPTH];
  logic [1:0]  emit_rob [EMIT_DEPTH];
  logic [15:0] emit_active [EMIT_DEPTH];
  logic        emit_prompt [EMIT_DEPTH];
  int unsigned emit_id [EMIT_DEPTH];

  // output registers
  logic          ld_valid_register;
  logic [5:0]    ld_tag_register;
  logic [1023:0] ld_data_register;
  logic [63:0]   ld_known_register;
  logic          responded;

  // memory by physical location, with a known bit per element
  logic [63:0] memory [BANKS][ROWS];
  logic [3:0]  memory_known [BANKS][ROWS];

  int edge_count;

  function automatic logic [63:0] element_mask(input logic [3:0] enable);
    logic [63:0] mask;
    for (int e = 0; e < 4; e++) mask[16*e +: 16] = {16{enable[e]}};
    return mask;
  endfunction

  function automatic logic [4:0] bank_of(input logic [12:0] address, input logic [39:0] hash_matrix);
    logic [4:0] bank;
    for (int r = 0; r < 5; r++) bank[r] = address[r] ^ (^(hash_matrix[8*r +: 8] & address[12:5]));
    return bank;
  endfunction

  task automatic fail(input string message);
    model_errors++;
    $display("BENCH FAIL model edge %0d: %s", edge_count, message);
  endtask

  task automatic forget_memory();
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++) memory_known[b][r] = 4'b0000;
  endtask

  task automatic reset_registers();
    for (int i = 0; i < ENTRIES; i++) begin
      entry_busy[i] = 1'b0;
      entry_entered[i] = 1'b0;
    end
    matrix = '0;
    ready_register = 1'b0;
    rob_count = 2'd0;
    for (int s = 0; s < 2; s++) slot_valid[s] = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pointer[b] = 4'd0;
      grant_valid[b] = 1'b0;
      request_valid[b] = 1'b0;
      access_valid[b] = 1'b0;
      read_valid[b] = 1'b0;
    end
    for (int i = 0; i < EMIT_DEPTH; i++) emit_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++) awaiting[i].delete();
    ld_valid_register = 1'b0;
    ld_tag_register = 6'd0;
    responded = 1'b0;
  endtask

  task automatic step(input logic accept);
    logic        reserved [BANKS];
    logic [31:0] older_banks;
    logic        order_mask;
    logic [15:0] requesters [BANKS];
    int          presented [LANES];
    logic [4:0]  lane_bank;
    int          granted;
    int          lane;
    int          slot;
    int          target;
    int          head;
    int          free_count;
    logic        retire;
    logic        masked_write [BANKS];
    logic [63:0] merged;

    // output registers
    ld_valid_register = emit_valid[EMIT_DEPTH-1];
    if (emit_valid[EMIT_DEPTH-1]) begin
      ld_tag_register = emit_tag[EMIT_DEPTH-1];
      for (int l = 0; l < LANES; l++) begin
        if (emit_active[EMIT_DEPTH-1][l]) begin
          ld_data_register[64*l +: 64] = rob_word[l][emit_rob[EMIT_DEPTH-1]];
          ld_known_register[4*l +: 4] = rob_known[l][emit_rob[EMIT_DEPTH-1]];
        end else begin
          ld_data_register[64*l +: 64] = 64'd0;
          ld_known_register[4*l +: 4] = 4'b1111;
        end
      end
      data_loaded = 1'b1;
      response_on_time = emit_prompt[EMIT_DEPTH-1];
      if (awaiting[emit_rob[EMIT_DEPTH-1]].size() == 0 ||
          awaiting[emit_rob[EMIT_DEPTH-1]][0] != emit_id[EMIT_DEPTH-1])
        fail("emitted load is not the oldest holder of its reorder-buffer entry");
      else
        void'(awaiting[emit_rob[EMIT_DEPTH-1]].pop_front());
    end

    // reorder-buffer writes
    for (int b = 0; b < BANKS; b++) begin
      if (read_valid[b]) begin
        if (awaiting[read_rob[b]].size() == 0 || awaiting[read_rob[b]][0] != read_id[b])
          fail($sformatf("lane %0d overwrites reorder-buffer entry %0d of an older load", read_lane[b], read_rob[b]));
        rob_word[read_lane[b]][read_rob[b]] = read_word[b];
        rob_known[read_lane[b]][read_rob[b]] = read_known[b];
      end
    end

    for (int i = EMIT_DEPTH - 1; i > 0; i--) begin
      emit_valid[i] = emit_valid[i-1];
      emit_tag[i] = emit_tag[i-1];
      emit_rob[i] = emit_rob[i-1];
      emit_active[i] = emit_active[i-1];
      emit_prompt[i] = emit_prompt[i-1];
      emit_id[i] = emit_id[i-1];
    end
    emit_valid[0] = 1'b0;

    // read registers and merged writes
    for (int b = 0; b < BANKS; b++) begin
      masked_write[b] = 1'b0;
      read_valid[b] = access_valid[b] && access_load[b];
      if (access_valid[b] && access_load[b]) begin
        read_lane[b] = access_lane[b];
        read_word[b] = access_word[b] & element_mask(access_enable[b]);
        read_known[b] = access_known[b] | ~access_enable[b];
        read_rob[b] = access_rob[b];
        read_id[b] = access_id[b];
      end
      if (access_valid[b] && !access_load[b]) begin
        merged = (access_data[b] & element_mask(access_enable[b])) |
                 (access_word[b] & ~element_mask(access_enable[b]));
        memory[b][access_row[b]] = merged;
        memory_known[b][access_row[b]] = access_enable[b] | access_known[b];
        masked_write[b] = 1'b1;
      end
    end

    // SRAM accesses
    for (int b = 0; b < BANKS; b++) begin
      access_valid[b] = 1'b0;
      if (request_valid[b]) begin
        if (masked_write[b]) fail($sformatf("bank %0d accessed at the edge of its merged write", b));
        if (request_store[b] && !request_masked[b]) begin
          memory[b][request_row[b]] = request_data[b];
          memory_known[b][request_row[b]] = 4'b1111;
        end else begin
          access_valid[b] = 1'b1;
          access_load[b] = !request_store[b];
          access_lane[b] = request_lane[b];
          access_row[b] = request_row[b];
          access_data[b] = request_data[b];
          access_enable[b] = request_enable[b];
          access_word[b] = memory[b][request_row[b]];
          access_known[b] = memory_known[b][request_row[b]];
          access_rob[b] = request_rob[b];
          access_id[b] = request_id[b];
        end
      end
    end

    // reservations come from the grants of the last edge
    for (int b = 0; b < BANKS; b++) begin
      reserved[b] = grant_valid[b] && grant_masked[b];
      request_valid[b] = grant_valid[b];
      request_lane[b] = grant_lane[b];
      request_row[b] = grant_row[b];
      request_data[b] = grant_data[b];
      request_enable[b] = grant_enable[b];
      request_store[b] = grant_store[b];
      request_masked[b] = grant_masked[b];
      request_rob[b] = grant_rob[b];
      request_id[b] = grant_id[b];
    end

    // lane requests
    older_banks = 32'd0;
    if (slot_valid[0])
      for (int l = 0; l < LANES; l++)
        if (slot_pending[0][l]) older_banks[slot_bank[0][l]] = 1'b1;
    order_mask = slot_valid[0] && slot_valid[1] && (slot_store[0] || slot_store[1]);
    for (int b = 0; b < BANKS; b++) requesters[b] = 16'd0;
    for (int l = 0; l < LANES; l++) begin
      presented[l] = -1;
      if (slot_valid[0] && slot_pending[0][l]) begin
        presented[l] = 0;
      end else if (slot_valid[1] && slot_pending[1][l]) begin
        if (order_mask && older_banks[slot_bank[1][l]]) slot_prompt[1] = 1'b0;
        else presented[l] = 1;
      end
      if (presented[l] >= 0) requesters[slot_bank[presented[l]][l]][l] = 1'b1;
    end

    // arbitration
    for (int b = 0; b < BANKS; b++) begin
      grant_valid[b] = 1'b0;
      granted = -1;
      if (!reserved[b]) begin
        for (int k = 0; k < LANES; k++) begin
          lane = (int'(pointer[b]) + k) % LANES;
          if (granted < 0 && requesters[b][lane]) granted = lane;
        end
      end
      for (int l = 0; l < LANES; l++)
        if (requesters[b][l] && l != granted) slot_prompt[presented[l]] = 1'b0;
      if (granted >= 0) begin
        slot = presented[granted];
        pointer[b] = 4'(granted + 1);
        grant_valid[b] = 1'b1;
        grant_lane[b] = 4'(granted);
        grant_row[b] = entry_addr[slot_entry[slot]][granted][12:5];
        grant_data[b] = entry_data[slot_entry[slot]][granted];
        grant_enable[b] = entry_enable[slot_entry[slot]][granted];
        grant_store[b] = slot_store[slot];
        grant_masked[b] = slot_masked[slot][granted];
        grant_rob[b] = slot_rob[slot];
        grant_id[b] = slot_id[slot];
        slot_pending[slot][granted] = 1'b0;
      end
    end

    // retirement
    free_count = 0;
    for (int i = 0; i < ENTRIES; i++) if (!entry_busy[i]) free_count++;
    target = -1;
    for (int i = ENTRIES - 1; i >= 0; i--) if (!entry_busy[i]) target = i;
    if (accept && target < 0) fail("transfer accepted with no free payload entry");

    retire = slot_valid[0] && slot_pending[0] == 16'd0;
    if (retire) begin
      entry_busy[slot_entry[0]] = 1'b0;
      free_count++;
      if (!slot_store[0]) begin
        emit_valid[0] = 1'b1;
        emit_tag[0] = slot_tag[0];
        emit_rob[0] = slot_rob[0];
        emit_active[0] = slot_active[0];
        emit_prompt[0] = slot_prompt[0];
        emit_id[0] = slot_id[0];
      end
      slot_valid[0] = slot_valid[1];
      slot_pending[0] = slot_pending[1];
      slot_active[0] = slot_active[1];
      slot_masked[0] = slot_masked[1];
      for (int l = 0; l < LANES; l++) slot_bank[0][l] = slot_bank[1][l];
      slot_store[0] = slot_store[1];
      slot_tag[0] = slot_tag[1];
      slot_entry[0] = slot_entry[1];
      slot_rob[0] = slot_rob[1];
      slot_id[0] = slot_id[1];
      slot_prompt[0] = slot_prompt[1];
      slot_valid[1] = 1'b0;
    end

    // head acts: configuration applied or vector entered
    head = -1;
    for (int i = 0; i < ENTRIES; i++)
      if (entry_busy[i] && !entry_entered[i] && (head < 0 || entry_order[i] < entry_order[head])) head = i;
    if (head >= 0 && entry_config[head]) begin
      matrix = entry_data[head][0][39:0];
      entry_busy[head] = 1'b0;
      free_count++;
    end else if (head >= 0 && !slot_valid[1]) begin
      slot = slot_valid[0] ? 1 : 0;
      slot_valid[slot] = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        slot_bank[slot][l] = bank_of(entry_addr[head][l], matrix);
        slot_active[slot][l] = entry_enable[head][l] != 4'b0000;
        slot_masked[slot][l] = entry_store[head] && entry_enable[head][l] != 4'b0000 && entry_enable[head][l] != 4'b1111;
      end
      slot_pending[slot] = slot_active[slot];
      slot_store[slot] = entry_store[head];
      slot_tag[slot] = entry_tag[head];
      slot_entry[slot] = head;
      slot_rob[slot] = rob_count;
      slot_id[slot] = entry_order[head];
      slot_prompt[slot] = slot == 0 && entry_accept[head] == edge_count - 1;
      if (!entry_store[head]) awaiting[rob_count].push_back(entry_order[head]);
      rob_count = rob_count + 2'd1;
      entry_entered[head] = 1'b1;
    end

    // ingress write and ready
    if (accept && target >= 0) begin
      entry_busy[target] = 1'b1;
      entry_entered[target] = 1'b0;
      entry_order[target] = next_order;
      next_order++;
      entry_config[target] = req_config;
      entry_store[target] = req_store;
      entry_tag[target] = req_tag;
      for (int l = 0; l < LANES; l++) begin
        entry_addr[target][l] = req_addr[13*l +: 13];
        entry_data[target][l] = req_data[64*l +: 64];
        entry_enable[target][l] = req_enable[4*l +: 4];
      end
      entry_accept[target] = edge_count;
      free_count--;
    end
    ready_register = free_count > 0;
  endtask

  function automatic logic idle();
    logic empty;
    empty = !slot_valid[0] && !slot_valid[1];
    for (int i = 0; i < ENTRIES; i++) if (entry_busy[i]) empty = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (grant_valid[b] || request_valid[b] || access_valid[b] || read_valid[b]) empty = 1'b0;
    for (int i = 0; i < EMIT_DEPTH; i++) if (emit_valid[i]) empty = 1'b0;
    return empty;
  endfunction

  initial begin
    sync_first_known = 1'b0;
    sync_second_known = 1'b0;
    tree_known = 1'b0;
    state_known = 1'b0;
    reset_applied = 1'b0;
    next_order = 0;
    edge_count = 0;
    model_errors = 0;
    tag_held = 6'd0;
    ld_known_register = '0;
    ld_data_register = '0;
    response_on_time = 1'b0;
    data_loaded = 1'b0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    tree = 1'b1;
    sync_reset = 1'b0;
    ready_known = 1'b0;
    req_ready = 1'b0;
    ld_valid = 1'b0;
    ld_tag = 6'd0;
    ld_data = '0;
    tag_known = 1'b0;
    tag_either = 1'b0;
    data_known = 1'b0;
    element_known = '0;
    busy = 1'b1;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 4; i++) begin
        rob_word[l][i] = '0;
        rob_known[l][i] = 4'b0000;
      end
    forget_memory();
    reset_registers();
  end

  always @(posedge clk) begin
    logic accept;

    edge_count++;
    data_loaded = 1'b0;
    if (scan_en) begin
      // a shift leaves every register, the synchronizer included, and the SRAMs undefined
      sync_first_known = 1'b0;
      sync_second_known = 1'b0;
      tree_known = 1'b0;
      if (state_known) forget_memory();
      state_known = 1'b0;
    end else begin
      accept = req_valid && ready_register && sync_second && sync_second_known && tree && tree_known && state_known;
      if (state_known) step(accept);
      else forget_memory();

      if (tree_known && !tree) begin
        reset_registers();
        state_known = 1'b1;
        reset_applied = 1'b1;
      end else if (!tree_known) begin
        state_known = 1'b0;
      end

      tree = sync_second;
      tree_known = sync_second_known;
      sync_second = sync_first;
      sync_second_known = sync_first_known;
      sync_first = rst_n;
      sync_first_known = 1'b1;
    end

    if (sync_second_known && sync_second) begin
      reset_applied = 1'b0;
      if (state_known) tag_held = ld_tag_register;
    end
    if (data_loaded && ld_valid_register && sync_second_known && sync_second && tree_known && tree) responded = 1'b1;

    // both ports are closed while either the synchronized reset or the tree is asserted
    sync_reset = sync_second_known && !sync_second;
    ready_known = sync_reset || (tree_known && !tree) || (state_known && sync_second_known && tree_known);
    req_ready = ready_register && sync_second && tree;
    ld_valid = ld_valid_register && sync_second && tree;
    ld_tag = ld_tag_register;
    ld_data = ld_data_register;
    tag_known = state_known;
    tag_either = state_known && sync_reset && !reset_applied;
    data_known = state_known && sync_second_known && sync_second && responded;
    element_known = ld_known_register;
    busy = !state_known || !idle();
  end

endmodule
