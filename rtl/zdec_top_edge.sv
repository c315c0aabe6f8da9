// Edge-register strip between the top and one engine partition.
module zdec_top_edge
  import zdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // TOP SIDE, TOWARD THE ENGINE
  input  logic                      job_valid,
  input  logic [4:0]                job_addr_lo,
  input  logic [13:0]               job_length,
  input  logic [2:0]                job_dict,
  input  logic [13:0]               job_capacity,
  input  logic [13:0]               job_content_size,
  input  logic [13:0]               job_rep1,
  input  logic [13:0]               job_rep2,
  input  logic [13:0]               job_rep3,
  input  logic [23:0]               job_tables,
  input  logic                      rec_valid,
  input  logic [255:0]              rec_data,
  input  logic                      rec_err,
  input  logic                      rec_last,
  input  logic                      fill_valid,
  input  logic [255:0]              fill_data,
  input  logic                      mrd_valid,
  input  logic [255:0]              mrd_data,
  input  logic                      out_credit,

  // TOP SIDE, FROM THE ENGINE
  output logic                      rec_req,
  output logic                      fill_req,
  output logic [2:0]                fill_dict,
  output logic                      mrd_req,
  output logic [2:0]                mrd_dict,
  output logic [7:0]                mrd_row,
  output logic                      out_valid,
  output logic [8*ENGINE_WIDTH-1:0] out_data,
  output logic [3:0]                out_count,
  output logic                      out_last,
  output logic                      done_valid,
  output logic [3:0]                done_status,
  output logic [13:0]               done_count,
  output logic [4:0]                done_mrd_max,
  output logic [9:0]                done_fill_max,

  // ENGINE PINS
  output logic                      eng_rst_n,
  output logic                      eng_job_valid,
  output logic [4:0]                eng_job_addr_lo,
  output logic [13:0]               eng_job_length,
  output logic [2:0]                eng_job_dict,
  output logic [13:0]               eng_job_capacity,
  output logic [13:0]               eng_job_content_size,
  output logic [13:0]               eng_job_rep1,
  output logic [13:0]               eng_job_rep2,
  output logic [13:0]               eng_job_rep3,
  output logic [23:0]               eng_job_tables,
  input  logic                      eng_rec_req,
  output logic                      eng_rec_valid,
  output logic [255:0]              eng_rec_data,
  output logic                      eng_rec_err,
  output logic                      eng_rec_last,
  input  logic                      eng_fill_req,
  input  logic [2:0]                eng_fill_dict,
  output logic                      eng_fill_valid,
  output logic [255:0]              eng_fill_data,
  input  logic                      eng_mrd_req,
  input  logic [2:0]                eng_mrd_dict,
  input  logic [7:0]                eng_mrd_row,
  output logic                      eng_mrd_valid,
  output logic [255:0]              eng_mrd_data,
  input  logic                      eng_out_valid,
  input  logic [8*ENGINE_WIDTH-1:0] eng_out_data,
  input  logic [3:0]                eng_out_count,
  input  logic                      eng_out_last,
  output logic                      eng_out_credit,
  input  logic                      eng_done_valid,
  input  logic [3:0]                eng_done_status,
  input  logic [13:0]               eng_done_count,
  input  logic [4:0]                eng_done_mrd_max,
  input  logic [9:0]                eng_done_fill_max
);

  // RESET COPY
  always_ff @(posedge clk) begin
    eng_rst_n <= rst_n;
  end

  // STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_job_valid  <= 1'b0;
      eng_rec_valid  <= 1'b0;
      eng_fill_valid <= 1'b0;
      eng_mrd_valid  <= 1'b0;
      eng_out_credit <= 1'b0;
      rec_req        <= 1'b0;
      fill_req       <= 1'b0;
      mrd_req        <= 1'b0;
      out_valid      <= 1'b0;
      done_valid     <= 1'b0;
    end else begin
      eng_job_valid  <= job_valid;
      eng_rec_valid  <= rec_valid;
      eng_fill_valid <= fill_valid;
      eng_mrd_valid  <= mrd_valid;
      eng_out_credit <= out_credit;
      rec_req        <= eng_rec_req;
      fill_req       <= eng_fill_req;
      mrd_req        <= eng_mrd_req;
      out_valid      <= eng_out_valid;
      done_valid     <= eng_done_valid;
    end
  end

  // JOB FIELDS
  always_ff @(posedge clk) begin
    if (job_valid) begin
      eng_job_addr_lo      <= job_addr_lo;
      eng_job_length       <= job_length;
      eng_job_dict         <= job_dict;
      eng_job_capacity     <= job_capacity;
      eng_job_content_size <= job_content_size;
      eng_job_rep1         <= job_rep1;
      eng_job_rep2         <= job_rep2;
      eng_job_rep3         <= job_rep3;
      eng_job_tables       <= job_tables;
    end
  end

  // DATA TOWARD THE ENGINE
  always_ff @(posedge clk) begin
    eng_rec_data  <= rec_data;
    eng_rec_err   <= rec_err;
    eng_rec_last  <= rec_last;
    eng_fill_data <= fill_data;
    eng_mrd_data  <= mrd_data;
  end

  // DATA FROM THE ENGINE
  always_ff @(posedge clk) begin
    fill_dict     <= eng_fill_dict;
    mrd_dict      <= eng_mrd_dict;
    mrd_row       <= eng_mrd_row;
    out_data      <= eng_out_data;
    out_count     <= eng_out_count;
    out_last      <= eng_out_last;
    done_status   <= eng_done_status;
    done_count    <= eng_done_count;
    done_mrd_max  <= eng_done_mrd_max;
    done_fill_max <= eng_done_fill_max;
  end

endmodule
