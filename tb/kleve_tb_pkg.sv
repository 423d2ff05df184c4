package kleve_tb_pkg;
  import kleve_model_pkg::*;

  // One receive event as the bench sent it, and what the output port owes for it
  class expected_event;
    int number;                      // H1
    int depth_count;                 // groups queued
    row_t rows[$];                   // rows of all queued groups
    int row_last_depth[$];
    int reject_depth;
    realtime group_edge[$];          // rising in_clk edge that starts each group
    realtime group_time[$];          // launch of each group's last word
    int exact_rows;                  // -1 while the end point is uncertain
    int rows_low;
    int rows_high;
    bit ended;
    bit aborted;
    int delivered;
    int bursts;
    bit done;

    function new(int number);
      this.number = number;
      depth_count = 0;
      reject_depth = -1;
      exact_rows = 0;
      rows_low = 0;
      rows_high = 0;
      ended = 0;
      aborted = 0;
      delivered = 0;
      bursts = 0;
      done = 0;
    endfunction

    // Rows whose last group was launched before the given time
    function int rows_sent_before(realtime limit);
      int count;
      count = 0;
      foreach (row_last_depth[k])
        if (row_last_depth[k] < group_time.size() && group_time[row_last_depth[k]] < limit)
          count = k + 1;
      return count;
    endfunction

    function int rows_within(int depth);
      int count;
      count = 0;
      foreach (row_last_depth[k])
        if (row_last_depth[k] < depth)
          count = k + 1;
      return count;
    endfunction
  endclass

endpackage
