// Realigns record beats so that each record's content starts on an input-ring row.
module zdec_ring_align (
  input  logic              clk,
  input  logic              rst_n,

  // RECORD BEATS
  input  logic              beat_valid,
  input  logic [255:0]      beat_data,
  input  logic              beat_last,
  input  logic              beat_err,

  // ARRIVING RECORD, AND THE ONE AFTER IT
  input  logic [4:0]        rec_addr_lo,
  input  logic [5:0]        rec_first_end,  // rec_addr_lo + 19
  input  logic [9:0]        rec_rows,
  input  logic [9:0]        rec_ring_row,
  input  logic [4:0]        next_addr_lo,
  input  logic [5:0]        next_first_end,
  input  logic [9:0]        next_rows,
  input  logic [9:0]        next_ring_row,

  // HEADER AND BEAT MARKS
  output logic              hdr_valid,
  output logic [23:0]       hdr_data,
  output logic              mark_valid,
  output logic              mark_last,
  output logic              mark_err,

  // RING WRITES
  output logic [1:0]        write_next,     // bank written in the next cycle
  output logic [1:0]        write_valid,
  output logic [1:0][7:0]   write_addr,
  output logic [1:0][127:0] write_data
);

  // RECORD STATE
  // The state always holds the values for the next beat. Between records it follows the arriving
  // record, and a record's last beat loads the record after it, so that the shift amount comes
  // straight from a register.
  logic         between;                    // no beat of the arriving record yet
  logic [5:0]   row_end;                    // end of the next row, in bytes from the beat's first byte
  logic [9:0]   rows_left;
  logic [9:0]   row_ptr;
  logic [4:0]   addr_lo;
  logic [1:0]   beat_index;
  logic [127:0] prev_high;

  logic [1:0]   ready_rows;
  logic [1:0]   take_rows;
  logic [511:0] window;
  logic [511:0] shifted;
  logic         hdr_here;
  logic [5:0]   hdr_offset;
  logic [511:0] hdr_shifted;

  // ROWS OF THIS BEAT
  // The window is the upper half of the previous beat, this beat and 16 bytes of padding, so the
  // first row not yet written starts at byte row_end of the window.
  always_comb begin
    if (row_end <= 6'd16) begin
      ready_rows = 2'd2;
    end else if (row_end <= 6'd32) begin
      ready_rows = 2'd1;
    end else begin
      ready_rows = 2'd0;
    end

    // The last beat also flushes the final partial row.
    if (beat_last) begin
      take_rows = (rows_left >= 10'd3) ? 2'd3 : rows_left[1:0];
    end else if ({8'd0, ready_rows} > rows_left) begin
      take_rows = rows_left[1:0];
    end else begin
      take_rows = ready_rows;
    end

    window  = {128'd0, beat_data, prev_high};
    shifted = window >> {row_end, 3'b000};

    hdr_here    = ((beat_index == 2'd0) && (addr_lo <= 5'd29)) ||
                  ((beat_index == 2'd1) && (addr_lo >= 5'd30));
    hdr_offset  = (beat_index == 2'd0) ? ({1'b0, addr_lo} + 6'd16) : ({1'b0, addr_lo} - 6'd16);
    hdr_shifted = window >> {hdr_offset, 3'b000};
  end

  // STAGE ONE
  logic [1:0]         rows_count;
  logic [2:0][127:0]  rows_data;
  logic [9:0]         rows_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between    <= 1'b1;
      row_end    <= '0;
      rows_left  <= '0;
      row_ptr    <= '0;
      addr_lo    <= '0;
      beat_index <= '0;
      rows_count <= '0;
      hdr_valid  <= 1'b0;
      mark_valid <= 1'b0;
      mark_last  <= 1'b0;
      mark_err   <= 1'b0;
    end else begin
      rows_count <= beat_valid ? take_rows : 2'd0;
      hdr_valid  <= beat_valid && hdr_here;
      mark_valid <= beat_valid;
      mark_last  <= beat_valid && beat_last;
      mark_err   <= beat_valid && beat_err;
      if (beat_valid && beat_last) begin
        between    <= 1'b1;
        row_end    <= next_first_end;
        rows_left  <= next_rows;
        row_ptr    <= next_ring_row;
        addr_lo    <= next_addr_lo;
        beat_index <= 2'd0;
      end else if (beat_valid) begin
        between    <= 1'b0;
        row_end    <= row_end + {take_rows, 4'd0} - 6'd32;
        rows_left  <= rows_left - {8'd0, take_rows};
        row_ptr    <= row_ptr + {8'd0, take_rows};
        beat_index <= (beat_index == 2'd2) ? 2'd2 : beat_index + 2'd1;
      end else if (between) begin
        row_end    <= rec_first_end;
        rows_left  <= rec_rows;
        row_ptr    <= rec_ring_row;
        addr_lo    <= rec_addr_lo;
        beat_index <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      prev_high <= beat_data[255:128];
      rows_data <= shifted[383:0];
      rows_addr <= row_ptr;
      hdr_data  <= hdr_shifted[23:0];
    end
  end

  // STAGE TWO: MERGE WITH THE CARRIED ROW
  // A record's last beat can complete three rows while two banks take two, so one row is carried
  // into the next cycle. A record's first beat completes at most one row, so the carry never grows.
  logic         carry_valid;
  logic [127:0] carry_data;
  logic [9:0]   carry_addr;

  logic [2:0]   avail;
  logic [9:0]   first_addr;
  logic [9:0]   second_addr;
  logic [127:0] list0;
  logic [127:0] list1;
  logic [127:0] list2;
  logic         emit0;
  logic         emit1;
  logic         keep;
  logic [1:0]   merge_banks;
  logic [2:0]   next_avail;
  logic         next_parity;
  logic [1:0]   next_banks;

  always_comb begin
    avail       = {2'd0, carry_valid} + {1'b0, rows_count};
    first_addr  = carry_valid ? carry_addr : rows_addr;
    second_addr = first_addr + 10'd1;
    list0       = carry_valid ? carry_data : rows_data[0];
    list1       = carry_valid ? rows_data[0] : rows_data[1];
    list2       = carry_valid ? rows_data[1] : rows_data[2];
    emit0       = (avail >= 3'd1);
    emit1       = (avail >= 3'd2);
    keep        = (avail >= 3'd3);

    merge_banks[0] = (emit0 && !first_addr[0]) || (emit1 && first_addr[0]);
    merge_banks[1] = (emit0 && first_addr[0]) || (emit1 && !first_addr[0]);

    // The banks of the next merge, worked out a cycle early so that the read arbiter sees a register.
    next_avail    = {2'd0, keep} + {1'b0, (beat_valid ? take_rows : 2'd0)};
    next_parity   = keep ? first_addr[0] : row_ptr[0];
    next_banks[0] = ((next_avail >= 3'd1) && !next_parity) || ((next_avail >= 3'd2) && next_parity);
    next_banks[1] = ((next_avail >= 3'd1) && next_parity) || ((next_avail >= 3'd2) && !next_parity);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      write_next  <= '0;
      write_valid <= '0;
    end else begin
      carry_valid <= keep;
      write_next  <= next_banks;
      write_valid <= merge_banks;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      carry_data <= list2;
      carry_addr <= first_addr + 10'd2;
    end
    if (merge_banks[0]) begin
      write_addr[0] <= first_addr[0] ? second_addr[8:1] : first_addr[8:1];
      write_data[0] <= first_addr[0] ? list1 : list0;
    end
    if (merge_banks[1]) begin
      write_addr[1] <= first_addr[0] ? first_addr[8:1] : second_addr[8:1];
      write_data[1] <= first_addr[0] ? list0 : list1;
    end
  end

endmodule
