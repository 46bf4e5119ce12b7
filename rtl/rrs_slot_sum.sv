// Multi-operand adder: a tree of 3:2 counters and one carry-propagate add.
module rrs_slot_sum #(
  parameter int WIDTH = 36,
  parameter int TERMS = 4
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            total       // sum of the terms modulo 2^WIDTH
);

  function automatic int rows_at(int level);
    int rows;
    rows = TERMS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = TERMS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] inputs [TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign inputs[t] = terms[t];
  end

  // 3:2 COUNTERS
  // Each level has arrays of its own, so that no array feeds itself and a
  // simulator can order the levels.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_at(l);
    localparam int G = N / 3;
    logic [WIDTH-1:0] level_in [TERMS];
    logic [WIDTH-1:0] level_out [TERMS];
    if (l == 0) begin : g_first
      assign level_in = inputs;
    end else begin : g_next
      assign level_in = g_level[l - 1].level_out;
    end
    for (genvar g = 0; g < G; g++) begin : g_counter
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = level_in[3 * g];
      assign y = level_in[3 * g + 1];
      assign z = level_in[3 * g + 2];
      assign level_out[2 * g] = x ^ y ^ z;
      assign level_out[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign level_out[r - G] = level_in[r];
    end
    for (genvar r = N - G; r < TERMS; r++) begin : g_unused
      assign level_out[r] = '0;
    end
  end

  // CARRY-PROPAGATE ADD
  if (LEVELS == 0) begin : g_direct
    assign total = inputs[0] + (TERMS > 1 ? inputs[TERMS - 1] : '0);
  end else begin : g_tree
    assign total = g_level[LEVELS - 1].level_out[0] + g_level[LEVELS - 1].level_out[1];
  end

endmodule
