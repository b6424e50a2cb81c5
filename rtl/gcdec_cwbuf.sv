// ============================================================================
// gcdec_cwbuf.sv : codeword buffer banks and their arbitration
// ============================================================================

module gcdec_cwbuf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  output logic        clock_enable,

  // ---------------------------------------------------------------- ingest
  input  logic        buffer_write,
  input  logic [10:0] buffer_write_address,
  input  logic [63:0] buffer_write_hard,
  input  logic [63:0] buffer_write_rel,
  input  logic        summary_request,
  input  logic [10:0] summary_address,
  input  logic [63:0] summary_data,
  output logic        summary_grant,

  // ---------------------------------------------------------------- output
  input  logic        output_read_request,
  input  logic [10:0] output_read_address,
  output logic        output_read_grant,
  output logic [63:0] output_read_hard,
  output logic [63:0] output_read_rel,

  // ---------------------------------------------------------------- re-decode
  input  logic        redecode_read_request,
  input  logic [10:0] redecode_read_address,
  input  logic        redecode_read_plane,
  output logic        redecode_read_grant,
  output logic [63:0] redecode_read_data
);

  localparam int BANKS = 5;

  // ---------------------------------------------------------------- bank map
  // Word a = 16 h + l = 15 h + (h + l), so a div 5 = 3 h + (h + l) div 5 and
  // a mod 5 = (h + l) mod 5, which keeps both divisions on 7-bit operands.
  function automatic logic [2:0] bank_of(input logic [10:0] address);
    logic [6:0] folded;
    folded = address[10:4] + 7'(address[3:0]);
    return 3'(folded % 7'd5);
  endfunction

  function automatic logic [7:0] bank_address_of(input logic [10:0] address);
    logic [6:0] folded;
    logic [7:0] triple;
    folded = address[10:4] + 7'(address[3:0]);
    triple = 8'(address[10:4]) + 8'({address[10:4], 1'b0});
    return triple + 8'(folded / 7'd5);
  endfunction

  logic [2:0] write_bank;
  logic [2:0] output_bank;
  logic [2:0] summary_bank;
  logic [2:0] redecode_bank;
  logic [7:0] write_bank_address;
  logic [7:0] output_bank_address;
  logic [7:0] summary_bank_address;
  logic [7:0] redecode_bank_address;

  assign write_bank            = bank_of(buffer_write_address);
  assign output_bank           = bank_of(output_read_address);
  assign summary_bank          = bank_of(summary_address);
  assign redecode_bank         = bank_of(redecode_read_address);
  assign write_bank_address    = bank_address_of(buffer_write_address);
  assign output_bank_address   = bank_address_of(output_read_address);
  assign summary_bank_address  = bank_address_of(summary_address);
  assign redecode_bank_address = bank_address_of(redecode_read_address);

  // ---------------------------------------------------------------- requester pipelines
  // Read data leaves the bank's capture register in the third cycle after the
  // grant. These stages carry the bank and plane to the read multiplexers.
  logic [2:0] output_bank_stage    [1:3];
  logic [2:0] redecode_bank_stage  [1:3];
  logic       redecode_plane_stage [1:3];

  always_ff @(posedge clk) begin
    output_bank_stage[1]    <= output_bank;
    output_bank_stage[2]    <= output_bank_stage[1];
    output_bank_stage[3]    <= output_bank_stage[2];
    redecode_bank_stage[1]  <= redecode_bank;
    redecode_bank_stage[2]  <= redecode_bank_stage[1];
    redecode_bank_stage[3]  <= redecode_bank_stage[2];
    redecode_plane_stage[1] <= redecode_read_plane;
    redecode_plane_stage[2] <= redecode_plane_stage[1];
    redecode_plane_stage[3] <= redecode_plane_stage[2];
  end

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0] output_grant_bank;
  logic [BANKS-1:0] summary_grant_bank;
  logic [BANKS-1:0] redecode_grant_bank;
  logic [BANKS-1:0] bank_busy;
  logic [63:0]      hard_captured [BANKS];
  logic [63:0]      rel_captured  [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic        write_hit;
    logic        output_hit;
    logic        summary_hit;
    logic        redecode_hit;
    logic        hard_read;
    logic        rel_read;

    logic        hard_enable_q;
    logic        hard_write_q;
    logic        rel_enable_q;
    logic        rel_write_q;
    logic [7:0]  address_q;
    logic [63:0] hard_data_q;
    logic [63:0] rel_data_q;
    logic        hard_pending_q;
    logic        rel_pending_q;
    logic [63:0] hard_read_data;
    logic [63:0] rel_read_data;
    logic [63:0] hard_captured_q;
    logic [63:0] rel_captured_q;

    // priority: ingest write, output read, summary write, re-decode read
    assign write_hit    = buffer_write && write_bank == 3'(bank);
    assign output_hit   = output_read_request && output_bank == 3'(bank);
    assign summary_hit  = summary_request && summary_bank == 3'(bank);
    assign redecode_hit = redecode_read_request && redecode_bank == 3'(bank);

    assign output_grant_bank[bank]   = output_hit && !write_hit;
    assign summary_grant_bank[bank]  = summary_hit && !write_hit && !output_hit;
    assign redecode_grant_bank[bank] = redecode_hit && !write_hit && !output_hit && !summary_hit;

    assign hard_read = output_grant_bank[bank] || (redecode_grant_bank[bank] && !redecode_read_plane);
    assign rel_read  = output_grant_bank[bank] || (redecode_grant_bank[bank] && redecode_read_plane);

    // SRAM input registers
    always_ff @(posedge clk) begin
      if (reset) begin
        hard_enable_q <= 1'b0;
        rel_enable_q  <= 1'b0;
      end else begin
        hard_enable_q <= write_hit || summary_grant_bank[bank] || hard_read;
        rel_enable_q  <= write_hit || rel_read;
      end
    end

    always_ff @(posedge clk) begin
      hard_write_q <= write_hit || summary_grant_bank[bank];
      rel_write_q  <= write_hit;

      if (write_hit) begin
        address_q <= write_bank_address;
      end else if (output_hit) begin
        address_q <= output_bank_address;
      end else if (summary_hit) begin
        address_q <= summary_bank_address;
      end else begin
        address_q <= redecode_bank_address;
      end
    end

    // hard write data clock gate
    logic hard_data_load;
    logic hard_data_clk;

    assign hard_data_load = clock_enable & (write_hit | summary_grant_bank[bank]);

    gcdec_clock_gate u_gate_hard_data (
      .clk         (clk),
      .enable      (hard_data_load),
      .test_enable (scan_en),
      .gated_clk   (hard_data_clk)
    );

    always_ff @(posedge hard_data_clk) begin
      if (write_hit) hard_data_q <= buffer_write_hard;
      else           hard_data_q <= summary_data;
    end

    // reliability write data clock gate
    logic rel_data_load;
    logic rel_data_clk;

    // write_hit holds buffer_write, which requests the unit clock
    assign rel_data_load = write_hit;

    gcdec_clock_gate u_gate_rel_data (
      .clk         (clk),
      .enable      (rel_data_load),
      .test_enable (scan_en),
      .gated_clk   (rel_data_clk)
    );

    always_ff @(posedge rel_data_clk) begin
      rel_data_q <= buffer_write_rel;
    end

    gcdec_sram_256x64 u_hard_ram (
      .clk          (clk),
      .chip_enable  (hard_enable_q),
      .write_enable (hard_write_q),
      .address      (address_q),
      .write_data   (hard_data_q),
      .read_data    (hard_read_data)
    );

    gcdec_sram_256x64 u_rel_ram (
      .clk          (clk),
      .chip_enable  (rel_enable_q),
      .write_enable (rel_write_q),
      .address      (address_q),
      .write_data   (rel_data_q),
      .read_data    (rel_read_data)
    );

    // read data capture
    always_ff @(posedge clk) begin
      if (reset) begin
        hard_pending_q <= 1'b0;
        rel_pending_q  <= 1'b0;
      end else begin
        hard_pending_q <= hard_enable_q && !hard_write_q;
        rel_pending_q  <= rel_enable_q && !rel_write_q;
      end
    end

    // read data capture clock gates
    logic hard_capture_load;
    logic hard_capture_clk;
    logic rel_capture_load;
    logic rel_capture_clk;

    assign hard_capture_load = clock_enable & hard_pending_q;
    assign rel_capture_load  = clock_enable & rel_pending_q;

    gcdec_clock_gate u_gate_hard_capture (
      .clk         (clk),
      .enable      (hard_capture_load),
      .test_enable (scan_en),
      .gated_clk   (hard_capture_clk)
    );

    gcdec_clock_gate u_gate_rel_capture (
      .clk         (clk),
      .enable      (rel_capture_load),
      .test_enable (scan_en),
      .gated_clk   (rel_capture_clk)
    );

    always_ff @(posedge hard_capture_clk) begin
      hard_captured_q <= hard_read_data;
    end

    always_ff @(posedge rel_capture_clk) begin
      rel_captured_q <= rel_read_data;
    end

    assign hard_captured[bank] = hard_captured_q;
    assign rel_captured[bank]  = rel_captured_q;

    assign bank_busy[bank] = hard_enable_q || rel_enable_q || hard_pending_q || rel_pending_q;
  end

  // ---------------------------------------------------------------- grants and read data
  assign output_read_grant   = |output_grant_bank;
  assign summary_grant       = |summary_grant_bank;
  assign redecode_read_grant = |redecode_grant_bank;

  // AND-OR over the five banks, so that no index can point past the end
  always_comb begin
    output_read_hard   = '0;
    output_read_rel    = '0;
    redecode_read_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic output_here;
      logic redecode_here;
      output_here        = output_bank_stage[3] == 3'(bank);
      redecode_here      = redecode_bank_stage[3] == 3'(bank);
      output_read_hard   = output_read_hard | (hard_captured[bank] & {64{output_here}});
      output_read_rel    = output_read_rel | (rel_captured[bank] & {64{output_here}});
      redecode_read_data = redecode_read_data
                           | ((redecode_plane_stage[3] ? rel_captured[bank] : hard_captured[bank])
                              & {64{redecode_here}});
    end
  end

  // ---------------------------------------------------------------- clock request
  // The requester stage registers need no request of their own, because a
  // granted read keeps its bank busy until the capture edge.
  assign clock_enable = reset || buffer_write || summary_request || output_read_request
                        || redecode_read_request || (|bank_busy);

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!buffer_write || buffer_write_address < 11'd1280);
      assert (!output_read_request || output_read_address < 11'd1280);
      assert (!summary_request || (summary_address >= 11'd1152 && summary_address < 11'd1280));
      assert (!redecode_read_request || redecode_read_address < 11'd1280);
    end
  end

endmodule
