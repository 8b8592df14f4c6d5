// Unit testbench models

package kse_unit_pkg;

  // Bit-serial Kreyvium: a holds s_1..s_93, b s_94..s_177, c s_178..s_288,
  // and K* and IV* rotate one place a round
  class kreyvium;
    bit [93:1]  a;
    bit [84:1]  b;
    bit [111:1] c;
    bit [127:0] key_star;
    bit [127:0] iv_star;
    bit [93:1]  saved_a;
    bit [84:1]  saved_b;
    bit [111:1] saved_c;
    bit [127:0] saved_key_star;
    bit [127:0] saved_iv_star;

    // Load key and IV, K_i being bit i-1 of the 128-bit vector and K*_0 = K_1
    function void load(logic [127:0] key, logic [127:0] iv);
      for (int i = 1; i <= 93; i++) begin
        a[i] = key[i-1];
      end
      for (int i = 1; i <= 84; i++) begin
        b[i] = iv[i-1];
      end
      for (int i = 1; i <= 111; i++) begin
        c[i] = (i <= 44) ? iv[83+i] : (i < 111);
      end
      key_star = key;
      iv_star = iv;
    endfunction

    function bit round();
      bit t1;
      bit t2;
      bit t3;
      bit z;
      t1 = a[66] ^ a[93];
      t2 = b[69] ^ b[84];
      t3 = c[66] ^ c[111] ^ key_star[0];
      z = t1 ^ t2 ^ t3;
      t1 = t1 ^ (a[91] & a[92]) ^ b[78] ^ iv_star[0];
      t2 = t2 ^ (b[82] & b[83]) ^ c[87];
      t3 = t3 ^ (c[109] & c[110]) ^ a[69];
      a = {a[92:1], t3};
      b = {b[83:1], t1};
      c = {c[110:1], t2};
      key_star = {key_star[0], key_star[127:1]};
      iv_star = {iv_star[0], iv_star[127:1]};
      return z;
    endfunction

    // Load, run the 1,152 initialization rounds and keep the state
    function void initialize(logic [127:0] key, logic [127:0] iv);
      load(key, iv);
      for (int i = 0; i < 1152; i++) begin
        void'(round());
      end
      save();
    endfunction

    function void save();
      saved_a = a;
      saved_b = b;
      saved_c = c;
      saved_key_star = key_star;
      saved_iv_star = iv_star;
    endfunction

    function void restart();
      a = saved_a;
      b = saved_b;
      c = saved_c;
      key_star = saved_key_star;
      iv_star = saved_iv_star;
    endfunction

    // Next word, first keystream bit in bit 0
    function logic [31:0] word();
      logic [31:0] value;
      for (int t = 0; t < 32; t++) begin
        value[t] = round();
      end
      return value;
    endfunction
  endclass

endpackage
