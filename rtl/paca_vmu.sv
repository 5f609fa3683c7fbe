module paca_vmu import vmu_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic                           req_config,
  input  logic                           req_store,
  input  logic [TAG_BITS-1:0]            req_tag,
  input  logic [LANES*ADDR_BITS-1:0]     req_addr,
  input  logic [LANES*WORD_BITS-1:0]     req_data,
  input  logic [LANES*ELEMENTS-1:0]      req_enable,

  output logic                           ld_valid,
  output logic [TAG_BITS-1:0]            ld_tag,
  output logic [LANES*WORD_BITS-1:0]     ld_data,

  input  logic                           scan_en,
  input  logic [SLICES*2-1:0]            scan_in,
  output logic [SLICES*2-1:0]            scan_out
);

  // reset synchronizer and tree
  logic              sync_reset_n;
  logic              top_reset_n;
  logic [SLICES-1:0] slice_reset_n;

  vmu_sync u_reset_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(sync_reset_n)
  );

  always_ff @(posedge clk) begin
    top_reset_n <= sync_reset_n;
    slice_reset_n <= {SLICES{sync_reset_n}};
  end

  // ingress
  logic                                        enter;
  logic                                        retire;
  logic [ENTRY_BITS-1:0]                       retire_entry;
  logic                                        head_vector;
  logic                                        head_store;
  logic [TAG_BITS-1:0]                         head_tag;
  logic [ENTRY_BITS-1:0]                       head_entry;
  logic [LANES-1:0][ADDR_BITS-1:0]             head_addr;
  logic [LANES-1:0][ELEMENTS-1:0]              head_enable;
  logic [MATRIX_BITS-1:0]                      matrix;
  logic [ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0]  entry_row;
  logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] entry_data;
  logic [ENTRIES-1:0][LANES-1:0][ELEMENTS-1:0]  entry_enable;

  vmu_ingress u_ingress (
    .clk         (clk),
    .reset_n     (top_reset_n),
    .sync_reset_n(sync_reset_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_config  (req_config),
    .req_store   (req_store),
    .req_tag     (req_tag),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_enable  (req_enable),
    .enter       (enter),
    .retire      (retire),
    .retire_entry(retire_entry),
    .head_vector (head_vector),
    .head_store  (head_store),
    .head_tag    (head_tag),
    .head_entry  (head_entry),
    .head_addr   (head_addr),
    .head_enable (head_enable),
    .matrix      (matrix),
    .entry_row   (entry_row),
    .entry_data  (entry_data),
    .entry_enable(entry_enable)
  );

  // bank hash of the head vector
  logic [LANES-1:0][BANK_BITS-1:0] head_bank;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vmu_hash u_hash (
      .address(head_addr[l]),
      .matrix (matrix),
      .bank   (head_bank[l])
    );
  end

  // replay queue and arbiters
  logic                             old_load;
  logic [TAG_BITS-1:0]              old_tag;
  logic [ROB_BITS-1:0]              old_rob;
  logic [LANES-1:0]                 old_active;
  logic [BANKS-1:0][LANES-1:0]      grant;
  logic [LANES-1:0]                 lane_grant;
  logic [LANES-1:0]                 present_request;
  logic [LANES-1:0][ENTRY_BITS-1:0] present_entry;
  logic [LANES-1:0]                 present_store;
  logic [LANES-1:0][BANK_BITS-1:0]  present_bank;
  logic [LANES-1:0][ROB_BITS-1:0]   present_rob;

  vmu_replay u_replay (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .head_vector    (head_vector),
    .head_store     (head_store),
    .head_tag       (head_tag),
    .head_entry     (head_entry),
    .head_bank      (head_bank),
    .head_enable    (head_enable),
    .enter          (enter),
    .retire         (retire),
    .retire_entry   (retire_entry),
    .old_load       (old_load),
    .old_tag        (old_tag),
    .old_rob        (old_rob),
    .old_active     (old_active),
    .grant          (grant),
    .lane_grant     (lane_grant),
    .present_request(present_request),
    .present_entry  (present_entry),
    .present_store  (present_store),
    .present_bank   (present_bank),
    .present_rob    (present_rob)
  );

  // grant and lane payload registers
  logic [BANKS-1:0]                 grant_valid;
  logic [BANKS-1:0][LANE_BITS-1:0]  grant_lane;
  logic [LANES-1:0][ROW_BITS-1:0]   lane_row;
  logic [LANES-1:0][WORD_BITS-1:0]  lane_data;
  logic [LANES-1:0][ELEMENTS-1:0]   lane_enable;
  logic [LANES-1:0]                 lane_store;

  vmu_issue u_issue (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .scan_en        (scan_en),
    .grant          (grant),
    .present_request(present_request),
    .present_entry  (present_entry),
    .present_store  (present_store),
    .entry_row      (entry_row),
    .entry_data     (entry_data),
    .entry_enable   (entry_enable),
    .grant_valid    (grant_valid),
    .grant_lane     (grant_lane),
    .lane_row       (lane_row),
    .lane_data      (lane_data),
    .lane_enable    (lane_enable),
    .lane_store     (lane_store)
  );

  // return and emit controls
  logic [LANES-1:0]                ret_valid;
  logic [LANES-1:0][BANK_BITS-1:0] ret_bank;
  logic [LANES-1:0][ROB_BITS-1:0]  ret_slot;
  logic                            emit_valid;
  logic [ROB_BITS-1:0]             emit_slot;
  logic [LANES-1:0]                emit_active;

  vmu_return u_return (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .sync_reset_n   (sync_reset_n),
    .scan_en        (scan_en),
    .lane_grant     (lane_grant),
    .present_request(present_request),
    .present_store  (present_store),
    .present_bank   (present_bank),
    .present_rob    (present_rob),
    .retire         (retire),
    .old_load       (old_load),
    .old_tag        (old_tag),
    .old_rob        (old_rob),
    .old_active     (old_active),
    .ret_valid      (ret_valid),
    .ret_bank       (ret_bank),
    .ret_slot       (ret_slot),
    .emit_valid     (emit_valid),
    .emit_slot      (emit_slot),
    .emit_active    (emit_active),
    .ld_valid       (ld_valid),
    .ld_tag         (ld_tag)
  );

  // bank slices, with the read registers of all 32 banks on one bus
  logic [BANKS-1:0][WORD_BITS-1:0] rd_bus;

  vmu_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[3:0]),
    .grant_lane  (grant_lane[3:0]),
    .ret_valid   (ret_valid[1:0]),
    .ret_bank    (ret_bank[1:0]),
    .ret_slot    (ret_slot[1:0]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[1:0]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[3:0]),
    .ld_data     (ld_data[127:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  vmu_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[7:4]),
    .grant_lane  (grant_lane[7:4]),
    .ret_valid   (ret_valid[3:2]),
    .ret_bank    (ret_bank[3:2]),
    .ret_slot    (ret_slot[3:2]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[3:2]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[7:4]),
    .ld_data     (ld_data[255:128]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  vmu_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[11:8]),
    .grant_lane  (grant_lane[11:8]),
    .ret_valid   (ret_valid[5:4]),
    .ret_bank    (ret_bank[5:4]),
    .ret_slot    (ret_slot[5:4]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[5:4]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[11:8]),
    .ld_data     (ld_data[383:256]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  vmu_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[15:12]),
    .grant_lane  (grant_lane[15:12]),
    .ret_valid   (ret_valid[7:6]),
    .ret_bank    (ret_bank[7:6]),
    .ret_slot    (ret_slot[7:6]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[7:6]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[15:12]),
    .ld_data     (ld_data[511:384]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  vmu_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_reset_n[4]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[19:16]),
    .grant_lane  (grant_lane[19:16]),
    .ret_valid   (ret_valid[9:8]),
    .ret_bank    (ret_bank[9:8]),
    .ret_slot    (ret_slot[9:8]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[9:8]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[19:16]),
    .ld_data     (ld_data[639:512]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  vmu_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_reset_n[5]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[23:20]),
    .grant_lane  (grant_lane[23:20]),
    .ret_valid   (ret_valid[11:10]),
    .ret_bank    (ret_bank[11:10]),
    .ret_slot    (ret_slot[11:10]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[11:10]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[23:20]),
    .ld_data     (ld_data[767:640]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  vmu_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_reset_n[6]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[27:24]),
    .grant_lane  (grant_lane[27:24]),
    .ret_valid   (ret_valid[13:12]),
    .ret_bank    (ret_bank[13:12]),
    .ret_slot    (ret_slot[13:12]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[13:12]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[27:24]),
    .ld_data     (ld_data[895:768]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  vmu_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_reset_n[7]),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_enable (lane_enable),
    .lane_store  (lane_store),
    .grant_valid (grant_valid[31:28]),
    .grant_lane  (grant_lane[31:28]),
    .ret_valid   (ret_valid[15:14]),
    .ret_bank    (ret_bank[15:14]),
    .ret_slot    (ret_slot[15:14]),
    .emit_valid  (emit_valid),
    .emit_slot   (emit_slot),
    .emit_active (emit_active[15:14]),
    .rd_bus      (rd_bus),
    .rd_local    (rd_bus[31:28]),
    .ld_data     (ld_data[1023:896]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

endmodule
