// Inverse of a Zadoff-Chu root modulo 839.
module root_inverse (
  input  [9:0] root,
  output [9:0] inverse
);

  localparam integer BINS = 839;
  localparam integer EXPONENT = BINS - 2;

  // TABLE
  // By Fermat's little theorem 1/u = u^837 mod 839. Root 0 has no inverse
  // and takes 0, as does every input above 838.
  function automatic [10239:0] inverse_table(input integer first);
    integer u;
    integer bit_index;
    integer power;
    integer result;
    begin
      inverse_table = 10240'd0;
      for (u = first; u < BINS; u = u + 1) begin
        result = 1;
        power = u;
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
          if (EXPONENT[bit_index])
            result = (result * power) % BINS;
          power = (power * power) % BINS;
        end
        inverse_table[u * 10 +: 10] = result[9:0];
      end
    end
  endfunction

  localparam [10239:0] INVERSE_TABLE = inverse_table(1);

  assign inverse = INVERSE_TABLE[root * 10 +: 10];

endmodule
