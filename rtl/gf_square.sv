module gf_square (
  input  logic [9:0] operand,
  output logic [9:0] square
);

  logic [18:0] spread;
  logic [18:0] reduced;

  always_comb begin
    spread = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      spread[2 * bit_index] = operand[bit_index];
    end
  end

  // reduce by x^10 + x^3 + 1
  always_comb begin
    reduced = spread;
    for (int bit_index = 18; bit_index >= 10; bit_index--) begin
      if (reduced[bit_index]) begin
        reduced = reduced ^ (19'h409 << (bit_index - 10));
      end
    end
  end

  assign square = reduced[9:0];

endmodule
