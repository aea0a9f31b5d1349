module root_select (
  input  logic [29:0] root,
  output logic [4:0]  lowest_position,
  output logic [4:0]  highest_position,
  output logic [1:0]  root_count
);

  // priority encoder as a tree of halves
  function automatic logic [4:0] lowest_index(logic [31:0] vector);
    logic [31:0]      any;
    logic [31:0][4:0] index;
    any = vector;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : index[2 * node + 1] | 5'(1 << level);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // at least one and at least two roots
  // lambda0 is never zero, so a locator of degree two or less has two roots at most
  function automatic logic [1:0] count_tree(logic [31:0] vector);
    logic [31:0][1:0] count;
    for (int node = 0; node < 32; node++) begin
      count[node] = {1'b0, vector[node]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        count[node] = count[2 * node]
                    | count[2 * node + 1]
                    | {count[2 * node][0] & count[2 * node + 1][0], 1'b0};
      end
    end
    return count[0];
  endfunction

  logic [31:0] padded_root;
  logic [31:0] reversed_root;
  logic [1:0]  count_code;

  assign padded_root = {2'b00, root};

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      reversed_root[position] = padded_root[31 - position];
    end
  end

  // the highest root is the lowest of the reversed vector, and 31 - index is the complement
  assign lowest_position = lowest_index(padded_root);
  assign highest_position = ~lowest_index(reversed_root);

  assign count_code = count_tree(padded_root);

  assign root_count = count_code[1] ? 2'd2 : {1'b0, count_code[0]};

endmodule
