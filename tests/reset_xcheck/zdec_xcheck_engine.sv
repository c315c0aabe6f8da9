// Four-state check that no control output of zdec_engine is unknown after reset.
module zdec_xcheck_engine;
  timeunit 1ns;
  timeprecision 1ps;
  import zdec_pkg::*;

  localparam realtime CLK_PERIOD       = 0.833ns;
  localparam int      RESET_CYCLES     = 16;   // rst_n minimum, clk cycles
  localparam int      CHECK_CYCLES     = 400;
  localparam int      LINES_PER_OUTPUT = 3;

  // CLOCK
  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // INPUTS
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic [4:0]   job_addr_lo = '0;
  logic [13:0]  job_length = '0;
  logic [2:0]   job_dict = '0;
  logic [13:0]  job_capacity = '0;
  logic [13:0]  job_content_size = '0;
  logic [13:0]  job_rep1 = '0;
  logic [13:0]  job_rep2 = '0;
  logic [13:0]  job_rep3 = '0;
  logic [23:0]  job_tables = '0;
  logic         rec_valid = 1'b0;
  logic [255:0] rec_data = '0;
  logic         rec_err = 1'b0;
  logic         rec_last = 1'b0;
  logic         fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic         mrd_valid = 1'b0;
  logic [255:0] mrd_data = '0;
  logic         out_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  // OUTPUTS
  logic                      rec_req;
  logic                      fill_req;
  logic [2:0]                fill_dict;
  logic                      mrd_req;
  logic [2:0]                mrd_dict;
  logic [7:0]                mrd_row;
  logic                      out_valid;
  logic [8*ENGINE_WIDTH-1:0] out_data;
  logic [3:0]                out_count;
  logic                      out_last;
  logic                      done_valid;
  logic [3:0]                done_status;
  logic [13:0]               done_count;
  logic [4:0]                done_mrd_max;
  logic [9:0]                done_fill_max;
  logic [3:0]                scan_out;

  zdec_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_addr_lo      (job_addr_lo),
    .job_length       (job_length),
    .job_dict         (job_dict),
    .job_capacity     (job_capacity),
    .job_content_size (job_content_size),
    .job_rep1         (job_rep1),
    .job_rep2         (job_rep2),
    .job_rep3         (job_rep3),
    .job_tables       (job_tables),
    .rec_req          (rec_req),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_err          (rec_err),
    .rec_last         (rec_last),
    .fill_req         (fill_req),
    .fill_dict        (fill_dict),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .mrd_req          (mrd_req),
    .mrd_dict         (mrd_dict),
    .mrd_row          (mrd_row),
    .mrd_valid        (mrd_valid),
    .mrd_data         (mrd_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_count        (out_count),
    .out_last         (out_last),
    .out_credit       (out_credit),
    .done_valid       (done_valid),
    .done_status      (done_status),
    .done_count       (done_count),
    .done_mrd_max     (done_mrd_max),
    .done_fill_max    (done_fill_max),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // UNKNOWN OUTPUT LOG
  int    unknown_cycles[string];
  int    checked_cycles = 0;
  bit    checking = 1'b0;

  function automatic void note(string name, bit unknown);
    if (!unknown) begin
      return;
    end
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
    end
    if (unknown_cycles[name] < LINES_PER_OUTPUT) begin
      $display("UNKNOWN %s at clk cycle %0d after reset (%0t)", name, checked_cycles, $realtime);
    end
    unknown_cycles[name]++;
  endfunction

  // CHECKS
  always @(negedge clk) begin
    if (checking) begin
      note("rec_req", $isunknown(rec_req));
      note("fill_req", $isunknown(fill_req));
      note("fill_dict", fill_req === 1'b1 && $isunknown(fill_dict));
      note("mrd_req", $isunknown(mrd_req));
      note("mrd_dict", mrd_req === 1'b1 && $isunknown(mrd_dict));
      note("mrd_row", mrd_req === 1'b1 && $isunknown(mrd_row));
      note("out_valid", $isunknown(out_valid));
      note("out_count", out_valid === 1'b1 && $isunknown(out_count));
      note("out_last", $isunknown(out_last));
      note("done_valid", $isunknown(done_valid));
      note("done_status", done_valid === 1'b1 && $isunknown(done_status));
      note("done_count", done_valid === 1'b1 && $isunknown(done_count));
      note("scan_out", $isunknown(scan_out));
      checked_cycles++;
    end
  end

  // SEQUENCE
  initial begin
    int failures;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    wait (checked_cycles >= CHECK_CYCLES);
    checking = 1'b0;

    failures = unknown_cycles.num();
    foreach (unknown_cycles[name]) begin
      $display("UNKNOWN %s in %0d of %0d cycles", name, unknown_cycles[name], checked_cycles);
    end
    if (failures == 0) begin
      $display("RESET XCHECK zdec_engine PASS (%0d clk cycles after reset, no unknown control output)", checked_cycles);
    end else begin
      $display("RESET XCHECK zdec_engine FAIL (%0d outputs unknown in %0d clk cycles after reset)", failures, checked_cycles);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
