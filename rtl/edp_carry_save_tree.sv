// Carry-save reduction of ROWS rows to OUT_ROWS rows. Each level takes the rows three at a time
// through carry-save adders and passes the one or two rows left over, so a level turns r rows into
// r - floor(r/3). Levels are added until at most OUT_ROWS rows remain; unused output rows are zero.
module edp_carry_save_tree #(
  parameter int WIDTH    = 19,
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(ROWS, OUT_ROWS);
  localparam int FINAL_ROWS = rows_after(ROWS, LEVELS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      edp_carry_save_adder #(
        .WIDTH (WIDTH)
      ) u_adder (
        .row_a (level_rows[level][3*group]),
        .row_b (level_rows[level][3*group+1]),
        .row_c (level_rows[level][3*group+2]),
        .sum   (level_rows[level+1][2*group]),
        .carry (level_rows[level+1][2*group+1])
      );
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < FINAL_ROWS) begin : g_row
      assign rows_out[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
