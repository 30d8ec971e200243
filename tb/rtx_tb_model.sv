package rtx_tb_model;

  localparam int FRAME_WORDS = 512;
  localparam int COUPLES = 8192;
  localparam int MAX_CODED = 49152;
  localparam int MAX_SYMBOLS = 25000;

  // frame under work, as stored in the banks
  bit [31:0] frame [FRAME_WORDS];
  bit [31:0] plain [FRAME_WORDS];
  bit [31:0] scramble [FRAME_WORDS];

  bit coded [MAX_CODED];
  int coded_length;
  shortint data_i [MAX_SYMBOLS];
  shortint data_q [MAX_SYMBOLS];
  int data_length;
  shortint symbol_i [MAX_SYMBOLS];
  shortint symbol_q [MAX_SYMBOLS];
  int symbol_length;

  localparam bit [15:0] BLOCK_ID = 16'hB7A2;

  localparam bit [31:0] PREAMBLE_HIGH = 32'h1ACFFC1D;
  localparam bit [31:0] PREAMBLE_LOW = 32'h5A3C96E1;

  // scrambler sequence
  function automatic void make_scramble();
    bit stage [1:15];
    bit [14:0] seed;
    bit sequence_bit;
    seed = 15'b100101010000000;
    for (int i = 1; i <= 15; i++)
      stage[i] = seed[15 - i];
    for (int n = 0; n < FRAME_WORDS; n++)
      for (int b = 31; b >= 0; b--) begin
        sequence_bit = stage[14] ^ stage[15];
        for (int i = 15; i >= 2; i--)
          stage[i] = stage[i - 1];
        stage[1] = sequence_bit;
        scramble[n][b] = sequence_bit;
      end
  endfunction

  function automatic void descramble();
    for (int n = 0; n < FRAME_WORDS; n++)
      plain[n] = frame[n] ^ scramble[n];
  endfunction

  function automatic bit [31:0] crc32();
    bit [31:0] crc;
    bit feedback;
    crc = 32'hFFFFFFFF;
    for (int n = 0; n < FRAME_WORDS - 1; n++)
      for (int b = 31; b >= 0; b--) begin
        feedback = crc[31] ^ plain[n][b];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ 32'h04C11DB7;
      end
    return ~crc;
  endfunction

  // turbo code
  function automatic int interleave(int j);
    int q [4];
    q[0] = 1;
    q[1] = 4121;
    q[2] = 13;
    q[3] = 4133;
    return (77 * j + q[j % 4]) % COUPLES;
  endfunction

  function automatic bit couple_a(int j);
    return frame[j / 16][31 - 2 * (j % 16)];
  endfunction

  function automatic bit couple_b(int j);
    return frame[j / 16][30 - 2 * (j % 16)];
  endfunction

  // state bits 3..0 are s1 s2 s3 s4
  function automatic bit [3:0] encode_step(bit [3:0] state, bit a, bit b, output bit y, output bit w);
    bit f;
    f = a ^ b ^ state[1] ^ state[0];
    y = f ^ state[3] ^ state[0];
    w = f ^ state[2] ^ state[0];
    return {f, state[3] ^ b, state[2] ^ b, state[1]};
  endfunction

  function automatic bit [3:0] circulate(bit [3:0] x);
    bit x1, x2, x3, x4;
    x1 = x[3];
    x2 = x[2];
    x3 = x[1];
    x4 = x[0];
    return {x2 ^ x3 ^ x4, x1 ^ x3, x2 ^ x4, x1 ^ x3 ^ x4};
  endfunction

  function automatic void circulation_states(output bit [3:0] state1, output bit [3:0] state2);
    bit [3:0] s1, s2;
    bit y, w, a, b;
    int p;
    s1 = 0;
    s2 = 0;
    for (int j = 0; j < COUPLES; j++) begin
      s1 = encode_step(s1, couple_a(j), couple_b(j), y, w);
      p = interleave(j);
      a = couple_a(p);
      b = couple_b(p);
      if (j % 2 == 1)
        s2 = encode_step(s2, b, a, y, w);
      else
        s2 = encode_step(s2, a, b, y, w);
    end
    state1 = circulate(s1);
    state2 = circulate(s2);
  endfunction

  function automatic void push_coded(bit value);
    coded[coded_length] = value;
    coded_length++;
  endfunction

  // coded bit stream, returns 0 when an encoder does not close its circle
  function automatic bit encode(bit [3:0] state1, bit [3:0] state2, int rate);
    bit [3:0] s1, s2;
    bit y1, w1, y2, w2, a, b, a2, b2;
    int p;
    if (rate > 4)
      rate = 4;
    s1 = state1;
    s2 = state2;
    coded_length = 0;
    for (int j = 0; j < COUPLES; j++) begin
      a = couple_a(j);
      b = couple_b(j);
      s1 = encode_step(s1, a, b, y1, w1);
      p = interleave(j);
      a2 = couple_a(p);
      b2 = couple_b(p);
      if (j % 2 == 1)
        s2 = encode_step(s2, b2, a2, y2, w2);
      else
        s2 = encode_step(s2, a2, b2, y2, w2);
      push_coded(a);
      push_coded(b);
      case (rate)
        0: begin
          push_coded(y1);
          push_coded(w1);
          push_coded(y2);
          push_coded(w2);
        end
        1: begin
          push_coded(y1);
          push_coded(y2);
        end
        2: push_coded(j % 2 == 0 ? y1 : y2);
        3: begin
          if (j % 4 == 0)
            push_coded(y1);
          if (j % 4 == 2)
            push_coded(y2);
        end
        default: begin
          if (j % 8 == 0)
            push_coded(y1);
          if (j % 8 == 4)
            push_coded(y2);
        end
      endcase
    end
    return s1 == state1 && s2 == state2;
  endfunction

  function automatic int bits_per_symbol(bit [4:0] modcod);
    case (modcod[4:3])
      0: return 2;
      1: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic void map_point(int modulation, bit b0, bit b1, bit b2, bit b3, output shortint i, output shortint q);
    shortint pi, pq;
    case (modulation)
      0: begin
        pi = 181;
        pq = 181;
      end
      1: begin
        pi = b2 ? 98 : 237;
        pq = b2 ? 237 : 98;
      end
      default: begin
        case ({b2, b3})
          2'b00: begin
            pi = 72;
            pq = 72;
          end
          2'b01: begin
            pi = 280;
            pq = 75;
          end
          2'b11: begin
            pi = 205;
            pq = 205;
          end
          default: begin
            pi = 75;
            pq = 280;
          end
        endcase
      end
    endcase
    i = b0 ? -pi : pi;
    q = b1 ? -pq : pq;
  endfunction

  function automatic bit coded_bit(int n);
    return n < coded_length ? coded[n] : 1'b0;
  endfunction

  function automatic void map_data(bit [4:0] modcod);
    int m;
    int modulation;
    m = bits_per_symbol(modcod);
    modulation = modcod[4:3] == 0 ? 0 : modcod[4:3] == 1 ? 1 : 2;
    data_length = (coded_length + m - 1) / m;
    for (int k = 0; k < data_length; k++)
      map_point(modulation, coded_bit(m * k), coded_bit(m * k + 1),
                m > 2 ? coded_bit(m * k + 2) : 1'b0, m > 3 ? coded_bit(m * k + 3) : 1'b0,
                data_i[k], data_q[k]);
  endfunction

  function automatic int frame_symbols(int data);
    return 16 + data + 16 * ((data - 1) / 1024);
  endfunction

  function automatic int coded_bits(bit [4:0] modcod);
    case (modcod[2:0])
      0: return 49152;
      1: return 32768;
      2: return 24576;
      3: return 20480;
      default: return 18432;
    endcase
  endfunction

  function automatic int data_symbols(bit [4:0] modcod);
    int m;
    m = bits_per_symbol(modcod);
    return (coded_bits(modcod) + m - 1) / m;
  endfunction

  function automatic void qpsk_pair(bit [63:0] bits, int index, output shortint i, output shortint q);
    i = bits[63 - 2 * index] ? -181 : 181;
    q = bits[62 - 2 * index] ? -181 : 181;
  endfunction

  // header, data and pilots of the frame in `frame` at this modcod
  function automatic bit build_symbols(bit [4:0] modcod, bit [3:0] state1, bit [3:0] state2);
    bit ok;
    bit [63:0] header;
    int position;
    int block;
    int offset;
    ok = encode(state1, state2, modcod[2:0]);
    map_data(modcod);
    header = {16'hF5A0, modcod, 3'b000, ~modcod, 3'b111, 32'd0};
    symbol_length = frame_symbols(data_length);
    for (int s = 0; s < 16; s++)
      qpsk_pair(header, s, symbol_i[s], symbol_q[s]);
    for (int s = 16; s < symbol_length; s++) begin
      position = s - 16;
      block = position / 1040;
      offset = position % 1040;
      if (offset < 1024) begin
        symbol_i[s] = data_i[block * 1024 + offset];
        symbol_q[s] = data_q[block * 1024 + offset];
      end
      else begin
        symbol_i[s] = 181;
        symbol_q[s] = 181;
      end
    end
    return ok;
  endfunction

  function automatic void preamble_symbol(int index, output shortint i, output shortint q);
    qpsk_pair({PREAMBLE_HIGH, PREAMBLE_LOW}, index, i, q);
  endfunction

  // port value of one sample
  function automatic int port_value(longint y, int gain);
    longint v;
    v = (y * gain + 16384) >>> 15;
    if (v > 2047)
      v = 2047;
    if (v < -2047)
      v = -2047;
    return int'(v);
  endfunction

  // port code of a sample and back, offset binary inverting bit 11
  function automatic bit [11:0] port_code(int value, bit offset_binary);
    bit [11:0] code;
    code = value[11:0];
    return offset_binary ? code ^ 12'h800 : code;
  endfunction

  function automatic int port_sample(bit [11:0] code, bit offset_binary);
    bit [11:0] value;
    value = offset_binary ? code ^ 12'h800 : code;
    return int'($signed(value));
  endfunction

endpackage
