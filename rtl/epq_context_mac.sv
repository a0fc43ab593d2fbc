// Depthwise context convolution on 32 INT8 multipliers.
module epq_context_mac #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [LANES*32-1:0]  neighbors,       // stage 2, {east, west, south, north} a lane
  input  logic [LANES*64-1:0]  weights,         // stage 2, weight j of lane k at [64k+8j+7:64k+8j]
  input  logic                 operand_pass,    // stage 2
  input  logic                 pass_two,        // stage 3

  output logic [LANES*14-1:0]  context_mean,    // stage 4
  output logic [LANES*14-1:0]  context_scale    // stage 4
);

  logic               stage_clk;
  logic               product_clk;
  logic [LANES*128-1:0] product;        // tap t of lane k at [128k+16t+15:128k+16t]
  logic [LANES*18-1:0]  mean_sum;
  logic [LANES*18-1:0]  scale_sum;

  epq_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // PRODUCTS
  // Weights 0 to 3 feed the mean and 4 to 7 the scale, in the neighbor
  // order north, south, west, east. Pass one discards the products, so the
  // register holds then, as its operands do.
  epq_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (advance && operand_pass),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 8; tap++) begin
        product[128*lane + 16*tap +: 16] <= $signed(weights[64*lane + 8*tap +: 8]) *
                                            $signed(neighbors[32*lane + 8*(tap % 4) +: 8]);
      end
    end
  end

  // SUMS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mean_sum[18*lane +: 18] = 18'($signed(product[128*lane +: 16])) +
                                18'($signed(product[128*lane + 16 +: 16])) +
                                18'($signed(product[128*lane + 32 +: 16])) +
                                18'($signed(product[128*lane + 48 +: 16]));
      scale_sum[18*lane +: 18] = 18'($signed(product[128*lane + 64 +: 16])) +
                                 18'($signed(product[128*lane + 80 +: 16])) +
                                 18'($signed(product[128*lane + 96 +: 16])) +
                                 18'($signed(product[128*lane + 112 +: 16]));
    end
  end

  // The terms are cleared here in pass one, after the products, so that
  // weights not yet fetched for the tile cannot reach the quantizer.
  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      context_mean[14*lane +: 14] <= pass_two ? mean_sum[18*lane + 4 +: 14] : 14'd0;
      context_scale[14*lane +: 14] <= pass_two ? scale_sum[18*lane + 4 +: 14] : 14'd0;
    end
  end

endmodule
