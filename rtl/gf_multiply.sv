module gf_multiply (
  input  logic [9:0] multiplicand,
  input  logic [9:0] multiplier,
  output logic [9:0] product
);

  logic [18:0] full_product;
  logic [18:0] reduced;

  // carry-less product
  always_comb begin
    full_product = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (multiplier[bit_index]) begin
        full_product = full_product ^ (19'(multiplicand) << bit_index);
      end
    end
  end

  // reduce by x^10 + x^3 + 1
  always_comb begin
    reduced = full_product;
    for (int bit_index = 18; bit_index >= 10; bit_index--) begin
      if (reduced[bit_index]) begin
        reduced = reduced ^ (19'h409 << (bit_index - 10));
      end
    end
  end

  assign product = reduced[9:0];

endmodule
