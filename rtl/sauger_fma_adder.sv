// Kogge-Stone adder giving the sum with carry in and, in parallel, a + b + 1
module sauger_fma_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_group  [LEVELS+1];
  logic [WIDTH-1:0] propagate_group [LEVELS+1];
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  // Prefix tree
  always_comb begin
    generate_group[0]  = augend & addend;
    propagate_group[0] = augend ^ addend;
    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          generate_group[level+1][bit_index]  = generate_group[level][bit_index]
              | (propagate_group[level][bit_index] & generate_group[level][bit_index-(1<<level)]);
          propagate_group[level+1][bit_index] = propagate_group[level][bit_index]
              & propagate_group[level][bit_index-(1<<level)];
        end else begin
          generate_group[level+1][bit_index]  = generate_group[level][bit_index];
          propagate_group[level+1][bit_index] = propagate_group[level][bit_index];
        end
      end
    end
  end

  // Sum and sum + 1, as in "Design of an ASIC-Based High Speed 32-bit Floating Point Adder",
  // section IV-D
  always_comb begin
    carry[0]          = carry_in;
    carry_plus_one[0] = 1'b1;
    for (int bit_index = 1; bit_index < WIDTH; bit_index++) begin
      carry[bit_index] = generate_group[LEVELS][bit_index-1]
          | (propagate_group[LEVELS][bit_index-1] & carry_in);
      carry_plus_one[bit_index] = generate_group[LEVELS][bit_index-1]
          | propagate_group[LEVELS][bit_index-1];
    end
  end

  assign sum          = propagate_group[0] ^ carry;
  assign sum_plus_one = propagate_group[0] ^ carry_plus_one;
  assign carry_out    = generate_group[LEVELS][WIDTH-1]
      | (propagate_group[LEVELS][WIDTH-1] & carry_in);

endmodule
