// Signed multiplier that leaves its product in carry-save form.
module rrs_slot_multiplier #(
  parameter int A_W = 18,
  parameter int B_W = 16,                // one partial-product row per bit of b
  parameter int OUT_W = A_W + B_W        // sum + carry equals a * b modulo 2^OUT_W
) (
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic [OUT_W-1:0]      sum,
  output logic [OUT_W-1:0]      carry
);

  // Baugh-Wooley rows: the sign terms are inverted, and the constant row
  // 2^(A_W-1) + 2^(B_W-1) - 2^(A_W+B_W-1) corrects for it, so that no row
  // needs sign extension.
  localparam int ROWS = B_W + 1;
  localparam int WIDE = OUT_W + A_W + B_W;
  localparam logic [WIDE-1:0] CONSTANT = (WIDE'(1) << (A_W - 1)) + (WIDE'(1) << (B_W - 1)) - (WIDE'(1) << (A_W + B_W - 1));

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [OUT_W-1:0] products [ROWS];

  // PARTIAL PRODUCTS
  for (genvar j = 0; j < B_W; j++) begin : g_row
    logic [A_W-1:0] bits;
    always_comb begin
      for (int i = 0; i < A_W; i++) begin
        bits[i] = a[i] & b[j];
      end
      if (j == B_W - 1) begin
        bits = ~bits;
      end
      bits[A_W-1] = ~bits[A_W-1];
    end
    assign products[j] = OUT_W'(WIDE'(bits) << j);
  end
  assign products[B_W] = OUT_W'(CONSTANT);

  // WALLACE TREE OF 3:2 COUNTERS
  // Each level has arrays of its own, so that no array feeds itself and a
  // simulator can order the levels.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_at(l);
    localparam int G = N / 3;
    logic [OUT_W-1:0] level_in [ROWS];
    logic [OUT_W-1:0] level_out [ROWS];
    if (l == 0) begin : g_first
      assign level_in = products;
    end else begin : g_next
      assign level_in = g_level[l - 1].level_out;
    end
    for (genvar g = 0; g < G; g++) begin : g_counter
      logic [OUT_W-1:0] x;
      logic [OUT_W-1:0] y;
      logic [OUT_W-1:0] z;
      assign x = level_in[3 * g];
      assign y = level_in[3 * g + 1];
      assign z = level_in[3 * g + 2];
      assign level_out[2 * g] = x ^ y ^ z;
      assign level_out[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign level_out[r - G] = level_in[r];
    end
    for (genvar r = N - G; r < ROWS; r++) begin : g_unused
      assign level_out[r] = '0;
    end
  end

  assign sum = g_level[LEVELS - 1].level_out[0];
  assign carry = g_level[LEVELS - 1].level_out[1];

endmodule
