// ============================================================================
// gcdec_csr.sv : AXI4-Lite register block, counters and status
// ============================================================================

module gcdec_csr
  import gcdec_pkg::*;
(
  input  logic        clk_axi,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  output logic        clock_enable,

  // ---------------------------------------------------------------- AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // ---------------------------------------------------------------- core
  output logic [31:0] ctrl_value,
  input  logic        event_valid,
  input  logic [7:0]  event_id,
  input  logic [7:0]  event_status,
  input  logic [15:0] event_weak_flips,
  input  logic [15:0] event_strong_flips,
  input  logic        core_busy
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CTRL          = 10'd1;
  localparam logic [9:0] WORD_STATUS        = 10'd2;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'd3;
  localparam logic [9:0] WORD_CW_COUNT      = 10'd4;
  localparam logic [9:0] WORD_UNCORR_COUNT  = 10'd5;
  localparam logic [9:0] WORD_FRAME_COUNT   = 10'd6;
  localparam logic [9:0] WORD_OUTER_COUNT   = 10'd7;
  localparam logic [9:0] WORD_ITER_COUNT    = 10'd8;
  localparam logic [9:0] WORD_WEAK_FLIPS    = 10'd9;
  localparam logic [9:0] WORD_STRONG_FLIPS  = 10'd10;
  localparam logic [9:0] WORD_LAST_STATUS   = 10'd11;

  localparam logic [31:0] ID_VALUE  = 32'h4743_0001;
  localparam int          CTRL_BITS = 18;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int STATUS_UNCORRECTABLE = 0;
  localparam int STATUS_FRAMING       = 1;
  localparam int STATUS_OUTER         = 2;

  // ================================================================ AXI domain
  logic                 awready_q;
  logic                 wready_q;
  logic                 bvalid_q;
  logic                 arready_q;
  logic                 rvalid_q;
  logic                 address_held_q;
  logic                 data_held_q;
  logic [9:0]           write_word_q;
  logic [31:0]          write_data_q;
  logic [3:0]           write_strobe_q;
  logic [CTRL_BITS-1:0] ctrl_q;
  logic                 counter_clear_request_q;
  logic                 framing_clear_request_q;

  logic address_accept;
  logic data_accept;
  logic read_accept;
  logic write_now;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic write_mapped;
  logic clear_bit_written;

  assign s_axi_awready = awready_q && !axi_reset;
  assign s_axi_wready  = wready_q && !axi_reset;
  assign s_axi_bvalid  = bvalid_q && !axi_reset;
  assign s_axi_arready = arready_q && !axi_reset;
  assign s_axi_rvalid  = rvalid_q && !axi_reset;

  assign address_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept    = s_axi_wvalid && s_axi_wready;
  assign read_accept    = s_axi_arvalid && s_axi_arready;

  // The write takes effect at the end of the first cycle in which both halves
  // are held, and a read accepted at that edge still samples the old value.
  assign write_now = address_held_q && data_held_q;

  assign address_held_next = address_accept || (address_held_q && !write_now);
  assign data_held_next    = data_accept || (data_held_q && !write_now);
  assign bvalid_next       = write_now || (bvalid_q && !s_axi_bready);
  assign rvalid_next       = read_accept || (rvalid_q && !s_axi_rready);

  assign write_mapped      = write_word_q <= WORD_LAST_STATUS;
  assign clear_bit_written = write_strobe_q[0] && write_data_q[0];

  // ---------------------------------------------------------------- handshakes
  // The ready flops are set during the reset and gated off at the port, so a
  // transfer offered in the first cycle after the reset is taken at once.
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      awready_q      <= 1'b1;
      wready_q       <= 1'b1;
      bvalid_q       <= 1'b0;
      arready_q      <= 1'b1;
      rvalid_q       <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
      bvalid_q       <= bvalid_next;
      rvalid_q       <= rvalid_next;
      awready_q      <= !address_held_next && !bvalid_next;
      wready_q       <= !data_held_next && !bvalid_next;
      arready_q      <= !rvalid_next;
    end
  end

  // ---------------------------------------------------------------- write address clock gate
  logic write_address_clk;

  gcdec_clock_gate u_gate_write_address (
    .clk         (clk_axi),
    .enable      (address_accept),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_word_q <= s_axi_awaddr[11:2];
  end

  // ---------------------------------------------------------------- write data clock gate
  logic write_data_clk;

  gcdec_clock_gate u_gate_write_data (
    .clk         (clk_axi),
    .enable      (data_accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q   <= s_axi_wdata;
    write_strobe_q <= s_axi_wstrb;
  end

  always_ff @(posedge clk_axi) begin
    if (write_now) s_axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  // ---------------------------------------------------------------- core requests
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      counter_clear_request_q <= 1'b0;
      framing_clear_request_q <= 1'b0;
    end else begin
      counter_clear_request_q <= write_now && write_word_q == WORD_COUNTER_CLEAR && clear_bit_written;
      framing_clear_request_q <= write_now && write_word_q == WORD_STATUS && clear_bit_written;
    end
  end

  // ---------------------------------------------------------------- CTRL clock gate
  // One gate serves every byte lane of CTRL, including byte 3 that has no
  // flops yet, and the strobes still select the bytes inside.
  logic ctrl_write;
  logic ctrl_load;
  logic ctrl_clk;

  assign ctrl_write = write_now && write_word_q == WORD_CTRL;
  assign ctrl_load  = axi_reset | (ctrl_write & (|write_strobe_q));

  gcdec_clock_gate u_gate_ctrl (
    .clk         (clk_axi),
    .enable      (ctrl_load),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (axi_reset) begin
      ctrl_q <= CTRL_RESET[CTRL_BITS-1:0];
    end else begin
      for (int byte_index = 0; byte_index < 3; byte_index++) begin
        for (int bit_index = 8 * byte_index; bit_index < 8 * byte_index + 8; bit_index++) begin
          if (bit_index < CTRL_BITS && write_strobe_q[byte_index]) begin
            ctrl_q[bit_index] <= write_data_q[bit_index];
          end
        end
      end
    end
  end

  assign ctrl_value = 32'(ctrl_q);

  // ================================================================ core domain
  // A request from the AXI side stays high for one clk_axi cycle, which spans
  // two clk cycles. It acts once, at the first clk edge after it rises, half a
  // clk_axi cycle after the write.
  logic        counter_clear_seen_q;
  logic        framing_clear_seen_q;
  logic        counter_clear;
  logic        framing_clear;

  logic        event_valid_q;
  logic [7:0]  event_id_q;
  logic [7:0]  event_status_q;
  logic [15:0] event_weak_flips_q;
  logic [15:0] event_strong_flips_q;

  logic        framing_error_q;
  logic [15:0] last_status_q;
  logic [31:0] cw_count_q;
  logic [31:0] uncorr_count_q;
  logic [31:0] frame_count_q;
  logic [31:0] outer_count_q;
  logic [31:0] iter_count_q;
  logic [31:0] weak_flips_q;
  logic [31:0] strong_flips_q;

  assign counter_clear = counter_clear_request_q && !counter_clear_seen_q;
  assign framing_clear = framing_clear_request_q && !framing_clear_seen_q;

  always_ff @(posedge clk) begin
    counter_clear_seen_q <= counter_clear_request_q;
    framing_clear_seen_q <= framing_clear_request_q;
  end

  // ---------------------------------------------------------------- codeword events
  always_ff @(posedge clk) begin
    if (core_reset) event_valid_q <= 1'b0;
    else            event_valid_q <= event_valid;
  end

  // ---------------------------------------------------------------- event clock gate
  // event_valid raises clock_enable by itself, so the gate needs no AND.
  logic event_clk;

  gcdec_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_id_q           <= event_id;
    event_status_q       <= event_status;
    event_weak_flips_q   <= event_weak_flips;
    event_strong_flips_q <= event_strong_flips;
  end

  // ---------------------------------------------------------------- counter clock gate
  logic counters_load;
  logic counters_clk;

  assign counters_load = clock_enable & (core_reset | counter_clear | event_valid_q);

  gcdec_clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (counters_load),
    .test_enable (scan_en),
    .gated_clk   (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    if (core_reset || counter_clear) begin
      cw_count_q     <= '0;
      uncorr_count_q <= '0;
      frame_count_q  <= '0;
      outer_count_q  <= '0;
      iter_count_q   <= '0;
      weak_flips_q   <= '0;
      strong_flips_q <= '0;
    end else begin
      cw_count_q     <= cw_count_q + 32'd1;
      uncorr_count_q <= uncorr_count_q + 32'(event_status_q[STATUS_UNCORRECTABLE]);
      frame_count_q  <= frame_count_q + 32'(event_status_q[STATUS_FRAMING]);
      outer_count_q  <= outer_count_q + 32'(event_status_q[STATUS_OUTER]);
      iter_count_q   <= iter_count_q + 32'(event_status_q[7:4]);
      weak_flips_q   <= weak_flips_q + 32'(event_weak_flips_q);
      strong_flips_q <= strong_flips_q + 32'(event_strong_flips_q);
    end
  end

  // ---------------------------------------------------------------- status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_error_q <= 1'b0;
    end else if (event_valid_q && event_status_q[STATUS_FRAMING]) begin
      framing_error_q <= 1'b1;
    end else if (framing_clear) begin
      framing_error_q <= 1'b0;
    end
  end

  logic last_status_load;
  logic last_status_clk;

  assign last_status_load = clock_enable & (core_reset | event_valid_q);

  gcdec_clock_gate u_gate_last_status (
    .clk         (clk),
    .enable      (last_status_load),
    .test_enable (scan_en),
    .gated_clk   (last_status_clk)
  );

  always_ff @(posedge last_status_clk) begin
    if (core_reset) last_status_q <= '0;
    else            last_status_q <= {event_status_q, event_id_q};
  end

  assign clock_enable = core_reset || event_valid || event_valid_q || counter_clear_request_q
                        || counter_clear_seen_q || framing_clear_request_q || framing_clear_seen_q;

  // ================================================================ read data
  // Core registers read as after reset while the core reset is asserted,
  // including the cycle before the reset reaches their flops.
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] core_value;

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    case (read_word)
      WORD_STATUS:       core_value = {29'd0, core_busy, 1'b0, framing_error_q};
      WORD_CW_COUNT:     core_value = cw_count_q;
      WORD_UNCORR_COUNT: core_value = uncorr_count_q;
      WORD_FRAME_COUNT:  core_value = frame_count_q;
      WORD_OUTER_COUNT:  core_value = outer_count_q;
      WORD_ITER_COUNT:   core_value = iter_count_q;
      WORD_WEAK_FLIPS:   core_value = weak_flips_q;
      WORD_STRONG_FLIPS: core_value = strong_flips_q;
      WORD_LAST_STATUS:  core_value = {16'd0, last_status_q};
      default:           core_value = '0;
    endcase

    case (read_word)
      WORD_ID:   read_value = ID_VALUE;
      WORD_CTRL: read_value = ctrl_value;
      default:   read_value = core_reset ? '0 : core_value;
    endcase
    if (read_word == WORD_STATUS) read_value[1] = core_reset;
  end

  // ---------------------------------------------------------------- read data clock gate
  logic read_data_clk;

  gcdec_clock_gate u_gate_read_data (
    .clk         (clk_axi),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= read_value;
    s_axi_rresp <= (read_word <= WORD_LAST_STATUS) ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

endmodule
