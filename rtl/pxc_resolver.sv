module pxc_resolver
  import pxc_pkg::*;
#(
  parameter bit LATE_RIGHT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [COUNT_BITS-1:0]   count,
  input  logic [RESIDUE_BITS-1:0] residue,
  input  logic [COUNT_BITS-1:0]   left,
  input  logic [COUNT_BITS-1:0]   right,
  input  logic [COUNT_BITS-1:0]   upper,
  input  logic                    first_row,
  input  logic [COUNT_BITS-1:0]   previous,
  input  logic                    previous_valid,
  input  logic [RESIDUE_BITS-1:0] thresh,
  input  logic [RESIDUE_BITS-1:0] guard,
  input  logic                    late_right_valid,
  input  logic [COUNT_BITS-1:0]   late_right_count,
  output logic [COUNT_BITS-1:0]   resolved_count,
  output logic                    wrap
);

  logic [RESIDUE_BITS-1:0] distance;
  logic in_band;
  logic left_above;
  logic left_below;
  logic upper_above;
  logic upper_below;
  logic previous_above;
  logic previous_below;
  logic two_above;
  logic two_below;
  logic three_above;
  logic three_below;
  logic [COUNT_BITS-1:0] stage3_count;
  logic increment;
  logic decrement;
  logic [COUNT_BITS-1:0] stage4_count;
  logic stage4_wrap;

  // guard band
  assign distance = residue >= thresh ? residue - thresh : thresh - residue;
  assign in_band = distance <= guard;

  // order of each reference against the count, a missing one equal to it
  assign left_above = left > count;
  assign left_below = left < count;
  assign upper_above = !first_row && upper > count;
  assign upper_below = !first_row && upper < count;
  assign previous_above = previous_valid && previous > count;
  assign previous_below = previous_valid && previous < count;

  // A reference above the count takes one from the score of count+1 and adds one to that of count-1,
  // one below it does the reverse, and one equal to it adds one to both. So count+1 scores lowest
  // exactly when three or four references lie above the count, count-1 when three or four lie below,
  // and every tie keeps the count. No reference lies outside 0 .. COUNT_MAX, so neither step leaves it.
  // The votes below leave out the right neighbor.
  assign two_above = (left_above && upper_above) || (left_above && previous_above) || (upper_above && previous_above);
  assign two_below = (left_below && upper_below) || (left_below && previous_below) || (upper_below && previous_below);
  assign three_above = left_above && upper_above && previous_above;
  assign three_below = left_below && upper_below && previous_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_count <= '0;
    end else begin
      stage3_count <= count;
    end
  end

  // right neighbor
  if (LATE_RIGHT) begin : g_late_right
    logic stage3_increment_if_above;
    logic stage3_increment_otherwise;
    logic stage3_decrement_if_below;
    logic stage3_decrement_otherwise;
    logic right_above;
    logic right_below;

    // votes for either order of the right neighbor, which arrives at edge 4
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_increment_if_above <= 1'b0;
        stage3_increment_otherwise <= 1'b0;
        stage3_decrement_if_below <= 1'b0;
        stage3_decrement_otherwise <= 1'b0;
      end else begin
        stage3_increment_if_above <= in_band && two_above;
        stage3_increment_otherwise <= in_band && three_above;
        stage3_decrement_if_below <= in_band && two_below;
        stage3_decrement_otherwise <= in_band && three_below;
      end
    end

    assign right_above = late_right_valid && late_right_count > stage3_count;
    assign right_below = late_right_valid && late_right_count < stage3_count;
    assign increment = right_above ? stage3_increment_if_above : stage3_increment_otherwise;
    assign decrement = right_below ? stage3_decrement_if_below : stage3_decrement_otherwise;
  end else begin : g_beat_right
    logic stage3_increment;
    logic stage3_decrement;
    logic right_above;
    logic right_below;

    assign right_above = right > count;
    assign right_below = right < count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_increment <= 1'b0;
        stage3_decrement <= 1'b0;
      end else begin
        stage3_increment <= in_band && (right_above ? two_above : three_above);
        stage3_decrement <= in_band && (right_below ? two_below : three_below);
      end
    end

    assign increment = stage3_increment;
    assign decrement = stage3_decrement;
  end

  // choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_count <= '0;
      stage4_wrap <= 1'b0;
    end else begin
      if (increment) begin
        stage4_count <= stage3_count + 1'b1;
      end else if (decrement) begin
        stage4_count <= stage3_count - 1'b1;
      end else begin
        stage4_count <= stage3_count;
      end
      stage4_wrap <= increment || decrement;
    end
  end

  assign resolved_count = stage4_count;
  assign wrap = stage4_wrap;

endmodule
