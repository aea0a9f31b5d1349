// deliberate bad input, the serdes output register has lost its reset so sd_tx_data stays unknown after reset
module tx_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  output logic         codeword_take,
  input  logic [299:0] codeword,
  output logic [29:0]  sd_tx_data
);

  localparam logic [3:0] LAST_WORD = 4'd9;
  localparam logic [3:0] START = 4'd15;

  logic [3:0]  word_index;
  logic [29:0] word;

  assign codeword_take = word_index == LAST_WORD || word_index == START;

  always_comb begin
    word = '0;
    for (int i = 0; i < 10; i++) begin
      if (word_index == 4'(i)) begin
        word = codeword[299 - 30 * i -: 30];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= START;
    end else begin
      word_index <= codeword_take ? 4'd0 : word_index + 4'd1;
      sd_tx_data <= word;
    end
  end

endmodule
