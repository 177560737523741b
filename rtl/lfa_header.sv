// Frame header unit. Whenever a configuration copy arrives, a small engine works out the header checksum
// (HC) for it in the background, multiplying by the xxHash32 primes four bits per cycle (Horner order), so
// HC is ready 67 or 89 cycles later and normally long before a frame starts. At frame start the header
// bytes are latched from the held configuration and its checksum, and they stay on cmd_header until the
// next frame starts.
module lfa_header
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic dict_enable,
  input  logic [1:0] block_max,
  input  logic [31:0] dict_id,
  input  logic config_load,

  input  logic frame_start,
  output logic checksum_ready,
  output logic [3:0] header_len,
  output logic [87:0] header_bytes
);

  localparam logic [31:0] MAGIC = 32'h184D2204;

  // descriptor bytes
  logic [7:0] flg;
  logic [7:0] bd;
  assign flg = {7'b0111000, dict_enable};
  assign bd = {2'b01, block_max, 4'b0000};

  // engine phases, eleven cycles a step
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DIGIT,
    RESOLVE_LOW,
    RESOLVE_HIGH
  } phase_t;

  phase_t phase;
  logic [2:0] step;
  logic [2:0] digit_index;
  logic [3:0] digit;
  logic [31:0] hash;
  logic [31:0] operand;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  // Steps of xxHash32 for 2 or 6 input bytes. Steps 0 and 1 take the 4-byte word and run only with a
  // dictionary ID, steps 2 to 5 take one byte each, and steps 6 and 7 are the avalanche.
  logic [31:0] next_operand;
  logic [31:0] prime;
  logic multiply_add;
  always_comb begin
    next_operand = hash;
    prime = PRIME32_1;
    multiply_add = 1'b0;
    case (step)
      3'd0: begin
        next_operand = {dict_id[15:0], bd, flg};
        prime = PRIME32_3;
        multiply_add = 1'b1;
      end
      3'd1: begin
        next_operand = {hash[14:0], hash[31:15]};
        prime = PRIME32_4;
      end
      3'd2: begin
        next_operand = {24'd0, dict_enable ? dict_id[23:16] : flg};
        prime = PRIME32_5;
        multiply_add = 1'b1;
      end
      3'd3: begin
        next_operand = {hash[20:0], hash[31:21]};
        prime = PRIME32_1;
      end
      3'd4: begin
        next_operand = {24'd0, dict_enable ? dict_id[31:24] : bd};
        prime = PRIME32_5;
        multiply_add = 1'b1;
      end
      3'd5: begin
        next_operand = {hash[20:0], hash[31:21]};
        prime = PRIME32_1;
      end
      3'd6: begin
        next_operand = hash ^ {15'd0, hash[31:15]};
        prime = PRIME32_2;
      end
      default: begin
        next_operand = hash ^ {13'd0, hash[31:13]};
        prime = PRIME32_3;
      end
    endcase
  end

  // 3:2 compressor, carries already shifted into place
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // One Horner step in carry-save form: product * 16 + operand * digit, plus the hash on the last digit of
  // a multiply-add. The digit is fetched a cycle ahead, and the carry-save pair is only added up at the
  // end of each step, to keep the prime lookup and the carry chain out of the digit loop.
  logic add_hash;
  logic [31:0] shifted_sum;
  logic [31:0] shifted_carry;
  logic [31:0] hash_term;
  logic [63:0] level1_low;
  logic [63:0] level1_high;
  logic [63:0] level2_low;
  logic [63:0] level3;
  logic [63:0] level4;
  assign shifted_sum = {partial_sum[27:0], 4'b0000};
  assign shifted_carry = {partial_carry[27:0], 4'b0000};
  assign hash_term = (add_hash && digit_index == 3'd7) ? hash : 32'd0;
  assign level1_low = compress(shifted_sum, shifted_carry, digit[0] ? operand : 32'd0);
  assign level1_high = compress(digit[1] ? {operand[30:0], 1'b0} : 32'd0,
                                digit[2] ? {operand[29:0], 2'b00} : 32'd0,
                                digit[3] ? {operand[28:0], 3'b000} : 32'd0);
  assign level2_low = compress(level1_low[31:0], level1_low[63:32], level1_high[31:0]);
  assign level3 = compress(level2_low[31:0], level2_low[63:32], level1_high[63:32]);
  assign level4 = compress(level3[31:0], level3[63:32], hash_term);

  // carry-save pair added up 16 bits per cycle
  logic [16:0] low_sum;
  logic [15:0] high_sum;
  logic [15:0] low_half;
  logic low_carry;
  assign low_sum = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
  assign high_sum = partial_sum[31:16] + partial_carry[31:16] + {15'd0, low_carry};

  // The engine starts one cycle after a copy arrives, when the new values are in the registers.
  logic start_pending;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      phase <= IDLE;
      checksum_ready <= 1'b0;
      step <= 3'd0;
      digit_index <= 3'd0;
      digit <= 4'd0;
      add_hash <= 1'b0;
      hash <= '0;
      operand <= '0;
      partial_sum <= '0;
      partial_carry <= '0;
      low_half <= '0;
      low_carry <= 1'b0;
    end else if (config_load) begin
      start_pending <= 1'b1;
      phase <= IDLE;
      checksum_ready <= 1'b0;
    end else if (start_pending) begin
      start_pending <= 1'b0;
      phase <= LOAD;
      step <= dict_enable ? 3'd0 : 3'd2;
      hash <= PRIME32_5 + (dict_enable ? 32'd6 : 32'd2);
    end else begin
      case (phase)
        LOAD: begin
          operand <= next_operand;
          partial_sum <= '0;
          partial_carry <= '0;
          digit_index <= 3'd0;
          digit <= prime[31:28];
          add_hash <= multiply_add;
          phase <= DIGIT;
        end
        DIGIT: begin
          partial_sum <= level4[31:0];
          partial_carry <= level4[63:32];
          digit_index <= digit_index + 3'd1;
          digit <= prime[{3'd6 - digit_index, 2'b00} +: 4];
          if (digit_index == 3'd7) begin
            phase <= RESOLVE_LOW;
          end
        end
        RESOLVE_LOW: begin
          {low_carry, low_half} <= low_sum;
          phase <= RESOLVE_HIGH;
        end
        RESOLVE_HIGH: begin
          hash <= {high_sum, low_half};
          step <= step + 3'd1;
          if (step == 3'd7) begin
            phase <= IDLE;
            checksum_ready <= 1'b1;
          end else begin
            phase <= LOAD;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // final shift of the avalanche, folded into the one byte that the header keeps
  logic [7:0] checksum;
  assign checksum = hash[15:8] ^ hash[31:24];

  // header latched at frame start
  logic [55:0] header_fields;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_fields <= '0;
      header_len <= 4'd0;
    end else if (frame_start) begin
      if (dict_enable) begin
        header_fields <= {checksum, dict_id, bd, flg};
        header_len <= 4'd11;
      end else begin
        header_fields <= {32'd0, checksum, bd, flg};
        header_len <= 4'd7;
      end
    end
  end

  assign header_bytes = {header_fields, MAGIC};

endmodule
