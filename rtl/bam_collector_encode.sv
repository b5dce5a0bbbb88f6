// Positions of the first set bits of a record map, for the short form
//
// The map is cut into sixteen groups of eight bits. Each group finds its own
// first set bits and counts them, a prefix over the groups gives the number of
// set bits ahead of each group, and position j comes from the group that holds
// the j-th set bit. Counts are thermometer codes that stop one above
// SHORT_POSITIONS, which is all that the choice of form needs.
module bam_collector_encode
  import bam_pkg::*;
(
  input  logic [WORD_BITS-1:0]            map,
  output logic                            fits,
  output logic [2:0]                      count,
  output logic [SHORT_POSITIONS-1:0][6:0] position
);

  localparam int LEVELS = SHORT_POSITIONS + 1;
  localparam int GROUPS = WORD_BITS / 8;

  // Bit t - 1 set: at least t set bits
  typedef logic [LEVELS-1:0] tally_t;

  function automatic tally_t add(tally_t a, tally_t b);
    tally_t sum;
    for (int t = 0; t < LEVELS; t++) begin
      sum[t] = a[t] | b[t];
      for (int i = 0; i < t; i++) begin
        sum[t] = sum[t] | (a[i] & b[t - 1 - i]);
      end
    end
    return sum;
  endfunction

  // Exactly n set bits
  function automatic logic exactly(tally_t tally, int n);
    if (n == 0) begin
      return !tally[0];
    end
    return tally[n - 1] && !tally[n];
  endfunction

  // Each group's own first set bits and its count
  tally_t group_tally [GROUPS];
  logic [2:0] group_position [GROUPS][SHORT_POSITIONS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      automatic tally_t below = '0;
      for (int m = 0; m < SHORT_POSITIONS; m++) begin
        group_position[g][m] = '0;
      end
      for (int b = 0; b < 8; b++) begin
        for (int m = 0; m < SHORT_POSITIONS; m++) begin
          if (map[8 * g + b] && exactly(below, m)) begin
            group_position[g][m] = group_position[g][m] | 3'(b);
          end
        end
        below = add(below, tally_t'(map[8 * g + b]));
      end
      group_tally[g] = below;
    end
  end

  // Set bits ahead of each group, with the whole map's count last
  tally_t ahead [GROUPS + 1];

  always_comb begin
    tally_t level [5][GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      level[0][g] = group_tally[g];
    end
    for (int l = 0; l < 4; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (((g >> l) & 1) == 1) begin
          level[l + 1][g] = add(level[l][g], level[l][((g >> l) << l) - 1]);
        end else begin
          level[l + 1][g] = level[l][g];
        end
      end
    end
    ahead[0] = '0;
    for (int g = 0; g < GROUPS; g++) begin
      ahead[g + 1] = level[4][g];
    end
  end

  // Position j is the m-th bit of the group with j - m bits ahead of it
  always_comb begin
    for (int j = 0; j < SHORT_POSITIONS; j++) begin
      position[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 0; m <= j; m++) begin
          if (exactly(ahead[g], j - m) && group_tally[g][m]) begin
            position[j] = position[j] | {4'(g), group_position[g][m]};
          end
        end
      end
    end
  end

  always_comb begin
    fits = !ahead[GROUPS][LEVELS - 1];
    count = '0;
    for (int t = 0; t < SHORT_POSITIONS; t++) begin
      count = count + 3'(ahead[GROUPS][t]);
    end
  end

endmodule
