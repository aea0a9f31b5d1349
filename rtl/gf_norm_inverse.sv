module gf_norm_inverse (
  input  logic [9:0] operand,
  output logic [9:0] conjugate,
  output logic [9:0] norm_inverse
);

  // conjugate over GF(32), operand^32
  logic [5:0][9:0] power;

  assign power[0] = operand;

  for (genvar step = 0; step < 5; step++) begin : g_square
    gf_square u_square (
      .operand(power[step]),
      .square(power[step + 1])
    );
  end

  assign conjugate = power[5];

  // norm operand^33, an element of GF(32)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] norm;
  /* verilator lint_on UNUSEDSIGNAL */

  gf_multiply u_norm (
    .multiplicand(operand),
    .multiplier(conjugate),
    .product(norm)
  );

  // inverse in GF(32)
  // bits 5 and 3 to 0 differ between every two elements of GF(32), so they index the table
  function automatic logic [31:0][9:0] subfield_inverse();
    logic [30:0][9:0] element;
    logic [31:0][9:0] inverse;
    logic [9:0]       value;
    value = 10'd1;
    for (int index = 0; index < 31; index++) begin
      element[index] = value;
      for (int step = 0; step < 33; step++) begin
        value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
      end
    end
    inverse = '0;
    for (int index = 0; index < 31; index++) begin
      inverse[{element[index][5], element[index][3:0]}] = element[(31 - index) % 31];
    end
    return inverse;
  endfunction

  localparam logic [31:0][9:0] SUBFIELD_INVERSE = subfield_inverse();

  assign norm_inverse = SUBFIELD_INVERSE[{norm[5], norm[3:0]}];

endmodule
