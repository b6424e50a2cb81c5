// ============================================================================
// gcdec_output.sv : corrected codeword stream and correction records
// ============================================================================

module gcdec_output (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  output logic        clock_enable,

  // ---------------------------------------------------------------- output port
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_id,
  output logic [7:0]  out_status,
  output logic [63:0] out_data,

  // ---------------------------------------------------------------- outer control and ingest
  input  logic        output_start,
  input  logic        output_start_slot,
  input  logic [7:0]  output_start_id,
  input  logic [7:0]  output_start_status,
  input  logic [9:0]  output_start_beats,
  output logic        output_done,
  output logic        output_active,
  output logic        output_slot,
  output logic [6:0]  output_rows_done,

  // ---------------------------------------------------------------- codeword buffer
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] read_hard,
  input  logic [63:0] read_rel,

  // ---------------------------------------------------------------- record writers
  input  logic        row_record_request,
  input  logic        row_record_slot,
  input  logic [5:0]  row_record_row,
  input  logic [45:0] row_record_data,
  output logic        row_record_grant,
  input  logic        redecode_record_request,
  input  logic        redecode_record_slot,
  input  logic [5:0]  redecode_record_row,
  input  logic [45:0] redecode_record_data,
  output logic        redecode_record_grant,

  // ---------------------------------------------------------------- registers
  output logic        event_valid,
  output logic [7:0]  event_id,
  output logic [7:0]  event_status,
  output logic [15:0] event_weak_flips,
  output logic [15:0] event_strong_flips
);

  // Five words cover the loop from a pop back to its word reaching the
  // buffer, and the sixth is the margin that a refused read uses up.
  localparam int BUFFER_WORDS = 6;
  localparam int START_WORDS  = 2;

  localparam logic [10:0] SLOT_WORDS     = 11'd576;
  localparam int          STATUS_FRAMING = 1;

  function automatic logic [2:0] next_word(input logic [2:0] index);
    return (index == 3'(BUFFER_WORDS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic        pop;
  logic        codeword_popped;
  logic [63:0] pop_data;
  logic        pop_first;
  logic        pop_last_word;
  logic        skid_valid_q;

  // ================================================================ codeword queue
  // An entry is held from output_start until the codeword's last word leaves
  // the word buffer. The outer control has at most two codewords started and
  // not done, so two entries suffice: one at the port and one read ahead.
  logic       descriptor_slot   [2];
  logic [9:0] descriptor_beats  [2];
  logic [7:0] descriptor_id     [2];
  logic [7:0] descriptor_status [2];

  logic       push_index_q;
  logic       start_index_q;
  logic       head_index_q;
  logic [1:0] queued_q;
  logic [1:0] held_q;

  logic       start;
  logic       start_slot;
  logic [9:0] start_beats;
  logic       start_raw;

  // ================================================================ read side
  logic        read_active_q;
  logic        read_slot_q;
  logic        read_raw_q;
  logic [5:0]  read_row_q;
  logic [3:0]  read_beat_q;
  logic [10:0] read_address_q;
  logic [9:0]  read_received_q;
  logic        record_sent_q;
  logic [6:0]  rows_done_q;
  logic [2:0]  reserved_q;
  logic        last_grant;
  logic        record_read;
  logic [1:0]  record_index;

  assign last_grant  = read_grant && read_row_q == 6'd63 && read_beat_q == 4'd8;
  assign start       = (!read_active_q || last_grant) && (queued_q != 2'd0 || output_start);
  assign start_slot  = (queued_q != 2'd0) ? descriptor_slot[start_index_q] : output_start_slot;
  assign start_beats = (queued_q != 2'd0) ? descriptor_beats[start_index_q] : output_start_beats;
  assign start_raw   = (queued_q != 2'd0) ? descriptor_status[start_index_q][STATUS_FRAMING]
                                          : output_start_status[STATUS_FRAMING];

  // A granted word holds a place in the word buffer until it is popped.
  assign read_request = read_active_q && (reserved_q < 3'(BUFFER_WORDS) || pop);
  assign read_address = read_address_q;
  assign record_read  = read_active_q && !read_raw_q && read_beat_q == 4'd0 && !record_sent_q;
  assign record_index = {read_slot_q, read_row_q[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_row_q    <= '0;
      read_beat_q   <= '0;
      record_sent_q <= 1'b0;
      rows_done_q   <= '0;
    end else if (start) begin
      read_active_q <= 1'b1;
      read_row_q    <= '0;
      read_beat_q   <= '0;
      record_sent_q <= 1'b0;
      rows_done_q   <= '0;
    end else begin
      if (last_grant)  read_active_q <= 1'b0;
      if (record_read) record_sent_q <= 1'b1;
      if (read_grant) begin
        if (read_beat_q == 4'd8) begin
          read_beat_q   <= '0;
          read_row_q    <= read_row_q + 6'd1;
          rows_done_q   <= rows_done_q + 7'd1;
          record_sent_q <= 1'b0;
        end else begin
          read_beat_q <= read_beat_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot_q     <= start_slot;
      read_raw_q      <= start_raw;
      read_address_q  <= start_slot ? SLOT_WORDS : 11'd0;
      read_received_q <= start_beats;
    end else if (read_grant) begin
      read_address_q <= read_address_q + 11'd1;
      if (read_received_q != 10'd0) read_received_q <= read_received_q - 10'd1;
    end
  end

  // A codeword that arrives while the read side is idle holds its slot from
  // the cycle of output_start on, a cycle before its reading starts.
  assign output_active    = read_active_q || output_start;
  assign output_slot      = read_active_q ? read_slot_q : output_start_slot;
  assign output_rows_done = read_active_q ? rows_done_q : 7'd0;

  // ---------------------------------------------------------------- queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      push_index_q  <= '0;
      start_index_q <= '0;
      head_index_q  <= '0;
      queued_q      <= '0;
      held_q        <= '0;
    end else begin
      if (output_start)    push_index_q  <= !push_index_q;
      if (start)           start_index_q <= !start_index_q;
      if (codeword_popped) head_index_q  <= !head_index_q;
      queued_q <= queued_q + 2'(output_start) - 2'(start);
      held_q   <= held_q + 2'(output_start) - 2'(codeword_popped);
    end
  end

  // ---------------------------------------------------------------- descriptor clock gates
  // output_start is a term of clock_enable.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_descriptor
    logic       descriptor_load;
    logic       descriptor_clk;
    logic       entry_slot;
    logic [9:0] entry_beats;
    logic [7:0] entry_id;
    logic [7:0] entry_status;

    assign descriptor_load = output_start & (push_index_q == 1'(entry));

    gcdec_clock_gate u_gate_descriptor (
      .clk         (clk),
      .enable      (descriptor_load),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      entry_slot   <= output_start_slot;
      entry_beats  <= output_start_beats;
      entry_id     <= output_start_id;
      entry_status <= output_start_status;
    end

    assign descriptor_slot[entry]   = entry_slot;
    assign descriptor_beats[entry]  = entry_beats;
    assign descriptor_id[entry]     = entry_id;
    assign descriptor_status[entry] = entry_status;
  end

  // ================================================================ record SRAMs
  // SRAM 2 s + (r mod 2) holds row r of slot s at address r div 2. The
  // output's reads win, then the row decoder, then the re-decode.
  logic [3:0]  row_record_grant_ram;
  logic [3:0]  redecode_record_grant_ram;
  logic [3:0]  record_busy;
  logic [32:0] record_captured [4];

  for (genvar index = 0; index < 4; index++) begin : gen_record
    logic        output_hit;
    logic        row_hit;
    logic        redecode_hit;
    logic        enable_q;
    logic        write_q;
    logic [4:0]  address_q;
    logic [45:0] write_data_q;
    logic        pending_q;
    logic [45:0] read_data;
    logic [32:0] captured_q;

    assign output_hit   = record_read && record_index == 2'(index);
    assign row_hit      = row_record_request && {row_record_slot, row_record_row[0]} == 2'(index);
    assign redecode_hit = redecode_record_request
                          && {redecode_record_slot, redecode_record_row[0]} == 2'(index);

    assign row_record_grant_ram[index]      = row_hit && !output_hit;
    assign redecode_record_grant_ram[index] = redecode_hit && !output_hit && !row_hit;

    // SRAM input registers
    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q  <= 1'b0;
        pending_q <= 1'b0;
      end else begin
        enable_q  <= output_hit || row_hit || redecode_hit;
        pending_q <= enable_q && !write_q;
      end
    end

    always_ff @(posedge clk) begin
      write_q <= !output_hit;
      if (output_hit) begin
        address_q <= read_row_q[5:1];
      end else if (row_hit) begin
        address_q <= row_record_row[5:1];
      end else if (redecode_hit) begin
        address_q <= redecode_record_row[5:1];
      end
    end

    // write data clock gate
    logic write_data_load;
    logic write_data_clk;

    assign write_data_load = clock_enable & !output_hit & (row_hit | redecode_hit);

    gcdec_clock_gate u_gate_write_data (
      .clk         (clk),
      .enable      (write_data_load),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      write_data_q <= row_hit ? row_record_data : redecode_record_data;
    end

    gcdec_sram_32x46 u_record_ram (
      .clk          (clk),
      .chip_enable  (enable_q),
      .write_enable (write_q),
      .address      (address_q),
      .write_data   (write_data_q),
      .read_data    (read_data)
    );

    // captured record clock gate
    logic captured_load;
    logic captured_clk;

    assign captured_load = clock_enable & pending_q;

    gcdec_clock_gate u_gate_captured (
      .clk         (clk),
      .enable      (captured_load),
      .test_enable (scan_en),
      .gated_clk   (captured_clk)
    );

    always_ff @(posedge captured_clk) begin
      captured_q <= read_data[32:0];
    end

    assign record_captured[index] = captured_q;
    assign record_busy[index]     = enable_q || pending_q;
  end

  assign row_record_grant      = |row_record_grant_ram;
  assign redecode_record_grant = |redecode_record_grant_ram;

  // ================================================================ read data pipeline
  logic       tag_valid_q  [1:3];
  logic [1:0] tag_record_q [1:3];
  logic [3:0] tag_beat_q   [1:3];
  logic       tag_raw_q    [1:3];
  logic       tag_zero_q   [1:3];
  logic       tag_first_q  [1:3];
  logic       tag_last_q   [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 3; stage++) tag_valid_q[stage] <= 1'b0;
    end else begin
      tag_valid_q[1] <= read_grant;
      tag_valid_q[2] <= tag_valid_q[1];
      tag_valid_q[3] <= tag_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_record_q[1] <= record_index;
    tag_beat_q[1]   <= read_beat_q;
    tag_raw_q[1]    <= read_raw_q;
    tag_zero_q[1]   <= read_received_q == 10'd0;
    tag_first_q[1]  <= read_row_q == 6'd0 && read_beat_q == 4'd0;
    tag_last_q[1]   <= last_grant;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_record_q[stage] <= tag_record_q[stage - 1];
      tag_beat_q[stage]   <= tag_beat_q[stage - 1];
      tag_raw_q[stage]    <= tag_raw_q[stage - 1];
      tag_zero_q[stage]   <= tag_zero_q[stage - 1];
      tag_first_q[stage]  <= tag_first_q[stage - 1];
      tag_last_q[stage]   <= tag_last_q[stage - 1];
    end
  end

  // ---------------------------------------------------------------- read data register
  logic        word_valid_q;
  logic [63:0] word_hard_q;
  logic [63:0] word_rel_q;
  logic [1:0]  word_record_q;
  logic [3:0]  word_beat_q;
  logic        word_raw_q;
  logic        word_zero_q;
  logic        word_first_q;
  logic        word_last_q;

  always_ff @(posedge clk) begin
    if (reset) word_valid_q <= 1'b0;
    else       word_valid_q <= tag_valid_q[3];
  end

  // tag_valid_q[3] is a term of clock_enable.
  logic word_load;
  logic word_clk;

  assign word_load = tag_valid_q[3];

  gcdec_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_hard_q   <= read_hard;
    word_rel_q    <= read_rel;
    word_record_q <= tag_record_q[3];
    word_beat_q   <= tag_beat_q[3];
    word_raw_q    <= tag_raw_q[3];
    word_zero_q   <= tag_zero_q[3];
    word_first_q  <= tag_first_q[3];
    word_last_q   <= tag_last_q[3];
  end

  // ---------------------------------------------------------------- corrections
  logic [2:0]  weak_before_q;
  logic [63:0] corrected_data;
  logic [2:0]  weak_after;
  logic [2:0]  weak_flips;
  logic [1:0]  strong_flips;

  gcdec_output_correct u_correct (
    .hard         (word_hard_q),
    .rel          (word_rel_q),
    .beat         (word_beat_q),
    .weak_before  (weak_before_q),
    .apply        (!word_raw_q),
    .zero         (word_zero_q),
    .record       (record_captured[word_record_q]),
    .data         (corrected_data),
    .weak_after   (weak_after),
    .weak_flips   (weak_flips),
    .strong_flips (strong_flips)
  );

  // ---------------------------------------------------------------- increment clock gate
  // word_valid_q is a term of clock_enable.
  logic increment_load;
  logic increment_clk;

  assign increment_load = word_valid_q;

  gcdec_clock_gate u_gate_increment (
    .clk         (clk),
    .enable      (increment_load),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    weak_before_q <= weak_after;
  end

  // ---------------------------------------------------------------- flip counts
  logic        flips_valid_q;
  logic        flips_first_q;
  logic        flips_last_q;
  logic [2:0]  weak_increment_q;
  logic [1:0]  strong_increment_q;
  logic [15:0] weak_total_q;
  logic [15:0] strong_total_q;
  logic [15:0] weak_sum;
  logic [15:0] strong_sum;

  always_ff @(posedge clk) begin
    if (reset) flips_valid_q <= 1'b0;
    else       flips_valid_q <= word_valid_q;
  end

  always_ff @(posedge increment_clk) begin
    flips_first_q      <= word_first_q;
    flips_last_q       <= word_last_q;
    weak_increment_q   <= weak_flips;
    strong_increment_q <= strong_flips;
  end

  assign weak_sum   = (flips_first_q ? 16'd0 : weak_total_q) + 16'(weak_increment_q);
  assign strong_sum = (flips_first_q ? 16'd0 : strong_total_q) + 16'(strong_increment_q);

  // ---------------------------------------------------------------- flip total clock gates
  // flips_valid_q is a term of clock_enable.
  logic flip_total_load;
  logic flip_total_clk;
  logic flip_event_load;
  logic flip_event_clk;

  assign flip_total_load = flips_valid_q;
  assign flip_event_load = flips_valid_q & flips_last_q;

  gcdec_clock_gate u_gate_flip_total (
    .clk         (clk),
    .enable      (flip_total_load),
    .test_enable (scan_en),
    .gated_clk   (flip_total_clk)
  );

  gcdec_clock_gate u_gate_flip_event (
    .clk         (clk),
    .enable      (flip_event_load),
    .test_enable (scan_en),
    .gated_clk   (flip_event_clk)
  );

  always_ff @(posedge flip_total_clk) begin
    weak_total_q   <= weak_sum;
    strong_total_q <= strong_sum;
  end

  always_ff @(posedge flip_event_clk) begin
    event_weak_flips   <= weak_sum;
    event_strong_flips <= strong_sum;
  end

  // ================================================================ word buffer
  logic [63:0] buffer_data  [BUFFER_WORDS];
  logic        buffer_first [BUFFER_WORDS];
  logic        buffer_last  [BUFFER_WORDS];
  logic [2:0]  buffer_write_q;
  logic [2:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;

  // ---------------------------------------------------------------- buffer entry clock gates
  // word_valid_q is a term of clock_enable.
  for (genvar entry = 0; entry < BUFFER_WORDS; entry++) begin : gen_buffer
    logic        buffer_load;
    logic        buffer_clk;
    logic [63:0] entry_data;
    logic        entry_first;
    logic        entry_last;

    assign buffer_load = word_valid_q & (buffer_write_q == 3'(entry));

    gcdec_clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry_data  <= corrected_data;
      entry_first <= word_first_q;
      entry_last  <= word_last_q;
    end

    assign buffer_data[entry]  = entry_data;
    assign buffer_first[entry] = entry_first;
    assign buffer_last[entry]  = entry_last;
  end

  // A codeword's first word waits for a second one. The margin then stays in
  // the buffer for the whole codeword, and a refused read does not open a gap
  // at the port.
  always_comb begin
    pop_data      = '0;
    pop_first     = 1'b0;
    pop_last_word = 1'b0;
    for (int entry = 0; entry < BUFFER_WORDS; entry++) begin
      logic here;
      here          = buffer_read_q == 3'(entry);
      pop_data      = pop_data | (buffer_data[entry] & {64{here}});
      pop_first     = pop_first | (buffer_first[entry] & here);
      pop_last_word = pop_last_word | (buffer_last[entry] & here);
    end
  end

  assign pop = buffer_count_q != 3'd0 && !skid_valid_q
               && (!pop_first || buffer_count_q >= 3'(START_WORDS));
  assign codeword_popped = pop && pop_last_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      buffer_count_q <= '0;
      reserved_q     <= '0;
    end else begin
      if (word_valid_q) buffer_write_q <= next_word(buffer_write_q);
      if (pop)          buffer_read_q  <= next_word(buffer_read_q);
      buffer_count_q <= buffer_count_q + 3'(word_valid_q) - 3'(pop);
      reserved_q     <= reserved_q + 3'(read_grant) - 3'(pop);
    end
  end

  // ================================================================ port registers
  // out_ready reaches only this stage. The skid register takes a word popped
  // while the port register is held, and popping stops while it is full.
  logic        out_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_first_q;
  logic        skid_last_q;
  logic [7:0]  skid_id_q;
  logic [7:0]  skid_status_q;
  logic        port_free;
  logic        take;

  assign out_valid = out_valid_q && !reset;
  assign take      = out_valid && out_ready;
  assign port_free = !out_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
    end else if (port_free) begin
      out_valid_q  <= skid_valid_q || pop;
      skid_valid_q <= 1'b0;
      if (skid_valid_q) begin
        out_first <= skid_first_q;
        out_last  <= skid_last_q;
      end else if (pop) begin
        out_first <= pop_first;
        out_last  <= pop_last_word;
      end
    end else if (pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- port and skid clock gates
  // out_ready is a late input and enters both enables in their last terms.
  // The skid enable contains out_valid_q, a term of clock_enable.
  logic port_load;
  logic port_clk;
  logic skid_load;
  logic skid_clk;

  assign port_load = clock_enable & port_free & (skid_valid_q | pop);
  assign skid_load = out_valid_q & !out_ready & pop;

  gcdec_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  gcdec_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    if (skid_valid_q) begin
      out_data   <= skid_data_q;
      out_id     <= skid_id_q;
      out_status <= skid_status_q;
    end else begin
      out_data   <= pop_data;
      out_id     <= descriptor_id[head_index_q];
      out_status <= descriptor_status[head_index_q];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q   <= pop_data;
    skid_first_q  <= pop_first;
    skid_last_q   <= pop_last_word;
    skid_id_q     <= descriptor_id[head_index_q];
    skid_status_q <= descriptor_status[head_index_q];
  end

  // ---------------------------------------------------------------- codeword done
  logic taken_last_q;

  always_ff @(posedge clk) begin
    if (reset) taken_last_q <= 1'b0;
    else       taken_last_q <= take && out_last;
  end

  assign output_done = taken_last_q;
  assign event_valid = taken_last_q;

  // out_valid_q is a term of clock_enable.
  logic event_load;
  logic event_clk;

  assign event_load = out_valid_q & !reset & out_ready & out_last;

  gcdec_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_id     <= out_id;
    event_status <= out_status;
  end

  // ================================================================ clock request
  assign clock_enable = reset || output_start || row_record_request || redecode_record_request
                        || read_active_q || held_q != 2'd0 || tag_valid_q[1] || tag_valid_q[2]
                        || tag_valid_q[3] || word_valid_q || flips_valid_q || out_valid_q
                        || taken_last_q || (|record_busy);

  // ================================================================ checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(output_start && held_q == 2'd2 && !codeword_popped));
      assert (!(word_valid_q && buffer_count_q == 3'(BUFFER_WORDS) && !pop));
      assert (!(read_grant && !read_request));
    end
  end

endmodule
