module forney (
  input  logic [4:0]  position,
  input  logic [9:0]  scaled_omega0,
  input  logic [9:0]  value_offset0,
  input  logic [9:0]  value_offset1,
  output logic [9:0]  value0,
  output logic [9:0]  value1
);

  // omega0 alpha^i / lambda1 at every position
  logic [29:0][9:0] position_term;
  logic [9:0]       selected_term;

  for (genvar candidate = 0; candidate < 30; candidate++) begin : g_position
    gf_multiply u_term (
      .multiplicand(scaled_omega0),
      .multiplier(pcs_pkg::ALPHA_POWER[candidate]),
      .product(position_term[candidate])
    );
  end

  always_comb begin
    selected_term = '0;
    for (int candidate = 0; candidate < 30; candidate++) begin
      selected_term = selected_term | (position == 5'(candidate) ? position_term[candidate] : 10'd0);
    end
  end

  assign value0 = selected_term ^ value_offset0;
  assign value1 = selected_term ^ value_offset1;

endmodule
