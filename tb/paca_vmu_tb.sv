module paca_vmu_tb;

  localparam int LANES = 16;
  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_CYCLES = 100000;

  logic          clk;
  logic          rst_n;
  logic          req_valid;
  logic          req_ready;
  logic          req_config;
  logic          req_store;
  logic [5:0]    req_tag;
  logic [207:0]  req_addr;
  logic [1023:0] req_data;
  logic [63:0]   req_enable;
  logic          ld_valid;
  logic [5:0]    ld_tag;
  logic [1023:0] ld_data;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          expected_ready;
  logic          expected_valid;
  logic [5:0]    expected_tag;
  logic [1023:0] expected_data;
  logic          ready_known;
  logic          tag_known;
  logic          tag_either;
  logic [5:0]    tag_held;
  logic          data_known;
  logic [63:0]   element_known;
  logic          data_loaded;
  logic          sync_reset;
  logic          response_on_time;
  logic          model_busy;
  int            model_errors;

  paca_vmu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_config(req_config),
    .req_store (req_store),
    .req_tag   (req_tag),
    .req_addr  (req_addr),
    .req_data  (req_data),
    .req_enable(req_enable),
    .ld_valid  (ld_valid),
    .ld_tag    (ld_tag),
    .ld_data   (ld_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  vmu_ref_model model (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_config      (req_config),
    .req_store       (req_store),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_enable      (req_enable),
    .req_ready       (expected_ready),
    .ld_valid        (expected_valid),
    .ld_tag          (expected_tag),
    .ld_data         (expected_data),
    .ready_known     (ready_known),
    .tag_known       (tag_known),
    .tag_either      (tag_either),
    .tag_held        (tag_held),
    .data_known      (data_known),
    .element_known   (element_known),
    .data_loaded     (data_loaded),
    .sync_reset      (sync_reset),
    .response_on_time(response_on_time),
    .busy            (model_busy),
    .model_errors    (model_errors)
  );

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

  // bench state
  typedef struct {
    int         accept_edge;
    logic [5:0] tag;
  } load_record_t;

  string        test_name;
  int           cycle;
  int           errors;
  int           reported_model_errors;
  logic [1023:0] previous_data;
  logic         previous_data_known;
  logic [7:0]   low_history;
  int           accept_edge;
  int           accept_count;
  load_record_t pending_loads[$];
  int           latency_of_tag [64];
  int           response_edge_of_tag [64];
  int           responses;
  int           prompt_responses;
  int           reset_start_at;
  int           reset_length_at;
  int           reset_release;
  int           release_edge;

  logic [207:0] stage_addr;
  logic [1023:0] stage_data;
  logic [63:0]  stage_enable;
  logic         sampled_ready;
  logic [4:0]   row_fold [256];
  logic [5:0]   next_tag;
  logic [5:0]   empty_tags[$];
  int           empty_edges[$];

  task automatic finish_run();
    if (errors == 0 && model_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + model_errors);
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors + model_errors >= MAX_ERRORS) finish_run();
  endtask

  // handshake, at the rising edge from inputs that change only at the falling edge
  always @(posedge clk) begin
    cycle++;
    low_history = {low_history[6:0], !rst_n && !scan_en};
    if (req_valid && sampled_ready) begin
      accept_edge = cycle;
      accept_count++;
      // a reset sampled at edge e refuses transfers from e+2 until its release f+3
      if (low_history[4:2] != 3'b000) error("transfer accepted while the ingress is in reset");
      if (!req_config && !req_store) pending_loads.push_back('{accept_edge: cycle, tag: req_tag});
    end
    if (release_edge > 0 && cycle == release_edge + 4 && req_valid && accept_edge != cycle)
      error("transfer offered since the reset ended was not accepted at its first edge");
  end

  // outputs against the model, at the falling edge
  always @(negedge clk) begin
    load_record_t record;
    int           latency;

    if (model_errors != reported_model_errors) begin
      reported_model_errors = model_errors;
      if (errors + model_errors >= MAX_ERRORS) finish_run();
    end

    if (ready_known) begin
      if (req_ready !== expected_ready) error($sformatf("req_ready %b, model %b", req_ready, expected_ready));
      if (ld_valid !== expected_valid) error($sformatf("ld_valid %b, model %b", ld_valid, expected_valid));
    end
    sampled_ready = req_ready;

    // ld_valid is forced low two edges before the registers reset, so a load emitted in between
    // may or may not move ld_tag. Either value is accepted there, and ld_data is not judged.
    if (tag_known) begin
      if (tag_either) begin
        if (ld_tag !== expected_tag && ld_tag !== tag_held)
          error($sformatf("ld_tag %0d during reset, model %0d or %0d", ld_tag, expected_tag, tag_held));
      end else if (ld_tag !== expected_tag) begin
        error($sformatf("ld_tag %0d, model %0d", ld_tag, expected_tag));
      end
    end

    if (data_known) begin
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < 4; e++)
          if (element_known[4*l+e] && ld_data[64*l+16*e +: 16] !== expected_data[64*l+16*e +: 16])
            error($sformatf("ld_data lane %0d element %0d is %h, model %h", l, e,
                            ld_data[64*l+16*e +: 16], expected_data[64*l+16*e +: 16]));
      if (!data_loaded && previous_data_known && ld_data !== previous_data)
        error("ld_data changed without a response");
    end
    previous_data = ld_data;
    previous_data_known = data_known;

    // responses and their latency
    if (sync_reset || !ready_known) pending_loads.delete();
    if (ld_valid && ready_known) begin
      if (pending_loads.size() == 0) begin
        error($sformatf("response with tag %0d and no load outstanding", ld_tag));
      end else begin
        record = pending_loads.pop_front();
        latency = cycle - record.accept_edge;
        if (ld_tag !== record.tag) error($sformatf("response tag %0d, oldest load has tag %0d", ld_tag, record.tag));
        latency_of_tag[record.tag] = latency;
        response_edge_of_tag[record.tag] = cycle;
        responses++;
        if (expected_valid && response_on_time) begin
          prompt_responses++;
          if (latency != 7) error($sformatf("conflict-free load %0d took %0d cycles", record.tag, latency));
        end
      end
    end
  end

  // one cycle of stimulus, with any scheduled reset
  task automatic tick();
    @(negedge clk);
    if (cycle == reset_start_at) start_reset(reset_length_at);
    if (reset_release > 0 && cycle == reset_release) begin
      rst_n = 1'b1;
      reset_release = 0;
      release_edge = cycle + 1;
      set_matrix('0);
    end
  endtask

  task automatic start_reset(input int length);
    rst_n = 1'b0;
    reset_release = cycle + length;
  endtask

  task automatic schedule_reset(input int at, input int length);
    if (at <= cycle) begin
      start_reset(length);
    end else begin
      reset_start_at = at;
      reset_length_at = length;
    end
  endtask

  task automatic wait_cycles(input int count);
    req_valid = 1'b0;
    repeat (count) tick();
  endtask

  task automatic wait_until(input int target);
    req_valid = 1'b0;
    while (cycle < target) tick();
  endtask

  // transfers
  task automatic present(input logic is_config, input logic is_store);
    req_config = is_config;
    req_store = is_store;
    req_tag = next_tag;
    req_addr = stage_addr;
    req_data = stage_data;
    req_enable = stage_enable;
    req_valid = 1'b1;
  endtask

  task automatic offer(input logic is_config, input logic is_store);
    int waited;

    present(is_config, is_store);
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 2000) begin
        error("watchdog: req_ready stayed low");
        finish_run();
      end
    end while (accept_edge != cycle);
    req_valid = 1'b0;
    if (is_config) set_matrix(stage_data[39:0]);
    else next_tag++;
  endtask

  task automatic send_load();
    offer(1'b0, 1'b0);
  endtask

  task automatic send_store();
    offer(1'b0, 1'b1);
  endtask

  task automatic send_config(input logic [39:0] matrix);
    stage_addr = {4{random_next()}};
    stage_enable = random_next();
    for (int l = 0; l < LANES; l++) stage_data[64*l +: 64] = random_next();
    stage_data[39:0] = matrix;
    offer(1'b1, random_next() % 2 == 0);
  endtask

  task automatic drain();
    int waited;

    req_valid = 1'b0;
    waited = 0;
    while (model_busy || pending_loads.size() != 0) begin
      tick();
      waited++;
      if (waited > 3000) begin
        error($sformatf("watchdog: %0d loads never returned", pending_loads.size()));
        finish_run();
      end
    end
    tick();
  endtask

  // lanes
  task automatic set_matrix(input logic [39:0] matrix);
    for (int row = 0; row < 256; row++)
      for (int r = 0; r < 5; r++) row_fold[row][r] = ^(matrix[8*r +: 8] & 8'(row));
  endtask

  function automatic logic [12:0] address_of(input int bank, input int row);
    return {8'(row), 5'(bank) ^ row_fold[row]};
  endfunction

  task automatic clear_lanes();
    stage_addr = {4{random_next()}};
    for (int l = 0; l < LANES; l++) stage_data[64*l +: 64] = random_next();
    stage_enable = '0;
  endtask

  task automatic set_lane(input int lane, input int bank, input int row, input logic [3:0] enable);
    stage_addr[13*lane +: 13] = address_of(bank, row);
    stage_data[64*lane +: 64] = random_next();
    stage_enable[4*lane +: 4] = enable;
  endtask

  task automatic set_enable(input int lane, input logic [3:0] enable);
    stage_enable[4*lane +: 4] = enable;
  endtask

  task automatic spread(input int first_bank, input int row, input logic [3:0] enable);
    for (int l = 0; l < LANES; l++) set_lane(l, (first_bank + l) % 32, row, enable);
  endtask

  function automatic logic [3:0] masked_enable();
    return 4'(1 + random_below(14));
  endfunction

  task automatic fill(input int first_row, input int rows);
    for (int r = first_row; r < first_row + rows; r++) begin
      spread(0, r, 4'b1111);
      send_store();
      spread(16, r, 4'b1111);
      send_store();
    end
  endtask

  task automatic read_rows(input int first_row, input int rows);
    for (int r = first_row; r < first_row + rows; r++) begin
      spread(0, r, 4'b1111);
      send_load();
      spread(16, r, 4'b1111);
      send_load();
    end
  endtask

  task automatic expect_latency(input logic [5:0] tag, input int latency, input string name);
    if (latency_of_tag[tag] != latency)
      error($sformatf("%s: load %0d took %0d cycles, expected %0d", name, tag, latency_of_tag[tag], latency));
  endtask

  task automatic send_empty_load();
    clear_lanes();
    empty_tags.push_back(next_tag);
    send_load();
    empty_edges.push_back(accept_edge);
  endtask

  task automatic check_empty_loads();
    while (empty_tags.size() != 0) begin
      if (response_edge_of_tag[empty_tags[0]] <= empty_edges[0])
        error($sformatf("load %0d with every lane inactive returned no response", empty_tags[0]));
      void'(empty_tags.pop_front());
      void'(empty_edges.pop_front());
    end
  endtask

  task automatic random_lanes(input int first_bank, input int banks, input int rows, input int masked_share);
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, (first_bank + random_below(banks)) % 32, random_below(rows), 4'b1111);
      if (random_below(100) < masked_share) set_enable(l, 4'(random_next()));
    end
  endtask

  // seed of each workload window, splitmix64 output window + 1 from a zero state
  function automatic logic [63:0] window_seed(input int window);
    logic [63:0] mixed;

    mixed = 64'h9E37_79B9_7F4A_7C15 * 64'(window + 1);
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // sustained workload
  task automatic test_workload();
    int kind;
    int stride;
    int base;
    int first_edge;
    int last_edge;
    real window_figure;
    real figure_sum;

    random_state = 64'h9E37_79B9_7F4A_7C15;
    clear_lanes();
    stage_data[39:0] = {8'h69, 8'hD2, 8'hA5, 8'h4B, 8'h96};
    offer(1'b1, 1'b0);

    // windows of 2,000 vectors, drained in between so that none overlaps the next
    figure_sum = 0.0;
    for (int window = 0; window < 30; window++) begin
      random_state = window_seed(window);
      for (int n = 0; n < 2000; n++) begin
        kind = random_below(100);
        for (int l = 0; l < LANES; l++) stage_data[64*l +: 64] = random_next();
        stage_enable = '1;
        if (kind < 60) begin
          stride = 1 << random_below(10);
          base = random_below(8192 / (16 * stride)) * 16 * stride;
          for (int l = 0; l < LANES; l++) stage_addr[13*l +: 13] = 13'(base + l * stride);
        end else if (kind < 94) begin
          base = random_below(512) * 16;
          for (int l = 0; l < LANES; l++) stage_addr[13*l +: 13] = 13'(base + l);
          if (kind >= 90)
            for (int l = 0; l < LANES; l++) set_enable(l, masked_enable());
        end else begin
          for (int l = 0; l < LANES; l++) stage_addr[13*l +: 13] = 13'(random_below(8192));
        end
        offer(1'b0, (kind >= 36 && kind < 60) || (kind >= 80 && kind < 94));
        if (n == 0) first_edge = accept_edge;
        last_edge = accept_edge;
      end
      drain();
      window_figure = 2000.0 / real'(last_edge - first_edge + 1);
      figure_sum += window_figure;
      $display("workload window %0d: %0.4f", window, window_figure);
    end
    $display("FIGURE vectors_per_cycle %0.4f", figure_sum / 30.0);

    // partial loads on every bank
    // these follow the measured windows because the mix is fixed, and the slice is checked through this
    // run alone. Every element of the stored words is non-zero, so a disabled one must read back as zero.
    for (int half = 0; half < 2; half++) begin
      spread(16 * half, 0, 4'b1111);
      stage_data |= {LANES{64'h0001_0001_0001_0001}};
      send_store();
    end
    for (int n = 0; n < 32; n++) begin
      spread(n, 0, 4'(n));
      send_load();
    end
    drain();
  endtask

  // conflicts up to every lane on one bank
  task automatic test_conflict();
    int target;

    fill(0, 8);
    for (int n = 1; n <= LANES; n++) begin
      target = (n * 5) % 32;
      for (int pass = 0; pass < 3; pass++) begin
        for (int l = 0; l < LANES; l++) begin
          if (l < n) set_lane(l, target, (3 * l + n + pass) % 8, 4'b1111);
          else set_lane(l, (target + 1 + l) % 32, (l + pass) % 8, 4'b1111);
        end
        if (pass == 1) send_store();
        else send_load();
      end
    end
    drain();

    // every lane on one word
    for (int pass = 0; pass < 3; pass++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, 9, 2, 4'b1111);
      if (pass == 1) send_store();
      else send_load();
    end

    // two banks of eight lanes
    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, l < 8 ? 5 : 9, l % 8, 4'b1111);
      if (pass == 0) send_store();
      else send_load();
    end
    drain();

    // random conflicts over a few banks, before and after a new matrix
    for (int i = 0; i < 60; i++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, 8 * random_below(4), random_below(8), 4'b1111);
      if (random_below(2) == 0) send_store();
      else send_load();
    end
    send_config(40'(random_next()));
    for (int i = 0; i < 60; i++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, random_below(3) + 12, random_below(8), 4'b1111);
      if (random_below(3) == 0) send_store();
      else send_load();
    end
    drain();
    read_rows(0, 8);
  endtask

  // element-masked stores
  task automatic test_masked();
    logic [5:0] follower;

    fill(0, 4);

    // two vectors, overlapping enables on one word
    clear_lanes();
    set_lane(0, 6, 1, 4'b0011);
    send_store();
    clear_lanes();
    set_lane(5, 6, 1, 4'b0110);
    send_store();
    clear_lanes();
    set_lane(3, 6, 1, 4'b1111);
    send_load();

    // two lanes of one store on one word: disjoint, overlapping, full
    clear_lanes();
    set_lane(2, 7, 2, 4'b0011);
    set_lane(9, 7, 2, 4'b1100);
    set_lane(4, 8, 3, 4'b0111);
    set_lane(11, 8, 3, 4'b1110);
    set_lane(1, 10, 0, 4'b1111);
    set_lane(14, 10, 0, 4'b1111);
    set_lane(6, 11, 1, 4'b0001);
    set_lane(7, 11, 1, 4'b0010);
    set_lane(8, 11, 1, 4'b1000);
    set_lane(12, 11, 2, 4'b0100);
    send_store();
    clear_lanes();
    set_lane(0, 7, 2, 4'b1111);
    set_lane(1, 8, 3, 4'b1111);
    set_lane(2, 10, 0, 4'b1111);
    set_lane(3, 11, 1, 4'b1111);
    set_lane(4, 11, 2, 4'b1111);
    send_load();
    drain();

    // a load right behind a masked store on the same banks
    for (int pass = 0; pass < 4; pass++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, (l + 4 * pass) % 32, pass, masked_enable());
      send_store();
      for (int l = 0; l < LANES; l++) set_lane(l, (l + 4 * pass) % 32, pass, 4'b1111);
      follower = next_tag;
      send_load();
      drain();
      expect_latency(follower, 8, "load behind a masked store");
    end

    // the same with the load on other words of the reserved banks
    for (int l = 0; l < LANES; l++) set_lane(l, l, 3, masked_enable());
    send_store();
    for (int l = 0; l < LANES; l++) set_lane(l, (l + 8) % 16, 1, 4'b1111);
    send_load();
    drain();

    // a chain of stores on one word
    for (int pass = 0; pass < 5; pass++) begin
      clear_lanes();
      set_lane((3 * pass) % 16, 20, 2, pass == 2 ? 4'b1111 : masked_enable());
      send_store();
    end
    clear_lanes();
    set_lane(15, 20, 2, 4'b1111);
    send_load();

    // loads with some elements disabled
    for (int pass = 0; pass < 4; pass++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, l + 16, pass, 4'(random_next()));
      send_load();
    end

    // random mix of masked stores and loads
    for (int i = 0; i < 60; i++) begin
      random_lanes(4 * (i / 8), 6, 4, 70);
      if (random_below(3) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 4);
  endtask

  // ordering of vectors in arbitration together
  task automatic test_order();
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] tags [5];
    int         word_bank;

    fill(0, 4);

    // a younger load finishing first
    for (int variant = 0; variant < 2; variant++) begin
      clear_lanes();
      set_lane(0, 0, 1, 4'b1111);
      set_lane(15, 0, 2, 4'b1111);
      first = next_tag;
      send_load();
      clear_lanes();
      for (int l = variant; l < 4; l++) set_lane(l, l + 1, 3, 4'b1111);
      second = next_tag;
      send_load();
      drain();
      expect_latency(first, 8, "older load of two");
      expect_latency(second, 8, "younger load of two");
      if (response_edge_of_tag[second] != response_edge_of_tag[first] + 1)
        error("younger load did not leave in the cycle after the older one");
    end

    // four one-lane loads behind a 16-way conflict
    for (int l = 0; l < LANES; l++) set_lane(l, 7, l % 4, 4'b1111);
    tags[0] = next_tag;
    send_load();
    for (int k = 1; k < 5; k++) begin
      clear_lanes();
      set_lane(0, 7 + k, k % 4, 4'b1111);
      tags[k] = next_tag;
      send_load();
    end
    drain();
    expect_latency(tags[0], 22, "16-way conflict load");
    for (int k = 1; k < 5; k++)
      if (response_edge_of_tag[tags[k]] != response_edge_of_tag[tags[0]] + k)
        error($sformatf("one-lane load %0d behind a 16-way conflict left out of order", k));

    // finished lanes take the younger load while a store lane waits
    for (int variant = 0; variant < 2; variant++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, l == 7 ? 3 : l, l % 4, 4'b1111);
      send_store();
      for (int l = 0; l < LANES; l++) set_lane(l, 16 + l, (l + 1) % 4, 4'b1111);
      if (variant == 1) set_lane(1, 16, 3, 4'b1111);
      second = next_tag;
      send_load();
      drain();
      expect_latency(second, 8, "load behind a store with one conflict");
    end

    // store-load, load-store and store-store on one word, the word lane at each place
    for (int place = 0; place < LANES; place++) begin
      for (int pair = 0; pair < 4; pair++) begin
        word_bank = (2 * place + pair) % 32;
        clear_lanes();
        for (int k = 0; k < 3; k++) set_lane((place + k) % 16, word_bank, k, 4'b1111);
        if (pair == 3) for (int k = 0; k < 3; k++) set_enable((place + k) % 16, masked_enable());
        if (pair == 1) send_load();
        else send_store();
        clear_lanes();
        set_lane((place + 5) % 16, word_bank, place % 3, 4'b1111);
        set_lane((place + 9) % 16, (word_bank + 8) % 32, 0, 4'b1111);
        if (pair == 3) set_enable((place + 5) % 16, masked_enable());
        if (pair == 0) send_load();
        else send_store();
        clear_lanes();
        set_lane(place, word_bank, place % 3, 4'b1111);
        send_load();
      end
    end
    drain();

    // an older load and a younger store on one bank, other words
    for (int pass = 0; pass < 4; pass++) begin
      clear_lanes();
      for (int k = 0; k < 4; k++) set_lane(k, 20, k, 4'b1111);
      send_load();
      clear_lanes();
      set_lane(9, 20, pass, pass % 2 == 0 ? 4'b1111 : masked_enable());
      send_store();
    end

    // younger loads next after the pointer, every bank and slot
    for (int pass = 0; pass < 64; pass++) begin
      word_bank = pass / 2;
      clear_lanes();
      set_lane(pass % 8, word_bank, 0, 4'b1111);
      set_lane(pass % 8 + 8, word_bank, 1, 4'b1111);
      send_store();
      clear_lanes();
      set_lane(pass % 8 + 1, word_bank, 1, 4'b1111);
      set_lane((pass % 8 + 9) % 16, word_bank, 0, 4'b1111);
      send_load();
      clear_lanes();
      set_lane(3, (word_bank + 16) % 32, 2, 4'b1111);
      send_store();
    end

    // random pairs crowded on two banks and two rows
    for (int i = 0; i < 96; i++) begin
      random_lanes(2 * (i / 6), 2, 2, 30);
      for (int l = 0; l < LANES; l++) if (random_below(3) == 0) set_enable(l, 4'b0000);
      if (random_below(2) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 4);
  endtask

  // configuration packets in flight and between vectors
  task automatic test_config();
    logic [39:0] matrix;

    fill(0, 4);

    // packet right behind stores still in arbitration
    for (int pass = 0; pass < 4; pass++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, random_below(4), pass, 4'b1111);
      send_store();
      for (int l = 0; l < LANES; l++) set_lane(l, random_below(32), random_below(4), 4'b1111);
      send_load();
      matrix = 40'(random_next());
      send_config(matrix);
      for (int l = 0; l < LANES; l++) set_lane(l, random_below(4), pass, 4'b1111);
      send_load();
      spread(pass, random_below(4), 4'b1111);
      send_load();
    end
    drain();

    // packets between vectors with gaps, and back to back
    for (int pass = 0; pass < 6; pass++) begin
      wait_cycles(random_below(4));
      send_config(pass == 5 ? 40'd0 : 40'(random_next()));
      if (pass % 2 == 1) send_config(40'(random_next()));
      wait_cycles(random_below(3));
      read_rows(pass % 4, 1);
    end
    drain();

    // packet waiting while both slots are full
    for (int l = 0; l < LANES; l++) set_lane(l, 2, l % 4, 4'b1111);
    send_store();
    for (int l = 0; l < LANES; l++) set_lane(l, 2, (l + 1) % 4, 4'b1111);
    send_load();
    send_config({8'h69, 8'hD2, 8'hA5, 8'h4B, 8'h96});
    spread(0, 1, 4'b1111);
    send_load();
    drain();

    // random vectors with packets among them
    for (int i = 0; i < 80; i++) begin
      if (random_below(8) == 0) send_config(random_below(4) == 0 ? 40'd0 : 40'(random_next()));
      random_lanes(0, 32, 4, 15);
      if (random_below(2) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 4);
  endtask

  // inactive lanes
  task automatic test_inactive();
    fill(0, 4);

    // all-inactive vectors inside a stream
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0, 3: begin
          spread(i, i % 4, 4'b1111);
          send_load();
        end
        1: send_empty_load();
        2: begin
          clear_lanes();
          send_store();
        end
        4: begin
          send_empty_load();
          send_empty_load();
        end
        default: begin
          spread(i, (i + 1) % 4, 4'b1111);
          send_store();
        end
      endcase
    end

    // all-inactive vectors behind a 16-way conflict
    for (int l = 0; l < LANES; l++) set_lane(l, 3, l % 4, 4'b1111);
    send_store();
    send_empty_load();
    clear_lanes();
    send_store();
    send_empty_load();
    for (int l = 0; l < LANES; l++) set_lane(l, 3, (l + 2) % 4, 4'b1111);
    send_load();
    send_empty_load();
    drain();
    check_empty_loads();

    // partly inactive loads after full loads filled the same reorder-buffer entries
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < 4; k++) begin
        spread(k * 3 + pass, k, 4'b1111);
        send_load();
      end
      for (int k = 0; k < 4; k++) begin
        spread(k * 5 + pass, (k + 1) % 4, 4'b1111);
        for (int l = 0; l < LANES; l++) if (random_below(2) == 0) set_enable(l, 4'b0000);
        if (k == pass) for (int l = 0; l < LANES; l++) set_enable(l, l % 2 == 0 ? 4'b0000 : 4'b0101);
        send_load();
      end
      drain();
    end

    // random vectors with many inactive lanes
    for (int i = 0; i < 80; i++) begin
      random_lanes(0, 12, 4, 10);
      for (int l = 0; l < LANES; l++) if (random_below(10) < 4) set_enable(l, 4'b0000);
      if (random_below(5) == 0) stage_enable = '0;
      if (random_below(2) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 4);
  endtask

  // latency of conflict-free loads
  task automatic test_latency();
    int loads;
    int first_prompt;
    int banks [LANES];
    int swap;
    int other;

    fill(0, 4);
    first_prompt = prompt_responses;
    loads = 0;
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 1) send_config(40'(random_next()));
      if (pass == 2) send_config({8'h69, 8'hD2, 8'hA5, 8'h4B, 8'h96});
      for (int i = 0; i < 60; i++) begin
        for (int l = 0; l < LANES; l++) banks[l] = l + 16 * (i % 2);
        for (int l = LANES - 1; l > 0; l--) begin
          other = random_below(l + 1);
          swap = banks[l];
          banks[l] = banks[other];
          banks[other] = swap;
        end
        for (int l = 0; l < LANES; l++) set_lane(l, banks[l], random_below(4), 4'b1111);
        if (random_below(4) == 0) for (int l = 0; l < LANES; l++) if (random_below(3) == 0) set_enable(l, 4'(random_next()));
        if (pass > 0 && random_below(3) == 0) wait_cycles(random_below(3));
        if (random_below(5) == 0) begin
          send_store();
        end else begin
          send_load();
          loads++;
        end
      end
      drain();
    end
    if (prompt_responses - first_prompt != loads)
      error($sformatf("%0d of %0d conflict-free loads met a conflict", loads - (prompt_responses - first_prompt), loads));
  endtask

  // resets
  task automatic reset_now(input int length);
    req_valid = 1'b0;
    start_reset(length);
    while (reset_release > 0) tick();
  endtask

  task automatic test_reset();
    int         start;
    int         kind;
    logic [5:0] tag;

    // alone, at several lengths, each followed by an access in its first cycle
    for (int length = 2; length <= 5; length++) begin
      wait_cycles(3);
      reset_now(length == 5 ? 9 : length);
      spread(0, 0, 4'b1111);
      send_load();
      if (accept_edge != release_edge + 4) error("first access after an idle reset was not taken at once");
    end
    drain();

    // every arbiter pointer starts at lane 0, so lane 15 writes last
    reset_now(2);
    for (int bank = 0; bank < 32; bank++) begin
      for (int l = 0; l < LANES; l++) set_lane(l, bank, 7, 4'b1111);
      send_store();
    end
    drain();
    read_rows(7, 1);
    fill(0, 16);

    // at every phase of a full store, a masked store and a load
    for (int phase = -3; phase <= 8; phase++) begin
      for (kind = 0; kind < 3; kind++) begin
        drain();
        start = cycle + 3;
        schedule_reset(start + phase, 2 + (phase + 3 + kind) % 2);
        wait_until(start);
        spread(phase + 8 * kind + 3, (phase + 3) % 16, kind == 1 ? 4'b0000 : 4'b1111);
        if (kind == 1) for (int l = 0; l < LANES; l++) set_enable(l, masked_enable());
        if (kind == 2) send_load();
        else send_store();
        spread(phase + 8 * kind + 3, (phase + 4) % 16, 4'b1111);
        send_load();
        for (int l = 0; l < LANES; l++) set_lane(l, 30, l, 4'b1111);
        send_store();
        spread(5, (phase + 5) % 16, 4'b1111);
        send_load();
        drain();
        spread(phase + 8 * kind + 3, (phase + 3) % 16, 4'b1111);
        send_load();
        for (int l = 0; l < LANES; l++) set_lane(l, 30, l, 4'b1111);
        send_load();
      end
    end
    drain();

    // on either side of the SRAM write edge, on every bank
    for (int phase = 0; phase <= 2; phase++) begin
      for (kind = 0; kind < 2; kind++) begin
        for (int half = 0; half < 2; half++) begin
          drain();
          start = cycle + 3;
          schedule_reset(start + phase, 2);
          wait_until(start);
          spread(16 * half, 9 + phase, 4'b1111);
          if (kind == 1) for (int l = 0; l < LANES; l++) set_enable(l, masked_enable());
          send_store();
          drain();
          spread(16 * half, 9 + phase, 4'b1111);
          send_load();
        end
      end
    end

    // during a long 16-lane conflict store, full and masked
    for (int pass = 0; pass < 6; pass++) begin
      drain();
      start = cycle + 2;
      schedule_reset(start + 4 + 3 * pass, 2);
      wait_until(start);
      for (int l = 0; l < LANES; l++) set_lane(l, 5, l, pass % 2 == 0 ? 4'b1111 : masked_enable());
      send_store();
      drain();
      for (int l = 0; l < LANES; l++) set_lane(l, 5, l, 4'b1111);
      send_load();
    end
    drain();

    // with the link offering in every cycle, and with a packet in flight
    for (int pass = 0; pass < 8; pass++) begin
      schedule_reset(cycle + 2 + random_below(6), 2 + random_below(3));
      for (int i = 0; i < 12; i++) begin
        if (i == 3) send_config(40'(random_next()));
        random_lanes(0, 32, 16, 20);
        if (random_below(2) == 0) send_load();
        else send_store();
      end
      drain();
      read_rows(pass % 16, 1);
    end

    // low at one sampled edge only, with the link offering throughout
    // this is how a metastable first sample of a two-edge reset looks from the synchronizer. The
    // transfer offered from e+1 must wait for f+4, because the tree still holds the registers at e+2.
    for (int pass = 0; pass < 9; pass++) begin
      drain();
      spread(pass, pass % 16, 4'b1111);
      send_load();
      start_reset(1);
      spread(pass + 11, pass % 16, 4'b1111);
      send_store();
      if (pass % 3 == 2) begin
        send_config(40'(random_next()));
        set_matrix('0);
      end else begin
        spread(pass + 7, (pass + 1) % 16, 4'b1111);
        send_load();
      end
      if (pass % 3 == 1) send_config(40'(random_next()));
      for (int row = 0; row < 4; row++) begin
        spread(5 * row + pass, row + 4 * (pass % 4), 4'b1111);
        send_load();
      end
      drain();
    end

    // a load retired a few edges before a one-edge reset answers only if due by its edge
    for (int ahead = 2; ahead <= 6; ahead++) begin
      drain();
      spread(ahead, ahead, 4'b1111);
      tag = next_tag;
      send_load();
      start = accept_edge;
      schedule_reset(start + ahead + 1, 1);
      wait_cycles(ahead + 12);
      if ((response_edge_of_tag[tag] > start) != (ahead >= 5))
        error($sformatf("load retired %0d edges before a reset edge: response %s", ahead,
                        ahead >= 5 ? "missing" : "seen"));
    end
    drain();

    // reset again right after the release
    reset_now(2);
    tick();
    reset_now(2);
    spread(1, 1, 4'b1111);
    send_load();
    if (accept_edge != release_edge + 4) error("first access after a repeated reset was not taken at once");
    drain();
    read_rows(0, 16);
  endtask

  // random start state, then the shortest reset
  task automatic test_reset_start();
    spread(0, 0, 4'b1111);
    send_load();
    if (accept_edge != release_edge + 4) error("first access after the first reset was not taken at once");
    fill(0, 8);
    for (int i = 0; i < 120; i++) begin
      if (i == 60) schedule_reset(cycle + random_below(8), 2);
      random_lanes(0, 8, 8, 20);
      if (random_below(2) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 8);
  endtask

  // reset held low while scan_en falls
  task automatic scan_shift(input int cycles, input logic reset_during);
    req_valid = 1'b0;
    scan_en = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      scan_in = 16'(random_next());
      if (reset_during && i == cycles / 2) rst_n = 1'b0;
      tick();
    end
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    tick();
    tick();
    rst_n = 1'b1;
    release_edge = cycle + 1;
    set_matrix('0);
  endtask

  task automatic test_scan();
    for (int pass = 0; pass < 3; pass++) begin
      fill(0, 4);
      for (int i = 0; i < 10; i++) begin
        random_lanes(0, 16, 4, 20);
        if (random_below(2) == 0) send_load();
        else send_store();
      end
      if (pass == 1) begin
        rst_n = 1'b0;
        tick();
      end
      scan_shift(12 + 4 * pass, pass == 2);
      spread(0, 0, 4'b1111);
      send_load();
      if (accept_edge != release_edge + 4) error("first access after a scan shift was not taken at once");
      drain();
    end

    // the link offering through the exit, with a load due in it
    // only transfers accepted in the first two cycles after scan_en falls can be taken, because the
    // synchronized reset asserts in the third. They are discarded, and the low_history check and the
    // model judge every cycle from there to f+4.
    for (int pass = 0; pass < 5; pass++) begin
      fill(0, 4);
      spread(pass, 2, 4'b1111);
      send_load();
      scan_en = 1'b1;
      for (int i = 0; i < 2 + pass; i++) begin
        scan_in = 16'(random_next());
        tick();
      end
      scan_en = 1'b0;
      scan_in = '0;
      start_reset(2);
      for (int i = 0; i < 6; i++) begin
        spread(i + pass, i % 4, 4'b1111);
        if (i % 2 == 0) send_load();
        else send_store();
      end
      drain();
    end

    fill(0, 4);
    for (int i = 0; i < 40; i++) begin
      random_lanes(0, 16, 4, 20);
      if (random_below(2) == 0) send_load();
      else send_store();
    end
    drain();
    read_rows(0, 4);
  endtask

  // random traffic with valid gaps
  task automatic test_random(input logic with_resets);
    int kind;

    fill(0, 8);
    for (int i = 0; i < 300; i++) begin
      if (random_below(4) == 0) wait_cycles(random_below(4));
      if (!req_ready && random_below(3) == 0) begin
        // an offer withdrawn while req_ready is low is never taken
        random_lanes(0, 32, 8, 0);
        present(1'b0, 1'b1);
        tick();
        req_valid = 1'b0;
      end
      if (with_resets && random_below(60) == 0) schedule_reset(cycle + random_below(6), 2 + random_below(4));
      kind = random_below(100);
      if (kind < 6) begin
        send_config(random_below(3) == 0 ? 40'd0 : 40'(random_next()));
      end else if (kind < 10) begin
        clear_lanes();
        stage_enable = random_next();
        if (kind < 8) send_load();
        else send_store();
      end else begin
        random_lanes(random_below(32), 1 + random_below(32), 8, 25);
        if (random_below(12) == 0) stage_enable = '0;
        if (kind < 55) send_load();
        else send_store();
      end
    end
    drain();
    read_rows(0, 8);
  endtask

  initial begin
    int seed;

    errors = 0;
    reported_model_errors = 0;
    cycle = 0;
    accept_edge = 0;
    accept_count = 0;
    responses = 0;
    prompt_responses = 0;
    sampled_ready = 1'b0;
    previous_data = '0;
    previous_data_known = 1'b0;
    low_history = '0;
    reset_start_at = -1;
    reset_length_at = 2;
    release_edge = 0;
    set_matrix('0);
    next_tag = '0;
    for (int t = 0; t < 64; t++) begin
      latency_of_tag[t] = -1;
      response_edge_of_tag[t] = -1;
    end

    req_valid = 1'b0;
    req_config = 1'b0;
    req_store = 1'b0;
    req_tag = '0;
    req_addr = '0;
    req_data = '0;
    req_enable = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h5851_F42D_4C95_7F2D * 64'(seed + 1);
    clear_lanes();

    // shortest reset: low at exactly two rising edges
    rst_n = 1'b0;
    reset_release = 2;
    while (!ready_known) tick();

    case (test_name)
      "workload":    test_workload();
      "conflict":    test_conflict();
      "masked":      test_masked();
      "order":       test_order();
      "config":      test_config();
      "inactive":    test_inactive();
      "latency":     test_latency();
      "reset":       test_reset();
      "reset_start": test_reset_start();
      "scan":        test_scan();
      "random":      test_random(1'b0);
      "random_reset": test_random(1'b1);
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    drain();
    repeat (4) tick();
    $display("%s: %0d transfers, %0d responses, %0d conflict-free, %0d cycles",
             test_name, accept_count, responses, prompt_responses, cycle);
    if (responses == 0) error("no load response was seen");
    finish_run();
  end

endmodule
