`timescale 1ns/1ps

module xcheck_slice_tb;

  import xcheck_state::*;

  localparam int EDGES = 30;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [127:0]  lane_row = '0;
  logic [1023:0] lane_data = '0;
  logic [63:0]   lane_enable = '0;
  logic [15:0]   lane_store = '0;
  logic [3:0]    grant_valid = '0;
  logic [15:0]   grant_lane = '0;
  logic [1:0]    ret_valid = '0;
  logic [9:0]    ret_bank = '0;
  logic [3:0]    ret_slot = '0;
  logic          emit_valid = 1'b0;
  logic [1:0]    emit_slot = '0;
  logic [1:0]    emit_active = '0;
  logic          scan_en = 1'b0;
  logic [1:0]    scan_in = '0;
  wire  [2047:0] rd_bus;
  wire  [255:0]  rd_local;
  wire  [127:0]  ld_data;
  wire  [1:0]    scan_out;

  // the slice stands as slice 0, so its own read registers are banks 0 to 3 of the bus
  assign rd_bus = {1792'd0, rd_local};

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

  // mode func
  always #0.5555 clk = ~clk;

  int edges = 0;
  always @(posedge clk) edges++;

  // The top's reset tree holds rst_n low for at least one edge, so the slice is reset at edge 1 only.
  // The slice has no control output. Its controls reach rd_local and ld_data through their load enables, so
  // each is checked from the first edge that loads it with a written word (after a load's read at edge 11,
  // after an emit at edge 13), and the SRAM controls from the reset on.
  localparam int CLEARED = 1;
  localparam int FIRST_READ = 11;
  localparam int FIRST_EMIT = 13;

  int failures = 0;
  logic [127:0] expected_data [0:EDGES];
  bit           expected_at [0:EDGES];

  always @(negedge clk) begin
    if (edges == CLEARED) begin
      rst_n = 1'b1;
      sram_checks_armed = 1'b1;
    end
    if (edges >= FIRST_READ && $isunknown(rd_local)) begin
      if (failures < 10) $display("edge %0d: rd_local is unknown (%h)", edges, rd_local);
      failures++;
    end
    if (edges >= FIRST_EMIT && $isunknown(ld_data)) begin
      if (failures < 10) $display("edge %0d: ld_data is unknown (%h)", edges, ld_data);
      failures++;
    end
    if (expected_at[edges] && ld_data !== expected_data[edges]) begin
      $display("edge %0d: ld_data %h, expected %h", edges, ld_data, expected_data[edges]);
      failures++;
    end
  end

  // inputs for the cycle after edge n, as the top's registers present them
  task automatic in_cycle(int n);
    do begin
      @(negedge clk);
      grant_valid = '0;
      lane_store = '0;
      ret_valid = '0;
      emit_valid = 1'b0;
    end while (edges < n);
  endtask

  task automatic grant(int bank, int lane, logic [7:0] row, logic [63:0] data, logic [3:0] enables, bit store);
    grant_valid[bank] = 1'b1;
    grant_lane[4*bank +: 4] = 4'(lane);
    lane_row[8*lane +: 8] = row;
    lane_data[64*lane +: 64] = data;
    lane_enable[4*lane +: 4] = enables;
    lane_store[lane] = store;
  endtask

  function automatic logic [63:0] element_mask(logic [3:0] enables);
    return {{16{enables[3]}}, {16{enables[2]}}, {16{enables[1]}}, {16{enables[0]}}};
  endfunction

  localparam logic [63:0] WORD0 = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] WORD1 = 64'h1111_2222_3333_4444;
  localparam logic [63:0] WORD2 = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] WORD3 = 64'h0F0F_F0F0_5A5A_A5A5;
  localparam logic [63:0] MERGE = 64'h7777_8888_9999_AAAA;

  initial begin
    // full-word stores on all four banks
    in_cycle(4);
    grant(0, 2, 8'd10, WORD0, 4'hF, 1'b1);
    grant(1, 3, 8'd11, WORD1, 4'hF, 1'b1);
    grant(2, 4, 8'd12, WORD2, 4'hF, 1'b1);
    grant(3, 5, 8'd13, WORD3, 4'hF, 1'b1);

    // masked store on bank 1, which the top leaves without a grant in the next cycle
    in_cycle(6);
    grant(1, 6, 8'd11, MERGE, 4'b0011, 1'b1);

    // loads on all four banks, lanes 0 and 1 returning through this slice
    in_cycle(8);
    grant(0, 0, 8'd10, '0, 4'hF, 1'b0);
    grant(2, 1, 8'd12, '0, 4'b1010, 1'b0);
    grant(1, 8, 8'd11, '0, 4'hF, 1'b0);
    grant(3, 9, 8'd13, '0, 4'b0001, 1'b0);

    in_cycle(11);
    ret_valid = 2'b11;
    ret_bank = {5'd2, 5'd0};
    ret_slot = {2'd0, 2'd0};

    in_cycle(12);
    emit_valid = 1'b1;
    emit_slot = 2'd0;
    emit_active = 2'b11;
    expected_at[13] = 1'b1;
    expected_data[13] = {WORD2 & element_mask(4'b1010), WORD0};

    // a load of the merged word on lane 0, with lane 1 inactive
    in_cycle(14);
    grant(1, 0, 8'd11, '0, 4'hF, 1'b0);

    in_cycle(17);
    ret_valid = 2'b01;
    ret_bank = {5'd0, 5'd1};
    ret_slot = {2'd0, 2'd1};

    in_cycle(18);
    emit_valid = 1'b1;
    emit_slot = 2'd1;
    emit_active = 2'b01;
    expected_at[19] = 1'b1;
    expected_data[19] = {64'd0, (MERGE & element_mask(4'b0011)) | (WORD1 & ~element_mask(4'b0011))};

    in_cycle(19);
    in_cycle(EDGES);
    $display("reset low at edge 1, %0d edges, %0d unknown or wrong outputs, %0d unknown SRAM controls", edges,
             failures, sram_unknown_controls);
    if (failures == 0 && sram_unknown_controls == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
