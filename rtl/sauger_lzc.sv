// Leading-zero count as a tree of two-way merges
module sauger_lzc #(
  parameter  int WIDTH       = 32,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 2 ** COUNT_WIDTH;

  // A one just below the input stops the count at WIDTH for a zero input.
  logic [PADDED-1:0]      padded;
  logic [PADDED-1:0]      zero  [COUNT_WIDTH+1];
  logic [COUNT_WIDTH-1:0] ahead [COUNT_WIDTH+1][PADDED];

  assign padded = {value, 1'b1, {(PADDED - WIDTH - 1){1'b0}}};

  always_comb begin
    zero[0] = ~padded;
    for (int node = 0; node < PADDED; node++) begin
      ahead[0][node] = '0;
    end
    for (int level = 0; level < COUNT_WIDTH; level++) begin
      zero[level+1] = '0;
      for (int node = 0; node < PADDED; node++) begin
        ahead[level+1][node] = '0;
      end
      for (int node = 0; node < PADDED / 2; node++) begin
        if (node < (PADDED >> (level + 1))) begin
          zero[level+1][node] = zero[level][2*node+1] & zero[level][2*node];
          if (zero[level][2*node+1]) begin
            ahead[level+1][node] = ahead[level][2*node] | COUNT_WIDTH'(1 << level);
          end else begin
            ahead[level+1][node] = ahead[level][2*node+1];
          end
        end
      end
    end
  end

  assign count = ahead[COUNT_WIDTH][0];

endmodule
