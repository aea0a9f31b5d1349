module chien_search (
  input  logic [2:0][9:0] locator,
  output logic [29:0]     root
);

  // alpha^-1 = alpha^9 + alpha^2
  function automatic logic [9:0] inverse_alpha_power(int exponent);
    logic [9:0] power;
    power = 10'd1;
    for (int step = 0; step < exponent; step++) begin
      power = {power[0], power[9:1]} ^ (power[0] ? 10'h004 : 10'h000);
    end
    return power;
  endfunction

  // Lambda(alpha^-i) for every position of the shortened code
  for (genvar position = 0; position < 30; position++) begin : g_position
    localparam logic [9:0] POINT = inverse_alpha_power(position);
    localparam logic [9:0] POINT_SQUARE = inverse_alpha_power(2 * position);

    logic [9:0] term1;
    logic [9:0] term2;

    gf_multiply u_term1 (
      .multiplicand(locator[1]),
      .multiplier(POINT),
      .product(term1)
    );

    gf_multiply u_term2 (
      .multiplicand(locator[2]),
      .multiplier(POINT_SQUARE),
      .product(term2)
    );

    assign root[position] = ~|(locator[0] ^ term1 ^ term2);
  end

endmodule
