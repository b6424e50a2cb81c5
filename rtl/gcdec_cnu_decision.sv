// ============================================================================
// gcdec_cnu_decision.sv : edge decision from a V2C list and its message
// ============================================================================

module gcdec_cnu_decision
  import gcdec_pkg::*;
  import gcdec_cnu_pkg::*;
(
  input  logic         scan_en = 1'b0,
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_enable,
  input  logic         prepare,
  input  logic [6:0]   prepare_edge,
  input  logic [64:0]  message,
  input  logic [127:0] list,
  output logic         decision_valid,
  output logic [6:0]   decision_edge,
  output logic         decision_present,
  output logic [9:0]   decision_symbol
);

  localparam int ENTRIES = 8;

  // ---------------------------------------------------------------- message lookup
  logic [9:0] message_symbol [4];
  logic [5:0] message_relative [4];
  logic       message_valid [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      message_symbol[m] = message[10*m +: 10];
    end
    message_relative[0] = 6'd0;
    message_valid[0]    = message[64];
    for (int m = 1; m < 4; m++) begin
      message_relative[m] = message[40 + 6*(m-1) +: 6];
      message_valid[m]    = message_relative[m] != COST_INVALID;
    end
  end

  logic [ENTRIES-1:0] hit;
  logic [5:0]         relative [ENTRIES];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      hit[j]      = 1'b0;
      relative[j] = 6'd0;
      for (int m = 0; m < 4; m++) begin
        if (message_valid[m] && entry_symbol(list[16*j +: 16]) == message_symbol[m]) begin
          hit[j]      = 1'b1;
          relative[j] = relative[j] | message_relative[m];
        end
      end
    end
  end

  // ---------------------------------------------------------------- lookup register
  logic               held;
  logic [6:0]         held_edge;
  logic [127:0]       held_list;
  logic [ENTRIES-1:0] held_hit;
  logic [5:0]         held_relative [ENTRIES];
  logic [5:0]         held_kappa;
  logic               held_present;
  logic [9:0]         held_first_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      held <= prepare;
    end
  end

  // The lookup register is read only in the cycle after a prepare, so it
  // loads in every cycle and needs no hold multiplexer.
  always_ff @(posedge clk) begin
    held_edge         <= prepare_edge;
    held_list         <= list;
    held_hit          <= hit;
    held_relative     <= relative;
    held_kappa        <= message[63:58];
    held_present      <= message[64];
    held_first_symbol <= message_symbol[0];
  end

  // ---------------------------------------------------------------- least sum
  // An empty message has kappa 63 and no hit, which adds the same 63 to every
  // sum and leaves the choice to the list costs alone.
  logic [6:0]         total [ENTRIES];
  logic [ENTRIES-1:0] listed;
  logic [ENTRIES-1:0] least;
  logic [9:0]         least_symbol;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      listed[j] = entry_valid(held_list[16*j +: 16]);
      total[j]  = {1'b0, entry_cost(held_list[16*j +: 16])}
                + {1'b0, held_hit[j] ? held_relative[j] : held_kappa};
    end

    for (int j = 0; j < ENTRIES; j++) begin
      least[j] = listed[j];
      for (int i = 0; i < ENTRIES; i++) begin
        if (i < j) least[j] = least[j] & (!listed[i] | total[j] < total[i]);
        if (i > j) least[j] = least[j] & (!listed[i] | total[j] <= total[i]);
      end
    end

    least_symbol = (|listed) ? 10'd0 : held_first_symbol;
    for (int j = 0; j < ENTRIES; j++) begin
      least_symbol = least_symbol | ({10{least[j]}} & entry_symbol(held_list[16*j +: 16]));
    end
  end

  // ---------------------------------------------------------------- decision register
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= held;
    end
  end

  logic decision_load;
  logic decision_clk;

  assign decision_load = clock_enable & held;

  gcdec_clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_edge    <= held_edge;
    decision_present <= (|listed) | held_present;
    decision_symbol  <= least_symbol;
  end

endmodule
