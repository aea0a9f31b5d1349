module berlekamp_massey_initial (
  input  logic [29:0]      syndrome,
  output logic [2:0][9:0]  locator,
  output logic [2:0]       syndrome_nonzero
);

  logic [9:0] syndrome0;
  logic [9:0] syndrome1;
  logic [9:0] syndrome2;

  assign syndrome0 = syndrome[9:0];
  assign syndrome1 = syndrome[19:10];
  assign syndrome2 = syndrome[29:20];

  assign syndrome_nonzero[0] = |syndrome0;
  assign syndrome_nonzero[1] = |syndrome1;
  assign syndrome_nonzero[2] = |syndrome2;

  // products for steps 1 and 2
  logic [9:0] syndrome0_square;
  logic [9:0] syndrome1_square;
  logic [9:0] syndrome0_syndrome1;
  logic [9:0] syndrome0_syndrome2;
  logic [9:0] determinant;

  gf_square u_syndrome0_square (
    .operand(syndrome0),
    .square(syndrome0_square)
  );

  gf_square u_syndrome1_square (
    .operand(syndrome1),
    .square(syndrome1_square)
  );

  gf_multiply u_syndrome0_syndrome1 (
    .multiplicand(syndrome0),
    .multiplier(syndrome1),
    .product(syndrome0_syndrome1)
  );

  gf_multiply u_syndrome0_syndrome2 (
    .multiplicand(syndrome0),
    .multiplier(syndrome2),
    .product(syndrome0_syndrome2)
  );

  assign determinant = syndrome0_syndrome2 ^ syndrome1_square;

  // steps 0 to 2 in closed form
  // terms above x^2 only arise when the final length exceeds two, so they are dropped
  always_comb begin
    if (syndrome_nonzero[0]) begin
      locator = {determinant, syndrome0_syndrome1, syndrome0_square};
    end else if (syndrome_nonzero[1]) begin
      locator = {syndrome1_square, syndrome2, syndrome1};
    end else begin
      locator = {10'd0, 10'd0, 10'd1};
    end
  end

endmodule
