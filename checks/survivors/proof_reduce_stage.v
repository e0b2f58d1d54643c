// Reduction stage with two adders, whose reset lasts at least two clock edges
// as the tile's reset pipeline delivers it.
module proof_reduce_stage (
  input         clk,
  input         reset_request_n,
  input         partner_higher,
  input  [7:0]  modes,
  input  [63:0] own_data,
  input         own_valid,
  input         own_last,
  input  [1:0]  own_tag,
  output [65:0] higher_out,
  output [65:0] lower_out,
  input  [65:0] higher_in,
  input  [65:0] lower_in,
  output [63:0] result_data,
  output        result_valid,
  output        result_last,
  output [1:0]  result_tag,
  output        partner_missing
);

  // Reset
  // A low request holds reset_n low for one more edge, so that every reset
  // lasts two edges or more, and any such reset can occur.
  reg reset_request_held_n;

  always @(posedge clk) begin
    reset_request_held_n <= reset_request_n;
  end

  wire reset_n = reset_request_n & reset_request_held_n;

  // Stage
  mrx_reduce_stage #(
    .ADDERS_PER_STAGE (2)
  ) u_stage (
    .clk             (clk),
    .reset_n         (reset_n),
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
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_tag      (result_tag),
    .partner_missing (partner_missing)
  );

endmodule
