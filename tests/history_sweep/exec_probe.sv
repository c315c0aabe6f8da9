// Observation of the executor's history path, bound into every zdec_exec_core; reads only.
module exec_probe (
  input logic        clk,
  input logic        start,
  input logic        finished,
  input logic        go,
  input logic        head_valid,
  input logic        planned_last,
  input logic        use_sram,
  input logic [13:0] head_dist,
  input logic [13:0] position,
  input logic [2:0]  write_level,
  input logic        write_valid,
  input logic        write_go,
  input logic [73:0] write_data,
  input logic [3:0]  write_bank_hit,
  input logic        first_valid,
  input logic        first_sram,
  input logic [10:0] first_beat,
  input logic [10:0] source_word,
  input logic        second_word,
  input logic [1:0]  read_bank0,
  input logic [1:0]  read_bank1
);

  int    cycles;
  int    go_cycles;
  int    sram_pieces;
  int    level_stalls;
  int    class_stalls;
  int    peak_level;
  int    blocked_writes;
  int    unwritten_reads;
  int    writes;
  int    distance;
  int    level_hist [8];
  int    trace_left;
  int    trace_distance = -1;
  int    lag;
  bit    active;
  realtime started;

  initial begin
    void'($value$plusargs("probe_trace=%d", trace_distance));
  end

  always @(posedge clk) begin
    if (start) begin
      cycles          = 0;
      go_cycles       = 0;
      sram_pieces     = 0;
      level_stalls    = 0;
      class_stalls    = 0;
      peak_level      = 0;
      blocked_writes  = 0;
      unwritten_reads = 0;
      writes          = 0;
      distance        = 0;
      trace_left      = 40;
      foreach (level_hist[i]) level_hist[i] = 0;
      active          = 1;
      started         = $realtime;
    end else if (active) begin
      cycles++;
      if (write_level > peak_level) peak_level = write_level;
      if (go) go_cycles++;
      if (go && use_sram) begin
        sram_pieces++;
        level_hist[write_level]++;
        distance = head_dist;
      end
      if (head_valid && !planned_last && use_sram && write_level >= 3) begin
        level_stalls++;
        if (head_dist >= 57 && head_dist[4:0] >= 25) class_stalls++;
      end
      if (write_valid && !write_go) blocked_writes++;

      // a read must find both source words already written
      if (first_valid && first_sram) begin
        if (int'(source_word) + (second_word ? 1 : 0) >= writes) unwritten_reads++;
      end

      if (trace_distance == int'(head_dist) && use_sram && head_valid && trace_left > 0) begin
        trace_left--;
        lag = first_valid ? int'(first_beat) - int'(write_data[73:64]) : -1;
        $display("TRACE %m plan_beat %0d go %0d level %0d | read beat %0d words %0d%s banks %0d%s | head beat %0d bank %0d lag %0d %s",
                 position[13:3], go, write_level, first_valid ? first_beat : 11'h7ff, source_word,
                 second_word ? "+1" : "", read_bank0, second_word ? $sformatf(",%0d", read_bank1) : "",
                 write_valid ? int'(write_data[73:64]) : -1, write_data[65:64], write_valid ? lag : -1,
                 !write_valid ? "idle" : write_go ? "write" : "BLOCKED");
      end
      if (write_go) writes++;

      if (finished) begin
        active = 0;
        $display("PROBE %m distance %0d exec_cycles %0d go %0d sram_pieces %0d level_stalls %0d class_stalls %0d blocked_writes %0d unwritten_reads %0d peak_level %0d level_at_sram_go %0d/%0d/%0d/%0d",
                 distance, cycles, go_cycles, sram_pieces, level_stalls, class_stalls, blocked_writes, unwritten_reads, peak_level,
                 level_hist[0], level_hist[1], level_hist[2], level_hist[3]);
      end
    end
  end

endmodule

bind zdec_exec_core exec_probe u_probe (
  .clk            (clk),
  .start          (start),
  .finished       (finished),
  .go             (go),
  .head_valid     (head_valid),
  .planned_last   (planned_last),
  .use_sram       (use_sram),
  .head_dist      (head_dist),
  .position       (position),
  .write_level    (write_level),
  .write_valid    (write_valid),
  .write_go       (write_go),
  .write_data     (write_data),
  .write_bank_hit (write_bank_hit),
  .first_valid    (first.valid),
  .first_sram     (first.sram),
  .first_beat     (first.beat),
  .source_word    (lanes.word),
  .second_word    (second_word),
  .read_bank0     (read_bank0),
  .read_bank1     (read_bank1)
);
