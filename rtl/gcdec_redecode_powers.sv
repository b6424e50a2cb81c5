// ============================================================================
// gcdec_redecode_powers.sv : syndrome terms of the three test positions
// ============================================================================

module gcdec_redecode_powers (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        reset,
  input  logic        start,
  input  logic [29:0] positions,
  output logic        done,
  output logic [29:0] power1,
  output logic [29:0] power3,
  output logic [29:0] power5
);

  import gcdec_pkg::gf_mul;
  import gcdec_redecode_pkg::square;
  import gcdec_redecode_pkg::alpha_power;

  localparam logic [9:0] ALPHA1 = alpha_power(1);
  localparam logic [9:0] ALPHA3 = alpha_power(3);
  localparam logic [9:0] ALPHA5 = alpha_power(5);

  // ---------------------------------------------------------------- bit counter
  logic       busy;
  logic [3:0] bit_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      bit_index <= '0;
    end else begin
      done <= busy && (bit_index == 4'd0);
      if (start) begin
        busy      <= 1'b1;
        bit_index <= 4'd9;
      end else if (busy) begin
        busy <= (bit_index != 4'd0);
        if (bit_index != 4'd0) begin
          bit_index <= bit_index - 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- square and multiply
  logic values_load;
  logic values_clk;

  assign values_load = clock_enable & (start | busy);

  gcdec_clock_gate u_gate_values (
    .clk         (clk),
    .enable      (values_load),
    .test_enable (scan_en),
    .gated_clk   (values_clk)
  );

  // Horner's rule over the position bits, most significant first, gives
  // alpha^(m p) for m = 1, 3 and 5 after ten steps.
  for (genvar position = 0; position < 3; position++) begin : gen_position
    logic [15:0] position_value;
    logic       position_bit;
    logic [9:0] value1;
    logic [9:0] value3;
    logic [9:0] value5;

    assign position_value = {6'd0, positions[10 * position +: 10]};
    assign position_bit   = position_value[bit_index];

    always_ff @(posedge values_clk) begin
      if (start) begin
        value1 <= 10'd1;
        value3 <= 10'd1;
        value5 <= 10'd1;
      end else begin
        value1 <= position_bit ? gf_mul(square(value1), ALPHA1) : square(value1);
        value3 <= position_bit ? gf_mul(square(value3), ALPHA3) : square(value3);
        value5 <= position_bit ? gf_mul(square(value5), ALPHA5) : square(value5);
      end
    end

    assign power1[10 * position +: 10] = value1;
    assign power3[10 * position +: 10] = value3;
    assign power5[10 * position +: 10] = value5;
  end

endmodule
