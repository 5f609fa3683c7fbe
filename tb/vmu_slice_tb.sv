module vmu_slice_tb;

  localparam int LANES = 16;
  localparam int BANKS = 32;
  localparam int SLICE_BANKS = 4;
  localparam int SLICE_LANES = 2;
  localparam int ROWS = 256;
  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int TRAFFIC_CYCLES = 4000;

  // the slice under test stands as slice 5, so it serves banks 20 to 23 and returns lanes 10 and 11
  localparam int SLICE = 5;
  localparam int FIRST_BANK = SLICE * SLICE_BANKS;
  localparam int FIRST_LANE = SLICE * SLICE_LANES;

  logic          clk;
  logic          rst_n;
  logic [127:0]  lane_row;
  logic [1023:0] lane_data;
  logic [63:0]   lane_enable;
  logic [15:0]   lane_store;
  logic [3:0]    grant_valid;
  logic [15:0]   grant_lane;
  logic [1:0]    ret_valid;
  logic [9:0]    ret_bank;
  logic [3:0]    ret_slot;
  logic          emit_valid;
  logic [1:0]    emit_slot;
  logic [1:0]    emit_active;
  logic [2047:0] rd_bus;
  logic [255:0]  rd_local;
  logic [127:0]  ld_data;
  logic          scan_en;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  vmu_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_row   (lane_row),
    .lane_data  (lane_data),
    .lane_enable(lane_enable),
    .lane_store (lane_store),
    .grant_valid(grant_valid),
    .grant_lane (grant_lane),
    .ret_valid  (ret_valid),
    .ret_bank   (ret_bank),
    .ret_slot   (ret_slot),
    .emit_valid (emit_valid),
    .emit_slot  (emit_slot),
    .emit_active(emit_active),
    .rd_bus     (rd_bus),
    .rd_local   (rd_local),
    .ld_data    (ld_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // read-data bus
  logic [63:0] remote_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bus_fields
    if (b / SLICE_BANKS == SLICE) begin : own
      assign rd_bus[64*b +: 64] = rd_local[64*(b-FIRST_BANK) +: 64];
    end else begin : remote
      assign rd_bus[64*b +: 64] = remote_word[b];
    end
  end

  // clock and watchdog
  real period_ns;
  int  clock_count;

  initial begin
    clk = 1'b0;
    clock_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
      clock_count++;
      if (clock_count > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: %0d cycles without an end", clock_count);
        $finish;
      end
    end
  end

  // own generator, so that every simulator and netlist run draws the same
  logic [63:0] random_state;

  function automatic logic [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % 64'(limit));
  endfunction

  function automatic logic [7:0] random_row();
    if (random_below(4) != 0) return 8'(random_below(8));
    return 8'(random_below(ROWS));
  endfunction

  function automatic logic [3:0] random_partial();
    return 4'(1 + random_below(14));
  endfunction

  function automatic logic [63:0] element_mask(input logic [3:0] enable);
    logic [63:0] mask;

    for (int e = 0; e < 4; e++) mask[16*e +: 16] = {16{enable[e]}};
    return mask;
  endfunction

  // bench state
  typedef enum logic [1:0] {
    READ_NONE,
    READ_LOAD,
    READ_MASKED
  } read_kind_t;

  typedef struct packed {
    logic             busy;
    logic             load;
    logic [1:0]       entry;
    logic [1:0]       active;
    logic [1:0]       pending;
    logic [1:0][4:0]  bank;
    logic [1:0][7:0]  row;
    logic [1:0][63:0] data;
    logic [1:0][3:0]  enable;
  } vector_t;

  string       test_name;
  int          cycle;
  int          errors;
  logic [63:0] memory [SLICE_BANKS][ROWS];
  read_kind_t  due_kind [SLICE_BANKS][8];
  logic [63:0] due_word [SLICE_BANKS][8];
  logic [3:0]  due_enable [SLICE_BANKS][8];
  int          due_grant [SLICE_BANKS][8];
  logic [3:0]  reserved;
  logic [63:0] expected_local [SLICE_BANKS];
  logic        local_known;

  logic        ret_due_valid [SLICE_LANES][8];
  logic [4:0]  ret_due_bank [SLICE_LANES][8];
  logic [1:0]  ret_due_slot [SLICE_LANES][8];
  logic [63:0] ret_due_word [SLICE_LANES][8];
  logic        emit_due_valid [8];
  logic [1:0]  emit_due_slot [8];
  logic [1:0]  emit_due_active [8];
  logic [63:0] rob [SLICE_LANES][4];
  logic [63:0] expected_ld [SLICE_LANES];
  logic        ld_known;

  vector_t     older;
  vector_t     younger;
  logic [1:0]  entry_count;

  int          loads_checked;
  int          full_stores;
  int          masked_held;
  int          masked_loaded;
  int          local_returns;
  int          remote_returns;
  int          responses;

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  always @(posedge clk) cycle++;

  // checks after each edge
  function automatic logic [63:0] bus_word(input logic [4:0] bank);
    if (int'(bank) / SLICE_BANKS == SLICE) return expected_local[int'(bank) - FIRST_BANK];
    return remote_word[bank];
  endfunction

  task automatic check_edge();
    int          slot;
    logic [63:0] word;
    logic [63:0] held;
    logic [63:0] read;

    // ld_data reads an entry as it was before this edge's writes
    if (emit_valid) begin
      for (int j = 0; j < SLICE_LANES; j++) expected_ld[j] = emit_active[j] ? rob[j][emit_slot] : '0;
      ld_known = 1'b1;
      responses++;
    end
    for (int j = 0; j < SLICE_LANES; j++)
      if (ret_valid[j]) rob[j][ret_slot[2*j +: 2]] = bus_word(ret_bank[5*j +: 5]);

    if (ld_known)
      for (int j = 0; j < SLICE_LANES; j++)
        if (ld_data[64*j +: 64] !== expected_ld[j])
          error($sformatf("ld_data lane %0d is %h, expected %h", j, ld_data[64*j +: 64], expected_ld[j]));

    // rd_local is not judged until the reset has acted, and is resynchronized after an error
    slot = cycle % 8;
    for (int k = 0; k < SLICE_BANKS; k++) begin
      word = rd_local[64*k +: 64];
      held = expected_local[k];
      read = due_word[k][slot];

      if (local_known) begin
        case (due_kind[k][slot])
          READ_LOAD: begin
            loads_checked++;
            if (word !== read)
              error($sformatf("rd_local bank %0d is %h after the load granted at edge %0d, expected %h",
                              k, word, due_grant[k][slot], read));
          end

          // whether a masked store's read loads the register is left open, so either outcome passes
          READ_MASKED: begin
            if (word === held) masked_held++;
            else if (word === read || word === (read & element_mask(due_enable[k][slot]))) masked_loaded++;
            else error($sformatf("rd_local bank %0d is %h after the masked store granted at edge %0d, %s %h, %s %h",
                                 k, word, due_grant[k][slot], "held", held, "read", read));
          end

          default: begin
            if (word !== held)
              error($sformatf("rd_local bank %0d changed from %h to %h with no read granted at edge %0d",
                              k, held, word, cycle - 3));
          end
        endcase
      end

      expected_local[k] = word;
      due_kind[k][slot] = READ_NONE;
    end
  endtask

  // scoreboard, in grant order
  task automatic access(input int k, input logic store, input logic [7:0] row, input logic [63:0] data,
                        input logic [3:0] enable, inout logic [3:0] reserve);
    int slot;

    slot = (cycle + 3) % 8;
    due_grant[k][slot] = cycle;
    if (!store) begin
      due_kind[k][slot] = READ_LOAD;
      due_word[k][slot] = memory[k][row] & element_mask(enable);
    end else if (enable == 4'b1111) begin
      memory[k][row] = data;
      full_stores++;
    end else begin
      due_kind[k][slot] = READ_MASKED;
      due_word[k][slot] = memory[k][row];
      due_enable[k][slot] = enable;
      memory[k][row] = (data & element_mask(enable)) | (memory[k][row] & ~element_mask(enable));
      reserve[k] = 1'b1;
    end
  endtask

  task automatic present(input int lane, input logic store, input logic [7:0] row, input logic [63:0] data,
                         input logic [3:0] enable);
    lane_row[8*lane +: 8] = row;
    lane_data[64*lane +: 64] = data;
    lane_enable[4*lane +: 4] = enable;
    lane_store[lane] = store;
  endtask

  task automatic scatter_lanes();
    for (int l = 0; l < LANES; l++)
      present(l, random_below(2) == 1, random_row(), random_next(), 4'(random_below(16)));
    grant_lane = 16'(random_next());
    grant_valid = '0;
  endtask

  // returns and other slices
  task automatic drive_returns();
    int slot;

    slot = cycle % 8;
    for (int b = 0; b < BANKS; b++)
      if (b / SLICE_BANKS != SLICE && random_below(8) == 0) remote_word[b] = random_next();

    for (int j = 0; j < SLICE_LANES; j++) begin
      ret_valid[j] = ret_due_valid[j][slot];
      ret_bank[5*j +: 5] = ret_due_valid[j][slot] ? ret_due_bank[j][slot] : 5'(random_below(BANKS));
      ret_slot[2*j +: 2] = ret_due_valid[j][slot] ? ret_due_slot[j][slot] : 2'(random_below(4));
      if (ret_due_valid[j][slot] && int'(ret_due_bank[j][slot]) / SLICE_BANKS != SLICE)
        remote_word[ret_due_bank[j][slot]] = ret_due_word[j][slot];
      ret_due_valid[j][slot] = 1'b0;
    end

    emit_valid = emit_due_valid[slot];
    emit_slot = emit_due_valid[slot] ? emit_due_slot[slot] : 2'(random_below(4));
    emit_active = emit_due_valid[slot] ? emit_due_active[slot] : 2'(random_below(4));
    emit_due_valid[slot] = 1'b0;
  endtask

  // known word in every row
  task automatic fill_row(input int row);
    logic [3:0] reserve;

    scatter_lanes();
    reserve = '0;
    for (int k = 0; k < SLICE_BANKS; k++) begin
      present(k, 1'b1, 8'(row), random_next(), 4'b1111);
      grant_valid[k] = 1'b1;
      grant_lane[4*k +: 4] = 4'(k);
      access(k, 1'b1, 8'(row), lane_data[64*k +: 64], 4'b1111, reserve);
    end
  endtask

  function automatic vector_t new_vector();
    vector_t vector;

    vector = '0;
    vector.busy = 1'b1;
    vector.load = random_below(5) < 3;
    vector.entry = entry_count;
    for (int j = 0; j < SLICE_LANES; j++) begin
      vector.active[j] = random_below(5) != 0;
      vector.bank[j] = random_below(2) == 0 ? 5'(FIRST_BANK + random_below(SLICE_BANKS)) : 5'(random_below(BANKS));
      vector.row[j] = random_row();
      vector.data[j] = random_next();
      if (vector.load) vector.enable[j] = random_below(2) == 0 ? 4'b1111 : random_partial();
      else vector.enable[j] = random_below(3) == 0 ? random_partial() : 4'b1111;
      if (!vector.active[j]) vector.enable[j] = '0;
    end
    vector.pending = vector.active;
    return vector;
  endfunction

  // grants of one cycle
  task automatic grant_cycle(input logic admit);
    logic [3:0]  reserve;
    logic [15:0] taken;
    logic [1:0]  granted;
    logic [1:0]  from_older;
    int          lane;
    int          slot;
    int          remote_bank;
    int          candidate;
    vector_t     vector;

    scatter_lanes();
    reserve = '0;
    taken = '0;
    granted = '0;
    remote_bank = -1;

    for (int j = 0; j < SLICE_LANES; j++) begin
      from_older[j] = older.pending[j];
      vector = from_older[j] ? older : younger;
      if (vector.pending[j])
        present(FIRST_LANE + j, !vector.load, vector.row[j], vector.data[j], vector.enable[j]);
    end

    // a remote bank grants one lane per cycle
    for (int j = 0; j < SLICE_LANES; j++) begin
      vector = from_older[j] ? older : younger;
      if (vector.pending[j] && int'(vector.bank[j]) / SLICE_BANKS != SLICE &&
          int'(vector.bank[j]) != remote_bank && random_below(2) == 0) begin
        granted[j] = 1'b1;
        remote_bank = int'(vector.bank[j]);
      end
    end

    for (int k = 0; k < SLICE_BANKS; k++) begin
      if (reserved[k]) continue;
      candidate = -1;
      for (int j = 0; j < SLICE_LANES; j++) begin
        vector = from_older[j] ? older : younger;
        if (vector.pending[j] && int'(vector.bank[j]) == FIRST_BANK + k && (candidate < 0 || random_below(2) == 0))
          candidate = j;
      end

      if (candidate >= 0 && random_below(4) != 0) begin
        lane = FIRST_LANE + candidate;
        granted[candidate] = 1'b1;
      end else if (random_below(4) != 0) begin
        do lane = random_below(LANES);
        while (lane / SLICE_LANES == SLICE || taken[lane]);
        if (random_below(2) == 0) present(lane, 1'b0, random_row(), random_next(),
                                          random_below(2) == 0 ? 4'b1111 : random_partial());
        else present(lane, 1'b1, random_row(), random_next(), random_below(3) == 0 ? random_partial() : 4'b1111);
      end else begin
        continue;
      end

      taken[lane] = 1'b1;
      grant_valid[k] = 1'b1;
      grant_lane[4*k +: 4] = 4'(lane);
      access(k, lane_store[lane], lane_row[8*lane +: 8], lane_data[64*lane +: 64], lane_enable[4*lane +: 4], reserve);
    end
    reserved = reserve;

    // pending bits, returns due at g+3
    slot = (cycle + 3) % 8;
    for (int j = 0; j < SLICE_LANES; j++) begin
      if (!granted[j]) continue;
      vector = from_older[j] ? older : younger;
      if (vector.load) begin
        ret_due_valid[j][slot] = 1'b1;
        ret_due_bank[j][slot] = vector.bank[j];
        ret_due_slot[j][slot] = vector.entry;
        ret_due_word[j][slot] = random_next() & element_mask(vector.enable[j]);
        if (int'(vector.bank[j]) / SLICE_BANKS == SLICE) local_returns++;
        else remote_returns++;
      end
      if (from_older[j]) older.pending[j] = 1'b0;
      else younger.pending[j] = 1'b0;
    end

    // in-order retirement at this edge, emitted at t+5
    if (older.busy && older.pending == '0) begin
      if (older.load) begin
        emit_due_valid[(cycle + 4) % 8] = 1'b1;
        emit_due_slot[(cycle + 4) % 8] = older.entry;
        emit_due_active[(cycle + 4) % 8] = older.active;
      end
      older = younger;
      younger = '0;
    end

    if (admit && !younger.busy && random_below(3) != 0) begin
      if (older.busy) younger = new_vector();
      else older = new_vector();
      entry_count++;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    check_edge();
  endtask

  task automatic idle_inputs();
    scatter_lanes();
    ret_valid = '0;
    ret_bank = '0;
    ret_slot = '0;
    emit_valid = 1'b0;
    emit_slot = '0;
    emit_active = '0;
  endtask

  initial begin
    int seed;

    errors = 0;
    cycle = 0;
    local_known = 1'b0;
    ld_known = 1'b0;
    reserved = '0;
    entry_count = '0;
    older = '0;
    younger = '0;
    loads_checked = 0;
    full_stores = 0;
    masked_held = 0;
    masked_loaded = 0;
    local_returns = 0;
    remote_returns = 0;
    responses = 0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < SLICE_BANKS; k++) due_kind[k][s] = READ_NONE;
      for (int j = 0; j < SLICE_LANES; j++) ret_due_valid[j][s] = 1'b0;
      emit_due_valid[s] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "reads";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D * 64'(seed + 1);
    for (int b = 0; b < BANKS; b++) remote_word[b] = random_next();

    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
    if (test_name != "reads") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    tick();
    local_known = 1'b1;

    for (int row = 0; row < ROWS; row++) begin
      fill_row(row);
      tick();
    end

    for (int c = 0; c < TRAFFIC_CYCLES; c++) begin
      drive_returns();
      grant_cycle(1'b1);
      tick();
    end

    while (older.busy || younger.busy) begin
      drive_returns();
      grant_cycle(1'b0);
      tick();
    end
    repeat (12) begin
      drive_returns();
      scatter_lanes();
      tick();
    end

    $display("reads: %0d loads, %0d full stores, %0d masked stores (%0d held rd_local, %0d loaded it)",
             loads_checked, full_stores, masked_held + masked_loaded, masked_held, masked_loaded);
    $display("reads: %0d local and %0d remote returns, %0d responses, %0d cycles",
             local_returns, remote_returns, responses, cycle);
    if (loads_checked == 0 || masked_held + masked_loaded == 0 || responses == 0)
      error("no load, masked store or response was checked");
    finish_run();
  end

endmodule
