module pxc_combiner
  import pxc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid,
  input  logic                    wrap,
  input  logic                    sof,
  input  logic                    sol,
  input  logic [COUNT_BITS-1:0]   count,
  input  logic [RESIDUE_BITS-1:0] residue,
  input  logic [Q_BITS-1:0]       charge,
  input  logic [P_BITS-1:0]       pedestal,
  input  logic [G_BITS-1:0]       gain,
  output logic                    result_valid,
  output logic [ENERGY_BITS-1:0]  result_energy,
  output logic                    result_sat,
  output logic                    result_wrap,
  output logic                    result_sof,
  output logic                    result_sol
);

  localparam int CHARGE_HALF = Q_BITS / 2;
  localparam int GAIN_HALF = G_BITS / 2;
  localparam int PART_BITS = COUNT_BITS + CHARGE_HALF;
  localparam int PRODUCT_BITS = COUNT_BITS + Q_BITS;
  localparam int OFFSET_BITS = P_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS + 5;
  localparam int SCALED_BITS = SUM_BITS + GAIN_HALF;
  localparam int ROUND_SHIFT = 15;
  localparam int ROUNDED_BITS = SCALED_BITS - (ROUND_SHIFT - GAIN_HALF);

  logic [PART_BITS-1:0] stage5_product_low;
  logic [PART_BITS-1:0] stage5_product_high;
  logic signed [OFFSET_BITS-1:0] stage5_offset;
  logic [G_BITS-1:0] stage5_gain;
  logic stage5_valid;
  logic stage5_wrap;
  logic stage5_sof;
  logic stage5_sol;

  logic [PRODUCT_BITS-1:0] stage6_product;
  logic signed [OFFSET_BITS-1:0] stage6_offset;
  logic [G_BITS-1:0] stage6_gain;
  logic stage6_valid;
  logic stage6_wrap;
  logic stage6_sof;
  logic stage6_sol;

  logic signed [SUM_BITS-1:0] stage7_sum;
  logic [G_BITS-1:0] stage7_gain;
  logic stage7_valid;
  logic stage7_wrap;
  logic stage7_sof;
  logic stage7_sol;

  logic signed [SCALED_BITS-1:0] scaled_low;
  logic signed [SCALED_BITS-1:0] scaled_high;
  logic signed [SCALED_BITS-GAIN_HALF-1:0] stage8_product_low;
  logic signed [SCALED_BITS-1:0] stage8_product_high;
  logic stage8_valid;
  logic stage8_wrap;
  logic stage8_sof;
  logic stage8_sol;

  logic signed [SCALED_BITS-1:0] scaled;
  logic signed [ROUNDED_BITS-1:0] stage9_product;
  logic stage9_valid;
  logic stage9_wrap;
  logic stage9_sof;
  logic stage9_sol;

  logic signed [ROUNDED_BITS-1:0] rounded;
  logic below_range;
  logic above_range;
  logic [ENERGY_BITS-1:0] stage10_energy;
  logic stage10_sat;
  logic stage10_valid;
  logic stage10_wrap;
  logic stage10_sof;
  logic stage10_sol;

  // count x Q in halves of Q, and 64 r - P
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_product_low <= '0;
      stage5_product_high <= '0;
      stage5_offset <= '0;
      stage5_gain <= '0;
      stage5_valid <= 1'b0;
      stage5_wrap <= 1'b0;
      stage5_sof <= 1'b0;
      stage5_sol <= 1'b0;
    end else begin
      stage5_product_low <= count * charge[CHARGE_HALF-1:0];
      stage5_product_high <= count * charge[Q_BITS-1:CHARGE_HALF];
      stage5_offset <= signed'({1'b0, residue, 6'b0}) - signed'({1'b0, pedestal});
      stage5_gain <= gain;
      stage5_valid <= valid;
      stage5_wrap <= wrap;
      stage5_sof <= sof;
      stage5_sol <= sol;
    end
  end

  // count x Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_product <= '0;
      stage6_offset <= '0;
      stage6_gain <= '0;
      stage6_valid <= 1'b0;
      stage6_wrap <= 1'b0;
      stage6_sof <= 1'b0;
      stage6_sol <= 1'b0;
    end else begin
      stage6_product <= stage5_product_low + (PRODUCT_BITS'(stage5_product_high) << CHARGE_HALF);
      stage6_offset <= stage5_offset;
      stage6_gain <= stage5_gain;
      stage6_valid <= stage5_valid;
      stage6_wrap <= stage5_wrap;
      stage6_sof <= stage5_sof;
      stage6_sol <= stage5_sol;
    end
  end

  // S = 16 c'Q + 64 r - P
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_sum <= '0;
      stage7_gain <= '0;
      stage7_valid <= 1'b0;
      stage7_wrap <= 1'b0;
      stage7_sof <= 1'b0;
      stage7_sol <= 1'b0;
    end else begin
      stage7_sum <= signed'({1'b0, stage6_product, 4'b0}) + stage6_offset;
      stage7_gain <= stage6_gain;
      stage7_valid <= stage6_valid;
      stage7_wrap <= stage6_wrap;
      stage7_sof <= stage6_sof;
      stage7_sol <= stage6_sol;
    end
  end

  // S x G in halves of G, the low half's five bits below the high half dropped by floor
  assign scaled_low = stage7_sum * signed'({1'b0, stage7_gain[GAIN_HALF-1:0]});
  assign scaled_high = stage7_sum * signed'({1'b0, stage7_gain[G_BITS-1:GAIN_HALF]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_product_low <= '0;
      stage8_product_high <= '0;
      stage8_valid <= 1'b0;
      stage8_wrap <= 1'b0;
      stage8_sof <= 1'b0;
      stage8_sol <= 1'b0;
    end else begin
      stage8_product_low <= scaled_low[SCALED_BITS-1:GAIN_HALF];
      stage8_product_high <= scaled_high;
      stage8_valid <= stage7_valid;
      stage8_wrap <= stage7_wrap;
      stage8_sof <= stage7_sof;
      stage8_sol <= stage7_sol;
    end
  end

  // S x G / 2^15, by floor
  assign scaled = stage8_product_low + stage8_product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_product <= '0;
      stage9_valid <= 1'b0;
      stage9_wrap <= 1'b0;
      stage9_sof <= 1'b0;
      stage9_sol <= 1'b0;
    end else begin
      stage9_product <= scaled[SCALED_BITS-1:ROUND_SHIFT-GAIN_HALF];
      stage9_valid <= stage8_valid;
      stage9_wrap <= stage8_wrap;
      stage9_sof <= stage8_sof;
      stage9_sol <= stage8_sol;
    end
  end

  // half-up rounding and clamp
  assign rounded = (stage9_product + 2'sd1) >>> 1;
  assign below_range = rounded < 0;
  assign above_range = rounded > ENERGY_MAX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_energy <= '0;
      stage10_sat <= 1'b0;
      stage10_valid <= 1'b0;
      stage10_wrap <= 1'b0;
      stage10_sof <= 1'b0;
      stage10_sol <= 1'b0;
    end else begin
      if (below_range) begin
        stage10_energy <= '0;
      end else if (above_range) begin
        stage10_energy <= ENERGY_BITS'(ENERGY_MAX);
      end else begin
        stage10_energy <= rounded[ENERGY_BITS-1:0];
      end
      stage10_sat <= below_range || above_range;
      stage10_valid <= stage9_valid;
      stage10_wrap <= stage9_wrap;
      stage10_sof <= stage9_sof;
      stage10_sol <= stage9_sol;
    end
  end

  assign result_valid = stage10_valid;
  assign result_energy = stage10_energy;
  assign result_sat = stage10_sat;
  assign result_wrap = stage10_wrap;
  assign result_sof = stage10_sof;
  assign result_sol = stage10_sol;

endmodule
