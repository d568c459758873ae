// Lane rotation pipe
module bev_lane_pipe (
  input  logic               gated_clk,
  input  logic [31:0]        position,
  input  logic [63:0]        features,
  input  logic signed [15:0] cos,
  input  logic signed [15:0] sin,
  input  logic signed [17:0] tx,
  input  logic signed [17:0] ty,
  output logic               keep,
  output logic [8:0]         target_cell,
  output logic [63:0]        target_features
);

  logic               pillar_valid;
  logic signed [13:0] x;
  logic signed [13:0] y;
  logic [63:0]        input_features;
  logic signed [6:0]  x_high;
  logic signed [7:0]  x_low;
  logic signed [6:0]  y_high;
  logic signed [7:0]  y_low;
  logic               partial_valid;
  logic signed [22:0] cos_x_high;
  logic signed [22:0] cos_x_low;
  logic signed [22:0] sin_y_high;
  logic signed [22:0] sin_y_low;
  logic signed [22:0] sin_x_high;
  logic signed [22:0] sin_x_low;
  logic signed [22:0] cos_y_high;
  logic signed [22:0] cos_y_low;
  logic [63:0]        partial_features;
  logic               rotated_valid;
  logic signed [30:0] u_rotated;
  logic signed [30:0] v_rotated;
  logic [63:0]        rotated_features;
  logic signed [33:0] u_full;
  logic signed [33:0] v_full;
  logic               sum_valid;
  logic signed [15:0] column;
  logic signed [15:0] row;
  logic [63:0]        sum_features;

  // Register the pillar
  always_ff @(posedge gated_clk) begin
    pillar_valid <= position[31];
    x <= position[13:0];
    y <= position[29:16];
    input_features <= features;
  end

  // Multiply by the halves of x and y
  assign x_high = x[13:7];
  assign x_low = {1'b0, x[6:0]};
  assign y_high = y[13:7];
  assign y_low = {1'b0, y[6:0]};

  always_ff @(posedge gated_clk) begin
    partial_valid <= pillar_valid;
    cos_x_high <= cos * x_high;
    cos_x_low <= cos * x_low;
    sin_y_high <= sin * y_high;
    sin_y_low <= sin * y_low;
    sin_x_high <= sin * x_high;
    sin_x_low <= sin * x_low;
    cos_y_high <= cos * y_high;
    cos_y_low <= cos * y_low;
    partial_features <= input_features;
  end

  // Add up the partial products
  always_ff @(posedge gated_clk) begin
    rotated_valid <= partial_valid;
    u_rotated <= (31'(cos_x_high) <<< 7) + 31'(cos_x_low) - (31'(sin_y_high) <<< 7) - 31'(sin_y_low);
    v_rotated <= (31'(sin_x_high) <<< 7) + 31'(sin_x_low) + (31'(cos_y_high) <<< 7) + 31'(cos_y_low);
    rotated_features <= partial_features;
  end

  // Translate and take the cell coordinates
  assign u_full = 34'(u_rotated) + (34'(tx) <<< 14);
  assign v_full = 34'(v_rotated) + (34'(ty) <<< 14);

  always_ff @(posedge gated_clk) begin
    sum_valid <= rotated_valid;
    column <= u_full[33:18];
    row <= v_full[33:18];
    sum_features <= rotated_features;
  end

  // Bound the cell to the tile
  always_ff @(posedge gated_clk) begin
    keep <= sum_valid & (column[15:5] == '0) & (row[15:4] == '0);
    target_cell <= {row[3:0], column[4:0]};
    target_features <= sum_features;
  end

endmodule
