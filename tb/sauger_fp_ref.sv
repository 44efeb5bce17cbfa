// Reference arithmetic of the lanes, bit-exact to IEEE 754 with default NaN, and operand values
package sauger_fp_ref;

  localparam logic [31:0] DEFAULT_NAN = 32'h7FC0_0000;
  localparam logic [1:0]  RM_RNE = 2'd0;
  localparam logic [1:0]  RM_RTZ = 2'd1;
  localparam logic [1:0]  RM_RDN = 2'd2;
  localparam logic [1:0]  RM_RUP = 2'd3;

  // Flags NV, DZ, OF, UF, NX from bit 4 down
  localparam logic [4:0] FLAG_NV = 5'b10000;
  localparam logic [4:0] FLAG_OF = 5'b00100;
  localparam logic [4:0] FLAG_UF = 5'b00010;
  localparam logic [4:0] FLAG_NX = 5'b00001;

  typedef struct packed {
    logic [4:0]  flags;
    logic [31:0] value;
  } fp_result_t;

  // Static methods, so that a simulator calls them rather than expanding each call
  class lane_arithmetic;

    static function logic is_nan(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 23'd0;
    endfunction

    static function logic is_snan(logic [31:0] x);
      return is_nan(x) && !x[22];
    endfunction

    static function logic is_inf(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 23'd0;
    endfunction

    static function logic is_zero(logic [31:0] x);
      return x[30:0] == 31'd0;
    endfunction

    // Finite value as significand times a power of two
    static function logic [23:0] significand(logic [31:0] x);
      return {x[30:23] != 8'd0, x[22:0]};
    endfunction

    static function int exponent(logic [31:0] x);
      if (x[30:23] == 8'd0) begin
        return -149;
      end
      return int'({24'd0, x[30:23]}) - 150;
    endfunction

    static function fp_result_t invalid_result();
      fp_result_t result;
      result.flags = FLAG_NV;
      result.value = DEFAULT_NAN;
      return result;
    endfunction

    static function fp_result_t exact_result(logic [31:0] value);
      fp_result_t result;
      result.flags = 5'd0;
      result.value = value;
      return result;
    endfunction

    // Round magnitude at bit position shift (magnitude times 2^base, rounded to 2^(base+shift))
    static function void round_at(input logic [159:0] magnitude, input int shift, input logic sign,
                                  input logic [1:0] rm, output logic [24:0] quotient,
                                  output logic inexact);
      logic [159:0] shifted;
      logic [159:0] low_mask;
      logic round_bit;
      logic sticky;
      logic increment;

      if (shift <= 0) begin
        shifted = magnitude << (-shift);
        quotient = shifted[24:0];
        inexact = 1'b0;
        return;
      end

      shifted = magnitude >> shift;
      quotient = shifted[24:0];
      round_bit = (shift <= 160) ? magnitude[shift-1] : 1'b0;
      low_mask = (shift - 1 >= 160) ? {160{1'b1}} : ((160'd1 << (shift - 1)) - 160'd1);
      sticky = |(magnitude & low_mask);
      inexact = round_bit | sticky;
      case (rm)
        RM_RNE: increment = round_bit & (sticky | quotient[0]);
        RM_RTZ: increment = 1'b0;
        RM_RDN: increment = inexact & sign;
        default: increment = inexact & !sign;
      endcase
      quotient = quotient + {24'd0, increment};
    endfunction

    // Round a nonzero exact value sign * magnitude * 2^base to binary32
    static function fp_result_t round_pack(logic sign, logic [159:0] magnitude, int base,
                                           logic [1:0] rm);
      fp_result_t result;
      int top_bit;
      int position;
      int unbounded_position;
      int unbounded_top;
      logic [24:0] quotient;
      logic [24:0] unbounded_quotient;
      logic inexact;
      logic unbounded_inexact;
      logic tiny;
      logic overflow;

      // Leading one, word first
      top_bit = 0;
      for (int word = 4; word >= 0; word--) begin
        if (magnitude[word*32 +: 32] != 32'd0) begin
          top_bit = word * 32 + 31;
          while (!magnitude[top_bit]) begin
            top_bit--;
          end
          break;
        end
      end

      unbounded_position = base + top_bit - 23;
      position = (unbounded_position < -149) ? -149 : unbounded_position;
      round_at(magnitude, position - base, sign, rm, quotient, inexact);
      if (quotient[24]) begin
        quotient = 25'h080_0000;
        position++;
      end

      // Tininess after rounding, as if the exponent range were unbounded
      tiny = 1'b0;
      if (unbounded_position + 23 < -126) begin
        round_at(magnitude, unbounded_position - base, sign, rm, unbounded_quotient,
                 unbounded_inexact);
        unbounded_top = unbounded_position + 23 + (unbounded_quotient[24] ? 1 : 0);
        tiny = unbounded_top < -126;
      end

      overflow = quotient[23] && (position + 150 >= 255);
      result.flags = 5'd0;
      if (overflow) begin
        result.flags = FLAG_OF | FLAG_NX;
        case (rm)
          RM_RNE: result.value = {sign, 31'h7F80_0000};
          RM_RTZ: result.value = {sign, 31'h7F7F_FFFF};
          RM_RDN: result.value = sign ? 32'hFF80_0000 : 32'h7F7F_FFFF;
          default: result.value = sign ? 32'hFF7F_FFFF : 32'h7F80_0000;
        endcase
        return result;
      end

      if (quotient[23]) begin
        result.value = {sign, 8'(position + 150), quotient[22:0]};
      end else begin
        result.value = {sign, 8'd0, quotient[22:0]};
      end
      if (inexact) begin
        result.flags = FLAG_NX | (tiny ? FLAG_UF : 5'd0);
      end
      return result;
    endfunction

    // Fused (-1)^negate_product * a * b + (-1)^negate_addend * c, rounded once.
    // With add_only the product is a alone and b is not read.
    static function fp_result_t fused(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                      logic negate_product, logic negate_addend,
                                      logic add_only, logic [1:0] rm);
      logic product_sign;
      logic addend_sign;
      logic product_inf;
      logic product_zero;
      logic invalid_product;
      logic [159:0] product_magnitude;
      logic [159:0] addend_magnitude;
      logic [159:0] sum_magnitude;
      logic sum_sign;
      int product_exponent;
      int addend_exponent;
      int base;
      int difference;
      fp_result_t result;

      // NaN operands and invalid products
      invalid_product = !add_only && ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b)));
      if (is_nan(a) || (!add_only && is_nan(b)) || is_nan(c)) begin
        result.value = DEFAULT_NAN;
        result.flags = (is_snan(a) || (!add_only && is_snan(b)) || is_snan(c) || invalid_product)
                       ? FLAG_NV : 5'd0;
        return result;
      end
      if (invalid_product) begin
        return invalid_result();
      end

      if (add_only) begin
        product_sign = a[31] ^ negate_product;
        product_inf = is_inf(a);
        product_zero = is_zero(a);
      end else begin
        product_sign = a[31] ^ b[31] ^ negate_product;
        product_inf = is_inf(a) || is_inf(b);
        product_zero = is_zero(a) || is_zero(b);
      end
      addend_sign = c[31] ^ negate_addend;

      // Infinities
      if (product_inf) begin
        if (is_inf(c) && addend_sign != product_sign) begin
          return invalid_result();
        end
        return exact_result({product_sign, 31'h7F80_0000});
      end
      if (is_inf(c)) begin
        return exact_result({addend_sign, 31'h7F80_0000});
      end

      // Zeros
      if (product_zero && is_zero(c)) begin
        if (product_sign == addend_sign) begin
          return exact_result({product_sign, 31'd0});
        end
        return exact_result({rm == RM_RDN, 31'd0});
      end
      if (product_zero) begin
        return exact_result({addend_sign, c[30:0]});
      end

      if (add_only) begin
        product_magnitude = {136'd0, significand(a)};
        product_exponent = exponent(a);
      end else begin
        product_magnitude = {112'd0, {24'd0, significand(a)} * {24'd0, significand(b)}};
        product_exponent = exponent(a) + exponent(b);
      end

      if (is_zero(c)) begin
        return round_pack(product_sign, product_magnitude, product_exponent, rm);
      end
      addend_magnitude = {136'd0, significand(c)};
      addend_exponent = exponent(c);

      // Align. An operand more than 96 binades below the other only acts as a sticky bit,
      // so it is replaced by one unit 40 places below the larger operand's last bit.
      difference = product_exponent - addend_exponent;
      if (difference > 96) begin
        base = product_exponent - 40;
        product_magnitude = product_magnitude << 40;
        addend_magnitude = 160'd1;
      end else if (difference < -96) begin
        base = addend_exponent - 40;
        addend_magnitude = addend_magnitude << 40;
        product_magnitude = 160'd1;
      end else if (difference >= 0) begin
        base = addend_exponent;
        product_magnitude = product_magnitude << difference;
      end else begin
        base = product_exponent;
        addend_magnitude = addend_magnitude << (-difference);
      end

      if (product_sign == addend_sign) begin
        sum_magnitude = product_magnitude + addend_magnitude;
        sum_sign = product_sign;
      end else if (product_magnitude > addend_magnitude) begin
        sum_magnitude = product_magnitude - addend_magnitude;
        sum_sign = product_sign;
      end else if (addend_magnitude > product_magnitude) begin
        sum_magnitude = addend_magnitude - product_magnitude;
        sum_sign = addend_sign;
      end else begin
        return exact_result({rm == RM_RDN, 31'd0});
      end
      return round_pack(sum_sign, sum_magnitude, base, rm);
    endfunction

    // One FMA-pipe operation by its code (FMA, FMS, FNMA, FNMS, FMUL, FMUL, FADD, FSUB)
    static function fp_result_t fma_pipe_op(logic [2:0] op, logic [1:0] rm, logic [31:0] a,
                                            logic [31:0] b, logic [31:0] c);
      case (op)
        3'd0: return fused(a, b, c, 1'b0, 1'b0, 1'b0, rm);
        3'd1: return fused(a, b, c, 1'b0, 1'b1, 1'b0, rm);
        3'd2: return fused(a, b, c, 1'b1, 1'b0, 1'b0, rm);
        3'd3: return fused(a, b, c, 1'b1, 1'b1, 1'b0, rm);
        3'd6: return fused(a, b, c, 1'b0, 1'b0, 1'b1, rm);
        3'd7: return fused(a, b, c, 1'b0, 1'b1, 1'b1, rm);
        default: begin
          // An exact zero product keeps its own sign, also under RDN
          if (!is_nan(a) && !is_nan(b) && !is_inf(a) && !is_inf(b)
              && (is_zero(a) || is_zero(b))) begin
            return exact_result({a[31] ^ b[31], 31'd0});
          end
          return fused(a, b, 32'h8000_0000, 1'b0, 1'b0, 1'b0, rm);
        end
      endcase
    endfunction

    // One add-pipe operation, a + b for code 0 and a - b for code 1
    static function fp_result_t add_pipe_op(logic op, logic [1:0] rm, logic [31:0] a,
                                            logic [31:0] b);
      return fused(a, 32'd0, b, 1'b0, op, 1'b1, rm);
    endfunction

  endclass

  // Whole 256-bit vectors of one pipe
  class vector_arithmetic;

    static function fp_result_t lane_operation(logic add_pipe, logic [2:0] op, logic [1:0] rm,
                                               logic [31:0] a, logic [31:0] b, logic [31:0] c);
      if (add_pipe) begin
        return lane_arithmetic::add_pipe_op(op[0], rm, a, b);
      end
      return lane_arithmetic::fma_pipe_op(op, rm, a, b, c);
    endfunction

    static function void vector_operation(input logic add_pipe, input logic [2:0] op,
                                          input logic [1:0] rm, input logic [255:0] a,
                                          input logic [255:0] b, input logic [255:0] c,
                                          output logic [255:0] data, output logic [39:0] flags);
      fp_result_t result;
      for (int lane = 0; lane < 8; lane++) begin
        result = lane_operation(add_pipe, op, rm, a[32*lane +: 32], b[32*lane +: 32],
                                c[32*lane +: 32]);
        data[32*lane +: 32] = result.value;
        flags[5*lane +: 5] = result.flags;
      end
    endfunction

  endclass

  localparam int MIX_NORMAL = 0;
  localparam int MIX_WIDE = 1;
  localparam int MIX_FACTOR = 2;

  // Random operands, as moderate normal values, factors near one, or a wide mix with special values
  class operand_values;

    static function int random_below(int limit);
      return int'($urandom % 32'(limit));
    endfunction

    static function logic [31:0] random_float(int mix);
      int pick;
      logic sign;
      logic [22:0] fraction;
      sign = 1'($urandom);
      fraction = 23'($urandom);
      if (mix == MIX_NORMAL) begin
        return {sign, 8'(118 + random_below(19)), fraction};
      end
      if (mix == MIX_FACTOR) begin
        return {sign, 8'(125 + random_below(3)), fraction};
      end
      pick = random_below(100);
      if (pick < 8) return {sign, 31'd0};
      if (pick < 16) return {sign, 8'd0, fraction};
      if (pick < 19) return {sign, 31'h7F80_0000};
      if (pick < 22) return {sign, 9'h1FF, fraction[21:0]};
      if (pick < 25) return {sign, 9'h1FE, fraction[21:0] | 22'd1};
      if (pick < 27) return {sign, 31'h7F7F_FFFF};
      if (pick < 29) return {sign, 8'd1, fraction};
      if (pick < 31) return {sign, 8'(254 - random_below(3)), fraction};
      if (pick < 44) return $urandom;
      if (pick < 52) return {sign, 8'(1 + random_below(24)), fraction};
      return {sign, 8'(112 + random_below(31)), fraction};
    endfunction

    static function logic [255:0] random_vector(int mix);
      logic [255:0] vector;
      for (int lane = 0; lane < 8; lane++) begin
        vector[32*lane +: 32] = random_float(mix);
      end
      return vector;
    endfunction

  endclass

  // Operands whose sum nearly cancels, so that the exact result's leading one falls far below
  // the operands' own
  class cancelling_operands;

    static function logic [31:0] random_exponent_float(logic [22:0] fraction);
      return {1'($urandom), 8'(120 + operand_values::random_below(15)), fraction};
    endfunction

    // Addend that cancels the product of an FMA-pipe operation to within offset units in the last
    // place of the product truncated to single precision
    static function logic [31:0] addend(logic [2:0] op, logic [31:0] a, logic [31:0] b,
                                        int offset);
      fp_result_t product;
      logic [31:0] magnitude;
      product = lane_arithmetic::fma_pipe_op(3'd4, RM_RTZ, a, b, 32'd0);
      magnitude = {1'b0, product.value[30:0]} + 32'(offset);
      return {product.value[31] ^ (op == 3'd0 || op == 3'd3), magnitude[30:0]};
    endfunction

    // Second operand of an add that cancels a to within offset units in its last place
    static function logic [31:0] add_partner(logic subtract, logic [31:0] a, int offset);
      logic [31:0] magnitude;
      magnitude = {1'b0, a[30:0]} + 32'(offset);
      return {a[31] ^ !subtract, magnitude[30:0]};
    endfunction

    // Offset of random size below 2^24 units, either sign
    static function int random_offset();
      int size;
      size = operand_values::random_below(24);
      return ((1 << size) + operand_values::random_below(1 << size))
             * (operand_values::random_below(2) == 0 ? 1 : -1);
    endfunction

    // Product whose bits below single precision have their leading one at bit 23 - m + r of the
    // 48-bit significand product (24 - m + r for a product of 2 or more). b is 1 + 2^-m in
    // family 0 and 2 - 2^(1-m) in family 1, and the low m bits of a set the bits that remain.
    // With addend_larger the addend is one unit above the truncated product, so the difference
    // has the other sign.
    static function void low_residual(input int family, input logic addend_larger, input int m,
                                      input int r, input logic [2:0] op, output logic [31:0] a,
                                      output logic [31:0] b, output logic [31:0] c);
      logic [22:0] fraction;
      logic [22:0] low_mask;
      logic [23:0] low;
      logic [23:0] residual;
      residual = 24'((1 << r) + operand_values::random_below(1 << r));
      low_mask = 23'((1 << m) - 1);
      fraction = 23'($urandom);
      if (family == 0) begin
        b = random_exponent_float(23'(1) << (23 - m));
        if (m <= 20) begin
          fraction[22:21] = 2'b00;
        end else if (m <= 22) begin
          fraction[22] = 1'b0;
        end
        low = addend_larger ? 24'(1 << m) - residual : residual;
      end else begin
        b = random_exponent_float(23'((1 << 23) - (1 << (24 - m))));
        if (m <= 22) begin
          fraction[22] = 1'b1;
        end
        low = addend_larger ? residual : 24'(1 << m) - residual;
      end
      fraction = (fraction & ~low_mask) | (low[22:0] & low_mask);
      a = random_exponent_float(fraction);
      c = addend(op, a, b, addend_larger ? 1 : 0);
    endfunction

    // Product near a power of two and an addend just across that power, so that the exponents
    // differ and the sum still cancels. large_a and large_b draw fractions near one rather than
    // near zero, and the addend lies within 2^size units of the power.
    static function void across_binade(input logic large_a, input logic large_b, input int size,
                                       input logic [2:0] op, output logic [31:0] a,
                                       output logic [31:0] b, output logic [31:0] c);
      fp_result_t product;
      logic [22:0] fraction;
      logic [31:0] power;
      logic [31:0] magnitude;
      int distance;
      fraction = 23'(operand_values::random_below(1 << operand_values::random_below(24)));
      a = random_exponent_float(large_a ? ~fraction : fraction);
      fraction = 23'(operand_values::random_below(1 << operand_values::random_below(24)));
      b = random_exponent_float(large_b ? ~fraction : fraction);
      product = lane_arithmetic::fma_pipe_op(3'd4, RM_RTZ, a, b, 32'd0);
      distance = operand_values::random_below(1 << size);
      if (product.value[22]) begin
        power = {1'b0, product.value[30:23] + 8'd1, 23'd0};
        magnitude = power + 32'(distance);
      end else begin
        power = {1'b0, product.value[30:23], 23'd0};
        magnitude = power - 32'(distance + 1);
      end
      c = {product.value[31] ^ (op == 3'd0 || op == 3'd3), magnitude[30:0]};
    endfunction

    // Subnormal factor with the given number of leading zeros in its fraction, so that an addend
    // that cancels the product lies that many binades behind the product's nominal exponent.
    // Small low bits in a leave a short residual below the addend's last place, and kind 3 makes
    // b a power of two, so that the sum cancels exactly.
    static function void subnormal_product(input int zeros, input int kind, input logic [2:0] op,
                                           output logic [31:0] a, output logic [31:0] b,
                                           output logic [31:0] c);
      logic [22:0] fraction;
      logic [22:0] low_mask;
      int m;
      m = operand_values::random_below(23 - zeros);
      low_mask = 23'((1 << m) - 1);
      fraction = (23'($urandom) & 23'((1 << (22 - zeros)) - 1)) | (23'(1) << (22 - zeros));
      fraction = (fraction & ~low_mask)
                 | (23'(operand_values::random_below(1 << operand_values::random_below(m + 1)))
                    & low_mask);
      a = {1'($urandom), 8'd0, fraction};
      b = {1'($urandom), 8'(128 + zeros + operand_values::random_below(40)),
           (operand_values::random_below(2) == 0) ? 23'(1) << operand_values::random_below(23)
                                                  : 23'($urandom)};
      if (kind == 3) begin
        b[22:0] = 23'd0;
      end
      if (operand_values::random_below(2) == 0) begin
        fraction = a[22:0];
        a = b;
        b = {b[31], 8'd0, fraction};
      end
      case (kind)
        0: c = addend(op, a, b, 0);
        1: c = addend(op, a, b, 1);
        2: c = addend(op, a, b, random_offset());
        default: c = addend(op, a, b, 0);
      endcase
    endfunction

  endclass

endpackage
