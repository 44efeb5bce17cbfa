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

endpackage
