`timescale 1ns/1ps

module xcheck_top_tb;

  import xcheck_state::*;

  localparam int LANES = 16;
  localparam int EDGE_LIMIT = 400;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          req_valid = 1'b0;
  logic          req_config = 1'b0;
  logic          req_store = 1'b0;
  logic [5:0]    req_tag = '0;
  logic [207:0]  req_addr = '0;
  logic [1023:0] req_data = '0;
  logic [63:0]   req_enable = '0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire           req_ready;
  wire           ld_valid;
  wire  [5:0]    ld_tag;
  wire  [1023:0] ld_data;
  wire  [15:0]   scan_out;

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

  // mode func
  always #0.5555 clk = ~clk;

  int edges = 0;
  always @(posedge clk) edges++;

  // reset: rst_n is low at edges 1 and 2, or with +metastable at edge 2 alone, which is what the synchronizer
  // sees when its first low sample resolves high
  int first_low;
  int last_low = 2;

  always @(negedge clk) begin
    rst_n <= !(edges + 1 >= first_low && edges + 1 <= last_low);
  end

  // the edge at which the registers take their reset values
  function automatic int cleared();
    return first_low + 3;
  endfunction

  // Checks in the middle of every cycle. scan_out is left out, because with scan_en low it shows the last
  // register of a slice chain, a data register that holds no defined value until it is loaded.
  int unknown = 0;
  bit responded = 1'b0;
  int responses = 0;
  logic [5:0] expected_tags [$];

  task automatic report_unknown(string port, string value);
    if (unknown < 10) $display("edge %0d: %s is unknown (%s)", edges, port, value);
    unknown++;
  endtask

  always @(negedge clk) begin
    if (edges >= first_low + 1) begin
      if ($isunknown(req_ready)) report_unknown("req_ready", $sformatf("%b", req_ready));
      if ($isunknown(ld_valid)) report_unknown("ld_valid", $sformatf("%b", ld_valid));
    end
    if (edges >= cleared() && $isunknown(ld_tag)) report_unknown("ld_tag", $sformatf("%b", ld_tag));
    if (ld_valid === 1'b1) begin
      responded = 1'b1;
      if (expected_tags.size() == 0) begin
        $display("edge %0d: response with tag %0d and no load outstanding", edges, ld_tag);
        unknown++;
      end else begin
        if (ld_tag !== expected_tags[0]) begin
          $display("edge %0d: response tag %0d, expected %0d", edges, ld_tag, expected_tags[0]);
          unknown++;
        end
        void'(expected_tags.pop_front());
      end
      responses++;
    end
    if (responded && $isunknown(ld_data)) report_unknown("ld_data", $sformatf("%h", ld_data));
  end

  // one transfer, held until accepted
  task automatic send(input bit configuration, input bit store, input logic [5:0] tag,
                      input logic [207:0] addresses, input logic [1023:0] data, input logic [63:0] enables);
    @(negedge clk);
    req_valid = 1'b1;
    req_config = configuration;
    req_store = store;
    req_tag = tag;
    req_addr = addresses;
    req_data = data;
    req_enable = enables;
    while (req_ready !== 1'b1) @(negedge clk);
    @(posedge clk);
    if (!configuration && !store) expected_tags.push_back(tag);
  endtask

  function automatic logic [207:0] strided(int base, int stride);
    logic [207:0] addresses;
    for (int lane = 0; lane < LANES; lane++) addresses[13*lane +: 13] = 13'(base + lane * stride);
    return addresses;
  endfunction

  function automatic logic [1023:0] lane_data(int seed);
    logic [1023:0] data;
    for (int lane = 0; lane < LANES; lane++) data[64*lane +: 64] = {16'(seed), 16'(lane), 32'hC0DE0000 + 32'(seed * 7 + lane)};
    return data;
  endfunction

  function automatic logic [63:0] lane_enables();
    logic [63:0] enables;
    for (int lane = 0; lane < LANES; lane++) enables[4*lane +: 4] = 4'(lane);
    return enables;
  endfunction

  initial begin
    first_low = $test$plusargs("metastable") ? 2 : 1;
    rst_n = first_low == 1 ? 1'b0 : 1'b1;

    wait (edges == cleared());
    @(negedge clk);
    sram_checks_armed = 1'b1;
    repeat (8) @(posedge clk);

    // matrix rows 0x96, 0x4B, 0xA5, 0xD2, 0x69
    send(1'b1, 1'b0, 6'd0, '0, {984'd0, 40'h69D2A54B96}, '0);
    send(1'b0, 1'b1, 6'd1, strided(64, 1), lane_data(1), {16{4'hF}});
    send(1'b0, 1'b0, 6'd2, strided(64, 1), '0, {16{4'hF}});
    send(1'b0, 1'b1, 6'd3, strided(64, 1), lane_data(3), {16{4'b0101}});
    send(1'b0, 1'b0, 6'd4, strided(64, 1), '0, lane_enables());
    send(1'b0, 1'b0, 6'd5, strided(64, 1), '0, '0);
    send(1'b0, 1'b1, 6'd6, strided(512, 32), lane_data(6), {16{4'hF}});
    send(1'b0, 1'b0, 6'd7, strided(512, 32), '0, {16{4'hF}});
    @(negedge clk);
    req_valid = 1'b0;

    repeat (40) @(posedge clk);
    @(negedge clk);

    if (responses != 4 || expected_tags.size() != 0) begin
      $display("%0d responses, %0d loads unanswered", responses, expected_tags.size());
      unknown++;
    end
    $display("reset low at edges %0d to %0d, registers cleared at edge %0d, %0d edges, %0d responses",
             first_low, last_low, cleared(), edges, responses);
    $display("%0d unknown outputs or wrong responses, %0d unknown SRAM controls", unknown,
             sram_unknown_controls);
    if (unknown == 0 && sram_unknown_controls == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    wait (edges == EDGE_LIMIT);
    $display("XCHECK FAIL: no end after %0d edges", EDGE_LIMIT);
    $finish;
  end

endmodule
