// Carry-save reduction of equal-width rows to a sum row and a carry row
module mrc_csa_tree #(
  parameter int WIDTH = 27,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every level compresses the slots in groups of three into the front of the next
  // level, so the rows that can be nonzero stay packed at the front and the empty
  // slots are removed as constants.
  localparam int SLOTS  = 3 * ((ROWS + 2) / 3);
  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] level [LEVELS + 1][SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      level[0][s] = (s < ROWS) ? rows[s] : '0;
    end

    for (int l = 0; l < LEVELS; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        level[l + 1][s] = '0;
      end
      for (int g = 0; g < SLOTS / 3; g++) begin
        level[l + 1][2 * g]     = level[l][3 * g] ^ level[l][3 * g + 1] ^ level[l][3 * g + 2];
        level[l + 1][2 * g + 1] = ((level[l][3 * g] & level[l][3 * g + 1])
                                 | (level[l][3 * g] & level[l][3 * g + 2])
                                 | (level[l][3 * g + 1] & level[l][3 * g + 2])) << 1;
      end
    end
  end

  assign sum   = level[LEVELS][0];
  assign carry = level[LEVELS][1];

  function automatic int level_count(int count);
    level_count = 0;
    while (count > 2) begin
      count       = 2 * (count / 3) + count % 3;
      level_count = level_count + 1;
    end
  endfunction

endmodule
