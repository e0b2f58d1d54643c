// The last reduction stage of lane 9 with the bank port registers that read its
// result. Each reset lasts at least two clock edges, as the synchronizer
// delivers it, and reaches both through the same reset stages as in the top.
module proof_stage_bank (
  input           nclk,
  input           reset_request_n,
  input           scan_en,

  // Last stage of lane 9
  input           partner_higher,
  input  [7:0]    modes,
  input  [63:0]   own_data,
  input           own_valid,
  input           own_last,
  input  [1:0]    own_tag,
  output [65:0]   higher_out,
  output [65:0]   lower_out,
  input  [65:0]   higher_in,
  input  [65:0]   lower_in,
  output [1:0]    result_tag,
  output          partner_missing,

  // Bank port pins, and the other lanes' results
  input  [1:0]    ctx,
  input  [15:0]   bank_mcast_valid,
  input  [15:0]   bank_mcast_last,
  input  [1023:0] bank_mcast_data,
  output [15:0]   bank_reduce_valid,
  output [15:0]   bank_reduce_last,
  output [1023:0] bank_reduce_data,
  output [15:0]   bank_to_tile_valid,
  output [15:0]   bank_to_tile_last,
  output [1023:0] bank_to_tile_data,
  output [31:0]   bank_to_tile_tag,
  input  [15:0]   other_reduce_valid,
  input  [15:0]   other_reduce_last,
  input  [1023:0] other_reduce_data
);

  // Reset pipeline
  // A low request holds the synchronizer output low for one more edge, so that
  // every reset lasts two edges or more, and any such reset can occur.
  reg reset_request_held_n;

  always @(posedge nclk) begin
    reset_request_held_n <= reset_request_n;
  end

  wire reset_sync_n = reset_request_n & reset_request_held_n;

  // The top gives the tile and the bank ports a stage-1 register each. Both
  // load the synchronizer output at every edge and are equal from the first
  // edge on, so one register stands for the two.
  reg stage_reset_n;

  always @(posedge nclk) begin
    stage_reset_n <= reset_sync_n;
  end

  // The tile registers it once more for its stages.
  reg tile_reset_n;

  always @(posedge nclk) begin
    tile_reset_n <= stage_reset_n;
  end

  // Last stage
  wire [63:0] reduce_out_data;
  wire        reduce_out_valid;
  wire        reduce_out_last;

  mrx_reduce_stage #(
    .ADDERS_PER_STAGE (2)
  ) u_reduce3 (
    .clk             (nclk),
    .reset_n         (tile_reset_n),
    .partner_higher  (partner_higher),
    .modes           (modes),
    .own_data        (own_data),
    .own_valid       (own_valid),
    .own_last        (own_last),
    .own_tag         (own_tag),
    .higher_out      (higher_out),
    .lower_out       (lower_out),
    .higher_in       (higher_in),
    .lower_in        (lower_in),
    .result_data     (reduce_out_data),
    .result_valid    (reduce_out_valid),
    .result_last     (reduce_out_last),
    .result_tag      (result_tag),
    .partner_missing (partner_missing)
  );

  // Bank ports
  mrx_bank_ports u_bank_ports (
    .clk               (nclk),
    .reset_n           (stage_reset_n),
    .reset_sync_n      (reset_sync_n),
    .scan_en           (scan_en),
    .ctx               (ctx),
    .bank_mcast_valid  (bank_mcast_valid),
    .bank_mcast_last   (bank_mcast_last),
    .bank_mcast_data   (bank_mcast_data),
    .bank_reduce_valid (bank_reduce_valid),
    .bank_reduce_last  (bank_reduce_last),
    .bank_reduce_data  (bank_reduce_data),
    .mcast_in_valid    (bank_to_tile_valid),
    .mcast_in_last     (bank_to_tile_last),
    .mcast_in_data     (bank_to_tile_data),
    .mcast_in_tag      (bank_to_tile_tag),
    .reduce_out_valid  ({other_reduce_valid[15:10], reduce_out_valid, other_reduce_valid[8:0]}),
    .reduce_out_last   ({other_reduce_last[15:10], reduce_out_last, other_reduce_last[8:0]}),
    .reduce_out_data   ({other_reduce_data[1023:640], reduce_out_data, other_reduce_data[575:0]})
  );

endmodule
