// Reference arithmetic, scans, contexts and costs of the search engine
package txs_ref_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  // Register addresses
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_PORT_STATUS = 12'h001;
  localparam logic [11:0] A_CTRL        = 12'h010;
  localparam logic [11:0] A_STATUS      = 12'h011;
  localparam logic [11:0] A_TABLE_PTR   = 12'h012;
  localparam logic [11:0] A_TABLE_DATA  = 12'h013;

  // Coefficient profiles
  localparam int P_REALISTIC = 0;
  localparam int P_SMALL     = 1;
  localparam int P_FULL      = 2;
  localparam int P_EXTREME   = 3;
  localparam int P_ZERO      = 4;
  localparam int P_SPARSE    = 5;
  localparam int P_DENSE     = 6;

  typedef struct {
    int size_code;
    int count;
    int skip_ctx;
    int dc_ctx;
    int quant;
    int round;
    int dequant;
    int lambda;
    int tx_type [8];
    int type_cost [8];
  } desc_t;

  typedef struct {
    longint rate;
    longint distortion;
    int eob;
    int eob_level;
    bit dc_nz;
    bit dc_sign;
  } lane_result_t;

  class model;

    // Cost memories and cost registers as loaded
    static logic [63:0] base_mem [128];
    static logic [63:0] range_mem [64];
    static logic [12:0] cost_reg [256];

    // Coefficients of the block being built, by candidate and scan index
    static int blk_coef [8][256];

    // Scan tables by size and class: row and column of each scan index
    static int scan_row [3][3][256];
    static int scan_col [3][3][256];

    // Level map of the candidate being evaluated
    static int level_map [16][16];

    // Random numbers
    static longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

    static function void rng_seed(int unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (rng_state == 0) rng_state = 64'h1;
      repeat (8) begin
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
      end
    endfunction

    static function int unsigned rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    static function int rnd_range(int lo, int hi);
      int unsigned span;
      span = int'(hi - lo + 1);
      return lo + int'(rnd() % span);
    endfunction

    static function bit rnd_pct(int pct);
      return int'(rnd() % 100) < pct;
    endfunction

    // Scans
    static function void init_scans();
      int n;
      int idx;
      for (int s = 0; s < 3; s++) begin
        n = 4 << s;
        idx = 0;
        for (int d = 0; d <= 2 * n - 2; d++) begin
          if (d % 2 == 1) begin
            for (int r = 0; r < n; r++) begin
              if (d - r >= 0 && d - r < n) begin
                scan_row[s][0][idx] = r;
                scan_col[s][0][idx] = d - r;
                idx++;
              end
            end
          end else begin
            for (int r = n - 1; r >= 0; r--) begin
              if (d - r >= 0 && d - r < n) begin
                scan_row[s][0][idx] = r;
                scan_col[s][0][idx] = d - r;
                idx++;
              end
            end
          end
        end
        for (int i = 0; i < n * n; i++) begin
          // horizontal class: column by column
          scan_row[s][1][i] = i % n;
          scan_col[s][1][i] = i / n;
          // vertical class: row by row
          scan_row[s][2][i] = i / n;
          scan_col[s][2][i] = i % n;
        end
      end
    endfunction

    // Class of an AV1 transform type: 0 2D, 1 horizontal, 2 vertical
    static function int type_class(int tx_type);
      if (tx_type <= 9) return 0;
      if (tx_type % 2 == 1) return 1;
      return 2;
    endfunction

    // Descriptor coding
    static function logic [255:0] desc_encode(desc_t d, bit junk);
      logic [63:0] b0;
      logic [63:0] b1;
      logic [63:0] b2;
      logic [63:0] b3;
      b0 = '0;
      b1 = '0;
      b2 = '0;
      b3 = '0;
      if (junk) begin
        b0[15:11] = 5'(rnd());
        b1[63:48] = 16'(rnd());
        b1[47:16] = {rnd()};
        b2 = {rnd(), rnd()} & 64'hE000_E000_E000_E000;
        b3 = {rnd(), rnd()} & 64'hE000_E000_E000_E000;
      end
      b0[1:0]   = 2'(d.size_code);
      b0[4:2]   = 3'(d.count - 1);
      b0[8:5]   = 4'(d.skip_ctx);
      b0[10:9]  = 2'(d.dc_ctx);
      b0[31:16] = 16'(d.quant);
      b0[47:32] = 16'(d.round);
      b0[63:48] = 16'(d.dequant);
      b1[15:0]  = 16'(d.lambda);
      for (int k = 0; k < d.count; k++) begin
        b1[16 + 4 * k +: 4] = 4'(d.tx_type[k]);
        if (k < 4) b2[16 * k +: 13] = 13'(d.type_cost[k]);
        else       b3[16 * (k - 4) +: 13] = 13'(d.type_cost[k]);
      end
      return {b3, b2, b1, b0};
    endfunction

    static function desc_t desc_decode(logic [63:0] b0, logic [63:0] b1, logic [63:0] b2, logic [63:0] b3);
      desc_t d;
      d.size_code = int'(b0[1:0]);
      d.count     = int'(b0[4:2]) + 1;
      d.skip_ctx  = int'(b0[8:5]);
      d.dc_ctx    = int'(b0[10:9]);
      d.quant     = int'(b0[31:16]);
      d.round     = int'(b0[47:32]);
      d.dequant   = int'(b0[63:48]);
      d.lambda    = int'(b1[15:0]);
      for (int k = 0; k < 8; k++) begin
        d.tx_type[k] = int'(b1[16 + 4 * k +: 4]);
        d.type_cost[k] = (k < 4) ? int'(b2[16 * k +: 13]) : int'(b3[16 * (k - 4) +: 13]);
      end
      return d;
    endfunction

    static function int desc_size(desc_t d);
      return (d.size_code == 3) ? 2 : d.size_code;
    endfunction

    static function bit desc_reserved(desc_t d);
      return d.size_code == 3 || d.skip_ctx > 12 || d.dc_ctx == 3;
    endfunction

    static function int block_beats(desc_t d);
      int n;
      n = 4 << desc_size(d);
      return 4 + d.count * n * n / 4;
    endfunction

    // Cost look-ups
    static function int base_cost(int s, int ctx, int lvl);
      return int'(base_mem[s * 42 + ctx][16 * lvl +: 13]);
    endfunction

    static function int range_cost(int s, int ctx, int sym);
      return int'(range_mem[s * 21 + ctx][16 * sym +: 13]);
    endfunction

    static function int eob_cost(int s, int pt);
      return int'(cost_reg[16 * s + pt - 1]);
    endfunction

    static function int base_eob_cost(int s, int ctx, int lvl);
      return int'(cost_reg[8'h40 + 16 * s + 4 * ctx + lvl - 1]);
    endfunction

    static function int skip_cost(int s, int ctx, int v);
      return int'(cost_reg[8'h80 + 32 * s + 2 * ctx + v]);
    endfunction

    static function int dc_sign_cost(int ctx, int sign);
      return int'(cost_reg[8'hE0 + 2 * ctx + sign]);
    endfunction

    // Cost register map
    static function bit cost_mapped(logic [11:0] addr);
      int i;
      if (addr < 12'h100 || addr > 12'h1FF) return 0;
      if (addr < 12'h140) begin
        i = int'(addr - 12'h100);
        return (i / 16 <= 2) && (i % 16 <= 8);
      end
      if (addr < 12'h180) begin
        i = int'(addr - 12'h140);
        return (i / 16 <= 2) && (i % 4 != 3);
      end
      if (addr < 12'h1E0) begin
        i = int'(addr - 12'h180);
        return i % 32 < 26;
      end
      i = int'(addr - 12'h1E0);
      return i < 6;
    endfunction

    // Neighbor levels, zero outside the block
    static function int map_at(int r, int c, int n);
      if (r >= n || c >= n) return 0;
      return level_map[r][c];
    endfunction

    static function int map3_at(int r, int c, int n);
      int v;
      v = map_at(r, c, n);
      return (v > 3) ? 3 : v;
    endfunction

    static function int base_ctx(int cls, int r, int c, int n);
      int sum;
      int mag;
      case (cls)
        0: sum = map3_at(r, c + 1, n) + map3_at(r + 1, c, n) + map3_at(r + 1, c + 1, n)
               + map3_at(r, c + 2, n) + map3_at(r + 2, c, n);
        1: sum = map3_at(r, c + 1, n) + map3_at(r + 1, c, n) + map3_at(r, c + 2, n)
               + map3_at(r, c + 3, n) + map3_at(r, c + 4, n);
        default: sum = map3_at(r, c + 1, n) + map3_at(r + 1, c, n) + map3_at(r + 2, c, n)
               + map3_at(r + 3, c, n) + map3_at(r + 4, c, n);
      endcase
      mag = (sum + 1) >> 1;
      if (mag > 4) mag = 4;
      case (cls)
        0: begin
          if (r == 0 && c == 0) return 0;
          if (r + c < 2) return mag + 1;
          if (r + c < 4) return mag + 6;
          return mag + 21;
        end
        1: return mag + 26 + 5 * ((c > 2) ? 2 : c);
        default: return mag + 26 + 5 * ((r > 2) ? 2 : r);
      endcase
    endfunction

    static function int range_ctx(int cls, int r, int c, int n);
      int sum;
      int mag;
      bit inner;
      case (cls)
        0: sum = map_at(r, c + 1, n) + map_at(r + 1, c, n) + map_at(r + 1, c + 1, n);
        1: sum = map_at(r, c + 1, n) + map_at(r + 1, c, n) + map_at(r, c + 2, n);
        default: sum = map_at(r, c + 1, n) + map_at(r + 1, c, n) + map_at(r + 2, c, n);
      endcase
      mag = (sum + 1) >> 1;
      if (mag > 6) mag = 6;
      if (r == 0 && c == 0) return mag;
      case (cls)
        0: inner = (r < 2) && (c < 2);
        1: inner = (c == 0);
        default: inner = (r == 0);
      endcase
      return inner ? mag + 7 : mag + 14;
    endfunction

    static function int bit_length(int v);
      int n;
      n = 0;
      while (v > 0) begin
        n++;
        v = v >> 1;
      end
      return n;
    endfunction

    // One candidate in one lane
    static function lane_result_t lane_eval(int s, int cls, int quant, int round, int dequant, int cand);
      lane_result_t res;
      int n;
      int levels [256];
      int r;
      int c;
      int value;
      longint a;
      longint lvl;
      longint dq;
      longint err;
      int k;
      int q;
      int rc;
      int capped;

      n = 4 << s;
      res.rate = 0;
      res.distortion = 0;
      res.eob = 0;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++)
          level_map[i][j] = 0;

      // Quantize, dequantize, error
      for (int i = 0; i < n * n; i++) begin
        value = blk_coef[cand][i];
        a = (value < 0) ? -longint'(value) : longint'(value);
        lvl = ((a + longint'(round)) * longint'(quant)) >>> 16;
        if (lvl > 32767) lvl = 32767;
        dq = lvl * longint'(dequant);
        if (dq > 32767) dq = 32767;
        err = a - dq;
        res.distortion += err * err;
        levels[i] = int'(lvl);
        level_map[scan_row[s][cls][i]][scan_col[s][cls][i]] = (lvl > 15) ? 15 : int'(lvl);
        if (lvl != 0) res.eob = i + 1;
      end

      // Symbol costs up to the end of block
      for (int i = 0; i < res.eob; i++) begin
        r = scan_row[s][cls][i];
        c = scan_col[s][cls][i];
        capped = (levels[i] > 3) ? 3 : levels[i];
        if (i < res.eob - 1)
          res.rate += base_cost(s, base_ctx(cls, r, c, n), capped);
        if (levels[i] >= 3) begin
          rc = range_ctx(cls, r, c, n);
          k = levels[i] - 3;
          if (k > 12) k = 12;
          q = k / 3;
          if (q > 4) q = 4;
          res.rate += q * range_cost(s, rc, 3);
          if (k < 12) res.rate += range_cost(s, rc, k - 3 * q);
        end
        if (levels[i] >= 15)
          res.rate += (2 * bit_length(levels[i] - 14) - 1) * 512;
        if (levels[i] > 0 && i > 0)
          res.rate += 512;
      end

      res.eob_level = (res.eob == 0) ? 0 : ((levels[res.eob - 1] > 3) ? 3 : levels[res.eob - 1]);
      res.dc_nz = levels[0] != 0;
      res.dc_sign = blk_coef[cand][0] < 0;
      return res;
    endfunction

    static function int eob_group(int eob);
      int pt;
      pt = 1;
      while ((1 << (pt - 1)) < eob) pt++;
      return pt;
    endfunction

    static function int eob_context(int eob, int n);
      int i;
      i = eob - 1;
      if (i == 0) return 0;
      if (i <= n * n / 8) return 1;
      if (i <= n * n / 4) return 2;
      return 3;
    endfunction

    // Rate, distortion and cost of one candidate
    static function void candidate_cost(desc_t d, int cand, output longint rate, output longint distortion,
                                           output longint cost, output int eob);
      lane_result_t lr;
      int s;
      int n;
      int skip;
      int dcc;
      int pt;
      s = desc_size(d);
      n = 4 << s;
      skip = (d.skip_ctx > 12) ? 12 : d.skip_ctx;
      dcc = (d.dc_ctx > 2) ? 2 : d.dc_ctx;
      lr = lane_eval(s, type_class(d.tx_type[cand]), d.quant, d.round, d.dequant, cand);
      if (lr.eob == 0) begin
        rate = skip_cost(s, skip, 1);
      end else begin
        pt = eob_group(lr.eob);
        rate = skip_cost(s, skip, 0) + d.type_cost[cand] + eob_cost(s, pt)
             + 512 * ((pt > 2) ? pt - 2 : 0)
             + base_eob_cost(s, eob_context(lr.eob, n), lr.eob_level)
             + (lr.dc_nz ? dc_sign_cost(dcc, int'(lr.dc_sign)) : 0)
             + lr.rate;
      end
      distortion = lr.distortion;
      cost = ((rate * longint'(d.lambda) + 256) >>> 9) + 128 * distortion;
      eob = lr.eob;
    endfunction

    // Decision record of the block held in blk_coef
    static function logic [127:0] block_record(desc_t d);
      longint rate;
      longint distortion;
      longint cost;
      int eob;
      longint best_rate;
      longint best_distortion;
      longint best_cost;
      int best_eob;
      int best;
      logic [127:0] rec;
      best = 0;
      best_rate = 0;
      best_distortion = 0;
      best_cost = 0;
      best_eob = 0;
      for (int k = 0; k < d.count; k++) begin
        candidate_cost(d, k, rate, distortion, cost, eob);
        if (k == 0 || cost < best_cost) begin
          best = k;
          best_rate = rate;
          best_distortion = distortion;
          best_cost = cost;
          best_eob = eob;
        end
      end
      rec = '0;
      rec[2:0]    = 3'(best);
      rec[6:3]    = 4'(d.tx_type[best]);
      rec[15:7]   = 9'(best_eob);
      rec[39:16]  = 24'(best_rate);
      rec[78:40]  = 39'(best_distortion);
      rec[126:79] = 48'(best_cost);
      return rec;
    endfunction

    // Coefficient beat b of candidate k
    static function logic [63:0] coef_beat(int cand, int b);
      logic [63:0] beat;
      for (int i = 0; i < 4; i++)
        beat[16 * i +: 16] = 16'(blk_coef[cand][4 * b + i]);
      return beat;
    endfunction

    static function int clamp16(longint v);
      if (v > 32767) return 32767;
      if (v < -32768) return -32768;
      return int'(v);
    endfunction

    // Exponential magnitudes that fall off along the scan, with more zeros at high frequency
    static function void gen_realistic(int cand, int n, int amp, int decay, int zero_pct);
      real scale;
      real u;
      int magnitude;
      int zero_chance;
      for (int i = 0; i < n * n; i++) begin
        scale = real'(amp) * $exp(-real'(i) / real'(decay)) + 0.4;
        u = (real'(rnd()) + 1.0) / 4294967297.0;
        magnitude = clamp16(longint'(-scale * $ln(u)));
        zero_chance = zero_pct + (100 - zero_pct) * i / (2 * n * n);
        if (rnd_pct(zero_chance)) magnitude = 0;
        blk_coef[cand][i] = (rnd() % 2 == 1) ? -magnitude : magnitude;
      end
    endfunction

    static function void gen_coefs(int cand, int n, int profile);
      int span;
      int nonzero;
      int pick;
      case (profile)
        P_REALISTIC: gen_realistic(cand, n, rnd_range(8, 3000), rnd_range(2, n * n / 2), rnd_range(5, 60));
        P_SMALL: begin
          span = rnd_range(1, 40);
          for (int i = 0; i < n * n; i++) blk_coef[cand][i] = rnd_range(-span, span);
        end
        P_FULL: begin
          for (int i = 0; i < n * n; i++) blk_coef[cand][i] = clamp16(longint'(rnd_range(-32768, 32767)));
        end
        P_EXTREME: begin
          for (int i = 0; i < n * n; i++) begin
            pick = rnd_range(0, 7);
            case (pick)
              0: blk_coef[cand][i] = -32768;
              1: blk_coef[cand][i] = 32767;
              2: blk_coef[cand][i] = -32767;
              3: blk_coef[cand][i] = -1;
              4: blk_coef[cand][i] = 0;
              5: blk_coef[cand][i] = 1;
              6: blk_coef[cand][i] = rnd_range(-32768, 32767);
              default: blk_coef[cand][i] = rnd_range(-4, 4);
            endcase
          end
        end
        P_ZERO: begin
          for (int i = 0; i < n * n; i++) blk_coef[cand][i] = 0;
        end
        P_SPARSE: begin
          for (int i = 0; i < n * n; i++) blk_coef[cand][i] = 0;
          nonzero = rnd_range(1, 4);
          for (int j = 0; j < nonzero; j++) blk_coef[cand][rnd_range(0, n * n - 1)] = rnd_range(-3000, 3000);
        end
        default: begin
          for (int i = 0; i < n * n; i++) blk_coef[cand][i] = rnd_range(-1000, 1000);
        end
      endcase
    endfunction

    static function void copy_candidate(int from, int to);
      for (int i = 0; i < 256; i++) blk_coef[to][i] = blk_coef[from][i];
    endfunction

    // Quantizer settings of a frame-like block: step, its reciprocal and a rounding offset
    static function void realistic_params(ref desc_t d);
      int step;
      step = rnd_range(12, 64);
      d.quant = 65536 / step;
      d.dequant = step;
      d.round = step * rnd_range(20, 50) / 100;
      d.lambda = 16 * step * step + rnd_range(0, 255);
      if (d.lambda > 65535) d.lambda = 65535;
    endfunction

    static function void random_params(ref desc_t d);
      case (rnd_range(0, 4))
        0: realistic_params(d);
        1: begin
          d.quant = rnd_range(0, 65535);
          d.round = rnd_range(0, 65535);
          d.dequant = rnd_range(0, 65535);
          d.lambda = rnd_range(0, 65535);
        end
        2: begin
          d.quant = rnd_range(300, 6000);
          d.round = rnd_range(0, 200);
          d.dequant = 65536 / (d.quant + 1) + rnd_range(0, 3);
          d.lambda = rnd_range(0, 65535);
        end
        3: begin
          d.quant = rnd_range(8000, 65535);
          d.round = rnd_range(0, 8);
          d.dequant = rnd_range(1, 16);
          d.lambda = rnd_range(0, 4000);
        end
        default: begin
          d.quant = rnd_range(600, 3000);
          d.round = rnd_range(0, 50);
          d.dequant = rnd_range(20, 110);
          d.lambda = rnd_range(1000, 65535);
        end
      endcase
    endfunction

    static function string record_text(logic [127:0] rec);
      return $sformatf("index %0d type %0d eob %0d rate %0d distortion %0d cost %0d top %0d",
                       rec[2:0], rec[6:3], rec[15:7], rec[39:16], rec[78:40], rec[126:79], rec[127]);
    endfunction

  endclass

endpackage
