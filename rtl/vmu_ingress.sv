module vmu_ingress import vmu_pkg::*; (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       sync_reset_n,
  input  logic                                       scan_en,

  input  logic                                       req_valid,
  output logic                                       req_ready,
  input  logic                                       req_config,
  input  logic                                       req_store,
  input  logic [TAG_BITS-1:0]                        req_tag,
  input  logic [LANES-1:0][ADDR_BITS-1:0]            req_addr,
  input  logic [LANES-1:0][WORD_BITS-1:0]            req_data,
  input  logic [LANES-1:0][ELEMENTS-1:0]             req_enable,

  input  logic                                       enter,
  input  logic                                       retire,
  input  logic [ENTRY_BITS-1:0]                      retire_entry,

  output logic                                       head_vector,
  output logic                                       head_store,
  output logic [TAG_BITS-1:0]                        head_tag,
  output logic [ENTRY_BITS-1:0]                      head_entry,
  output logic [LANES-1:0][ADDR_BITS-1:0]            head_addr,
  output logic [LANES-1:0][ELEMENTS-1:0]             head_enable,
  output logic [MATRIX_BITS-1:0]                     matrix,

  output logic [ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0]  entry_row,
  output logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] entry_data,
  output logic [ENTRIES-1:0][LANES-1:0][ELEMENTS-1:0]  entry_enable
);

  // entry state
  logic [ENTRIES-1:0]    busy;
  logic [ENTRIES-1:0]    waiting;
  logic [ENTRY_BITS-1:0] write_sequence;
  logic [ENTRY_BITS-1:0] head_sequence;
  logic                  ready_register;

  // gated by the tree as well, because a metastable first sample can release the
  // synchronizer output one cycle before the tree has cleared the registers
  assign req_ready = ready_register & sync_reset_n & reset_n;

  // allocation of the lowest free entry
  logic               accept;
  logic [ENTRIES-1:0] write;
  logic               lower_busy;

  assign accept = req_valid & req_ready;

  always_comb begin
    write = '0;
    lower_busy = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = accept & ~busy[e] & lower_busy;
      lower_busy = lower_busy & busy[e];
    end
  end

  // payload entries
  logic [ENTRIES-1:0]                           entry_config;
  logic [ENTRIES-1:0]                           entry_store;
  logic [ENTRIES-1:0][TAG_BITS-1:0]             entry_tag;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]           entry_sequence;
  logic [ENTRIES-1:0][LANES-1:0][ADDR_BITS-1:0] entry_addr;
  logic [ENTRIES-1:0][MATRIX_BITS-1:0]          entry_matrix;

  // Each entry's lanes load through gates of their own, one for each lane and one for the header fields, so
  // that no gate clocks more than about 80 registers and the clock tree below every gate has the depth of the
  // other gated groups (specification, Clocks, modes and scan).
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                            entry_clock;
    logic [LANES-1:0]                lane_clock;
    logic                            config_register;
    logic                            store_register;
    logic [TAG_BITS-1:0]             tag_register;
    logic [ENTRY_BITS-1:0]           sequence_register;
    logic [LANES-1:0][ADDR_BITS-1:0] addr_register;
    logic [LANES-1:0][WORD_BITS-1:0] data_register;
    logic [LANES-1:0][ELEMENTS-1:0]  enable_register;

    vmu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      config_register <= req_config;
      store_register <= req_store;
      tag_register <= req_tag;
      sequence_register <= write_sequence;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
      vmu_clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (write[e]),
        .test_enable(scan_en),
        .gated_clk  (lane_clock[l])
      );

      always_ff @(posedge lane_clock[l]) begin
        addr_register[l] <= req_addr[l];
        data_register[l] <= req_data[l];
        enable_register[l] <= req_enable[l];
      end
    end

    assign entry_config[e] = config_register;
    assign entry_store[e] = store_register;
    assign entry_tag[e] = tag_register;
    assign entry_sequence[e] = sequence_register;
    assign entry_addr[e] = addr_register;
    assign entry_data[e] = data_register;
    assign entry_enable[e] = enable_register;
    assign entry_matrix[e] = data_register[0][MATRIX_BITS-1:0];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign entry_row[e][l] = addr_register[l][ADDR_BITS-1:BANK_BITS];
    end
  end

  // entries free out of link order, because a configuration packet is applied
  // while older vectors still hold theirs, so each entry keeps the two-bit
  // sequence number that it was written with and the head is found by number
  logic [ENTRIES-1:0] head_select;
  logic               head_valid;
  logic               apply;
  logic               pop;

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_select[e] = waiting[e] & (entry_sequence[e] == head_sequence);
      head_entry = head_entry | (head_select[e] ? ENTRY_BITS'(e) : '0);
    end
  end

  assign head_valid = |head_select;
  assign head_vector = head_valid & ~entry_config[head_entry];
  assign head_store = entry_store[head_entry];
  assign head_tag = entry_tag[head_entry];
  assign head_addr = entry_addr[head_entry];
  assign head_enable = entry_enable[head_entry];
  assign apply = head_valid & entry_config[head_entry];
  assign pop = apply | enter;

  // entry state update
  logic [ENTRIES-1:0] retire_select;
  logic [ENTRIES-1:0] busy_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      retire_select[e] = retire & (retire_entry == ENTRY_BITS'(e));
  end

  assign busy_next = (busy & ~(head_select & {ENTRIES{apply}}) & ~retire_select) | write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      waiting <= '0;
      write_sequence <= '0;
      head_sequence <= '0;
      ready_register <= 1'b0;
    end else begin
      busy <= busy_next;
      waiting <= (waiting & ~(head_select & {ENTRIES{pop}})) | write;
      write_sequence <= write_sequence + {{(ENTRY_BITS-1){1'b0}}, accept};
      head_sequence <= head_sequence + {{(ENTRY_BITS-1){1'b0}}, pop};
      ready_register <= ~(&busy_next);
    end
  end

  // hash matrix from lane 0 of a configuration packet
  logic matrix_clock;

  vmu_clock_gate u_matrix_gate (
    .clk        (clk),
    .enable     (apply | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (matrix_clock)
  );

  always_ff @(posedge matrix_clock) begin
    if (!reset_n)
      matrix <= '0;
    else
      matrix <= entry_matrix[head_entry];
  end

endmodule
