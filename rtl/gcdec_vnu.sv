// ============================================================================
// gcdec_vnu.sv : variable-node unit with candidate and message SRAMs
// ============================================================================

module gcdec_vnu
  import gcdec_pkg::*;
  import gcdec_vnu_pkg::*;
#(
  parameter int NUM_CNU = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  output logic                  clock_enable,
  input  logic [31:0]           config_slot0,
  input  logic [31:0]           config_slot1,
  // candidate list write from the row decoder; held until granted
  input  logic                  cand_write_request,
  input  logic [6:0]            cand_write_address,   // 64 slot + row
  input  logic [63:0]           cand_write_low,       // entries 0 to 3
  input  logic [63:0]           cand_write_high,      // entries 4 to 7
  output logic                  cand_write_grant,
  // entry 0 to 3 read for the re-decode; held until granted, data in the third cycle after
  input  logic                  redecode_cand_request,
  input  logic [6:0]            redecode_cand_address,
  output logic                  redecode_cand_grant,
  output logic [63:0]           redecode_cand_data,
  // V2C list requests from the outer control, one a cycle
  input  logic                  list_request,
  input  logic [3:0]            list_check,
  input  logic [2:0]            list_position,
  input  logic [1:0]            list_cnu,
  input  logic                  list_slot,
  input  logic                  list_iteration_odd,   // iteration i odd: writes message SRAM 1, reads SRAM 0
  input  logic                  list_first_iteration, // every old message is empty
  // V2C lists to the CNUs, a fixed number of cycles after the request
  output logic [NUM_CNU-1:0]    v2c_valid,
  output logic [127:0]          v2c_list,
  output logic [3:0]            v2c_check,
  output logic [2:0]            v2c_position,
  // message writes of the CNUs into the SRAM that the iteration writes
  input  logic [NUM_CNU-1:0]    c2v_write,
  input  logic [7*NUM_CNU-1:0]  c2v_address,
  input  logic [64*NUM_CNU-1:0] c2v_data
);

  // Q holds the 8 candidates, then the 4 message entries.
  localparam int CANDIDATES = 8;
  localparam int ENTRIES    = 4;
  localparam int SLOTS      = CANDIDATES + ENTRIES;
  localparam int PAIRS      = SLOTS * (SLOTS - 1) / 2;

  typedef struct packed {
    logic [1:0] cnu;
    logic [3:0] check;
    logic [2:0] position;
  } list_tag_t;

  // ---------------------------------------------------------------- request decode
  logic [5:0] request_row;
  logic [6:0] request_other_edge;
  logic       request_message_read;
  logic       request_message_ram;
  list_tag_t  request_tag;

  assign request_row          = edge_row(list_check, list_position);
  assign request_other_edge   = {other_check(list_check, list_position), list_check[2:0]};
  assign request_message_read = list_request & ~list_first_iteration;
  assign request_message_ram  = ~list_iteration_odd;
  assign request_tag          = '{cnu: list_cnu, check: list_check, position: list_position};

  // ---------------------------------------------------------------- candidate SRAM access
  // List reads always win. The row decoder's write takes the next free cycle, and
  // the re-decode's read a cycle that neither uses.
  logic        cand_low_enable;
  logic        cand_high_enable;
  logic        cand_write_enable;
  logic [6:0]  cand_address;
  logic [63:0] cand_low_write_data;
  logic [63:0] cand_high_write_data;
  logic [63:0] cand_low_read_data;
  logic [63:0] cand_high_read_data;

  assign cand_write_grant    = cand_write_request & ~list_request;
  assign redecode_cand_grant = redecode_cand_request & ~list_request & ~cand_write_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_low_enable   <= 1'b0;
      cand_high_enable  <= 1'b0;
      cand_write_enable <= 1'b0;
    end else begin
      cand_low_enable   <= list_request | cand_write_request | redecode_cand_request;
      cand_high_enable  <= list_request | cand_write_request;
      cand_write_enable <= cand_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (list_request) begin
      cand_address <= {list_slot, request_row};
    end else if (cand_write_request) begin
      cand_address <= cand_write_address;
    end else begin
      cand_address <= redecode_cand_address;
    end
    cand_low_write_data  <= cand_write_low;
    cand_high_write_data <= cand_write_high;
  end

  gcdec_sram_128x64 u_cand_low_ram (
    .clk          (clk),
    .chip_enable  (cand_low_enable),
    .write_enable (cand_write_enable),
    .address      (cand_address),
    .write_data   (cand_low_write_data),
    .read_data    (cand_low_read_data)
  );

  gcdec_sram_128x64 u_cand_high_ram (
    .clk          (clk),
    .chip_enable  (cand_high_enable),
    .write_enable (cand_write_enable),
    .address      (cand_address),
    .write_data   (cand_high_write_data),
    .read_data    (cand_high_read_data)
  );

  // ---------------------------------------------------------------- message SRAM access
  // All writes of an iteration end before the first list request of the next
  // one, so the SRAM that the CNUs write follows the latest request.
  logic            write_ram_odd;
  logic            c2v_any;
  logic [6:0]      c2v_edge;
  logic [63:0]     c2v_word;
  logic [1:0]      message_enable;
  logic [1:0]      message_write_enable;
  logic [1:0][6:0] message_address;
  logic [63:0]     message_write_data;
  logic [63:0]     message0_read_data;
  logic [63:0]     message1_read_data;

  always_comb begin
    c2v_edge = '0;
    c2v_word = '0;
    for (int unit = 0; unit < NUM_CNU; unit++) begin
      if (c2v_write[unit]) begin
        c2v_edge = c2v_edge | c2v_address[7*unit +: 7];
        c2v_word = c2v_word | c2v_data[64*unit +: 64];
      end
    end
  end

  assign c2v_any = |c2v_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ram_odd        <= 1'b0;
      message_enable       <= '0;
      message_write_enable <= '0;
    end else begin
      if (list_request) begin
        write_ram_odd <= list_iteration_odd;
      end
      for (int ram = 0; ram < 2; ram++) begin
        message_write_enable[ram] <= c2v_any & (write_ram_odd == ram[0]);
        message_enable[ram]       <= (c2v_any & (write_ram_odd == ram[0]))
                                   | (request_message_read & (request_message_ram == ram[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (c2v_any && write_ram_odd == ram[0]) begin
        message_address[ram] <= c2v_edge;
      end else begin
        message_address[ram] <= request_other_edge;
      end
    end
    message_write_data <= c2v_word;
  end

  gcdec_sram_128x64 u_c2v_ram0 (
    .clk          (clk),
    .chip_enable  (message_enable[0]),
    .write_enable (message_write_enable[0]),
    .address      (message_address[0]),
    .write_data   (message_write_data),
    .read_data    (message0_read_data)
  );

  gcdec_sram_128x64 u_c2v_ram1 (
    .clk          (clk),
    .chip_enable  (message_enable[1]),
    .write_enable (message_write_enable[1]),
    .address      (message_address[1]),
    .write_data   (message_write_data),
    .read_data    (message1_read_data)
  );

  // ---------------------------------------------------------------- list pipeline tags
  logic       access_valid;
  list_tag_t  access_tag;
  logic       access_message_empty;
  logic       access_message_ram;
  logic [5:0] access_absent_cost;

  logic       fetch_valid;
  list_tag_t  fetch_tag;
  logic       fetch_message_empty;
  logic       fetch_message_ram;
  logic [5:0] fetch_absent_cost;
  logic [9:0] fetch_other_inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      access_valid <= list_request;
      fetch_valid  <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_tag           <= request_tag;
    access_message_empty <= list_first_iteration;
    access_message_ram   <= request_message_ram;
    access_absent_cost   <= ctrl_absent_cost(list_slot ? config_slot1 : config_slot0);
  end

  // h(c', v)^-1 of the row's other edge, ready with the read data
  logic [9:0] access_other_inverse;

  gcdec_h_rom u_other_rom (
    .edge_index          ({other_check(access_tag.check, access_tag.position), access_tag.check[2:0]}),
    .coefficient         (),
    .coefficient_inverse (access_other_inverse)
  );

  always_ff @(posedge clk) begin
    fetch_tag           <= access_tag;
    fetch_message_empty <= access_message_empty;
    fetch_message_ram   <= access_message_ram;
    fetch_absent_cost   <= access_absent_cost;
    fetch_other_inverse <= access_other_inverse;
  end

  // ---------------------------------------------------------------- read data registers
  logic        data_valid;
  list_tag_t   data_tag;
  logic        data_message_empty;
  logic        data_message_ram;
  logic [5:0]  data_absent_cost;
  logic [9:0]  data_other_inverse;
  logic [63:0] data_cand_low;
  logic [63:0] data_cand_high;
  logic [63:0] data_message0;
  logic [63:0] data_message1;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_cand_low      <= cand_low_read_data;
    data_cand_high     <= cand_high_read_data;
    data_message0      <= message0_read_data;
    data_message1      <= message1_read_data;
    data_tag           <= fetch_tag;
    data_message_empty <= fetch_message_empty;
    data_message_ram   <= fetch_message_ram;
    data_absent_cost   <= fetch_absent_cost;
    data_other_inverse <= fetch_other_inverse;
  end

  assign redecode_cand_data = data_cand_low;

  // The re-decode's read needs the clock until its data is registered.
  logic redecode_access;
  logic redecode_fetch;

  always_ff @(posedge clk) begin
    if (reset) begin
      redecode_access <= 1'b0;
      redecode_fetch  <= 1'b0;
    end else begin
      redecode_access <= redecode_cand_grant;
      redecode_fetch  <= redecode_access;
    end
  end

  // ---------------------------------------------------------------- merge: Q and the message costs
  logic [63:0]                 message_word;
  logic                        message_empty;
  logic [ENTRIES-1:0]          message_valid;
  logic [ENTRIES-1:0][9:0]     message_symbol;
  logic [ENTRIES-1:0][5:0]     message_relative;
  logic [5:0]                  message_kappa;
  scale_rows_t                 other_rows;
  logic [ENTRIES-1:0][9:0]     message_variable;
  logic [CANDIDATES-1:0][9:0]  cand_symbol;
  logic [CANDIDATES-1:0][5:0]  cand_cost;
  logic [CANDIDATES-1:0]       cand_valid;
  logic [5:0]                  message_intrinsic;
  logic [CANDIDATES-1:0][5:0]  cand_extrinsic;
  logic [ENTRIES-1:0]          message_shadowed;
  logic [SLOTS-1:0]            merge_slot_valid;
  logic [SLOTS-1:0][9:0]       merge_slot_symbol;
  logic [ENTRIES-1:0][6:0]     merge_message_sum;

  assign message_word  = data_message_ram ? data_message1 : data_message0;
  assign message_kappa = message_word[63:58];
  assign message_empty = data_message_empty | (message_kappa == COST_INVALID);
  assign other_rows    = scale_rows(data_other_inverse);

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      message_symbol[m]   = message_word[10*m +: 10];
      message_relative[m] = (m == 0) ? 6'd0 : message_word[40 + 6*(m-1) +: 6];
      message_valid[m]    = ~message_empty & ((m == 0) | (message_relative[m] != COST_INVALID));
      message_variable[m] = scale(other_rows, message_symbol[m]);
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_symbol[i] = (i < 4) ? data_cand_low[16*i +: 10] : data_cand_high[16*(i-4) +: 10];
      cand_cost[i]   = (i < 4) ? data_cand_low[16*i+10 +: 6] : data_cand_high[16*(i-4)+10 +: 6];
      cand_valid[i]  = cand_cost[i] != COST_INVALID;
    end
  end

  // The valid entries of a message never repeat a symbol (the check node drops
  // repeats), so at most one entry matches a candidate and no priority is needed.
  always_comb begin
    message_shadowed = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      logic       hit;
      logic [5:0] matched_cost;
      hit          = 1'b0;
      matched_cost = '0;
      for (int m = 0; m < ENTRIES; m++) begin
        if (cand_symbol[i] == message_variable[m]) begin
          if (message_valid[m]) begin
            hit          = 1'b1;
            matched_cost = matched_cost | message_relative[m];
          end
          if (cand_valid[i]) begin
            message_shadowed[m] = 1'b1;
          end
        end
      end
      if (message_empty) begin
        cand_extrinsic[i] = '0;
      end else if (hit) begin
        cand_extrinsic[i] = matched_cost;
      end else begin
        cand_extrinsic[i] = message_kappa;
      end
    end
  end

  // Message symbols take absent_cost even when the list is empty, where the
  // specification gives 0. Every sum in Q then carries the same offset, which
  // the normalisation removes.
  assign message_intrinsic = data_absent_cost;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      merge_slot_valid[i]  = cand_valid[i];
      merge_slot_symbol[i] = cand_symbol[i];
    end
    for (int m = 0; m < ENTRIES; m++) begin
      merge_slot_valid[CANDIDATES+m]  = message_valid[m] & ~message_shadowed[m];
      merge_slot_symbol[CANDIDATES+m] = message_variable[m];
      merge_message_sum[m]            = {1'b0, message_intrinsic} + {1'b0, message_relative[m]};
    end
  end

  logic                       match_valid;
  list_tag_t                  match_tag;
  logic [SLOTS-1:0]           match_slot_valid;
  logic [SLOTS-1:0][9:0]      match_slot_symbol;
  logic [CANDIDATES-1:0][5:0] match_cand_cost;
  logic [CANDIDATES-1:0][5:0] match_cand_extrinsic;
  logic [ENTRIES-1:0][6:0]    match_message_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_tag            <= data_tag;
    match_slot_valid     <= merge_slot_valid;
    match_slot_symbol    <= merge_slot_symbol;
    match_cand_cost      <= cand_cost;
    match_cand_extrinsic <= cand_extrinsic;
    match_message_sum    <= merge_message_sum;
  end

  // ---------------------------------------------------------------- sums and pairwise order
  logic [SLOTS-1:0][6:0] slot_sum;
  logic [PAIRS-1:0]      slot_not_after;   // sum j <= sum i, for j < i

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      slot_sum[i] = {1'b0, match_cand_cost[i]} + {1'b0, match_cand_extrinsic[i]};
    end
    for (int m = 0; m < ENTRIES; m++) begin
      slot_sum[CANDIDATES+m] = match_message_sum[m];
    end
    for (int i = 1; i < SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        slot_not_after[pair_index(j, i)] = slot_sum[j] <= slot_sum[i];
      end
    end
  end

  logic                  sum_valid;
  list_tag_t             sum_tag;
  logic [SLOTS-1:0]      sum_slot_valid;
  logic [SLOTS-1:0][9:0] sum_slot_symbol;
  logic [SLOTS-1:0][6:0] sum_slot_sum;
  logic [PAIRS-1:0]      sum_not_after;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag         <= match_tag;
    sum_slot_valid  <= match_slot_valid;
    sum_slot_symbol <= match_slot_symbol;
    sum_slot_sum    <= slot_sum;
    sum_not_after   <= slot_not_after;
  end

  // ---------------------------------------------------------------- ranks and least sum
  // A slot's rank counts the valid slots ahead of it, with a smaller sum or an
  // equal sum earlier in Q.
  logic [SLOTS-1:0][SLOTS-1:0] ahead;       // slot j ahead of slot i, at [i][j]
  logic [SLOTS-1:0][3:0]       slot_rank;
  logic [6:0]                  least_sum;

  always_comb begin
    least_sum = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          ahead[i][j] = sum_slot_valid[j] & sum_not_after[pair_index(j, i)];
        end else if (j > i) begin
          ahead[i][j] = sum_slot_valid[j] & ~sum_not_after[pair_index(i, j)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
      slot_rank[i] = count_ones(ahead[i]);
      if (sum_slot_valid[i] && ahead[i] == '0) begin
        least_sum = least_sum | sum_slot_sum[i];
      end
    end
  end

  // h(c, v) of the list's own edge, for the mapping to the check domain
  logic [9:0] own_coefficient;

  gcdec_h_rom u_own_rom (
    .edge_index          ({sum_tag.check, sum_tag.position}),
    .coefficient         (own_coefficient),
    .coefficient_inverse ()
  );

  logic                  rank_valid;
  list_tag_t             rank_tag;
  logic [SLOTS-1:0]      rank_slot_valid;
  logic [SLOTS-1:0][9:0] rank_slot_symbol;
  logic [SLOTS-1:0][6:0] rank_slot_sum;
  logic [SLOTS-1:0][3:0] rank_slot_rank;
  logic [6:0]            rank_least_sum;
  logic [9:0]            rank_own_coefficient;

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_tag             <= sum_tag;
    rank_slot_valid      <= sum_slot_valid;
    rank_slot_symbol     <= sum_slot_symbol;
    rank_slot_sum        <= sum_slot_sum;
    rank_slot_rank       <= slot_rank;
    rank_least_sum       <= least_sum;
    rank_own_coefficient <= own_coefficient;
  end

  // ---------------------------------------------------------------- select, normalise, map
  scale_rows_t                       own_rows;
  logic [SLOTS-1:0][5:0]             slot_cost;
  logic [CANDIDATES-1:0][ENTRY_BITS-1:0] list_entry;

  assign own_rows = scale_rows(rank_own_coefficient);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [6:0] difference;
      difference   = rank_slot_sum[i] - rank_least_sum;
      slot_cost[i] = (difference > 7'(COST_LIMIT)) ? COST_LIMIT : difference[5:0];
    end
    for (int p = 0; p < CANDIDATES; p++) begin
      logic       taken;
      logic [9:0] symbol;
      logic [5:0] cost;
      taken  = 1'b0;
      symbol = '0;
      cost   = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (rank_slot_valid[i] && rank_slot_rank[i] == 4'(p)) begin
          taken  = 1'b1;
          symbol = symbol | rank_slot_symbol[i];
          cost   = cost | slot_cost[i];
        end
      end
      list_entry[p] = taken ? {cost, scale(own_rows, symbol)} : {COST_INVALID, 10'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v2c_valid <= '0;
    end else begin
      for (int unit = 0; unit < NUM_CNU; unit++) begin
        v2c_valid[unit] <= rank_valid & (rank_tag.cnu == 2'(unit));
      end
    end
  end

  always_ff @(posedge clk) begin
    v2c_list     <= list_entry;
    v2c_check    <= rank_tag.check;
    v2c_position <= rank_tag.position;
  end

  // ---------------------------------------------------------------- clock request
  logic busy;

  assign busy = cand_low_enable | cand_high_enable | (|message_enable)
              | redecode_access | redecode_fetch
              | access_valid | fetch_valid | data_valid | match_valid | sum_valid | rank_valid
              | (|v2c_valid);

  assign clock_enable = reset | list_request | cand_write_request | redecode_cand_request | c2v_any | busy;

  // ---------------------------------------------------------------- schedule checks
  logic repeated_symbol;

  always_comb begin
    repeated_symbol = 1'b0;
    for (int j = 1; j < CANDIDATES; j++) begin
      for (int i = 0; i < j; i++) begin
        repeated_symbol |= cand_valid[i] & cand_valid[j] & (cand_symbol[i] == cand_symbol[j]);
      end
    end
    for (int j = 1; j < ENTRIES; j++) begin
      for (int i = 0; i < j; i++) begin
        repeated_symbol |= message_valid[i] & message_valid[j] & (message_symbol[i] == message_symbol[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      one_c2v_write_a_cycle: assert ((c2v_write & (c2v_write - 1'b1)) == '0);
      message_read_apart_from_write: assert (!(c2v_any && request_message_read
                                               && request_message_ram == write_ram_odd));
      distinct_symbols_in_lists: assert (!(data_valid && repeated_symbol));
    end
  end

endmodule
