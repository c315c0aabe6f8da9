// Scan shift of the engine netlist through its four clk chains.
module scan_shift_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_stream #(
    .CHAINS (4),
    .BLOCK  ("zdec_engine")
  ) u_stream (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs stay low and the reset stays released during shift.
  zdec_engine dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .job_valid        (1'b0),
    .job_addr_lo      ('0),
    .job_length       ('0),
    .job_dict         ('0),
    .job_capacity     ('0),
    .job_content_size ('0),
    .job_rep1         ('0),
    .job_rep2         ('0),
    .job_rep3         ('0),
    .job_tables       ('0),
    .rec_req          (),
    .rec_valid        (1'b0),
    .rec_data         ('0),
    .rec_err          (1'b0),
    .rec_last         (1'b0),
    .fill_req         (),
    .fill_dict        (),
    .fill_valid       (1'b0),
    .fill_data        ('0),
    .mrd_req          (),
    .mrd_dict         (),
    .mrd_row          (),
    .mrd_valid        (1'b0),
    .mrd_data         ('0),
    .out_valid        (),
    .out_data         (),
    .out_count        (),
    .out_last         (),
    .out_credit       (1'b0),
    .done_valid       (),
    .done_status      (),
    .done_count       (),
    .done_mrd_max     (),
    .done_fill_max    (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
